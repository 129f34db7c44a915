// AXI4 read fabric and memory model with checks of the master's side
`timescale 1ns/1ps

module wrp_tb_axi_memory
  import wrp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           frame,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [1:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [1:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  typedef struct {
    int          serial;
    logic [1:0]  id;
    logic [31:0] address;
    int          length;
    int          beat;
    longint      ready;
  } burst_t;

  localparam int MAX_OUTSTANDING = 16;

  // options
  int latency = 40;
  int jitter = 15;
  int mesh_delay = 0;
  int interleave = 0;
  int arready_stall = 0;
  int error_every = 0;
  int hold_limit = 4000;

  // state
  burst_t bursts[$];
  longint cycle;
  int serial_next;
  int current_serial;
  logic arready_q;
  logic rvalid_q;
  int reset_edges;
  bit reset_seen;
  bit ar_pending;
  logic [1:0] ar_pending_id;
  logic [31:0] ar_pending_address;
  logic [7:0] ar_pending_length;
  int hold_cycles;

  // statistics
  int bursts_accepted [4] = '{0, 0, 0, 0};
  int beats_delivered = 0;
  int error_beats = 0;
  int error_beats_since_reset = 0;
  int max_outstanding = 0;

  initial begin
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("mesh_delay=%d", mesh_delay));
    void'($value$plusargs("interleave=%d", interleave));
    void'($value$plusargs("arready_stall=%d", arready_stall));
    void'($value$plusargs("error_every=%d", error_every));
    if (latency < 1)
      latency = 1;
    cycle = 0;
    serial_next = 0;
    current_serial = -1;
    arready_q = 1'b0;
    rvalid_q = 1'b0;
    reset_edges = 0;
    reset_seen = 1'b0;
    ar_pending = 1'b0;
    hold_cycles = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  // The port resets with the core, so nothing is accepted or delivered while rst_n is low.
  assign axi_arready = arready_q & rst_n;
  assign axi_rvalid = rvalid_q & rst_n;

  function automatic int find_serial(int serial);
    foreach (bursts[i])
      if (bursts[i].serial == serial)
        return i;
    return -1;
  endfunction

  // A tile can leave the cache only after the pixel that fetched it has left
  // bank read, at least 67 cycles after its lookup, so a second fill of one
  // tile within 48 cycles means that a lookup missed a tile that was there.
  // A tile is known by its frame, layer and address, and an address that n
  // tiles of the frame share may be filled n times in that time.
  localparam int REFETCH_CYCLES = 48;
  longint recent_fills [2][logic [31:0]][$];
  int recent_frame = -1;

  function automatic int tiles_sharing(int layer, logic [31:0] address);
    if (!tile_lists)
      return 1;
    return tiles_at(frame, layer, address);
  endfunction

  function automatic void check_refetch();
    int layer;
    int sharing;
    if (axi_arid != 2'd1 && axi_arid != 2'd2)
      return;
    if (frame != recent_frame) begin
      recent_fills[0].delete();
      recent_fills[1].delete();
      recent_frame = frame;
    end
    if (frame < 0)
      return;
    layer = int'(axi_arid) - 1;
    sharing = tiles_sharing(layer, axi_araddr);
    if (sharing == 0) begin
      report_error($sformatf("AXI: fill of %08h on ID %0d, which is no tile that frame %0d touches",
                             axi_araddr, axi_arid, frame));
      return;
    end
    while (recent_fills[layer][axi_araddr].size() > 0 && cycle - recent_fills[layer][axi_araddr][0] >= REFETCH_CYCLES)
      void'(recent_fills[layer][axi_araddr].pop_front());
    if (recent_fills[layer][axi_araddr].size() >= sharing)
      report_error($sformatf("AXI: tile %08h of ID %0d in frame %0d fetched again %0d cycles after its last fill",
                             axi_araddr, axi_arid, frame, cycle - recent_fills[layer][axi_araddr][0]));
    recent_fills[layer][axi_araddr].push_back(cycle);
  endfunction

  // index of the burst whose beat goes next, or -1
  function automatic int choose_burst(longint at_cycle);
    int candidates [3];
    int count;
    if (interleave == 0) begin
      if (bursts.size() > 0 && bursts[0].ready <= at_cycle)
        return 0;
      return -1;
    end
    count = 0;
    for (int id = 0; id < 3; id++) begin
      foreach (bursts[i]) begin
        if (bursts[i].id == 2'(id)) begin
          if (bursts[i].ready <= at_cycle) begin
            candidates[count] = i;
            count++;
          end
          break;
        end
      end
    end
    if (count == 0)
      return -1;
    return candidates[random_range(0, count - 1)];
  endfunction

  function automatic void check_request();
    int bytes;
    int id;
    id = int'(axi_arid);
    bytes = 16 * (int'(axi_arlen) + 1);
    if ($isunknown({axi_arid, axi_araddr, axi_arlen})) begin
      report_error("AXI: AR fields unknown with arvalid");
      return;
    end
    if (axi_araddr[3:0] != 4'h0)
      report_error($sformatf("AXI: araddr %08h not 16-byte aligned (ID %0d)", axi_araddr, id));
    if (int'(axi_araddr[11:0]) + bytes > 4096)
      report_error($sformatf("AXI: burst at %08h of %0d beats crosses 4 KB (ID %0d)", axi_araddr, axi_arlen + 1, id));
    case (id)
      0: begin
        if (axi_arlen > 8'd31)
          report_error($sformatf("AXI: mesh burst ARLEN %0d above 31", axi_arlen));
        if (int'(axi_araddr[8:0]) + bytes > 512)
          report_error($sformatf("AXI: mesh burst at %08h of %0d beats leaves its 512-byte row", axi_araddr, axi_arlen + 1));
      end
      1, 2: begin
        if (axi_arlen != 8'd15)
          report_error($sformatf("AXI: fill ARLEN %0d on ID %0d, expected 15", axi_arlen, id));
        if (axi_araddr[7:0] != 8'h00)
          report_error($sformatf("AXI: fill address %08h on ID %0d not tile aligned", axi_araddr, id));
        // a second fill of a tile whose fill is in flight means two valid tags are equal
        if (frame >= 0) begin
          int in_flight;
          in_flight = 0;
          foreach (bursts[i])
            if (bursts[i].id == axi_arid && bursts[i].address == axi_araddr)
              in_flight++;
          if (in_flight > 0 && in_flight >= tiles_sharing(id - 1, axi_araddr))
            report_error($sformatf("AXI: duplicate fill of tile %08h on ID %0d while its first fill is in flight", axi_araddr, id));
        end
      end
      default: report_error($sformatf("AXI: ARID %0d is not used by the block", id));
    endcase
  endfunction

  always @(posedge clk) begin
    int index;
    cycle++;

    if (!rst_n) begin
      bursts.delete();
      current_serial = -1;
      rvalid_q <= 1'b0;
      axi_rdata <= 'x;
      arready_q <= 1'b1;
      ar_pending = 1'b0;
      hold_cycles = 0;
      error_beats_since_reset = 0;
      recent_fills[0].delete();
      recent_fills[1].delete();
      reset_edges++;
      // the block's outputs clear within the synchronizer and port register delay
      if (reset_edges > 3) begin
        reset_seen = 1'b1;
        if (axi_arvalid !== 1'b0)
          report_error($sformatf("AXI: arvalid is %b during core reset", axi_arvalid));
        if (axi_rready !== 1'b0)
          report_error($sformatf("AXI: rready is %b during core reset", axi_rready));
      end
    end else begin
      reset_edges = 0;

      if (reset_seen && $isunknown({axi_arvalid, axi_rready}))
        report_error($sformatf("AXI: arvalid %b or rready %b unknown after reset", axi_arvalid, axi_rready));

      // R channel
      if (rvalid_q && axi_rready === 1'b1) begin
        index = find_serial(current_serial);
        beats_delivered++;
        bursts[index].beat++;
        if (bursts[index].beat > bursts[index].length)
          bursts.delete(index);
        current_serial = -1;
        hold_cycles = 0;
      end else if (rvalid_q) begin
        hold_cycles++;
        if (hold_cycles == hold_limit)
          report_error($sformatf("AXI: rready held low for %0d cycles with a beat waiting", hold_limit));
      end

      // AR channel
      if (ar_pending) begin
        if (axi_arvalid !== 1'b1)
          report_error("AXI: arvalid dropped before arready");
        else if (axi_arid !== ar_pending_id || axi_araddr !== ar_pending_address || axi_arlen !== ar_pending_length)
          report_error("AXI: AR fields changed while arvalid waited for arready");
      end
      ar_pending = 1'b0;
      if (axi_arvalid === 1'b1) begin
        if (arready_q) begin
          burst_t burst;
          check_request();
          check_refetch();
          burst.serial = serial_next;
          burst.id = axi_arid;
          burst.address = {axi_araddr[31:4], 4'h0};
          burst.length = int'(axi_arlen);
          burst.beat = 0;
          burst.ready = cycle + frame_timing(frame, 0, latency) + random_range(0, frame_timing(frame, 1, jitter))
                        + ((axi_arid == 2'd0) ? frame_timing(frame, 2, mesh_delay) : 0);
          serial_next++;
          bursts.push_back(burst);
          bursts_accepted[axi_arid]++;
          if (bursts.size() > max_outstanding)
            max_outstanding = bursts.size();
        end else begin
          ar_pending = 1'b1;
          ar_pending_id = axi_arid;
          ar_pending_address = axi_araddr;
          ar_pending_length = axi_arlen;
        end
      end else if (axi_arvalid !== 1'b0 && reset_seen) begin
        report_error($sformatf("AXI: arvalid is %b", axi_arvalid));
      end

      arready_q <= (bursts.size() < MAX_OUTSTANDING) && (random_range(0, 99) >= arready_stall);

      // next beat, held until it is taken
      if (current_serial < 0) begin
        index = choose_burst(cycle + 1);
        if (index >= 0) begin
          bit error_beat;
          current_serial = bursts[index].serial;
          error_beat = (error_every > 0) && ((beats_delivered + 1) % error_every == 0);
          if (error_beat) begin
            error_beats++;
            error_beats_since_reset++;
          end
          rvalid_q <= 1'b1;
          axi_rid <= bursts[index].id;
          axi_rdata <= memory_beat(bursts[index].address + 32'(16 * bursts[index].beat));
          axi_rresp <= error_beat ? 2'b10 : 2'b00;
          axi_rlast <= (bursts[index].beat == bursts[index].length);
        end else begin
          rvalid_q <= 1'b0;
          axi_rdata <= 'x;
        end
      end
    end
  end

endmodule
