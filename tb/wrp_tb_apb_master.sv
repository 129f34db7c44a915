// APB3 requester on pclk, one transfer at a time
`timescale 1ns/1ps

module wrp_tb_apb_master
  import wrp_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int wait_limit = 64;

  // the last transfer
  bit busy;
  bit issued = 1'b0;
  realtime start_time = 0.0;
  realtime setup_time = 0.0;
  realtime end_time = 0.0;
  int wait_states = 0;
  int max_wait_states;
  int transfers;
  int lost_transfers;
  event setup_edge;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    busy = 1'b0;
    max_wait_states = 0;
    transfers = 0;
    lost_transfers = 0;
  end

  task automatic idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic lose(output int status);
    if (issued)
      lost_transfers++;
    idle_bus();
    status = APB_LOST;
    end_time = $realtime;
    busy = 1'b0;
  endtask

  // The bus is driven and sampled on the falling edge of pclk, away from
  // the edge on which the block samples. A call while pclk is low drives
  // the setup phase at once, so a call right after a reset ends makes a
  // transfer in the first cycle. A transfer cut by presetn is LOST.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int status);
    rdata = '0;
    issued = 1'b0;
    if (busy) begin
      report_error("APB: overlapping transfers in the testbench");
      status = APB_LOST;
      return;
    end
    busy = 1'b1;
    if (pclk !== 1'b0)
      @(negedge pclk);
    if (presetn !== 1'b1) begin
      lose(status);
      return;
    end

    // setup phase
    issued = 1'b1;
    transfers++;
    start_time = $realtime;
    setup_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk or negedge presetn);
    if (presetn !== 1'b1) begin
      lose(status);
      return;
    end
    setup_time = $realtime;
    -> setup_edge;

    // access phase until pready
    @(negedge pclk or negedge presetn);
    if (presetn !== 1'b1) begin
      lose(status);
      return;
    end
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        report_error($sformatf("APB: pready is %b in the access phase at %03h", apb_pready, address));
      wait_states++;
      if (wait_states == wait_limit) begin
        report_error($sformatf("APB: no pready after %0d cycles, %s at %03h", wait_limit, write ? "write" : "read", address));
        lose(status);
        return;
      end
      @(negedge pclk or negedge presetn);
      if (presetn !== 1'b1) begin
        lose(status);
        return;
      end
    end

    // the transfer completes on the next rising edge
    if (wait_states > max_wait_states)
      max_wait_states = wait_states;
    if ($isunknown(apb_pslverr))
      report_error($sformatf("APB: pslverr unknown at %03h", address));
    status = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
    if (!write) begin
      rdata = apb_prdata;
      if (status == APB_OKAY && $isunknown(apb_prdata))
        report_error($sformatf("APB: prdata %h unknown at %03h", apb_prdata, address));
    end
    @(posedge pclk or negedge presetn);
    if (presetn !== 1'b1) begin
      lose(status);
      return;
    end
    end_time = $realtime;
    @(negedge pclk or negedge presetn);
    idle_bus();
    busy = 1'b0;
  endtask

endmodule
