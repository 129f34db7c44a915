// Unit testbench of wrp_regs against a model of the register map, its errors and races
`timescale 1ns / 1ps
module tb_regs #(
  parameter int DEPTH = 64
);

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               cfg_req = 1'b0;
  logic               cfg_write = 1'b0;
  logic [11:0]        cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic               cfg_ack;
  logic [31:0]        cfg_rdata;
  logic               cfg_error;
  logic               ctrl_run;
  logic               commit_armed;
  logic               active_valid;
  logic               frame_copy = 1'b0;
  logic               idle = 1'b0;
  logic               frame_active = 1'b0;
  logic               clamp_event = 1'b0;
  logic               axi_error_event = 1'b0;
  logic               frame_done = 1'b0;
  logic [5:0]         width_cells;
  logic [10:0]        height;
  logic [10:0]        gaze_x;
  logic [10:0]        gaze_y;
  logic [7:0]         pupil_fx;
  logic [7:0]         pupil_fy;
  logic [4:0]         falloff_shift;
  logic [31:9]        mesh_base0;
  logic [31:9]        mesh_base1;
  logic [31:9]        mesh_base2;
  logic [31:9]        mesh_base3;
  logic [31:8]        inset_base;
  logic [8:0]         inset_pitch;
  logic [31:8]        periph_base;
  logic [8:0]         periph_pitch;
  logic [DEPTH*9-1:0] falloff_table;

  wrp_regs #(.DEPTH(DEPTH)) dut (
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
    .ctrl_run        (ctrl_run),
    .commit_armed    (commit_armed),
    .active_valid    (active_valid),
    .frame_copy      (frame_copy),
    .idle            (idle),
    .frame_active    (frame_active),
    .clamp_event     (clamp_event),
    .axi_error_event (axi_error_event),
    .frame_done      (frame_done),
    .width_cells     (width_cells),
    .height          (height),
    .gaze_x          (gaze_x),
    .gaze_y          (gaze_y),
    .pupil_fx        (pupil_fx),
    .pupil_fy        (pupil_fy),
    .falloff_shift   (falloff_shift),
    .mesh_base0      (mesh_base0),
    .mesh_base1      (mesh_base1),
    .mesh_base2      (mesh_base2),
    .mesh_base3      (mesh_base3),
    .inset_base      (inset_base),
    .inset_pitch     (inset_pitch),
    .periph_base     (periph_base),
    .periph_pitch    (periph_pitch),
    .falloff_table   (falloff_table)
  );

  always #1 clk = ~clk;

  // field masks of the shadowed registers 0x010 to 0x03C
  localparam logic [31:0] MASK [12] = '{
    32'h07FF_003F, 32'h07FF_07FF, 32'h0000_FFFF, 32'h0000_001F,
    32'hFFFF_FE00, 32'hFFFF_FE00, 32'hFFFF_FE00, 32'hFFFF_FE00,
    32'hFFFF_FF00, 32'h0000_01FF, 32'hFFFF_FF00, 32'h0000_01FF
  };

  // model
  logic [31:0] shadow [12];
  logic [31:0] active [12];
  logic [8:0]  shadow_table [DEPTH];
  logic [8:0]  active_table [DEPTH];
  logic        run;
  logic        commit;
  logic        committed;
  logic        clamp;
  logic        axi_error;
  logic [15:0] frames;
  logic        expect_ack;
  logic [31:0] expect_rdata;
  logic        expect_error;

  // coverage of the cases of the specification
  int refused_shadow = 0;
  int refused_count = 0;
  int refused_unlisted = 0;
  int copies = 0;
  int copy_meets_write = 0;
  int event_meets_clear = 0;
  int table_clipped = 0;
  int table_reads = 0;

  task automatic model_reset();
    for (int r = 0; r < 12; r++) begin
      shadow[r] = '0;
      active[r] = '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      shadow_table[i] = '0;
      active_table[i] = '0;
    end
    run = 1'b0;
    commit = 1'b0;
    committed = 1'b0;
    clamp = 1'b0;
    axi_error = 1'b0;
    frames = '0;
    expect_ack = 1'b0;
  endtask

  task automatic model_step();
    int  word;
    bit  is_table;
    bit  is_shadow;
    bit  listed;
    bit  error;
    int  index;
    logic [31:0] value;
    bit  copy;

    word = int'(cfg_addr[11:2]);
    is_table = (word >= 128) && (word < 128 + DEPTH);
    is_shadow = (word >= 4) && (word <= 15);
    index = is_table ? word - 128 : (is_shadow ? word - 4 : 0);
    listed = is_table || is_shadow || word <= 2;
    copy = frame_copy && commit;

    // answer from the state before this cycle's changes
    expect_ack = cfg_req;
    if (cfg_req) begin
      error = !listed || (cfg_write && (is_table || is_shadow) && commit) || (cfg_write && word == 2);
      value = '0;
      if (!cfg_write && !error) begin
        if (is_table) value = {23'd0, shadow_table[index]};
        else if (is_shadow) value = shadow[index];
        else if (word == 0) value = {30'd0, commit, run};
        else if (word == 1) value = {22'd0, axi_error, clamp, 6'd0, frame_active, idle};
        else value = {16'd0, frames};
      end
      expect_error = error;
      expect_rdata = value;
      if (error && !listed) refused_unlisted++;
      if (error && listed && word == 2) refused_count++;
      if (error && (is_table || is_shadow)) refused_shadow++;
      if (!cfg_write && is_table) table_reads++;
    end

    // the frame-start copy
    if (copy) begin
      copies++;
      for (int r = 0; r < 12; r++) active[r] = shadow[r];
      for (int i = 0; i < DEPTH; i++) active_table[i] = shadow_table[i];
      committed = 1'b1;
      if (cfg_req && cfg_write) copy_meets_write++;
    end

    // writes
    if (cfg_req && cfg_write) begin
      if (word == 0) begin
        run = cfg_wdata[0];
        if (cfg_wdata[1]) commit = 1'b1;
        else if (copy) commit = 1'b0;
      end else if (copy) begin
        commit = 1'b0;
      end
      if (!commit_before_write_blocked(is_table, is_shadow)) begin
        if (is_table) begin
          shadow_table[index] = (cfg_wdata[8:0] > 9'd256) ? 9'd256 : cfg_wdata[8:0];
          if (cfg_wdata[8:0] > 9'd256) table_clipped++;
        end
        if (is_shadow) shadow[index] = cfg_wdata & MASK[index];
      end
    end else if (copy) begin
      commit = 1'b0;
    end

    // status
    if (cfg_req && cfg_write && word == 1 && ((clamp_event && cfg_wdata[8]) || (axi_error_event && cfg_wdata[9]))) begin
      event_meets_clear++;
    end
    clamp = clamp_event || (clamp && !(cfg_req && cfg_write && word == 1 && cfg_wdata[8]));
    axi_error = axi_error_event || (axi_error && !(cfg_req && cfg_write && word == 1 && cfg_wdata[9]));
    if (frame_done) frames = frames + 16'd1;
  endtask

  // the commit bit as it was at the start of the cycle
  logic commit_at_edge;

  function automatic bit commit_before_write_blocked(bit is_table, bit is_shadow);
    return (is_table || is_shadow) && commit_at_edge;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      model_reset();
    end else begin
      commit_at_edge = commit;
      model_step();
    end
  end

  int errors = 0;

  task automatic check(string name, longint got, longint expected);
    if (got != expected) begin
      errors++;
      if (errors < 20) $display("%0t %s: %h, expected %h", $time, name, got, expected);
    end
  endtask

  task automatic check_outputs();
    check("cfg_ack", longint'(cfg_ack), longint'(expect_ack));
    if (expect_ack) begin
      check("cfg_error", longint'(cfg_error), longint'(expect_error));
      check("cfg_rdata", longint'(cfg_rdata), longint'(expect_rdata));
    end
    check("ctrl_run", longint'(ctrl_run), longint'(run));
    check("commit_armed", longint'(commit_armed), longint'(commit));
    check("active_valid", longint'(active_valid), longint'(committed));
    check("width_cells", longint'(width_cells), longint'(active[0][5:0]));
    check("height", longint'(height), longint'(active[0][26:16]));
    check("gaze_x", longint'(gaze_x), longint'(active[1][10:0]));
    check("gaze_y", longint'(gaze_y), longint'(active[1][26:16]));
    check("pupil_fx", longint'(pupil_fx), longint'(active[2][7:0]));
    check("pupil_fy", longint'(pupil_fy), longint'(active[2][15:8]));
    check("falloff_shift", longint'(falloff_shift), longint'(active[3][4:0]));
    check("mesh_base0", longint'(mesh_base0), longint'(active[4][31:9]));
    check("mesh_base1", longint'(mesh_base1), longint'(active[5][31:9]));
    check("mesh_base2", longint'(mesh_base2), longint'(active[6][31:9]));
    check("mesh_base3", longint'(mesh_base3), longint'(active[7][31:9]));
    check("inset_base", longint'(inset_base), longint'(active[8][31:8]));
    check("inset_pitch", longint'(inset_pitch), longint'(active[9][8:0]));
    check("periph_base", longint'(periph_base), longint'(active[10][31:8]));
    check("periph_pitch", longint'(periph_pitch), longint'(active[11][8:0]));
    for (int i = 0; i < DEPTH; i++) begin
      check("falloff_table", longint'(falloff_table[9*i +: 9]), longint'(active_table[i]));
    end
  endtask

  function automatic logic [11:0] random_address();
    logic [11:0] address;
    case ($urandom_range(9))
      0, 1: address = 12'h000;
      2: address = 12'h004;
      3: address = 12'h008;
      4, 5: address = 12'(12'h010 + 4 * $urandom_range(11));
      6, 7: address = 12'(12'h200 + 4 * $urandom_range(DEPTH - 1));
      8: address = 12'(12'h200 + 4 * $urandom_range(DEPTH, 127));
      default: address = 12'($urandom);
    endcase
    return address | 12'($urandom_range(3));
  endfunction

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 300000;
    model_reset();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (!rst) check_outputs();
      rst = ($urandom_range(4999) == 0);
      cfg_req = ($urandom_range(1) == 0);
      cfg_write = ($urandom_range(1) == 0);
      cfg_addr = random_address();
      case ($urandom_range(3))
        0: cfg_wdata = $urandom_range(511);
        1: cfg_wdata = {$urandom_range(1), $urandom_range(1)} == 2'b11 ? 32'h3 : $urandom;
        default: cfg_wdata = $urandom;
      endcase
      frame_copy = ($urandom_range(19) == 0);
      clamp_event = ($urandom_range(9) == 0);
      axi_error_event = ($urandom_range(9) == 0);
      frame_done = ($urandom_range(19) == 0);
      idle = 1'($urandom);
      frame_active = 1'($urandom);
    end
    $display("refused shadow %0d, count %0d, unlisted %0d; copies %0d, copy with write %0d, event with clear %0d, clipped %0d",
             refused_shadow, refused_count, refused_unlisted, copies, copy_meets_write, event_meets_clear, table_clipped);
    if (refused_shadow == 0 || refused_count == 0 || refused_unlisted == 0 || copies == 0 || copy_meets_write == 0 ||
        event_meets_clear == 0 || table_clipped == 0 || table_reads == 0) begin
      $fatal(1, "FAIL regs depth %0d: a case was not reached", DEPTH);
    end
    if (errors != 0) $fatal(1, "FAIL regs depth %0d: %0d errors", DEPTH, errors);
    $display("PASS regs depth %0d: %0d cycles", DEPTH, cycles);
    $finish;
  end

endmodule
