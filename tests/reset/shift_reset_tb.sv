// Scan shift in mid-frame, then both resets and a whole case, with no assertion of the RTL firing
//
// Fails on release 1.0's RTL, whose assertions stay armed in shift:
//   make check-shift-checks SHIFT_SEEDS=1
//   # seed 1: FAIL, 4 design errors, first rtl/wrp_coord_gen.sv:311: wrp_coord_gen: vertex word 0 read before it was written
`timescale 1ns/1ps

module shift_reset_tb;
  import wrp_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam realtime CLK_HALF = 0.444;
  localparam realtime PCLK_HALF = 2.5;
  localparam realtime SHIFT_HALF = 5.0;
  localparam int SHIFT_MIN = 100;
  localparam int SHIFT_MAX = 1100;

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
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // both clocks slow to 10 ns for the shift
  realtime clk_half = CLK_HALF;
  realtime pclk_half = PCLK_HALF;

  initial
    forever #(clk_half) clk = ~clk;

  initial begin
    #1.377;
    forever #(pclk_half) pclk = ~pclk;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // From the start of the shift until the core reset after it has acted,
  // the fabric, the consumer and the APB requester are held in their own
  // reset and see the block's valids as low. The block's inputs then come
  // from stand-in neighbours. For the first part of the shift they keep to
  // their protocols (the fabric completes the bursts in flight and answers
  // new ones, every credit returns at once), and then they toggle at random,
  // as neighbours do whose own flops shift with the chip.
  localparam int NEIGHBOURS_PROTOCOL = 0;
  localparam int NEIGHBOURS_RANDOM = 1;

  logic link_on = 1'b1;
  logic link_rst_n;
  logic link_arvalid;
  logic link_rready;
  logic link_pix_valid;
  int fill_frame;
  int neighbours = NEIGHBOURS_PROTOCOL;

  assign link_rst_n = rst_n & link_on;
  assign link_arvalid = axi_arvalid & link_on;
  assign link_rready = axi_rready & link_on;
  assign link_pix_valid = pix_valid & link_on;
  assign fill_frame = (u_consumer.done && last_frame_cut) ? -1 : u_consumer.frame;

  // model side of the block's inputs
  logic         model_arready;
  logic         model_rvalid;
  logic [1:0]   model_rid;
  logic [127:0] model_rdata;
  logic [1:0]   model_rresp;
  logic         model_rlast;
  logic         model_credit;
  logic         model_psel;
  logic         model_penable;
  logic         model_pwrite;
  logic [11:0]  model_paddr;
  logic [31:0]  model_pwdata;

  // stand-in neighbours' side
  logic         neighbour_arready = 1'b0;
  logic         neighbour_rvalid = 1'b0;
  logic [1:0]   neighbour_rid = '0;
  logic [127:0] neighbour_rdata = '0;
  logic [1:0]   neighbour_rresp = '0;
  logic         neighbour_rlast = 1'b0;
  logic         neighbour_credit = 1'b0;
  logic         neighbour_psel = 1'b0;
  logic         neighbour_penable = 1'b0;
  logic         neighbour_pwrite = 1'b0;
  logic [11:0]  neighbour_paddr = '0;
  logic [31:0]  neighbour_pwdata = '0;

  assign axi_arready = link_on ? model_arready : neighbour_arready;
  assign axi_rvalid = link_on ? model_rvalid : neighbour_rvalid;
  assign axi_rid = link_on ? model_rid : neighbour_rid;
  assign axi_rdata = link_on ? model_rdata : neighbour_rdata;
  assign axi_rresp = link_on ? model_rresp : neighbour_rresp;
  assign axi_rlast = link_on ? model_rlast : neighbour_rlast;
  assign pix_credit = link_on ? model_credit : neighbour_credit;
  assign apb_psel = link_on ? model_psel : neighbour_psel;
  assign apb_penable = link_on ? model_penable : neighbour_penable;
  assign apb_pwrite = link_on ? model_pwrite : neighbour_pwrite;
  assign apb_paddr = link_on ? model_paddr : neighbour_paddr;
  assign apb_pwdata = link_on ? model_pwdata : neighbour_pwdata;

  function automatic logic [31:0] random_word();
    return {16'(random_range(0, 65535)), 16'(random_range(0, 65535))};
  endfunction

  // bursts that the stand-in fabric owes, oldest first
  typedef struct {
    logic [1:0] id;
    int         beats;
    longint     ready;
  } owed_burst_t;

  localparam int NEIGHBOUR_LATENCY = 8;
  localparam int NEIGHBOUR_OUTSTANDING = 16;

  owed_burst_t owed_bursts[$];
  int neighbour_beats = 0;
  int neighbour_requests = 0;
  int neighbour_credits = 0;

  // Takes over the bursts of the fabric model, which is about to drop them.
  function automatic void take_over_bursts();
    owed_bursts.delete();
    foreach (u_memory.bursts[i]) begin
      owed_burst_t burst;
      burst.id = u_memory.bursts[i].id;
      burst.beats = u_memory.bursts[i].length + 1 - u_memory.bursts[i].beat;
      burst.ready = u_memory.bursts[i].ready;
      owed_bursts.push_back(burst);
    end
    neighbour_arready = 1'b1;
    neighbour_rvalid = 1'b0;
    neighbour_credit = 1'b0;
  endfunction

  // The handshakes are taken at the edge, and the next outputs set just after it.
  always @(posedge clk) begin
    if (!link_on && neighbours == NEIGHBOURS_PROTOCOL) begin
      bit request;
      bit beat;
      bit pixel;
      logic [1:0] request_id;
      int request_beats;
      request = neighbour_arready && axi_arvalid === 1'b1;
      request_id = axi_arid;
      request_beats = $isunknown(axi_arlen) ? 1 : int'(axi_arlen) + 1;
      beat = neighbour_rvalid && axi_rready === 1'b1;
      pixel = (pix_valid === 1'b1);
      #0.1;
      if (request) begin
        owed_burst_t burst;
        burst.id = request_id;
        burst.beats = request_beats;
        burst.ready = u_memory.cycle + NEIGHBOUR_LATENCY;
        owed_bursts.push_back(burst);
        neighbour_requests++;
      end
      if (beat) begin
        neighbour_beats++;
        owed_bursts[0].beats--;
        if (owed_bursts[0].beats == 0)
          void'(owed_bursts.pop_front());
      end
      neighbour_arready = owed_bursts.size() < NEIGHBOUR_OUTSTANDING;
      neighbour_rvalid = owed_bursts.size() > 0 && owed_bursts[0].ready <= u_memory.cycle;
      neighbour_rid = (owed_bursts.size() > 0) ? owed_bursts[0].id : 2'd0;
      neighbour_rlast = owed_bursts.size() > 0 && owed_bursts[0].beats == 1;
      neighbour_rdata = {random_word(), random_word(), random_word(), random_word()};
      neighbour_rresp = 2'b00;
      neighbour_credit = pixel;
      neighbour_credits += pixel;
    end else if (!link_on) begin
      #0.1;
      neighbour_arready = 1'(random_range(0, 1));
      neighbour_rvalid = 1'(random_range(0, 1));
      neighbour_rid = 2'(random_range(0, 3));
      neighbour_rdata = {random_word(), random_word(), random_word(), random_word()};
      neighbour_rresp = (random_range(0, 15) == 0) ? 2'b10 : 2'b00;
      neighbour_rlast = 1'(random_range(0, 1));
      neighbour_credit = 1'(random_range(0, 1));
    end
  end

  always @(posedge pclk) begin
    if (!link_on && neighbours == NEIGHBOURS_RANDOM) begin
      #0.1;
      neighbour_psel = 1'(random_range(0, 1));
      neighbour_penable = 1'(random_range(0, 1));
      neighbour_pwrite = 1'(random_range(0, 1));
      neighbour_paddr = 12'(random_range(0, 4095));
      neighbour_pwdata = random_word();
    end
  end

  wrp_tb_axi_memory u_memory (
    .clk         (clk),
    .rst_n       (link_rst_n),
    .frame       (fill_frame),
    .axi_arvalid (link_arvalid),
    .axi_arready (model_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (model_rvalid),
    .axi_rready  (link_rready),
    .axi_rid     (model_rid),
    .axi_rdata   (model_rdata),
    .axi_rresp   (model_rresp),
    .axi_rlast   (model_rlast)
  );

  wrp_tb_consumer u_consumer (
    .clk        (clk),
    .rst_n      (link_rst_n),
    .pix_valid  (link_pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_credit (model_credit)
  );

  wrp_tb_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (model_psel),
    .apb_penable (model_penable),
    .apb_pwrite  (model_pwrite),
    .apb_paddr   (model_paddr),
    .apb_pwdata  (model_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // options
  string case_name = "small";
  string case_root = "tests/cases";
  int seed = 1;
  longint timeout_cycles = 200000;

  longint cycle = 0;
  int failures = 0;
  int shift_cycles = 0;
  int shift_pixel = 0;
  int in_flight [3] = '{0, 0, 0};

  `include "case_tasks.svh"


  always @(posedge clk) begin
    cycle++;
    if (cycle > timeout_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", timeout_cycles));
      finish_run();
    end
  end

  // shift in mid-frame

  // The shift starts from frame start, while the first mesh rows are
  // fetched, or from a drawn pixel on. There the fabric holds arready low
  // from the first fill that waits, for long enough that later misses queue
  // up behind it in the block.
  task automatic wait_for_traffic();
    int target;

    target = (random_range(0, 1) == 0) ? 0 : random_range(1, frame_pixels[0] * 3 / 4);
    while (u_consumer.received < target)
      @(negedge clk);
    if (target > 0) begin
      u_memory.arready_stall = 100;
      while (!(axi_arvalid === 1'b1 && axi_arid != 2'd0) && u_consumer.received < frame_pixels[0] * 7 / 8)
        @(negedge clk);
      clk_cycles(random_range(0, 300));
    end
    while (u_memory.bursts.size() == 0 && axi_arvalid !== 1'b1 && u_consumer.received < frame_pixels[0] * 7 / 8)
      @(negedge clk);
    clk_cycles(random_range(0, 12));

    shift_pixel = u_consumer.received;
    foreach (u_memory.bursts[i])
      in_flight[u_memory.bursts[i].id]++;
    if (axi_arvalid === 1'b1 && axi_arid < 2'd3)
      in_flight[axi_arid]++;
    if (in_flight[0] + in_flight[1] + in_flight[2] == 0)
      fail($sformatf("no burst in flight at pixel %0d to start the shift from", shift_pixel));
  endtask

  // The clocks slow down first, and scan_en changes mid-cycle, away from both clocks' edges.
  task automatic shift();
    int protocol_cycles;
    shift_cycles = random_range(SHIFT_MIN, SHIFT_MAX);
    protocol_cycles = random_range(shift_cycles / 4, shift_cycles * 3 / 4);
    $display("NOTE %0.3f ns: shift of %0d cycles from pixel %0d, bursts in flight: mesh %0d, inset %0d, periphery %0d; neighbours random after %0d cycles",
             $realtime, shift_cycles, shift_pixel, in_flight[0], in_flight[1], in_flight[2], protocol_cycles);
    clk_half = SHIFT_HALF;
    pclk_half = SHIFT_HALF;
    clk_cycles(2);
    #2.5;
    take_over_bursts();
    u_memory.arready_stall = 0;
    neighbours = NEIGHBOURS_PROTOCOL;
    link_on = 1'b0;
    scan_en = 1'b1;
    for (int i = 0; i < shift_cycles; i++) begin
      @(posedge clk);
      #2.5;
      scan_in = 9'(random_range(0, 511));
      if (i == protocol_cycles)
        neighbours = NEIGHBOURS_RANDOM;
    end
    scan_en = 1'b0;
    scan_in = '0;
    $display("NOTE %0.3f ns: shift ended; the stand-in fabric had taken %0d requests and given %0d beats, %0d credits returned",
             $realtime, neighbour_requests, neighbour_beats, neighbour_credits);
  endtask

  // Both resets at their minimum lengths, after a drawn gap of function-mode cycles.
  task automatic resets_after_shift();
    int gap;
    gap = random_range(0, 3);
    clk_half = CLK_HALF;
    pclk_half = PCLK_HALF;
    clk_cycles(gap);
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("NOTE %0.3f ns: both resets %0d clk cycles after the shift", $realtime, gap);
    fork
      begin
        clk_cycles(8);
        link_on = 1'b1;
        clk_cycles(CORE_RESET_CYCLES - 8);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        pclk_cycles(APB_RESET_CYCLES);
        #0.1;
        presetn = 1'b1;
      end
    join
  endtask

  // ------------------------------------------------------------------
  // main sequence

  task automatic finish_run();
    int total;
    total = failures + error_count;
    if (shift_cycles == 0)
      total++;
    if (u_consumer.received != pixels || u_consumer.mismatches != 0)
      total++;
    $display("after the shift: %0d of %0d pixels of case %s, %0d mismatches, %0d bench errors",
             u_consumer.received, pixels, case_name, u_consumer.mismatches, error_count);
    if (total == 0) begin
      $display("SHIFT PASS: seed %0d, %0d shift cycles from pixel %0d, then %0d pixels", seed, shift_cycles,
               shift_pixel, u_consumer.received);
      $finish;
    end
    $display("SHIFT FAIL: seed %0d, %0d failures", seed, total);
    $fatal(1, "shift check failed");
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    random_seed(seed);
    load_case({case_root, "/", case_name});
    if (frames == 0) begin
      $display("SHIFT FAIL: no case data in %s/%s", case_root, case_name);
      $fatal(1, "shift check failed");
    end

    // power-up, both resets
    clk_cycles(CORE_RESET_CYCLES + 16);
    pclk_cycles(2);
    #0.1;
    presetn = 1'b1;
    clk_cycles(3);
    #0.1;
    rst_n = 1'b1;

    pclk_cycles(4);
    write_frame(0);
    write_register(REG_CTRL, 32'h3);
    wait_for_traffic();
    shift();
    resets_after_shift();

    pclk_cycles(4);
    run_case();
    finish_run();
  end

endmodule
