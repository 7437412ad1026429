// Chirp queue: first and last position, bypass and age of every chirp that
// is still in the delay line. Entries shift towards entry 0 on a pop, so the
// head outputs come straight from registers. A chirp is pushed at the end of
// its first live slot and gets its last position at the end of its TLAST slot.
module dim_chirp_queue (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         slot_last,

  input  logic                         live_valid,
  input  logic [dim_pkg::POS_BITS-1:0] live_pos,
  input  logic                         live_first,
  input  logic                         live_last,
  input  logic                         bypass,
  output logic                         full,

  output logic                         head_valid,
  output logic [dim_pkg::POS_BITS-1:0] head_first,
  output logic [dim_pkg::POS_BITS-1:0] head_last,
  output logic                         head_has_last,
  output logic [dim_pkg::POS_BITS-1:0] head_age,
  output logic                         head_bypass,
  input  logic                         pop
);

  import dim_pkg::*;

  localparam int DEPTH = CHIRP_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POS_BITS-1:0] AGE_MAX = '1;

  logic [POS_BITS-1:0]   first_pos [DEPTH];
  logic [POS_BITS-1:0]   last_pos [DEPTH];
  logic [DEPTH-1:0]      has_last;
  logic [POS_BITS-1:0]   age [DEPTH];
  logic [DEPTH-1:0]      entry_bypass;
  logic [COUNT_BITS-1:0] count;

  // Slot events
  logic push;
  logic mark_last;
  logic do_pop;
  logic [COUNT_BITS-1:0] count_after_pop;

  assign push = slot_last & live_valid & live_first;
  assign mark_last = slot_last & live_valid & live_last & ~live_first;
  assign do_pop = pop & (count != '0);
  assign count_after_pop = count - COUNT_BITS'(do_pop);

  // A chirp start on the live bus is pushed at the end of its slot, which is
  // the same edge where the ingress may hand over the next chirp start.
  assign full = (count == COUNT_BITS'(DEPTH)) | ((count == COUNT_BITS'(DEPTH - 1)) & live_valid & live_first);

  // Entries after a pop, before this slot's push, TLAST and ageing
  logic [POS_BITS-1:0] shifted_first [DEPTH];
  logic [POS_BITS-1:0] shifted_last [DEPTH];
  logic [DEPTH-1:0]    shifted_has_last;
  logic [POS_BITS-1:0] shifted_age [DEPTH];
  logic [DEPTH-1:0]    shifted_bypass;

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_first[i] = do_pop ? first_pos[i + 1] : first_pos[i];
      shifted_last[i] = do_pop ? last_pos[i + 1] : last_pos[i];
      shifted_has_last[i] = do_pop ? has_last[i + 1] : has_last[i];
      shifted_age[i] = do_pop ? age[i + 1] : age[i];
      shifted_bypass[i] = do_pop ? entry_bypass[i + 1] : entry_bypass[i];
    end
    shifted_first[DEPTH - 1] = first_pos[DEPTH - 1];
    shifted_last[DEPTH - 1] = last_pos[DEPTH - 1];
    shifted_has_last[DEPTH - 1] = has_last[DEPTH - 1] & ~do_pop;
    shifted_age[DEPTH - 1] = age[DEPTH - 1];
    shifted_bypass[DEPTH - 1] = entry_bypass[DEPTH - 1];
  end

  // Entry written this slot: a new chirp at the tail, or TLAST of the open one
  logic [DEPTH-1:0] push_entry;
  logic [DEPTH-1:0] last_entry;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      push_entry[i] = push & (COUNT_BITS'(i) == count_after_pop);
      last_entry[i] = mark_last & (COUNT_BITS'(i) + COUNT_BITS'(1) == count_after_pop);
    end
  end

  // Queue clocks. Entries change only with a push, a TLAST or a pop, and the
  // ages, TLAST flags and count only at a slot's end or a pop. The age gate
  // also opens during reset, so the clear sees a clock edge in a simulation
  // that starts in reset.
  logic entry_clk;
  logic age_clk;

  dim_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (push | mark_last | do_pop),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  dim_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (slot_last | do_pop | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge age_clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      has_last <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        age[i] <= '0;
      end
    end else begin
      count <= count_after_pop + COUNT_BITS'(push);
      for (int i = 0; i < DEPTH; i++) begin
        if (push_entry[i]) begin
          has_last[i] <= live_last;
        end else begin
          has_last[i] <= shifted_has_last[i] | last_entry[i];
        end

        // Age is 1 in the slot after TLAST and saturates
        if ((push_entry[i] & live_last) | last_entry[i]) begin
          age[i] <= POS_BITS'(1);
        end else if (slot_last & shifted_has_last[i] & (shifted_age[i] != AGE_MAX)) begin
          age[i] <= shifted_age[i] + POS_BITS'(1);
        end else begin
          age[i] <= shifted_age[i];
        end
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_entry[i]) begin
        first_pos[i] <= live_pos;
        entry_bypass[i] <= bypass;
      end else begin
        first_pos[i] <= shifted_first[i];
        entry_bypass[i] <= shifted_bypass[i];
      end
      if (push_entry[i] | last_entry[i]) begin
        last_pos[i] <= live_pos;
      end else begin
        last_pos[i] <= shifted_last[i];
      end
    end
  end

  assign head_valid = count != '0;
  assign head_first = first_pos[0];
  assign head_last = last_pos[0];
  assign head_has_last = has_last[0];
  assign head_age = age[0];
  assign head_bypass = entry_bypass[0];

endmodule
