// Control ring station

module pbch_ring #(
  parameter logic [5:0] STATION_ID = 6'h11
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       core_reset_seen_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       request,
  input  logic       acknowledge,
  input  logic       core_busy,
  output logic       shadow_mode,
  output logic [2:0] shadow_oldest,
  output logic [3:0] shadow_llr_shift,
  output logic [8:0] shadow_cell_id
);

  // Packet fields
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h02;
  localparam logic [7:0] ADDRESS_CELL_ID = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;
  localparam logic [15:0] BLOCK_ID = 16'h5042;

  // A run of five or more beats stays at this count until the idle cycle
  localparam logic [2:0] RUN_TOO_LONG = 3'd5;

  logic       clk_gated;
  logic       gate_enable;

  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic       slice_live;
  logic       idle_seen;
  logic [2:0] beat_count;
  logic       discard;
  logic       packet_complete;

  logic [7:0] packet [4];
  logic [7:0] header;
  logic [7:0] register_address;
  logic [15:0] write_data;
  logic       for_station;
  logic       addressed;
  logic       write_strobe;

  logic       core_in_reset;
  logic       pending;
  logic       locked;
  logic       start_write;
  logic       config_write;
  logic       cell_id_write;
  logic       refused;
  logic       start_accepted;

  logic [7:0] config_value;
  logic [8:0] cell_id_value;
  logic [15:0] scratch_value;
  logic       error;
  logic       busy;

  logic [1:0] out_remaining;
  logic [7:0] out_beats [3];
  logic       respond;
  logic       first_shift;
  logic [15:0] read_value;

  // Sample the ring input at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= 8'h00;
      slice_live <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q <= ring_in_data;
      slice_live <= 1'b1;
    end
  end

  // The slice holds its reset value in the first cycle after release, which is no real idle cycle
  assign idle_seen = slice_live & ~in_valid_q;

  // Count the beats of the current run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (in_valid_q) begin
      if (beat_count != RUN_TOO_LONG) begin
        beat_count <= beat_count + 3'd1;
      end
    end else begin
      beat_count <= 3'd0;
    end
  end

  // Discard the run that a reset cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
    end else if (idle_seen) begin
      discard <= 1'b0;
    end
  end

  assign packet_complete = idle_seen & ~discard & (beat_count == 3'd4);

  // Decode the complete packet
  assign header = packet[0];
  assign register_address = packet[1];
  assign write_data = {packet[2], packet[3]};
  assign for_station = header[5:0] == STATION_ID;
  assign addressed = for_station & ((header[7:6] == TYPE_WRITE) | (header[7:6] == TYPE_READ));
  assign write_strobe = packet_complete & for_station & (header[7:6] == TYPE_WRITE);

  // Refuse start and configuration writes while the core is in reset or a start is pending
  assign core_in_reset = ~core_reset_seen_n;
  assign pending = request | acknowledge;
  assign locked = core_in_reset | pending;
  assign start_write = write_strobe & (register_address == ADDRESS_CTRL) & write_data[0];
  assign config_write = write_strobe & (register_address == ADDRESS_CONFIG);
  assign cell_id_write = write_strobe & (register_address == ADDRESS_CELL_ID);
  assign refused = (start_write | config_write | cell_id_write) & locked;
  assign start_accepted = start_write & ~locked;

  // Raise the start request and drop it on acknowledge or core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (core_in_reset) begin
      request <= 1'b0;
    end else if (start_accepted) begin
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  // Wake the gate from ungated registers only
  assign gate_enable = in_valid_q | packet_complete | (out_remaining != 2'd0);

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_gated)
  );

  // Collect the packet beats
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      packet[0] <= 8'h00;
      packet[1] <= 8'h00;
      packet[2] <= 8'h00;
      packet[3] <= 8'h00;
    end else if (in_valid_q & ~beat_count[2]) begin
      packet[beat_count[1:0]] <= in_data_q;
    end
  end

  // Write the registers
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      config_value <= 8'h00;
      cell_id_value <= 9'd0;
      scratch_value <= 16'h0000;
      error <= 1'b0;
    end else if (write_strobe) begin
      if (refused) begin
        error <= 1'b1;
      end else if (config_write) begin
        config_value <= write_data[7:0];
      end else if (cell_id_write) begin
        cell_id_value <= write_data[8:0];
      end else if (register_address == ADDRESS_STATUS) begin
        if (write_data[1]) begin
          error <= 1'b0;
        end
      end else if (register_address == ADDRESS_SCRATCH) begin
        scratch_value <= write_data;
      end
    end
  end

  // Copy the configuration for the core at an accepted start
  // These registers have no reset so that a ring reset during the transfer cannot change what the core samples.
  always_ff @(posedge clk_gated) begin
    if (start_accepted) begin
      shadow_mode <= config_value[0];
      shadow_oldest <= config_value[3:1];
      shadow_llr_shift <= config_value[7:4];
      shadow_cell_id <= cell_id_value;
    end
  end

  // Read the registers
  assign busy = pending | core_busy;

  always_comb begin
    case (out_beats[0])
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CTRL: read_value = {15'd0, pending};
      ADDRESS_CONFIG: read_value = {8'd0, config_value};
      ADDRESS_CELL_ID: read_value = {7'd0, cell_id_value};
      ADDRESS_STATUS: read_value = {12'd0, pending, core_in_reset, error, busy};
      ADDRESS_SCRATCH: read_value = scratch_value;
      default: read_value = 16'h0000;
    endcase
  end

  // Count the forwarded beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      out_remaining <= 2'd0;
    end else if (packet_complete) begin
      ring_out_valid <= 1'b1;
      out_remaining <= 2'd3;
    end else if (out_remaining != 2'd0) begin
      ring_out_valid <= 1'b1;
      out_remaining <= out_remaining - 2'd1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // Response data is read one cycle after the write, so it shows the register after the write
  assign first_shift = out_remaining == 2'd3;

  // Forward the packet or the response
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= 8'h00;
      out_beats[0] <= 8'h00;
      out_beats[1] <= 8'h00;
      out_beats[2] <= 8'h00;
      respond <= 1'b0;
    end else if (packet_complete) begin
      ring_out_data <= addressed ? {TYPE_RESPONSE, header[5:0]} : header;
      out_beats[0] <= packet[1];
      out_beats[1] <= packet[2];
      out_beats[2] <= packet[3];
      respond <= addressed;
    end else if (out_remaining != 2'd0) begin
      ring_out_data <= out_beats[0];
      out_beats[0] <= (respond & first_shift) ? read_value[15:8] : out_beats[1];
      out_beats[1] <= (respond & first_shift) ? read_value[7:0] : out_beats[2];
    end
  end

endmodule
