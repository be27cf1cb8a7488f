// ----------------------------------------------------------------------------
// tad_pkg.sv
// Shared slot kinds and field widths
// ----------------------------------------------------------------------------

package tad_pkg;

  // Slot kinds
  localparam logic [2:0] SLOT_EMPTY  = 3'd0;
  localparam logic [2:0] SLOT_DESC   = 3'd1;
  localparam logic [2:0] SLOT_CLEAR0 = 3'd2;
  localparam logic [2:0] SLOT_CLEAR1 = 3'd3;
  localparam logic [2:0] SLOT_CONFIG = 3'd4;

  // Field widths
  localparam int GROUP_BITS     = 6;
  localparam int BIN_BITS       = 4;
  localparam int COUNT_BITS     = 16;
  localparam int SUM_BITS       = 28;
  localparam int LEVEL_BITS     = 10;
  localparam int INCREMENT_BITS = 13;
  localparam int LOG2_BITS      = 17;
  localparam int WORD_BITS      = 64;

  // State word layout
  localparam int STATE_COUNT_LSB    = 0;
  localparam int STATE_SUM_LSB      = 16;
  localparam int STATE_BASELINE_LSB = 44;
  localparam int STATE_BAND_LSB     = 54;

  // Pipeline sizing
  localparam int TRANSPORT_STAGES = 0;
  localparam int CLEAR_DEPTH      = 7 + TRANSPORT_STAGES + 1;
  localparam int INIT_WORDS       = 128;
  localparam int CONFIG_WAIT      = 1024;

  // Register word addresses (byte offset divided by four)
  localparam logic [9:0] REG_STATUS         = 10'h000;
  localparam logic [9:0] REG_WINDOW         = 10'h001;
  localparam logic [9:0] REG_LANE_ENABLE    = 10'h002;
  localparam logic [9:0] REG_IRQ_ENABLE     = 10'h003;
  localparam logic [9:0] REG_EVENT_STATUS   = 10'h004;
  localparam logic [9:0] REG_IRQ_STATUS     = 10'h005;
  localparam logic [9:0] REG_SEED_GROUP     = 10'h008;
  localparam logic [9:0] REG_SEED_SRC_ADDR  = 10'h009;
  localparam logic [9:0] REG_SEED_SRC_PORT  = 10'h00A;
  localparam logic [9:0] REG_SEED_LENGTH    = 10'h00B;
  localparam logic [9:0] REG_BASELINE       = 10'h00C;
  localparam logic [9:0] REG_REPORT_CAPTURE = 10'h010;
  localparam logic [9:0] REG_REPORT_GROUP_N = 10'h011;
  localparam logic [9:0] REG_REPORT_S0      = 10'h012;
  localparam logic [9:0] REG_REPORT_S1      = 10'h013;
  localparam logic [9:0] REG_REPORT_S2      = 10'h014;
  localparam logic [9:0] REG_REPORT_SEQ     = 10'h015;

  // Register reset values
  localparam logic [15:0] WINDOW_RESET        = 16'hFFFF;
  localparam logic [15:0] WINDOW_MINIMUM      = 16'd16;
  localparam logic [31:0] SEED_GROUP_RESET    = 32'h9E3779B9;
  localparam logic [31:0] SEED_SRC_ADDR_RESET = 32'h85EBCA6B;
  localparam logic [31:0] SEED_SRC_PORT_RESET = 32'hC2B2AE35;
  localparam logic [31:0] SEED_LENGTH_RESET   = 32'h27D4EB2F;

endpackage
