// APB3 slave on pclk, passing one transfer at a time to the register file on clk.
// The pclk side holds the address and write data in flops without reset and raises a
// request level; the core side issues cfg_req, holds the answer and raises an acknowledge
// level, and both levels cross through two-flop synchronizers in a four-phase handshake.
// While the core is in reset, as seen through its own synchronizer, a transfer ends at once
// with an error and a request already up is withdrawn.
module wrp_apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // bits 1:0 select a byte and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // register file
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error
);

  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_in_reset;
  logic [31:0] answer_data;
  logic        answer_error;

  // APB control inputs
  logic select_seen;
  logic enable_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      select_seen <= 1'b0;
      enable_seen <= 1'b0;
    end else begin
      select_seen <= apb_psel;
      enable_seen <= apb_penable;
    end
  end

  // The registered access phase still shows a transfer for two cycles after its
  // pready, so a transfer is taken only once until penable has been seen low.
  logic done;
  logic access;
  logic start;
  logic reject;
  logic withdraw;
  logic finish;
  logic respond;

  assign access = select_seen && enable_seen && !done;
  assign reject = access && !request && core_in_reset;
  assign start = access && !request && !core_in_reset && !acknowledge_seen;
  assign withdraw = request && core_in_reset;
  assign finish = request && !core_in_reset && acknowledge_seen;
  assign respond = reject || withdraw || finish;

  always_ff @(posedge pclk) begin
    if (prst) begin
      done <= 1'b0;
    end else if (respond) begin
      done <= 1'b1;
    end else if (!enable_seen) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (withdraw || finish) begin
      request <= 1'b0;
    end
  end

  // Address and write data for the core. These flops have no reset and their gate
  // leaves out prst, so a presetn in mid-transfer cannot change what the core reads.
  // The APB inputs are still stable here because the transfer has had no pready.
  logic        hold_clk;
  logic        hold_write;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;

  wrp_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= apb_pwrite;
    hold_addr <= apb_paddr[11:2];
    hold_wdata <= apb_pwdata;
  end

  assign cfg_write = hold_write;
  assign cfg_addr = {hold_addr, 2'b00};
  assign cfg_wdata = hold_wdata;

  // APB response
  logic response_clk;

  wrp_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond | prst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (prst) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= finish ? answer_data : 32'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= reject || withdraw || (finish && answer_error);
    end
  end

  // The two synchronizers into pclk keep running through presetn, so that the
  // bridge sees the true acknowledge and core reset in its first cycle after it.
  wrp_sync u_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  wrp_sync u_core_reset_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_in_reset)
  );

  // core side
  logic request_seen;
  logic pending;

  wrp_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  assign cfg_req = request_seen && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (cfg_req) begin
      pending <= 1'b1;
    end else if (cfg_ack) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (cfg_ack) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Answer held for the pclk side. Like the address, it has no reset: a core reset drops
  // the acknowledge at once, but pclk can still see it high for two cycles and then
  // takes this answer, which must not change under it.
  logic answer_clk;

  wrp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (cfg_ack),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= cfg_rdata;
    answer_error <= cfg_error;
  end

endmodule
