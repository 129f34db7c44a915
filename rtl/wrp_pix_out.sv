// Pixel stream output with its 16-credit counter.
// The stream has no ready, so pix_valid and its flags are loaded in every cycle and are
// high only for a pixel that the pipeline moved in on advance, and pix_data holds.
// credit_stall is registered, so it is raised one cycle ahead: it rises when the credits
// left after the pixel now being loaded would not cover one more pixel.
module wrp_pix_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  // last pipeline stage
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic [29:0] in_data,

  // stream
  output logic        pix_valid,
  output logic [29:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  input  logic        pix_credit,

  output logic        credit_stall,
  output logic        pixel_sent,
  output logic        frame_sent
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic load;

  assign load = advance && in_valid;

  // stream flags, loaded in every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      pix_valid <= load;
      pix_sof <= load && in_sof;
      pix_eol <= load && in_eol;
      frame_sent <= load && in_eof;
    end
  end

  assign pixel_sent = pix_valid;

  // pixel data, held between pixels
  logic data_clk;

  wrp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      pix_data <= '0;
    end else begin
      pix_data <= in_data;
    end
  end

  // credit return
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= pix_credit;
    end
  end

  // credit count, before the pixel now on the stream is taken
  logic [4:0] credits;
  logic [4:0] credits_next;

  assign credits_next = credits + {4'd0, credit_returned} - {4'd0, pix_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits_next;
    end
  end

  // The pixel loaded in this cycle takes one of credits_next, and the next advance
  // would load one more, so the stall is raised unless two are left.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stall <= 1'b0;
    end else begin
      credit_stall <= credits_next <= {4'd0, load};
    end
  end

endmodule
