// Control outputs of wrp stay known after both resets, from an all-X start
//
// Fails on RTL whose axi_arvalid has lost its reset, for example:
//   sed '0,/axi_arvalid <= 1.b0;/{//d}' rtl/wrp_axi_rd.sv > /tmp/wrp_axi_rd.sv
//   make check-reset RESET_RTL="$(ls rtl/*.sv | grep -v wrp_axi_rd) /tmp/wrp_axi_rd.sv"
//   # FAIL axi_arvalid is x at clk cycle 65, and in four cycles more
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RST_CYCLES = 64;
  localparam int PRESET_CYCLES = 8;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [1:0]   axi_rid = 'x;
  logic [127:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 'x;
  logic         pix_valid;
  logic [29:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_credit = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Data inputs are X whenever their valid or select is low, so that only
  // qualified data can reach the controls.
  wrp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .pix_credit  (pix_credit),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  int   run_cycles = 1000;
  int   clk_cycle = 0;
  int   pclk_cycle = 0;
  bit   checking = 1'b0;
  int   errors = 0;
  int   known_from = -1;
  int   arvalid_cycles = 0;
  int   apb_responses = 0;

  task automatic complain(string name, string value, string clock, int cycle);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s is %s at %s cycle %0d", name, value, clock, cycle);
    end
  endtask

  // AXI side and pixel link, on clk
  always @(negedge clk) begin
    logic [2:0] controls;
    clk_cycle++;
    controls = {axi_arvalid, axi_rready, pix_valid};
    if ($isunknown({controls, pix_sof, pix_eol})) begin
      known_from = -1;
    end else if (known_from < 0) begin
      known_from = clk_cycle;
    end
    if (checking) begin
      if ($isunknown(axi_arvalid)) complain("axi_arvalid", $sformatf("%b", axi_arvalid), "clk", clk_cycle);
      if ($isunknown(axi_rready)) complain("axi_rready", $sformatf("%b", axi_rready), "clk", clk_cycle);
      if ($isunknown(pix_valid)) complain("pix_valid", $sformatf("%b", pix_valid), "clk", clk_cycle);
      if ($isunknown(pix_sof)) complain("pix_sof", $sformatf("%b", pix_sof), "clk", clk_cycle);
      if ($isunknown(pix_eol)) complain("pix_eol", $sformatf("%b", pix_eol), "clk", clk_cycle);
      if (axi_arvalid === 1'b1) begin
        arvalid_cycles++;
        if ($isunknown(axi_arid)) complain("axi_arid", $sformatf("%b", axi_arid), "clk", clk_cycle);
        if ($isunknown(axi_arlen)) complain("axi_arlen", $sformatf("%b", axi_arlen), "clk", clk_cycle);
      end
    end
  end

  // APB side, on pclk
  always @(negedge pclk) begin
    pclk_cycle++;
    if (checking) begin
      if ($isunknown(apb_pready)) complain("apb_pready", $sformatf("%b", apb_pready), "pclk", pclk_cycle);
      if ($isunknown(apb_pslverr)) complain("apb_pslverr", $sformatf("%b", apb_pslverr), "pclk", pclk_cycle);
      if (apb_pready === 1'b1) apb_responses++;
    end
  end

  // one APB3 transfer, driven on the falling edge
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 64) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("FAIL APB %s of 0x%03h had no response", write ? "write" : "read", address);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // The AXI port accepts every address and never answers, so arvalid and its
  // ID and length are seen both waiting and taken.
  always @(negedge clk) begin
    if (checking) axi_arready <= ($urandom_range(0, 3) == 0);
  end

  initial begin
    void'($value$plusargs("run_cycles=%d", run_cycles));

    // both resets from time 0 for their minimum lengths
    fork
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    if (known_from < 0) begin
      $display("resets released at %0.1f ns; controls still unknown", $realtime);
    end else begin
      $display("resets released at %0.1f ns; controls known from clk cycle %0d of the reset",
               $realtime, known_from);
    end

    // status, an unlisted address, a frame's parameters and RUN with COMMIT
    repeat (8) @(posedge pclk);
    apb(1'b0, 12'h004, 'x);
    apb(1'b0, 12'h0fc, 'x);
    apb(1'b1, 12'h010, 32'h0010_0002);
    apb(1'b1, 12'h020, 32'h0001_0000);
    apb(1'b1, 12'h030, 32'h0002_0000);
    apb(1'b1, 12'h034, 32'd4);
    apb(1'b1, 12'h038, 32'h0003_0000);
    apb(1'b1, 12'h03c, 32'd4);
    apb(1'b1, 12'h000, 32'd3);
    apb(1'b0, 12'h000, 'x);

    while (clk_cycle < RST_CYCLES + run_cycles) @(negedge clk);

    $display("%0d clk and %0d pclk cycles checked after the resets, arvalid in %0d, %0d APB responses",
             run_cycles, pclk_cycle - PRESET_CYCLES, arvalid_cycles, apb_responses);
    if (errors != 0) begin
      $fatal(1, "RESET FAIL: %0d unknown control outputs", errors);
    end
    if (arvalid_cycles == 0) begin
      $fatal(1, "RESET FAIL: no AXI request was seen");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
