// Case data, memory contents and error reporting shared by the testbench models
`timescale 1ns/1ps

package wrp_tb_pkg;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_PIXELS = 262144;
  localparam int MESH_BEATS = 65536;
  localparam logic [31:0] MESH_REGION = 32'h1000_0000;
  localparam logic [31:0] FILL_MARK = 32'h4649_4C4C;
  localparam int INFO_WORDS = 3 * MAX_FRAMES + 5;

  // register addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h010;
  localparam logic [11:0] REG_GAZE = 12'h014;
  localparam logic [11:0] REG_PUPIL = 12'h018;
  localparam logic [11:0] REG_FALLOFF_SHIFT = 12'h01C;
  localparam logic [11:0] REG_MESH_BASE0 = 12'h020;
  localparam logic [11:0] REG_INSET_BASE = 12'h030;
  localparam logic [11:0] REG_INSET_PITCH = 12'h034;
  localparam logic [11:0] REG_PERIPH_BASE = 12'h038;
  localparam logic [11:0] REG_PERIPH_PITCH = 12'h03C;
  localparam logic [11:0] REG_FALLOFF = 12'h200;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_FRAME_ACTIVE = 32'h0000_0002;
  localparam logic [31:0] STATUS_CLAMP = 32'h0000_0100;
  localparam logic [31:0] STATUS_AXI_ERROR = 32'h0000_0200;

  // APB transfer outcome
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_LOST = 2;

  // case files
  logic [31:0]  info [0:INFO_WORDS-1];
  logic [63:0]  writes [0:MAX_WRITES-1];
  logic [127:0] mesh [0:MESH_BEATS-1];
  logic [31:0]  expected [0:MAX_PIXELS-1];

  int frames = 0;
  int pixels = 0;
  int window_start = -1;
  int window_end = -1;
  int write_count = 0;
  int frame_pixels [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  bit last_frame_cut = 1'b0;

  // distinct tiles of each frame and layer, where the case lists them
  bit fill_counts = 1'b0;
  int frame_tiles [MAX_FRAMES][2];

  // error log
  int error_count = 0;
  int error_limit = 20;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (error_count == error_limit)
      $display("ERROR %0.3f ns: error limit reached, further errors are counted only", $realtime);
  endfunction

  // seeded random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic void random_seed(int seed);
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h2545_F491;
  endfunction

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    if (high <= low)
      return low;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] hash(logic [31:0] address);
    logic [31:0] h;
    h = address * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    return h;
  endfunction

  // one 16-byte beat of the memory model
  function automatic logic [127:0] memory_beat(logic [31:0] address);
    logic [31:0] offset;
    logic [127:0] beat;
    offset = address - MESH_REGION;
    if (address >= MESH_REGION && offset < 32'h0010_0000)
      return mesh[offset[19:4]];
    for (int word = 0; word < 4; word++)
      beat[32*word +: 32] = hash({address[31:4], 4'h0} + 32'(4 * word));
    return beat;
  endfunction

  function automatic int frame_of_write(int index);
    return int'(writes[index][63:56]);
  endfunction

  function automatic logic [11:0] address_of_write(int index);
    return writes[index][43:32];
  endfunction

  function automatic logic [31:0] data_of_write(int index);
    return writes[index][31:0];
  endfunction

  function automatic void load_case(string folder);
    logic [31:0] frame_size;
    int width_cells;
    int height;

    for (int i = 0; i < MESH_BEATS; i++)
      mesh[i] = '0;
    for (int i = 0; i < MAX_WRITES; i++)
      writes[i] = '1;
    for (int i = 0; i < INFO_WORDS; i++)
      info[i] = '0;

    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/mesh.hex"}, mesh);
    $readmemh({folder, "/expected.hex"}, expected);

    frames = int'(info[0]);
    pixels = int'(info[1]);
    window_start = (info[2] == 32'hFFFF_FFFF) ? -1 : int'(info[2]);
    window_end = (info[3] == 32'hFFFF_FFFF) ? -1 : int'(info[3]);
    if (frames < 1 || frames > MAX_FRAMES || pixels < 1 || pixels > MAX_PIXELS) begin
      report_error($sformatf("case %s: %0d frames and %0d pixels are out of range", folder, frames, pixels));
      frames = 0;
      return;
    end

    write_count = 0;
    while (write_count < MAX_WRITES && writes[write_count] !== '1)
      write_count++;

    // frame geometry from the FRAME_SIZE writes
    frame_size = '0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int i = 0; i < write_count; i++)
        if (frame_of_write(i) == frame && address_of_write(i) == REG_FRAME_SIZE)
          frame_size = data_of_write(i);
      width_cells = int'(frame_size[5:0]);
      height = int'(frame_size[26:16]);
      frame_width[frame] = 32 * ((width_cells == 0) ? 1 : width_cells);
      frame_height[frame] = (height == 0) ? 1 : height;
      frame_pixels[frame] = int'(info[4 + frame]);
    end

    fill_counts = (info[4 + frames] == FILL_MARK);
    if (fill_counts)
      for (int frame = 0; frame < frames; frame++)
        for (int layer = 0; layer < 2; layer++)
          frame_tiles[frame][layer] = int'(info[5 + frames + 2 * frame + layer]);

    last_frame_cut = 1'b0;
    begin
      int total = 0;
      for (int frame = 0; frame < frames; frame++) begin
        int full = frame_width[frame] * frame_height[frame];
        total += frame_pixels[frame];
        if (frame < frames - 1 && frame_pixels[frame] != full)
          report_error($sformatf("case %s: frame %0d lists %0d pixels, its size gives %0d", folder, frame, frame_pixels[frame], full));
        if (frame == frames - 1 && frame_pixels[frame] > full)
          report_error($sformatf("case %s: last frame lists %0d pixels, its size gives %0d", folder, frame_pixels[frame], full));
        if (frame == frames - 1 && frame_pixels[frame] < full)
          last_frame_cut = 1'b1;
      end
      if (total != pixels)
        report_error($sformatf("case %s: frames add up to %0d pixels, info gives %0d", folder, total, pixels));
    end
  endfunction

endpackage
