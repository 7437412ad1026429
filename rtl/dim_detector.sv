// Burst detector: eight channel detectors, the K-of-8 vote, and the burst and
// segment tracker. A live position is worked on in the first cycles of its
// slot: the channels hit in cycle 3, the vote and the tracker's decisions are
// made in cycle 4, the floors move at the end of cycle 5, and the tracker
// state and the output bus are loaded at the end of the slot. The shortest
// slot has 6 cycles, so cycle 5 may be the slot's last. Positions are absolute and wrap
// at 1,024; a burst spans at most about 700 of them, so 10-bit differences
// taken from the segment start or the burst end never wrap.
module dim_detector
  import dim_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [4:0]          slot_phase,
  input  logic                slot_last,

  input  logic                live_valid,
  input  logic [POS_BITS-1:0] live_pos,
  input  logic [255:0]        live_data,
  input  logic                live_first,
  input  logic                live_last,
  input  logic [CFG_BITS-1:0] cfg_shadow,

  output logic                det_valid,
  output logic                det_vote,
  output logic [255:0]        det_data,
  output logic                pre_close,
  output logic [POS_BITS-1:0] pre_first,
  output logic [POS_BITS-1:0] pre_last,
  output logic                pre_has_vote,
  output logic                pre_continuation,
  output logic                post_close,
  output logic [POS_BITS-1:0] post_first,
  output logic [POS_BITS-1:0] post_last,
  output logic                post_has_vote,
  output logic                post_continuation
);

  // Settings
  // The shadow is sampled at the edge that loads the live bus, so a
  // configuration beat taken after the chirp start beat cannot reach the
  // chirp's first position.
  logic [7:0] staged_thr_env;
  logic [7:0] staged_thr_slope;
  logic [3:0] staged_k;
  logic [5:0] staged_d_pre;
  logic [5:0] staged_d_post;
  logic [3:0] staged_tau;
  logic [7:0] thr_env;
  logic [7:0] thr_slope;
  logic [3:0] vote_count;
  logic [5:0] d_pre;
  logic [5:0] d_post;
  logic [3:0] tau;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_thr_env <= CFG_RESET[CFG_THR_ENV_LSB +: 8];
      staged_thr_slope <= CFG_RESET[CFG_THR_SLOPE_LSB +: 8];
      staged_k <= CFG_RESET[CFG_K_LSB +: 4];
      staged_d_pre <= CFG_RESET[CFG_D_PRE_LSB +: 6];
      staged_d_post <= CFG_RESET[CFG_D_POST_LSB +: 6];
      staged_tau <= CFG_RESET[CFG_TAU_LSB +: 4];
    end else if (slot_last) begin
      staged_thr_env <= cfg_shadow[CFG_THR_ENV_LSB +: 8];
      staged_thr_slope <= cfg_shadow[CFG_THR_SLOPE_LSB +: 8];
      staged_k <= cfg_shadow[CFG_K_LSB +: 4];
      staged_d_pre <= cfg_shadow[CFG_D_PRE_LSB +: 6];
      staged_d_post <= cfg_shadow[CFG_D_POST_LSB +: 6];
      staged_tau <= cfg_shadow[CFG_TAU_LSB +: 4];
    end
  end

  // Slot stages
  logic stage_magnitude;
  logic stage_envelope;
  logic stage_slope;
  logic stage_compare;
  logic stage_decide;
  logic stage_floor;

  assign stage_magnitude = live_valid & (slot_phase == 5'd0);
  assign stage_envelope = live_valid & (slot_phase == 5'd1);
  assign stage_slope = live_valid & (slot_phase == 5'd2);
  assign stage_compare = live_valid & (slot_phase == 5'd3);
  assign stage_decide = live_valid & (slot_phase == 5'd4);
  assign stage_floor = live_valid & (slot_phase == 5'd5);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      thr_env <= CFG_RESET[CFG_THR_ENV_LSB +: 8];
      thr_slope <= CFG_RESET[CFG_THR_SLOPE_LSB +: 8];
      vote_count <= CFG_RESET[CFG_K_LSB +: 4];
      d_pre <= CFG_RESET[CFG_D_PRE_LSB +: 6];
      d_post <= CFG_RESET[CFG_D_POST_LSB +: 6];
      tau <= CFG_RESET[CFG_TAU_LSB +: 4];
    end else if (stage_magnitude & live_first) begin
      thr_env <= staged_thr_env;
      thr_slope <= staged_thr_slope;
      vote_count <= staged_k;
      d_pre <= staged_d_pre;
      d_post <= staged_d_post;
      tau <= staged_tau;
    end
  end

  // The multiplier's operand select comes from a register, since the phase
  // decode in front of an 8x16 product would not fit the cycle.
  logic select_slope;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_slope <= 1'b0;
    end else begin
      select_slope <= stage_envelope;
    end
  end

  // Stage clocks
  logic magnitude_clk;
  logic envelope_clk;
  logic slope_clk;
  logic compare_clk;
  logic decide_clk;
  logic floor_clk;

  dim_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (stage_magnitude),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  dim_clock_gate u_envelope_gate (
    .clk       (clk),
    .enable    (stage_envelope),
    .scan_en   (scan_en),
    .gated_clk (envelope_clk)
  );

  dim_clock_gate u_slope_gate (
    .clk       (clk),
    .enable    (stage_slope),
    .scan_en   (scan_en),
    .gated_clk (slope_clk)
  );

  dim_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (stage_compare),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  dim_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (stage_decide),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  // The floor gate also opens during reset, so the floors see a clock edge
  // while the clear is asserted. A simulator that starts with the clear
  // already low and the gate shut would otherwise leave them at their
  // power-up value.
  dim_clock_gate u_floor_gate (
    .clk       (clk),
    .enable    (stage_floor | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (floor_clk)
  );

  // Channels
  logic [CHANNELS-1:0] hits;
  logic                in_burst;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    dim_detector_channel u_channel (
      .clk             (clk),
      .magnitude_clk   (magnitude_clk),
      .envelope_clk    (envelope_clk),
      .slope_clk       (slope_clk),
      .compare_clk     (compare_clk),
      .floor_clk       (floor_clk),
      .reset_n         (reset_n),
      .stage_compare   (stage_compare),
      .select_slope    (select_slope),
      .sample          (live_data[32*c +: 32]),
      .first           (live_first),
      .thr_env         (thr_env),
      .thr_slope       (thr_slope),
      .tau             (tau),
      .in_burst          (in_burst),
      .hit             (hits[c])
    );
  end

  // Vote
  logic [3:0] hit_count;
  logic       vote;

  always_comb begin
    hit_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      hit_count = hit_count + 4'(hits[c]);
    end
  end

  assign vote = (hit_count >= vote_count);

  // Tracker state
  logic                burst_open;
  logic [POS_BITS-1:0] segment_start;
  logic [POS_BITS-1:0] burst_end;
  logic                segment_has_vote;
  logic                segment_continues;
  logic [5:0]          chirp_index;

  // Decisions, from the state and this position's vote
  logic [5:0]          index;
  logic [5:0]          clip;
  logic [POS_BITS-1:0] since_end;
  logic [POS_BITS-1:0] segment_length;
  logic [POS_BITS-1:0] vote_end;
  logic [POS_BITS-1:0] new_end;
  logic [POS_BITS-1:0] end_length;
  logic [POS_BITS-1:0] end_ahead;
  logic                gap_close;
  logic                still_open;

  assign index = live_first ? 6'd0 : chirp_index;
  assign clip = (index < d_pre) ? index : d_pre;
  assign vote_end = live_pos + POS_BITS'(d_post);
  assign new_end = vote ? vote_end : burst_end;
  assign since_end = live_pos - burst_end;
  assign segment_length = live_pos - segment_start;
  assign end_length = new_end - segment_start;
  assign end_ahead = burst_end - live_pos;

  // since_end lies between -63 and 129 while a burst is open
  assign gap_close = burst_open & ~since_end[POS_BITS-1] &
                     (since_end > POS_BITS'(MERGE_GAP) + POS_BITS'(d_pre));
  assign still_open = burst_open & ~gap_close;

  logic                vote_q;
  logic                gap_close_q;
  logic                cut_q;
  logic [POS_BITS-1:0] start_q;
  logic [POS_BITS-1:0] end_q;
  logic [POS_BITS-1:0] tail_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vote_q <= 1'b0;
      gap_close_q <= 1'b0;
      cut_q <= 1'b0;
      in_burst <= 1'b0;
    end else if (stage_decide) begin
      vote_q <= vote;
      gap_close_q <= gap_close;
      cut_q <= still_open & segment_length[POS_BITS-1] & end_length[POS_BITS-1];
      in_burst <= vote | still_open;
    end
  end

  always_ff @(posedge decide_clk) begin
    start_q <= live_pos - POS_BITS'(clip);
    end_q <= new_end;
    tail_q <= (vote | ~end_ahead[POS_BITS-1]) ? live_pos : burst_end;
  end

  // Steps 2 to 5 at the end of the slot
  logic                open_after_vote;
  logic                opening;
  logic [POS_BITS-1:0] next_start;
  logic                next_has_vote;
  logic                next_continues;

  assign open_after_vote = (burst_open & ~gap_close_q) | vote_q;
  assign opening = vote_q & ~(burst_open & ~gap_close_q);
  assign next_start = opening ? start_q :
                      cut_q   ? segment_start ^ POS_BITS'(SEGMENT_POSITIONS) :
                                segment_start;
  assign next_has_vote = vote_q | (segment_has_vote & ~opening & ~cut_q);
  assign next_continues = cut_q | (segment_continues & ~opening);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      burst_open <= 1'b0;
      segment_start <= '0;
      burst_end <= '0;
      segment_has_vote <= 1'b0;
      segment_continues <= 1'b0;
      chirp_index <= '0;
    end else if (slot_last & live_valid) begin
      burst_open <= open_after_vote & ~live_last;
      segment_start <= next_start;
      burst_end <= end_q;
      segment_has_vote <= next_has_vote;
      segment_continues <= next_continues;
      chirp_index <= (index == 6'd63) ? index : index + 6'd1;
    end
  end

  // Output bus
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      det_valid <= 1'b0;
      det_vote <= 1'b0;
      pre_close <= 1'b0;
      post_close <= 1'b0;
    end else if (slot_last) begin
      det_valid <= live_valid;
      det_vote <= live_valid & vote_q;
      pre_close <= live_valid & (gap_close_q | cut_q);
      post_close <= live_valid & live_last & open_after_vote;
    end
  end

  logic output_clk;

  dim_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (slot_last),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    det_data <= live_data;
    pre_first <= segment_start;
    pre_last <= gap_close_q ? burst_end : segment_start + POS_BITS'(SEGMENT_POSITIONS - 1);
    pre_has_vote <= segment_has_vote;
    pre_continuation <= segment_continues;
    post_first <= next_start;
    post_last <= tail_q;
    post_has_vote <= next_has_vote;
    post_continuation <= next_continues;
  end

endmodule
