// Shared sizes and the tag that travels with each line through the datapath.
package lugworm_pkg;

  localparam int LINE_BEATS   = 512;
  localparam int RING_BANKS   = 10;
  localparam int LAGS         = 9;
  localparam int CURVES       = 3;
  localparam int SAD_BITS     = 19;
  localparam int LAMBDA_MIN   = 64;
  localparam int SHIFT_LIMIT  = 1024;
  localparam int BANK_LATENCY = 3;    // input register, macro, output register
  localparam int FRAME_NUMBER_BITS = 4;

  typedef struct packed {
    logic [3:0]  bank;          // ring bank holding the line
    logic        first;         // first line of its frame
    logic        last;          // last line of its frame
    logic        bypass;
    logic [3:0]  weight_shift;
    logic [15:0] lambda;
  } line_tag_t;

endpackage
