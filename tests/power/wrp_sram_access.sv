// Access counters of the nine SRAMs, bound into wrp for the power estimates
module wrp_sram_access #(
  parameter int LINES = 2048
) (
  input logic           clk,
  input logic [8:0]     macro_clk,
  input logic [8:0]     ce,
  input logic [8:0]     we,
  input logic [8:0][7:0] addr,
  input logic           pix_valid,
  input logic           pix_eol
);

  // Counters are kept per SRAM for the whole run and per output line. An
  // access is counted at the SRAM's own clock edge, so a gated clock shows
  // as fewer edges, and is binned by the lines the consumer has received.
  // Bin 0 holds every cycle before the first pixel.
  longint unsigned cycles;
  longint unsigned edges [9];
  longint unsigned reads [9];
  longint unsigned writes [9];
  longint unsigned repeats [9];

  int unsigned line_cycles [LINES + 1];
  int unsigned line_edges [9][LINES + 1];
  int unsigned line_reads [9][LINES + 1];
  int unsigned line_writes [9][LINES + 1];
  int unsigned line_repeats [9][LINES + 1];

  int  line;
  bit  started;
  logic [7:0] last_read [9];
  bit  last_valid [9];

  function automatic string sram_name(int index);
    case (index)
      0: return "u_inset_read.u_bank_0";
      1: return "u_inset_read.u_bank_1";
      2: return "u_inset_read.u_bank_2";
      3: return "u_inset_read.u_bank_3";
      4: return "u_periph_read.u_bank_0";
      5: return "u_periph_read.u_bank_1";
      6: return "u_periph_read.u_bank_2";
      7: return "u_periph_read.u_bank_3";
      default: return "u_vertex_ram";
    endcase
  endfunction

  function automatic int bin();
    if (!started) return 0;
    return (line + 1 > LINES) ? LINES : line + 1;
  endfunction

  initial begin
    cycles = 0;
    line = 0;
    started = 0;
    for (int s = 0; s < 9; s++) begin
      edges[s] = 0;
      reads[s] = 0;
      writes[s] = 0;
      repeats[s] = 0;
      last_valid[s] = 0;
      last_read[s] = '0;
    end
    for (int l = 0; l <= LINES; l++) begin
      line_cycles[l] = 0;
      for (int s = 0; s < 9; s++) begin
        line_edges[s][l] = 0;
        line_reads[s][l] = 0;
        line_writes[s][l] = 0;
        line_repeats[s][l] = 0;
      end
    end
  end

  // core clock and output lines
  always @(posedge clk) begin
    cycles <= cycles + 1;
    line_cycles[bin()] <= line_cycles[bin()] + 1;
    if (pix_valid) begin
      started <= 1;
      if (pix_eol) begin
        line <= line + 1;
      end
    end
  end

  // SRAM edges
  // A read of the word that the same SRAM read last, with no write to that
  // word in between, is counted as a repeat. Those are the reads that the
  // bank reader can take from its capture registers instead.
  for (genvar s = 0; s < 9; s++) begin : g_sram
    always @(posedge macro_clk[s]) begin
      edges[s] <= edges[s] + 1;
      line_edges[s][bin()] <= line_edges[s][bin()] + 1;
      if (ce[s] && !we[s]) begin
        reads[s] <= reads[s] + 1;
        line_reads[s][bin()] <= line_reads[s][bin()] + 1;
        if (last_valid[s] && last_read[s] == addr[s]) begin
          repeats[s] <= repeats[s] + 1;
          line_repeats[s][bin()] <= line_repeats[s][bin()] + 1;
        end
        last_read[s] <= addr[s];
        last_valid[s] <= 1;
      end else if (ce[s]) begin
        writes[s] <= writes[s] + 1;
        line_writes[s][bin()] <= line_writes[s][bin()] + 1;
        if (addr[s] == last_read[s]) begin
          last_valid[s] <= 0;
        end
      end
    end
  end

  final begin
    $display("ACCESS cycles %0d lines %0d", cycles, line);
    for (int s = 0; s < 9; s++) begin
      $display("ACCESS sram %s edges %0d reads %0d writes %0d repeats %0d",
               sram_name(s), edges[s], reads[s], writes[s], repeats[s]);
    end
    for (int l = 0; l <= LINES; l++) begin
      if (line_cycles[l] != 0) begin
        for (int s = 0; s < 9; s++) begin
          $display("ACCESS line %0d cycles %0d sram %s edges %0d reads %0d writes %0d repeats %0d", l,
                   line_cycles[l], sram_name(s), line_edges[s][l], line_reads[s][l], line_writes[s][l],
                   line_repeats[s][l]);
        end
      end
    end
  end

endmodule

bind wrp wrp_sram_access u_sram_access (
  .clk       (clk),
  .macro_clk ({u_vertex_ram.u_macro.clk,
               u_periph_read.u_bank_3.u_macro.clk, u_periph_read.u_bank_2.u_macro.clk,
               u_periph_read.u_bank_1.u_macro.clk, u_periph_read.u_bank_0.u_macro.clk,
               u_inset_read.u_bank_3.u_macro.clk, u_inset_read.u_bank_2.u_macro.clk,
               u_inset_read.u_bank_1.u_macro.clk, u_inset_read.u_bank_0.u_macro.clk}),
  .ce        ({u_vertex_ram.u_macro.ce_in,
               u_periph_read.u_bank_3.u_macro.ce_in, u_periph_read.u_bank_2.u_macro.ce_in,
               u_periph_read.u_bank_1.u_macro.ce_in, u_periph_read.u_bank_0.u_macro.ce_in,
               u_inset_read.u_bank_3.u_macro.ce_in, u_inset_read.u_bank_2.u_macro.ce_in,
               u_inset_read.u_bank_1.u_macro.ce_in, u_inset_read.u_bank_0.u_macro.ce_in}),
  .we        ({u_vertex_ram.u_macro.we_in,
               u_periph_read.u_bank_3.u_macro.we_in, u_periph_read.u_bank_2.u_macro.we_in,
               u_periph_read.u_bank_1.u_macro.we_in, u_periph_read.u_bank_0.u_macro.we_in,
               u_inset_read.u_bank_3.u_macro.we_in, u_inset_read.u_bank_2.u_macro.we_in,
               u_inset_read.u_bank_1.u_macro.we_in, u_inset_read.u_bank_0.u_macro.we_in}),
  .addr      ({u_vertex_ram.u_macro.addr_in,
               u_periph_read.u_bank_3.u_macro.addr_in, u_periph_read.u_bank_2.u_macro.addr_in,
               u_periph_read.u_bank_1.u_macro.addr_in, u_periph_read.u_bank_0.u_macro.addr_in,
               u_inset_read.u_bank_3.u_macro.addr_in, u_inset_read.u_bank_2.u_macro.addr_in,
               u_inset_read.u_bank_1.u_macro.addr_in, u_inset_read.u_bank_0.u_macro.addr_in}),
  .pix_valid (pix_valid),
  .pix_eol   (pix_eol)
);
