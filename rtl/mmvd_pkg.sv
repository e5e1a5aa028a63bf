package mmvd_pkg;

  // sizing
  parameter int LANES = 3;
  localparam int LANE_BITS = 3;
  localparam int BANKS = 18;
  localparam int RD_LATENCY = 5;
  localparam int RING_BITS = 146;

  // bank groups
  localparam int SET1_BANK = 6;
  localparam int FILT_BANK = 12;

  typedef enum logic [1:0] {
    JOB_BASE = 2'd0,
    JOB_OFFSET = 2'd1,
    JOB_PAIR_PRI = 2'd2,
    JOB_PAIR_SEC = 2'd3
  } job_kind_t;

  // A job for one lane. List A is filtered from the reference set (a_filter) or copied from the
  // filtered banks; list B, when used, is always copied. A base tile filters list A at its base phase
  // from integer position (a_ix, a_iy) = (tx, ty) and writes the filtered banks.
  typedef struct packed {
    job_kind_t kind;
    logic cand;
    logic cu;
    logic [5:0] index;
    logic w16;
    logic h16;
    logic a_list;
    logic a_filter;
    logic signed [6:0] a_ix;
    logic signed [6:0] a_iy;
    logic [1:0] a_px;
    logic [1:0] a_py;
    logic b_used;
    logic b_list;
    logic signed [6:0] b_ix;
    logic signed [6:0] b_iy;
    logic [LANE_BITS-1:0] partner;
  } job_t;

endpackage
