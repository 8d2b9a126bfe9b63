// Declarations shared by the testbench

// Pseudo-channel command codes
localparam logic [2:0] CMD_RD = 3'd0;
localparam logic [2:0] CMD_WR = 3'd1;
localparam logic [2:0] CMD_MISS = 3'd2;
localparam logic [2:0] CMD_UNC_RD = 3'd3;
localparam logic [2:0] CMD_UNC_WR = 3'd4;
localparam logic [2:0] CMD_EVICT = 3'd5;

// Firmware operations
localparam logic [2:0] FW_FLUSH_WAY = 3'd1;
localparam logic [2:0] FW_INVAL_WAY = 3'd2;
localparam logic [2:0] FW_QCLEAR = 3'd3;
localparam logic [2:0] FW_INJECT = 3'd4;
localparam logic [2:0] FW_FLUSH_ALL = 3'd5;

// Error events
localparam logic [3:0] EVENT_TAG_CE = 4'd1;
localparam logic [3:0] EVENT_TAG_UE = 4'd2;
localparam logic [3:0] EVENT_DATA_POISON = 4'd3;
localparam logic [3:0] EVENT_BIST = 4'd4;

// Registers
localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CTRL = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_OP = 12'h00C;
localparam logic [11:0] REG_OP_FLIP = 12'h010;
localparam logic [11:0] REG_CREDIT_PCH = 12'h014;
localparam logic [11:0] REG_CREDIT_DDR = 12'h018;
localparam logic [11:0] REG_LOG_COUNT = 12'h020;
localparam logic [11:0] REG_LOG_POP = 12'h024;
localparam logic [11:0] REG_LOG_DATA_LO = 12'h028;
localparam logic [11:0] REG_LOG_DATA_HI = 12'h02C;
localparam logic [11:0] REG_BIST_CTRL = 12'h030;
localparam logic [11:0] REG_BIST_STATUS = 12'h034;
localparam logic [11:0] REG_CNT_LOOKUP = 12'h040;
localparam logic [11:0] REG_CNT_HIT = 12'h044;
localparam logic [11:0] REG_CNT_MISS = 12'h048;
localparam logic [11:0] REG_CNT_UNCACHED = 12'h04C;
localparam logic [11:0] REG_CNT_WRITEBACK = 12'h050;

localparam int STATUS_INIT_BUSY = 0;
localparam int STATUS_DIRTY_ANY = 1;
localparam int STATUS_FILL_PENDING = 2;
localparam int STATUS_WB_PENDING = 3;
localparam int STATUS_BIST_BUSY = 4;
localparam int STATUS_OP_BUSY = 5;
localparam int STATUS_IDLE = 6;

localparam logic [31:0] BLOCK_ID = 32'h5441_4731;
localparam logic [31:0] IDCODE = 32'h1DA7_A0E1;

// Credits after reset
localparam int PCH_CMD_CREDITS = 8;
localparam int PCH_CPL_CREDITS = 4;
localparam int DDR_WB_CREDITS = 8;
localparam int DDR_WBC_CREDITS = 4;

// Unloaded latency from acceptance to the command on the pseudo-channel port
localparam int LATENCY_EXACT = 10;
localparam int LATENCY_BOUND = 11;

// Edges after the release of rst_n up to the first at which a held request
// is taken
localparam int RESET_TO_FIRST_REQUEST = 265;

// Shortest rst_n pulse, in clk cycles with clk running
localparam int MINIMUM_RESET_CYCLES = 8;

localparam int REQUEST_LIMIT = 32768;

// Run state
string test_name = "";
int unsigned seed = 0;
real period_ns = 1.0;
real watchdog_ns = 0.0;
longint cycle = 0;
bit tck_enable = 1'b1;
longint tck_rises = 0;
event core_sampled;
event core_edge;
event hclk_fall;
event hclk_edge;
event tck_rise;
event tck_fall;

// Checks are armed once every reset has acted, because a netlist starts
// from random state
bit core_armed = 1'b0;
bit ahb_armed = 1'b0;

bit trace = 1'b0;
int fail_count = 0;
int check_count = 0;

// Bench random numbers, independent of the simulator's seed
bit [31:0] prng_state = 32'h2545_F491;

// Observed traffic, kept for the directed checks
typedef struct {
  longint      cycle;
  int          channel;
  int          part;
  logic [2:0]  op;
  logic [30:0] addr;
  logic [1:0]  way;
  bit          evict;
  logic [5:0]  tag;
  bit          poison;
  logic [7:0]  mask;
  bit          cpl;
  longint      due;
} command_t;

typedef struct {
  longint      cycle;
  int          part;
  logic [30:0] addr;
  bit          poison;
  logic [7:0]  mask;
  longint      due;
  bit          paired;
  longint      evict_cycle;
} writeback_t;

command_t commands [$];
writeback_t writebacks [$];
writeback_t writeback_reports [$];
longint last_activity = 0;

typedef struct {
  logic [5:0] tag;
  bit         poison;
  logic [7:0] mask;
} completion_t;

typedef struct {
  bit         poison;
  logic [7:0] mask;
  logic [1:0] way;
  longint     cycle;
  longint     evict_cycle;
} readout_t;

// Memory contents
bit         hbm_poison [4][512][4];
logic [7:0] hbm_mask   [4][512][4];
logic [8:0] hbm_error  [logic [32:0]];
logic [8:0] ddr_store  [logic [32:0]];

// Line read out of HBM for a writeback, per partition and set
readout_t readouts [int][$];

// Writebacks sent and not yet reported, per line
int writebacks_open [logic [32:0]];

// Cycles at which a command that reads or writes DDR5 issued, per line
longint ddr_access_cycles [logic [32:0]][$];

// Completion tags in use, per partition
bit tag_busy [4][64];

// Pseudo-channel controllers
command_t    pch_queue      [8][$];
command_t    pch_work       [8][$];
completion_t pch_cpl_queue  [8][$];
int          pch_cpl_credits [8];
int          pch_latency    [8];
int          pch_jitter     [8];
bit          pch_hold       [8];
int          pch_cpl_gap    [8];
longint      pch_last_due   [8];
longint      pch_last_cpl   [8];

logic        pch_cmd_credit_next [8];
logic        pch_cpl_valid_next  [8];
logic [5:0]  pch_cpl_tag_next    [8];
logic        pch_cpl_poison_next [8];
logic [7:0]  pch_cpl_mask_next   [8];

// DDR5 writeback queues
writeback_t  ddr_queue       [4][$];
writeback_t  ddr_work        [4][$];
logic [30:0] ddr_report_queue [4][$];
longint      ddr_report_evict [4][$];
int          ddr_wbc_credits [4];
int          ddr_latency     [4];
bit          ddr_hold        [4];

// Reports held back, and the one line to release a set number of cycles
// after a request is accepted
bit          ddr_report_hold  [4];
int          ddr_release_seq  [4];
int          ddr_release_delay [4];
logic [30:0] ddr_release_line [4];

// Reports to let out while the others are held, each once DDR5 has it
logic [30:0] ddr_release_now  [4][$];

logic        ddr_wb_credit_next  [4];
logic        ddr_wbc_valid_next  [4];
logic [30:0] ddr_wbc_addr_next   [4];

int count_commands_by_op [8];
int count_writebacks = 0;
int count_poisoned_writebacks = 0;
int count_poisoned_completions = 0;

typedef struct {
  int          port;
  logic [32:0] addr;
  bit          write;
  bit          poison;
  logic [7:0]  mask;
  int          id;
  int          gap;
  bit          accepted;
  longint      accept_cycle;
  bit          answered;
  bit          dropped;
  longint      rsp_cycle;
  bit          rsp_hit;
  bit          rsp_poison;
  logic [7:0]  rsp_mask;
  int          prev_write;
} request_t;

// Port 2 marks a line preloaded into DDR5 before any request to it
localparam int PRELOAD_PORT = 2;

request_t requests [REQUEST_LIMIT];
int request_count = 0;

// First request of the test under way, for counts that start at its reset
int first_request = 0;

int     fab_pending       [2][$];
int     fab_current       [2];
longint fab_last_accept   [2];
int     fab_outstanding   [2][256];
int     fab_free_ids      [2][$];
int     fab_ready_percent [2];
int     fab_accepted      [2];

logic        fab_req_valid_next  [2];
logic [32:0] fab_req_addr_next   [2];
logic        fab_req_write_next  [2];
logic [7:0]  fab_req_id_next     [2];
logic        fab_req_poison_next [2];
logic [7:0]  fab_req_mask_next   [2];
logic        fab_rsp_ready_next  [2];
logic        fab_rsp_ready_drive [2];

// Response left waiting at the last edge, which must still be there
bit          fab_rsp_held        [2];
logic [17:0] fab_rsp_held_value  [2];

// Newest write of each line, chained through prev_write
int last_write [logic [32:0]];

// Reads of one line from one port, in acceptance order
int read_order [logic [34:0]][$];

bit expect_all_miss = 1'b0;

int count_poison_checks = 0;

bit ahb_busy = 1'b0;

localparam logic [2:0] AHB_SIZE_BYTE = 3'b000;
localparam logic [2:0] AHB_SIZE_HALFWORD = 3'b001;
localparam logic [2:0] AHB_SIZE_WORD = 3'b010;
localparam logic [2:0] AHB_SIZE_DOUBLEWORD = 3'b011;

// Transfers are carried out by one process, so that the task each caller
// runs stays small
bit          ahb_request_pending = 1'b0;
bit          ahb_request_write = 1'b0;
bit          ahb_request_offer = 1'b0;
logic [2:0]  ahb_request_size = 3'b010;
logic [11:0] ahb_request_addr = '0;
logic [31:0] ahb_request_wdata = '0;
logic [31:0] ahb_result_rdata = '0;
bit          ahb_result_error = 1'b0;
int          ahb_result_waits = 0;
bit          ahb_result_aborted = 1'b0;

// TAP instructions
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_BIST = 4'b1000;
localparam logic [3:0] IR_BYPASS = 4'b1111;

// Scans are carried out by one process, so that the task each caller runs
// stays small
bit          tap_request_pending = 1'b0;
int          tap_request_length = 0;
logic [63:0] tap_request_tms = '0;
logic [63:0] tap_request_tdi = '0;
bit          tap_request_now = 1'b0;
logic [63:0] tap_result_tdo = '0;

// Error log entries
typedef struct {
  logic [30:0] addr;
  logic [1:0]  way;
  logic [1:0]  part;
  logic [3:0]  code;
  logic [24:0] sequence_number;
} log_entry_t;

// Background traffic of clean lines in sets 384 to 511, away from the
// sets that the directed steps use
int background_percent [2] = '{0, 0};
int background_write_percent = 50;
int background_partitions = 4'hF;
int background_tag = 0;
int quiet_waiters = 0;

int workload_tag = 0;

localparam int VECTOR_LIMIT = 4096;
localparam logic [3:0] STEP_REQUEST = 4'd0;
localparam logic [3:0] STEP_DDR_POISON = 4'd1;
localparam logic [3:0] STEP_HBM_ERROR = 4'd2;
localparam logic [3:0] STEP_FW_OP = 4'd3;
localparam logic [3:0] STEP_QUIET = 4'd4;
localparam logic [3:0] STEP_END = 4'd15;

// Words never written by $readmemh keep this value, which is no step kind
localparam logic [127:0] VECTOR_EMPTY = {32{4'hE}};

logic [127:0] vectors [VECTOR_LIMIT];

int latency_measured = 0;
int latency_longest = 0;

localparam int BIST_BUSY = 0;
localparam int BIST_DONE = 1;
localparam int BIST_PASS = 2;
localparam int BIST_REFUSED = 3;
localparam int BIST_REFUSED_ENABLED = 4;
localparam int BIST_REFUSED_COMPLETION = 5;
localparam int BIST_REFUSED_WRITEBACK = 6;
localparam int BIST_REFUSED_DIRTY = 7;

int bist_tag = 0;
