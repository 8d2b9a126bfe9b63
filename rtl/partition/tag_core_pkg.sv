// Types shared by the stages of the tag core

package tag_core_pkg;

  import tag_pkg::*;

  // Operation kinds in the tag pipeline. Special operations keep their SP_*
  // codes, so a request lookup takes the unused code 0.
  localparam logic [2:0] KIND_LOOKUP = 3'd0;

  // Fields of a stored tag way
  localparam int WAY_VALID = 22;
  localparam int WAY_POISON = 23;

  // Record keys and quarantine slots leave out set[6:0], which is the bucket
  localparam int KEY_BITS = LINE_BITS - BUCKET_BITS;

  typedef struct packed {
    logic [2:0]              kind;
    logic [LINE_BITS-1:0]    line;
    logic                    write;
    logic [ID_BITS-1:0]      id;
    logic                    port;
    logic                    known_valid;
    logic                    poison;
    logic [MASK_BITS-1:0]    mask;
    logic [1:0]              way;
    logic [1:0]              cpl_kind;
    logic                    overwritten;
    logic [TRACKER_BITS-1:0] trk_idx;
  } op_t;

  typedef struct packed {
    logic                  occupied;
    logic                  pinned;
    logic [KEY_BITS-1:0]   key;
    logic [MASK_BITS-1:0]  mask;
  } record_t;

  typedef struct packed {
    logic       overflow;
    logic       slot1_valid;
    logic [1:0] slot1_set;
    logic       slot0_valid;
    logic [1:0] slot0_set;
  } qbucket_t;

  // A set, its dirty bits and its two table buckets as one operation left
  // them. Way words hold corrected data, or the raw word of a UE way. A
  // way's ce flag marks a single-bit error still stored in the bank, which
  // the next operation that scrubs will rewrite and log. The mark names the
  // way a write hit or allocation gave a new line, which a poison update
  // behind it must treat as overwritten.
  typedef struct packed {
    logic                     valid;
    logic [SET_BITS-1:0]      set;
    logic                     mark;
    logic [1:0]               mark_way;
    logic [NUM_WAYS-1:0][31:0] word;
    logic [NUM_WAYS-1:0]      ue;
    logic [NUM_WAYS-1:0]      ce;
    logic [NUM_WAYS-1:0]      dirty;
    record_t                  record;
    qbucket_t                 qbucket;
  } snapshot_t;

endpackage
