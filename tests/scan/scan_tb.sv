// Shift testbench of the stitched netlist: every chain at once, scan_en high, 10 ns clocks
`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         axi_arvalid;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic         pix_valid;
  logic [29:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  wrp dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rid     (2'd0),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .pix_credit  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // xorshift, one stream a chain, so that every simulator draws the same bits
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int          pattern_bits = 256;
  int          longest = 0;
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  int          failures = 0;

  initial begin
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[longest + pattern_bits];
    end

    // The bit set before edge `cycle` leaves the last flop after edge
    // cycle + LENGTH - 1, so it is read at the falling edge that follows.
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - (LENGTH[chain] - 1);
        if (index >= 0 && index < pattern_bits) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || checked[chain] != pattern_bits) begin
        failures++;
        $display("FAIL chain %0d: length %0d, %s, %0d of %0d bits wrong, first after edge %0d",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true",
                 wrong[chain], checked[chain], first_wrong[chain] + 1);
      end else begin
        $display("pass chain %0d: length %0d, %s, %0d bits out after exactly %0d edges",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true",
                 checked[chain], LENGTH[chain]);
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
