// Delay-line SRAM. BIST pins are tied off and A_DLY is tied high as the
// macro's datasheet asks.
module dim_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The read registers at the pins load only after a read. That keeps their
  // value only while writes leave A_REN low, because with both high the
  // macro passes the write data to A_DOUT.
  always_ff @(posedge clk) begin
    if (enable) begin
      assert (!(write && read))
        else $error("SRAM write with its read enable high");
    end
  end

endmodule
