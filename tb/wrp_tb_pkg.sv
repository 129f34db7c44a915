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
  localparam int MAX_TILE_WORDS = 65536;
  localparam logic [31:0] KEEP = 32'hFFFF_FFFF;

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

  // layer geometry of each frame, from its register writes
  logic [31:0] frame_base [MAX_FRAMES][2];
  logic [8:0]  frame_pitch [MAX_FRAMES][2];

  // Tiles that the footprints of each frame touch, by fill address. Where a
  // layer's pitch is smaller than the tile columns that it samples, tiles
  // of different rows share an address, and the count says how many.
  bit tile_lists = 1'b0;
  logic [31:0] tile_words [0:MAX_TILE_WORDS-1];
  int tile_sharing [logic [40:0]];

  // memory timing that a frame sets for itself, or KEEP for the run's
  logic [31:0] timing [0:3*MAX_FRAMES-1];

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

  function automatic logic [40:0] tile_key(int frame, int layer, logic [31:0] address);
    return {8'(frame), 1'(layer), address};
  endfunction

  function automatic logic [31:0] tile_address(int frame, int layer, logic [15:0] tag);
    return frame_base[frame][layer] + {8'd0, 24'(int'(tag[15:8]) * int'(frame_pitch[frame][layer]) + int'(tag[7:0]))} * 32'd256;
  endfunction

  // tiles of a frame and layer that share the fill address, 0 for none
  function automatic int tiles_at(int frame, int layer, logic [31:0] address);
    logic [40:0] key;
    key = tile_key(frame, layer, address);
    return tile_sharing.exists(key) ? tile_sharing[key] : 0;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // memory timing of a frame: 0 latency, 1 jitter, 2 mesh delay
  function automatic int frame_timing(int frame, int item, int run_value);
    if (frame < 0 || frame >= frames || timing[3 * frame + item] === KEEP)
      return run_value;
    return int'(timing[3 * frame + item]);
  endfunction

  function automatic void load_case(string folder);
    logic [31:0] frame_size;
    logic [31:0] base [2];
    logic [8:0] pitch [2];
    int width_cells;
    int height;

    for (int i = 0; i < MESH_BEATS; i++)
      mesh[i] = '0;
    for (int i = 0; i < MAX_WRITES; i++)
      writes[i] = '1;
    for (int i = 0; i < INFO_WORDS; i++)
      info[i] = '0;
    for (int i = 0; i < 3 * MAX_FRAMES; i++)
      timing[i] = KEEP;
    tile_sharing.delete();

    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/mesh.hex"}, mesh);
    $readmemh({folder, "/expected.hex"}, expected);
    if (file_exists({folder, "/timing.hex"}))
      $readmemh({folder, "/timing.hex"}, timing);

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

    // frame geometry from the FRAME_SIZE, BASE and PITCH writes
    frame_size = '0;
    base = '{'0, '0};
    pitch = '{'0, '0};
    for (int frame = 0; frame < frames; frame++) begin
      for (int i = 0; i < write_count; i++) begin
        logic [31:0] data;
        if (frame_of_write(i) != frame)
          continue;
        data = data_of_write(i);
        case (address_of_write(i))
          REG_FRAME_SIZE: frame_size = data;
          REG_INSET_BASE: base[0] = data & 32'hFFFF_FF00;
          REG_PERIPH_BASE: base[1] = data & 32'hFFFF_FF00;
          REG_INSET_PITCH: pitch[0] = data[8:0];
          REG_PERIPH_PITCH: pitch[1] = data[8:0];
          default: ;
        endcase
      end
      for (int layer = 0; layer < 2; layer++) begin
        frame_base[frame][layer] = base[layer];
        frame_pitch[frame][layer] = pitch[layer];
      end
      width_cells = int'(frame_size[5:0]);
      height = int'(frame_size[26:16]);
      frame_width[frame] = 32 * ((width_cells == 0) ? 1 : width_cells);
      frame_height[frame] = (height == 0) ? 1 : height;
      frame_pixels[frame] = int'(info[4 + frame]);
    end

    // tiles.hex: for each frame, the inset and then the periphery, a count
    // and that many tags {ty, tx}
    tile_lists = file_exists({folder, "/tiles.hex"});
    if (tile_lists) begin
      int index;
      for (int i = 0; i < MAX_TILE_WORDS; i++)
        tile_words[i] = KEEP;
      $readmemh({folder, "/tiles.hex"}, tile_words);
      index = 0;
      for (int list = 0; list < 2 * frames && tile_lists; list++) begin
        int count;
        count = int'(tile_words[index]);
        if (tile_words[index] === KEEP || index + 1 + count > MAX_TILE_WORDS) begin
          report_error($sformatf("case %s: tiles.hex ends before frame %0d", folder, list / 2));
          tile_lists = 1'b0;
        end else begin
          for (int i = 1; i <= count; i++) begin
            logic [40:0] key;
            key = tile_key(list / 2, list % 2, tile_address(list / 2, list % 2, tile_words[index + i][15:0]));
            tile_sharing[key] = tile_sharing.exists(key) ? tile_sharing[key] + 1 : 1;
          end
          index += 1 + count;
        end
      end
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
