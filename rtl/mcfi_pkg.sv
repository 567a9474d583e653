// Shared sizes and field positions of the interpolator.
package mcfi_pkg;

  // BUILD PARAMETERS
  localparam int LANES = 2;              // fetch lanes per partition; only 2 is built
  localparam int SECTIONS = 8;

  // STREAM WIDTHS
  localparam int QUAD_W = 64;
  localparam int SAMPLES_W = 60;         // quad word below the marker bits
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

  // PARTITION SCHEDULE
  localparam int OUT_DEPTH = 4;          // output quads held, and so quads in flight
  localparam int QUAD_LATENCY = 28;      // first bank read of a quad to its quad_valid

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

  // CONFIGURATION
  localparam int THR_MIS_W = 10;
  localparam int THR_COST_W = 8;
  localparam int PLL_DIV_W = 11;
  localparam int ERROR_W = 8;

  typedef struct packed {
    logic [SECQ_W-1:0]     secq;
    logic [QROWS_W-1:0]    qrows;
    logic [PHASE_W-1:0]    phase;
    logic [THR_MIS_W-1:0]  thr_mis;
    logic [THR_COST_W-1:0] thr_cost;
  } frame_config_t;

  typedef struct packed {
    logic                  run;
    frame_config_t         frame;
  } config_t;

  localparam logic [SECQ_W-1:0] SECQ_RESET = 8'd240;
  localparam logic [QROWS_W-1:0] QROWS_RESET = 11'd1080;
  localparam logic [PHASE_W-1:0] PHASE_RESET = 7'd32;
  localparam logic [THR_MIS_W-1:0] THR_MIS_RESET = 10'd64;
  localparam logic [THR_COST_W-1:0] THR_COST_RESET = 8'd255;
  localparam logic [PLL_DIV_W-1:0] PLL_DIV_RESET = 11'd44;

  // APB REGISTERS
  localparam logic [31:0] ID_VALUE = 32'h4D43_4649;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_GEOM = 12'h008;
  localparam logic [11:0] ADDR_PHASE = 12'h00C;
  localparam logic [11:0] ADDR_THRESH = 12'h010;
  localparam logic [11:0] ADDR_PLL_CTRL = 12'h020;
  localparam logic [11:0] ADDR_PLL_STATUS = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h028;
  localparam logic [11:0] ADDR_ERRORS = 12'h030;

  // TOP PIPELINES
  // One pix_clk stage carries about 600 to 700 um of buffered wire in ASAP7. The partitions'
  // interface pins sit at x = 99, 289, 479, 669 and 859 um, on the spine at y = 228 um (lower
  // row) and 278 um (upper row). Each constant counts the registers on the path, so all eight
  // partitions see the same depth.
  localparam int SRC_STAGES = 1;         // distributor near mid spine to the pins at either end, 400 to 500 um
  localparam int SRC_CREDIT_STAGES = 1;  // the same wire back
  localparam int VEC_STAGES = 2;         // vector input at x ~ 980 um to partition 0, ~910 um
  localparam int VEC_CREDIT_STAGES = 2;
  localparam int CTL_STAGES = 1;         // row timing at mid spine, ~410 um
  localparam int STAT_STAGES = 1;
  localparam int SEC_STAGES = 1;         // ~880 um from x = 859 um to the west edge, one register midway, then the buffer
  localparam int QUAD_READY_STAGES = 2;  // the same wire from the west edge, granting register included
  localparam int RST_STAGES = 2;         // ~500 um from mid spine to the farthest unit, then a cycle for its fanout
  localparam int RST_STRETCH = 32;       // covers RST_STAGES and both credit returns with room to spare
  localparam int HANDSHAKE_SETTLE = 32;  // sender cycles after its reset; 160 ns of pclk cover an old request's acknowledge from 27 MHz

  // Cycles from one row start to the next at the earliest. The start reaches the pins CTL_STAGES
  // cycles after it is decided, stat_ready falls one cycle later and comes back after STAT_STAGES,
  // and the start condition is registered before use.
  localparam int ROW_START_GAP = CTL_STAGES + STAT_STAGES + 2;

endpackage
