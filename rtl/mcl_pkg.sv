// Sizes and encodings shared by the slices and the spine.
package mcl_pkg;

  // SIZES
  localparam int MERGE_ENTRIES     = 15;   // outstanding resolutions, 8 to 32; 15 brings the spine nearest 16,000 cells
  localparam int MERGE_ID_BITS     = 5;
  localparam int SLICE_COUNT       = 8;
  localparam int PAIR_COUNT        = 4;
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int SPINE_SCAN_CHAINS = 16;
  localparam int PENDING_DEPTH     = 16;   // misses awaiting a merge reply, per slice
  localparam int MISS_CREDITS      = 4;    // pair station buffer per slice, one per cycle of the credit loop
  localparam int CLEAR_CYCLES      = 256;  // level 0 clear after a core reset
  localparam int READY_DELAY       = 272;  // core reset release to cp_ins_ready
  localparam int FENCE_CYCLES      = 22;
  localparam int TICK_DIV_MIN      = 16;
  localparam int SCAN_INTERVAL_MIN = 16;

  // INSTALL WORD
  localparam int INSTALL_BITS = 144;
  localparam logic [3:0] OP_WRITE   = 4'h1;
  localparam logic [3:0] OP_RELEASE = 4'h2;
  localparam logic [3:0] OP_FENCE   = 4'h3;
  localparam logic [3:0] OP_SCAN    = 4'h9;   // slice bus only, record read for the scan

  localparam logic [3:0] SEL_LEVEL0 = 4'h0;   // levels 0 to 7 are 0 to 7
  localparam logic [3:0] SEL_RECORD0 = 4'h8;  // record banks 0 to 3 are 8 to 11

  // LOOKUP RESPONSE STATUS
  localparam logic [1:0] RSP_HIT      = 2'd0;
  localparam logic [1:0] RSP_NEGATIVE = 2'd1;
  localparam logic [1:0] RSP_UNPARKED = 2'd2;

  // MISS CHANNEL KIND
  localparam logic [1:0] MREQ_MISS    = 2'd0;
  localparam logic [1:0] MREQ_EXPIRED = 2'd1;
  localparam logic [1:0] MREQ_LIVE    = 2'd2;

  // MERGE REPLY STATUS
  localparam logic [1:0] MRSP_NEW    = 2'd0;
  localparam logic [1:0] MRSP_MERGED = 2'd1;
  localparam logic [1:0] MRSP_FULL   = 2'd2;

  // REQUEST WORD KIND
  localparam logic [1:0] REQ_RESOLVE = 2'd1;
  localparam logic [1:0] REQ_EXPIRED = 2'd2;

endpackage
