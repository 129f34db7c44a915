// Unit testbench of wrp_bilinear against the filter formula, with random holds
`timescale 1ns / 1ps
module tb_bilinear;
  import wrp_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        advance = 1'b0;
  footprint_t  footprint = '0;
  logic        valid;
  logic [29:0] rgb;

  wrp_bilinear dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .advance   (advance),
    .footprint (footprint),
    .valid     (valid),
    .rgb       (rgb)
  );

  always #1 clk = ~clk;

  function automatic logic [9:0] channel(int p00, int p01, int p10, int p11, int fx, int fy);
    int top;
    int bottom;
    int v;
    top = p00 * (64 - fx) + p01 * fx;
    bottom = p10 * (64 - fx) + p11 * fx;
    v = top * (64 - fy) + bottom * fy;
    return 10'((v + 2048) >> 12);
  endfunction

  function automatic logic [29:0] expected(footprint_t f);
    logic [29:0] result;
    for (int lane = 0; lane < 3; lane++) begin
      result[10*lane +: 10] = channel(int'(f.p00[10*lane +: 10]), int'(f.p01[10*lane +: 10]),
                                      int'(f.p10[10*lane +: 10]), int'(f.p11[10*lane +: 10]),
                                      int'(f.fx), int'(f.fy));
    end
    return result;
  endfunction

  function automatic logic [29:0] random_pixel();
    logic [29:0] p;
    for (int lane = 0; lane < 3; lane++) begin
      case ($urandom_range(3))
        0: p[10*lane +: 10] = 10'd0;
        1: p[10*lane +: 10] = 10'd1023;
        default: p[10*lane +: 10] = 10'($urandom);
      endcase
    end
    return p;
  endfunction

  // reference pipeline
  logic        ref_valid [2];
  logic [29:0] ref_rgb [2];

  always @(posedge clk) begin
    if (rst) begin
      ref_valid[0] <= 1'b0;
      ref_valid[1] <= 1'b0;
    end else if (advance) begin
      ref_valid[0] <= footprint.valid;
      ref_rgb[0] <= expected(footprint);
      ref_valid[1] <= ref_valid[0];
      ref_rgb[1] <= ref_rgb[0];
    end
  end

  int errors = 0;
  int checked = 0;

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (valid !== ref_valid[1]) begin
        errors++;
        $display("valid mismatch at cycle %0d", n);
      end else if (valid && rgb !== ref_rgb[1]) begin
        errors++;
        if (errors < 10) $display("rgb %h, expected %h", rgb, ref_rgb[1]);
      end
      if (valid) checked++;
      advance = ($urandom_range(3) != 0);
      footprint.valid = ($urandom_range(7) != 0);
      footprint.p00 = random_pixel();
      footprint.p01 = random_pixel();
      footprint.p10 = random_pixel();
      footprint.p11 = random_pixel();
      // every pair of fractions, then random ones
      footprint.fx = (n < 4096) ? 6'(n) : 6'($urandom);
      footprint.fy = (n < 4096) ? 6'(n >> 6) : 6'($urandom);
    end
    if (errors != 0 || checked == 0) $fatal(1, "FAIL bilinear: %0d errors in %0d pixels", errors, checked);
    $display("PASS bilinear: %0d pixels", checked);
    $finish;
  end

endmodule
