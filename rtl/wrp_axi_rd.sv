// AXI4 read master shared by the mesh blender and the two fill engines
//
// Three sources (ID 0 mesh, 1 inset fill, 2 periphery fill) are arbitrated
// round robin into the AR register, which is the port itself. R beats are
// registered at the port, then pass a three-entry skid queue whose head is
// offered to the source that its ID names. axi_rready is a flop that promises
// room for every beat that can still arrive, so a stalled source never loses
// a beat. Beats of other IDs wait behind a stalled head.
module wrp_axi_rd (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // mesh source
  input  logic         mesh_req_valid,
  input  logic [31:0]  mesh_req_addr,
  input  logic [7:0]   mesh_req_len,
  output logic         mesh_req_ready,
  output logic         mesh_beat_valid,
  input  logic         mesh_beat_ready,

  // inset fill source
  input  logic         inset_req_valid,
  input  logic [31:0]  inset_req_addr,
  output logic         inset_req_ready,
  output logic         inset_beat_valid,
  input  logic         inset_beat_ready,

  // periphery fill source
  input  logic         periph_req_valid,
  input  logic [31:0]  periph_req_addr,
  output logic         periph_req_ready,
  output logic         periph_beat_valid,
  input  logic         periph_beat_ready,

  // beat data, common to all sources
  output logic [127:0] beat_data,

  // AXI4 read port
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,

  // status
  output logic         axi_error_event,
  output logic         idle
);

  localparam int QUEUE_DEPTH = 3;

  // round-robin grant
  logic [2:0]  request;
  logic [2:0]  grant;
  logic [1:0]  last_grant;
  logic        ar_load;
  logic [1:0]  grant_id;
  logic [31:0] grant_addr;
  logic [7:0]  grant_len;
  logic        ar_clk;

  assign request = {periph_req_valid, inset_req_valid, mesh_req_valid};

  always_comb begin
    grant = 3'b000;
    case (last_grant)
      2'd0: begin
        if (request[1]) grant = 3'b010;
        else if (request[2]) grant = 3'b100;
        else if (request[0]) grant = 3'b001;
      end
      2'd1: begin
        if (request[2]) grant = 3'b100;
        else if (request[0]) grant = 3'b001;
        else if (request[1]) grant = 3'b010;
      end
      default: begin
        if (request[0]) grant = 3'b001;
        else if (request[1]) grant = 3'b010;
        else if (request[2]) grant = 3'b100;
      end
    endcase
  end

  always_comb begin
    grant_id = 2'd0;
    grant_addr = mesh_req_addr;
    grant_len = mesh_req_len;
    if (grant[1]) begin
      grant_id = 2'd1;
      grant_addr = inset_req_addr;
      grant_len = 8'd15;
    end
    if (grant[2]) begin
      grant_id = 2'd2;
      grant_addr = periph_req_addr;
      grant_len = 8'd15;
    end
  end

  // The AR register takes a request only while empty, so the sources see a
  // ready from flops and only arvalid itself depends on axi_arready.
  assign ar_load = ~axi_arvalid & (|request);
  assign mesh_req_ready = ~axi_arvalid & grant[0];
  assign inset_req_ready = ~axi_arvalid & grant[1];
  assign periph_req_ready = ~axi_arvalid & grant[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      last_grant <= 2'd2;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
      last_grant <= grant_id;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // AR payload
  wrp_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load | rst),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (rst) begin
      axi_arid <= 2'd0;
      axi_araddr <= 32'd0;
      axi_arlen <= 8'd0;
    end else begin
      axi_arid <= grant_id;
      axi_araddr <= grant_addr;
      axi_arlen <= grant_len;
    end
  end

  // R port register
  logic         port_valid;
  logic [1:0]   port_id;
  logic [1:0]   port_resp;
  logic [127:0] port_data;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_id <= 2'd0;
      port_resp <= 2'd0;
      axi_error_event <= 1'b0;
    end else begin
      port_valid <= axi_rvalid & axi_rready;
      port_id <= axi_rid;
      port_resp <= axi_rresp;
      axi_error_event <= port_valid & (port_resp != 2'd0);
    end
  end

  wrp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (axi_rready | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= axi_rdata;
  end

  // skid queue
  logic [127:0] queue_data [QUEUE_DEPTH];
  logic [1:0]   queue_id [QUEUE_DEPTH];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [1:0]   count;
  logic [1:0]   head_id;
  logic         head_valid;
  logic         pop;
  logic         head_ready;
  logic [2:0]   committed;

  assign head_valid = count != 2'd0;
  assign head_id = queue_id[read_index];
  assign beat_data = queue_data[read_index];

  assign mesh_beat_valid = head_valid & (head_id == 2'd0);
  assign inset_beat_valid = head_valid & (head_id == 2'd1);
  assign periph_beat_valid = head_valid & (head_id == 2'd2);

  // a beat of the unused ID 3 is dropped
  always_comb begin
    case (head_id)
      2'd0: head_ready = mesh_beat_ready;
      2'd1: head_ready = inset_beat_ready;
      2'd2: head_ready = periph_beat_ready;
      default: head_ready = 1'b1;
    endcase
  end

  assign pop = head_valid & head_ready;

  // Beats already promised: those queued after this cycle, the one in the
  // port register, and one more that may be accepted now.
  assign committed = 3'(count) + 3'(port_valid) - 3'(pop) + 3'(axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 2'd0;
      axi_rready <= 1'b0;
    end else begin
      if (port_valid) begin
        write_index <= (write_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
      count <= count + 2'(port_valid) - 2'(pop);
      axi_rready <= committed < 3'(QUEUE_DEPTH);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    wrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((port_valid & (write_index == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data;
    logic [1:0]   id;

    always_ff @(posedge entry_clk) begin
      data <= port_data;
      id <= port_id;
    end

    assign queue_data[i] = data;
    assign queue_id[i] = id;
  end

  assign idle = ~axi_arvalid & ~port_valid & ~head_valid;

`ifndef SYNTHESIS
  // checks start after the first reset, since a random start state can break them
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // The promise above must hold the queue within its depth.
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(port_valid && !pop && count == 2'(QUEUE_DEPTH)))
        else $error("wrp_axi_rd: skid queue overflow");
    end
  end
`endif

endmodule
