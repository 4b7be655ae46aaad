// Eight-entry Gray-pointer FIFO from the ADC clock to the core clock, with the ADC clock monitor.
module adc_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [9:0] wr_data,
  input  logic       alive,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_reset,
  input  logic       rd_clear,
  output logic       rd_valid,
  output logic [9:0] rd_data,
  output logic       adc_lost,
  output logic       gap_event
);

  localparam int LOST_CYCLES   = 64;
  localparam int RESUME_EDGES  = 4;

  // WRITE SIDE
  logic [9:0] entry_q [8];
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_wr;      // read pointer in the write domain
  logic       wr_full;
  logic       wr_push;
  logic       wr_ready;

  assign wr_full     = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign wr_push     = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= 1'b1;
      if (wr_push) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_q[i] <= '0;
      end
    end else if (wr_push) begin
      entry_q[wr_bin[2:0]] <= wr_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_rd_gray_sync
    sync2 u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_wr[i])
    );
  end

  // READ SIDE
  // rd_reset always holds the write side in reset as well, so the write pointer
  // synchronizers flush to zero while it is set. Reads resume only once the
  // synchronized ready flag shows the write side running again.
  logic [3:0] wr_gray_rd;      // write pointer in the read domain
  logic       wr_ready_rd;
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic       rd_open;
  logic       rd_pop;

  for (genvar i = 0; i < 4; i++) begin : g_wr_gray_sync
    sync2 u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_rd[i])
    );
  end

  sync2 u_wr_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ready),
    .q     (wr_ready_rd)
  );

  assign rd_open     = wr_ready_rd & ~rd_reset;
  assign rd_pop      = rd_open & (wr_gray_rd != rd_gray);
  assign rd_bin_next = rd_bin + 4'd1;

  // Samples are read and dropped while rd_clear is set.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      if (rd_reset) begin
        rd_bin  <= '0;
        rd_gray <= '0;
      end else if (rd_pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      rd_valid <= rd_pop & ~rd_clear;
      if (rd_pop && !rd_clear) begin
        rd_data <= entry_q[rd_bin[2:0]];
      end
    end
  end

  // ADC CLOCK MONITOR
  // The count is held at zero during rd_reset, because the write side and its
  // toggle are then in reset while the ADC clock may still be running.
  logic       alive_rd;
  logic       alive_last;
  logic       alive_edge;
  logic [6:0] quiet_count;
  logic [1:0] resume_count;

  sync2 u_alive_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (alive),
    .q     (alive_rd)
  );

  assign alive_edge = alive_rd ^ alive_last;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      alive_last   <= 1'b0;
      quiet_count  <= '0;
      resume_count <= '0;
      adc_lost     <= 1'b0;
    end else begin
      alive_last <= alive_rd;

      if (rd_reset || alive_edge) begin
        quiet_count <= '0;
      end else if (quiet_count != 7'(LOST_CYCLES)) begin
        quiet_count <= quiet_count + 7'd1;
      end

      if (quiet_count == 7'(LOST_CYCLES)) begin
        adc_lost     <= 1'b1;
        resume_count <= '0;
      end else if (adc_lost && alive_edge) begin
        resume_count <= resume_count + 2'd1;
        if (resume_count == 2'(RESUME_EDGES - 1)) begin
          adc_lost <= 1'b0;
        end
      end
    end
  end

  // SAMPLE GAP MONITOR
  // The unbroken stream never leaves two cycles in a row without a sample while the core clock is between
  // one and two times the ADC clock, so a second empty cycle marks a pause. The monitor rests during a
  // reset or clear of the read side and until the first sample after it.
  logic gap_armed;
  logic gap_empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      gap_armed <= 1'b0;
      gap_empty <= 1'b0;
    end else begin
      gap_armed <= ~(rd_reset | rd_clear) & (gap_armed | rd_valid);
      gap_empty <= ~(rd_reset | rd_clear) & gap_armed & ~rd_valid;
    end
  end

  assign gap_event = gap_empty & ~rd_valid;

endmodule
