// Dunkeld-IM top-level testbench
`timescale 1ns/1ps

module dunkeld_im_tb;

  localparam int SLOT_CYCLES     = 8;
  localparam int DELAY_SLOTS     = 896;
  localparam int LINE_POSITIONS  = 1024;
  localparam int QUEUE_ENTRIES   = 4;
  localparam int RESET_CYCLES    = 16;
  localparam int MAX_BEATS       = 65536;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_REPORTS     = 12;
  localparam int LATENCY_MIN     = DELAY_SLOTS * SLOT_CYCLES;
  localparam int LATENCY_MAX     = DELAY_SLOTS * SLOT_CYCLES + 8 * SLOT_CYCLES;
  localparam longint NEVER       = 64'h7fff_ffff_ffff_ffff;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_BACKPRESSURE,
    READY_RANDOM
  } ready_mode_t;

  // Clock and ports

  real period_ns = 8.0;
  logic clk;

  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [9:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  dunkeld_im dut (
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
    .m_axis_tready (m_axis_tready),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Run settings, written by the sequence only. The sequence never writes a
  // variable that the monitor writes: Verilator 5.046 keeps a constant that a
  // suspending process assigned, and misses later updates from other processes.

  string  test_name = "workload";
  string  case_dir = "tests/cases";
  string  replay_case = "edges";
  int     seed = 1;
  longint max_cycles = 4_000_000;
  int     sequence_errors = 0;
  int     sequence_reports = 0;
  int     expected_compares = 0;
  ready_mode_t ready_mode = READY_HIGH;
  logic   compare_file = 1'b1;
  logic   timing_exact = 1'b1;
  logic   check_latency = 1'b0;
  int     stall_onset_minimum = 0;
  int     accesses_before = 0;
  int     max_reports = MAX_REPORTS;
  int     power_up_cycles = RESET_CYCLES;
  int     scan_clears = 0;

  // Case files

  logic [271:0] in_words  [0:MAX_BEATS];
  logic [271:0] out_words [0:MAX_BEATS];
  int in_count = 0;
  int out_count = 0;
  int case_kept = 0;
  int case_min_chirp = 0;
  int case_gap_beats = 0;
  string case_loaded = "";

  // Ingress program

  logic [271:0] program_words [0:MAX_BEATS + 15];
  int     program_count = 0;
  logic   source_on = 1'b0;
  logic   source_greedy = 1'b0;
  logic   source_junk = 1'b0;
  int     restart_requests = 0;

  // Everything below is written by the monitor only

  int     program_next = 0;
  longint offer_at = 0;
  int     restarts_served = 0;
  int     errors = 0;
  int     reports = 0;

  // Scoreboard of accepted data beats, one entry a position

  logic [255:0] kept_data   [0:MAX_BEATS];
  logic         kept_start  [0:MAX_BEATS];
  logic         kept_last   [0:MAX_BEATS];
  longint       kept_accept [0:MAX_BEATS];
  int           chirp_end   [0:MAX_BEATS];
  int     kept_count = 0;
  int     chirp_first = 0;
  logic   chirp_open = 1'b0;
  int     egress_count = 0;
  longint first_egress_cycle = -1;
  longint last_egress_cycle = -1;
  int     total_compared = 0;
  int     file_compared = 0;
  int     release_slack [0:SLOT_CYCLES - 1];
  logic   release_known [0:SLOT_CYCLES - 1];
  int     slack_reference = -1;
  longint latency_reference = -1;
  int     max_outstanding = 0;

  // Monitor state

  longint cycle = 0;
  logic [2:0] reset_samples = 3'b111;
  logic   reset_active_before = 1'b0;
  logic   armed = 1'b0;
  int     resets_seen = 0;
  int     scan_clears_served = 0;
  longint release_edge = 0;
  longint first_ready_after_release = -1;
  logic   waiting_first_ready = 1'b0;
  int     first_accesses = 0;
  logic   previous_valid = 1'b0;
  logic   previous_ready = 1'b1;
  logic [255:0] previous_data = '0;
  logic [9:0]   previous_user = '0;
  logic   previous_last = 1'b0;
  logic   settled_s_ready = 1'b0;
  logic   settled_m_valid = 1'b0;
  logic [9:0] settled_m_user = '0;
  logic   settled_m_last = 1'b0;
  longint idle_cycles = 0;
  int     ingress_stall_run = 0;
  int     ingress_stall_longest = 0;
  int     stall_onset_outstanding = 0;
  logic   stall_watch = 1'b0;
  logic   stall_seen = 1'b0;
  logic   finishing = 1'b0;

  // Egress ready generation

  logic        random_seeded = 1'b0;
  logic [31:0] random_state = 32'h2545_f491;
  int     pattern_left = 0;
  int     pattern_duty = 100;
  int     stall_left = 0;
  int     backpressure_phase = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int random_below(input int limit);
    random_state = next_random(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (reports < max_reports) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end else if (reports == max_reports) begin
      $display("ERROR further errors are counted but not printed");
    end
    reports++;
  endfunction

  function automatic void complain(input string message);
    sequence_errors++;
    if (sequence_reports < max_reports) begin
      $display("ERROR: %s", message);
    end
    sequence_reports++;
  endfunction

  // Case loading

  function automatic int count_line(input logic [271:0] word, input string path);
    if (word[271:32] != '0 || word[31:0] > MAX_BEATS) begin
      complain($sformatf("%s: first data line is not a beat count up to %0d", path, MAX_BEATS));
      return 0;
    end
    return int'(word[31:0]);
  endfunction

  task automatic load_case(input string name);
    string in_path;
    string out_path;
    int handle;
    logic open;
    int first;

    in_path = {case_dir, "/", name, ".in.hex"};
    out_path = {case_dir, "/", name, ".out.hex"};
    in_count = 0;
    out_count = 0;
    case_loaded = name;
    for (int k = 0; k <= MAX_BEATS; k++) begin
      in_words[k] = '1;
      out_words[k] = '1;
    end

    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      complain($sformatf("cannot open %s", in_path));
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      complain($sformatf("cannot open %s", out_path));
      return;
    end
    $fclose(handle);

    $readmemh(in_path, in_words);
    $readmemh(out_path, out_words);
    in_count = count_line(in_words[0], in_path);
    out_count = count_line(out_words[0], out_path);

    // Reserved bits are zero in every line, and the fill pattern of the
    // arrays sets them, so a short file shows up here.
    for (int k = 1; k <= in_count; k++) begin
      if (in_words[k][263:259] != '0) begin
        complain($sformatf("%s: beat %0d is missing or has reserved bits set", in_path, k - 1));
        break;
      end
    end
    for (int k = 1; k <= out_count; k++) begin
      if (out_words[k][271:267] != '0) begin
        complain($sformatf("%s: beat %0d is missing or has reserved bits set", out_path, k - 1));
        break;
      end
    end
    if (in_count < MAX_BEATS && in_words[in_count + 1] != '1) begin
      complain($sformatf("%s: more lines than its count of %0d", in_path, in_count));
    end
    if (out_count < MAX_BEATS && out_words[out_count + 1] != '1) begin
      complain($sformatf("%s: more lines than its count of %0d", out_path, out_count));
    end

    // Data beats that must leave, by the ingress rules
    case_kept = 0;
    case_min_chirp = MAX_BEATS;
    case_gap_beats = 0;
    open = 1'b0;
    first = 0;
    for (int k = 1; k <= in_count; k++) begin
      if (k > 1 && in_words[k][271:264] != 8'h00) begin
        case_gap_beats++;
      end
      if (in_words[k][257]) begin
        continue;
      end
      if (!open && !in_words[k][256]) begin
        continue;
      end
      if (!open) begin
        open = 1'b1;
        first = case_kept;
      end
      case_kept++;
      if (in_words[k][258]) begin
        open = 1'b0;
        if (case_kept - first < case_min_chirp) begin
          case_min_chirp = case_kept - first;
        end
      end
    end
    if (case_kept != out_count) begin
      complain($sformatf("case %s: %0d data beats are kept by the ingress rules but %0d egress beats are expected",
                     name, case_kept, out_count));
    end
    $display("case %s: %0d ingress beats, %0d egress beats, shortest chirp %0d, %0d beats after a gap",
             name, in_count, out_count, case_min_chirp, case_gap_beats);
  endtask

  // Program building

  function automatic logic [271:0] make_beat(input int gap, input logic last, input logic [1:0] user,
                                             input logic [255:0] data);
    return {gap[7:0], 5'b00000, last, user, data};
  endfunction

  function automatic logic [255:0] filler_data(input int index);
    logic [255:0] data;
    for (int channel = 0; channel < 8; channel++) begin
      data[32 * channel +: 16] = 16'(1200 + 37 * channel + index);
      data[32 * channel + 16 +: 16] = 16'(-(700 + 11 * channel + 3 * index));
    end
    return data;
  endfunction

  task automatic clear_program();
    program_count = 0;
  endtask

  task automatic append_beat(input logic [271:0] word);
    program_words[program_count] = word;
    program_count++;
  endtask

  task automatic append_case();
    for (int k = 1; k <= in_count; k++) begin
      append_beat(in_words[k]);
    end
  endtask

  // Start the program; the first beat is offered in the next cycle.
  task automatic start_source(input logic greedy);
    @(negedge clk);
    source_greedy = greedy;
    source_on = 1'b1;
    restart_requests++;
  endtask

  task automatic stop_source();
    @(negedge clk);
    source_on = 1'b0;
    restart_requests++;
  endtask

  // Reset at the minimum length, driven between clock edges
  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_egress(input int count);
    while (egress_count < count && !finishing) @(negedge clk);
  endtask

  task automatic wait_case_done();
    while (!finishing && (program_next < program_count || egress_count < kept_count || s_axis_tvalid)) begin
      @(negedge clk);
    end
    wait_cycles(64);
  endtask

  // Scoreboard

  task automatic clear_scoreboard();
    kept_count = 0;
    chirp_first = 0;
    chirp_open = 1'b0;
    egress_count = 0;
    first_egress_cycle = -1;
    last_egress_cycle = -1;
    slack_reference = -1;
    latency_reference = -1;
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      release_known[phase] = 1'b0;
      release_slack[phase] = 0;
    end
  endtask

  function automatic void note_ingress(input logic [255:0] data, input logic [1:0] user, input logic last);
    logic keep;
    logic start;
    keep = 1'b0;
    start = 1'b0;
    if (user[1]) begin
      return;
    end
    if (!chirp_open && user[0]) begin
      chirp_open = 1'b1;
      chirp_first = kept_count;
      start = 1'b1;
      keep = 1'b1;
    end else if (chirp_open) begin
      keep = 1'b1;
    end
    if (!keep) begin
      return;
    end
    if (kept_count >= MAX_BEATS) begin
      fail("scoreboard full");
      return;
    end
    // Three data beats need three slots, so the first and the third are at
    // least one slot and one cycle apart.
    if (kept_count >= 2 && cycle - kept_accept[kept_count - 2] <= SLOT_CYCLES) begin
      fail($sformatf("data beats %0d to %0d accepted within %0d cycles, more than one a slot",
                     kept_count - 2, kept_count, cycle - kept_accept[kept_count - 2]));
    end
    kept_data[kept_count] = data;
    kept_start[kept_count] = start;
    kept_last[kept_count] = last;
    kept_accept[kept_count] = cycle;
    chirp_end[kept_count] = -1;
    if (last) begin
      for (int position = chirp_first; position <= kept_count; position++) begin
        chirp_end[position] = kept_count;
      end
      chirp_open = 1'b0;
    end
    kept_count++;
  endfunction

  function automatic string channel_diff(input logic [255:0] expected, input logic [255:0] got);
    string text;
    text = "";
    for (int channel = 0; channel < 8; channel++) begin
      if (expected[32 * channel +: 32] != got[32 * channel +: 32]) begin
        text = {text, $sformatf(" ch%0d exp %08h got %08h", channel,
                                expected[32 * channel +: 32], got[32 * channel +: 32])};
      end
    end
    return text;
  endfunction

  function automatic void check_egress();
    int index;
    logic [7:0] flags;
    longint release_at;
    longint by_last;
    longint latency;
    int distance;
    int slack;
    int phase;
    logic [271:0] expected;

    index = egress_count;
    if (index >= kept_count) begin
      fail($sformatf("egress beat %0d has no accepted data beat behind it (tuser %03h tlast %0b)",
                     index, m_axis_tuser, m_axis_tlast));
      egress_count++;
      return;
    end

    // Against the accepted beat
    flags = m_axis_tuser[8:1];
    if (m_axis_tuser[0] != kept_start[index] || m_axis_tlast != kept_last[index]) begin
      fail($sformatf("egress beat %0d: chirp start %0b tlast %0b, the ingress beat had %0b %0b",
                     index, m_axis_tuser[0], m_axis_tlast, kept_start[index], kept_last[index]));
    end
    if (flags != 8'h00 && flags != 8'hff) begin
      fail($sformatf("egress beat %0d: repair flags %02h are neither all clear nor all set", index, flags));
    end
    if (flags == 8'hff && m_axis_tuser[9]) begin
      fail($sformatf("egress beat %0d: repaired and flagged unrepaired at once", index));
    end
    if (flags == 8'h00 && m_axis_tdata != kept_data[index]) begin
      fail($sformatf("egress beat %0d: not repaired but data differs from its ingress beat:%s",
                     index, channel_diff(kept_data[index], m_axis_tdata)));
    end

    // Against the expected file
    if (compare_file) begin
      if (index >= out_count) begin
        fail($sformatf("egress beat %0d is beyond the %0d beats of %s", index, out_count, case_loaded));
      end else begin
        expected = out_words[index + 1];
        if (m_axis_tdata != expected[255:0] || m_axis_tuser != expected[265:256] || m_axis_tlast != expected[266]) begin
          fail($sformatf("%s beat %0d: expected tuser %03h tlast %0b, got tuser %03h tlast %0b;%s",
                         case_loaded, index, expected[265:256], expected[266], m_axis_tuser, m_axis_tlast,
                         channel_diff(expected[255:0], m_axis_tdata)));
        end
        file_compared++;
      end
    end

    // Release rule: p + 896 written, or the chirp closed with the distance to
    // its end counted as elapsed slots.
    release_at = NEVER;
    if (index + DELAY_SLOTS < kept_count) begin
      release_at = kept_accept[index + DELAY_SLOTS];
    end
    if (chirp_end[index] >= 0) begin
      distance = chirp_end[index] - index;
      by_last = kept_accept[chirp_end[index]];
      if (distance < DELAY_SLOTS) begin
        by_last = by_last + longint'(SLOT_CYCLES) * (DELAY_SLOTS - distance);
      end
      if (by_last < release_at) begin
        release_at = by_last;
      end
    end
    if (release_at == NEVER || release_at > cycle) begin
      fail($sformatf("egress beat %0d left before the delay line could release it", index));
    end else begin
      slack = int'(cycle - release_at);
      phase = int'(release_at % SLOT_CYCLES);
      if (slack_reference < 0) begin
        slack_reference = slack;
        $display("egress beat %0d left %0d cycles after its release condition", index, slack);
        if (slack > 8 * SLOT_CYCLES) begin
          fail($sformatf("egress beat %0d left %0d cycles after its release condition, more than 8 slots", index, slack));
        end
      end
      if (timing_exact) begin
        if (!release_known[phase]) begin
          release_known[phase] = 1'b1;
          release_slack[phase] = slack;
        end else if (slack != release_slack[phase]) begin
          fail($sformatf("egress beat %0d left %0d cycles after its release condition, earlier beats %0d",
                         index, slack, release_slack[phase]));
        end
      end else if (slack < slack_reference - (SLOT_CYCLES - 1)) begin
        fail($sformatf("egress beat %0d left %0d cycles after its release condition, the first beat %0d",
                       index, slack, slack_reference));
      end
    end

    if (check_latency) begin
      latency = cycle - kept_accept[index];
      if (latency_reference < 0) begin
        latency_reference = latency;
        if (latency < LATENCY_MIN || latency > LATENCY_MAX) begin
          fail($sformatf("latency %0d cycles outside %0d to %0d", latency, LATENCY_MIN, LATENCY_MAX));
        end
      end else if (latency != latency_reference) begin
        fail($sformatf("egress beat %0d: latency %0d cycles, first beat %0d", index, latency, latency_reference));
      end
    end

    if (first_egress_cycle < 0) begin
      first_egress_cycle = cycle;
    end
    last_egress_cycle = cycle;
    egress_count++;
    total_compared++;
  endfunction

  // Egress ready pattern for the next cycle

  function automatic logic next_ready();
    logic ready;
    ready = 1'b1;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;

      READY_BACKPRESSURE: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (egress_count < 4) begin
          ready = 1'b1;
        end else if (backpressure_phase == 0 && egress_count >= out_count / 4) begin
          backpressure_phase = 1;
          stall_left = 2400;
          stall_watch = 1'b1;
          ready = 1'b0;
        end else if (backpressure_phase == 1 && egress_count >= out_count / 2) begin
          backpressure_phase = 2;
          stall_left = 1200;
          ready = 1'b0;
        end else if (backpressure_phase == 2 && egress_count >= (3 * out_count) / 4) begin
          backpressure_phase = 3;
        end else if (backpressure_phase == 1) begin
          ready = random_below(2) == 0;
        end else if (backpressure_phase == 3) begin
          ready = 1'b1;
        end else begin
          // single-cycle drops, never two in a row
          ready = !m_axis_tready || random_below(5) != 0;
        end
      end

      READY_RANDOM: begin
        if (egress_count == 0) begin
          ready = 1'b1;
        end else begin
          if (pattern_left == 0) begin
            pattern_left = 16 + random_below(1008);
            case (random_below(6))
              0: pattern_duty = 100;
              1: pattern_duty = 90;
              2: pattern_duty = 50;
              3: pattern_duty = 10;
              4: pattern_duty = 0;
              default: pattern_duty = 75;
            endcase
          end
          pattern_left--;
          ready = random_below(100) < pattern_duty;
        end
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // Outputs settle right after the clock edge; a later change means an
  // output moved between edges.
  always @(posedge clk) begin
    #(period_ns / 10.0);
    settled_s_ready = s_axis_tready;
    settled_m_valid = m_axis_tvalid;
    settled_m_user = m_axis_tuser;
    settled_m_last = m_axis_tlast;
  end

  // Monitors, scoreboard and ingress driver
  always @(posedge clk) begin
    logic reset_active;
    logic reset_begins;
    logic scan_clear;
    logic valid_held;
    logic [271:0] word;
    int gap;
    int outstanding;

    cycle <= cycle + 1;
    if (!random_seeded) begin
      random_seeded = 1'b1;
      random_state = 32'h9e37_79b9 ^ seed;
      if (random_state == 0) begin
        random_state = 1;
      end
    end

    // Reset acts two cycles after rst_n falls and until two cycles after it
    // rises. In scan mode it acts at once, and the sequence counts each clear
    // it gives there, since a pulse between two edges is never sampled.
    scan_clear = scan_clears != scan_clears_served;
    scan_clears_served = scan_clears;
    reset_active = !reset_samples[1] || !reset_samples[2] || (scan_mode && !rst_n);
    reset_samples <= {reset_samples[1:0], rst_n};
    reset_begins = (reset_active && !reset_active_before) || scan_clear;
    reset_active_before = reset_active;
    if (reset_begins) begin
      if (!armed) begin
        armed = 1'b1;
      end
      resets_seen++;
      clear_scoreboard();
    end
    if (reset_active) begin
      release_edge = cycle;
      waiting_first_ready = 1'b1;
    end

    if (armed) begin
      if (reset_active && s_axis_tready) begin
        fail("s_axis_tready high while reset acts");
      end
      if (reset_active && m_axis_tvalid) begin
        fail("m_axis_tvalid high while reset acts");
      end
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("s_axis_tready or m_axis_tvalid unknown after reset");
      end
      if (m_axis_tvalid && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata})) begin
        fail("m_axis beat has unknown bits while valid");
      end
      // A scan-mode clear moves the outputs between edges by design
      if (!scan_clear && (s_axis_tready !== settled_s_ready || m_axis_tvalid !== settled_m_valid
                          || m_axis_tuser !== settled_m_user || m_axis_tlast !== settled_m_last)) begin
        fail("an output changed between clock edges");
      end

      // AXI stability on the egress
      if (!reset_active && previous_valid && !previous_ready) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before the beat was taken");
        end else if (m_axis_tdata != previous_data || m_axis_tuser != previous_user || m_axis_tlast != previous_last) begin
          fail($sformatf("m_axis beat changed while waiting for tready (tuser %03h to %03h)",
                         previous_user, m_axis_tuser));
        end
      end
    end
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;

    // First ready after release
    if (armed && !reset_active && waiting_first_ready && s_axis_tready) begin
      waiting_first_ready = 1'b0;
      first_ready_after_release = cycle - release_edge;
      if (s_axis_tvalid) begin
        first_accesses++;
      end
    end

    // Egress transfers
    if (armed && !reset_active && m_axis_tvalid && m_axis_tready) begin
      check_egress();
      idle_cycles = 0;
    end

    // Ingress transfers
    valid_held = s_axis_tvalid;
    if (restarts_served != restart_requests) begin
      restarts_served = restart_requests;
      program_next = 0;
      offer_at = 0;
      valid_held = 1'b0;
    end else if (armed && s_axis_tvalid && s_axis_tready) begin
      if (reset_active) begin
        fail("ingress transfer while reset acts");
      end
      note_ingress(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      idle_cycles = 0;
      valid_held = 1'b0;
      program_next++;
      if (program_next < program_count) begin
        gap = int'(program_words[program_next][271:264]);
        if (source_greedy && gap == 0) begin
          offer_at = cycle;
        end else begin
          offer_at = cycle + longint'(SLOT_CYCLES) * (1 + gap) - 1;
        end
      end
    end
    if (!valid_held && source_on && program_next < program_count && cycle >= offer_at) begin
      word = program_words[program_next];
      s_axis_tdata <= word[255:0];
      s_axis_tuser <= word[257:256];
      s_axis_tlast <= word[258];
      s_axis_tvalid <= 1'b1;
    end else if (!valid_held) begin
      s_axis_tvalid <= 1'b0;
      if (source_junk) begin
        random_state = next_random(random_state);
        s_axis_tdata <= {8{random_state}};
        s_axis_tuser <= random_state[1:0];
        s_axis_tlast <= random_state[2];
      end
    end

    // Ingress stall and delay-line occupancy
    outstanding = kept_count - egress_count;
    if (outstanding > max_outstanding) begin
      max_outstanding = outstanding;
    end
    if (outstanding > LINE_POSITIONS + QUEUE_ENTRIES + 2) begin
      fail($sformatf("%0d data beats accepted but not delivered, more than the delay line and queue hold", outstanding));
    end
    if (armed && !reset_active && s_axis_tvalid && !s_axis_tready) begin
      if (ingress_stall_run == 0) begin
        stall_onset_outstanding = outstanding;
      end
      ingress_stall_run++;
      if (ingress_stall_run > ingress_stall_longest) begin
        ingress_stall_longest = ingress_stall_run;
      end
      if (stall_watch && ingress_stall_run == 64) begin
        stall_seen = 1'b1;
        stall_watch = 1'b0;
        $display("ingress stalled at cycle %0d with %0d beats held", cycle, stall_onset_outstanding);
        if (stall_onset_outstanding < stall_onset_minimum) begin
          fail($sformatf("ingress stalled with %0d beats held, expected at least %0d",
                         stall_onset_outstanding, stall_onset_minimum));
        end
      end
    end else begin
      ingress_stall_run = 0;
    end

    // Egress ready
    if (armed) begin
      m_axis_tready <= next_ready();
    end

    // Watchdog
    if (kept_count > egress_count || (source_on && program_next < program_count)) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end
    if (!finishing && idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d beats offered, %0d of %0d delivered)",
                     WATCHDOG_CYCLES, program_next, program_count, egress_count, kept_count));
      finish_run();
    end
    if (!finishing && cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Verdict

  task automatic finish_run();
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("summary: test %s, %0d egress beats checked, %0d against case files (at least %0d needed), %0d resets, %0d errors",
             test_name, total_compared, file_compared, expected_compares, resets_seen, errors + sequence_errors);
    if (errors + sequence_errors == 0 && file_compared >= expected_compares && expected_compares > 0) begin
      $display("BENCH PASS");
    end else begin
      if (file_compared < expected_compares || expected_compares == 0) begin
        $display("ERROR only %0d of %0d expected egress beats were compared", file_compared, expected_compares);
      end
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Runs

  task automatic power_up();
    rst_n = 1'b0;
    repeat (power_up_cycles) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic check_case_complete();
    if (kept_count != out_count) begin
      complain($sformatf("%s: %0d data beats accepted, %0d expected", case_loaded, kept_count, out_count));
    end
    if (egress_count != kept_count) begin
      complain($sformatf("%s: %0d of %0d egress beats delivered", case_loaded, egress_count, kept_count));
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    clear_program();
    append_case();
    expected_compares = out_count;
    power_up();
    start_source(1'b0);
    wait_case_done();
    check_case_complete();
  endtask

  task automatic run_workload();
    real per_snapshot;
    check_latency = 1'b1;
    run_case("workload");
    if (egress_count > 1) begin
      per_snapshot = real'(last_egress_cycle - first_egress_cycle) / real'(egress_count - 1);
      $display("FIGURE cycles_per_snapshot %0.2f", per_snapshot);
      $display("FIGURE latency_cycles %0d", latency_reference);
      $display("FIGURE egress_first_ns %0.1f", real'(first_egress_cycle) * period_ns);
      $display("FIGURE egress_last_ns %0.1f", real'(last_egress_cycle) * period_ns);
    end
    if (ingress_stall_longest >= SLOT_CYCLES) begin
      complain($sformatf("workload ingress stalled for up to %0d cycles at full rate", ingress_stall_longest));
    end
  endtask

  task automatic run_backpressure();
    load_case("workload");
    clear_program();
    append_case();
    expected_compares = out_count;
    timing_exact = 1'b0;
    source_greedy = 1'b1;
    if (case_min_chirp >= 64) begin
      stall_onset_minimum = 15 * case_min_chirp + 1;
      if (stall_onset_minimum > LINE_POSITIONS) begin
        stall_onset_minimum = LINE_POSITIONS;
      end
    end else begin
      stall_onset_minimum = DELAY_SLOTS;
    end
    ready_mode = READY_BACKPRESSURE;
    power_up();
    start_source(1'b1);
    wait_case_done();
    check_case_complete();
    $display("FIGURE longest_ingress_stall_cycles %0d", ingress_stall_longest);
    $display("FIGURE most_beats_held %0d", max_outstanding);
    if (!stall_seen) begin
      complain("the long tready stall never stalled the ingress");
    end
  endtask

  task automatic run_stress();
    load_case("stress");
    clear_program();
    append_case();
    expected_compares = out_count;
    timing_exact = 1'b0;
    source_junk = 1'b1;
    ready_mode = READY_RANDOM;
    power_up();
    start_source(1'b0);
    wait_case_done();
    check_case_complete();
    $display("FIGURE longest_ingress_stall_cycles %0d", ingress_stall_longest);
  endtask

  task automatic expect_first_access(input string where);
    if (first_accesses == accesses_before) begin
      complain($sformatf("%s: no access in the first ready cycle after reset", where));
    end else begin
      $display("%s: s_axis_tready rose %0d cycles after reset ended, and the beat waiting was taken",
               where, first_ready_after_release);
    end
    accesses_before = first_accesses;
  endtask

  task automatic append_dropped_beats(input int count);
    for (int k = 0; k < count; k++) begin
      append_beat(make_beat(0, k == count - 2, 2'b00, filler_data(k)));
    end
  endtask

  // Resets alone, mid-traffic and under backpressure, each followed by an
  // access in the first cycle after release.
  task automatic run_reset();
    int prefix;

    load_case(replay_case);
    expected_compares = 0;

    // Power-up with dropped beats waiting
    clear_program();
    append_dropped_beats(4);
    rst_n = 1'b0;
    start_source(1'b1);
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    wait_case_done();
    expect_first_access("power-up");
    if (kept_count != 0) begin
      complain("data beats before a chirp start were kept");
    end

    // Reset alone
    stop_source();
    pulse_reset(RESET_CYCLES);
    wait_cycles(40);

    // Mid-traffic, then silence. Silence drives every floor towards zero, so
    // the replay after the next reset only matches if reset restores them.
    clear_program();
    append_case();
    start_source(1'b0);
    prefix = out_count < 40 ? out_count / 2 : 40;
    wait_egress(prefix);
    expected_compares += egress_count;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    clear_program();
    for (int k = 0; k < 1280; k++) begin
      append_beat(make_beat(0, k == 1279, k == 0 ? 2'b01 : 2'b00, '0));
    end
    compare_file = 1'b0;
    start_source(1'b0);
    repeat (RESET_CYCLES - 3) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(SLOT_CYCLES * 4);
    expect_first_access("mid-traffic");
    wait_egress(200);

    // Under backpressure
    @(negedge clk);
    ready_mode = READY_LOW;
    wait_cycles(5 * SLOT_CYCLES + 3);
    if (!m_axis_tvalid) begin
      complain("no egress beat held under backpressure before the reset");
    end
    rst_n = 1'b0;
    wait_cycles(2);
    clear_program();
    append_dropped_beats(3);
    append_case();
    compare_file = 1'b1;
    start_source(1'b0);
    repeat (RESET_CYCLES - 3) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(SLOT_CYCLES);
    ready_mode = READY_HIGH;
    expect_first_access("backpressure");

    // The case from the start must match
    wait_case_done();
    check_case_complete();
    expected_compares += out_count;
  endtask

  task automatic expect_cleared(input string where);
    if (s_axis_tready || m_axis_tvalid) begin
      complain($sformatf("%s: s_axis_tready or m_axis_tvalid still high after rst_n fell in scan mode", where));
    end
  endtask

  // Scan-mode resets: rst_n clears the registers at once, without a clock
  // edge. The case must match after each of them.
  task automatic run_scan();
    real period;
    real step;

    period = 8.0;
    void'($value$plusargs("period_ns=%f", period));
    step = period / 16.0;
    load_case(replay_case);
    expected_compares = 0;

    // Power-up by a pulse that ends before the first clock edge, so every
    // register starts from the simulator's initial value
    scan_mode = 1'b1;
    rst_n = 1'b1;
    #(step);
    rst_n = 1'b0;
    scan_clears++;
    #(step);
    expect_cleared("power-up");
    rst_n = 1'b1;
    #(step);
    scan_mode = 1'b0;
    wait_cycles(4);
    clear_program();
    append_case();
    start_source(1'b0);
    wait_case_done();
    check_case_complete();
    expected_compares += out_count;

    // Under backpressure, with a beat held at the egress. The hand-back
    // lowers scan_mode while rst_n is still low, so the synchronizer, which
    // has sampled it, carries the reset on and releases it as in function.
    clear_program();
    for (int k = 0; k < 1280; k++) begin
      append_beat(make_beat(0, k == 1279, k == 0 ? 2'b01 : 2'b00, '0));
    end
    compare_file = 1'b0;
    start_source(1'b0);
    wait_egress(egress_count + 40);
    @(negedge clk);
    ready_mode = READY_LOW;
    wait_cycles(5 * SLOT_CYCLES + 3);
    if (!m_axis_tvalid) begin
      complain("no egress beat held under backpressure before the scan-mode reset");
    end
    #(step);
    scan_mode = 1'b1;
    #(step);
    rst_n = 1'b0;
    scan_clears++;
    #(step);
    expect_cleared("backpressure");
    repeat (RESET_CYCLES) @(negedge clk);
    scan_mode = 1'b0;
    clear_program();
    append_dropped_beats(3);
    append_case();
    compare_file = 1'b1;
    start_source(1'b0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(SLOT_CYCLES);
    ready_mode = READY_HIGH;
    expect_first_access("scan hand-back");
    wait_case_done();
    check_case_complete();
    expected_compares += out_count;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("casedir=%s", case_dir));
    void'($value$plusargs("replay=%s", replay_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("reports=%d", max_reports));
    void'($value$plusargs("power_up_cycles=%d", power_up_cycles));
    if (power_up_cycles < RESET_CYCLES) begin
      power_up_cycles = RESET_CYCLES;
    end
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "edges", "zero", "config", "queues", "noise", "slow": run_case(test_name);
      "backpressure": run_backpressure();
      "stress": run_stress();
      "reset": run_reset();
      "scan": run_scan();
      default: complain($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
