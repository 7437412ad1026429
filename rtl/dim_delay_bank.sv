// One channel of the delay line: a 512x64 SRAM with its pin registers, two
// positions a word. The sample goes into both halves and the bit mask picks
// the half, so a write never disturbs the other position of the word.
module dim_delay_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        command_write,
  input  logic        command_read,
  input  logic [8:0]  command_addr,
  input  logic        command_half,
  input  logic [31:0] write_sample,

  output logic [31:0] read_sample
);

  // Pin registers
  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic        read_landing;
  logic [8:0]  pin_addr;
  logic        pin_half;
  logic [31:0] pin_sample;
  logic [63:0] pin_rdata;

  logic [63:0] sram_rdata;
  logic        sram_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      pin_enable <= command_write | command_read;
      pin_write <= command_write;
      pin_read <= command_read;
      read_landing <= pin_read;
    end
  end

  // Pin register clocks
  logic command_clk;
  logic sample_clk;
  logic rdata_clk;

  dim_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_write | command_read),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  dim_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (command_write),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  // The macro holds A_DOUT from one read to the next, so the read register
  // only needs the edge after a read to hold what A_DOUT shows.
  dim_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_landing),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge command_clk) begin
    pin_addr <= command_addr;
    pin_half <= command_half;
  end

  always_ff @(posedge sample_clk) begin
    pin_sample <= write_sample;
  end

  // The scan flops of the pin registers shift random values, so the enable is
  // gated after its register to keep the macro idle in scan mode.
  assign sram_enable = pin_enable & ~scan_mode;

  dim_sram_512x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (pin_write),
    .read   (pin_read),
    .addr   (pin_addr),
    .wdata  ({pin_sample, pin_sample}),
    .wmask  ({{32{pin_half}}, {32{~pin_half}}}),
    .rdata  (sram_rdata)
  );

  // Read data straight into a register, then the half select
  always_ff @(posedge rdata_clk) begin
    pin_rdata <= sram_rdata;
  end

  assign read_sample = pin_half ? pin_rdata[63:32] : pin_rdata[31:0];

endmodule
