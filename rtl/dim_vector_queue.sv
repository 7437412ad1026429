// Vector queue: four 64x64 SRAMs, quarter n holding channels 2n and 2n+1 of
// every unit vector, with a ready bit per vector slot. Each quarter talks to
// the core over 32 wires each way, so a word moves in two cycles through
// 64-bit staging registers at the macro pins. A solver write always goes
// first; a load waits in a pending register until the port is free.
module dim_vector_queue (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_mode,
  input  logic                             scan_en,

  input  logic                             alloc_valid,
  input  logic [dim_pkg::SLOT_ID_BITS-1:0] alloc_slot,

  input  logic                             write,
  input  logic [dim_pkg::SLOT_ID_BITS-1:0] write_slot,
  input  logic [255:0]                     write_data,

  input  logic                             load_req,
  input  logic [dim_pkg::SLOT_ID_BITS-1:0] load_slot,
  output logic                             load_done,
  output logic [255:0]                     load_data,

  output logic [63:0]                      ready
);

  import dim_pkg::*;

  // Write sequence: low halves cross with the request, high halves one cycle
  // later, and the SRAM writes on the edge after that.
  logic                    write_high;
  logic [SLOT_ID_BITS-1:0] write_slot_held;
  logic [127:0]            write_high_held;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_high <= 1'b0;
    end else begin
      write_high <= write;
    end
  end

  logic write_clk;

  dim_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot_held <= write_slot;
    for (int n = 0; n < 4; n++) begin
      write_high_held[32*n +: 32] <= write_data[64*n+32 +: 32];
    end
  end

  // Load request and issue
  logic                    load_pending;
  logic [SLOT_ID_BITS-1:0] load_pending_slot;
  logic [3:0]              load_stage;
  logic                    load_wanted;
  logic                    load_issue;
  logic [SLOT_ID_BITS-1:0] load_issue_slot;

  assign load_wanted = load_req | load_pending;
  assign load_issue = load_wanted & ~write & ~write_high & (load_stage == '0);
  assign load_issue_slot = load_pending ? load_pending_slot : load_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
      load_stage <= '0;
      load_done <= 1'b0;
    end else begin
      load_pending <= load_wanted & ~load_issue;
      load_stage <= {load_stage[2:0], load_issue};
      load_done <= load_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (load_req & ~load_pending) begin
      load_pending_slot <= load_slot;
    end
  end

  // Shared pin commands
  logic                    command_write;
  logic                    command_read;
  logic                    command_address_load;
  logic [SLOT_ID_BITS-1:0] command_addr;

  assign command_write = write_high;
  assign command_read = load_issue;
  assign command_address_load = write | load_issue;
  assign command_addr = write ? write_slot : load_issue_slot;

  // Load data clocks, low halves in load stage 2 and high halves in stage 3
  logic load_low_clk;
  logic load_high_clk;

  dim_clock_gate u_load_low_gate (
    .clk       (clk),
    .enable    (load_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (load_low_clk)
  );

  dim_clock_gate u_load_high_gate (
    .clk       (clk),
    .enable    (load_stage[3]),
    .scan_en   (scan_en),
    .gated_clk (load_high_clk)
  );

  // Quarters
  for (genvar n = 0; n < 4; n++) begin : g_quarter
    logic        pin_enable;
    logic        pin_write;
    logic        pin_read;
    logic [5:0]  pin_addr;
    logic [63:0] pin_wdata;
    logic [63:0] pin_rdata;
    logic [63:0] sram_rdata;
    logic        sram_enable;
    logic [31:0] write_path;
    logic [31:0] read_path;

    assign write_path = write_high ? write_high_held[32*n +: 32] : write_data[64*n +: 32];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pin_enable <= 1'b0;
        pin_write <= 1'b0;
        pin_read <= 1'b0;
      end else begin
        pin_enable <= command_write | command_read;
        pin_write <= command_write;
        pin_read <= command_read;
      end
    end

    // Pin register clocks
    logic address_clk;
    logic low_clk;
    logic high_clk;
    logic rdata_clk;

    dim_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (command_address_load),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    dim_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    dim_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write_high),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    // The macro holds A_DOUT from one read to the next, and load stage 1 is
    // the cycle after the read edge.
    dim_clock_gate u_rdata_gate (
      .clk       (clk),
      .enable    (load_stage[1]),
      .scan_en   (scan_en),
      .gated_clk (rdata_clk)
    );

    always_ff @(posedge address_clk) begin
      pin_addr <= command_addr;
    end

    always_ff @(posedge low_clk) begin
      pin_wdata[31:0] <= write_path;
    end

    always_ff @(posedge high_clk) begin
      pin_wdata[63:32] <= write_path;
    end

    assign sram_enable = pin_enable & ~scan_mode;

    dim_sram_64x64 u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (pin_write),
      .read   (pin_read),
      .addr   (pin_addr),
      .wdata  (pin_wdata),
      .wmask  ({64{1'b1}}),
      .rdata  (sram_rdata)
    );

    // Read data straight into a register, then two cycles over the path
    always_ff @(posedge rdata_clk) begin
      pin_rdata <= sram_rdata;
    end

    assign read_path = load_stage[3] ? pin_rdata[63:32] : pin_rdata[31:0];

    always_ff @(posedge load_low_clk) begin
      load_data[64*n +: 32] <= read_path;
    end

    always_ff @(posedge load_high_clk) begin
      load_data[64*n+32 +: 32] <= read_path;
    end
  end

  // Ready bits
  logic [63:0] ready_set;
  logic [63:0] ready_clear;

  always_comb begin
    ready_set = '0;
    ready_clear = '0;
    if (write_high) begin
      ready_set[write_slot_held] = 1'b1;
    end
    if (alloc_valid) begin
      ready_clear[alloc_slot] = 1'b1;
    end
  end

  // The bits change only with a write's high half or an allocation. The gate
  // also opens during reset, so the clear sees a clock edge in a simulation
  // that starts in reset.
  logic ready_clk;

  dim_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (write_high | alloc_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge reset_n) begin
    if (!reset_n) begin
      ready <= '0;
    end else begin
      ready <= (ready & ~ready_clear) | ready_set;
    end
  end

endmodule
