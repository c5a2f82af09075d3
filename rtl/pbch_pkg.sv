// PBCH shared constants

package pbch_pkg;

  // Mode codes
  localparam logic MODE_LTEM = 1'b0;
  localparam logic MODE_NBIOT = 1'b1;

  // Code block length K = A + 16
  localparam int K_LTEM = 40;
  localparam int K_NBIOT = 50;

  // Payload bits
  localparam int A_LTEM = 24;
  localparam int A_NBIOT = 34;

  // Segments per TTI, one hypothesis each
  localparam int S_LTEM = 4;
  localparam int S_NBIOT = 8;

  // Resource elements per segment
  localparam int RE_PER_SEGMENT_LTEM = 240;
  localparam int RE_PER_SEGMENT_NBIOT = 100;

  // Rate-matched bits per segment
  localparam int BITS_PER_SEGMENT_LTEM = 480;
  localparam int BITS_PER_SEGMENT_NBIOT = 200;

  // Rate-matched bits per TTI
  localparam int E_LTEM = 1920;
  localparam int E_NBIOT = 1600;

  // Soft-bit entries, one for each coded bit of the longer code block
  localparam int ENTRIES = 3 * K_NBIOT;

  // Circular-buffer ranks of each standard
  localparam int RANKS_LTEM = 3 * K_LTEM;
  localparam int RANKS_NBIOT = 3 * K_NBIOT;

  // Map each circular-buffer rank to its soft-bit index (TS 36.212, section 5.1.4.2)
  function automatic logic [ENTRIES-1:0][7:0] rank_table(input int code_bits);
    logic [ENTRIES-1:0][7:0] table_entries;
    logic [4:0]              reversed;
    int                      dummies;
    int                      rank;
    int                      matrix_entry;
    table_entries = '0;
    dummies = 64 - code_bits;
    rank = 0;
    for (int stream = 0; stream < 3; stream++) begin
      for (int column = 0; column < 32; column++) begin
        for (int row = 0; row < 2; row++) begin
          for (int bit_index = 0; bit_index < 5; bit_index++) begin
            reversed[bit_index] = column[4 - bit_index];
          end
          matrix_entry = 32 * row + int'({reversed[4:1], ~reversed[0]});
          if (matrix_entry >= dummies) begin
            table_entries[rank] = 8'(3 * (matrix_entry - dummies) + stream);
            rank++;
          end
        end
      end
    end
    return table_entries;
  endfunction

  // Map each soft-bit index back to its rank; indices past the code block get 255
  function automatic logic [ENTRIES-1:0][7:0] entry_table(input int code_bits);
    logic [ENTRIES-1:0][7:0] ranks;
    logic [ENTRIES-1:0][7:0] indices;
    ranks = '1;
    indices = rank_table(code_bits);
    for (int rank = 0; rank < 3 * code_bits; rank++) begin
      ranks[indices[rank]] = 8'(rank);
    end
    return ranks;
  endfunction

endpackage
