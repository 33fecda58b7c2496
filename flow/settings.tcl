# RUN
set thread_count 8
set random_seed 1

# LIBRARY
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# FLOORPLAN
set utilization 0.46
set aspect_ratio 1.6
set core_size {200.340 125.280}            ;# frozen with the RTL; sized at 46% from its synthesis
set core_margin_y 1.35                     ;# five rows
set core_margin_x 2.16                     ;# keeps the die at the core's ratio
set macro_channel 12.0                     ;# clear width at a macro pin edge
set macro_halo 1.0
set pin_layer_horizontal M6                ;# west and east edges, over the macro columns
set pin_layer_vertical M5                  ;# north and south edges
set pin_length 0.4
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set bump_pitch 50.0
set bump_origin {-25.0 0.0}                ;# a VDD bump, from the die centre
set bump_pad 16.0
set bump_feeds_per_strap 5
set tap_distance 24.0
set rail_width 0.018
set strap_m5 {0.12 2.7 0.6}                ;# width, pitch, offset from the core edge; halves the rail runs
set strap_m6 {0.544 5.4 0.8}               ;# widest M6 strap, for lateral current under M8
set strap_m7 {0.544 5.4 2.7}               ;# pitch halved for the macros' current
set strap_m8 {2.0 6.25}                    ;# width, pitch; placed on the bump grid
set strap_m9 {2.0 6.25}
set far_rail_m8 {{VSS 0.0 0.0 86.0 39.0} {VDD 118.7 0.0 204.66 39.0} {VSS 0.0 89.0 86.0 127.98} {VDD 118.7 89.0 204.66 127.98}}
set far_rail_gap 1.0                       ;# um, between 2.0 um M8 strap ends
set macro_strap_m5 {0.312 2.0 0.8}         ;# width, pitch, offset from the macro edge
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set resistance_m8 8.4e-3
set resistance_m9 8.9e-3

# PLACEMENT
set place_density 0.62
set max_displacement 20
set timing_corner SS
set repair_flavours {R L}                  ;# SLVT stays with synthesis, which holds its share
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
set clock_wire_layer M5                    ;# 19 ohm/um, where the kit's clock estimate takes 51
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_macro_buffer BUFx12_ASAP7_75t_SL
set clock_tree_skew 50                     ;# ps, the rest of the 80 ps limit is left to routing

# TIMING REPAIR
set setup_margin 10                        ;# ps
set hold_margin 10                         ;# ps, leaves room for flat timing at the top
set hold_buffer_percent 10
set hold_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
set route_start_slack -42                  ;# ps, 5% of the 833.3 ps rclk period

# CHANGES ON THE ROUTED LAYOUT
set eco_rounds 2
set eco_setup_margin 0                     ;# ps
set eco_limit_margin 0                     ;# percent of each slew, load and fanout limit
set eco_delay_cells 3                      ;# most delay cells put before one pin
set eco_buffer BUFx4_ASAP7_75t_R

# FILL
set fill_cells {FILLER FILLERxp5}          ;# in every threshold flavour, since fill must match its row
