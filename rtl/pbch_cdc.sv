// Start handshake crossing

module pbch_cdc (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic ring_clk,
  input  logic rst_ring_n,
  input  logic ring_request,
  output logic core_request,
  input  logic core_acknowledge,
  output logic ring_acknowledge,
  input  logic core_busy,
  output logic ring_core_busy
);

  // Pass the request to the core
  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(ring_request),
    .q(core_request)
  );

  // Return the acknowledge to the ring
  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(rst_ring_n),
    .d(core_acknowledge),
    .q(ring_acknowledge)
  );

  // Show the core busy level in STATUS
  sync_2ff u_busy_sync (
    .clk(ring_clk),
    .rst_n(rst_ring_n),
    .d(core_busy),
    .q(ring_core_busy)
  );

endmodule
