`timescale 1ns / 1ps

module mre_tb;

  // CASE LIMITS
  localparam int MAX_PICTURES = 16;
  localparam int MAX_CTUS     = 256;
  localparam int VEC_DEPTH    = 1 << 18;
  localparam int LUMA_DEPTH   = 256 * MAX_CTUS;
  localparam int COL_DEPTH    = 40 * MAX_CTUS;
  localparam int REQ_DEPTH    = 961 * MAX_CTUS;
  localparam int DEC_DEPTH    = 84 * MAX_CTUS;
  localparam int FLD_DEPTH    = 256 * MAX_CTUS;

  localparam int RESULTS_PER_CTU = 84;
  localparam int REQUESTS_PER_CTU = 961;
  localparam int LATENCY_BOUND   = 12;
  localparam int BEATS_PER_CTU   = 1920;
  localparam int CREDITS         = 64;
  localparam int BEAT_RING       = 4096;
  localparam int IDLE_LIMIT      = 30000;
  localparam int CORE_RESET_CYCLES = 104;
  localparam int CFG_RESET_CYCLES  = 8;
  localparam real CFG_PERIOD     = 4.0;

  // REGISTER MAP
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_PIC_SIZE   = 16'h0010;
  localparam logic [15:0] REG_RATIO      = 16'h0014;
  localparam logic [15:0] REG_SLICE      = 16'h0018;
  localparam logic [15:0] REG_POC_L0     = 16'h001C;
  localparam logic [15:0] REG_POC_L1     = 16'h0020;
  localparam logic [15:0] REG_CORE_STATE = 16'h0040;
  localparam logic [15:0] REG_CTU_COUNT  = 16'h0044;
  localparam logic [15:0] REG_PU_COUNT   = 16'h0048;
  localparam logic [15:0] REG_BUF_BEATS  = 16'h004C;
  localparam logic [15:0] REG_STALLS     = 16'h0050;
  localparam logic [31:0] ID_VALUE       = 32'h4D52_4531;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vec_valid = 1'b0;
  logic         vec_ready;
  logic [127:0] vec_data;
  logic         luma_valid = 1'b0;
  logic         luma_ready;
  logic [127:0] luma_data;
  logic         col_valid = 1'b0;
  logic         col_ready;
  logic [63:0]  col_data;
  logic         ref_req_valid;
  logic         ref_req_ready = 1'b0;
  logic [63:0]  ref_req_data;
  logic         ref_rsp_valid;
  logic [255:0] ref_rsp_data;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [63:0]  dec_data;
  logic         fld_valid;
  logic         fld_ready = 1'b0;
  logic [63:0]  fld_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = 16'h0;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  mre dut (.*);

  // RUN SETTINGS
  string test_name = "smoke";
  string case_name = "";
  int    repeats = 1;
  int    seed = 1;
  int    shown_errors = 12;
  real   period = 0.889;
  int    round_trip = 60;
  int    source_mode = 0;           // 0 always offered, 1 random, 2 just in time
  int    source_percent = 100;
  int    dec_mode = 0;              // 0 ready, 1 dropped for 1 to 70 cycles, 2 random
  int    fld_percent = 100;
  int    req_percent = 100;
  bit    dec_hold_low = 1'b0;
  bit    second_picture_late = 1'b0;
  int    req_every = 1;             // ref_req_ready high one cycle in this many
  int    luma_every = 1;            // luma offered one cycle in this many
  int    req_pause_at = 0;          // ref_req_ready low after this request of a CTU
  int    req_pause_length = 60;
  int    dec_stall_at = 0;          // dec_ready low after this request of a CTU
  int    dec_stall_length = 500;
  longint cycle_limit = 0;

  // CASE DATA
  logic [31:0]  meta [0:7];
  logic [31:0]  params [0:5*MAX_PICTURES-1];
  logic [127:0] vec_mem  [0:VEC_DEPTH-1];
  logic [127:0] luma_mem [0:LUMA_DEPTH-1];
  logic [63:0]  col_mem  [0:COL_DEPTH-1];
  logic [63:0]  req_mem  [0:REQ_DEPTH-1];
  logic [63:0]  dec_mem  [0:DEC_DEPTH-1];
  logic [63:0]  fld_mem  [0:FLD_DEPTH-1];

  int case_pictures = 1;
  int case_ctus = 1;
  int case_vec = 1;
  int case_luma = 1;
  int case_col = 1;
  int case_req = 1;
  int case_dec = 1;
  int case_fld = 1;

  int total_pictures = 0;
  int total_ctus = 0;
  int total_vec = 0;
  int total_luma = 0;
  int total_col = 0;
  int total_req = 0;
  int total_dec = 0;
  int total_fld = 0;

  int quad_vec_start [0:4*MAX_CTUS];   // first vec beat of each quadrant, CTUs in stream order
  int result_last_beat [0:RESULTS_PER_CTU-1];
  int result_of_quad_32 [0:3];

  // BENCH STATE
  longint cycle = 0;
  // Both resets are low from time 0, which counts as a fall just before it, so nothing is judged
  // before the second edge.
  logic [1:0] rst_seen = 2'b11;
  logic [1:0] cfg_seen = 2'b11;
  bit   reset_acted = 1'b0;
  wire  core_in_reset = !rst_seen[1];
  wire  cfg_in_reset = !cfg_seen[1];

  int     epoch = 0;
  int     vec_ptr = 0;
  int     vec_quad = 0;
  int     luma_ptr = 0;
  int     luma_tokens = 28;
  int     col_ptr = 0;
  int     req_ptr = 0;
  int     dec_ptr = 0;
  int     fld_ptr = 0;
  int     beats_req = 0;
  int     beats_seen = 0;
  int     serial_total = 0;
  int     epoch_serial = 0;
  int     most_outstanding = 0;
  int     beats_in_reset = 0;
  longint beat_time [0:BEAT_RING-1];
  longint ctu_first_result [0:MAX_CTUS-1];
  longint last_activity = 0;
  bit     traffic_expected = 1'b0;

  int     worst_latency = -1;
  bit     latency_kept = 1'b1;
  int     dec_window = 0;
  bit     dec_heavy = 1'b0;
  int     dec_phase = 0;

  bit     req_pending = 1'b0;
  logic [63:0] req_held = '0;
  bit     dec_pending = 1'b0;
  logic [63:0] dec_held = '0;
  bit     fld_pending = 1'b0;
  logic [63:0] fld_held = '0;

  longint luma_fill_start = -1;
  bit     luma_fill_steady = 1'b0;
  int     req_pause_left = 0;
  int     dec_stall_left = 0;
  int     fld_hold_at = -1;         // fld_ready stays low once this many records have left

  int     errors = 0;
  bit     reset_before = 1'b0;
  bit     cfg_lock = 1'b0;

  // The pointers move with blocking steps inside the clock block, so the data ports follow
  // copies that change with the valids, after every flop has sampled the old beat.
  int     vec_shown = 0;
  int     luma_shown = 0;
  int     col_shown = 0;

  assign vec_data = vec_mem[vec_shown % case_vec];
  assign luma_data = luma_mem[luma_shown % case_luma];
  assign col_data = col_mem[col_shown % case_col];

  // REFERENCE CACHE
  int rsp_serial;
  int late_beats;

  mre_tb_cache cache (
    .clk        (clk),
    .cycle      (cycle),
    .round_trip (round_trip),
    .req_valid  (ref_req_valid),
    .req_ready  (ref_req_ready),
    .req_data   (ref_req_data),
    .rsp_valid  (ref_rsp_valid),
    .rsp_data   (ref_rsp_data),
    .rsp_serial (rsp_serial),
    .late_beats (late_beats)
  );

  // ERRORS
  task automatic flag(input string text);
    errors++;
    if (errors <= shown_errors) $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors == shown_errors + 1) $display("further errors are counted, not shown");
  endtask

  // shown whatever the count before
  task automatic flag_always(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic finish_run();
    if (late_beats != 0) flag($sformatf("the cache answered %0d beats after the longest round trip", late_beats));
    $display("cycles %0d, errors %0d, most beats requested and not yet returned %0d", cycle, errors, most_outstanding);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  task automatic give_up(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    finish_run();
  endtask

  // CLOCKS
  initial begin
    int unsigned high_ps;
    int unsigned low_ps;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.889;
    high_ps = int'(period * 500.0);
    low_ps = int'(period * 1000.0) - high_ps;
    #0.2;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  initial begin
    #1.37;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // CASE LOADING
  function automatic int ctus_of(int picture);
    int width = int'(params[5 * picture][11:0]);
    int height = int'(params[5 * picture][27:16]);
    return ((width + 63) / 64) * ((height + 63) / 64);
  endfunction

  function automatic int region_beats(int ratio, int origin, int ratio_y, int origin_y);
    int low_x = ((origin * ratio) >> 10) >> 6;
    int high_x = ((((origin + 32) * ratio) >> 10) - 1) >> 6;
    int low_y = ((origin_y * ratio_y) >> 10) >> 6;
    int high_y = ((((origin_y + 16) * ratio_y) >> 10) - 1) >> 6;
    return (high_y - low_y + 1) * ((high_x - low_x + 2) / 2);
  endfunction

  task automatic load_case();
    string dir = {"tests/cases/", case_name, "/"};
    int ctu_index = 0;
    int vec_count = 0;
    int order = 0;

    $readmemh({dir, "meta.hex"}, meta);
    case_pictures = int'(meta[0]);
    case_ctus = int'(meta[1]);
    case_vec = int'(meta[2]);
    case_luma = int'(meta[3]);
    case_col = int'(meta[4]);
    case_dec = int'(meta[5]);
    case_fld = int'(meta[6]);
    case_req = int'(meta[7]);
    if (case_pictures < 1 || case_pictures > MAX_PICTURES || case_ctus < 1 || case_ctus * repeats > MAX_CTUS
        || case_vec > VEC_DEPTH || case_vec * repeats > VEC_DEPTH)
      give_up($sformatf("case %s does not fit the bench (%0d pictures, %0d CTUs)", case_name, case_pictures, case_ctus));

    $readmemh({dir, "params.hex"}, params);
    $readmemh({dir, "vec.hex"}, vec_mem);
    $readmemh({dir, "luma.hex"}, luma_mem);
    $readmemh({dir, "col.hex"}, col_mem);
    $readmemh({dir, "req.hex"}, req_mem);
    $readmemh({dir, "dec.hex"}, dec_mem);
    $readmemh({dir, "fld.hex"}, fld_mem);

    // stream lengths against the picture sizes
    for (int picture = 0; picture < case_pictures; picture++) ctu_index += ctus_of(picture);
    if (ctu_index != case_ctus) flag($sformatf("meta gives %0d CTUs, the picture sizes %0d", case_ctus, ctu_index));
    if (case_luma != 256 * case_ctus || case_col != 40 * case_ctus || case_dec != RESULTS_PER_CTU * case_ctus
        || case_fld != 256 * case_ctus || case_req != 961 * case_ctus)
      flag("stream lengths in meta.hex differ from the per-CTU lengths of the interface");

    total_pictures = case_pictures * repeats;
    total_ctus = case_ctus * repeats;
    total_vec = case_vec * repeats;
    total_luma = case_luma * repeats;
    total_col = case_col * repeats;
    total_req = case_req * repeats;
    total_dec = case_dec * repeats;
    total_fld = case_fld * repeats;

    // vector beats of every quadrant, from the strip regions
    ctu_index = 0;
    for (int round = 0; round < repeats; round++) begin
      for (int picture = 0; picture < case_pictures; picture++) begin
        int width = int'(params[5 * picture][11:0]);
        int height = int'(params[5 * picture][27:16]);
        int ratio_x = int'(params[5 * picture + 1][15:0]);
        int ratio_y = int'(params[5 * picture + 1][31:16]);
        for (int cy = 0; cy < (height + 63) / 64; cy++) begin
          for (int cx = 0; cx < (width + 63) / 64; cx++) begin
            for (int q = 0; q < 4; q++) begin
              quad_vec_start[4 * ctu_index + q] = vec_count;
              for (int h = 0; h < 2; h++)
                vec_count += region_beats(ratio_x, 64 * cx + 32 * (q % 2), ratio_y, 64 * cy + 32 * (q / 2) + 16 * h);
            end
            ctu_index++;
          end
        end
      end
    end
    quad_vec_start[4 * ctu_index] = vec_count;
    if (vec_count != total_vec)
      flag($sformatf("the strip regions give %0d vector beats, meta.hex %0d", vec_count, total_vec));

    // results in order of output: 32x32, 16x16, 8x8 where they end
    for (int p = 0; p < 64; p++) begin
      if (p % 16 == 15) begin
        result_of_quad_32[p / 16] = order;
        result_last_beat[order++] = 30 * p + 9;
      end
      if (p % 4 == 3) result_last_beat[order++] = 30 * p + 19;
      result_last_beat[order++] = 30 * p + 29;
    end

    $display("case %s: %0d pictures, %0d CTUs, repeated %0d times", case_name, case_pictures, case_ctus, repeats);
  endtask

  // SOURCE GATES
  // In the just-in-time workload the senders follow the engine instead of filling its buffers.
  // The luma of CTU n is offered only once the last result of CTU n-1 has left, at most 4 beats
  // (one 8x8 block) at once and 4 beats every 28 cycles after that, just faster than the SAD
  // array's 30 cycles a position. A requester that issued a position's requests before its
  // block was resident would then see its beats arrive before the block and stall with them in
  // flight. The vectors of quadrant q of CTU n are offered once the 32x32 result of quadrant q
  // of CTU n-1 has left, close to the point where that quadrant's field slot is released.
  function automatic bit vec_gate();
    int ctu = vec_quad / 4;
    if (source_mode != 2 || ctu == 0) return 1'b1;
    return dec_ptr > (ctu - 1) * RESULTS_PER_CTU + result_of_quad_32[vec_quad % 4];
  endfunction

  function automatic bit luma_gate();
    int ctu = luma_ptr / 256;
    if (source_mode != 2) return 1'b1;
    return luma_tokens >= 7 && (ctu == 0 || dec_ptr >= ctu * RESULTS_PER_CTU);
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || $urandom_range(99) < percent;
  endfunction

  function automatic bit offer(int remaining, bit gate);
    if (remaining <= 0 || !gate) return 1'b0;
    return source_mode != 1 || chance(source_percent);
  endfunction

  // CORE DOMAIN CHECKER
  function automatic string progress();
    return $sformatf("vec %0d/%0d luma %0d/%0d col %0d/%0d req %0d/%0d dec %0d/%0d fld %0d/%0d",
                     vec_ptr, total_vec, luma_ptr, total_luma, col_ptr, total_col, req_ptr, total_req,
                     dec_ptr, total_dec, fld_ptr, total_fld);
  endfunction

  task automatic restart_epoch();
    epoch++;
    vec_ptr = 0;
    vec_quad = 0;
    luma_ptr = 0;
    luma_tokens = 28;
    col_ptr = 0;
    req_ptr = 0;
    dec_ptr = 0;
    fld_ptr = 0;
    beats_req = 0;
    beats_seen = 0;
    luma_fill_start = -1;
    luma_fill_steady = source_mode == 0;
    epoch_serial = serial_total;
    traffic_expected = 1'b0;
    req_pending = 1'b0;
    dec_pending = 1'b0;
    fld_pending = 1'b0;
    req_pause_left = 0;
    dec_stall_left = 0;
  endtask

  task automatic check_reset_outputs();
    if (vec_ready) flag("vec_ready high while rst_n holds");
    if (luma_ready) flag("luma_ready high while rst_n holds");
    if (col_ready) flag("col_ready high while rst_n holds");
    if (ref_req_valid) flag("ref_req_valid high while rst_n holds");
    if (dec_valid) flag("dec_valid high while rst_n holds");
    if (fld_valid) flag("fld_valid high while rst_n holds");
  endtask

  task automatic take_request();
    if (ref_req_valid && ref_req_ready) begin
      if (!ref_req_data[63]) serial_total++;
    end
    if (req_pending && (!ref_req_valid || ref_req_data != req_held))
      flag("ref_req_valid or ref_req_data changed before the request transferred");
    req_pending = ref_req_valid && !ref_req_ready;
    req_held = ref_req_data;
    if (!(ref_req_valid && ref_req_ready)) return;

    last_activity = cycle;
    if (req_ptr >= total_req) begin
      flag($sformatf("request %0d beyond the %0d expected: %h", req_ptr, total_req, ref_req_data));
    end else if (ref_req_data !== req_mem[req_ptr % case_req]) begin
      flag($sformatf("request %0d (CTU %0d, request %0d) is %h, expected %h", req_ptr, req_ptr / REQUESTS_PER_CTU,
                     req_ptr % REQUESTS_PER_CTU, ref_req_data, req_mem[req_ptr % case_req]));
    end
    if (!ref_req_data[63]) begin
      if (req_ptr % REQUESTS_PER_CTU == req_pause_at) req_pause_left = req_pause_length;
      if (req_ptr % REQUESTS_PER_CTU == dec_stall_at) dec_stall_left = dec_stall_length;
    end
    req_ptr++;
    if (!ref_req_data[63]) begin
      beats_req += 2;
      if (beats_req - beats_seen > most_outstanding) most_outstanding = beats_req - beats_seen;
      if (beats_req - beats_seen > CREDITS)
        flag($sformatf("request %0d leaves %0d beats requested and not yet returned, over %0d",
                       req_ptr - 1, beats_req - beats_seen, CREDITS));
    end
  endtask

  task automatic take_beat();
    if (!ref_rsp_valid) return;
    if (rsp_serial < epoch_serial) flag("a return beat of a request made before rst_n came after it");
    beat_time[beats_seen % BEAT_RING] = cycle;
    beats_seen++;
  endtask

  task automatic take_result();
    int index;
    int ctu;
    int last_beat;
    if (dec_pending && (!dec_valid || dec_data != dec_held))
      flag("dec_valid or dec_data changed before the result transferred");
    dec_pending = dec_valid && !dec_ready;
    dec_held = dec_data;
    if (!(dec_valid && dec_ready)) return;

    last_activity = cycle;
    if (dec_ptr >= total_dec) begin
      flag($sformatf("result %0d beyond the %0d expected: %h", dec_ptr, total_dec, dec_data));
      dec_ptr++;
      return;
    end
    if (dec_data !== dec_mem[dec_ptr % case_dec])
      flag($sformatf("result %0d is %h, expected %h", dec_ptr, dec_data, dec_mem[dec_ptr % case_dec]));

    index = dec_ptr % RESULTS_PER_CTU;
    ctu = dec_ptr / RESULTS_PER_CTU;
    if (index == 0) ctu_first_result[ctu] = cycle;
    last_beat = ctu * BEATS_PER_CTU + result_last_beat[index];
    if (last_beat >= beats_seen) begin
      flag($sformatf("result %0d left before the last return beat of its PU", dec_ptr));
    end else if (beats_seen - last_beat <= BEAT_RING && latency_kept) begin
      if (int'(cycle - beat_time[last_beat % BEAT_RING]) > worst_latency)
        worst_latency = int'(cycle - beat_time[last_beat % BEAT_RING]);
    end
    dec_ptr++;
  endtask

  task automatic take_field();
    if (fld_pending && (!fld_valid || fld_data != fld_held))
      flag("fld_valid or fld_data changed before the record transferred");
    fld_pending = fld_valid && !fld_ready;
    fld_held = fld_data;
    if (!(fld_valid && fld_ready)) return;

    last_activity = cycle;
    if (fld_ptr >= total_fld) begin
      flag($sformatf("field record %0d beyond the %0d expected: %h", fld_ptr, total_fld, fld_data));
    end else if (fld_data !== fld_mem[fld_ptr % case_fld]) begin
      flag($sformatf("field record %0d is %h, expected %h", fld_ptr, fld_data, fld_mem[fld_ptr % case_fld]));
    end
    fld_ptr++;
  endtask

  // Both luma buffers are free after a reset, so luma offered in every cycle must go in at
  // close to a beat a cycle until two CTUs are in. Block fetches from the buffer being written
  // take a few cycles of that.
  task automatic check_luma_fill();
    int beats = total_luma < 512 ? total_luma : 512;
    longint taken = cycle - luma_fill_start + 1;
    if (!luma_fill_steady || luma_ptr != beats) return;
    $display("the first %0d luma beats went in over %0d cycles", beats, taken);
    if (taken > longint'(beats + beats / 8))
      flag($sformatf("the first %0d luma beats took %0d cycles with luma offered in every cycle", beats, taken));
  endtask

  task automatic take_inputs();
    if (source_mode != 0 || luma_every > 1) luma_fill_steady = 1'b0;
    if (luma_fill_start < 0 && luma_valid) luma_fill_start = cycle;
    if (vec_valid && vec_ready) begin
      vec_ptr++;
      while (vec_quad < 4 * total_ctus && vec_ptr >= quad_vec_start[vec_quad + 1]) vec_quad++;
    end
    if (luma_valid && luma_ready) begin
      luma_ptr++;
      luma_tokens -= 7;
      check_luma_fill();
    end
    if (col_valid && col_ready) col_ptr++;
  endtask

  function automatic bit next_dec_ready();
    if (dec_hold_low) return 1'b0;
    if (dec_stall_left > 0) begin
      dec_stall_left--;
      return 1'b0;
    end
    case (dec_mode)
      1: begin
        // ready dropped for 1 to 70 cycles; in heavy stretches it comes back for one or two
        // cycles only, so the result FIFO fills whatever its depth
        if (dec_phase == 0) begin
          dec_heavy = !dec_heavy;
          dec_phase = $urandom_range(3000, 1500);
        end
        dec_phase--;
        if (dec_window > 0) begin
          dec_window--;
          return dec_ready;
        end
        dec_window = dec_ready ? $urandom_range(70, 1) : (dec_heavy ? $urandom_range(2, 1) : $urandom_range(40, 1));
        return !dec_ready;
      end
      2: return chance(50);
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    rst_seen <= {rst_seen[0], rst_n};
    cycle <= cycle + 1;

    if (core_in_reset) begin
      check_reset_outputs();
      if (ref_req_valid && ref_req_ready && !ref_req_data[63]) serial_total++;
      if (ref_rsp_valid && reset_acted) beats_in_reset++;
      if (!reset_before) restart_epoch();
      reset_before = 1'b1;
      reset_acted = 1'b1;
    end else if (!reset_acted) begin
      if (ref_req_valid && ref_req_ready && !ref_req_data[63]) serial_total++;
    end else begin
      reset_before = 1'b0;
      take_inputs();
      take_beat();
      take_request();
      take_result();
      take_field();
      if (!dec_ready) latency_kept = 1'b0;
      if (traffic_expected && cycle - last_activity > IDLE_LIMIT)
        give_up($sformatf("no request, result or field record for %0d cycles: %s", IDLE_LIMIT, progress()));
    end
    if (cycle_limit > 0 && cycle > cycle_limit) give_up($sformatf("watchdog at %0d cycles: %s", cycle_limit, progress()));

    if (luma_tokens < 28) luma_tokens++;
    vec_shown <= vec_ptr;
    luma_shown <= luma_ptr;
    col_shown <= col_ptr;
    vec_valid <= (vec_valid && !vec_ready && !core_in_reset) || offer(total_vec - vec_ptr, vec_gate());
    luma_valid <= (luma_valid && !luma_ready && !core_in_reset) || offer(total_luma - luma_ptr, luma_gate() && cycle % luma_every == 0);
    col_valid <= (col_valid && !col_ready && !core_in_reset) || offer(total_col - col_ptr, 1'b1);
    ref_req_ready <= reset_acted && chance(req_percent) && req_pause_left == 0 && cycle % req_every == 0;
    if (req_pause_left > 0) req_pause_left--;
    fld_ready <= (fld_hold_at < 0 || fld_ptr < fld_hold_at) && chance(fld_percent);
    dec_ready <= next_dec_ready();
  end

  // CONFIGURATION DOMAIN CHECKER
  int cfg_reset_count = 0;
  bit cfg_reset_before = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_seen <= {cfg_seen[0], cfg_rst_n};
    if (cfg_in_reset && !cfg_reset_before) cfg_reset_count++;
    cfg_reset_before = cfg_in_reset;
    if (cfg_in_reset && cfg_ack) flag("cfg_ack high while cfg_rst_n holds");
  end

  // REGISTER PORT
  int snapshot_low = 0;     // results out when the snapshot request rose
  int snapshot_high = 0;    // results out when it was acknowledged

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited = 0;
    while (cfg_lock) @(posedge cfg_clk);
    cfg_lock = 1'b1;
    @(posedge cfg_clk);
    // A request driven here is first seen at the next edge, so it may go out while the last
    // in-reset edge is still ahead, which is the first cycle after the reset. The pin itself is
    // not looked at, so a falling cfg_rst_n can meet an access in flight.
    while (!cfg_seen[0]) @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    snapshot_low = dec_ptr;
    done = 1'b0;
    read_data = '0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_in_reset) begin
        // the port is in reset, so the access is abandoned
        cfg_req <= 1'b0;
        while (cfg_in_reset) @(posedge cfg_clk);
        cfg_lock = 1'b0;
        return;
      end
      if (cfg_ack) break;
      if (++waited > 4000) give_up($sformatf("no cfg_ack for the access to %h", address));
    end
    read_data = cfg_rdata;
    snapshot_high = dec_ptr;
    done = 1'b1;
    cfg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_ack || cfg_in_reset) break;
      if (++waited > 4000) give_up($sformatf("cfg_ack stays high after the access to %h", address));
    end
    cfg_lock = 1'b0;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    cfg_access(1'b1, address, data, unused, done);
    if (!done) flag($sformatf("write to %h abandoned by a reset", address));
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, address, '0, data, done);
    if (!done) flag($sformatf("read of %h abandoned by a reset", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) flag($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic wait_commit_free(input int my_epoch);
    logic [31:0] status;
    int polls = 0;
    forever begin
      cfg_read(REG_STATUS, status);
      if (!status[0] || epoch != my_epoch) return;
      if (++polls > 20000) give_up("STATUS[0] never cleared");
    end
  endtask

  task automatic write_picture(input int picture);
    int base = 5 * (picture % case_pictures);
    cfg_write(REG_PIC_SIZE, params[base]);
    cfg_write(REG_RATIO, params[base + 1]);
    cfg_write(REG_SLICE, params[base + 2]);
    cfg_write(REG_POC_L0, params[base + 3]);
    cfg_write(REG_POC_L1, params[base + 4]);
  endtask

  // PICTURE SEQUENCE
  // Commits every picture in order; picture k+1 is loaded while picture k runs. A rst_n ends the
  // sequence, and a new one starts from the first picture.
  int pictures_committed = 0;

  task automatic commit_pictures();
    int my_epoch = epoch;
    for (int picture = 0; picture < total_pictures; picture++) begin
      if (picture == 1 && second_picture_late) begin
        while (dec_ptr == 0 && epoch == my_epoch) @(posedge clk);
      end
      wait_commit_free(my_epoch);
      if (epoch != my_epoch) return;
      write_picture(picture);
      if (epoch != my_epoch) return;
      cfg_write(REG_CTRL, 32'h1);
      if (epoch != my_epoch) return;
      traffic_expected = 1'b1;
      last_activity = cycle;
      pictures_committed++;
    end
  endtask

  task automatic start_pictures();
    pictures_committed = 0;
    fork
      commit_pictures();
    join_none
  endtask

  function automatic bit case_done();
    return req_ptr >= total_req && dec_ptr >= total_dec && fld_ptr >= total_fld;
  endfunction

  task automatic wait_case_done();
    while (!case_done()) @(posedge clk);
    traffic_expected = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SNAPSHOT
  logic [31:0] held [0:4];   // CORE_STATE, CTU_COUNT, PU_COUNT, BUF_BEATS, STALLS

  task automatic snapshot(input logic [31:0] control = 32'h2);
    int low;
    int high;
    cfg_write(REG_CTRL, control);
    low = snapshot_low;
    high = snapshot_high;
    cfg_read(REG_CORE_STATE, held[0]);
    cfg_read(REG_CTU_COUNT, held[1]);
    cfg_read(REG_PU_COUNT, held[2]);
    cfg_read(REG_BUF_BEATS, held[3]);
    cfg_read(REG_STALLS, held[4]);
    snapshot_low = low;
    snapshot_high = high;
  endtask

  // counters of a snapshot against the results that the bench saw leave around it
  task automatic check_counts();
    if (held[2] < 32'(snapshot_low) || held[2] > 32'(snapshot_high))
      flag($sformatf("PU_COUNT %0d outside %0d to %0d, the results seen during the snapshot",
                     held[2], snapshot_low, snapshot_high));
    if (held[1] != held[2] / RESULTS_PER_CTU)
      flag($sformatf("CTU_COUNT %0d does not match PU_COUNT %0d", held[1], held[2]));
  endtask

  task automatic expect_idle_snapshot();
    snapshot();
    if (held[0] != 0 || held[1] != 0 || held[2] != 0 || held[3] != 0 || held[4] != 0)
      flag($sformatf("snapshot after rst_n is %h %h %h %h %h, expected zeros",
                     held[0], held[1], held[2], held[3], held[4]));
  endtask

  // RESETS
  // Each reset edge sits at a fraction of its clock's period after a rising edge.
  task automatic core_reset(input real phase);
    @(posedge clk);
    #(phase * period);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period);
    rst_n = 1'b1;
    @(posedge clk);
    while (core_in_reset) @(posedge clk);
  endtask

  task automatic cfg_reset(input real phase);
    @(posedge cfg_clk);
    #(phase * CFG_PERIOD);
    cfg_rst_n = 1'b0;
    #(CFG_RESET_CYCLES * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    while (cfg_in_reset) @(posedge cfg_clk);
  endtask

  // cfg_rst_n falls at a fraction of a cfg_clk period and rst_n within the next clk period, so
  // that neither pin moves on an edge of its own clock
  task automatic both_resets(input real phase);
    @(posedge cfg_clk);
    #(phase * CFG_PERIOD);
    cfg_rst_n = 1'b0;
    @(posedge clk);
    #(0.3 * period);
    rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * period);
        rst_n = 1'b1;
      end
      begin
        #(CFG_RESET_CYCLES * CFG_PERIOD);
        cfg_rst_n = 1'b1;
      end
    join
    @(posedge clk);
    while (core_in_reset) @(posedge clk);
    while (cfg_in_reset) @(posedge cfg_clk);
  endtask

  // TESTS
  function automatic string default_case(string test);
    case (test)
      "workload", "ratios", "edges", "neighbours", "temporal", "wide", "tall": return test;
      "backpressure", "reset_core": return "ratios";
      "reset_phases": return "temporal";
      default: return "smoke";
    endcase
  endfunction

  task automatic configure(string test);
    case (test)
      "smoke", "reset_phases": ;
      "workload": source_mode = 2;
      "ratios": begin
        source_mode = 1;
        source_percent = 85;
        second_picture_late = 1'b1;
      end
      "edges": begin
        source_mode = 1;
        source_percent = 75;
        round_trip = 96;
        fld_percent = 80;
      end
      "neighbours": begin
        source_mode = 1;
        source_percent = 90;
        fld_percent = 60;
      end
      "temporal": begin
        round_trip = 24;
        req_percent = 90;
      end
      "wide": begin
        source_mode = 1;
        source_percent = 95;
        round_trip = 40;
      end
      "tall": begin
        source_mode = 1;
        source_percent = 90;
        round_trip = 70;
        fld_percent = 85;
      end
      "backpressure": begin
        source_mode = 1;
        source_percent = 80;
        dec_mode = 1;
        fld_percent = 50;
        req_percent = 75;
      end
      "reset_core": round_trip = 96;
      "reset_cfg": repeats = 2;
      "counters": repeats = 3;
      default: give_up($sformatf("unknown test %s", test));
    endcase
  endtask

  task automatic print_latency();
    if (latency_kept && worst_latency >= 0) $display("FIGURE decision_latency %0d", worst_latency);
  endtask

  task automatic wait_for_traffic();
    while (req_ptr == 0) @(posedge clk);
  endtask

  // PLAIN CASE
  task automatic test_plain();
    start_pictures();
    wait_case_done();
    print_latency();
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint worst = -1;
    string intervals = "";
    start_pictures();
    wait_case_done();

    for (int ctu = 1; ctu + 1 < total_ctus; ctu++) begin
      intervals = {intervals, $sformatf(" %0d", ctu_first_result[ctu + 1] - ctu_first_result[ctu])};
      if (ctu_first_result[ctu + 1] - ctu_first_result[ctu] > worst) worst = ctu_first_result[ctu + 1] - ctu_first_result[ctu];
    end
    $display("cycles between first results of CTUs 1 to %0d:%s", total_ctus - 1, intervals);

    // with dec_ready high the SAD array never stalls, so no beat is written to the buffer
    snapshot();
    $display("BUF_BEATS %0d, STALLS %0d", held[3], held[4]);
    if (held[3] != 0) flag($sformatf("%0d return beats were buffered with dec_ready high", held[3]));
    if (held[4] != 0) flag($sformatf("the SAD array stalled %0d cycles with dec_ready high", held[4]));

    if (worst >= 0) $display("FIGURE ctu_cycles %0d", worst);
    else flag("the workload has too few CTUs for a steady-state figure");
    print_latency();
  endtask

  // BACK-TO-BACK PICTURES
  task automatic test_ratios();
    int first_results = ctus_of(0) * RESULTS_PER_CTU;
    start_pictures();
    while (pictures_committed < 2) @(posedge clk);
    wait_commit_free(epoch);
    snapshot();
    if (snapshot_high < first_results && held[0][1:0] != 2'b11)
      flag($sformatf("CORE_STATE %h while the first picture runs and the second is committed", held[0]));
    wait_case_done();
    print_latency();
  endtask

  // BACK-PRESSURE ON DEC_ AND FLD_
  task automatic test_backpressure();
    start_pictures();
    wait_case_done();
    snapshot();
    $display("BUF_BEATS %0d, STALLS %0d", held[3], held[4]);
    if (held[4] == 0) flag("the SAD array never stalled, so the back-pressure did not reach it");
    if (held[3] == 0) flag("no return beat was buffered under back-pressure");
    stream_tests_requests();
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_reset_core();
    int outstanding_at_reset;
    for (int round = 0; round < 2; round++) begin
      start_pictures();
      while (!(dec_ptr >= (round == 0 ? 20 : RESULTS_PER_CTU + 16) && beats_req - beats_seen >= 48)) begin
        if (case_done()) give_up("the case ended before the reset point");
        @(posedge clk);
      end
      outstanding_at_reset = beats_req - beats_seen;
      $display("rst_n at cycle %0d with %0d beats outstanding, %0d results out", cycle, outstanding_at_reset, dec_ptr);
      core_reset(real'($urandom_range(95, 5)) / 100.0);
      if (round == 0) expect_idle_snapshot();
    end
    start_pictures();
    wait_case_done();
    $display("%0d return beats of requests made before rst_n arrived while it held", beats_in_reset);
    if (beats_in_reset == 0) flag("no return beat was in flight at a reset");
    print_latency();
  endtask

  // RESETS AT TEN PHASES
  // A write raised and dropped while the port is in reset must leave no trace. The request is
  // driven here directly, since the access task waits for the reset to end.
  task automatic write_during_reset(input logic [31:0] value);
    while (!cfg_in_reset) @(posedge cfg_clk);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= REG_POC_L1;
    cfg_wdata <= value;
    repeat (3) @(posedge cfg_clk);
    cfg_req <= 1'b0;
  endtask

  task automatic cfg_reset_in_writes(input int phase_step);
    logic [31:0] value = 32'h5A00_0000 + 32'(phase_step << 12);
    logic [31:0] poison = 32'hDEAD_0000 + 32'(phase_step);
    logic [31:0] acknowledged;
    logic [31:0] abandoned;
    logic [31:0] unused;
    logic [31:0] data;
    bit done;
    bit cut = 1'b0;
    int resets_before;

    cfg_write(REG_POC_L1, value);
    acknowledged = value;
    abandoned = value;
    resets_before = cfg_reset_count;
    fork
      begin
        do begin
          value++;
          cfg_access(1'b1, REG_POC_L1, value, unused, done);
          if (done) acknowledged = value;
          else abandoned = value;
          cut = !done;
        end while (done && cfg_reset_count == resets_before);
      end
      begin
        repeat ($urandom_range(8, 2)) @(posedge cfg_clk);
        cfg_reset((phase_step + 0.5) / 10.0);
      end
      write_during_reset(poison);
    join

    // the first access after the reset
    cfg_read(REG_POC_L1, data);
    if (!cut)
      $display("cfg_rst_n at phase %0d/10, between accesses: POC_L1 reads %h, last acknowledged write %h",
               phase_step, data, acknowledged);
    else
      $display("cfg_rst_n at phase %0d/10, an access cut: POC_L1 reads %h, last acknowledged write %h, cut write %h",
               phase_step, data, acknowledged, abandoned);
    if (data === poison) flag("a write requested while cfg_rst_n held was performed");
    else if (data !== acknowledged && data !== abandoned)
      flag($sformatf("POC_L1 reads %h after cfg_rst_n, the last acknowledged write was %h", data, acknowledged));
    expect_read(REG_STATUS, 32'h0);
  endtask

  task automatic test_reset_phases();
    for (int step = 0; step < 10; step++) begin
      start_pictures();
      wait_for_traffic();
      wait_cycles($urandom_range(500, 20));
      $display("rst_n at phase %0d/10, cycle %0d, valid on vec luma col %b %b %b", step, cycle,
               vec_valid, luma_valid, col_valid);
      if (!(vec_valid && luma_valid && col_valid)) flag("an input stream was idle at the reset");
      core_reset((step + 0.5) / 10.0);
    end
    start_pictures();
    while (pictures_committed < total_pictures) @(posedge clk);
    wait_commit_free(epoch);
    for (int step = 0; step < 10; step++) cfg_reset_in_writes(step);
    wait_case_done();
    print_latency();
  endtask

  // CONFIGURATION RESET
  task automatic check_staging(input int picture);
    int base = 5 * (picture % case_pictures);
    expect_read(REG_PIC_SIZE, params[base]);
    expect_read(REG_RATIO, params[base + 1]);
    expect_read(REG_SLICE, params[base + 2]);
    expect_read(REG_POC_L0, params[base + 3]);
    expect_read(REG_POC_L1, params[base + 4]);
  endtask

  task automatic commit_now(input int picture);
    wait_commit_free(epoch);
    write_picture(picture);
    cfg_write(REG_CTRL, 32'h1);
    traffic_expected = 1'b1;
    last_activity = cycle;
  endtask

  task automatic test_reset_cfg();
    logic [31:0] unused;
    bit done;

    // lone cfg_rst_n while the core runs: in a snapshot, in a commit, at rest
    commit_now(0);
    while (dec_ptr < 4) @(posedge clk);
    fork
      cfg_access(1'b1, REG_CTRL, 32'h2, unused, done);
      begin
        repeat ($urandom_range(4, 1)) @(posedge cfg_clk);
        cfg_reset(real'($urandom_range(95, 5)) / 100.0);
      end
    join
    expect_read(REG_STATUS, 32'h0);
    snapshot();
    check_counts();

    wait_commit_free(epoch);
    write_picture(1);
    fork
      cfg_access(1'b1, REG_CTRL, 32'h1, unused, done);
      begin
        while (!(cfg_req && cfg_addr == REG_CTRL)) @(posedge cfg_clk);
        repeat ($urandom_range(5, 0)) @(posedge cfg_clk);
        cfg_reset(real'($urandom_range(95, 5)) / 100.0);
      end
    join
    check_staging(1);
    wait_commit_free(epoch);
    snapshot();
    if (held[0][1]) begin
      $display("the commit cut by cfg_rst_n was completed by the core");
    end else begin
      $display("the commit cut by cfg_rst_n was dropped; committing again");
      cfg_write(REG_CTRL, 32'h1);
    end
    cfg_reset(0.35);
    expect_read(REG_ID, ID_VALUE);
    wait_case_done();

    // rst_n released with a commit request high: acknowledged without action
    write_picture(0);
    @(posedge clk);
    #(0.3 * period);
    rst_n = 1'b0;
    cfg_write(REG_CTRL, 32'h1);
    wait_cycles(CORE_RESET_CYCLES);
    #(0.1 * period);
    rst_n = 1'b1;
    while (core_in_reset) @(posedge clk);
    wait_commit_free(epoch);
    expect_idle_snapshot();
    wait_cycles(300);
    if (req_ptr != 0) flag("the engine issued requests for a commit made while rst_n held");

    // both resets together from a random state, stepped over a commit crossing
    for (int step = 0; step < 8; step++) begin
      source_mode = 1;
      source_percent = $urandom_range(100, 30);
      fld_percent = $urandom_range(100, 30);
      req_percent = $urandom_range(100, 50);
      dec_mode = 2;
      for (int i = 0; i < 3; i++) cfg_write(REG_PIC_SIZE + 16'(4 * $urandom_range(4)), $urandom);
      commit_now(0);
      wait_for_traffic();
      wait_cycles($urandom_range(800));
      wait_commit_free(epoch);
      write_picture(1);
      fork
        cfg_access(1'b1, REG_CTRL, 32'h1, unused, done);
        begin
          while (!(cfg_req && cfg_addr == REG_CTRL)) @(posedge cfg_clk);
          repeat (step) @(posedge cfg_clk);
          both_resets(real'($urandom_range(95, 5)) / 100.0);
        end
      join
      wait_commit_free(epoch);
      expect_read(REG_STATUS, 32'h0);
      expect_idle_snapshot();
      check_staging(1);

      source_mode = 0;
      fld_percent = 100;
      req_percent = 100;
      dec_mode = 0;
      start_pictures();
      if (step < 7) begin
        while (dec_ptr < 16) @(posedge clk);
      end
    end
    wait_case_done();
  endtask

  // REGISTERS AND COUNTERS
  task automatic test_counters();
    logic [15:0] unmapped [0:8] = '{16'h000C, 16'h0024, 16'h0028, 16'h003C, 16'h0054, 16'h0100, 16'h8000,
                                    16'hFFFC, 16'h0011};
    logic [15:0] staging [0:4] = '{REG_PIC_SIZE, REG_RATIO, REG_SLICE, REG_POC_L0, REG_POC_L1};
    int first_results = ctus_of(0) * RESULTS_PER_CTU;
    int third = 5 * (2 % case_pictures);
    logic [31:0] status;
    logic [31:0] count;

    // registers at rest
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_STATUS, 32'h0);
    foreach (unmapped[i]) expect_read(unmapped[i], 32'h0);
    cfg_write(16'h000C, 32'hFFFF_FFFF);
    expect_read(16'h000C, 32'h0);
    cfg_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE);
    cfg_write(REG_PIC_SIZE, 32'hFFFF_FFFF);
    cfg_write(REG_RATIO, 32'hFFFF_FFFF);
    cfg_write(REG_SLICE, 32'hFFFF_FFFF);
    cfg_write(REG_POC_L0, 32'hFFFF_FFFF);
    cfg_write(REG_POC_L1, 32'hFFFF_FFFF);
    cfg_write(16'h0028, 32'h0);
    expect_read(16'h0028, 32'h0);
    expect_read(REG_PIC_SIZE, 32'h0FFF_0FFF);
    expect_read(REG_RATIO, 32'hFFFF_FFFF);
    expect_read(REG_SLICE, 32'h0FFF_077F);
    expect_read(REG_POC_L0, 32'hFFFF_FFFF);
    expect_read(REG_POC_L1, 32'hFFFF_FFFF);
    cfg_write(REG_SLICE, 32'h0);
    expect_read(REG_SLICE, 32'h0);
    expect_idle_snapshot();

    // The last field record of the first picture is held back, so its set stays taken after
    // its last result has left.
    fld_hold_at = 256 * ctus_of(0) - 1;

    // first picture, then the second with commit and snapshot in one write
    commit_now(0);
    pictures_committed = 1;
    wait_commit_free(epoch);
    write_picture(1);
    snapshot(32'h3);
    check_counts();
    pictures_committed = 2;

    // the third picture's commit waits for set 0
    wait_commit_free(epoch);
    write_picture(2);
    cfg_write(REG_CTRL, 32'h1);
    pictures_committed = 3;
    while (dec_ptr < first_results) @(posedge clk);
    wait_cycles(300);
    cfg_read(REG_STATUS, status);
    if (status[2:0] != 3'b001)
      flag($sformatf("STATUS %h while the commit waits for a field record of set 0, expected 1", status));
    snapshot();
    if (held[0][1:0] != 2'b11) flag($sformatf("CORE_STATE %h while set 0 still sends its field", held[0]));

    // writes during the busy commit are dropped, and a write beside the staging registers is not
    foreach (staging[i]) begin
      cfg_write(staging[i], params[third + i] ^ 32'h0000_0108);
      expect_read(REG_STATUS, 32'h5);
      expect_read(staging[i], params[third + i]);
      cfg_write(REG_CTRL, 32'h4);
      expect_read(REG_STATUS, 32'h1);
    end
    cfg_write(REG_CTRL, 32'h1);
    expect_read(REG_STATUS, 32'h5);
    cfg_write(REG_CTRL, 32'h4);
    cfg_write(16'h0028, 32'hFFFF_FFFF);
    cfg_write(REG_ID, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h1);
    fld_hold_at = -1;

    // the count at a snapshot with dec_ready held low is exact
    dec_hold_low = 1'b1;
    wait_cycles(4);
    snapshot();
    if (held[2] != 32'(dec_ptr) || snapshot_low != dec_ptr)
      flag($sformatf("PU_COUNT %0d with %0d results out and dec_ready low", held[2], dec_ptr));
    if (held[1] != held[2] / RESULTS_PER_CTU)
      flag($sformatf("CTU_COUNT %0d does not match PU_COUNT %0d", held[1], held[2]));
    dec_hold_low = 1'b0;

    // snapshots while the engine runs
    while (!case_done()) begin
      wait_cycles($urandom_range(700, 200));
      snapshot();
      check_counts();
      if (snapshot_high < total_dec && !held[0][2]) flag($sformatf("CORE_STATE %h while pictures are in flight", held[0]));
      wait_cycles(100);
      cfg_read(REG_PU_COUNT, count);
      if (count != held[2]) flag("PU_COUNT changed without a snapshot");
    end
    wait_case_done();

    // nothing more after the last picture, dropped commit included
    wait_cycles(3000);
    snapshot();
    if (held[0] != 0 || held[1] != 32'(total_ctus) || held[2] != 32'(total_dec))
      flag($sformatf("final snapshot CORE_STATE %h CTU_COUNT %0d PU_COUNT %0d, expected 0, %0d, %0d",
                     held[0], held[1], held[2], total_ctus, total_dec));
    $display("BUF_BEATS %0d, STALLS %0d", held[3], held[4]);
    stream_tests_luma();
  endtask

  // STREAM TESTS
  // Each one runs the single case after a core reset, with every other stream open. The CTU is
  // the last of the stream, so a requester that loses a position stops for good. The test then
  // reports where it stopped and resets the core, and the run goes on.
  task automatic open_streams();
    source_mode = 0;
    dec_mode = 0;
    fld_percent = 100;
    req_percent = 100;
    round_trip = 60;
    req_every = 1;
    luma_every = 1;
    req_pause_at = 0;
    dec_stall_at = 0;
  endtask

  task automatic stream_test(input string what, input int limit, output bit ended);
    longint start;
    // The input streams stay closed through the reset, because the case is loaded at a clock
    // edge and its data must not change under a valid beat.
    total_vec = 0;
    total_luma = 0;
    total_col = 0;
    core_reset(0.4);
    repeats = 1;
    case_name = "single";
    load_case();
    worst_latency = -1;
    latency_kept = 1'b1;
    $display("%s", what);
    start = cycle;
    start_pictures();
    while (!case_done() && cycle - start < limit) @(posedge clk);
    ended = case_done();
    traffic_expected = 1'b0;
    if (ended) return;

    snapshot();
    flag_always($sformatf("%s: the CTU stopped at request %0d of %0d and result %0d of %0d for %0d cycles, CORE_STATE %0h, PU_COUNT %0d",
                   what, req_ptr > 0 ? req_ptr - 1 : 0, REQUESTS_PER_CTU - 1, dec_ptr, RESULTS_PER_CTU,
                   limit, held[0], held[2]));
    core_reset(0.7);
  endtask

  // request and result stalls near the end of a CTU
  task automatic stream_tests_requests();
    bit ended;

    open_streams();
    req_pause_at = 930;
    stream_test("ref_req_ready low for 60 cycles after request 930", 8000, ended);

    open_streams();
    req_every = 5;
    stream_test("ref_req_ready high one cycle in five", 12000, ended);

    open_streams();
    dec_stall_at = 885;
    stream_test("dec_ready low for 500 cycles after request 885", 8000, ended);
    if (ended) begin
      snapshot();
      $display("BUF_BEATS %0d, STALLS %0d", held[3], held[4]);
      if (held[4] == 0) flag_always("the SAD array never stalled in the 500 cycles without dec_ready");
    end
  endtask

  // slow luma with fast caches
  task automatic stream_tests_luma();
    bit ended;
    for (int delay = 1; delay <= 3; delay++) begin
      open_streams();
      luma_every = 16;
      round_trip = delay + 1;
      stream_test($sformatf("luma one cycle in 16, first return beat %0d cycles after its request", delay),
                  10000, ended);
      if (!ended) continue;
      snapshot();
      $display("decision latency %0d, BUF_BEATS %0d, STALLS %0d", worst_latency, held[3], held[4]);
      if (!latency_kept || worst_latency < 0) flag_always("no decision latency was measured");
      else if (worst_latency > LATENCY_BOUND)
        flag_always($sformatf("decision latency %0d cycles with luma one cycle in 16 and a %0d-cycle cache, over %0d",
                       worst_latency, delay, LATENCY_BOUND));
      if (held[3] != 0) flag_always($sformatf("%0d return beats were buffered with dec_ready high", held[3]));
      if (held[4] != 0) flag_always($sformatf("the SAD array stalled %0d cycles with dec_ready high", held[4]));
    end
  endtask

  task automatic run_test(string test);
    case (test)
      "workload": test_workload();
      "ratios": test_ratios();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_phases": test_reset_phases();
      "reset_cfg": test_reset_cfg();
      "counters": test_counters();
      default: test_plain();
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("show=%d", shown_errors));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    if (!$value$plusargs("period_ns=%f", period)) period = 0.889;
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    configure(test_name);
    void'($value$plusargs("repeat=%d", repeats));
    load_case();
    if (cycle_limit == 0) cycle_limit = 200000 + 12000 * total_ctus;
    $display("test %s, seed %0d, round trip %0d", test_name, seed, round_trip);

    #(110.3 * period);
    rst_n = 1'b1;
    #(2.0);
    cfg_rst_n = 1'b1;
    while (core_in_reset) @(posedge clk);
    while (cfg_in_reset) @(posedge cfg_clk);

    run_test(test_name);
    finish_run();
  end

endmodule
