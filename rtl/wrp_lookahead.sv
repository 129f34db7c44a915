// Lookahead delay line between tag resolve and bank address
//
// Every pixel spends exactly DEPTH loads of advance in here, so the tile
// fetch sees it that long before it reaches the banks. The storage is a ring
// of DEPTH - 1 entries and one output register. A single one-hot pointer
// names the entry that is read into the output register and then rewritten
// with the incoming pixel in the same load. Each entry sits behind its own
// clock gate, opened only on its write.
module wrp_lookahead #(
  parameter int WIDTH = 8,
  parameter int DEPTH = wrp_pkg::LOOKAHEAD_DEPTH
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int ENTRIES = DEPTH - 1;

  logic [ENTRIES-1:0] pointer;
  logic [WIDTH-1:0]   entry [ENTRIES];
  logic [WIDTH-1:0]   write_data;
  logic [WIDTH-1:0]   read_data;
  logic               stage_clk;

  // pointer and output register
  wrp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      pointer <= ENTRIES'(1);
      data_out <= '0;
    end else begin
      pointer <= {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
      data_out <= read_data;
    end
  end

  // One reset term on the shared write bus clears every entry, because all
  // entry gates are open while rst is high.
  assign write_data = rst ? '0 : data_in;

  // ring entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    wrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((advance & pointer[i]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // one-hot read select
  always_comb begin
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_data = read_data | (entry[i] & {WIDTH{pointer[i]}});
    end
  end

endmodule
