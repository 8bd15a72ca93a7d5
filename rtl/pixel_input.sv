// Pixel stream slave that frames lines, pairs them with reference lines and tags them.
module pixel_input
  import lugworm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ports_closed,
  input  logic        flush,
  input  logic        hold,
  input  logic        test_enable,

  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic [FRAME_NUMBER_BITS+1:0] s_pix_tuser,

  input  logic        config_bypass,
  input  logic [15:0] config_lambda,
  input  logic [3:0]  config_weight_shift,

  input  logic        reference_ready,
  input  logic        reference_marked,
  input  logic [FRAME_NUMBER_BITS-1:0] reference_frame,
  input  logic        reference_bank,
  output logic        reference_take,
  output logic        reference_drop,
  input  logic        head_known,
  input  logic        head_marked,
  input  logic [FRAME_NUMBER_BITS-1:0] head_frame,
  output logic        next_known,
  output logic [FRAME_NUMBER_BITS-1:0] next_frame,

  input  logic        bank_available,
  input  logic [3:0]  bank_next,
  output logic        line_start,

  output logic        beat_valid,
  output logic [8:0]  beat_index,
  output logic [31:0] beat_data,
  output logic [2:0]  beat_pair_valid,
  output logic        beat_reference_bank,
  output line_tag_t   beat_tag,

  output logic        idle,
  output logic        event_frame_start,
  output logic        event_sof_in_frame,
  output logic        event_pixel_length,
  output logic        event_reference_align
);

  logic       running;
  logic       line_active;
  logic       line_kept;
  logic [8:0] beat_count;
  logic       frame_open;
  logic [1:0] frame_lines;
  logic       frame_bypass;
  logic [15:0] frame_lambda;
  logic [3:0] frame_weight_shift;
  logic       frame_referenced;
  logic [FRAME_NUMBER_BITS-1:0] frame_number;
  logic       frame_started;
  logic       reference_stale;
  logic       unpaired_start;
  logic       behind_drop;

  // LINE START DECISION

  // s_pix_tready depends on s_pix_tuser[0] of a waiting first beat, because a start of
  // frame may need a reference line dropped before it, and a registered ready would cost
  // a cycle at every line turn. Both outcomes are prepared from internal state, so the
  // input ports only select between them. A decision that needs the frame number of a
  // waiting start of frame is registered and taken in the next cycle.
  logic start_allowed;
  logic ready_frame;
  logic ready_line;
  logic start_frame;
  logic start_line;
  logic drop_allowed;
  logic handshake;
  logic first_beat;
  logic last_beat;
  logic start_of_frame;
  logic keep_line;
  logic stale_line;
  logic paired;

  assign start_allowed = running && !hold && !flush;
  assign start_frame = !line_active && start_allowed && bank_available && !stale_line
                       && ((reference_ready && reference_marked) || unpaired_start);
  assign start_line = !line_active && start_allowed && frame_open && bank_available
                      && (reference_ready || !frame_referenced);
  assign ready_frame = line_active || start_frame;
  assign ready_line = line_active || start_line || (start_allowed && !frame_open);
  assign drop_allowed = !line_active && start_allowed && reference_ready && !reference_marked && behind_drop;

  assign s_pix_tready = !ports_closed && (s_pix_tuser[0] ? ready_frame : ready_line);

  assign handshake = s_pix_tvalid && s_pix_tready;
  assign first_beat = !line_active;
  assign last_beat = beat_count == 9'd511;
  assign start_of_frame = s_pix_tuser[0];
  assign keep_line = start_of_frame || frame_open;

  assign line_start = s_pix_tvalid && (s_pix_tuser[0] ? start_frame : start_line);
  assign reference_take = line_start && (start_of_frame ? paired : frame_referenced);
  assign reference_drop = (s_pix_tvalid && s_pix_tuser[0] && drop_allowed) || stale_line;

  // FRAME NUMBERS

  // A frame pairs only with a complete marked line of its own number. The oldest line stored,
  // or the line in progress, decides otherwise: a line of the frame without its mark, or a
  // later frame's line, means that the frame's marked line was lost, and the frame starts
  // without reference lines. An unmarked line of an earlier frame is dropped first.
  logic [FRAME_NUMBER_BITS-1:0] distance;
  logic [FRAME_NUMBER_BITS-1:0] head_distance;
  logic [FRAME_NUMBER_BITS-1:0] stale_distance;
  logic presented;
  logic head_own;
  logic head_behind;
  logic mark_lost;
  logic later;
  logic presented_known;
  logic [FRAME_NUMBER_BITS-1:0] presented_frame;

  assign distance = reference_frame - s_pix_tuser[FRAME_NUMBER_BITS+1:2];
  assign paired = reference_ready && reference_marked && distance == '0;
  assign head_distance = head_frame - s_pix_tuser[FRAME_NUMBER_BITS+1:2];
  assign head_own = head_distance == '0;
  assign head_behind = head_distance[FRAME_NUMBER_BITS-1];
  assign mark_lost = !head_behind && (!head_own || !head_marked);
  assign presented = s_pix_tvalid && s_pix_tuser[0] && first_beat && !handshake && !flush
                     && !reference_take && !reference_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpaired_start <= 1'b0;
      behind_drop <= 1'b0;
      presented_known <= 1'b0;
      presented_frame <= '0;
    end else begin
      unpaired_start <= presented && head_known && mark_lost;
      behind_drop <= presented && reference_ready && !reference_marked && head_behind;
      presented_known <= s_pix_tvalid && s_pix_tuser[0] && first_beat && !handshake;
      presented_frame <= s_pix_tuser[FRAME_NUMBER_BITS+1:2];
    end
  end

  // The reference input paces itself on the next frame: the one waiting on the port, or the
  // one after the last frame started.
  assign next_known = presented_known || frame_started;
  assign next_frame = presented_known ? presented_frame : frame_number + 1'b1;

  // After a frame without its own reference lines, stored lines are dropped up to and
  // including that frame's own, until a line of a later frame is oldest.
  assign stale_distance = reference_frame - frame_number;
  assign later = stale_distance != '0 && !stale_distance[FRAME_NUMBER_BITS-1];
  assign stale_line = reference_stale && reference_ready && !later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_referenced <= 1'b0;
      frame_number <= '0;
      frame_started <= 1'b0;
      reference_stale <= 1'b0;
    end else if (flush) begin
      reference_stale <= 1'b0;
    end else if (line_start && start_of_frame) begin
      frame_referenced <= paired;
      frame_number <= s_pix_tuser[FRAME_NUMBER_BITS+1:2];
      frame_started <= 1'b1;
      reference_stale <= !paired && (head_own || head_behind);
    end else if (reference_ready && later) begin
      reference_stale <= 1'b0;
    end
  end

  // BEAT COUNT AND FRAMING

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  logic count_enable;
  logic count_clk;

  assign count_enable = flush || handshake;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      line_active <= 1'b0;
    end else begin
      beat_count <= flush ? '0 : beat_count + 9'd1;
      line_active <= !flush && !last_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_kept <= 1'b0;
    end else if (flush) begin
      line_kept <= 1'b0;
    end else if (handshake && first_beat) begin
      line_kept <= keep_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_lines <= '0;
    end else if (flush) begin
      frame_open <= 1'b0;
      frame_lines <= '0;
    end else if (handshake) begin
      if (first_beat && start_of_frame) begin
        frame_open <= 1'b1;
        frame_lines <= '0;
      end else if (first_beat && frame_open && frame_lines != 2'd2) begin
        frame_lines <= frame_lines + 2'd1;
      end
      if (last_beat && line_kept && s_pix_tuser[1]) begin
        frame_open <= 1'b0;
      end
    end
  end

  // FRAME CONFIGURATION

  logic frame_enable;
  logic frame_clk;

  assign frame_enable = line_start && start_of_frame;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bypass <= 1'b0;
      frame_lambda <= 16'(LAMBDA_MIN);
      frame_weight_shift <= '0;
    end else begin
      frame_bypass <= config_bypass;
      frame_lambda <= config_lambda;
      frame_weight_shift <= config_weight_shift;
    end
  end

  // LINE CONTEXT

  // Loaded in every cycle without a line in progress and held from the first beat's
  // handshake, so it changes together with the beat stage. A context loaded for a beat
  // that is not taken is never used, because the beat stage is then not valid.
  logic [2:0] line_pair_valid;
  logic       line_reference_bank;
  line_tag_t  line_tag;
  logic       context_enable;
  logic       context_clk;

  assign context_enable = !line_active;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pair_valid <= '0;
      line_reference_bank <= 1'b0;
      line_tag <= '0;
    end else begin
      line_reference_bank <= reference_bank;
      line_tag.bank <= bank_next;
      line_tag.first <= start_of_frame;
      line_tag.last <= 1'b0;
      if (start_of_frame) begin
        line_pair_valid <= {2'b00, paired};
        line_tag.bypass <= config_bypass;
        line_tag.weight_shift <= config_weight_shift;
        line_tag.lambda <= config_lambda;
      end else begin
        line_pair_valid <= {frame_lines != 2'd0, 1'b1, frame_referenced};
        line_tag.bypass <= frame_bypass;
        line_tag.weight_shift <= frame_weight_shift;
        line_tag.lambda <= frame_lambda;
      end
    end
  end

  // BEAT STAGE

  // The beat registers load in every cycle, because they are used only with beat_valid.
  logic beat_end_of_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
      beat_data <= '0;
      beat_end_of_frame <= 1'b0;
    end else begin
      beat_valid <= handshake && (first_beat ? keep_line : line_kept) && !flush;
      beat_index <= beat_count;
      beat_data <= s_pix_tdata;
      beat_end_of_frame <= last_beat && s_pix_tuser[1];
    end
  end

  always_comb begin
    beat_tag = line_tag;
    beat_tag.last = beat_end_of_frame;
  end

  assign beat_pair_valid = line_pair_valid;
  assign beat_reference_bank = line_reference_bank;
  assign idle = !line_active && !beat_valid;

  // EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_start <= 1'b0;
      event_sof_in_frame <= 1'b0;
      event_pixel_length <= 1'b0;
      event_reference_align <= 1'b0;
    end else begin
      event_frame_start <= line_start && start_of_frame;
      event_sof_in_frame <= line_start && start_of_frame && frame_open;
      event_pixel_length <= handshake && (s_pix_tlast != last_beat);
      event_reference_align <= reference_drop
                               || (line_start && (start_of_frame ? !paired
                                                                 : frame_referenced && reference_marked));
    end
  end

endmodule
