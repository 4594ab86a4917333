// ============================================================================
// chn_pkg.sv  Hintonia-CHN parameters and shared types
// ============================================================================

package chn_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  parameter int TAPS          = 20;
  parameter int TAP_WORDS     = TAPS / 2;
  parameter int BANDS         = 8;
  parameter int BUFFER_DEPTH  = 512;
  parameter int BLOCK_SAMPLES = 32;
  parameter int QUEUE_DEPTH   = 4;
  parameter int RECORD_DEPTH  = QUEUE_DEPTH + 1;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  parameter logic [7:0] ADDR_ID              = 8'h00;
  parameter logic [7:0] ADDR_CTRL            = 8'h01;
  parameter logic [7:0] ADDR_LINE_LEN        = 8'h02;
  parameter logic [7:0] ADDR_RSET            = 8'h03;
  parameter logic [7:0] ADDR_RSHIFT          = 8'h04;
  parameter logic [7:0] ADDR_QUANT           = 8'h05;
  parameter logic [7:0] ADDR_CHAN_SHIFT      = 8'h06;
  parameter logic [7:0] ADDR_STATUS          = 8'h08;
  parameter logic [7:0] ADDR_IRQ_ENABLE      = 8'h09;
  parameter logic [7:0] ADDR_SETS_BUSY       = 8'h0A;
  parameter logic [7:0] ADDR_LINES_ACCEPTED  = 8'h0B;
  parameter logic [7:0] ADDR_LINES_DROPPED   = 8'h0C;
  parameter logic [7:0] ADDR_LINES_IGNORED   = 8'h0D;
  parameter logic [7:0] ADDR_SAMPLES_DROPPED = 8'h0E;
  parameter logic [7:0] ADDR_STRAY_SAMPLES   = 8'h0F;
  parameter logic [7:0] ADDR_LINES_SHORT     = 8'h10;
  parameter logic [7:0] ADDR_QUEUE           = 8'h11;
  parameter logic [7:0] ADDR_REPLICA_ADDR    = 8'h18;
  parameter logic [7:0] ADDR_REPLICA_DATA    = 8'h19;
  parameter logic [7:0] ADDR_COEF_FIRST      = 8'h20;
  parameter logic [7:0] ADDR_COEF_LAST       = 8'h3F;

  parameter logic [7:0]  ID_VERSION      = 8'h02;
  parameter logic [13:0] LINE_LEN_RESET  = 14'd12288;
  parameter logic [2:0]  BUDGET_RESET    = 3'd4;

  // STATUS bits
  parameter int STATUS_OVERFLOW     = 0;
  parameter int STATUS_QUEUE_FULL   = 1;
  parameter int STATUS_SHORT_LINE   = 2;
  parameter int STATUS_STRAY        = 3;
  parameter int STATUS_CFG_ERROR    = 4;
  parameter int STATUS_SET_CONFLICT = 5;
  parameter int STATUS_SET_FREE     = 6;
  parameter int STATUS_BITS         = 7;

  // ---------------------------------------------------------------------------
  // Line descriptor
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [5:0] blocks;
    logic       set;
    logic [4:0] rshift;
    logic [2:0] budget;
    logic [3:0] gain;
    logic [7:0] line;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Block tag, carried with each compressed sample
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] band;
    logic [5:0] block;
    logic [5:0] stored;
    logic [7:0] line;
    logic [2:0] budget;
    logic [3:0] gain;
    logic       first;
    logic       last;
    logic       line_end;
  } block_tag_t;

endpackage
