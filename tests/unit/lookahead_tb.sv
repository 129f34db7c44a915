// Unit testbench of the lookahead: distance under random holds
`timescale 1ns / 1ps

module lookahead_tb;

  localparam int WIDTH = 24;
  localparam int DEPTH = wrp_pkg::LOOKAHEAD_DEPTH;
  localparam int LOADS = 20000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic             advance = 1'b0;
  logic [WIDTH-1:0] data_in = '0;
  logic [WIDTH-1:0] data_out;

  wrp_lookahead #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .advance  (advance),
    .data_in  (data_in),
    .data_out (data_out)
  );

  always #0.5 clk = ~clk;

  logic [WIDTH-1:0] history [$];
  int               loads = 0;
  int               errors = 0;
  int               hold_percent;

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    for (int phase = 0; phase < 4; phase++) begin
      hold_percent = phase * 30;
      for (int n = 0; n < LOADS / 4; n++) begin
        @(negedge clk);
        advance = ($urandom_range(99) >= hold_percent);
        data_in = WIDTH'($urandom);
        @(posedge clk);
        if (advance) begin
          history.push_back(data_in);
          loads++;
        end
        #0.1;
        if (history.size() >= DEPTH) begin
          if (data_out !== history[history.size() - DEPTH]) begin
            errors++;
            if (errors < 10) begin
              $display("mismatch after load %0d: got %h, expected %h", loads, data_out, history[history.size() - DEPTH]);
            end
          end
        end else if (data_out !== '0) begin
          errors++;
          $display("output %h before the first pixel arrived (load %0d)", data_out, loads);
        end
      end
    end
    if (errors == 0) begin
      $display("PASS lookahead: %0d loads, distance %0d", loads, DEPTH);
    end else begin
      $display("FAIL lookahead: %0d errors", errors);
    end
    $finish;
  end

endmodule
