`timescale 1ns/1ps

package memory_fault;
  localparam string BANK = "ring0";
  localparam int AGGRESSOR_WORD = 100;
  localparam int VICTIM_WORD = 355;
  localparam int FAULT_BIT = 17;
  bit armed = 0;
endpackage

// MACRO MODEL
// The bench wraps the kit's behavioural core itself, as the kit's wrapper does with FUNCTIONAL
// defined, so that a run can put a fault into one bank's array without naming anything in dut.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // COUPLING FAULT
  // While armed, a rise of the fault bit in the aggressor word sets the same bit of the victim
  // word. The array is sampled on the falling clock edge, after the write of the rising edge and
  // before the next access.
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  bit faulty_bank = 0;
  bit aggressor_last = 0;

  function automatic bit path_has(string path, string part);
    for (int first = 0; first + part.len() <= path.len(); first++) begin
      if (path.substr(first, first + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // A netlist names the macro with an escaped flat name, such as \ring0.u_sram.u_macro, so the bank is
  // matched without the dot in front of it.
  initial faulty_bank = path_has($sformatf("%m"), {memory_fault::BANK, "."});

  always @(negedge clock) begin
    if (memory_fault::armed && faulty_bank && !aggressor_last
        && core.memory[memory_fault::AGGRESSOR_WORD][memory_fault::FAULT_BIT] === 1'b1) begin
      core.memory[memory_fault::VICTIM_WORD][memory_fault::FAULT_BIT] <= 1'b1;
    end
    aggressor_last = core.memory[memory_fault::AGGRESSOR_WORD][memory_fault::FAULT_BIT] === 1'b1;
  end

endmodule

module lugworm_tb;

  localparam int BEATS = 512;
  localparam int MAX_LINES = 256;
  localparam int MAX_CASES = 8;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_ERRORS = 60;
  localparam int LATENCY_LIMIT = 5632;
  localparam int LINE_LIMIT = 512;
  localparam int BIST_LIMIT = 5999;
  localparam int BIST_OPERATIONS = 5120;
  localparam int BIST_IDLE_CYCLES = 5133;
  localparam int FRAME_BITS = 4;
  localparam logic [31:0] IDCODE_VALUE = 32'h0C57_A0C5;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_LAMBDA = 8'h08;
  localparam logic [7:0] ADDRESS_WEIGHT_SHIFT = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_LINE_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_LAST_SHIFT = 8'h1C;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h20;

  localparam logic [31:0] STATUS_SOF_IN_FRAME = 32'h01;
  localparam logic [31:0] STATUS_PIXEL_LENGTH = 32'h02;
  localparam logic [31:0] STATUS_REFERENCE_LENGTH = 32'h04;
  localparam logic [31:0] STATUS_REFERENCE_ALIGN = 32'h08;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // PORTS
  logic        core_clk = 0;
  logic        bus_clk = 0;
  logic        core_rst_n = 0;
  logic        bus_rst_n = 0;
  logic [31:0] s_pix_tdata = 0;
  logic        s_pix_tvalid = 0;
  wire         s_pix_tready;
  logic        s_pix_tlast = 0;
  logic [FRAME_BITS+1:0] s_pix_tuser = 0;
  logic [31:0] s_ref_tdata = 0;
  logic        s_ref_tvalid = 0;
  wire         s_ref_tready;
  logic        s_ref_tlast = 0;
  logic [FRAME_BITS:0]   s_ref_tuser = 0;
  wire  [31:0] m_cor_tdata;
  wire         m_cor_tvalid;
  logic        m_cor_tready = 0;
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
  bit tck_stopped = 0;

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

  // TCK stops at 0 while tck_stopped is set
  initial begin
    #3.1;
    forever begin
      #(tck_period / 2.0);
      while (tck_stopped) #(tck_period / 2.0);
      jtag_tck = 1;
      #(tck_period / 2.0);
      jtag_tck = 0;
    end
  end

  int unsigned cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Inputs change 1 ns after the rising edge and outputs are sampled at the falling
  // edge before the next one. Bus signals are sampled at the core falling edge in the
  // second half of the bus cycle.
  task automatic core_drive_step();
    @(posedge core_clk);
    #1;
  endtask

  task automatic core_sample();
    @(negedge core_clk);
  endtask

  task automatic bus_drive_step();
    @(posedge bus_clk);
    #1;
  endtask

  task automatic bus_sample();
    @(negedge bus_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // RESULTS
  string test_name = "";
  int watchdog_cycles = 150000;
  int errors = 0;
  bit checks_on = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Frame number bits on beats that do not carry them come from a generator of their own, so
  // that they leave the timing of every run unchanged.
  int unsigned unread_state = 32'h0BAD_F00D;

  function automatic logic [FRAME_BITS-1:0] unread_bits();
    unread_state ^= unread_state << 13;
    unread_state ^= unread_state >> 17;
    unread_state ^= unread_state << 5;
    return unread_state[FRAME_BITS-1:0];
  endfunction

  // RESET MODELS
  // Each port reset passes two flops of its own clock, so the internal reset is
  // asserted and released two edges after the port changes.
  logic core_sync_first = 0;
  logic core_sync_second = 0;
  logic bus_sync_first = 0;
  logic bus_sync_second = 0;

  always @(posedge core_clk) begin
    core_sync_first <= core_rst_n;
    core_sync_second <= core_sync_first;
  end

  always @(posedge bus_clk) begin
    bus_sync_first <= bus_rst_n;
    bus_sync_second <= bus_sync_first;
  end

  wire core_in_reset = !core_sync_second;
  wire bus_in_reset = !bus_sync_second;
  bit test_mode_model = 0;

  // Samples are taken at a falling edge, so the handshake happens at the next cycle.
  function automatic int edge_cycle();
    return int'(cycle) + 1;
  endfunction

  // VECTORS
  logic [31:0] input_line_word [MAX_LINES];
  logic [31:0] pixel_word [MAX_LINES * BEATS];
  logic [31:0] reference_word [MAX_LINES * BEATS];
  logic [31:0] output_line_word [MAX_LINES];
  logic [31:0] output_word [MAX_LINES * BEATS];

  string case_name [MAX_CASES];
  int case_base [MAX_CASES];
  int case_lines [MAX_CASES];
  logic [31:0] case_status [MAX_CASES];
  int cases_loaded = 0;
  int lines_loaded = 0;

  task automatic load_case(input string name, output int id);
    logic [31:0] counts [2];
    logic [31:0] status [1];
    string folder;
    folder = {"tests/cases/", name, "/"};
    counts[0] = 'x;
    counts[1] = 'x;
    status[0] = 'x;
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "status.hex"}, status);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || $isunknown(status[0])) begin
      fail($sformatf("case %s: counts.hex or status.hex missing", name));
      finish_run();
    end
    if (counts[0] != counts[1] || lines_loaded + int'(counts[0]) > MAX_LINES) begin
      fail($sformatf("case %s: %0d input and %0d output lines do not fit this bench", name, counts[0], counts[1]));
      finish_run();
    end
    id = cases_loaded;
    case_name[id] = name;
    case_base[id] = lines_loaded;
    case_lines[id] = int'(counts[0]);
    case_status[id] = status[0];
    $readmemh({folder, "input_lines.hex"}, input_line_word, lines_loaded, lines_loaded + case_lines[id] - 1);
    $readmemh({folder, "output_lines.hex"}, output_line_word, lines_loaded, lines_loaded + case_lines[id] - 1);
    $readmemh({folder, "pixel_beats.hex"}, pixel_word, lines_loaded * BEATS, (lines_loaded + case_lines[id]) * BEATS - 1);
    $readmemh({folder, "reference_beats.hex"}, reference_word, lines_loaded * BEATS, (lines_loaded + case_lines[id]) * BEATS - 1);
    $readmemh({folder, "output_beats.hex"}, output_word, lines_loaded * BEATS, (lines_loaded + case_lines[id]) * BEATS - 1);
    lines_loaded += case_lines[id];
    cases_loaded++;
  endtask

  function automatic bit line_start(int line);
    return input_line_word[line][21];
  endfunction

  function automatic bit line_end(int line);
    return input_line_word[line][22];
  endfunction

  function automatic int case_frames(int id);
    int count = 0;
    for (int line = case_base[id]; line < case_base[id] + case_lines[id]; line++) begin
      count += int'(line_start(line));
    end
    return count;
  endfunction

  function automatic int frame_first_line(int id, int frame);
    int count = -1;
    for (int line = case_base[id]; line < case_base[id] + case_lines[id]; line++) begin
      if (line_start(line)) begin
        count++;
        if (count == frame) return line;
      end
    end
    return -1;
  endfunction

  function automatic int frame_length(int id, int frame);
    int first = frame_first_line(id, frame);
    int line = first + 1;
    while (line < case_base[id] + case_lines[id] && !line_start(line)) line++;
    return line - first;
  endfunction

  function automatic bit default_configuration(int line);
    return input_line_word[line][20:0] == 21'h09_0100;
  endfunction

  // STREAM JOBS
  typedef struct {
    int  line;            // vector line, -1 for a line outside any frame
    bit  start;
    bit  finish;
    int  frame;           // bench frame number, -1 outside frames
    int  gap;             // idle cycles before beat 0
    int  start_cycle;     // beat 0 not before this cycle
    int  tlast_error_beat;
  } pixel_job_t;

  typedef struct {
    int  line;            // vector line, -1 for filler
    int  frame;           // bench frame number, the previous frame's for filler
    bit  mark;
    bit  drop_tlast;
    int  stray_mark_beat;  // a later beat with s_ref_tuser[0] set, -1 for none
  } reference_job_t;

  typedef struct {
    int  line;
    bit  force_finish;
  } output_job_t;

  typedef struct {
    int  frame;
    bit  mark;
    int  first_cycle;     // beat 0 taken
    int  last_cycle;      // beat 511 taken, -1 before
  } reference_line_t;

  typedef struct {
    int  frame;
    int  after_frame;
    logic [31:0] setting;
  } configuration_job_t;

  pixel_job_t pixel_jobs [$];
  reference_job_t reference_jobs [$];
  output_job_t expected [$];
  configuration_job_t configuration_jobs [$];

  bit frame_start_passed [MAX_FRAMES];
  bit reference_mark_taken [MAX_FRAMES];
  int reference_mark_cycle [MAX_FRAMES];
  int frame_start_cycle [MAX_FRAMES];
  reference_line_t reference_log [$];
  int reference_beats_taken = 0;
  bit configuration_written [MAX_FRAMES];
  int frames_played = 0;

  int pixel_idle_percent = 0;
  int reference_idle_percent = 0;
  int output_stall_percent = 0;
  bit output_hold = 0;
  bit reference_freeze = 0;
  bit pixel_freeze = 0;
  bit pixel_resend = 0;
  bit pixel_busy = 0;
  bit reference_busy = 0;
  int pixel_job_beat = 0;
  int reference_job_beat = 0;
  int pixel_lines_sent = 0;
  int pixel_line_first_cycle [$];

  // Nothing on s_pix is read while s_pix_tvalid is low. While a line waits there, the source
  // shows a start of frame of one of the seven frames before that line's, which the block must
  // not act on.
  task automatic pixel_idle_step(int frame);
    s_pix_tvalid = 0;
    s_pix_tuser = {FRAME_BITS'(frame - 1 - int'(unread_bits()) % 7), 1'b0, 1'b1};
    core_drive_step();
  endtask

  // PIXEL SOURCE
  // The front end shares the core reset. It drops the pixel line it is working on and
  // goes on with the next one, because the block counts beats from the reset. With
  // pixel_resend set, a line whose beat 0 was not yet taken is sent again instead.
  // pixel_freeze holds the source before a line and between beats.
  initial begin : pixel_source
    pixel_job_t job;
    bit holding;
    bit fired;
    bit abandoned;
    int beat;
    core_drive_step();
    forever begin
      s_pix_tvalid = 0;
      if (pixel_jobs.size() == 0) begin
        core_drive_step();
        continue;
      end
      job = pixel_jobs.pop_front();
      pixel_busy = 1;
      pixel_job_beat = 0;
      abandoned = 0;
      beat = 0;
      for (int count = 0; count < job.gap && !abandoned; count++) begin
        pixel_idle_step(job.frame);
        abandoned = !core_rst_n;
      end
      while (!abandoned && int'(cycle) < job.start_cycle) begin
        pixel_idle_step(job.frame);
        abandoned = !core_rst_n;
      end
      while (!abandoned && job.start && !configuration_written[job.frame]) begin
        pixel_idle_step(job.frame);
        abandoned = !core_rst_n;
      end
      while (!abandoned && pixel_freeze) begin
        pixel_idle_step(job.frame);
        abandoned = !core_rst_n;
      end
      holding = 0;
      while (!abandoned && beat < BEATS) begin
        if (!holding) begin
          holding = !pixel_freeze && !random_percent(pixel_idle_percent);
        end
        pixel_job_beat = beat;
        s_pix_tvalid = holding;
        s_pix_tdata = job.line >= 0 ? pixel_word[job.line * BEATS + beat] : random_word();
        s_pix_tlast = beat == BEATS - 1 || beat == job.tlast_error_beat;
        s_pix_tuser = {job.start && beat == 0 ? FRAME_BITS'(job.frame) : unread_bits(),
                       job.finish && beat == BEATS - 1, job.start && beat == 0};
        if (!holding) s_pix_tuser = {FRAME_BITS'(job.frame - 1 - int'(unread_bits()) % 7), 1'b0, 1'b1};
        core_sample();
        fired = s_pix_tvalid && s_pix_tready;
        core_drive_step();
        if (!core_rst_n) begin
          abandoned = 1;
        end else if (fired) begin
          if (beat == 0) begin
            pixel_line_first_cycle.push_back(int'(cycle));
            if (job.start) begin
              frame_start_passed[job.frame] = 1;
              frame_start_cycle[job.frame] = int'(cycle);
            end
          end
          beat++;
          holding = 0;
        end
      end
      s_pix_tvalid = 0;
      if (abandoned && pixel_resend && beat == 0) begin
        job.gap = 0;
        pixel_jobs.push_front(job);
        while (!core_rst_n) core_drive_step();
      end else if (abandoned) begin
        if (job.start) frame_start_passed[job.frame] = 1;
        while (!core_rst_n) core_drive_step();
      end else begin
        pixel_lines_sent++;
      end
      pixel_busy = 0;
    end
  end

  // REFERENCE SOURCE
  // The reference source keeps its place across a core reset, and the block realigns on
  // the next marked beat or after the next last beat. Beat 0 of every line carries its frame
  // number.
  initial begin : reference_source
    reference_job_t job;
    bit holding;
    bit fired;
    int beat;
    core_drive_step();
    forever begin
      s_ref_tvalid = 0;
      if (reference_jobs.size() == 0) begin
        core_drive_step();
        continue;
      end
      job = reference_jobs.pop_front();
      reference_busy = 1;
      beat = 0;
      holding = 0;
      while (beat < BEATS) begin
        if (!holding) begin
          holding = !reference_freeze && !random_percent(reference_idle_percent);
        end
        reference_job_beat = beat;
        s_ref_tvalid = holding;
        s_ref_tdata = job.line >= 0 ? reference_word[job.line * BEATS + beat] : random_word();
        s_ref_tlast = beat == BEATS - 1 && !job.drop_tlast;
        s_ref_tuser = {beat == 0 ? FRAME_BITS'(job.frame) : unread_bits(),
                       (job.mark && beat == 0) || beat == job.stray_mark_beat};
        core_sample();
        fired = s_ref_tvalid && s_ref_tready;
        core_drive_step();
        if (fired) begin
          if (job.mark && beat == 0) begin
            reference_mark_taken[job.frame] = 1;
            reference_mark_cycle[job.frame] = int'(cycle);
          end
          if (beat == 0) reference_log.push_back('{job.frame, job.mark, int'(cycle), -1});
          if (beat == BEATS - 1) reference_log[$].last_cycle = int'(cycle);
          reference_beats_taken++;
          beat++;
          holding = 0;
        end
      end
      s_ref_tvalid = 0;
      reference_busy = 0;
    end
  end

  // OUTPUT SINK
  initial begin : output_sink
    forever begin
      core_drive_step();
      m_cor_tready = !output_hold && !random_percent(output_stall_percent);
    end
  end

  // OUTPUT CHECK
  int output_beat = 0;
  int output_lines_checked = 0;
  int output_line_errors = 0;
  bit output_unexpected_reported = 0;
  int output_line_first_cycle [$];
  int output_line_last_cycle [$];
  int lines_done_cycle [$];
  logic [15:0] lines_done_shift [$];

  always @(negedge core_clk) begin
    output_job_t job;
    logic [31:0] want_data;
    logic [17:0] want_user;
    logic [31:0] line_word;
    if (!checks_on || !core_rst_n || core_in_reset) begin
      output_beat = 0;
      output_line_errors = 0;
    end else if (m_cor_tvalid && m_cor_tready) begin
      if (expected.size() == 0) begin
        if (!output_unexpected_reported) begin
          fail($sformatf("output beat %0d with no line expected (tdata %h tuser %h)", output_beat, m_cor_tdata, m_cor_tuser));
        end
        output_unexpected_reported = 1;
        output_beat = (output_beat + 1) % BEATS;
      end else begin
        job = expected[0];
        line_word = output_line_word[job.line];
        want_data = output_word[job.line * BEATS + output_beat];
        want_user = {(line_word[17] || job.force_finish) && output_beat == BEATS - 1, line_word[16] && output_beat == 0, line_word[15:0]};
        if (m_cor_tdata !== want_data || m_cor_tuser !== want_user || m_cor_tlast !== (output_beat == BEATS - 1)) begin
          if (output_line_errors == 0) begin
            fail($sformatf("output line %0d (vector %0d) beat %0d: expected tdata %h tuser %h tlast %0d, got %h %h %0d",
                           output_lines_checked, job.line, output_beat, want_data, want_user, output_beat == BEATS - 1,
                           m_cor_tdata, m_cor_tuser, m_cor_tlast));
          end
          output_line_errors++;
        end
        if (output_beat == 0) output_line_first_cycle.push_back(edge_cycle());
        if (output_beat == BEATS - 1) begin
          if (output_line_errors > 1) begin
            $display("ERROR %t: output line %0d had %0d wrong beats", $realtime, output_lines_checked, output_line_errors);
          end
          output_line_last_cycle.push_back(edge_cycle());
          void'(expected.pop_front());
          output_lines_checked++;
          output_line_errors = 0;
          output_beat = 0;
        end else begin
          output_beat++;
        end
      end
    end
  end

  // Every completed output line, expected or not, for the counter registers.
  int line_beat_count = 0;
  always @(negedge core_clk) begin
    if (!core_rst_n || core_in_reset) begin
      line_beat_count = 0;
    end else if (m_cor_tvalid && m_cor_tready) begin
      if (line_beat_count == BEATS - 1) begin
        lines_done_cycle.push_back(edge_cycle());
        lines_done_shift.push_back(m_cor_tuser[15:0]);
        line_beat_count = 0;
      end else begin
        line_beat_count++;
      end
    end
  end

  // STREAM PROTOCOL
  bit output_stalled = 0;
  logic [31:0] stalled_data = 0;
  logic [18:0] stalled_control = 0;
  int pixel_beat_seen = 0;
  bit pixel_ready_reported = 0;
  int frames_opened_cycle [$];
  int pixel_line_start_cycle [$];

  // PORT RESET CHECK
  // The stream ports are closed at every core edge from the third after core_rst_n falls to
  // the second after it rises. Edges are counted from the port itself, and each check is made
  // at the falling edge before the rising edge that it stands for.
  int core_fall_cycle = 0;
  int core_rise_cycle = -1;

  always @(negedge core_rst_n) core_fall_cycle = int'(cycle);
  always @(posedge core_rst_n) core_rise_cycle = int'(cycle);

  always @(negedge core_clk) begin
    int edge_after_fall;
    int edge_after_rise;
    edge_after_fall = int'(cycle) + 1 - core_fall_cycle;
    edge_after_rise = int'(cycle) + 1 - core_rise_cycle;
    if (checks_on && !test_mode_model && edge_after_fall >= 3
        && (!core_rst_n || (core_rise_cycle >= core_fall_cycle && edge_after_rise <= 2))) begin
      if (s_pix_tready) fail($sformatf("s_pix_tready high at core edge %0d after core_rst_n fell", edge_after_fall));
      if (s_ref_tready) fail($sformatf("s_ref_tready high at core edge %0d after core_rst_n fell", edge_after_fall));
      if (m_cor_tvalid) fail($sformatf("m_cor_tvalid high at core edge %0d after core_rst_n fell", edge_after_fall));
    end
  end

  always @(negedge core_clk) begin
    if (!checks_on || !core_rst_n || core_in_reset) begin
      output_stalled = 0;
      pixel_beat_seen = 0;
    end else begin
      if (output_stalled) begin
        if (!m_cor_tvalid) fail("m_cor_tvalid dropped before tready");
        else if (m_cor_tdata !== stalled_data || {m_cor_tlast, m_cor_tuser} !== stalled_control) begin
          fail("m_cor data changed while tvalid waited for tready");
        end
      end
      output_stalled = m_cor_tvalid && !m_cor_tready;
      stalled_data = m_cor_tdata;
      stalled_control = {m_cor_tlast, m_cor_tuser};

      if (pixel_beat_seen != 0 && !s_pix_tready && !pixel_ready_reported) begin
        fail($sformatf("s_pix_tready low inside a line at beat %0d", pixel_beat_seen));
        pixel_ready_reported = 1;
      end
      if (s_pix_tvalid && s_pix_tready) begin
        if (pixel_beat_seen == 0) begin
          pixel_line_start_cycle.push_back(edge_cycle());
          if (s_pix_tuser[0]) frames_opened_cycle.push_back(edge_cycle());
        end
        pixel_beat_seen = (pixel_beat_seen + 1) % BEATS;
      end
    end
  end

  // AXI4-LITE PROTOCOL
  bit write_taken = 0;
  bit read_taken = 0;
  bit write_pending = 0;
  bit read_pending = 0;
  bit write_response_waiting = 0;
  bit read_response_waiting = 0;
  logic [31:0] read_data_waiting = 0;

  initial begin : axi_monitor
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    forever begin
      bus_sample();
      if (!checks_on || test_mode_model) continue;
      if (bus_in_reset) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI4-Lite ready high while the bus domain is in reset");
        if (s_axil_bvalid || s_axil_rvalid) fail("AXI4-Lite response valid while the bus domain is in reset");
      end
      if (!bus_rst_n || bus_in_reset) begin
        write_taken = 0;
        read_taken = 0;
        write_pending = 0;
        read_pending = 0;
        write_response_waiting = 0;
        read_response_waiting = 0;
        continue;
      end
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      ar_fire = s_axil_arvalid && s_axil_arready;
      if (aw_fire != w_fire) fail("AXI4-Lite AW and W not taken in the same cycle");
      if (write_taken && !s_axil_bvalid) fail("bvalid not one cycle after the write was taken");
      if (read_taken && !s_axil_rvalid) fail("rvalid not one cycle after the read was taken");
      if (write_response_waiting && !s_axil_bvalid) fail("bvalid dropped before bready");
      if (read_response_waiting && (!s_axil_rvalid || s_axil_rdata !== read_data_waiting)) fail("rvalid or rdata changed before rready");
      if (s_axil_bvalid && !write_pending && !write_taken) fail("bvalid without a write");
      if (s_axil_rvalid && !read_pending && !read_taken) fail("rvalid without a read");
      if (s_axil_bvalid && s_axil_bresp !== 2'b00) fail($sformatf("bresp %b", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp !== 2'b00) fail($sformatf("rresp %b", s_axil_rresp));
      if (aw_fire && s_axil_bvalid && !s_axil_bready) fail("write taken while a write response waits");
      if (ar_fire && s_axil_rvalid && !s_axil_rready) fail("read taken while a read response waits");
      if (write_taken) write_pending = 1;
      if (read_taken) read_pending = 1;
      if (s_axil_bvalid && s_axil_bready) write_pending = 0;
      if (s_axil_rvalid && s_axil_rready) read_pending = 0;
      write_response_waiting = s_axil_bvalid && !s_axil_bready;
      read_response_waiting = s_axil_rvalid && !s_axil_rready;
      read_data_waiting = s_axil_rdata;
      write_taken = aw_fire && w_fire;
      read_taken = ar_fire;
    end
  end

  // AXI4-LITE MASTER
  bit axi_busy = 0;
  bit axi_aborted = 0;
  int read_taken_cycle = 0;

  task automatic axi_acquire();
    bus_drive_step();
    while (axi_busy) bus_drive_step();
    axi_busy = 1;
  endtask

  task automatic axi_release();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    axi_busy = 0;
  endtask

  // A bus reset ends the transfer in progress, as it would in the master.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit taken = 0;
    bit answered = 0;
    axi_acquire();
    axi_aborted = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    for (int count = 0; count < 200 && !taken && bus_rst_n; count++) begin
      bus_sample();
      taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
      bus_drive_step();
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    for (int count = 0; count < 200 && taken && !answered && bus_rst_n; count++) begin
      bus_sample();
      answered = s_axil_bvalid;
      bus_drive_step();
    end
    if (!bus_rst_n) axi_aborted = 1;
    else if (!taken || !answered) fail($sformatf("AXI4-Lite write of %h to %h not completed", data, address));
    axi_release();
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit taken = 0;
    bit answered = 0;
    axi_acquire();
    axi_aborted = 0;
    data = 'x;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    for (int count = 0; count < 200 && !taken && bus_rst_n; count++) begin
      bus_sample();
      taken = s_axil_arvalid && s_axil_arready;
      if (taken) read_taken_cycle = edge_cycle();
      bus_drive_step();
    end
    s_axil_arvalid = 0;
    for (int count = 0; count < 200 && taken && !answered && bus_rst_n; count++) begin
      bus_sample();
      answered = s_axil_rvalid;
      data = s_axil_rdata;
      bus_drive_step();
    end
    if (!bus_rst_n) axi_aborted = 1;
    else if (!taken || !answered) fail($sformatf("AXI4-Lite read of %h not completed", address));
    axi_release();
  endtask

  // Present the read with the edge that releases the port. The AXI4-Lite monitor then
  // fails any arready before the internal reset has released.
  task automatic bus_reset_then_read(input int length, input logic [7:0] address, output logic [31:0] data);
    bit taken = 0;
    bit answered = 0;
    axi_acquire();
    bus_rst_n = 0;
    repeat (length) bus_drive_step();
    bus_rst_n = 1;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    for (int count = 0; count < 20 && !taken; count++) begin
      bus_sample();
      taken = s_axil_arvalid && s_axil_arready;
      bus_drive_step();
    end
    s_axil_arvalid = 0;
    for (int count = 0; count < 20 && taken && !answered; count++) begin
      bus_sample();
      answered = s_axil_rvalid;
      data = s_axil_rdata;
      bus_drive_step();
    end
    if (!taken || !answered) fail($sformatf("read of %h presented as the bus reset ended not completed", address));
    axi_release();
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, want));
  endtask

  task automatic write_configuration(logic [31:0] setting);
    axi_write(ADDRESS_CONTROL, {31'd0, setting[20]});
    axi_write(ADDRESS_LAMBDA, {16'd0, setting[15:0]});
    axi_write(ADDRESS_WEIGHT_SHIFT, {28'd0, setting[19:16]});
  endtask

  // Each frame's configuration is written once the previous frame has started, so it
  // lands during that frame and must not change it.
  initial begin : configuration_writer
    configuration_job_t job;
    forever begin
      core_drive_step();
      if (configuration_jobs.size() == 0) continue;
      job = configuration_jobs.pop_front();
      while (job.after_frame >= 0 && !frame_start_passed[job.after_frame]) core_drive_step();
      write_configuration(job.setting);
      configuration_written[job.frame] = 1;
    end
  end

  // JTAG MODEL
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] tap_instruction = IR_IDCODE;
  logic [3:0] tap_instruction_shift = 0;
  int trst_count = 0;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_state == SHIFT_IR) tap_instruction_shift <= {jtag_tdi, tap_instruction_shift[3:1]};
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  // The instruction becomes current on the falling edge in Update-IR, as IEEE 1149.1 has it.
  always @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_instruction <= IR_IDCODE;
      test_mode_model <= 0;
    end else if (tap_state == UPDATE_IR) begin
      tap_instruction <= tap_instruction_shift;
      test_mode_model <= tap_instruction_shift == IR_SCAN_MODE;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      tap_instruction <= IR_IDCODE;
      test_mode_model <= 0;
    end
  end

  always @(negedge jtag_trst_n) trst_count++;

  // TDO enable comes from a falling-edge flop, so it follows the state held at the
  // last falling edge. It is not judged across a TAP reset.
  bit tdo_enable_expected = 0;
  bit tdo_enable_known = 0;

  always @(negedge jtag_tck) begin
    tdo_enable_expected = tap_state == SHIFT_IR || tap_state == SHIFT_DR;
    tdo_enable_known = jtag_trst_n;
  end

  always @(negedge jtag_trst_n) tdo_enable_known = 0;

  always @(posedge jtag_tck) begin
    if (checks_on && tdo_enable_known && jtag_trst_n && jtag_tdo_en !== tdo_enable_expected) begin
      fail($sformatf("jtag_tdo_en %b, expected %b in state %s", jtag_tdo_en, tdo_enable_expected, tap_state.name()));
    end
  end

  // JTAG MASTER
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    #1;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int count);
    logic tdo;
    repeat (count) tap_clock(0, 0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    repeat (5) tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  // One scan from Run-Test/Idle and back, least significant bit first
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    int start_count = trst_count;
    data_out = 0;
    if (tap_state == TEST_LOGIC_RESET) tap_clock(0, 0, tdo);
    tap_clock(1, 0, tdo);
    if (instruction) tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
    tap_clock(0, 0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_clock(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
      if (trst_count != start_count) return;
    end
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  task automatic tap_instruction_load(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_read_idcode(input string what);
    logic [63:0] captured;
    tap_scan(0, 32, 0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h, expected %h", what, captured[31:0], IDCODE_VALUE));
  endtask

  // The last bit shifted in stays 0, so BIST_CONTROL starts nothing. Its captured bit is
  // not specified and is not compared.
  task automatic tap_check_one_bit(input logic [3:0] code, input string what);
    logic [63:0] pattern;
    logic [63:0] captured;
    logic [15:0] mask;
    pattern = {random_word(), random_word()} & 64'h0000_0000_0000_7FFE;
    mask = code == IR_BIST_CONTROL ? 16'hFFFE : 16'hFFFF;
    tap_instruction_load(code);
    tap_scan(0, 16, pattern, captured);
    if ((captured[15:0] & mask) !== ({pattern[14:0], 1'b0} & mask)) begin
      fail($sformatf("%s (IR %b): 16 bits in %h came out %h, expected a one-bit delay", what, code, pattern[15:0], captured[15:0]));
    end
  endtask

  task automatic bist_start_by_tap();
    logic [63:0] captured;
    tap_instruction_load(IR_BIST_CONTROL);
    tap_scan(0, 1, 1, captured);
  endtask

  task automatic bist_wait_by_tap(output logic [31:0] status);
    logic [63:0] captured;
    bit done = 0;
    tap_instruction_load(IR_BIST_STATUS);
    for (int poll = 0; poll < 200 && !done; poll++) begin
      tap_scan(0, 32, 0, captured);
      status = captured[31:0];
      done = status[0];
    end
    if (!done) fail($sformatf("BIST not done after 200 polls, status %h", status));
  endtask

  task automatic check_bist_result(input logic [31:0] status, input string what);
    int cycles = int'(status[29:14]);
    if (status[1] !== 1'b0 || status[13:2] !== 12'd0 || status[31:30] !== 2'd0) begin
      fail($sformatf("%s: BIST status %h (running %b, fail %b)", what, status, status[1], status[13:2]));
    end
    if (cycles < BIST_OPERATIONS || cycles > BIST_LIMIT) begin
      fail($sformatf("%s: BIST took %0d cycles, expected %0d to %0d", what, cycles, BIST_OPERATIONS, BIST_LIMIT));
    end
  endtask

  // Done, ring0 alone failing, and the length of a run from an idle datapath
  task automatic check_bist_fault(input logic [31:0] status, input string what);
    logic [31:0] want;
    want = {2'b00, 16'(BIST_IDLE_CYCLES), 12'b0000_0000_0001, 1'b0, 1'b1};
    if (status !== want) begin
      fail($sformatf("%s: BIST status %h (done %b, fail %b, %0d cycles), expected %h (fail %b, %0d cycles)", what, status,
                     status[0], status[13:2], status[29:14], want, want[13:2], BIST_IDLE_CYCLES));
    end
  endtask

  // From Run-Test/Idle into Update-DR of BIST_CONTROL with a 1 shifted in, then TCK stops at 0
  // after the falling edge there
  task automatic bist_start_stopped_in_update_dr();
    logic tdo;
    tap_instruction_load(IR_BIST_CONTROL);
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
    tap_clock(0, 0, tdo);
    tap_clock(1, 1, tdo);
    tap_clock(1, 0, tdo);
    @(negedge jtag_tck);
    tck_stopped = 1;
  endtask

  // TCK starts again with TMS low, so the TAP moves on to Run-Test/Idle
  task automatic tck_restart();
    #1;
    jtag_tms = 0;
    jtag_tdi = 0;
    tck_stopped = 0;
    @(posedge jtag_tck);
  endtask

  task automatic bist_wait_by_bus(output logic [31:0] status);
    status = 0;
    for (int poll = 0; poll < 100 && !status[0]; poll++) begin
      wait_cycles(100);
      axi_read(ADDRESS_BIST_STATUS, status);
    end
    if (!status[0]) fail($sformatf("BIST not done on AXI4-Lite after 10,000 cycles, status %h", status));
  endtask

  // RESETS
  int lines_done_base = 0;
  int frames_opened_base = 0;

  task automatic core_reset_pulse(int length, bit at_once = 0);
    if (!at_once) core_drive_step();
    core_rst_n = 0;
    expected.delete();
    repeat (length) core_drive_step();
    core_rst_n = 1;
    lines_done_cycle.delete();
    lines_done_shift.delete();
    frames_opened_cycle.delete();
  endtask

  task automatic bus_reset_pulse(int length);
    bus_drive_step();
    bus_rst_n = 0;
    repeat (length) bus_drive_step();
    bus_rst_n = 1;
  endtask

  // Both port resets fall together and stay low for length core cycles. The bus reset is released
  // skew core cycles after the core reset, or before it when skew is negative.
  task automatic port_resets_pulse(int length, int skew);
    core_drive_step();
    core_rst_n = 0;
    bus_rst_n = 0;
    expected.delete();
    repeat (length) core_drive_step();
    if (skew < 0) begin
      bus_rst_n = 1;
      repeat (-skew) core_drive_step();
    end
    core_rst_n = 1;
    lines_done_cycle.delete();
    lines_done_shift.delete();
    frames_opened_cycle.delete();
    repeat (skew) core_drive_step();
    bus_rst_n = 1;
  endtask

  task automatic tap_reset_pulse();
    #(real'(random_range(0, 39)) + 0.3);
    jtag_trst_n = 0;
    #(tck_period);
    jtag_trst_n = 1;
  endtask

  task automatic start_up();
    core_rst_n = 0;
    bus_rst_n = 0;
    jtag_trst_n = 0;
    wait_cycles(8);
    checks_on = 1;
    jtag_trst_n = 1;
    bus_drive_step();
    bus_rst_n = 1;
    core_drive_step();
    core_rst_n = 1;
    wait_cycles(8);
  endtask

  // FRAMES
  task automatic play_frame(input int id, input int frame, input int gap = 0, input bit drop_finish = 0,
                            input int pixel_tlast_error_line = -1, input int reference_tlast_error_line = -1,
                            input bit expect_output = 1, input int start_cycle = 0, input bit write_setting = 1,
                            input int stray_mark_beat = -1);
    int first = frame_first_line(id, frame);
    int length = frame_length(id, frame);
    int serial = frames_played;
    pixel_job_t pixel_job;
    reference_job_t reference_job;
    output_job_t output_job;
    configuration_job_t configuration_job;
    frames_played++;
    frame_start_passed[serial] = 0;
    reference_mark_taken[serial] = 0;
    reference_mark_cycle[serial] = -1;
    frame_start_cycle[serial] = -1;
    configuration_written[serial] = 0;
    configuration_job.frame = serial;
    configuration_job.after_frame = serial > 0 ? serial - 1 : -1;
    configuration_job.setting = input_line_word[first];
    if (write_setting) configuration_jobs.push_back(configuration_job);
    else configuration_written[serial] = 1;
    for (int index = 0; index < length; index++) begin
      pixel_job.line = first + index;
      pixel_job.start = index == 0;
      pixel_job.finish = line_end(first + index) && !(drop_finish && index == length - 1);
      pixel_job.frame = serial;
      pixel_job.gap = index == 0 ? gap : 0;
      pixel_job.start_cycle = index == 0 ? start_cycle : 0;
      pixel_job.tlast_error_beat = index == pixel_tlast_error_line ? 100 : -1;
      pixel_jobs.push_back(pixel_job);
      reference_job.line = first + index;
      reference_job.frame = serial;
      reference_job.mark = index == 0;
      reference_job.drop_tlast = index == reference_tlast_error_line;
      reference_job.stray_mark_beat = index == 0 ? -1 : stray_mark_beat;
      reference_jobs.push_back(reference_job);
      if (expect_output) begin
        output_job.line = first + index;
        output_job.force_finish = 0;
        expected.push_back(output_job);
      end
    end
  endtask

  task automatic play_filler_pixel_line(int gap);
    pixel_job_t pixel_job;
    pixel_job.line = -1;
    pixel_job.start = 0;
    pixel_job.finish = random_percent(50);
    pixel_job.frame = -1;
    pixel_job.gap = gap;
    pixel_job.start_cycle = 0;
    pixel_job.tlast_error_beat = -1;
    pixel_jobs.push_back(pixel_job);
  endtask

  task automatic play_filler_reference_line();
    reference_job_t reference_job;
    reference_job.line = -1;
    reference_job.frame = frames_played - 1;
    reference_job.mark = 0;
    reference_job.drop_tlast = 0;
    reference_job.stray_mark_beat = -1;
    reference_jobs.push_back(reference_job);
  endtask

  task automatic wait_traffic_done(input int limit, input string what);
    int start = int'(cycle);
    while ((expected.size() != 0 || pixel_jobs.size() != 0 || pixel_busy || reference_jobs.size() != 0 || reference_busy)
           && int'(cycle) - start < limit) begin
      core_drive_step();
    end
    if (expected.size() != 0 || pixel_jobs.size() != 0 || pixel_busy) begin
      fail($sformatf("%s: traffic not done after %0d cycles (%0d output lines outstanding at beat %0d, %0d pixel lines queued at beat %0d, %0d reference lines queued at beat %0d, s_pix_tvalid %b tready %b, s_ref_tvalid %b tready %b)",
                     what, limit, expected.size(), output_beat, pixel_jobs.size() + int'(pixel_busy), pixel_job_beat,
                     reference_jobs.size() + int'(reference_busy), reference_job_beat, s_pix_tvalid, s_pix_tready, s_ref_tvalid, s_ref_tready));
      finish_run();
    end
  endtask

  // After a core reset the block takes no reference beat until the next start of frame, so
  // the rest of a cut frame's reference lines waits in the source.
  task automatic wait_pixels_done(input int limit, input string what);
    int start = int'(cycle);
    while ((expected.size() != 0 || pixel_jobs.size() != 0 || pixel_busy) && int'(cycle) - start < limit) begin
      core_drive_step();
    end
    if (expected.size() != 0 || pixel_jobs.size() != 0 || pixel_busy) begin
      fail($sformatf("%s: pixel traffic not done after %0d cycles (%0d output lines outstanding, %0d pixel lines queued)",
                     what, limit, expected.size(), pixel_jobs.size() + int'(pixel_busy)));
      finish_run();
    end
  endtask

  // Nothing may leave after the expected lines, because lines outside frames are discarded.
  task automatic wait_quiet(int length);
    output_unexpected_reported = 0;
    wait_cycles(length);
    if (expected.size() != 0) fail($sformatf("%0d output lines still expected", expected.size()));
  endtask

  function automatic int count_up_to(ref int history [$], input int last_cycle);
    int count = 0;
    foreach (history[index]) if (history[index] <= last_cycle) count++;
    return count;
  endfunction

  task automatic check_counters(input logic [31:0] status_want, input string what);
    logic [31:0] data;
    logic [15:0] last_shift;
    last_shift = lines_done_shift.size() > 0 ? lines_done_shift[$] : 16'd0;
    check_register(ADDRESS_LINE_COUNT, lines_done_cycle.size(), {what, " LINE_COUNT"});
    check_register(ADDRESS_FRAME_COUNT, frames_opened_cycle.size(), {what, " FRAME_COUNT"});
    check_register(ADDRESS_LAST_SHIFT, {{16{last_shift[15]}}, last_shift}, {what, " LAST_SHIFT"});
    check_register(ADDRESS_STATUS, status_want, {what, " STATUS"});
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_register(ADDRESS_STATUS, 0, {what, " STATUS after clearing"});
  endtask

  // TESTS
  task automatic test_case_traffic(input int id, input bit figures);
    int frames = case_frames(id);
    int lines = case_lines[id];
    int line_cycles;
    int input_cycles;
    int latency = 0;
    watchdog_cycles = lines * 3000 + 40000;
    write_configuration(input_line_word[case_base[id]]);
    for (int frame = 0; frame < frames; frame++) play_frame(id, frame);
    wait_traffic_done(lines * 2000 + 20000, case_name[id]);
    wait_quiet(3000);
    check_counters(case_status[id], case_name[id]);
    if (figures) begin
      if (output_line_first_cycle.size() < lines || pixel_line_first_cycle.size() < lines || lines < 10) begin
        fail("too few lines for the figures");
        return;
      end
      line_cycles = (output_line_first_cycle[lines - 8] - output_line_first_cycle[1] + lines - 10) / (lines - 9);
      input_cycles = (pixel_line_first_cycle[lines - 1] - pixel_line_first_cycle[1] + lines - 3) / (lines - 2);
      $display("line period: input %0d, output %0d cycles", input_cycles, line_cycles);
      if (input_cycles > line_cycles) line_cycles = input_cycles;
      for (int line = 0; line < lines; line++) begin
        int this_latency = output_line_last_cycle[line] - pixel_line_first_cycle[line];
        if (this_latency > latency) latency = this_latency;
      end
      $display("FIGURE line_cycles %0d", line_cycles);
      $display("FIGURE latency_cycles %0d", latency);
      if (line_cycles > LINE_LIMIT) fail($sformatf("%0d cycles a line, limit %0d", line_cycles, LINE_LIMIT));
      if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
    end
  endtask

  task automatic test_frames(input int id);
    int gaps [7] = '{0, 0, 10 * BEATS, 3 * BEATS + 5, 0, BEATS + 3, 7};
    int frames = case_frames(id);
    bit open_frame = 0;
    write_configuration(input_line_word[case_base[id]]);
    for (int frame = 0; frame < frames; frame++) begin
      int gap = gaps[frame % 7];
      int first = frame_first_line(id, frame);
      if (frame > 0 && !open_frame && gap >= BEATS) begin
        play_filler_pixel_line(gap / 2);
        gap = gap / 2;
      end
      play_frame(id, frame, gap);
      open_frame = !line_end(first + frame_length(id, frame) - 1);
    end
    wait_traffic_done(case_lines[id] * 2000 + 40000, "frames");
    wait_quiet(3000);
    check_counters(case_status[id], "frames");

    // Marked beat waiting behind a full reference FIFO
    // The pixels start late, so the reference fills both banks and the FIFO, and beat 4 of
    // each later reference line waits with s_ref_tready low. Its mark must be ignored,
    // because an aligned input reads the mark on beat 0 only.
    play_frame(id, 0, 0, 0, -1, -1, 1, int'(cycle) + 4 * BEATS, 1, 4);
    wait_traffic_done(frame_length(id, 0) * 2000 + 20000, "frame with stray reference marks");
    wait_quiet(3000);
    check_counters(0, "frame with stray reference marks");
  endtask

  task automatic test_registers(input int smoke);
    logic [31:0] data;
    logic [31:0] flagged;
    bit write_fire;
    bit read_fire;
    bit found;
    int low_count;
    int high_count;

    // Reset values
    axi_read(ADDRESS_ID, data);
    if (data[31:8] !== 24'h4C57_01 || data[7:0] < 12 || data[7:0] > 20) fail($sformatf("ID reads %h", data));
    check_register(ADDRESS_CONTROL, 0, "reset CONTROL");
    check_register(ADDRESS_LAMBDA, 32'h100, "reset LAMBDA");
    check_register(ADDRESS_WEIGHT_SHIFT, 9, "reset WEIGHT_SHIFT");
    check_register(ADDRESS_STATUS, 0, "reset STATUS");
    check_register(ADDRESS_LINE_COUNT, 0, "reset LINE_COUNT");
    check_register(ADDRESS_FRAME_COUNT, 0, "reset FRAME_COUNT");
    check_register(ADDRESS_LAST_SHIFT, 0, "reset LAST_SHIFT");
    check_register(ADDRESS_BIST_STATUS, 0, "reset BIST_STATUS");
    for (int address = 8'h24; address <= 8'hFC; address += 4) check_register(address, 0, "unmapped");

    // Writable fields and the ignored address bits
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    check_register(ADDRESS_CONTROL, 1, "CONTROL all ones");
    axi_write(ADDRESS_CONTROL + 2, 0);
    check_register(ADDRESS_CONTROL + 1, 0, "CONTROL through address bits 1:0");
    axi_write(ADDRESS_LAMBDA, 32'hFFFF_FFFF);
    check_register(ADDRESS_LAMBDA, 32'hFFFF, "LAMBDA all ones");
    axi_write(ADDRESS_LAMBDA, 32'h1234_5678);
    check_register(ADDRESS_LAMBDA + 3, 32'h5678, "LAMBDA");
    axi_write(ADDRESS_WEIGHT_SHIFT, 32'hFFFF_FFF5);
    check_register(ADDRESS_WEIGHT_SHIFT, 5, "WEIGHT_SHIFT");

    // Byte strobes
    axi_write(ADDRESS_LAMBDA, 32'h0000_1234);
    axi_write(ADDRESS_LAMBDA, 32'hAABB_CCDD, 4'b0001);
    check_register(ADDRESS_LAMBDA, 32'h12DD, "LAMBDA strobe 0001");
    axi_write(ADDRESS_LAMBDA, 32'hAABB_77DD, 4'b0010);
    check_register(ADDRESS_LAMBDA, 32'h77DD, "LAMBDA strobe 0010");
    axi_write(ADDRESS_LAMBDA, 32'h0000_0000, 4'b1100);
    check_register(ADDRESS_LAMBDA, 32'h77DD, "LAMBDA strobe 1100");
    axi_write(ADDRESS_LAMBDA, 32'h0000_0000, 4'b0000);
    check_register(ADDRESS_LAMBDA, 32'h77DD, "LAMBDA strobe 0000");
    axi_write(ADDRESS_WEIGHT_SHIFT, 32'h0000_0F03, 4'b0010);
    check_register(ADDRESS_WEIGHT_SHIFT, 5, "WEIGHT_SHIFT strobe 0010");
    axi_write(ADDRESS_CONTROL, 32'h0000_0001, 4'b1110);
    check_register(ADDRESS_CONTROL, 0, "CONTROL strobe 1110");

    // LAMBDA floor, also on the merged value of a partial write
    axi_write(ADDRESS_LAMBDA, 32'h3F);
    check_register(ADDRESS_LAMBDA, 32'h40, "LAMBDA 0x3F");
    axi_write(ADDRESS_LAMBDA, 0);
    check_register(ADDRESS_LAMBDA, 32'h40, "LAMBDA 0");
    axi_write(ADDRESS_LAMBDA, 32'h41);
    check_register(ADDRESS_LAMBDA, 32'h41, "LAMBDA 0x41");
    axi_write(ADDRESS_LAMBDA, 32'h0001_0000);
    check_register(ADDRESS_LAMBDA, 32'h40, "LAMBDA 0x10000");
    axi_write(ADDRESS_LAMBDA, 32'h0120);
    axi_write(ADDRESS_LAMBDA, 0, 4'b0010);
    check_register(ADDRESS_LAMBDA, 32'h40, "LAMBDA 0x0120 with byte 1 cleared");

    // Read-only and unmapped writes
    axi_write(ADDRESS_ID, 0);
    axi_write(ADDRESS_LINE_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDRESS_LAST_SHIFT, 32'hFFFF_FFFF);
    axi_write(ADDRESS_BIST_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    axi_write(8'h24, 32'hFFFF_FFFF);
    axi_write(8'hFC, 32'hFFFF_FFFF);
    axi_read(ADDRESS_ID, data);
    if (data[31:8] !== 24'h4C57_01) fail($sformatf("ID after a write reads %h", data));
    check_register(ADDRESS_LINE_COUNT, 0, "LINE_COUNT after a write");
    check_register(ADDRESS_FRAME_COUNT, 0, "FRAME_COUNT after a write");
    check_register(ADDRESS_LAST_SHIFT, 0, "LAST_SHIFT after a write");
    check_register(ADDRESS_BIST_STATUS, 0, "BIST_STATUS after a write");
    check_register(ADDRESS_STATUS, 0, "STATUS after a write");
    check_register(8'h24, 0, "unmapped after a write");
    check_register(ADDRESS_LAMBDA, 32'h40, "LAMBDA after other writes");

    // A write and a read of one register taken in the same cycle
    for (int index = 0; index < 3; index++) begin
      logic [7:0] address = index == 0 ? ADDRESS_LAMBDA : index == 1 ? ADDRESS_CONTROL : ADDRESS_WEIGHT_SHIFT;
      logic [31:0] first_value = index == 0 ? 32'h0200 : index == 1 ? 32'h0 : 32'h3;
      logic [31:0] second_value = index == 0 ? 32'h0300 : index == 1 ? 32'h1 : 32'hC;
      axi_write(address, first_value);
      axi_acquire();
      s_axil_awaddr = address;
      s_axil_wdata = second_value;
      s_axil_wstrb = 4'hF;
      s_axil_araddr = address;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
      s_axil_arvalid = 1;
      s_axil_bready = 1;
      s_axil_rready = 1;
      bus_sample();
      write_fire = s_axil_awready && s_axil_wready;
      read_fire = s_axil_arready;
      bus_drive_step();
      axi_release();
      if (!write_fire || !read_fire) fail($sformatf("write and read of %h not taken in the same cycle (write %b read %b)", address, write_fire, read_fire));
      repeat (3) begin
        bus_sample();
        if (s_axil_rvalid && s_axil_rdata !== first_value) fail($sformatf("read taken with a write to %h returned %h, expected the old %h", address, s_axil_rdata, first_value));
        bus_drive_step();
      end
      check_register(address, second_value, "after a simultaneous write and read");
    end

    // AW before W, and held responses
    axi_acquire();
    s_axil_awaddr = ADDRESS_WEIGHT_SHIFT;
    s_axil_wdata = 7;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_bready = 0;
    repeat (3) begin
      bus_sample();
      if (s_axil_awready) fail("AW taken without W");
      bus_drive_step();
    end
    s_axil_wvalid = 1;
    write_fire = 0;
    for (int count = 0; count < 20 && !write_fire; count++) begin
      bus_sample();
      write_fire = s_axil_awready && s_axil_wready;
      bus_drive_step();
    end
    if (!write_fire) fail("write with W after AW not taken");
    s_axil_awaddr = ADDRESS_CONTROL;
    s_axil_wdata = 1;
    repeat (5) begin
      bus_sample();
      if (s_axil_awready && s_axil_bvalid) fail("second write taken while the response waits");
      bus_drive_step();
    end
    s_axil_bready = 1;
    write_fire = 0;
    for (int count = 0; count < 20 && !write_fire; count++) begin
      bus_sample();
      write_fire = s_axil_awready && s_axil_wready;
      bus_drive_step();
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    repeat (3) bus_drive_step();
    s_axil_araddr = ADDRESS_WEIGHT_SHIFT;
    s_axil_arvalid = 1;
    s_axil_rready = 0;
    read_fire = 0;
    for (int count = 0; count < 20 && !read_fire; count++) begin
      bus_sample();
      read_fire = s_axil_arready;
      bus_drive_step();
    end
    s_axil_araddr = ADDRESS_CONTROL;
    repeat (5) begin
      bus_sample();
      if (s_axil_arready && s_axil_rvalid) fail("second read taken while the response waits");
      if (s_axil_rvalid && s_axil_rdata !== 7) fail($sformatf("held read returned %h, expected 7", s_axil_rdata));
      bus_drive_step();
    end
    s_axil_rready = 1;
    repeat (4) bus_drive_step();
    axi_release();
    repeat (3) bus_drive_step();
    check_register(ADDRESS_CONTROL, 1, "CONTROL after the held write");

    // Traffic with every input flag
    write_configuration(input_line_word[case_base[smoke]]);
    play_frame(smoke, 0, 0, 0, 2, 3);
    play_filler_reference_line();
    play_frame(smoke, 0, 0, 1);
    play_frame(smoke, 0);
    while (expected.size() != 0) begin
      int ar_cycle;
      axi_read(ADDRESS_LINE_COUNT, data);
      ar_cycle = read_taken_cycle;
      low_count = count_up_to(lines_done_cycle, ar_cycle - 16);
      high_count = lines_done_cycle.size();
      if (int'(data) < low_count || int'(data) > high_count) fail($sformatf("LINE_COUNT %0d during traffic, expected %0d to %0d", data, low_count, high_count));
      axi_read(ADDRESS_FRAME_COUNT, data);
      ar_cycle = read_taken_cycle;
      low_count = count_up_to(frames_opened_cycle, ar_cycle - 16);
      high_count = frames_opened_cycle.size();
      if (int'(data) < low_count || int'(data) > high_count) fail($sformatf("FRAME_COUNT %0d during traffic, expected %0d to %0d", data, low_count, high_count));
      axi_read(ADDRESS_LAST_SHIFT, data);
      ar_cycle = read_taken_cycle;
      low_count = count_up_to(lines_done_cycle, ar_cycle - 16);
      high_count = lines_done_cycle.size();
      found = low_count == 0 && data == 0;
      for (int count = low_count; count <= high_count; count++) begin
        if (count > 0 && data === {{16{lines_done_shift[count - 1][15]}}, lines_done_shift[count - 1]}) found = 1;
      end
      if (!found) fail($sformatf("LAST_SHIFT %h during traffic matches none of lines %0d to %0d", data, low_count, high_count));
      wait_cycles(random_range(0, 300));
    end
    wait_traffic_done(60000, "registers traffic");
    wait_quiet(2000);

    // Write-one-to-clear
    flagged = STATUS_SOF_IN_FRAME | STATUS_PIXEL_LENGTH | STATUS_REFERENCE_LENGTH | STATUS_REFERENCE_ALIGN | case_status[smoke];
    check_register(ADDRESS_STATUS, flagged, "STATUS after flagged traffic");
    axi_write(ADDRESS_STATUS, STATUS_PIXEL_LENGTH, 4'b0000);
    check_register(ADDRESS_STATUS, flagged, "STATUS after a write without strobes");
    axi_write(ADDRESS_STATUS, 0);
    check_register(ADDRESS_STATUS, flagged, "STATUS after writing 0");
    axi_write(ADDRESS_STATUS, STATUS_PIXEL_LENGTH);
    check_register(ADDRESS_STATUS, flagged & ~STATUS_PIXEL_LENGTH, "STATUS after clearing PIXEL_LENGTH");
    check_counters(flagged & ~STATUS_PIXEL_LENGTH, "registers");
  endtask

  task automatic test_resets(input int smoke, input int frames, input int realign, input int no_reference);
    logic [31:0] data;
    int other_frame = -1;
    int short_frame = -1;
    int target;

    for (int frame = 0; frame < case_frames(frames); frame++) begin
      int first = frame_first_line(frames, frame);
      if (other_frame < 0 && !default_configuration(first) && line_end(first + frame_length(frames, frame) - 1)) other_frame = frame;
      if (short_frame < 0 && frame_length(frames, frame) == 1 && default_configuration(first)) short_frame = frame;
    end
    if (other_frame < 0 || short_frame < 0 || !default_configuration(case_base[smoke])) begin
      fail("frames case lacks a frame with its own configuration or a one-line frame");
      return;
    end

    // Random start state
    pixel_idle_percent = 10;
    reference_idle_percent = 10;
    output_stall_percent = 20;
    play_frame(smoke, 0);
    wait_traffic_done(30000, "first smoke frame");

    // Core reset alone with the reference in mid-line and the pixels between lines
    play_frame(smoke, 0);
    target = pixel_lines_sent + random_range(2, 5);
    while (pixel_lines_sent < target) core_drive_step();
    while (reference_job_beat < 100 || reference_job_beat > 400 || !reference_busy) core_drive_step();
    reference_freeze = 1;
    wait_cycles(4 * BEATS + random_range(1, 20));
    if (pixel_busy && pixel_job_beat != 0) fail("pixel stream not waiting between lines with the reference held");
    core_reset_pulse(random_range(4, 7));
    reference_freeze = 0;
    wait_pixels_done(30000, "rest of the frame after a core reset");
    play_frame(smoke, 0);
    wait_traffic_done(30000, "smoke frame after a core reset between pixel lines");

    // Core reset alone with both streams in mid-line
    play_frame(smoke, 0);
    wait_cycles(random_range(3 * BEATS, 7 * BEATS));
    while (!pixel_busy || pixel_job_beat < 10 || pixel_job_beat > 500) core_drive_step();
    core_reset_pulse(random_range(4, 7));
    wait_pixels_done(30000, "rest of the frame after a core reset");
    play_frame(smoke, 0);
    wait_traffic_done(30000, "smoke frame after a core reset in mid-line");
    check_register(ADDRESS_LAMBDA, 32'h100, "LAMBDA kept through a core reset");

    // Bus reset alone in a frame with its own configuration
    play_frame(frames, other_frame);
    while (!frame_start_passed[frames_played - 1]) core_drive_step();
    wait_cycles(random_range(2 * BEATS, 4 * BEATS));
    bus_reset_then_read(random_range(4, 7), ADDRESS_LAMBDA, data);
    if (data !== 32'h100) fail($sformatf("LAMBDA read in the first cycle after a bus reset gave %h, expected 00000100", data));
    check_register(ADDRESS_WEIGHT_SHIFT, 9, "WEIGHT_SHIFT after a bus reset");
    check_register(ADDRESS_CONTROL, 0, "CONTROL after a bus reset");
    wait_traffic_done(30000, "frame across a bus reset");
    play_frame(smoke, 0, 0, 0, -1, -1, 1, 0, 0);
    wait_traffic_done(30000, "smoke frame after a bus reset");

    // TAP reset alone during a scan, then IDCODE at once
    play_frame(smoke, 0);
    wait_cycles(random_range(2 * BEATS, 6 * BEATS));
    fork
      begin
        logic [63:0] captured;
        tap_scan(1, 4, {60'd0, IR_BYPASS}, captured);
      end
      begin
        #(tck_period * 3);
        tap_reset_pulse();
      end
    join
    tap_read_idcode("first scan after a TAP reset");
    wait_traffic_done(30000, "smoke frame across a TAP reset");

    // Minimum lengths, alone and together
    for (int kind = 0; kind < 4; kind++) begin
      play_frame(smoke, 0);
      wait_cycles(random_range(BEATS, 6 * BEATS));
      fork
        if (kind == 0 || kind == 3) core_reset_pulse(4);
        if (kind == 1 || kind == 3) bus_reset_pulse(4);
        if (kind == 2 || kind == 3) tap_reset_pulse();
      join
      if (kind == 1 || kind == 3) check_register(ADDRESS_LAMBDA, 32'h100, "LAMBDA after a minimum bus reset");
      if (kind >= 2) tap_read_idcode("after a minimum TAP reset");
      if (kind == 0 || kind == 3) wait_pixels_done(30000, "rest of the frame after minimum resets");
      else wait_traffic_done(30000, "rest of the frame after minimum resets");
      if (kind == 0 || kind == 3) begin
        play_frame(smoke, 0);
        wait_traffic_done(30000, "smoke frame after minimum resets");
      end
    end

    // Each cycle of a configuration transfer: LAMBDA written as a frame starts
    pixel_idle_percent = 0;
    reference_idle_percent = 0;
    output_stall_percent = 0;
    for (int kind = 1; kind <= 3; kind++) begin
      for (int offset = -3; offset <= 4; offset++) begin
        int start_cycle;
        write_configuration(input_line_word[frame_first_line(frames, short_frame)]);
        start_cycle = int'(cycle) + 1200;
        play_frame(frames, short_frame, 0, 0, -1, -1, kind == 2, start_cycle);
        fork
          begin
            while (int'(cycle) < start_cycle + offset) core_drive_step();
            fork
              if (kind != 2) core_reset_pulse(4);
              if (kind != 1) bus_reset_pulse(4);
            join
          end
          begin
            while (!frame_start_passed[frames_played - 1]) core_drive_step();
            axi_write(ADDRESS_LAMBDA, 32'h2345);
          end
        join
        // A core reset before the start of frame leaves the frame's reference line in the
        // source, which the front end then drops with the skipped frame. Left in, it would be
        // an older marked line at the next start of frame, and that frame would run without
        // reference lines.
        if (kind == 2) begin
          wait_traffic_done(20000, $sformatf("one-line frame with reset kind %0d at offset %0d", kind, offset));
        end else begin
          wait_pixels_done(20000, $sformatf("one-line frame with reset kind %0d at offset %0d", kind, offset));
          reference_jobs.delete();
        end
        wait_cycles(300);
      end
    end

    // Core reset with the next frame's marked reference line taken
    test_reference_loss(realign, no_reference, 0, 6, 5, 0, 1, "frames after a core reset in frame 0's last line");

    // Core reset after which the pixel source skips two frames
    test_reference_loss(realign, no_reference, 0, 6, 2, 2, 0, "frames after a core reset and two skipped pixel frames");

    // Final smoke frame
    pixel_idle_percent = 10;
    reference_idle_percent = 10;
    output_stall_percent = 20;
    write_configuration(input_line_word[case_base[smoke]]);
    play_frame(smoke, 0);
    wait_traffic_done(30000, "final smoke frame");
    wait_quiet(2000);
    check_counters(0, "after the reset sequence");
  endtask

  task automatic test_bist(input int smoke);
    logic [31:0] status;
    logic [31:0] data;
    bist_start_by_tap();
    bist_wait_by_tap(status);
    check_bist_result(status, "BIST through the TAP");
    $display("FIGURE bist_cycles %0d", status[29:14]);
    check_register(ADDRESS_BIST_STATUS, status, "BIST_STATUS on AXI4-Lite");

    // A second run clears done at its start
    bist_start_by_tap();
    tap_instruction_load(IR_BIST_STATUS);
    begin
      logic [63:0] captured;
      tap_scan(0, 32, 0, captured);
      if (captured[0] !== 1'b0 || captured[1] !== 1'b1) fail($sformatf("BIST status %h just after a second start", captured[31:0]));
    end
    axi_read(ADDRESS_BIST_STATUS, data);
    if (data[1:0] !== 2'b10) fail($sformatf("BIST_STATUS %h on AXI4-Lite while running", data));
    bist_wait_by_tap(status);
    check_bist_result(status, "second BIST");

    write_configuration(input_line_word[case_base[smoke]]);
    play_frame(smoke, 0);
    wait_traffic_done(30000, "smoke frame after BIST");
    wait_quiet(2000);

    // Coupling fault in ring0
    // The aggressor word lies below its victim, so only the ascending r0, w1 of element 1 finds it.
    memory_fault::armed = 1;
    bist_start_by_tap();
    bist_wait_by_tap(status);
    memory_fault::armed = 0;
    check_bist_fault(status, "BIST with a fault in ring0");
    check_register(ADDRESS_BIST_STATUS, status, "BIST_STATUS on AXI4-Lite after the fault");

    // A start clears the fail bits
    bist_start_by_tap();
    bist_wait_by_tap(status);
    check_bist_result(status, "BIST after the fault is removed");

    // A start after a run that TCK did not see
    // TCK stops at 0 after the Update-DR of a start and runs again after done, so the TAP never
    // sees running. The next start must still run the March.
    bist_start_by_tap();
    tck_stopped = 1;
    bist_wait_by_bus(data);
    check_bist_result(data, "BIST_STATUS on AXI4-Lite after a run with TCK stopped");
    tck_restart();
    bist_wait_by_tap(status);
    if (status !== data) fail($sformatf("TAP reads %h after a run with TCK stopped, AXI4-Lite %h", status, data));
    bist_start_by_tap();
    wait_cycles(20);
    axi_read(ADDRESS_BIST_STATUS, data);
    if (data[1:0] !== 2'b10) fail($sformatf("BIST_STATUS %h after a start that follows a run with TCK stopped", data));
    bist_wait_by_tap(status);
    check_bist_result(status, "BIST after a run with TCK stopped");

    // Update-DR acts on its falling edge, so a run starts with TCK stopped at 0 there
    bist_start_stopped_in_update_dr();
    wait_cycles(200);
    axi_read(ADDRESS_BIST_STATUS, data);
    if (data[1:0] !== 2'b10) fail($sformatf("BIST_STATUS %h with TCK stopped in Update-DR of a start", data));
    bist_wait_by_bus(data);
    tck_restart();
    bist_wait_by_tap(status);
    check_bist_result(status, "BIST started with TCK stopped in Update-DR");

    // A core reset during a scan of BIST_STATUS
    // The capture gives the last word of the passed run or 0, never a mix of the two.
    for (int offset = 0; offset < 25; offset += 2) begin
      logic [63:0] captured;
      bist_start_by_tap();
      bist_wait_by_tap(status);
      check_bist_result(status, "BIST before a core reset in a scan");
      fork
        tap_scan(0, 32, 0, captured);
        begin
          @(negedge jtag_tck);
          @(posedge jtag_tck);
          repeat (offset) core_drive_step();
          core_reset_pulse(4 + offset % 5);
        end
      join
      if (captured[31:0] !== status && captured[31:0] !== 0) begin
        fail($sformatf("BIST_STATUS on the TAP %h with a core reset %0d core cycles into the scan, after %h", captured[31:0], offset, status));
      end
    end
  endtask

  // Reference lines of frames before first_frame, the next pixel frame, that the block stores
  // after an event and before a cycle. Until it stores a line again, the reference input starts
  // a line at a marked beat, after a core reset also at the beat after a last beat, and after a
  // BIST run at the next beat 0, and it discards an unmarked line of a frame before first_frame.
  // From the first line stored it stores every line.
  function automatic int stale_lines_stored(int boundary, bit after_reset, int first_frame, int before_cycle);
    int count = 0;
    bit in_step = !after_reset;
    bit aligned = 0;
    foreach (reference_log[index]) begin
      if (reference_log[index].first_cycle >= before_cycle) break;
      if (reference_log[index].first_cycle > boundary) begin
        if (!aligned && (in_step || reference_log[index].mark)
            && (reference_log[index].mark || reference_log[index].frame >= first_frame)) begin
          aligned = 1;
        end
        if (aligned && reference_log[index].frame < first_frame) count++;
      end
      if (reference_log[index].last_cycle > boundary) in_step = 1;
    end
    return count;
  endfunction

  // Frames of six lines at full rate, with a core reset or a BIST start in pixel line
  // event_line. Earlier frames leave before the event, because the event's frame waits six
  // lines. The reference source then stands one or two lines ahead, so the next frame's marked
  // line is already taken only in the event frame's last line. After a reset the pixel source
  // may skip frames. Every later frame must leave bit for bit as corrected against its own
  // reference lines, except the first one after a lost mark or a skip, which must leave as
  // corrected without reference and set REFERENCE_ALIGN. A reference line of an earlier frame
  // stored after the event is dropped and also sets it.
  task automatic test_reference_loss(input int realign, input int no_reference, input bit bist, input int frames,
                                     input int event_line, input int skip, input bit expect_lost, input string what);
    int first_serial = frames_played;
    int lines_before = pixel_lines_sent;
    int checked_before = output_lines_checked;
    int event_frame = 0;
    int earlier_lines = 0;
    int watched;
    int without_reference;
    int boundary;
    int stale;
    bit lost;
    bit reference_cut;
    logic [31:0] status;
    logic [31:0] want;
    logic [63:0] captured;
    output_job_t output_job;
    pixel_job_t kept [$];

    while (event_line >= earlier_lines + frame_length(realign, event_frame)) begin
      earlier_lines += frame_length(realign, event_frame);
      event_frame++;
    end
    watched = event_frame + 1;

    pixel_idle_percent = 0;
    reference_idle_percent = 0;
    output_stall_percent = 0;
    if (bist) tap_instruction_load(IR_BIST_CONTROL);
    for (int frame = 0; frame < frames; frame++) begin
      play_frame(realign, frame, frame > 0 && frame == event_frame ? 6 * BEATS : 0, 0, -1, -1, 1, 0, 0);
    end
    while (!pixel_busy || pixel_lines_sent - lines_before != event_line || pixel_job_beat < 100 || pixel_job_beat > 300) begin
      core_drive_step();
    end
    lost = reference_mark_taken[first_serial + watched];
    if (lost != expect_lost) fail($sformatf("%s: frame %0d's marked reference beat %s taken at the event", what, watched, lost ? "already" : "not yet"));
    if (output_lines_checked - checked_before != earlier_lines) begin
      fail($sformatf("%s: %0d lines of the frames before the event left, expected %0d", what, output_lines_checked - checked_before, earlier_lines));
    end

    // Event
    if (bist) begin
      tap_scan(0, 1, 1, captured);
      boundary = int'(cycle) + BIST_OPERATIONS / 2;
      wait_cycles(10);
      if (reference_mark_taken[first_serial + watched] != lost) fail($sformatf("%s: frame %0d's marked reference beat taken while the BIST start was on its way", what, watched));
    end else begin
      foreach (pixel_jobs[index]) if (pixel_jobs[index].frame > first_serial + event_frame + skip) kept.push_back(pixel_jobs[index]);
      pixel_jobs = kept;
      core_reset_pulse(6);
      boundary = int'(cycle);
    end
    reference_cut = reference_busy && reference_job_beat != 0;

    // Expected lines
    without_reference = lost || skip > 0 ? watched + skip : -1;
    expected.delete();
    for (int frame = watched + skip; frame < frames; frame++) begin
      int id = frame == without_reference ? no_reference : realign;
      for (int index = 0; index < frame_length(id, frame); index++) begin
        output_job.line = frame_first_line(id, frame) + index;
        output_job.force_finish = 0;
        expected.push_back(output_job);
      end
    end

    if (bist) begin
      bist_wait_by_tap(status);
      if (status[1:0] !== 2'b01 || status[13:2] !== 12'd0) fail($sformatf("%s: BIST status %h", what, status));
    end
    wait_traffic_done(frames * 6 * 2000 + 20000, what);
    wait_quiet(3000);
    stale = stale_lines_stored(boundary, !bist, first_serial + watched + skip, int'(cycle));
    want = without_reference >= 0 || stale > 0 ? STATUS_REFERENCE_ALIGN : 0;
    if (!bist && reference_cut) want |= STATUS_REFERENCE_LENGTH;
    if (without_reference >= 0) $display("%s: frame %0d runs without reference", what, without_reference);
    else $display("%s: every frame paired", what);
    if (stale > 0) $display("%s: %0d reference lines of earlier frames stored after the event", what, stale);
    check_counters(want, what);
  endtask

  // Frames 0 to 2 of a case stream at full rate, and a core reset of six cycles falls with frame
  // 2's marked reference line taken, after which no reference line begins in step before the
  // frame's first pixel beat. With cut set, the reset falls in frame 1's pixel line past beat 100,
  // with frame 2's marked reference line about 100 beats in, and the reference source then sends
  // the rest of that line. Otherwise the pixel source stops after frame 1's last line and the
  // reference source after frame 2's marked line, which the block takes whole, and after the
  // reset the reference source sends frame 2's later lines from their beat 0. Frame 2 must leave
  // as corrected without reference and set REFERENCE_ALIGN.
  task automatic test_kept_reference(input int id, input int no_reference, input bit cut, input string what,
                                     input bit port_resets = 0);
    int first_serial = frames_played;
    int lines_before = pixel_lines_sent;
    int limit;
    bit reference_cut;
    logic [31:0] want;
    output_job_t output_job;
    pixel_job_t held_pixels [$];
    pixel_job_t kept_pixels [$];
    reference_job_t held_references [$];
    reference_job_t kept_references [$];

    pixel_idle_percent = 0;
    reference_idle_percent = 0;
    output_stall_percent = 0;
    pixel_resend = 1;
    write_configuration(input_line_word[case_base[id]]);
    for (int frame = 0; frame < 3; frame++) play_frame(id, frame, 0, 0, -1, -1, frame < 2, 0, 0);

    // Event
    limit = int'(cycle) + 20 * BEATS;
    if (cut) begin
      fork
        begin
          while (!(pixel_busy && pixel_lines_sent == lines_before + 1 && pixel_job_beat >= 100)
                 && int'(cycle) < limit) begin
            core_drive_step();
          end
          pixel_freeze = 1;
        end
        begin
          while (!(reference_mark_taken[first_serial + 2] && reference_busy && reference_job_beat >= 100)
                 && int'(cycle) < limit) begin
            core_drive_step();
          end
          reference_freeze = 1;
        end
      join
      if (!pixel_freeze || !reference_freeze || reference_job_beat > 110) begin
        fail($sformatf("%s: frame 1's pixel line at beat %0d and frame 2's marked reference line at beat %0d, expected past 100 and about 100",
                       what, pixel_job_beat, reference_job_beat));
      end
    end else begin
      foreach (pixel_jobs[index]) begin
        if (pixel_jobs[index].frame == first_serial + 2) held_pixels.push_back(pixel_jobs[index]);
        else kept_pixels.push_back(pixel_jobs[index]);
      end
      pixel_jobs = kept_pixels;
      foreach (reference_jobs[index]) begin
        if (reference_jobs[index].frame == first_serial + 2 && !reference_jobs[index].mark) held_references.push_back(reference_jobs[index]);
        else kept_references.push_back(reference_jobs[index]);
      end
      reference_jobs = kept_references;
      while ((expected.size() != 0 || pixel_busy || pixel_jobs.size() != 0 || reference_busy || reference_jobs.size() != 0)
             && int'(cycle) < limit) begin
        core_drive_step();
      end
      wait_cycles(2 * BEATS);
      if (!reference_mark_taken[first_serial + 2] || reference_log[$].frame != first_serial + 2 || reference_log[$].last_cycle < 0) begin
        fail($sformatf("%s: frame 2's marked reference line not taken whole before the reset", what));
      end
    end
    reference_cut = reference_busy && reference_job_beat != 0;
    if (port_resets) port_resets_pulse(random_range(8, 12), random_range(-3, 3));
    else core_reset_pulse(6);
    pixel_freeze = 0;
    reference_freeze = 0;
    foreach (held_pixels[index]) pixel_jobs.push_back(held_pixels[index]);
    foreach (held_references[index]) reference_jobs.push_back(held_references[index]);

    // Frame 2 without reference
    expected.delete();
    for (int index = 0; index < frame_length(no_reference, 2); index++) begin
      output_job.line = frame_first_line(no_reference, 2) + index;
      output_job.force_finish = 0;
      expected.push_back(output_job);
    end
    wait_traffic_done(40 * 2 * BEATS, what);
    wait_quiet(3000);
    want = STATUS_REFERENCE_ALIGN;
    if (reference_cut) want |= STATUS_REFERENCE_LENGTH;
    check_counters(want, what);
    pixel_resend = 0;
  endtask

  // Twelve frames of six lines wait in the sources through eight BIST runs or eight core resets
  // of minimum length, with the reference source free to stream between them. The pixel
  // source holds back after a frame ("started") or from power-up ("idle"), or presents its
  // first start of frame from the start ("presented"). A frame whose start of frame was taken
  // before the last event is cut and leaves nothing. Of the others, a frame whose marked
  // reference beat was taken before the last event must leave as corrected without reference,
  // every later one as corrected against its own reference lines, and at most four run without.
  // With line_end set, the first core reset falls with the first frame's marked reference line
  // taken up to beat 200, and each later one right after the edge at which the reference source's
  // next last beat is taken, or after three line times if none is. Each reset then cuts the first
  // line that the block begins after the previous one.
  task automatic test_pace(input int realign, input int no_reference, input bit bist, input string pixel_mode,
                           input bit line_end = 0, input int events = 8);
    int frames = case_frames(realign);
    int first_serial;
    int last_serial;
    int first_after;
    int boundary = 0;
    int without = 0;
    int cut = 0;
    int taken;
    int boundaries [$];
    bit align = 0;
    bit reference_cut = 0;
    string what;
    logic [31:0] status;
    logic [31:0] want;
    output_job_t output_job;

    case (pixel_mode)
      "started": what = "waiting after a frame";
      "idle": what = "idle from power-up";
      default: what = "presenting a start of frame";
    endcase
    if (bist) what = {$sformatf("%0d frames after %0d BIST runs, pixel source ", 2 * frames, events), what};
    else if (line_end) what = {$sformatf("%0d frames of %0d lines after %0d core resets at reference line ends, pixel source ",
                                         2 * frames, frame_length(realign, 0), events), what};
    else what = {$sformatf("%0d frames after %0d core resets, pixel source ", 2 * frames, events), what};
    pixel_idle_percent = 0;
    reference_idle_percent = 0;
    output_stall_percent = 0;
    pixel_resend = 1;
    write_configuration(input_line_word[case_base[realign]]);
    if (pixel_mode == "started") begin
      play_frame(realign, 0, 0, 0, -1, -1, 1, 0, 0);
      wait_traffic_done(30000, {what, ": first frame"});
      wait_quiet(2000);
      check_counters(0, {what, ": first frame"});
    end

    // Queued frames
    first_serial = frames_played;
    pixel_freeze = pixel_mode != "presented";
    for (int round = 0; round < 2; round++) begin
      for (int frame = 0; frame < frames; frame++) play_frame(realign, frame, 0, 0, -1, -1, 0, 0, 0);
    end
    last_serial = frames_played - 1;
    boundaries.push_back(int'(cycle));
    wait_cycles(2 * BEATS);

    // Events
    // Between events the reference source streams for six line times, or three while the
    // pixel source presents, so that a frame started between events never completes. A run
    // begins once a pixel line in progress is complete, so nothing may be taken from one line
    // time after the start until the run's shortest end.
    for (int event_index = 0; event_index < events; event_index++) begin
      if (line_end) begin
        int limit = int'(cycle) + 3 * BEATS;
        while ((event_index == 0 ? !(reference_mark_taken[first_serial] && reference_busy && reference_job_beat >= 200)
                                 : !(reference_log.size() > 0 && reference_log[$].last_cycle > boundary))
               && int'(cycle) < limit) begin
          core_drive_step();
          #0.1;
        end
      end else if (event_index > 0) begin
        wait_cycles(pixel_mode == "presented" ? 3 * BEATS : 6 * BEATS);
      end
      if (bist) begin
        bist_start_by_tap();
        boundary = int'(cycle) + BIST_OPERATIONS / 2;
        wait_cycles(BEATS + 20);
        taken = reference_beats_taken;
        wait_cycles(BIST_OPERATIONS - BEATS - 60);
        if (reference_beats_taken != taken) fail($sformatf("%s: %0d reference beats taken during run %0d", what, reference_beats_taken - taken, event_index));
        bist_wait_by_tap(status);
        if (status[1:0] !== 2'b01 || status[13:2] !== 12'd0) fail($sformatf("%s: BIST status %h after run %0d", what, status, event_index));
      end else begin
        core_reset_pulse(4, line_end);
        boundary = int'(cycle);
        reference_cut = reference_busy && reference_job_beat != 0;
      end
      boundaries.push_back(boundary);
    end

    // Expected lines
    first_after = last_serial + 1;
    for (int serial = last_serial; serial >= first_serial; serial--) begin
      if (frame_start_cycle[serial] < 0 || frame_start_cycle[serial] > boundary) first_after = serial;
    end
    cut = first_after - first_serial;
    expected.delete();
    for (int serial = first_after; serial <= last_serial; serial++) begin
      int frame = (serial - first_serial) % frames;
      bit mark_lost = reference_mark_cycle[serial] >= 0 && reference_mark_cycle[serial] < boundary;
      int id = mark_lost ? no_reference : realign;
      without += int'(mark_lost);
      if (mark_lost) $display("%s: frame %0d's marked reference beat taken at cycle %0d, the last event at %0d",
                              what, serial - first_serial, reference_mark_cycle[serial], boundary);
      for (int index = 0; index < frame_length(id, frame); index++) begin
        output_job.line = frame_first_line(id, frame) + index;
        output_job.force_finish = 0;
        expected.push_back(output_job);
      end
    end
    $display("%s: %0d frames cut, %0d frames to run without reference", what, cut, without);
    // The pace stops the reference at beat 0 of a line three frames ahead of the next pixel
    // frame, so the marked lines of that frame and the three after it can be lost.
    if (without > 4) fail($sformatf("%s: the marked reference lines of %0d frames were taken before the last event, at most 4 allowed", what, without));

    pixel_freeze = 0;
    wait_traffic_done(2 * frames * 6 * 2000 + 20000, what);
    wait_quiet(3000);

    // STATUS
    // Between two events, the first frame to start drops the lines of earlier frames stored
    // since the first event, and a frame whose marked beat was taken before it runs without
    // reference lines. Both set REFERENCE_ALIGN. A core reset clears STATUS, a run does not.
    boundaries.push_back(int'(cycle));
    for (int window = bist ? 0 : boundaries.size() - 2; window < boundaries.size() - 1; window++) begin
      int first = -1;
      for (int serial = last_serial; serial >= first_serial; serial--) begin
        if (frame_start_cycle[serial] > boundaries[window] && frame_start_cycle[serial] < boundaries[window + 1]) begin
          first = serial;
          if (window > 0 && reference_mark_cycle[serial] >= 0 && reference_mark_cycle[serial] < boundaries[window]) align = 1;
        end
      end
      if (first >= 0 && stale_lines_stored(boundaries[window], window > 0 ? !bist : pixel_mode != "started", first,
                                           frame_start_cycle[first]) > 0) begin
        align = 1;
      end
    end
    want = align ? STATUS_REFERENCE_ALIGN : 0;
    if (!bist && reference_cut) want |= STATUS_REFERENCE_LENGTH;
    check_counters(want, what);
    pixel_resend = 0;
  endtask

  // A frame whose start of frame waits for its own marked reference line, which the reference
  // source begins as the pixel source leaves half a line time idle before that start. The idle
  // cycles show starts of frame of earlier frames, so only the waiting beat may decide, and the
  // frame must pair.
  task automatic test_waiting_start(input int realign);
    pixel_idle_percent = 0;
    reference_idle_percent = 0;
    output_stall_percent = 0;
    write_configuration(input_line_word[case_base[realign]]);
    play_frame(realign, 0, BEATS / 2, 0, -1, -1, 1, 0, 0);
    wait_traffic_done(30000, "frame waiting for its marked reference line");
    wait_quiet(2000);
    check_counters(0, "frame waiting for its marked reference line");
  endtask

  task automatic test_bist_traffic(input int smoke, input int realign, input int no_reference);
    logic [31:0] status;
    int hold_cycle;
    int line;
    output_stall_percent = 30;
    write_configuration(input_line_word[case_base[smoke]]);
    tap_instruction_load(IR_BIST_CONTROL);
    play_frame(smoke, 0);
    while (output_lines_checked < 1 || output_beat < 200) core_drive_step();
    output_hold = 1;
    begin
      logic [63:0] captured;
      tap_scan(0, 1, 1, captured);
    end
    hold_cycle = int'(cycle) + 20;
    wait_cycles(40);
    if (expected.size() > 0) begin
      output_job_t current = expected[0];
      current.force_finish = 1;
      expected.delete();
      expected.push_back(current);
    end
    output_hold = 0;
    bist_wait_by_tap(status);
    check_bist_result(status, "BIST in traffic");
    foreach (pixel_line_start_cycle[index]) begin
      if (pixel_line_start_cycle[index] > hold_cycle && pixel_line_start_cycle[index] < hold_cycle + BIST_OPERATIONS) begin
        fail($sformatf("pixel line taken at cycle %0d while BIST was pending or running", pixel_line_start_cycle[index]));
      end
    end
    if (expected.size() != 0) fail("line in progress at the BIST start did not finish");
    play_frame(smoke, 0);
    wait_traffic_done(40000, "smoke frame after BIST in traffic");
    wait_quiet(2000);
    check_counters(0, "BIST in traffic");

    // BIST start with the next frame's marked reference line taken, then with the reference
    // source held through the run before it reaches that line
    output_stall_percent = 0;
    test_reference_loss(realign, no_reference, 1, 6, 5, 0, 1, "frames after a BIST start in frame 0's last line");
    line = random_range(1, 4);
    test_reference_loss(realign, no_reference, 1, 6, line, 0, 0, $sformatf("frames after a BIST start in frame 0's line %0d", line));
  endtask

  task automatic test_tap(input int smoke);
    logic [63:0] captured;
    logic [3:0] unknown [10] = '{4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011, 4'b1100, 4'b1110};
    logic [3:0] others [4] = '{IR_IDCODE, IR_BYPASS, 4'b0000, IR_BIST_STATUS};
    logic [31:0] data;

    // IDCODE straight after TRST
    tap_read_idcode("after TRST");
    tap_scan(0, 40, 64'hA5, captured);
    if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== 8'hA5) begin
      fail($sformatf("IDCODE scan of 40 bits gave %h", captured[39:0]));
    end

    // Instruction register length
    tap_scan(1, 8, {56'd0, IR_BYPASS, 4'b1010}, captured);
    if (captured[3:0] !== IR_CAPTURE || captured[7:4] !== 4'b1010) fail($sformatf("8-bit IR scan gave %b, expected 1010 0101", captured[7:0]));

    tap_check_one_bit(IR_BYPASS, "BYPASS");
    foreach (unknown[index]) tap_check_one_bit(unknown[index], "unknown code");
    tap_check_one_bit(IR_BIST_CONTROL, "BIST_CONTROL");

    tap_instruction_load(IR_IDCODE);
    tap_read_idcode("IDCODE instruction");

    // Update-DR with a 1 in every other instruction starts nothing
    foreach (others[index]) begin
      tap_instruction_load(others[index]);
      tap_scan(0, 40, '1, captured);
    end
    tap_instruction_load(IR_BIST_STATUS);
    tap_scan(0, 40, 64'hFF, captured);
    if (captured[31:0] !== 0 || captured[39:32] !== 8'hFF) fail($sformatf("BIST_STATUS before any BIST gave %h", captured[39:0]));
    axi_read(ADDRESS_BIST_STATUS, data);
    if (data !== 0) fail($sformatf("BIST_STATUS %h after Update-DR with a 1 outside BIST_CONTROL", data));

    // Test-Logic-Reset through TMS
    tap_instruction_load(IR_BYPASS);
    tap_reset_by_tms();
    tap_read_idcode("after five TMS ones");

    // TRST in mid-scan
    tap_instruction_load(IR_BYPASS);
    fork
      tap_scan(0, 30, 64'h2AAA_AAAA, captured);
      begin
        #(tck_period * 10);
        tap_reset_pulse();
      end
    join
    tap_read_idcode("after TRST in mid-scan");

    // SCAN_MODE only while both port resets are low
    core_drive_step();
    core_rst_n = 0;
    bus_rst_n = 0;
    wait_cycles(8);
    tap_check_one_bit(IR_SCAN_MODE, "SCAN_MODE");

    // Capture in SCAN_MODE
    // With scan_en low the core runs its own logic on the port resets, so a frame played
    // between the two resets must leave exactly as in mission mode.
    bus_drive_step();
    bus_rst_n = 1;
    core_drive_step();
    core_rst_n = 1;
    wait_cycles(8);
    play_frame(smoke, 0, 0, 0, -1, -1, 1, 0, 0);
    wait_traffic_done(30000, "smoke frame in SCAN_MODE with scan_en low");
    wait_quiet(2000);
    core_drive_step();
    core_rst_n = 0;
    bus_rst_n = 0;
    wait_cycles(8);
    tap_reset_by_tms();
    wait_cycles(8);
    bus_drive_step();
    bus_rst_n = 1;
    core_drive_step();
    core_rst_n = 1;
    wait_cycles(8);
    tap_read_idcode("after leaving SCAN_MODE");
    check_register(ADDRESS_LAMBDA, 32'h100, "LAMBDA after the test-mode sequence");

    // scan_en ignored in mission mode
    core_drive_step();
    scan_en = 1;
    play_frame(smoke, 0, 0, 0, -1, -1, 1, 0, 0);
    wait_traffic_done(30000, "smoke frame in mission mode with scan_en high");
    wait_quiet(2000);
    core_drive_step();
    scan_en = 0;

    // SCAN_MODE is current from the falling edge in Update-IR
    // With TCK stopped at 0 there, the port reset already reaches the flops directly.
    begin
      logic tdo;
      core_drive_step();
      core_rst_n = 0;
      bus_rst_n = 0;
      wait_cycles(8);
      tap_clock(1, 0, tdo);
      tap_clock(1, 0, tdo);
      tap_clock(0, 0, tdo);
      tap_clock(0, 0, tdo);
      for (int bit_index = 0; bit_index < 4; bit_index++) tap_clock(bit_index == 3, IR_SCAN_MODE[bit_index], tdo);
      tap_clock(1, 0, tdo);
      @(negedge jtag_tck);
      tck_stopped = 1;
      bus_drive_step();
      bus_rst_n = 1;
      core_drive_step();
      core_rst_n = 1;
      wait_cycles(6);
      // s_ref_tready stays low after a core reset until a start of frame waits, so the pixel
      // input shows where the reset acts.
      if (!s_pix_tready) fail("s_pix_tready low 6 cycles after the core reset ended in SCAN_MODE");
      core_rst_n = 0;
      #1;
      if (s_pix_tready) fail("s_pix_tready high after core_rst_n fell with TCK stopped in Update-IR of SCAN_MODE");
      bus_rst_n = 0;
      wait_cycles(8);
      tck_restart();
      tap_reset_by_tms();
      wait_cycles(8);
      bus_drive_step();
      bus_rst_n = 1;
      core_drive_step();
      core_rst_n = 1;
      wait_cycles(8);
      tap_read_idcode("after SCAN_MODE with TCK stopped in Update-IR");
    end
  endtask

  // MAIN

  initial begin : watchdog
    #1;
    while (int'(cycle) < watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog after %0d cycles (%0d output lines outstanding, %0d pixel lines queued)",
                   watchdog_cycles, expected.size(), pixel_jobs.size()));
    finish_run();
  end

  initial begin : main
    string case_wanted = "";
    int seed = 1;
    int main_case;
    int smoke;
    int frames;
    int realign;
    int no_reference;
    int single_line;
    int single_line_no_reference;
    int two_line;
    int two_line_no_reference;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_wanted));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    $display("lugworm_tb: test %s case %s seed %0d core period %0.3f ns", test_name, case_wanted, seed, core_period);
    start_up();

    case (test_name)
      "workload": begin
        load_case(case_wanted, main_case);
        test_case_traffic(main_case, 1);
      end
      "stalls": begin
        load_case(case_wanted, main_case);
        pixel_idle_percent = 25;
        reference_idle_percent = 25;
        output_stall_percent = 35;
        test_case_traffic(main_case, 0);
      end
      "frames": begin
        load_case(case_wanted, main_case);
        test_frames(main_case);
      end
      "limits", "pivots": begin
        load_case(case_wanted, main_case);
        test_case_traffic(main_case, 0);
      end
      "registers": begin
        load_case("smoke", smoke);
        test_registers(smoke);
      end
      "resets": begin
        watchdog_cycles = 700000;
        load_case("smoke", smoke);
        load_case("frames", frames);
        load_case("realign", realign);
        load_case("realign_no_reference", no_reference);
        load_case("single_line_frames", single_line);
        load_case("single_line_frames_no_reference", single_line_no_reference);
        load_case("two_line_frames", two_line);
        load_case("two_line_frames_no_reference", two_line_no_reference);
        test_resets(smoke, frames, realign, no_reference);

        // The two seeds share the pace cases after core resets, so that each run stays short.
        if (seed % 2 == 1) begin
          test_reference_loss(realign, no_reference, 0, 3, 11, 0, 1,
                              "frame 2 after a core reset in frame 1's last line, with no later frame");
          test_pace(realign, no_reference, 0, "started");
          test_kept_reference(single_line, single_line_no_reference, 1,
                              "frame 2 of one line after a core reset in its marked reference line");
          test_kept_reference(two_line, two_line_no_reference, 0,
                              "frame 2 of two lines after a core reset that lost its whole marked reference line");
          test_kept_reference(single_line, single_line_no_reference, 0,
                              "frame 2 of one line after a core reset that lost its only reference line");
        end else begin
          core_reset_pulse(4);
          wait_cycles(8);
          test_pace(realign, no_reference, 0, "idle");
          test_pace(realign, no_reference, 0, "presented");
          test_pace(single_line, single_line_no_reference, 0, "presented", 1, 9);
          test_pace(two_line, two_line_no_reference, 0, "presented", 1, 10);
          test_kept_reference(single_line, single_line_no_reference, 0,
                              "frame 2 of one line after both port resets that lost its only reference line", 1);
          test_kept_reference(two_line, two_line_no_reference, 0,
                              "frame 2 of two lines after both port resets that lost its whole marked reference line", 1);
          test_kept_reference(single_line, single_line_no_reference, 1,
                              "frame 2 of one line after both port resets in its marked reference line", 1);
        end
      end
      "bist": begin
        watchdog_cycles = 400000;
        load_case("smoke", smoke);
        load_case("realign", realign);
        load_case("realign_no_reference", no_reference);
        test_bist(smoke);
        core_reset_pulse(4);
        wait_cycles(8);
        test_pace(realign, no_reference, 1, "idle");
        test_pace(realign, no_reference, 1, "presented");
      end
      "bist_traffic": begin
        watchdog_cycles = 500000;
        load_case("smoke", smoke);
        load_case("realign", realign);
        load_case("realign_no_reference", no_reference);
        test_bist_traffic(smoke, realign, no_reference);
        test_reference_loss(realign, no_reference, 1, 3, 11, 0, 1,
                            "frame 2 after a BIST start in frame 1's last line, with no later frame");
        test_pace(realign, no_reference, 1, "started");
        test_waiting_start(realign);
      end
      "tap": begin
        load_case("smoke", smoke);
        test_tap(smoke);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
