// ============================================================================
// dce_pkg.sv : shared sizes, codes and unit bundles
// ============================================================================

package dce_pkg;

  // ------------------------------------------------------------ stream sizes
  localparam int BEAT_BITS        = 128;
  localparam int SECTOR_BEATS     = 33;
  localparam int LBA_BITS         = 48;
  localparam int OFFSET_BITS      = 19;
  localparam int CHUNK_BITS       = 16;
  localparam int CHUNKS_BITS      = 17;
  localparam int SECTORS_PER_CHUNK = 8;

  // ------------------------------------------------------------ slots
  localparam int REORDER_SLOTS    = 15;
  localparam int STRIPE_SLOTS     = 30;
  localparam int BANK_SLOTS       = 15;
  localparam int SLOT_BITS        = 5;

  // ------------------------------------------------------------ macros
  localparam int RAM_ADDR_BITS    = 9;
  localparam int MACRO_COUNT      = 14;

  // ------------------------------------------------------------ sector status codes
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_READ    = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;

  // ------------------------------------------------------------ memory BIST broadcast
  // Driven by dce_mbist, registered in every collar next to its macro.
  // test_se is the scan enable passed through unregistered to the collars'
  // signature clock gates.
  typedef struct packed {
    logic                     enable;
    logic                     clear;
    logic                     write;
    logic                     read;
    logic [RAM_ADDR_BITS-1:0] addr;
    logic                     data;
    logic                     test_se;
  } mbist_bus_t;

  // ------------------------------------------------------------ registers to engine
  typedef struct packed {
    logic                   mirror;
    logic                   clone;
    logic                   start;
    logic                   window_load;
    logic [LBA_BITS-1:0]    window_base;
    logic [CHUNKS_BITS-1:0] window_chunks;
    logic [3:0]             peers;
    logic [15:0]            app_tag;
    logic [31:0]            watchdog;
  } cfg_t;

  // ------------------------------------------------------------ engine to registers
  typedef struct packed {
    logic                   busy;
    logic                   clone_busy;
    logic                   done;
    logic                   clone_end;
    logic                   bist_ready;
    logic                   clone_flush;
    logic [OFFSET_BITS:0]   sweep_pos;
    logic                   ev_retire;
    logic                   ev_direct;
    logic                   ev_rebuilt;
    logic                   ev_unrecoverable;
    logic                   ev_host;
    logic                   ev_host_hit;
    logic                   ev_chunk_skip;
    logic                   err_src_orphan;
    logic                   err_peer_idle;
    logic                   err_frame_src;
    logic                   err_frame_peer;
    logic                   err_frame_host;
    logic                   err_host_guard;
    logic                   err_watchdog;
    logic                   err_bist_abort;
  } status_t;

endpackage
