// Range scaling of comb output to 8-bit 4:2:2 words for the output line buffer.
module output_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  fmt,
  input  logic [11:0] y_gain,
  input  logic [11:0] c_gain,
  input  logic        in_valid,
  input  logic [9:0]  in_y,
  input  logic [11:0] in_h,
  input  logic [10:0] in_line,
  input  logic        in_uv_valid,
  input  logic [9:0]  in_u,
  input  logic [9:0]  in_v,
  output logic        wb_valid,
  output logic [9:0]  wb_addr,
  output logic [31:0] wb_data,
  output logic        ls_valid,
  output logic [10:0] ls_line
);

  import vdec_pkg::*;

  // SETTINGS
  (* keep *) logic [2:0]  format;   // own copy, never merged with other units'
  logic [11:0] luma_gain;
  logic [11:0] chroma_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format <= FMT_1080P25;
      luma_gain <= 12'h15E;
      chroma_gain <= 12'h166;
    end else begin
      format <= fmt;
      luma_gain <= y_gain;
      chroma_gain <= c_gain;
    end
  end

  // STAGE 1: INPUT
  logic [11:0] active_start;
  logic [11:0] pixel;
  logic        in_active_h;
  logic        in_active_line;

  assign active_start = fmt_active_start(format);
  assign pixel = in_h - active_start;
  assign in_active_h = (in_h >= active_start) && (pixel < fmt_active_width(format));
  assign in_active_line = (in_line >= fmt_first_active(format)) && (in_line <= fmt_last_active(format));

  logic        s1_valid;
  logic        s1_start;
  logic        s1_active;
  logic        s1_pair;
  logic [10:0] s1_pixel;
  logic [9:0]  s1_y;
  logic [9:0]  s1_u;
  logic [9:0]  s1_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
      s1_active <= 1'b0;
      s1_pair <= 1'b0;
      s1_pixel <= '0;
      s1_y <= '0;
      s1_u <= '0;
      s1_v <= '0;
    end else begin
      s1_valid <= in_valid && !clear && in_active_h;
      s1_start <= in_valid && !clear && (in_h == active_start);
      s1_active <= in_active_line;
      s1_pair <= in_uv_valid && !pixel[0];
      s1_pixel <= pixel[10:0];
      s1_y <= in_y;
      s1_u <= in_u;
      s1_v <= in_v;
    end
  end

  // STAGE 2: GAIN PRODUCTS
  // One multiplier serves both chroma components: U in the cycle of its
  // pixel and V in the cycle after, which never holds another pair. Both
  // multipliers take unsigned operands (Y, and U or V with the sign bit
  // inverted), and the offsets 256 and 512 are removed after them.
  logic       cr_pending;
  logic [9:0] v_hold;
  logic [9:0] chroma_operand;

  assign chroma_operand = s1_pair ? s1_u : v_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_pending <= 1'b0;
      v_hold <= '0;
    end else begin
      cr_pending <= s1_valid && s1_active && s1_pair;
      v_hold <= s1_v;
    end
  end

  logic        s2_valid;
  logic        s2_start;
  logic        s2_active;
  logic        s2_cb;
  logic        s2_cr;
  logic [10:0] s2_pixel;
  logic [21:0] s2_luma_product;
  logic [21:0] s2_chroma_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
      s2_active <= 1'b0;
      s2_cb <= 1'b0;
      s2_cr <= 1'b0;
      s2_pixel <= '0;
      s2_luma_product <= '0;
      s2_chroma_product <= '0;
    end else begin
      s2_valid <= s1_valid && !clear;
      s2_start <= s1_start && !clear;
      s2_active <= s1_active;
      s2_cb <= s1_valid && s1_active && s1_pair && !clear;
      s2_cr <= cr_pending && !s1_pair && !clear;
      s2_pixel <= s1_pixel;
      s2_luma_product <= s1_y * luma_gain;
      s2_chroma_product <= {~chroma_operand[9], chroma_operand[8:0]} * chroma_gain;
    end
  end

  // STAGE 3: ROUNDING AND LIMITS
  // The offsets 16 and 128 go in above the binary point together with the
  // rounding half: 16 * 1024 + 512 and 128 * 1024 + 512.
  function automatic logic [7:0] code_of(input logic signed [13:0] scaled);
    if (scaled < 14'sd1) begin
      code_of = 8'd1;
    end else if (scaled > 14'sd254) begin
      code_of = 8'd254;
    end else begin
      code_of = scaled[7:0];
    end
  endfunction

  logic signed [23:0] luma_rounded;
  logic signed [23:0] chroma_rounded;

  assign luma_rounded = $signed({2'b00, s2_luma_product}) - $signed({4'b0000, luma_gain, 8'd0}) + 24'sd16896;
  assign chroma_rounded = $signed({2'b00, s2_chroma_product}) - $signed({3'b000, chroma_gain, 9'd0}) + 24'sd131584;

  logic        s3_valid;
  logic        s3_start;
  logic        s3_active;
  logic        s3_cb;
  logic        s3_cr;
  logic [10:0] s3_pixel;
  logic [7:0]  s3_luma;
  logic [7:0]  s3_chroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_start <= 1'b0;
      s3_active <= 1'b0;
      s3_cb <= 1'b0;
      s3_cr <= 1'b0;
      s3_pixel <= '0;
      s3_luma <= '0;
      s3_chroma <= '0;
    end else begin
      s3_valid <= s2_valid && !clear;
      s3_start <= s2_start && !clear;
      s3_active <= s2_active;
      s3_cb <= s2_cb && !clear;
      s3_cr <= s2_cr && !clear;
      s3_pixel <= s2_pixel;
      s3_luma <= code_of(luma_rounded[23:10]);
      s3_chroma <= code_of(chroma_rounded[23:10]);
    end
  end

  // STAGE 4: PIXEL PAIRS
  logic        s4_valid;
  logic        s4_start;
  logic        s4_active;
  logic [10:0] s4_pixel;
  logic [7:0]  s4_luma;
  logic [7:0]  even_luma;
  logic [7:0]  cb;
  logic [7:0]  cr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_start <= 1'b0;
      s4_active <= 1'b0;
      s4_pixel <= '0;
      s4_luma <= '0;
    end else begin
      s4_valid <= s3_valid && !clear;
      s4_start <= s3_start && !clear;
      s4_active <= s3_active;
      s4_pixel <= s3_pixel;
      s4_luma <= s3_luma;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb <= '0;
    end else if (s3_cb) begin
      cb <= s3_chroma;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr <= '0;
    end else if (s3_cr) begin
      cr <= s3_chroma;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_luma <= '0;
    end else if (s4_valid && !s4_pixel[0]) begin
      even_luma <= s4_luma;
    end
  end

  // LINE BUFFER WRITES AND LINE START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      ls_valid <= 1'b0;
    end else begin
      wb_valid <= s4_valid && s4_active && s4_pixel[0] && !clear;
      ls_valid <= s4_start && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_addr <= '0;
      wb_data <= '0;
    end else if (s4_valid && s4_active && s4_pixel[0]) begin
      wb_addr <= s4_pixel[10:1];
      wb_data <= {s4_luma, cr, even_luma, cb};
    end
  end

  // The line number is taken with the sample at h = S and held until its
  // line start leaves, four cycles later.
  logic [10:0] start_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= '0;
    end else if (in_valid && (in_h == active_start)) begin
      start_line <= in_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_line <= '0;
    end else if (s4_start) begin
      ls_line <= start_line;
    end
  end

  // ASSERTIONS
  // Chroma pairs come at most every second cycle, so V never meets the next U
  assert property (@(posedge clk) disable iff (!rst_n) !(cr_pending && s1_valid && s1_pair));

endmodule
