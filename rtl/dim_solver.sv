// Steering solver: dominant eigenvector of a burst covariance by power
// iteration. Each iteration streams the 32 covariance words through eight
// split 32x16 multipliers into the u accumulators, and a power-of-two shift
// brings the largest part of u back to 15 bits as the next w. After eight
// iterations we form q = isqrt(|w|^2) and r = 2^32 / q bit-serially, and the
// same multipliers scale w by r into the unit vector.
module dim_solver (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         cov_avail,
  input  logic [5:0]   cov_slot,
  output logic         cov_release,

  output logic         sol_req,
  output logic [4:0]   sol_addr,
  input  logic         sol_gnt,
  input  logic         sol_rvalid,
  input  logic [63:0]  sol_rdata,

  output logic         vec_write,
  output logic [5:0]   vec_slot,
  output logic [255:0] vec_data
);

  localparam int U_BITS = 52;
  localparam int TERM_BITS = 49;
  localparam int PASSES = 8;

  typedef enum logic [3:0] {
    SOLVE_IDLE,
    SOLVE_ITERATE,
    SOLVE_SQUARES,
    SOLVE_SQUARES_WAIT,
    SOLVE_ROOT,
    SOLVE_DIVIDE,
    SOLVE_SCALE,
    SOLVE_SCALE_WAIT,
    SOLVE_WRITE
  } solve_state_t;

  // Off-diagonal word to channel pair {j, k}, j < k
  function automatic logic [5:0] word_pair(input logic [4:0] word);
    case (word)
      5'd4:    word_pair = {3'd0, 3'd1};
      5'd5:    word_pair = {3'd0, 3'd2};
      5'd6:    word_pair = {3'd0, 3'd3};
      5'd7:    word_pair = {3'd0, 3'd4};
      5'd8:    word_pair = {3'd0, 3'd5};
      5'd9:    word_pair = {3'd0, 3'd6};
      5'd10:   word_pair = {3'd0, 3'd7};
      5'd11:   word_pair = {3'd1, 3'd2};
      5'd12:   word_pair = {3'd1, 3'd3};
      5'd13:   word_pair = {3'd1, 3'd4};
      5'd14:   word_pair = {3'd1, 3'd5};
      5'd15:   word_pair = {3'd1, 3'd6};
      5'd16:   word_pair = {3'd1, 3'd7};
      5'd17:   word_pair = {3'd2, 3'd3};
      5'd18:   word_pair = {3'd2, 3'd4};
      5'd19:   word_pair = {3'd2, 3'd5};
      5'd20:   word_pair = {3'd2, 3'd6};
      5'd21:   word_pair = {3'd2, 3'd7};
      5'd22:   word_pair = {3'd3, 3'd4};
      5'd23:   word_pair = {3'd3, 3'd5};
      5'd24:   word_pair = {3'd3, 3'd6};
      5'd25:   word_pair = {3'd3, 3'd7};
      5'd26:   word_pair = {3'd4, 3'd5};
      5'd27:   word_pair = {3'd4, 3'd6};
      5'd28:   word_pair = {3'd4, 3'd7};
      5'd29:   word_pair = {3'd5, 3'd6};
      5'd30:   word_pair = {3'd5, 3'd7};
      default: word_pair = {3'd6, 3'd7};
    endcase
  endfunction

  function automatic logic [5:0] bit_length(input logic [U_BITS-1:0] value);
    bit_length = '0;
    for (int i = 0; i < U_BITS; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [U_BITS-1:0] magnitude(input logic [U_BITS-1:0] value);
    magnitude = value[U_BITS-1] ? -value : value;
  endfunction

  function automatic logic [15:0] round_sample(input logic [U_BITS-1:0] value);
    logic signed [U_BITS-1:0] rounded;
    rounded = ($signed(value) + $signed(U_BITS'(65536))) >>> 17;
    if (rounded > 32767) begin
      round_sample = 16'h7fff;
    end else if (rounded < -32768) begin
      round_sample = 16'h8000;
    end else begin
      round_sample = rounded[15:0];
    end
  endfunction

  // 16-bit slice of a 32-bit operand times a 16-bit sample; the low slice is
  // unsigned, so one product fits 32 bits either way.
  function automatic logic [31:0] slice_product(input logic [15:0] slice, input logic slice_signed,
                                                input logic [15:0] sample);
    logic signed [16:0] wide_slice;
    logic signed [32:0] product;
    wide_slice = {slice_signed & slice[15], slice};
    product = wide_slice * $signed(sample);
    slice_product = product[31:0];
  endfunction

  solve_state_t state;
  logic         busy;
  logic         gated_clk;

  assign busy = (state != SOLVE_IDLE);

  // Open during reset too, so the clear reaches these registers in a
  // simulation that starts with the clear already asserted
  dim_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | cov_avail | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Read issue
  logic [2:0] pass;
  logic [2:0] gap;

  // Read tags, aligned with sol_rvalid
  logic [4:0] tag_word [2];
  logic       tag_prepass [2];

  // Start vector search
  logic [31:0] best_value;
  logic [2:0]  best_channel;
  logic        diagonal_nonzero;
  logic [31:0] diagonal_low;
  logic [31:0] diagonal_high;
  logic [31:0] pick_value;
  logic [2:0]  pick_channel;
  logic        pick_nonzero;
  logic        prepass_data;
  logic        start_vector;

  // Operand stage
  logic        load_word;
  logic        load_pseudo;
  logic [2:0]  pseudo_count;
  logic [63:0] pseudo_data;
  logic [5:0]  pair;
  logic [2:0]  select_a;
  logic [2:0]  select_b;
  logic [2:0]  target_a;
  logic [2:0]  target_b;
  logic        word_diagonal;
  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic        op_diagonal;
  logic [2:0]  op_target_a;
  logic [2:0]  op_target_b;
  logic [63:0] op_data;
  logic [31:0] op_w_a;
  logic [31:0] op_w_b;

  // Product stage: ac, bd, ad, bc, ae, bf, af, be
  logic        prod_valid;
  logic        prod_first;
  logic        prod_last;
  logic        prod_diagonal;
  logic [2:0]  prod_target_a;
  logic [2:0]  prod_target_b;
  logic [31:0] prod_high [8];
  logic [31:0] prod_low [8];
  logic [47:0] full_product [8];

  // Term stage
  logic                 term_valid;
  logic                 term_first;
  logic                 term_last;
  logic [2:0]           term_target_a;
  logic [2:0]           term_target_b;
  logic [TERM_BITS-1:0] term_a_re;
  logic [TERM_BITS-1:0] term_a_im;
  logic [TERM_BITS-1:0] term_b_re;
  logic [TERM_BITS-1:0] term_b_im;

  // Accumulators and vector
  logic [U_BITS-1:0] u_re [8];
  logic [U_BITS-1:0] u_im [8];
  logic [15:0]       w_re [8];
  logic [15:0]       w_im [8];
  logic              acc_last;
  logic [U_BITS-1:0] magnitude_or;
  logic [5:0]        norm_bits;
  logic              norm_ready;
  logic [2:0]        norm_count;

  // Root and reciprocal
  logic [4:0]  step;
  logic [18:0] remainder;
  logic [17:0] root;
  logic [18:0] quotient;
  logic [20:0] root_shifted;
  logic [19:0] root_trial;
  logic [18:0] divide_shifted;

  // Issue
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sol_req <= 1'b0;
      sol_addr <= '0;
      pass <= '0;
      gap <= '0;
      cov_release <= 1'b0;
    end else begin
      cov_release <= 1'b0;
      if ((state == SOLVE_IDLE) & cov_avail) begin
        sol_req <= 1'b1;
        sol_addr <= '0;
        pass <= '0;
        gap <= '0;
      end else if (sol_gnt) begin
        sol_addr <= sol_addr + 5'd1;
        if (sol_addr == 5'd31) begin
          sol_req <= 1'b0;
          if (pass == 3'(PASSES - 1)) begin
            cov_release <= 1'b1;
          end else begin
            pass <= pass + 3'd1;
            gap <= 3'd5;
          end
        end
      end else if (gap != 3'd0) begin
        // The next pass waits until its first word can meet the new w
        gap <= gap - 3'd1;
        sol_req <= (gap == 3'd1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_word[0] <= sol_addr;
    tag_prepass[0] <= (pass == 3'd0) & (sol_addr < 5'd4);
    tag_word[1] <= tag_word[0];
    tag_prepass[1] <= tag_prepass[0];
  end

  // Start vector from the diagonal words of the first pass
  assign diagonal_low = sol_rdata[31:0];
  assign diagonal_high = sol_rdata[63:32];
  assign prepass_data = sol_rvalid & tag_prepass[1];
  assign start_vector = prepass_data & (tag_word[1][1:0] == 2'd3);

  always_comb begin
    pick_value = best_value;
    pick_channel = best_channel;
    if ((tag_word[1][1:0] == 2'd0) || ($signed(diagonal_low) > $signed(best_value))) begin
      pick_value = diagonal_low;
      pick_channel = {tag_word[1][1:0], 1'b0};
    end
    if ($signed(diagonal_high) > $signed(pick_value)) begin
      pick_value = diagonal_high;
      pick_channel = {tag_word[1][1:0], 1'b1};
    end
    pick_nonzero = ((tag_word[1][1:0] != 2'd0) & diagonal_nonzero) | (diagonal_low != '0) | (diagonal_high != '0);
  end

  always_ff @(posedge gated_clk) begin
    if (prepass_data) begin
      best_value <= pick_value;
      best_channel <= pick_channel;
      diagonal_nonzero <= pick_nonzero;
    end
  end

  // Operand stage: covariance words, or pseudo-words for |w|^2 and scaling
  assign load_word = sol_rvalid & ~tag_prepass[1];
  assign load_pseudo = (state == SOLVE_SQUARES) | (state == SOLVE_SCALE);
  assign pair = word_pair(tag_word[1]);
  assign word_diagonal = (tag_word[1] < 5'd4);

  always_comb begin
    if (state == SOLVE_SQUARES) begin
      // Only the B term (conj(w_x) w_x) is wanted; the A term lands in u_1
      pseudo_data = {{16{w_im[pseudo_count][15]}}, w_im[pseudo_count],
                     {16{w_re[pseudo_count][15]}}, w_re[pseudo_count]};
      select_a = pseudo_count;
      target_a = 3'd1;
      select_b = pseudo_count;
      target_b = 3'd0;
    end else if (state == SOLVE_SCALE) begin
      pseudo_data = {13'd0, quotient, 13'd0, quotient};
      select_a = {pseudo_count[1:0], 1'b0};
      target_a = {pseudo_count[1:0], 1'b0};
      select_b = {pseudo_count[1:0], 1'b1};
      target_b = {pseudo_count[1:0], 1'b1};
    end else if (word_diagonal) begin
      pseudo_data = '0;
      select_a = {tag_word[1][1:0], 1'b0};
      target_a = {tag_word[1][1:0], 1'b0};
      select_b = {tag_word[1][1:0], 1'b1};
      target_b = {tag_word[1][1:0], 1'b1};
    end else begin
      pseudo_data = '0;
      select_a = pair[2:0];
      target_a = pair[5:3];
      select_b = pair[5:3];
      target_b = pair[2:0];
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= load_word | load_pseudo;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_pseudo) begin
      op_data <= pseudo_data;
      op_diagonal <= (state == SOLVE_SCALE);
      op_first <= (pseudo_count == 3'd0);
      op_last <= (state == SOLVE_SQUARES) ? (pseudo_count == 3'd7) : (pseudo_count == 3'd3);
    end else begin
      op_data <= sol_rdata;
      op_diagonal <= word_diagonal;
      op_first <= (tag_word[1] == 5'd0);
      op_last <= (tag_word[1] == 5'd31);
    end
    op_target_a <= target_a;
    op_target_b <= target_b;
    op_w_a <= {w_im[select_a], w_re[select_a]};
    op_w_b <= {w_im[select_b], w_re[select_b]};
  end

  // Products, each 32x16 split into two registered 16x16 halves
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= op_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    prod_first <= op_first;
    prod_last <= op_last;
    prod_diagonal <= op_diagonal;
    prod_target_a <= op_target_a;
    prod_target_b <= op_target_b;

    prod_high[0] <= slice_product(op_data[31:16], 1'b1, op_w_a[15:0]);
    prod_low[0] <= slice_product(op_data[15:0], 1'b0, op_w_a[15:0]);
    prod_high[1] <= slice_product(op_data[63:48], 1'b1, op_w_a[31:16]);
    prod_low[1] <= slice_product(op_data[47:32], 1'b0, op_w_a[31:16]);
    prod_high[2] <= slice_product(op_data[31:16], 1'b1, op_w_a[31:16]);
    prod_low[2] <= slice_product(op_data[15:0], 1'b0, op_w_a[31:16]);
    prod_high[3] <= slice_product(op_data[63:48], 1'b1, op_w_a[15:0]);
    prod_low[3] <= slice_product(op_data[47:32], 1'b0, op_w_a[15:0]);
    prod_high[4] <= slice_product(op_data[31:16], 1'b1, op_w_b[15:0]);
    prod_low[4] <= slice_product(op_data[15:0], 1'b0, op_w_b[15:0]);
    prod_high[5] <= slice_product(op_data[63:48], 1'b1, op_w_b[31:16]);
    prod_low[5] <= slice_product(op_data[47:32], 1'b0, op_w_b[31:16]);
    prod_high[6] <= slice_product(op_data[31:16], 1'b1, op_w_b[31:16]);
    prod_low[6] <= slice_product(op_data[15:0], 1'b0, op_w_b[31:16]);
    prod_high[7] <= slice_product(op_data[63:48], 1'b1, op_w_b[15:0]);
    prod_low[7] <= slice_product(op_data[47:32], 1'b0, op_w_b[15:0]);
  end

  // Complex terms: A = R w_a to u_j and B = conj(R) w_b to u_k, or on a
  // diagonal word the two real entries times their own channel
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      full_product[i] = {prod_high[i][31:0], 16'd0} + {{16{prod_low[i][31]}}, prod_low[i]};
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= prod_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    term_first <= prod_first;
    term_last <= prod_last;
    term_target_a <= prod_target_a;
    term_target_b <= prod_target_b;
    if (prod_diagonal) begin
      term_a_re <= TERM_BITS'($signed(full_product[0]));
      term_a_im <= TERM_BITS'($signed(full_product[2]));
      term_b_re <= TERM_BITS'($signed(full_product[7]));
      term_b_im <= TERM_BITS'($signed(full_product[5]));
    end else begin
      term_a_re <= TERM_BITS'($signed(full_product[0])) - TERM_BITS'($signed(full_product[1]));
      term_a_im <= TERM_BITS'($signed(full_product[2])) + TERM_BITS'($signed(full_product[3]));
      term_b_re <= TERM_BITS'($signed(full_product[4])) + TERM_BITS'($signed(full_product[5]));
      term_b_im <= TERM_BITS'($signed(full_product[6])) - TERM_BITS'($signed(full_product[7]));
    end
  end

  // Accumulators
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (term_valid) begin
        if (term_target_a == 3'(c)) begin
          u_re[c] <= (term_first ? '0 : u_re[c]) + U_BITS'($signed(term_a_re));
          u_im[c] <= (term_first ? '0 : u_im[c]) + U_BITS'($signed(term_a_im));
        end else if (term_target_b == 3'(c)) begin
          u_re[c] <= (term_first ? '0 : u_re[c]) + U_BITS'($signed(term_b_re));
          u_im[c] <= (term_first ? '0 : u_im[c]) + U_BITS'($signed(term_b_im));
        end else if (term_first) begin
          u_re[c] <= '0;
          u_im[c] <= '0;
        end
      end else if (start_vector) begin
        // First iteration's diagonal term R[m][m] * 16384, known from the search
        u_re[c] <= (pick_nonzero & (pick_channel == 3'(c))) ? U_BITS'($signed({pick_value, 14'd0})) : '0;
        u_im[c] <= '0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_last <= 1'b0;
    end else begin
      acc_last <= term_valid & term_last;
    end
  end

  // Power-of-two normalization
  always_comb begin
    magnitude_or = '0;
    for (int c = 0; c < 8; c++) begin
      magnitude_or = magnitude_or | magnitude(u_re[c]) | magnitude(u_im[c]);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      norm_ready <= 1'b0;
    end else begin
      norm_ready <= acc_last & (state == SOLVE_ITERATE);
    end
  end

  always_ff @(posedge gated_clk) begin
    norm_bits <= bit_length(magnitude_or);
  end

  // w shifts left by 15 - norm_bits when the largest part is under 2^14
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (start_vector) begin
        w_re[c] <= (pick_nonzero & (pick_channel == 3'(c))) ? 16'd16384 : 16'd0;
        w_im[c] <= '0;
      end else if (norm_ready) begin
        w_re[c] <= 16'($signed({u_re[c], 15'd0}) >>> norm_bits);
        w_im[c] <= 16'($signed({u_im[c], 15'd0}) >>> norm_bits);
      end else if (acc_last & (state == SOLVE_SCALE_WAIT)) begin
        w_re[c] <= round_sample(u_re[c]);
        w_im[c] <= round_sample(u_im[c]);
      end
    end
  end

  // Bit-serial square root and reciprocal; the remainder stays under 2^19 in both
  assign root_shifted = {remainder[18:0], u_re[0][2 * step +: 2]};
  assign root_trial = {root, 2'b01};
  assign divide_shifted = {remainder[17:0], 1'b0};

  always_ff @(posedge gated_clk) begin
    if ((state == SOLVE_SQUARES_WAIT) & acc_last) begin
      remainder <= '0;
      root <= '0;
    end else if (state == SOLVE_ROOT) begin
      if (root_shifted >= 21'(root_trial)) begin
        remainder <= 19'(root_shifted - 21'(root_trial));
        root <= {root[16:0], 1'b1};
      end else begin
        remainder <= 19'(root_shifted);
        root <= {root[16:0], 1'b0};
      end
      if (step == 5'd0) begin
        remainder <= 19'd8192;
      end
    end else if (state == SOLVE_DIVIDE) begin
      if (divide_shifted >= 19'(root)) begin
        remainder <= divide_shifted - 19'(root);
        quotient <= {quotient[17:0], 1'b1};
      end else begin
        remainder <= divide_shifted;
        quotient <= {quotient[17:0], 1'b0};
      end
    end
  end

  // Sequence
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= SOLVE_IDLE;
      vec_slot <= '0;
      vec_write <= 1'b0;
      norm_count <= '0;
      pseudo_count <= '0;
      step <= '0;
    end else begin
      vec_write <= 1'b0;
      case (state)
        SOLVE_IDLE: begin
          if (cov_avail) begin
            vec_slot <= cov_slot;
            norm_count <= '0;
            state <= SOLVE_ITERATE;
          end
        end

        SOLVE_ITERATE: begin
          if (norm_ready) begin
            norm_count <= norm_count + 3'd1;
            if (norm_count == 3'(PASSES - 1)) begin
              pseudo_count <= '0;
              state <= SOLVE_SQUARES;
            end
          end
        end

        SOLVE_SQUARES: begin
          pseudo_count <= pseudo_count + 3'd1;
          if (pseudo_count == 3'd7) begin
            state <= SOLVE_SQUARES_WAIT;
          end
        end

        SOLVE_SQUARES_WAIT: begin
          if (acc_last) begin
            step <= 5'd17;
            state <= SOLVE_ROOT;
          end
        end

        SOLVE_ROOT: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            step <= 5'd18;
            state <= SOLVE_DIVIDE;
          end
        end

        SOLVE_DIVIDE: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            pseudo_count <= '0;
            state <= SOLVE_SCALE;
          end
        end

        SOLVE_SCALE: begin
          pseudo_count <= pseudo_count + 3'd1;
          if (pseudo_count == 3'd3) begin
            state <= SOLVE_SCALE_WAIT;
          end
        end

        SOLVE_SCALE_WAIT: begin
          if (acc_last) begin
            vec_write <= 1'b1;
            state <= SOLVE_WRITE;
          end
        end

        default: begin
          state <= SOLVE_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      vec_data[32 * c +: 32] = {w_im[c], w_re[c]};
    end
  end

endmodule
