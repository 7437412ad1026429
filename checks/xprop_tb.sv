// Four-state run from an unknown start: the control outputs must be known
// once reset has acted
`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS = 8.0;
  localparam int POWER_UP_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_DELAY = 2;
  localparam int BEATS = 256;
  localparam int BURST_FIRST = 150;
  localparam int BURST_LAST = 180;
  localparam int TIMEOUT_CYCLES = 12000;

  logic clk = 1'b0;
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [9:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [15:0]  scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Monitor: from the cycle reset acts, every control output is 0 or 1
  localparam int SIGNALS = 4;
  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"};
  logic checking = 1'b0;
  logic reset_seen = 1'b0;
  int cycle = 0;
  int checked_cycles = 0;
  int unknown_cycles [SIGNALS] = '{0, 0, 0, 0};
  int unknown_after_release [SIGNALS] = '{0, 0, 0, 0};
  int first_unknown [SIGNALS] = '{-1, -1, -1, -1};
  int last_unknown [SIGNALS] = '{-1, -1, -1, -1};
  int release_cycle = 0;
  int egress_beats = 0;
  logic [SIGNALS-1:0] unknown;

  always @(negedge clk) begin
    cycle++;
    unknown = {$isunknown(m_axis_tuser), $isunknown(m_axis_tlast),
               $isunknown(m_axis_tvalid), $isunknown(s_axis_tready)};
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          unknown_cycles[index]++;
          unknown_after_release[index] += (release_cycle > 0 && cycle >= release_cycle);
          last_unknown[index] = cycle;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_beats++;
    end
  end

  // Sample of channel c at position i: small noise, a strong burst on five channels
  function automatic logic [255:0] snapshot(input int position);
    logic [255:0] data;
    int amplitude;
    for (int channel = 0; channel < 8; channel++) begin
      amplitude = (position >= BURST_FIRST && position <= BURST_LAST && channel < 5) ? 20000 : 60;
      data[32*channel +: 16] = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
      data[32*channel + 16 +: 16] = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
    end
    return data;
  endfunction

  task automatic send(input logic [255:0] data, input logic [1:0] user, input logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do begin
      @(posedge clk);
    end while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
  endtask

  int seed = 1;
  logic start_unknown;
  int failures = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up: every input unknown
    rst_n = 1'bx;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tvalid = 1'bx;
    m_axis_tready = 1'bx;
    repeat (POWER_UP_CYCLES) @(posedge clk);
    start_unknown = $isunknown({s_axis_tready, m_axis_tvalid});

    // Reset at its minimum length; it acts after the synchronizer
    rst_n <= 1'b0;
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 2'b00;
    s_axis_tlast <= 1'b0;
    m_axis_tready <= 1'b1;
    // A register without a reset of its own takes a known value one edge
    // after its cleared source, so checking starts one cycle after reset acts.
    repeat (RESET_DELAY + 1) @(posedge clk);
    checking <= 1'b1;
    repeat (RESET_CYCLES - RESET_DELAY - 1) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RESET_DELAY) @(posedge clk);
    release_cycle = cycle + 1;
    repeat (10) @(posedge clk);

    // Configuration: low thresholds and a short floor time constant, so the burst votes
    send({219'd0, 1'b0, 4'd3, 6'd4, 6'd4, 4'd2, 8'h18, 8'h18}, 2'b10, 1'b1);

    // One chirp at full rate, with tready dropping now and then
    fork
      begin
        for (int position = 0; position < BEATS; position++) begin
          send(snapshot(position), {1'b0, position == 0}, position == BEATS - 1);
        end
      end
      begin
        while (egress_beats < BEATS && cycle < TIMEOUT_CYCLES) begin
          @(posedge clk);
          m_axis_tready <= $urandom_range(7) != 0;
        end
      end
    join

    // Results
    if (!start_unknown) begin
      $display("xprop: the run did not start unknown, so it shows nothing");
      failures++;
    end
    if (egress_beats != BEATS) begin
      $display("xprop: %0d of %0d beats left the block in %0d cycles", egress_beats, BEATS, cycle);
      failures++;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("xprop: %s unknown in %0d of %0d cycles, cycles %0d to %0d, %0d of them after release",
                 names[index], unknown_cycles[index], checked_cycles, first_unknown[index], last_unknown[index],
                 unknown_after_release[index]);
        failures++;
      end
    end
    $display("xprop: reset acts in cycle %0d, checked from cycle %0d, released in cycle %0d",
             POWER_UP_CYCLES + RESET_DELAY, POWER_UP_CYCLES + RESET_DELAY + 1, release_cycle);
    if (failures == 0) begin
      $display("xprop: PASS control outputs known in all %0d cycles from reset, %0d beats out", checked_cycles,
               egress_beats);
      $finish;
    end
    $display("xprop: FAIL %0d findings over %0d cycles", failures, checked_cycles);
    $fatal(1);
  end

endmodule
