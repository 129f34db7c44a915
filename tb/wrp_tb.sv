// Self-checking top-level testbench of wrp
`timescale 1ns/1ps

module wrp_tb;
  import wrp_tb_pkg::*;

  localparam int CLASS_NORMAL = 0;
  localparam int CLASS_IN_RESET = 1;
  localparam int CLASS_EITHER = 2;

  // A transfer whose setup edge lies within two pclk cycles of a change of
  // rst_n may see the core in either state.
  localparam realtime CORE_RESET_WINDOW_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int WINDOW_LIMIT = 27306;

  // falloff table entries
  localparam int FALLOFF_ENTRIES = 32;
  localparam logic [11:0] FALLOFF_SPAN = 12'(4 * FALLOFF_ENTRIES);
  localparam logic [11:0] FALLOFF_LAST = 12'(4 * (FALLOFF_ENTRIES - 1));

  // Fills and cycles of the reference window in the performance model. The
  // block may take 2% more fills and 3% more cycles than the model; more
  // points to a lost hit or a slot held too long.
  localparam int WINDOW_INSET_FILLS = 71;
  localparam int WINDOW_PERIPH_FILLS = 1276;
  localparam int MODEL_WINDOW_40 = 23236;
  localparam int MODEL_WINDOW_80 = 28340;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // AXI4 read port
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

  // pixel stream
  logic        pix_valid;
  logic [29:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_credit;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan
  logic       scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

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

  // Frame that the block works on, for the memory model. The block runs on
  // past the last pixel of a cut frame, whose later tiles are not listed.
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

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // options
  string test = "workload";
  string case_name = "reference";
  string case_root = "tests/cases";
  int seed = 1;
  int regtest = 1;
  int clamp_from = -1;
  int refuse_check = 0;
  int poll_gap = 4;
  longint timeout_cycles = 600000;
  longint stall_limit = 30000;

  // core clock: half period rounded to whole picoseconds
  real period_ns = 0.8888;
  int half_period_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk = 1'b0;
    forever #(half_period_ps / 1000.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.377;
    forever #2.5 pclk = ~pclk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  // reset history for the response rules of APB transfers
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  int core_generation = 0;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_generation++;
  end

  always @(posedge rst_n)
    core_rise_time = $realtime;

  // stream state shared by the writer, the agents and the watchdog
  bit stream_active = 1'b0;
  bit stream_done = 1'b0;
  bit writer_resettable = 1'b0;
  longint stream_start_cycle = 0;
  int apb_resets = 0;
  int core_resets = 0;
  logic [31:0] shadow_model [logic [11:0]];

  // watchdog
  initial begin
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    forever begin
      @(posedge clk);
      if (cycle > timeout_cycles)
        fatal($sformatf("watchdog: run not finished after %0d cycles", timeout_cycles));
      if (stream_active && rst_n === 1'b1 && !u_consumer.done) begin
        longint progress;
        progress = (u_consumer.last_pixel_cycle > stream_start_cycle) ? u_consumer.last_pixel_cycle : stream_start_cycle;
        if (cycle - progress > stall_limit)
          fatal($sformatf("watchdog: no pixel for %0d cycles, %0d of %0d pixels received (hang)",
                          stall_limit, u_consumer.received, pixels));
      end
    end
  end

  task automatic fatal(string text);
    report_error(text);
    print_summary();
    $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // register model

  function automatic logic [31:0] register_mask(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= REG_FALLOFF && word < REG_FALLOFF + FALLOFF_SPAN)
      return 32'h0000_01FF;
    case (word)
      REG_CTRL: return 32'h0000_0003;
      REG_STATUS: return 32'h0000_0303;
      REG_FRAME_COUNT: return 32'h0000_FFFF;
      REG_FRAME_SIZE: return 32'h07FF_003F;
      REG_GAZE: return 32'h07FF_07FF;
      REG_PUPIL: return 32'h0000_FFFF;
      REG_FALLOFF_SHIFT: return 32'h0000_001F;
      12'h020, 12'h024, 12'h028, 12'h02C: return 32'hFFFF_FE00;
      REG_INSET_BASE, REG_PERIPH_BASE: return 32'hFFFF_FF00;
      REG_INSET_PITCH, REG_PERIPH_PITCH: return 32'h0000_01FF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_listed(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= REG_FALLOFF && word < REG_FALLOFF + FALLOFF_SPAN)
      return 1'b1;
    return word <= REG_FRAME_COUNT || (word >= REG_FRAME_SIZE && word <= REG_PERIPH_PITCH);
  endfunction

  function automatic bit is_shadowed(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return is_listed(word) && word >= REG_FRAME_SIZE;
  endfunction

  // the value that a read returns after a write of data
  function automatic logic [31:0] stored_value(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= REG_FALLOFF && word < REG_FALLOFF + FALLOFF_SPAN)
      return (data[8:0] > 9'd256) ? 32'd256 : {23'd0, data[8:0]};
    return data & register_mask(word);
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (shadow_model.exists(word))
      return shadow_model[word];
    return '0;
  endfunction

  // ------------------------------------------------------------------
  // APB transfers with the response rules of the interface

  function automatic int transfer_class();
    realtime start;
    start = u_apb.setup_time;
    if (rst_n === 1'b1 && core_fall_time < core_rise_time && core_rise_time + CORE_RESET_WINDOW_NS < start)
      return CLASS_NORMAL;
    if (rst_n === 1'b0 && core_fall_time + CORE_RESET_WINDOW_NS < start)
      return CLASS_IN_RESET;
    return CLASS_EITHER;
  endfunction

  // One transfer, checked against the expected response where the core
  // reset leaves no doubt. Returns the status and the read data.
  task automatic access(input string what, input logic write, input logic [11:0] address,
                        input logic [31:0] wdata, input int want_status, output logic [31:0] rdata,
                        output int status);
    int transfer_kind;
    u_apb.transfer(write, address, wdata, rdata, status);
    if (status == APB_LOST)
      return;
    transfer_kind = transfer_class();
    case (transfer_kind)
      CLASS_NORMAL: begin
        if (status != want_status)
          report_error($sformatf("APB %s: %s %03h gave %s, expected %s", what, write ? "write" : "read", address,
                                 (status == APB_ERROR) ? "SLVERR" : "OKAY", (want_status == APB_ERROR) ? "SLVERR" : "OKAY"));
        else if (!write && status == APB_ERROR && rdata !== 32'h0)
          report_error($sformatf("APB %s: refused read %03h returned %08h, expected 0", what, address, rdata));
        if (status == APB_OKAY && write && is_shadowed(address))
          shadow_model[{address[11:2], 2'b00}] = stored_value(address, wdata);
      end
      CLASS_IN_RESET: begin
        if (status != APB_ERROR)
          report_error($sformatf("APB %s: %s %03h during core reset gave OKAY, expected SLVERR", what,
                                 write ? "write" : "read", address));
        if (!write && rdata !== 32'h0)
          report_error($sformatf("APB %s: read %03h during core reset returned %08h, expected 0", what, address, rdata));
        if (u_apb.wait_states > 8)
          report_error($sformatf("APB %s: transfer during core reset took %0d wait states", what, u_apb.wait_states));
      end
      default: begin
        if (!write && status == APB_ERROR && rdata !== 32'h0)
          report_error($sformatf("APB %s: refused read %03h near a core reset returned %08h, expected 0", what, address, rdata));
      end
    endcase
  endtask

  task automatic write_okay(string what, logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int status;
    access(what, 1'b1, address, data, APB_OKAY, rdata, status);
  endtask

  task automatic write_refused(string what, logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int status;
    access(what, 1'b1, address, data, APB_ERROR, rdata, status);
  endtask

  task automatic read_expect(string what, logic [11:0] address, logic [31:0] want, logic [31:0] mask);
    logic [31:0] rdata;
    int status;
    access(what, 1'b0, address, '0, APB_OKAY, rdata, status);
    if (status == APB_OKAY && transfer_class() == CLASS_NORMAL && ((rdata ^ want) & mask) != 0)
      report_error($sformatf("APB %s: read %03h gave %08h, expected %08h under mask %08h", what, address, rdata, want, mask));
  endtask

  task automatic read_refused(string what, logic [11:0] address);
    logic [31:0] rdata;
    int status;
    access(what, 1'b0, address, '0, APB_ERROR, rdata, status);
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] rdata, output int status);
    access("read", 1'b0, address, '0, APB_OKAY, rdata, status);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // resets

  // Every reset edge lies 100 ps after an edge of its own clock, which
  // keeps it clear of both clocks' edges.
  task automatic core_reset(int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_resets++;
    clk_cycles(cycles);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #0.1;
    presetn = 1'b0;
    apb_resets++;
    pclk_cycles(cycles);
    #0.1;
    presetn = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_cycles(CORE_RESET_CYCLES + 16);
    pclk_cycles(2);
    #0.1;
    presetn = 1'b1;
    clk_cycles(3);
    #0.1;
    rst_n = 1'b1;
    pclk_cycles(2);
  endtask

  // ------------------------------------------------------------------
  // register tests of the interface

  task automatic register_tests();
    logic [11:0] shadowed [12];
    logic [11:0] unlisted [9];

    shadowed = '{REG_FRAME_SIZE, REG_GAZE, REG_PUPIL, REG_FALLOFF_SHIFT, 12'h020, 12'h024, 12'h028, 12'h02C,
                 REG_INSET_BASE, REG_INSET_PITCH, REG_PERIPH_BASE, REG_PERIPH_PITCH};
    unlisted = '{12'h00C, 12'h040, 12'h07C, 12'h100, 12'h1FC, 12'h200 + FALLOFF_SPAN, 12'h400, 12'h800, 12'hFFC};

    // reset values
    read_expect("reset value", REG_CTRL, '0, '1);
    read_expect("reset value", REG_STATUS, '0, STATUS_FRAME_ACTIVE | STATUS_CLAMP | STATUS_AXI_ERROR);
    read_expect("reset value", REG_FRAME_COUNT, '0, '1);
    foreach (shadowed[i])
      read_expect("reset value", shadowed[i], '0, '1);
    for (int i = 0; i < FALLOFF_ENTRIES; i++)
      read_expect("reset value", REG_FALLOFF + 12'(4 * i), '0, '1);

    // field masks
    foreach (shadowed[i]) begin
      write_okay("field mask", shadowed[i], 32'hFFFF_FFFF);
      read_expect("field mask", shadowed[i], register_mask(shadowed[i]), '1);
    end
    write_okay("falloff limit", REG_FALLOFF, 32'hFFFF_FFFF);
    read_expect("falloff limit", REG_FALLOFF, 32'd256, '1);
    write_okay("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_01FF);
    read_expect("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'd256, '1);
    write_okay("falloff limit", REG_FALLOFF + 12'h044, 32'h0000_0101);
    read_expect("falloff limit", REG_FALLOFF + 12'h044, 32'd256, '1);
    write_okay("falloff limit", REG_FALLOFF + 12'h048, 32'h0000_0100);
    read_expect("falloff limit", REG_FALLOFF + 12'h048, 32'd256, '1);
    write_okay("falloff limit", REG_FALLOFF + 12'h04C, 32'h0000_00FF);
    read_expect("falloff limit", REG_FALLOFF + 12'h04C, 32'd255, '1);
    write_okay("falloff limit", REG_FALLOFF + 12'h050, 32'hFFFF_FE05);
    read_expect("falloff limit", REG_FALLOFF + 12'h050, 32'd5, '1);

    // address bits 1:0 are ignored
    write_okay("byte address", REG_GAZE + 12'h2, 32'h0555_02AA);
    read_expect("byte address", REG_GAZE, 32'h0555_02AA, '1);
    read_expect("byte address", REG_GAZE + 12'h3, 32'h0555_02AA, '1);

    // unlisted addresses and the read-only count
    foreach (unlisted[i]) begin
      read_refused("unlisted address", unlisted[i]);
      write_refused("unlisted address", unlisted[i], 32'hFFFF_FFFF);
    end
    write_refused("read-only count", REG_FRAME_COUNT, 32'h0000_1234);
    read_expect("read-only count", REG_FRAME_COUNT, '0, '1);
    read_expect("after refused writes", REG_GAZE, 32'h0555_02AA, '1);
    read_expect("after refused writes", REG_FRAME_SIZE, 32'h07FF_003F, '1);
    read_expect("after refused writes", REG_FALLOFF, 32'd256, '1);

    // status writes with nothing to clear
    write_okay("status", REG_STATUS, 32'h0000_0000);
    write_okay("status", REG_STATUS, 32'hFFFF_FFFF);
    read_expect("status", REG_STATUS, '0, STATUS_FRAME_ACTIVE | STATUS_CLAMP | STATUS_AXI_ERROR);

    // RUN without any commit starts no frame
    write_okay("run without commit", REG_CTRL, 32'h0000_0001);
    read_expect("run without commit", REG_CTRL, 32'h0000_0001, '1);
    pclk_cycles(40);
    if (u_memory.bursts_accepted[0] + u_memory.bursts_accepted[1] + u_memory.bursts_accepted[2] != 0)
      report_error("RUN without a committed set started AXI traffic");
    if (u_consumer.received != 0)
      report_error("RUN without a committed set produced pixels");
    write_okay("run without commit", REG_CTRL, 32'h0000_0000);

    // back to reset values
    foreach (shadowed[i])
      write_okay("clear", shadowed[i], 32'h0);
    write_okay("clear", REG_FALLOFF, 32'h0);
    write_okay("clear", REG_FALLOFF + FALLOFF_LAST, 32'h0);
    write_okay("clear", REG_FALLOFF + 12'h044, 32'h0);
    write_okay("clear", REG_FALLOFF + 12'h048, 32'h0);
    write_okay("clear", REG_FALLOFF + 12'h04C, 32'h0);
    write_okay("clear", REG_FALLOFF + 12'h050, 32'h0);
    shadow_model.delete();
  endtask

  // ------------------------------------------------------------------
  // stream writer

  // A shadow write or read is repeated when an APB reset cut it. A core
  // reset ends the frame sequence, which then starts again at frame 0.
  task automatic writer_access(input int generation, input string what, input logic write,
                               input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output int status, output bit aborted);
    aborted = 1'b0;
    forever begin
      if (write && !is_shadowed(address))
        writer_resettable = 1'b0;
      else
        writer_resettable = 1'b1;
      access(what, write, address, wdata, APB_OKAY, rdata, status);
      writer_resettable = 1'b0;
      if (core_generation != generation) begin
        aborted = 1'b1;
        return;
      end
      // refused because the bridge still saw the core reset that this sequence followed
      if (status == APB_ERROR && transfer_class() == CLASS_EITHER) begin
        pclk_cycles(1);
        continue;
      end
      if (status != APB_LOST)
        return;
      if (write && !is_shadowed(address) && u_apb.issued)
        report_error($sformatf("APB: write of %03h cut by an APB reset, its outcome is unknown", address));
      while (presetn !== 1'b1)
        @(posedge presetn or negedge rst_n);
      if (core_generation != generation) begin
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_for_commit(input int generation, input int frame, output bit aborted);
    logic [31:0] rdata;
    int status;
    forever begin
      writer_access(generation, "commit poll", 1'b0, REG_CTRL, '0, rdata, status, aborted);
      if (aborted)
        return;
      if (status == APB_OKAY && rdata[1] == 1'b0)
        break;
      pclk_cycles(poll_gap);
    end

    // the frame has started
    if (frame_pixels[frame] >= 256) begin
      writer_access(generation, "frame start", 1'b0, REG_STATUS, '0, rdata, status, aborted);
      if (aborted)
        return;
      if (status == APB_OKAY && (rdata & (STATUS_IDLE | STATUS_FRAME_ACTIVE)) != STATUS_FRAME_ACTIVE)
        report_error($sformatf("frame %0d started but STATUS reads %08h", frame, rdata));
    end
  endtask

  // A write of COMMIT does nothing while COMMIT is set, and shadow writes are refused.
  task automatic refusal_test(input int generation, output bit aborted);
    logic [31:0] rdata;
    int status;
    logic [31:0] gaze;
    logic [31:0] entry;

    gaze = model_value(REG_GAZE);
    entry = model_value(REG_FALLOFF + 12'h00C);
    writer_access(generation, "refusal", 1'b1, REG_CTRL, 32'h2, rdata, status, aborted);
    if (aborted) return;
    read_expect("refusal", REG_CTRL, 32'h2, '1);
    write_refused("refusal", REG_GAZE, gaze ^ 32'h0001_0001);
    read_expect("refusal", REG_GAZE, gaze, '1);
    write_refused("refusal", REG_FALLOFF + 12'h00C, entry ^ 32'h1);
    read_expect("refusal", REG_FALLOFF + 12'h00C, entry, '1);
    write_okay("refusal", REG_CTRL, 32'h0);
    read_expect("refusal", REG_CTRL, 32'h2, '1);
    aborted = (core_generation != generation);
  endtask

  // A shadow write while the next frame's commit waits: refused while
  // COMMIT is set, and harmless otherwise because it writes the value
  // that the shadow set already holds.
  task automatic commit_race_test(input int generation, input int frame, output bit aborted);
    logic [31:0] rdata;
    logic [31:0] ctrl;
    int status;
    logic [11:0] address;

    address = REG_GAZE;
    for (int i = 0; i < write_count; i++)
      if (frame_of_write(i) == frame && is_shadowed(address_of_write(i)))
        address = address_of_write(i);
    u_apb.transfer(1'b1, address, model_value(address), rdata, status);
    if (status == APB_OKAY && transfer_class() == CLASS_NORMAL) begin
      writer_access(generation, "commit race", 1'b0, REG_CTRL, '0, ctrl, status, aborted);
      if (!aborted && status == APB_OKAY && ctrl[1])
        report_error($sformatf("frame %0d: shadow write of %03h accepted while COMMIT is set", frame, address));
    end
    aborted = (core_generation != generation);
  endtask

  task automatic stream_frames(input int generation, output bit completed);
    logic [31:0] rdata;
    int status;
    bit aborted;

    completed = 1'b0;

    // after a core reset every register is back at 0
    if (core_resets > 0) begin
      writer_access(generation, "after core reset", 1'b0, REG_GAZE, '0, rdata, status, aborted);
      if (aborted) return;
      if (status == APB_OKAY && rdata !== 32'h0)
        report_error($sformatf("GAZE reads %08h after core reset, expected 0", rdata));
      shadow_model.delete();
      read_expect("after core reset", REG_CTRL, '0, '1);
      read_expect("after core reset", REG_FRAME_COUNT, '0, '1);
      read_expect("after core reset", REG_FALLOFF, '0, '1);
      if (core_generation != generation) return;
    end

    for (int frame = 0; frame < frames; frame++) begin
      for (int i = 0; i < write_count; i++) begin
        if (frame_of_write(i) != frame)
          continue;
        writer_access(generation, $sformatf("frame %0d write", frame), 1'b1, address_of_write(i),
                      data_of_write(i), rdata, status, aborted);
        if (aborted) return;
      end

      if (frame == 0 && regtest != 0) begin
        refusal_test(generation, aborted);
        if (aborted) return;
      end

      if (frame == clamp_from) begin
        writer_access(generation, "clamp", 1'b0, REG_STATUS, '0, rdata, status, aborted);
        if (aborted) return;
        if (status == APB_OKAY && (rdata & STATUS_CLAMP) != 0)
          report_error($sformatf("STATUS.CLAMP set before frame %0d, whose mesh is the first beyond the bound", frame));
      end

      writer_access(generation, "commit", 1'b1, REG_CTRL, 32'h3, rdata, status, aborted);
      if (aborted) return;
      if (!stream_active) begin
        stream_active = 1'b1;
        stream_start_cycle = cycle;
      end
      if (refuse_check != 0 && frame > 0) begin
        commit_race_test(generation, frame, aborted);
        if (aborted) return;
      end
      wait_for_commit(generation, frame, aborted);
      if (aborted) return;

      // RUN is cleared once each frame has started, so that a frame whose
      // successor is still being written is not started again
      writer_access(generation, "stop", 1'b1, REG_CTRL, 32'h0, rdata, status, aborted);
      if (aborted) return;
    end

    while (!u_consumer.done && core_generation == generation)
      @(posedge clk);
    completed = (core_generation == generation);
  endtask

  task automatic stream();
    bit completed;
    int generation;
    stream_done = 1'b0;
    stream_active = 1'b0;
    forever begin
      while (rst_n !== 1'b1 || presetn !== 1'b1)
        @(posedge rst_n or posedge presetn);
      generation = core_generation;
      stream_frames(generation, completed);
      if (completed)
        break;
      stream_start_cycle = cycle;
    end
    stream_done = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // reset agents

  // wait until the consumer has at least target pixels, then for bursts and credits in flight
  task automatic wait_for_traffic(int target);
    int waited;
    while (!stream_done && u_consumer.received < target)
      @(posedge clk);
    waited = 0;
    while (!stream_done && waited < 3000 &&
           !(u_memory.bursts.size() >= 2 && u_consumer.outstanding >= 2 && u_consumer.x > 0))
    begin
      @(posedge clk);
      waited++;
    end
    $display("NOTE %0.3f ns: reset at pixel %0d, %0d bursts outstanding, %0d credits held", $realtime,
             u_consumer.received, u_memory.bursts.size(), u_consumer.outstanding);
  endtask

  task automatic core_reset_agent();
    int target;
    target = random_range(frame_pixels[0] / 4, frame_pixels[0] * 3 / 4);
    wait_for_traffic(target);
    if (stream_done) begin
      report_error("core reset agent: stream ended before the reset");
      return;
    end
    core_reset(CORE_RESET_CYCLES);
    if (frames < 2) return;
    while (rst_n !== 1'b1) @(posedge clk);
    target = frame_pixels[0] + random_range(frame_pixels[1] / 8, frame_pixels[1] / 2);
    wait_for_traffic(target);
    if (stream_done) return;
    core_reset(CORE_RESET_CYCLES);
  endtask

  // an APB reset inside a shadow write or a commit poll of the writer
  task automatic apb_reset_agent();
    int hits;
    hits = 0;
    while (!stream_done && hits < 3) begin
      int offset;
      @(u_apb.setup_edge or posedge stream_done);
      if (stream_done)
        break;
      // the first reset falls into a shadow write, later ones into any resettable transfer
      if (!writer_resettable || !stream_active || (hits == 0 && apb_pwrite !== 1'b1) || (hits > 0 && random_range(0, 3) != 0))
        continue;
      offset = random_range(0, 4);
      pclk_cycles(offset);
      #0.1;
      if (!u_apb.busy || !writer_resettable)
        continue;
      $display("NOTE %0.3f ns: APB reset %0d pclk cycles into a transfer at %03h, pixel %0d", $realtime, offset,
               apb_paddr, u_consumer.received);
      presetn = 1'b0;
      apb_resets++;
      pclk_cycles(APB_RESET_CYCLES);
      #0.1;
      presetn = 1'b1;
      hits++;
    end
    if (hits == 0)
      report_error("APB reset agent: no transfer to cut in mid-traffic");
  endtask

  // both resets: together, then the APB reset inside the core reset and ending after it
  task automatic both_reset_agent();
    int target;
    target = random_range(frame_pixels[0] / 4, frame_pixels[0] * 3 / 4);
    wait_for_traffic(target);
    if (stream_done) begin
      report_error("reset agent: stream ended before the resets");
      return;
    end
    fork
      core_reset(CORE_RESET_CYCLES);
      apb_reset(APB_RESET_CYCLES);
    join
    if (frames < 2) return;
    while (rst_n !== 1'b1 || presetn !== 1'b1) @(posedge clk);
    target = frame_pixels[0] + random_range(frame_pixels[1] / 8, frame_pixels[1] / 2);
    wait_for_traffic(target);
    if (stream_done) return;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        clk_cycles(CORE_RESET_CYCLES - 20);
        apb_reset(APB_RESET_CYCLES);
      end
    join
  endtask

  // ------------------------------------------------------------------
  // resets in each cycle of an APB transfer

  task automatic sweep_write_start(logic [31:0] value);
    logic [31:0] rdata;
    int status;
    u_apb.transfer(1'b1, REG_GAZE, value, rdata, status);
  endtask

  task automatic reset_sweep();
    int clk_length;
    int pclk_length;
    longint first_cycle;
    realtime first_time;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int status;

    // length of an undisturbed write in both clocks
    first_cycle = cycle;
    first_time = $realtime;
    write_okay("sweep", REG_GAZE, 32'h0123_0456);
    clk_length = int'(cycle - first_cycle) + 1;
    pclk_length = $rtoi(($realtime - first_time) / 5.0) + 1;
    read_expect("sweep", REG_GAZE, 32'h0123_0456, '1);
    $display("NOTE %0.3f ns: an APB write takes %0d clk or %0d pclk cycles", $realtime, clk_length, pclk_length);

    // core reset in each clk cycle of a write
    for (int offset = 0; offset <= clk_length + 1; offset++) begin
      new_value = (offset % 2 == 0) ? 32'h02AA_0555 : 32'h0555_02AA;
      fork
        sweep_write_start(new_value);
        begin
          @(u_apb.setup_edge);
          clk_cycles(offset);
          #0.1;
          rst_n = 1'b0;
          core_resets++;
          clk_cycles(CORE_RESET_CYCLES);
          #0.1;
          rst_n = 1'b1;
        end
      join
      // first cycle after the reset
      read_expect($sformatf("core reset at clk %0d", offset), REG_GAZE, 32'h0, '1);
      write_okay($sformatf("core reset at clk %0d", offset), REG_GAZE, new_value);
      read_expect($sformatf("core reset at clk %0d", offset), REG_GAZE, new_value, '1);
      read_expect($sformatf("core reset at clk %0d", offset), REG_FRAME_COUNT, 32'h0, '1);
    end

    // APB reset in each pclk cycle of a write: the write lands whole or not at all
    old_value = 32'h0555_02AA;
    write_okay("sweep", REG_GAZE, old_value);
    for (int offset = 0; offset <= pclk_length + 1; offset++) begin
      new_value = ~old_value & 32'h07FF_07FF;
      fork
        sweep_write_start(new_value);
        begin
          @(u_apb.setup_edge);
          pclk_cycles(offset);
          #0.1;
          presetn = 1'b0;
          apb_resets++;
          pclk_cycles(APB_RESET_CYCLES);
          #0.1;
          presetn = 1'b1;
        end
      join
      read_value(REG_GAZE, rdata, status);
      if (status != APB_OKAY)
        report_error($sformatf("APB reset at pclk %0d: first read after it refused", offset));
      else if (rdata !== old_value && rdata !== new_value)
        report_error($sformatf("APB reset at pclk %0d: GAZE reads %08h, neither %08h nor %08h", offset, rdata,
                               old_value, new_value));
      old_value = rdata;
      if (status != APB_OKAY)
        old_value = new_value;
      write_okay($sformatf("APB reset at pclk %0d", offset), REG_GAZE, old_value);
      read_expect($sformatf("APB reset at pclk %0d", offset), REG_GAZE, old_value, '1);
    end

    // both resets in each pclk cycle of a write
    for (int offset = 0; offset <= pclk_length + 1; offset++) begin
      new_value = (offset % 2 == 0) ? 32'h02AA_0555 : 32'h0555_02AA;
      fork
        sweep_write_start(new_value);
        begin
          @(u_apb.setup_edge);
          pclk_cycles(offset);
          #0.1;
          fork
            begin
              rst_n = 1'b0;
              core_resets++;
              clk_cycles(CORE_RESET_CYCLES);
              #0.1;
              rst_n = 1'b1;
            end
            begin
              presetn = 1'b0;
              apb_resets++;
              pclk_cycles(APB_RESET_CYCLES);
              #0.1;
              presetn = 1'b1;
              // first cycle after the APB reset, with the core still in reset
              read_expect($sformatf("both resets at pclk %0d", offset), REG_GAZE, 32'h0, '1);
            end
          join
        end
      join
      while (u_apb.busy)
        @(posedge pclk);
      read_expect($sformatf("both resets at pclk %0d", offset), REG_GAZE, 32'h0, '1);
      write_okay($sformatf("both resets at pclk %0d", offset), REG_GAZE, new_value);
      read_expect($sformatf("both resets at pclk %0d", offset), REG_GAZE, new_value, '1);
    end

    write_okay("sweep", REG_GAZE, 32'h0);
    shadow_model.delete();
  endtask

  // ------------------------------------------------------------------
  // end of run

  task automatic end_checks();
    logic [31:0] rdata;
    int status;
    int polls;
    logic [31:0] sticky;

    if (!last_frame_cut) begin
      polls = 0;
      forever begin
        read_value(REG_STATUS, rdata, status);
        if (status == APB_OKAY && rdata[0])
          break;
        polls++;
        if (polls == 200) begin
          report_error($sformatf("STATUS.IDLE not set after the last frame, STATUS %08h", rdata));
          break;
        end
        pclk_cycles(10);
      end
      if ((rdata & STATUS_FRAME_ACTIVE) != 0)
        report_error($sformatf("STATUS.FRAME_ACTIVE set while idle, STATUS %08h", rdata));
      read_expect("frame count", REG_FRAME_COUNT, 32'(frames), 32'h0000_FFFF);
      clk_cycles(200);
      if (pix_valid !== 1'b0 || axi_arvalid !== 1'b0)
        report_error("traffic after IDLE");
    end

    sticky = 0;
    if (clamp_from >= 0 && clamp_from < frames)
      sticky |= STATUS_CLAMP;
    if (u_memory.error_beats_since_reset > 0)
      sticky |= STATUS_AXI_ERROR;
    read_expect("sticky bits", REG_STATUS, sticky, STATUS_CLAMP | STATUS_AXI_ERROR);
    write_okay("sticky bits", REG_STATUS, 32'h0);
    read_expect("sticky bits kept", REG_STATUS, sticky, STATUS_CLAMP | STATUS_AXI_ERROR);
    write_okay("sticky bits", REG_STATUS, STATUS_CLAMP | STATUS_AXI_ERROR);
    read_expect("sticky bits cleared", REG_STATUS, 32'h0, STATUS_CLAMP | STATUS_AXI_ERROR);

    if (u_consumer.received != pixels)
      report_error($sformatf("received %0d of %0d pixels", u_consumer.received, pixels));
  endtask

  function automatic void print_summary();
    $display("SUMMARY test %s case %s seed %0d: %0d cycles, %0d of %0d pixels, %0d pixel mismatches",
             test, case_name, seed, cycle, u_consumer.received, pixels, u_consumer.mismatches);
    $display("SUMMARY bursts mesh %0d inset %0d periphery %0d, %0d beats, %0d error beats, at most %0d outstanding",
             u_memory.bursts_accepted[0], u_memory.bursts_accepted[1], u_memory.bursts_accepted[2],
             u_memory.beats_delivered, u_memory.error_beats, u_memory.max_outstanding);
    $display("SUMMARY %0d APB transfers, at most %0d wait states, %0d cut by APB resets, %0d core resets, %0d APB resets, at most %0d credits held",
             u_apb.transfers, u_apb.max_wait_states, u_apb.lost_transfers, core_resets, apb_resets, u_consumer.max_outstanding);
  endfunction

  // fills issued while the measured window is output
  int window_fills [3] = '{0, 0, 0};

  // Fills of each frame and layer in one pass of the frame sequence. A
  // frame's fills all come before its last pixel, and the next frame starts
  // only after that pixel has left.
  int frame_fills [MAX_FRAMES][2];
  int pass_resets = 0;

  task automatic start_pass();
    foreach (frame_fills[frame, layer])
      frame_fills[frame][layer] = 0;
    pass_resets = core_resets;
  endtask

  initial
    start_pass();

  always @(posedge clk)
    if (rst_n === 1'b1 && axi_arvalid === 1'b1 && axi_arready === 1'b1 && (axi_arid == 2'd1 || axi_arid == 2'd2)
        && u_consumer.frame < MAX_FRAMES)
      frame_fills[u_consumer.frame][int'(axi_arid) - 1]++;

  // Where a case lists the distinct tiles of each frame, they fit in the
  // cache, so each tile is filled exactly once in its frame.
  task automatic fill_checks();
    if (!fill_counts || core_resets != pass_resets)
      return;
    for (int frame = 0; frame < frames; frame++)
      if (frame_fills[frame][0] != frame_tiles[frame][0] || frame_fills[frame][1] != frame_tiles[frame][1])
        report_error($sformatf("frame %0d took %0d inset and %0d periphery fills for %0d and %0d distinct tiles, which fit in the cache",
                               frame, frame_fills[frame][0], frame_fills[frame][1], frame_tiles[frame][0], frame_tiles[frame][1]));
  endtask

  initial begin
    int first [3];
    @(u_consumer.window_first);
    for (int id = 0; id < 3; id++)
      first[id] = u_memory.bursts_accepted[id];
    @(u_consumer.window_last);
    for (int id = 0; id < 3; id++)
      window_fills[id] = u_memory.bursts_accepted[id] - first[id];
  end

  // ------------------------------------------------------------------
  // main sequence

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("regtest=%d", regtest));
    void'($value$plusargs("clamp_from=%d", clamp_from));
    void'($value$plusargs("refuse_check=%d", refuse_check));
    random_seed(seed);

    load_case({case_root, "/", case_name});
    if (frames == 0)
      fatal("no case data");
    $display("NOTE test %s case %s: %0d frames, %0d pixels, first frame %0d x %0d, clk half period %0d ps",
             test, case_name, frames, pixels, frame_width[0], frame_height[0], half_period_ps);

    initial_reset();
    if (regtest != 0)
      register_tests();

    case (test)
      "core_reset": fork stream(); core_reset_agent(); join
      "apb_reset": fork stream(); apb_reset_agent(); join
      "both_reset": fork stream(); both_reset_agent(); join
      // Three passes, with the sweep and then one core reset between them.
      // Each pass takes one fill below a multiple of 16 per layer, so a fill
      // pointer that keeps its value through reset is one fill behind after
      // the sweep from a start of zeros, and after the last reset from a
      // start of ones.
      "reset_sweep": begin
        stream();
        end_checks();
        fill_checks();
        reset_sweep();
        start_pass();
        stream();
        end_checks();
        fill_checks();
        core_reset(CORE_RESET_CYCLES);
        start_pass();
        stream();
      end
      default: stream();
    endcase

    end_checks();
    fill_checks();

    if (test != "workload" && u_consumer.window_first_cycle >= 0 && u_consumer.window_last_cycle >= 0)
      $display("NOTE window of pixels %0d to %0d took %0d cycles", window_start, window_end,
               u_consumer.window_last_cycle - u_consumer.window_first_cycle + 1);

    // the reference window against the performance model, at latency 40 and 80
    if (case_name == "reference" && u_consumer.window_first_cycle >= 0 && u_consumer.window_last_cycle >= 0
        && (u_memory.latency == 40 || u_memory.latency == 80)) begin
      longint measured;
      longint predicted;
      measured = u_consumer.window_last_cycle - u_consumer.window_first_cycle + 1;
      predicted = (u_memory.latency == 40) ? MODEL_WINDOW_40 : MODEL_WINDOW_80;
      if (100 * measured > 103 * predicted)
        report_error($sformatf("window took %0d cycles at latency %0d, 3%% over the performance model's %0d",
                               measured, u_memory.latency, predicted));
    end

    if (test == "workload") begin
      if (window_start < 0 || window_end < 0 || u_consumer.window_first_cycle < 0 || u_consumer.window_last_cycle < 0) begin
        report_error("workload: the case has no measured window");
      end else begin
        longint window_cycles;
        window_cycles = u_consumer.window_last_cycle - u_consumer.window_first_cycle + 1;
        $display("NOTE window fills: inset %0d, periphery %0d, mesh bursts %0d", window_fills[1], window_fills[2], window_fills[0]);
        $display("FIGURE window_cycles %0d", window_cycles);
        if (case_name == "reference" && (50 * window_fills[1] > 51 * WINDOW_INSET_FILLS || 50 * window_fills[2] > 51 * WINDOW_PERIPH_FILLS))
          report_error($sformatf("workload: window took %0d inset and %0d periphery fills, the model needs %0d and %0d",
                                 window_fills[1], window_fills[2], WINDOW_INSET_FILLS, WINDOW_PERIPH_FILLS));
        if (window_cycles > WINDOW_LIMIT)
          report_error($sformatf("workload: window of %0d pixels took %0d cycles, limit %0d",
                                 window_end - window_start + 1, window_cycles, WINDOW_LIMIT));
      end
    end

    print_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
