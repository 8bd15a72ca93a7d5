// March C- sequencer that tests all twelve SRAM banks at once.
module mbist_controller #(
  parameter int BROADCAST_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bist_start_request,
  output logic        hold,
  input  logic        datapath_idle,
  output logic        flush,
  output logic        bist_mode,
  output logic        bist_request,
  output logic        bist_write,
  output logic        bist_data,
  output logic        bist_clear,
  output logic [8:0]  bist_address,
  input  logic [11:0] bank_fail,
  output logic [31:0] bist_status
);

  // The last read reaches a bank's sticky fail bit BROADCAST_STAGES + 4
  // cycles after it leaves the sequencer, and the fail bits come back through
  // as many stages again. Two of those cycles are spent leaving BIST mode.
  localparam int DRAIN_CYCLES = 2 * BROADCAST_STAGES + 2;
  localparam int BUNDLE_BITS = 14;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    FLUSH,
    ENTER,
    MARCH,
    LEAVE,
    DRAIN
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_previous;
  logic        start;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic        phase;
  logic [8:0]  index;
  logic        last_index;
  logic        two_operations;
  logic        last_operation;
  logic        generate_mode;
  logic        generate_request;
  logic        generate_write;
  logic        generate_data;
  logic        generate_clear;
  logic [8:0]  generate_address;
  logic [BUNDLE_BITS-1:0] broadcast [BROADCAST_STAGES];
  logic [11:0] fail_return [BROADCAST_STAGES];
  logic        done;
  logic        running;
  logic [11:0] fail;
  logic [15:0] cycles;
  logic        drain_end;
  logic        index_enable;
  logic        cycles_enable;
  logic        fail_enable;
  logic        index_clk;
  logic        cycles_clk;
  logic        fail_clk;

  // START DETECTION
  sync_cell #(
    .WIDTH (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_request),
    .q     (request_sync)
  );

  // A request still held by the TAP when the core leaves reset rises again behind the
  // synchronizer and starts its run then, so it is never lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign start = request_sync & !request_previous & (state == IDLE);

  // MARCH ELEMENTS
  // Elements 1 to 4 read then write each word, 0 only writes and 5 only reads.
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign last_index = (index == 9'd511);
  assign last_operation = (element == 3'd5) && last_index;

  always_comb begin
    // BIST mode spans one idle cycle on each side of the accesses
    generate_mode = (state == ENTER && wait_count == 4'd1)
                 || (state == MARCH)
                 || (state == LEAVE && wait_count == 4'd0);
    generate_request = (state == MARCH);
    generate_write = (element == 3'd0) || (two_operations && phase);
    generate_clear = start;
    if (generate_write) begin
      generate_data = (element == 3'd1) || (element == 3'd3);
    end else begin
      generate_data = (element == 3'd2) || (element == 3'd4);
    end
    if (element == 3'd3 || element == 3'd4) begin
      generate_address = ~index;
    end else begin
      generate_address = index;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      phase <= 1'b0;
      hold <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            hold <= 1'b1;
            wait_count <= '0;
          end
        end

        // Hold reaches the datapath a cycle after it is raised, so idle is
        // trusted only from the second cycle of this state.
        HOLD: begin
          wait_count <= 4'd1;
          if (wait_count != 4'd0 && datapath_idle) begin
            state <= FLUSH;
            flush <= 1'b1;
          end
        end

        FLUSH: begin
          state <= ENTER;
          wait_count <= '0;
        end

        ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd1) begin
            state <= MARCH;
            element <= '0;
            phase <= 1'b0;
          end
        end

        MARCH: begin
          if (two_operations && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (last_index) begin
              element <= element + 3'd1;
            end
          end
          if (last_operation) begin
            state <= LEAVE;
            element <= '0;
            wait_count <= '0;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd1) begin
            state <= DRAIN;
            wait_count <= '0;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            hold <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MARCH INDEX
  assign index_enable = (state == ENTER && wait_count == 4'd1)
                     || (state == MARCH && !(two_operations && !phase));

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= (state == MARCH) ? index + 9'd1 : '0;
    end
  end

  // BROADCAST PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < BROADCAST_STAGES; stage++) begin
        broadcast[stage] <= '0;
        fail_return[stage] <= '0;
      end
    end else begin
      broadcast[0] <= {generate_mode, generate_request, generate_write, generate_data, generate_clear, generate_address};
      fail_return[0] <= bank_fail;
      for (int stage = 1; stage < BROADCAST_STAGES; stage++) begin
        broadcast[stage] <= broadcast[stage-1];
        fail_return[stage] <= fail_return[stage-1];
      end
    end
  end

  assign {bist_mode, bist_request, bist_write, bist_data, bist_clear, bist_address} = broadcast[BROADCAST_STAGES-1];

  // STATUS
  // Done and running stay on the free clock, because the TAP synchronizes them.
  assign drain_end = state == DRAIN && wait_count == 4'(DRAIN_CYCLES - 1);
  assign cycles_enable = start || (running && cycles != 16'hFFFF);
  assign fail_enable = start || (running && drain_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      running <= 1'b1;
    end else if (running && drain_end) begin
      done <= 1'b1;
      running <= 1'b0;
    end
  end

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (cycles_enable),
    .test_enable (test_enable),
    .gated_clk   (cycles_clk)
  );

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_enable),
    .test_enable (test_enable),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else begin
      cycles <= start ? '0 : cycles + 16'd1;
    end
  end

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= start ? '0 : fail_return[BROADCAST_STAGES-1];
    end
  end

  assign bist_status = {2'b00, cycles, fail, running, done};

endmodule
