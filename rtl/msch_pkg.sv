package msch_pkg;

  // request header
  localparam int COLUMN_LSB   = 0;
  localparam int COLUMN_WIDTH = 6;
  localparam int BANK_LSB     = 6;
  localparam int ROW_LSB      = 10;
  localparam int ROW_WIDTH    = 18;
  localparam int WRITE_BIT    = 28;
  localparam int QOS_LSB      = 29;
  localparam int QOS_WIDTH    = 3;
  localparam int TAG_LSB      = 32;
  localparam int TAG_WIDTH    = 16;
  localparam int SOURCE_LSB   = 48;

  // command word
  localparam int CMD_TYPE_LSB   = 0;
  localparam int CMD_BANK_LSB   = 2;
  localparam int CMD_ROW_LSB    = 6;
  localparam int CMD_COLUMN_LSB = 6;
  localparam int CMD_TAG_LSB    = 12;
  localparam int CMD_SOURCE_LSB = 28;
  localparam int CMD_QOS_LSB    = 32;
  localparam int CMD_RANK_LSB   = 41;
  localparam int CMD_EPOCH_BIT  = 45;
  localparam int CMD_BATCH_BIT  = 46;
  localparam int CMD_MARKED_BIT = 47;

  localparam logic [1:0] CMD_ACT = 2'd0;
  localparam logic [1:0] CMD_PRE = 2'd1;
  localparam logic [1:0] CMD_RD  = 2'd2;
  localparam logic [1:0] CMD_WR  = 2'd3;

  // timing parameters, six bits each in cfg_timing
  localparam int TIMING_WIDTH = 6;
  localparam int T_RCD = 0;
  localparam int T_RP  = 1;
  localparam int T_RAS = 2;
  localparam int T_RRD = 3;
  localparam int T_FAW = 4;
  localparam int T_CCD = 5;
  localparam int T_WR  = 6;
  localparam int T_RTP = 7;
  localparam int T_WTR = 8;
  localparam int T_RTW = 9;

  localparam int BANKS   = 16;
  localparam int SOURCES = 16;

  // variant
  // MSCH_ENTRIES sets the entries per bank queue of the hardened partition and the block ID: 3 in the base,
  // 6 in the six-entry derivative, whose ID holds 0xE6 in bits 15:8.
`ifndef MSCH_ENTRIES
`define MSCH_ENTRIES 3
`endif
  localparam int QUEUE_ENTRIES = `MSCH_ENTRIES;
  localparam logic [31:0] BLOCK_ID = (QUEUE_ENTRIES == 6) ? 32'h4d53_e600 : 32'h4d53_0200;

endpackage
