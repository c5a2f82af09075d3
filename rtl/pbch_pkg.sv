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

endpackage
