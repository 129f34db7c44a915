// Pixel stream consumer: frame checks against the case, credit return
`timescale 1ns/1ps

module wrp_tb_consumer
  import wrp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [29:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        pix_credit
);

  localparam int CREDITS = 16;

  // options
  int credit_delay = 4;
  string credit_mode = "fixed";
  int credit_max = 40;
  int long_every = 150;
  int long_delay = 700;

  // stream position
  int received;
  int frame;
  int x;
  int y;
  bit done;
  int mismatches;
  int mismatches_shown;

  // credits
  longint credit_due[$];
  longint last_due;
  int outstanding;
  int max_outstanding;

  // timing
  longint cycle;
  longint last_pixel_cycle = 0;
  longint window_first_cycle;
  longint window_last_cycle;
  int reset_edges;
  bit reset_seen;
  event window_first;
  event window_last;

  initial begin
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("credit_mode=%s", credit_mode));
    void'($value$plusargs("credit_max=%d", credit_max));
    void'($value$plusargs("long_every=%d", long_every));
    void'($value$plusargs("long_delay=%d", long_delay));
    if (credit_delay < 1)
      credit_delay = 1;
    cycle = 0;
    pix_credit = 1'b0;
    reset_edges = 0;
    reset_seen = 1'b0;
    mismatches = 0;
    mismatches_shown = 0;
    max_outstanding = 0;
    clear_stream();
  end

  function automatic void clear_stream();
    received = 0;
    frame = 0;
    x = 0;
    y = 0;
    done = 1'b0;
    credit_due.delete();
    last_due = 0;
    outstanding = 0;
    window_first_cycle = -1;
    window_last_cycle = -1;
  endfunction

  function automatic int next_delay();
    case (credit_mode)
      "random": return 1 + random_range(0, credit_max - 1);
      "long": return (random_range(0, long_every - 1) == 0) ? long_delay : credit_delay;
      "mixed": return (random_range(0, long_every - 1) == 0) ? long_delay : 1 + random_range(0, credit_max - 1);
      default: return credit_delay;
    endcase
  endfunction

  function automatic void check_pixel();
    int width;
    bit expected_sof;
    bit expected_eol;
    logic [29:0] expected_data;

    if (done) begin
      if (!last_frame_cut)
        report_error($sformatf("pixel: extra pixel %06h after the %0d pixels of the case", pix_data, pixels));
      return;
    end

    width = frame_width[frame];
    expected_sof = (x == 0 && y == 0);
    expected_eol = (x == width - 1);
    expected_data = expected[received][29:0];

    if (pix_sof !== expected_sof || pix_eol !== expected_eol)
      report_error($sformatf("pixel %0d (frame %0d, x %0d, y %0d): sof %b eol %b, expected %b %b",
                             received, frame, x, y, pix_sof, pix_eol, expected_sof, expected_eol));
    if (pix_data !== expected_data) begin
      mismatches++;
      if (mismatches_shown < 8) begin
        mismatches_shown++;
        report_error($sformatf("pixel %0d (frame %0d, x %0d, y %0d): data %08h, expected %08h",
                               received, frame, x, y, pix_data, expected_data));
      end
    end

    if (received == window_start) begin
      window_first_cycle = cycle;
      -> window_first;
    end
    if (received == window_end) begin
      window_last_cycle = cycle;
      -> window_last;
    end

    received++;
    if (x == width - 1) begin
      x = 0;
      y++;
    end else begin
      x++;
    end
    if (received == pixels) begin
      done = 1'b1;
    end else if (x == 0 && y == frame_height[frame]) begin
      frame++;
      y = 0;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // the link resets with the core: credits held here are forgotten
      clear_stream();
      pix_credit <= 1'b0;
      last_pixel_cycle = cycle;
      reset_edges++;
      if (reset_edges > 3) begin
        reset_seen = 1'b1;
        if (pix_valid !== 1'b0)
          report_error($sformatf("pixel: pix_valid is %b during core reset", pix_valid));
      end
    end else begin
      reset_edges = 0;

      if (pix_credit)
        outstanding--;

      if (pix_valid === 1'b1) begin
        longint due;
        outstanding++;
        if (outstanding > CREDITS)
          report_error($sformatf("pixel %0d: credit overflow, %0d pixels outstanding", received, outstanding));
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
        if ($isunknown({pix_sof, pix_eol, pix_data}))
          report_error($sformatf("pixel %0d: unknown bits, sof %b eol %b data %h", received, pix_sof, pix_eol, pix_data));
        check_pixel();
        last_pixel_cycle = cycle;
        due = cycle + next_delay();
        if (due <= last_due)
          due = last_due + 1;
        last_due = due;
        credit_due.push_back(due);
      end else if (pix_valid !== 1'b0 && reset_seen) begin
        report_error($sformatf("pixel: pix_valid is %b", pix_valid));
      end

      // the block samples pix_credit at the edge after this one
      if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        void'(credit_due.pop_front());
        pix_credit <= 1'b1;
      end else begin
        pix_credit <= 1'b0;
      end
    end
  end

endmodule
