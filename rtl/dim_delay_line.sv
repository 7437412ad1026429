// Delay line: eight banks, one per channel, with one half-word write of the
// live position and one word read of the rd bus position each slot. Both
// accesses are scheduled backwards from the end of the slot, so the read data
// lands in y_data at the slot boundary: command, pin register, SRAM edge, read
// register, then half select and transport into y_data.
module dim_delay_line #(
  parameter int SLOT_CYCLES = 8
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [4:0]                   slot_phase,
  input  logic                         slot_last,

  input  logic                         live_valid,
  input  logic [dim_pkg::POS_BITS-1:0] live_pos,
  input  logic [255:0]                 live_data,

  input  logic                         rd_valid,
  input  logic [dim_pkg::POS_BITS-1:0] rd_pos,

  output logic                         y_valid,
  output logic [255:0]                 y_data
);

  import dim_pkg::*;

  // The write command is one cycle ahead of the read command, so the SRAM
  // writes on the edge before the one where it reads.
  localparam logic [4:0] WRITE_PHASE = 5'(SLOT_CYCLES - 6);
  localparam logic [4:0] READ_PHASE = 5'(SLOT_CYCLES - 5);

  // Shared command
  logic       command_write;
  logic       command_read;
  logic [8:0] command_addr;
  logic       command_half;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_write <= live_valid & (slot_phase == WRITE_PHASE);
      command_read <= rd_valid & (slot_phase == READ_PHASE);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == WRITE_PHASE) begin
      command_addr <= live_pos[POS_BITS-1:1];
      command_half <= live_pos[0];
    end else if (slot_phase == READ_PHASE) begin
      command_addr <= rd_pos[POS_BITS-1:1];
      command_half <= rd_pos[0];
    end
  end

  // Banks
  logic [255:0] read_samples;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    dim_delay_bank u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .command_write (command_write),
      .command_read  (command_read),
      .command_addr  (command_addr),
      .command_half  (command_half),
      .write_sample  (live_data[32*c +: 32]),
      .read_sample   (read_samples[32*c +: 32])
    );
  end

  // Delayed snapshot bus
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      y_valid <= 1'b0;
    end else if (slot_last) begin
      y_valid <= rd_valid;
    end
  end

  // y_data loads in every slot, read or not: between reads it shows the last
  // read word, which reaches m_axis_tdata while m_axis_tvalid is low.
  logic y_clk;

  dim_clock_gate u_y_gate (
    .clk       (clk),
    .enable    (slot_last),
    .scan_en   (scan_en),
    .gated_clk (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_data <= read_samples;
  end

endmodule
