// Dunkeld-IM: interference burst localizer and repair, eight channels.
// Snapshots are written into a 896-slot delay line while the detector finds
// bursts and the lanes accumulate their covariances; the solver turns each
// covariance into a unit vector, and the read side projects that vector out of
// the burst's delayed snapshots on their way to the egress.
module dunkeld_im #(
  parameter int NUM_LANES = 7
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [9:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import dim_pkg::*;

  localparam int SLOT_CYCLES = slot_cycles(NUM_LANES);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset and slot timing
  logic reset_n;
  logic [4:0] slot_phase;
  logic slot_last;

  dim_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (reset_n)
  );

  // The handshake outputs are also gated with the synchronized reset, so that
  // its edge reaches them on a timed path in the cycle in which it acts. The
  // clears of their registers come later in that cycle and change nothing.
  logic ingress_ready;
  logic egress_valid;

  assign s_axis_tready = ingress_ready & reset_n;
  assign m_axis_tvalid = egress_valid & reset_n;

  dim_slot_timer #(.SLOT_CYCLES(SLOT_CYCLES)) u_slot_timer (
    .clk        (clk),
    .reset_n    (reset_n),
    .slot_phase (slot_phase),
    .slot_last  (slot_last)
  );

  // Ingress
  logic                  live_valid;
  logic [POS_BITS-1:0]   live_pos;
  logic [255:0]          live_data;
  logic                  live_first;
  logic                  live_last;
  logic [CFG_BITS-1:0]   cfg_shadow;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic                  chirp_queue_full;
  logic                  descriptor_queue_full;

  dim_ingress u_ingress (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .slot_last             (slot_last),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (ingress_ready),
    .chirp_queue_full      (chirp_queue_full),
    .descriptor_queue_full (descriptor_queue_full),
    .read_ptr              (read_ptr),
    .write_ptr             (write_ptr),
    .live_valid            (live_valid),
    .live_pos              (live_pos),
    .live_data             (live_data),
    .live_first            (live_first),
    .live_last             (live_last),
    .cfg_shadow            (cfg_shadow)
  );

  // Chirp queue
  logic                  chirp_valid;
  logic [POS_BITS-1:0]   chirp_first_pos;
  logic [POS_BITS-1:0]   chirp_last_pos;
  logic                  chirp_has_last;
  logic [POS_BITS-1:0]   chirp_age;
  logic                  chirp_bypass;
  logic                  chirp_pop;

  dim_chirp_queue u_chirp_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .slot_last  (slot_last),
    .live_valid (live_valid),
    .live_pos   (live_pos),
    .live_first (live_first),
    .live_last  (live_last),
    .bypass     (cfg_shadow[CFG_BYPASS_BIT]),
    .full       (chirp_queue_full),
    .head_valid (chirp_valid),
    .head_first (chirp_first_pos),
    .head_last  (chirp_last_pos),
    .head_has_last (chirp_has_last),
    .head_age   (chirp_age),
    .head_bypass (chirp_bypass),
    .pop        (chirp_pop)
  );

  // Detector
  logic                  det_valid;
  logic                  det_vote;
  logic [255:0]          det_data;
  logic                  pre_close;
  logic [POS_BITS-1:0]   pre_first;
  logic [POS_BITS-1:0]   pre_last;
  logic                  pre_has_vote;
  logic                  pre_continuation;
  logic                  post_close;
  logic [POS_BITS-1:0]   post_first;
  logic [POS_BITS-1:0]   post_last;
  logic                  post_has_vote;
  logic                  post_continuation;

  dim_detector u_detector (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .slot_phase        (slot_phase),
    .slot_last         (slot_last),
    .live_valid        (live_valid),
    .live_pos          (live_pos),
    .live_data         (live_data),
    .live_first        (live_first),
    .live_last         (live_last),
    .cfg_shadow        (cfg_shadow),
    .det_valid         (det_valid),
    .det_vote          (det_vote),
    .det_data          (det_data),
    .pre_close         (pre_close),
    .pre_first         (pre_first),
    .pre_last          (pre_last),
    .pre_has_vote      (pre_has_vote),
    .pre_continuation  (pre_continuation),
    .post_close        (post_close),
    .post_first        (post_first),
    .post_last         (post_last),
    .post_has_vote     (post_has_vote),
    .post_continuation (post_continuation)
  );

  // Descriptors
  logic                    drain_free;
  logic                    drain_take;
  logic [SLOT_ID_BITS-1:0] drain_slot;
  logic                    pre_move;
  logic                    pre_clear;
  logic                    post_move;
  logic                    post_clear;
  logic                    alloc_valid;
  logic [SLOT_ID_BITS-1:0] alloc_slot;
  logic                    desc_valid;
  logic [POS_BITS-1:0]     desc_first;
  logic [POS_BITS-1:0]     desc_last;
  logic [SLOT_ID_BITS-1:0] desc_slot;
  logic [1:0]              desc_mode;
  logic                    desc_next_valid;
  logic [SLOT_ID_BITS-1:0] desc_next_slot;
  logic [1:0]              desc_next_mode;
  logic                    desc_pop;

  dim_descriptor_queue u_descriptor (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .slot_phase        (slot_phase),
    .slot_last         (slot_last),
    .pre_close         (pre_close),
    .pre_first         (pre_first),
    .pre_last          (pre_last),
    .pre_has_vote      (pre_has_vote),
    .pre_continuation  (pre_continuation),
    .post_close        (post_close),
    .post_first        (post_first),
    .post_last         (post_last),
    .post_has_vote     (post_has_vote),
    .post_continuation (post_continuation),
    .drain_free        (drain_free),
    .drain_take        (drain_take),
    .drain_slot        (drain_slot),
    .pre_move          (pre_move),
    .pre_clear         (pre_clear),
    .post_move         (post_move),
    .post_clear        (post_clear),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .full              (descriptor_queue_full),
    .head_valid        (desc_valid),
    .head_first        (desc_first),
    .head_last         (desc_last),
    .head_slot         (desc_slot),
    .head_mode         (desc_mode),
    .next_valid        (desc_next_valid),
    .next_slot         (desc_next_slot),
    .next_mode         (desc_next_mode),
    .pop               (desc_pop)
  );

  // Delay line
  logic                  rd_valid;
  logic [POS_BITS-1:0]   rd_pos;
  logic                  y_valid;
  logic [255:0]          y_data;

  dim_delay_line #(.SLOT_CYCLES(SLOT_CYCLES)) u_delay_line (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .slot_last  (slot_last),
    .live_valid (live_valid),
    .live_pos   (live_pos),
    .live_data  (live_data),
    .rd_valid   (rd_valid),
    .rd_pos     (rd_pos),
    .y_valid    (y_valid),
    .y_data     (y_data)
  );

  // Vector queue and read sequencer
  logic                    vec_write;
  logic [SLOT_ID_BITS-1:0] vec_write_slot;
  logic [255:0]            vec_write_data;
  logic                    vec_load_req;
  logic [SLOT_ID_BITS-1:0] vec_load_slot;
  logic                    vec_load_done;
  logic [255:0]            vec_load_data;
  logic [63:0]             vec_ready;
  logic                    credit_available;
  logic                    credit_take;
  logic                    proj_valid;
  logic [255:0]            proj_vector;
  logic                    proj_first;
  logic                    proj_last;
  logic                    proj_repaired;
  logic                    proj_unrepaired;

  dim_vector_queue u_vector_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .write       (vec_write),
    .write_slot  (vec_write_slot),
    .write_data  (vec_write_data),
    .load_req    (vec_load_req),
    .load_slot   (vec_load_slot),
    .load_done   (vec_load_done),
    .load_data   (vec_load_data),
    .ready       (vec_ready)
  );

  dim_read_sequencer u_read_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .slot_phase       (slot_phase),
    .slot_last        (slot_last),
    .write_ptr        (write_ptr),
    .read_ptr         (read_ptr),
    .chirp_valid      (chirp_valid),
    .chirp_first      (chirp_first_pos),
    .chirp_last       (chirp_last_pos),
    .chirp_has_last   (chirp_has_last),
    .chirp_age        (chirp_age),
    .chirp_bypass     (chirp_bypass),
    .chirp_pop        (chirp_pop),
    .desc_valid       (desc_valid),
    .desc_first       (desc_first),
    .desc_last        (desc_last),
    .desc_slot        (desc_slot),
    .desc_mode        (desc_mode),
    .desc_next_valid  (desc_next_valid),
    .desc_next_slot   (desc_next_slot),
    .desc_next_mode   (desc_next_mode),
    .desc_pop         (desc_pop),
    .vec_ready        (vec_ready),
    .vec_load_req     (vec_load_req),
    .vec_load_slot    (vec_load_slot),
    .vec_load_done    (vec_load_done),
    .vec_load_data    (vec_load_data),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .rd_valid         (rd_valid),
    .rd_pos           (rd_pos),
    .proj_valid       (proj_valid),
    .proj_vector      (proj_vector),
    .proj_first       (proj_first),
    .proj_last        (proj_last),
    .proj_repaired    (proj_repaired),
    .proj_unrepaired  (proj_unrepaired)
  );

  // MAC lanes
  logic                  z_valid;
  logic [255:0]          z_data;
  logic [3:0]            z_flags;
  logic                  drain_loaded;
  logic [5:0]            drain_index;
  logic [ACC_BITS-1:0]   drain_re;
  logic [ACC_BITS-1:0]   drain_im;

  dim_lane_array #(.NUM_LANES(NUM_LANES)) u_lanes (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .slot_last       (slot_last),
    .acc_valid       (det_valid & det_vote),
    .acc_data        (det_data),
    .pre_move        (pre_move),
    .pre_clear       (pre_clear),
    .post_move       (post_move),
    .post_clear      (post_clear),
    .y_valid         (y_valid),
    .y_data          (y_data),
    .proj_valid      (proj_valid),
    .proj_vector     (proj_vector),
    .proj_flags      ({proj_unrepaired, proj_repaired, proj_last, proj_first}),
    .z_valid         (z_valid),
    .z_data          (z_data),
    .z_flags         (z_flags),
    .drain_loaded    (drain_loaded),
    .drain_index     (drain_index),
    .drain_re        (drain_re),
    .drain_im        (drain_im)
  );

  // Covariance store and solver
  logic                    cov_avail;
  logic [SLOT_ID_BITS-1:0] cov_slot;
  logic                    cov_release;
  logic                    sol_req;
  logic [4:0]              sol_addr;
  logic                    sol_gnt;
  logic                    sol_rvalid;
  logic [63:0]             sol_rdata;

  dim_cov_store u_cov_store (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .drain_take  (drain_take),
    .drain_slot  (drain_slot),
    .drain_free  (drain_free),
    .drain_loaded (drain_loaded),
    .drain_index (drain_index),
    .drain_re    (drain_re),
    .drain_im    (drain_im),
    .cov_avail   (cov_avail),
    .cov_slot    (cov_slot),
    .cov_release (cov_release),
    .sol_req     (sol_req),
    .sol_addr    (sol_addr),
    .sol_gnt     (sol_gnt),
    .sol_rvalid  (sol_rvalid),
    .sol_rdata   (sol_rdata)
  );

  dim_solver u_solver (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .cov_avail   (cov_avail),
    .cov_slot    (cov_slot),
    .cov_release (cov_release),
    .sol_req     (sol_req),
    .sol_addr    (sol_addr),
    .sol_gnt     (sol_gnt),
    .sol_rvalid  (sol_rvalid),
    .sol_rdata   (sol_rdata),
    .vec_write   (vec_write),
    .vec_slot    (vec_write_slot),
    .vec_data    (vec_write_data)
  );

  // Egress
  dim_egress u_egress (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .z_valid          (z_valid),
    .z_data           (z_data),
    .z_flags          (z_flags),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (egress_valid),
    .m_axis_tready    (m_axis_tready)
  );

endmodule
