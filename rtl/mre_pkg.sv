// Shared record formats and picture parameters of the merge-reuse engine.
package mre_pkg;

  // MOTION RECORD
  // Source records, scaled field records and merge candidates share one layout.
  // A list that is not used has its reference index and vector at zero.
  typedef struct packed {
    logic [1:0]  zero;    // always 0
    logic        pf1;     // list 1 used
    logic        pf0;     // list 0 used
    logic [1:0]  ref1;
    logic [1:0]  ref0;
    logic [13:0] mvx0;    // quarter-pel, two's complement
    logic [13:0] mvy0;
    logic [13:0] mvx1;
    logic [13:0] mvy1;
  } motion_t;

  // MERGE CANDIDATE
  // A list entry keeps the temporal vector's 16 bits, which a record cannot hold.
  typedef struct packed {
    logic        pf1;
    logic        pf0;
    logic [1:0]  ref1;
    logic [1:0]  ref0;
    logic [15:0] mvx0;
    logic [15:0] mvy0;
    logic [15:0] mvx1;
    logic [15:0] mvy1;
  } candidate_t;

  function automatic candidate_t widen(input motion_t record);
    widen.pf1 = record.pf1;
    widen.pf0 = record.pf0;
    widen.ref1 = record.ref1;
    widen.ref0 = record.ref0;
    widen.mvx0 = 16'($signed(record.mvx0));
    widen.mvy0 = 16'($signed(record.mvy0));
    widen.mvx1 = 16'($signed(record.mvx1));
    widen.mvy1 = 16'($signed(record.mvy1));
  endfunction

  // PICTURE PARAMETERS
  typedef struct packed {
    logic [11:0]     width;        // target pixels, multiple of 8
    logic [11:0]     height;
    logic [15:0]     ratio_x;      // source over target, Q2.14
    logic [15:0]     ratio_y;
    logic            b_slice;
    logic            tmvp;
    logic            col_from_l0;
    logic            no_backward;
    logic [2:0]      num_ref_l0;   // 1 to 4
    logic [2:0]      num_ref_l1;
    logic [11:0]     lambda;
    logic [3:0][7:0] poc_l0;       // current POC minus reference POC, signed
    logic [3:0][7:0] poc_l1;
  } params_t;

  localparam int PU_PER_CTU = 84;
  localparam int REF_CREDITS = 64;

endpackage
