// Activity dump of the power simulation

module power_dump;

  string path;

  // Dump every net of the design under test from time 0
  initial begin
    if (!$value$plusargs("saif=%s", path)) begin
      path = "activity.saif";
    end
    $dumpfile(path);
    $dumpvars(1, chindwin_pbch_tb.dut);
  end

endmodule
