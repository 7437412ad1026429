// Scan shift through every chain of the layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FLUSH_CYCLES = 1400;
  localparam int PATTERN_CYCLES = 3000;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [255:0] m_axis_tdata;
  wire  [9:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          s_axis_tready;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Shift mode: reset released at the port, which drives the clears in scan mode
  dunkeld_im dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pattern of each chain: a leading one, then 0011 for the flush, then a
  // sequence of its own so that crossed chains show up
  logic [PATTERN_CYCLES-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] observed [PATTERN_CYCLES];

  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int bit_index = 0; bit_index < PATTERN_CYCLES; bit_index++) begin
        if (bit_index == 0) begin
          pattern[chain][bit_index] = 1'b1;
        end else if (bit_index < 1300) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  end

  int expected_flops = 0;
  int errors = 0;

  // With +vcd=FILE the last cycles of the pseudo-random part are dumped, when
  // every flop of every chain holds random bits, for the power in shift
  localparam int DUMP_FROM = 2700;
  string vcd_file = "";

  initial begin
    int lengths [CHAINS];
    int total;
    int shortest;
    int longest;

    void'($value$plusargs("vcd=%s", vcd_file));
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $display("scan: no +flops given");
      $fatal(1);
    end

    // Flush: zeros through every flop
    repeat (FLUSH_CYCLES) begin
      @(negedge clk);
      scan_in = '0;
    end
    @(negedge clk);
    if (scan_out !== '0) begin
      $display("scan: FAIL outputs %b after %0d zeros", scan_out, FLUSH_CYCLES);
      errors++;
    end

    // Pattern: the input bit goes in at a falling edge and the output is
    // sampled at the next falling edges
    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      if (vcd_file != "" && cycle == DUMP_FROM) begin
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
      end
      @(negedge clk);
      observed[cycle] = scan_out;
    end

    // Length of each chain: the delay to the leading one, then every bit
    total = 0;
    shortest = PATTERN_CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
        if (observed[cycle][chain] !== 1'b0) begin
          lengths[chain] = cycle + 1;
          break;
        end
      end
      if (lengths[chain] == 0 || observed[lengths[chain] - 1][chain] !== 1'b1) begin
        $display("scan: chain %0d gave %b before any one came out", chain,
                 lengths[chain] == 0 ? 1'b0 : observed[lengths[chain] - 1][chain]);
        errors++;
        continue;
      end
      for (int cycle = lengths[chain] - 1; cycle < PATTERN_CYCLES; cycle++) begin
        if (observed[cycle][chain] !== pattern[chain][cycle - lengths[chain] + 1]) begin
          $display("scan: chain %0d bit %0d came out as %b, expected %b", chain,
                   cycle - lengths[chain] + 1, observed[cycle][chain],
                   pattern[chain][cycle - lengths[chain] + 1]);
          errors++;
          break;
        end
      end
      $display("scan: chain %0d length %0d, %0d bits compared", chain, lengths[chain],
               PATTERN_CYCLES - lengths[chain] + 1);
      total += lengths[chain];
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // Every scan flop of the netlist is on a chain, and the chains are balanced
    if (total != expected_flops) begin
      $display("scan: chains hold %0d flops, the netlist %0d", total, expected_flops);
      errors++;
    end
    if (longest - shortest > 1) begin
      $display("scan: chain lengths from %0d to %0d", shortest, longest);
      errors++;
    end

    if (errors == 0) begin
      $display("scan: PASS 16 chains, %0d flops, lengths %0d to %0d, pattern of %0d bits intact",
               total, shortest, longest, PATTERN_CYCLES);
      $finish;
    end
    $display("scan: FAIL %0d errors, chains hold %0d of %0d flops", errors, total, expected_flops);
    $fatal(1);
  end

endmodule
