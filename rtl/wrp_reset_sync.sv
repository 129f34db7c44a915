// Reset synchronizer: an asynchronous active-low port to a synchronous active-high reset
module wrp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The scan flops of the kit have no asynchronous reset, so both edges of the
  // reset are taken through two plain flops and the reset asserts two cycles late.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
