// Reference stream slave that fills the two reference banks alternately through a short FIFO.
module reference_input
  import lugworm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_clear,
  input  logic        ports_closed,
  input  logic        flush,
  input  logic        hold,
  input  logic        test_enable,

  input  logic [31:0] s_ref_tdata,
  input  logic        s_ref_tvalid,
  output logic        s_ref_tready,
  input  logic        s_ref_tlast,
  input  logic [FRAME_NUMBER_BITS:0] s_ref_tuser,

  input  logic        take,
  input  logic        drop,
  output logic        line_ready,
  output logic        line_marked,
  output logic [FRAME_NUMBER_BITS-1:0] line_frame,
  output logic        line_bank,
  output logic        head_known,
  output logic        head_marked,
  output logic [FRAME_NUMBER_BITS-1:0] head_frame,

  input  logic        next_known,
  input  logic [FRAME_NUMBER_BITS-1:0] next_frame,

  input  logic [1:0]  read_active,
  input  logic [8:0]  read_address,

  output logic        write_valid,
  output logic        write_bank,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,

  output logic        event_reference_length
);

  localparam int FIFO_DEPTH = 4;

  logic       running;
  logic [8:0] beat_count;
  logic       in_step;
  logic       aligned;
  logic       incoming_known;
  logic       incoming_mark;
  logic [FRAME_NUMBER_BITS-1:0] incoming_frame;
  logic       fill_bank;
  logic [1:0] stored_count;
  logic       oldest_bank;
  logic [1:0] marked;
  logic [FRAME_NUMBER_BITS-1:0] frame_number [2];
  logic [1:0] busy;
  logic [1:0] filled;

  // Each entry is written behind its own clock gate, so Verilator must see the entries as separate variables.
  logic [31:0] fifo_data [FIFO_DEPTH] /* verilator split_var */;
  logic [8:0]  fifo_address [FIFO_DEPTH] /* verilator split_var */;
  logic [FIFO_DEPTH-1:0] fifo_bank /* verilator split_var */;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;

  // INPUT HANDSHAKE

  // The decisions on a beat are prepared from flops, so that s_ref_tvalid and
  // s_ref_tuser[0] only pick between ready values late in the cycle.
  logic       handshake;
  logic       paced;
  logic [FRAME_NUMBER_BITS-1:0] lead;
  logic       realign;
  logic       restart;
  logic       resync;
  logic [FRAME_NUMBER_BITS-1:0] line_distance;
  logic       keep_line;
  logic       store_aligned;
  logic       store_marked;
  logic [8:0] beat_position;
  logic [8:0] beat_following;
  logic       count_at_start;
  logic       count_at_end;
  logic       first_beat;
  logic       last_beat;
  logic       store_beat;
  logic       line_complete;
  logic       beat_clk;

  // The reference source may not run more than two frames ahead of the next pixel frame, so
  // that BIST runs and core resets cannot carry it beyond what the 4-bit frame numbers tell
  // apart. Until the pixel side knows its next frame, after a core reset, nothing is taken.
  assign lead = incoming_frame - next_frame;
  assign paced = !next_known
                 || (incoming_known && !lead[FRAME_NUMBER_BITS-1] && lead >= FRAME_NUMBER_BITS'(3));

  // After a core reset the count is out of step, and a marked beat is beat 0 of a line wherever
  // the count stands, because the reset may have cut the source's line. The beat after a last
  // beat also puts the count in step. Through a BIST run the input takes nothing, so the count
  // stays in step. Until aligned again, the input discards unmarked lines of frames before the
  // next pixel frame, which are the rest of a frame that the reset or the run ended.
  assign s_ref_tready = !ports_closed && running && !hold && !paced && fifo_count != 3'(FIFO_DEPTH);
  assign handshake = s_ref_tvalid && s_ref_tready;
  assign realign = !aligned && !in_step && s_ref_tuser[0];
  assign restart = !aligned && in_step && count_at_start;
  assign resync = !in_step && s_ref_tlast;
  assign line_distance = s_ref_tuser[FRAME_NUMBER_BITS:1] - next_frame;
  assign keep_line = s_ref_tuser[0] || !line_distance[FRAME_NUMBER_BITS-1];
  assign store_aligned = s_ref_tready && !flush && aligned;
  assign store_marked = s_ref_tready && !flush && !aligned;
  assign count_at_start = beat_count == 9'd0;
  assign count_at_end = beat_count == 9'd511;
  assign beat_following = beat_count + 9'd1;
  assign beat_position = realign ? 9'd0 : beat_count;
  assign first_beat = realign || count_at_start;
  assign last_beat = !realign && count_at_end;
  assign store_beat = s_ref_tvalid && (store_aligned || ((realign || restart) && keep_line && store_marked));
  assign line_complete = s_ref_tvalid && store_aligned && count_at_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  clock_gate u_beat_count_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= realign ? 9'd1 : resync ? 9'd0 : beat_following;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
    end else if (handshake && (realign || resync)) begin
      in_step <= 1'b1;
    end
  end

  // A core reset or a flush clears the mark of the line in progress, because its marked beat
  // is lost with the FIFO and the rest of that line arrives unmarked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      incoming_mark <= 1'b0;
    end else if (flush) begin
      aligned <= 1'b0;
      incoming_mark <= 1'b0;
    end else if (store_beat && first_beat) begin
      aligned <= 1'b1;
      incoming_mark <= s_ref_tuser[0];
    end
  end

  // The frame number of the line begun last has no core reset, so that after a core reset the
  // pace still holds the source and a frame whose marked line the reset lost still starts. It
  // clears only under the power-up reset, with the TAP reset asserted too.
  always_ff @(posedge clk) begin
    if (record_clear) begin
      incoming_known <= 1'b0;
      incoming_frame <= '0;
    end else if (store_beat && first_beat) begin
      incoming_known <= 1'b1;
      incoming_frame <= s_ref_tuser[FRAME_NUMBER_BITS:1];
    end
  end

  // WRITE SCHEDULE

  // A word waits in the FIFO while its bank is read by the correlator, and the first word
  // of a line also waits until the bank's previous line has been released.
  logic pop;
  logic head_valid;
  logic head_bank;
  logic [8:0] head_address;
  logic [31:0] head_data;
  logic [41:0] entry_word [FIFO_DEPTH];

  assign head_valid = fifo_count != 3'd0;
  assign {head_bank, head_address, head_data} = entry_word[fifo_head];
  assign pop = head_valid && !flush
               && (head_address != 9'd0 || !busy[head_bank])
               && !read_active[head_bank];

  assign write_valid = pop;
  assign write_bank = head_bank;
  assign write_address = head_address;
  assign write_data = head_data;

  // FIFO

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else if (flush) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (store_beat) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      if (store_beat && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !store_beat) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // The free entry at the tail takes the input every cycle, and a stored beat keeps it
  // by moving the tail. The entry gates then take their enables from flops and do not
  // wait for s_ref_tvalid.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = fifo_count != 3'(FIFO_DEPTH) && fifo_tail == 2'(i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_data[i] <= '0;
        fifo_address[i] <= '0;
        fifo_bank[i] <= 1'b0;
      end else begin
        fifo_data[i] <= s_ref_tdata;
        fifo_address[i] <= beat_position;
        fifo_bank[i] <= fill_bank;
      end
    end

    assign entry_word[i] = {fifo_bank[i], fifo_address[i], fifo_data[i]};
  end

  // BANK STATE

  // A bank is busy from its line's first write until the correlator's last read or a drop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      filled <= '0;
    end else if (flush) begin
      busy <= '0;
      filled <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pop && head_bank == 1'(b) && head_address == 9'd0) begin
          busy[b] <= 1'b1;
          filled[b] <= 1'b0;
        end else begin
          if (read_active[b] && read_address == 9'd511) begin
            busy[b] <= 1'b0;
          end
          if (drop && oldest_bank == 1'(b)) begin
            busy[b] <= 1'b0;
          end
          if (pop && head_bank == 1'(b) && head_address == 9'd511) begin
            filled[b] <= 1'b1;
          end
        end
      end
    end
  end

  // STORED LINES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      oldest_bank <= 1'b0;
      stored_count <= '0;
      marked <= '0;
    end else if (flush) begin
      fill_bank <= 1'b0;
      oldest_bank <= 1'b0;
      stored_count <= '0;
      marked <= '0;
    end else begin
      if (line_complete) begin
        fill_bank <= !fill_bank;
        marked[fill_bank] <= incoming_mark;
      end
      if (take || drop) begin
        oldest_bank <= !oldest_bank;
      end
      if (line_complete && !(take || drop)) begin
        stored_count <= stored_count + 2'd1;
      end else if ((take || drop) && !line_complete) begin
        stored_count <= stored_count - 2'd1;
      end
    end
  end

  // A stored frame number is read only while its line is stored, so a flush leaves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number[0] <= '0;
      frame_number[1] <= '0;
    end else if (line_complete) begin
      frame_number[fill_bank] <= incoming_frame;
    end
  end

  // A line is offered once its last beat has been taken and at most its last word still
  // waits in the FIFO. That word is written in the accepting cycle, one cycle before the
  // correlator's first read of the bank.
  assign line_ready = stored_count != 2'd0 && !flush
                      && (filled[oldest_bank]
                          || (head_valid && head_bank == oldest_bank && head_address == 9'd511));
  assign line_marked = marked[oldest_bank];
  assign line_frame = frame_number[oldest_bank];
  assign line_bank = oldest_bank;

  // The oldest line stored or, with none stored, the line in progress or last begun.
  assign head_known = stored_count != 2'd0 || incoming_known;
  assign head_marked = stored_count != 2'd0 ? marked[oldest_bank] : incoming_mark;
  assign head_frame = stored_count != 2'd0 ? frame_number[oldest_bank] : incoming_frame;

  // EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_reference_length <= 1'b0;
    end else begin
      event_reference_length <= handshake && (s_ref_tlast != last_beat);
    end
  end

endmodule
