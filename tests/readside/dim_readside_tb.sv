// Read side of the whole block at any lane count: every read in its release slot
`timescale 1ns / 1ps

module dim_readside_tb #(
  parameter int NUM_LANES = 7
);

  import dim_pkg::*;

  localparam int SLOT_CYCLES = slot_cycles(NUM_LANES);
  localparam int MAX_BEATS = 32768;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  string test_name;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  logic [255:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [9:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [15:0]  scan_out;

  dunkeld_im #(.NUM_LANES(NUM_LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------
  // Program of beats, played greedily so that a beat is taken in the cycle
  // in which s_axis_tready rises
  // ---------------------------------------------------------------------
  logic [255:0] beat_data [$];
  logic [1:0]   beat_user [$];
  logic         beat_last [$];
  bit           driver_on = 1'b0;
  longint       last_data_accept = -1;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      // A data beat every slot. The input register lets the first beat
      // after a configuration beat go sooner.
      if (!beat_user[0][1] && last_data_accept >= 0
          && cycle - last_data_accept > SLOT_CYCLES) begin
        fail($sformatf("data beat taken %0d cycles after the one before, the slot has %0d",
                       cycle - last_data_accept, SLOT_CYCLES));
      end
      last_data_accept = beat_user[0][1] ? -1 : cycle;
      void'(beat_data.pop_front());
      void'(beat_user.pop_front());
      void'(beat_last.pop_front());
      s_axis_tvalid <= 1'b0;
      if (beat_data.size() > 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_data[0];
        s_axis_tuser <= beat_user[0];
        s_axis_tlast <= beat_last[0];
      end
    end else if (!s_axis_tvalid && driver_on && beat_data.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_data[0];
      s_axis_tuser <= beat_user[0];
      s_axis_tlast <= beat_last[0];
    end
  end

  task automatic queue_beat(input logic [255:0] data, input logic [1:0] user, input logic last);
    beat_data.push_back(data);
    beat_user.push_back(user);
    beat_last.push_back(last);
  endtask

  // Interferer along one direction per chirp, with a chirped phase
  real direction_re [8];
  real direction_im [8];
  real amplitude;
  real phase;
  real rate;

  task automatic new_direction();
    real angle;
    angle = (real'($urandom_range(2400)) - 1200.0) / 1000.0;
    for (int c = 0; c < 8; c++) begin
      direction_re[c] = $cos(3.141592653589793 * c * $sin(angle));
      direction_im[c] = $sin(3.141592653589793 * c * $sin(angle));
    end
    amplitude = 12000.0 + real'($urandom_range(8000));
    phase = real'($urandom_range(6283)) / 1000.0;
    rate = (real'($urandom_range(400)) - 200.0) / 10000.0;
  endtask

  function automatic logic [255:0] interferer(input int n);
    logic [255:0] data;
    real re;
    real im;
    real angle;
    angle = phase + 3.141592653589793 * rate * n * n;
    for (int c = 0; c < 8; c++) begin
      re = amplitude * ($cos(angle) * direction_re[c] - $sin(angle) * direction_im[c]);
      im = amplitude * ($cos(angle) * direction_im[c] + $sin(angle) * direction_re[c]);
      data[32 * c +: 16] = 16'($rtoi(re));
      data[32 * c + 16 +: 16] = 16'($rtoi(im));
    end
    return data;
  endfunction

  // A chirp whose positions vote from first to vote_end - 1 and are quiet after
  task automatic chirp(input int length, input int vote_end);
    new_direction();
    for (int n = 0; n < length; n++) begin
      queue_beat(n < vote_end ? interferer(n) : '0, {1'b0, n == 0}, n == length - 1);
    end
  endtask

  task automatic config_beat(input logic [7:0] thr_env, input logic [7:0] thr_slope, input logic [3:0] k,
                             input logic [5:0] d_pre, input logic [5:0] d_post, input logic [3:0] tau,
                             input logic bypass);
    logic [255:0] data;
    data = '0;
    data[CFG_THR_ENV_LSB +: 8] = thr_env;
    data[CFG_THR_SLOPE_LSB +: 8] = thr_slope;
    data[CFG_K_LSB +: 4] = k;
    data[CFG_D_PRE_LSB +: 6] = d_pre;
    data[CFG_D_POST_LSB +: 6] = d_post;
    data[CFG_TAU_LSB +: 4] = tau;
    data[CFG_BYPASS_BIT] = bypass;
    queue_beat(data, 2'b10, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // Scoreboard at the ports
  // ---------------------------------------------------------------------
  longint kept_accept [MAX_BEATS];
  bit     kept_start [MAX_BEATS];
  bit     kept_last [MAX_BEATS];
  int     chirp_end [MAX_BEATS];
  int     kept_count = 0;
  int     chirp_first = 0;
  bit     chirp_open = 1'b0;
  int     egress_count = 0;
  int     slack_reference = -1;
  int     slack_late = 0;
  int     repaired = 0;
  int     unrepaired = 0;

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      if (!s_axis_tuser[1] && (s_axis_tuser[0] || chirp_open)) begin
        if (!chirp_open) begin
          chirp_first = kept_count;
        end
        kept_accept[kept_count] = cycle;
        kept_start[kept_count] = !chirp_open;
        kept_last[kept_count] = s_axis_tlast;
        chirp_end[kept_count] = -1;
        if (s_axis_tlast) begin
          for (int p = chirp_first; p <= kept_count; p++) begin
            chirp_end[p] = kept_count;
          end
        end
        chirp_open = !s_axis_tlast;
        kept_count++;
      end
    end
    if (rst_n && m_axis_tvalid) begin
      check_egress();
    end
  end

  // Release as the specification gives it: p + 896 written, or the chirp
  // ended and its distance to the end counted as elapsed slots. With the
  // egress always ready every beat must leave the same number of cycles
  // after its release.
  function automatic void check_egress();
    longint release_at;
    longint by_last;
    int slack;
    int index;
    index = egress_count;
    egress_count++;
    if (index >= kept_count) begin
      fail($sformatf("egress beat %0d with no ingress beat", index));
      return;
    end
    if (m_axis_tuser[0] != kept_start[index] || m_axis_tlast != kept_last[index]) begin
      fail($sformatf("egress beat %0d: chirp start or TLAST differs from the ingress beat", index));
    end
    if (m_axis_tuser[8:1] == 8'hff && !m_axis_tuser[9]) begin
      repaired++;
    end else if (m_axis_tuser[8:1] == 8'h00 && m_axis_tuser[9]) begin
      unrepaired++;
    end else if (m_axis_tuser[8:1] != 8'h00) begin
      fail($sformatf("egress beat %0d: repair flags %03h", index, m_axis_tuser));
    end
    release_at = NEVER;
    if (index + DELAY_SLOTS < kept_count) begin
      release_at = kept_accept[index + DELAY_SLOTS];
    end
    if (chirp_end[index] >= 0) begin
      by_last = kept_accept[chirp_end[index]];
      if (chirp_end[index] - index < DELAY_SLOTS) begin
        by_last += longint'(SLOT_CYCLES) * (DELAY_SLOTS - (chirp_end[index] - index));
      end
      if (by_last < release_at) begin
        release_at = by_last;
      end
    end
    if (release_at == NEVER || release_at > cycle) begin
      fail($sformatf("egress beat %0d left before its release", index));
      return;
    end
    slack = int'(cycle - release_at);
    if (slack_reference < 0) begin
      slack_reference = slack;
      $display("beat %0d left %0d cycles after its release", index, slack);
    end else if (slack != slack_reference) begin
      slack_late++;
      fail($sformatf("egress beat %0d left %0d cycles after its release, the first beat %0d (%0d slots)",
                     index, slack, slack_reference, (slack - slack_reference) / SLOT_CYCLES));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Read decisions inside the block. A position whose release rule holds,
  // with a credit, may only be refused inside a segment whose vector is not
  // yet in the vector queue or reached it in the last three slots.
  // ---------------------------------------------------------------------
  longint vector_ready_cycle [64];
  int refusals = 0;
  int late_waits = 0;
  int meetings = 0;
  int segments_seen [4];

  initial begin
    for (int s = 0; s < 64; s++) begin
      vector_ready_cycle[s] = -1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 64; s++) begin
        if (dut.vec_ready[s] && vector_ready_cycle[s] < 0) begin
          vector_ready_cycle[s] = cycle;
        end else if (!dut.vec_ready[s]) begin
          vector_ready_cycle[s] = -1;
        end
      end
      if ((dut.u_vector_queue.write || dut.u_vector_queue.write_high)
          && (dut.u_vector_queue.load_req || dut.u_vector_queue.load_pending)) begin
        meetings++;
      end
      if (dut.u_descriptor.write_entry) begin
        segments_seen[dut.u_descriptor.mode]++;
      end
      if (dut.slot_last && dut.u_read_sequencer.release_ready && !dut.u_read_sequencer.read_go) begin
        check_refusal();
      end
    end
  end

  function automatic void check_refusal();
    logic [POS_BITS-1:0] position;
    bit in_segment;
    bit needs_vector;
    position = dut.read_ptr[POS_BITS-1:0];
    if (!dut.credit_available) begin
      refusals++;
      fail($sformatf("position %0d refused for want of an egress credit", position));
      return;
    end
    in_segment = dut.desc_valid && POS_BITS'(position - dut.desc_first) <= POS_BITS'(dut.desc_last - dut.desc_first);
    needs_vector = in_segment && (dut.desc_mode == MODE_OWN || dut.desc_mode == MODE_REUSE) && !dut.chirp_bypass;
    if (needs_vector && (vector_ready_cycle[dut.desc_slot] < 0
                         || cycle - vector_ready_cycle[dut.desc_slot] < 3 * SLOT_CYCLES)) begin
      late_waits++;
      return;
    end
    refusals++;
    fail($sformatf("position %0d refused in its release slot (segment %0d to %0d, mode %0d, vector slot %0d ready)",
                   position, dut.desc_first, dut.desc_last, dut.desc_mode, dut.desc_slot));
  endfunction

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------
  task automatic wait_drained();
    longint start;
    start = cycle;
    while ((beat_data.size() > 0 || egress_count < kept_count) && cycle - start < 4_000_000) begin
      @(posedge clk);
    end
    repeat (4 * SLOT_CYCLES) @(posedge clk);
    if (beat_data.size() > 0 || egress_count != kept_count) begin
      fail($sformatf("%0d of %0d beats left the egress, %0d beats not taken", egress_count, kept_count,
                     beat_data.size()));
    end
  endtask

  // Every position votes, no dilation: each chirp of 513 closes [0, 511] at
  // the cut and [512, 512] at TLAST, and the next chirp's first segment
  // follows the one-position tail directly.
  task automatic test_tails();
    chirp(40, 0);
    for (int n = 0; n < 6; n++) begin
      chirp(513, 513);
    end
  endtask

  // Chirps of 514 whose last position does not vote, so one position outside
  // every segment lies between the tail and the next chirp's first segment.
  task automatic test_gaps();
    chirp(40, 0);
    for (int n = 0; n < 6; n++) begin
      chirp(514, 513);
    end
  endtask

  // Single-beat chirps that close while the drain copy is taken, then a
  // chirp whose segment has a covariance of its own
  task automatic test_chains();
    chirp(40, 0);
    for (int round = 0; round < 4; round++) begin
      chirp(513, 513);
      for (int n = 0; n < 3 + round; n++) begin
        chirp(1, 1);
      end
      chirp(300 + 37 * round, 300 + 37 * round);
      chirp(1, 1);
      chirp(80, 80);
    end
    chirp(200, 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tails";
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    config_beat(8'h01, 8'hff, 4'd8, 6'd0, 6'd0, 4'd15, 1'b0);
    case (test_name)
      "tails":  test_tails();
      "gaps":   test_gaps();
      "chains": test_chains();
      default:  fail({"unknown test ", test_name});
    endcase
    driver_on = 1'b1;
    wait_drained();
    $display("%s at %0d lanes (%0d-cycle slot): %0d beats, %0d repaired, %0d unrepaired, segments own %0d reuse %0d unrepaired %0d",
             test_name, NUM_LANES, SLOT_CYCLES, egress_count, repaired, unrepaired,
             segments_seen[MODE_OWN], segments_seen[MODE_REUSE], segments_seen[MODE_UNREPAIRED]);
    $display("%0d refused reads, %0d waits for a new vector, %0d beats late, %0d cycles with a solver write meeting a load",
             refusals, late_waits, slack_late, meetings);
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
