// Sub-pixel minimum and confidence weight of each correlation curve, one curve at a time.
module subpixel_fit
  import lugworm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush,
  input  logic                            test_enable,
  input  logic                            sums_valid,
  input  logic [CURVES*LAGS*SAD_BITS-1:0] sums,
  input  logic [2:0]                      sums_pair_valid,
  input  line_tag_t                       sums_tag,
  output logic                            measure_valid,
  input  logic                            measure_ready,
  output logic [47:0]                     measure_offset,
  output logic [23:0]                     measure_weight,
  output line_tag_t                       measure_tag
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    LEFT,
    RIGHT,
    SUM,
    DIVIDE,
    STORE
  } phase_t;

  phase_t              phase;
  logic                pending;
  logic                start;
  logic [1:0]          curve;
  logic [2:0]          pair_valid;
  logic [3:0]          lag;            // scan lag, then divide step
  logic [1:0]          curve_next;
  logic [3:0]          lag_next;
  logic [CURVES*LAGS-1:0] select;      // one-hot of curve and lag
  logic [SAD_BITS-1:0] selected;
  logic [SAD_BITS-1:0] sample;         // sum of the lag before, compared in this cycle
  logic [SAD_BITS-1:0] previous;       // sum of the lag before the sample
  logic                right_due;      // minimum moved in the cycle before
  logic [SAD_BITS:0]   above_minimum;  // selected minus minimum, bit 19 is the borrow
  logic [SAD_BITS-1:0] minimum;
  logic [3:0]          minimum_lag;
  logic [SAD_BITS-1:0] left_difference;
  logic [SAD_BITS-1:0] right_difference;
  logic [19:0]         curvature;
  logic [20:0]         remainder;
  logic [20:0]         candidate;
  logic [21:0]         trial;
  logic                right_zero;     // first quotient bit
  logic [8:0]          quotient;
  logic                at_limit;
  logic                round_up;
  logic [7:0]          whole;          // integer lag of the minimum
  logic [15:0]         offset;
  logic [19:0]         scaled;
  logic [7:0]          weight;
  logic                tag_enable;
  logic                scan_enable;
  logic                minimum_enable;
  logic                divide_enable;
  logic                remainder_enable;
  logic                curvature_enable;
  logic                tag_clk;
  logic                scan_clk;
  logic                minimum_clk;
  logic                divide_clk;
  logic                remainder_clk;
  logic                curvature_clk;

  // CURVE SELECT
  // The scan keeps the sums on either side of the running minimum in remainder and curvature. Selecting them
  // again by minimum_lag after the scan would put that select and the subtract in one cycle. The selected
  // sum is registered as sample and compared in the next cycle, so the scan runs one lag behind the select.
  // The select is a register of its own, decoded from the next curve and lag, because decoding curve and lag
  // in front of the 27-way select across the correlator's sums missed setup by 1.06 ns at sign-off.
  always_comb begin
    selected = '0;
    for (int i = 0; i < CURVES*LAGS; i++) begin
      selected |= sums[i*SAD_BITS +: SAD_BITS] & {SAD_BITS{select[i]}};
    end
  end

  assign above_minimum = {1'b0, sample} - {1'b0, minimum};

  // NEIGHBOUR DIFFERENCES
  assign left_difference = remainder[SAD_BITS-1:0] - minimum;
  assign right_difference = curvature[SAD_BITS-1:0] - minimum;

  // DIVIDER STEP
  // The divider forms floor(256 * dm / c) with dm = S(k-1) - S(k) and c = dm + dp. Since n = 2 * dm - c,
  // floor(128 * |n| / c) follows from this quotient and its remainder without negating n. The first step
  // compares dm with c, which only asks whether dp is 0, so it is taken in SUM from the register holding
  // dp. The eight steps left all shift the remainder.
  assign candidate = {remainder[19:0], 1'b0};
  assign trial = {1'b0, candidate} - {2'b0, curvature};
  assign right_zero = curvature == '0;

  // RESULT OF ONE CURVE
  // Curvature is at least 1 for a minimum inside the lag range, because ties go to the lower lag and so
  // S(k-1) > S(k). No zero check is needed.
  // The offset is 256 k* - 128 + quotient + round_up, and the constant part depends on k* alone.
  assign at_limit = minimum_lag == 4'd0 || minimum_lag == 4'd8;
  assign round_up = !quotient[8] && !quotient[7] && remainder != '0;
  assign whole = {4'b0, minimum_lag} - 8'd4;
  assign offset = {whole - 8'd1, 8'h80} + 16'(quotient) + 16'(round_up);
  assign scaled = curvature >> measure_tag.weight_shift;
  assign weight = (scaled[19:8] != '0) ? 8'hff : scaled[7:0];

  // SEQUENCE
  assign start = (sums_valid || pending) && phase == IDLE && !measure_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pending <= 1'b0;
      measure_valid <= 1'b0;
    end else if (flush) begin
      phase <= IDLE;
      pending <= 1'b0;
      measure_valid <= 1'b0;
    end else begin
      if (measure_valid && measure_ready) begin
        measure_valid <= 1'b0;
      end

      if (start) begin
        pending <= 1'b0;
      end else if (sums_valid) begin
        pending <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= sums_pair_valid[0] ? SCAN : STORE;
          end
        end

        SCAN: begin
          if (lag == 4'd9) begin
            phase <= LEFT;
          end
        end

        LEFT: begin
          phase <= at_limit ? STORE : RIGHT;
        end

        RIGHT: begin
          phase <= SUM;
        end

        SUM: begin
          phase <= DIVIDE;
        end

        DIVIDE: begin
          if (lag == 4'd7) begin
            phase <= STORE;
          end
        end

        STORE: begin
          if (curve == 2'd2) begin
            measure_valid <= 1'b1;
            phase <= IDLE;
          end else begin
            phase <= pair_valid[curve + 2'd1] ? SCAN : STORE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // The counters stay out of the flush branch, because flush returns the phase to IDLE, which clears them.
  always_comb begin
    curve_next = curve;
    lag_next = lag;
    if (phase == IDLE) begin
      curve_next = '0;
      lag_next = '0;
    end else if (phase == STORE) begin
      curve_next = curve + 2'd1;
      lag_next = '0;
    end else if (phase == LEFT) begin
      lag_next = '0;
    end else if (phase == SCAN || phase == DIVIDE) begin
      lag_next = lag + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curve <= '0;
      lag <= '0;
      select <= (CURVES*LAGS)'(1);
    end else begin
      curve <= curve_next;
      lag <= lag_next;
      for (int c = 0; c < CURVES; c++) begin
        for (int k = 0; k < LAGS; k++) begin
          select[c*LAGS + k] <= curve_next == 2'(c) && lag_next == 4'(k);
        end
      end
    end
  end

  // DATA REGISTERS
  // Each group loads in only a few cycles per line, so a clock gate replaces the load mux on every bit.
  assign tag_enable = start;
  assign scan_enable = phase == SCAN;
  assign minimum_enable = phase == SCAN && (lag == 4'd1 || (lag != 4'd0 && above_minimum[SAD_BITS]));
  assign divide_enable = minimum_enable || phase == LEFT || phase == SUM || phase == DIVIDE;
  assign remainder_enable = minimum_enable || phase == LEFT || (phase == SUM && right_zero) || phase == DIVIDE;
  assign curvature_enable = (phase == SCAN && right_due) || phase == RIGHT || phase == SUM;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_due <= 1'b0;
    end else begin
      right_due <= minimum_enable;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_enable),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  clock_gate u_minimum_gate (
    .clk         (clk),
    .enable      (minimum_enable),
    .test_enable (test_enable),
    .gated_clk   (minimum_clk)
  );

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (remainder_enable),
    .test_enable (test_enable),
    .gated_clk   (remainder_clk)
  );

  clock_gate u_curvature_gate (
    .clk         (clk),
    .enable      (curvature_enable),
    .test_enable (test_enable),
    .gated_clk   (curvature_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      measure_tag <= '0;
    end else begin
      pair_valid <= sums_pair_valid;
      measure_tag <= sums_tag;
    end
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      previous <= '0;
    end else begin
      sample <= selected;
      previous <= sample;
    end
  end

  always_ff @(posedge minimum_clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum <= '0;
      minimum_lag <= '0;
    end else begin
      minimum <= sample;
      minimum_lag <= lag - 4'd1;
    end
  end

  // The remainder holds the left neighbour of the minimum during the scan. In SUM it is cleared when dp is 0
  // and kept otherwise, so it has a gate of its own.
  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (phase == SCAN) begin
      remainder <= {2'b0, previous};
    end else if (phase == LEFT) begin
      remainder <= {2'b0, left_difference};
    end else if (phase == SUM) begin
      remainder <= '0;
    end else if (!trial[21]) begin
      remainder <= trial[20:0];
    end else begin
      remainder <= candidate;
    end
  end

  // The quotient also shifts in the scan, in LEFT and in SUM, and the first step in SUM and the eight divide
  // steps push those bits out.
  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else if (phase == SUM) begin
      quotient <= {quotient[7:0], right_zero};
    end else begin
      quotient <= {quotient[7:0], !trial[21]};
    end
  end

  // The curvature holds the right neighbour of the minimum during the scan.
  always_ff @(posedge curvature_clk or negedge rst_n) begin
    if (!rst_n) begin
      curvature <= '0;
    end else if (phase == SCAN) begin
      curvature <= {1'b0, sample};
    end else if (phase == RIGHT) begin
      curvature <= {1'b0, right_difference};
    end else begin
      curvature <= curvature + remainder[19:0];
    end
  end

  // RESULTS
  for (genvar c = 0; c < CURVES; c++) begin : g_result
    logic        result_clk;
    logic [15:0] result_offset;
    logic [7:0]  result_weight;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (phase == STORE && curve == 2'(c)),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    // Each result reads its own pair_valid bit, which keeps curve off the data path.
    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_offset <= '0;
        result_weight <= '0;
      end else if (!pair_valid[c]) begin
        result_offset <= '0;
        result_weight <= '0;
      end else if (at_limit) begin
        result_offset <= {whole, 8'b0};
        result_weight <= '0;
      end else begin
        result_offset <= offset;
        result_weight <= weight;
      end
    end

    assign measure_offset[c*16 +: 16] = result_offset;
    assign measure_weight[c*8 +: 8] = result_weight;
  end

endmodule
