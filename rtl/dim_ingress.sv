// Ingress: one input register behind the west port, configuration shadows,
// chirp tracking and the hand-over of one data beat a slot to the live bus.
// A beat waits in the input register while it may not go on, and tready stays
// low until the register is empty again. Configuration beats and beats outside
// a chirp are consumed in any cycle; data beats only at the end of a slot.
module dim_ingress (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        slot_last,

  input  logic [255:0]                s_axis_tdata,
  input  logic [1:0]                  s_axis_tuser,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  input  logic                        chirp_queue_full,
  input  logic                        descriptor_queue_full,
  input  logic [dim_pkg::PTR_BITS-1:0] read_ptr,
  output logic [dim_pkg::PTR_BITS-1:0] write_ptr,

  output logic                        live_valid,
  output logic [dim_pkg::POS_BITS-1:0] live_pos,
  output logic [255:0]                live_data,
  output logic                        live_first,
  output logic                        live_last,
  output logic [dim_pkg::CFG_BITS-1:0] cfg_shadow
);

  import dim_pkg::*;

  // Input register
  logic         held_valid;
  logic [255:0] held_data;
  logic [1:0]   held_user;
  logic         held_last;

  logic chirp_open;

  // Beat kinds
  logic held_config;
  logic held_data_beat;
  logic held_starts_chirp;
  logic held_dropped;

  assign held_config = held_valid & held_user[1];
  assign held_data_beat = held_valid & ~held_user[1];
  assign held_starts_chirp = held_data_beat & held_user[0] & ~chirp_open;
  assign held_dropped = held_data_beat & ~held_user[0] & ~chirp_open;

  // Hold-off
  logic line_full;
  logic start_blocked;
  logic hand_over;

  assign line_full = (write_ptr - read_ptr) == PTR_BITS'(1024);
  assign start_blocked = held_starts_chirp & (chirp_queue_full | descriptor_queue_full);
  assign hand_over = slot_last & held_data_beat & ~held_dropped & ~line_full & ~start_blocked;

  // A configuration beat waits while a chirp start is on the live bus, so the
  // shadows stay as they were at the chirp start for that whole slot.
  logic config_wait;
  logic config_take;

  assign config_wait = live_valid & live_first & ~slot_last;
  assign config_take = held_config & ~config_wait;

  logic consume;
  logic accept;
  logic held_valid_next;

  assign consume = hand_over | held_dropped | config_take;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign held_valid_next = held_valid ? ~consume : accept;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      s_axis_tready <= ~held_valid_next;
    end
  end

  logic held_clk;

  dim_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= s_axis_tdata;
    held_user <= s_axis_tuser;
    held_last <= s_axis_tlast;
  end

  // Configuration shadows
  // The gate also opens during reset, so the clear sees a clock edge in a
  // simulation that starts in reset.
  logic config_clk;

  dim_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_take | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_shadow <= CFG_RESET;
    end else begin
      cfg_shadow <= held_data[CFG_BITS-1:0];
    end
  end

  // Chirp state, write pointer and live bus
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chirp_open <= 1'b0;
      write_ptr <= '0;
      live_valid <= 1'b0;
      live_first <= 1'b0;
      live_last <= 1'b0;
      live_pos <= '0;
    end else if (slot_last) begin
      live_valid <= hand_over;
      if (hand_over) begin
        chirp_open <= ~held_last;
        write_ptr <= write_ptr + PTR_BITS'(1);
        live_first <= held_starts_chirp;
        live_last <= held_last;
        live_pos <= write_ptr[POS_BITS-1:0];
      end
    end
  end

  logic live_clk;

  dim_clock_gate u_live_gate (
    .clk       (clk),
    .enable    (hand_over),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_data <= held_data;
  end

endmodule
