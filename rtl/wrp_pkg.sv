// Shared sizes and pipeline records
package wrp_pkg;

  // lookahead distance and falloff table depth
  localparam int LOOKAHEAD_DEPTH = 64;
  localparam int FALLOFF_DEPTH = 32;

  // raster position of one pixel
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eol;
    logic        eof;
    logic [10:0] x;
    logic [10:0] y;
  } pixel_t;

  // source position of one layer
  typedef struct packed {
    logic        valid;
    logic [10:0] ix;
    logic [10:0] iy;
    logic [5:0]  fx;
    logic [5:0]  fy;
  } sample_t;

  // resolved footprint of one layer, carried through the lookahead
  typedef struct packed {
    logic        valid;
    logic [6:0]  seq;
    logic [5:0]  slot00;
    logic [5:0]  slot01;
    logic [5:0]  slot10;
    logic [5:0]  slot11;
    logic [2:0]  ix_low;
    logic [2:0]  iy_low;
    logic [5:0]  fx;
    logic [5:0]  fy;
  } tile_ref_t;

  // four footprint pixels of one layer, read from the banks
  typedef struct packed {
    logic        valid;
    logic [29:0] p00;
    logic [29:0] p01;
    logic [29:0] p10;
    logic [29:0] p11;
    logic [5:0]  fx;
    logic [5:0]  fy;
  } footprint_t;

endpackage
