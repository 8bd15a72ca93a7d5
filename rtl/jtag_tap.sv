// IEEE 1149.1 test access port with scan mode and BIST instructions.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        bist_start_request,
  input  logic [31:0] bist_status
);

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  SCAN_MODE    = 4'b0010;
  localparam logic [3:0]  BIST_CONTROL = 4'b0011;
  localparam logic [3:0]  BIST_STATUS  = 4'b0100;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0C57_A0C5;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  tap_state;
  tap_state_t  tap_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic        long_register;
  logic [1:0]  status_sync;
  logic [1:0]  done_history;
  logic        done_seen;
  logic [27:0] status_copy;
  logic [31:0] status_capture;

  // STATE MACHINE
  always_comb begin
    if (tms) begin
      case (tap_state)
        TEST_LOGIC_RESET: tap_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    tap_next = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   tap_next = SELECT_IR_SCAN;
        CAPTURE_DR:       tap_next = EXIT1_DR;
        SHIFT_DR:         tap_next = EXIT1_DR;
        EXIT1_DR:         tap_next = UPDATE_DR;
        PAUSE_DR:         tap_next = EXIT2_DR;
        EXIT2_DR:         tap_next = UPDATE_DR;
        UPDATE_DR:        tap_next = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   tap_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       tap_next = EXIT1_IR;
        SHIFT_IR:         tap_next = EXIT1_IR;
        EXIT1_IR:         tap_next = UPDATE_IR;
        PAUSE_IR:         tap_next = EXIT2_IR;
        EXIT2_IR:         tap_next = UPDATE_IR;
        UPDATE_IR:        tap_next = SELECT_DR_SCAN;
        default:          tap_next = TEST_LOGIC_RESET;
      endcase
    end else begin
      case (tap_state)
        TEST_LOGIC_RESET: tap_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    tap_next = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   tap_next = CAPTURE_DR;
        CAPTURE_DR:       tap_next = SHIFT_DR;
        SHIFT_DR:         tap_next = SHIFT_DR;
        EXIT1_DR:         tap_next = PAUSE_DR;
        PAUSE_DR:         tap_next = PAUSE_DR;
        EXIT2_DR:         tap_next = SHIFT_DR;
        UPDATE_DR:        tap_next = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   tap_next = CAPTURE_IR;
        CAPTURE_IR:       tap_next = SHIFT_IR;
        SHIFT_IR:         tap_next = SHIFT_IR;
        EXIT1_IR:         tap_next = PAUSE_IR;
        PAUSE_IR:         tap_next = PAUSE_IR;
        EXIT2_IR:         tap_next = SHIFT_IR;
        UPDATE_IR:        tap_next = RUN_TEST_IDLE;
        default:          tap_next = TEST_LOGIC_RESET;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
    end else if (tap_state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (tap_state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The current instruction and test_mode change on the falling edge in Update-IR and
  // Test-Logic-Reset, as IEEE 1149.1 asks, so they hold even when TCK stops at 0 there.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      test_mode <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      test_mode <= 1'b0;
    end else if (tap_state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode <= (instruction_shift == SCAN_MODE);
    end
  end

  // BIST STATUS INTO TCK
  sync_cell #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_status[1:0]),
    .q     (status_sync)
  );

  // A core reset or a start clears done, fail and cycles at one core edge, which the TAP sees
  // up to two tck edges later. The copy therefore follows fail and cycles only while the
  // synchronized done is low and holds from the edge at which it rises. Done is shown only once
  // two later samples still find it set, so the copy was taken between two samples of done.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_history <= '0;
      status_copy <= '0;
    end else begin
      done_history <= {done_history[0], status_sync[0]};
      if (!status_sync[0]) begin
        status_copy <= bist_status[29:2];
      end
    end
  end

  assign done_seen = status_sync[0] & (&done_history);

  // Only words that the core held are shown. Running reads 0 beside done, and a done that is
  // not yet shown still reads as running.
  always_comb begin
    if (done_seen) begin
      status_capture = {2'b00, status_copy, 2'b01};
    end else begin
      status_capture = {30'd0, status_sync[1] | status_sync[0], 1'b0};
    end
  end

  // DATA REGISTERS
  assign long_register = (instruction == IDCODE) || (instruction == BIST_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (tap_state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      data_shift <= IDCODE_VALUE;
        BIST_STATUS: data_shift <= status_capture;
        default:     data_shift <= '0;
      endcase
    end else if (tap_state == SHIFT_DR) begin
      if (long_register) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // BIST START
  // The request rises on the falling edge in Update-DR. Capture-DR under BIST_CONTROL drops it,
  // so every start gives the core a new rising edge even after a run that TCK did not see. The
  // synchronized running bit, Test-Logic-Reset and jtag_trst_n also clear it, so a TAP reset
  // never makes an edge that the core would take as a start.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_request <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      bist_start_request <= 1'b0;
    end else if (tap_state == UPDATE_DR && instruction == BIST_CONTROL && data_shift[0]) begin
      bist_start_request <= 1'b1;
    end else if (tap_state == CAPTURE_DR && instruction == BIST_CONTROL) begin
      bist_start_request <= 1'b0;
    end else if (status_sync[1]) begin
      bist_start_request <= 1'b0;
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (tap_state == SHIFT_IR) || (tap_state == SHIFT_DR);
      if (tap_state == SHIFT_IR) begin
        tdo <= instruction_shift[0];
      end else begin
        tdo <= data_shift[0];
      end
    end
  end

endmodule
