`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real TCK_PERIOD = 40.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int REPORT_LIMIT = 8;

  // PORTS
  logic        core_clk = 0;
  logic        bus_clk = 0;
  logic        core_rst_n = 0;
  logic        bus_rst_n = 0;
  logic        jtag_tck = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  logic        jtag_trst_n = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  wire         s_pix_tready;
  wire         s_ref_tready;
  wire  [31:0] m_cor_tdata;
  wire         m_cor_tvalid;
  wire         m_cor_tlast;
  wire  [17:0] m_cor_tuser;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;

  lugworm dut (
    .core_clk       (core_clk),
    .bus_clk        (bus_clk),
    .core_rst_n     (core_rst_n),
    .bus_rst_n      (bus_rst_n),
    .s_pix_tdata    (32'd0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (1'b0),
    .s_pix_tuser    (6'd0),
    .s_ref_tdata    (32'd0),
    .s_ref_tvalid   (1'b0),
    .s_ref_tready   (s_ref_tready),
    .s_ref_tlast    (1'b0),
    .s_ref_tuser    (5'd0),
    .m_cor_tdata    (m_cor_tdata),
    .m_cor_tvalid   (m_cor_tvalid),
    .m_cor_tready   (1'b0),
    .m_cor_tlast    (m_cor_tlast),
    .m_cor_tuser    (m_cor_tuser),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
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

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // TAP
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  task automatic tck_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic load_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;

    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck_step(i == 3, instruction[i], captured[i]);
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
  endtask

  // SHIFT
  // core_clk and bus_clk run edge-aligned at the shift period. scan_in changes and scan_out is sampled on the falling
  // edge, so after rising edge c the last flop of chain k holds the bit sent at c - CHAIN_LENGTH[k] + 1. Lockup
  // latches open in the low phase of the clock ahead of them and add no cycle.
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) bus_clk = ~bus_clk;

  task automatic shift_pattern(input string name, input bit random);
    int cycles;
    int errors [CHAINS];
    int checked [CHAINS];
    bit sent [CHAINS][];
    bit expected;

    cycles = 2 * LONGEST_CHAIN;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = new[cycles];
      for (int c = 0; c < cycles; c++) begin
        sent[k][c] = random ? 1'($urandom) : 1'(((c + k) % 4) >= 2);
      end
      scan_in[k] = sent[k][0];
      errors[k] = 0;
      checked[k] = 0;
    end

    for (int c = 0; c < cycles; c++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (c >= CHAIN_LENGTH[k] - 1) begin
          expected = sent[k][c - CHAIN_LENGTH[k] + 1];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            errors[k]++;
            if (errors[k] <= REPORT_LIMIT) begin
              $display("%s chain %0d cycle %0d: scan_out %b, expected %b", name, k, c, scan_out[k], expected);
            end
          end
        end
        if (c + 1 < cycles) begin
          scan_in[k] = sent[k][c + 1];
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("%s chain %0d: %0d flops, %0d lockups, %0d bits checked, %0d wrong",
               name, k, CHAIN_LENGTH[k], CHAIN_LOCKUPS[k], checked[k], errors[k]);
      check($sformatf("%s chain %0d", name, k), errors[k] == 0);
    end
  endtask

  // SEQUENCE
  // test_mode changes only while both port resets are asserted. In test mode the port resets reach the flops
  // directly, so they are released before shifting.
  initial begin
    logic [3:0] captured;
    logic       tdo;

    #(3 * TCK_PERIOD);
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    tck_step(1'b1, 1'b0, tdo);
    load_instruction(IR_SCAN_MODE, captured);
    $display("instruction register captured %b", captured);
    check("instruction capture", captured == IR_CAPTURE);

    repeat (4) @(posedge core_clk);
    core_rst_n = 1;
    bus_rst_n = 1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1;

    shift_pattern("0011", 1'b0);
    shift_pattern("random", 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(200 * SHIFT_PERIOD + 8 * LONGEST_CHAIN * SHIFT_PERIOD);
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
