// Unit testbench of the MAC lanes against a model of the specification's arithmetic
`timescale 1ns/1ps

module dim_lane_array_tb;

  parameter int NUM_LANES = 7;

  localparam int SLOT_CYCLES = (54 + NUM_LANES - 1) / NUM_LANES;
  localparam int ACC_BITS = 42;
  localparam int FULL_SCALE_SLOTS = 512;
  localparam int RANDOM_SLOTS = 3000;
  localparam longint ROUND = 64'sd16384;

  // Clock, reset and slot timing
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic [4:0] slot_phase = '0;
  logic slot_last;

  always #4 clk = ~clk;

  assign slot_last = (slot_phase == 5'(SLOT_CYCLES - 1));

  // Per-slot buses, loaded at the end of each slot as registers
  logic         acc_valid = 1'b0;
  logic [255:0] acc_data = '0;
  logic         pre_move = 1'b0;
  logic         pre_clear = 1'b0;
  logic         post_move = 1'b0;
  logic         post_clear = 1'b0;
  logic         y_valid = 1'b0;
  logic [255:0] y_data = '0;
  logic         proj_valid = 1'b0;
  logic [255:0] proj_vector = '0;
  logic [3:0]   proj_flags = '0;
  logic [5:0]   drain_index = '0;

  logic                z_valid;
  logic [255:0]        z_data;
  logic [3:0]          z_flags;
  logic                drain_loaded;
  logic [ACC_BITS-1:0] drain_re;
  logic [ACC_BITS-1:0] drain_im;

  dim_lane_array #(.NUM_LANES(NUM_LANES)) dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .slot_phase   (slot_phase),
    .slot_last    (slot_last),
    .acc_valid    (acc_valid),
    .acc_data     (acc_data),
    .pre_move     (pre_move),
    .pre_clear    (pre_clear),
    .post_move    (post_move),
    .post_clear   (post_clear),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .proj_valid   (proj_valid),
    .proj_vector  (proj_vector),
    .proj_flags   (proj_flags),
    .z_valid      (z_valid),
    .z_data       (z_data),
    .z_flags      (z_flags),
    .drain_loaded (drain_loaded),
    .drain_index  (drain_index),
    .drain_re     (drain_re),
    .drain_im     (drain_im)
  );

  // Model state
  typedef struct {
    longint cycle;
    longint re [36];
    longint im [36];
  } drain_event_t;

  typedef struct {
    longint       start;
    logic [255:0] data;
    logic [3:0]   flags;
  } z_event_t;

  longint       now = 0;
  longint       acc_re [36];
  longint       acc_im [36];
  longint       copy_re [36];
  longint       copy_im [36];
  bit           copy_valid = 1'b0;
  int           accumulated = 0;
  drain_event_t drain_queue [$];
  z_event_t     z_queue [$];
  int           latency = -1;
  int           errors = 0;
  int           z_checked = 0;
  int           drains_checked = 0;
  int           entries_checked = 0;
  int           s_wrapped = 0;
  int           z_saturated = 0;
  int           slot_count = 0;
  int           reset_slot = -1;
  bit           post_last_slot = 1'b0;
  logic [255:0] fixed_pattern;

  function automatic longint part(input logic [255:0] bus, input int channel, input int high);
    return longint'($signed(bus[32 * channel + 16 * high +: 16]));
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // s is 19 bits; an s outside that range wraps (only vectors far above unit
  // norm get there)
  function automatic longint wrap19(input longint value);
    logic [18:0] bits;
    bits = value[18:0];
    return longint'($signed(bits));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", now, message);
  endtask

  // Covariance model
  task automatic accumulate(input logic [255:0] x);
    int entry;
    entry = 0;
    for (int j = 0; j < 8; j++) begin
      for (int k = j; k < 8; k++) begin
        acc_re[entry] += part(x, j, 0) * part(x, k, 0) + part(x, j, 1) * part(x, k, 1);
        acc_im[entry] += part(x, j, 1) * part(x, k, 0) - part(x, j, 0) * part(x, k, 1);
        if (acc_re[entry] >= (64'sd1 <<< 41) || acc_re[entry] < -(64'sd1 <<< 41) ||
            acc_im[entry] >= (64'sd1 <<< 41) || acc_im[entry] < -(64'sd1 <<< 41)) begin
          fail("stimulus exceeds the 42-bit accumulator range");
        end
        entry++;
      end
    end
  endtask

  task automatic schedule_move(input longint cycle);
    drain_event_t event_entry;
    event_entry.cycle = cycle;
    for (int e = 0; e < 36; e++) begin
      event_entry.re[e] = acc_re[e];
      event_entry.im[e] = acc_im[e];
    end
    drain_queue.push_back(event_entry);
    clear_model();
  endtask

  task automatic clear_model();
    for (int e = 0; e < 36; e++) begin
      acc_re[e] = 0;
      acc_im[e] = 0;
    end
    accumulated = 0;
  endtask

  // Projection model
  function automatic logic [255:0] project(input logic [255:0] y, input logic [255:0] v);
    longint sum_re;
    longint sum_im;
    longint s_re;
    longint s_im;
    longint p_re;
    longint p_im;
    longint z_re;
    longint z_im;
    logic [255:0] z;
    sum_re = 0;
    sum_im = 0;
    for (int j = 0; j < 8; j++) begin
      sum_re += part(v, j, 0) * part(y, j, 0) + part(v, j, 1) * part(y, j, 1);
      sum_im += part(v, j, 0) * part(y, j, 1) - part(v, j, 1) * part(y, j, 0);
    end
    s_re = (sum_re + ROUND) >>> 15;
    s_im = (sum_im + ROUND) >>> 15;
    if (wrap19(s_re) != s_re || wrap19(s_im) != s_im) s_wrapped++;
    s_re = wrap19(s_re);
    s_im = wrap19(s_im);
    for (int j = 0; j < 8; j++) begin
      p_re = part(v, j, 0) * s_re - part(v, j, 1) * s_im;
      p_im = part(v, j, 0) * s_im + part(v, j, 1) * s_re;
      z_re = part(y, j, 0) - ((p_re + ROUND) >>> 15);
      z_im = part(y, j, 1) - ((p_im + ROUND) >>> 15);
      if (z_re > 32767 || z_re < -32768 || z_im > 32767 || z_im < -32768) z_saturated++;
      z[32 * j +: 16] = sat16(z_re);
      z[32 * j + 16 +: 16] = sat16(z_im);
    end
    return z;
  endfunction

  // Stimulus
  logic         y_valid_next;
  logic [255:0] y_next;
  logic [255:0] v_next;
  logic [3:0]   flags_next;

  function automatic logic [15:0] random_part(input int kind);
    case (kind)
      0: return 16'($urandom);
      1: begin
        case ($urandom_range(4))
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'h0000;
          3: return 16'hffff;
          default: return 16'h0001;
        endcase
      end
      default: return 16'($signed($urandom_range(512)) - 256);
    endcase
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [255:0] random_snapshot();
    logic [255:0] snapshot;
    int kind;
    kind = $urandom_range(2);
    for (int i = 0; i < 16; i++) snapshot[16 * i +: 16] = random_part(kind);
    return snapshot;
  endfunction

  // A vector of about unit norm in Q1.15, scaled by gain / 16
  function automatic logic [255:0] scaled_vector(input logic [255:0] direction, input int gain);
    real norm;
    real value;
    logic [255:0] vector;
    norm = 0.0;
    for (int i = 0; i < 16; i++) begin
      value = real'($signed(direction[16 * i +: 16]));
      norm += value * value;
    end
    if (norm == 0.0) return '0;
    norm = $sqrt(norm);
    for (int i = 0; i < 16; i++) begin
      value = real'($signed(direction[16 * i +: 16])) * 32768.0 * real'(gain) / 16.0 / norm;
      if (value > 32767.0) value = 32767.0;
      if (value < -32768.0) value = -32768.0;
      vector[16 * i +: 16] = 16'($rtoi(value));
    end
    return vector;
  endfunction

  function automatic logic [255:0] random_vector(input logic [255:0] y);
    logic [255:0] vector;
    case ($urandom_range(8))
      0: return '0;
      1: return scaled_vector(y, 16);
      2: return scaled_vector(random_word(), $urandom_range(8, 16));
      3: return scaled_vector(random_word(), $urandom_range(16, 30));
      4: begin
        vector = '0;
        vector[16 * $urandom_range(15) +: 16] = $urandom_range(1) ? 16'h8000 : 16'h7fff;
        return vector;
      end
      5: return random_word();
      6: return y;
      default: return scaled_vector(random_snapshot(), 16);
    endcase
  endfunction

  task automatic next_slot();
    logic [255:0] y;
    logic [255:0] v;
    logic [3:0] flags;
    bit vote;
    bit pre_move_next;
    bit pre_clear_next;
    bit post_move_next;
    bit post_clear_next;
    logic [255:0] x;
    int full_scale_end;

    vote = 1'b0;
    x = random_snapshot();
    pre_move_next = 1'b0;
    pre_clear_next = 1'b0;
    post_move_next = 1'b0;
    post_clear_next = 1'b0;
    y = random_snapshot();
    v = random_vector(y);
    flags = 4'($urandom);
    full_scale_end = 10 + 2 * FULL_SCALE_SLOTS;

    if (slot_count < 10 || slot_count >= full_scale_end + RANDOM_SLOTS) begin
      y = '0;
    end else if (slot_count < 10 + FULL_SCALE_SLOTS) begin
      // every part at -32768, then moved after the slot's own accumulation
      vote = 1'b1;
      x = {16{16'h8000}};
      pre_clear_next = (slot_count == 10);
      post_move_next = (slot_count == 10 + FULL_SCALE_SLOTS - 1);
      y = {16{16'h8000}};
      if (slot_count % 3 == 0) v = scaled_vector(y, 16);
    end else if (slot_count < full_scale_end) begin
      // a fixed mix of both extremes, moved before the next slot's accumulation
      vote = 1'b1;
      x = fixed_pattern;
      y = fixed_pattern;
      if (slot_count % 2 == 0) v = scaled_vector(y, 16);
    end else begin
      vote = ($urandom_range(9) < 7);
      if (slot_count == full_scale_end) begin
        pre_move_next = 1'b1;
      end else if (!post_last_slot) begin
        case ($urandom_range(29))
          0, 1: pre_move_next = 1'b1;
          2: pre_clear_next = 1'b1;
          default: ;
        endcase
      end
      case ($urandom_range(29))
        0, 1: post_move_next = 1'b1;
        2: post_clear_next = 1'b1;
        default: ;
      endcase
    end

    // A segment never exceeds 512 positions
    if (vote && accumulated == FULL_SCALE_SLOTS && !pre_move_next && !pre_clear_next) begin
      pre_move_next = 1'b1;
    end

    // Model, in the order the closings act
    if (pre_move_next) schedule_move(now + 3);
    if (pre_clear_next) clear_model();
    if (vote) begin
      accumulate(x);
      accumulated++;
    end
    if (post_move_next) schedule_move(now + SLOT_CYCLES + 3);
    if (post_clear_next) clear_model();

    acc_valid <= vote;
    acc_data <= vote ? x : random_word();
    pre_move <= pre_move_next;
    pre_clear <= pre_clear_next;
    post_move <= post_move_next;
    post_clear <= post_clear_next;
    post_last_slot = post_move_next | post_clear_next;

    y_valid_next = (slot_count >= 10) && (slot_count < full_scale_end + RANDOM_SLOTS) && ($urandom_range(9) < 8);
    y_next = y;
    v_next = v;
    flags_next = flags;
    y_data <= y;
    proj_vector <= v;
    proj_flags <= flags;
    slot_count++;
  endtask

  // Slot counter and stimulus, acting at the clock edge like the real buses
  always @(posedge clk) begin
    now = now + 1;
    if (!reset_n) begin
      slot_phase <= '0;
      acc_valid <= 1'b0;
      pre_move <= 1'b0;
      pre_clear <= 1'b0;
      post_move <= 1'b0;
      post_clear <= 1'b0;
      y_valid <= 1'b0;
      proj_valid <= 1'b0;
      post_last_slot = 1'b0;
    end else begin
      slot_phase <= slot_last ? 5'd0 : slot_phase + 5'd1;
      if (slot_last) begin
        next_slot();
        proj_valid <= y_valid_next;
        y_valid <= y_valid_next;
        if (y_valid_next) begin
          z_event_t event_entry;
          event_entry.start = now;
          event_entry.data = project(y_next, v_next);
          event_entry.flags = flags_next;
          z_queue.push_back(event_entry);
        end
      end
    end
  end

  // Checks, in the middle of each cycle
  always @(negedge clk) begin
    if (reset_n) begin
      // drain_loaded and the drain copy
      if (drain_queue.size() > 0 && drain_queue[0].cycle == now) begin
        if (drain_loaded !== 1'b1) fail("drain_loaded missing");
        for (int e = 0; e < 36; e++) begin
          copy_re[e] = drain_queue[0].re[e];
          copy_im[e] = drain_queue[0].im[e];
        end
        copy_valid = 1'b1;
        drain_queue.pop_front();
        drains_checked++;
        for (int e = 0; e < 36; e++) begin
          drain_index = 6'(e);
          #0.05;
          check_entry(e);
        end
      end else begin
        if (drain_loaded !== 1'b0) fail("unexpected drain_loaded");
        if (copy_valid) begin
          drain_index = 6'($urandom_range(35));
          #0.05;
          check_entry(int'(drain_index));
        end
      end
      if (drain_queue.size() > 0 && drain_queue[0].cycle < now) fail("drain event passed unseen");

      // z against the projection model, at a fixed cycle of the slot
      if (z_valid === 1'b1) begin
        if (z_queue.size() == 0) begin
          fail("z_valid with no snapshot in flight");
        end else begin
          if (latency < 0) latency = int'(now - z_queue[0].start);
          if (now - z_queue[0].start != longint'(latency)) begin
            fail($sformatf("z latency %0d, earlier %0d", now - z_queue[0].start, latency));
          end
          if (z_data !== z_queue[0].data) begin
            fail($sformatf("z_data %h expected %h", z_data, z_queue[0].data));
          end
          if (z_flags !== z_queue[0].flags) fail("z_flags");
          z_queue.pop_front();
          z_checked++;
        end
      end else if (z_valid !== 1'b0) begin
        fail("z_valid unknown");
      end
      if (z_queue.size() > 0 && now - z_queue[0].start > 3 * SLOT_CYCLES) fail("z missing");
    end
  end

  task automatic check_entry(input int e);
    longint got_re;
    longint got_im;
    got_re = longint'($signed(drain_re));
    got_im = longint'($signed(drain_im));
    if (got_re != copy_re[e] || got_im != copy_im[e]) begin
      fail($sformatf("drain entry %0d: %0d %0d expected %0d %0d", e, got_re, got_im, copy_re[e], copy_im[e]));
    end
    entries_checked++;
  endtask

  // Sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 16; i++) fixed_pattern[16 * i +: 16] = $urandom_range(1) ? 16'h8000 : 16'h7fff;
    clear_model();

    repeat (5) @(negedge clk);
    reset_n = 1'b1;

    wait (slot_count == 10 + 2 * FULL_SCALE_SLOTS + RANDOM_SLOTS / 2);
    @(negedge clk);
    @(negedge clk);

    // Reset in mid-traffic: everything in flight is dropped
    reset_n = 1'b0;
    reset_slot = slot_count;
    drain_queue.delete();
    z_queue.delete();
    copy_valid = 1'b0;
    clear_model();
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    wait (slot_count == 10 + 2 * FULL_SCALE_SLOTS + RANDOM_SLOTS);
    repeat (4 * SLOT_CYCLES) @(negedge clk);

    if (drain_queue.size() != 0 || z_queue.size() != 0) fail("events left over");
    if (z_checked < RANDOM_SLOTS || drains_checked < 10) fail("too few checks");
    $display("lanes %0d slot %0d cycles: z latency %0d cycles from slot start", NUM_LANES, SLOT_CYCLES, latency);
    $display("checked %0d z beats (%0d saturated parts, %0d wrapped s), %0d drains, %0d drain entries",
             z_checked, z_saturated, s_wrapped, drains_checked, entries_checked);
    if (latency < 0 || latency > SLOT_CYCLES + 3) fail("z not within the slot of its s");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd8 * (64'd20 + 64'd2 * FULL_SCALE_SLOTS + RANDOM_SLOTS + 64'd200) * SLOT_CYCLES);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
