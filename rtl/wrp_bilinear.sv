// Bilinear filter of one layer, three colour lanes.
// The first stage blends each lane horizontally into a top and a bottom value of 16 bits.
// The second blends those vertically and rounds half up to 10 bits.
module wrp_bilinear
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  input  footprint_t  footprint,

  output logic        valid,
  output logic [29:0] rgb
);

  logic stage_clk;

  wrp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // horizontal pass
  logic [6:0]  right_weight;
  logic [6:0]  left_weight;
  logic [15:0] top [3];
  logic [15:0] bottom [3];

  assign right_weight = {1'b0, footprint.fx};
  assign left_weight = 7'd64 - right_weight;

  for (genvar lane = 0; lane < 3; lane++) begin : g_horizontal
    logic [9:0] p00;
    logic [9:0] p01;
    logic [9:0] p10;
    logic [9:0] p11;

    assign p00 = footprint.p00[10*lane +: 10];
    assign p01 = footprint.p01[10*lane +: 10];
    assign p10 = footprint.p10[10*lane +: 10];
    assign p11 = footprint.p11[10*lane +: 10];
    assign top[lane] = p00 * left_weight + p01 * right_weight;
    assign bottom[lane] = p10 * left_weight + p11 * right_weight;
  end

  logic [15:0] top_s1 [3];
  logic [15:0] bottom_s1 [3];
  logic [5:0]  fy_s1;
  logic        valid_s1;

  always_ff @(posedge stage_clk) begin
    top_s1 <= top;
    bottom_s1 <= bottom;
    fy_s1 <= footprint.fy;
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= footprint.valid;
    end
  end

  // vertical pass and rounding
  logic [6:0]  lower_weight;
  logic [6:0]  upper_weight;
  logic [29:0] blended;

  assign lower_weight = {1'b0, fy_s1};
  assign upper_weight = 7'd64 - lower_weight;

  for (genvar lane = 0; lane < 3; lane++) begin : g_vertical
    logic [21:0] sum;

    assign sum = top_s1[lane] * upper_weight + bottom_s1[lane] * lower_weight;
    assign blended[10*lane +: 10] = 10'((sum + 22'd2048) >> 12);
  end

  always_ff @(posedge stage_clk) begin
    rgb <= blended;
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_s1;
    end
  end

endmodule
