// Merge-reuse engine of one HEVC encoder core.
module mre #(
  parameter int SCALER_LANES = 2    // source blocks folded per cycle, 2 to 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [127:0] vec_data,

  input  logic         luma_valid,
  output logic         luma_ready,
  input  logic [127:0] luma_data,

  input  logic         col_valid,
  output logic         col_ready,
  input  logic [63:0]  col_data,

  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [63:0]  ref_req_data,
  input  logic         ref_rsp_valid,
  input  logic [255:0] ref_rsp_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  output logic         fld_valid,
  input  logic         fld_ready,
  output logic [63:0]  fld_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,     // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import mre_pkg::*;

  logic rst;
  logic cfg_rst;
  logic test_en;

  params_t [1:0] params;
  logic [1:0]    set_valid;
  logic [1:0]    set_gen;

  // RESETS AND TEST
  mre_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  mre_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  assign test_en = scan_en;
  assign scan_out = 16'd0;

  // VECTOR INGEST AND SCALER
  logic [1:0]   strip_full;
  logic [1:0]   strip_release;
  logic         strip_read;
  logic         strip_read_buffer;
  logic [7:0]   strip_read_address;
  logic [127:0] strip_read_data;
  logic         scl_valid;
  logic         scl_ready;
  logic [1:0]   scl_quad;
  logic [5:0]   scl_index;
  motion_t      scl_record;

  mre_vec_ingest u_vec_ingest (
    .clk                (clk),
    .rst                (rst),
    .params             (params),
    .set_valid          (set_valid),
    .set_gen            (set_gen),
    .vec_valid          (vec_valid),
    .vec_ready          (vec_ready),
    .vec_data           (vec_data),
    .strip_full         (strip_full),
    .strip_release      (strip_release),
    .strip_read         (strip_read),
    .strip_read_buffer  (strip_read_buffer),
    .strip_read_address (strip_read_address),
    .strip_read_data    (strip_read_data)
  );

  mre_scaler #(
    .SCALER_LANES (SCALER_LANES)
  ) u_scaler (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_en),
    .params             (params),
    .set_valid          (set_valid),
    .set_gen            (set_gen),
    .strip_full         (strip_full),
    .strip_release      (strip_release),
    .strip_read         (strip_read),
    .strip_read_buffer  (strip_read_buffer),
    .strip_read_address (strip_read_address),
    .strip_read_data    (strip_read_data),
    .scl_valid          (scl_valid),
    .scl_ready          (scl_ready),
    .scl_quad           (scl_quad),
    .scl_index          (scl_index),
    .scl_record         (scl_record)
  );

  // FIELD AND MERGE LISTS
  logic          fld_pic_done;
  logic [3:0]    slot_ready;
  logic          copy_req;
  logic [1:0]    copy_quad;
  logic [4:0]    copy_ctu_x;
  logic          copy_done;
  logic          nb_cf_read;
  logic [7:0]    nb_cf_addr;
  logic          nb_ar_read;
  logic [7:0]    nb_ar_addr;
  logic [1:0]    nb_bank;
  logic [5:0]    nb_reg;
  motion_t       nb_record;
  logic          lst_valid;
  logic          lst_ready;
  logic [1:0]    lst_level;
  candidate_t [4:0] lst_cand;

  mre_field u_field (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .params       (params),
    .set_valid    (set_valid),
    .set_gen      (set_gen),
    .scl_valid    (scl_valid),
    .scl_ready    (scl_ready),
    .scl_quad     (scl_quad),
    .scl_index    (scl_index),
    .scl_record   (scl_record),
    .fld_valid    (fld_valid),
    .fld_ready    (fld_ready),
    .fld_data     (fld_data),
    .fld_pic_done (fld_pic_done),
    .slot_ready   (slot_ready),
    .copy_req     (copy_req),
    .copy_quad    (copy_quad),
    .copy_ctu_x   (copy_ctu_x),
    .copy_done    (copy_done),
    .nb_cf_read   (nb_cf_read),
    .nb_cf_addr   (nb_cf_addr),
    .nb_ar_read   (nb_ar_read),
    .nb_ar_addr   (nb_ar_addr),
    .nb_bank      (nb_bank),
    .nb_reg       (nb_reg),
    .nb_record    (nb_record)
  );

  mre_merge u_merge (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .params     (params),
    .set_valid  (set_valid),
    .set_gen    (set_gen),
    .col_valid  (col_valid),
    .col_ready  (col_ready),
    .col_data   (col_data),
    .lst_valid  (lst_valid),
    .lst_ready  (lst_ready),
    .lst_level  (lst_level),
    .lst_cand   (lst_cand),
    .slot_ready (slot_ready),
    .copy_req   (copy_req),
    .copy_quad  (copy_quad),
    .copy_ctu_x (copy_ctu_x),
    .copy_done  (copy_done),
    .nb_cf_read (nb_cf_read),
    .nb_cf_addr (nb_cf_addr),
    .nb_ar_read (nb_ar_read),
    .nb_ar_addr (nb_ar_addr),
    .nb_bank    (nb_bank),
    .nb_reg     (nb_reg),
    .nb_record  (nb_record)
  );

  // LUMA, REFERENCE, SAD AND DECISION
  logic [1:0][6:0]        resident;
  logic [1:0]             blk_loaded;
  logic                   blk_we;
  logic                   blk_half;
  logic [1:0]             blk_word;
  logic [127:0]           blk_data;
  logic                   sad_ready;
  logic                   res_full;
  logic                   beat_pass;
  logic                   beat_read;
  logic [255:0]           beat_data;
  logic                   pu_reserve;
  logic                   pu_valid;
  logic [1:0]             pu_level;
  logic [5:0]             pu_pos;
  logic [4:0][17:0]       pu_sad;
  logic                   ev_beat_buffered;
  logic                   ev_stall;
  logic                   ev_pu_done;
  logic                   ev_ctu_done;
  logic                   dec_pic_done;

  mre_luma u_luma (
    .clk        (clk),
    .rst        (rst),
    .luma_valid (luma_valid),
    .luma_ready (luma_ready),
    .luma_data  (luma_data),
    .resident   (resident),
    .blk_loaded (blk_loaded),
    .blk_we     (blk_we),
    .blk_half   (blk_half),
    .blk_word   (blk_word),
    .blk_data   (blk_data)
  );

  mre_ref u_ref (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .params           (params),
    .set_valid        (set_valid),
    .set_gen          (set_gen),
    .lst_valid        (lst_valid),
    .lst_ready        (lst_ready),
    .lst_level        (lst_level),
    .lst_cand         (lst_cand),
    .resident         (resident),
    .ref_req_valid    (ref_req_valid),
    .ref_req_ready    (ref_req_ready),
    .ref_req_data     (ref_req_data),
    .ref_rsp_valid    (ref_rsp_valid),
    .ref_rsp_data     (ref_rsp_data),
    .sad_ready        (sad_ready),
    .res_full         (res_full),
    .beat_pass        (beat_pass),
    .beat_read        (beat_read),
    .beat_data        (beat_data),
    .ev_beat_buffered (ev_beat_buffered),
    .ev_stall         (ev_stall)
  );

  mre_sad u_sad (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .beat_pass  (beat_pass),
    .beat_read  (beat_read),
    .beat_data  (beat_data),
    .sad_ready  (sad_ready),
    .blk_we     (blk_we),
    .blk_half   (blk_half),
    .blk_word   (blk_word),
    .blk_data   (blk_data),
    .blk_loaded (blk_loaded),
    .res_full   (res_full),
    .pu_reserve (pu_reserve),
    .pu_valid   (pu_valid),
    .pu_level   (pu_level),
    .pu_pos     (pu_pos),
    .pu_sad     (pu_sad)
  );

  mre_decide u_decide (
    .clk          (clk),
    .rst          (rst),
    .params       (params),
    .set_valid    (set_valid),
    .set_gen      (set_gen),
    .pu_reserve   (pu_reserve),
    .pu_valid     (pu_valid),
    .pu_level     (pu_level),
    .pu_pos       (pu_pos),
    .pu_sad       (pu_sad),
    .res_full     (res_full),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .ev_pu_done   (ev_pu_done),
    .ev_ctu_done  (ev_ctu_done),
    .dec_pic_done (dec_pic_done)
  );

  // REGISTERS AND PARAMETER SETS
  mre_cfg u_cfg (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .params           (params),
    .set_valid        (set_valid),
    .set_gen          (set_gen),
    .ev_ctu_done      (ev_ctu_done),
    .ev_pu_done       (ev_pu_done),
    .ev_beat_buffered (ev_beat_buffered),
    .ev_stall         (ev_stall),
    .dec_pic_done     (dec_pic_done),
    .fld_pic_done     (fld_pic_done)
  );

endmodule
