// Unit testbench of wrp_apb_bridge with wrp_regs behind it: traffic, errors, and each
// reset alone and together in every cycle of a transfer, on unrelated clocks
`timescale 1ps / 1ps
module tb_apb_bridge;

  int clk_period = 889;
  int pclk_period = 5000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rst;
  logic        prst;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        frame_copy = 1'b0;
  logic        commit_armed;

  wrp_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  wrp_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (prst)
  );

  wrp_apb_bridge u_bridge (
    .pclk        (pclk),
    .prst        (prst),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  wrp_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .ctrl_run        (),
    .commit_armed    (commit_armed),
    .active_valid    (),
    .frame_copy      (frame_copy),
    .idle            (1'b1),
    .frame_active    (1'b0),
    .clamp_event     (1'b0),
    .axi_error_event (1'b0),
    .frame_done      (1'b0),
    .width_cells     (),
    .height          (),
    .gaze_x          (),
    .gaze_y          (),
    .pupil_fx        (),
    .pupil_fy        (),
    .falloff_shift   (),
    .mesh_base0      (),
    .mesh_base1      (),
    .mesh_base2      (),
    .mesh_base3      (),
    .inset_base      (),
    .inset_pitch     (),
    .periph_base     (),
    .periph_pitch    (),
    .falloff_table   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // unrelated clocks with a random phase
  initial begin
    void'($value$plusargs("clk_period=%d", clk_period));
    #($urandom_range(clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("pclk_period=%d", pclk_period));
    #($urandom_range(pclk_period));
    forever #(pclk_period / 2) pclk = ~pclk;
  end

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 30) $display("%0t: %s", $time, text);
  endtask

  // The address and write data may change only while the core side is idle.
  always @(u_bridge.hold_addr or u_bridge.hold_wdata or u_bridge.hold_write) begin
    if (!rst && (u_bridge.u_request_sync.stage1 || u_bridge.request_seen || u_bridge.pending || u_bridge.acknowledge)) begin
      fail("held address or data changed under the core");
    end
  end

  // pslverr only with pready
  always @(negedge pclk) begin
    if (pslverr && !pready) fail("pslverr without pready");
  end

  // The shadow value under test is only ever one of the values that a trial allows.
  logic        watch = 1'b0;
  logic [31:9] allowed [3];

  always @(negedge clk) begin
    if (watch && u_regs.shadow_mesh_base0 != allowed[0] && u_regs.shadow_mesh_base0 != allowed[1] &&
        u_regs.shadow_mesh_base0 != allowed[2]) begin
      fail($sformatf("torn or stray shadow value %h", u_regs.shadow_mesh_base0));
    end
  end

  // APB master, driven and sampled on the falling edge of pclk, reset with presetn
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    waited = 0;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          rdata = prdata;
          error = pslverr;
          @(negedge pclk);
          break;
        end
        waited++;
        if (waited > 40 + 8 * clk_period / pclk_period) begin
          fail("transfer hangs");
          break;
        end
      end
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  logic [31:0] rdata;
  bit          error;
  bit          aborted;

  task automatic expect_ok(bit write, logic [11:0] address, logic [31:0] data);
    apb(write, address, data, rdata, error, aborted);
    if (aborted || error) fail($sformatf("access to %h refused", address));
  endtask

  // core reset state seen in the pclk domain within this many pclk cycles
  bit strict_first_cycle;

  // resets at their minimum lengths
  task automatic pulse_presetn(int extra);
    presetn = 1'b0;
    #(8 * pclk_period + extra);
    presetn = 1'b1;
  endtask

  task automatic pulse_rst_n(int extra);
    rst_n = 1'b0;
    #(64 * clk_period + extra);
    rst_n = 1'b1;
  endtask

  localparam logic [11:0] MESH_BASE0 = 12'h020;

  // FALLOFF[i] is listed for i below the documented depth, and the rest of
  // 0x200..0x3FC is unlisted
  localparam int TABLE_DEPTH = 32;
  localparam int TABLE_SPAN = 128;

  // normal traffic against a model of the shadow registers and the table
  logic [31:0] shadow [12];
  logic [8:0]  table_model [TABLE_DEPTH];
  localparam logic [31:0] MASK [12] = '{
    32'h07FF_003F, 32'h07FF_07FF, 32'h0000_FFFF, 32'h0000_001F,
    32'hFFFF_FE00, 32'hFFFF_FE00, 32'hFFFF_FE00, 32'hFFFF_FE00,
    32'hFFFF_FF00, 32'h0000_01FF, 32'hFFFF_FF00, 32'h0000_01FF
  };

  // an unlisted table address is refused, reads 0 and leaves the table as it was
  task automatic expect_table_refused(bit write, int index);
    logic [11:0] address;
    int          alias_index;
    logic [31:0] data;
    address = 12'(12'h200 + 4 * index);
    alias_index = index % TABLE_DEPTH;

    // a value that the entry of the same low address bits does not hold
    data = (table_model[alias_index] == 9'd0) ? 32'd1 : 32'd0;
    apb(write, address, data, rdata, error, aborted);
    if (aborted || !error) fail($sformatf("%s of unlisted %h accepted", write ? "write" : "read", address));
    if (rdata != 0) fail($sformatf("refused read of %h returned %h", address, rdata));

    expect_ok(1'b0, 12'(12'h200 + 4 * alias_index), 32'd0);
    if (rdata != {23'd0, table_model[alias_index]}) fail($sformatf("refused write to %h changed FALLOFF[%0d]", address, alias_index));
  endtask

  task automatic traffic(int count);
    for (int n = 0; n < count; n++) begin
      int kind;
      int index;
      logic [31:0] data;
      kind = $urandom_range(7);
      index = (kind < 2) ? $urandom_range(11) : $urandom_range(TABLE_DEPTH - 1);
      data = $urandom;
      case (kind)
        0: begin
          expect_ok(1'b1, 12'(12'h010 + 4 * index), data);
          shadow[index] = data & MASK[index];
        end
        1: begin
          expect_ok(1'b0, 12'(12'h010 + 4 * index), 32'd0);
          if (rdata != shadow[index]) fail($sformatf("read %h of register %0d, expected %h", rdata, index, shadow[index]));
        end
        2: begin
          data = $urandom_range(511);
          expect_ok(1'b1, 12'(12'h200 + 4 * index), data);
          table_model[index] = (data > 256) ? 9'd256 : data[8:0];
        end
        3: begin
          expect_ok(1'b0, 12'(12'h200 + 4 * index), 32'd0);
          if (rdata != {23'd0, table_model[index]}) fail("table read wrong");
        end
        4: begin
          apb(1'b1, 12'h008, data, rdata, error, aborted);
          if (!error) fail("write of FRAME_COUNT accepted");
        end
        5, 6: expect_table_refused(kind == 5, $urandom_range(TABLE_DEPTH, TABLE_SPAN - 1));
        default: begin
          apb(1'b0, 12'h100, 32'd0, rdata, error, aborted);
          if (!error || rdata != 0) fail("unlisted read accepted");
        end
      endcase
    end
  endtask

  // one reset trial: a transfer on MESH_BASE0, presetn and rst_n at the given delays
  // from its setup phase (negative for none), then an access in the first cycle
  task automatic trial(bit write, int presetn_delay, int rst_n_delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          core_reset;
    old_value = {$urandom, 9'd0};
    new_value = ~old_value & 32'hFFFF_FE00;
    core_reset = (rst_n_delay >= 0);
    expect_ok(1'b1, MESH_BASE0, old_value);
    allowed[0] = old_value[31:9];
    allowed[1] = write ? new_value[31:9] : old_value[31:9];
    allowed[2] = core_reset ? 23'd0 : old_value[31:9];
    watch = 1'b1;
    fork
      begin
        apb(write, MESH_BASE0, new_value, rdata, error, aborted);
        if (!aborted && !write && !error && rdata != old_value) fail($sformatf("read during reset trial wrong: %h, expected %h (presetn %0d, rst_n %0d)", rdata, old_value, presetn_delay, rst_n_delay));
        if (!aborted && error && rdata != 0) fail("refused read returned data");
        // keep the bus busy while the resets run
        while (!presetn || !rst_n || (core_reset && rst)) begin
          apb(1'b0, MESH_BASE0, 32'd0, rdata, error, aborted);
          if (!aborted && !error && rdata[31:9] != allowed[0] && rdata[31:9] != allowed[1] && rdata[31:9] != allowed[2]) begin
            fail("read during reset gave a stray value");
          end
          if (!aborted && error && rdata != 0) fail("refused read returned data");
        end
      end
      begin
        if (presetn_delay >= 0) begin
          #(presetn_delay);
          pulse_presetn($urandom_range(pclk_period));
        end
      end
      begin
        if (rst_n_delay >= 0) begin
          #(rst_n_delay);
          pulse_rst_n($urandom_range(clk_period));
        end
      end
    join
    // access in the first cycle after the last reset ended, driven as a master
    // that leaves reset with it
    @(posedge pclk);
    @(negedge pclk);
    apb(1'b0, MESH_BASE0, 32'd0, rdata, error, aborted);
    if (aborted) fail("first access aborted");
    if (error && (strict_first_cycle || !core_reset)) fail($sformatf("first access after reset refused (write %0d presetn %0d, rst_n %0d)", write, presetn_delay, rst_n_delay));
    if (!error && rdata[31:9] != allowed[0] && rdata[31:9] != allowed[1] && rdata[31:9] != allowed[2]) begin
      fail("first access after reset read a stray value");
    end
    // settle, then the value must be one of the allowed ones
    repeat (4) @(negedge pclk);
    while (u_bridge.core_in_reset) @(negedge pclk);
    expect_ok(1'b0, MESH_BASE0, 32'd0);
    if (rdata[31:9] != allowed[0] && rdata[31:9] != allowed[1] && rdata[31:9] != allowed[2]) fail("value after trial wrong");
    watch = 1'b0;
    if (core_reset) begin
      for (int r = 0; r < 12; r++) shadow[r] = '0;
      for (int i = 0; i < TABLE_DEPTH; i++) table_model[i] = '0;
    end else begin
      shadow[4] = {rdata[31:9], 9'd0};
    end
  endtask

  initial begin
    int span;
    int trials;
    strict_first_cycle = (3 * clk_period < pclk_period);
    for (int r = 0; r < 12; r++) shadow[r] = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) table_model[i] = '0;

    // both resets together from a random start state, at their minimum lengths
    #(64 * clk_period + 8 * pclk_period + $urandom_range(pclk_period));
    fork
      pulse_presetn(0);
      pulse_rst_n(0);
    join
    @(posedge pclk);
    @(negedge pclk);
    if (!strict_first_cycle) begin
      while (u_bridge.core_in_reset) @(negedge pclk);
    end

    // first access right after the resets, then ordinary traffic
    traffic(300);

    // every unlisted table address, written and read
    for (int i = TABLE_DEPTH; i < TABLE_SPAN; i++) begin
      expect_table_refused(1'b1, i);
      expect_table_refused(1'b0, i);
    end

    // commit refuses shadowed writes until the copy
    expect_ok(1'b1, 12'h000, 32'h3);
    apb(1'b1, 12'h014, 32'h1234, rdata, error, aborted);
    if (!error) fail("shadowed write accepted under COMMIT");
    @(negedge clk);
    frame_copy = 1'b1;
    @(negedge clk);
    frame_copy = 1'b0;
    expect_ok(1'b1, 12'h014, 32'h0005_0006);
    shadow[1] = 32'h0005_0006;
    expect_ok(1'b0, 12'h000, 32'h0);
    if (rdata != 32'h1) fail("COMMIT not cleared by the copy");

    // each reset alone and both together, started in every clk cycle of a transfer
    span = 14 * pclk_period + 12 * clk_period;
    trials = 0;
    for (int delay = 0; delay < span; delay += (clk_period < pclk_period) ? clk_period : pclk_period) begin
      trial(1'b1, delay, -1);
      trial(1'b0, delay, -1);
      trial(1'b1, -1, delay);
      trial(1'b0, -1, delay);
      trial(1'($urandom), delay, int'($urandom_range(span)));
      trial(1'($urandom), int'($urandom_range(span)), delay);
      trials += 6;
    end

    traffic(200);
    if (errors != 0) $fatal(1, "FAIL apb_bridge clk %0d pclk %0d: %0d errors", clk_period, pclk_period, errors);
    $display("PASS apb_bridge clk %0d ps, pclk %0d ps: %0d reset trials", clk_period, pclk_period, trials);
    $finish;
  end

endmodule
