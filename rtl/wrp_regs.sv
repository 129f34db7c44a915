// Register file in the core domain.
// Software writes the frame parameters and the falloff table into a shadow set.
// A write of CTRL.COMMIT arms a copy, which the raster takes at the next frame start
// with a frame_copy pulse, and until then every shadowed write is refused. Each access
// from the APB bridge is answered one cycle after its request.
module wrp_regs
  import wrp_pkg::*;
#(
  parameter int DEPTH = FALLOFF_DEPTH
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // access from the APB bridge
  input  logic               cfg_req,
  input  logic               cfg_write,
  // bits 1:0 select a byte and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,
  output logic               cfg_error,

  // control
  output logic               ctrl_run,
  output logic               commit_armed,
  output logic               active_valid,
  input  logic               frame_copy,

  // status
  input  logic               idle,
  input  logic               frame_active,
  input  logic               clamp_event,
  input  logic               axi_error_event,
  input  logic               frame_done,

  // active parameter set
  output logic [5:0]         width_cells,
  output logic [10:0]        height,
  output logic [10:0]        gaze_x,
  output logic [10:0]        gaze_y,
  output logic [7:0]         pupil_fx,
  output logic [7:0]         pupil_fy,
  output logic [4:0]         falloff_shift,
  output logic [31:9]        mesh_base0,
  output logic [31:9]        mesh_base1,
  output logic [31:9]        mesh_base2,
  output logic [31:9]        mesh_base3,
  output logic [31:8]        inset_base,
  output logic [8:0]         inset_pitch,
  output logic [31:8]        periph_base,
  output logic [8:0]         periph_pitch,
  output logic [DEPTH*9-1:0] falloff_table
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h002;
  localparam logic [9:0] WORD_FRAME_SIZE = 10'h004;
  localparam logic [9:0] WORD_GAZE = 10'h005;
  localparam logic [9:0] WORD_PUPIL = 10'h006;
  localparam logic [9:0] WORD_FALLOFF_SHIFT = 10'h007;
  localparam logic [9:0] WORD_MESH_BASE0 = 10'h008;
  localparam logic [9:0] WORD_MESH_BASE1 = 10'h009;
  localparam logic [9:0] WORD_MESH_BASE2 = 10'h00A;
  localparam logic [9:0] WORD_MESH_BASE3 = 10'h00B;
  localparam logic [9:0] WORD_INSET_BASE = 10'h00C;
  localparam logic [9:0] WORD_INSET_PITCH = 10'h00D;
  localparam logic [9:0] WORD_PERIPH_BASE = 10'h00E;
  localparam logic [9:0] WORD_PERIPH_PITCH = 10'h00F;

  logic [9:0] word;
  logic       table_hit;
  logic [6:0] table_index;
  logic       shadow_hit;
  logic       listed;
  logic       write_request;
  logic       shadow_write;
  logic       refused;

  logic       commit;
  logic       copy;

  // decode
  assign word = cfg_addr[11:2];
  assign table_index = cfg_addr[8:2];
  assign table_hit = (cfg_addr[11:9] == 3'b001) && ({25'd0, table_index} < DEPTH);
  assign shadow_hit = (word >= WORD_FRAME_SIZE) && (word <= WORD_PERIPH_PITCH);
  assign listed = table_hit || shadow_hit || (word == WORD_CTRL) || (word == WORD_STATUS) || (word == WORD_FRAME_COUNT);

  // A shadowed write that meets an armed commit, including one in the cycle of the
  // copy itself, is refused because the copy may already have taken the old value.
  assign write_request = cfg_req && cfg_write;
  assign refused = (write_request && (shadow_hit || table_hit) && commit) || (write_request && (word == WORD_FRAME_COUNT)) || !listed;
  assign shadow_write = write_request && !commit;

  assign copy = frame_copy && commit;

  // control register
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_run <= 1'b0;
    end else if (write_request && (word == WORD_CTRL)) begin
      ctrl_run <= cfg_wdata[0];
    end
  end

  // A write of 1 in the cycle of the copy arms the next copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
    end else if (write_request && (word == WORD_CTRL) && cfg_wdata[1]) begin
      commit <= 1'b1;
    end else if (copy) begin
      commit <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (copy) begin
      active_valid <= 1'b1;
    end
  end

  assign commit_armed = commit;

  // sticky status, the event wins over the clear
  logic status_clear;
  logic clamp_seen;
  logic axi_error_seen;

  assign status_clear = cfg_req && cfg_write && (word == WORD_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_seen <= 1'b0;
      axi_error_seen <= 1'b0;
    end else begin
      clamp_seen <= clamp_event || (clamp_seen && !(status_clear && cfg_wdata[8]));
      axi_error_seen <= axi_error_event || (axi_error_seen && !(status_clear && cfg_wdata[9]));
    end
  end

  // frame counter
  logic        frame_count_clk;
  logic [15:0] frame_count;

  wrp_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_done | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (rst) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // shadow parameters, one clock gate per register
  logic [11:0] shadow_enable;
  logic [11:0] shadow_clk;

  for (genvar r = 0; r < 12; r++) begin : g_shadow_gate
    assign shadow_enable[r] = (shadow_write && (word == WORD_FRAME_SIZE + 10'(r))) || rst;

    wrp_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[r])
    );
  end

  logic [5:0]  shadow_width_cells;
  logic [10:0] shadow_height;
  logic [10:0] shadow_gaze_x;
  logic [10:0] shadow_gaze_y;
  logic [7:0]  shadow_pupil_fx;
  logic [7:0]  shadow_pupil_fy;
  logic [4:0]  shadow_falloff_shift;
  logic [31:9] shadow_mesh_base0;
  logic [31:9] shadow_mesh_base1;
  logic [31:9] shadow_mesh_base2;
  logic [31:9] shadow_mesh_base3;
  logic [31:8] shadow_inset_base;
  logic [8:0]  shadow_inset_pitch;
  logic [31:8] shadow_periph_base;
  logic [8:0]  shadow_periph_pitch;

  always_ff @(posedge shadow_clk[0]) begin
    if (rst) begin
      shadow_width_cells <= '0;
      shadow_height <= '0;
    end else begin
      shadow_width_cells <= cfg_wdata[5:0];
      shadow_height <= cfg_wdata[26:16];
    end
  end

  always_ff @(posedge shadow_clk[1]) begin
    if (rst) begin
      shadow_gaze_x <= '0;
      shadow_gaze_y <= '0;
    end else begin
      shadow_gaze_x <= cfg_wdata[10:0];
      shadow_gaze_y <= cfg_wdata[26:16];
    end
  end

  always_ff @(posedge shadow_clk[2]) begin
    if (rst) begin
      shadow_pupil_fx <= '0;
      shadow_pupil_fy <= '0;
    end else begin
      shadow_pupil_fx <= cfg_wdata[7:0];
      shadow_pupil_fy <= cfg_wdata[15:8];
    end
  end

  always_ff @(posedge shadow_clk[3]) begin
    if (rst) begin
      shadow_falloff_shift <= '0;
    end else begin
      shadow_falloff_shift <= cfg_wdata[4:0];
    end
  end

  always_ff @(posedge shadow_clk[4]) begin
    if (rst) begin
      shadow_mesh_base0 <= '0;
    end else begin
      shadow_mesh_base0 <= cfg_wdata[31:9];
    end
  end

  always_ff @(posedge shadow_clk[5]) begin
    if (rst) begin
      shadow_mesh_base1 <= '0;
    end else begin
      shadow_mesh_base1 <= cfg_wdata[31:9];
    end
  end

  always_ff @(posedge shadow_clk[6]) begin
    if (rst) begin
      shadow_mesh_base2 <= '0;
    end else begin
      shadow_mesh_base2 <= cfg_wdata[31:9];
    end
  end

  always_ff @(posedge shadow_clk[7]) begin
    if (rst) begin
      shadow_mesh_base3 <= '0;
    end else begin
      shadow_mesh_base3 <= cfg_wdata[31:9];
    end
  end

  always_ff @(posedge shadow_clk[8]) begin
    if (rst) begin
      shadow_inset_base <= '0;
    end else begin
      shadow_inset_base <= cfg_wdata[31:8];
    end
  end

  always_ff @(posedge shadow_clk[9]) begin
    if (rst) begin
      shadow_inset_pitch <= '0;
    end else begin
      shadow_inset_pitch <= cfg_wdata[8:0];
    end
  end

  always_ff @(posedge shadow_clk[10]) begin
    if (rst) begin
      shadow_periph_base <= '0;
    end else begin
      shadow_periph_base <= cfg_wdata[31:8];
    end
  end

  always_ff @(posedge shadow_clk[11]) begin
    if (rst) begin
      shadow_periph_pitch <= '0;
    end else begin
      shadow_periph_pitch <= cfg_wdata[8:0];
    end
  end

  // shadow falloff table, one clock gate per entry
  logic [8:0] entry_value;
  logic [8:0] shadow_entry [DEPTH];
  logic [DEPTH*9-1:0] shadow_table;

  assign entry_value = cfg_wdata[8] ? 9'd256 : cfg_wdata[8:0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_shadow_entry
    logic       entry_clk;
    logic [8:0] entry;

    wrp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((shadow_write && table_hit && (table_index[INDEX_BITS-1:0] == INDEX_BITS'(i))) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= entry_value;
      end
    end

    assign shadow_entry[i] = entry;
    assign shadow_table[9*i +: 9] = entry;
  end

  // active set
  logic active_clk;

  wrp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      width_cells <= '0;
      height <= '0;
      gaze_x <= '0;
      gaze_y <= '0;
      pupil_fx <= '0;
      pupil_fy <= '0;
      falloff_shift <= '0;
      mesh_base0 <= '0;
      mesh_base1 <= '0;
      mesh_base2 <= '0;
      mesh_base3 <= '0;
      inset_base <= '0;
      inset_pitch <= '0;
      periph_base <= '0;
      periph_pitch <= '0;
      falloff_table <= '0;
    end else begin
      width_cells <= shadow_width_cells;
      height <= shadow_height;
      gaze_x <= shadow_gaze_x;
      gaze_y <= shadow_gaze_y;
      pupil_fx <= shadow_pupil_fx;
      pupil_fy <= shadow_pupil_fy;
      falloff_shift <= shadow_falloff_shift;
      mesh_base0 <= shadow_mesh_base0;
      mesh_base1 <= shadow_mesh_base1;
      mesh_base2 <= shadow_mesh_base2;
      mesh_base3 <= shadow_mesh_base3;
      inset_base <= shadow_inset_base;
      inset_pitch <= shadow_inset_pitch;
      periph_base <= shadow_periph_base;
      periph_pitch <= shadow_periph_pitch;
      falloff_table <= shadow_table;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (table_hit) begin
      read_value[8:0] = shadow_entry[table_index[INDEX_BITS-1:0]];
    end else begin
      case (word)
        WORD_CTRL: read_value[1:0] = {commit, ctrl_run};
        WORD_STATUS: read_value[9:0] = {axi_error_seen, clamp_seen, 6'd0, frame_active, idle};
        WORD_FRAME_COUNT: read_value[15:0] = frame_count;
        WORD_FRAME_SIZE: read_value = {5'd0, shadow_height, 10'd0, shadow_width_cells};
        WORD_GAZE: read_value = {5'd0, shadow_gaze_y, 5'd0, shadow_gaze_x};
        WORD_PUPIL: read_value[15:0] = {shadow_pupil_fy, shadow_pupil_fx};
        WORD_FALLOFF_SHIFT: read_value[4:0] = shadow_falloff_shift;
        WORD_MESH_BASE0: read_value[31:9] = shadow_mesh_base0;
        WORD_MESH_BASE1: read_value[31:9] = shadow_mesh_base1;
        WORD_MESH_BASE2: read_value[31:9] = shadow_mesh_base2;
        WORD_MESH_BASE3: read_value[31:9] = shadow_mesh_base3;
        WORD_INSET_BASE: read_value[31:8] = shadow_inset_base;
        WORD_INSET_PITCH: read_value[8:0] = shadow_inset_pitch;
        WORD_PERIPH_BASE: read_value[31:8] = shadow_periph_base;
        WORD_PERIPH_PITCH: read_value[8:0] = shadow_periph_pitch;
        default: read_value = '0;
      endcase
    end
  end

  // answer, one cycle after the request
  logic answer_clk;

  wrp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (cfg_req | rst),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_rdata <= (cfg_write || refused) ? 32'd0 : read_value;
      cfg_error <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

endmodule
