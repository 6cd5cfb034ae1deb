// ============================================================================
// srs_pkg.sv : shared sizes of tile and spine
// ============================================================================

package srs_pkg;

  // Search size
  localparam int ENGINES       = 3;
  localparam int CANDIDATES    = 64;
  localparam int PASSES        = (CANDIDATES + ENGINES - 1) / ENGINES;
  localparam int PASS_BITS     = $clog2(PASSES);
  localparam int WINDOW_PIXELS = 8 + ENGINES - 1;

  // Pixels and words
  localparam int PIXEL_BITS    = 8;
  localparam int SLICE_PIXELS  = 16;
  localparam int SEGMENT_PIXELS = 72;
  localparam int RESIDUAL_BITS = 9;
  localparam int SSD_BITS      = 22;

  // Tiles and banks
  localparam int TILES         = 8;
  localparam int BANKS         = 16;
  localparam int BANK_WORDS    = 256;
  localparam int SCAN_CHAINS   = 19;

  // Offset table fields
  localparam int DY_BITS       = 5;
  localparam int DX_BITS       = 7;

  // Default offset table entry: rows above, then rows below
  function automatic logic [DY_BITS-1:0] default_dy(input int pass);
    int half;
    half = (PASSES + 1) / 2;
    return (pass < half) ? DY_BITS'(-8) : DY_BITS'(8);
  endfunction

  function automatic logic [DX_BITS-1:0] default_dx(input int pass);
    int half;
    half = (PASSES + 1) / 2;
    return DX_BITS'(-16 + ENGINES * (pass % half));
  endfunction

endpackage
