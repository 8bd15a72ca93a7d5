// Sums of absolute differences of each pixel line against three lines at lags -4 to +4.
module correlator
  import lugworm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush,
  input  logic                            test_enable,
  input  logic                            beat_valid,
  input  logic [8:0]                      beat_index,
  input  logic [31:0]                     pixel_word,
  input  logic [31:0]                     reference_word,
  input  logic [31:0]                     previous_word,
  input  logic [31:0]                     before_word,
  input  logic [2:0]                      beat_pair_valid,
  input  line_tag_t                       beat_tag,
  output logic                            sums_valid,
  output logic [CURVES*LAGS*SAD_BITS-1:0] sums,
  output logic [2:0]                      sums_pair_valid,
  output line_tag_t                       sums_tag
);

  localparam int SUMS      = CURVES * LAGS;
  localparam int PAIR_BITS = 9;
  localparam int LOW_BITS  = 10;
  localparam int HIGH_BITS = SAD_BITS - LOW_BITS;

  logic                                window_clk;
  logic                                tag_clk;
  logic                                partial_clk;
  logic                                accumulator_clk;
  logic                                hold_clk;
  logic                                tag_enable;
  logic [CURVES-1:0][31:0]             line_next;      // word b of each comparison line, at the inputs
  logic [CURVES-1:0][31:0]             line_current;   // word b-1
  logic [CURVES-1:0][31:0]             line_last;      // word b-2
  logic [CURVES-1:0][31:0]             pixel_current;  // pixel word b-1, one copy for each curve
  logic                                contributes;
  logic [SUMS-1:0][PAIR_BITS-1:0]      low_next;
  logic [SUMS-1:0][PAIR_BITS-1:0]      high_next;
  logic [SUMS-1:0][1:0]                carry_next;
  logic [SUMS-1:0][PAIR_BITS-1:0]      partial_low;    // differences 0 and 1
  logic [SUMS-1:0][PAIR_BITS-1:0]      partial_high;   // differences 2 and 3
  logic [SUMS-1:0][1:0]                partial_carry;
  logic                                partial_valid;
  logic                                partial_last;
  logic                                accumulator_clear;
  logic                                accumulator_enable;
  logic [SUMS-1:0][LOW_BITS-1:0]       low_sum_next;
  logic [SUMS-1:0]                     low_carry_next;
  logic [SUMS-1:0][HIGH_BITS-1:0]      high_sum_next;
  logic [SUMS-1:0][LOW_BITS-1:0]       accumulator_low;
  logic [SUMS-1:0][HIGH_BITS-1:0]      accumulator_high;
  logic [SUMS-1:0]                     accumulator_carry;  // carry out of the low part, not yet in the high part
  logic                                accumulator_done;

  // CLOCK GATES
  assign tag_enable = beat_valid && beat_index == 9'd511;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (contributes),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  assign accumulator_enable = partial_valid || accumulator_clear;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accumulator_done),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // STAGE CONTROL
  // Pixel word b-1 contributes once word b has arrived, so beats 2 to 511 carry pixel words 1 to 510.
  assign contributes = beat_valid && beat_index >= 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      accumulator_done <= 1'b0;
      sums_valid <= 1'b0;
    end else if (flush) begin
      partial_valid <= 1'b0;
      accumulator_done <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      partial_valid <= contributes;
      accumulator_done <= partial_valid && partial_last;
      sums_valid <= accumulator_done;
    end
  end

  // The accumulator is cleared in the cycle after beat 1, when no partial sum is due and the last line's sums
  // are already held. Clearing it there rather than on the first partial keeps the clear off the adder's
  // inputs, and a line cut short before a flush is cleared as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_clear <= 1'b0;
    end else begin
      accumulator_clear <= beat_valid && beat_index == 9'd1;
    end
  end

  // WORD WINDOW
  // The ring delivers every word from a register, so the newest word is used straight from the inputs.
  // Each pixel bit feeds 27 differences, so each curve takes its own copy of the pixel word behind its own
  // clock gate. The separate gates also keep synthesis from merging the copies.
  assign line_next = {before_word, previous_word, reference_word};

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_current <= '0;
      line_last <= '0;
      pixel_current <= '0;
    end else begin
      line_current <= line_next;
      line_last <= line_current;
    end
  end

  for (genvar c = 0; c < CURVES; c++) begin : g_pixel
    logic pixel_clk;

    clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (test_enable),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel_current[c] <= '0;
      end else begin
        pixel_current[c] <= pixel_word;
      end
    end
  end

  // LINE TAG
  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_tag <= '0;
      sums_pair_valid <= '0;
    end else begin
      sums_tag <= beat_tag;
      sums_pair_valid <= beat_pair_valid;
    end
  end

  // ABSOLUTE DIFFERENCES
  // Each difference is formed as p + ~q. With a carry out (p > q) it is |p - q| - 1, and without one its
  // inverse is exactly q - p. The missing ones enter the pair sums and the accumulator as carry inputs.
  always_comb begin
    logic [95:0]     window;
    logic [3:0][7:0] magnitude;
    logic [3:0]      above;
    logic [7:0]      raw;

    for (int c = 0; c < CURVES; c++) begin
      window = {line_next[c], line_current[c], line_last[c]};
      for (int k = 0; k < LAGS; k++) begin
        for (int t = 0; t < 4; t++) begin
          {above[t], raw} = {1'b0, pixel_current[c][8*t +: 8]} + {1'b0, ~window[8*(t + k) +: 8]};
          magnitude[t] = above[t] ? raw : ~raw;
        end

        // Pair sums
        low_next[c*LAGS + k] = magnitude[0] + magnitude[1] + 9'(above[0]);
        high_next[c*LAGS + k] = magnitude[2] + magnitude[3] + 9'(above[1]);
        carry_next[c*LAGS + k] = above[3:2];
      end
    end
  end

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
      partial_carry <= '0;
      partial_last <= 1'b0;
    end else begin
      partial_low <= low_next;
      partial_high <= high_next;
      partial_carry <= carry_next;
      partial_last <= beat_index == 9'd511;
    end
  end

  // ACCUMULATION
  // The four differences of a beat add at most 1,020, so the low part carries at most one into the high
  // part. That carry is added one beat later, and the last one when the sums are held.
  always_comb begin
    for (int i = 0; i < SUMS; i++) begin
      {low_carry_next[i], low_sum_next[i]} = (LOW_BITS + 1)'(accumulator_low[i]) + (LOW_BITS + 1)'(partial_low[i])
                                             + (LOW_BITS + 1)'(partial_high[i]) + (LOW_BITS + 1)'(partial_carry[i][0])
                                             + (LOW_BITS + 1)'(partial_carry[i][1]);
      high_sum_next[i] = accumulator_high[i] + HIGH_BITS'(accumulator_carry[i]);
    end
  end

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_low <= '0;
      accumulator_high <= '0;
      accumulator_carry <= '0;
    end else if (accumulator_clear) begin
      accumulator_low <= '0;
      accumulator_high <= '0;
      accumulator_carry <= '0;
    end else begin
      accumulator_low <= low_sum_next;
      accumulator_high <= high_sum_next;
      accumulator_carry <= low_carry_next;
    end
  end

  // SUMS HELD FOR THE FIT
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      for (int i = 0; i < SUMS; i++) begin
        sums[i*SAD_BITS +: SAD_BITS] <= {accumulator_high[i] + HIGH_BITS'(accumulator_carry[i]), accumulator_low[i]};
      end
    end
  end

endmodule
