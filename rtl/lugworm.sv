// Lugworm scan-line jitter estimator: ports, unit instances and their wiring.
module lugworm
  import lugworm_pkg::*;
#(
  parameter int WINDOW = 12
) (
  input  logic        core_clk,
  input  logic        bus_clk,
  input  logic        core_rst_n,
  input  logic        bus_rst_n,

  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic [FRAME_NUMBER_BITS+1:0] s_pix_tuser,

  input  logic [31:0] s_ref_tdata,
  input  logic        s_ref_tvalid,
  output logic        s_ref_tready,
  input  logic        s_ref_tlast,
  input  logic [FRAME_NUMBER_BITS:0]   s_ref_tuser,

  output logic [31:0] m_cor_tdata,
  output logic        m_cor_tvalid,
  input  logic        m_cor_tready,
  output logic        m_cor_tlast,
  output logic [17:0] m_cor_tuser,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  input  logic        jtag_trst_n,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement, so scan_in stays unread here.
  assign scan_out = '0;

  // RESETS AND TEST MODE

  logic core_rst_sync_n;
  logic bus_rst_sync_n;
  logic tap_test_mode;
  logic test_mode;
  logic scan_enable;
  logic core_reset_n;
  logic bus_reset_n;
  logic core_ports_closed;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n   (core_rst_n),
    .reset_out_n  (core_rst_sync_n),
    .ports_closed (core_ports_closed)
  );

  reset_sync u_bus_reset (
    .clk         (bus_clk),
    .reset_in_n   (bus_rst_n),
    .reset_out_n  (bus_rst_sync_n),
    .ports_closed ()
  );

  test_control u_test (
    .tap_test_mode   (tap_test_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .bus_rst_n       (bus_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .bus_rst_sync_n  (bus_rst_sync_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .core_reset_n    (core_reset_n),
    .bus_reset_n     (bus_reset_n)
  );

  // CLOCK GATE TEST ENABLES
  // Every clock gate is also open while its domain is in reset. A flop behind a closed gate
  // then still sees clock edges in reset, which a simulation that starts with the reset
  // already low needs to apply it, and each gate's latch leaves an unknown start.
  logic core_gate_test;
  logic bus_gate_test;

  assign core_gate_test = scan_enable || !core_reset_n;
  assign bus_gate_test = scan_enable || !bus_reset_n;

  // TEST ACCESS AND BIST

  logic        bist_start_request;
  logic [31:0] bist_status;
  logic        hold;
  logic        flush;
  logic        datapath_idle;
  logic        bist_mode;
  logic        bist_request;
  logic        bist_write;
  logic        bist_data;
  logic        bist_clear;
  logic [8:0]  bist_address;
  logic [11:0] bank_fail;

  jtag_tap u_tap (
    .tck                (jtag_tck),
    .trst_n             (jtag_trst_n),
    .tms                (jtag_tms),
    .tdi                (jtag_tdi),
    .tdo                (jtag_tdo),
    .tdo_en             (jtag_tdo_en),
    .test_mode          (tap_test_mode),
    .bist_start_request (bist_start_request),
    .bist_status        (bist_status)
  );

  mbist_controller u_bist (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (core_gate_test),
    .bist_start_request (bist_start_request),
    .hold               (hold),
    .datapath_idle      (datapath_idle),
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

  // REGISTERS

  logic        config_bypass;
  logic [15:0] config_lambda;
  logic [3:0]  config_weight_shift;
  logic        line_sent;
  logic [15:0] line_sent_shift;
  logic        event_frame_start;
  logic        event_sof_in_frame;
  logic        event_pixel_length;
  logic        event_reference_length;
  logic        event_reference_align;
  logic        pivot_clamped;

  register_file #(
    .WINDOW (WINDOW)
  ) u_registers (
    .bus_clk             (bus_clk),
    .bus_rst_n           (bus_reset_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .test_enable         (core_gate_test),
    .bus_test_enable     (bus_gate_test),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .config_bypass       (config_bypass),
    .config_lambda       (config_lambda),
    .config_weight_shift (config_weight_shift),
    .event_line_sent     (line_sent),
    .event_line_shift    (line_sent_shift),
    .event_frame_start   (event_frame_start),
    .event_error         ({pivot_clamped, event_reference_align, event_reference_length,
                           event_pixel_length, event_sof_in_frame}),
    .bist_status         (bist_status)
  );

  // STREAM INPUTS

  logic        reference_ready;
  logic        reference_marked;
  logic [FRAME_NUMBER_BITS-1:0] reference_frame;
  logic        reference_bank;
  logic        reference_take;
  logic        reference_drop;
  logic        reference_head_known;
  logic        reference_head_marked;
  logic [FRAME_NUMBER_BITS-1:0] reference_head_frame;
  logic        pixel_next_known;
  logic [FRAME_NUMBER_BITS-1:0] pixel_next_frame;
  logic        reference_write_valid;
  logic        reference_write_bank;
  logic [8:0]  reference_write_address;
  logic [31:0] reference_write_data;
  logic [1:0]  reference_read_active;
  logic        bank_available;
  logic [3:0]  bank_next;
  logic        line_start;
  logic        beat_valid;
  logic [8:0]  beat_index;
  logic [31:0] beat_data;
  logic [2:0]  beat_pair_valid;
  logic        beat_reference_bank;
  line_tag_t   beat_tag;
  logic        pixel_idle;

  pixel_input u_pixel (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .ports_closed          (core_ports_closed),
    .flush                 (flush),
    .hold                  (hold),
    .test_enable           (core_gate_test),
    .s_pix_tdata           (s_pix_tdata),
    .s_pix_tvalid          (s_pix_tvalid),
    .s_pix_tready          (s_pix_tready),
    .s_pix_tlast           (s_pix_tlast),
    .s_pix_tuser           (s_pix_tuser),
    .config_bypass         (config_bypass),
    .config_lambda         (config_lambda),
    .config_weight_shift   (config_weight_shift),
    .reference_ready       (reference_ready),
    .reference_marked      (reference_marked),
    .reference_frame       (reference_frame),
    .reference_bank        (reference_bank),
    .reference_take        (reference_take),
    .reference_drop        (reference_drop),
    .head_known            (reference_head_known),
    .head_marked           (reference_head_marked),
    .head_frame            (reference_head_frame),
    .next_known            (pixel_next_known),
    .next_frame            (pixel_next_frame),
    .bank_available        (bank_available),
    .bank_next             (bank_next),
    .line_start            (line_start),
    .beat_valid            (beat_valid),
    .beat_index            (beat_index),
    .beat_data             (beat_data),
    .beat_pair_valid       (beat_pair_valid),
    .beat_reference_bank   (beat_reference_bank),
    .beat_tag              (beat_tag),
    .idle                  (pixel_idle),
    .event_frame_start     (event_frame_start),
    .event_sof_in_frame    (event_sof_in_frame),
    .event_pixel_length    (event_pixel_length),
    .event_reference_align (event_reference_align)
  );

  // The reference record clears only while all three resets are asserted, which is the power-up
  // reset. Both port resets in mission keep it, so that a frame whose marked reference line they
  // lost still starts without reference lines when the reference source has nothing left to send.
  logic tap_reset_n;
  logic reference_record_clear;

  reset_sync u_tap_reset (
    .clk          (core_clk),
    .reset_in_n   (jtag_trst_n),
    .reset_out_n  (tap_reset_n),
    .ports_closed ()
  );

  assign reference_record_clear = !core_reset_n && !bus_reset_n && !tap_reset_n;

  reference_input u_reference (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .record_clear           (reference_record_clear),
    .ports_closed           (core_ports_closed),
    .flush                  (flush),
    .hold                   (hold),
    .test_enable            (core_gate_test),
    .s_ref_tdata            (s_ref_tdata),
    .s_ref_tvalid           (s_ref_tvalid),
    .s_ref_tready           (s_ref_tready),
    .s_ref_tlast            (s_ref_tlast),
    .s_ref_tuser            (s_ref_tuser),
    .take                   (reference_take),
    .drop                   (reference_drop),
    .line_ready             (reference_ready),
    .line_marked            (reference_marked),
    .line_frame             (reference_frame),
    .line_bank              (reference_bank),
    .head_known             (reference_head_known),
    .head_marked            (reference_head_marked),
    .head_frame             (reference_head_frame),
    .next_known             (pixel_next_known),
    .next_frame             (pixel_next_frame),
    .read_active            (reference_read_active),
    .read_address           (beat_index),
    .write_valid            (reference_write_valid),
    .write_bank             (reference_write_bank),
    .write_address          (reference_write_address),
    .write_data             (reference_write_data),
    .event_reference_length (event_reference_length)
  );

  // LINE RING

  logic        correlator_valid;
  logic [8:0]  correlator_index;
  logic [31:0] correlator_pixel;
  logic [31:0] correlator_reference;
  logic [31:0] correlator_previous;
  logic [31:0] correlator_before;
  logic [2:0]  correlator_pair_valid;
  line_tag_t   correlator_tag;
  logic        read_request;
  logic [3:0]  read_bank;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic        release_valid;
  logic [3:0]  release_bank;
  logic        resampler_idle;

  logic [RING_BANKS-1:0]    ring_request;
  logic [RING_BANKS-1:0]    ring_write;
  logic [RING_BANKS*9-1:0]  ring_address;
  logic [31:0]              ring_write_data;
  logic [RING_BANKS*32-1:0] ring_read_data;
  logic [1:0]               reference_request;
  logic [1:0]               reference_write;
  logic [17:0]              reference_address;
  logic [63:0]              reference_read_data;

  line_ring u_ring (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .flush                   (flush),
    .test_enable             (core_gate_test),
    .line_start              (line_start),
    .bank_available          (bank_available),
    .bank_next               (bank_next),
    .beat_valid              (beat_valid),
    .beat_index              (beat_index),
    .beat_data               (beat_data),
    .beat_pair_valid         (beat_pair_valid),
    .beat_reference_bank     (beat_reference_bank),
    .beat_tag                (beat_tag),
    .reference_write_valid   (reference_write_valid),
    .reference_write_bank    (reference_write_bank),
    .reference_write_address (reference_write_address),
    .correlator_valid        (correlator_valid),
    .correlator_index        (correlator_index),
    .correlator_pixel        (correlator_pixel),
    .correlator_reference    (correlator_reference),
    .correlator_previous     (correlator_previous),
    .correlator_before       (correlator_before),
    .correlator_pair_valid   (correlator_pair_valid),
    .correlator_tag          (correlator_tag),
    .read_request            (read_request),
    .read_bank               (read_bank),
    .read_address            (read_address),
    .read_data               (read_data),
    .release_valid           (release_valid),
    .release_bank            (release_bank),
    .pixel_idle              (pixel_idle),
    .resampler_idle          (resampler_idle),
    .datapath_idle           (datapath_idle),
    .ring_request            (ring_request),
    .ring_write              (ring_write),
    .ring_address            (ring_address),
    .ring_write_data         (ring_write_data),
    .ring_read_data          (ring_read_data),
    .reference_request       (reference_request),
    .reference_write         (reference_write),
    .reference_address       (reference_address),
    .reference_read_active   (reference_read_active),
    .reference_read_data     (reference_read_data)
  );

  // MEMORY BANKS

  memory_bank ring0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[0]),
    .write        (ring_write[0]),
    .address      (ring_address[0 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[0 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[0])
  );

  memory_bank ring1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[1]),
    .write        (ring_write[1]),
    .address      (ring_address[9 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[32 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[1])
  );

  memory_bank ring2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[2]),
    .write        (ring_write[2]),
    .address      (ring_address[18 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[64 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[2])
  );

  memory_bank ring3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[3]),
    .write        (ring_write[3]),
    .address      (ring_address[27 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[96 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[3])
  );

  memory_bank ring4 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[4]),
    .write        (ring_write[4]),
    .address      (ring_address[36 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[128 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[4])
  );

  memory_bank ring5 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[5]),
    .write        (ring_write[5]),
    .address      (ring_address[45 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[160 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[5])
  );

  memory_bank ring6 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[6]),
    .write        (ring_write[6]),
    .address      (ring_address[54 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[192 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[6])
  );

  memory_bank ring7 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[7]),
    .write        (ring_write[7]),
    .address      (ring_address[63 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[224 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[7])
  );

  memory_bank ring8 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[8]),
    .write        (ring_write[8]),
    .address      (ring_address[72 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[256 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[8])
  );

  memory_bank ring9 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (ring_request[9]),
    .write        (ring_write[9]),
    .address      (ring_address[81 +: 9]),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data[288 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[9])
  );

  memory_bank ref0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (reference_request[0]),
    .write        (reference_write[0]),
    .address      (reference_address[0 +: 9]),
    .write_data   (reference_write_data),
    .read_data    (reference_read_data[0 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[10])
  );

  memory_bank ref1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (reference_request[1]),
    .write        (reference_write[1]),
    .address      (reference_address[9 +: 9]),
    .write_data   (reference_write_data),
    .read_data    (reference_read_data[32 +: 32]),
    .bist_mode    (bist_mode),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bank_fail[11])
  );

  // DATAPATH

  logic                            sums_valid;
  logic [CURVES*LAGS*SAD_BITS-1:0] sums;
  logic [2:0]                      sums_pair_valid;
  line_tag_t                       sums_tag;
  logic                            measure_valid;
  logic                            measure_ready;
  logic [47:0]                     measure_offset;
  logic [23:0]                     measure_weight;
  line_tag_t                       measure_tag;
  logic                            shift_valid;
  logic                            shift_ready;
  logic [15:0]                     shift_value;
  line_tag_t                       shift_tag;

  correlator u_correlator (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .flush           (flush),
    .test_enable     (core_gate_test),
    .beat_valid      (correlator_valid),
    .beat_index      (correlator_index),
    .pixel_word      (correlator_pixel),
    .reference_word  (correlator_reference),
    .previous_word   (correlator_previous),
    .before_word     (correlator_before),
    .beat_pair_valid (correlator_pair_valid),
    .beat_tag        (correlator_tag),
    .sums_valid      (sums_valid),
    .sums            (sums),
    .sums_pair_valid (sums_pair_valid),
    .sums_tag        (sums_tag)
  );

  subpixel_fit u_fit (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .flush           (flush),
    .test_enable     (core_gate_test),
    .sums_valid      (sums_valid),
    .sums            (sums),
    .sums_pair_valid (sums_pair_valid),
    .sums_tag        (sums_tag),
    .measure_valid   (measure_valid),
    .measure_ready   (measure_ready),
    .measure_offset  (measure_offset),
    .measure_weight  (measure_weight),
    .measure_tag     (measure_tag)
  );

  solver #(
    .WINDOW (WINDOW)
  ) u_solver (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .flush          (flush),
    .test_enable    (core_gate_test),
    .measure_valid  (measure_valid),
    .measure_ready  (measure_ready),
    .measure_offset (measure_offset),
    .measure_weight (measure_weight),
    .measure_tag    (measure_tag),
    .shift_valid    (shift_valid),
    .shift_ready    (shift_ready),
    .shift_value    (shift_value),
    .shift_tag      (shift_tag),
    .pivot_clamped  (pivot_clamped)
  );

  resampler u_resampler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .flush           (flush),
    .test_enable     (core_gate_test),
    .shift_valid     (shift_valid),
    .shift_ready     (shift_ready),
    .shift_value     (shift_value),
    .shift_tag       (shift_tag),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .m_cor_tdata     (m_cor_tdata),
    .m_cor_tvalid    (m_cor_tvalid),
    .m_cor_tready    (m_cor_tready),
    .m_cor_tlast     (m_cor_tlast),
    .m_cor_tuser     (m_cor_tuser),
    .hold            (hold),
    .idle            (resampler_idle),
    .line_sent       (line_sent),
    .line_sent_shift (line_sent_shift)
  );

endmodule
