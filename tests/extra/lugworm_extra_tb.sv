`timescale 1ns/1ps

module lugworm_extra_tb;

  localparam int BEATS = 512;
  localparam int WATCHDOG_CYCLES = 20000;

  // The second line of a frame has no pair with the line two back, so its fit scans two
  // curves (specification, Measurement). A third curve delays the solve of a two-line frame,
  // and with it the first corrected beat. The figure is the one measured on this RTL.
  localparam int FIRST_OUTPUT_AFTER_SECOND_LINE = 828;

  // PORTS
  logic        core_clk = 0;
  logic        bus_clk = 0;
  logic        core_rst_n = 0;
  logic        bus_rst_n = 0;
  logic [31:0] s_pix_tdata = 0;
  logic        s_pix_tvalid = 0;
  wire         s_pix_tready;
  logic        s_pix_tlast = 0;
  logic [5:0]  s_pix_tuser = 0;
  logic [31:0] s_ref_tdata = 0;
  logic        s_ref_tvalid = 0;
  wire         s_ref_tready;
  logic        s_ref_tlast = 0;
  logic [4:0]  s_ref_tuser = 0;
  wire  [31:0] m_cor_tdata;
  wire         m_cor_tvalid;
  logic        m_cor_tready = 1;
  wire         m_cor_tlast;
  wire  [17:0] m_cor_tuser;
  logic [7:0]  s_axil_awaddr = 0;
  logic        s_axil_awvalid = 0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0]  s_axil_wstrb = 0;
  logic        s_axil_wvalid = 0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [7:0]  s_axil_araddr = 0;
  logic        s_axil_arvalid = 0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        jtag_tck = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  logic        jtag_trst_n = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  lugworm dut (
    .core_clk       (core_clk),
    .bus_clk        (bus_clk),
    .core_rst_n     (core_rst_n),
    .bus_rst_n      (bus_rst_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tuser    (s_pix_tuser),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_ref_tlast    (s_ref_tlast),
    .s_ref_tuser    (s_ref_tuser),
    .m_cor_tdata    (m_cor_tdata),
    .m_cor_tvalid   (m_cor_tvalid),
    .m_cor_tready   (m_cor_tready),
    .m_cor_tlast    (m_cor_tlast),
    .m_cor_tuser    (m_cor_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_tdo_en    (jtag_tdo_en),
    .jtag_trst_n    (jtag_trst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real core_period = 8.333;
  real tck_period = 40.0;

  // The bus clock toggles on every core rising edge, so each bus edge is a core edge.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $timeformat(-9, 1, " ns", 0);
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      bus_clk = !bus_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(tck_period / 2.0);
      jtag_tck = 1;
      #(tck_period / 2.0);
      jtag_tck = 0;
    end
  end

  int unsigned cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Inputs change 1 ns after the rising edge and are sampled at the falling edge.
  task automatic core_drive_step();
    @(posedge core_clk);
    #1;
  endtask

  task automatic core_sample();
    @(negedge core_clk);
  endtask

  // RESULTS
  string test_name = "";
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // RANDOM WORDS
  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // REFERENCE SOURCE
  int reference_lines = 0;

  task automatic send_reference_line(bit mark);
    int beat;
    beat = 0;
    while (beat < BEATS) begin
      s_ref_tvalid = 1;
      s_ref_tdata = random_word();
      s_ref_tlast = beat == BEATS - 1;
      s_ref_tuser = {4'd0, mark && beat == 0};
      core_sample();
      if (s_ref_tready) begin
        beat++;
      end
      core_drive_step();
    end
    s_ref_tvalid = 0;
    reference_lines++;
  endtask

  // PIXEL SOURCE
  int line_first_cycle [$];

  task automatic send_pixel_line(bit start, bit finish);
    int beat;
    logic [31:0] word;
    beat = 0;
    word = random_word();
    while (beat < BEATS) begin
      s_pix_tvalid = 1;
      s_pix_tdata = word;
      s_pix_tlast = beat == BEATS - 1;
      s_pix_tuser = {4'd0, finish && beat == BEATS - 1, start && beat == 0};
      core_sample();
      if (s_pix_tready) begin
        if (beat == 0) begin
          line_first_cycle.push_back(int'(cycle) + 1);
        end
        beat++;
        word = random_word();
      end
      core_drive_step();
    end
    s_pix_tvalid = 0;
    s_pix_tuser = 0;
  endtask

  // OUTPUT MONITOR
  int output_beats = 0;
  int output_lines = 0;
  int first_output_cycle = -1;

  always @(negedge core_clk) begin
    if (core_rst_n && m_cor_tvalid && m_cor_tready) begin
      if (first_output_cycle < 0) begin
        first_output_cycle = int'(cycle) + 1;
      end
      output_beats++;
      if (m_cor_tlast) begin
        output_lines++;
      end
    end
  end

  // TESTS
  task automatic two_line_frame();
    int latency;

    fork
      begin
        send_reference_line(1);
        send_reference_line(0);
      end
      begin
        send_pixel_line(1, 0);
        send_pixel_line(0, 1);
      end
    join

    while (output_lines < 2) begin
      core_drive_step();
    end
    repeat (20) core_drive_step();

    latency = first_output_cycle - line_first_cycle[1];
    $display("two-line frame: second line in at cycle %0d, first corrected beat at cycle %0d, %0d cycles later",
             line_first_cycle[1], first_output_cycle, latency);
    if (latency != FIRST_OUTPUT_AFTER_SECOND_LINE) begin
      fail($sformatf("first corrected beat %0d cycles after the second line's first beat, expected %0d",
                     latency, FIRST_OUTPUT_AFTER_SECOND_LINE));
    end
    if (output_beats != 2 * BEATS) begin
      fail($sformatf("%0d corrected beats, expected %0d", output_beats, 2 * BEATS));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "two_line_frame";

    repeat (20) core_drive_step();
    jtag_trst_n = 1;
    core_rst_n = 1;
    bus_rst_n = 1;
    repeat (10) core_drive_step();

    case (test_name)
      "two_line_frame": two_line_frame();
      default: fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
