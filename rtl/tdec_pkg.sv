// ====================================================================
// tdec_pkg.sv    shared widths, codes and entry layout
// ====================================================================

package tdec_pkg;

  // Image and walk
  localparam int OFFSET_W   = 12;
  localparam int BASE_W     = 19;
  localparam int DEPTH_W    = 6;
  localparam int COUNT_W    = 12;
  localparam int MAP_W      = 31;
  localparam int BRANCHES_W = 5;
  localparam int ROW_W      = 9;
  localparam int WORD_W     = 11;
  localparam int WALK_LIMIT = 2048;

  // Record causes
  localparam logic [2:0] CAUSE_BRANCH   = 3'd0;
  localparam logic [2:0] CAUSE_JUMP     = 3'd1;
  localparam logic [2:0] CAUSE_INDIRECT = 3'd2;
  localparam logic [2:0] CAUSE_RETURN   = 3'd3;
  localparam logic [2:0] CAUSE_SYNC     = 3'd4;
  localparam logic [2:0] CAUSE_COUNT    = 3'd5;
  localparam logic [2:0] CAUSE_ERROR    = 3'd6;

  // Queue entry kinds
  localparam logic [1:0] KIND_BRANCH = 2'd0;
  localparam logic [1:0] KIND_SYNC   = 2'd1;
  localparam logic [1:0] KIND_ERROR  = 2'd2;

  // Queue entry fields, low bit first
  localparam int ENTRY_KIND_LO     = 0;
  localparam int ENTRY_BRANCHES_LO = 2;
  localparam int ENTRY_MAP_LO      = 7;
  localparam int ENTRY_HAS_ADDR    = 38;
  localparam int ENTRY_OFFSET_LO   = 39;
  localparam int ENTRY_IN_IMAGE    = 51;
  localparam int ENTRY_DISCON      = 52;
  localparam int ENTRY_IRREPORT    = 53;
  localparam int ENTRY_IRDEPTH_LO  = 54;
  localparam int ENTRY_W           = 60;

  // Record fields
  localparam int RECORD_W = 80;

endpackage
