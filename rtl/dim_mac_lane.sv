// One MAC lane. In cycle c of the slot it issues operation c * NUM_LANES + LANE
// into a complex multiplier with registered operands and products, and a third
// stage combines the four products into one complex term. Covariance terms are
// added into a ring of accumulators that turns once per voting slot, so the
// accumulator at the end of the ring always belongs to the term at hand. s terms
// go to the array's reduction tree, and z terms are subtracted from y and
// saturated here.
module dim_mac_lane #(
  parameter int NUM_LANES = 7,
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic [4:0]                   slot_phase,

  input  logic                         acc_valid,
  input  logic                         acc_valid_prev,
  input  logic [255:0]                 acc_data,
  input  logic                         move,
  input  logic                         clear,

  input  logic [255:0]                 y_data,
  input  logic [255:0]                 proj_vector,
  input  logic [18:0]                  s_re,
  input  logic [18:0]                  s_im,
  input  logic [255:0]                 y_hold,

  output logic [33:0]                  s_term_re,
  output logic [33:0]                  s_term_im,
  output logic [31:0]                  z_result,

  input  logic [5:0]                   drain_index,
  output logic [dim_pkg::ACC_BITS-1:0] drain_re,
  output logic [dim_pkg::ACC_BITS-1:0] drain_im
);

  import dim_pkg::*;

  localparam int SLOT_CYCLES = slot_cycles(NUM_LANES);
  localparam int FIRST_COV = 8 + (LANE + NUM_LANES - 8 % NUM_LANES) % NUM_LANES;
  localparam int ENTRIES = (43 - FIRST_COV) / NUM_LANES + 1;

  // Schedule
  localparam int KIND_IDLE = 0;
  localparam int KIND_S = 1;
  localparam int KIND_COV = 2;
  localparam int KIND_Z = 3;

  function automatic int op_kind(input int cycle);
    int op;
    op = cycle * NUM_LANES + LANE;
    if (op < 8) return KIND_S;
    if (op < 44) return KIND_COV;
    if (op < 52) return KIND_Z;
    return KIND_IDLE;
  endfunction

  function automatic int op_channel(input int cycle);
    int op;
    op = cycle * NUM_LANES + LANE;
    return (op < 8) ? op : op - 44;
  endfunction

  // Entry e of the upper triangle is (row, column) with row <= column
  function automatic int entry_row(input int entry);
    int row;
    int left;
    row = 0;
    left = entry;
    while (left >= 8 - row) begin
      left = left - (8 - row);
      row = row + 1;
    end
    return row;
  endfunction

  function automatic int entry_column(input int entry);
    int row;
    int left;
    row = 0;
    left = entry;
    while (left >= 8 - row) begin
      left = left - (8 - row);
      row = row + 1;
    end
    return row + left;
  endfunction

  function automatic int count_kind(input int kind);
    int count;
    count = 0;
    for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
      if (op_kind(cycle) == kind) count++;
    end
    return count;
  endfunction

  localparam int S_OPS = count_kind(KIND_S);
  localparam int Z_OPS = count_kind(KIND_Z);
  localparam int S_OPS_MAX = (8 + NUM_LANES - 1) / NUM_LANES;

  function automatic logic [15:0] part(input logic [255:0] bus, input int channel, input int high);
    return bus[32 * channel + 16 * high +: 16];
  endfunction

  // Operand select
  logic signed [15:0] select_a_re;
  logic signed [15:0] select_a_im;
  logic signed [18:0] select_b_re;
  logic signed [18:0] select_b_im;
  logic               select_z;

  always_comb begin
    select_a_re = '0;
    select_a_im = '0;
    select_b_re = '0;
    select_b_im = '0;
    select_z = 1'b0;
    for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
      if (slot_phase == 5'(cycle)) begin
        if (op_kind(cycle) == KIND_S) begin
          select_a_re = part(proj_vector, op_channel(cycle), 0);
          select_a_im = part(proj_vector, op_channel(cycle), 1);
          select_b_re = 19'(signed'(part(y_data, op_channel(cycle), 0)));
          select_b_im = 19'(signed'(part(y_data, op_channel(cycle), 1)));
        end
        if (op_kind(cycle) == KIND_COV) begin
          select_a_re = part(acc_data, entry_column(cycle * NUM_LANES + LANE - 8), 0);
          select_a_im = part(acc_data, entry_column(cycle * NUM_LANES + LANE - 8), 1);
          select_b_re = 19'(signed'(part(acc_data, entry_row(cycle * NUM_LANES + LANE - 8), 0)));
          select_b_im = 19'(signed'(part(acc_data, entry_row(cycle * NUM_LANES + LANE - 8), 1)));
        end
        if (op_kind(cycle) == KIND_Z) begin
          select_a_re = part(proj_vector, op_channel(cycle), 0);
          select_a_im = part(proj_vector, op_channel(cycle), 1);
          select_b_re = s_re;
          select_b_im = s_im;
          select_z = 1'b1;
        end
      end
    end
  end

  // Multiplier, operand and product stages
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [18:0] b_re;
  logic signed [18:0] b_im;
  logic               operand_z;
  logic signed [34:0] rr;
  logic signed [34:0] ii;
  logic signed [34:0] ri;
  logic signed [34:0] ir;
  logic               product_z;

  always_ff @(posedge clk) begin
    a_re <= select_a_re;
    a_im <= select_a_im;
    b_re <= select_b_re;
    b_im <= select_b_im;
    operand_z <= select_z;
  end

  always_ff @(posedge clk) begin
    rr <= a_re * b_re;
    ii <= a_im * b_im;
    ri <= a_re * b_im;
    ir <= a_im * b_re;
    product_z <= operand_z;
  end

  // Term stage
  // s and covariance operations take x * conj(y) as rr + ii and ri - ir, while
  // z operations take v * s as rr - ii and ri + ir.
  logic signed [35:0] term_re;
  logic signed [35:0] term_im;

  always_ff @(posedge clk) begin
    if (product_z) begin
      term_re <= 36'(rr) - 36'(ii);
      term_im <= 36'(ri) + 36'(ir);
    end else begin
      term_re <= 36'(rr) + 36'(ii);
      term_im <= 36'(ri) - 36'(ir);
    end
  end

  // Accumulator ring
  // A term reaches the ring three cycles after its issue, which for the last
  // operations of a slot falls into the next slot, where acc_valid_prev holds
  // the vote that goes with it.
  logic shift;

  always_comb begin
    shift = 1'b0;
    for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
      if (op_kind(cycle) == KIND_COV && slot_phase == 5'((cycle + 3) % SLOT_CYCLES)) begin
        shift = (cycle + 3 < SLOT_CYCLES) ? acc_valid : acc_valid_prev;
      end
    end
  end

  logic acc_clk;
  logic copy_clk;

  // Open during reset too, so the clear reaches the accumulators in a
  // simulation that starts with the clear already asserted
  dim_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (shift | move | clear | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  dim_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  logic signed [ACC_BITS-1:0] acc_re [ENTRIES];
  logic signed [ACC_BITS-1:0] acc_im [ENTRIES];
  logic signed [ACC_BITS-1:0] sum_re;
  logic signed [ACC_BITS-1:0] sum_im;
  logic signed [ACC_BITS-1:0] copy_re [ENTRIES];
  logic signed [ACC_BITS-1:0] copy_im [ENTRIES];

  assign sum_re = acc_re[ENTRIES-1] + ACC_BITS'(term_re);
  assign sum_im = acc_im[ENTRIES-1] + ACC_BITS'(term_im);

  // The accumulator clock only ticks to shift, move or clear, and moves and
  // clears fall in cycle 2, where no term reaches the ring, so a tick that is
  // not a shift always empties the ring.
  always_ff @(posedge acc_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        acc_re[i] <= '0;
        acc_im[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (move | clear) begin
          acc_re[i] <= '0;
          acc_im[i] <= '0;
        end else if (i == 0) begin
          acc_re[i] <= sum_re;
          acc_im[i] <= sum_im;
        end else begin
          acc_re[i] <= acc_re[i-1];
          acc_im[i] <= acc_im[i-1];
        end
      end
    end
  end

  // The copy clock ticks only on a move
  always_ff @(posedge copy_clk) begin
    copy_re <= acc_re;
    copy_im <= acc_im;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(shift && (move || clear)))
        else $error("move or clear in an accumulation cycle of lane %0d", LANE);
    end
  end

  // Drain copy read
  // Between slots the ring holds the lane's first covariance operation at its
  // end, so position i holds operation FIRST_COV + (ENTRIES - 1 - i) * NUM_LANES.
  always_comb begin
    drain_re = '0;
    drain_im = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_index == 6'(FIRST_COV + (ENTRIES - 1 - i) * NUM_LANES - 8)) begin
        drain_re = copy_re[i];
        drain_im = copy_im[i];
      end
    end
  end

  // s terms
  generate
    if (S_OPS == 0) begin : g_no_s
      assign s_term_re = '0;
      assign s_term_im = '0;
    end else if (S_OPS == S_OPS_MAX) begin : g_s
      assign s_term_re = 34'(term_re);
      assign s_term_im = 34'(term_im);
    end else begin : g_s_gated
      // A lane with fewer s operations than the slot has s cycles must keep its
      // other terms out of the tree.
      logic s_gate;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          s_gate <= 1'b0;
        end else begin
          s_gate <= 1'b0;
          for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
            if (op_kind(cycle) == KIND_S && slot_phase == 5'(cycle + 2)) begin
              s_gate <= 1'b1;
            end
          end
        end
      end

      assign s_term_re = s_gate ? 34'(term_re) : '0;
      assign s_term_im = s_gate ? 34'(term_im) : '0;
    end
  endgenerate

  // z terms
  // y - ((p + 2^14) >>> 15) is computed as (y * 2^15 + 2^14 - 1 - p) >>> 15,
  // which is the same integer and needs a single two-input carry chain.
  generate
    if (Z_OPS == 0) begin : g_no_z
      assign z_result = '0;
    end else begin : g_z
      logic signed [15:0] y_re;
      logic signed [15:0] y_im;
      logic signed [36:0] z_sum_re;
      logic signed [36:0] z_sum_im;

      always_comb begin
        y_re = '0;
        y_im = '0;
        for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
          if (op_kind(cycle) == KIND_Z && (Z_OPS == 1 || slot_phase == 5'((cycle + 3) % SLOT_CYCLES))) begin
            y_re = part(y_hold, op_channel(cycle), 0);
            y_im = part(y_hold, op_channel(cycle), 1);
          end
        end
      end

      assign z_sum_re = {{6{y_re[15]}}, y_re, 15'h3fff} - 37'(term_re);
      assign z_sum_im = {{6{y_im[15]}}, y_im, 15'h3fff} - 37'(term_im);

      assign z_result[15:0] = saturate(z_sum_re);
      assign z_result[31:16] = saturate(z_sum_im);
    end
  endgenerate

  function automatic logic [15:0] saturate(input logic [36:0] value);
    if (value[36:30] == '0 || value[36:30] == '1) return value[30:15];
    return value[36] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
