// Covariance SRAM with its drain controller and the solver's read port.
// A claimed drain copy is read twice through drain_index: first its eight
// diagonal entries to find the common shift, then all 36 entries, which are
// shifted and written as 32 words into the free half of the SRAM. Finished
// halves are offered to the solver in drain order and freed by cov_release.
module dim_cov_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        drain_take,
  input  logic [5:0]  drain_slot,
  output logic        drain_free,
  input  logic        drain_loaded,
  output logic [5:0]  drain_index,
  input  logic [41:0] drain_re,
  input  logic [41:0] drain_im,

  output logic        cov_avail,
  output logic [5:0]  cov_slot,
  input  logic        cov_release,

  input  logic        sol_req,
  input  logic [4:0]  sol_addr,
  output logic        sol_gnt,
  output logic        sol_rvalid,
  output logic [63:0] sol_rdata
);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_CLAIMED,
    DRAIN_SCAN,
    DRAIN_SHIFT,
    DRAIN_WRITE,
    DRAIN_FINISH
  } drain_state_t;

  // Entry order of the drain: diagonal entries, then the off-diagonal ones
  function automatic logic [5:0] entry_index(input logic [5:0] step);
    case (step)
      6'd0:    entry_index = 6'd0;
      6'd1:    entry_index = 6'd8;
      6'd2:    entry_index = 6'd15;
      6'd3:    entry_index = 6'd21;
      6'd4:    entry_index = 6'd26;
      6'd5:    entry_index = 6'd30;
      6'd6:    entry_index = 6'd33;
      6'd7:    entry_index = 6'd35;
      6'd8:    entry_index = 6'd1;
      6'd9:    entry_index = 6'd2;
      6'd10:   entry_index = 6'd3;
      6'd11:   entry_index = 6'd4;
      6'd12:   entry_index = 6'd5;
      6'd13:   entry_index = 6'd6;
      6'd14:   entry_index = 6'd7;
      6'd15:   entry_index = 6'd9;
      6'd16:   entry_index = 6'd10;
      6'd17:   entry_index = 6'd11;
      6'd18:   entry_index = 6'd12;
      6'd19:   entry_index = 6'd13;
      6'd20:   entry_index = 6'd14;
      6'd21:   entry_index = 6'd16;
      6'd22:   entry_index = 6'd17;
      6'd23:   entry_index = 6'd18;
      6'd24:   entry_index = 6'd19;
      6'd25:   entry_index = 6'd20;
      6'd26:   entry_index = 6'd22;
      6'd27:   entry_index = 6'd23;
      6'd28:   entry_index = 6'd24;
      6'd29:   entry_index = 6'd25;
      6'd30:   entry_index = 6'd27;
      6'd31:   entry_index = 6'd28;
      6'd32:   entry_index = 6'd29;
      6'd33:   entry_index = 6'd31;
      6'd34:   entry_index = 6'd32;
      default: entry_index = 6'd34;
    endcase
  endfunction

  function automatic logic [5:0] bit_length(input logic [41:0] value);
    bit_length = '0;
    for (int i = 0; i < 42; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  drain_state_t drain_state;
  logic [5:0]  read_step;
  logic        pending_loaded;
  logic [5:0]  pending_slot;

  // Half bookkeeping, a ring of two
  logic        head_half;
  logic        drain_half;
  logic [1:0]  full_count;
  logic [5:0]  half_slot [2];

  // Entry pipeline
  logic        entry_valid;
  logic        entry_scan;
  logic [5:0]  entry_step;
  logic [41:0] entry_re;
  logic [41:0] entry_im;
  logic [41:0] max_diagonal;
  logic [3:0]  shift;

  // SRAM write side
  logic        drain_write;
  logic [4:0]  write_word;
  logic [63:0] write_data;
  logic        write_last;

  // SRAM port
  logic        sram_enable;
  logic [5:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic        read_issued;

  logic        half_available;
  logic        drain_done;
  logic [41:0] shifted_re;
  logic [41:0] shifted_im;
  logic [5:0]  diagonal_bits;

  assign half_available = (full_count != 2'd2);
  assign drain_done = drain_write & write_last;

  // Claim and control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_state <= DRAIN_IDLE;
      drain_free <= 1'b1;
      read_step <= '0;
      pending_loaded <= 1'b0;
      pending_slot <= '0;
      drain_index <= '0;
    end else begin
      if (drain_loaded) begin
        pending_loaded <= 1'b1;
      end

      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_take) begin
            drain_free <= 1'b0;
            pending_slot <= drain_slot;
            drain_state <= DRAIN_CLAIMED;
          end
        end

        DRAIN_CLAIMED: begin
          if ((pending_loaded | drain_loaded) & half_available) begin
            read_step <= '0;
            drain_index <= entry_index(6'd0);
            drain_state <= DRAIN_SCAN;
          end
        end

        DRAIN_SCAN: begin
          read_step <= read_step + 6'd1;
          drain_index <= entry_index(read_step + 6'd1);
          if (read_step == 6'd7) begin
            drain_state <= DRAIN_SHIFT;
          end
        end

        // The last diagonal entry is still in the entry register here
        DRAIN_SHIFT: begin
          if (!entry_valid) begin
            read_step <= '0;
            drain_index <= entry_index(6'd0);
            drain_state <= DRAIN_WRITE;
          end
        end

        DRAIN_WRITE: begin
          read_step <= read_step + 6'd1;
          drain_index <= entry_index(read_step + 6'd1);
          if (read_step == 6'd35) begin
            drain_state <= DRAIN_FINISH;
          end
        end

        default: begin
          if (drain_done) begin
            drain_free <= 1'b1;
            pending_loaded <= 1'b0;
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // Entry capture from the lanes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_scan <= 1'b0;
      entry_step <= '0;
    end else begin
      entry_valid <= (drain_state == DRAIN_SCAN) | (drain_state == DRAIN_WRITE);
      entry_scan <= (drain_state == DRAIN_SCAN);
      entry_step <= read_step;
    end
  end

  // The entry registers are read only while entry_valid is high, so they load
  // only in the cycles that set it, the scan and write states.
  logic entry_clk;

  dim_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    ((drain_state == DRAIN_SCAN) | (drain_state == DRAIN_WRITE)),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_re <= drain_re;
    entry_im <= drain_im;
  end

  // Largest diagonal entry and the common shift
  // The gate also opens during reset, so the clear sees a clock edge in a
  // simulation that starts in reset.
  logic diagonal_clk;

  assign diagonal_bits = bit_length(max_diagonal);

  dim_clock_gate u_diagonal_gate (
    .clk       (clk),
    .enable    ((drain_state == DRAIN_CLAIMED) | (entry_valid & entry_scan) | (drain_state == DRAIN_SHIFT) | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk or negedge reset_n) begin
    if (!reset_n) begin
      max_diagonal <= '0;
      shift <= '0;
    end else begin
      if (drain_state == DRAIN_CLAIMED) begin
        max_diagonal <= '0;
      end else if (entry_valid & entry_scan & ($signed(entry_re) > $signed(max_diagonal))) begin
        max_diagonal <= entry_re;
      end

      if (drain_state == DRAIN_SHIFT) begin
        shift <= (diagonal_bits > 6'd31) ? 4'(diagonal_bits - 6'd31) : 4'd0;
      end
    end
  end

  // Word assembly
  assign shifted_re = $signed(entry_re) >>> shift;
  assign shifted_im = $signed(entry_im) >>> shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_write <= 1'b0;
      write_word <= '0;
      write_last <= 1'b0;
    end else begin
      drain_write <= entry_valid & ~entry_scan & ((entry_step >= 6'd8) | entry_step[0]);
      write_word <= (entry_step >= 6'd8) ? 5'(entry_step - 6'd4) : 5'(entry_step >> 1);
      write_last <= (entry_step == 6'd35);
    end
  end

  // Diagonal words take two entries, low channel first
  logic word_clk;

  dim_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (entry_valid & ~entry_scan),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (entry_step >= 6'd8) begin
      write_data <= {shifted_im[31:0], shifted_re[31:0]};
    end else if (entry_step[0]) begin
      write_data[63:32] <= shifted_re[31:0];
    end else begin
      write_data[31:0] <= shifted_re[31:0];
    end
  end

  // Halves in drain order
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_half <= 1'b0;
      drain_half <= 1'b0;
      full_count <= '0;
      half_slot[0] <= '0;
      half_slot[1] <= '0;
    end else begin
      if (drain_done) begin
        drain_half <= ~drain_half;
        half_slot[drain_half] <= pending_slot;
      end

      if (cov_release) begin
        head_half <= ~head_half;
      end

      if (drain_done & ~cov_release) begin
        full_count <= full_count + 2'd1;
      end else if (~drain_done & cov_release) begin
        full_count <= full_count - 2'd1;
      end
    end
  end

  assign cov_avail = (full_count != 2'd0);
  assign cov_slot = half_slot[head_half];

  // SRAM port: the drain write wins, the solver waits a cycle
  assign sol_gnt = sol_req & ~drain_write;
  assign sram_enable = (drain_write | sol_req) & ~scan_mode;
  assign sram_addr = drain_write ? {drain_half, write_word} : {head_half, sol_addr};

  dim_sram_64x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (drain_write),
    .read   (~drain_write),
    .addr   (sram_addr),
    .wdata  (write_data),
    .wmask  ({64{1'b1}}),
    .rdata  (sram_rdata)
  );

  // Read data pin register. The macro holds A_DOUT from one read to the next,
  // so the register only needs the edge after a granted read.
  logic rdata_clk;

  dim_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    sol_rdata <= sram_rdata;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      sol_rvalid <= 1'b0;
    end else begin
      read_issued <= sol_gnt;
      sol_rvalid <= read_issued;
    end
  end

endmodule
