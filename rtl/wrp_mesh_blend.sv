// Mesh blender: four calibration meshes to one clamped vertex row at a time
//
// We fetch one beat (two vertices) of each of the four meshes in turn with
// single-beat bursts, so a beat column needs only eight accumulators. One
// multiplier works through the eight components of a beat, one a cycle, and
// adds each weighted product into its accumulator. The fourth mesh's pass
// closes the sum, which is rounded, clamped against the previous column and
// packed into one vertex word for the SRAM. The four weights are formed by
// the same multiplier at frame start. At most four beats are requested ahead
// of the multiplier, so every returning beat has room and R never waits on us.
module wrp_mesh_blend (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // frame parameters, constant during a frame
  input  logic         frame_begin,
  input  logic [5:0]   width_cells,
  input  logic [10:0]  height,
  input  logic [7:0]   pupil_fx,
  input  logic [7:0]   pupil_fy,
  input  logic [31:9]  mesh_base0,
  input  logic [31:9]  mesh_base1,
  input  logic [31:9]  mesh_base2,
  input  logic [31:9]  mesh_base3,

  // row scheduling
  input  logic [5:0]   raster_row,
  output logic [6:0]   rows_written,

  // read requests, ID 0
  output logic         req_valid,
  output logic [31:0]  req_addr,
  output logic [7:0]   req_len,
  input  logic         req_ready,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  // vertex SRAM writes
  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [63:0]  write_data,
  input  logic         write_done,

  // status
  output logic         clamp_event,
  output logic         idle
);

  localparam int BUFFER_BEATS = 4;

  // frame geometry
  logic [5:0]  cells;
  logic [10:0] lines;
  logic [6:0]  last_row;
  logic [4:0]  last_beat;

  assign cells = (width_cells == 6'd0) ? 6'd1 : width_cells;
  assign lines = (height == 11'd0) ? 11'd1 : height;
  assign last_row = 7'((lines - 11'd1) >> 5) + 7'd1;
  assign last_beat = cells[5:1];

  // fetch side
  logic        fetch_active;
  logic [6:0]  fetch_row;
  logic [4:0]  fetch_beat;
  logic [1:0]  fetch_mesh;
  logic [2:0]  credits;
  logic        permitted;
  logic        issue;
  logic [22:0] fetch_base;
  logic        pop;

  always_comb begin
    case (fetch_mesh)
      2'd0: fetch_base = mesh_base0;
      2'd1: fetch_base = mesh_base1;
      2'd2: fetch_base = mesh_base2;
      default: fetch_base = mesh_base3;
    endcase
  end

  // Row k overwrites ring slot k - 4, whose last reads are done once the
  // raster has reached grid row k - 3.
  assign permitted = (fetch_row < 7'd4) | (fetch_row <= 7'(raster_row) + 7'd3);
  assign issue = fetch_active & ~req_valid & (credits < 3'(BUFFER_BEATS)) & permitted;
  assign req_len = 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_row <= 7'd0;
      fetch_beat <= 5'd0;
      fetch_mesh <= 2'd0;
      req_valid <= 1'b0;
      req_addr <= 32'd0;
    end else if (frame_begin) begin
      fetch_active <= 1'b1;
      fetch_row <= 7'd0;
      fetch_beat <= 5'd0;
      fetch_mesh <= 2'd0;
      req_valid <= 1'b0;
    end else begin
      if (issue) begin
        req_valid <= 1'b1;
        req_addr <= {fetch_base + 23'(fetch_row), fetch_beat, 4'd0};
        fetch_mesh <= fetch_mesh + 2'd1;
        if (fetch_mesh == 2'd3) begin
          if (fetch_beat == last_beat) begin
            fetch_beat <= 5'd0;
            fetch_row <= fetch_row + 7'd1;
            if (fetch_row == last_row) begin
              fetch_active <= 1'b0;
            end
          end else begin
            fetch_beat <= fetch_beat + 5'd1;
          end
        end
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + 3'(issue) - 3'(pop);
    end
  end

  // beat buffer
  logic [127:0] buffer [BUFFER_BEATS];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   buffered;
  logic         push;

  assign beat_ready = buffered != 3'(BUFFER_BEATS);
  assign push = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      buffered <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      buffered <= buffered + 3'(push) - 3'(pop);
    end
  end

  for (genvar i = 0; i < BUFFER_BEATS; i++) begin : g_buffer
    logic buffer_clk;

    wrp_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      ((push & (write_index == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [127:0] beat;

    always_ff @(posedge buffer_clk) begin
      beat <= beat_data;
    end

    assign buffer[i] = beat;
  end

  // operation issue
  logic        flow;
  logic [2:0]  init_count;
  logic        weights_done;
  logic [2:0]  operation;
  logic [1:0]  consume_mesh;
  logic [4:0]  consume_beat;
  logic [1:0]  consume_row;
  logic        start_op;
  logic        start_init;
  logic        start_blend;
  logic [16:0] weight [4];
  logic [127:0] head;
  logic [15:0] head_component;
  logic [8:0]  init_a;
  logic [8:0]  init_b;

  assign weights_done = init_count[2];
  assign start_init = flow & ~weights_done;
  assign start_blend = flow & weights_done & (buffered != 3'd0);
  assign start_op = start_init | start_blend;
  assign pop = start_blend & (operation == 3'd7);

  assign head = buffer[read_index];
  assign head_component = head[16*operation +: 16];
  assign init_a = init_count[0] ? {1'b0, pupil_fx} : 9'd256 - 9'(pupil_fx);
  assign init_b = init_count[1] ? {1'b0, pupil_fy} : 9'd256 - 9'(pupil_fy);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= 3'd4;
      operation <= 3'd0;
      consume_mesh <= 2'd0;
      consume_beat <= 5'd0;
      consume_row <= 2'd0;
    end else if (frame_begin) begin
      init_count <= 3'd0;
      operation <= 3'd0;
      consume_mesh <= 2'd0;
      consume_beat <= 5'd0;
      consume_row <= 2'd0;
    end else begin
      if (start_init) begin
        init_count <= init_count + 3'd1;
      end
      if (start_blend) begin
        operation <= operation + 3'd1;
        if (operation == 3'd7) begin
          consume_mesh <= consume_mesh + 2'd1;
          if (consume_mesh == 2'd3) begin
            if (consume_beat == last_beat) begin
              consume_beat <= 5'd0;
              consume_row <= consume_row + 2'd1;
            end else begin
              consume_beat <= consume_beat + 5'd1;
            end
          end
        end
      end
    end
  end

  // stage 1: operands
  logic               s1_valid;
  logic               s1_init;
  logic signed [15:0] s1_value;
  logic [16:0]        s1_weight;
  logic [1:0]         s1_mesh;
  logic [2:0]         s1_operation;
  logic [4:0]         s1_beat;
  logic [1:0]         s1_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (flow) begin
      s1_valid <= start_op;
    end
  end

  always_ff @(posedge clk) begin
    if (flow & start_op) begin
      s1_init <= ~weights_done;
      s1_value <= weights_done ? head_component : 16'(init_a);
      s1_weight <= weights_done ? weight[consume_mesh] : 17'(init_b);
      s1_mesh <= weights_done ? consume_mesh : init_count[1:0];
      s1_operation <= operation;
      s1_beat <= consume_beat;
      s1_row <= consume_row;
    end
  end

  // stage 2: product
  logic               s2_valid;
  logic               s2_init;
  logic signed [32:0] s2_product;
  logic [1:0]         s2_mesh;
  logic [2:0]         s2_operation;
  logic [4:0]         s2_beat;
  logic [1:0]         s2_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (flow) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow & s1_valid) begin
      s2_init <= s1_init;
      s2_product <= s1_value * $signed({1'b0, s1_weight});
      s2_mesh <= s1_mesh;
      s2_operation <= s1_operation;
      s2_beat <= s1_beat;
      s2_row <= s1_row;
    end
  end

  // stage 3: accumulate, with the rounding constant folded into mesh 0
  logic signed [32:0] accumulator [8];
  logic signed [32:0] sum;
  logic               s3_valid;
  logic signed [16:0] s3_blend;
  logic [2:0]         s3_operation;
  logic [4:0]         s3_beat;
  logic [1:0]         s3_row;

  assign sum = ((s2_mesh == 2'd0) ? 33'sd32768 : accumulator[s2_operation]) + s2_product;

  for (genvar i = 0; i < 8; i++) begin : g_accumulator
    logic accumulator_clk;

    wrp_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      ((flow & s2_valid & ~s2_init & (s2_operation == 3'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    logic signed [32:0] value;

    always_ff @(posedge accumulator_clk) begin
      value <= sum;
    end

    assign accumulator[i] = value;
  end

  for (genvar i = 0; i < 4; i++) begin : g_weight
    always_ff @(posedge clk) begin
      if (rst) begin
        weight[i] <= 17'd0;
      end else if (flow & s2_valid & s2_init & (s2_mesh == 2'(i))) begin
        weight[i] <= s2_product[16:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (flow) begin
      s3_valid <= s2_valid & ~s2_init & (s2_mesh == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (flow & s2_valid) begin
      s3_blend <= sum[32:16];
      s3_operation <= s2_operation;
      s3_beat <= s2_beat;
      s3_row <= s2_row;
    end
  end

  // stage 4: clamp along the row and pack the vertex word
  logic [5:0]         column;
  logic [1:0]         component;
  logic signed [9:0]  previous [4];
  logic signed [10:0] lower;
  logic signed [10:0] upper;
  logic signed [9:0]  bounded;
  logic signed [9:0]  clamped;
  logic signed [9:0]  packed_value [3];
  logic               word_end;
  logic               row_end;
  logic               finish;
  logic               changed;

  assign column = {s3_beat, s3_operation[2]};
  assign component = s3_operation[1:0];
  assign word_end = component == 2'd3;
  assign row_end = (s3_beat == last_beat) & s3_operation[2];

  always_comb begin
    if (s3_blend < -17'sd256) begin
      bounded = -10'sd256;
    end else if (s3_blend > 17'sd256) begin
      bounded = 10'sd256;
    end else begin
      bounded = s3_blend[9:0];
    end
  end

  assign lower = 11'(previous[component]) - 11'sd128;
  assign upper = 11'(previous[component]) + 11'sd128;

  always_comb begin
    clamped = bounded;
    if (column != 6'd0) begin
      if (11'(bounded) < lower) begin
        clamped = lower[9:0];
      end else if (11'(bounded) > upper) begin
        clamped = upper[9:0];
      end
    end
  end

  assign changed = (17'(clamped) != s3_blend) & (column <= cells);

  // The write register must be free before a word completes. It is checked
  // from flops only, so write_done, which carries advance, stays out of flow.
  assign flow = ~(s3_valid & word_end & write_valid);
  assign finish = flow & s3_valid;

  for (genvar i = 0; i < 4; i++) begin : g_previous
    always_ff @(posedge clk) begin
      if (rst) begin
        previous[i] <= 10'sd0;
      end else if (finish & (component == 2'(i))) begin
        previous[i] <= clamped;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_packed
    always_ff @(posedge clk) begin
      if (rst) begin
        packed_value[i] <= 10'sd0;
      end else if (finish & (component == 2'(i))) begin
        packed_value[i] <= clamped;
      end
    end
  end

  // vertex write register
  logic        write_row_end;
  logic        write_clk;
  logic        write_load;

  assign write_load = finish & word_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      rows_written <= 7'd0;
      clamp_event <= 1'b0;
    end else begin
      clamp_event <= finish & changed;
      if (frame_begin) begin
        rows_written <= 7'd0;
      end else if (write_done & write_row_end) begin
        rows_written <= rows_written + 7'd1;
      end
      if (write_load) begin
        write_valid <= 1'b1;
      end else if (write_done) begin
        write_valid <= 1'b0;
      end
    end
  end

  wrp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_addr <= 8'd0;
      write_data <= 64'd0;
      write_row_end <= 1'b0;
    end else begin
      write_addr <= {s3_row, column};
      write_data <= {16'(clamped), 16'(packed_value[2]), 16'(packed_value[1]), 16'(packed_value[0])};
      write_row_end <= row_end;
    end
  end

  assign idle = ~fetch_active & ~req_valid & (credits == 3'd0) & weights_done & ~s1_valid & ~s2_valid & ~s3_valid & ~write_valid;

`ifndef SYNTHESIS
  // checks start after the first reset, since a random start state can break them
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(frame_begin && !idle))
        else $error("wrp_mesh_blend: frame start while the blender is busy");
      assert (!(write_load && rows_written >= 7'd4 && rows_written > 7'(raster_row) + 7'd3))
        else $error("wrp_mesh_blend: row %0d written while the raster is on grid row %0d", rows_written, raster_row);
      assert (!(push && credits == 3'd0))
        else $error("wrp_mesh_blend: beat without a request");
    end
  end
`endif

endmodule
