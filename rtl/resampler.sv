// Four-tap cubic resampler that shifts each ring line by its solved shift and streams it out.
module resampler
  import lugworm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_enable,

  input  logic        shift_valid,
  output logic        shift_ready,
  input  logic [15:0] shift_value,
  input  line_tag_t   shift_tag,

  output logic        read_request,
  output logic [3:0]  read_bank,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,

  output logic        release_valid,
  output logic [3:0]  release_bank,

  output logic [31:0] m_cor_tdata,
  output logic        m_cor_tvalid,
  input  logic        m_cor_tready,
  output logic        m_cor_tlast,
  output logic [17:0] m_cor_tuser,

  input  logic        hold,
  output logic        idle,
  output logic        line_sent,
  output logic [15:0] line_sent_shift
);

  localparam int QUEUE_DEPTH = 10;
  localparam int BUFFER_DEPTH = 6;
  localparam int WINDOW_WORDS = 5;

  // QUEUE

  logic [11:0] queue_shift [QUEUE_DEPTH];
  logic [3:0]  queue_bank [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_first;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic [QUEUE_DEPTH-1:0] queue_enable;
  logic        line_start;

  assign shift_ready = queue_count != 4'(QUEUE_DEPTH);
  assign queue_push = shift_valid && shift_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
      end
      if (line_start) begin
        queue_read <= (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
      end
      if (queue_push && !line_start) begin
        queue_count <= queue_count + 4'd1;
      end else if (line_start && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // Each entry has its own gate, so its registers sit in the generate scope.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue_entry
    logic        gated_clk;
    logic [11:0] shift;
    logic [3:0]  bank;
    logic        first;
    logic        last;

    assign queue_enable[i] = queue_push && queue_write == 4'(i);

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= '0;
        bank <= '0;
        first <= 1'b0;
        last <= 1'b0;
      end else begin
        shift <= shift_tag.bypass ? 12'd0 : shift_value[11:0];
        bank <= shift_tag.bank;
        first <= shift_tag.first;
        last <= shift_tag.last;
      end
    end

    assign queue_shift[i] = shift;
    assign queue_bank[i] = bank;
    assign queue_first[i] = first;
    assign queue_last[i] = last;
  end

  // LINE DESCRIPTORS

  // Two descriptors alternate between lines. The line being read always owns
  // read_line, and the line before it drains from the other one.
  logic        read_line;
  logic [11:0] line_shift [2];
  logic [3:0]  line_bank [2];
  logic [1:0]  line_first;
  logic [1:0]  line_last;
  logic [1:0]  line_active;
  logic [1:0]  line_hold_end;
  logic [1:0]  line_enable;
  logic        output_line;

  assign line_sent = m_cor_tvalid && m_cor_tready && m_cor_tlast;
  assign line_sent_shift = m_cor_tuser[15:0];
  assign idle = line_active == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= '0;
      line_hold_end <= '0;
    end else if (flush) begin
      line_active <= '0;
      line_hold_end <= '0;
    end else begin
      // Only the newest line can be the last before BIST, since no line starts under hold.
      if (hold && line_active[read_line]) begin
        line_hold_end[read_line] <= 1'b1;
      end
      if (line_sent) begin
        line_active[output_line] <= 1'b0;
      end
      if (line_start) begin
        line_active[!read_line] <= 1'b1;
        line_hold_end[!read_line] <= 1'b0;
      end
    end
  end

  // A line start writes the descriptor that read_line does not own.
  for (genvar i = 0; i < 2; i++) begin : line_entry
    logic        gated_clk;
    logic [11:0] shift;
    logic [3:0]  bank;
    logic        first;
    logic        last;

    assign line_enable[i] = line_start && read_line != 1'(i);

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= '0;
        bank <= '0;
        first <= 1'b0;
        last <= 1'b0;
      end else begin
        shift <= queue_shift[queue_read];
        bank <= queue_bank[queue_read];
        first <= queue_first[queue_read];
        last <= queue_last[queue_read];
      end
    end

    assign line_shift[i] = shift;
    assign line_bank[i] = bank;
    assign line_first[i] = first;
    assign line_last[i] = last;
  end

  // COEFFICIENTS

  // The taps act on neighbour differences, out = P1 + (hm1 (P0 - P1) + h1 (P2 - P1)
  // + h2 (P3 - P1) + 512) >> 10, which is exact and removes h0 and its multipliers.
  // With g = 256 - f and u = f g, the weights are -hm1 = (256 u - u f + 2^14 - 1) >> 15,
  // h2 = (2^14 - u f) >> 15 and h1 + h2 = ((4 f + h2) 2^15 + 2^14 + 3 u f - 256 u) >> 15,
  // so one 8x15 multiplier forms u and then u f. Its two halves, f times factor bits
  // 7:0 and 14:8, are registered and added in the next cycle, so each product takes
  // two cycles.
  // The unit works on the queue head ahead of its line start, so that lines follow
  // each other without a gap.
  logic        coefficient_busy;
  logic        coefficient_held;
  logic        coefficient_started;
  logic        coefficient_begin;
  logic [2:0]  coefficient_step;
  logic [7:0]  fraction;
  logic [7:0]  head_fraction;
  logic [14:0] factor;              // 256 - f, then u
  logic [15:0] product_low;
  logic [14:0] product_high;
  logic [22:0] product;
  logic [21:0] product_uf;
  logic [23:0] after_sum;
  logic [23:0] before_sum;
  logic [9:0]  center_base;
  logic [24:0] center_sum;
  logic [6:0]  weight_before;
  logic signed [7:0] weight_after;
  logic signed [9:0] weight_center;
  logic        upper_base;
  logic        table_done;
  logic        factor_enable;
  logic        product_enable;
  logic        weight_enable;
  logic        fraction_clk;
  logic        factor_clk;
  logic        product_clk;
  logic        weight_clk;

  assign head_fraction = queue_shift[queue_read][7:0];
  assign coefficient_begin = !coefficient_busy && queue_count != 4'd0;

  assign product = {product_high, 8'd0} + 23'(product_low);

  // weights
  assign after_sum = 24'd16384 - 24'(product_uf);
  assign before_sum = {1'b0, factor, 8'd0} - 24'(product_uf) + 24'd16383;
  assign center_base = {fraction, 2'b00} + 10'(signed'(after_sum[22:15]));
  assign center_sum = {center_base, 1'b1, 14'd0} + 25'(product_uf) + {2'b00, product_uf, 1'b0} - {2'b00, factor, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_busy <= 1'b0;
      coefficient_held <= 1'b0;
      coefficient_started <= 1'b0;
      coefficient_step <= '0;
    end else if (flush) begin
      coefficient_busy <= 1'b0;
      coefficient_held <= 1'b0;
      coefficient_started <= 1'b0;
      coefficient_step <= '0;
    end else begin
      if (line_start) begin
        coefficient_started <= 1'b1;
      end

      if (coefficient_begin) begin
        coefficient_busy <= 1'b1;
        coefficient_step <= 3'd1;
      end else if (coefficient_step == 3'd5) begin
        coefficient_step <= 3'd0;
        coefficient_held <= 1'b1;
      end else if (coefficient_step != 3'd0) begin
        coefficient_step <= coefficient_step + 3'd1;
      end else if (table_done) begin
        coefficient_busy <= 1'b0;
        coefficient_held <= 1'b0;
        coefficient_started <= 1'b0;
      end
    end
  end

  // Flush clears only the control bits, because it comes late from the BIST controller
  // and would otherwise enter the enable of every data register. Whatever the data
  // registers take in the flush cycle is dropped with the cleared valid bits.
  assign factor_enable = coefficient_begin || coefficient_step == 3'd2;
  assign product_enable = !coefficient_begin && coefficient_step == 3'd4;
  assign weight_enable = !coefficient_begin && coefficient_step == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= fraction * factor[7:0];
      product_high <= fraction * factor[14:8];
    end
  end

  // fraction
  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (coefficient_begin),
    .test_enable (test_enable),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else begin
      fraction <= head_fraction;
    end
  end

  // factor
  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= '0;
    end else begin
      factor <= coefficient_begin ? 15'(9'd256 - {1'b0, head_fraction}) : product[14:0];
    end
  end

  // product u f
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_uf <= '0;
    end else begin
      product_uf <= product[21:0];
    end
  end

  // weight registers
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_enable),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_before <= '0;
      weight_after <= '0;
      weight_center <= '0;
      upper_base <= 1'b0;
    end else begin
      weight_before <= before_sum[21:15];
      weight_after <= after_sum[22:15];
      weight_center <= center_sum[24:15];
      upper_base <= center_sum[24];
    end
  end

  // WEIGHT TABLES

  // Entry a holds a[0] (-hm1) + a[1] c + a[2] h2, the sum of weights that one bit
  // of the three neighbour differences selects. The center weight c is h1 + h2,
  // or h1 + h2 - 1024 with P2 as base pixel when h1 + h2 >= 512, which keeps
  // every entry within 11 bits. Each line descriptor has its own table, so beat 0
  // of a line can follow beat 511 of the one before.
  logic signed [10:0] table_entry [2][8];
  logic signed [10:0] active_table [8];
  logic [1:0]  table_upper_base;
  logic [1:0]  table_ready;
  logic [1:0]  table_enable;
  logic signed [10:0] table_before;
  logic signed [10:0] table_center;
  logic signed [10:0] table_after;
  logic        select_line;
  logic        active_ready;
  logic        active_ready_next;
  logic        active_upper_base;

  assign table_done = coefficient_held && coefficient_started;
  assign table_before = 11'(weight_before);
  assign table_center = 11'(weight_center);
  assign table_after = 11'(weight_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= '0;
    end else if (flush) begin
      table_ready <= '0;
    end else begin
      if (line_start) begin
        table_ready[!read_line] <= 1'b0;
      end

      if (table_done) begin
        table_ready[read_line] <= 1'b1;
      end
    end
  end

  // Entry 0 selects no weight and stays zero.
  for (genvar i = 0; i < 2; i++) begin : table_line
    logic               gated_clk;
    logic signed [10:0] entry [1:7];
    logic               entry_upper_base;

    assign table_enable[i] = table_done && read_line == 1'(i);

    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (table_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int a = 1; a < 8; a++) begin
          entry[a] <= '0;
        end
        entry_upper_base <= 1'b0;
      end else begin
        entry[1] <= table_before;
        entry[2] <= table_center;
        entry[3] <= table_before + table_center;
        entry[4] <= table_after;
        entry[5] <= table_before + table_after;
        entry[6] <= table_center + table_after;
        entry[7] <= table_before + table_center + table_after;
        entry_upper_base <= upper_base;
      end
    end

    assign table_entry[i][0] = '0;
    for (genvar a = 1; a < 8; a++) begin : word
      assign table_entry[i][a] = entry[a];
    end
    assign table_upper_base[i] = entry_upper_base;
  end

  // READ SEQUENCER

  // Output beat j is formed when word j + 2 arrives, so the last two beats of a
  // line ride on the first two slots of the next line, or on two empty slots
  // when no line follows at once.
  logic        reading;
  logic [8:0]  read_word;
  logic        read_word_enable;
  logic        read_word_clk;
  logic [1:0]  tail_owed;
  logic        tail_line;
  logic [2:0]  pending;
  logic        buffer_pop;
  logic        slot_grant;
  logic        slot_emit;
  logic        slot_line;
  logic        start_allowed;

  assign slot_grant = pending != 3'(BUFFER_DEPTH) && (reading || tail_owed != 2'd0);
  assign start_allowed = !reading || (slot_grant && read_word == 9'd511);
  assign line_start = start_allowed
                   && queue_count != 4'd0
                   && !hold
                   && !line_active[!read_line]
                   && !coefficient_started;
  assign slot_emit = (reading && read_word >= 9'd2) || tail_owed != 2'd0;
  assign slot_line = (reading && read_word >= 9'd2) ? read_line : tail_line;

  typedef struct packed {
    logic emit;
    logic line;
    logic first;
    logic penultimate;
    logic last;
    logic final_word;
  } slot_t;

  slot_t       slot_next;
  logic [BANK_LATENCY:0] slot_valid;
  slot_t       slot [BANK_LATENCY+1];

  always_comb begin
    slot_next.emit = slot_emit;
    slot_next.line = slot_line;
    slot_next.first = reading && read_word == 9'd2;
    slot_next.penultimate = tail_owed == 2'd2;
    slot_next.last = tail_owed == 2'd1;
    slot_next.final_word = reading && read_word == 9'd511;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_line <= 1'b0;
      tail_owed <= '0;
      tail_line <= 1'b0;
    end else if (flush) begin
      reading <= 1'b0;
      tail_owed <= '0;
    end else begin
      if (slot_grant) begin
        if (reading && read_word == 9'd511) begin
          reading <= 1'b0;
          tail_owed <= 2'd2;
          tail_line <= read_line;
        end else if (tail_owed != 2'd0) begin
          tail_owed <= tail_owed - 2'd1;
        end
      end
      if (line_start) begin
        reading <= 1'b1;
        read_line <= !read_line;
      end
    end
  end

  // read word
  assign read_word_enable = flush || line_start || (slot_grant && reading);

  clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (read_word_enable),
    .test_enable (test_enable),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= (flush || line_start) ? 9'd0 : read_word + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      slot_valid <= '0;
    end else if (flush) begin
      read_request <= 1'b0;
      slot_valid <= '0;
    end else begin
      read_request <= slot_grant && reading;
      slot_valid <= {slot_valid[BANK_LATENCY-1:0], slot_grant};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= '0;
      read_address <= '0;
      for (int i = 0; i <= BANK_LATENCY; i++) begin
        slot[i] <= '0;
      end
    end else begin
      read_bank <= line_bank[read_line];
      read_address <= read_word;
      slot[0] <= slot_next;
      for (int i = 1; i <= BANK_LATENCY; i++) begin
        slot[i] <= slot[i-1];
      end
    end
  end

  // RELEASE

  // The bank is released once the read of its last word has passed the bank's input
  // register, two cycles before the word returns. A new line writes the bank at least
  // two cycles after the release, so the write always follows the read.
  localparam int RELEASE_SLOT = BANK_LATENCY - 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if (flush) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= slot_valid[RELEASE_SLOT] && slot[RELEASE_SLOT].final_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_bank <= '0;
    end else begin
      release_bank <= line_bank[slot[RELEASE_SLOT].line];
    end
  end

  // SKID BUFFER

  // A slot is pending for five cycles from its grant to its pop at full rate. The sixth
  // entry lets the grant wait only on the registered count, which keeps the ready chain
  // from the output stages out of the line start and its descriptor writes.
  logic [31:0] buffer_word [BUFFER_DEPTH];
  slot_t       buffer_slot [BUFFER_DEPTH];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic [2:0]  buffer_count_next;
  logic        buffer_push;
  logic [BUFFER_DEPTH-1:0] buffer_enable;
  logic        advance;
  logic        window_advance;

  assign buffer_push = slot_valid[BANK_LATENCY];
  assign buffer_count_next = flush ? 3'd0 : buffer_count + 3'(buffer_push) - 3'(buffer_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      pending <= '0;
    end else if (flush) begin
      buffer_write <= '0;
      buffer_read <= '0;
      pending <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_write + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_read + 3'd1;
      end
      pending <= pending + 3'(slot_grant) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : buffer_entry
    logic        gated_clk;
    logic [31:0] word;
    slot_t       entry_slot;

    assign buffer_enable[i] = buffer_push && buffer_write == 3'(i);

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
        entry_slot <= '0;
      end else begin
        word <= read_data;
        entry_slot <= slot[BANK_LATENCY];
      end
    end

    assign buffer_word[i] = word;
    assign buffer_slot[i] = entry_slot;
  end

  // WINDOW

  // Words before the line start are replaced by copies of pixel 0 as the window
  // moves to beat 0, because no earlier beat needs them any more.
  localparam int WINDOW_BITS = 32 * WINDOW_WORDS - 24 + 9 + $bits(slot_t);
  localparam int WINDOW_COPIES = (WINDOW_BITS + 7) / 8;

  logic [31:0] window [WINDOW_WORDS];
  logic [WINDOW_BITS-1:0] window_data;
  logic [WINDOW_BITS-1:0] window_stage;
  logic        window_valid;
  logic        window_valid_next;
  slot_t       window_slot;
  logic [8:0]  window_tap;
  logic [8:0]  head_tap;
  logic [3:0]  head_whole;
  slot_t       head_slot;

  assign head_slot = buffer_slot[buffer_read];

  // The whole-pixel part of the shift picks the first of seven pixels, pixel[3]
  // at -4 up to pixel[11] at +4. It is decoded as the word enters the window, so
  // that the descriptor select stays out of the selection.
  assign head_whole = line_shift[head_slot.line][11:8];

  always_comb begin
    case (head_whole)
      4'hc: head_tap = 9'h001;
      4'hd: head_tap = 9'h002;
      4'he: head_tap = 9'h004;
      4'hf: head_tap = 9'h008;
      4'h0: head_tap = 9'h010;
      4'h1: head_tap = 9'h020;
      4'h2: head_tap = 9'h040;
      4'h3: head_tap = 9'h080;
      default: head_tap = 9'h100;
    endcase
  end

  assign window_valid_next = flush ? 1'b0 : window_advance ? buffer_pop && head_slot.emit : window_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= window_valid_next;
    end
  end

  // The selection starts at pixel 3, so word 0 keeps only its top pixel.
  always_comb begin
    window_data[7:0] = head_slot.first ? window[3][7:0] : window[1][31:24];
    window_data[39:8] = head_slot.first ? {4{window[3][7:0]}} : window[2];
    for (int i = 2; i < WINDOW_WORDS - 1; i++) begin
      window_data[32*i - 24 +: 32] = window[i+1];
    end
    window_data[32*WINDOW_WORDS - 56 +: 32] = buffer_word[buffer_read];
    window_data[32*WINDOW_WORDS - 24 +: 9] = head_tap;
    window_data[WINDOW_BITS-1 -: $bits(slot_t)] = head_slot;
  end

  // The window and the select, sum and multiply stages move on the pipeline advance.
  // Their gates are split into copies of at most eight flops, so that each copy can
  // be placed beside its flops, and the copies hold the stage registers.
  for (genvar c = 0; c < WINDOW_COPIES; c++) begin : window_copy
    localparam int LOW = 8 * c;
    localparam int WIDTH = WINDOW_BITS - LOW < 8 ? WINDOW_BITS - LOW : 8;

    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (buffer_pop),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= window_data[LOW +: WIDTH];
      end
    end

    assign window_stage[LOW +: WIDTH] = stored;
  end

  always_comb begin
    window[0] = {window_stage[7:0], 24'd0};
    for (int i = 1; i < WINDOW_WORDS; i++) begin
      window[i] = window_stage[32*i - 24 +: 32];
    end
    window_tap = window_stage[32*WINDOW_WORDS - 24 +: 9];
    window_slot = window_stage[WINDOW_BITS-1 -: $bits(slot_t)];
  end

  // SELECTION

  // The last two beats of a line see the next line's first words in the window,
  // so pixels past the line end are masked with pixel 2047 here.
  localparam int SELECT_BITS = 5 * 8 + 6 * 9 + 2;
  localparam int SELECT_COPIES = SELECT_BITS / 8;

  logic [7:0]  pixel [4*WINDOW_WORDS];
  logic [7:0]  select_next [7];
  logic [7:0]  select_pixel [1:5];
  logic [8:0]  difference_next [6];
  logic signed [8:0] difference [6];
  logic [SELECT_BITS-1:0] select_data;
  logic [SELECT_BITS-1:0] select_stage;
  logic        select_valid;
  logic        select_valid_next;
  logic        select_line_next;
  logic        select_first;
  logic        select_last;
  logic        select_take;

  always_comb begin
    for (int i = 0; i < 4 * WINDOW_WORDS; i++) begin
      pixel[i] = window[i/4][8*(i%4) +: 8];
    end
    if (window_slot.penultimate) begin
      for (int i = 16; i < 20; i++) begin
        pixel[i] = window[3][31:24];
      end
    end
    if (window_slot.last) begin
      for (int i = 12; i < 20; i++) begin
        pixel[i] = window[2][31:24];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      select_next[t] = '0;
      for (int n = 0; n < 9; n++) begin
        select_next[t] |= {8{window_tap[n]}} & pixel[3 + n + t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      difference_next[t] = {1'b0, select_next[t+1]} - {1'b0, select_next[t]};
    end
  end

  assign select_valid_next = flush ? 1'b0 : window_advance ? window_valid : select_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_line <= 1'b0;
    end else begin
      select_valid <= select_valid_next;
      select_line <= select_line_next;
    end
  end

  always_comb begin
    for (int t = 1; t <= 5; t++) begin
      select_data[8*(t-1) +: 8] = select_next[t];
    end
    for (int t = 0; t < 6; t++) begin
      select_data[40 + 9*t +: 9] = difference_next[t];
    end
    select_data[95:94] = {window_slot.first, window_slot.last};
  end

  // select copies
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : select_copy
    logic       gated_clk;
    logic [7:0] stored;

    clock_gate u_select_gate (
      .clk         (clk),
      .enable      (select_take),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= select_data[8*c +: 8];
      end
    end

    assign select_stage[8*c +: 8] = stored;
  end

  always_comb begin
    for (int t = 1; t <= 5; t++) begin
      select_pixel[t] = select_stage[8*(t-1) +: 8];
    end
    for (int t = 0; t < 6; t++) begin
      difference[t] = select_stage[40 + 9*t +: 9];
    end
    {select_first, select_last} = select_stage[95:94];
  end

  // ACTIVE TABLE
  // The select stage keeps a copy of its line's table, so that the descriptor select and its fanout stay out
  // of the sum. A table written after its line's first beat reached this stage is copied one cycle later,
  // and active_ready follows the copy.
  assign select_line_next = select_take ? window_slot.line : select_line;
  assign active_ready_next = table_ready[select_line_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_ready <= 1'b0;
      active_upper_base <= 1'b0;
      for (int a = 0; a < 8; a++) begin
        active_table[a] <= '0;
      end
    end else begin
      active_ready <= active_ready_next;
      active_upper_base <= table_upper_base[select_line_next];
      for (int a = 0; a < 8; a++) begin
        active_table[a] <= table_entry[select_line_next][a];
      end
    end
  end

  // ROW SUMS

  // Distributed arithmetic: bit b of the three differences picks one table entry,
  // added at weight 2^b (the sign bit at -2^8). Inverting each entry's top bit
  // keeps the rows unsigned, and SUM_OFFSET takes back those offsets together with
  // the rounding constant 512. All sums are modulo 2^20.
  localparam logic [19:0] SUM_OFFSET = 20'(512 + 256 - 1024 * 511);

  function automatic logic [39:0] carry_save(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  localparam int WORD_LOW [4] = '{0, 3, 5, 7};
  localparam int WORD_BITS [4] = '{16, 11, 14, 13};
  localparam int WORD_OFFSET [4] = '{0, 16, 27, 41};
  localparam int ROW_BITS = WORD_OFFSET[3] + WORD_BITS[3];
  localparam int SUM_BITS = 4 * ROW_BITS + 4 * 8 + 3;
  localparam int SUM_COPIES = (SUM_BITS + 7) / 8;

  logic [10:0] row [4][9];
  logic [19:0] row_term [4][19];
  logic [19:0] row_word [4][4];
  logic [7:0]  row_base [4];
  logic [SUM_BITS-1:0] sum_data;
  logic [SUM_BITS-1:0] sum_stage;
  logic        sum_valid;
  logic        sum_valid_next;
  logic        sum_line;
  logic        sum_first;
  logic        sum_last;
  logic        sum_take;
  logic        multiply_take;

  // Each step takes the three oldest terms and appends their sum and carry words.
  // Two adder levels leave four words, and the next stage finishes the sum.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        row[k][b] = active_table[{difference[k+2][b], difference[k+1][b], difference[k][b]}] ^ 11'h400;
      end
      row[k][8] = active_table[{difference[k+2][8], difference[k+1][8], difference[k][8]}] ^ 11'h3ff;

      for (int b = 0; b < 9; b++) begin
        row_term[k][b] = 20'(row[k][b]) << b;
      end
      for (int i = 0; i < 5; i++) begin
        {row_term[k][10+2*i], row_term[k][9+2*i]} = carry_save(row_term[k][3*i], row_term[k][3*i+1], row_term[k][3*i+2]);
      end
    end
  end

  assign sum_valid_next = flush ? 1'b0 : advance ? select_valid && active_ready : sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_valid_next;
    end
  end

  // The terms of row word w can set only its WORD_BITS[w] bits from bit WORD_LOW[w],
  // and only those bits are stored.
  for (genvar k = 0; k < 4; k++) begin : row_store
    for (genvar w = 0; w < 4; w++) begin : word
      assign sum_data[ROW_BITS*k + WORD_OFFSET[w] +: WORD_BITS[w]] = row_term[k][15+w][WORD_LOW[w] +: WORD_BITS[w]];
      assign row_word[k][w] = 20'(sum_stage[ROW_BITS*k + WORD_OFFSET[w] +: WORD_BITS[w]]) << WORD_LOW[w];
    end

    assign sum_data[ROW_BITS*4 + 8*k +: 8] = active_upper_base ? select_pixel[k+2] : select_pixel[k+1];
    assign row_base[k] = sum_stage[ROW_BITS*4 + 8*k +: 8];
  end

  assign sum_data[SUM_BITS-1 -: 3] = {select_line, select_first, select_last};
  assign {sum_line, sum_first, sum_last} = sum_stage[SUM_BITS-1 -: 3];

  // sum copies
  for (genvar c = 0; c < SUM_COPIES; c++) begin : sum_copy
    localparam int LOW = 8 * c;
    localparam int WIDTH = SUM_BITS - LOW < 8 ? SUM_BITS - LOW : 8;

    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_take),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= sum_data[LOW +: WIDTH];
      end
    end

    assign sum_stage[LOW +: WIDTH] = stored;
  end

  // FINAL SUM

  // The four words, the base pixel and SUM_OFFSET are reduced to a sum and a carry
  // word. Only bits 19:10 are kept, so the low ten bits are added here for their
  // carry, and the output stage adds the upper bits.
  logic [19:0] final_term [4][14];
  logic [10:0] low_sum [4];
  logic [9:0]  result_sum [4];
  logic [9:0]  result_carry [4];
  logic        result_low_carry [4];
  logic signed [9:0]  multiply_result [4];
  logic        multiply_valid;
  logic        multiply_line;
  logic        multiply_first;
  logic        multiply_last;

  localparam int MULTIPLY_BITS = 4 * 10 + 4 * 10 + 4 + 3;
  localparam int MULTIPLY_COPIES = (MULTIPLY_BITS + 7) / 8;

  logic [MULTIPLY_BITS-1:0] multiply_data;
  logic [MULTIPLY_BITS-1:0] multiply_stage;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 4; w++) begin
        final_term[k][w] = row_word[k][w];
      end
      final_term[k][4] = {2'b00, row_base[k], 10'd0};
      final_term[k][5] = SUM_OFFSET;
      for (int i = 0; i < 4; i++) begin
        {final_term[k][7+2*i], final_term[k][6+2*i]} = carry_save(final_term[k][3*i], final_term[k][3*i+1], final_term[k][3*i+2]);
      end
      low_sum[k] = 11'(final_term[k][12][9:0]) + 11'(final_term[k][13][9:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else if (flush) begin
      multiply_valid <= 1'b0;
    end else if (advance) begin
      multiply_valid <= sum_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      multiply_data[10*k +: 10] = final_term[k][12][19:10];
      multiply_data[40 + 10*k +: 10] = final_term[k][13][19:10];
      multiply_data[80 + k] = low_sum[k][10];
    end
    multiply_data[86:84] = {sum_line, sum_first, sum_last};
  end

  // multiply copies
  for (genvar c = 0; c < MULTIPLY_COPIES; c++) begin : multiply_copy
    localparam int LOW = 8 * c;
    localparam int WIDTH = MULTIPLY_BITS - LOW < 8 ? MULTIPLY_BITS - LOW : 8;

    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_multiply_gate (
      .clk         (clk),
      .enable      (multiply_take),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= multiply_data[LOW +: WIDTH];
      end
    end

    assign multiply_stage[LOW +: WIDTH] = stored;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      result_sum[k] = multiply_stage[10*k +: 10];
      result_carry[k] = multiply_stage[40 + 10*k +: 10];
      result_low_carry[k] = multiply_stage[80 + k];
    end
    {multiply_line, multiply_first, multiply_last} = multiply_stage[86:84];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      multiply_result[k] = result_sum[k] + result_carry[k] + 10'(result_low_carry[k]);
    end
  end

  // OUTPUT REGISTER

  // A beat that meets a stalled output waits in the skid register, so the pipeline
  // behind it advances on a registered ready and m_cor_tready only steers the output
  // register. The frame marks are taken as a beat enters the output register, as
  // without the skid register.
  logic        output_load;
  logic        output_enable;
  logic        output_clk;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        advance_next;
  logic        window_advance_next;
  logic [31:0] skid_data;
  logic        skid_line;
  logic        skid_first;
  logic        skid_last;
  logic [31:0] clamped;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_line;
  logic        next_first;
  logic        next_last;
  logic        end_of_frame;
  logic        output_start;
  logic        output_end;

  // The shift is read from the line's descriptor, which stays unchanged until the
  // line's last beat has been taken.
  assign m_cor_tuser = {output_end, output_start, 16'(signed'(line_shift[output_line]))};

  assign output_load = !m_cor_tvalid || m_cor_tready;
  // The stages move on enables made from registered bits only, which keeps the ready
  // logic short ahead of several hundred enables. A full skid register holds every
  // stage, and a beat waiting for its table in the select stage also holds the window
  // and select stages. Bubbles are not filled during a stall.
  assign advance = !skid_valid;
  assign window_advance = advance && (!select_valid || active_ready);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (multiply_result[k] < 0) begin
        clamped[8*k +: 8] = 8'd0;
      end else if (multiply_result[k] > 10'sd255) begin
        clamped[8*k +: 8] = 8'd255;
      end else begin
        clamped[8*k +: 8] = multiply_result[k][7:0];
      end
    end
  end

  assign skid_valid_next = !flush && !output_load && (skid_valid || multiply_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // The skid register stays on the free clock, because its hold select is the
  // next_data select that the output register needs anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_line <= 1'b0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
    end else if (!skid_valid) begin
      skid_data <= clamped;
      skid_line <= multiply_line;
      skid_first <= multiply_first;
      skid_last <= multiply_last;
    end
  end

  assign next_valid = skid_valid || multiply_valid;
  assign next_data = skid_valid ? skid_data : clamped;
  assign next_line = skid_valid ? skid_line : multiply_line;
  assign next_first = skid_valid ? skid_first : multiply_first;
  assign next_last = skid_valid ? skid_last : multiply_last;

  // A hold raised in the cycle the last beat loads still marks it.
  assign end_of_frame = line_last[next_line]
                     || line_hold_end[next_line]
                     || (hold && next_line == read_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cor_tvalid <= 1'b0;
    end else if (flush) begin
      m_cor_tvalid <= 1'b0;
    end else if (output_load) begin
      m_cor_tvalid <= next_valid;
    end
  end

  assign output_enable = output_load && next_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cor_tdata <= '0;
      m_cor_tlast <= 1'b0;
      output_start <= 1'b0;
      output_end <= 1'b0;
      output_line <= 1'b0;
    end else begin
      m_cor_tdata <= next_data;
      m_cor_tlast <= next_last;
      output_start <= next_first && line_first[next_line];
      output_end <= next_last && end_of_frame;
      output_line <= next_line;
    end
  end

  // STAGE ENABLES

  // The enables of the window, select, sum and multiply stages are registered from
  // the next state, so that each of their gate copies takes its enable from a flop.
  assign advance_next = !skid_valid_next;
  assign window_advance_next = advance_next && (!select_valid_next || active_ready_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_pop <= 1'b0;
      select_take <= 1'b0;
      sum_take <= 1'b0;
      multiply_take <= 1'b0;
    end else begin
      buffer_pop <= buffer_count_next != 3'd0 && window_advance_next;
      select_take <= window_advance_next && window_valid_next;
      sum_take <= window_advance_next && select_valid_next;
      multiply_take <= advance_next && sum_valid_next;
    end
  end

endmodule
