// Unit testbench of the covariance store and the steering solver
`timescale 1ns/1ps
module dim_solver_tb;

  localparam int CASES = 40;
  localparam int BUDGET = 400;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #4 clk = ~clk;

  // Drain copy source
  logic        drain_take = 1'b0;
  logic [5:0]  drain_slot = '0;
  logic        drain_loaded = 1'b0;
  logic        drain_free;
  logic [5:0]  drain_index;
  logic [41:0] copy_re [36];
  logic [41:0] copy_im [36];
  logic [41:0] drain_re;
  logic [41:0] drain_im;

  assign drain_re = (drain_index < 6'd36) ? copy_re[drain_index] : 42'd0;
  assign drain_im = (drain_index < 6'd36) ? copy_im[drain_index] : 42'd0;

  logic         cov_avail;
  logic [5:0]   cov_slot;
  logic         cov_release;
  logic         sol_req;
  logic [4:0]   sol_addr;
  logic         sol_gnt;
  logic         sol_rvalid;
  logic [63:0]  sol_rdata;
  logic         vec_write;
  logic [5:0]   vec_slot;
  logic [255:0] vec_data;

  dim_cov_store u_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .drain_take   (drain_take),
    .drain_slot   (drain_slot),
    .drain_free   (drain_free),
    .drain_loaded (drain_loaded),
    .drain_index  (drain_index),
    .drain_re     (drain_re),
    .drain_im     (drain_im),
    .cov_avail    (cov_avail),
    .cov_slot     (cov_slot),
    .cov_release  (cov_release),
    .sol_req      (sol_req),
    .sol_addr     (sol_addr),
    .sol_gnt      (sol_gnt),
    .sol_rvalid   (sol_rvalid),
    .sol_rdata    (sol_rdata)
  );

  dim_solver u_solver (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .cov_avail   (cov_avail),
    .cov_slot    (cov_slot),
    .cov_release (cov_release),
    .sol_req     (sol_req),
    .sol_addr    (sol_addr),
    .sol_gnt     (sol_gnt),
    .sol_rvalid  (sol_rvalid),
    .sol_rdata   (sol_rdata),
    .vec_write   (vec_write),
    .vec_slot    (vec_slot),
    .vec_data    (vec_data)
  );

  // Cases and expected results
  longint      case_re [CASES][36];
  longint      case_im [CASES][36];
  logic [63:0] expect_word [CASES][32];
  logic [255:0] expect_vector [CASES];
  string       case_name [CASES];
  int          errors = 0;
  int          cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int bit_length(input longint value);
    bit_length = 0;
    for (int i = 0; i < 63; i++) begin
      if (value[i]) bit_length = i + 1;
    end
  endfunction

  function automatic longint absolute(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Entry number of (j, k), j <= k, in the accumulation order
  function automatic int entry_of(input int j, input int k);
    return 8 * j - (j * (j - 1)) / 2 + (k - j);
  endfunction

  // Covariance words as the drain writes them
  task automatic model_words(input int n);
    longint max_diagonal;
    int shift;
    int word;
    max_diagonal = 0;
    for (int c = 0; c < 8; c++) begin
      if (case_re[n][entry_of(c, c)] > max_diagonal) max_diagonal = case_re[n][entry_of(c, c)];
    end
    shift = bit_length(max_diagonal) - 31;
    if (shift < 0) shift = 0;
    for (int p = 0; p < 4; p++) begin
      longint low;
      longint high;
      low = case_re[n][entry_of(2 * p, 2 * p)] >>> shift;
      high = case_re[n][entry_of(2 * p + 1, 2 * p + 1)] >>> shift;
      expect_word[n][p] = {high[31:0], low[31:0]};
    end
    word = 4;
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        longint re;
        longint im;
        re = case_re[n][entry_of(j, k)] >>> shift;
        im = case_im[n][entry_of(j, k)] >>> shift;
        expect_word[n][word] = {im[31:0], re[31:0]};
        word++;
      end
    end
  endtask

  // Power iteration on the words, in plain integers
  task automatic model_vector(input int n);
    longint r_re [8][8];
    longint r_im [8][8];
    longint w_re [8];
    longint w_im [8];
    longint u_re [8];
    longint u_im [8];
    longint diagonal [8];
    longint largest;
    longint sum;
    longint q;
    longint r;
    bit zero;
    int m;
    int word;
    int shift;
    for (int p = 0; p < 4; p++) begin
      diagonal[2 * p] = longint'($signed(expect_word[n][p][31:0]));
      diagonal[2 * p + 1] = longint'($signed(expect_word[n][p][63:32]));
    end
    word = 4;
    for (int j = 0; j < 8; j++) begin
      r_re[j][j] = diagonal[j];
      r_im[j][j] = 0;
      for (int k = j + 1; k < 8; k++) begin
        r_re[j][k] = longint'($signed(expect_word[n][word][31:0]));
        r_im[j][k] = longint'($signed(expect_word[n][word][63:32]));
        r_re[k][j] = r_re[j][k];
        r_im[k][j] = -r_im[j][k];
        word++;
      end
    end
    m = 0;
    zero = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (diagonal[c] > diagonal[m]) m = c;
      if (diagonal[c] != 0) zero = 1'b0;
    end
    for (int c = 0; c < 8; c++) begin
      w_re[c] = (c == m) ? 16384 : 0;
      w_im[c] = 0;
    end
    for (int iteration = 0; iteration < 8 && !zero; iteration++) begin
      largest = 0;
      for (int j = 0; j < 8; j++) begin
        u_re[j] = 0;
        u_im[j] = 0;
        for (int k = 0; k < 8; k++) begin
          u_re[j] += r_re[j][k] * w_re[k] - r_im[j][k] * w_im[k];
          u_im[j] += r_re[j][k] * w_im[k] + r_im[j][k] * w_re[k];
        end
        if (absolute(u_re[j]) > largest) largest = absolute(u_re[j]);
        if (absolute(u_im[j]) > largest) largest = absolute(u_im[j]);
      end
      if (largest == 0) begin
        zero = 1'b1;
      end else begin
        shift = bit_length(largest) - 15;
        for (int j = 0; j < 8; j++) begin
          w_re[j] = (shift >= 0) ? (u_re[j] >>> shift) : (u_re[j] <<< -shift);
          w_im[j] = (shift >= 0) ? (u_im[j] >>> shift) : (u_im[j] <<< -shift);
        end
      end
    end
    expect_vector[n] = '0;
    if (!zero) begin
      sum = 0;
      for (int j = 0; j < 8; j++) sum += w_re[j] * w_re[j] + w_im[j] * w_im[j];
      q = 0;
      for (longint b = 64'd1 << 20; b > 0; b = b >> 1) begin
        if ((q + b) * (q + b) <= sum) q += b;
      end
      r = (64'sd1 <<< 32) / q;
      for (int j = 0; j < 8; j++) begin
        longint v_re;
        longint v_im;
        v_re = sat16((w_re[j] * r + 65536) >>> 17);
        v_im = sat16((w_im[j] * r + 65536) >>> 17);
        expect_vector[n][32 * j +: 32] = {v_im[15:0], v_re[15:0]};
      end
    end
  endtask

  // Covariance generators
  longint sample_re [8];
  longint sample_im [8];

  task automatic clear_case(input int n);
    for (int e = 0; e < 36; e++) begin
      case_re[n][e] = 0;
      case_im[n][e] = 0;
    end
  endtask

  task automatic accumulate(input int n);
    for (int j = 0; j < 8; j++) begin
      for (int k = j; k < 8; k++) begin
        case_re[n][entry_of(j, k)] += sample_re[j] * sample_re[k] + sample_im[j] * sample_im[k];
        case_im[n][entry_of(j, k)] += sample_im[j] * sample_re[k] - sample_re[j] * sample_im[k];
      end
    end
  endtask

  function automatic longint random_sample(input int bits);
    longint value;
    value = longint'($urandom_range(0, (1 << bits) - 1)) - (64'sd1 <<< (bits - 1));
    return value;
  endfunction

  task automatic make_random(input int n, input int snapshots, input int bits, input bit dead_zero);
    clear_case(n);
    for (int s = 0; s < snapshots; s++) begin
      for (int c = 0; c < 8; c++) begin
        sample_re[c] = random_sample(bits);
        sample_im[c] = random_sample(bits);
      end
      if (dead_zero) begin
        sample_re[0] = 0;
        sample_im[0] = 0;
      end
      accumulate(n);
    end
  endtask

  // A plane wave across the channels plus noise
  task automatic make_steered(input int n, input int snapshots, input real step, input int amplitude, input int noise_bits);
    real phase;
    real value;
    clear_case(n);
    for (int s = 0; s < snapshots; s++) begin
      phase = 6.283185307 * real'($urandom_range(0, 999)) / 1000.0;
      for (int c = 0; c < 8; c++) begin
        value = real'(amplitude) * $cos(phase + step * c);
        sample_re[c] = longint'(value) + random_sample(noise_bits);
        value = real'(amplitude) * $sin(phase + step * c);
        sample_im[c] = longint'(value) + random_sample(noise_bits);
      end
      accumulate(n);
    end
  endtask

  task automatic make_alternating(input int n, input int snapshots);
    longint amplitude_re;
    longint amplitude_im;
    clear_case(n);
    for (int s = 0; s < snapshots; s++) begin
      amplitude_re = random_sample(15);
      amplitude_im = random_sample(15);
      for (int c = 0; c < 8; c++) begin
        sample_re[c] = (c % 2 == 0) ? amplitude_re : -amplitude_re;
        sample_im[c] = (c % 2 == 0) ? amplitude_im : -amplitude_im;
      end
      accumulate(n);
    end
  endtask

  task automatic make_constant(input int n, input int snapshots, input longint re, input longint im, input int mask);
    clear_case(n);
    for (int s = 0; s < snapshots; s++) begin
      for (int c = 0; c < 8; c++) begin
        sample_re[c] = mask[c] ? re : 0;
        sample_im[c] = mask[c] ? im : 0;
      end
      accumulate(n);
    end
  endtask

  // Equal largest diagonal on channels 2 and 5
  task automatic make_tie(input int n, input int snapshots);
    clear_case(n);
    for (int s = 0; s < snapshots; s++) begin
      for (int c = 0; c < 8; c++) begin
        sample_re[c] = random_sample(6);
        sample_im[c] = random_sample(6);
      end
      sample_re[2] = 3000;
      sample_im[2] = random_sample(3) * 100;
      sample_re[5] = -3000;
      sample_im[5] = sample_im[2];
      accumulate(n);
    end
  endtask

  // Not a covariance: zero diagonal under nonzero off-diagonal entries
  task automatic make_hollow(input int n);
    clear_case(n);
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        case_re[n][entry_of(j, k)] = random_sample(20);
        case_im[n][entry_of(j, k)] = random_sample(20);
      end
    end
  endtask

  // Bench activity
  int  drain_case = 0;
  int  solve_case = 0;
  int  write_count = 0;
  int  vector_count = 0;
  int  release_count = 0;
  int  start_cycle = 0;
  bit  solving = 1'b0;
  int  worst_cycles = 0;
  int  stalls = 0;
  int  back_to_back_from = CASES;
  logic [4:0] read_addr [2];
  logic       read_granted [2];

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // Words written by the drain
  always @(posedge clk) begin
    if (reset_n && u_store.u_sram.enable && u_store.u_sram.write) begin
      if (drain_case >= CASES) begin
        fail("write with no drain in progress");
      end else if (u_store.u_sram.wdata !== expect_word[drain_case][u_store.u_sram.addr[4:0]]) begin
        fail($sformatf("case %0d word %0d written %h expected %h", drain_case, u_store.u_sram.addr[4:0],
                       u_store.u_sram.wdata, expect_word[drain_case][u_store.u_sram.addr[4:0]]));
      end
      write_count <= write_count + 1;
    end
  end

  // Words read by the solver
  always @(posedge clk) begin
    read_addr[0] <= sol_addr;
    read_granted[0] <= sol_gnt;
    read_addr[1] <= read_addr[0];
    read_granted[1] <= read_granted[0];
    if (reset_n) begin
      if (sol_req && !sol_gnt) stalls <= stalls + 1;
      if (sol_rvalid !== read_granted[1]) fail("sol_rvalid out of step with the grants");
      if (sol_rvalid && sol_rdata !== expect_word[solve_case][read_addr[1]]) begin
        fail($sformatf("case %0d read word %0d got %h expected %h", solve_case, read_addr[1], sol_rdata,
                       expect_word[solve_case][read_addr[1]]));
      end
      if (sol_req && !solving) fail("read request while no covariance is taken");
    end
  end

  // Vectors, releases and cycle counts
  always @(posedge clk) begin
    if (reset_n) begin
      if (cov_release) begin
        release_count <= release_count + 1;
        if (release_count != solve_case) fail("cov_release count out of step");
      end
      if (vec_write) begin
        if (!solving) begin
          fail("vector written with no covariance taken");
        end else begin
          int cycles;
          cycles = cycle - start_cycle;
          $display("solver cycles %0d  case %0d %0s%0s", cycles, solve_case, case_name[solve_case],
                   (solve_case >= back_to_back_from) ? " (back to back)" : "");
          if (cycles > worst_cycles) worst_cycles = cycles;
          if (cycles > BUDGET) fail($sformatf("case %0d took %0d cycles", solve_case, cycles));
          if (release_count != solve_case + 1) fail($sformatf("case %0d vector before its release", solve_case));
          if (vec_slot !== 6'(solve_case + 7)) fail($sformatf("case %0d slot %0d", solve_case, vec_slot));
          if (vec_data !== expect_vector[solve_case]) begin
            fail($sformatf("case %0d vector %h expected %h", solve_case, vec_data, expect_vector[solve_case]));
          end
          solve_case <= solve_case + 1;
          vector_count <= vector_count + 1;
        end
        solving <= 1'b0;
      end else if (!solving && cov_avail) begin
        start_cycle <= cycle;
        solving <= 1'b1;
        if (cov_slot !== 6'(solve_case + 7)) fail($sformatf("offered slot %0d for case %0d", cov_slot, solve_case));
      end
    end
  end

  // Drain one case through the drain copy
  task automatic drain(input int n);
    while (!drain_free) @(posedge clk);
    @(negedge clk);
    drain_take = 1'b1;
    drain_slot = 6'(n + 7);
    @(negedge clk);
    drain_take = 1'b0;
    if (drain_free) fail("drain_free still high after drain_take");
    repeat ($urandom_range(0, 3)) @(negedge clk);
    for (int e = 0; e < 36; e++) begin
      copy_re[e] = case_re[n][e][41:0];
      copy_im[e] = case_im[n][e][41:0];
    end
    drain_case = n;
    write_count = 0;
    drain_loaded = 1'b1;
    @(negedge clk);
    drain_loaded = 1'b0;
    do @(posedge clk); while (!drain_free);
    #1;
    if (write_count != 32) fail($sformatf("case %0d drain wrote %0d words", n, write_count));
    // Scramble the copy so that a late read would show
    for (int e = 0; e < 36; e++) begin
      copy_re[e] = {$urandom, $urandom};
      copy_im[e] = {$urandom, $urandom};
    end
    drain_case = CASES;
  endtask

  initial begin
    int n;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    n = 0;
    make_constant(n, 1, 0, 0, 8'hff);
    case_name[n++] = "zero covariance";
    make_constant(n, 512, -32768, -32768, 8'hff);
    case_name[n++] = "full scale, all channels";
    make_constant(n, 512, -32768, -32768, 8'h08);
    case_name[n++] = "full scale, channel 3 alone";
    make_constant(n, 512, 32767, -32768, 8'h81);
    case_name[n++] = "full scale, channels 0 and 7";
    make_random(n, 512, 16, 1'b0);
    case_name[n++] = "full-range random, 512 snapshots";
    make_random(n, 200, 12, 1'b1);
    case_name[n++] = "dead channel 0";
    make_random(n, 40, 16, 1'b1);
    case_name[n++] = "dead channel 0, full range";
    make_alternating(n, 300);
    case_name[n++] = "alternating-sign burst";
    make_alternating(n, 3);
    case_name[n++] = "alternating-sign burst, short";
    make_hollow(n);
    case_name[n++] = "zero diagonal, nonzero off-diagonal";
    make_tie(n, 64);
    case_name[n++] = "tie on channels 2 and 5";
    make_constant(n, 1, 1, 0, 8'h10);
    case_name[n++] = "single unit entry on channel 4";
    make_random(n, 1, 2, 1'b0);
    case_name[n++] = "one small snapshot";
    make_steered(n, 256, 0.7, 20000, 8);
    case_name[n++] = "steered burst";
    make_steered(n, 64, -2.1, 3000, 10);
    case_name[n++] = "steered burst, strong noise";
    while (n < CASES - 6) begin
      make_random(n, $urandom_range(1, 512), $urandom_range(2, 16), 1'b0);
      case_name[n++] = "random";
    end
    back_to_back_from = n;
    make_steered(n, 128, 1.3, 12000, 6);
    case_name[n++] = "steered burst";
    make_random(n, 300, 14, 1'b0);
    case_name[n++] = "random";
    make_alternating(n, 100);
    case_name[n++] = "alternating-sign burst";
    make_random(n, 512, 16, 1'b1);
    case_name[n++] = "dead channel 0, full range";
    make_steered(n, 512, 2.9, 30000, 4);
    case_name[n++] = "steered burst";
    make_constant(n, 1, 0, 0, 8'hff);
    case_name[n++] = "zero covariance";

    for (int i = 0; i < CASES; i++) begin
      model_words(i);
      model_vector(i);
    end

    for (int e = 0; e < 36; e++) begin
      copy_re[e] = '0;
      copy_im[e] = '0;
    end
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    // One at a time, then back to back
    for (int i = 0; i < back_to_back_from; i++) begin
      drain(i);
      while (vector_count <= i) @(posedge clk);
      repeat ($urandom_range(0, 5)) @(negedge clk);
    end
    for (int i = back_to_back_from; i < CASES; i++) begin
      drain(i);
    end
    while (vector_count < CASES) @(posedge clk);
    repeat (10) @(posedge clk);

    $display("solver cycles maximum %0d over %0d covariances, %0d reads delayed by drain writes", worst_cycles,
             vector_count, stalls);
    if (stalls == 0) fail("no drain write ever met a solver read");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
