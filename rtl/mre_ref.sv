// Reference requests from the merge lists, and the landing of returned beats for the SAD array.
module mre_ref
  import mre_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  params_t [1:0]   params,
  input  logic [1:0]      set_valid,
  input  logic [1:0]      set_gen,

  input  logic            lst_valid,
  output logic            lst_ready,
  input  logic [1:0]      lst_level,
  input  candidate_t [4:0] lst_cand,

  input  logic [1:0][6:0] resident,

  output logic            ref_req_valid,
  input  logic            ref_req_ready,
  output logic [63:0]     ref_req_data,
  input  logic            ref_rsp_valid,
  input  logic [255:0]    ref_rsp_data,

  input  logic            sad_ready,
  input  logic            res_full,
  output logic            beat_pass,
  output logic            beat_read,
  output logic [255:0]    beat_data,

  output logic            ev_beat_buffered,
  output logic            ev_stall
);

  localparam int READY_DELAY = 2;

  typedef struct packed {
    logic        pf1;
    logic        pf0;
    logic [1:0]  ref1;
    logic [1:0]  ref0;
    logic [11:0] imvx0;
    logic [11:0] imvy0;
    logic [11:0] imvx1;
    logic [11:0] imvy1;
  } request_t;

  logic          cursor_valid;
  logic          cursor_advance;
  logic [4:0]    cursor_x;
  logic [4:0]    cursor_y;
  logic          cursor_first;

  logic [2:0]    slot_valid;
  logic [2:0]    slot_valid_next;
  request_t [4:0] lst_request;
  request_t [2:0][4:0] slot_request;
  logic [2:0]    slot_en;
  logic [2:0]    slot_clk;
  logic [2:0]    slot_free;
  logic          lst_take;
  logic          lst_ready_q;
  logic [1:0]    expected_level;
  logic [1:0]    expected_level_next;
  logic [5:0]    list_pos;
  logic [5:0]    list_pos_next;

  logic          header_due;
  logic          ctu_parity;
  logic [1:0]    req_level;
  logic [2:0]    req_cand;
  logic [5:0]    req_pos;
  logic          req_first;
  logic          req_last_of_level;
  logic          req_last;
  logic          position_ready;
  logic [READY_DELAY-1:0][1:0][6:0] resident_late;
  logic [6:0]    ready_blocks;
  logic          credit_ok;
  logic          gen_header;
  logic          gen_request;
  logic          gen;
  request_t      cand;
  logic [63:0]   header_word;
  logic [63:0]   request_word;
  logic [63:0]   gen_word;
  logic [6:0]    outstanding;

  logic          req_valid;
  logic          skid_valid;
  logic [63:0]   skid_data;

  logic          rsp_valid;
  logic [255:0]  rsp_data;
  logic [6:0]    buf_count;
  logic [5:0]    buf_write_ptr;
  logic [5:0]    buf_read_ptr;
  logic          buf_write;
  logic          buf_read;
  logic          read_pending;
  logic [255:0]  buf_rdata;
  logic          take;

  // Integer motion: rounded half away from zero from quarter-pel, limited to 12 bits.
  function automatic logic [11:0] integer_mv(input logic [15:0] mv);
    logic [16:0] biased;
    logic [14:0] whole;
    biased = {mv[15], mv} + (mv[15] ? 17'd1 : 17'd2);
    whole = biased[16:2];
    if (~whole[14] & (whole[13:11] != 3'b000)) begin
      return 12'h7ff;
    end
    if (whole[14] & (whole[13:11] != 3'b111)) begin
      return 12'h800;
    end
    return whole[11:0];
  endfunction

  // PICTURE POSITION
  mre_ctu_cursor u_cursor (
    .clk       (clk),
    .rst       (rst),
    .params    (params),
    .set_valid (set_valid),
    .set_gen   (set_gen),
    .advance   (cursor_advance),
    .valid     (cursor_valid),
    .set       (),
    .ctu_x     (cursor_x),
    .ctu_y     (cursor_y),
    .first     (cursor_first),
    .last      ()
  );

  // LIST SLOTS
  // One slot per PU level, holding request fields that are rounded on the way in. Lists
  // arrive in request order, so the level of the next list is known ahead and the ready can
  // come from a register.
  assign lst_ready = lst_ready_q & ~rst;
  assign lst_take = lst_valid & lst_ready;

  always_comb begin
    slot_valid_next = slot_valid & ~slot_free;
    if (lst_take) begin
      slot_valid_next[lst_level] = 1'b1;
    end
  end

  always_comb begin
    list_pos_next = list_pos;
    expected_level_next = expected_level;
    if (lst_take) begin
      if (expected_level == 2'd2) begin
        list_pos_next = list_pos + 6'd1;
        if (list_pos_next[3:0] == 4'd0) begin
          expected_level_next = 2'd0;
        end else if (list_pos_next[1:0] == 2'd0) begin
          expected_level_next = 2'd1;
        end else begin
          expected_level_next = 2'd2;
        end
      end else begin
        expected_level_next = expected_level + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 3'b000;
      expected_level <= 2'd0;
      list_pos <= 6'd0;
      lst_ready_q <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      expected_level <= expected_level_next;
      list_pos <= list_pos_next;
      lst_ready_q <= ~slot_valid_next[expected_level_next];
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      lst_request[k].pf1 = lst_cand[k].pf1;
      lst_request[k].pf0 = lst_cand[k].pf0;
      lst_request[k].ref1 = lst_cand[k].ref1;
      lst_request[k].ref0 = lst_cand[k].ref0;
      lst_request[k].imvx0 = lst_cand[k].pf0 ? integer_mv(lst_cand[k].mvx0) : 12'd0;
      lst_request[k].imvy0 = lst_cand[k].pf0 ? integer_mv(lst_cand[k].mvy0) : 12'd0;
      lst_request[k].imvx1 = lst_cand[k].pf1 ? integer_mv(lst_cand[k].mvx1) : 12'd0;
      lst_request[k].imvy1 = lst_cand[k].pf1 ? integer_mv(lst_cand[k].mvy1) : 12'd0;
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_slot
    assign slot_en[l] = (lst_take & (lst_level == 2'(l))) | rst;

    mre_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_en[l]),
      .test_en (test_en),
      .gclk    (slot_clk[l])
    );

    request_t [4:0] list;

    always_ff @(posedge slot_clk[l]) begin
      list <= lst_request;
    end

    assign slot_request[l] = list;
  end

  // BLOCK READINESS
  // A block counts as ready three cycles after it is resident, when its fetch into the SAD
  // array's block register can have ended, so that a beat returned one cycle after its
  // request finds the block there. The count only grows until the CTU's last request,
  // because the luma buffer is freed, and can take a later CTU, once block 63 is fetched.
  always_ff @(posedge clk) begin
    if (rst) begin
      resident_late <= '0;
      ready_blocks <= 7'd0;
    end else begin
      resident_late <= {resident_late[READY_DELAY-2:0], resident};
      if (gen_request & req_last) begin
        ready_blocks <= 7'd0;
      end else if (resident_late[READY_DELAY-1][ctu_parity] > ready_blocks) begin
        ready_blocks <= resident_late[READY_DELAY-1][ctu_parity];
      end
    end
  end

  // REQUEST ORDER
  // A header opens each CTU. A position starts once its block is ready and its three lists
  // are here, and each request needs two free credits and an empty buffer.
  assign req_first = (req_level == 2'd0) & (req_cand == 3'd0);
  assign position_ready = ~req_first | ((&slot_valid) & (ready_blocks > {1'b0, req_pos}));
  assign credit_ok = (outstanding <= 7'(REF_CREDITS - 2)) | (take & (outstanding == 7'(REF_CREDITS - 1)));
  assign gen_header = header_due & cursor_valid & ~skid_valid;
  assign gen_request = ~header_due & ~skid_valid & position_ready & (buf_count == 7'd0) & credit_ok;
  assign gen = gen_header | gen_request;
  assign req_last = (req_level == 2'd2) & (req_cand == 3'd4) & (req_pos == 6'd63);
  assign cursor_advance = gen_request & req_last;

  always_comb begin
    case (req_level)
      2'd0: req_last_of_level = (req_cand == 3'd4) & (req_pos[3:0] == 4'd15);
      2'd1: req_last_of_level = (req_cand == 3'd4) & (req_pos[1:0] == 2'd3);
      default: req_last_of_level = (req_cand == 3'd4);
    endcase
  end

  always_comb begin
    slot_free = 3'b000;
    if (gen_request & req_last_of_level) begin
      slot_free[req_level] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_due <= 1'b1;
      ctu_parity <= 1'b0;
      req_level <= 2'd0;
      req_cand <= 3'd0;
      req_pos <= 6'd0;
    end else if (gen_header) begin
      header_due <= 1'b0;
    end else if (gen_request) begin
      req_cand <= (req_cand == 3'd4) ? 3'd0 : req_cand + 3'd1;
      if (req_cand == 3'd4) begin
        req_level <= (req_level == 2'd2) ? 2'd0 : req_level + 2'd1;
      end
      if ((req_cand == 3'd4) & (req_level == 2'd2)) begin
        req_pos <= req_pos + 6'd1;
      end
      if (req_last) begin
        header_due <= 1'b1;
        ctu_parity <= ~ctu_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding + (gen_request ? 7'd2 : 7'd0) - 7'(take);
    end
  end

  // REQUEST FORMAT
  assign cand = slot_request[req_level][req_cand];
  assign header_word = {1'b1, 46'd0, cursor_first, 3'd0, cursor_y, 3'd0, cursor_x};
  assign request_word = {1'b0, req_pos[5], req_pos[3], req_pos[1], req_pos[4], req_pos[2], req_pos[0], cand.pf1, cand.pf0, cand.ref1, cand.ref0, 3'd0, cand.imvx0, cand.imvy0, cand.imvx1, cand.imvy1};

  assign gen_word = header_due ? header_word : request_word;

  // REQUEST PORT
  // ref_req_ready is used without a port register, because the transfer must be known at the
  // edge where it happens. It only drives the loads of the output and skid registers.
  assign ref_req_valid = req_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (~req_valid | ref_req_ready) begin
      req_valid <= skid_valid | gen;
      skid_valid <= 1'b0;
    end else if (gen) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~req_valid | ref_req_ready) begin
      ref_req_data <= skid_valid ? skid_data : gen_word;
    end
    if (gen) begin
      skid_data <= gen_word;
    end
  end

  // RETURN PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= ref_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= ref_rsp_data;
  end

  // LANDING
  // A beat passes to the operand register when the array can take it and nothing is
  // buffered. Otherwise it is written, and the buffer drains in cycles without an arrival.
  // A pass waits one cycle after a read, whose data reaches the operand register a cycle late.
  assign beat_pass = rsp_valid & (buf_count == 7'd0) & sad_ready & ~read_pending;
  assign buf_write = rsp_valid & ~beat_pass;
  assign buf_read = ~rsp_valid & (buf_count != 7'd0) & sad_ready;
  assign beat_read = buf_read;
  assign take = beat_pass | buf_read;
  assign beat_data = read_pending ? buf_rdata : rsp_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_count <= 7'd0;
      buf_write_ptr <= 6'd0;
      buf_read_ptr <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      buf_count <= buf_count + 7'(buf_write) - 7'(buf_read);
      if (buf_write) begin
        buf_write_ptr <= buf_write_ptr + 6'd1;
      end
      if (buf_read) begin
        buf_read_ptr <= buf_read_ptr + 6'd1;
      end
      read_pending <= buf_read;
    end
  end

  mre_sram_64x256 u_buf (
    .clk   (clk),
    .ce    (buf_write | buf_read),
    .we    (buf_write),
    .addr  (buf_write ? buf_write_ptr : buf_read_ptr),
    .wdata (rsp_data),
    .rdata (buf_rdata)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_beat_buffered <= 1'b0;
      ev_stall <= 1'b0;
    end else begin
      ev_beat_buffered <= buf_write;
      ev_stall <= (rsp_valid | (buf_count != 7'd0)) & res_full;
    end
  end

endmodule
