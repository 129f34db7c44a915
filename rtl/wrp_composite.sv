// Compositor: blends the inset over the periphery by the falloff weight.
// The first stage forms the weighted sum of each lane, the second rounds it to 10 bits.
module wrp_composite
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        inset_valid,
  input  logic [29:0] inset_rgb,
  input  logic        periph_valid,
  input  logic [29:0] periph_rgb,
  input  logic [8:0]  weight,
  // the raster position is not needed past this point
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_t      pixel,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        valid,
  output logic        sof,
  output logic        eol,
  output logic        eof,
  output logic [29:0] data
);

  logic stage_clk;

  wrp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // weighted sum
  logic [29:0] inset_value;
  logic [29:0] periph_value;
  logic [8:0]  periph_weight;
  logic [17:0] sum [3];

  // A layer without a sample counts as 0 because its filter output is not defined.
  assign inset_value = inset_valid ? inset_rgb : 30'd0;
  assign periph_value = periph_valid ? periph_rgb : 30'd0;
  assign periph_weight = 9'd256 - weight;

  for (genvar lane = 0; lane < 3; lane++) begin : g_sum
    assign sum[lane] = inset_value[10*lane +: 10] * weight + periph_value[10*lane +: 10] * periph_weight;
  end

  logic [10:0] sum_s1 [3];
  logic        valid_s1;
  logic        sof_s1;
  logic        eol_s1;
  logic        eof_s1;

  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      sum_s1[lane] <= sum[lane][17:7];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      sof_s1 <= 1'b0;
      eol_s1 <= 1'b0;
      eof_s1 <= 1'b0;
    end else begin
      valid_s1 <= pixel.valid;
      sof_s1 <= pixel.sof;
      eol_s1 <= pixel.eol;
      eof_s1 <= pixel.eof;
    end
  end

  // rounding
  // Adding 128 never carries out of bits 6:0, so stage 1 keeps only bits 17:7
  // of the sum, in a register numbered from 0.
  logic [29:0] rounded;

  for (genvar lane = 0; lane < 3; lane++) begin : g_round
    assign rounded[10*lane +: 10] = 10'((sum_s1[lane] + 11'd1) >> 1);
  end

  always_ff @(posedge stage_clk) begin
    data <= rounded;
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid <= 1'b0;
      sof <= 1'b0;
      eol <= 1'b0;
      eof <= 1'b0;
    end else begin
      valid <= valid_s1;
      sof <= sof_s1;
      eol <= eol_s1;
      eof <= eof_s1;
    end
  end

endmodule
