// Two-flop reset synchronizer. In scan mode the port drives the clear directly
// so the tester controls reset without a clock.
module dim_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic sync_first;
  logic sync_second;

  // Assertion and release both pass through the two stages, so the clear never
  // changes between clock edges in function.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  assign reset_n = scan_mode ? rst_n : sync_second;

endmodule
