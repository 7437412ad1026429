// Delay-line read to egress load, position by position, bound into the top
module dim_latency_probe #(
  parameter int LIMIT_CYCLES = 24
) (
  input logic         clk,
  input logic         reset_n,
  input logic         sram_read,
  input logic         slot_last,
  input logic [255:0] read_samples,
  input logic         egress_load,
  input logic         next_valid,
  input logic [255:0] next_data,
  input logic [3:0]   next_flags,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready
);

  localparam int DEPTH = 16;

  // Snapshots in flight, oldest first
  longint read_cycle [DEPTH];
  logic [255:0] read_data [DEPTH];
  int head = 0;
  int tail = 0;
  int count = 0;
  int captured = 0;

  longint cycle = 0;
  int reads = 0;
  int loads = 0;
  int compared = 0;
  int longest = -1;
  int shortest = -1;
  int longest_index = -1;
  int errors = 0;
  int stalls = 0;
  int deepest = 0;

  always @(posedge clk) begin
    cycle++;
    if (reset_n !== 1'b1) begin
      head = 0;
      tail = 0;
      count = 0;
      captured = 0;
    end else begin
      // Egress load of the oldest snapshot in flight
      if (egress_load && next_valid) begin
        if (count == 0) begin
          if (errors < 8) $display("latency: egress load in cycle %0d with no read in flight", cycle);
          errors++;
        end else begin
          int latency;
          latency = int'(cycle - read_cycle[head]);
          if (longest < latency) begin
            longest = latency;
            longest_index = loads;
          end
          if (shortest < 0 || latency < shortest) shortest = latency;

          // Snapshots outside segments pass unchanged, which ties read and load together
          if (next_flags[3:2] == 2'b00) begin
            compared++;
            if (captured == 0 || next_data !== read_data[head]) begin
              if (errors < 8) $display("latency: egress beat %0d differs from its read", loads);
              errors++;
            end
          end
          head = (head + 1) % DEPTH;
          count--;
          captured = captured > 0 ? captured - 1 : 0;
          loads++;
        end
      end

      // The read samples reach y_data at the end of the read's slot
      if (slot_last && captured < count) begin
        read_data[(head + captured) % DEPTH] = read_samples;
        captured++;
      end

      // SRAM read edge of bank 0; every bank reads on the same edge
      if (sram_read) begin
        read_cycle[tail] = cycle;
        tail = (tail + 1) % DEPTH;
        count++;
        reads++;
        if (count > deepest) deepest = count;
        if (count == DEPTH) begin
          $display("latency: more than %0d reads in flight", DEPTH - 1);
          errors++;
        end
      end

      if (m_axis_tvalid && !m_axis_tready) stalls++;
    end
  end

  final begin
    if (reads == 0 || loads == 0) begin
      $display("latency: FAIL nothing measured (%0d reads, %0d loads)", reads, loads);
    end else if (errors != 0 || loads != reads || count != 0) begin
      $display("latency: FAIL %0d errors, %0d reads, %0d loads, %0d in flight at the end", errors, reads, loads,
               count);
    end else begin
      $display("latency: %0d snapshots, %0d compared with their reads, latency %0d to %0d cycles (beat %0d), %0d in flight at most, %0d stalled cycles",
               loads, compared, shortest, longest, longest_index, deepest, stalls);
      if (longest <= LIMIT_CYCLES) begin
        $display("latency: PASS read to egress %0d cycles, limit %0d", longest, LIMIT_CYCLES);
      end else begin
        $display("latency: FAIL read to egress %0d cycles, limit %0d", longest, LIMIT_CYCLES);
      end
    end
  end

endmodule

bind dunkeld_im dim_latency_probe u_latency_probe (
  .clk           (clk),
  .reset_n       (reset_n),
  .sram_read     (u_delay_line.g_channel[0].u_bank.sram_enable & u_delay_line.g_channel[0].u_bank.pin_read),
  .slot_last     (slot_last),
  .read_samples  (u_delay_line.read_samples),
  .egress_load   (u_egress.egress_load),
  .next_valid    (u_egress.next_valid),
  .next_data     (u_egress.next_data),
  .next_flags    (u_egress.next_flags),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready)
);
