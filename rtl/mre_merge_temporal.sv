// Temporal candidate of one collocated record, scaled by POC distance.
module mre_merge_temporal (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [40:0]  in_list0,        // used, td, mvx, mvy
  input  logic [40:0]  in_list1,
  input  logic         in_b_slice,
  input  logic         in_col_from_l0,
  input  logic         in_no_backward,
  input  logic [7:0]   in_tb0,          // poc_l0[0]
  input  logic [7:0]   in_tb1,          // poc_l1[0]
  input  logic [5:0]   in_tag,
  output logic         out_valid,
  output logic [5:0]   out_tag,
  output logic [66:0]  out_entry        // nonintra, pf1, pf0, mvx0, mvy0, mvx1, mvy1
);

  // TX TABLE
  // Truncating division of (16384 + |td| / 2) by td for every nonzero td.
  function automatic logic signed [15:0] tx_lookup(input logic [7:0] td);
    case (td)
      8'h01: tx_lookup = 16'sd16384;
      8'h02: tx_lookup = 16'sd8192;
      8'h03: tx_lookup = 16'sd5461;
      8'h04: tx_lookup = 16'sd4096;
      8'h05: tx_lookup = 16'sd3277;
      8'h06: tx_lookup = 16'sd2731;
      8'h07: tx_lookup = 16'sd2341;
      8'h08: tx_lookup = 16'sd2048;
      8'h09: tx_lookup = 16'sd1820;
      8'h0A: tx_lookup = 16'sd1638;
      8'h0B: tx_lookup = 16'sd1489;
      8'h0C: tx_lookup = 16'sd1365;
      8'h0D: tx_lookup = 16'sd1260;
      8'h0E: tx_lookup = 16'sd1170;
      8'h0F: tx_lookup = 16'sd1092;
      8'h10: tx_lookup = 16'sd1024;
      8'h11: tx_lookup = 16'sd964;
      8'h12: tx_lookup = 16'sd910;
      8'h13: tx_lookup = 16'sd862;
      8'h14: tx_lookup = 16'sd819;
      8'h15: tx_lookup = 16'sd780;
      8'h16: tx_lookup = 16'sd745;
      8'h17: tx_lookup = 16'sd712;
      8'h18: tx_lookup = 16'sd683;
      8'h19: tx_lookup = 16'sd655;
      8'h1A: tx_lookup = 16'sd630;
      8'h1B: tx_lookup = 16'sd607;
      8'h1C: tx_lookup = 16'sd585;
      8'h1D: tx_lookup = 16'sd565;
      8'h1E: tx_lookup = 16'sd546;
      8'h1F: tx_lookup = 16'sd529;
      8'h20: tx_lookup = 16'sd512;
      8'h21: tx_lookup = 16'sd496;
      8'h22: tx_lookup = 16'sd482;
      8'h23: tx_lookup = 16'sd468;
      8'h24: tx_lookup = 16'sd455;
      8'h25: tx_lookup = 16'sd443;
      8'h26: tx_lookup = 16'sd431;
      8'h27: tx_lookup = 16'sd420;
      8'h28: tx_lookup = 16'sd410;
      8'h29: tx_lookup = 16'sd400;
      8'h2A: tx_lookup = 16'sd390;
      8'h2B: tx_lookup = 16'sd381;
      8'h2C: tx_lookup = 16'sd372;
      8'h2D: tx_lookup = 16'sd364;
      8'h2E: tx_lookup = 16'sd356;
      8'h2F: tx_lookup = 16'sd349;
      8'h30: tx_lookup = 16'sd341;
      8'h31: tx_lookup = 16'sd334;
      8'h32: tx_lookup = 16'sd328;
      8'h33: tx_lookup = 16'sd321;
      8'h34: tx_lookup = 16'sd315;
      8'h35: tx_lookup = 16'sd309;
      8'h36: tx_lookup = 16'sd303;
      8'h37: tx_lookup = 16'sd298;
      8'h38: tx_lookup = 16'sd293;
      8'h39: tx_lookup = 16'sd287;
      8'h3A: tx_lookup = 16'sd282;
      8'h3B: tx_lookup = 16'sd278;
      8'h3C: tx_lookup = 16'sd273;
      8'h3D: tx_lookup = 16'sd269;
      8'h3E: tx_lookup = 16'sd264;
      8'h3F: tx_lookup = 16'sd260;
      8'h40: tx_lookup = 16'sd256;
      8'h41: tx_lookup = 16'sd252;
      8'h42: tx_lookup = 16'sd248;
      8'h43: tx_lookup = 16'sd245;
      8'h44: tx_lookup = 16'sd241;
      8'h45: tx_lookup = 16'sd237;
      8'h46: tx_lookup = 16'sd234;
      8'h47: tx_lookup = 16'sd231;
      8'h48: tx_lookup = 16'sd228;
      8'h49: tx_lookup = 16'sd224;
      8'h4A: tx_lookup = 16'sd221;
      8'h4B: tx_lookup = 16'sd218;
      8'h4C: tx_lookup = 16'sd216;
      8'h4D: tx_lookup = 16'sd213;
      8'h4E: tx_lookup = 16'sd210;
      8'h4F: tx_lookup = 16'sd207;
      8'h50: tx_lookup = 16'sd205;
      8'h51: tx_lookup = 16'sd202;
      8'h52: tx_lookup = 16'sd200;
      8'h53: tx_lookup = 16'sd197;
      8'h54: tx_lookup = 16'sd195;
      8'h55: tx_lookup = 16'sd193;
      8'h56: tx_lookup = 16'sd191;
      8'h57: tx_lookup = 16'sd188;
      8'h58: tx_lookup = 16'sd186;
      8'h59: tx_lookup = 16'sd184;
      8'h5A: tx_lookup = 16'sd182;
      8'h5B: tx_lookup = 16'sd180;
      8'h5C: tx_lookup = 16'sd178;
      8'h5D: tx_lookup = 16'sd176;
      8'h5E: tx_lookup = 16'sd174;
      8'h5F: tx_lookup = 16'sd172;
      8'h60: tx_lookup = 16'sd171;
      8'h61: tx_lookup = 16'sd169;
      8'h62: tx_lookup = 16'sd167;
      8'h63: tx_lookup = 16'sd165;
      8'h64: tx_lookup = 16'sd164;
      8'h65: tx_lookup = 16'sd162;
      8'h66: tx_lookup = 16'sd161;
      8'h67: tx_lookup = 16'sd159;
      8'h68: tx_lookup = 16'sd158;
      8'h69: tx_lookup = 16'sd156;
      8'h6A: tx_lookup = 16'sd155;
      8'h6B: tx_lookup = 16'sd153;
      8'h6C: tx_lookup = 16'sd152;
      8'h6D: tx_lookup = 16'sd150;
      8'h6E: tx_lookup = 16'sd149;
      8'h6F: tx_lookup = 16'sd148;
      8'h70: tx_lookup = 16'sd146;
      8'h71: tx_lookup = 16'sd145;
      8'h72: tx_lookup = 16'sd144;
      8'h73: tx_lookup = 16'sd142;
      8'h74: tx_lookup = 16'sd141;
      8'h75: tx_lookup = 16'sd140;
      8'h76: tx_lookup = 16'sd139;
      8'h77: tx_lookup = 16'sd138;
      8'h78: tx_lookup = 16'sd137;
      8'h79: tx_lookup = 16'sd135;
      8'h7A: tx_lookup = 16'sd134;
      8'h7B: tx_lookup = 16'sd133;
      8'h7C: tx_lookup = 16'sd132;
      8'h7D: tx_lookup = 16'sd131;
      8'h7E: tx_lookup = 16'sd130;
      8'h7F: tx_lookup = 16'sd129;
      8'h80: tx_lookup = -16'sd128;
      8'h81: tx_lookup = -16'sd129;
      8'h82: tx_lookup = -16'sd130;
      8'h83: tx_lookup = -16'sd131;
      8'h84: tx_lookup = -16'sd132;
      8'h85: tx_lookup = -16'sd133;
      8'h86: tx_lookup = -16'sd134;
      8'h87: tx_lookup = -16'sd135;
      8'h88: tx_lookup = -16'sd137;
      8'h89: tx_lookup = -16'sd138;
      8'h8A: tx_lookup = -16'sd139;
      8'h8B: tx_lookup = -16'sd140;
      8'h8C: tx_lookup = -16'sd141;
      8'h8D: tx_lookup = -16'sd142;
      8'h8E: tx_lookup = -16'sd144;
      8'h8F: tx_lookup = -16'sd145;
      8'h90: tx_lookup = -16'sd146;
      8'h91: tx_lookup = -16'sd148;
      8'h92: tx_lookup = -16'sd149;
      8'h93: tx_lookup = -16'sd150;
      8'h94: tx_lookup = -16'sd152;
      8'h95: tx_lookup = -16'sd153;
      8'h96: tx_lookup = -16'sd155;
      8'h97: tx_lookup = -16'sd156;
      8'h98: tx_lookup = -16'sd158;
      8'h99: tx_lookup = -16'sd159;
      8'h9A: tx_lookup = -16'sd161;
      8'h9B: tx_lookup = -16'sd162;
      8'h9C: tx_lookup = -16'sd164;
      8'h9D: tx_lookup = -16'sd165;
      8'h9E: tx_lookup = -16'sd167;
      8'h9F: tx_lookup = -16'sd169;
      8'hA0: tx_lookup = -16'sd171;
      8'hA1: tx_lookup = -16'sd172;
      8'hA2: tx_lookup = -16'sd174;
      8'hA3: tx_lookup = -16'sd176;
      8'hA4: tx_lookup = -16'sd178;
      8'hA5: tx_lookup = -16'sd180;
      8'hA6: tx_lookup = -16'sd182;
      8'hA7: tx_lookup = -16'sd184;
      8'hA8: tx_lookup = -16'sd186;
      8'hA9: tx_lookup = -16'sd188;
      8'hAA: tx_lookup = -16'sd191;
      8'hAB: tx_lookup = -16'sd193;
      8'hAC: tx_lookup = -16'sd195;
      8'hAD: tx_lookup = -16'sd197;
      8'hAE: tx_lookup = -16'sd200;
      8'hAF: tx_lookup = -16'sd202;
      8'hB0: tx_lookup = -16'sd205;
      8'hB1: tx_lookup = -16'sd207;
      8'hB2: tx_lookup = -16'sd210;
      8'hB3: tx_lookup = -16'sd213;
      8'hB4: tx_lookup = -16'sd216;
      8'hB5: tx_lookup = -16'sd218;
      8'hB6: tx_lookup = -16'sd221;
      8'hB7: tx_lookup = -16'sd224;
      8'hB8: tx_lookup = -16'sd228;
      8'hB9: tx_lookup = -16'sd231;
      8'hBA: tx_lookup = -16'sd234;
      8'hBB: tx_lookup = -16'sd237;
      8'hBC: tx_lookup = -16'sd241;
      8'hBD: tx_lookup = -16'sd245;
      8'hBE: tx_lookup = -16'sd248;
      8'hBF: tx_lookup = -16'sd252;
      8'hC0: tx_lookup = -16'sd256;
      8'hC1: tx_lookup = -16'sd260;
      8'hC2: tx_lookup = -16'sd264;
      8'hC3: tx_lookup = -16'sd269;
      8'hC4: tx_lookup = -16'sd273;
      8'hC5: tx_lookup = -16'sd278;
      8'hC6: tx_lookup = -16'sd282;
      8'hC7: tx_lookup = -16'sd287;
      8'hC8: tx_lookup = -16'sd293;
      8'hC9: tx_lookup = -16'sd298;
      8'hCA: tx_lookup = -16'sd303;
      8'hCB: tx_lookup = -16'sd309;
      8'hCC: tx_lookup = -16'sd315;
      8'hCD: tx_lookup = -16'sd321;
      8'hCE: tx_lookup = -16'sd328;
      8'hCF: tx_lookup = -16'sd334;
      8'hD0: tx_lookup = -16'sd341;
      8'hD1: tx_lookup = -16'sd349;
      8'hD2: tx_lookup = -16'sd356;
      8'hD3: tx_lookup = -16'sd364;
      8'hD4: tx_lookup = -16'sd372;
      8'hD5: tx_lookup = -16'sd381;
      8'hD6: tx_lookup = -16'sd390;
      8'hD7: tx_lookup = -16'sd400;
      8'hD8: tx_lookup = -16'sd410;
      8'hD9: tx_lookup = -16'sd420;
      8'hDA: tx_lookup = -16'sd431;
      8'hDB: tx_lookup = -16'sd443;
      8'hDC: tx_lookup = -16'sd455;
      8'hDD: tx_lookup = -16'sd468;
      8'hDE: tx_lookup = -16'sd482;
      8'hDF: tx_lookup = -16'sd496;
      8'hE0: tx_lookup = -16'sd512;
      8'hE1: tx_lookup = -16'sd529;
      8'hE2: tx_lookup = -16'sd546;
      8'hE3: tx_lookup = -16'sd565;
      8'hE4: tx_lookup = -16'sd585;
      8'hE5: tx_lookup = -16'sd607;
      8'hE6: tx_lookup = -16'sd630;
      8'hE7: tx_lookup = -16'sd655;
      8'hE8: tx_lookup = -16'sd683;
      8'hE9: tx_lookup = -16'sd712;
      8'hEA: tx_lookup = -16'sd745;
      8'hEB: tx_lookup = -16'sd780;
      8'hEC: tx_lookup = -16'sd819;
      8'hED: tx_lookup = -16'sd862;
      8'hEE: tx_lookup = -16'sd910;
      8'hEF: tx_lookup = -16'sd964;
      8'hF0: tx_lookup = -16'sd1024;
      8'hF1: tx_lookup = -16'sd1092;
      8'hF2: tx_lookup = -16'sd1170;
      8'hF3: tx_lookup = -16'sd1260;
      8'hF4: tx_lookup = -16'sd1365;
      8'hF5: tx_lookup = -16'sd1489;
      8'hF6: tx_lookup = -16'sd1638;
      8'hF7: tx_lookup = -16'sd1820;
      8'hF8: tx_lookup = -16'sd2048;
      8'hF9: tx_lookup = -16'sd2341;
      8'hFA: tx_lookup = -16'sd2731;
      8'hFB: tx_lookup = -16'sd3277;
      8'hFC: tx_lookup = -16'sd4096;
      8'hFD: tx_lookup = -16'sd5461;
      8'hFE: tx_lookup = -16'sd8192;
      8'hFF: tx_lookup = -16'sd16384;
      default: tx_lookup = 16'sd0;
    endcase
  endfunction

  function automatic logic [15:0] clip16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      clip16 = 16'h7FFF;
    end else if (value < -21'sd32768) begin
      clip16 = 16'h8000;
    end else begin
      clip16 = value[15:0];
    end
  endfunction

  // RECORD
  logic [40:0]  rec_list0;
  logic [40:0]  rec_list1;
  logic         rec_b_slice;
  logic         rec_col_from_l0;
  logic         rec_no_backward;
  logic [7:0]   rec_tb0;
  logic [7:0]   rec_tb1;
  logic [5:0]   rec_tag;
  logic [15:0]  rec_tx0;
  logic [15:0]  rec_tx1;
  logic [1:0]   rec_pass;            // one-hot, list 0 pass then list 1 pass

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_pass <= 2'b00;
    end else begin
      rec_pass <= {rec_pass[0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      rec_list0 <= in_list0;
      rec_list1 <= in_list1;
      rec_b_slice <= in_b_slice;
      rec_col_from_l0 <= in_col_from_l0;
      rec_no_backward <= in_no_backward;
      rec_tb0 <= in_tb0;
      rec_tb1 <= in_tb1;
      rec_tag <= in_tag;
      rec_tx0 <= tx_lookup(in_list0[39:32]);
      rec_tx1 <= tx_lookup(in_list1[39:32]);
    end
  end

  // LIST CHOICE AND TX
  logic         pass_list;
  logic         use0;
  logic         use1;
  logic         pick1;
  logic [39:0]  picked;
  logic [7:0]   td;
  logic [7:0]   tb;

  assign pass_list = rec_pass[1];
  assign use0 = rec_list0[40];
  // The collocated picture of a P picture can be a B picture, so list 1 of its records is
  // used as in a B picture, with col_from_l0 taken as 1.
  assign use1 = rec_list1[40];
  assign pick1 = (use0 & use1) ? (rec_no_backward ? pass_list : (rec_col_from_l0 | ~rec_b_slice)) : use1;
  assign picked = pick1 ? rec_list1[39:0] : rec_list0[39:0];
  assign td = picked[39:32];
  assign tb = pass_list ? rec_tb1 : rec_tb0;

  logic                a_valid;
  logic                a_list;
  logic                a_found;
  logic                a_bypass;
  logic                a_nonintra;
  logic signed [15:0]  a_tx;
  logic signed [7:0]   a_tb;
  logic signed [15:0]  a_mvx;
  logic signed [15:0]  a_mvy;
  logic [5:0]          a_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= |rec_pass;
    end
  end

  always_ff @(posedge clk) begin
    a_list <= pass_list;
    a_found <= (use0 | use1) & (~pass_list | rec_b_slice) & (td != 8'd0);
    a_bypass <= (td == tb);
    a_nonintra <= use0 | use1;
    a_tx <= pick1 ? rec_tx1 : rec_tx0;
    a_tb <= tb;
    a_mvx <= picked[31:16];
    a_mvy <= picked[15:0];
    a_tag <= rec_tag;
  end

  // SCALE FACTOR PRODUCT
  // The product is formed from two byte-wide partial products and summed in the next stage.
  logic                b_valid;
  logic                b_list;
  logic                b_found;
  logic                b_bypass;
  logic                b_nonintra;
  logic signed [15:0]  b_product_high;
  logic signed [16:0]  b_product_low;
  logic signed [15:0]  b_mvx;
  logic signed [15:0]  b_mvy;
  logic [5:0]          b_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_list <= a_list;
    b_found <= a_found;
    b_bypass <= a_bypass;
    b_nonintra <= a_nonintra;
    b_product_high <= 16'(a_tb) * 16'($signed(a_tx[15:8]));
    b_product_low <= 17'(a_tb) * 17'($signed({1'b0, a_tx[7:0]}));
    b_mvx <= a_mvx;
    b_mvy <= a_mvy;
    b_tag <= a_tag;
  end

  // DISTANCE SCALE FACTOR
  logic signed [23:0]  rounded;
  logic signed [17:0]  shifted;
  logic signed [12:0]  dsf;

  assign rounded = {b_product_high, 8'd0} + 24'(b_product_low) + 24'sd32;
  assign shifted = 18'(rounded >>> 6);

  always_comb begin
    if (shifted > 18'sd4095) begin
      dsf = 13'sd4095;
    end else if (shifted < -18'sd4096) begin
      dsf = -13'sd4096;
    end else begin
      dsf = shifted[12:0];
    end
  end

  logic                c_valid;
  logic                c_list;
  logic                c_found;
  logic                c_bypass;
  logic                c_nonintra;
  logic signed [12:0]  c_dsf;
  logic signed [15:0]  c_mvx;
  logic signed [15:0]  c_mvy;
  logic [5:0]          c_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_list <= b_list;
    c_found <= b_found;
    c_bypass <= b_bypass;
    c_nonintra <= b_nonintra;
    c_dsf <= dsf;
    c_mvx <= b_mvx;
    c_mvy <= b_mvy;
    c_tag <= b_tag;
  end

  // VECTOR PRODUCTS
  logic                d_valid;
  logic                d_list;
  logic                d_found;
  logic                d_bypass;
  logic                d_nonintra;
  logic                d_x_negative;
  logic                d_y_negative;
  logic signed [20:0]  d_px_high;
  logic signed [21:0]  d_px_low;
  logic signed [20:0]  d_py_high;
  logic signed [21:0]  d_py_low;
  logic signed [15:0]  d_mvx;
  logic signed [15:0]  d_mvy;
  logic [5:0]          d_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_list <= c_list;
    d_found <= c_found;
    d_bypass <= c_bypass;
    d_nonintra <= c_nonintra;
    d_x_negative <= c_dsf[12] ^ c_mvx[15];
    d_y_negative <= c_dsf[12] ^ c_mvy[15];
    d_px_high <= 21'(c_dsf) * 21'($signed(c_mvx[15:8]));
    d_px_low <= 22'(c_dsf) * 22'($signed({1'b0, c_mvx[7:0]}));
    d_py_high <= 21'(c_dsf) * 21'($signed(c_mvy[15:8]));
    d_py_low <= 22'(c_dsf) * 22'($signed({1'b0, c_mvy[7:0]}));
    d_mvx <= c_mvx;
    d_mvy <= c_mvy;
    d_tag <= c_tag;
  end

  // ROUNDING AND CLIPPING
  // Adding 127 plus the product's sign before the arithmetic shift rounds the magnitude up
  // from 128/256, the same as sign(p) * ((|p| + 127) >> 8), without taking the magnitude. The
  // sign is taken from the factors, which is harmless for a zero product.
  logic signed [28:0]  px_rounded;
  logic signed [28:0]  py_rounded;
  logic signed [20:0]  px_scaled;
  logic signed [20:0]  py_scaled;
  logic [15:0]         mvx_out;
  logic [15:0]         mvy_out;

  assign px_rounded = {d_px_high, 8'd0} + 29'(d_px_low) + 29'sd127 + 29'(d_x_negative);
  assign py_rounded = {d_py_high, 8'd0} + 29'(d_py_low) + 29'sd127 + 29'(d_y_negative);
  assign px_scaled = 21'(px_rounded >>> 8);
  assign py_scaled = 21'(py_rounded >>> 8);
  assign mvx_out = d_bypass ? d_mvx : clip16(px_scaled);
  assign mvy_out = d_bypass ? d_mvy : clip16(py_scaled);

  logic         e_valid;
  logic         e_list;
  logic         e_found;
  logic         e_nonintra;
  logic [31:0]  e_mv;
  logic [5:0]   e_tag;
  logic         hold_found;
  logic [31:0]  hold_mv;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_list <= d_list;
    e_found <= d_found;
    e_nonintra <= d_nonintra;
    e_mv <= d_found ? {mvx_out, mvy_out} : 32'd0;
    e_tag <= d_tag;
  end

  // CANDIDATE
  always_ff @(posedge clk) begin
    if (e_valid & ~e_list) begin
      hold_found <= e_found;
      hold_mv <= e_mv;
    end
  end

  assign out_valid = e_valid & e_list;
  assign out_tag = e_tag;
  assign out_entry = {e_nonintra, e_found, hold_found, hold_mv, e_mv};

endmodule
