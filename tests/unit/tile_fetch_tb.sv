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
  // Error log

  int errors = 0;
  int check_errors [string];

  function automatic void fail(input string check, input string message);
    errors++;
    if (check_errors.exists(check)) begin
      check_errors[check] = check_errors[check] + 1;
    end else begin
      check_errors[check] = 1;
    end
    if (errors < 20) begin
      $display("ERROR %0t: %s: %s", $time, check, message);
    end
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

  // Directed runs queue their pixels here. A step with an alignment waits,
  // sending bubbles, until bit align_bit of the sequence number 32 pixels
  // after it is 1.
  typedef struct {
    sample_t s;
    int      align_bit;
  } step_t;

  step_t script [$];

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
  function automatic sample_t next_sample(input int seq);
    sample_t s;
    tile_set_t t;
    if (script.size() != 0) begin
      if (script[0].align_bit >= 0 && (((seq + 32) >> script[0].align_bit) & 1) == 0) begin
        return '0;
      end
      return script.pop_front().s;
    end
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

  // ---------------------------------------------------------------------
  // Slot model

  // Every pixel from ref_out until it leaves the bank address stage holds its
  // tiles in their slots. A slot that changes its tile while a pixel in flight
  // holds it, or a tile in flight that a later pixel finds in another slot,
  // breaks the rules of the tag array. A pixel that finds its tile in a new
  // slot needs a fill of it, and one that finds it where it was while no pixel
  // held it may have refilled it.
  localparam int IN_FLIGHT = LOOKAHEAD_DEPTH + 1;

  typedef struct {
    int count;
    int tile [4];
    int slot [4];
  } flight_t;

  sample_t     compare_pipe [$];
  flight_t     flight [$];
  int          slot_tile [64];
  int          slot_refs [64];
  int          tile_slot [int];
  int          fill_need [logic [31:0]];
  int          fill_maybe [logic [31:0]];
  int          fill_got [logic [31:0]];
  int          advances = 0;
  int          refills = 0;

  function automatic int corner_tile(input sample_t s, input int c);
    int tx;
    int ty;
    tx = (int'(s.ix) + c % 2) >> 3;
    ty = (int'(s.iy) + c / 2) >> 3;
    return ty * 256 + tx;
  endfunction

  function automatic string tile_name(input int t);
    return $sformatf("(%0d, %0d)", t % 256, t / 256);
  endfunction

  function automatic logic [31:0] tile_addr(input int t);
    return {layer_base, 8'h00} + 32'(256 * ((t / 256) * int'(layer_pitch) + t % 256));
  endfunction

  function automatic void count_addr(ref int counts [logic [31:0]], input logic [31:0] addr);
    if (counts.exists(addr)) begin
      counts[addr] = counts[addr] + 1;
    end else begin
      counts[addr] = 1;
    end
  endfunction

  function automatic void model_clear();
    for (int s = 0; s < 64; s++) begin
      if (slot_refs[s] != 0) begin
        fail("slot model", $sformatf("frame start while slot %0d is held", s));
      end
      slot_tile[s] = -1;
    end
    tile_slot.delete();
  endfunction

  function automatic void hold_slot(input int t, input int s, inout flight_t f);
    int old;
    if (slot_tile[s] != t) begin
      if (slot_refs[s] != 0) begin
        fail("slot model", $sformatf("slot %0d given to tile %s while %0d pixels in flight hold tile %s",
                                     s, tile_name(t), slot_refs[s], tile_name(slot_tile[s])));
      end
      if (tile_slot.exists(t)) begin
        old = tile_slot[t];
        if (slot_refs[old] != 0) begin
          fail("slot model", $sformatf("tile %s in slot %0d while pixels in flight hold it in slot %0d", tile_name(t), s, old));
        end
        slot_tile[old] = -1;
      end
      if (slot_tile[s] >= 0) begin
        tile_slot.delete(slot_tile[s]);
      end
      slot_tile[s] = t;
      tile_slot[t] = s;
      count_addr(fill_need, tile_addr(t));
    end else if (slot_refs[s] == 0) begin
      count_addr(fill_maybe, tile_addr(t));
    end
    slot_refs[s]++;
    f.tile[f.count] = t;
    f.slot[f.count] = s;
    f.count++;
  endfunction

  function automatic void enter(input sample_t s, input tile_ref_t r, input int seq);
    flight_t f;
    int      tile [4];
    int      slot [4];
    logic    first;
    f.count = 0;
    if (r.valid !== s.valid) begin
      fail("sequence", $sformatf("ref_out valid %b for a pixel with valid %b", r.valid, s.valid));
    end
    if (s.valid && r.valid === 1'b1) begin
      if (int'(r.seq) != seq % 128) begin
        fail("sequence", $sformatf("pixel (%0d, %0d) carries number %0d, expected %0d", s.ix, s.iy, r.seq, seq % 128));
      end
      if (r.ix_low != s.ix[2:0] || r.iy_low != s.iy[2:0] || r.fx != s.fx || r.fy != s.fy) begin
        fail("sequence", $sformatf("ref_out of (%0d, %0d) carries another position", s.ix, s.iy));
      end
      slot = '{int'(r.slot00), int'(r.slot01), int'(r.slot10), int'(r.slot11)};
      for (int c = 0; c < 4; c++) begin
        tile[c] = corner_tile(s, c);
      end
      for (int c = 0; c < 4; c++) begin
        first = 1'b1;
        for (int d = 0; d < c; d++) begin
          if ((tile[c] == tile[d]) != (slot[c] == slot[d])) begin
            fail("slot model", $sformatf("corners %0d and %0d of (%0d, %0d): tiles %s %s in slots %0d %0d",
                                         d, c, s.ix, s.iy, tile_name(tile[d]), tile_name(tile[c]), slot[d], slot[c]));
          end
          first = first & (tile[c] != tile[d]);
        end
        if (first) begin
          hold_slot(tile[c], slot[c], f);
        end
      end
    end
    flight.push_back(f);
  endfunction

  function automatic void leave(input flight_t f);
    for (int k = 0; k < f.count; k++) begin
      slot_refs[f.slot[k]]--;
    end
  endfunction

  // At an advance the pixel at compare moves on with the next sequence
  // number, ref_out shows the pixel compared two advances ago, and the pixel
  // at the bank address stage leaves.
  function automatic void track(input sample_t s);
    compare_pipe.push_back(s);
    if (compare_pipe.size() > 2) begin
      if (flight.size() == IN_FLIGHT) begin
        leave(flight.pop_front());
      end
      enter(compare_pipe.pop_front(), ref_out, advances - 2);
    end
  endfunction

  // Once the unit is idle, each fill address must have been fetched as often
  // as pixels found it in a new slot, plus at most the possible refills.
  function automatic void match_fills();
    int need;
    int maybe;
    foreach (fill_got[addr]) begin
      need = fill_need.exists(addr) ? fill_need[addr] : 0;
      maybe = fill_maybe.exists(addr) ? fill_maybe[addr] : 0;
      if (fill_got[addr] < need || fill_got[addr] > need + maybe) begin
        fail("fill model", $sformatf("%0d fills of %h for %0d new slots and %0d possible refills", fill_got[addr], addr, need, maybe));
      end
      refills += fill_got[addr] - need;
    end
    foreach (fill_need[addr]) begin
      if (!fill_got.exists(addr)) begin
        fail("fill model", $sformatf("no fill of %h for %0d new slots", addr, fill_need[addr]));
      end
    end
    fill_need.delete();
    fill_maybe.delete();
    fill_got.delete();
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      sample <= '0;
      for (int s = 0; s < 64; s++) begin
        slot_tile[s] = -1;
        slot_refs[s] = 0;
      end
    end else begin
      if (frame_begin) begin
        model_clear();
      end
      if (advance) begin
        if (sample.valid) begin
          expected.push_back('{int'(sample.ix), int'(sample.iy), int'(sample.fx), int'(sample.fy), layer_base, layer_pitch});
        end
        track(sample);
        sample <= next_sample(advances + 1);
        advances++;
      end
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
  logic   steady = 1'b0;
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
        count_addr(fill_got, fill_req_addr);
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
      end else if (!steady && $urandom_range(99) < 32'(hold_percent)) begin
        hold_left = int'($urandom_range(12));
        hold <= 1'b1;
      end else begin
        hold <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Footprint check

  int checked = 0;

  function automatic void check_pixel(input string name, input logic [29:0] got, input expect_t e, input int dx, input int dy);
    logic [31:0] want;
    want = pixel_hash(pixel_addr(e.base, e.pitch, e.ix + dx, e.iy + dy));
    if (got !== want[29:0]) begin
      fail("footprint", $sformatf("%s of (%0d, %0d) is %h, expected %h", name, e.ix, e.iy, got, want[29:0]));
    end
  endfunction

  always @(posedge clk) begin
    expect_t e;
    if (!rst && advance && footprint.valid) begin
      if (expected.size() == 0) begin
        fail("footprint", "footprint without a pixel");
      end else begin
        e = expected.pop_front();
        check_pixel("p00", footprint.p00, e, 0, 0);
        check_pixel("p01", footprint.p01, e, 1, 0);
        check_pixel("p10", footprint.p10, e, 0, 1);
        check_pixel("p11", footprint.p11, e, 1, 1);
        if (int'(footprint.fx) != e.fx || int'(footprint.fy) != e.fy) begin
          fail("footprint", $sformatf("fractions of (%0d, %0d)", e.ix, e.iy));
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
            fail("tag array", $sformatf("slots %0d and %0d hold one tile", s, t));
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
            fail("tag array", $sformatf("slot %0d allocated while in use", s));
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
        fail("tag array", "pixel left resolve with a missing slot");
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
  // Drain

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
    match_fills();
  endtask

  task automatic play();
    while (script.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic random_prefix(input int length);
    int stop;
    stop = advances + length;
    draining = 1'b0;
    while (advances < stop) begin
      @(posedge clk);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------
  // Directed runs

  // A trial starts from whatever a random prefix of lookups left in the pick
  // pointer and the slot pool. After a frame start it loads a row of 60 tiles
  // and lets their pixels leave, so that every slot that took a tile holds it
  // and is free, and the four that took none are the pool. Each load pixel
  // misses two tiles, so the first two take all four entries that the pool
  // held before, and a slot left in the pool by one load takes a tile in the
  // next. Hits on the row follow, so that valid pixels carry all 128 sequence
  // numbers. Pixels that hit 59 of the tiles then keep their slots in use,
  // and the slot under test is the only one that a pick can take.
  string directed = "";
  int    prefix_max = 300;
  int    release_bit = 5;
  int    load_tile [60];
  int    column_base = 0;
  int    row_base = 0;
  int    fresh_next = 0;
  int    loads = 0;
  int    trials = 0;

  function automatic sample_t inside_tile(input int t, input logic valid);
    sample_t s;
    s.valid = valid;
    s.ix = 11'((t % 256) * 8 + int'($urandom_range(6)));
    s.iy = 11'((t / 256) * 8 + int'($urandom_range(6)));
    s.fx = 6'($urandom);
    s.fy = 6'($urandom);
    return s;
  endfunction

  // p01 in t, p00 in the tile left of it, p10 and p11 in the row below
  function automatic sample_t four_tiles(input int t);
    sample_t s;
    s = inside_tile(t, 1'b1);
    s.ix = 11'((t % 256) * 8 - 1);
    s.iy = 11'((t / 256) * 8 + 7);
    return s;
  endfunction

  // The loaded row is row_base, from column_base on. Row row_base + 1 stays
  // empty, fresh tiles sit in row_base + 2 and bubbles in row_base + 3.
  function automatic int fresh_tile();
    fresh_next = (fresh_next + 1) % 256;
    return (row_base + 2) * 256 + fresh_next;
  endfunction

  function automatic void push(input sample_t s);
    script.push_back('{s, -1});
  endfunction

  function automatic void push_bubbles(input int count);
    for (int k = 0; k < count; k++) begin
      push(inside_tile((row_base + 3) * 256 + 255, 1'b0));
    end
  endfunction

  function automatic void shuffle(ref int items [$]);
    int pick;
    int swap;
    for (int i = items.size() - 1; i > 0; i--) begin
      pick = int'($urandom_range(i));
      swap = items[i];
      items[i] = items[pick];
      items[pick] = swap;
    end
  endfunction

  function automatic void others(input int target, ref int rest [$]);
    rest.delete();
    for (int i = 0; i < 60; i++) begin
      if (load_tile[i] != target) begin
        rest.push_back(load_tile[i]);
      end
    end
    shuffle(rest);
  endfunction

  // The pick pointer passes every free slot, so a slot that took no tile in
  // one load, being in the pool, must take one in the next. The leftmost
  // tile of the row has no loaded tile left of it for compare_use, so a slot
  // that holds it is loaded again.
  task automatic place(input int slot, output logic placed);
    int      held;
    int      missed;
    int      order [$];
    sample_t pair;
    placed = 1'b0;
    missed = 0;
    for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
      @(posedge clk);
      frame_begin <= 1'b1;
      @(posedge clk);
      frame_begin <= 1'b0;
      column_base = 1 + int'($urandom_range(194));
      row_base = int'($urandom_range(252));
      for (int i = 0; i < 60; i++) begin
        load_tile[i] = row_base * 256 + column_base + i;
      end
      order.delete();
      for (int i = 0; i < 30; i++) begin
        order.push_back(2 * i);
      end
      shuffle(order);
      foreach (order[k]) begin
        pair = inside_tile(load_tile[order[k]], 1'b1);
        pair.ix[2:0] = 3'd7;
        push(pair);
      end
      for (int i = 0; i < 98; i++) begin
        push(inside_tile(load_tile[$urandom_range(59)], 1'b1));
      end
      play();
      drain();
      loads++;
      held = 0;
      for (int s = 0; s < 64; s++) begin
        held += int'(slot_tile[s] >= 0);
      end
      if (held != 60) begin
        fail("slot choice", $sformatf("60 loaded tiles took %0d slots", held));
      end
      missed = (slot_tile[slot] < 0) ? missed + 1 : 0;
      if (missed == 2) begin
        fail("slot choice", $sformatf("slot %0d took no tile in two loads of 60 tiles", slot));
        return;
      end
      placed = slot_tile[slot] >= 0 && slot_tile[slot] != load_tile[0];
    end
    if (!placed) begin
      fail("directed", $sformatf("slot %0d held the leftmost tile in every load", slot));
    end
  endtask

  // Corner p01 alone hits the slot, p00 hits the tile left of it, and the
  // misses of p10 and p11 open two pool entries in the next cycle. The
  // compare has put the slot in use, so the pick of that cycle finds no free
  // slot, and the miss two pixels on takes another entry.
  task automatic compare_use(input int slot);
    int rest [$];
    others(slot_tile[slot], rest);
    foreach (rest[k]) begin
      push(inside_tile(rest[k], 1'b1));
    end
    push(four_tiles(slot_tile[slot]));
    push_bubbles(1);
    push(inside_tile(fresh_tile(), 1'b1));
  endtask

  // A miss waits for a free slot until the last valid pixel on the tile
  // leaves, just as a bubble on the same tile reaches resolve. The pick then
  // takes the slot, so a valid pixel soon after must miss the tile. A bubble
  // that held the slot would leave the tile valid in a pool entry, and the
  // next miss would refill the slot under the pixel that hit it.
  task automatic no_lookup(input int slot);
    int rest [$];
    others(slot_tile[slot], rest);
    push(inside_tile(slot_tile[slot], 1'b1));
    foreach (rest[k]) begin
      push(inside_tile(rest[k], 1'b1));
    end
    push(inside_tile(fresh_tile(), 1'b1));
    push_bubbles(IN_FLIGHT + 2 - 61);
    push(inside_tile(slot_tile[slot], 1'b0));
    push_bubbles(2);
    push(inside_tile(slot_tile[slot], 1'b1));
    push_bubbles(1);
    push(inside_tile(fresh_tile(), 1'b1));
  endtask

  // The last reference to the slot carries a sequence number with bit
  // release_bit set, and the pixel 2 ** release_bit before it also holds the
  // slot. Two misses follow soon after that pixel leaves, while the other 59
  // slots are held, so a release on a number with that bit flipped hands the
  // slot to the second miss under the last reference.
  task automatic last_reference(input int slot);
    int     rest [$];
    int     miss;
    int     first_other;
    int     next;
    step_t  step;
    others(slot_tile[slot], rest);
    miss = IN_FLIGHT + 2 - (1 << release_bit) + 3;
    first_other = miss + 2 - IN_FLIGHT;
    next = 0;
    for (int p = -32; p <= miss + 2; p++) begin
      step.align_bit = (p == -32) ? release_bit : -1;
      if (p == 0 || p < first_other) begin
        step.s = inside_tile(slot_tile[slot], 1'b1);
      end else if (p == miss || p == miss + 2) begin
        step.s = inside_tile(fresh_tile(), 1'b1);
      end else if (p == miss + 1) begin
        step.s = inside_tile((row_base + 3) * 256 + 255, 1'b0);
      end else begin
        step.s = inside_tile(rest[next % rest.size()], 1'b1);
        next++;
      end
      script.push_back(step);
    end
  endtask

  task automatic directed_trials();
    int   slots [$];
    int   slot = -1;
    int   rounds = 1;
    logic placed;
    void'($value$plusargs("slot=%d", slot));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("prefix=%d", prefix_max));
    void'($value$plusargs("release_bit=%d", release_bit));
    if (release_bit < 3 || release_bit > 5) begin
      $fatal(1, "release_bit %0d: the early release must fall between 3 and 5", release_bit);
    end
    for (int r = 0; r < rounds; r++) begin
      for (int s = 0; s < 64; s++) begin
        if (slot < 0 || s == slot) begin
          slots.push_back(s);
        end
      end
    end
    shuffle(slots);
    foreach (slots[n]) begin
      random_prefix(int'($urandom_range(prefix_max)));

      // Random holds stay off from here. A hold between the first two load
      // pixels lets new picks take the pool entries that they should empty,
      // and a pixel held in resolve gives back the pick that a trigger aims at.
      steady = 1'b1;
      place(slots[n], placed);
      if (!placed) begin
        steady = 1'b0;
        continue;
      end
      case (directed)
        "compare_use": compare_use(slots[n]);
        "no_lookup": no_lookup(slots[n]);
        "last_reference": last_reference(slots[n]);
        default: $fatal(1, "unknown directed run %s", directed);
      endcase
      play();
      steady = 1'b0;
      drain();
      trials++;
    end
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  int pixels_per_frame = 40000;
  int frames = 3;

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
    if ($value$plusargs("directed=%s", directed)) begin
      directed_trials();
      $display("directed run %s: %0d trials, %0d loads", directed, trials, loads);
    end else begin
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
          fail("tag array", $sformatf("not idle after drain (in use %h)", u_fetch.in_use));
        end
        layer_base <= 24'($urandom);
        layer_pitch <= 9'($urandom_range(511, 1));
      end
    end
    $display("cycles %0d pixels %0d fills %0d latency %0d", cycle - start, checked, fills, latency);
    $display("tag stall cycles %0d (fill queue full %0d, slot pool short %0d), fill pending cycles %0d", stall_cycles, stall_queue, stall_pool, pending_cycles);
    $display("bypass hits %0d, hits under fill %0d, picks given back %0d, slots reused within 8 cycles %0d", bypasses, loading_hits, conflicts, quick_reuse);
    $display("four-bank footprints %0d, four-tile footprints %0d, refills %0d", four_bank, four_tile, refills);
    if (errors != 0) begin
      foreach (check_errors[name]) begin
        $display("%s errors: %0d", name, check_errors[name]);
      end
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
