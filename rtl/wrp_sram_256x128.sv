// Cache bank wrapper: 256 words of 128 bits, single port
module wrp_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // no access during scan shift
  logic ce_macro;

  assign ce_macro = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_macro),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
