// Radial falloff weight of the inset layer.
// The first stage forms the squared distance from the gaze point and scales it by the
// falloff shift into a table segment and an 8-bit fraction. The second stage reads the
// two table entries around the segment and interpolates between them as
// (T[seg] * (256 - frac) + T[seg+1] * frac + 128) >> 8, which equals the formula of the
// specification because T[seg] * 256 is a multiple of 256, and keeps the subtraction
// out of the multiplier's path.
module wrp_falloff
  import wrp_pkg::*;
#(
  parameter int DEPTH = FALLOFF_DEPTH
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               advance,

  // the flags of the pixel are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_t             pixel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               inset_valid,

  input  logic [10:0]        gaze_x,
  input  logic [10:0]        gaze_y,
  input  logic [4:0]         falloff_shift,
  input  logic [DEPTH*9-1:0] falloff_table,

  output logic [8:0]         weight
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic stage_clk;

  wrp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // squared distance
  logic signed [11:0] offset_x;
  logic signed [11:0] offset_y;
  logic [22:0]        distance;

  assign offset_x = $signed({1'b0, pixel.x}) - $signed({1'b0, gaze_x});
  assign offset_y = $signed({1'b0, pixel.y}) - $signed({1'b0, gaze_y});

  // Each square is at most 2047 * 2047, so the sum fits 23 bits.
  assign distance = 23'(offset_x * offset_x) + 23'(offset_y * offset_y);

  // segment and fraction
  logic [4:0]  scale;
  logic [22:0] scaled;
  logic [14:0] segment;
  logic        beyond;

  assign scale = (falloff_shift < 5'd8) ? 5'd0 : falloff_shift - 5'd8;
  assign scaled = distance >> scale;
  assign segment = scaled[22:8];
  assign beyond = {17'd0, segment} >= DEPTH - 1;

  // Past the last segment the fraction is forced to 0, which gives T[N-1] exactly.
  logic [7:0]            fraction;
  logic [INDEX_BITS-1:0] index_s1;
  logic [7:0]            upper_weight_s1;
  logic [8:0]            lower_weight_s1;
  logic                  inside_s1;

  assign fraction = beyond ? 8'd0 : scaled[7:0];

  always_ff @(posedge stage_clk) begin
    index_s1 <= beyond ? LAST : segment[INDEX_BITS-1:0];
    upper_weight_s1 <= fraction;
    lower_weight_s1 <= 9'd256 - {1'b0, fraction};
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      inside_s1 <= 1'b0;
    end else begin
      inside_s1 <= inset_valid;
    end
  end

  // Table read. The upper entry comes from the table shifted by one, so the index needs
  // no increment; at the last segment its weight is 0 and any entry will do.
  logic [8:0] entry [DEPTH];
  logic [8:0] next_entry [DEPTH];
  logic [8:0] lower;
  logic [8:0] upper;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry[i] = falloff_table[9*i +: 9];
    assign next_entry[i] = falloff_table[9*((i < DEPTH - 1) ? i + 1 : i) +: 9];
  end

  assign lower = entry[index_s1];
  assign upper = next_entry[index_s1];

  // interpolation
  logic [16:0] blend;
  logic [8:0]  interpolated;

  assign blend = lower * lower_weight_s1 + upper * upper_weight_s1 + 17'd128;
  assign interpolated = 9'(blend >> 8);

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      weight <= '0;
    end else begin
      weight <= inside_s1 ? interpolated : 9'd0;
    end
  end

endmodule
