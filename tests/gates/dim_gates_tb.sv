// Scan-shift testbench of every clock gate in the top level
`timescale 1ns/1ps

// Shared record of the bound gate monitors
class gate_record;
  static string paths[$];
  static int    scan_clocks[$];
  static int    enable_low[$];
  static int    missed[$];
endclass

// Bound into every dim_clock_gate. Every clock taken with the top level's
// scan_en high must reach gated_clk. Clocks with the gate's own enable low are
// counted too, because only those can show a gate whose test enable is cut.
module dim_gate_monitor (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  int  index;
  bit  expect_pulse = 1'b0;
  bit  pulse_seen = 1'b0;

  initial begin
    string path;
    index = gate_record::paths.size();
    $sformat(path, "%m");
    for (int n = 0; n + 15 <= path.len(); n++) begin
      if (path.substr(n, n + 14) == ".u_gate_monitor") begin
        path = path.substr(0, n - 1);
        break;
      end
    end
    gate_record::paths.push_back(path);
    gate_record::scan_clocks.push_back(0);
    gate_record::enable_low.push_back(0);
    gate_record::missed.push_back(0);
  end

  always @(posedge clk) begin
    expect_pulse <= scan_en;
    if (scan_en) begin
      gate_record::scan_clocks[index]++;
      if (!enable) gate_record::enable_low[index]++;
    end
  end

  always @(posedge gated_clk) begin
    pulse_seen <= 1'b1;
  end

  always @(negedge clk) begin
    if (expect_pulse && !pulse_seen) gate_record::missed[index]++;
    pulse_seen <= 1'b0;
  end

endmodule

bind dim_clock_gate dim_gate_monitor u_gate_monitor (
  .clk       (clk),
  .enable    (enable),
  .scan_en   (dim_gates_tb.scan_en),
  .gated_clk (gated_clk)
);

module dim_gates_tb;

  // Rows of the specification's clock gate table at seven lanes: lanes, z
  // channels and s, solver, detector, ingress, chirp queue, delay line and its
  // banks, read sequencer, vector queue and its quarters, covariance store,
  // egress buffer, descriptor queue
  localparam int GATES = 2 * 7 + 8 + 1 + 1 + 7 + 3 + 2 + 1 + 3 * 8 + 2 + 4 + 4 * 4 + 4 + 3 + 3;
  localparam int SCAN_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #4 clk = ~clk;

  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [9:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [15:0]  scan_out;

  dunkeld_im u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", what);
    end
  endtask

  initial begin
    // Reset, then idle until every reset-opened gate has closed
    repeat (8) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // Scan shift with the reset released
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);

    // Verdict per gate
    if (gate_record::paths.size() != GATES) begin
      fail($sformatf("%0d clock gates in the design, %0d expected", gate_record::paths.size(), GATES));
    end
    foreach (gate_record::paths[n]) begin
      string path;
      path = gate_record::paths[n];
      if (gate_record::scan_clocks[n] != SCAN_CYCLES) begin
        fail($sformatf("%s saw %0d scan clocks, %0d expected", path, gate_record::scan_clocks[n], SCAN_CYCLES));
      end
      if (gate_record::missed[n] != 0) begin
        fail($sformatf("%s gated %0d of %0d clocks while scan_en was high", path, gate_record::missed[n],
                       gate_record::scan_clocks[n]));
      end
      if (gate_record::enable_low[n] == 0) begin
        fail($sformatf("%s had its enable high in every scan clock, so a cut test enable cannot show", path));
      end
      $display("gate %-60s scan clocks %0d, enable low in %0d, missed %0d", path, gate_record::scan_clocks[n],
               gate_record::enable_low[n], gate_record::missed[n]);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
