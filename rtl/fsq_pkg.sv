// ============================================================================
// fsq_pkg.sv : shared types of the fault-stall write queue
// ============================================================================

package fsq_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SLOT_COUNT    = 512;
  localparam int GROUP_COUNT   = 256;
  localparam int MARK_WIDTH    = 4;
  localparam int COUNT_WIDTH   = 10;
  localparam int FLIGHT_WIDTH  = 3;

  // --------------------------------------------------------------------------
  // AXI payloads
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } aw_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] resp;
  } response_t;

  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Egress write address: AW fields, {pasid, stream} user bits, abort flag
  typedef struct packed {
    aw_t         aw;
    logic [27:0] user;
    logic        aborted;
  } issue_t;

  // --------------------------------------------------------------------------
  // Parked writes
  // --------------------------------------------------------------------------

  // Stored in the tag SRAM, 73 of its 128 bits
  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] addr;
    logic        two_beats;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } tag_t;

  // One write of a stream's chain: head, next, and the payload of a link
  typedef struct packed {
    logic [8:0] slot;
    logic [7:0] group;
    logic       follower;
    logic       aborted;
    logic       two_beats;
  } entry_t;

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    KIND_PASS       = 3'd0,
    KIND_PASS_ABORT = 3'd1,
    KIND_PARK       = 3'd2,
    KIND_PARK_ABORT = 3'd3,
    KIND_FOLLOWER   = 3'd4
  } kind_t;

  // One decided write, registered the cycle after its decision
  typedef struct packed {
    logic        valid;
    kind_t       kind;
    aw_t         aw;
    logic [7:0]  stream;
    logic [19:0] pasid;
    logic        fault;
    logic        parked;
    logic        open;
    entry_t      entry;
  } decision_t;

endpackage
