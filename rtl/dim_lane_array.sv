// The MAC lanes with what they share: the s reduction tree, the closing
// controls, the projection output and the drain read mux. Operation k of the
// slot runs in lane k mod NUM_LANES. Moves and clears act in cycle 2, after the
// previous slot's last accumulation and before the slot's first. The z register
// is loaded with y once the previous result has left, and each lane then
// replaces its channels with y - v s, so y needs no copy of its own.
module dim_lane_array #(
  parameter int NUM_LANES = 7
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic [4:0]                   slot_phase,
  input  logic                         slot_last,

  input  logic                         acc_valid,
  input  logic [255:0]                 acc_data,
  input  logic                         pre_move,
  input  logic                         pre_clear,
  input  logic                         post_move,
  input  logic                         post_clear,

  input  logic                         y_valid,
  input  logic [255:0]                 y_data,
  input  logic                         proj_valid,
  input  logic [255:0]                 proj_vector,
  input  logic [3:0]                   proj_flags,

  output logic                         z_valid,
  output logic [255:0]                 z_data,
  output logic [3:0]                   z_flags,

  output logic                         drain_loaded,
  input  logic [5:0]                   drain_index,
  output logic [dim_pkg::ACC_BITS-1:0] drain_re,
  output logic [dim_pkg::ACC_BITS-1:0] drain_im
);

  import dim_pkg::*;

  localparam int SLOT_CYCLES = slot_cycles(NUM_LANES);
  localparam int S_LANES = (NUM_LANES < 8) ? NUM_LANES : 8;
  localparam int S_LAST_CYCLE = 7 / NUM_LANES;
  localparam int Z_LAST_CYCLE = 51 / NUM_LANES;

  // The last z term is written in cycle OUTPUT_CYCLE - 1 of the next slot, and
  // the result is presented in cycle OUTPUT_CYCLE.
  localparam int OUTPUT_CYCLE = Z_LAST_CYCLE + 4 - SLOT_CYCLES;

  // Closings and votes held for the next slot
  logic acc_valid_prev;
  logic post_move_held;
  logic post_clear_held;
  logic move;
  logic clear;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_valid_prev <= 1'b0;
      post_move_held <= 1'b0;
      post_clear_held <= 1'b0;
    end else if (slot_last) begin
      acc_valid_prev <= acc_valid;
      post_move_held <= post_move;
      post_clear_held <= post_clear;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      move <= 1'b0;
      clear <= 1'b0;
      drain_loaded <= 1'b0;
    end else begin
      move <= (slot_phase == 5'd1) & (pre_move | post_move_held);
      clear <= (slot_phase == 5'd1) & (pre_clear | post_clear_held);
      drain_loaded <= move;
    end
  end

  // Lanes
  logic [18:0]         s_re;
  logic [18:0]         s_im;
  logic [33:0]         s_term_re [NUM_LANES];
  logic [33:0]         s_term_im [NUM_LANES];
  logic [31:0]         z_result [NUM_LANES];
  logic [ACC_BITS-1:0] lane_drain_re [NUM_LANES];
  logic [ACC_BITS-1:0] lane_drain_im [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    dim_mac_lane #(
      .NUM_LANES (NUM_LANES),
      .LANE      (lane)
    ) u_lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .slot_phase     (slot_phase),
      .acc_valid      (acc_valid),
      .acc_valid_prev (acc_valid_prev),
      .acc_data       (acc_data),
      .move           (move),
      .clear          (clear),
      .y_data         (y_data),
      .proj_vector    (proj_vector),
      .s_re           (s_re),
      .s_im           (s_im),
      .y_hold         (z_data),
      .s_term_re      (s_term_re[lane]),
      .s_term_im      (s_term_im[lane]),
      .z_result       (z_result[lane]),
      .drain_index    (drain_index),
      .drain_re       (lane_drain_re[lane]),
      .drain_im       (lane_drain_im[lane])
    );
  end

  // s reduction tree
  // The sum is kept modulo 2^34 with the rounding constant added at the start,
  // so bits 33:15 are the 19-bit s.
  logic [33:0] s_sum_re;
  logic [33:0] s_sum_im;
  logic [33:0] s_next_re;
  logic [33:0] s_next_im;

  always_comb begin
    s_next_re = (S_LAST_CYCLE == 0 || slot_phase == 5'd3) ? 34'd16384 : s_sum_re;
    s_next_im = (S_LAST_CYCLE == 0 || slot_phase == 5'd3) ? 34'd16384 : s_sum_im;
    for (int lane = 0; lane < S_LANES; lane++) begin
      s_next_re = s_next_re + s_term_re[lane];
      s_next_im = s_next_im + s_term_im[lane];
    end
  end

  logic s_clk;

  dim_clock_gate u_s_gate (
    .clk       (clk),
    .enable    (slot_phase >= 5'd3 && slot_phase <= 5'(S_LAST_CYCLE + 3)),
    .scan_en   (scan_en),
    .gated_clk (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_sum_re <= s_next_re;
    s_sum_im <= s_next_im;
  end

  assign s_re = s_sum_re[33:15];
  assign s_im = s_sum_im[33:15];

  // Projection output
  logic z_pending;

  // Each channel loads y in the output cycle and its z term in its own cycle,
  // in every slot, valid or not: between snapshots z_data reaches
  // m_axis_tdata while m_axis_tvalid is low.
  for (genvar channel = 0; channel < 8; channel++) begin : g_z
    localparam logic [4:0] Z_CYCLE = 5'(((44 + channel) / NUM_LANES + 3) % SLOT_CYCLES);

    logic output_cycle;
    logic z_clk;

    assign output_cycle = (slot_phase == 5'(OUTPUT_CYCLE));

    dim_clock_gate u_z_gate (
      .clk       (clk),
      .enable    (output_cycle | (slot_phase == Z_CYCLE)),
      .scan_en   (scan_en),
      .gated_clk (z_clk)
    );

    always_ff @(posedge z_clk) begin
      z_data[32*channel +: 32] <= output_cycle ? y_data[32*channel +: 32] : z_result[(44 + channel) % NUM_LANES];
    end
  end

  // The flags are cleared so that the egress sideband is known from reset on
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      z_pending <= 1'b0;
      z_valid <= 1'b0;
      z_flags <= '0;
    end else begin
      if (slot_phase == 5'(OUTPUT_CYCLE)) begin
        z_pending <= y_valid;
        z_flags <= proj_flags;
      end
      z_valid <= z_pending & (slot_phase == 5'(OUTPUT_CYCLE - 1));
    end
  end

  // The read side presents a vector with every delayed snapshot
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (proj_valid == y_valid)
        else $error("proj_valid differs from y_valid");
    end
  end

  // Drain read mux; each lane returns zero for an index that is not its own
  always_comb begin
    drain_re = '0;
    drain_im = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      drain_re = drain_re | lane_drain_re[lane];
      drain_im = drain_im | lane_drain_im[lane];
    end
  end

endmodule
