// Unit testbench of wrp_pix_out: credits under random returns, holds and resets
`timescale 1ns / 1ps
module tb_pix_out;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        advance;
  logic        other_stall = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_eof = 1'b0;
  logic [29:0] in_data = '0;
  logic        pix_valid;
  logic [29:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_credit = 1'b0;
  logic        credit_stall;
  logic        pixel_sent;
  logic        frame_sent;

  wrp_pix_out dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .advance      (advance),
    .in_valid     (in_valid),
    .in_sof       (in_sof),
    .in_eol       (in_eol),
    .in_eof       (in_eof),
    .in_data      (in_data),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_credit   (pix_credit),
    .credit_stall (credit_stall),
    .pixel_sent   (pixel_sent),
    .frame_sent   (frame_sent)
  );

  always #1 clk = ~clk;

  // the global enable, from registered status bits as in the raster
  assign advance = !credit_stall && !other_stall;

  // Upstream last stage: a new pixel on every advance. Data carry a sequence number and
  // the flags follow from it, so the consumer can check order and repeats.
  int unsigned next_sequence = 0;
  int unsigned valid_percent = 80;
  int unsigned stall_percent = 20;

  function automatic logic [2:0] flags_of(int unsigned number);
    return {number % 37 == 0, number % 7 == 6, number % 37 == 36};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      other_stall <= 1'b0;
    end else begin
      other_stall <= ($urandom_range(99) < stall_percent);
      if (advance) begin
        if ($urandom_range(99) < valid_percent) begin
          in_valid <= 1'b1;
          in_data <= 30'(next_sequence);
          {in_sof, in_eol, in_eof} <= flags_of(next_sequence);
          next_sequence <= next_sequence + 1;
        end else begin
          in_valid <= 1'b0;
          in_data <= 30'($urandom);
          {in_sof, in_eol, in_eof} <= 3'($urandom);
        end
      end
    end
  end

  // Consumer: holds the credits that the block does not, returns each one after a
  // random delay and at most one a cycle, and clears its state with the core reset.
  int          consumer_credits = 16;
  int unsigned expected_sequence = 0;
  int          return_delay_max = 12;
  longint      cycle = 0;
  longint      due [$];
  int          errors = 0;
  int          received = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      pix_credit <= 1'b0;
      due.delete();
      consumer_credits = 16;
    end else begin
      if (pix_valid) begin
        received++;
        if (consumer_credits <= 0) begin
          errors++;
          $display("pixel %0d left without a credit", pix_data);
        end
        consumer_credits--;
        if (int'(pix_data) != expected_sequence) begin
          errors++;
          $display("pixel %0d, expected %0d (repeat or loss)", pix_data, expected_sequence);
        end
        if ({pix_sof, pix_eol, frame_sent} != flags_of(expected_sequence)) begin
          errors++;
          $display("flags of pixel %0d wrong", pix_data);
        end
        expected_sequence = int'(pix_data) + 1;
        due.push_back(cycle + longint'($urandom_range(return_delay_max)));
      end else if (pix_sof || pix_eol || frame_sent) begin
        errors++;
        $display("flag without pix_valid");
      end
      if (pixel_sent !== pix_valid) begin
        errors++;
        $display("pixel_sent differs from pix_valid");
      end
      pix_credit <= 1'b0;
      if (due.size() != 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        pix_credit <= 1'b1;
        consumer_credits++;
      end
    end
  end

  // phases: mixed, full rate with the nominal 4-cycle return, slow returns, resets
  task automatic phase(int cycles, int valid_p, int stall_p, int delay_max);
    valid_percent = valid_p;
    stall_percent = stall_p;
    return_delay_max = delay_max;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_now(int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    expected_sequence = next_sequence;
  endtask

  initial begin
    int sent_before;
    longint start;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    phase(50000, 80, 20, 12);
    phase(50000, 100, 0, 40);
    phase(50000, 50, 50, 3);

    // full rate: a fixed return after 4 cycles must never stall
    valid_percent = 100;
    stall_percent = 0;
    return_delay_max = 0;
    reset_now(4);
    sent_before = received;
    start = cycle;
    repeat (2000) @(posedge clk);
    if (received - sent_before < 1990) begin
      errors++;
      $display("only %0d pixels in 2000 cycles at full rate", received - sent_before);
    end

    // resets in mid-traffic, in random cycles
    for (int n = 0; n < 200; n++) begin
      phase($urandom_range(1, 60), 90, 10, 20);
      reset_now($urandom_range(1, 4));
    end

    phase(50000, 70, 30, 30);
    if (errors != 0 || received < 50000) $fatal(1, "FAIL pix_out: %0d errors, %0d pixels", errors, received);
    $display("PASS pix_out: %0d pixels", received);
    $finish;
  end

endmodule
