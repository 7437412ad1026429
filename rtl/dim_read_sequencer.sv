// Read sequencer: decides once a slot, at its last cycle, whether the next
// position of the delay line is read, puts it on the rd bus and one slot
// later presents its vector and TUSER flags to the lanes. A position is read
// when either release rule holds, an egress credit is free and, inside a
// segment that needs one, its vector is at hand. Only own segments load a
// vector, through the vector queue's load register into current_vector, and
// a reuse segment keeps the vector before it, so the next own segment's load
// can run while a short tail is read.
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
  logic head_own;
  logic head_reuse;
  logic next_own;
  logic apply_vector;

  assign head_own = desc_valid & (desc_mode == MODE_OWN);
  assign head_reuse = desc_valid & (desc_mode == MODE_REUSE);
  assign head_uses_vector = head_own | head_reuse;
  assign next_own = desc_next_valid & (desc_next_mode == MODE_OWN);
  assign segment_now = in_segment | (desc_valid & (position == desc_first));
  assign segment_end = segment_now & (position == desc_last);
  assign apply_vector = segment_now & head_uses_vector & ~chirp_bypass;

  // Vector state. current_ready says that current_vector holds the head's own
  // vector, or will once a load already taken for it lands. A reuse segment
  // follows its own or reuse segment in the same chirp, whose reads have left
  // that vector in current_vector.
  logic [255:0] current_vector;
  logic         current_ready;
  logic         next_ready;
  logic         load_busy;
  logic         load_for_next;
  logic         load_discard;
  logic         load_to_current;
  logic         load_settled;
  logic         load_for_head;
  logic         load_ready;
  logic         head_vector_ready;

  assign load_for_head = load_busy & ~load_for_next & ~load_discard & ~load_to_current;
  assign load_ready = ~load_for_next & (next_ready | (load_for_head & (vec_load_done | load_settled)));
  assign head_vector_ready = current_ready | head_reuse | load_ready;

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
      credit_take <= 1'b0;
      chirp_pop <= 1'b0;
      desc_pop <= 1'b0;
    end else begin
      credit_take <= read_go;
      chirp_pop <= read_go & read_last;
      desc_pop <= read_go & segment_end;
      if (slot_last) begin
        rd_valid <= read_go;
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

  // Vector loads. A load is tagged with the own descriptor it belongs to,
  // head or next; a head pop moves the tag on, and a load for a head that
  // has gone is discarded. No load starts in the last cycle of a slot or in
  // the cycle of a descriptor pop, so the descriptor queue has settled after
  // every pop before it is looked at.
  logic       load_head_start;
  logic       load_next_start;
  logic       load_start;
  logic       head_pop;
  logic       take_vector;
  logic       take_landed;
  logic       land_current;
  logic [1:0] load_age;

  assign load_head_start = head_own & ~current_ready & ~next_ready & vec_ready[desc_slot];
  assign load_next_start = (~head_own | current_ready) & next_own & ~next_ready & vec_ready[desc_next_slot];
  assign load_start = ~load_busy & ~slot_last & ~desc_pop & (load_head_start | load_next_start);
  assign head_pop = read_go & segment_end;
  assign take_vector = read_go & apply_vector & ~current_ready & ~head_reuse;
  assign take_landed = take_vector & (next_ready | vec_load_done);
  assign land_current = vec_load_done & load_to_current;

  // A read may take a vector whose load started three cycles or more before
  // its decision. With a solver write holding the port for two cycles, the
  // load lands within 8 cycles of its start, before the projection register
  // loads at the end of the next slot, for every slot of 6 cycles or more.
  assign load_settled = load_age == 2'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_busy <= 1'b0;
      load_for_next <= 1'b0;
      load_discard <= 1'b0;
      load_to_current <= 1'b0;
      load_age <= '0;
      vec_load_req <= 1'b0;
      vec_load_slot <= '0;
    end else begin
      vec_load_req <= load_start;
      if (load_start) begin
        load_busy <= 1'b1;
        load_for_next <= ~load_head_start;
        load_discard <= 1'b0;
        load_to_current <= 1'b0;
        load_age <= '0;
        vec_load_slot <= load_head_start ? desc_slot : desc_next_slot;
      end else begin
        if (vec_load_done) begin
          load_busy <= 1'b0;
          load_to_current <= 1'b0;
        end else if (take_vector & load_busy) begin
          load_to_current <= 1'b1;
        end else if (load_busy & head_pop & ~load_for_next) begin
          load_discard <= 1'b1;
        end
        if (head_pop) begin
          load_for_next <= 1'b0;
        end
        if (load_age != 2'd2) begin
          load_age <= load_age + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_ready <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (head_pop) begin
        current_ready <= 1'b0;
      end else if (take_vector) begin
        current_ready <= 1'b1;
      end
      if (take_landed | (head_pop & ~load_for_next)) begin
        next_ready <= 1'b0;
      end else if (vec_load_done & ~load_discard & ~load_to_current) begin
        next_ready <= 1'b1;
      end
    end
  end

  logic vector_clk;

  dim_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (take_landed | land_current),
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
