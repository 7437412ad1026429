module dim_slot_timer #(
  parameter int SLOT_CYCLES = 8
) (
  input  logic       clk,
  input  logic       reset_n,
  output logic [4:0] slot_phase,
  output logic       slot_last
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_phase <= '0;
    end else if (slot_last) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 5'd1;
    end
  end

  assign slot_last = (slot_phase == 5'(SLOT_CYCLES - 1));

endmodule
