// Adaptive T-spaced feed-forward equalizer with a delayed LMS update of its taps.
module equalizer #(
  parameter int EQ_TAPS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,
  input  logic [2:0]       fmt,
  input  logic             adapt_en,
  input  logic [3:0]       mu_shift,
  input  logic             reg_wr_en,
  input  logic [6:0]       reg_wr_addr,
  input  logic [15:0]      reg_wr_data,
  output logic [16*12-1:0] taps,
  input  logic             in_valid,
  input  logic [9:0]       in_data,
  input  logic [11:0]      in_h,
  input  logic [10:0]      in_line,
  output logic             out_valid,
  output logic [9:0]       out_data,
  output logic [11:0]      out_h,
  output logic [10:0]      out_line
);

  import vdec_pkg::*;

  localparam int GROUPS       = (EQ_TAPS + 3) / 4;
  localparam int DELAY_DEPTH  = EQ_TAPS + 3;
  localparam int TAG_DEPTH    = 4;
  localparam int ACC_WIDTH    = 30;
  localparam int Q_WIDTH      = ACC_WIDTH - 14;
  localparam logic [10:0] FIRST_TRAINING_LINE = 11'd6;
  localparam logic signed [15:0] UNIT_CURSOR  = 16'sd16384;

  // INPUT REGISTER
  logic               sample_valid;
  logic signed [10:0] sample_u;
  logic [11:0]        sample_h;
  logic [10:0]        sample_line;
  logic               advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_u     <= '0;
      sample_h     <= '0;
      sample_line  <= '0;
    end else begin
      sample_valid <= in_valid & ~clear;
      sample_u     <= signed'({1'b0, in_data}) - 11'sd256;
      sample_h     <= in_h;
      sample_line  <= in_line;
    end
  end

  assign advance = sample_valid & ~clear;

  // CLOCK GATES
  // The sample pipeline moves only on samples, the error products only in
  // training windows and each tap only on an update or a write.
  // The error and tap gates also open in the cycles around reset, so that
  // their flops see a clock edge while the reset is low in simulation too.
  logic pipe_clk;
  logic error_clk;
  logic update_pending;
  logic update_now;
  logic gate_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_init <= 1'b1;
    end else begin
      gate_init <= 1'b0;
    end
  end

  clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (advance | clear),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  clock_gate u_error_gate (
    .clk     (clk),
    .en      ((advance & update_pending) | gate_init),
    .test_en (scan_en),
    .gclk    (error_clk)
  );

  // SAMPLE AND TAG DELAY LINES
  logic signed [10:0] u_delay [DELAY_DEPTH];
  logic [11:0]        tag_h [TAG_DEPTH];
  logic [10:0]        tag_line [TAG_DEPTH];
  logic [TAG_DEPTH-1:0] tag_valid;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY_DEPTH; i++) begin
        u_delay[i] <= '0;
      end
      tag_valid <= '0;
    end else if (clear) begin
      for (int i = 0; i < DELAY_DEPTH; i++) begin
        u_delay[i] <= '0;
      end
      tag_valid <= '0;
    end else begin
      u_delay[0] <= sample_u;
      for (int i = 1; i < DELAY_DEPTH; i++) begin
        u_delay[i] <= u_delay[i-1];
      end
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_DEPTH; i++) begin
        tag_h[i]    <= '0;
        tag_line[i] <= '0;
      end
    end else begin
      tag_h[0]    <= sample_h;
      tag_line[0] <= sample_line;
      for (int i = 1; i < TAG_DEPTH; i++) begin
        tag_h[i]    <= tag_h[i-1];
        tag_line[i] <= tag_line[i-1];
      end
    end
  end

  // FILTER PRODUCTS
  // Products of acc[j] are taken as sample j advances, with the taps of that cycle.
  logic signed [15:0] coef [EQ_TAPS];
  logic signed [26:0] product_full [EQ_TAPS];
  logic signed [25:0] product [EQ_TAPS];

  always_comb begin
    product_full[0] = coef[0] * sample_u;
    for (int k = 1; k < EQ_TAPS; k++) begin
      product_full[k] = coef[k] * u_delay[k-1];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        product[k] <= product_full[k][25:0];
      end
    end
  end

  // ADDER TREE
  logic signed [25:0]          product_term [4*GROUPS];
  logic signed [27:0]          group_next [GROUPS];
  logic signed [27:0]          group_sum [GROUPS];
  logic signed [27:0]          group_term [3];
  logic signed [ACC_WIDTH-1:0] acc_next;
  logic signed [ACC_WIDTH-1:0] acc;

  always_comb begin
    for (int i = 0; i < 4 * GROUPS; i++) begin
      product_term[i] = (i < EQ_TAPS) ? product[i] : '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = (product_term[4*g] + product_term[4*g+1])
                    + (product_term[4*g+2] + product_term[4*g+3]);
    end
    for (int g = 0; g < 3; g++) begin
      group_term[g] = (g < GROUPS) ? group_sum[g] : '0;
    end
  end

  // The rounding constant of q rides in the last add.
  assign acc_next = (group_term[0] + group_term[1]) + (group_term[2] + 30'sd8192);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= '0;
      end
      acc <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= group_next[g];
      end
      acc <= acc_next;
    end
  end

  // OUTPUT AND ERROR
  logic signed [Q_WIDTH-1:0] q;
  logic signed [Q_WIDTH:0]   level;
  logic [9:0]                level_sat;
  logic signed [Q_WIDTH+1:0] err_full;
  logic signed [9:0]         err_sat;
  logic signed [9:0]         err;
  logic                      in_window;

  assign q     = acc[ACC_WIDTH-1:14];
  assign level = q + 17'sd256;

  always_comb begin
    if (level < 0) begin
      level_sat = 10'd0;
    end else if (level > 1023) begin
      level_sat = 10'd1023;
    end else begin
      level_sat = level[9:0];
    end
  end

  // Decision on the sync tip (-192) or the blanking level (0)
  always_comb begin
    if (q < -96) begin
      err_full = -18'sd192 - q;
    end else begin
      err_full = -q;
    end
    if (err_full < -512) begin
      err_sat = -10'sd512;
    end else if (err_full > 511) begin
      err_sat = 10'sd511;
    end else begin
      err_sat = err_full[9:0];
    end
  end

  // Training windows, decided on the tags of u[j-1]
  // The samples at the 50% points of the sync edges (h = 0 and h = W) are
  // left out, as their decision flips between the two levels.
  (* keep *) logic [2:0]  format;   // own copy, never merged with other units'
  logic [11:0] window_h;
  logic [11:0] sync_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format <= FMT_1080P25;
    end else begin
      format <= fmt;
    end
  end

  assign window_h   = tag_h[TAG_DEPTH-1];
  assign sync_width = fmt_sync_width(format);
  assign in_window  = tag_valid[TAG_DEPTH-1]
                    && tag_line[TAG_DEPTH-1] >= FIRST_TRAINING_LINE
                    && ((window_h != 12'd0 && window_h != sync_width && window_h < 12'(TRAIN_END))
                        || (window_h >= 12'(BACK_PORCH_START) && window_h < 12'(BACK_PORCH_END)));

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      err            <= '0;
      update_pending <= 1'b0;
      update_now     <= 1'b0;
      out_data       <= '0;
      out_h          <= '0;
      out_line       <= '0;
    end else if (clear) begin
      update_pending <= 1'b0;
      update_now     <= 1'b0;
    end else begin
      err            <= err_sat;
      update_pending <= adapt_en & in_window;
      update_now     <= update_pending;
      out_data       <= level_sat;
      out_h          <= tag_h[TAG_DEPTH-1];
      out_line       <= tag_line[TAG_DEPTH-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= advance & tag_valid[TAG_DEPTH-1];
    end
  end

  // ERROR PRODUCTS
  // err[j] meets u[j-k], which sits three places further down the delay line.
  logic signed [20:0] err_product_full [EQ_TAPS];
  logic signed [19:0] err_product [EQ_TAPS];

  always_comb begin
    for (int k = 0; k < EQ_TAPS; k++) begin
      err_product_full[k] = err * u_delay[k+3];
    end
  end

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        err_product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        err_product[k] <= err_product_full[k][19:0];
      end
    end
  end

  // TAP UPDATE
  // The update of sample j lands as sample j+5 advances, so acc[j+6] is the
  // first sum that sees it. An SPI write to the tap wins over an update.
  // Rounding adds the bit just below the cut: (p + 2^(mu-1)) >>> mu equals
  // (p >>> mu) + p[mu-1], which enters the tap adder as a third operand.
  logic apply_update;

  assign apply_update = advance & update_now;

  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
    (* keep *) logic [3:0] mu;
    logic               tap_write;
    logic               tap_clk;
    logic signed [19:0] step;
    logic               round_bit;
    logic signed [20:0] sum;
    logic signed [15:0] next;
    logic signed [15:0] tap;

    // Each tap keeps its own copy of the step size, so the selects of its
    // shifter are driven from beside the tap rather than across the unit.
    // The copies have equal next states, so keep stops synthesis from
    // merging them into one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mu <= 4'd8;
      end else begin
        mu <= mu_shift;
      end
    end

    assign tap_write = reg_wr_en && reg_wr_addr == REG_EQ_TAP0 + 7'(k);
    assign step      = err_product[k] >>> mu;
    assign round_bit = (mu != 4'd0) && err_product[k][mu-4'd1];
    assign sum       = tap + step + signed'({1'b0, round_bit});

    always_comb begin
      if (tap_write) begin
        next = reg_wr_data;
      end else if (sum < -32768) begin
        next = -16'sd32768;
      end else if (sum > 32767) begin
        next = 16'sd32767;
      end else begin
        next = sum[15:0];
      end
    end

    clock_gate u_tap_gate (
      .clk     (clk),
      .en      (apply_update | tap_write | gate_init),
      .test_en (scan_en),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= (k == 1) ? UNIT_CURSOR : '0;
      end else begin
        tap <= next;
      end
    end

    assign coef[k]          = tap;
    assign taps[16*k +: 16] = tap;
  end

  if (EQ_TAPS < 12) begin : g_unused_taps
    assign taps[16*12-1:16*EQ_TAPS] = '0;
  end

  // DLMS DELAY
  // Counted on the sample clock, an error decided for acc[j] as sample j+3
  // advances reaches the taps as sample j+5 advances, and no update lands
  // without one.
  assert property (@(posedge pipe_clk) disable iff (!rst_n || clear)
    $past(adapt_en && in_window && !clear, 2) && !$past(clear) |-> apply_update);

  assert property (@(posedge pipe_clk) disable iff (!rst_n || clear)
    apply_update |-> $past(adapt_en && in_window, 2));

endmodule
