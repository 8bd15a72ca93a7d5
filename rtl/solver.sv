// Windowed LDL^T solver that turns line measurements into clamped line shifts.
module solver
  import lugworm_pkg::*;
#(
  parameter int WINDOW = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_enable,

  input  logic        measure_valid,
  output logic        measure_ready,
  input  logic [47:0] measure_offset,
  input  logic [23:0] measure_weight,
  input  line_tag_t   measure_tag,

  output logic        shift_valid,
  input  logic        shift_ready,
  output logic [15:0] shift_value,
  output line_tag_t   shift_tag,
  output logic        pivot_clamped
);

  localparam int ENTRY_BITS = 65;

  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    BUILD,
    FACTOR,
    BACK,
    EMIT
  } state_t;

  // SATURATION
  function automatic logic signed [17:0] saturate18(input logic signed [43:0] value);
    if (value > 44'sd131071) begin
      return 18'sd131071;
    end else if (value < -44'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [54:0] value);
    if (value > 55'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -55'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic signed [35:0] saturate36(input logic signed [39:0] value);
    if (value > 40'sd34359738367) begin
      return 36'sd34359738367;
    end else if (value < -40'sd34359738368) begin
      return -36'sd34359738368;
    end else begin
      return value[35:0];
    end
  endfunction

  // The upper half is added for both carries and selected, so no carry chain spans more than 20 bits.
  function automatic logic [39:0] split_add(input logic [39:0] left, input logic [39:0] right,
                                            input logic carry_in);
    logic [20:0] low;
    logic [19:0] high_zero;
    logic [19:0] high_one;
    low = 21'(left[19:0]) + 21'(right[19:0]) + 21'(carry_in);
    high_zero = left[39:20] + right[39:20];
    high_one = left[39:20] + right[39:20] + 20'd1;
    return {low[20] ? high_one : high_zero, low[19:0]};
  endfunction

  function automatic logic signed [11:0] limit_shift(input logic signed [23:0] value);
    if (value > 24'sd1024) begin
      return 12'sd1024;
    end else if (value < -24'sd1024) begin
      return -12'sd1024;
    end else begin
      return value[11:0];
    end
  endfunction

  // CONTROL STATE
  state_t      state;
  logic [4:0]  cycle;
  logic [4:0]  slot;
  logic [4:0]  align_left;
  logic        slot_end;
  logic [4:0]  count;
  logic        frame_open;
  logic        end_of_frame;
  logic        clamp_seen;
  logic [2:0]  back_step;
  logic [2:0]  back_last;
  logic [2:0]  emit_index;
  logic [2:0]  emit_stop;
  logic        emit_close;

  // FRAME CONFIGURATION
  logic [15:0] frame_lambda;
  logic [15:0] lambda;
  logic        frame_bypass;
  logic [3:0]  frame_weight_shift;
  logic        frame_enable;
  logic        output_enable;
  logic        frame_clk;
  logic        output_clk;

  // WINDOW STORE
  logic                  accept;
  logic                  drain_request;
  logic                  rotate;
  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] head [3];
  logic [ENTRY_BITS-1:0] newest [8];
  logic [4:0]            next_count;

  assign drain_request = state == IDLE && measure_valid && frame_open && measure_tag.first;
  assign measure_ready = state == IDLE && !(frame_open && measure_tag.first);
  assign accept = measure_valid && measure_ready;

  // Offsets are kept in 12 bits because the fit never reports more than 1152 in magnitude.
  assign entry = {measure_tag.first,
                  measure_tag.bank,
                  measure_offset[43:32],
                  measure_offset[27:16],
                  measure_offset[11:0],
                  measure_weight};

  always_comb begin
    if (!frame_open) begin
      next_count = 5'd1;
    end else if (count == 5'(WINDOW)) begin
      next_count = count;
    end else begin
      next_count = count + 5'd1;
    end
  end

  solver_window #(
    .WINDOW (WINDOW),
    .WIDTH  (ENTRY_BITS)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .insert      (accept),
    .rotate      (rotate),
    .entry       (entry),
    .head        (head),
    .newest      (newest)
  );

  // MATRIX BUILD
  logic [4:0]         build_index;
  logic               build_valid [3];
  logic [7:0]         build_weight [5];
  logic signed [11:0] build_offset [5];
  logic [10:0]        weight_sum;
  logic [10:0]        weight_total;
  logic [7:0]         product_weight;
  logic signed [11:0] product_offset;
  logic [7:0]         picked_weight;
  logic signed [11:0] picked_offset;
  logic signed [19:0] build_product;
  logic signed [21:0] build_sum;
  logic [18:0]        diagonal_next;
  logic [7:0]         band1_next;
  logic [7:0]         band2_next;
  logic signed [21:0] right_next;
  logic [18:0]        diagonal;
  logic [7:0]         band1_weight;
  logic [7:0]         band2_weight;
  logic signed [21:0] right;
  logic signed [21:0] right_previous;
  logic               building;
  logic               build_transfer;
  logic               total_enable;
  logic               diagonal_next_enable;
  logic               build_sum_enable;
  logic               right_next_enable;
  logic               right_enable;
  logic               product_clk;
  logic               total_clk;
  logic               diagonal_next_clk;
  logic               build_sum_clk;
  logic               right_next_clk;
  logic               transfer_clk;
  logic               right_clk;

  assign building = state == BUILD || state == FACTOR;
  assign build_index = state == BUILD ? 5'd0 : slot + 5'd1;
  assign slot_end = cycle == 5'd16;
  assign build_transfer = (state == BUILD && cycle == 5'd7) || (state == FACTOR && cycle == 5'd15);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      build_valid[i] = 6'(build_index) + 6'(i) < 6'(count);
    end

    // pairs reaching outside the window carry no weight
    build_weight[0] = build_valid[0] ? head[0][7:0] : 8'd0;
    build_weight[1] = build_valid[0] && build_index >= 5'd1 ? head[0][15:8] : 8'd0;
    build_weight[2] = build_valid[0] && build_index >= 5'd2 ? head[0][23:16] : 8'd0;
    build_weight[3] = build_valid[1] ? head[1][15:8] : 8'd0;
    build_weight[4] = build_valid[2] ? head[2][23:16] : 8'd0;
    build_offset[0] = head[0][35:24];
    build_offset[1] = head[0][47:36];
    build_offset[2] = head[0][59:48];
    build_offset[3] = head[1][47:36];
    build_offset[4] = head[2][59:48];

    weight_sum = 11'(build_weight[0]) + 11'(build_weight[1]) + 11'(build_weight[2])
               + 11'(build_weight[3]) + 11'(build_weight[4]);

    product_weight = 8'd0;
    product_offset = 12'sd0;
    for (int i = 0; i < 5; i++) begin
      if (cycle == 5'(i)) begin
        product_weight = build_weight[i];
        product_offset = build_offset[i];
      end
    end
  end

  assign rotate = (state == ALIGN && align_left != 5'd0 && slot_end)
               || (building && cycle == 5'd5 && build_valid[0]);

  // build register gates
  assign total_enable = building && cycle == 5'd0;
  assign diagonal_next_enable = building && cycle == 5'd1;
  assign build_sum_enable = building && cycle >= 5'd2 && cycle <= 5'd5;
  assign right_next_enable = building && cycle == 5'd6;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (building),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_enable),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  clock_gate u_diagonal_next_gate (
    .clk         (clk),
    .enable      (diagonal_next_enable),
    .test_enable (test_enable),
    .gated_clk   (diagonal_next_clk)
  );

  clock_gate u_build_sum_gate (
    .clk         (clk),
    .enable      (build_sum_enable),
    .test_enable (test_enable),
    .gated_clk   (build_sum_clk)
  );

  clock_gate u_right_next_gate (
    .clk         (clk),
    .enable      (right_next_enable),
    .test_enable (test_enable),
    .gated_clk   (right_next_clk)
  );

  // Each weight and offset is registered before its multiply, so the products follow a cycle later.
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      picked_weight <= '0;
      picked_offset <= '0;
      build_product <= '0;
    end else begin
      picked_weight <= product_weight;
      picked_offset <= product_offset;
      build_product <= $signed({1'b0, picked_weight}) * picked_offset;
    end
  end

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_total <= '0;
      band1_next <= '0;
      band2_next <= '0;
    end else begin
      weight_total <= weight_sum;
      band1_next <= build_weight[1];
      band2_next <= build_weight[2];
    end
  end

  always_ff @(posedge diagonal_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_next <= '0;
    end else begin
      diagonal_next <= 19'(lambda) + {weight_total, 8'd0};
    end
  end

  // right side from the five products
  always_ff @(posedge build_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_sum <= '0;
    end else begin
      case (cycle)
        5'd2: build_sum <= -22'(build_product);
        5'd5: build_sum <= build_sum + 22'(build_product);
        default: build_sum <= build_sum - 22'(build_product);
      endcase
    end
  end

  always_ff @(posedge right_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_next <= '0;
    end else begin
      right_next <= build_sum + 22'(build_product);
    end
  end

  // transfer gates
  assign right_enable = state == ALIGN || build_transfer;

  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (build_transfer),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  clock_gate u_right_gate (
    .clk         (clk),
    .enable      (right_enable),
    .test_enable (test_enable),
    .gated_clk   (right_clk)
  );

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal <= '0;
      band1_weight <= '0;
      band2_weight <= '0;
      right_previous <= '0;
    end else begin
      diagonal <= diagonal_next;
      band1_weight <= band1_next;
      band2_weight <= band2_next;
      right_previous <= right;
    end
  end

  always_ff @(posedge right_clk or negedge rst_n) begin
    if (!rst_n) begin
      right <= '0;
    end else begin
      right <= state == ALIGN ? '0 : right_next;
    end
  end

  // SHARED MULTIPLIER
  logic signed [24:0] factor_a;
  logic signed [18:0] factor_b;
  logic signed [43:0] product;
  logic signed [27:0] product_scaled;
  logic signed [43:0] product_late;
  logic signed [27:0] late_scaled;
  logic signed [39:0] late_raised;
  logic signed [24:0] band1;
  logic signed [24:0] band2;

  logic [16:0]        quotient;
  logic [4:0]         size;
  logic [4:0]         lower_shift;
  logic [5:0]         scaled_shift;
  logic [17:0]        lower1 [7];
  logic [17:0]        lower2 [7];
  logic signed [24:0] eliminated;
  logic signed [35:0] forward;
  logic signed [35:0] forward_previous;
  logic [23:0]        scaled [8];
  logic signed [23:0] shift_newest;
  logic signed [17:0] lower_new;

  assign band1 = -25'($signed({1'b0, band1_weight, 8'd0}));
  assign band2 = -25'($signed({1'b0, band2_weight, 8'd0}));

  // A product issued in cycle c of a pivot slot is read in cycle c + 3 on the loop and in c + 4 off
  // it. The loop is the reciprocal in cycles 0 to 8, l1 in cycles 9 to 12, the pivot in cycles 12
  // to 15 and its clamp in cycle 16.
  always_comb begin
    factor_a = 25'sd0;
    factor_b = 19'sd0;
    if (state == FACTOR) begin
      case (cycle)
        5'd0: begin
          factor_a = band2;
          factor_b = $signed({2'b00, quotient});
        end
        5'd1: begin
          factor_a = 25'($signed(forward[35:24]));
          factor_b = $signed({2'b00, quotient});
        end
        5'd2: begin
          factor_a = $signed({1'b0, forward[23:0]});
          factor_b = $signed({2'b00, quotient});
        end
        5'd4: begin
          factor_a = eliminated;
          factor_b = 19'($signed(lower2[0]));
        end
        5'd5: begin
          factor_a = band2;
          factor_b = 19'($signed(lower2[0]));
        end
        5'd6: begin
          factor_a = 25'($signed(forward[35:24]));
          factor_b = 19'($signed(lower1[0]));
        end
        5'd7: begin
          factor_a = $signed({1'b0, forward[23:0]});
          factor_b = 19'($signed(lower1[0]));
        end
        5'd8: begin
          factor_a = 25'($signed(forward_previous[35:24]));
          factor_b = 19'($signed(lower2[1]));
        end
        5'd9: begin
          factor_a = eliminated;
          factor_b = $signed({2'b00, quotient});
        end
        5'd10: begin
          factor_a = $signed({1'b0, forward_previous[23:0]});
          factor_b = 19'($signed(lower2[1]));
        end
        5'd12: begin
          factor_a = eliminated;
          factor_b = 19'(lower_new);
        end
        default: ;
      endcase
    end else if (state == BACK) begin
      if (cycle == 5'd1) begin
        factor_a = 25'(shift_newest);
        factor_b = 19'($signed(lower1[back_step - 3'd1]));
      end else if (cycle == 5'd5 && back_step != back_last) begin
        factor_a = 25'(shift_newest);
        factor_b = 19'($signed(lower2[back_step]));
      end
    end
  end

  solver_multiplier u_multiplier (
    .clk      (clk),
    .rst_n    (rst_n),
    .factor_a (factor_a),
    .factor_b (factor_b),
    .product  (product)
  );

  assign product_scaled = 28'(product >>> 16);

  // LATE PRODUCT
  // Steps off the pivot loop take the product a cycle later from its own register, which keeps the
  // multiplier output's fanout and the adders behind it in separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_late <= '0;
    end else begin
      product_late <= product;
    end
  end

  assign late_scaled = 28'(product_late >>> 16);
  assign late_raised = 40'(product_late <<< 8);

  // PIVOT RECIPROCAL
  logic signed [27:0] pivot_raw;
  logic signed [27:0] pivot_partial;
  logic [18:0]        pivot;
  logic               pivot_low;
  logic [18:0]        pivot_held;
  logic               pivot_low_held;
  logic               active_pivot;

  assign pivot_low = pivot_raw < $signed({12'd0, lambda});
  assign pivot = pivot_low ? 19'(lambda) : pivot_raw[18:0];
  assign active_pivot = slot >= 5'd1 && slot <= count;

  // The clamped pivot is registered in cycle 16, so the clamp and the normalization take separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_held <= '0;
      pivot_low_held <= 1'b0;
    end else begin
      pivot_held <= pivot;
      pivot_low_held <= pivot_low;
    end
  end

  pivot_reciprocal u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (state == FACTOR && cycle == 5'd0 && slot <= count),
    .pivot       (pivot_held),
    .quotient    (quotient),
    .size        (size)
  );

  // The shift amounts are registered copies of size, which changes at the end of cycle 8 and is read
  // in cycles 3, 8 and 12. This keeps the reciprocal's size register off the product paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_shift <= 5'd31;
      scaled_shift <= 6'd15;
    end else begin
      lower_shift <= size - 5'd1;
      scaled_shift <= 6'(size) + 6'd15;
    end
  end

  // FACTORIZATION AND FORWARD SUBSTITUTION
  // The two halves of scaled_upper are on separate gated clocks. Verilator reports such a register as
  // driven from several blocks unless it is marked for splitting.
  logic signed [30:0] scaled_upper /* verilator split_var */;
  logic [23:0]        scaled_lower;
  logic               scaled_carry;
  logic [17:0]        scaled_low_sum;
  logic signed [54:0] scaled_full;
  logic signed [39:0] scaled_shifted;
  logic signed [39:0] forward_sum;
  logic signed [39:0] forward_term;
  logic               forward_raised;
  logic               pivot_raw_enable;
  logic               pivot_partial_enable;
  logic               eliminated_enable;
  logic               forward_enable;
  logic               forward_sum_enable;
  logic               scaled_upper_low_enable;
  logic               scaled_upper_high_enable;
  logic               scaled_lower_enable;
  logic               scaled_shifted_enable;
  logic               pivot_raw_clk;
  logic               pivot_partial_clk;
  logic               eliminated_clk;
  logic               forward_clk;
  logic               forward_sum_clk;
  logic               scaled_upper_low_clk;
  logic               scaled_upper_high_clk;
  logic               scaled_lower_clk;
  logic               scaled_shifted_clk;

  assign lower_new = saturate18(product >>> lower_shift);
  assign scaled_full = {scaled_upper, scaled_lower};
  assign scaled_low_sum = 18'(scaled_upper[16:0]) + 18'(product_late[40:24]);
  assign forward_term = forward_raised ? late_raised : 40'(late_scaled);

  // The select of the next forward term is registered, which keeps the cycle decode off the adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_raised <= 1'b0;
    end else begin
      forward_raised <= cycle == 5'd9 || cycle == 5'd11;
    end
  end

  // HISTORIES FOR BACK SUBSTITUTION
  solver_history #(
    .DEPTH (7),
    .WIDTH (18)
  ) u_lower1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (state == FACTOR && cycle == 5'd12 && slot < count),
    .value       (lower_new),
    .history     (lower1)
  );

  solver_history #(
    .DEPTH (7),
    .WIDTH (18)
  ) u_lower2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (state == FACTOR && cycle == 5'd3 && slot <= count),
    .value       (lower_new),
    .history     (lower2)
  );

  solver_history #(
    .DEPTH (8),
    .WIDTH (24)
  ) u_scaled (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (state == FACTOR && cycle == 5'd9),
    .value       (saturate24(55'(scaled_shifted))),
    .history     (scaled)
  );

  // factorization gates
  assign pivot_raw_enable = state == BUILD || (state == FACTOR && cycle == 5'd15);
  assign pivot_partial_enable = state == FACTOR && cycle == 5'd9;
  assign eliminated_enable = state == ALIGN || (state == FACTOR && cycle == 5'd8);
  assign forward_enable = state == ALIGN || (state == FACTOR && cycle == 5'd15);
  assign forward_sum_enable = state == FACTOR && (cycle == 5'd9 || cycle == 5'd10 || cycle == 5'd11
                                                  || cycle == 5'd12 || cycle == 5'd14);
  assign scaled_upper_low_enable = state == FACTOR && (cycle == 5'd5 || cycle == 5'd6);
  assign scaled_upper_high_enable = state == FACTOR && (cycle == 5'd5 || cycle == 5'd7);
  assign scaled_lower_enable = state == FACTOR && cycle == 5'd6;
  assign scaled_shifted_enable = state == FACTOR && cycle == 5'd8;

  clock_gate u_pivot_raw_gate (
    .clk         (clk),
    .enable      (pivot_raw_enable),
    .test_enable (test_enable),
    .gated_clk   (pivot_raw_clk)
  );

  clock_gate u_pivot_partial_gate (
    .clk         (clk),
    .enable      (pivot_partial_enable),
    .test_enable (test_enable),
    .gated_clk   (pivot_partial_clk)
  );

  clock_gate u_eliminated_gate (
    .clk         (clk),
    .enable      (eliminated_enable),
    .test_enable (test_enable),
    .gated_clk   (eliminated_clk)
  );

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  clock_gate u_forward_sum_gate (
    .clk         (clk),
    .enable      (forward_sum_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_sum_clk)
  );

  clock_gate u_scaled_upper_low_gate (
    .clk         (clk),
    .enable      (scaled_upper_low_enable),
    .test_enable (test_enable),
    .gated_clk   (scaled_upper_low_clk)
  );

  clock_gate u_scaled_upper_high_gate (
    .clk         (clk),
    .enable      (scaled_upper_high_enable),
    .test_enable (test_enable),
    .gated_clk   (scaled_upper_high_clk)
  );

  clock_gate u_scaled_lower_gate (
    .clk         (clk),
    .enable      (scaled_lower_enable),
    .test_enable (test_enable),
    .gated_clk   (scaled_lower_clk)
  );

  clock_gate u_scaled_shifted_gate (
    .clk         (clk),
    .enable      (scaled_shifted_enable),
    .test_enable (test_enable),
    .gated_clk   (scaled_shifted_clk)
  );

  // pivot
  always_ff @(posedge pivot_raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_raw <= '0;
    end else if (state == BUILD) begin
      pivot_raw <= 28'(lambda);
    end else begin
      pivot_raw <= 28'(split_add(40'(pivot_partial), ~40'(product_scaled), 1'b1));
    end
  end

  always_ff @(posedge pivot_partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_partial <= '0;
    end else begin
      pivot_partial <= 28'(split_add(40'(diagonal), ~40'(late_scaled), 1'b1));
    end
  end

  always_ff @(posedge eliminated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eliminated <= '0;
    end else if (state == ALIGN) begin
      eliminated <= '0;
    end else begin
      eliminated <= band1 - 25'(late_scaled);
    end
  end

  // y in two adds, the lower 17 bits first
  always_ff @(posedge scaled_upper_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_upper[16:0] <= '0;
    end else if (cycle == 5'd5) begin
      scaled_upper[16:0] <= product_late[16:0];
    end else begin
      scaled_upper[16:0] <= scaled_low_sum[16:0];
    end
  end

  always_ff @(posedge scaled_upper_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_upper[30:17] <= '0;
    end else if (cycle == 5'd5) begin
      scaled_upper[30:17] <= product_late[30:17];
    end else begin
      scaled_upper[30:17] <= scaled_upper[30:17] + 14'(scaled_carry);
    end
  end

  always_ff @(posedge scaled_lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_carry <= 1'b0;
      scaled_lower <= '0;
    end else begin
      scaled_carry <= scaled_low_sum[17];
      scaled_lower <= product_late[23:0];
    end
  end

  always_ff @(posedge scaled_shifted_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_shifted <= '0;
    end else begin
      scaled_shifted <= 40'(scaled_full >>> scaled_shift);
    end
  end

  // forward substitution
  always_ff @(posedge forward_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_sum <= '0;
    end else if (cycle == 5'd9) begin
      forward_sum <= 40'(right_previous) <<< 8;
    end else begin
      forward_sum <= split_add(forward_sum, ~forward_term, 1'b1);
    end
  end

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= '0;
      forward_previous <= '0;
    end else if (state == ALIGN) begin
      forward <= '0;
      forward_previous <= '0;
    end else begin
      forward <= saturate36(forward_sum);
      forward_previous <= forward;
    end
  end

  // BACK SUBSTITUTION
  logic signed [11:0] shift_store [8] /* verilator split_var */;  // one gated clock for each entry
  logic signed [23:0] scaled_pick;
  logic signed [26:0] back_sum;
  logic signed [26:0] back_difference;
  logic               shift_newest_enable;
  logic               scaled_pick_enable;
  logic               back_sum_enable;
  logic               back_difference_enable;
  logic               store_enable;
  logic [2:0]         store_index;
  logic signed [11:0] emit_shift;
  logic               shift_newest_clk;
  logic               scaled_pick_clk;
  logic               back_sum_clk;
  logic               back_difference_clk;

  assign back_last = count >= 5'd8 ? 3'd7 : 3'(count - 5'd1);

  // back substitution gates
  assign shift_newest_enable = state == BACK && (cycle == 5'd0 || cycle == 5'd5);
  assign scaled_pick_enable = state == BACK && cycle == 5'd1;
  assign back_sum_enable = state == BACK && cycle == 5'd3;
  assign back_difference_enable = state == BACK && cycle == 5'd4;
  assign store_enable = state == BACK && (cycle == 5'd1 || cycle == 5'd6);
  assign store_index = back_step - 3'd1;

  clock_gate u_shift_newest_gate (
    .clk         (clk),
    .enable      (shift_newest_enable),
    .test_enable (test_enable),
    .gated_clk   (shift_newest_clk)
  );

  clock_gate u_scaled_pick_gate (
    .clk         (clk),
    .enable      (scaled_pick_enable),
    .test_enable (test_enable),
    .gated_clk   (scaled_pick_clk)
  );

  clock_gate u_back_sum_gate (
    .clk         (clk),
    .enable      (back_sum_enable),
    .test_enable (test_enable),
    .gated_clk   (back_sum_clk)
  );

  clock_gate u_back_difference_gate (
    .clk         (clk),
    .enable      (back_difference_enable),
    .test_enable (test_enable),
    .gated_clk   (back_difference_clk)
  );

  // The l2 product of a step is issued in cycle 5 of the step before, or is zero for the first step,
  // so it is ready in cycle 3 and the l1 product gets cycle 4 to itself.
  always_ff @(posedge shift_newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_newest <= '0;
    end else if (cycle == 5'd0) begin
      shift_newest <= scaled[0];
    end else begin
      shift_newest <= saturate24(55'(back_difference));
    end
  end

  always_ff @(posedge scaled_pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_pick <= '0;
    end else begin
      scaled_pick <= scaled[back_step];
    end
  end

  always_ff @(posedge back_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_sum <= '0;
    end else begin
      back_sum <= 27'(split_add(40'(scaled_pick), ~40'(product_scaled), 1'b1));
    end
  end

  always_ff @(posedge back_difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_difference <= '0;
    end else begin
      back_difference <= 27'(split_add(40'(back_sum), ~40'(product_scaled), 1'b1));
    end
  end

  // Each shift is stored a cycle after it is made, which keeps the limit off the product path.
  for (genvar i = 0; i < 8; i++) begin : g_store
    logic store_clk;

    clock_gate u_shift_store_gate (
      .clk         (clk),
      .enable      (store_enable && store_index == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_store[i] <= '0;
      end else begin
        shift_store[i] <= limit_shift(shift_newest);
      end
    end
  end

  // FRAME CONFIGURATION AND OUTPUT
  // The stored shift is selected with constant indices, because a variable index would keep the
  // simulator from splitting the store onto its separate gated clocks.
  always_comb begin
    case (emit_index)
      3'd0: emit_shift = shift_store[0];
      3'd1: emit_shift = shift_store[1];
      3'd2: emit_shift = shift_store[2];
      3'd3: emit_shift = shift_store[3];
      3'd4: emit_shift = shift_store[4];
      3'd5: emit_shift = shift_store[5];
      3'd6: emit_shift = shift_store[6];
      default: emit_shift = shift_store[7];
    endcase
  end

  assign frame_enable = accept && !frame_open && !flush;
  assign output_enable = state == EMIT && (!shift_valid || shift_ready) && !flush;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lambda <= '0;
      lambda <= 16'(LAMBDA_MIN);
      frame_bypass <= 1'b0;
      frame_weight_shift <= '0;
    end else begin
      frame_lambda <= measure_tag.lambda;
      lambda <= measure_tag.lambda < 16'(LAMBDA_MIN) ? 16'(LAMBDA_MIN) : measure_tag.lambda;
      frame_bypass <= measure_tag.bypass;
      frame_weight_shift <= measure_tag.weight_shift;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_value <= '0;
      shift_tag <= '0;
    end else begin
      shift_value <= 16'(emit_shift);
      shift_tag.bank <= newest[emit_index][63:60];
      shift_tag.first <= newest[emit_index][64];
      shift_tag.last <= emit_close && emit_index == emit_stop;
      shift_tag.bypass <= frame_bypass;
      shift_tag.weight_shift <= frame_weight_shift;
      shift_tag.lambda <= frame_lambda;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= '0;
      slot <= '0;
      align_left <= '0;
      count <= '0;
      frame_open <= 1'b0;
      end_of_frame <= 1'b0;
      clamp_seen <= 1'b0;
      back_step <= '0;
      emit_index <= '0;
      emit_stop <= '0;
      emit_close <= 1'b0;
      pivot_clamped <= 1'b0;
      shift_valid <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      cycle <= '0;
      slot <= '0;
      align_left <= '0;
      count <= '0;
      frame_open <= 1'b0;
      end_of_frame <= 1'b0;
      clamp_seen <= 1'b0;
      pivot_clamped <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      pivot_clamped <= 1'b0;
      if (shift_valid && shift_ready) begin
        shift_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (drain_request) begin
            emit_index <= count >= 5'd8 ? 3'd6 : 3'(count - 5'd1);
            emit_stop <= 3'd0;
            emit_close <= 1'b1;
            state <= EMIT;
          end else if (accept) begin
            frame_open <= 1'b1;
            end_of_frame <= measure_tag.last;
            count <= next_count;
            // A window short of WINDOW lines waits one pivot slot for each missing line, so that every
            // solve lasts as long as a full one and shifts leave at the input line rate.
            align_left <= 5'(WINDOW) - next_count;
            cycle <= '0;
            clamp_seen <= 1'b0;
            state <= ALIGN;
          end
        end

        ALIGN: begin
          if (align_left == 5'd0) begin
            cycle <= '0;
            state <= BUILD;
          end else if (slot_end) begin
            cycle <= '0;
            align_left <= align_left - 5'd1;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end

        BUILD: begin
          if (cycle == 5'd7) begin
            cycle <= '0;
            slot <= '0;
            state <= FACTOR;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end

        FACTOR: begin
          if (cycle == 5'd0 && active_pivot && pivot_low_held) begin
            clamp_seen <= 1'b1;
          end
          if (slot == count + 5'd1 && cycle == 5'd9) begin
            cycle <= '0;
            back_step <= 3'd1;
            state <= BACK;
          end else if (slot_end) begin
            cycle <= '0;
            slot <= slot + 5'd1;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end

        BACK: begin
          if (cycle == 5'd6) begin
            pivot_clamped <= clamp_seen;
            cycle <= '0;
            if (end_of_frame) begin
              emit_index <= back_last;
              emit_stop <= 3'd0;
              emit_close <= 1'b1;
              state <= EMIT;
            end else if (count >= 5'd8) begin
              emit_index <= 3'd7;
              emit_stop <= 3'd7;
              emit_close <= 1'b0;
              state <= EMIT;
            end else begin
              state <= IDLE;
            end
          end else if (cycle == 5'd5) begin
            back_step <= back_step + 3'd1;
            cycle <= back_step == back_last ? 5'd6 : 5'd1;
          end else if (cycle == 5'd0 && count == 5'd1) begin
            cycle <= 5'd6;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end

        EMIT: begin
          if (!shift_valid || shift_ready) begin
            shift_valid <= 1'b1;
            if (emit_index == emit_stop) begin
              if (emit_close) begin
                frame_open <= 1'b0;
                count <= '0;
              end
              state <= IDLE;
            end else begin
              emit_index <= emit_index - 3'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
