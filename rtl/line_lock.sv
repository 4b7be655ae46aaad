// Horizontal phase detector, PI loop filter and sample-position NCO.
module line_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  fmt,
  input  logic        loop_en,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic        reg_wr_en,
  input  logic [6:0]  reg_wr_addr,
  input  logic [15:0] reg_wr_data,
  input  logic        in_valid,
  output logic        due,
  output logic [3:0]  phase,
  input  logic        edge_valid,
  input  logic [11:0] edge_h,
  input  logic [5:0]  edge_frac,
  output logic        hsnap_valid,
  output logic [11:0] hsnap_offset,
  output logic [23:0] hstep,
  output logic [15:0] herror,
  output logic        locked
);

  import vdec_pkg::*;

  localparam logic [23:0] HSTEP_RESET = 24'h158C80;
  localparam logic [23:0] ONE_SAMPLE  = 24'h100000;
  localparam logic [23:0] NCO_START   = 24'h700000;

  // SETTINGS
  // Format and gains are registered here, so no path starts at the register
  // file.
  (* keep *) logic [2:0]  format_local;   // never merged with other units' copies
  logic [3:0]  kp_local;
  logic [3:0]  ki_local;
  logic [11:0] line_total;
  logic [11:0] half_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_local <= FMT_1080P25;
      kp_local     <= '0;
      ki_local     <= '0;
    end else begin
      format_local <= fmt;
      kp_local     <= kp_shift;
      ki_local     <= ki_shift;
    end
  end

  assign line_total = fmt_line_total(format_local);
  assign half_line = {1'b0, line_total[11:1]};

  // PHASE DETECTOR, FIRST STAGE
  // The wrap of edge_h - 1 into -T/2 .. T/2 - 1 and the snap offset
  // (edge_h - 2) mod T each take a single add of a selected constant.
  logic               late_edge;
  logic               early_edge;
  logic signed [12:0] wrap_adjust;
  logic signed [12:0] wrapped_h;
  logic [11:0]        offset_adjust;
  logic [11:0]        snap_offset;

  assign late_edge = edge_h > half_line;
  assign early_edge = edge_h < 12'd2;
  assign wrap_adjust = late_edge ? -$signed({1'b0, line_total + 12'd1}) : -13'sd1;
  assign wrapped_h = $signed({1'b0, edge_h}) + wrap_adjust;
  assign offset_adjust = early_edge ? line_total - 12'd2 : 12'hFFE;
  assign snap_offset = edge_h + offset_adjust;

  logic               detect_valid;
  logic signed [12:0] detect_h;
  logic [5:0]         detect_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= edge_valid & ~clear;
    end
  end

  // The snap offset is loaded here and held until the snap leaves two
  // cycles later. Edges are at least half a line apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_h     <= '0;
      detect_frac  <= '0;
      hsnap_offset <= '0;
    end else if (edge_valid) begin
      detect_h     <= wrapped_h;
      detect_frac  <= edge_frac;
      hsnap_offset <= snap_offset;
    end
  end

  // PHASE DETECTOR, SECOND STAGE
  logic signed [18:0] phase_error;
  logic               error_valid;
  logic signed [18:0] error;

  assign phase_error = $signed({detect_h, detect_frac}) - 19'sd96;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= detect_valid & ~clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (detect_valid) begin
      error <= phase_error;
    end
  end

  // LOOP FILTER
  // Updates only use errors within +-512, which fit in 11 bits.
  // (e * 2^14) >>> (ki + 10) equals (e * 2^4) >>> ki, so the integral
  // path needs a 15-bit shifter only.
  logic               error_big;
  logic               error_small;
  logic               error_far;
  logic signed [15:0] error_clamped;
  logic signed [10:0] error_short;
  logic signed [24:0] proportional_term;
  logic signed [14:0] integral_term;
  logic               loop_update;

  assign error_big = (error > 19'sd512) || (error < -19'sd512);
  assign error_small = (error <= 19'sd16) && (error >= -19'sd16);
  assign error_far = (error > 19'sd128) || (error < -19'sd128);
  assign error_short = error[10:0];
  assign proportional_term = $signed({error_short, 14'd0}) >>> kp_local;
  assign integral_term = $signed({error_short, 4'd0}) >>> ki_local;
  assign loop_update = error_valid & ~clear & loop_en & ~error_big;

  always_comb begin
    if (error > 19'sd32767) begin
      error_clamped = 16'sh7FFF;
    end else if (error < -19'sd32768) begin
      error_clamped = -16'sh8000;
    end else begin
      error_clamped = error[15:0];
    end
  end

  logic gain_valid;
  logic gain_small;
  logic gain_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid  <= 1'b0;
      hsnap_valid <= 1'b0;
    end else begin
      gain_valid  <= error_valid & ~clear;
      hsnap_valid <= error_valid & ~clear & error_big;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_small <= 1'b0;
      gain_far   <= 1'b0;
      herror     <= '0;
    end else if (error_valid) begin
      gain_small <= error_small;
      gain_far   <= error_far;
      herror     <= error_clamped;
    end
  end

  // LOOP FILTER, STATE UPDATE
  logic               hi_write;
  logic               lo_write;
  logic [15:0]        staged_low;
  logic               low_staged;
  logic [15:0]        written_low;
  logic signed [25:0] correction;     // c - 1.0
  logic               step_load;

  assign lo_write = reg_wr_en && (reg_wr_addr == REG_HSTEP_LO);
  assign hi_write = reg_wr_en && (reg_wr_addr == REG_HSTEP_HI);
  assign written_low = low_staged ? staged_low : hstep[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_low <= '0;
      low_staged <= 1'b0;
    end else if (lo_write) begin
      staged_low <= reg_wr_data;
      low_staged <= 1'b1;
    end else if (hi_write) begin
      low_staged <= 1'b0;
    end
  end

  // Register writes win over a loop update in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hstep <= HSTEP_RESET;
    end else if (hi_write) begin
      hstep <= {reg_wr_data[7:0], written_low};
    end else if (loop_update) begin
      hstep <= hstep + 24'(integral_term);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else if (loop_update) begin
      correction <= 26'(proportional_term) - $signed({2'b00, ONE_SAMPLE});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_load <= 1'b0;
    end else begin
      step_load <= loop_update;
    end
  end

  // LOCK DETECTION
  logic [1:0] small_count;
  logic       far_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_count <= '0;
      far_before  <= 1'b0;
      locked      <= 1'b0;
    end else if (clear) begin
      small_count <= '0;
      far_before  <= 1'b0;
      locked      <= 1'b0;
    end else if (gain_valid) begin
      small_count <= gain_small ? small_count + 2'd1 : 2'd0;
      far_before  <= gain_far;
      if (gain_small && (small_count == 2'd3)) begin
        locked <= 1'b1;
      end
      if (gain_far && far_before) begin
        locked <= 1'b0;
      end
    end
  end

  // STEP SELECTION
  // Both candidate steps have 1.0 already removed, so the position takes
  // the step in a single add. The step is registered, so hstep and the
  // correction act on outputs from the second cycle after their update.
  // pending marks a corrected step in the register, and the clear only
  // selects the plain one.
  logic signed [25:0] corrected_sum;
  logic [23:0]        corrected_step;
  logic [23:0]        plain_step;
  logic [23:0]        step;
  logic               pending;
  logic               pending_next;
  logic               step_due;

  assign corrected_sum = $signed({2'b00, hstep}) + correction;
  assign corrected_step = corrected_sum[25] ? 24'd0 : corrected_sum[23:0];
  assign plain_step = (hstep[23:20] == 4'd0) ? 24'd0 : {hstep[23:20] - 4'd1, hstep[19:0]};
  assign pending_next = ~clear & (step_load | (pending & ~step_due));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      step    <= '0;
    end else begin
      pending <= pending_next;
      step    <= pending_next ? corrected_step : plain_step;
    end
  end

  // NCO
  // due and phase are combinational for the input sample of this cycle.
  // The resampler shifts that sample into its window in the same cycle and
  // registers the coefficients of the phase beside the window. The clear is
  // kept out of step_due and acts only as the last term before the flops.
  logic [23:0] position;

  assign step_due = in_valid & (position[23:20] == 4'd0);
  assign due = step_due & ~clear;
  assign phase = position[19:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= NCO_START;
    end else if (clear) begin
      position <= NCO_START;
    end else if (step_due) begin
      position <= step + {4'd0, position[19:0]};
    end else if (in_valid) begin
      position <= {position[23:20] - 4'd1, position[19:0]};
    end
  end

  // LOOP LATENCY
  // The corrected step is in the NCO four cycles after edge_valid.
  step_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(step_load) && !$past(clear) |-> pending && $past(edge_valid, 4));

endmodule
