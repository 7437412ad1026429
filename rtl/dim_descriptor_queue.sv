// Descriptor queue: decides each closing's mode and vector slot, tells the
// lanes whether to move or clear their accumulators, and keeps the
// descriptors in a 64-entry ring in the descriptor SRAM. The pre closing of a
// slot is written in its cycle 0 and the post closing in cycle 1, each seeing
// the one before as its previous segment. The read side sees the head and the
// entry after it in registers, refilled from the SRAM in cycles without a write.
module dim_descriptor_queue
  import dim_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [4:0]              slot_phase,
  input  logic                    slot_last,

  input  logic                    pre_close,
  input  logic [POS_BITS-1:0]     pre_first,
  input  logic [POS_BITS-1:0]     pre_last,
  input  logic                    pre_has_vote,
  input  logic                    pre_continuation,
  input  logic                    post_close,
  input  logic [POS_BITS-1:0]     post_first,
  input  logic [POS_BITS-1:0]     post_last,
  input  logic                    post_has_vote,
  input  logic                    post_continuation,

  input  logic                    drain_free,
  output logic                    drain_take,
  output logic [SLOT_ID_BITS-1:0] drain_slot,
  output logic                    pre_move,
  output logic                    pre_clear,
  output logic                    post_move,
  output logic                    post_clear,
  output logic                    alloc_valid,
  output logic [SLOT_ID_BITS-1:0] alloc_slot,
  output logic                    full,

  output logic                    head_valid,
  output logic [POS_BITS-1:0]     head_first,
  output logic [POS_BITS-1:0]     head_last,
  output logic [SLOT_ID_BITS-1:0] head_slot,
  output logic [1:0]              head_mode,
  output logic                    next_valid,
  output logic [SLOT_ID_BITS-1:0] next_slot,
  output logic [1:0]              next_mode,
  input  logic                    pop
);

  localparam int ENTRY_BITS = 2 * POS_BITS + SLOT_ID_BITS + 2;

  // An entry lives from its closing until the read side has passed its last
  // position. Those last positions are distinct among the at most 1,024
  // positions held in the delay line, 65 or more apart within a chirp except
  // at TLAST, and at most 16 chirps are queued, so about 33 entries are ever
  // held. Full at 60 holds a new chirp back should that bound ever fail,
  // while the chirp already running still has room for a gap and a TLAST
  // closing on one position and a cut.
  localparam int FULL_ENTRIES = 60;

  // Drain copy state for the slot
  // drain_free can rise in any cycle, so it is sampled once at the slot
  // boundary to keep the lane actions steady for the whole slot.
  logic drain_free_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_free_slot <= 1'b0;
    end else if (slot_last) begin
      drain_free_slot <= drain_free;
    end
  end

  // Lane actions
  assign pre_move = pre_close & pre_has_vote & drain_free_slot;
  assign pre_clear = pre_close & ~pre_move;
  assign post_move = post_close & post_has_vote & drain_free_slot & ~pre_move;
  assign post_clear = post_close & ~post_move;

  // Closing of this cycle
  logic                    take_pre;
  logic                    take_post;
  logic                    write_entry;
  logic                    moving;
  logic                    has_vote;
  logic                    continues;
  logic [POS_BITS-1:0]     first;
  logic [POS_BITS-1:0]     last;
  logic [1:0]              mode;
  logic [SLOT_ID_BITS-1:0] slot;
  logic [1:0]              prev_mode;
  logic [SLOT_ID_BITS-1:0] prev_slot;
  logic [SLOT_ID_BITS-1:0] alloc_ptr;

  assign take_pre = (slot_phase == 5'd0);
  assign take_post = (slot_phase == 5'd1);
  assign write_entry = (take_pre & pre_close) | (take_post & post_close);
  assign moving = (take_pre & pre_move) | (take_post & post_move);
  assign has_vote = take_pre ? pre_has_vote : post_has_vote;
  assign continues = take_pre ? pre_continuation : post_continuation;
  assign first = take_pre ? pre_first : post_first;
  assign last = take_pre ? pre_last : post_last;

  // Mode table
  always_comb begin
    if (moving) begin
      mode = MODE_OWN;
      slot = alloc_ptr;
    end else if (has_vote & ~continues) begin
      mode = MODE_UNREPAIRED;
      slot = prev_slot;
    end else begin
      mode = (prev_mode == MODE_UNREPAIRED) ? MODE_UNREPAIRED : MODE_REUSE;
      slot = prev_slot;
    end
  end

  assign drain_take = moving;
  assign drain_slot = alloc_ptr;
  assign alloc_valid = moving;
  assign alloc_slot = alloc_ptr;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prev_mode <= MODE_UNREPAIRED;
      prev_slot <= '0;
      alloc_ptr <= '0;
    end else if (write_entry) begin
      prev_mode <= mode;
      prev_slot <= slot;
      alloc_ptr <= alloc_ptr + SLOT_ID_BITS'(moving);
    end
  end

  // Pointers and occupancy
  logic [6:0] write_ptr;
  logic [6:0] fetch_ptr;
  logic [6:0] count;
  logic       popping;

  assign popping = pop & head_valid;
  assign full = (count >= 7'(FULL_ENTRIES));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 7'(write_entry);
      count <= count + 7'(write_entry) - 7'(popping);
    end
  end

  // Prefetch
  // One read is in flight at a time and is issued only while the next
  // register is empty, so its data always finds a free register.
  logic                  fetch;
  logic                  fetch_wait;
  logic                  fetch_land;
  logic [ENTRY_BITS-1:0] pin_entry;
  logic [63:0]           rdata;

  assign fetch = ~write_entry & ~fetch_wait & ~fetch_land & ~next_valid & (fetch_ptr != write_ptr);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_ptr <= '0;
      fetch_wait <= 1'b0;
      fetch_land <= 1'b0;
    end else begin
      fetch_ptr <= fetch_ptr + 7'(fetch);
      fetch_wait <= fetch;
      fetch_land <= fetch_wait;
    end
  end

  // Pin register with nothing in front of it. The macro holds A_DOUT from one
  // read to the next, so the register only needs the edge after a fetch.
  logic pin_clk;

  dim_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (fetch_wait),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_entry <= rdata[ENTRY_BITS-1:0];
  end

  // Head and next
  logic [POS_BITS-1:0] next_first;
  logic [POS_BITS-1:0] next_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (popping) begin
      head_valid <= next_valid | fetch_land;
      next_valid <= 1'b0;
    end else if (fetch_land) begin
      head_valid <= 1'b1;
      next_valid <= head_valid;
    end
  end

  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign head_load = (popping & next_valid) | (fetch_land & (popping | ~head_valid));
  assign next_load = fetch_land & head_valid & ~popping;

  dim_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  dim_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (popping & next_valid) begin
      {head_first, head_last, head_slot, head_mode} <= {next_first, next_last, next_slot, next_mode};
    end else begin
      {head_first, head_last, head_slot, head_mode} <= pin_entry;
    end
  end

  always_ff @(posedge next_clk) begin
    {next_first, next_last, next_slot, next_mode} <= pin_entry;
  end

  // Descriptor SRAM
  logic [5:0]  sram_addr;
  logic [63:0] sram_wdata;

  assign sram_addr = write_entry ? write_ptr[5:0] : fetch_ptr[5:0];
  assign sram_wdata = 64'({first, last, slot, mode});

  dim_sram_64x64 u_sram (
    .clk    (clk),
    .enable ((write_entry | fetch) & ~scan_mode),
    .write  (write_entry),
    .read   (fetch),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (rdata)
  );

endmodule
