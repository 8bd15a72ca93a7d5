// AXI4-Lite register file with bus-domain configuration and core-domain status.
module register_file #(
  parameter int WINDOW = 16
) (
  input  logic        bus_clk,
  input  logic        bus_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        bus_test_enable,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        config_bypass,
  output logic [15:0] config_lambda /* verilator split_var */,
  output logic [3:0]  config_weight_shift,
  input  logic        event_line_sent,
  input  logic [15:0] event_line_shift,
  input  logic        event_frame_start,
  input  logic [4:0]  event_error,
  input  logic [31:0] bist_status
);

  localparam logic [5:0]  ID_WORD              = 6'h00;
  localparam logic [5:0]  CONTROL_WORD         = 6'h01;
  localparam logic [5:0]  LAMBDA_WORD          = 6'h02;
  localparam logic [5:0]  WEIGHT_SHIFT_WORD    = 6'h03;
  localparam logic [5:0]  STATUS_WORD          = 6'h04;
  localparam logic [5:0]  LINE_COUNT_WORD      = 6'h05;
  localparam logic [5:0]  FRAME_COUNT_WORD     = 6'h06;
  localparam logic [5:0]  LAST_SHIFT_WORD      = 6'h07;
  localparam logic [5:0]  BIST_STATUS_WORD     = 6'h08;
  localparam logic [15:0] LAMBDA_DEFAULT       = 16'h0100;
  localparam logic [15:0] LAMBDA_FLOOR         = 16'h0040;
  localparam logic [3:0]  WEIGHT_SHIFT_DEFAULT = 4'd9;
  localparam logic [31:0] ID_VALUE             = {16'h4C57, 8'h01, 8'(WINDOW)};

  logic        accepting;
  logic        write_accept;
  logic        read_accept;
  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic [15:0] lambda_merged;
  logic        lambda_write;
  logic        lambda_floored;
  logic        lambda_low_enable;
  logic        lambda_high_enable;
  logic        lambda_low_clk;
  logic        lambda_high_clk;
  logic [4:0]  status_clear_request;
  logic [4:0]  status_clear_previous;
  logic [4:0]  status_clear;
  logic [4:0]  status;
  logic        line_sent;
  logic [15:0] line_shift;
  logic        frame_start;
  logic [4:0]  error;
  logic [15:0] line_count_low;
  logic [15:0] line_count_high;
  logic        line_count_low_full;
  logic [15:0] frame_count_low;
  logic [15:0] frame_count_high;
  logic        frame_count_low_full;
  logic [15:0] last_shift;
  logic [31:0] read_value;
  logic        read_data_clk;
  logic        line_count_high_enable;
  logic        frame_count_high_enable;
  logic        line_count_clk;
  logic        line_count_high_clk;
  logic        frame_count_clk;
  logic        frame_count_high_clk;

  // HANDSHAKE
  // Nothing is accepted until the first bus cycle after reset, because the
  // ready outputs are built from this flop and not from the reset net.
  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign write_accept = accepting & s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid;
  assign read_accept = accepting & s_axil_arvalid & ~s_axil_rvalid;
  assign s_axil_awready = write_accept;
  assign s_axil_wready = write_accept;
  assign s_axil_arready = accepting & ~s_axil_rvalid;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign write_word = s_axil_awaddr[7:2];
  assign read_word = s_axil_araddr[7:2];

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_accept) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // CONFIGURATION
  assign lambda_merged[7:0] = s_axil_wstrb[0] ? s_axil_wdata[7:0] : config_lambda[7:0];
  assign lambda_merged[15:8] = s_axil_wstrb[1] ? s_axil_wdata[15:8] : config_lambda[15:8];

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      config_bypass <= 1'b0;
      config_weight_shift <= WEIGHT_SHIFT_DEFAULT;
    end else if (write_accept) begin
      if (write_word == CONTROL_WORD && s_axil_wstrb[0]) begin
        config_bypass <= s_axil_wdata[0];
      end
      if (write_word == WEIGHT_SHIFT_WORD && s_axil_wstrb[0]) begin
        config_weight_shift <= s_axil_wdata[3:0];
      end
    end
  end

  // LAMBDA BYTES
  // Each byte is clocked when its strobe is set or the floor applies. A floored write with
  // the high strobe clear can only occur with a high byte of zero, which the floor keeps.
  // The bytes sit behind separate gates, so config_lambda carries a split_var pragma for Verilator.
  assign lambda_write = write_accept && write_word == LAMBDA_WORD;
  assign lambda_floored = lambda_merged < LAMBDA_FLOOR;
  assign lambda_low_enable = lambda_write && (s_axil_wstrb[0] || lambda_floored);
  assign lambda_high_enable = lambda_write && (s_axil_wstrb[1] || lambda_floored);

  clock_gate u_lambda_low_gate (
    .clk         (bus_clk),
    .enable      (lambda_low_enable),
    .test_enable (bus_test_enable),
    .gated_clk   (lambda_low_clk)
  );

  clock_gate u_lambda_high_gate (
    .clk         (bus_clk),
    .enable      (lambda_high_enable),
    .test_enable (bus_test_enable),
    .gated_clk   (lambda_high_clk)
  );

  always_ff @(posedge lambda_low_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      config_lambda[7:0] <= LAMBDA_DEFAULT[7:0];
    end else begin
      config_lambda[7:0] <= lambda_floored ? LAMBDA_FLOOR[7:0] : s_axil_wdata[7:0];
    end
  end

  always_ff @(posedge lambda_high_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      config_lambda[15:8] <= LAMBDA_DEFAULT[15:8];
    end else begin
      config_lambda[15:8] <= lambda_floored ? LAMBDA_FLOOR[15:8] : s_axil_wdata[15:8];
    end
  end

  // STATUS CLEAR REQUEST
  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      status_clear_request <= '0;
    end else if (write_accept && write_word == STATUS_WORD && s_axil_wstrb[0]) begin
      status_clear_request <= s_axil_wdata[4:0];
    end else begin
      status_clear_request <= '0;
    end
  end

  // CORE STATUS AND COUNTERS
  // A clear request lasts one bus cycle, which is two core cycles. Only its
  // first core cycle clears, so that a flag set in the second one is kept.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_clear_previous <= '0;
    end else begin
      status_clear_previous <= status_clear_request;
    end
  end

  assign status_clear = status_clear_request & ~status_clear_previous;

  // CORE EVENTS
  // The events are registered before they update status and counters, because they come late in the
  // cycle from the output handshake. Every update therefore lands one core cycle after its event.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_sent <= 1'b0;
      line_shift <= '0;
      frame_start <= 1'b0;
      error <= '0;
    end else begin
      line_sent <= event_line_sent;
      line_shift <= event_line_shift;
      frame_start <= event_frame_start;
      error <= event_error;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | error;
    end
  end

  // COUNTER CLOCK GATES
  assign line_count_high_enable = line_sent && line_count_low_full;
  assign frame_count_high_enable = frame_start && frame_count_low_full;

  clock_gate u_line_count_gate (
    .clk         (core_clk),
    .enable      (line_sent),
    .test_enable (test_enable),
    .gated_clk   (line_count_clk)
  );

  clock_gate u_line_count_high_gate (
    .clk         (core_clk),
    .enable      (line_count_high_enable),
    .test_enable (test_enable),
    .gated_clk   (line_count_high_clk)
  );

  clock_gate u_frame_count_gate (
    .clk         (core_clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gated_clk   (frame_count_clk)
  );

  clock_gate u_frame_count_high_gate (
    .clk         (core_clk),
    .enable      (frame_count_high_enable),
    .test_enable (test_enable),
    .gated_clk   (frame_count_high_clk)
  );

  // LAST SHIFT
  always_ff @(posedge line_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_shift <= '0;
    end else begin
      last_shift <= line_shift;
    end
  end

  // COUNTERS
  // Each count is two 16-bit halves. A flag that the low half is all ones is kept in a flop, so the
  // high half steps on the same edge as the low half wraps and the 32-bit value is exact every cycle.
  always_ff @(posedge line_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_count_low <= '0;
      line_count_low_full <= 1'b0;
    end else begin
      line_count_low <= line_count_low + 16'd1;
      line_count_low_full <= line_count_low == 16'hFFFE;
    end
  end

  always_ff @(posedge line_count_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_count_high <= '0;
    end else begin
      line_count_high <= line_count_high + 16'd1;
    end
  end

  always_ff @(posedge frame_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count_low <= '0;
      frame_count_low_full <= 1'b0;
    end else begin
      frame_count_low <= frame_count_low + 16'd1;
      frame_count_low_full <= frame_count_low == 16'hFFFE;
    end
  end

  always_ff @(posedge frame_count_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count_high <= '0;
    end else begin
      frame_count_high <= frame_count_high + 16'd1;
    end
  end

  // READ
  // Core-domain registers are read without synchronizers. The clocks are
  // edge-aligned, so these are timed paths of one core period.
  always_comb begin
    case (read_word)
      ID_WORD:           read_value = ID_VALUE;
      CONTROL_WORD:      read_value = {31'b0, config_bypass};
      LAMBDA_WORD:       read_value = {16'b0, config_lambda};
      WEIGHT_SHIFT_WORD: read_value = {28'b0, config_weight_shift};
      STATUS_WORD:       read_value = {27'b0, status};
      LINE_COUNT_WORD:   read_value = {line_count_high, line_count_low};
      FRAME_COUNT_WORD:  read_value = {frame_count_high, frame_count_low};
      LAST_SHIFT_WORD:   read_value = {{16{last_shift[15]}}, last_shift};
      BIST_STATUS_WORD:  read_value = bist_status;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_accept) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (bus_clk),
    .enable      (read_accept),
    .test_enable (bus_test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
