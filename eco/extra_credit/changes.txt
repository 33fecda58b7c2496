# RELEASED BASE
# The change fits only the 2.0 layout that was released, so the rebuilt GDS must match it.
base_gds bba34d4b0e1b82d3c1940d1230873890283cebd863897b91e93be95fe85b1ceb

# TAPS
# Existing nets, named by the pin that drives them.
tap credit_in_n_0 g_engine[0].u_engine_queue.credit_in$_DFF_P_/QN
tap credit_in_n_1 g_engine[1].u_engine_queue.credit_in$_DFF_P_/QN
tap credit_in_n_2 g_engine[2].u_engine_queue.credit_in$_DFF_P_/QN
tap credit_in_n_3 g_engine[3].u_engine_queue.credit_in$_DFF_P_/QN
tap credit_in_n_4 g_engine[4].u_engine_queue.credit_in$_DFF_P_/QN
tap credit_in_n_5 g_engine[5].u_engine_queue.credit_in$_DFF_P_/QN
tap credits_3_n_0 g_engine[0].u_engine_queue.credits[3]$_SDFF_PP1_/QN
tap credits_3_n_1 g_engine[1].u_engine_queue.credits[3]$_SDFF_PP1_/QN
tap credits_3_n_2 g_engine[2].u_engine_queue.credits[3]$_SDFF_PP1_/QN
tap credits_3_n_3 g_engine[3].u_engine_queue.credits[3]$_SDFF_PP1_/QN
tap credits_3_n_4 g_engine[4].u_engine_queue.credits[3]$_SDFF_PP1_/QN
tap credits_3_n_5 g_engine[5].u_engine_queue.credits[3]$_SDFF_PP1_/QN
tap clear_done_n rebuffer12687/Y
tap rst rebuffer4610/Y
tap copy rebuffer3290/Y
tap copy_n u_reg_port.u_shadow._0416_/Y
tap error_address_n u_reg_port._0686_/Y
tap id_address_n u_reg_port._0688_/Y
tap read_load rebuffer3578/Y
tap read_load_n u_reg_port._0744_/Y
tap rdata_0_next u_reg_port._0707_/Y
tap rdata_1_next u_reg_port._0725_/Y
tap rdata_3_next u_reg_port._0768_/Y

# CLOCK TAPS
# Ungated rclk leaves of scan group 1, next to the two flops.
clock leaf_sticky clkbuf_leaf_21_scan_rclk1/Y
clock leaf_capture clkbuf_leaf_22_scan_rclk1/Y

# INCREMENT GATE AND EXTRA-CREDIT TERM OF EACH ENGINE
# The count flop's QN is low at a count of 8, so it gates the increment. Each term is low while
# its engine takes a credit at 8, and an inverter drives it towards the sticky flop.
cell spare_0_inv1 A=credit_in_n_0 Y=extra_credit_in_0
cell spare_0_nand2 A=extra_credit_in_0 B=credits_3_n_0 Y=extra_credit_gated_n_0
move g_engine[0].u_engine_queue._1185_/B extra_credit_gated_n_0
cell spare_0_nor2 A=credit_in_n_0 B=credits_3_n_0 Y=extra_credit_term_0
cell spare_0_inv2 A=extra_credit_term_0 Y=extra_credit_term_n_0

cell spare_12_inv1 A=credit_in_n_1 Y=extra_credit_in_1
cell spare_12_nand2 A=extra_credit_in_1 B=credits_3_n_1 Y=extra_credit_gated_n_1
move g_engine[1].u_engine_queue._1220_/B extra_credit_gated_n_1
cell spare_12_nor2 A=credit_in_n_1 B=credits_3_n_1 Y=extra_credit_term_1
cell spare_12_inv2 A=extra_credit_term_1 Y=extra_credit_term_n_1

cell spare_18_inv1 A=credit_in_n_2 Y=extra_credit_in_2
cell spare_18_nand2 A=extra_credit_in_2 B=credits_3_n_2 Y=extra_credit_gated_n_2
move g_engine[2].u_engine_queue._1213_/B extra_credit_gated_n_2
cell spare_18_nor2 A=credit_in_n_2 B=credits_3_n_2 Y=extra_credit_term_2
cell spare_18_inv2 A=extra_credit_term_2 Y=extra_credit_term_n_2

cell spare_5_inv1 A=credit_in_n_3 Y=extra_credit_in_3
cell spare_5_nand2 A=extra_credit_in_3 B=credits_3_n_3 Y=extra_credit_gated_n_3
move g_engine[3].u_engine_queue._1214_/B extra_credit_gated_n_3
cell spare_5_nor2 A=credit_in_n_3 B=credits_3_n_3 Y=extra_credit_term_3
cell spare_5_inv2 A=extra_credit_term_3 Y=extra_credit_term_n_3

cell spare_17_inv1 A=credit_in_n_4 Y=extra_credit_in_4
cell spare_17_nand2 A=extra_credit_in_4 B=credits_3_n_4 Y=extra_credit_gated_n_4
move g_engine[4].u_engine_queue._0757_/B extra_credit_gated_n_4
cell spare_17_nor2 A=credit_in_n_4 B=credits_3_n_4 Y=extra_credit_term_4
cell spare_17_inv2 A=extra_credit_term_4 Y=extra_credit_term_n_4

cell spare_23_inv1 A=credit_in_n_5 Y=extra_credit_in_5
cell spare_23_nand2 A=extra_credit_in_5 B=credits_3_n_5 Y=extra_credit_gated_n_5
move g_engine[5].u_engine_queue._1214_/B extra_credit_gated_n_5
cell spare_23_nor2 A=credit_in_n_5 B=credits_3_n_5 Y=extra_credit_term_5
cell spare_23_inv2 A=extra_credit_term_5 Y=extra_credit_term_n_5

# WEST AND EAST SIDES
cell spare_13_mux2 A1=extra_credit_term_n_0 A2=extra_credit_term_n_1 B1=tie B2=tie Y=extra_credit_west_low_n
cell spare_19_mux2 A1=extra_credit_west_low_n A2=extra_credit_term_n_2 B1=tie B2=tie Y=extra_credit_west_n
cell spare_16_mux2 A1=extra_credit_term_n_3 A2=extra_credit_term_n_4 B1=tie B2=tie Y=extra_credit_east_low_n
cell spare_22_mux2 A1=extra_credit_east_low_n A2=extra_credit_term_n_5 B1=tie B2=tie Y=extra_credit_east_n
cell spare_22_buf4 A=extra_credit_east_n Y=extra_credit_east_n_far

# STICKY FLOP
# Set by any engine's term once the macros are cleared, cleared by rst.
cell spare_14_mux2 A1=extra_credit_west_n A2=extra_credit_east_n_far B1=clear_done_n B2=clear_done_n Y=extra_credit_set_n
cell spare_14_aoi22 A1=extra_credit_seen_n A2=extra_credit_set_n B1=rst B2=rst Y=extra_credit_seen_next
cell spare_14_dff CLK=leaf_sticky D=extra_credit_seen_next QN=extra_credit_seen_n

# CAPTURE FLOP
# Loads the sticky bit at each copy and holds it otherwise.
cell spare_15_aoi22 A1=copy A2=extra_credit_seen_n B1=copy_n B2=extra_credit_hold_n Y=extra_credit_hold_next
cell spare_15_dff CLK=leaf_capture D=extra_credit_hold_next QN=extra_credit_hold_n

# ERROR BIT 3
cell spare_20_nor2 A=error_address_n B=extra_credit_hold_n Y=extra_credit_read
cell spare_20_mux2 A1=read_load A2=extra_credit_read B1=rdata_3_next B2=rdata_3_next Y=extra_credit_rdata_3
move u_reg_port.reg_rdata[3]$_SDFFE_PP0P_/D extra_credit_rdata_3

# ID REVISION 1.2
# Bit 0 of ID clears and bit 1 sets, on a load from address 0x0f.
cell spare_20_oai22 A1=read_load_n A2=id_address_n B1=rdata_0_next B2=rdata_0_next Y=extra_credit_rdata_0_n
cell spare_20_inv1 A=extra_credit_rdata_0_n Y=extra_credit_rdata_0
move u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/D extra_credit_rdata_0
cell spare_20_inv2 A=rdata_1_next Y=extra_credit_rdata_1_next_n
cell spare_21_oai22 A1=read_load_n A2=id_address_n B1=extra_credit_rdata_1_next_n B2=extra_credit_rdata_1_next_n Y=extra_credit_rdata_1
move u_reg_port.reg_rdata[1]$_SDFFE_PP0P_/D extra_credit_rdata_1

# ACKNOWLEDGE DURING RST_N
# The request counts only while the rclk domain runs, where HOLD drops reg_ack and where COPY
# raises it. The acknowledge term of the read data load stays as it is, so that reg_req keeps off
# the 32 read data paths.
tap request input494/Y
tap request_n u_reg_port._1051_/Y
tap running_sync u_reg_port._0653_/Y
tap running_sync_n u_reg_port.u_running_sync.q$_SDFF_PP0_/QN
tap copy_access_n u_reg_port._0702_/Y
tap no_delay_reset u_reg_port._0694_/Y
tap copy_hold_n u_reg_port._0701_/Y
cell spare_20_aoi22 A1=request_n A2=request_n B1=running_sync_n B2=running_sync_n Y=request_live
move u_reg_port._1043_/C request_live
cell spare_20_nand2 A=request B=running_sync Y=request_live_n
cell spare_21_nor2 A=copy_access_n B=request_live_n Y=copy_access_live
move u_reg_port._1066_/A1 copy_access_live
move u_reg_port._1064_/A3 copy_access_live
cell spare_21_mux2 A1=request_live_n A2=no_delay_reset B1=copy_hold_n B2=copy_hold_n Y=hold_next_n
move u_reg_port._1047_/A3 hold_next_n
