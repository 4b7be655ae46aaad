# STATUS.ADC_GAP ON RELEASE 1.2'S SPARE CELLS
# The sample gap monitor sits in group g04 beside the FIFO's rd_valid register, the sticky flag and its
# read in group g46 beside the SPI read data. The gap event runs about 1.7 mm between them, active low,
# through one repeater in group g25. All ties of a group are low, so an input left open reads 0.
# The dp_clear register resets to 1, so synthesis keeps it inverted in a reset-to-0 flop, and its net
# _00000_ carries ~rd_clear.
set valid u_core.adc_valid
set adc_reset [eco_tap u_core.adc_reset spare_g04_mux2_0]
set dp_clear_n [eco_tap _00000_ spare_g04_mux2_0]

# SAMPLE GAP MONITOR (u_adc_fifo)
eco_take spare_g04_flop_0                    ;# gap_armed
eco_take spare_g04_flop_1                    ;# gap_empty
eco_take spare_g04_mux2_0                    ;# ~(rd_reset | rd_clear) = rd_reset ? 0 : ~rd_clear, A1 at its low tie
eco_take spare_g04_o21ai_0                   ;# ~((gap_armed | rd_valid) & ~(rd_reset | rd_clear))
eco_take spare_g04_inv_0                     ;# gap_armed next state
eco_take spare_g04_nand2_0                   ;# ~(~(rd_reset | rd_clear) & gap_armed)
eco_take spare_g04_nor2_1                    ;# gap_empty next state: ~(rd_reset | rd_clear) & gap_armed & ~rd_valid
eco_take spare_g04_inv_1                     ;# ~rd_valid
eco_take spare_g04_nand2_1                   ;# ~gap_event = ~(gap_empty & ~rd_valid)
eco_take spare_g04_buf_0                     ;# ~gap_event toward the register file
eco_take spare_g25_buf_0                     ;# ~gap_event, repeater

eco_new_net u_core.u_adc_fifo.gap_armed
eco_new_net u_core.u_adc_fifo.gap_empty
eco_new_net eco_gap_run
eco_new_net eco_gap_armed_next_n
eco_new_net eco_gap_armed_next
eco_new_net eco_gap_hold_n
eco_new_net eco_gap_empty_next
eco_new_net eco_gap_valid_n
eco_new_net eco_gap_event_n
eco_new_net eco_gap_event_n_g04
eco_new_net eco_gap_event_n_g25

eco_connect spare_g04_mux2_0 S $adc_reset
eco_connect spare_g04_mux2_0 A0 $dp_clear_n
eco_connect spare_g04_mux2_0 X eco_gap_run

eco_connect spare_g04_o21ai_0 A1 u_core.u_adc_fifo.gap_armed
eco_connect spare_g04_o21ai_0 A2 $valid
eco_connect spare_g04_o21ai_0 B1 eco_gap_run
eco_connect spare_g04_o21ai_0 Y eco_gap_armed_next_n
eco_connect spare_g04_inv_0 A eco_gap_armed_next_n
eco_connect spare_g04_inv_0 Y eco_gap_armed_next

eco_connect spare_g04_nand2_0 A eco_gap_run
eco_connect spare_g04_nand2_0 B u_core.u_adc_fifo.gap_armed
eco_connect spare_g04_nand2_0 Y eco_gap_hold_n
eco_connect spare_g04_nor2_1 A $valid
eco_connect spare_g04_nor2_1 B eco_gap_hold_n
eco_connect spare_g04_nor2_1 Y eco_gap_empty_next

eco_connect spare_g04_inv_1 A $valid
eco_connect spare_g04_inv_1 Y eco_gap_valid_n
eco_connect spare_g04_nand2_1 A u_core.u_adc_fifo.gap_empty
eco_connect spare_g04_nand2_1 B eco_gap_valid_n
eco_connect spare_g04_nand2_1 Y eco_gap_event_n
eco_connect spare_g04_buf_0 A eco_gap_event_n
eco_connect spare_g04_buf_0 X eco_gap_event_n_g04
eco_connect spare_g25_buf_0 A eco_gap_event_n_g04
eco_connect spare_g25_buf_0 X eco_gap_event_n_g25

eco_connect spare_g04_flop_0 D eco_gap_armed_next
eco_connect spare_g04_flop_0 Q u_core.u_adc_fifo.gap_armed
eco_connect spare_g04_flop_1 D eco_gap_empty_next
eco_connect spare_g04_flop_1 Q u_core.u_adc_fifo.gap_empty

# STICKY FLAG AND ITS READ (u_reg_file)
# _21197_ is the decode ~(reg_wr_en & reg_wr_addr == REG_CTRL) that bist_start and the CTRL bits share,
# and _23206_ the read decode rd_addr_q == REG_STATUS of the STATUS bits.
# reg_wr_data[3] is taken at its register, whose net has one load. Routed again, its fanout net net4028
# broke the antenna rule at _51415_/B (Metal4, cumulative ratio 219 against 200).
set read_d [eco_net_of {u_core.u_reg_file.spi_rd_data\[6\]$_DFFE_PN0P_} D]

eco_take spare_g46_flop_0                    ;# adc_gap
eco_take spare_g46_xnor2_0                   ;# reg_wr_en & reg_wr_addr == REG_CTRL, with B at its low tie
eco_take spare_g46_nand2_0                   ;# ~gap_clear = ~(ctrl write & reg_wr_data[3])
eco_take spare_g46_nand2_1                   ;# ~(adc_gap & ~gap_clear)
eco_take spare_g46_o21ai_0                   ;# adc_gap next state: gap_event | (adc_gap & ~gap_clear), A2 at its low tie
eco_take spare_g46_mux2_0                    ;# (rd_addr_q == REG_STATUS) & adc_gap, A0 at its low tie
eco_take spare_g46_a21oi_0                   ;# ~(rd_pending & read_value[6] | old spi_rd_data[6] next state)
eco_take spare_g46_inv_0                     ;# spi_rd_data[6] next state

eco_new_net u_core.u_reg_file.adc_gap
eco_new_net eco_gap_ctrl_write
eco_new_net eco_gap_clear_n
eco_new_net eco_gap_keep_n
eco_new_net eco_gap_next
eco_new_net eco_gap_status
eco_new_net eco_read_6_next_n
eco_new_net eco_read_6_next

eco_connect spare_g46_xnor2_0 A _21197_
eco_connect spare_g46_xnor2_0 Y eco_gap_ctrl_write
eco_connect spare_g46_nand2_0 A eco_gap_ctrl_write
eco_connect spare_g46_nand2_0 B {u_core.reg_wr_data\[3\]}
eco_connect spare_g46_nand2_0 Y eco_gap_clear_n
eco_connect spare_g46_nand2_1 A u_core.u_reg_file.adc_gap
eco_connect spare_g46_nand2_1 B eco_gap_clear_n
eco_connect spare_g46_nand2_1 Y eco_gap_keep_n
eco_connect spare_g46_o21ai_0 A1 eco_gap_event_n_g25
eco_connect spare_g46_o21ai_0 B1 eco_gap_keep_n
eco_connect spare_g46_o21ai_0 Y eco_gap_next

eco_connect spare_g46_mux2_0 S _23206_
eco_connect spare_g46_mux2_0 A1 u_core.u_reg_file.adc_gap
eco_connect spare_g46_mux2_0 X eco_gap_status
eco_disconnect {u_core.u_reg_file.spi_rd_data\[6\]$_DFFE_PN0P_} D
eco_connect spare_g46_a21oi_0 A1 [eco_tap u_core.u_reg_file.rd_pending spare_g46_a21oi_0]
eco_connect spare_g46_a21oi_0 A2 eco_gap_status
eco_connect spare_g46_a21oi_0 B1 $read_d
eco_connect spare_g46_a21oi_0 Y eco_read_6_next_n
eco_connect spare_g46_inv_0 A eco_read_6_next_n
eco_connect spare_g46_inv_0 Y eco_read_6_next
eco_connect {u_core.u_reg_file.spi_rd_data\[6\]$_DFFE_PN0P_} D eco_read_6_next

eco_connect spare_g46_flop_0 D eco_gap_next
eco_connect spare_g46_flop_0 Q u_core.u_reg_file.adc_gap

# CLOCKS AND RESETS
# Each flop takes the nearest core-clock leaf with room and the core reset of the register beside it. Their
# scan inputs stay at the low ties, so they are on no chain.
foreach {flop beside} {spare_g04_flop_0 u_core.u_adc_fifo.rd_valid$_DFF_PN0_
                       spare_g04_flop_1 u_core.u_adc_fifo.rd_valid$_DFF_PN0_
                       spare_g46_flop_0 {u_core.u_reg_file.spi_rd_data\[6\]$_DFFE_PN0P_}} {
  eco_connect $flop CLK [eco_clock_leaf $flop]
  eco_connect $flop RESET_B [eco_tap [eco_net_of $beside RESET_B] $flop]
}
