// Read sequencer: decides once a slot, at its last cycle, whether the next
// position of the delay line is read, puts it on the rd bus and one slot
// later presents its vector and TUSER flags to the lanes. A position is read
// when either release rule holds, an egress credit is free and, inside a
// segment that needs one, its vector is at hand. Vectors come from the vector
// queue: the head descriptor's vector sits in current_vector and the next
// descriptor's is prefetched into the queue's load register, so adjacent
// segments swap vectors at a slot boundary without a bubble.
module dim_read_sequencer (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic [4:0]                       slot_phase,
  input  logic                             slot_last,

  input  logic [dim_pkg::PTR_BITS-1:0]     write_ptr,
  output logic [dim_pkg::PTR_BITS-1:0]     read_ptr,

  input  logic                             chirp_valid,
  input  logic [dim_pkg::POS_BITS-1:0]     chirp_first,
  input  logic [dim_pkg::POS_BITS-1:0]     chirp_last,
  input  logic                             chirp_has_last,
  input  logic [dim_pkg::POS_BITS-1:0]     chirp_age,
  input  logic                             chirp_bypass,
  output logic                             chirp_pop,

  input  logic                             desc_valid,
  input  logic [dim_pkg::POS_BITS-1:0]     desc_first,
  input  logic [dim_pkg::POS_BITS-1:0]     desc_last,
  input  logic [dim_pkg::SLOT_ID_BITS-1:0] desc_slot,
  input  logic [1:0]                       desc_mode,
  input  logic                             desc_next_valid,
  input  logic [dim_pkg::SLOT_ID_BITS-1:0] desc_next_slot,
  input  logic [1:0]                       desc_next_mode,
  output logic                             desc_pop,

  input  logic [63:0]                      vec_ready,
  output logic                             vec_load_req,
  output logic [dim_pkg::SLOT_ID_BITS-1:0] vec_load_slot,
  input  logic                             vec_load_done,
  input  logic [255:0]                     vec_load_data,

  input  logic                             credit_available,
  output logic                             credit_take,

  output logic                             rd_valid,
  output logic [dim_pkg::POS_BITS-1:0]     rd_pos,

  output logic                             proj_valid,
  output logic [255:0]                     proj_vector,
  output logic                             proj_first,
  output logic                             proj_last,
  output logic                             proj_repaired,
  output logic                             proj_unrepaired
);

  import dim_pkg::*;

  logic [POS_BITS-1:0] position;

  assign position = read_ptr[POS_BITS-1:0];

  // Release rules, registered every cycle. Their inputs change only at slot
  // boundaries and one cycle after them (chirp pop), so the value used in the
  // last cycle of a slot is exact for every slot length from 3 cycles up.
  logic [PTR_BITS-1:0] unread;
  logic [POS_BITS-1:0] distance_to_last;
  logic [POS_BITS:0]   chirp_wait;
  logic                rule_written;
  logic                rule_tlast;
  logic                release_ready;

  assign unread = write_ptr - read_ptr;
  assign distance_to_last = chirp_last - position;
  assign chirp_wait = {1'b0, chirp_age} + {1'b0, distance_to_last};
  assign rule_written = unread >= PTR_BITS'(DELAY_SLOTS + 1);
  assign rule_tlast = chirp_valid & chirp_has_last & (chirp_wait >= (POS_BITS + 1)'(DELAY_SLOTS));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_ready <= 1'b0;
    end else begin
      release_ready <= rule_written | rule_tlast;
    end
  end

  // Segment of the position
  logic in_segment;
  logic segment_now;
  logic segment_end;
  logic head_uses_vector;
  logic next_uses_vector;
  logic apply_vector;

  assign head_uses_vector = desc_valid & ((desc_mode == MODE_OWN) | (desc_mode == MODE_REUSE));
  assign next_uses_vector = desc_next_valid & ((desc_next_mode == MODE_OWN) | (desc_next_mode == MODE_REUSE));
  assign segment_now = in_segment | (desc_valid & (position == desc_first));
  assign segment_end = segment_now & (position == desc_last);
  assign apply_vector = segment_now & head_uses_vector & ~chirp_bypass;

  // Vector state
  logic [255:0] current_vector;
  logic         current_ready;
  logic         next_ready;
  logic         swap_pending;
  logic         head_vector_ready;

  assign head_vector_ready = swap_pending ? next_ready : current_ready;

  // Read decision
  logic read_go;
  logic read_first;
  logic read_last;

  assign read_go = slot_last & release_ready & credit_available & (~apply_vector | head_vector_ready);
  // A chirp longer than the delay line meets its first position again modulo
  // 1,024, so the first read of the head chirp is remembered.
  logic head_started;

  assign read_first = chirp_valid & ~head_started & (position == chirp_first);
  assign read_last = chirp_valid & chirp_has_last & (position == chirp_last);

  logic rd_apply;
  logic rd_segment;
  logic rd_first;
  logic rd_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_ptr <= '0;
      head_started <= 1'b0;
      in_segment <= 1'b0;
      rd_valid <= 1'b0;
      rd_pos <= '0;
      rd_apply <= 1'b0;
      rd_segment <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      swap_pending <= 1'b0;
      credit_take <= 1'b0;
      chirp_pop <= 1'b0;
      desc_pop <= 1'b0;
    end else begin
      credit_take <= read_go;
      chirp_pop <= read_go & read_last;
      desc_pop <= read_go & segment_end;
      if (slot_last) begin
        rd_valid <= read_go;
        swap_pending <= read_go & segment_end;
      end
      if (read_go) begin
        read_ptr <= read_ptr + PTR_BITS'(1);
        head_started <= ~read_last;
        in_segment <= segment_now & ~segment_end;
        rd_pos <= position;
        rd_apply <= apply_vector;
        rd_segment <= segment_now;
        rd_first <= read_first;
        rd_last <= read_last;
      end
    end
  end

  // Vector loads. A load is tagged with the descriptor it belongs to (head or
  // next); a head pop while it is in flight moves the tag on, and a load for a
  // descriptor that has been dropped meanwhile is discarded. No load starts in
  // the last cycle of a slot or while a swap is pending, so the descriptor
  // queue has settled after every pop before it is looked at.
  logic load_busy;
  logic load_for_next;
  logic load_discard;
  logic load_head_start;
  logic load_next_start;
  logic load_start;
  logic head_pop;
  logic done_head;
  logic done_next;
  logic swap_now;

  assign load_head_start = head_uses_vector & ~current_ready & vec_ready[desc_slot];
  assign load_next_start = (~head_uses_vector | current_ready) & next_uses_vector & ~next_ready &
                           vec_ready[desc_next_slot];
  assign load_start = ~load_busy & ~slot_last & ~swap_pending & (load_head_start | load_next_start);
  assign head_pop = read_go & segment_end;
  assign done_head = vec_load_done & ~load_discard & ~load_for_next;
  assign done_next = vec_load_done & ~load_discard & load_for_next;
  assign swap_now = slot_last & swap_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_busy <= 1'b0;
      load_for_next <= 1'b0;
      load_discard <= 1'b0;
      vec_load_req <= 1'b0;
      vec_load_slot <= '0;
    end else begin
      vec_load_req <= load_start;
      if (load_start) begin
        load_busy <= 1'b1;
        load_for_next <= ~load_head_start;
        load_discard <= 1'b0;
        vec_load_slot <= load_head_start ? desc_slot : desc_next_slot;
      end else if (vec_load_done) begin
        load_busy <= 1'b0;
      end else if (load_busy & head_pop) begin
        load_for_next <= 1'b0;
        load_discard <= ~load_for_next;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_ready <= 1'b0;
      next_ready <= 1'b0;
    end else if (swap_now) begin
      current_ready <= next_ready | done_head;
      next_ready <= 1'b0;
    end else if (done_head & ~swap_pending) begin
      current_ready <= 1'b1;
    end else if (done_next | (done_head & swap_pending)) begin
      next_ready <= 1'b1;
    end
  end

  logic vector_clk;

  dim_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (swap_now | (done_head & ~swap_pending)),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    current_vector <= vec_load_data;
  end

  // Projection bus, one slot behind the rd bus
  logic vector_nonzero;

  assign vector_nonzero = |current_vector;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      proj_valid <= 1'b0;
      proj_first <= 1'b0;
      proj_last <= 1'b0;
      proj_repaired <= 1'b0;
      proj_unrepaired <= 1'b0;
    end else if (slot_last) begin
      proj_valid <= rd_valid;
      proj_first <= rd_valid & rd_first;
      proj_last <= rd_valid & rd_last;
      proj_repaired <= rd_valid & rd_apply & vector_nonzero;
      proj_unrepaired <= rd_valid & rd_segment & ~(rd_apply & vector_nonzero);
    end
  end

  logic projection_clk;

  dim_clock_gate u_projection_gate (
    .clk       (clk),
    .enable    (slot_last),
    .scan_en   (scan_en),
    .gated_clk (projection_clk)
  );

  always_ff @(posedge projection_clk) begin
    proj_vector <= (rd_valid & rd_apply) ? current_vector : '0;
  end

endmodule
