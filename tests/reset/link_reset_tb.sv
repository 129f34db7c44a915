// AXI and pixel valids of wrp stay low at every clk edge while rst_n is low
//
// Fails on release 1.0's RTL, whose valids clear only with the synchronized
// core reset, two and three edges late:
//   make check-link-reset
//   # FAIL 1684.980 ns: reset 1, clk edge 1 with rst_n low: axi_arvalid 1 pix_valid 0 pix_sof 0 pix_eol 0
`timescale 1ns/1ps

module link_reset_tb;
  import wrp_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;

  // Each fall and rise of rst_n lies this far after a clk edge, in ps, drawn
  // from the seed. The ends stay clear of the edges on either side.
  localparam int OFFSET_MIN_PS = 10;
  localparam int OFFSET_MAX_PS = 878;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [1:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         pix_valid;
  logic [29:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_credit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  // 888 ps, as the top-level bench rounds 888.8 ps
  always #0.444 clk = ~clk;

  initial begin
    #1.377;
    forever #2.5 pclk = ~pclk;
  end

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

  int fill_frame;

  assign fill_frame = (u_consumer.done && last_frame_cut) ? -1 : u_consumer.frame;

  wrp_tb_axi_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame       (fill_frame),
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
    .axi_rlast   (axi_rlast)
  );

  wrp_tb_consumer u_consumer (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_credit (pix_credit)
  );

  wrp_tb_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // options
  string case_name = "small";
  string case_root = "tests/cases";
  int seed = 1;
  int resets = 6;
  longint timeout_cycles = 300000;

  longint cycle = 0;
  int failures = 0;

  // reset bookkeeping, reset 0 being the power-up reset
  int reset_index = 0;
  int reset_edge = 0;
  int edges_in_reset = 0;
  int edge_failures = 0;
  int flag_failures = 0;
  int falls_on_request = 0;
  int falls_on_pixel = 0;
  int falls_on_sof = 0;
  int falls_on_eol = 0;

  `include "case_tasks.svh"

  // link outputs at every clk edge
  always @(posedge clk) begin
    cycle++;
    if (cycle > timeout_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", timeout_cycles));
      finish_run();
    end

    if (rst_n === 1'b0) begin
      reset_edge++;
      edges_in_reset++;
      if ({axi_arvalid, pix_valid, pix_sof, pix_eol} !== 4'b0000) begin
        edge_failures++;
        if (edge_failures <= 60)
          $display("FAIL %0.3f ns: %s, clk edge %0d with rst_n low: axi_arvalid %b pix_valid %b pix_sof %b pix_eol %b",
                   $realtime, (reset_index == 0) ? "power-up reset" : $sformatf("reset %0d", reset_index), reset_edge,
                   axi_arvalid, pix_valid, pix_sof, pix_eol);
      end
    end else begin
      reset_edge = 0;
      if (pix_valid === 1'b0 && {pix_sof, pix_eol} !== 2'b00) begin
        flag_failures++;
        if (flag_failures <= 20)
          $display("FAIL %0.3f ns: pix_sof %b pix_eol %b with pix_valid low", $realtime, pix_sof, pix_eol);
      end
    end
  end

  // ------------------------------------------------------------------
  // core resets in mid-traffic

  localparam int FALL_ANYWHERE = 0;
  localparam int FALL_ON_PIXEL = 1;
  localparam int FALL_ON_LINE_END = 2;
  localparam int FALL_ON_FRAME_START = 3;

  function automatic bit fall_point(int wanted);
    case (wanted)
      FALL_ON_PIXEL: return pix_valid === 1'b1;
      FALL_ON_LINE_END: return pix_valid === 1'b1 && pix_eol === 1'b1;
      FALL_ON_FRAME_START: return pix_valid === 1'b1 && pix_sof === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // The fall lies a drawn offset after a clk edge, in the first cycle that
  // has the wanted pixel. The valids and flags are taken just before it,
  // which is what the next edge would see from a port register.
  task automatic core_reset(string what, int wanted);
    int offset_ps;
    int tries;
    bit request;
    bit pixel;
    logic [1:0] id;

    offset_ps = random_range(OFFSET_MIN_PS, OFFSET_MAX_PS);
    tries = 0;
    do begin
      @(posedge clk);
      #(offset_ps / 1000.0);
      tries++;
    end while (!fall_point(wanted) && tries < 20000);
    if (!fall_point(wanted))
      fail($sformatf("no cycle found for reset %0d, %s", reset_index + 1, what));
    request = (axi_arvalid === 1'b1);
    pixel = (pix_valid === 1'b1);
    id = axi_arid;
    reset_index++;
    rst_n = 1'b0;
    falls_on_request += request;
    falls_on_pixel += pixel;
    falls_on_sof += (pix_sof === 1'b1);
    falls_on_eol += (pix_eol === 1'b1);
    $display("NOTE %0.3f ns: reset %0d %0d ps after a clk edge, %s; arvalid %b (ID %0d), pix_valid %b sof %b eol %b, pixel %0d, %0d bursts outstanding",
             $realtime, reset_index, offset_ps, what, request, id, pixel, pix_sof, pix_eol, u_consumer.received,
             u_memory.bursts.size());

    clk_cycles(CORE_RESET_CYCLES);
    #(random_range(OFFSET_MIN_PS, OFFSET_MAX_PS) / 1000.0);
    rst_n = 1'b1;
    u_memory.arready_stall = 0;
  endtask

  // The fabric holds arready low from frame start, which catches a mesh
  // request, or from a drawn pixel on, which mostly catches a fill.
  task automatic reset_on_request();
    int target;
    int waited;

    target = (random_range(0, 2) == 0) ? 0 : random_range(1, frame_pixels[0] / 2);
    if (target == 0)
      u_memory.arready_stall = 100;
    write_register(REG_CTRL, 32'h3);
    while (u_consumer.received < target)
      @(negedge clk);
    u_memory.arready_stall = 100;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (axi_arvalid !== 1'b1 && waited < 20000);
    if (axi_arvalid !== 1'b1)
      fail("no AXI request while the fabric held arready low");
    clk_cycles(random_range(0, 8));
    core_reset($sformatf("arready low from pixel %0d", target), FALL_ANYWHERE);
  endtask

  // Credits return at once, so pixels leave back to back between misses.
  // The fall comes with the frame's first pixel, a line's last pixel or any
  // pixel from a drawn one on, in turn.
  task automatic reset_on_pixels(int turn);
    int target;

    write_register(REG_CTRL, 32'h3);
    case (turn % 3)
      0: core_reset("on pix_sof", FALL_ON_FRAME_START);
      1: begin
        target = random_range(frame_pixels[0] / 8, frame_pixels[0] / 2);
        while (u_consumer.received < target)
          @(negedge clk);
        core_reset($sformatf("on the first pix_eol from pixel %0d", target), FALL_ON_LINE_END);
      end
      default: begin
        target = random_range(frame_pixels[0] / 8, frame_pixels[0] / 2);
        while (u_consumer.received < target)
          @(negedge clk);
        core_reset($sformatf("pixels streaming from pixel %0d", target), FALL_ON_PIXEL);
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // main sequence

  task automatic finish_run();
    int total;
    total = failures + edge_failures + flag_failures + error_count;
    if (reset_index < resets)
      total++;
    if (falls_on_request == 0 || falls_on_pixel == 0 || falls_on_sof == 0 || falls_on_eol == 0)
      total++;
    if (u_consumer.received != pixels || u_consumer.mismatches != 0)
      total++;

    $display("resets: %0d of %0d in mid-traffic; at the fall arvalid was high in %0d, pix_valid in %0d, pix_sof in %0d, pix_eol in %0d; %0d clk edges with rst_n low",
             reset_index, resets, falls_on_request, falls_on_pixel, falls_on_sof, falls_on_eol, edges_in_reset);
    $display("after the resets: %0d of %0d pixels of case %s, %0d mismatches, %0d bench errors",
             u_consumer.received, pixels, case_name, u_consumer.mismatches, error_count);
    if (falls_on_request == 0)
      $display("FAIL no reset fell while axi_arvalid was high");
    if (falls_on_pixel == 0)
      $display("FAIL no reset fell while pix_valid was high");
    if (falls_on_sof == 0)
      $display("FAIL no reset fell while pix_sof was high");
    if (falls_on_eol == 0)
      $display("FAIL no reset fell while pix_eol was high");
    if (total == 0) begin
      $display("LINK PASS: seed %0d, %0d resets, no valid high at %0d clk edges with rst_n low", seed, reset_index,
               edges_in_reset);
      $finish;
    end
    $display("LINK FAIL: seed %0d, %0d clk edges with rst_n low and a valid or flag high, %0d other failures",
             seed, edge_failures, total - edge_failures);
    $fatal(1, "link reset check failed");
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    random_seed(seed);
    load_case({case_root, "/", case_name});
    if (frames == 0) begin
      $display("LINK FAIL: no case data in %s/%s", case_root, case_name);
      $fatal(1, "link reset check failed");
    end

    // power-up, both resets
    clk_cycles(CORE_RESET_CYCLES + 16);
    pclk_cycles(2);
    #0.1;
    presetn = 1'b1;
    clk_cycles(3);
    #0.1;
    rst_n = 1'b1;
    u_consumer.credit_delay = 1;

    // Odd resets fall on a waiting request, even ones into the pixel stream.
    // Every register is back at 0 after each, so frame 0 is written again.
    for (int index = 1; index <= resets; index++) begin
      pclk_cycles(4);
      write_frame(0);
      if (index % 2 == 1)
        reset_on_request();
      else
        reset_on_pixels(index / 2 - 1);
    end

    pclk_cycles(4);
    run_case();
    finish_run();
  end

endmodule
