// Unit testbench of the tile fetch and bank read of one layer
`timescale 1ns / 1ps

module tile_fetch_tb;
  import wrp_pkg::*;

  // Pixels between compare and bank read, with margin, and the distinct
  // tiles that they may touch (the specification's bound for a legal mesh).
  localparam int WINDOW = 72;
  localparam int TILE_LIMIT = 60;
  localparam int COORD_MAX = 2046 * 64 + 63;
  localparam int WATCHDOG = 4000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         advance;
  logic         frame_begin = 1'b0;
  logic [31:8]  layer_base = 24'h200000;
  logic [8:0]   layer_pitch = 9'd256;
  sample_t      sample;
  tile_ref_t    ref_out;
  tile_ref_t    tail_ref;
  logic         tag_stall;
  logic         fill_pending;
  logic         fill_req_valid;
  logic [31:0]  fill_req_addr;
  logic         fill_req_ready = 1'b0;
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         beat_ready;
  logic         fill_idle;
  logic         bank_write_valid;
  logic [1:0]   bank_write_bank;
  logic [7:0]   bank_write_addr;
  logic [127:0] bank_write_data;
  logic         bank_write_last;
  logic [3:0]   bank_queue_full;
  logic [3:0]   bank_write_done;
  footprint_t   footprint;
  logic         hold = 1'b0;

  always #0.5 clk = ~clk;

  assign advance = ~(tag_stall | fill_pending | hold);

  wrp_tile_fetch u_fetch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .frame_begin      (frame_begin),
    .layer_base       (layer_base),
    .layer_pitch      (layer_pitch),
    .sample           (sample),
    .ref_out          (ref_out),
    .tail_ref         (tail_ref),
    .tag_stall        (tag_stall),
    .fill_pending     (fill_pending),
    .fill_req_valid   (fill_req_valid),
    .fill_req_addr    (fill_req_addr),
    .fill_req_ready   (fill_req_ready),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready),
    .fill_idle        (fill_idle),
    .bank_write_valid (bank_write_valid),
    .bank_write_bank  (bank_write_bank),
    .bank_write_addr  (bank_write_addr),
    .bank_write_data  (bank_write_data),
    .bank_write_last  (bank_write_last),
    .bank_queue_full  (bank_queue_full),
    .bank_write_done  (bank_write_done)
  );

  wrp_bank_read u_read (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .tail_ref         (tail_ref),
    .bank_write_valid (bank_write_valid),
    .bank_write_bank  (bank_write_bank),
    .bank_write_addr  (bank_write_addr),
    .bank_write_data  (bank_write_data),
    .bank_write_last  (bank_write_last),
    .bank_queue_full  (bank_queue_full),
    .bank_write_done  (bank_write_done),
    .footprint        (footprint)
  );

  // ---------------------------------------------------------------------
  // Memory content

  function automatic logic [31:0] pixel_hash(input logic [31:0] addr);
    logic [31:0] h;
    h = addr * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic logic [31:0] pixel_addr(input logic [31:8] base, input logic [8:0] pitch, input int i, input int j);
    logic [31:0] tile;
    tile = 32'((j >> 3) * int'(pitch) + (i >> 3));
    return {base, 8'h00} + 256 * tile + 32'(32 * (j & 7) + 4 * (i & 7));
  endfunction

  // ---------------------------------------------------------------------
  // Source positions

  typedef struct packed {
    logic [2:0]       count;
    logic [3:0][15:0] tile;
  } tile_set_t;

  typedef struct {
    int          ix;
    int          iy;
    int          fx;
    int          fy;
    logic [31:8] base;
    logic [8:0]  pitch;
  } expect_t;

  tile_set_t history [$];
  int        tile_refs [int];
  expect_t   expected [$];
  int        mode = 0;
  int        mode_left = 0;
  int        pos_x = 0;
  int        pos_y = 0;
  int        step_x = 64;
  int        step_y = 0;
  int        revisit_back = 0;
  int        revisit_count = 0;
  int        revisit_period = 5;
  int        echo_distance = 66;
  sample_t   emitted [$];
  logic      draining = 1'b1;
  logic [8:0] mode_mask = 9'h1ff;
  sample_t   last_sample = '0;

  function automatic tile_set_t tiles_of(input sample_t s);
    tile_set_t t;
    int tx0;
    int tx1;
    int ty0;
    int ty1;
    t = '0;
    if (!s.valid) begin
      return t;
    end
    tx0 = int'(s.ix) >> 3;
    tx1 = (int'(s.ix) + 1) >> 3;
    ty0 = int'(s.iy) >> 3;
    ty1 = (int'(s.iy) + 1) >> 3;
    t.tile[0] = 16'(ty0 * 256 + tx0);
    t.count = 3'd1;
    if (tx1 != tx0) begin
      t.tile[t.count] = 16'(ty0 * 256 + tx1);
      t.count = t.count + 3'd1;
    end
    if (ty1 != ty0) begin
      t.tile[t.count] = 16'(ty1 * 256 + tx0);
      t.count = t.count + 3'd1;
    end
    if (tx1 != tx0 && ty1 != ty0) begin
      t.tile[t.count] = 16'(ty1 * 256 + tx1);
      t.count = t.count + 3'd1;
    end
    return t;
  endfunction

  function automatic int new_tiles(input tile_set_t t);
    int n;
    n = 0;
    for (int k = 0; k < int'(t.count); k++) begin
      if (!tile_refs.exists(int'(t.tile[k]))) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic void window_push(input tile_set_t t);
    tile_set_t old;
    history.push_back(t);
    for (int k = 0; k < int'(t.count); k++) begin
      if (tile_refs.exists(int'(t.tile[k]))) begin
        tile_refs[int'(t.tile[k])] = tile_refs[int'(t.tile[k])] + 1;
      end else begin
        tile_refs[int'(t.tile[k])] = 1;
      end
    end
    if (history.size() > WINDOW) begin
      old = history.pop_front();
      for (int k = 0; k < int'(old.count); k++) begin
        tile_refs[int'(old.tile[k])] = tile_refs[int'(old.tile[k])] - 1;
        if (tile_refs[int'(old.tile[k])] == 0) begin
          tile_refs.delete(int'(old.tile[k]));
        end
      end
    end
  endfunction

  function automatic int clamp_coord(input int v);
    if (v < 0) begin
      return 0;
    end
    if (v > COORD_MAX) begin
      return COORD_MAX;
    end
    return v;
  endfunction

  function automatic int random_step(input int low, input int high);
    int magnitude;
    magnitude = low + int'($urandom_range(32'(high - low)));
    return ($urandom_range(1) == 0) ? magnitude : -magnitude;
  endfunction

  // modes: 0 walk, 1 random, 2 tile edges, 3 hold, 4 revisit, 5 line start,
  // 6 image border, 7 bubbles, 8 echo of a pixel that is just leaving bank
  // read, so that its slot is released as the echo is compared
  function automatic void choose_mode();
    mode = int'($urandom_range(8));
    while (mode_mask[mode] == 1'b0) begin
      mode = int'($urandom_range(8));
    end
    case (mode)
      0: begin
        mode_left = 50 + int'($urandom_range(400));
        step_x = random_step(16, 80);
        step_y = int'($urandom_range(32)) - 16;
      end
      1: begin
        mode_left = 2 + int'($urandom_range(20));
      end
      2: begin
        mode_left = 2 + int'($urandom_range(10));
        step_x = ($urandom_range(1) == 0) ? 512 : -512;
        pos_x = clamp_coord((pos_x & ~511) | (7 * 64 + int'($urandom_range(63))));
        pos_y = clamp_coord((pos_y & ~511) | (int'($urandom_range(1)) * 7 * 64));
      end
      3: begin
        mode_left = 5 + int'($urandom_range(40));
      end
      4: begin
        mode_left = 60 + int'($urandom_range(200));
        step_x = random_step(32, 80);
        step_y = 0;
        revisit_back = 8 + int'($urandom_range(120));
        revisit_count = 0;
        revisit_period = 2 + int'($urandom_range(6));
      end
      5: begin
        mode_left = 1;
        pos_x = int'($urandom_range(2000));
        pos_y = clamp_coord(pos_y + 64);
      end
      6: begin
        mode_left = 20 + int'($urandom_range(60));
        pos_x = COORD_MAX - int'($urandom_range(1200));
        pos_y = COORD_MAX - int'($urandom_range(1200));
        step_x = random_step(16, 80);
        step_y = random_step(0, 16);
      end
      8: begin
        mode_left = 200 + int'($urandom_range(400));
        echo_distance = 64 + int'($urandom_range(8));
        step_x = 512;
      end
      default: begin
        mode_left = 1 + int'($urandom_range(10));
      end
    endcase
  endfunction

  function automatic sample_t make_candidate();
    sample_t s;
    int x;
    int y;
    if (mode_left == 0) begin
      choose_mode();
    end
    mode_left--;
    x = pos_x;
    y = pos_y;
    case (mode)
      1: begin
        x = int'($urandom_range(32'(COORD_MAX)));
        y = int'($urandom_range(32'(COORD_MAX)));
      end
      3: begin
      end
      8: begin
        if (mode_left % 2 == 0 && emitted.size() > echo_distance) begin
          s = emitted[emitted.size() - echo_distance];
          return s;
        end
        pos_x = clamp_coord(pos_x + step_x);
        if (pos_x == COORD_MAX) begin
          pos_x = 0;
          pos_y = clamp_coord(pos_y + 512);
        end
        x = pos_x;
        y = pos_y;
      end
      4: begin
        pos_x = clamp_coord(pos_x + step_x);
        x = pos_x;
        revisit_count++;
        if (revisit_count % revisit_period == 0) begin
          x = clamp_coord(pos_x - revisit_back * step_x);
        end
      end
      default: begin
        pos_x = clamp_coord(pos_x + step_x);
        pos_y = clamp_coord(pos_y + step_y);
        if (pos_x == 0 || pos_x == COORD_MAX) begin
          step_x = -step_x;
        end
        if (pos_y == 0 || pos_y == COORD_MAX) begin
          step_y = -step_y;
        end
        x = pos_x;
        y = pos_y;
      end
    endcase
    s.valid = (mode != 7) && ($urandom_range(99) >= 3);
    s.ix = 11'(x >> 6);
    s.iy = 11'(y >> 6);
    s.fx = 6'(x & 63);
    s.fy = 6'(y & 63);
    return s;
  endfunction

  // A candidate that would take the window over the tile bound is replaced
  // by the last position, whose tiles are already counted.
  function automatic sample_t next_sample();
    sample_t s;
    tile_set_t t;
    s = draining ? '0 : make_candidate();
    t = tiles_of(s);
    if (tile_refs.num() + new_tiles(t) > TILE_LIMIT) begin
      s = last_sample;
      s.valid = last_sample.valid & (new_tiles(tiles_of(last_sample)) == 0);
      t = tiles_of(s);
    end
    window_push(t);
    emitted.push_back(s);
    if (emitted.size() > 128) begin
      void'(emitted.pop_front());
    end
    if (s.valid) begin
      last_sample = s;
    end
    return s;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      sample <= '0;
    end else if (advance) begin
      if (sample.valid) begin
        expected.push_back('{int'(sample.ix), int'(sample.iy), int'(sample.fx), int'(sample.fy), layer_base, layer_pitch});
      end
      sample <= next_sample();
    end
  end

  // ---------------------------------------------------------------------
  // Lookahead model

  tile_ref_t lookahead [LOOKAHEAD_DEPTH];
  tile_ref_t bank_stage;

  assign tail_ref = lookahead[LOOKAHEAD_DEPTH - 1];

  always @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LOOKAHEAD_DEPTH; k++) begin
        lookahead[k] <= '0;
      end
      bank_stage <= '0;
    end else if (advance) begin
      lookahead[0] <= ref_out;
      for (int k = 1; k < LOOKAHEAD_DEPTH; k++) begin
        lookahead[k] <= lookahead[k - 1];
      end
      bank_stage <= tail_ref;
    end
  end

  // ---------------------------------------------------------------------
  // Fill memory and hold source

  typedef struct {
    logic [31:0] addr;
    longint      ready;
  } burst_t;

  burst_t bursts [$];
  longint cycle = 0;
  longint last_ready = 0;
  int     beat_index = 0;
  int     latency = 40;
  int     hold_left = 0;
  int     hold_percent = 5;
  int     ready_percent = 60;
  int     fills = 0;
  longint jitter = 0;

  function automatic logic [127:0] beat_content(input logic [31:0] addr);
    logic [127:0] data;
    for (int m = 0; m < 4; m++) begin
      data[32 * m +: 32] = pixel_hash(addr + 32'(4 * m));
    end
    return data;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      bursts.delete();
      beat_valid <= 1'b0;
      fill_req_ready <= 1'b0;
      beat_index = 0;
      hold <= 1'b0;
    end else begin
      fill_req_ready <= $urandom_range(99) < 32'(ready_percent);
      if (fill_req_valid && fill_req_ready) begin
        if (fill_req_addr[7:0] != 8'h00) begin
          $error("fill address %h not tile aligned", fill_req_addr);
        end
        jitter = longint'($urandom_range(15));
        if (cycle + latency + jitter > last_ready) begin
          last_ready = cycle + latency + jitter;
        end
        bursts.push_back('{fill_req_addr, last_ready});
        fills <= fills + 1;
      end
      if (beat_valid && beat_ready) begin
        beat_index = beat_index + 1;
        if (beat_index == 16) begin
          void'(bursts.pop_front());
          beat_index = 0;
        end
      end
      if (beat_valid && !beat_ready) begin
        beat_valid <= 1'b1;
      end else if (bursts.size() != 0 && bursts[0].ready <= cycle && $urandom_range(99) < 80) begin
        beat_valid <= 1'b1;
        beat_data <= beat_content(bursts[0].addr + 32'(16 * beat_index));
      end else begin
        beat_valid <= 1'b0;
        beat_data <= {4{32'hdeadbeef}};
      end
      if (hold_left > 0) begin
        hold_left = hold_left - 1;
        hold <= 1'b1;
      end else if ($urandom_range(99) < 32'(hold_percent)) begin
        hold_left = int'($urandom_range(12));
        hold <= 1'b1;
      end else begin
        hold <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Footprint check

  int errors = 0;
  int checked = 0;

  function automatic void check_pixel(input string name, input logic [29:0] got, input expect_t e, input int dx, input int dy);
    logic [31:0] want;
    want = pixel_hash(pixel_addr(e.base, e.pitch, e.ix + dx, e.iy + dy));
    if (got !== want[29:0]) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t: %s of (%0d, %0d) is %h, expected %h", $time, name, e.ix, e.iy, got, want[29:0]);
      end
    end
  endfunction

  always @(posedge clk) begin
    expect_t e;
    if (!rst && advance && footprint.valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR %0t: footprint without a pixel", $time);
      end else begin
        e = expected.pop_front();
        check_pixel("p00", footprint.p00, e, 0, 0);
        check_pixel("p01", footprint.p01, e, 1, 0);
        check_pixel("p10", footprint.p10, e, 0, 1);
        check_pixel("p11", footprint.p11, e, 1, 1);
        if (int'(footprint.fx) != e.fx || int'(footprint.fy) != e.fy) begin
          errors++;
          $display("ERROR %0t: fractions of (%0d, %0d)", $time, e.ix, e.iy);
        end
        checked++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Assertions

  function automatic logic slot_referenced(input tile_ref_t r, input int s);
    return r.valid && (int'(r.slot00) == s || int'(r.slot01) == s || int'(r.slot10) == s || int'(r.slot11) == s);
  endfunction

  int stall_cycles = 0;
  int stall_queue = 0;
  int stall_pool = 0;
  int pending_cycles = 0;
  int conflicts = 0;
  int bypasses = 0;
  int loading_hits = 0;
  int quick_reuse = 0;
  int four_bank = 0;
  int four_tile = 0;
  int idle_cycles = 0;
  longint release_cycle [64];

  always @(posedge clk) begin
    if (!rst) begin
      // unique valid tags
      for (int s = 0; s < 64; s++) begin
        for (int t = s + 1; t < 64; t++) begin
          if (u_fetch.tag_valid[s] && u_fetch.tag_valid[t] && u_fetch.tag_x[s] == u_fetch.tag_x[t] && u_fetch.tag_y[s] == u_fetch.tag_y[t]) begin
            errors++;
            $display("ERROR %0t: slots %0d and %0d hold one tile", $time, s, t);
          end
        end
      end

      // no allocation of a slot that a pixel in flight refers to
      for (int s = 0; s < 64; s++) begin
        if (u_fetch.alloc_first_slot[s] || u_fetch.alloc_second_slot[s]) begin
          logic busy;
          busy = u_fetch.in_use[s] | slot_referenced(ref_out, s) | slot_referenced(bank_stage, s);
          for (int k = 0; k < LOOKAHEAD_DEPTH; k++) begin
            busy = busy | slot_referenced(lookahead[k], s);
          end
          for (int c = 0; c < 4; c++) begin
            busy = busy | (u_fetch.r_valid & u_fetch.r_primary[c] & ~u_fetch.r_pending[c] & (int'(u_fetch.r_slot[c]) == s));
          end
          if (busy) begin
            errors++;
            $display("ERROR %0t: slot %0d allocated while in use", $time, s);
          end
          if (cycle - release_cycle[s] < 8) begin
            quick_reuse++;
          end
        end
        if (u_fetch.release_slot[s]) begin
          release_cycle[s] = cycle;
        end
      end

      // a pixel leaves resolve only with every slot
      if (advance && u_fetch.r_valid && (u_fetch.r_pending & ~u_fetch.alloc_corner) != 4'd0) begin
        errors++;
        $display("ERROR %0t: pixel left resolve with a missing slot", $time);
      end

      // coverage counts
      stall_cycles += int'(tag_stall);
      if (tag_stall) begin
        if (u_fetch.fill_space < 4'(u_fetch.r_need)) begin
          stall_queue++;
        end else if (u_fetch.ready_count < u_fetch.r_need) begin
          stall_pool++;
        end
      end
      pending_cycles += int'(fill_pending);
      conflicts += $countones(u_fetch.conflict);
      if (advance && sample.valid) begin
        bypasses += $countones(u_fetch.bypass_any & ~u_fetch.hit_any & u_fetch.primary);
        for (int c = 0; c < 4; c++) begin
          if (u_fetch.hit_any[c] && u_fetch.primary[c] && u_fetch.loading[u_fetch.hit_slot[c]]) begin
            loading_hits++;
          end
        end
        four_bank += int'(sample.ix[1:0] == 2'd3);
        four_tile += int'(sample.ix[2:0] == 3'd7 && sample.iy[2:0] == 3'd7);
      end

      // progress
      idle_cycles = advance ? 0 : idle_cycles + 1;
      if (idle_cycles > WATCHDOG) begin
        $fatal(1, "no advance for %0d cycles (tag_stall %0d, fill_pending %0d)", WATCHDOG, tag_stall, fill_pending);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sequence

  int pixels_per_frame = 40000;
  int frames = 3;

  task automatic drain();
    draining = 1'b1;
    while (expected.size() != 0 || !fill_idle) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    history.delete();
    tile_refs.delete();
    emitted.delete();
    last_sample = '0;
  endtask

  initial begin
    longint start;
    void'($value$plusargs("pixels=%d", pixels_per_frame));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("modes=%h", mode_mask));
    for (int s = 0; s < 64; s++) begin
      release_cycle[s] = -100;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    start = cycle;
    for (int f = 0; f < frames; f++) begin
      @(posedge clk);
      frame_begin <= 1'b1;
      @(posedge clk);
      frame_begin <= 1'b0;
      draining = 1'b0;
      while (checked < (f + 1) * pixels_per_frame) begin
        @(posedge clk);
      end
      drain();
      if (tag_stall || fill_pending || !fill_idle || u_fetch.in_use != 64'd0) begin
        errors++;
        $display("ERROR: not idle after drain (in use %h)", u_fetch.in_use);
      end
      layer_base <= 24'($urandom);
      layer_pitch <= 9'($urandom_range(511, 1));
    end
    $display("cycles %0d pixels %0d fills %0d latency %0d", cycle - start, checked, fills, latency);
    $display("tag stall cycles %0d (fill queue full %0d, slot pool short %0d), fill pending cycles %0d", stall_cycles, stall_queue, stall_pool, pending_cycles);
    $display("bypass hits %0d, hits under fill %0d, picks given back %0d, slots reused within 8 cycles %0d", bypasses, loading_hits, conflicts, quick_reuse);
    $display("four-bank footprints %0d, four-tile footprints %0d", four_bank, four_tile);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
