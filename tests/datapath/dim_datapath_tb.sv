// Unit testbench of the slot-level data path
`timescale 1ns / 1ps

module dim_datapath_tb #(
  parameter int SLOT_CYCLES = 8,
  parameter int LANE_CYCLES = 18
);

  import dim_pkg::*;

  localparam int MAX_POSITIONS = 32768;
  localparam int MAX_CHIRPS = 4096;
  localparam int MAX_DESCRIPTORS = 256;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #4 clk = ~clk;

  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint slot = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0t %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------
  // Data path under test
  // ---------------------------------------------------------------------
  logic [4:0] slot_phase;
  logic       slot_last;

  dim_slot_timer #(.SLOT_CYCLES(SLOT_CYCLES)) u_slot_timer (
    .clk        (clk),
    .reset_n    (reset_n),
    .slot_phase (slot_phase),
    .slot_last  (slot_last)
  );

  always @(posedge clk) begin
    if (slot_last) begin
      slot <= slot + 1;
    end
  end

  logic [255:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;

  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [9:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic                    live_valid;
  logic [POS_BITS-1:0]     live_pos;
  logic [255:0]            live_data;
  logic                    live_first;
  logic                    live_last;
  logic [CFG_BITS-1:0]     cfg_shadow;
  logic [PTR_BITS-1:0]     write_ptr;
  logic [PTR_BITS-1:0]     read_ptr;
  logic                    chirp_queue_full;
  logic                    descriptor_queue_full = 1'b0;
  bit                      descriptors_held = 1'b0;

  dim_ingress u_ingress (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .slot_last             (slot_last),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .chirp_queue_full      (chirp_queue_full),
    .descriptor_queue_full (descriptor_queue_full),
    .read_ptr              (read_ptr),
    .write_ptr             (write_ptr),
    .live_valid            (live_valid),
    .live_pos              (live_pos),
    .live_data             (live_data),
    .live_first            (live_first),
    .live_last             (live_last),
    .cfg_shadow            (cfg_shadow)
  );

  // The full flag comes from a register in the block, so a clocked block
  // drives it here. Driven straight from the test's process, its fall at a
  // 6-cycle slot set live_valid in the simulator without the live-data clock
  // gate loading live_data, so the held chirp start was lost.
  always @(posedge clk) begin
    descriptor_queue_full <= descriptors_held;
  end

  logic                chirp_valid;
  logic [POS_BITS-1:0] chirp_first_pos;
  logic [POS_BITS-1:0] chirp_last_pos;
  logic                chirp_has_last;
  logic [POS_BITS-1:0] chirp_age;
  logic                chirp_bypass;
  logic                chirp_pop;

  dim_chirp_queue u_chirp_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .slot_last     (slot_last),
    .live_valid    (live_valid),
    .live_pos      (live_pos),
    .live_first    (live_first),
    .live_last     (live_last),
    .bypass        (cfg_shadow[CFG_BYPASS_BIT]),
    .full          (chirp_queue_full),
    .head_valid    (chirp_valid),
    .head_first    (chirp_first_pos),
    .head_last     (chirp_last_pos),
    .head_has_last (chirp_has_last),
    .head_age      (chirp_age),
    .head_bypass   (chirp_bypass),
    .pop           (chirp_pop)
  );

  logic                rd_valid;
  logic [POS_BITS-1:0] rd_pos;
  logic                y_valid;
  logic [255:0]        y_data;

  dim_delay_line #(.SLOT_CYCLES(SLOT_CYCLES)) u_delay_line (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .slot_last  (slot_last),
    .live_valid (live_valid),
    .live_pos   (live_pos),
    .live_data  (live_data),
    .rd_valid   (rd_valid),
    .rd_pos     (rd_pos),
    .y_valid    (y_valid),
    .y_data     (y_data)
  );

  logic                    alloc_valid = 1'b0;
  logic [SLOT_ID_BITS-1:0] alloc_slot = '0;
  logic                    vec_write = 1'b0;
  logic [SLOT_ID_BITS-1:0] vec_write_slot = '0;
  logic [255:0]            vec_write_data = '0;
  logic                    vec_load_req;
  logic [SLOT_ID_BITS-1:0] vec_load_slot;
  logic                    vec_load_done;
  logic [255:0]            vec_load_data;
  logic [63:0]             vec_ready;

  dim_vector_queue u_vector_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .write       (vec_write),
    .write_slot  (vec_write_slot),
    .write_data  (vec_write_data),
    .load_req    (vec_load_req),
    .load_slot   (vec_load_slot),
    .load_done   (vec_load_done),
    .load_data   (vec_load_data),
    .ready       (vec_ready)
  );

  logic                    desc_valid;
  logic [POS_BITS-1:0]     desc_first;
  logic [POS_BITS-1:0]     desc_last;
  logic [SLOT_ID_BITS-1:0] desc_slot;
  logic [1:0]              desc_mode;
  logic                    desc_next_valid;
  logic [SLOT_ID_BITS-1:0] desc_next_slot;
  logic [1:0]              desc_next_mode;
  logic                    desc_pop;
  logic                    credit_available;
  logic                    credit_take;
  logic                    proj_valid;
  logic [255:0]            proj_vector;
  logic                    proj_first;
  logic                    proj_last;
  logic                    proj_repaired;
  logic                    proj_unrepaired;

  dim_read_sequencer u_read_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .slot_phase       (slot_phase),
    .slot_last        (slot_last),
    .write_ptr        (write_ptr),
    .read_ptr         (read_ptr),
    .chirp_valid      (chirp_valid),
    .chirp_first      (chirp_first_pos),
    .chirp_last       (chirp_last_pos),
    .chirp_has_last   (chirp_has_last),
    .chirp_age        (chirp_age),
    .chirp_bypass     (chirp_bypass),
    .chirp_pop        (chirp_pop),
    .desc_valid       (desc_valid),
    .desc_first       (desc_first),
    .desc_last        (desc_last),
    .desc_slot        (desc_slot),
    .desc_mode        (desc_mode),
    .desc_next_valid  (desc_next_valid),
    .desc_next_slot   (desc_next_slot),
    .desc_next_mode   (desc_next_mode),
    .desc_pop         (desc_pop),
    .vec_ready        (vec_ready),
    .vec_load_req     (vec_load_req),
    .vec_load_slot    (vec_load_slot),
    .vec_load_done    (vec_load_done),
    .vec_load_data    (vec_load_data),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .rd_valid         (rd_valid),
    .rd_pos           (rd_pos),
    .proj_valid       (proj_valid),
    .proj_vector      (proj_vector),
    .proj_first       (proj_first),
    .proj_last        (proj_last),
    .proj_repaired    (proj_repaired),
    .proj_unrepaired  (proj_unrepaired)
  );

  logic         z_valid = 1'b0;
  logic [255:0] z_data = '0;
  logic [3:0]   z_flags = '0;

  dim_egress u_egress (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .z_valid          (z_valid),
    .z_data           (z_data),
    .z_flags          (z_flags),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

  // Second delay line, driven directly by the random access test
  logic                line_live_valid = 1'b0;
  logic [POS_BITS-1:0] line_live_pos = '0;
  logic [255:0]        line_live_data = '0;
  logic                line_rd_valid = 1'b0;
  logic [POS_BITS-1:0] line_rd_pos = '0;
  logic                line_y_valid;
  logic [255:0]        line_y_data;

  dim_delay_line #(.SLOT_CYCLES(SLOT_CYCLES)) u_line (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .slot_phase (slot_phase),
    .slot_last  (slot_last),
    .live_valid (line_live_valid),
    .live_pos   (line_live_pos),
    .live_data  (line_live_data),
    .rd_valid   (line_rd_valid),
    .rd_pos     (line_rd_pos),
    .y_valid    (line_y_valid),
    .y_data     (line_y_data)
  );

  // ---------------------------------------------------------------------
  // Reference state, kept in absolute position numbers
  // ---------------------------------------------------------------------
  logic [255:0] position_data [MAX_POSITIONS];
  int           position_chirp [MAX_POSITIONS];
  bit           position_first [MAX_POSITIONS];
  bit           position_last [MAX_POSITIONS];
  longint       position_live_slot [MAX_POSITIONS];
  longint       position_read_slot [MAX_POSITIONS];
  int           chirp_last_abs [MAX_CHIRPS];
  longint       chirp_tlast_slot [MAX_CHIRPS];
  bit           chirp_bypass_ref [MAX_CHIRPS];
  int accepted_positions = 0;
  int chirp_count = 0;
  bit chirp_open_ref = 1'b0;
  bit bypass_ref = 1'b0;

  // Ingress acceptance model
  always @(posedge clk) begin
    if (reset_n & s_axis_tvalid & s_axis_tready) begin
      if (s_axis_tuser[1]) begin
        bypass_ref = s_axis_tdata[CFG_BYPASS_BIT];
      end else if (s_axis_tuser[0] | chirp_open_ref) begin
        if (!chirp_open_ref) begin
          chirp_last_abs[chirp_count] = -1;
          chirp_tlast_slot[chirp_count] = -1;
          chirp_bypass_ref[chirp_count] = bypass_ref;
          chirp_count++;
        end
        position_data[accepted_positions] = s_axis_tdata;
        position_chirp[accepted_positions] = chirp_count - 1;
        position_first[accepted_positions] = !chirp_open_ref;
        position_last[accepted_positions] = s_axis_tlast;
        position_live_slot[accepted_positions] = -1;
        position_read_slot[accepted_positions] = -1;
        if (s_axis_tlast) begin
          chirp_last_abs[chirp_count - 1] = accepted_positions;
        end
        chirp_open_ref = !s_axis_tlast;
        accepted_positions++;
      end
    end
  end

  // Live bus: one position a slot, in order, with the accepted data
  int live_count = 0;
  int max_unread = 0;
  longint live_first_slots [$];

  always @(posedge clk) begin
    if (reset_n & slot_last & live_valid) begin
      if (live_count >= accepted_positions) begin
        fail($sformatf("live position %0d was never accepted", live_count));
      end else begin
        if (live_pos != POS_BITS'(live_count)) begin
          fail($sformatf("live_pos %0d, expected %0d", live_pos, live_count % 1024));
        end
        if (live_data != position_data[live_count]) begin
          fail($sformatf("live data of position %0d differs", live_count));
        end
        if (live_first != position_first[live_count] || live_last != position_last[live_count]) begin
          fail($sformatf("live first/last of position %0d", live_count));
        end
        position_live_slot[live_count] = slot;
        if (position_last[live_count]) begin
          chirp_tlast_slot[position_chirp[live_count]] = slot;
        end
        if (live_first) begin
          live_first_slots.push_back(slot);
        end
      end
      live_count++;
    end
    if (reset_n & slot_last) begin
      check_read_decision();
    end
    if (reset_n) begin
      if (int'(PTR_BITS'(write_ptr - read_ptr)) > max_unread) begin
        max_unread = int'(PTR_BITS'(write_ptr - read_ptr));
      end
      if (PTR_BITS'(write_ptr - read_ptr) > PTR_BITS'(1024)) begin
        fail("more than 1024 unread positions in the delay line");
      end
      if (u_chirp_queue.count > 5'd16) begin
        fail("chirp queue over 16 entries");
      end
    end
  end

  // ---------------------------------------------------------------------
  // Descriptors and vectors
  // ---------------------------------------------------------------------
  int           desc_abs_first [MAX_DESCRIPTORS];
  int           desc_abs_last [MAX_DESCRIPTORS];
  int           desc_slot_ref [MAX_DESCRIPTORS];
  logic [1:0]   desc_mode_ref [MAX_DESCRIPTORS];
  int           desc_vector_delay [MAX_DESCRIPTORS];
  logic [255:0] desc_vector [MAX_DESCRIPTORS];
  longint       desc_vector_cycle [MAX_DESCRIPTORS];
  int desc_count = 0;
  int desc_visible = 0;
  int desc_head = 0;

  task automatic add_descriptor(input int first, input int last, input int slot_id, input logic [1:0] mode,
                                input int vector_delay, input bit zero_vector);
    desc_abs_first[desc_count] = first;
    desc_abs_last[desc_count] = last;
    desc_slot_ref[desc_count] = slot_id;
    desc_mode_ref[desc_count] = mode;
    desc_vector_delay[desc_count] = vector_delay;
    desc_vector_cycle[desc_count] = -1;
    if (mode == MODE_REUSE) begin
      desc_vector[desc_count] = desc_vector[desc_count - 1];
    end else if (zero_vector || mode == MODE_UNREPAIRED) begin
      desc_vector[desc_count] = '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        desc_vector[desc_count][32*w +: 32] = $urandom;
      end
    end
    desc_count++;
  endtask

  assign desc_valid = desc_head < desc_visible;
  assign desc_first = POS_BITS'(desc_abs_first[desc_head]);
  assign desc_last = POS_BITS'(desc_abs_last[desc_head]);
  assign desc_slot = SLOT_ID_BITS'(desc_slot_ref[desc_head]);
  assign desc_mode = desc_mode_ref[desc_head];
  assign desc_next_valid = desc_head + 1 < desc_visible && next_hidden == 0;
  assign desc_next_slot = SLOT_ID_BITS'(desc_slot_ref[desc_head + 1]);
  assign desc_next_mode = desc_mode_ref[desc_head + 1];

  // A descriptor appears two slots after its last position was written, as
  // the descriptor queue would write it. An own descriptor allocates its
  // vector slot, clearing the slot's ready bit, a slot earlier, as the
  // closing does before the queue can show it, and its vector follows after
  // its delay.
  // After a pop the next descriptor shows three or four cycles later, when
  // the queue has refilled its next register from the SRAM. Writes keep eight
  // cycles apart, as the solver's do and more, so two writes never hold one
  // load back. An extra write to vector slot 63, which no descriptor uses,
  // can follow each read at an offset that steps through 0 to 7 cycles, so
  // that writes meet the loads of the read side.
  longint vector_due [$];
  int     vector_due_desc [$];
  int     next_hidden = 0;
  longint last_write = -100;
  bit     extra_writes = 1'b0;
  int     extra_offset = 0;
  longint extra_next = -1;
  int     meetings = 0;
  int     desc_allocated = 0;

  always @(posedge clk) begin
    alloc_valid <= 1'b0;
    vec_write <= 1'b0;
    if (reset_n && vec_load_req && (vec_write || u_vector_queue.write_high)) begin
      meetings++;
    end
    if (reset_n & slot_last & desc_allocated < desc_count) begin
      if (desc_abs_last[desc_allocated] + 1 < live_count) begin
        if (desc_mode_ref[desc_allocated] == MODE_OWN) begin
          alloc_valid <= 1'b1;
          alloc_slot <= SLOT_ID_BITS'(desc_slot_ref[desc_allocated]);
          vector_due.push_back(cycle + desc_vector_delay[desc_allocated]);
          vector_due_desc.push_back(desc_allocated);
        end
        desc_allocated <= desc_allocated + 1;
      end
    end
    if (reset_n & slot_last & desc_visible < desc_allocated) begin
      if (desc_abs_last[desc_visible] + 2 < live_count) begin
        desc_visible <= desc_visible + 1;
      end
    end
    if (reset_n & vector_due.size() > 0 && cycle - last_write >= 8) begin
      if (cycle >= vector_due[0]) begin
        last_write = cycle;
        vec_write <= 1'b1;
        vec_write_slot <= SLOT_ID_BITS'(desc_slot_ref[vector_due_desc[0]]);
        vec_write_data <= desc_vector[vector_due_desc[0]];
        desc_vector_cycle[vector_due_desc[0]] = cycle;
        for (int d = vector_due_desc[0] + 1; d < desc_count && desc_mode_ref[d] == MODE_REUSE; d++) begin
          desc_vector_cycle[d] = cycle;
        end
        void'(vector_due.pop_front());
        void'(vector_due_desc.pop_front());
      end
    end
    if (reset_n && extra_writes && credit_take) begin
      extra_next = cycle + extra_offset;
      extra_offset = (extra_offset + 1) % 8;
    end
    if (reset_n && extra_next >= 0 && cycle >= extra_next && cycle - last_write >= 8) begin
      last_write = cycle;
      extra_next = -1;
      vec_write <= 1'b1;
      vec_write_slot <= 6'd63;
      vec_write_data <= random_snapshot();
    end
    if (next_hidden > 0) begin
      next_hidden <= next_hidden - 1;
    end
    if (reset_n & desc_pop) begin
      if (!desc_valid) begin
        fail("descriptor pop with no descriptor");
      end
      desc_head <= desc_head + 1;
      next_hidden <= 3 + $urandom_range(1);
    end
  end

  // Expected segment of an absolute position
  function automatic int segment_of(input int position);
    for (int d = 0; d < desc_count; d++) begin
      if (position >= desc_abs_first[d] && position <= desc_abs_last[d]) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic bit applied(input int position);
    int d;
    d = segment_of(position);
    if (d < 0) begin
      return 1'b0;
    end
    return (desc_mode_ref[d] != MODE_UNREPAIRED) && !chirp_bypass_ref[position_chirp[position]];
  endfunction

  // ---------------------------------------------------------------------
  // Read decisions against the two release rules
  // ---------------------------------------------------------------------
  int  read_count = 0;
  bit  expect_read = 1'b0;
  bit  exact_timing = 1'b1;

  function automatic bit release_allowed(input int position, input longint now);
    int chirp;
    longint age;
    if (position >= live_count) begin
      return 1'b0;
    end
    if (live_count - position >= DELAY_SLOTS + 1) begin
      return 1'b1;
    end
    chirp = position_chirp[position];
    if (chirp_tlast_slot[chirp] < 0 || chirp_tlast_slot[chirp] >= now) begin
      return 1'b0;
    end
    age = now - chirp_tlast_slot[chirp];
    if (age > 1023) begin
      age = 1023;
    end
    return age + (chirp_last_abs[chirp] - position) >= DELAY_SLOTS;
  endfunction

  // A position inside an applied segment may wait for its vector
  function automatic bit vector_late(input int position);
    int d;
    d = segment_of(position);
    if (d < 0 || !applied(position)) begin
      return 1'b0;
    end
    return desc_vector_cycle[d] < 0 || desc_vector_cycle[d] + 3 * SLOT_CYCLES > cycle;
  endfunction

  int rd_queue [$];
  bit late_allowed = 1'b0;

  // Called at the end of every slot, after the live bus of the slot is counted
  task automatic check_read_decision();
    // The rd bus of this slot is the decision of the previous one
    if (rd_valid) begin
      if (read_count >= live_count) begin
        fail("read of a position that was never written");
      end else if (rd_pos != POS_BITS'(read_count)) begin
        fail($sformatf("rd_pos %0d, expected %0d", rd_pos, read_count % 1024));
      end
      if (!expect_read) begin
        fail($sformatf("position %0d read before a release rule allowed it (slot %0d)", read_count, slot - 1));
      end
      if (applied(read_count) && (desc_vector_cycle[segment_of(read_count)] < 0)) begin
        fail($sformatf("position %0d read before its vector was written", read_count));
      end
      position_read_slot[read_count] = slot - 1;
      rd_queue.push_back(read_count);
      read_count++;
    end else if (expect_read && exact_timing && !late_allowed) begin
      fail($sformatf("position %0d allowed in slot %0d but not read", read_count, slot - 1));
    end
    expect_read = release_allowed(read_count, slot);
    late_allowed = vector_late(read_count);
  endtask

  // ---------------------------------------------------------------------
  // Lanes stand-in: takes the y and proj buses of a slot and hands the
  // snapshot to the egress a fixed number of cycles later, unprojected
  // ---------------------------------------------------------------------
  longint lane_due [$];
  logic [255:0] lane_data [$];
  logic [3:0] lane_flags [$];
  int lane_position [$];
  int egress_expect [$];
  int latency_min = 1000;
  int latency_max = 0;

  always @(posedge clk) begin
    z_valid <= 1'b0;
    if (reset_n & (slot_phase == 5'd0)) begin
      if (y_valid != proj_valid) begin
        fail("y_valid and proj_valid differ");
      end
      if (y_valid) begin
        int p;
        int d;
        bit expect_repaired;
        bit expect_unrepaired;
        logic [255:0] expect_vector;
        p = rd_queue.pop_front();
        d = segment_of(p);
        expect_repaired = applied(p) && (desc_vector[d] != '0);
        expect_unrepaired = (d >= 0) && !expect_repaired;
        expect_vector = expect_repaired ? desc_vector[d] : '0;
        if (y_data != position_data[p]) begin
          fail($sformatf("delayed data of position %0d differs", p));
        end
        if (proj_vector != expect_vector || proj_repaired != expect_repaired ||
            proj_unrepaired != expect_unrepaired) begin
          fail($sformatf("vector or repair flags of position %0d (segment %0d)", p, d));
        end
        if (proj_first != position_first[p] || proj_last != position_last[p]) begin
          fail($sformatf("first/last flags of position %0d", p));
        end
        lane_due.push_back(cycle + LANE_CYCLES - 1);
        lane_data.push_back(y_data);
        lane_flags.push_back({proj_unrepaired, proj_repaired, proj_last, proj_first});
        lane_position.push_back(p);
      end
    end
    if (lane_due.size() > 0 && lane_due[0] == cycle) begin
      z_valid <= 1'b1;
      z_data <= lane_data.pop_front();
      z_flags <= lane_flags.pop_front();
      egress_expect.push_back(lane_position.pop_front());
      void'(lane_due.pop_front());
    end
  end

  // Read-to-egress latency: SRAM read edge to the egress register load
  longint sram_edges [$];
  always @(posedge clk) begin
    if (reset_n & (u_delay_line.g_channel[0].u_bank.pin_read === 1'b1)) begin
      sram_edges.push_back(cycle);
    end
    if (reset_n & (u_egress.egress_load === 1'b1) & u_egress.next_valid & (sram_edges.size() > 0)) begin
      int latency;
      latency = int'(cycle - sram_edges.pop_front());
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
  end

  // ---------------------------------------------------------------------
  // Egress checks
  // ---------------------------------------------------------------------
  int egress_count = 0;
  logic [255:0] held_tdata;
  logic [9:0]   held_tuser;
  logic         held_tlast;
  bit           held_pending = 1'b0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (held_pending && m_axis_tvalid &&
          (m_axis_tdata != held_tdata || m_axis_tuser != held_tuser || m_axis_tlast != held_tlast)) begin
        fail("egress beat changed while stalled");
      end
      if (held_pending && !m_axis_tvalid) begin
        fail("egress beat withdrawn while stalled");
      end
      held_pending = m_axis_tvalid && !m_axis_tready;
      held_tdata = m_axis_tdata;
      held_tuser = m_axis_tuser;
      held_tlast = m_axis_tlast;
      if (u_egress.buffer_count > 2'd3 || u_egress.credits > 3'd4) begin
        fail("egress queue or credits out of range");
      end
      if (z_valid && u_egress.buffer_count == 2'd3 && !(u_egress.egress_load && u_egress.from_buffer)) begin
        fail("snapshot arrived at a full egress queue");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        int p;
        int d;
        bit expect_repaired;
        if (egress_expect.size() == 0) begin
          fail("egress beat with nothing expected");
        end else begin
          p = egress_expect.pop_front();
          d = segment_of(p);
          expect_repaired = applied(p) && (desc_vector[d] != '0);
          if (p != egress_count) begin
            fail($sformatf("egress position %0d, expected %0d", p, egress_count));
          end
          if (m_axis_tdata != position_data[p]) begin
            fail($sformatf("egress data of position %0d differs", p));
          end
          if (m_axis_tuser != {(d >= 0) && !expect_repaired, {8{expect_repaired}}, position_first[p]} ||
              m_axis_tlast != position_last[p]) begin
            fail($sformatf("egress TUSER/TLAST of position %0d: %03x", p, m_axis_tuser));
          end
        end
        egress_count++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------
  // Beats are played from a clocked block; gap is the idle cycles before one
  logic [255:0] beat_data [$];
  logic [1:0]   beat_user [$];
  logic         beat_last [$];
  int           beat_gap [$];
  int           gap_wait = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      s_axis_tvalid <= 1'b0;
      void'(beat_data.pop_front());
      void'(beat_user.pop_front());
      void'(beat_last.pop_front());
      void'(beat_gap.pop_front());
      gap_wait = 0;
    end else if (!s_axis_tvalid && beat_data.size() > 0 && reset_n) begin
      if (gap_wait >= beat_gap[0]) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_data[0];
        s_axis_tuser <= beat_user[0];
        s_axis_tlast <= beat_last[0];
      end else begin
        gap_wait++;
      end
    end
  end

  task automatic queue_beat(input logic [255:0] data, input logic [1:0] user, input logic last, input int gap);
    beat_data.push_back(data);
    beat_user.push_back(user);
    beat_last.push_back(last);
    beat_gap.push_back(gap);
  endtask

  task automatic wait_sent();
    while (beat_data.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic send_beat(input logic [255:0] data, input logic [1:0] user, input logic last);
    queue_beat(data, user, last, 0);
    wait_sent();
  endtask

  function automatic logic [255:0] random_snapshot();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // One chirp; gap is the number of idle slots between beats
  task automatic send_chirp(input int length, input int gap_slots);
    for (int i = 0; i < length; i++) begin
      queue_beat(random_snapshot(), {1'b0, i == 0}, i == length - 1, (i == 0) ? 0 : gap_slots * SLOT_CYCLES);
    end
    wait_sent();
  endtask

  task automatic send_config(input logic [CFG_BITS-1:0] value, input logic last);
    logic [255:0] data;
    data = random_snapshot();
    data[CFG_BITS-1:0] = value;
    send_beat(data, 2'b10, last);
  endtask

  task automatic wait_drained(input int limit_slots);
    longint start;
    start = slot;
    while ((egress_count < live_count || live_count < accepted_positions) && slot - start < limit_slots) begin
      @(posedge clk);
    end
    if (egress_count != accepted_positions) begin
      fail($sformatf("%0d of %0d positions left the egress", egress_count, accepted_positions));
    end
  endtask

  task automatic check_full_rate(input int first, input int last);
    for (int p = first; p <= last; p++) begin
      if (position_live_slot[p] != position_live_slot[first] + (p - first)) begin
        fail($sformatf("position %0d not written at full rate", p));
        break;
      end
      if (position_read_slot[p] != position_live_slot[p] + DELAY_SLOTS) begin
        fail($sformatf("position %0d read %0d slots after it was written", p,
                       position_read_slot[p] - position_live_slot[p]));
        break;
      end
    end
  endtask

  // Delay line random access. The script is played from a clocked block so
  // the buses change exactly at the slot boundary, as the real ones do.
  localparam int LINE_STEPS = 1024 + 3000 + 2;
  bit           line_write [LINE_STEPS];
  int           line_write_pos [LINE_STEPS];
  logic [255:0] line_write_data [LINE_STEPS];
  bit           line_read [LINE_STEPS];
  int           line_read_pos [LINE_STEPS];
  logic [255:0] line_model [1024];
  logic [255:0] line_expected [$];
  bit line_run = 1'b0;
  int line_step = 0;
  int line_reads = 0;

  always @(posedge clk) begin
    if (reset_n & slot_last) begin
      if (line_rd_valid) begin
        line_expected.push_back(line_model[line_rd_pos]);
      end
      if (line_y_valid) begin
        if (line_expected.size() == 0) begin
          fail("delay line read data with no read");
        end else begin
          logic [255:0] want;
          want = line_expected.pop_front();
          if (line_y_data != want) begin
            fail($sformatf("delay line read data differs: %064x, expected %064x", line_y_data, want));
          end
        end
        line_reads++;
      end
      if (line_run && line_step < LINE_STEPS) begin
        line_live_valid <= line_write[line_step];
        line_live_pos <= POS_BITS'(line_write_pos[line_step]);
        line_live_data <= line_write_data[line_step];
        line_rd_valid <= line_read[line_step];
        line_rd_pos <= POS_BITS'(line_read_pos[line_step]);
        if (line_write[line_step]) begin
          line_model[line_write_pos[line_step]] = line_write_data[line_step];
        end
        line_step++;
      end else begin
        line_live_valid <= 1'b0;
        line_rd_valid <= 1'b0;
      end
    end
  end

  task automatic test_delay();
    int n;
    n = 0;
    for (int p = 0; p < 1024; p++) begin
      line_write[n] = 1'b1;
      line_write_pos[n] = p;
      line_write_data[n] = random_snapshot();
      line_read[n] = 1'b0;
      n++;
    end
    for (int k = 0; k < 3000; k++) begin
      int w;
      int r;
      w = $urandom_range(1023);
      r = $urandom_range(1023);
      // Any position but the one being written, including the other half of its word
      if (r == w) begin
        r = w ^ 1;
      end
      line_write[n] = (k % 3 != 2);
      line_write_pos[n] = w;
      line_write_data[n] = random_snapshot();
      line_read[n] = 1'b1;
      line_read_pos[n] = r;
      n++;
    end
    line_write[n] = 1'b0;
    line_read[n] = 1'b0;
    line_write[n + 1] = 1'b0;
    line_read[n + 1] = 1'b0;
    line_run = 1'b1;
    while (line_step < LINE_STEPS) begin
      @(posedge clk);
    end
    idle_cycles(4 * SLOT_CYCLES);
    if (line_reads != 3000) begin
      fail($sformatf("%0d of 3000 delay line reads came back", line_reads));
    end
    $display("delay line: %0d random reads checked, both halves", line_reads);
  endtask

  // Full rate: rule 1 gives exactly 896 slots
  task automatic test_fullrate();
    add_descriptor(200, 711, 3, MODE_OWN, 40, 1'b0);
    add_descriptor(712, 800, 3, MODE_REUSE, 0, 1'b0);
    add_descriptor(801, 900, 4, MODE_OWN, 60, 1'b0);
    add_descriptor(1000, 1010, 5, MODE_UNREPAIRED, 0, 1'b0);
    add_descriptor(1100, 1105, 6, MODE_OWN, 50, 1'b1);
    add_descriptor(1106, 1106, 7, MODE_OWN, 70, 1'b0);
    add_descriptor(1400, 1450, 8, MODE_OWN, 30, 1'b0);
    add_descriptor(1600, 1610, 9, MODE_OWN, 30, 1'b0);
    send_chirp(1500, 0);
    send_config(CFG_RESET | (CFG_BITS'(1) << CFG_BYPASS_BIT), 1'b1);
    send_chirp(200, 0);
    wait_drained(4000);
    check_full_rate(0, 1499);
    $display("full rate: %0d positions, latency %0d to %0d cycles from SRAM read to egress load",
             egress_count, latency_min, latency_max);
  endtask

  // Half rate: rule 2 holds the chirp until 896 slots after TLAST less the distance
  task automatic test_halfrate();
    int length;
    length = 300;
    send_chirp(length, 2);
    idle_cycles(200 * SLOT_CYCLES);
    send_chirp(1200, 0);
    wait_drained(6000);
    for (int p = 0; p < length; p++) begin
      longint expected;
      expected = chirp_tlast_slot[0] + DELAY_SLOTS - (length - 1 - p);
      if (position_read_slot[p] != expected) begin
        fail($sformatf("half-rate position %0d read in slot %0d, expected %0d", p, position_read_slot[p], expected));
        break;
      end
    end
    if (position_live_slot[length - 1] - position_live_slot[0] < 2 * (length - 1)) begin
      fail("the slow chirp came faster than one position every two slots");
    end
    if (position_read_slot[0] - position_live_slot[0] < DELAY_SLOTS + length - 1) begin
      fail("half-rate chirp was not held back by rule 2");
    end
    $display("half rate: first position read %0d slots after it was written, %0d after TLAST less distance",
             position_read_slot[0] - position_live_slot[0],
             position_read_slot[0] - chirp_tlast_slot[0] + (length - 1));
  endtask

  // Backpressure: single-cycle and long drops of m_axis_tready
  task automatic test_backpressure();
    add_descriptor(300, 420, 2, MODE_OWN, 40, 1'b0);
    exact_timing = 1'b0;
    fork
      send_chirp(2500, 0);
      begin
        idle_cycles(920 * SLOT_CYCLES);
        for (int n = 0; n < 4000; n++) begin
          m_axis_tready <= ($urandom_range(9) != 0);
          @(posedge clk);
        end
        m_axis_tready <= 1'b0;
        idle_cycles(300);
        m_axis_tready <= 1'b1;
        idle_cycles(100);
        for (int n = 0; n < 3000; n++) begin
          m_axis_tready <= (n % 2 == 0);
          @(posedge clk);
        end
        m_axis_tready <= 1'b1;
      end
    join
    wait_drained(6000);
    $display("backpressure: %0d positions out in order, most unread %0d", egress_count, max_unread);
  endtask

  // Hold-off: a long stall fills the line, then full chirp and descriptor queues
  task automatic test_holdoff();
    longint low_since;
    int     ready_low_cycles;
    exact_timing = 1'b0;
    fork
      send_chirp(3000, 0);
      begin
        idle_cycles(1000 * SLOT_CYCLES);
        m_axis_tready <= 1'b0;
        idle_cycles(400 * SLOT_CYCLES);
        ready_low_cycles = 0;
        for (int n = 0; n < 50 * SLOT_CYCLES; n++) begin
          @(posedge clk);
          ready_low_cycles += !s_axis_tready;
        end
        m_axis_tready <= 1'b1;
      end
    join
    if (max_unread != 1024) begin
      fail($sformatf("delay line held %0d unread positions at most, expected 1024", max_unread));
    end
    if (ready_low_cycles != 50 * SLOT_CYCLES) begin
      fail("s_axis_tready rose while the delay line was full");
    end
    wait_drained(6000);

    // Sixteen one-beat chirps fill the chirp queue; the next start waits for a pop
    exact_timing = 1'b1;
    live_first_slots.delete();
    for (int c = 0; c < 18; c++) begin
      send_chirp(1, 0);
    end
    wait_drained(3000);
    if (live_first_slots[16] < position_read_slot[live_count - 18] + 1) begin
      fail("chirp 17 was handed over while the chirp queue was full");
    end
    if (live_first_slots[15] - live_first_slots[0] != 15) begin
      fail("the first sixteen one-beat chirps were not handed over at full rate");
    end

    // A full descriptor queue holds a chirp start, not the beats of an open chirp
    fork
      begin
        send_chirp(40, 0);
        send_chirp(5, 0);
      end
      begin
        idle_cycles(10 * SLOT_CYCLES);
        descriptors_held = 1'b1;
        low_since = slot;
        idle_cycles(100 * SLOT_CYCLES);
        descriptors_held = 1'b0;
      end
    join
    wait_drained(3000);
    if (live_first_slots[$] < low_since + 100) begin
      fail("chirp start handed over while the descriptor queue was full");
    end
    if (position_live_slot[live_count - 6] > low_since + 40) begin
      fail("beats of the open chirp were held by a full descriptor queue");
    end
    $display("hold-off: line full at 1024, chirp queue and descriptor queue hold chirp starts");
  endtask

  // A vector written late holds the reads of its segment back
  task automatic test_latevector();
    add_descriptor(100, 150, 1, MODE_OWN, 950 * SLOT_CYCLES, 1'b0);
    add_descriptor(151, 160, 2, MODE_OWN, 10, 1'b0);
    send_chirp(1100, 0);
    wait_drained(4000);
    if (position_read_slot[100] <= position_live_slot[100] + DELAY_SLOTS) begin
      fail("position 100 was not held back by its late vector");
    end
    if (position_read_slot[99] != position_live_slot[99] + DELAY_SLOTS) begin
      fail("position 99 was held back");
    end
    $display("late vector: position 100 read %0d slots after it was written, vector written in cycle %0d",
             position_read_slot[100] - position_live_slot[100], desc_vector_cycle[0]);
  endtask

  // Configuration, dropped beats and bypass
  task automatic test_ingress();
    send_beat(random_snapshot(), 2'b00, 1'b0);
    send_beat(random_snapshot(), 2'b00, 1'b1);
    if (cfg_shadow != CFG_RESET) begin
      fail("configuration shadows not at their reset value");
    end
    send_config(37'h1_2345_6789, 1'b0);
    send_config(37'h0_1357_9bdf, 1'b1);
    idle_cycles(2);
    if (cfg_shadow != 37'h0_1357_9bdf) begin
      fail("configuration beat not loaded");
    end
    add_descriptor(10, 30, 1, MODE_OWN, 20, 1'b0);
    add_descriptor(60, 70, 2, MODE_OWN, 20, 1'b0);
    send_chirp(50, 0);
    send_beat(random_snapshot(), 2'b00, 1'b0);
    send_config(CFG_RESET | (CFG_BITS'(1) << CFG_BYPASS_BIT), 1'b1);
    send_chirp(50, 0);
    send_beat(random_snapshot(), 2'b10, 1'b0);
    idle_cycles(1500 * SLOT_CYCLES);
    wait_drained(3000);
    if (accepted_positions != 100) begin
      fail($sformatf("%0d positions accepted, expected 100", accepted_positions));
    end
    $display("ingress: dropped beats, configuration and bypass checked");
  endtask

  // Short segments: every read must be taken in its release slot while
  // the segments around it change vectors. Own vectors are written long
  // before their reads, and extra writes drift across the loads.
  int next_vector_slot = 1;
  int own_ends [$] = '{-2000, -2000};
  int slot_user_end [64];

  task automatic own_or_unrepaired(input int first, input int last);
    // An own closing needs the drain copy, which the one before holds for
    // about 60 cycles, and a free half of the covariance SRAM, which the
    // solver frees about 360 cycles after it took the one before. A vector
    // slot is allocated again only after its last segment has been read.
    if (last - own_ends[$] >= (60 + SLOT_CYCLES - 1) / SLOT_CYCLES + 1
        && last - own_ends[$ - 1] >= (720 + SLOT_CYCLES - 1) / SLOT_CYCLES + 1
        && (slot_user_end[next_vector_slot] == 0 || last - slot_user_end[next_vector_slot] > DELAY_SLOTS + 8)) begin
      add_descriptor(first, last, next_vector_slot, MODE_OWN, 40 * SLOT_CYCLES + $urandom_range(200),
                     $urandom_range(15) == 0);
      slot_user_end[next_vector_slot] = last;
      next_vector_slot = next_vector_slot % 62 + 1;
      own_ends.push_back(last);
    end else begin
      add_descriptor(first, last, desc_count > 0 ? desc_slot_ref[desc_count - 1] : 0, MODE_UNREPAIRED, 0, 1'b0);
    end
  endtask

  task automatic reuse(input int first, input int last);
    slot_user_end[desc_slot_ref[desc_count - 1]] = last;
    add_descriptor(first, last, desc_slot_ref[desc_count - 1],
                   desc_mode_ref[desc_count - 1] == MODE_UNREPAIRED ? MODE_UNREPAIRED : MODE_REUSE, 0, 1'b0);
  endtask

  task automatic queue_chirp(input int length);
    for (int i = 0; i < length; i++) begin
      queue_beat(random_snapshot(), {1'b0, i == 0}, i == length - 1, 0);
    end
  endtask

  task automatic queue_bypass(input bit on);
    logic [255:0] data;
    data = random_snapshot();
    data[CFG_BITS-1:0] = CFG_RESET | (CFG_BITS'(on) << CFG_BYPASS_BIT);
    queue_beat(data, 2'b10, 1'b1, 0);
  endtask

  task automatic test_tails();
    int p;
    int length;
    int previous_length;
    int first;
    int shape;
    extra_writes = 1'b1;
    p = 0;
    queue_chirp(40);
    p += 40;

    // Chirps of 513 voting throughout: a cut at 512 and a one-position tail
    // at TLAST that reuses the cut's vector
    for (int n = 0; n < 4; n++) begin
      own_or_unrepaired(p, p + 511);
      reuse(p + 512, p + 512);
      queue_chirp(513);
      p += 513;
    end

    // Chirps of 514 whose last position lies outside every segment
    for (int n = 0; n < 3; n++) begin
      own_or_unrepaired(p, p + 511);
      reuse(p + 512, p + 512);
      queue_chirp(514);
      p += 514;
    end

    // Single-beat chirps after a tail, then a segment of its own
    for (int round = 0; round < 3; round++) begin
      own_or_unrepaired(p, p + 511);
      reuse(p + 512, p + 512);
      queue_chirp(513);
      p += 513;
      for (int n = 0; n < 3 + round; n++) begin
        own_or_unrepaired(p, p);
        queue_chirp(1);
        p += 1;
      end
      own_or_unrepaired(p, p + 99);
      queue_chirp(100);
      p += 100;
    end

    // Random chirps of short and long segments. A short chirp is followed by
    // a long one, so sixteen chirps span more than the delay and the chirp
    // queue never holds the ingress back.
    for (int n = 0; n < 80; n++) begin
      length = (length > 4 && $urandom_range(2) == 0) ? $urandom_range(1, 4) : $urandom_range(120, 300);
      shape = $urandom_range(3);
      if (n % 6 == 5) begin
        length = 513 + $urandom_range(1);
        shape = 4;
      end
      // Bypass now and then, so own vectors are loaded and never taken. A
      // configuration beat waits while a chirp start is on the live bus, so
      // none follows a single-beat chirp.
      if ((n % 5 == 2 || n % 5 == 3) && previous_length > 1) begin
        queue_bypass(n % 5 == 2);
      end
      case (shape)
        0: own_or_unrepaired(p, p + length - 1);
        1: if (length > 1) begin
          first = $urandom_range(length - 1);
          own_or_unrepaired(p + first, p + length - 1);
        end
        2: if (length > 2) begin
          own_or_unrepaired(p, p + length / 2 - 1);
        end
        4: begin
          own_or_unrepaired(p, p + 511);
          reuse(p + 512, p + 512);
        end
        default: ;
      endcase
      queue_chirp(length);
      p += length;
      previous_length = length;
    end

    // Chirps under bypass that end in a one-position own segment whose vector
    // comes so late that the read side can pass it with the load still in
    // flight. The own segment of the next chirp, outside bypass, must not get
    // the abandoned vector.
    queue_chirp(130);
    p += 130;
    for (int k = 0; k < 12; k++) begin
      queue_bypass(1'b1);
      add_descriptor(p + 129, p + 129, next_vector_slot, MODE_OWN,
                     (DELAY_SLOTS - 1) * SLOT_CYCLES - 30 + 3 * k, 1'b0);
      slot_user_end[next_vector_slot] = p + 129;
      next_vector_slot = next_vector_slot % 62 + 1;
      own_ends.push_back(p + 129);
      queue_chirp(130);
      p += 130;
      queue_bypass(1'b0);
      own_or_unrepaired(p + 10, p + 19);
      queue_chirp(130);
      p += 130;
    end
    queue_chirp(300);
    p += 300;

    wait_sent();
    wait_drained(6000);
    check_full_rate(0, p - 1);
    if (meetings < 5) begin
      fail($sformatf("only %0d load requests met a vector write", meetings));
    end
    $display("tails: %0d positions, %0d segments, %0d load requests met a write",
             egress_count, desc_count, meetings);
  endtask

  // ---------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fullrate";
    end
    repeat (20) @(posedge clk);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail("tready or tvalid high in reset");
    end
    // Released between edges. A nonblocking release from this process at an
    // edge reaches registers on gated clocks within that same edge in the
    // simulator, which a release from the synchronizer's flop never does.
    @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(posedge clk);
    case (test_name)
      "delay":        test_delay();
      "fullrate":     test_fullrate();
      "halfrate":     test_halfrate();
      "backpressure": test_backpressure();
      "holdoff":      test_holdoff();
      "ingress":      test_ingress();
      "latevector":   test_latevector();
      "tails":        test_tails();
      default:        fail({"unknown test ", test_name});
    endcase
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(50_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Bound into every delay bank. The pin registers must keep their last loaded
// value in every cycle without a load, because a register that loads more often
// changes read_sample and y_data in slots where m_axis_tvalid is low. The macro
// is enabled only in cycles with a write or a read.
module dim_bank_hold_check (
  input logic        clk,
  input logic        command_write,
  input logic        command_read,
  input logic [8:0]  command_addr,
  input logic        command_half,
  input logic [31:0] write_sample,
  input logic        read_landing,
  input logic [63:0] sram_rdata,
  input logic [8:0]  pin_addr,
  input logic        pin_half,
  input logic [31:0] pin_sample,
  input logic [63:0] pin_rdata,
  input logic        scan_mode,
  input logic        pin_write,
  input logic        pin_read,
  input logic        sram_enable
);

  logic [8:0]  held_addr;
  logic        held_half;
  logic [31:0] held_sample;
  logic [63:0] held_rdata;
  bit          command_loaded = 1'b0;
  bit          sample_loaded = 1'b0;
  bit          rdata_loaded = 1'b0;

  // Loads as the specification's clock gate table gives them
  always @(posedge clk) begin
    if (command_write | command_read) begin
      held_addr <= command_addr;
      held_half <= command_half;
      command_loaded <= 1'b1;
    end
    if (command_write) begin
      held_sample <= write_sample;
      sample_loaded <= 1'b1;
    end
    if (read_landing) begin
      held_rdata <= sram_rdata;
      rdata_loaded <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (command_loaded && (pin_addr != held_addr || pin_half != held_half)) begin
      dim_datapath_tb.fail($sformatf("%m: pin_addr %0d pin_half %0d, last loaded %0d and %0d",
                                     pin_addr, pin_half, held_addr, held_half));
    end
    if (sample_loaded && pin_sample != held_sample) begin
      dim_datapath_tb.fail($sformatf("%m: pin_sample %h, last loaded %h", pin_sample, held_sample));
    end
    if (rdata_loaded && pin_rdata != held_rdata) begin
      dim_datapath_tb.fail($sformatf("%m: pin_rdata %h, last loaded %h", pin_rdata, held_rdata));
    end
    if (sram_enable !== ((pin_write | pin_read) & ~scan_mode)) begin
      dim_datapath_tb.fail($sformatf("%m: SRAM enable %b with write %b, read %b, scan_mode %b",
                                     sram_enable, pin_write, pin_read, scan_mode));
    end
  end

endmodule

bind dim_delay_bank dim_bank_hold_check u_hold_check (.*);

// Bound into every delay line: y_data loads in the slot's last cycle only
module dim_line_hold_check (
  input logic         clk,
  input logic         slot_last,
  input logic [255:0] read_samples,
  input logic [255:0] y_data
);

  logic [255:0] held_data;
  bit           loaded = 1'b0;

  always @(posedge clk) begin
    if (slot_last) begin
      held_data <= read_samples;
      loaded <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (loaded && y_data != held_data) begin
      dim_datapath_tb.fail($sformatf("%m: y_data changed outside the slot's last cycle"));
    end
  end

endmodule

bind dim_delay_line dim_line_hold_check u_hold_check (.*);
