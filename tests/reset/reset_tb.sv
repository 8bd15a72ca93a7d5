`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = `CORE_PERIOD;
  localparam real TCK_PERIOD = `TCK_PERIOD;
  localparam real TCK_OFFSET = 3.1;                  // keeps tck edges off core edges
  localparam int RESET_CYCLES = 16;                  // twice the bus minimum, over three tck periods
  localparam int CHECK_CYCLES = 200;
  localparam int READ_CYCLE = 20;
  localparam logic [7:0] STATUS_ADDRESS = 8'h10;
  localparam int GROUPS = 15;

  // PORTS

  logic        core_clk = 1'b0;
  logic        bus_clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bus_rst_n = 1'b1;
  logic        jtag_trst_n = 1'b1;

  logic [31:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  wire         s_pix_tready;
  logic        s_pix_tlast = 1'b0;
  logic [5:0]  s_pix_tuser = '0;

  logic [31:0] s_ref_tdata = '0;
  logic        s_ref_tvalid = 1'b0;
  wire         s_ref_tready;
  logic        s_ref_tlast = 1'b0;
  logic [4:0]  s_ref_tuser = '0;

  wire  [31:0] m_cor_tdata;
  wire         m_cor_tvalid;
  logic        m_cor_tready = 1'b1;
  wire         m_cor_tlast;
  wire  [17:0] m_cor_tuser;

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  lugworm dut (.*);

  // CLOCKS
  // bus_clk toggles on core_clk rising edges, so that every bus edge is a core edge as in the design.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        bus_clk = ~bus_clk;
      end
    end
  end

  initial begin
    #(TCK_OFFSET);
    forever begin
      #(TCK_PERIOD / 2.0);
      jtag_tck = ~jtag_tck;
    end
  end

  // RESULTS

  string group_name [GROUPS];
  int unknown_cycles [GROUPS];
  int first_unknown [GROUPS];
  int qualified_cycles [GROUPS];
  logic [15:0] scan_out_unknown = '0;
  int cycle;
  bit address_taken;
  bit read_done;
  int read_cycle;
  logic [31:0] read_data;

  task automatic observe(input int group, input bit unknown, input bit qualified);
    if (unknown) begin
      if (unknown_cycles[group] == 0) begin
        first_unknown[group] = cycle;
      end
      unknown_cycles[group]++;
    end
    if (qualified) begin
      qualified_cycles[group]++;
    end
  endtask

  task automatic check_outputs;
    observe(0, $isunknown(s_pix_tready), 0);
    observe(1, $isunknown(s_ref_tready), 0);
    observe(2, $isunknown(m_cor_tvalid) || (m_cor_tvalid === 1'b1 && $isunknown(m_cor_tdata)),
            m_cor_tvalid === 1'b1);
    observe(3, $isunknown(m_cor_tlast), 0);
    observe(4, $isunknown(m_cor_tuser), 0);
    observe(5, $isunknown(s_axil_awready), 0);
    observe(6, $isunknown(s_axil_wready), 0);
    observe(7, $isunknown(s_axil_bvalid), 0);
    observe(8, $isunknown(s_axil_bresp), 0);
    observe(9, $isunknown(s_axil_arready), 0);
    observe(10, $isunknown(s_axil_rvalid) || (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)),
            s_axil_rvalid === 1'b1);
    observe(11, $isunknown(s_axil_rresp), 0);
    observe(12, $isunknown(jtag_tdo_en) || (jtag_tdo_en === 1'b1 && $isunknown(jtag_tdo)),
            jtag_tdo_en === 1'b1);
    observe(13, $isunknown(scan_out), 0);
    for (int i = 0; i < 16; i++) begin
      scan_out_unknown[i] |= $isunknown(scan_out[i]);
    end
  endtask

  // STATUS READ
  // The read runs on core_clk falling edges, which fall between bus edges. bus_clk is high there in the
  // core cycle after a bus rising edge and low in the core cycle before one.
  task automatic step_read;
    if (bus_clk) begin
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
      end
    end else begin
      if (cycle >= READ_CYCLE && !address_taken && !read_done) begin
        s_axil_araddr = STATUS_ADDRESS;
        s_axil_arvalid = 1'b1;
        #0.1;
        address_taken = s_axil_arready === 1'b1;
      end
      if (s_axil_rvalid === 1'b1 && !read_done) begin
        read_done = 1'b1;
        read_cycle = cycle;
        read_data = s_axil_rdata;
      end
    end
  endtask

  // RESET AND CHECK

  initial begin
    group_name = '{"s_pix_tready", "s_ref_tready", "m_cor_tvalid, m_cor_tdata", "m_cor_tlast", "m_cor_tuser",
                   "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
                   "s_axil_rvalid, s_axil_rdata", "s_axil_rresp", "jtag_tdo_en, jtag_tdo", "scan_out",
                   "STATUS read"};
    for (int g = 0; g < GROUPS; g++) begin
      unknown_cycles[g] = 0;
      qualified_cycles[g] = 0;
    end

    // The resets fall at 1 ns and not at time 0, so that every asynchronous reset sees a falling edge.
    #1;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b0;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs();
      step_read();
    end

    report();
    $finish;
  end

  // REPORT

  int passed;
  int failed;

  task automatic line(input bit pass, input string name, input string detail);
    $display("%s  %-28s %s", pass ? "pass" : "FAIL", name, detail);
    if (pass) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  task automatic report;
    string detail;
    passed = 0;
    failed = 0;
    for (int g = 0; g < GROUPS - 1; g++) begin
      if (unknown_cycles[g] == 0) begin
        detail = $sformatf("known in %0d cycles", CHECK_CYCLES);
      end else begin
        detail = $sformatf("unknown in %0d of %0d cycles, first at cycle %0d", unknown_cycles[g], CHECK_CYCLES,
                           first_unknown[g]);
      end
      if (g == 2 || g == 10) begin
        detail = {detail, $sformatf(", valid in %0d", qualified_cycles[g])};
      end
      if (g == 12) begin
        detail = {detail, $sformatf(", enabled in %0d", qualified_cycles[g])};
      end
      if (g == 13 && scan_out_unknown != '0) begin
        detail = {detail, $sformatf(", bits %b", scan_out_unknown)};
      end
      line(unknown_cycles[g] == 0, group_name[g], detail);
    end

    if (!read_done) begin
      line(0, group_name[GROUPS - 1], $sformatf("no response within %0d cycles", CHECK_CYCLES));
    end else begin
      line(read_data === 32'h0, group_name[GROUPS - 1],
           $sformatf("0x%08h at cycle %0d, reset value 0x00000000", read_data, read_cycle));
    end

    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
