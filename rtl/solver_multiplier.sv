// Signed 25 by 19 bit multiplier with registered factors, a carry-save stage and a final add stage.
module solver_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [24:0] factor_a,
  input  logic signed [18:0] factor_b,
  output logic signed [43:0] product
);

  localparam int ROWS = 20;
  localparam int LEVELS = 7;

  function automatic int level_rows(input int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic signed [24:0] held_a;
  logic signed [18:0] held_b;
  logic [43:0]        tree [LEVELS + 1][ROWS];
  logic [43:0]        sum_vector;
  logic [43:0]        carry_vector;
  logic [16:0]        low_sum;
  logic [16:0]        middle_zero;
  logic [16:0]        middle_one;
  logic [11:0]        high_zero;
  logic [11:0]        high_one;
  logic               middle_carry;

  // FACTORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_a <= '0;
      held_b <= '0;
    end else begin
      held_a <= factor_a;
      held_b <= factor_b;
    end
  end

  // ROWS
  // The sign row of factor_b is added as the inverted multiplicand plus one at its own weight.
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end

    for (int k = 0; k < 18; k++) begin
      tree[0][k] = held_b[k] ? 44'(held_a) << k : 44'd0;
    end
    tree[0][18] = held_b[18] ? 44'(~held_a) << 18 : 44'd0;
    tree[0][19] = held_b[18] ? 44'd1 << 18 : 44'd0;

    // carry-save reduction
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < level_rows(level) / 3; group++) begin
        tree[level + 1][2 * group] = tree[level][3 * group] ^ tree[level][3 * group + 1]
                                   ^ tree[level][3 * group + 2];
        tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                       | (tree[level][3 * group] & tree[level][3 * group + 2])
                                       | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * (level_rows(level) / 3); row < level_rows(level); row++) begin
        tree[level + 1][row - level_rows(level) / 3] = tree[level][row];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_vector <= '0;
      carry_vector <= '0;
    end else begin
      sum_vector <= tree[LEVELS][0];
      carry_vector <= tree[LEVELS][1];
    end
  end

  // SUM
  // The final add selects precomputed upper sums on the lower carries, so no carry chain spans more
  // than 16 bits.
  assign low_sum = 17'(sum_vector[15:0]) + 17'(carry_vector[15:0]);
  assign middle_zero = 17'(sum_vector[31:16]) + 17'(carry_vector[31:16]);
  assign middle_one = 17'(sum_vector[31:16]) + 17'(carry_vector[31:16]) + 17'd1;
  assign high_zero = sum_vector[43:32] + carry_vector[43:32];
  assign high_one = sum_vector[43:32] + carry_vector[43:32] + 12'd1;
  assign middle_carry = low_sum[16] ? middle_one[16] : middle_zero[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {middle_carry ? high_one : high_zero,
                  low_sum[16] ? middle_one[15:0] : middle_zero[15:0],
                  low_sum[15:0]};
    end
  end

endmodule
