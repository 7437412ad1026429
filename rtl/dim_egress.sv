// Egress: a four-entry queue whose head is the egress register, and the
// credits that the read sequencer spends before it reads. m_axis_tready only
// gates the load enable of the egress register and a few pointer flops; the
// register's next value is chosen from state alone.
module dim_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         z_valid,
  input  logic [255:0] z_data,
  input  logic [3:0]   z_flags,

  input  logic         credit_take,
  output logic         credit_available,

  output logic [255:0] m_axis_tdata,
  output logic [9:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // Flag bits of z_flags
  localparam int FLAG_FIRST = 0;
  localparam int FLAG_LAST = 1;
  localparam int FLAG_REPAIRED = 2;
  localparam int FLAG_UNREPAIRED = 3;

  // Buffer behind the egress register, three entries. Packed, so that each
  // entry is a plain register on its own gated clock, not a memory with three
  // write clocks.
  logic [2:0][255:0] buffer_data;
  logic [2:0][3:0]   buffer_flags;
  logic [1:0]   buffer_read;
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_count;
  logic         buffer_empty;

  assign buffer_empty = buffer_count == 2'd0;

  // Egress register load
  logic         egress_load;
  logic         from_buffer;
  logic [255:0] next_data;
  logic [3:0]   next_flags;
  logic         next_valid;

  assign egress_load = ~m_axis_tvalid | m_axis_tready;
  assign from_buffer = ~buffer_empty;
  assign next_data = from_buffer ? buffer_data[buffer_read] : z_data;
  assign next_flags = from_buffer ? buffer_flags[buffer_read] : z_flags;
  assign next_valid = from_buffer | z_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (egress_load) begin
      m_axis_tvalid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_load) begin
      m_axis_tdata <= next_data;
      m_axis_tuser <= {next_flags[FLAG_UNREPAIRED], {8{next_flags[FLAG_REPAIRED]}}, next_flags[FLAG_FIRST]};
      m_axis_tlast <= next_flags[FLAG_LAST];
    end
  end

  // Every new snapshot is written into the buffer, and counted there unless
  // the egress register took it directly. That keeps tready off the write
  // enables of the buffer.
  logic buffer_pop;
  logic buffer_push;

  assign buffer_pop = egress_load & from_buffer;
  assign buffer_push = z_valid & ~(egress_load & buffer_empty);

  // Each entry has a gate of its own, open when z_valid writes that entry
  for (genvar n = 0; n < 3; n++) begin : g_buffer
    logic entry_clk;

    dim_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (z_valid & (buffer_write == 2'(n))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_data[n] <= z_data;
      buffer_flags[n] <= z_flags;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
    end
  end

  // Credits: four less the snapshots held and those read but not yet here
  logic [2:0] credits;
  logic       handshake;

  assign handshake = m_axis_tvalid & m_axis_tready;
  assign credit_available = credits != 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + 3'(handshake) - 3'(credit_take);
    end
  end

endmodule
