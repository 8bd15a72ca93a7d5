// Normalized reciprocal of a pivot, floor(2^31 / m), by radix-4 long division.
module pivot_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [18:0] pivot,
  output logic [16:0] quotient,
  output logic [4:0]  size
);

  logic [4:0]  pivot_size;
  logic [15:0] pivot_mantissa;
  logic [15:0] mantissa;
  logic [17:0] mantissa_triple;
  logic [4:0]  work_size;
  logic        power_of_two;
  logic [15:0] remainder;
  logic [13:0] digits;
  logic [3:0]  step;
  logic        busy;

  logic [17:0] first_double;
  logic [17:0] first_triple;
  logic [17:0] shifted;
  logic [18:0] less_one;
  logic [18:0] less_two;
  logic [18:0] less_three;
  logic [1:0]  digit;
  logic [15:0] next_remainder;

  logic        mantissa_triple_enable;
  logic        digits_enable;
  logic        quotient_enable;
  logic        mantissa_clk;
  logic        mantissa_triple_clk;
  logic        digits_clk;
  logic        quotient_clk;

  // BIT LENGTH AND NORMALIZATION
  always_comb begin
    pivot_size = '0;
    for (int i = 0; i < 19; i++) begin
      if (pivot[i]) begin
        pivot_size = 5'(i + 1);
      end
    end
  end

  always_comb begin
    if (pivot_size <= 5'd16) begin
      pivot_mantissa = 16'(pivot << (5'd16 - pivot_size));
    end else begin
      pivot_mantissa = 16'(pivot >> (pivot_size - 5'd16));
    end
  end

  // FIRST DIGIT FROM A REMAINDER OF 2^15
  assign first_double = 18'h20000 - {1'b0, mantissa, 1'b0};
  assign first_triple = 18'h20000 - {2'b00, mantissa} - {1'b0, mantissa, 1'b0};

  // LATER DIGITS
  assign shifted = {remainder, 2'b00};
  assign less_one = {1'b0, shifted} - {3'b000, mantissa};
  assign less_two = {1'b0, shifted} - {2'b00, mantissa, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, mantissa_triple};

  always_comb begin
    if (!less_three[18]) begin
      digit = 2'd3;
      next_remainder = less_three[15:0];
    end else if (!less_two[18]) begin
      digit = 2'd2;
      next_remainder = less_two[15:0];
    end else if (!less_one[18]) begin
      digit = 2'd1;
      next_remainder = less_one[15:0];
    end else begin
      digit = 2'd0;
      next_remainder = remainder << 2;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
    end else if (start) begin
      step <= '0;
      busy <= 1'b1;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == 4'd7) begin
        busy <= 1'b0;
      end
    end
  end

  // CLOCK GATES
  assign mantissa_triple_enable = !start && busy && step == 4'd0;
  assign digits_enable = !start && busy && step != 4'd7;
  assign quotient_enable = !start && busy && step == 4'd7;

  clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (mantissa_clk)
  );

  clock_gate u_mantissa_triple_gate (
    .clk         (clk),
    .enable      (mantissa_triple_enable),
    .test_enable (test_enable),
    .gated_clk   (mantissa_triple_clk)
  );

  clock_gate u_digits_gate (
    .clk         (clk),
    .enable      (digits_enable),
    .test_enable (test_enable),
    .gated_clk   (digits_clk)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (quotient_enable),
    .test_enable (test_enable),
    .gated_clk   (quotient_clk)
  );

  // DIVISOR
  always_ff @(posedge mantissa_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa <= '0;
      work_size <= '0;
      power_of_two <= 1'b0;
    end else begin
      mantissa <= pivot_mantissa;
      work_size <= pivot_size;
      power_of_two <= pivot_mantissa == 16'h8000;
    end
  end

  always_ff @(posedge mantissa_triple_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_triple <= '0;
    end else begin
      mantissa_triple <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
    end
  end

  // DIGITS
  always_ff @(posedge digits_clk or negedge rst_n) begin
    if (!rst_n) begin
      digits <= '0;
      remainder <= '0;
    end else if (step == 4'd0) begin
      if (mantissa <= 16'd43690) begin
        digits <= 14'd3;
        remainder <= first_triple[15:0];
      end else begin
        digits <= 14'd2;
        remainder <= first_double[15:0];
      end
    end else begin
      digits <= {digits[11:0], digit};
      remainder <= next_remainder;
    end
  end

  // RESULT
  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
      size <= '0;
    end else begin
      size <= work_size;
      if (power_of_two) begin
        quotient <= 17'h10000;
      end else begin
        quotient <= {1'b0, digits, digit};
      end
    end
  end

endmodule
