// Unit testbench of wrp_composite against the compositor formula, with random holds
`timescale 1ns / 1ps
module tb_composite;
  import wrp_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        advance = 1'b0;
  logic        inset_valid = 1'b0;
  logic [29:0] inset_rgb = '0;
  logic        periph_valid = 1'b0;
  logic [29:0] periph_rgb = '0;
  logic [8:0]  weight = '0;
  pixel_t      pixel = '0;
  logic        valid;
  logic        sof;
  logic        eol;
  logic        eof;
  logic [29:0] data;

  wrp_composite dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .advance      (advance),
    .inset_valid  (inset_valid),
    .inset_rgb    (inset_rgb),
    .periph_valid (periph_valid),
    .periph_rgb   (periph_rgb),
    .weight       (weight),
    .pixel        (pixel),
    .valid        (valid),
    .sof          (sof),
    .eol          (eol),
    .eof          (eof),
    .data         (data)
  );

  always #1 clk = ~clk;

  function automatic logic [29:0] expected(logic [29:0] inset, logic [29:0] periph, int w);
    logic [29:0] result;
    for (int lane = 0; lane < 3; lane++) begin
      int i;
      int p;
      i = int'(inset[10*lane +: 10]);
      p = int'(periph[10*lane +: 10]);
      result[10*lane +: 10] = 10'((i * w + p * (256 - w) + 128) >> 8);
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
  logic [3:0]  ref_flags [2];
  logic [29:0] ref_data [2];

  always @(posedge clk) begin
    if (rst) begin
      ref_flags[0] <= '0;
      ref_flags[1] <= '0;
    end else if (advance) begin
      ref_flags[0] <= {pixel.valid, pixel.sof, pixel.eol, pixel.eof};
      ref_data[0] <= expected(inset_valid ? inset_rgb : 30'd0, periph_valid ? periph_rgb : 30'd0, int'(weight));
      ref_flags[1] <= ref_flags[0];
      ref_data[1] <= ref_data[0];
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
      if ({valid, sof, eol, eof} !== ref_flags[1]) begin
        errors++;
        $display("flags %b, expected %b", {valid, sof, eol, eof}, ref_flags[1]);
      end else if (valid && data !== ref_data[1]) begin
        errors++;
        if (errors < 10) $display("data %h, expected %h", data, ref_data[1]);
      end
      if (valid) checked++;
      advance = ($urandom_range(3) != 0);
      pixel.valid = ($urandom_range(7) != 0);
      pixel.sof = ($urandom_range(15) == 0);
      pixel.eol = ($urandom_range(7) == 0);
      pixel.eof = ($urandom_range(15) == 0);
      pixel.x = 11'($urandom);
      pixel.y = 11'($urandom);
      inset_valid = ($urandom_range(3) != 0);
      periph_valid = ($urandom_range(15) != 0);
      inset_rgb = random_pixel();
      periph_rgb = random_pixel();
      // every weight first, then random ones with the ends favoured
      if (n < 257 * 16) weight = 9'(n % 257);
      else if ($urandom_range(7) == 0) weight = ($urandom_range(1) == 0) ? 9'd0 : 9'd256;
      else weight = 9'($urandom_range(256));
    end
    if (errors != 0 || checked == 0) $fatal(1, "FAIL composite: %0d errors in %0d pixels", errors, checked);
    $display("PASS composite: %0d pixels", checked);
    $finish;
  end

endmodule
