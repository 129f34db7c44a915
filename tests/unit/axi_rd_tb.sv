// Unit testbench of the AXI read master: port registers, arbitration and beat routing
`timescale 1ns / 1ps

module axi_rd_tb;

  localparam int REQUESTS = 400;
  localparam int CYCLES = 60000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;

  logic [2:0]   req_valid = '0;
  logic [2:0][31:0] req_addr;
  logic [7:0]   mesh_len = '0;
  logic [2:0]   req_ready;
  logic [2:0]   beat_valid;
  logic [2:0]   beat_ready = '0;
  logic [127:0] beat_data;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [1:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_error_event;
  logic         idle;

  wrp_axi_rd dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .mesh_req_valid    (req_valid[0]),
    .mesh_req_addr     (req_addr[0]),
    .mesh_req_len      (mesh_len),
    .mesh_req_ready    (req_ready[0]),
    .mesh_beat_valid   (beat_valid[0]),
    .mesh_beat_ready   (beat_ready[0]),
    .inset_req_valid   (req_valid[1]),
    .inset_req_addr    (req_addr[1]),
    .inset_req_ready   (req_ready[1]),
    .inset_beat_valid  (beat_valid[1]),
    .inset_beat_ready  (beat_ready[1]),
    .periph_req_valid  (req_valid[2]),
    .periph_req_addr   (req_addr[2]),
    .periph_req_ready  (req_ready[2]),
    .periph_beat_valid (beat_valid[2]),
    .periph_beat_ready (beat_ready[2]),
    .beat_data         (beat_data),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_error_event   (axi_error_event),
    .idle              (idle)
  );

  always #0.5 clk = ~clk;

  // Bursts of each source in order, with pointers for the AR check, the
  // fabric and the beat sink.
  logic [31:0] burst_addr [3][REQUESTS];
  logic [7:0]  burst_len [3][REQUESTS];
  int          issued [3];
  int          ar_count [3];
  int          fabric_burst [3];
  int          fabric_beat [3];
  int          sink_burst [3];
  int          sink_beat [3];
  int          sent [3];
  int          received [3];
  int          errors = 0;
  int          error_beats = 0;
  int          error_events = 0;
  logic [2:0]  taken = '0;
  logic        held_valid = 1'b0;
  logic [1:0]  held_id;
  logic [31:0] held_addr;
  logic [7:0]  held_len;
  int          pick;

  function automatic logic [127:0] beat_word(int id, logic [31:0] addr, int beat);
    return {32'(id), addr, 32'(beat), 32'hC0DE0000 | 32'(id)};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // sources
  always @(negedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 3; s++) begin
        if (req_valid[s] && !taken[s]) begin
          req_valid[s] = 1'b1;
        end else if (issued[s] < REQUESTS && $urandom_range(3) == 0) begin
          req_valid[s] = 1'b1;
          req_addr[s] = {$urandom} & 32'hFFFF_FFF0;
          if (s == 0) begin
            mesh_len = 8'($urandom_range(3));
          end
        end else begin
          req_valid[s] = 1'b0;
        end
      end
      beat_ready = 3'($urandom);
      axi_arready = ($urandom_range(2) != 0);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      // beat sinks
      if (axi_error_event) begin
        error_events++;
      end
      if ($onehot0(beat_valid) == 1'b0) begin
        fail("two sources offered a beat at once");
      end
      for (int s = 0; s < 3; s++) begin
        if (beat_valid[s] && beat_ready[s]) begin
          if (sink_burst[s] >= ar_count[s]) begin
            fail($sformatf("beat for source %0d without a burst", s));
          end else if (beat_data != beat_word(s, burst_addr[s][sink_burst[s]], sink_beat[s])) begin
            fail($sformatf("source %0d got %h, expected beat %0d of %h", s, beat_data, sink_beat[s], burst_addr[s][sink_burst[s]]));
          end
          received[s]++;
          sink_beat[s]++;
          if (sink_beat[s] > int'(burst_len[s][sink_burst[s]])) begin
            sink_beat[s] = 0;
            sink_burst[s]++;
          end
        end
      end

      // R fabric: interleaves IDs beat by beat and holds a beat until rready
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 2'd0) begin
          error_beats++;
        end
        sent[axi_rid]++;
        fabric_beat[axi_rid]++;
        if (fabric_beat[axi_rid] > int'(burst_len[axi_rid][fabric_burst[axi_rid]])) begin
          fabric_beat[axi_rid] = 0;
          fabric_burst[axi_rid]++;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        axi_rvalid <= 1'b0;
        pick = $urandom_range(2);
        if ($urandom_range(4) != 0 && fabric_burst[pick] < ar_count[pick]) begin
          axi_rvalid <= 1'b1;
          axi_rid <= 2'(pick);
          axi_rdata <= beat_word(pick, burst_addr[pick][fabric_burst[pick]], fabric_beat[pick]);
          axi_rresp <= ($urandom_range(15) == 0) ? 2'd2 : 2'd0;
        end
      end

      // AR port: stable while waiting, and in each source's order
      if (held_valid) begin
        if (!axi_arvalid || axi_arid != held_id || axi_araddr != held_addr || axi_arlen != held_len) begin
          fail("AR changed while waiting for arready");
        end
      end
      held_valid <= axi_arvalid && !axi_arready;
      held_id <= axi_arid;
      held_addr <= axi_araddr;
      held_len <= axi_arlen;
      if (axi_arvalid && axi_arready) begin
        if (axi_arid > 2'd2 || ar_count[axi_arid] >= issued[axi_arid]) begin
          fail($sformatf("AR with ID %0d that no source asked for", axi_arid));
        end else begin
          if (burst_addr[axi_arid][ar_count[axi_arid]] != axi_araddr || burst_len[axi_arid][ar_count[axi_arid]] != axi_arlen) begin
            fail($sformatf("AR ID %0d: %h len %0d, expected %h len %0d", axi_arid, axi_araddr, axi_arlen, burst_addr[axi_arid][ar_count[axi_arid]], burst_len[axi_arid][ar_count[axi_arid]]));
          end
          ar_count[axi_arid]++;
        end
      end

      // source handshakes
      for (int s = 0; s < 3; s++) begin
        taken[s] <= req_valid[s] && req_ready[s];
        if (req_valid[s] && req_ready[s]) begin
          burst_addr[s][issued[s]] = req_addr[s];
          burst_len[s][issued[s]] = (s == 0) ? mesh_len : 8'd15;
          issued[s]++;
        end
      end
    end
  end

  initial begin
    for (int s = 0; s < 3; s++) begin
      req_addr[s] = '0;
      ar_count[s] = 0;
      fabric_burst[s] = 0;
      fabric_beat[s] = 0;
      sink_burst[s] = 0;
      sink_beat[s] = 0;
      sent[s] = 0;
      received[s] = 0;
      issued[s] = 0;
    end
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (CYCLES) @(posedge clk);
    for (int s = 0; s < 3; s++) begin
      if (issued[s] != REQUESTS || ar_count[s] != REQUESTS || sink_burst[s] != REQUESTS || sent[s] != received[s]) begin
        fail($sformatf("source %0d: %0d requests, %0d bursts, %0d bursts received", s, issued[s], ar_count[s], sink_burst[s]));
      end
    end
    if (error_events != error_beats) begin
      fail($sformatf("%0d error beats but %0d error events", error_beats, error_events));
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    if (errors == 0) begin
      $display("PASS axi_rd: %0d, %0d, %0d beats routed, %0d error beats", received[0], received[1], received[2], error_beats);
    end else begin
      $display("FAIL axi_rd: %0d errors", errors);
    end
    $finish;
  end

endmodule
