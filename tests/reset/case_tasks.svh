// Register access and a whole case for the reset benches, included in
// the module body after its failure count and models

  task automatic fail(string text);
    failures++;
    $display("FAIL %0.3f ns: %s", $realtime, text);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask
  // ------------------------------------------------------------------
  // APB

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int status;
    u_apb.transfer(1'b1, address, data, rdata, status);
    if (status != APB_OKAY)
      fail($sformatf("APB write of %08h to %03h refused", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] rdata);
    int status;
    u_apb.transfer(1'b0, address, '0, rdata, status);
    if (status != APB_OKAY)
      fail($sformatf("APB read of %03h refused", address));
  endtask

  task automatic write_frame(int frame);
    for (int i = 0; i < write_count; i++)
      if (frame_of_write(i) == frame)
        write_register(address_of_write(i), data_of_write(i));
  endtask

  task automatic run_case();
    logic [31:0] rdata;
    int polls;

    for (int frame = 0; frame < frames; frame++) begin
      write_frame(frame);
      write_register(REG_CTRL, 32'h3);
      polls = 0;
      do begin
        pclk_cycles(4);
        read_register(REG_CTRL, rdata);
        polls++;
      end while (rdata[1] !== 1'b0 && polls < 4000);
      if (rdata[1] !== 1'b0)
        fail($sformatf("frame %0d: COMMIT still set", frame));
      write_register(REG_CTRL, 32'h0);
    end

    while (!u_consumer.done)
      @(posedge clk);

    polls = 0;
    do begin
      pclk_cycles(10);
      read_register(REG_STATUS, rdata);
      polls++;
    end while (rdata[0] !== 1'b1 && polls < 200);
    if (rdata[0] !== 1'b1)
      fail($sformatf("STATUS.IDLE not set after the last frame, STATUS %08h", rdata));
    read_register(REG_FRAME_COUNT, rdata);
    if (rdata[15:0] != 16'(frames))
      fail($sformatf("FRAME_COUNT reads %0d after %0d frames", rdata[15:0], frames));
  endtask
