// ============================================================================
// pasid_pkg.sv: shared sizes, formats and codes
// ============================================================================

package pasid_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int DESC_W       = 128;
  localparam int HDR_W        = 160;
  localparam int PAIR_W       = 2 * HDR_W;
  localparam int HANDLE_W     = 32;
  localparam int SET_W        = 8;
  localparam int SETS         = 256;
  localparam int TAG_W        = 24;
  localparam int WAYS         = 4;
  localparam int WAY_W        = 2;
  localparam int PARK_ENTRIES = 512;
  localparam int PARK_W       = 9;
  localparam int FAULTS       = 32;
  localparam int FAULT_W      = 5;
  localparam int FETCHES      = 8;
  localparam int FETCH_W      = 3;
  localparam int GEN_W        = 5;
  localparam int CPL_TAG_W    = FETCH_W + GEN_W;
  localparam int CPL_STATUS_W = 2;
  localparam int ENTRY_W      = 64;
  localparam int PRQ_MSG_W    = 92;
  localparam int PRS_MSG_W    = 46;
  localparam int CSR_ADDR_W   = 12;
  localparam int CSR_DATA_W   = 32;
  localparam int OUTQ_DEPTH   = 16;
  localparam int SCAN_CHAINS  = 16;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  localparam int D_HANDLE_LSB  = 0;
  localparam int D_ADDR_LSB    = 32;
  localparam int D_LEN_LSB     = 96;
  localparam int D_WRITE       = 106;
  localparam int D_EXEC        = 107;
  localparam int D_PRIV        = 108;
  localparam int D_REQID_LSB   = 109;
  localparam int D_ATTR_LSB    = 117;

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  localparam int H_PASID_LSB   = 128;
  localparam int H_PRIV        = 148;
  localparam int H_EXEC        = 149;
  localparam int H_KIND        = 150;
  localparam int H_QUEUE_LSB   = 151;
  localparam int H_FETCH_TAG   = 64;

  // --------------------------------------------------------------------------
  // Context entry, as held in the host table and the data word
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        priv;
    logic        exec;
    logic        write;
    logic        read;
    logic        resident;
    logic        present;
    logic [19:0] pasid;
  } context_t;

  localparam int CONTEXT_W = $bits(context_t);

  // --------------------------------------------------------------------------
  // Completion status
  // --------------------------------------------------------------------------

  localparam logic [CPL_STATUS_W-1:0] CPL_OK    = 2'd0;
  localparam logic [CPL_STATUS_W-1:0] CPL_ERROR = 2'd1;

  // --------------------------------------------------------------------------
  // Error causes
  // --------------------------------------------------------------------------

  localparam logic [2:0] CAUSE_NONE       = 3'd0;
  localparam logic [2:0] CAUSE_DISABLED   = 3'd1;
  localparam logic [2:0] CAUSE_NOT_VALID  = 3'd2;
  localparam logic [2:0] CAUSE_PERMISSION = 3'd3;
  localparam logic [2:0] CAUSE_FETCH      = 3'd4;
  localparam logic [2:0] CAUSE_PAGE       = 3'd5;
  localparam logic [2:0] CAUSE_ECC        = 3'd6;

  // --------------------------------------------------------------------------
  // Pipeline operations
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    OP_NONE     = 3'd0,
    OP_INTAKE   = 3'd1,
    OP_REPLAY   = 3'd2,
    OP_FILL     = 3'd3,
    OP_RESPONSE = 3'd4,
    OP_FLUSH    = 3'd5
  } op_e;

endpackage
