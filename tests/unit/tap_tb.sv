`timescale 1ns/1ps

module tap_tb;

  localparam real TCK_HALF  = 20.0;
  localparam real CORE_HALF = 4.1665;

  logic        tck = 1'b0;
  logic        core_clk = 1'b0;
  logic        trst_n = 1'b0;
  logic        bus_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        bus_rst_n = 1'b0;
  logic        core_rst_sync_n;
  logic        bus_rst_sync_n;
  logic        block_test_mode;
  logic        scan_en = 1'b0;
  logic        scan_enable;
  logic        core_reset_n;
  logic        bus_reset_n;
  logic        gate_enable = 1'b0;
  logic        gated_clk;
  int          gated_edges = 0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode;
  logic        bist_start_request;
  logic [31:0] bist_status;
  logic        hold;
  logic        flush;
  logic        bist_mode;
  logic        bist_request;
  logic        bist_write;
  logic        bist_data;
  logic        bist_clear;
  logic [8:0]  bist_address;
  logic [11:0] bank_fail = '0;
  string       broken = "";
  int          failures = 0;
  logic        shift_seen_enable;
  logic        other_seen_enable;
  logic        tck_stopped = 1'b0;
  realtime     request_fell = 0;
  realtime     request_rose = 0;

  // TCK stops at 0 while tck_stopped is set
  always #(TCK_HALF) begin
    if (tck || !tck_stopped) begin
      tck = ~tck;
    end
  end

  always @(negedge bist_start_request) request_fell = $realtime;
  always @(posedge bist_start_request) request_rose = $realtime;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(2 * CORE_HALF) bus_clk = ~bus_clk;
  always @(posedge gated_clk) gated_edges++;

  jtag_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .test_mode          (test_mode),
    .bist_start_request (bist_start_request),
    .bist_status        (bist_status)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n   (core_rst_n),
    .reset_out_n  (core_rst_sync_n),
    .ports_closed ()
  );

  reset_sync u_bus_reset (
    .clk         (bus_clk),
    .reset_in_n   (bus_rst_n),
    .reset_out_n  (bus_rst_sync_n),
    .ports_closed ()
  );

  test_control u_test (
    .tap_test_mode   (test_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .bus_rst_n       (bus_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .bus_rst_sync_n  (bus_rst_sync_n),
    .test_mode       (block_test_mode),
    .scan_enable     (scan_enable),
    .core_reset_n    (core_reset_n),
    .bus_reset_n     (bus_reset_n)
  );

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  mbist_controller u_bist (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .bist_start_request (bist_start_request),
    .hold               (hold),
    .datapath_idle      (1'b1),
    .flush              (flush),
    .bist_mode          (bist_mode),
    .bist_request       (bist_request),
    .bist_write         (bist_write),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_address       (bist_address),
    .bank_fail          (bank_fail),
    .bist_status        (bist_status)
  );

  // CHECKS
  function automatic bit is_broken(string name);
    return broken == name;
  endfunction

  // A broken run flips the expected value, except for checks whose
  // stimulus is broken instead.
  task automatic check(string name, logic [31:0] seen, logic [31:0] expected, bit stimulus_broken = 1'b0);
    if (is_broken(name) && !stimulus_broken) begin
      expected = ~expected;
    end
    if (seen !== expected) begin
      $display("FAIL %s: seen %h, expected %h", name, seen, expected);
      failures++;
    end else begin
      $display("ok   %s: %h", name, seen);
    end
  endtask

  // TDO ENABLE MONITOR
  always @(posedge tck) begin
    if (u_tap.tap_state == u_tap.SHIFT_DR || u_tap.tap_state == u_tap.SHIFT_IR) begin
      shift_seen_enable = shift_seen_enable & tdo_en;
    end else begin
      other_seen_enable = other_seen_enable | tdo_en;
    end
  end

  // JTAG DRIVER
  task automatic clock_tap(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic move(logic tms_value);
    logic unused;
    clock_tap(tms_value, 1'b0, unused);
  endtask

  // Finish a cycle whose falling edge has passed
  task automatic move_from_falling_edge(logic tms_value);
    tms = tms_value;
    tdi = 1'b0;
    @(posedge tck);
    #1;
  endtask

  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_ir(logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(logic [31:0] value, int length, output logic [31:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(logic [3:0] value);
    logic [3:0] unused;
    shift_ir(value, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    load_instruction(4'b0100);
    shift_dr('0, 32, status);
  endtask

  // From Run-Test/Idle through Capture-DR and a one-bit shift into Update-DR
  task automatic enter_update_dr(logic value);
    logic unused;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    clock_tap(1'b1, value, unused);
    move(1'b1);
  endtask

  task automatic enter_update_ir(logic [3:0] value);
    logic unused;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, value[i], unused);
    end
    move(1'b1);
  endtask

  task automatic wait_core_done();
    int waited;
    waited = 0;
    while (!bist_status[0] && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // A passed run, started and seen to end through the TAP
  task automatic passed_run(output logic [31:0] word);
    logic [31:0] captured;
    int polls;
    load_instruction(4'b0011);
    shift_dr(32'h1, 1, captured);
    polls = 0;
    do begin
      read_status(word);
      polls++;
    end while (!word[0] && polls < 100);
  endtask

  // SEQUENCE
  initial begin
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    logic [31:0] status;
    logic        seen_running;
    int          polls;
    logic [31:0] old_word;
    int          bad_words;

    void'($value$plusargs("break=%s", broken));
    shift_seen_enable = 1'b1;
    other_seen_enable = 1'b0;
    #100;
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    move(1'b0);

    // IDCODE after TRST
    if (is_broken("idcode_after_reset")) begin
      load_instruction(4'b1111);
    end
    shift_dr('0, 32, captured);
    check("idcode_after_reset", captured, 32'h0C57_A0C5, 1'b1);

    // IR capture
    shift_ir(4'b1111, captured_ir);
    check("ir_capture", {28'b0, captured_ir}, 32'h5);

    // BYPASS delays TDI by one bit
    shift_dr(32'hA5C3_0F96, 32, captured);
    check("bypass", captured, 32'hA5C3_0F96 << 1);

    // undefined codes act as BYPASS
    load_instruction(4'b0110);
    shift_dr(32'h1234_5678, 32, captured);
    check("undefined_as_bypass", captured, 32'h1234_5678 << 1);

    // Test-Logic-Reset by TMS restores IDCODE
    reset_by_tms();
    shift_dr('0, 32, captured);
    check("idcode_after_tms_reset", captured, 32'h0C57_A0C5);

    // IDCODE by instruction
    load_instruction(4'b1111);
    load_instruction(4'b0001);
    shift_dr(32'hFFFF_FFFF, 32, captured);
    check("idcode_instruction", captured, 32'h0C57_A0C5);

    // test mode from the instruction register, not from the shift path
    load_instruction(4'b0010);
    check("test_mode_scan", {31'b0, test_mode}, 32'h1);
    shift_dr(32'h0000_0003, 2, captured);
    check("scan_mode_bypass", captured, 32'h2);
    check("test_mode_kept_in_dr_scan", {31'b0, test_mode}, 32'h1);
    load_instruction(is_broken("test_mode_cleared") ? 4'b0010 : 4'b0001);
    check("test_mode_cleared", {31'b0, test_mode}, 32'h0, 1'b1);
    load_instruction(4'b0010);
    reset_by_tms();
    check("test_mode_tms_reset", {31'b0, test_mode}, 32'h0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      logic unused;
      clock_tap(i == 3, (4'b0010 >> i) & 1'b1, unused);
    end
    move(1'b0);
    check("test_mode_not_from_shift_register", {31'b0, test_mode}, 32'h0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    check("test_mode_at_update_ir", {31'b0, test_mode}, 32'h1);
    trst_n = 1'b0;
    #50;
    check("test_mode_trst", {31'b0, test_mode}, 32'h0);
    trst_n = 1'b1;
    move(1'b0);

    // TDO enable only in the shift states
    check("tdo_enable_in_shift", {31'b0, shift_seen_enable}, 32'h1);
    check("tdo_enable_elsewhere", {31'b0, other_seen_enable}, 32'h0);

    // BIST start, status read through the TAP
    read_status(status);
    check("bist_status_before_start", status, 32'h0);
    load_instruction(4'b0011);
    shift_dr(32'h0, 1, captured);
    #500;
    check("bist_control_zero_starts_nothing", {31'b0, u_bist.running}, 32'h0);
    shift_dr(is_broken("bist_start") ? 32'h0 : 32'h1, 1, captured);
    seen_running = 1'b0;
    polls = 0;
    do begin
      read_status(status);
      seen_running = seen_running | status[1];
      polls++;
    end while (!status[0] && polls < 100);
    check("bist_start", {30'b0, status[1:0]}, 32'h1, 1'b1);
    check("bist_running_seen", {31'b0, seen_running}, 32'h1);
    check("bist_fail_bits", {18'b0, status[13:2]}, 32'h0);
    if (status[29:14] < 16'd5120 || status[29:14] > 16'd5200) begin
      check("bist_cycles_in_range", {16'b0, status[29:14]}, 32'h0);
    end else begin
      check("bist_cycles_in_range", 32'h1, 32'h1);
    end
    $display("FIGURE bist_cycles %0d", status[29:14]);

    // fail bits reach the TAP word after a second start
    @(posedge core_clk);
    bank_fail = is_broken("bist_fail_word") ? 12'h000 : 12'h801;
    load_instruction(4'b0011);
    shift_dr(32'h1, 1, captured);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 100);
    check("bist_fail_word", {18'b0, status[13:2]}, 32'h801, 1'b1);
    check("bist_request_acknowledged", {31'b0, bist_start_request}, 32'h0);

    // a TAP reset after a run starts no other one
    @(negedge tck);
    trst_n = 1'b0;
    if (is_broken("trst_starts_nothing")) begin
      force u_tap.bist_start_request = 1'b1;
    end
    #100;
    release u_tap.bist_start_request;
    trst_n = 1'b1;
    #2000;
    check("trst_starts_nothing", {30'b0, u_bist.running, u_bist.done}, 32'h1, 1'b1);
    move(1'b0);

    // reset synchronizers assert and release on the second edge
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    @(posedge core_clk);
    #1;
    check("reset_sync_assert_first_edge", {31'b0, core_reset_n}, 32'h1);
    @(posedge core_clk);
    #1;
    check("reset_sync_assert_second_edge", {31'b0, core_reset_n}, 32'h0);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    check("reset_sync_release_first_edge", {31'b0, core_reset_n}, 32'h0);
    @(posedge core_clk);
    #1;
    check("reset_sync_release_second_edge", {31'b0, core_reset_n}, 32'h1);
    core_rst_n = 1'b0;
    repeat (4) @(posedge bus_clk);
    #1;
    check("bus_reset_sync_asserted", {31'b0, bus_reset_n}, 32'h0);

    // scan enable and clock gate outside test mode
    scan_en = 1'b1;
    #1;
    check("scan_enable_needs_test_mode", {31'b0, scan_enable}, 32'h0);
    gated_edges = 0;
    repeat (4) @(posedge core_clk);
    #1;
    check("clock_gate_off", gated_edges, 32'd0);
    gate_enable = 1'b1;
    gated_edges = 0;
    repeat (4) @(posedge core_clk);
    #1;
    check("clock_gate_on", gated_edges, 32'd4);
    gate_enable = 1'b0;

    // test mode, entered while both port resets are low
    load_instruction(4'b0010);
    check("test_mode_buffered", {31'b0, block_test_mode}, 32'h1);
    check("scan_enable_in_test_mode", {31'b0, scan_enable}, 32'h1);
    gated_edges = 0;
    repeat (4) @(posedge core_clk);
    #1;
    check("clock_gate_test_enable", gated_edges, 32'd4);
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    #1;
    check("test_mode_core_port_reset", {31'b0, core_reset_n}, 32'h1);
    check("test_mode_bus_port_reset", {31'b0, bus_reset_n}, 32'h1);
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    #1;
    check("test_mode_core_reset_direct", {31'b0, core_reset_n}, 32'h0);
    check("test_mode_bus_reset_direct", {31'b0, bus_reset_n}, 32'h0);
    load_instruction(4'b0001);
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    #1;
    check("functional_reset_from_sync", {31'b0, core_reset_n}, 32'h0);

    // UPDATE EDGES
    // test_mode and the start request act on the falling edge in the Update state, so they
    // act with TCK stopped at 0 there.
    bank_fail = '0;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    enter_update_ir(4'b0010);
    @(negedge tck);
    #1;
    check("test_mode_at_update_ir_falling_edge", {31'b0, test_mode}, 32'h1);
    move_from_falling_edge(1'b0);
    load_instruction(4'b0001);
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    load_instruction(4'b0011);
    enter_update_dr(1'b1);
    @(negedge tck);
    tck_stopped = 1'b1;
    #1;
    check("start_request_at_update_dr_falling_edge", {31'b0, bist_start_request}, 32'h1);
    repeat (200) @(posedge core_clk);
    #1;
    check("bist_runs_with_tck_stopped_in_update_dr", {30'b0, bist_status[1:0]}, 32'h2);
    tms = 1'b0;
    tck_stopped = 1'b0;
    move_from_falling_edge(1'b0);
    wait_core_done();

    // START AFTER A RUN THAT TCK DID NOT SEE
    load_instruction(4'b0011);
    shift_dr(32'h1, 1, captured);
    tck_stopped = 1'b1;
    repeat (100) @(posedge core_clk);
    wait_core_done();
    #1000;
    tck_stopped = 1'b0;
    read_status(status);
    check("status_after_unseen_run", {30'b0, status[1:0]}, 32'h1);
    load_instruction(4'b0011);
    shift_dr(32'h1, 1, captured);
    check("start_request_low_three_tck", int'(request_rose - request_fell), 32'd120);
    seen_running = 1'b0;
    polls = 0;
    do begin
      read_status(status);
      seen_running = seen_running | status[1];
      polls++;
    end while (!status[0] && polls < 100);
    check("second_start_after_unseen_run", {31'b0, seen_running}, 32'h1);

    // REQUEST DROPPED BY CAPTURE-DR AND TEST-LOGIC-RESET
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    load_instruction(4'b0011);
    shift_dr(32'h1, 1, captured);
    check("request_held_in_core_reset", {31'b0, bist_start_request}, 32'h1);
    move(1'b1);
    move(1'b0);
    @(negedge tck);
    #1;
    check("capture_dr_drops_start_request", {31'b0, bist_start_request}, 32'h0);
    move_from_falling_edge(1'b0);
    begin
      logic unused;
      clock_tap(1'b1, 1'b1, unused);
    end
    move(1'b1);
    move(1'b0);
    reset_by_tms();
    check("tms_reset_clears_start_request", {31'b0, bist_start_request}, 32'h0);
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    #1;
    check("tms_reset_request_starts_nothing", {30'b0, bist_status[1:0]}, 32'h0);

    // STATUS CAPTURE ACROSS A CORE RESET
    // Every capture gives the last word of a passed run or 0, whatever the reset's offset.
    bad_words = 0;
    for (int offset = 0; offset < 25; offset++) begin
      passed_run(old_word);
      fork
        shift_dr('0, 32, captured);
        begin
          @(negedge tck);
          @(posedge tck);
          repeat (offset) @(posedge core_clk);
          #1;
          core_rst_n = 1'b0;
          repeat (4 + offset % 5) @(posedge core_clk);
          #1;
          core_rst_n = 1'b1;
        end
      join
      if (!old_word[0] || (captured !== old_word && captured !== 32'h0)) begin
        $display("     core reset %0d core cycles into the scan: read %h after %h", offset, captured, old_word);
        bad_words++;
      end
    end
    check("status_capture_across_core_reset", bad_words, 32'd0);

    // A reset just after done rises clears the bits while done is still on its way to the TAP.
    // The scan starts a few core cycles before done, so that its capture falls in that window.
    bad_words = 0;
    for (int lead = 1; lead < 5; lead++) begin
      for (int offset = 0; offset < 9; offset++) begin
        load_instruction(4'b0011);
        shift_dr(32'h1, 1, captured);
        load_instruction(4'b0100);
        @(posedge core_clk iff bist_status[29:14] == 16'(5133 - 4 * lead));
        fork
          shift_dr('0, 32, captured);
          begin
            @(posedge bist_status[0]);
            old_word = bist_status;
            repeat (offset) @(posedge core_clk);
            #1;
            core_rst_n = 1'b0;
            repeat (4) @(posedge core_clk);
            #1;
            core_rst_n = 1'b1;
          end
        join
        if (captured !== old_word && captured !== 32'h2 && captured !== 32'h0) begin
          $display("     core reset %0d core cycles after done: read %h after %h", offset, captured, old_word);
          bad_words++;
        end
      end
    end
    check("status_capture_across_core_reset_at_done", bad_words, 32'd0);

    // STATUS CAPTURE ACROSS A START
    // The start is forced at the core, since no TAP sequence can place one this close to a capture.
    bad_words = 0;
    load_instruction(4'b0011);
    shift_dr(32'h1, 1, captured);
    for (int offset = 0; offset < 25; offset++) begin
      polls = 0;
      do begin
        read_status(old_word);
        polls++;
      end while (!old_word[0] && polls < 100);
      fork
        shift_dr('0, 32, captured);
        begin
          @(negedge tck);
          @(posedge tck);
          repeat (offset) @(posedge core_clk);
          #1;
          force u_tap.bist_start_request = 1'b1;
          repeat (8) @(posedge core_clk);
          #1;
          release u_tap.bist_start_request;
        end
      join
      if (!old_word[0] || (captured !== old_word && captured !== 32'h2 && captured !== 32'h0)) begin
        $display("     start %0d core cycles into the scan: read %h after %h", offset, captured, old_word);
        bad_words++;
      end
    end
    check("status_capture_across_start", bad_words, 32'd0);

    if (failures == 0) begin
      $display("PASS tap_tb");
    end else begin
      $display("FAIL tap_tb: %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
