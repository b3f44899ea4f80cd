// ============================================================================
// dte_pkg.sv
// Shared sizes and stage bundles
// ============================================================================

package dte_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLOTS          = 4;
  localparam int PC_BITS        = 48;
  localparam int ADDR_BITS      = 48;
  localparam int LOW_BITS       = 40;
  localparam int ROW_BITS       = 7;
  localparam int TAG_BITS       = 6;
  localparam int STRIDE_BITS    = 16;
  localparam int CONF_BITS      = 2;
  localparam int REGIONS        = 4;
  localparam int REGION_BITS    = 2;
  localparam int CTX_BITS       = 16;
  localparam int OPNUM_BITS     = 32;
  localparam int BANK_SEL_BITS  = 4;
  localparam int RECORD_BYTES   = 6;
  localparam int CHUNK_BYTES    = 40;
  localparam int STAGING_BYTES  = 64;
  localparam int WORD_BYTES     = 16;
  localparam int BUFFER_WORDS   = 64;
  localparam int WPTR_BITS      = 7;
  localparam int HOLDER_BITS    = 12;

  // Trace format revision, read back in GEOMETRY
  localparam int FORMAT_REVISION = 1;

  // ==========================================================================
  // Slot codes
  // ==========================================================================

  localparam logic [1:0] CODE_NONE      = 2'b00;
  localparam logic [1:0] CODE_PREDICTED = 2'b01;
  localparam logic [1:0] CODE_DELTA     = 2'b10;
  localparam logic [1:0] CODE_LONG      = 2'b11;

  // Length codes of the holder form
  localparam logic [2:0] LENGTH_HOLDER_NARROW = 3'd6;
  localparam logic [2:0] LENGTH_HOLDER_WIDE   = 3'd7;

  // ==========================================================================
  // Configuration held in clk_core
  // ==========================================================================

  typedef struct packed {
    logic                  enable;
    logic                  enable_epoch;
    logic                  load_enable;
    logic                  store_enable;
    logic [CTX_BITS-1:0]   ctx_match;
    logic [CTX_BITS-1:0]   ctx_mask;
    logic [15:0]           sync_interval;
  } core_config_t;

  localparam core_config_t CORE_CONFIG_RESET = '{
    enable:        1'b0,
    enable_epoch:  1'b0,
    load_enable:   1'b1,
    store_enable:  1'b1,
    ctx_match:     '0,
    ctx_mask:      '0,
    sync_interval: 16'h0400
  };

  localparam logic [6:0] ATB_ID_RESET = 7'h10;

  // ==========================================================================
  // C0 capture
  // ==========================================================================

  typedef struct packed {
    logic                  valid;
    logic [PC_BITS-1:0]    pc;
    logic [ADDR_BITS-1:0]  addr;
    logic [2:0]            size;
    logic                  store;
  } commit_slot_t;

  // ==========================================================================
  // C1 result, per slot and per group
  // ==========================================================================

  // Slot state after filter, index, region lookup and conflict check.
  // miss_base is the delta base used when the slot is not a tag hit: the
  // holder's address for a conflict on the holder's own index, else the
  // previous traced address of the slot's kind. snapshot holds R3..R0
  // before the slot's own region lookup.
  typedef struct packed {
    logic                        traced;
    logic                        conflicted;
    logic [BANK_SEL_BITS-1:0]    bank;
    logic [ROW_BITS-1:0]         row;
    logic [TAG_BITS-1:0]         tag;
    logic [REGION_BITS-1:0]      region;
    logic                        region_matched;
    logic [REGIONS*8-1:0]        snapshot;
    logic [ADDR_BITS-1:0]        addr;
    logic [2:0]                  size;
    logic [ADDR_BITS-1:0]        miss_base;
  } slot_info_t;

  // A conflicted slot on another index than its holder's, and the holder
  typedef struct packed {
    logic                        valid;
    logic [1:0]                  slot;
  } holder_select_t;

  typedef struct packed {
    logic                        traced;
    logic                        sync;
    logic                        resume;
    logic                        context_change;
    logic [2:0]                  traced_count;
    logic [OPNUM_BITS-1:0]       opnum;
    logic [CTX_BITS-1:0]         ctx;
  } group_info_t;

  // ==========================================================================
  // C2 bank request and C3 bank result
  // ==========================================================================

  typedef struct packed {
    logic                        valid;
    logic [1:0]                  slot;
    logic [ROW_BITS-1:0]         row;
    logic [TAG_BITS-1:0]         tag;
    logic [LOW_BITS-1:0]         addr;
    logic [REGION_BITS-1:0]      region;
    logic                        region_matched;
  } bank_request_t;

  typedef struct packed {
    logic                        valid;
    logic [1:0]                  slot;
    logic                        tag_hit;
    logic                        predicted;
    logic [LOW_BITS-1:0]         predicted_low;
    logic [REGION_BITS-1:0]      entry_region;
  } bank_result_t;

  // Stride-table entry as stored in one 64-bit macro word
  typedef struct packed {
    logic [TAG_BITS-1:0]         tag;
    logic [LOW_BITS-1:0]         addr;
    logic [STRIDE_BITS-1:0]      stride;
    logic [CONF_BITS-1:0]        conf;
  } table_entry_t;

  // ==========================================================================
  // C4 return and C5 record
  // ==========================================================================

  typedef struct packed {
    logic                        tag_hit;
    logic                        predicted;
    logic [LOW_BITS-1:0]         predicted_low;
    logic [REGION_BITS-1:0]      entry_region;
  } slot_result_t;

  // Holder form of a conflicted slot's delta record. valid is set when the
  // holder has another index and the scaled delta fits 12 bits, and wide
  // selects the 2-byte record.
  typedef struct packed {
    logic                        valid;
    logic                        wide;
    logic                        scaled;
    logic [HOLDER_BITS-1:0]      delta;
  } holder_record_t;

  typedef struct packed {
    logic [1:0]                  code;
    logic [2:0]                  length;
    logic [RECORD_BYTES*8-1:0]   bytes;
  } slot_record_t;

  // ==========================================================================
  // C6 chunk to the packer
  // ==========================================================================

  // Byte 0 of the chunk is bytes[7:0].
  typedef struct packed {
    logic                        valid;
    logic                        resume;
    logic [5:0]                  length;
    logic [2:0]                  traced_count;
    logic [CHUNK_BYTES*8-1:0]    bytes;
  } chunk_t;

endpackage
