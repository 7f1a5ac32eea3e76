// Sizes and formats shared by the detector tiles and the top.
package mlse_pkg;

  // SEARCH
  localparam int M = 3;                 // survivors per step, 2 to 6
  localparam int CAND = 4 * M;
  localparam int SLOTS = 10;
  localparam int WIN_LEN = 160;
  localparam int HIST = 24;
  localparam int TAPS = 6;
  localparam int LEVELS = 4;

  // WIDTHS
  localparam int SMP_W = 8;
  localparam int FIELD_W = 10;          // table field product, each part
  localparam int STATE_W = 13;          // survivor field state, each part
  localparam int SQ_W = 12;             // rounded squared terms
  localparam int XT_W = 16;             // rounded cross term
  localparam int YI_W = 11;             // sample plus offset
  localparam int ERR_W = 13;
  localparam int PM_W = 16;
  localparam int PRM_W = 20;
  localparam int PRM_ENTRIES = 32;

  // PARAMETER SET ENTRIES
  localparam int PRM_Q_BASE = 24;
  localparam int PRM_YOFF = 28;

  // DECISIONS
  localparam int FIRST_DECISION_STEP = 39;
  localparam int LAST_STEP = WIN_LEN - 1;
  localparam int CHUNKS = 16;
  localparam int WIN_W = 7;             // reorder window slot
  localparam int CHUNK_W = 4;

  // TOP
  localparam int TILES = 8;
  localparam int BUF_WINDOWS = 12;
  localparam int BEATS = 20;
  localparam int REORDER_WINDOWS = 96;
  localparam int SETS = 16;

endpackage
