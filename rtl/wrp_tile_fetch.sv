// Tag array, slot allocation and fill control of one layer's tile cache
//
// We hold 64 tile tags in flops and compare the four footprint corners of a
// pixel with all of them, and with the tiles of the pixel in resolve. Resolve
// takes slots from a pool of four free slots, picked one a cycle behind a
// rotating pointer and made invalid as they are picked, so a compare never
// hits a slot that is being rewritten (a pick that meets a hit in its own
// cycle is given back). A slot stays in use until the pixel whose sequence
// number it last recorded leaves bank read, and fills are issued, routed and
// retired in allocation order.
module wrp_tile_fetch
  import wrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         frame_begin,
  input  logic [31:8]  layer_base,
  input  logic [8:0]   layer_pitch,
  input  sample_t      sample,
  output tile_ref_t    ref_out,
  // Only the slots and sequence number of tail_ref are used here; its
  // position and fractions are for bank read.
  // verilator lint_off UNUSEDSIGNAL
  input  tile_ref_t    tail_ref,
  // verilator lint_on UNUSEDSIGNAL
  output logic         tag_stall,
  output logic         fill_pending,
  output logic         fill_req_valid,
  output logic [31:0]  fill_req_addr,
  input  logic         fill_req_ready,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,
  output logic         fill_idle,
  output logic         bank_write_valid,
  output logic [1:0]   bank_write_bank,
  output logic [7:0]   bank_write_addr,
  output logic [127:0] bank_write_data,
  output logic         bank_write_last,
  input  logic [3:0]   bank_queue_full,
  input  logic [3:0]   bank_write_done
);

  localparam int SLOTS = 64;
  localparam int POOL = 4;
  localparam int FILLS = 8;

  // slot state
  logic [7:0]       tag_x [SLOTS];
  logic [7:0]       tag_y [SLOTS];
  logic [6:0]       last_seq [SLOTS];
  logic [SLOTS-1:0] tag_valid;
  logic [SLOTS-1:0] in_use;
  logic [SLOTS-1:0] loading;
  logic [SLOTS-1:0] reserved;

  // compare stage
  logic            cross_x;
  logic            cross_y;
  logic [1:0][7:0] tile_x;
  logic [1:0][7:0] tile_y;
  logic [3:0]      primary;
  logic [6:0]      seq_count;

  // resolve stage
  logic            r_valid;
  logic [6:0]      r_seq;
  logic [2:0]      r_ix_low;
  logic [2:0]      r_iy_low;
  logic [5:0]      r_fx;
  logic [5:0]      r_fy;
  logic [1:0][7:0] r_tile_x;
  logic [1:0][7:0] r_tile_y;
  logic            r_cross_x;
  logic            r_cross_y;
  logic [3:0]      r_direct;
  logic [3:0]      r_pending;
  logic [3:0][5:0] r_slot;

  // slot pool
  logic [POOL-1:0] pool_fresh;
  logic [POOL-1:0] pool_ready;
  logic [5:0]      pool_slot [POOL];

  // fill queue
  logic [5:0] fill_slot [FILLS];
  logic [7:0] fill_tile_x [FILLS];
  logic [7:0] fill_tile_y [FILLS];
  logic [3:0] alloc_ptr;
  logic [3:0] issue_ptr;
  logic [2:0] beat_ptr;
  logic [3:0] head_ptr;
  logic [3:0] bank_ptr [4];
  logic [3:0] beat_index;

  // bank address stage copy
  logic            a_valid;
  logic [6:0]      a_seq;
  logic [3:0][5:0] a_slot;
  logic [3:0]      a_wait;

  // ---------------------------------------------------------------------
  // Clock gates

  logic advance_clk;
  logic resolve_clk;
  logic resolve_enable;
  logic alloc_first;
  logic alloc_second;

  assign resolve_enable = advance | alloc_first | rst;

  wrp_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  wrp_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (resolve_enable),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  // ---------------------------------------------------------------------
  // Tag compare

  assign cross_x = &sample.ix[2:0];
  assign cross_y = &sample.iy[2:0];
  assign tile_x[0] = sample.ix[10:3];
  assign tile_x[1] = sample.ix[10:3] + 8'(cross_x);
  assign tile_y[0] = sample.iy[10:3];
  assign tile_y[1] = sample.iy[10:3] + 8'(cross_y);
  assign primary = {cross_x & cross_y, cross_y, cross_x, 1'b1};

  logic [3:0][SLOTS-1:0] hit;
  logic [3:0][5:0]       hit_slot;
  logic [3:0]            hit_any;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        hit[c][s] = tag_valid[s] & (tag_x[s] == tile_x[c % 2]) & (tag_y[s] == tile_y[c / 2]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hit_slot[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        hit_slot[c] = hit_slot[c] | ({6{hit[c][s]}} & 6'(s));
      end
      hit_any[c] = |hit[c];
    end
  end

  // Tiles that resolve writes in this cycle are matched against the tiles of
  // the pixel in resolve, whose slots are all known by the time it moves on.
  logic [3:0][5:0] r_slot_now;
  logic [3:0][3:0] bypass;
  logic [3:0][5:0] bypass_slot;
  logic [3:0]      bypass_any;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        bypass[c][r] = r_valid & (tile_x[c % 2] == r_tile_x[r % 2]) & (tile_y[c / 2] == r_tile_y[r / 2]);
      end
      bypass_any[c] = |bypass[c];
      bypass_slot[c] = '0;
      for (int r = 3; r >= 0; r--) begin
        if (bypass[c][r]) begin
          bypass_slot[c] = r_slot_now[r];
        end
      end
    end
  end

  logic [3:0][5:0] lookup_slot;
  logic [3:0]      lookup_pending;
  logic [2:0]      lookup_need;

  always_comb begin
    lookup_need = '0;
    for (int c = 0; c < 4; c++) begin
      lookup_slot[c] = hit_any[c] ? hit_slot[c] : bypass_slot[c];
      lookup_pending[c] = sample.valid & primary[c] & ~hit_any[c] & ~bypass_any[c];
      lookup_need = lookup_need + 3'(lookup_pending[c]);
    end
  end

  // A moving compare puts its hits in use at once, so that no pick takes
  // them. Their sequence numbers follow in the next cycle from resolve, long
  // before the earlier reference can leave bank read.
  logic [SLOTS-1:0] compare_ref;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      compare_ref[s] = advance & sample.valid & (hit[0][s] | hit[1][s] | hit[2][s] | hit[3][s]);
    end
  end

  // ---------------------------------------------------------------------
  // Resolve stage registers

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      seq_count <= '0;
      r_valid <= 1'b0;
    end else begin
      seq_count <= seq_count + 7'd1;
      r_valid <= sample.valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    r_seq <= seq_count;
    r_ix_low <= sample.ix[2:0];
    r_iy_low <= sample.iy[2:0];
    r_fx <= sample.fx;
    r_fy <= sample.fy;
    r_tile_x <= tile_x;
    r_tile_y <= tile_y;
    r_cross_x <= cross_x;
    r_cross_y <= cross_y;
    r_direct <= hit_any;
  end

  // ---------------------------------------------------------------------
  // Allocation

  logic [1:0] first_corner;
  logic [1:0] second_corner;
  logic [2:0] r_need;

  always_comb begin
    first_corner = '0;
    second_corner = '0;
    r_need = '0;
    for (int c = 3; c >= 0; c--) begin
      if (r_pending[c]) begin
        second_corner = first_corner;
        first_corner = 2'(c);
      end
    end
    for (int c = 0; c < 4; c++) begin
      r_need = r_need + 3'(r_pending[c]);
    end
  end

  logic [1:0] first_entry;
  logic [1:0] second_entry;
  logic [2:0] ready_count;

  always_comb begin
    first_entry = '0;
    second_entry = '0;
    ready_count = '0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (pool_ready[e]) begin
        second_entry = first_entry;
        first_entry = 2'(e);
      end
    end
    for (int e = 0; e < POOL; e++) begin
      ready_count = ready_count + 3'(pool_ready[e]);
    end
  end

  logic [3:0] fill_space;
  logic [5:0] first_slot;
  logic [5:0] second_slot;
  logic [7:0] first_tile_x;
  logic [7:0] first_tile_y;
  logic [7:0] second_tile_x;
  logic [7:0] second_tile_y;
  logic [1:0] alloc_count;

  assign fill_space = 4'(FILLS) - (alloc_ptr - head_ptr);
  assign alloc_first = (r_need != 3'd0) & (ready_count != 3'd0) & (fill_space != 4'd0);
  assign alloc_second = (r_need >= 3'd2) & (ready_count >= 3'd2) & (fill_space >= 4'd2);
  assign alloc_count = 2'(alloc_first) + 2'(alloc_second);
  assign first_slot = pool_slot[first_entry];
  assign second_slot = pool_slot[second_entry];
  assign first_tile_x = r_tile_x[first_corner[0]];
  assign first_tile_y = r_tile_y[first_corner[1]];
  assign second_tile_x = r_tile_x[second_corner[0]];
  assign second_tile_y = r_tile_y[second_corner[1]];

  logic [3:0]       alloc_corner;
  logic [3:0][5:0]  primary_slot;
  logic [3:0]       r_primary;
  logic [3:0]       r_resolved;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      alloc_corner[c] = (alloc_first & (first_corner == 2'(c))) | (alloc_second & (second_corner == 2'(c)));
      primary_slot[c] = r_slot[c];
      if (alloc_second & (second_corner == 2'(c))) begin
        primary_slot[c] = second_slot;
      end
      if (alloc_first & (first_corner == 2'(c))) begin
        primary_slot[c] = first_slot;
      end
    end
  end

  // corners that share a tile take the slot of its first corner
  assign r_primary = {r_cross_x & r_cross_y, r_cross_y, r_cross_x, 1'b1};
  assign r_resolved = r_primary & (~r_pending | alloc_corner);
  assign r_slot_now[0] = primary_slot[0];
  assign r_slot_now[1] = r_cross_x ? primary_slot[1] : primary_slot[0];
  assign r_slot_now[2] = r_cross_y ? primary_slot[2] : primary_slot[0];
  assign r_slot_now[3] = r_cross_x ? (r_cross_y ? primary_slot[3] : primary_slot[1]) : r_slot_now[2];

  always_ff @(posedge resolve_clk) begin
    if (rst) begin
      r_pending <= '0;
    end else if (advance) begin
      r_pending <= lookup_pending;
    end else begin
      r_pending <= r_pending & ~alloc_corner;
    end
  end

  always_ff @(posedge resolve_clk) begin
    if (advance) begin
      r_slot <= lookup_slot;
    end else begin
      r_slot <= primary_slot;
    end
  end

  // the pixel in resolve refreshes every slot it holds in each cycle
  logic [SLOTS-1:0] touch;
  logic [SLOTS-1:0] alloc_first_slot;
  logic [SLOTS-1:0] alloc_second_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      touch[s] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        touch[s] = touch[s] | (r_valid & r_resolved[c] & (primary_slot[c] == 6'(s)));
      end
      alloc_first_slot[s] = alloc_first & (first_slot == 6'(s));
      alloc_second_slot[s] = alloc_second & (second_slot == 6'(s));
    end
  end

  // ---------------------------------------------------------------------
  // Slot pool

  // A fresh pick is dropped when the compare of its own cycle hit it; that
  // pixel is now in resolve with the slot among its direct hits.
  logic [POOL-1:0] conflict;
  logic [POOL-1:0] consumed;
  logic [POOL-1:0] pool_open;
  logic [POOL-1:0] pool_ready_next;
  logic [1:0]      open_entry;
  logic            open_any;

  always_comb begin
    open_entry = '0;
    open_any = 1'b0;
    for (int e = 0; e < POOL; e++) begin
      conflict[e] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        conflict[e] = conflict[e] | (r_valid & r_direct[c] & (r_slot[c] == pool_slot[e]));
      end
      conflict[e] = conflict[e] & pool_fresh[e];
      consumed[e] = (alloc_first & (first_entry == 2'(e))) | (alloc_second & (second_entry == 2'(e)));
      pool_open[e] = ~(pool_fresh[e] | pool_ready[e]) | consumed[e] | conflict[e];
      pool_ready_next[e] = (pool_ready[e] & ~consumed[e]) | (pool_fresh[e] & ~conflict[e]);
    end
    for (int e = POOL - 1; e >= 0; e--) begin
      if (pool_open[e]) begin
        open_entry = 2'(e);
        open_any = 1'b1;
      end
    end
  end

  // Picks follow a rotating pointer, taking the first free slot at or after
  // it, so that a slot is reused about as late as possible after its release
  // and tiles that the next line needs stay cached.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] free_upper;
  logic [SLOTS-1:0] below_all;
  logic [SLOTS-1:0] below_upper;
  logic [SLOTS-1:0] pick_onehot;
  logic [SLOTS-1:0] pick_apply;
  logic [5:0]       pick_ptr;
  logic [5:0]       pick_slot;
  logic             pick_take;

  assign free = ~in_use & ~loading & ~reserved;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_upper[s] = free[s] & (6'(s) >= pick_ptr);
    end
    below_all = free << 1;
    below_upper = free_upper << 1;
    for (int d = 1; d < SLOTS; d = d * 2) begin
      below_all = below_all | (below_all << d);
      below_upper = below_upper | (below_upper << d);
    end
    pick_onehot = (|free_upper) ? (free_upper & ~below_upper) : (free & ~below_all);
    pick_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_slot = pick_slot | ({6{pick_onehot[s]}} & 6'(s));
    end
  end

  assign pick_take = open_any & (|free);
  assign pick_apply = pick_take ? pick_onehot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_fresh <= '0;
      pool_ready <= '0;
      pick_ptr <= '0;
    end else begin
      pool_ready <= pool_ready_next;
      if (pick_take) begin
        pick_ptr <= pick_slot + 6'd1;
      end
      for (int e = 0; e < POOL; e++) begin
        pool_fresh[e] <= pick_take & (open_entry == 2'(e));
      end
    end
  end

  for (genvar e = 0; e < POOL; e++) begin : gen_pool
    logic pool_clk;

    wrp_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      ((pick_take & (open_entry == 2'(e))) | rst),
      .test_enable (scan_en),
      .gated_clk   (pool_clk)
    );

    logic [5:0] entry_slot;

    always_ff @(posedge pool_clk) begin
      entry_slot <= pick_slot;
    end

    assign pool_slot[e] = entry_slot;
  end

  // ---------------------------------------------------------------------
  // Slot entries

  logic             complete;
  logic [5:0]       complete_slot;
  logic             a_leave;
  logic [SLOTS-1:0] release_slot;

  assign a_leave = advance & a_valid;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      release_slot[s] = a_leave & in_use[s] & (last_seq[s] == a_seq);
    end
  end

  // A pick that was given back keeps its tag, so it becomes valid again.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      in_use <= '0;
      loading <= '0;
      reserved <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        tag_valid[s] <= ~frame_begin & ((tag_valid[s] & ~pick_apply[s]) | alloc_first_slot[s] | alloc_second_slot[s] | (reserved[s] & in_use[s]));
        in_use[s] <= compare_ref[s] | touch[s] | (in_use[s] & ~release_slot[s]);
        loading[s] <= (loading[s] & ~(complete & (complete_slot == 6'(s)))) | alloc_first_slot[s] | alloc_second_slot[s];
        reserved[s] <= pick_apply[s] | (reserved[s] & ~in_use[s]);
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic tag_clk;
    logic seq_clk;

    wrp_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (alloc_first_slot[s] | alloc_second_slot[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    wrp_clock_gate u_seq_gate (
      .clk         (clk),
      .enable      (touch[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (seq_clk)
    );

    logic [7:0] entry_x;
    logic [7:0] entry_y;
    logic [6:0] entry_seq;

    always_ff @(posedge tag_clk) begin
      if (alloc_first_slot[s]) begin
        entry_x <= first_tile_x;
        entry_y <= first_tile_y;
      end else begin
        entry_x <= second_tile_x;
        entry_y <= second_tile_y;
      end
    end

    always_ff @(posedge seq_clk) begin
      entry_seq <= r_seq;
    end

    assign tag_x[s] = entry_x;
    assign tag_y[s] = entry_y;
    assign last_seq[s] = entry_seq;
  end

  // ---------------------------------------------------------------------
  // Tag stall

  // The pool count for the next cycle is exact and the queue space a lower
  // bound, so a pixel that enters resolve without a stall always finishes.
  logic [2:0] ready_next_count;
  logic [3:0] space_next;
  logic [2:0] capacity_next;
  logic [2:0] need_next;

  always_comb begin
    ready_next_count = '0;
    for (int e = 0; e < POOL; e++) begin
      ready_next_count = ready_next_count + 3'(pool_ready_next[e]);
    end
    space_next = fill_space - 4'(alloc_count);
    capacity_next = 3'd2;
    if (ready_next_count < capacity_next) begin
      capacity_next = ready_next_count;
    end
    if (space_next < 4'(capacity_next)) begin
      capacity_next = space_next[2:0];
    end
    need_next = advance ? lookup_need : r_need - 3'(alloc_count);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_stall <= 1'b0;
    end else begin
      tag_stall <= need_next > capacity_next;
    end
  end

  // ---------------------------------------------------------------------
  // Resolved reference

  logic       out_valid;
  logic [6:0] out_seq;
  logic [3:0][5:0] out_slot;
  logic [2:0] out_ix_low;
  logic [2:0] out_iy_low;
  logic [5:0] out_fx;
  logic [5:0] out_fy;

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= r_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    out_seq <= r_seq;
    out_slot <= r_slot_now;
    out_ix_low <= r_ix_low;
    out_iy_low <= r_iy_low;
    out_fx <= r_fx;
    out_fy <= r_fy;
  end

  assign ref_out.valid = out_valid;
  assign ref_out.seq = out_seq;
  assign ref_out.slot00 = out_slot[0];
  assign ref_out.slot01 = out_slot[1];
  assign ref_out.slot10 = out_slot[2];
  assign ref_out.slot11 = out_slot[3];
  assign ref_out.ix_low = out_ix_low;
  assign ref_out.iy_low = out_iy_low;
  assign ref_out.fx = out_fx;
  assign ref_out.fy = out_fy;

  // ---------------------------------------------------------------------
  // Fill queue

  logic [FILLS-1:0] write_first;
  logic [FILLS-1:0] write_second;
  logic [2:0]       alloc_next_index;

  assign alloc_next_index = alloc_ptr[2:0] + 3'd1;

  always_comb begin
    for (int e = 0; e < FILLS; e++) begin
      write_first[e] = alloc_first & (alloc_ptr[2:0] == 3'(e));
      write_second[e] = alloc_second & (alloc_next_index == 3'(e));
    end
  end

  for (genvar e = 0; e < FILLS; e++) begin : gen_fill
    logic fill_clk;

    wrp_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (write_first[e] | write_second[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    logic [5:0] entry_slot;
    logic [7:0] entry_x;
    logic [7:0] entry_y;

    always_ff @(posedge fill_clk) begin
      if (write_first[e]) begin
        entry_slot <= first_slot;
        entry_x <= first_tile_x;
        entry_y <= first_tile_y;
      end else begin
        entry_slot <= second_slot;
        entry_x <= second_tile_x;
        entry_y <= second_tile_y;
      end
    end

    assign fill_slot[e] = entry_slot;
    assign fill_tile_x[e] = entry_x;
    assign fill_tile_y[e] = entry_y;
  end

  // ---------------------------------------------------------------------
  // Fill requests

  logic        issue_valid;
  logic [7:0]  issue_tile_x;
  logic [7:0]  issue_tile_y;
  logic        offset_valid;
  logic [16:0] offset;
  logic [23:0] request_tile;
  logic        issue_load;
  logic        offset_load;
  logic        request_load;
  logic        issue_take;
  logic        issue_clk;
  logic        offset_clk;
  logic        request_clk;

  assign request_load = ~fill_req_valid | fill_req_ready;
  assign offset_load = ~offset_valid | request_load;
  assign issue_load = ~issue_valid | offset_load;
  assign issue_take = issue_load & (issue_ptr != alloc_ptr);

  wrp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load | rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  wrp_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_load | rst),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  wrp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // queue read, then ty * PITCH + tx, then the layer base
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_ptr != alloc_ptr;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_tile_x <= fill_tile_x[issue_ptr[2:0]];
    issue_tile_y <= fill_tile_y[issue_ptr[2:0]];
  end

  always_ff @(posedge offset_clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= issue_valid;
    end
  end

  always_ff @(posedge offset_clk) begin
    offset <= 17'(issue_tile_y) * 17'(layer_pitch) + 17'(issue_tile_x);
  end

  always_ff @(posedge request_clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
    end else begin
      fill_req_valid <= offset_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_tile <= layer_base + 24'(offset);
  end

  assign fill_req_addr = {request_tile, 8'h00};

  // ---------------------------------------------------------------------
  // Beat routing

  logic beat_take;

  assign beat_ready = ~bank_queue_full[beat_index[1:0]];
  assign beat_take = beat_valid & beat_ready;
  assign bank_write_valid = beat_take;
  assign bank_write_bank = beat_index[1:0];
  assign bank_write_addr = {fill_slot[beat_ptr], beat_index[3:2]};
  assign bank_write_data = beat_data;
  assign bank_write_last = &beat_index[3:2];

  // ---------------------------------------------------------------------
  // Fill completion

  // Every bank writes its four beats of each fill in order, so a fill is
  // complete once all four bank pointers have passed it.
  logic [3:0] bank_ptr_next [4];
  logic [3:0] alloc_ptr_next;
  logic [3:0] head_ptr_next;

  always_comb begin
    complete = head_ptr != alloc_ptr;
    for (int b = 0; b < 4; b++) begin
      bank_ptr_next[b] = bank_ptr[b] + 4'(bank_write_done[b]);
      complete = complete & (bank_ptr_next[b] != head_ptr);
    end
  end

  assign complete_slot = fill_slot[head_ptr[2:0]];
  assign alloc_ptr_next = alloc_ptr + 4'(alloc_count);
  assign head_ptr_next = head_ptr + 4'(complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      issue_ptr <= '0;
      beat_ptr <= '0;
      head_ptr <= '0;
      beat_index <= '0;
      fill_idle <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        bank_ptr[b] <= '0;
      end
    end else begin
      alloc_ptr <= alloc_ptr_next;
      issue_ptr <= issue_ptr + 4'(issue_take);
      beat_ptr <= beat_ptr + 3'(beat_take & (&beat_index));
      head_ptr <= head_ptr_next;
      beat_index <= beat_index + 4'(beat_take);
      fill_idle <= alloc_ptr_next == head_ptr_next;
      for (int b = 0; b < 4; b++) begin
        bank_ptr[b] <= bank_ptr_next[b];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Fill pending and slot release

  logic [3:0][5:0] tail_slot;
  logic [3:0]      tail_wait;
  logic [3:0]      hold_wait;
  logic [3:0]      wait_next;

  assign tail_slot[0] = tail_ref.slot00;
  assign tail_slot[1] = tail_ref.slot01;
  assign tail_slot[2] = tail_ref.slot10;
  assign tail_slot[3] = tail_ref.slot11;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tail_wait[c] = tail_ref.valid & loading[tail_slot[c]] & ~(complete & (complete_slot == tail_slot[c]));
      hold_wait[c] = a_wait[c] & ~(complete & (complete_slot == a_slot[c]));
    end
  end

  assign wait_next = advance ? tail_wait : hold_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_wait <= '0;
      fill_pending <= 1'b0;
    end else begin
      a_wait <= wait_next;
      fill_pending <= |wait_next;
    end
  end

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= tail_ref.valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    a_seq <= tail_ref.seq;
    a_slot <= tail_slot;
  end

endmodule
