// Merge list builder with the collocated buffer of two CTUs.
module mre_merge
  import mre_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  params_t [1:0]   params,
  input  logic [1:0]      set_valid,
  input  logic [1:0]      set_gen,

  input  logic            col_valid,
  output logic            col_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     col_data,       // bits 63:41 of each beat carry no field
  /* verilator lint_on UNUSEDSIGNAL */

  output logic            lst_valid,
  input  logic            lst_ready,
  output logic [1:0]      lst_level,
  output candidate_t [4:0] lst_cand,

  input  logic [3:0]      slot_ready,
  output logic            copy_req,
  output logic [1:0]      copy_quad,
  output logic [4:0]      copy_ctu_x,
  input  logic            copy_done,

  output logic            nb_cf_read,
  output logic [7:0]      nb_cf_addr,
  output logic            nb_ar_read,
  output logic [7:0]      nb_ar_addr,
  output logic [1:0]      nb_bank,
  output logic [5:0]      nb_reg,
  input  motion_t         nb_record
);

  // COLLOCATED PORT
  logic        col_valid_q;
  logic [40:0] col_data_q;
  logic        col_ready_q;
  logic        col_ready_d;
  logic        col_ready_next;
  logic        col_take;

  assign col_ready = col_ready_q & ~rst;
  assign col_take = col_valid_q & col_ready_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid_q <= 1'b0;
      col_ready_q <= 1'b0;
      col_ready_d <= 1'b0;
    end else begin
      col_valid_q <= col_valid;
      col_ready_q <= col_ready_next;
      col_ready_d <= col_ready;
    end
  end

  always_ff @(posedge clk) begin
    col_data_q <= col_data[40:0];
  end

  // COLLOCATED INGEST
  // Beats are counted one cycle after the port takes them, so ready is dropped early enough
  // for a beat that may transfer in the current cycle.
  logic [5:0]  col_beat;
  logic [5:0]  col_beat_next;
  logic        col_half;
  logic        col_wrap;
  logic [1:0]  col_held;               // all 40 beats of the half's CTU taken
  logic [1:0]  col_done;               // all 20 records of the half's CTU stored
  logic [40:0] col_low;
  logic        col_cursor_valid;
  logic        col_cursor_set;
  logic        list_free;
  logic        list_half;
  logic        col_b_slice;
  logic        col_from_l0;
  logic        col_no_backward;
  logic [7:0]  col_tb0;
  logic [7:0]  col_tb1;

  assign col_wrap = col_take & (col_beat == 6'd39);
  assign col_beat_next = col_wrap ? 6'd0 : col_beat + 6'(col_take);
  assign col_ready_next = ~col_wrap & col_cursor_valid & ~col_held[col_half]
                        & ((7'(col_beat_next) + 7'(col_ready)) < 7'd40);
  assign col_b_slice = params[col_cursor_set].b_slice;
  assign col_from_l0 = params[col_cursor_set].col_from_l0;
  assign col_no_backward = params[col_cursor_set].no_backward;
  assign col_tb0 = params[col_cursor_set].poc_l0[0];
  assign col_tb1 = params[col_cursor_set].poc_l1[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      col_beat <= 6'd0;
      col_half <= 1'b0;
      col_held <= 2'b00;
    end else begin
      col_beat <= col_beat_next;
      if (col_wrap) begin
        col_half <= ~col_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (col_wrap && (col_half == 1'(h))) begin
          col_held[h] <= 1'b1;
        end else if (list_free && (list_half == 1'(h))) begin
          col_held[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (col_take & ~col_beat[0]) begin
      col_low <= col_data_q;
    end
  end

  mre_ctu_cursor u_col_cursor (
    .clk       (clk),
    .rst       (rst),
    .params    (params),
    .set_valid (set_valid),
    .set_gen   (set_gen),
    .advance   (col_wrap),
    .valid     (col_cursor_valid),
    .set       (col_cursor_set),
    .ctu_x     (),
    .ctu_y     (),
    .first     (),
    .last      ()
  );

  // TEMPORAL CANDIDATES
  logic        temporal_valid;
  logic [5:0]  temporal_tag;           // half, record index
  logic [66:0] temporal_entry;

  mre_merge_temporal u_temporal (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (col_take & col_beat[0]),
    .in_list0       (col_low),
    .in_list1       (col_data_q),
    .in_b_slice     (col_b_slice),
    .in_col_from_l0 (col_from_l0),
    .in_no_backward (col_no_backward),
    .in_tb0         (col_tb0),
    .in_tb1         (col_tb1),
    .in_tag         ({col_half, col_beat[5:1]}),
    .out_valid      (temporal_valid),
    .out_tag        (temporal_tag),
    .out_entry      (temporal_entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      col_done <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (temporal_valid && (temporal_tag == {1'(h), 5'd19})) begin
          col_done[h] <= 1'b1;
        end else if (list_free && (list_half == 1'(h))) begin
          col_done[h] <= 1'b0;
        end
      end
    end
  end

  // COLLOCATED BUFFER
  logic [66:0] col_store [2][20];      // nonintra, pf1, pf0, mvx0, mvy0, mvx1, mvy1

  for (genvar h = 0; h < 2; h++) begin : g_col_half
    for (genvar r = 0; r < 20; r++) begin : g_col_record
      logic gclk;

      mre_clock_gate u_gate (
        .clk     (clk),
        .en      ((temporal_valid & (temporal_tag == {1'(h), 5'(r)})) | rst),
        .test_en (test_en),
        .gclk    (gclk)
      );

      logic [66:0] entry;

      always_ff @(posedge gclk) begin
        entry <= temporal_entry;
      end

      assign col_store[h][r] = entry;
    end
  end

  // LIST CURSOR
  logic        list_valid;
  logic        list_set;
  logic [4:0]  list_x;
  logic [4:0]  list_y;
  logic        ctu_advance;
  logic [9:0]      width_blocks;
  logic [9:0]      height_blocks;
  logic            b_slice;
  logic            tmvp;
  logic [2:0]      num_ref_l0;
  logic [2:0]      num_ref_l1;
  logic [31:0]     poc_l0;             // poc_l0[i] in bits 8i+7:8i
  logic [31:0]     poc_l1;

  assign width_blocks = params[list_set].width[11:2];
  assign height_blocks = params[list_set].height[11:2];
  assign b_slice = params[list_set].b_slice;
  assign tmvp = params[list_set].tmvp;
  assign num_ref_l0 = params[list_set].num_ref_l0;
  assign num_ref_l1 = params[list_set].num_ref_l1;
  assign poc_l0 = params[list_set].poc_l0;
  assign poc_l1 = params[list_set].poc_l1;

  mre_ctu_cursor u_list_cursor (
    .clk       (clk),
    .rst       (rst),
    .params    (params),
    .set_valid (set_valid),
    .set_gen   (set_gen),
    .advance   (ctu_advance),
    .valid     (list_valid),
    .set       (list_set),
    .ctu_x     (list_x),
    .ctu_y     (list_y),
    .first     (),
    .last      ()
  );

  // LIST SEQUENCE
  // A list takes eight issue slots: five neighbour reads, the temporal candidate and two
  // idle slots that keep the candidate registers free until the list has been assembled.
  logic [5:0]  next_p;
  logic [1:0]  next_level;
  logic        issue_active;
  logic [2:0]  issue_slot;
  logic        copy_wait;
  logic        ctu_end;
  logic [1:0]  in_flight;              // started and not yet taken on lst_
  logic [1:0]  building;               // started and not yet in the output register
  logic        start;
  logic        quad_end;
  logic        out_load;
  logic        lst_take;
  logic [5:0]  following_p;

  logic [1:0]  pu_q;
  logic [1:0]  pu_level;
  logic [7:0]  pu_z;
  logic        pu_quad_last;
  logic        pu_ctu_last;
  logic [5:0]  pu_x_left;              // block columns and rows of the neighbours, -1 to 16
  logic [5:0]  pu_x_inner;
  logic [5:1]  pu_x_left_high;
  logic [5:1]  pu_x_inner_high;
  logic [5:1]  pu_y_up_high;
  logic [5:1]  pu_y_inner_high;
  logic [5:0]  pu_x_right;
  logic [5:0]  pu_y_up;
  logic [5:0]  pu_y_inner;
  logic [5:0]  pu_y_down;
  logic [1:0]  pu_x_mid;               // 16x16 block of the centre
  logic [1:0]  pu_y_mid;

  logic [3:0]  start_bx;
  logic [3:0]  start_by;
  logic [4:0]  start_size;
  logic [3:0]  start_half_size;
  logic [1:0]  start_x_mid;
  logic [1:0]  start_y_mid;

  assign quad_end = issue_active & (issue_slot == 3'd7) & pu_quad_last;
  assign start = list_valid & ~copy_wait & ~ctu_end & ~quad_end
               & (~issue_active | (issue_slot == 3'd7))
               & col_done[list_half] & slot_ready[next_p[5:4]] & (in_flight != 2'd2);
  assign ctu_advance = ctu_end & ~copy_wait & (building == 2'd0);
  assign list_free = ctu_advance;
  assign following_p = next_p + 6'd1;

  assign start_bx = {next_p[4], next_p[2], next_p[0], 1'b0};
  assign start_by = {next_p[5], next_p[3], next_p[1], 1'b0};

  always_comb begin
    case (next_level)
      2'd0: start_size = 5'd8;
      2'd1: start_size = 5'd4;
      default: start_size = 5'd2;
    endcase
  end

  assign start_half_size = start_size[4:1];
  assign start_x_mid = 2'((start_bx + start_half_size) >> 2);
  assign start_y_mid = 2'((start_by + start_half_size) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_p <= 6'd0;
      next_level <= 2'd0;
      issue_active <= 1'b0;
      issue_slot <= 3'd0;
      copy_wait <= 1'b0;
      ctu_end <= 1'b0;
      copy_req <= 1'b0;
      list_half <= 1'b0;
    end else begin
      copy_req <= quad_end;
      if (start) begin
        issue_active <= 1'b1;
        issue_slot <= 3'd0;
      end else if (issue_active) begin
        issue_active <= (issue_slot != 3'd7);
        issue_slot <= issue_slot + 3'd1;
      end
      if (start) begin
        if (next_level != 2'd2) begin
          next_level <= next_level + 2'd1;
        end else begin
          next_p <= following_p;
          if (following_p[3:0] == 4'd0) begin
            next_level <= 2'd0;
          end else if (following_p[1:0] == 2'd0) begin
            next_level <= 2'd1;
          end else begin
            next_level <= 2'd2;
          end
        end
      end
      if (quad_end) begin
        copy_wait <= 1'b1;
      end else if (copy_done) begin
        copy_wait <= 1'b0;
      end
      if (quad_end & pu_ctu_last) begin
        ctu_end <= 1'b1;
      end else if (ctu_advance) begin
        ctu_end <= 1'b0;
      end
      if (ctu_advance) begin
        list_half <= ~list_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quad_end) begin
      copy_quad <= pu_q;
      copy_ctu_x <= list_x;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pu_q <= next_p[5:4];
      pu_level <= next_level;
      pu_z <= {next_p, 2'b00};
      pu_quad_last <= (next_level == 2'd2) & (next_p[3:0] == 4'd15);
      pu_ctu_last <= (next_level == 2'd2) & (next_p == 6'd63);
      pu_x_left_high <= 5'((6'(start_bx) - 6'd1) >> 1);
      pu_x_inner_high <= 5'((6'(start_bx) + 6'(start_size) - 6'd1) >> 1);
      pu_x_right <= 6'(start_bx) + 6'(start_size);
      pu_y_up_high <= 5'((6'(start_by) - 6'd1) >> 1);
      pu_y_inner_high <= 5'((6'(start_by) + 6'(start_size) - 6'd1) >> 1);
      pu_y_down <= 6'(start_by) + 6'(start_size);
      pu_x_mid <= start_x_mid;
      pu_y_mid <= start_y_mid;
    end
  end

  assign pu_x_left = {pu_x_left_high, 1'b1};
  assign pu_x_inner = {pu_x_inner_high, 1'b1};
  assign pu_y_up = {pu_y_up_high, 1'b1};
  assign pu_y_inner = {pu_y_inner_high, 1'b1};

  // NEIGHBOUR ADDRESS
  logic [5:0]  lx;
  logic [5:0]  ly;
  logic [9:0]  gx;
  logic [9:0]  gy;
  logic [7:0]  z_neighbour;
  logic        coded;
  logic        neighbour_av;
  logic        is_field;
  logic        is_above;
  logic [1:0]  bank;
  logic [5:0]  reg_index;

  always_comb begin
    case (issue_slot)
      3'd0: begin
        lx = pu_x_left;
        ly = pu_y_inner;
      end
      3'd1: begin
        lx = pu_x_inner;
        ly = pu_y_up;
      end
      3'd2: begin
        lx = pu_x_right;
        ly = pu_y_up;
      end
      3'd3: begin
        lx = pu_x_left;
        ly = pu_y_down;
      end
      default: begin
        lx = pu_x_left;
        ly = pu_y_up;
      end
    endcase
  end

  // Column -1 of CTU column 0 wraps to 1023, which is outside every picture.
  assign gx = {1'b0, list_x, 4'd0} + {{4{lx[5]}}, lx};
  assign gy = {1'b0, list_y, 4'd0} + {{4{ly[5]}}, ly};
  assign z_neighbour = {ly[3], lx[3], ly[2], lx[2], ly[1], lx[1], ly[0], lx[0]};
  assign coded = ly[5] | (~ly[4] & (lx[5] | (~lx[4] & (z_neighbour < pu_z))));
  assign neighbour_av = coded & (gx < width_blocks) & (gy < height_blocks);

  always_comb begin
    is_field = 1'b0;
    is_above = 1'b0;
    bank = 2'd3;
    reg_index = 6'd40;
    if (ly[5]) begin
      if (!lx[5]) begin
        is_above = 1'b1;
        bank = lx[0] ? 2'd2 : 2'd1;
      end
    end else if (lx[5]) begin
      reg_index = {2'd0, ly[3:0]};
    end else if ((lx[3] == pu_q[0]) && (ly[3] == pu_q[1])) begin
      is_field = 1'b1;
      bank = 2'd0;
    end else if (ly[3] == pu_q[1]) begin
      reg_index = {3'b100, ly[2:0]};
    end else begin
      reg_index = {2'b01, lx[3:0]};
    end
  end

  // READ REQUEST
  logic        issue_read;

  assign issue_read = issue_active & (issue_slot <= 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      nb_cf_read <= 1'b0;
      nb_ar_read <= 1'b0;
    end else begin
      nb_cf_read <= issue_read & neighbour_av & is_field;
      nb_ar_read <= issue_read & neighbour_av & is_above;
    end
  end

  always_ff @(posedge clk) begin
    nb_cf_addr <= {pu_q, ly[2:0], lx[2:0]};
    nb_ar_addr <= {list_x, 3'd0} + 8'(lx[4:1]);
    nb_bank <= bank;
    nb_reg <= reg_index;
  end

  // The tag follows each slot through the field's three read stages.
  logic [3:0]  tag_valid;
  logic [2:0]  tag_slot [4];
  logic [3:0]  tag_av;
  logic [1:0]  tag_level [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_active & (issue_slot <= 3'd5)};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= issue_slot;
    tag_av[0] <= neighbour_av;
    tag_level[0] <= pu_level;
    for (int i = 1; i < 4; i++) begin
      tag_slot[i] <= tag_slot[i - 1];
      tag_av[i] <= tag_av[i - 1];
      tag_level[i] <= tag_level[i - 1];
    end
  end

  // TEMPORAL POSITION
  logic        t_bottom_right;
  logic [4:0]  t_br_index;
  logic [4:0]  t_centre_index;
  logic [39:0] t_select;               // one-hot over both halves
  logic        t_any;
  candidate_t  t_record;
  logic        t_found;
  logic [9:0]  br_gx;
  logic [9:0]  br_gy;
  logic        t_br_nonintra;
  logic        t_centre_nonintra;
  logic [65:0] t_entry;
  logic [4:0]  t_chosen;

  assign br_gx = {1'b0, list_x, 4'd0} + 10'(pu_x_right);
  assign br_gy = {1'b0, list_y, 4'd0} + 10'(pu_y_down);
  assign t_br_nonintra = col_store[list_half][t_br_index][66];
  assign t_chosen = (t_bottom_right & t_br_nonintra) ? t_br_index : t_centre_index;
  assign t_centre_nonintra = col_store[list_half][t_centre_index][66];
  always_comb begin
    t_entry = '0;
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < 20; r++) begin
        t_entry = t_entry | (col_store[h][r][65:0] & {66{t_select[20 * h + r]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_active && (issue_slot == 3'd0)) begin
      t_bottom_right <= ~pu_y_down[4] & (br_gx < width_blocks) & (br_gy < height_blocks);
      t_br_index <= pu_x_right[4] ? {3'b100, pu_y_down[3:2]} : {1'b0, pu_y_down[3:2], pu_x_right[3:2]};
      t_centre_index <= {1'b0, pu_y_mid, pu_x_mid};
    end
    if (issue_active && (issue_slot == 3'd1)) begin
      t_select <= 40'd1 << (6'(t_chosen) + (list_half ? 6'd20 : 6'd0));
      t_any <= (t_bottom_right & t_br_nonintra) | t_centre_nonintra;
    end
    if (issue_active && (issue_slot == 3'd2)) begin
      t_record <= {t_entry[65:64], 4'd0, t_entry[63:0]};
      t_found <= tmvp & t_any & (t_entry[65] | t_entry[64]);
    end
  end

  // CANDIDATE APPEND
  candidate_t [4:0] w1;
  logic [2:0]  count;
  logic        av_a1;
  logic        av_b1;
  logic        b1_slot;
  logic [3:0]  differ [4];             // [i][j]: list 0 of i and list 1 of j differ

  logic        ap_valid;
  logic [2:0]  ap_slot;
  candidate_t  new_record;
  candidate_t  nb_candidate;
  logic        new_uses;
  logic        new_av;
  logic [2:0]  base;
  logic        same_a1;
  logic        same_b1;
  logic        add;
  logic [2:0]  differ_l0;              // list 0 of w1[i] against list 1 of the new record
  logic [2:0]  differ_l1;              // list 0 of the new record against list 1 of w1[i]

  assign ap_valid = tag_valid[3];
  assign ap_slot = tag_slot[3];
  assign nb_candidate = widen(nb_record);
  assign new_record = (ap_slot == 3'd5) ? t_record : nb_candidate;
  assign new_uses = nb_record.pf0 | nb_record.pf1;
  assign new_av = tag_av[3] & new_uses;
  assign base = (ap_slot == 3'd0) ? 3'd0 : count;
  assign same_a1 = (nb_candidate == w1[0]);
  assign same_b1 = (nb_candidate == (b1_slot ? w1[1] : w1[0]));

  always_comb begin
    case (ap_slot)
      3'd0: add = new_av;
      3'd1: add = new_av & ~(av_a1 & same_a1);
      3'd2: add = new_av & ~(av_b1 & same_b1);
      3'd3: add = new_av & ~(av_a1 & same_a1);
      3'd4: add = new_av & ~(av_a1 & same_a1) & ~(av_b1 & same_b1) & (count != 3'd4);
      default: add = t_found;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ap_valid) begin
      count <= base + 3'(add);
      if (ap_slot == 3'd0) begin
        av_a1 <= new_av;
      end
      if (ap_slot == 3'd1) begin
        av_b1 <= new_av;
        b1_slot <= add & av_a1;
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_w1
    logic gclk;

    mre_clock_gate u_gate (
      .clk     (clk),
      .en      ((ap_valid & (base == 3'(i))) | rst),
      .test_en (test_en),
      .gclk    (gclk)
    );

    candidate_t entry;

    always_ff @(posedge gclk) begin
      entry <= new_record;
    end

    assign w1[i] = entry;
  end

  // COMBINED PAIR COMPARES
  // Each new candidate is compared with the earlier ones as it is appended, so the
  // combined candidates need only a selection once the list is complete.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      differ_l0[i] = (poc_l0[8 * w1[i].ref0 +: 8] != poc_l1[8 * new_record.ref1 +: 8])
                   | ({w1[i].mvx0, w1[i].mvy0} != {new_record.mvx1, new_record.mvy1});
      differ_l1[i] = (poc_l0[8 * new_record.ref0 +: 8] != poc_l1[8 * w1[i].ref1 +: 8])
                   | ({new_record.mvx0, new_record.mvy0} != {w1[i].mvx1, w1[i].mvy1});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 1; c < 4; c++) begin
      for (int i = 0; i < 3; i++) begin
        if (ap_valid && (base == 3'(c)) && (i < c)) begin
          differ[i][c] <= differ_l0[i];
          differ[c][i] <= differ_l1[i];
        end
      end
    end
  end

  // COMBINED SELECTION
  // Candidate pairs (l0, l1) in the order they are tried, pair 0 in the lowest element.
  localparam logic [23:0] PAIR_L0 = {2'd3, 2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd2, 2'd1, 2'd2, 2'd0, 2'd1, 2'd0};
  localparam logic [23:0] PAIR_L1 = {2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd3, 2'd1, 2'd2, 2'd0, 2'd2, 2'd0, 2'd1};

  logic        f1_active;
  logic [1:0]  f1_level;
  logic [11:0] pair_limit;
  logic [11:0] pair_ok;
  logic [11:0] pair_rest;
  logic [3:0]  first_pair;
  logic [3:0]  second_pair;
  logic [1:0]  pair_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_active <= 1'b0;
    end else begin
      f1_active <= ap_valid & (ap_slot == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    f1_level <= tag_level[3];
  end

  always_comb begin
    case (count)
      3'd2: pair_limit = 12'h003;
      3'd3: pair_limit = 12'h03F;
      3'd4: pair_limit = 12'hFFF;
      default: pair_limit = 12'h000;
    endcase
    for (int k = 0; k < 12; k++) begin
      pair_ok[k] = b_slice & pair_limit[k] & w1[3'(PAIR_L0[2 * k +: 2])].pf0 & w1[3'(PAIR_L1[2 * k +: 2])].pf1
                 & differ[PAIR_L0[2 * k +: 2]][PAIR_L1[2 * k +: 2]];
    end
    first_pair = 4'd0;
    for (int k = 11; k >= 0; k--) begin
      if (pair_ok[k]) begin
        first_pair = 4'(k);
      end
    end
    pair_rest = pair_ok & ~(12'd1 << first_pair);
    second_pair = 4'd0;
    for (int k = 11; k >= 0; k--) begin
      if (pair_rest[k]) begin
        second_pair = 4'(k);
      end
    end
    if (count == 3'd4) begin
      pair_count = {1'b0, |pair_ok};
    end else begin
      pair_count = 2'(|pair_ok) + 2'(|pair_rest);
    end
  end

  // SLOT CHOICE
  // Each output slot takes an original, the first or second combined or a zero candidate,
  // decided here so that the assembly stage only gates and ORs the records.
  logic [4:0]  slot_original;
  logic [4:0]  slot_first;
  logic [4:0]  slot_second;
  logic [4:0]  slot_zero;
  logic [1:0]  slot_zero_ref [5];
  logic [2:0]  zero_refs;

  assign zero_refs = (b_slice && (num_ref_l1 < num_ref_l0)) ? num_ref_l1 : num_ref_l0;

  always_comb begin
    // The zero references are formed for every number of combined candidates in parallel
    // with the pair search and picked at its end.
    for (int s = 0; s < 5; s++) begin
      logic [2:0] zero_index [3];
      logic [1:0] zero_ref [3];

      for (int c = 0; c < 3; c++) begin
        zero_index[c] = 3'(s) - count - 3'(c);
        zero_ref[c] = (zero_index[c] < zero_refs) ? zero_index[c][1:0] : 2'd0;
      end
      slot_original[s] = (3'(s) < count);
      slot_first[s] = (3'(s) == count) && (pair_count != 2'd0);
      slot_second[s] = (3'(s) == count + 3'd1) && (pair_count == 2'd2);
      slot_zero[s] = ~slot_original[s] & ~slot_first[s] & ~slot_second[s];
      slot_zero_ref[s] = zero_ref[pair_count];
    end
  end

  logic        f2_pending;
  logic [1:0]  f2_level;
  logic        f2_both;
  logic [4:0]  f2_original;
  logic [4:0]  f2_first;
  logic [4:0]  f2_second;
  logic [4:0]  f2_zero;
  logic [1:0]  f2_zero_ref [5];
  logic [1:0]  f2_first_l0;
  logic [1:0]  f2_first_l1;
  logic [1:0]  f2_second_l0;
  logic [1:0]  f2_second_l1;

  always_ff @(posedge clk) begin
    if (f1_active) begin
      f2_level <= f1_level;
      f2_both <= b_slice;
      f2_original <= slot_original;
      f2_first <= slot_first;
      f2_second <= slot_second;
      f2_zero <= slot_zero;
      for (int s = 0; s < 5; s++) begin
        f2_zero_ref[s] <= slot_zero_ref[s];
      end
      f2_first_l0 <= PAIR_L0[2 * first_pair +: 2];
      f2_first_l1 <= PAIR_L1[2 * first_pair +: 2];
      f2_second_l0 <= PAIR_L0[2 * second_pair +: 2];
      f2_second_l1 <= PAIR_L1[2 * second_pair +: 2];
    end
  end

  // LIST ASSEMBLY
  candidate_t       first_combined;
  candidate_t       second_combined;
  candidate_t [4:0] zero_record;
  candidate_t [4:0] assembled;

  always_comb begin
    first_combined = '0;
    first_combined.pf0 = 1'b1;
    first_combined.pf1 = 1'b1;
    first_combined.ref0 = w1[3'(f2_first_l0)].ref0;
    first_combined.mvx0 = w1[3'(f2_first_l0)].mvx0;
    first_combined.mvy0 = w1[3'(f2_first_l0)].mvy0;
    first_combined.ref1 = w1[3'(f2_first_l1)].ref1;
    first_combined.mvx1 = w1[3'(f2_first_l1)].mvx1;
    first_combined.mvy1 = w1[3'(f2_first_l1)].mvy1;
    second_combined = '0;
    second_combined.pf0 = 1'b1;
    second_combined.pf1 = 1'b1;
    second_combined.ref0 = w1[3'(f2_second_l0)].ref0;
    second_combined.mvx0 = w1[3'(f2_second_l0)].mvx0;
    second_combined.mvy0 = w1[3'(f2_second_l0)].mvy0;
    second_combined.ref1 = w1[3'(f2_second_l1)].ref1;
    second_combined.mvx1 = w1[3'(f2_second_l1)].mvx1;
    second_combined.mvy1 = w1[3'(f2_second_l1)].mvy1;
  end

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      zero_record[s] = {f2_both, 1'b1, f2_both ? f2_zero_ref[s] : 2'd0, f2_zero_ref[s], 64'd0};
      assembled[s] = (w1[s] & {70{f2_original[s]}})
                   | (first_combined & {70{f2_first[s]}})
                   | (second_combined & {70{f2_second[s]}})
                   | (zero_record[s] & {70{f2_zero[s]}});
    end
  end

  // LIST OUTPUT
  logic          lst_valid_q;
  logic          out_clk;
  candidate_t [4:0] out_cand;
  logic [1:0]    out_level;

  assign out_load = f2_pending & (~lst_valid_q | lst_ready);
  assign lst_valid = lst_valid_q & ~rst;
  assign lst_take = lst_valid & lst_ready;
  assign lst_level = out_level;
  assign lst_cand = out_cand;

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_pending <= 1'b0;
      lst_valid_q <= 1'b0;
      in_flight <= 2'd0;
      building <= 2'd0;
    end else begin
      if (f1_active) begin
        f2_pending <= 1'b1;
      end else if (out_load) begin
        f2_pending <= 1'b0;
      end
      if (out_load) begin
        lst_valid_q <= 1'b1;
      end else if (lst_take) begin
        lst_valid_q <= 1'b0;
      end
      in_flight <= in_flight + 2'(start) - 2'(lst_take);
      building <= building + 2'(start) - 2'(out_load);
    end
  end

  mre_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load | rst),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_level <= f2_level;
    for (int s = 0; s < 5; s++) begin
      out_cand[s] <= assembled[s];
    end
  end

endmodule
