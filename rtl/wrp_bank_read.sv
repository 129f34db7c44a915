// Cache banks, bank write queues and footprint select of one layer
//
// The bank address stage turns a resolved footprint into one read per bank
// it touches, and the banks are read as the pixel leaves that stage. The read
// words are taken straight from the banks in the next cycle and captured at
// its end whatever advance does, so a held pixel selects from the capture
// registers. Fill beats wait in a queue per bank and are written in any cycle
// in which that bank is not read.
module wrp_bank_read
  import wrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  // The sequence number of tail_ref is for slot release in tile fetch.
  // verilator lint_off UNUSEDSIGNAL
  input  tile_ref_t    tail_ref,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         bank_write_valid,
  input  logic [1:0]   bank_write_bank,
  input  logic [7:0]   bank_write_addr,
  input  logic [127:0] bank_write_data,
  input  logic         bank_write_last,
  output logic [3:0]   bank_queue_full,
  output logic [3:0]   bank_write_done,
  output footprint_t   footprint
);

  logic advance_clk;

  wrp_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // ---------------------------------------------------------------------
  // Bank addresses

  // Corner c is (i + c[0], j + c[1]). Its bank is its row parity and word
  // parity, and a bank of the other word parity is read only when i & 3 is 3.
  logic [3:0][5:0] tail_slot;
  logic [1:0][3:0] column;
  logic [1:0][3:0] row;
  logic [3:0][1:0] corner_bank;
  logic [3:0][1:0] corner_lane;
  logic [3:0][7:0] corner_addr;
  logic [3:0]      bank_read;
  logic [3:0][7:0] bank_addr;

  assign tail_slot[0] = tail_ref.slot00;
  assign tail_slot[1] = tail_ref.slot01;
  assign tail_slot[2] = tail_ref.slot10;
  assign tail_slot[3] = tail_ref.slot11;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      column[d] = {1'b0, tail_ref.ix_low} + 4'(d);
      row[d] = {1'b0, tail_ref.iy_low} + 4'(d);
    end
    for (int c = 0; c < 4; c++) begin
      corner_bank[c] = {row[c / 2][0], column[c % 2][2]};
      corner_lane[c] = column[c % 2][1:0];
      corner_addr[c] = {tail_slot[c], row[c / 2][2:1]};
    end
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      bank_addr[b] = '0;
      for (int c = 0; c < 4; c++) begin
        if (corner_bank[c] == 2'(b)) begin
          bank_read[b] = tail_ref.valid;
          bank_addr[b] = corner_addr[c];
        end
      end
    end
  end

  logic            a_valid;
  logic [3:0]      a_read;
  logic [3:0][7:0] a_addr;
  logic [3:0][1:0] a_bank;
  logic [3:0][1:0] a_lane;
  logic [5:0]      a_fx;
  logic [5:0]      a_fy;

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_read <= '0;
    end else begin
      a_valid <= tail_ref.valid;
      a_read <= bank_read;
    end
  end

  always_ff @(posedge advance_clk) begin
    a_addr <= bank_addr;
    a_bank <= corner_bank;
    a_lane <= corner_lane;
    a_fx <= tail_ref.fx;
    a_fy <= tail_ref.fy;
  end

  // ---------------------------------------------------------------------
  // Write queues and banks

  logic [3:0]         read_now;
  logic [3:0]         push;
  logic [3:0]         pop;
  logic [3:0]         head_valid;
  logic [3:0]         head_last;
  logic [7:0]         head_addr [4];
  logic [127:0]       head_data [4];
  logic [3:0]         sram_ce;
  logic [3:0]         sram_we;
  logic [7:0]         sram_addr [4];
  logic [127:0]       sram_rdata [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_now[b] = advance & a_read[b];
      push[b] = bank_write_valid & (bank_write_bank == 2'(b));
      pop[b] = head_valid[b] & ~read_now[b];
      sram_ce[b] = read_now[b] | head_valid[b];
      sram_we[b] = ~read_now[b];
      sram_addr[b] = read_now[b] ? a_addr[b] : head_addr[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_done <= '0;
    end else begin
      bank_write_done <= pop & head_last;
    end
  end

  wrp_bank_queue u_queue_0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push[0]),
    .push_addr  (bank_write_addr),
    .push_data  (bank_write_data),
    .push_last  (bank_write_last),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_addr  (head_addr[0]),
    .head_data  (head_data[0]),
    .head_last  (head_last[0]),
    .full       (bank_queue_full[0])
  );

  wrp_bank_queue u_queue_1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push[1]),
    .push_addr  (bank_write_addr),
    .push_data  (bank_write_data),
    .push_last  (bank_write_last),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_addr  (head_addr[1]),
    .head_data  (head_data[1]),
    .head_last  (head_last[1]),
    .full       (bank_queue_full[1])
  );

  wrp_bank_queue u_queue_2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push[2]),
    .push_addr  (bank_write_addr),
    .push_data  (bank_write_data),
    .push_last  (bank_write_last),
    .pop        (pop[2]),
    .head_valid (head_valid[2]),
    .head_addr  (head_addr[2]),
    .head_data  (head_data[2]),
    .head_last  (head_last[2]),
    .full       (bank_queue_full[2])
  );

  wrp_bank_queue u_queue_3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push[3]),
    .push_addr  (bank_write_addr),
    .push_data  (bank_write_data),
    .push_last  (bank_write_last),
    .pop        (pop[3]),
    .head_valid (head_valid[3]),
    .head_addr  (head_addr[3]),
    .head_data  (head_data[3]),
    .head_last  (head_last[3]),
    .full       (bank_queue_full[3])
  );

  wrp_sram_256x128 u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[0]),
    .wdata   (head_data[0]),
    .rdata   (sram_rdata[0])
  );

  wrp_sram_256x128 u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[1]),
    .wdata   (head_data[1]),
    .rdata   (sram_rdata[1])
  );

  wrp_sram_256x128 u_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[2]),
    .wdata   (head_data[2]),
    .rdata   (sram_rdata[2])
  );

  wrp_sram_256x128 u_bank_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[3]),
    .wdata   (head_data[3]),
    .rdata   (sram_rdata[3])
  );

  // ---------------------------------------------------------------------
  // Read capture

  // The macro output is undefined in a cycle without a read, so the words
  // are captured in the cycle after every read.
  logic [3:0]       fresh;
  logic [3:0][29:0] captured [4];
  logic [3:0][29:0] word [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '0;
    end else begin
      fresh <= read_now;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_capture
    logic capture_clk;

    wrp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (fresh[b] | rst),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    // Bits 31:30 of each lane are spare, so only the 30 pixel bits are kept.
    logic [3:0][29:0] stored;
    logic [3:0][29:0] lanes;

    for (genvar l = 0; l < 4; l++) begin : gen_lane
      assign lanes[l] = sram_rdata[b][32 * l +: 30];
    end

    always_ff @(posedge capture_clk) begin
      stored <= lanes;
    end

    assign captured[b] = stored;
    assign word[b] = fresh[b] ? lanes : captured[b];
  end

  // ---------------------------------------------------------------------
  // Footprint select

  logic            b_valid;
  logic [3:0][1:0] b_bank;
  logic [3:0][1:0] b_lane;
  logic [5:0]      b_fx;
  logic [5:0]      b_fy;
  logic [3:0][29:0] pixel;

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    b_bank <= a_bank;
    b_lane <= a_lane;
    b_fx <= a_fx;
    b_fy <= a_fy;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pixel[c] = '0;
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 4; l++) begin
          pixel[c] = pixel[c] | ({30{(b_bank[c] == 2'(b)) & (b_lane[c] == 2'(l))}} & word[b][l]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Footprint register

  // The macro's clock-to-output and the select use most of the cycle, so the
  // footprint is registered here and the filter starts from flops.
  footprint_t selected;

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      selected.valid <= 1'b0;
    end else begin
      selected.valid <= b_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    selected.p00 <= pixel[0];
    selected.p01 <= pixel[1];
    selected.p10 <= pixel[2];
    selected.p11 <= pixel[3];
    selected.fx <= b_fx;
    selected.fy <= b_fy;
  end

  assign footprint = selected;

endmodule
