// Ring of line banks: bank rotation, bank ports and the read network for correlator and resampler.
module line_ring
  import lugworm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_enable,

  input  logic        line_start,
  output logic        bank_available,
  output logic [3:0]  bank_next,

  input  logic        beat_valid,
  input  logic [8:0]  beat_index,
  input  logic [31:0] beat_data,
  input  logic [2:0]  beat_pair_valid,
  input  logic        beat_reference_bank,
  input  line_tag_t   beat_tag,

  input  logic        reference_write_valid,
  input  logic        reference_write_bank,
  input  logic [8:0]  reference_write_address,

  output logic        correlator_valid,
  output logic [8:0]  correlator_index,
  output logic [31:0] correlator_pixel,
  output logic [31:0] correlator_reference,
  output logic [31:0] correlator_previous,
  output logic [31:0] correlator_before,
  output logic [2:0]  correlator_pair_valid,
  output line_tag_t   correlator_tag,

  input  logic        read_request,
  input  logic [3:0]  read_bank,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        release_valid,
  input  logic [3:0]  release_bank,

  input  logic        pixel_idle,
  input  logic        resampler_idle,
  output logic        datapath_idle,

  output logic [RING_BANKS-1:0]    ring_request,
  output logic [RING_BANKS-1:0]    ring_write,
  output logic [RING_BANKS*9-1:0]  ring_address,
  output logic [31:0]              ring_write_data,
  input  logic [RING_BANKS*32-1:0] ring_read_data,

  output logic [1:0]  reference_request,
  output logic [1:0]  reference_write,
  output logic [17:0] reference_address,
  output logic [1:0]  reference_read_active,
  input  logic [63:0] reference_read_data
);

  // BANK ROTATION

  logic [RING_BANKS-1:0] busy;
  logic [RING_BANKS-1:0] next_select;
  logic [RING_BANKS-1:0] current_select;
  logic [RING_BANKS-1:0] previous_select;
  logic [RING_BANKS-1:0] before_select;
  logic                  rotation_enable;
  logic                  rotation_clk;

  always_comb begin
    next_select = '0;
    next_select[bank_next] = 1'b1;
  end

  assign bank_available = (next_select & ~busy) != '0;

  assign rotation_enable = flush || line_start;

  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (rotation_enable),
    .test_enable (test_enable),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_next <= '0;
      current_select <= '0;
      previous_select <= '0;
      before_select <= '0;
    end else if (flush) begin
      bank_next <= '0;
      current_select <= '0;
      previous_select <= '0;
      before_select <= '0;
    end else begin
      bank_next <= (bank_next == 4'(RING_BANKS - 1)) ? 4'd0 : bank_next + 4'd1;
      current_select <= next_select;
      previous_select <= current_select;
      before_select <= previous_select;
    end
  end

  // A bank is busy from its line's first beat until the resampler releases it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (flush) begin
      busy <= '0;
    end else begin
      for (int b = 0; b < RING_BANKS; b++) begin
        if (line_start && next_select[b]) begin
          busy[b] <= 1'b1;
        end else if (release_valid && release_bank == 4'(b)) begin
          busy[b] <= 1'b0;
        end
      end
    end
  end

  // RING BANK PORTS

  logic [RING_BANKS-1:0] write_hit;
  logic [RING_BANKS-1:0] previous_hit;
  logic [RING_BANKS-1:0] before_hit;
  logic [RING_BANKS-1:0] resample_hit;

  always_comb begin
    for (int b = 0; b < RING_BANKS; b++) begin
      write_hit[b] = beat_valid && current_select[b];
      previous_hit[b] = beat_valid && beat_pair_valid[1] && previous_select[b];
      before_hit[b] = beat_valid && beat_pair_valid[2] && before_select[b];
      resample_hit[b] = read_request && read_bank == 4'(b);
      ring_request[b] = write_hit[b] || previous_hit[b] || before_hit[b] || resample_hit[b];
      ring_write[b] = write_hit[b];
      ring_address[b*9 +: 9] = resample_hit[b] ? read_address : beat_index;
    end
  end

  assign ring_write_data = beat_data;

  // REFERENCE BANK PORTS

  logic [1:0] reference_read_hit;
  logic [1:0] reference_write_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reference_read_hit[b] = beat_valid && beat_pair_valid[0] && beat_reference_bank == 1'(b);
      reference_write_hit[b] = reference_write_valid && reference_write_bank == 1'(b);
      reference_request[b] = reference_read_hit[b] || reference_write_hit[b];
      reference_write[b] = reference_write_hit[b];
      reference_address[b*9 +: 9] = reference_write_hit[b] ? reference_write_address : beat_index;
    end
  end

  assign reference_read_active = reference_read_hit;

  // CORRELATOR READ PIPELINE

  // The correlator's words are registered once more after the bank select, so the pixel
  // word is delayed one cycle longer than the bank read.
  localparam int CORRELATOR_DELAY = BANK_LATENCY + 1;

  logic [CORRELATOR_DELAY-1:0] pipeline_valid;
  logic [8:0]  pipeline_index [CORRELATOR_DELAY];
  logic [31:0] pipeline_pixel [CORRELATOR_DELAY];
  logic [2:0]  pipeline_pair_valid [CORRELATOR_DELAY];
  line_tag_t   pipeline_tag [CORRELATOR_DELAY];
  logic [RING_BANKS-1:0] previous_stage [BANK_LATENCY];
  logic [RING_BANKS-1:0] before_stage [BANK_LATENCY];
  logic [RING_BANKS-1:0] resample_stage [BANK_LATENCY];
  logic [1:0]  reference_stage [BANK_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_valid <= '0;
      for (int s = 0; s < CORRELATOR_DELAY; s++) begin
        pipeline_index[s] <= '0;
        pipeline_pixel[s] <= '0;
        pipeline_pair_valid[s] <= '0;
        pipeline_tag[s] <= '0;
      end
    end else begin
      pipeline_valid <= {pipeline_valid[CORRELATOR_DELAY-2:0], beat_valid && !flush};
      pipeline_index[0] <= beat_index;
      pipeline_pixel[0] <= beat_data;
      pipeline_pair_valid[0] <= beat_pair_valid;
      pipeline_tag[0] <= beat_tag;
      for (int s = 1; s < CORRELATOR_DELAY; s++) begin
        pipeline_index[s] <= pipeline_index[s-1];
        pipeline_pixel[s] <= pipeline_pixel[s-1];
        pipeline_pair_valid[s] <= pipeline_pair_valid[s-1];
        pipeline_tag[s] <= pipeline_tag[s-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < BANK_LATENCY; s++) begin
        previous_stage[s] <= '0;
        before_stage[s] <= '0;
        resample_stage[s] <= '0;
        reference_stage[s] <= '0;
      end
    end else begin
      previous_stage[0] <= previous_hit;
      before_stage[0] <= before_hit;
      resample_stage[0] <= resample_hit;
      reference_stage[0] <= reference_read_hit;
      for (int s = 1; s < BANK_LATENCY; s++) begin
        previous_stage[s] <= previous_stage[s-1];
        before_stage[s] <= before_stage[s-1];
        resample_stage[s] <= resample_stage[s-1];
        reference_stage[s] <= reference_stage[s-1];
      end
    end
  end

  // READ NETWORK

  localparam int SELECT = BANK_LATENCY - 1;

  logic [31:0] previous_select_data;
  logic [31:0] before_select_data;
  logic [31:0] reference_select_data;

  always_comb begin
    previous_select_data = '0;
    before_select_data = '0;
    read_data = '0;
    for (int b = 0; b < RING_BANKS; b++) begin
      previous_select_data = previous_select_data | ({32{previous_stage[SELECT][b]}} & ring_read_data[b*32 +: 32]);
      before_select_data = before_select_data | ({32{before_stage[SELECT][b]}} & ring_read_data[b*32 +: 32]);
      read_data = read_data | ({32{resample_stage[SELECT][b]}} & ring_read_data[b*32 +: 32]);
    end
    reference_select_data = ({32{reference_stage[SELECT][0]}} & reference_read_data[31:0])
                            | ({32{reference_stage[SELECT][1]}} & reference_read_data[63:32]);
  end

  // The resampler captures read_data in its own buffer register at the end of the
  // cycle in which it arrives, which takes the place of a network register here and
  // keeps its three-cycle read latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlator_previous <= '0;
      correlator_before <= '0;
      correlator_reference <= '0;
    end else begin
      correlator_previous <= previous_select_data;
      correlator_before <= before_select_data;
      correlator_reference <= reference_select_data;
    end
  end

  assign correlator_valid = pipeline_valid[CORRELATOR_DELAY-1];
  assign correlator_index = pipeline_index[CORRELATOR_DELAY-1];
  assign correlator_pixel = pipeline_pixel[CORRELATOR_DELAY-1];
  assign correlator_pair_valid = pipeline_pair_valid[CORRELATOR_DELAY-1];
  assign correlator_tag = pipeline_tag[CORRELATOR_DELAY-1];

  assign datapath_idle = pixel_idle && resampler_idle && pipeline_valid == '0;

  // ACCESS CHECK

  logic [RING_BANKS-1:0] ring_conflict;
  logic [1:0]            reference_conflict;

  always_comb begin
    for (int b = 0; b < RING_BANKS; b++) begin
      ring_conflict[b] = (3'(write_hit[b]) + 3'(previous_hit[b]) + 3'(before_hit[b]) + 3'(resample_hit[b])) > 3'd1;
    end
    for (int b = 0; b < 2; b++) begin
      reference_conflict[b] = reference_read_hit[b] && reference_write_hit[b];
    end
  end

  single_bank_access : assert property (@(posedge clk) disable iff (!rst_n)
    ring_conflict == '0 && reference_conflict == '0);

endmodule
