// Unit testbench of the burst detector and the descriptor queue
`timescale 1ns/1ps

module dim_detector_tb #(
  parameter int SLOT_CYCLES = 8
);

  import dim_pkg::*;

  // Clock, reset and slot timing
  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic [4:0] slot_phase;
  logic slot_last;

  always #4 clk = ~clk;

  dim_slot_timer #(.SLOT_CYCLES(SLOT_CYCLES)) u_slot_timer (
    .clk        (clk),
    .reset_n    (reset_n),
    .slot_phase (slot_phase),
    .slot_last  (slot_last)
  );

  // Stimulus items, one a slot
  typedef struct {
    bit              valid;
    bit [255:0]      data;
    bit              first;
    bit              last;
    bit [CFG_BITS-1:0] cfg;
    bit              hold_pops;
    bit              force_busy;
    bit              quiet;
    int              tag;
  } item_t;

  item_t items[$];

  // Live bus, loaded at the slot boundary as the ingress does
  logic                live_valid = 1'b0;
  logic [POS_BITS-1:0] live_pos = '0;
  logic [255:0]        live_data = '0;
  logic                live_first = 1'b0;
  logic                live_last = 1'b0;
  logic [CFG_BITS-1:0] cfg_shadow = CFG_RESET;

  logic                pend_valid = 1'b0;
  logic [POS_BITS-1:0] pend_pos = '0;
  logic [255:0]        pend_data = '0;
  logic                pend_first = 1'b0;
  logic                pend_last = 1'b0;

  always_ff @(posedge clk) begin
    if (slot_last) begin
      live_valid <= pend_valid;
      live_pos <= pend_pos;
      live_data <= pend_data;
      live_first <= pend_first;
      live_last <= pend_last;
    end
  end

  // Devices under test
  logic                    det_valid;
  logic                    det_vote;
  logic [255:0]            det_data;
  logic                    pre_close;
  logic [POS_BITS-1:0]     pre_first;
  logic [POS_BITS-1:0]     pre_last;
  logic                    pre_has_vote;
  logic                    pre_continuation;
  logic                    post_close;
  logic [POS_BITS-1:0]     post_first;
  logic [POS_BITS-1:0]     post_last;
  logic                    post_has_vote;
  logic                    post_continuation;
  logic                    drain_free = 1'b1;
  logic                    drain_take;
  logic [SLOT_ID_BITS-1:0] drain_slot;
  logic                    pre_move;
  logic                    pre_clear;
  logic                    post_move;
  logic                    post_clear;
  logic                    alloc_valid;
  logic [SLOT_ID_BITS-1:0] alloc_slot;
  logic                    full;
  logic                    head_valid;
  logic [POS_BITS-1:0]     head_first;
  logic [POS_BITS-1:0]     head_last;
  logic [SLOT_ID_BITS-1:0] head_slot;
  logic [1:0]              head_mode;
  logic                    next_valid;
  logic [SLOT_ID_BITS-1:0] next_slot;
  logic [1:0]              next_mode;
  logic                    pop = 1'b0;

  dim_detector u_detector (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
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

  dim_descriptor_queue u_descriptor (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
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
    .full              (full),
    .head_valid        (head_valid),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_slot         (head_slot),
    .head_mode         (head_mode),
    .next_valid        (next_valid),
    .next_slot         (next_slot),
    .next_mode         (next_mode),
    .pop               (pop)
  );

  logic [23:0] rtl_floor [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_floor
    assign rtl_floor[c] = u_detector.gen_channel[c].u_channel.floor;
  end

  // Scenario events that the run must reach
  int n_votes = 0;
  int n_gap = 0;
  int n_cut = 0;
  int n_tlast = 0;
  int n_pre_post = 0;
  int n_tail_no_vote = 0;
  int n_own = 0;
  int n_reuse = 0;
  int n_unrepaired = 0;
  int n_inherit_unrepaired = 0;
  int n_clipped_start = 0;
  int n_close_after_6 = 0;
  int n_vote_on_gap = 0;
  int m_last_close;
  int n_pops = 0;

  // Closings of tagged chirps, as chirp indices, from the model and by hand
  typedef struct {
    int tag;
    bit post;
    int first;
    int last;
    bit has_vote;
    bit continues;
  } closing_t;

  closing_t model_closings[$];
  closing_t hand_closings[$];
  int hand_tags[$];
  int m_tag;

  function automatic void log_closing(bit post, int first, int last, bit has_vote, bit continues);
    closing_t entry;
    if (m_tag != 0) begin
      entry.tag = m_tag;
      entry.post = post;
      entry.first = first;
      entry.last = last;
      entry.has_vote = has_vote;
      entry.continues = continues;
      model_closings.push_back(entry);
    end
  endfunction

  // Reference model of the detector
  typedef struct {
    bit          valid;
    bit          vote;
    bit          quiet;
    int          pos;
    bit          pre_close;
    bit          pre_cut;
    int          pre_first;
    int          pre_last;
    bit          pre_has_vote;
    bit          pre_continuation;
    bit          post_close;
    int          post_first;
    int          post_last;
    bit          post_has_vote;
    bit          post_continuation;
    int          floor [CHANNELS];
  } expect_t;

  int m_floor [CHANNELS];
  int m_envelope_prev [CHANNELS];
  int m_thr_env;
  int m_thr_slope;
  int m_k;
  int m_d_pre;
  int m_d_post;
  int m_tau;
  bit m_open;
  int m_start;
  int m_end;
  bit m_has_vote;
  bit m_continues;
  int m_index;
  int m_base;
  int m_next_pos;
  int positions_seen;

  function automatic int magnitude(logic signed [15:0] value);
    return (value < 0) ? -int'(value) : int'(value);
  endfunction

  function automatic int wrap(int position);
    return position & 1023;
  endfunction

  function automatic expect_t model_step(item_t it);
    expect_t x;
    int e [CHANNELS];
    int hits;
    int shift;
    bit burst_on;
    x = '{default: 0};
    x.valid = it.valid;
    x.quiet = it.quiet;
    if (it.valid) begin
      if (it.first) begin
        m_thr_env = int'(it.cfg[CFG_THR_ENV_LSB +: 8]);
        m_thr_slope = int'(it.cfg[CFG_THR_SLOPE_LSB +: 8]);
        m_k = int'(it.cfg[CFG_K_LSB +: 4]);
        m_d_pre = int'(it.cfg[CFG_D_PRE_LSB +: 6]);
        m_d_post = int'(it.cfg[CFG_D_POST_LSB +: 6]);
        m_tau = int'(it.cfg[CFG_TAU_LSB +: 4]);
        m_index = 0;
        m_base = m_next_pos;
        m_last_close = -1000;
        m_tag = it.tag;
      end else begin
        m_index++;
      end
      x.pos = m_next_pos;
      m_next_pos = wrap(m_next_pos + 1);
      positions_seen++;

      hits = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int a;
        int b;
        int slope;
        int f_int;
        a = magnitude(it.data[32*c +: 16]);
        b = magnitude(it.data[32*c+16 +: 16]);
        e[c] = ((a > b) ? a : b) + (((a > b) ? b : a) >> 1);
        slope = (m_index == 0) ? 0 : ((e[c] > m_envelope_prev[c]) ? e[c] - m_envelope_prev[c] : m_envelope_prev[c] - e[c]);
        f_int = m_floor[c] >> 8;
        if ((16 * e[c] > m_thr_env * f_int) || (16 * slope > m_thr_slope * f_int)) begin
          hits++;
        end
        m_envelope_prev[c] = e[c];
      end
      x.vote = (hits >= m_k);

      // Step 1, gap closing
      if (m_open && m_index > m_end + 64 + m_d_pre) begin
        x.pre_close = 1;
        x.pre_first = wrap(m_base + m_start);
        x.pre_last = wrap(m_base + m_end);
        x.pre_has_vote = m_has_vote;
        x.pre_continuation = m_continues;
        log_closing(0, m_start, m_end, m_has_vote, m_continues);
        m_open = 0;
        m_last_close = m_index;
        if (x.vote) n_vote_on_gap++;
      end

      // Step 2, vote
      if (x.vote && !m_open) begin
        m_open = 1;
        m_start = (m_index > m_d_pre) ? m_index - m_d_pre : 0;
        if (m_index < m_d_pre) n_clipped_start++;
        m_has_vote = 0;
        m_continues = 0;
      end
      if (x.vote) begin
        m_end = m_index + m_d_post;
      end
      burst_on = x.vote || m_open;

      // Step 3, cut
      if (m_open && m_index >= m_start + 512 && m_end >= m_start + 512) begin
        x.pre_close = 1;
        x.pre_cut = 1;
        x.pre_first = wrap(m_base + m_start);
        x.pre_last = wrap(m_base + m_start + 511);
        x.pre_has_vote = m_has_vote;
        x.pre_continuation = m_continues;
        log_closing(0, m_start, m_start + 511, m_has_vote, m_continues);
        m_last_close = m_index;
        m_start += 512;
        m_has_vote = 0;
        m_continues = 1;
      end

      // Step 4, accumulation
      if (x.vote) begin
        m_has_vote = 1;
      end

      // Step 5, TLAST
      if (it.last && m_open) begin
        x.post_close = 1;
        x.post_first = wrap(m_base + m_start);
        x.post_last = wrap(m_base + ((m_end < m_index) ? m_end : m_index));
        x.post_has_vote = m_has_vote;
        x.post_continuation = m_continues;
        log_closing(1, m_start, (m_end < m_index) ? m_end : m_index, m_has_vote, m_continues);
        m_open = 0;
        if (m_index - m_last_close == 6) n_close_after_6++;
      end

      // Floors
      shift = burst_on ? m_tau + 4 : m_tau;
      for (int c = 0; c < CHANNELS; c++) begin
        int diff;
        diff = (e[c] << 8) - m_floor[c];
        m_floor[c] = m_floor[c] + (diff >>> shift);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      x.floor[c] = m_floor[c];
    end
    return x;
  endfunction

  // Reference model of the descriptor queue
  typedef struct {
    int first;
    int last;
    int slot;
    int mode;
  } entry_t;

  entry_t m_entries[$];
  int m_prev_mode = int'(MODE_UNREPAIRED);
  int m_prev_slot = 0;
  int m_alloc = 0;

  function automatic bit desc_step(bit has_vote, bit continues, int first, int last, bit free_now);
    entry_t d;
    bit own;
    own = has_vote && free_now;
    d.first = first;
    d.last = last;
    if (own) begin
      d.mode = int'(MODE_OWN);
      d.slot = m_alloc;
      m_alloc = (m_alloc + 1) % 64;
    end else if (has_vote && !continues) begin
      d.mode = int'(MODE_UNREPAIRED);
      d.slot = m_prev_slot;
    end else begin
      d.mode = (m_prev_mode == int'(MODE_UNREPAIRED)) ? int'(MODE_UNREPAIRED) : int'(MODE_REUSE);
      d.slot = m_prev_slot;
    end
    if (d.mode == int'(MODE_OWN)) n_own++;
    if (d.mode == int'(MODE_REUSE)) n_reuse++;
    if (d.mode == int'(MODE_UNREPAIRED)) n_unrepaired++;
    if (!own && !(has_vote && !continues) && m_prev_mode == int'(MODE_UNREPAIRED)) n_inherit_unrepaired++;
    m_prev_mode = d.mode;
    m_prev_slot = d.slot;
    m_entries.push_back(d);
    return own;
  endfunction

  // Checking
  int errors = 0;
  int cycle = 0;
  expect_t expq[$];
  bit free_boundary = 1'b0;
  int busy = 0;
  int busy_cycles = 12 * SLOT_CYCLES;
  bit force_busy = 1'b0;
  bit hold_pops = 1'b0;
  bit exp_pre_move;
  bit exp_pre_clear;
  bit exp_post_move;
  bit exp_post_clear;
  bit exp_take [2];
  int exp_take_slot [2];
  bit stimulus_done = 1'b0;
  bit full_seen = 1'b0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_det();
    expect_t x;
    x = expq.pop_front();
    if (det_valid !== x.valid) fail($sformatf("det_valid %0b, model %0b", det_valid, x.valid));
    if (x.valid) begin
      if (det_vote !== x.vote) fail($sformatf("det_vote %0b at %0d, model %0b", det_vote, x.pos, x.vote));
      if (x.quiet && det_vote) fail("vote where the floor must hold the noise out");
    end
    if (pre_close !== x.pre_close) fail($sformatf("pre_close %0b, model %0b", pre_close, x.pre_close));
    if (post_close !== x.post_close) fail($sformatf("post_close %0b, model %0b", post_close, x.post_close));
    if (x.pre_close && (int'(pre_first) != x.pre_first || int'(pre_last) != x.pre_last ||
                        pre_has_vote !== x.pre_has_vote || pre_continuation !== x.pre_continuation)) begin
      fail($sformatf("pre closing [%0d, %0d] vote %0b cont %0b, model [%0d, %0d] vote %0b cont %0b",
                     pre_first, pre_last, pre_has_vote, pre_continuation,
                     x.pre_first, x.pre_last, x.pre_has_vote, x.pre_continuation));
    end
    if (x.post_close && (int'(post_first) != x.post_first || int'(post_last) != x.post_last ||
                         post_has_vote !== x.post_has_vote || post_continuation !== x.post_continuation)) begin
      fail($sformatf("post closing [%0d, %0d] vote %0b cont %0b, model [%0d, %0d] vote %0b cont %0b",
                     post_first, post_last, post_has_vote, post_continuation,
                     x.post_first, x.post_last, x.post_has_vote, x.post_continuation));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (int'(rtl_floor[c]) != x.floor[c]) fail($sformatf("floor %0d is %06h, model %06h", c, rtl_floor[c], x.floor[c]));
    end

    // Modes of this slot's closings
    exp_take[0] = 1'b0;
    exp_take[1] = 1'b0;
    exp_pre_move = 1'b0;
    exp_post_move = 1'b0;
    exp_pre_clear = x.pre_close;
    exp_post_clear = x.post_close;
    if (x.valid && x.vote) n_votes++;
    if (x.pre_close) begin
      exp_take_slot[0] = m_alloc;
      exp_pre_move = desc_step(x.pre_has_vote, x.pre_continuation, x.pre_first, x.pre_last, free_boundary);
      exp_pre_clear = ~exp_pre_move;
      exp_take[0] = exp_pre_move;
      if (x.pre_cut) n_cut++; else n_gap++;
      if (!x.pre_has_vote) n_tail_no_vote++;
    end
    if (x.post_close) begin
      exp_take_slot[1] = m_alloc;
      exp_post_move = desc_step(x.post_has_vote, x.post_continuation, x.post_first, x.post_last,
                                free_boundary && !exp_pre_move);
      exp_post_clear = ~exp_post_move;
      exp_take[1] = exp_post_move;
      n_tlast++;
    end
    if (x.pre_close && x.post_close) n_pre_post++;
  endtask

  task automatic check_queue();
    if (head_valid) begin
      if (m_entries.size() == 0) begin
        fail("head valid with no descriptor in the model");
      end else if (int'(head_first) != m_entries[0].first || int'(head_last) != m_entries[0].last ||
                   int'(head_mode) != m_entries[0].mode ||
                   (m_entries[0].mode != int'(MODE_UNREPAIRED) && int'(head_slot) != m_entries[0].slot)) begin
        fail($sformatf("head [%0d, %0d] slot %0d mode %0d, model [%0d, %0d] slot %0d mode %0d",
                       head_first, head_last, head_slot, head_mode,
                       m_entries[0].first, m_entries[0].last, m_entries[0].slot, m_entries[0].mode));
      end
    end
    if (next_valid) begin
      if (!head_valid) begin
        fail("next valid without head");
      end else if (m_entries.size() < 2) begin
        fail("next valid with one descriptor in the model");
      end else if (int'(next_mode) != m_entries[1].mode ||
                   (m_entries[1].mode != int'(MODE_UNREPAIRED) && int'(next_slot) != m_entries[1].slot)) begin
        fail($sformatf("next slot %0d mode %0d, model slot %0d mode %0d",
                       next_slot, next_mode, m_entries[1].slot, m_entries[1].mode));
      end
    end
  endtask

  // Checking starts in the first slot after reset
  bit started = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (reset_n && slot_phase == 5'd0) begin
      started = 1'b1;
    end
    if (started) begin
      pop <= 1'b0;

      // Detector bus and this slot's modes
      if (slot_phase == 5'd0) begin
        check_det();
      end

      // Lane actions hold for the whole slot
      if (pre_move !== exp_pre_move || pre_clear !== exp_pre_clear ||
          post_move !== exp_post_move || post_clear !== exp_post_clear) begin
        fail($sformatf("lane actions %b, model %b", {pre_move, pre_clear, post_move, post_clear},
                       {exp_pre_move, exp_pre_clear, exp_post_move, exp_post_clear}));
      end

      // Drain claims and slot allocation
      begin
        bit want;
        int want_slot;
        want = (slot_phase == 5'd0) ? exp_take[0] : (slot_phase == 5'd1) ? exp_take[1] : 1'b0;
        want_slot = (slot_phase == 5'd0) ? exp_take_slot[0] : exp_take_slot[1];
        if (drain_take !== want || alloc_valid !== want) fail($sformatf("drain_take %0b alloc_valid %0b, model %0b", drain_take, alloc_valid, want));
        if (want && (int'(drain_slot) != want_slot || int'(alloc_slot) != want_slot)) begin
          fail($sformatf("drain slot %0d alloc slot %0d, model %0d", drain_slot, alloc_slot, want_slot));
        end
      end

      // Scripted drain copy, busy for a fixed time after each claim
      if (drain_take) begin
        busy = busy_cycles;
      end else if (busy > 0) begin
        busy--;
      end

      // Queue head and pops
      check_queue();
      if (slot_last) begin
        if (full !== (m_entries.size() >= 60)) fail($sformatf("full %0b with %0d descriptors", full, m_entries.size()));
        if (full) full_seen = 1'b1;
        if (m_entries.size() > 64) fail("scenario overfills the descriptor queue");
      end
      if (head_valid && !hold_pops && ($urandom % 4 == 0)) begin
        pop <= 1'b1;
        void'(m_entries.pop_front());
        n_pops++;
      end

      // Next stimulus item
      if (slot_last) begin
        item_t it;
        if (items.size() > 0) begin
          it = items.pop_front();
        end else begin
          it = '{default: 0};
          it.cfg = cfg_shadow;
          stimulus_done = 1'b1;
        end
        cfg_shadow <= it.cfg;
        force_busy = it.force_busy;
        hold_pops = it.hold_pops;
        pend_valid <= it.valid;
        pend_pos <= POS_BITS'(m_next_pos);
        pend_data <= it.data;
        pend_first <= it.first;
        pend_last <= it.last;
        expq.push_back(model_step(it));
      end
      drain_free <= (busy == 0) && !force_busy;
      if (slot_last) begin
        free_boundary = (busy == 0) && !force_busy;
      end
    end
  end

  // Stimulus builders
  typedef struct {
    int      lo;
    int      hi;
    bit [7:0] channels;
    int      amp;
  } burst_t;

  function automatic bit [CFG_BITS-1:0] cfg(int thr_env, int thr_slope, int k, int d_pre, int d_post, int tau);
    bit [CFG_BITS-1:0] word;
    word = '0;
    word[CFG_THR_ENV_LSB +: 8] = 8'(thr_env);
    word[CFG_THR_SLOPE_LSB +: 8] = 8'(thr_slope);
    word[CFG_K_LSB +: 4] = 4'(k);
    word[CFG_D_PRE_LSB +: 6] = 6'(d_pre);
    word[CFG_D_POST_LSB +: 6] = 6'(d_post);
    word[CFG_TAU_LSB +: 4] = 4'(tau);
    return word;
  endfunction

  function automatic bit [15:0] noise_value(int amp);
    return 16'($signed($urandom_range(0, 2 * amp)) - amp);
  endfunction

  function automatic bit [15:0] burst_value(int amp);
    return ($urandom % 2 == 0) ? 16'(amp) : 16'(-amp);
  endfunction

  bit [CFG_BITS-1:0] current_cfg = CFG_RESET;
  int chirp_tag = 0;
  bit tag_pending = 0;

  // A closing worked out by hand for the next tagged chirp
  task automatic hand(bit post, int first, int last, bit has_vote, bit continues);
    closing_t entry;
    entry.tag = chirp_tag;
    entry.post = post;
    entry.first = first;
    entry.last = last;
    entry.has_vote = has_vote;
    entry.continues = continues;
    hand_closings.push_back(entry);
  endtask

  task automatic tag_chirp();
    chirp_tag++;
    tag_pending = 1;
    hand_tags.push_back(chirp_tag);
  endtask

  task automatic add_idle(int slots, bit hold = 0, bit busy_all = 0);
    for (int n = 0; n < slots; n++) begin
      item_t it;
      it = '{default: 0};
      it.cfg = current_cfg;
      it.hold_pops = hold;
      it.force_busy = busy_all;
      items.push_back(it);
    end
  endtask

  // One chirp: noise on every channel, bursts of constant envelope on some,
  // an optional noise step, idle slots in between positions, and an optional
  // configuration change inside the chirp that must act only from the next.
  task automatic add_chirp(int length, bit [CFG_BITS-1:0] chirp_cfg, int noise, burst_t bursts[$],
                           int idle_percent = 0, int step_at = -1, int step_noise = 0,
                           int quiet_from = -1, int quiet_to = -1, bit hold = 0, bit busy_all = 0,
                           int change_at = -1, bit [CFG_BITS-1:0] change_cfg = '0);
    current_cfg = chirp_cfg;
    for (int i = 0; i < length; i++) begin
      item_t it;
      if (i > 0 && $urandom_range(0, 99) < idle_percent) begin
        add_idle(1, hold, busy_all);
      end
      if (i == change_at) begin
        current_cfg = change_cfg;
      end
      it = '{default: 0};
      it.valid = 1;
      it.first = (i == 0);
      it.last = (i == length - 1);
      it.cfg = current_cfg;
      it.hold_pops = hold;
      it.force_busy = busy_all;
      it.quiet = (i >= quiet_from && i < quiet_to);
      it.tag = tag_pending ? chirp_tag : 0;
      for (int c = 0; c < CHANNELS; c++) begin
        bit in_burst;
        int amp;
        in_burst = 0;
        amp = (step_at >= 0 && i >= step_at) ? step_noise : noise;
        foreach (bursts[b]) begin
          if (i >= bursts[b].lo && i < bursts[b].hi && bursts[b].channels[c]) begin
            in_burst = 1;
            amp = bursts[b].amp;
          end
        end
        if (in_burst) begin
          it.data[32*c +: 16] = burst_value(amp);
          it.data[32*c+16 +: 16] = burst_value(amp / 2);
        end else begin
          it.data[32*c +: 16] = noise_value(amp);
          it.data[32*c+16 +: 16] = noise_value(amp);
        end
      end
      items.push_back(it);
    end
    add_idle(2 + $urandom_range(0, 3), hold, busy_all);
    tag_pending = 0;
  endtask

  function automatic burst_t burst(int lo, int hi, bit [7:0] channels, int amp = 8000);
    burst_t b;
    b.lo = lo;
    b.hi = hi;
    b.channels = channels;
    b.amp = amp;
    return b;
  endfunction

  task automatic build_scenarios();
    burst_t none[$];
    none = {};

    // Start-up from a full-scale floor: noise alone never votes
    // Closings worked out by hand count a slope vote on the first noise
    // position after each burst, since the envelope falls by far more than
    // four times the floor there.
    tag_chirp();
    add_chirp(300, cfg(8'h40, 8'h40, 3, 8, 8, 2), 300, none, 0, -1, 0, 0, 300);

    // Bursts on four channels that merge across a short gap, and one on two
    // channels that K = 3 ignores; the K = 1 set inside the chirp acts later
    tag_chirp();
    hand(0, 92, 168, 1, 0);
    add_chirp(500, cfg(8'h40, 8'h40, 3, 8, 8, 6), 300,
              '{burst(100, 120, 8'h0F), burst(150, 160, 8'h0F), burst(300, 305, 8'h03)},
              20, -1, 0, -1, -1, 0, 0, 250, cfg(8'h40, 8'h40, 1, 8, 8, 6));

    // K variations
    tag_chirp();
    hand(0, 42, 68, 1, 0);
    add_chirp(200, cfg(8'h40, 8'h40, 1, 8, 8, 6), 300, '{burst(50, 60, 8'h10, 6000)}, 10);
    tag_chirp();
    hand(0, 32, 53, 1, 0);
    add_chirp(250, cfg(8'h40, 8'h40, 8, 8, 8, 6), 300, '{burst(40, 45, 8'hFF), burst(120, 125, 8'h7F)}, 10);
    tag_chirp();
    add_chirp(120, cfg(8'h40, 8'h40, 9, 8, 8, 6), 300, '{burst(40, 50, 8'hFF)}, 10, -1, 0, 0, 120);
    tag_chirp();
    hand(1, 0, 99, 1, 0);
    add_chirp(100, cfg(8'h40, 8'h40, 0, 8, 8, 6), 300, none, 10);

    // Let the floors settle after the K = 0 chirp
    add_chirp(200, cfg(8'h40, 8'h40, 3, 8, 8, 2), 300, none);

    // Dilation at its limits; a vote on the gap closing's position
    tag_chirp();
    hand(1, 0, 266, 1, 0);
    add_chirp(300, cfg(8'h40, 8'h40, 3, 63, 63, 6), 300, '{burst(10, 12, 8'hFF), burst(200, 203, 8'hFF)}, 10);
    tag_chirp();
    hand(0, 50, 51, 1, 0);
    hand(0, 116, 117, 1, 0);
    hand(0, 200, 201, 1, 0);
    add_chirp(300, cfg(8'h40, 8'h40, 3, 0, 0, 6), 300,
              '{burst(50, 51, 8'hFF), burst(116, 117, 8'hFF), burst(200, 201, 8'hFF)}, 10);

    // 520 voting positions, cut at 512
    tag_chirp();
    hand(0, 46, 557, 1, 0);
    hand(0, 558, 590, 1, 1);
    add_chirp(800, cfg(8'h40, 8'h40, 3, 4, 20, 10), 300, '{burst(50, 570, 8'h0F)}, 5);

    // 500 voting positions with D_POST of 20: the tail after the cut has no vote
    tag_chirp();
    hand(0, 50, 561, 1, 0);
    hand(0, 562, 570, 0, 1);
    add_chirp(800, cfg(8'h40, 8'h40, 3, 0, 20, 10), 300, '{burst(50, 550, 8'h0F)}, 5);

    // Gap closing at P-6 and TLAST at P
    tag_chirp();
    hand(0, 92, 117, 1, 0);
    hand(1, 182, 196, 1, 0);
    add_chirp(197, cfg(8'h40, 8'h40, 3, 8, 8, 6), 300, '{burst(100, 109, 8'hFF), burst(190, 197, 8'hFF)});

    // Cut at P-6 and TLAST at P
    tag_chirp();
    hand(0, 10, 521, 1, 0);
    hand(1, 522, 528, 1, 1);
    add_chirp(529, cfg(8'h40, 8'h40, 3, 0, 8, 10), 300, '{burst(10, 529, 8'h0F)});

    // Gap closing and TLAST on one position, with and without a new vote,
    // and with the drain copy held busy
    tag_chirp();
    hand(0, 92, 117, 1, 0);
    hand(1, 182, 190, 1, 0);
    add_chirp(191, cfg(8'h40, 8'h40, 3, 8, 8, 6), 300, '{burst(100, 109, 8'hFF), burst(190, 191, 8'hFF)});
    tag_chirp();
    hand(0, 92, 117, 1, 0);
    add_chirp(191, cfg(8'h40, 8'h40, 3, 8, 8, 6), 300, '{burst(100, 109, 8'hFF)});
    add_chirp(191, cfg(8'h40, 8'h40, 3, 8, 8, 6), 300, '{burst(100, 109, 8'hFF), burst(190, 191, 8'hFF)},
              0, -1, 0, -1, -1, 0, 1);

    // Bursts at chirp start and end
    tag_chirp();
    hand(0, 0, 24, 1, 0);
    hand(1, 139, 149, 1, 0);
    add_chirp(150, cfg(8'h40, 8'h40, 3, 8, 20, 6), 300, '{burst(0, 4, 8'hFF), burst(147, 150, 8'hFF)}, 10);

    // Drain copy busy for a whole burst: the first segment is unrepaired and
    // its continuation inherits that
    tag_chirp();
    hand(0, 10, 521, 1, 0);
    hand(1, 522, 568, 1, 1);
    add_chirp(600, cfg(8'h40, 8'h40, 3, 0, 8, 10), 300, '{burst(10, 560, 8'h0F)}, 5,
              -1, 0, -1, -1, 0, 1);

    // Noise step of 14 dB (amplitude times 5) after position 200
    add_chirp(2500, cfg(8'h40, 8'h40, 3, 8, 8, 6), 300, none, 0, 200, 1500, 1500, 2500);

    // Let the floors settle on the new noise, then fill the queue with
    // one-position chirps while the read side holds off
    add_chirp(200, cfg(8'h40, 8'h40, 3, 8, 8, 2), 1500, none);
    add_idle(8);
    for (int n = 0; n < 61; n++) begin
      add_chirp(1 + n % 2, cfg(8'h40, 8'h40, 0, 0, 0, 6), 300, none, 0, -1, 0, -1, -1, 1);
    end
    add_idle(40);

    // Random chirps
    for (int n = 0; n < 12; n++) begin
      int length;
      int lo;
      length = 64 + $urandom_range(0, 400);
      lo = $urandom_range(0, length - 1);
      add_chirp(length, cfg(8'h30 + $urandom_range(0, 32), 8'h30 + $urandom_range(0, 32), $urandom_range(1, 5),
                            $urandom_range(0, 63), $urandom_range(0, 63), $urandom_range(3, 8)),
                1500, '{burst(lo, lo + $urandom_range(1, 80), 8'($urandom_range(0, 255)), 9000)},
                $urandom_range(0, 40));
    end
  endtask

  // Run
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHANNELS; c++) begin
      m_floor[c] = 24'hFFFF00;
      m_envelope_prev[c] = 0;
    end
    m_next_pos = 0;
    positions_seen = 0;
    m_open = 0;
    begin
      item_t nothing;
      expect_t idle;
      nothing = '{default: 0};
      idle = model_step(nothing);
      expq.push_back(idle);
      expq.push_back(idle);
    end
    build_scenarios();
    $display("slot of %0d cycles, %0d stimulus slots", SLOT_CYCLES, items.size());

    #1 reset_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    #1 reset_n = 1'b1;

    wait (stimulus_done);
    wait (m_entries.size() == 0);
    repeat (4 * SLOT_CYCLES) @(posedge clk);
    if (head_valid) fail("descriptor left in the queue");

    $display("positions %0d, votes %0d, gap closings %0d (%0d with a vote), cuts %0d, TLAST closings %0d (%0d six after a closing), pre and post in one slot %0d",
             positions_seen, n_votes, n_gap, n_vote_on_gap, n_cut, n_tlast, n_close_after_6, n_pre_post);
    $display("descriptors: own %0d, reuse %0d, unrepaired %0d (inherited %0d), tails without a vote %0d, pops %0d, full seen %0b",
             n_own, n_reuse, n_unrepaired, n_inherit_unrepaired, n_tail_no_vote, n_pops, full_seen);
    if (n_votes == 0 || n_gap == 0 || n_cut < 3 || n_tlast == 0 || n_pre_post < 2 || n_tail_no_vote == 0 ||
        n_pops <= 64 || !full_seen || positions_seen <= 1024 || n_own == 0 || n_reuse == 0 ||
        n_unrepaired == 0 || n_inherit_unrepaired == 0 || n_clipped_start == 0 || n_close_after_6 < 2 ||
        n_vote_on_gap < 3) begin
      fail("a scenario did not reach its event");
    end
    foreach (hand_tags[t]) begin
      closing_t from_model[$];
      closing_t from_hand[$];
      from_model = model_closings.find(entry) with (entry.tag == hand_tags[t]);
      from_hand = hand_closings.find(entry) with (entry.tag == hand_tags[t]);
      if (from_model != from_hand) begin
        fail($sformatf("chirp %0d closings differ from the ones worked out by hand", hand_tags[t]));
        foreach (from_model[n]) begin
          $display("  model %p", from_model[n]);
        end
        foreach (from_hand[n]) begin
          $display("  hand  %p", from_hand[n]);
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
