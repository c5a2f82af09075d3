// Soft-bit array

module pbch_softbits (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clear,
  input  logic [3:0]      add_en,
  input  logic [3:0][7:0] add_index,
  input  logic [3:0][3:0] add_llr,
  input  logic [5:0]      read_step,
  output logic [2:0][7:0] read_bits,
  output logic            all_zero
);

  localparam int ENTRIES = 150;
  localparam int STEPS = ENTRIES / 3;
  localparam int GROUP = 10;
  localparam int GROUPS = ENTRIES / GROUP;

  logic                   clk_gated;
  logic [ENTRIES-1:0][7:0] entry;
  logic [STEPS-1:0][2:0][7:0] step_entries;
  logic [GROUPS-1:0]      group_nonzero;
  logic [3:0][15:0]       index_high;
  logic [3:0][15:0]       index_low;

  // Clock the entries only on a clear or an add
  clock_gate u_gate (
    .clk(clk),
    .enable(clear | (|add_en)),
    .test_enable(scan_en),
    .gated_clk(clk_gated)
  );

  // Predecode each port index in two halves
  for (genvar port = 0; port < 4; port++) begin : g_decode
    always_comb begin
      for (int value = 0; value < 16; value++) begin
        index_high[port][value] = add_en[port] & (add_index[port][7:4] == 4'(value));
        index_low[port][value] = add_index[port][3:0] == 4'(value);
      end
    end
  end

  // Accumulate into each entry
  // Indices of one cycle are distinct, so at most one port hits an entry and an OR selects its LLR.
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic [3:0]        hit;
    logic [3:0]        selected;
    logic signed [8:0] sum;
    logic [7:0]        saturated;

    // Select the LLR of the port that hits
    always_comb begin
      selected = 4'd0;
      for (int port = 0; port < 4; port++) begin
        hit[port] = index_high[port][j / 16] & index_low[port][j % 16];
        selected = selected | (hit[port] ? add_llr[port] : 4'd0);
      end
    end

    // Add and saturate to [-127, 127]
    assign sum = $signed({entry[j][7], entry[j]}) + $signed({{5{selected[3]}}, selected});

    always_comb begin
      if (sum > 9'sd127) begin
        saturated = 8'sd127;
      end else if (sum < -9'sd127) begin
        saturated = -8'sd127;
      end else begin
        saturated = sum[7:0];
      end
    end

    // Store the entry, clear first
    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        entry[j] <= 8'd0;
      end else if (clear) begin
        entry[j] <= 8'd0;
      end else begin
        entry[j] <= saturated;
      end
    end
  end

  // Register the three entries of one trellis step
  assign step_entries = entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bits <= '0;
    end else if (read_step < 6'(STEPS)) begin
      read_bits <= step_entries[read_step];
    end else begin
      read_bits <= '0;
    end
  end

  // Reduce the entries in two registered stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_nonzero <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_nonzero[group] <= |entry[group * GROUP +: GROUP];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_zero <= 1'b1;
    end else begin
      all_zero <= ~(|group_nonzero);
    end
  end

endmodule
