// Four-state reset check
`timescale 1ns/1ps

module reset_four_state_tb;

  reg clk_core = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg sym_valid = 1'b0;
  reg [31:0] sym_iq = 32'bx;
  reg [15:0] sym_side = 16'bx;
  reg res_ready = 1'b1;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'bx;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'bx;
  wire sym_ready;
  wire res_valid;
  wire [47:0] res_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;
  integer errors = 0;
  integer checks = 0;

  chindwin_pbch dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .ring_clk(ring_clk), .rst_ring_n(rst_ring_n),
    .sym_valid(sym_valid), .sym_iq(sym_iq), .sym_side(sym_side), .sym_ready(sym_ready),
    .res_valid(res_valid), .res_data(res_data), .res_ready(res_ready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run both clocks
  always #3.65 clk_core = ~clk_core;
  always #20.0 ring_clk = ~ring_clk;

  // Check every control output at each falling edge
  task check_known;
    input [255:0] phase;
    begin
      checks = checks + 1;
      if (^{sym_ready, res_valid, ring_out_valid, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("reset_four_state: FAIL at %0d ns (%0s): sym_ready=%b res_valid=%b ring_out_valid=%b scan_out=%b",
                   $time, phase, sym_ready, res_valid, ring_out_valid, scan_out);
      end
    end
  endtask

  initial begin
    $display("reset_four_state: both resets low for 4 ring_clk periods, data inputs unknown");
    #(163.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("reset_four_state: resets released at %0d ns", $time);

    // Skip the two synchronizer edges of the slower clock, then check
    repeat (3) @(posedge ring_clk);
    repeat (400) begin
      @(negedge clk_core);
      check_known("after release");
    end

    $display("reset_four_state: core reset alone");
    rst_core_n = 1'b0;
    #(163.0);
    rst_core_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    repeat (200) begin
      @(negedge clk_core);
      check_known("after core reset");
    end

    $display("reset_four_state: ring reset alone");
    rst_ring_n = 1'b0;
    #(163.0);
    rst_ring_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    repeat (200) begin
      @(negedge clk_core);
      check_known("after ring reset");
    end

    if (errors == 0)
      $display("reset_four_state: PASS, %0d checks of sym_ready, res_valid, ring_out_valid and scan_out", checks);
    else
      $display("reset_four_state: FAIL, %0d of %0d checks found an unknown control output", errors, checks);
    $finish;
  end

endmodule
