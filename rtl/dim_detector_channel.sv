// One channel of the burst detector: envelope, slope, noise floor and hit.
// The work for a live position is spread over the first cycles of its slot,
// one stage a cycle, so each stage fits one clock at any lane count. One
// multiplier forms both threshold limits, the envelope's in cycle 1 and the
// slope's in cycle 2. Each stage's registers run on a gated clock of the
// detector that pulses once, at the end of the stage's cycle, in a slot with a
// live position; the floor's pulses at the end of cycle 5.
module dim_detector_channel (
  input  logic        clk,
  input  logic        magnitude_clk,
  input  logic        envelope_clk,
  input  logic        slope_clk,
  input  logic        compare_clk,
  input  logic        floor_clk,
  input  logic        reset_n,
  input  logic        stage_compare,
  input  logic        select_slope,
  input  logic [31:0] sample,
  input  logic        first,
  input  logic [7:0]  thr_env,
  input  logic [7:0]  thr_slope,
  input  logic [3:0]  tau,
  input  logic        in_burst,
  output logic        hit
);

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] envelope;
  logic [15:0] envelope_prev;
  logic [23:0] limit_env;
  logic [23:0] limit_slope;
  logic [15:0] slope;
  logic        hit_env;
  logic signed [24:0] diff;
  logic signed [24:0] step;
  logic [23:0] floor;

  // Magnitudes
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  always_ff @(posedge magnitude_clk) begin
    magnitude_i <= sample_i[15] ? 16'(-sample_i) : 16'(sample_i);
    magnitude_q <= sample_q[15] ? 16'(-sample_q) : 16'(sample_q);
  end

  // Envelope and limits
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [23:0] limit;

  assign larger = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
  assign limit = (select_slope ? thr_slope : thr_env) * floor[23:8];

  always_ff @(posedge envelope_clk) begin
    envelope <= larger + (smaller >> 1);
    limit_env <= limit;
  end

  // Slope and floor difference
  always_ff @(posedge slope_clk) begin
    limit_slope <= limit;
    hit_env <= ({envelope, 4'd0} > limit_env);
    slope <= first ? 16'd0 :
             (envelope > envelope_prev) ? envelope - envelope_prev : envelope_prev - envelope;
    envelope_prev <= envelope;
    diff <= $signed({1'b0, envelope, 8'd0}) - $signed({1'b0, floor});
  end

  // Hit
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hit <= 1'b0;
    end else if (stage_compare) begin
      hit <= hit_env | ({slope, 4'd0} > limit_slope);
    end
  end

  // The inside-burst shift of TAU + 4 is applied as a further shift by 4 in
  // the floor stage; two arithmetic shifts in a row round exactly as one.
  always_ff @(posedge compare_clk) begin
    step <= diff >>> tau;
  end

  // Floor
  logic signed [24:0] floor_step;
  logic signed [24:0] floor_sum;

  assign floor_step = in_burst ? (step >>> 4) : step;
  assign floor_sum = $signed({1'b0, floor}) + floor_step;

  always_ff @(posedge floor_clk or negedge reset_n) begin
    if (!reset_n) begin
      floor <= 24'hFFFF00;
    end else begin
      floor <= floor_sum[23:0];
    end
  end

endmodule
