// Four-entry write queue in front of one cache bank
module wrp_bank_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [7:0]   push_addr,
  input  logic [127:0] push_data,
  input  logic         push_last,
  input  logic         pop,
  output logic         head_valid,
  output logic [7:0]   head_addr,
  output logic [127:0] head_data,
  output logic         head_last,
  output logic         full
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_valid;
  logic [7:0]       entry_addr [DEPTH];
  logic [127:0]     entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;

  assign head_valid = entry_valid[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_data = entry_data[read_ptr];
  assign head_last = entry_last[read_ptr];
  assign full = &entry_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push & (write_ptr == 2'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (pop & (read_ptr == 2'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic         entry_clk;
    logic [7:0]   stored_addr;
    logic [127:0] stored_data;
    logic         stored_last;

    wrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr == 2'(e))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_addr <= push_addr;
      stored_data <= push_data;
      stored_last <= push_last;
    end

    assign entry_addr[e] = stored_addr;
    assign entry_data[e] = stored_data;
    assign entry_last[e] = stored_last;
  end

endmodule
