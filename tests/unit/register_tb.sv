`timescale 1ns/1ps

module register_tb;

  localparam real CORE_HALF = 4.167;
  localparam real BUS_HALF  = 8.334;

  logic        core_clk = 1'b0;
  logic        bus_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bus_rst_n = 1'b1;
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        config_bypass;
  logic [15:0] config_lambda;
  logic [3:0]  config_weight_shift;
  logic        event_line_sent = 1'b0;
  logic [15:0] event_line_shift = '0;
  logic        event_frame_start = 1'b0;
  logic [4:0]  event_error = '0;
  logic [31:0] bist_status = '0;
  string       broken = "";
  int          failures = 0;
  int          expected_lines = 0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(BUS_HALF) bus_clk = ~bus_clk;

  register_file #(
    .WINDOW (16)
  ) u_registers (
    .bus_clk             (bus_clk),
    .bus_rst_n           (bus_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .s_axil_awaddr       (awaddr),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .config_bypass       (config_bypass),
    .config_lambda       (config_lambda),
    .config_weight_shift (config_weight_shift),
    .event_line_sent     (event_line_sent),
    .event_line_shift    (event_line_shift),
    .event_frame_start   (event_frame_start),
    .event_error         (event_error),
    .bist_status         (bist_status)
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

  // LINE COUNT MODEL
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      expected_lines <= 0;
    end else if (event_line_sent) begin
      expected_lines <= expected_lines + 1;
    end
  end

  // PROTOCOL MONITOR
  // Responses always OKAY, write address and data taken together.
  always @(negedge bus_clk) begin
    if (bresp !== 2'b00 || rresp !== 2'b00) begin
      $display("FAIL response_okay at %t", $time);
      failures++;
    end
    if (awready !== wready) begin
      $display("FAIL write_channels_together at %t", $time);
      failures++;
    end
    if (awready && !(awvalid && wvalid)) begin
      $display("FAIL write_ready_without_both_valid at %t", $time);
      failures++;
    end
  end

  // BUS MASTER
  // Inputs change 1 ns after a bus edge and outputs are sampled half a bus
  // cycle later, which is a core edge but changes no bus-domain signal.
  task automatic bus_cycle();
    @(posedge bus_clk);
    #1;
  endtask

  task automatic core_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit taken;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge bus_clk);
      taken = awready && wready;
      bus_cycle();
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!bvalid) begin
      $display("FAIL bvalid_next_cycle at %t", $time);
      failures++;
    end
    bus_cycle();
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit taken;
    araddr = address;
    arvalid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge bus_clk);
      taken = arready;
      bus_cycle();
    end
    arvalid = 1'b0;
    if (!rvalid) begin
      $display("FAIL rvalid_next_cycle at %t", $time);
      failures++;
    end
    data = rdata;
    bus_cycle();
  endtask

  task automatic expect_register(string name, logic [7:0] address, logic [31:0] expected, bit stimulus_broken = 1'b0);
    logic [31:0] data;
    read_register(address, data);
    check(name, data, expected, stimulus_broken);
  endtask

  task automatic pulse_events(int lines, int frames, logic [15:0] shift);
    for (int i = 0; i < lines; i++) begin
      event_line_sent = 1'b1;
      event_line_shift = shift;
      core_cycle();
      event_line_sent = 1'b0;
      core_cycle();
    end
    for (int i = 0; i < frames; i++) begin
      event_frame_start = 1'b1;
      core_cycle();
      event_frame_start = 1'b0;
    end
  endtask

  task automatic set_status(logic [4:0] bits);
    event_error = bits;
    core_cycle();
    event_error = '0;
  endtask

  // Nothing is accepted while the bus domain is in reset.
  task automatic hold_bus_reset(int length, output bit accepted);
    accepted = 1'b0;
    @(posedge bus_clk);
    #1;
    bus_rst_n = 1'b0;
    repeat (length) begin
      @(negedge bus_clk);
      accepted = accepted | awready | wready | arready;
      bus_cycle();
    end
    bus_rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [31:0] old_value;
    bit          accepted;

    void'($value$plusargs("break=%s", broken));

    // Both resets fall after time 0, since a flop with an asynchronous reset sees no edge on a reset that
    // starts low.
    #1;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    repeat (4) bus_cycle();
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    bus_cycle();

    // reset values
    expect_register("reset_id", 8'h00, 32'h4C57_0110);
    expect_register("reset_control", 8'h04, 32'h0);
    expect_register("reset_lambda", 8'h08, 32'h0000_0100);
    expect_register("reset_weight_shift", 8'h0C, 32'h9);
    expect_register("reset_status", 8'h10, 32'h0);
    expect_register("reset_line_count", 8'h14, 32'h0);
    expect_register("reset_frame_count", 8'h18, 32'h0);
    expect_register("reset_last_shift", 8'h1C, 32'h0);
    expect_register("reset_bist_status", 8'h20, 32'h0);

    // read and write, byte strobes, address bits 1:0 ignored
    write_register(8'h04, 32'hFFFF_FFFF);
    expect_register("control_write", 8'h04, 32'h1);
    check("config_bypass", {31'b0, config_bypass}, 32'h1);
    write_register(8'h04, 32'h0000_0000, 4'b1110);
    expect_register("control_strobe", 8'h04, 32'h1);
    write_register(8'h08, 32'hFFFF_1234);
    expect_register("lambda_write", 8'h08, 32'h0000_1234);
    write_register(8'h08, 32'h0000_AB77, 4'b0001);
    expect_register("lambda_low_strobe", 8'h08, 32'h0000_1277);
    write_register(8'h08, 32'h0000_AB00, 4'b0010);
    expect_register("lambda_high_strobe", 8'h08, 32'h0000_AB77);
    write_register(8'h08, 32'h0000_0000, 4'b0000);
    expect_register("lambda_no_strobe", 8'h08, 32'h0000_AB77);
    check("config_lambda", {16'b0, config_lambda}, 32'h0000_AB77);
    write_register(8'h0F, 32'h0000_0005);
    expect_register("address_low_bits", 8'h0E, 32'h5);
    check("config_weight_shift", {28'b0, config_weight_shift}, 32'h5);
    write_register(8'h0C, 32'h0000_000C, 4'b1110);
    expect_register("weight_shift_strobe", 8'h0C, 32'h5);

    // lambda floor
    write_register(8'h08, 32'h0000_0010);
    expect_register("lambda_floor", 8'h08, 32'h0000_0040);
    write_register(8'h08, 32'h0000_003F);
    expect_register("lambda_floor_edge", 8'h08, 32'h0000_0040);
    write_register(8'h08, 32'h0000_0041);
    expect_register("lambda_above_floor", 8'h08, 32'h0000_0041);
    write_register(8'h08, 32'h0000_0005, 4'b0001);
    expect_register("lambda_floor_after_merge", 8'h08, 32'h0000_0040);

    // unmapped addresses and read-only registers
    write_register(8'h24, 32'hFFFF_FFFF);
    write_register(8'h00, 32'h0000_0000);
    write_register(8'h14, 32'hFFFF_FFFF);
    expect_register("unmapped_read", 8'h24, 32'h0);
    expect_register("unmapped_read_top", 8'hFC, 32'h0);
    expect_register("id_read_only", 8'h00, 32'h4C57_0110);
    expect_register("line_count_read_only", 8'h14, 32'h0);

    // counters and last shift in the core domain
    pulse_events(3, 2, 16'hFED4);
    expect_register("line_count", 8'h14, 32'h3);
    expect_register("frame_count", 8'h18, 32'h2);
    expect_register("last_shift_sign", 8'h1C, 32'hFFFF_FED4);
    pulse_events(1, 0, 16'h0123);
    expect_register("last_shift_positive", 8'h1C, 32'h0000_0123);
    bist_status = 32'h1234_5679;
    expect_register("bist_status", 8'h20, 32'h1234_5679);

    // status bits are sticky and cleared by writing one
    set_status(5'b00101);
    set_status(5'b10000);
    expect_register("status_sticky", 8'h10, 32'h15);
    write_register(8'h10, 32'h0000_0004);
    expect_register("status_clear_one", 8'h10, 32'h11);
    write_register(8'h10, 32'h0000_001F, 4'b1110);
    expect_register("status_clear_strobe", 8'h10, 32'h11);
    write_register(8'h10, 32'h0000_001F);
    expect_register("status_clear_all", 8'h10, 32'h0);

    // a set in either core cycle of the clear request beats the clear
    set_status(5'b11111);
    bus_cycle();
    if (is_broken("set_beats_clear")) begin
      set_status(5'b00001);
      set_status(5'b00010);
      write_register(8'h10, 32'h0000_001F);
    end else begin
      awaddr = 8'h10;
      wdata = 32'h0000_001F;
      wstrb = 4'hF;
      awvalid = 1'b1;
      wvalid = 1'b1;
      bus_cycle();
      awvalid = 1'b0;
      wvalid = 1'b0;
      event_error = 5'b00001;
      core_cycle();
      event_error = 5'b00010;
      core_cycle();
      event_error = '0;
      bus_cycle();
    end
    expect_register("set_beats_clear", 8'h10, 32'h3, 1'b1);
    write_register(8'h10, 32'h0000_001F);

    // write and read of one register in one cycle return the old value
    write_register(8'h08, 32'h0000_0200);
    set_status(5'b01000);
    bus_cycle();
    awaddr = 8'h08;
    wdata = 32'h0000_0300;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h08;
    arvalid = 1'b1;
    @(negedge bus_clk);
    check("same_cycle_accept", {30'b0, awready, arready}, 32'h3);
    bus_cycle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    check("same_cycle_read_old", rdata, 32'h0000_0200);
    bus_cycle();
    expect_register("same_cycle_write_done", 8'h08, 32'h0000_0300);
    awaddr = 8'h10;
    wdata = 32'h0000_0008;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h10;
    arvalid = 1'b1;
    bus_cycle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    check("same_cycle_status_old", rdata, 32'h8);
    bus_cycle();
    expect_register("same_cycle_status_cleared", 8'h10, 32'h0);

    // bus reset alone in mid-traffic
    write_register(8'h04, 32'h1);
    write_register(8'h08, 32'h0000_0777);
    write_register(8'h0C, 32'h3);
    set_status(5'b00110);
    awaddr = 8'h08;
    wdata = 32'h0000_0999;
    awvalid = 1'b1;
    wvalid = 1'b1;
    event_line_sent = 1'b1;
    hold_bus_reset(4, accepted);
    event_line_sent = 1'b0;
    check("bus_reset_accepts_nothing", {31'b0, accepted}, 32'h0);
    check("bus_reset_config_lambda", {16'b0, config_lambda}, 32'h0000_0100);
    check("bus_reset_config_bypass", {31'b0, config_bypass}, 32'h0);
    check("bus_reset_config_weight_shift", {28'b0, config_weight_shift}, 32'h9);
    awvalid = 1'b0;
    wvalid = 1'b0;
    old_value = expected_lines;
    check("line_count_grew_in_reset", {31'b0, old_value > 32'd4}, 32'h1);
    expect_register("bus_reset_keeps_line_count", 8'h14, old_value);
    expect_register("bus_reset_keeps_status", 8'h10, 32'h6);

    // an access in the first cycle after the bus reset
    hold_bus_reset(4, accepted);
    write_register(8'h08, 32'h0000_0555);
    expect_register("bus_reset_first_access", 8'h08, 32'h0000_0555);
    hold_bus_reset(4, accepted);
    expect_register("bus_reset_first_read", 8'h0C, 32'h9);

    // core reset alone in mid-traffic
    write_register(8'h04, 32'h1);
    write_register(8'h08, 32'h0000_0444);
    @(posedge core_clk);
    #1;
    event_line_sent = 1'b1;
    event_frame_start = 1'b1;
    event_error = 5'b11111;
    core_rst_n = 1'b0;
    repeat (4) core_cycle();
    event_line_sent = 1'b0;
    event_frame_start = 1'b0;
    event_error = '0;
    read_register(8'h14, data);
    check("core_reset_port_still_reads", data, 32'h0);
    core_rst_n = 1'b1;
    expect_register("core_reset_line_count", 8'h14, 32'h0);
    expect_register("core_reset_frame_count", 8'h18, 32'h0);
    expect_register("core_reset_last_shift", 8'h1C, 32'h0);
    expect_register("core_reset_status", 8'h10, 32'h0);
    expect_register("core_reset_keeps_lambda", 8'h08, 32'h0000_0444);
    expect_register("core_reset_keeps_control", 8'h04, 32'h1);

    // an event in the first core cycle after the core reset
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (4) core_cycle();
    core_rst_n = 1'b1;
    event_line_sent = 1'b1;
    event_line_shift = 16'h0042;
    core_cycle();
    event_line_sent = 1'b0;
    expect_register("core_reset_first_event", 8'h14, 32'h1);
    expect_register("core_reset_first_shift", 8'h1C, 32'h42);

    // both resets together
    @(posedge bus_clk);
    #1;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    repeat (4) bus_cycle();
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    expect_register("both_resets_lambda", 8'h08, 32'h0000_0100);
    expect_register("both_resets_line_count", 8'h14, 32'h0);

    // carry between the count halves
    event_line_sent = 1'b1;
    event_frame_start = 1'b1;
    repeat (65535) core_cycle();
    event_line_sent = 1'b0;
    event_frame_start = 1'b0;
    expect_register("line_count_low_full", 8'h14, 32'h0000_FFFF);
    expect_register("frame_count_low_full", 8'h18, 32'h0000_FFFF);
    pulse_events(1, 1, 16'h0000);
    expect_register("line_count_carry", 8'h14, 32'h0001_0000);
    expect_register("frame_count_carry", 8'h18, 32'h0001_0000);

    if (failures == 0) begin
      $display("PASS register_tb");
    end else begin
      $display("FAIL register_tb: %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
