// Shared sizes and field positions of the interpolator.
package mcfi_pkg;

  // BUILD PARAMETERS
  localparam int LANES = 2;              // fetch lanes per partition; only 2 is built
  localparam int SECTIONS = 8;

  // STREAM WIDTHS
  localparam int QUAD_W = 64;
  localparam int BEAT_W = 128;
  localparam int MV_W = 32;
  localparam int PIX_W = 10;
  localparam int VEC_W = 28;             // {cost, mv_y, mv_x} as stored

  // GEOMETRY LIMITS
  localparam int WIN_COLS = 256;         // window quad columns
  localparam int WIN_ROWS = 12;          // window quad rows (slots)
  localparam int VEC_SLOTS = 3;          // vector window block rows
  localparam int VEC_COLS = 64;          // vector window block columns
  localparam int SECQ_W = 8;
  localparam int QROWS_W = 11;
  localparam int PHASE_W = 7;

  // WRITE BUFFERS
  localparam int WIN_BUF_DEPTH = 8;
  localparam int VEC_BUF_DEPTH = 4;

  // QUAD WORD FIELDS
  localparam int Y00_LSB = 0;
  localparam int Y01_LSB = 10;
  localparam int Y10_LSB = 20;
  localparam int Y11_LSB = 30;
  localparam int CB_LSB = 40;
  localparam int CR_LSB = 50;
  localparam int MARK_LINE = 60;
  localparam int MARK_FRAME = 61;
  localparam int MARK_NUM_LSB = 62;

  // VECTOR WORD FIELDS
  localparam int MVX_LSB = 0;
  localparam int MVY_LSB = 10;
  localparam int COST_LSB = 20;
  localparam int MV_NUM_LSB = 28;
  localparam int MV_FRAME = 31;

endpackage
