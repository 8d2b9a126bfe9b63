// Shared sizes and encodings of the tag controller
package tag_pkg;

  // Sizes
  localparam int unsigned NUM_PARTITIONS = 4;
  localparam int unsigned MB_DEPTH = 16;
  localparam int unsigned NUM_SETS = 512;
  localparam int unsigned NUM_WAYS = 4;
  localparam int unsigned TAG_BITS = 22;
  localparam int unsigned SET_BITS = 9;
  localparam int unsigned LINE_BITS = 31;
  localparam int unsigned FABRIC_ADDR_BITS = 33;
  localparam int unsigned ID_BITS = 8;
  localparam int unsigned MASK_BITS = 8;
  localparam int unsigned BUCKET_BITS = 7;
  localparam int unsigned TRACKER_ENTRIES = 64;
  localparam int unsigned TRACKER_BITS = 6;
  localparam int unsigned WB_TRACKER_ENTRIES = 16;

  // Credits held after reset
  localparam int unsigned PCH_CMD_CREDITS = 8;
  localparam int unsigned PCH_CPL_SLOTS = 4;
  localparam int unsigned DDR_WB_CREDITS = 8;
  localparam int unsigned DDR_WBC_SLOTS = 4;
  localparam int unsigned RSP_CREDITS = 6;
  localparam int unsigned EVT_CREDITS = 4;

  // Pseudo-channel command ops
  localparam logic [2:0] OP_RD = 3'd0;
  localparam logic [2:0] OP_WR = 3'd1;
  localparam logic [2:0] OP_MISS = 3'd2;
  localparam logic [2:0] OP_UNC_RD = 3'd3;
  localparam logic [2:0] OP_UNC_WR = 3'd4;
  localparam logic [2:0] OP_EVICT = 3'd5;

  // Firmware operation kinds (OP register and cfg_op_kind)
  localparam logic [2:0] FW_FLUSH_WAY = 3'd1;
  localparam logic [2:0] FW_INVAL_WAY = 3'd2;
  localparam logic [2:0] FW_QCLEAR = 3'd3;
  localparam logic [2:0] FW_INJECT = 3'd4;
  localparam logic [2:0] FW_FLUSH_ALL = 3'd5;

  // Special operations into the tag pipeline
  localparam logic [2:0] SP_POISON_UPD = 3'd1;
  localparam logic [2:0] SP_FLUSH_WAY = 3'd2;
  localparam logic [2:0] SP_INVAL_WAY = 3'd3;
  localparam logic [2:0] SP_QCLEAR = 3'd4;
  localparam logic [2:0] SP_INJECT = 3'd5;

  // Completion kinds kept in the tracker
  localparam logic [1:0] CK_RD = 2'd0;
  localparam logic [1:0] CK_MISS = 2'd1;
  localparam logic [1:0] CK_UNC = 2'd2;

  // Error event codes
  localparam logic [3:0] EVT_TAG_CE = 4'd1;
  localparam logic [3:0] EVT_TAG_UE = 4'd2;
  localparam logic [3:0] EVT_DATA_POISON = 4'd3;
  localparam logic [3:0] EVT_BIST = 4'd4;

  // Memory BIST
  localparam int unsigned BIST_MACROS = 18;
  localparam int unsigned BIST_FAIL_DELAY = 3;

  // Identification
  localparam logic [31:0] BLOCK_ID = 32'h5441_4731;
  localparam logic [31:0] JTAG_IDCODE = 32'h1DA7_A0E1;

endpackage
