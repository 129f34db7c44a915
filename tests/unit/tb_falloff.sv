// Unit testbench of wrp_falloff against the falloff formula, with random holds
`timescale 1ns / 1ps
module tb_falloff #(
  parameter int DEPTH = 64
);
  import wrp_pkg::*;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               advance = 1'b0;
  pixel_t             pixel = '0;
  logic               inset_valid = 1'b0;
  logic [10:0]        gaze_x = '0;
  logic [10:0]        gaze_y = '0;
  logic [4:0]         falloff_shift = '0;
  logic [DEPTH*9-1:0] falloff_table = '0;
  logic [8:0]         weight;

  wrp_falloff #(.DEPTH(DEPTH)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .advance       (advance),
    .pixel         (pixel),
    .inset_valid   (inset_valid),
    .gaze_x        (gaze_x),
    .gaze_y        (gaze_y),
    .falloff_shift (falloff_shift),
    .falloff_table (falloff_table),
    .weight        (weight)
  );

  always #1 clk = ~clk;

  function automatic int entry(int i);
    return int'(falloff_table[9*i +: 9]);
  endfunction

  // the formula, literally
  function automatic int expected();
    longint ex;
    longint ey;
    longint q;
    int s;
    longint seg;
    int frac;
    ex = longint'(pixel.x) - longint'(gaze_x);
    ey = longint'(pixel.y) - longint'(gaze_y);
    q = ex * ex + ey * ey;
    s = (int'(falloff_shift) < 8) ? 8 : int'(falloff_shift);
    seg = q >> s;
    frac = int'((q >> (s - 8)) & 255);
    if (!inset_valid) return 0;
    if (seg >= DEPTH - 1) return entry(DEPTH - 1);
    return entry(int'(seg)) + ((((entry(int'(seg) + 1) - entry(int'(seg))) * frac + 128)) >>> 8);
  endfunction

  int   ref_weight [2];
  logic ref_inside = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      ref_weight[0] <= 0;
      ref_weight[1] <= 0;
      ref_inside <= 1'b0;
    end else if (advance) begin
      ref_weight[0] <= expected();
      ref_weight[1] <= ref_weight[0];
      ref_inside <= inset_valid;
    end
  end

  task automatic new_table();
    int kind;
    int level;
    kind = $urandom_range(3);
    level = 256;
    for (int i = 0; i < DEPTH; i++) begin
      case (kind)
        0: falloff_table[9*i +: 9] = 9'($urandom_range(256));
        1: begin
          level = level - $urandom_range(level < 8 ? level : 8);
          falloff_table[9*i +: 9] = 9'(level);
        end
        2: falloff_table[9*i +: 9] = ($urandom_range(1) == 0) ? 9'd0 : 9'd256;
        default: falloff_table[9*i +: 9] = 9'(256 - (256 * i) / DEPTH);
      endcase
    end
  endtask

  int errors = 0;
  int checked = 0;

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;
    new_table();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (int'(weight) != ref_weight[1]) begin
        errors++;
        if (errors < 10) $display("weight %0d, expected %0d", weight, ref_weight[1]);
      end
      checked++;
      advance = ($urandom_range(3) != 0);
      inset_valid = ($urandom_range(7) != 0);
      // Parameters change only while no valid pixel is in the first stage, as at
      // a frame start after the drain.
      if (!ref_inside && $urandom_range(15) == 0) begin
        new_table();
        gaze_x = 11'($urandom);
        gaze_y = 11'($urandom);
        falloff_shift = 5'($urandom);
      end
      if ($urandom_range(3) == 0) begin
        pixel.x = 11'($urandom);
        pixel.y = 11'($urandom);
      end else begin
        pixel.x = 11'(int'(gaze_x) + $urandom_range(400) - 200);
        pixel.y = 11'(int'(gaze_y) + $urandom_range(400) - 200);
      end
    end
    if (errors != 0) $fatal(1, "FAIL falloff depth %0d: %0d errors in %0d cycles", DEPTH, errors, checked);
    $display("PASS falloff depth %0d: %0d cycles", DEPTH, checked);
    $finish;
  end

endmodule
