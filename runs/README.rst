Runs
====

Each row is one run of the layout flow. All timing uses the flow constraints, 5% OCV, the macro
corner derates and 30 ps of setup and 8 ps of hold uncertainty.

- A placed run is timed at SS (0.63 V, 100 C) on placement parasitics with ideal clocks, and its
  overflow is from a global route made only to measure crowding.
- A run that reached the clock tree or routing gives setup at SS and hold at FF, the worse corner
  for hold, with propagated clocks. The tree is timed on placement parasitics, a routed layout on
  extracted ones. Overflow is then that of the global route that detailed routing started from,
  and DRC is the router's count of violations.

Area is that of every cell, taps and macros included, without fill. ``signoff.csv`` holds the
figures that the sign-off command wrote (``signoff run --record``) for the last whole run it
recorded.

The netlist of runs 001 to 005 is the trial synthesis at the default ``SKID_DEPTH``. It is equal in
content to ``build/synth/popayan_pd.v`` of the same RTL, and run 005 was repeated on that file with
the same figures. Runs 007 to 010 use the synthesis of the RTL before ``SKID_DEPTH`` was set
(45,309 cells at depth 8), and their records say where a figure comes from the trial netlist. Runs 011
to 014 use the synthesis at depth 10, and runs 015 on its successor with the reset synchronizers'
bypass built from kit cells (47,836 cells). Runs from 024 on use the synthesis without the RVT
XOR2 and XNOR2 cells (47,791 cells), and runs 026 to 030 were made in scratch copies of the
repository to try power grids.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow (tracks)
     - DRC
     - area (um2)
     - record
   * - 001
     - placed, scan check failed
     - +45.5
     - 0
     - -6.1
     - 1
     - not routed
     - 10,853
     - 001_first_placement.rst
   * - 002
     - second global placement (error)
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 002_slice_regions.rst
   * - 003
     - legalization (flow stop)
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 003_slice_clamp.rst
   * - 004
     - placed
     - +17.3
     - 0
     - -6.1
     - not kept
     - not routed
     - 10,853
     - 004_slice_legalization.rst
   * - 005
     - placed
     - +15.5
     - 0
     - -6.3
     - 5
     - not routed
     - 10,853
     - 005_bump_grid.rst
   * - 006
     - bad inputs, four flow stops
     - 
     - 
     - 
     - 
     - 
     - 
     - 006_flow_stops.rst
   * - 007
     - placed
     - +69.7
     - 0
     - -5.5
     - 2
     - not routed
     - 11,564
     - 007_slice_lock.rst
   * - 008
     - clock tree and repair
     - +61.7
     - 0
     - +5.0
     - 
     - not routed
     - 11,987
     - 008_clock_tree.rst
   * - 009
     - detailed route (flow stop)
     - 
     - 
     - 
     - 0
     - 539
     - 
     - 009_macro_pin_access.rst
   * - 010
     - routed, filled
     - +61.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,130
     - 010_extraction_and_ports.rst
   * - 011
     - routed, filled, GDS
     - +43.9
     - 0
     - +6.4
     - 0
     - 0
     - 12,751
     - 011_skid_depth_10.rst
   * - 012
     - routed, filled, GDS
     - +53.4
     - 0
     - +6.2
     - 0
     - 0
     - 12,667
     - 012_gates_in_one_group.rst
   * - 013
     - whole sign-off of run 011
     - all met
     - 0
     - +10.8
     - 
     - 0 (55 of 273 windows)
     - 12,751
     - 013_first_signoff.rst
   * - 014
     - routed, filled, GDS, IR sign-off
     - +35.0
     - 0
     - +5.9
     - 0
     - 0
     - 12,658
     - 014_bump_rows_and_strap_pitch.rst
   * - 015
     - detailed route (flow stop)
     - +41.6 (tree)
     - 0
     - +6.1 (tree)
     - 0
     - 4
     - 
     - 015_scan_port_tracks.rst
   * - 016
     - routed, filled, GDS, IR sign-off
     - +56.2
     - 0
     - +8.7
     - 0
     - 0
     - 12,645
     - 016_routed_after_bypass.rst
   * - 017
     - whole sign-off of run 016, stopped after crossings
     - 
     - 
     - 
     - 
     - 
     - 12,645
     - 017_signoff_stopped_at_crossings.rst
   * - 018
     - routed, filled, GDS
     - +63.2
     - 0
     - +7.7
     - 0
     - 0
     - 12,663
     - 018_synchronizers_off_chain.rst
   * - 019
     - whole sign-off of run 018
     - +76.7
     - 0
     - +7.7
     - 
     - 0 judged (55 of 273 windows)
     - 12,663
     - 019_whole_signoff.rst
   * - 020
     - routed, filled, GDS
     - +53.5
     - 0
     - +10.8
     - 0
     - 0
     - 12,623
     - 020_macro_straps.rst
   * - 021
     - whole sign-off of run 020 (make signoff)
     - +66.0
     - 0
     - +9.2
     - 
     - 0 judged (55 of 273 windows)
     - 12,623
     - 021_make_signoff.rst
   * - 022
     - routed, filled, GDS
     - +52.6
     - 0
     - +9.0
     - 0
     - 0
     - 12,712
     - 022_flops_held.rst
   * - 023
     - whole sign-off of run 022 (make signoff)
     - +71.7
     - 0
     - +9.4
     - 
     - 0 judged (55 of 273 windows)
     - 12,712
     - 023_make_signoff.rst
   * - 024
     - routed, filled, GDS; no RVT XOR cells, core frozen
     - +55.3
     - 0
     - +8.0
     - 0
     - 0
     - 12,589
     - 024_fast_corner_arcs.rst
   * - 025
     - sign-off power and ir of run 022 with the new limits
     - 
     - 
     - 
     - 
     - 
     - 12,712
     - 025_ir_by_layer.rst
   * - 026
     - routed, GDS; M6 straps 0.544 um (IR 2.19% / 2.46%)
     - +44.3
     - 0
     - +8.6
     - 0
     - 0
     - not kept
     - 025_ir_by_layer.rst
   * - 027
     - routed, GDS; M6 straps 0.544 um at 2.7 um (IR 1.99% / 2.48%)
     - +66.0
     - 0
     - +6.1
     - 0
     - 0
     - not kept
     - 025_ir_by_layer.rst
   * - 028
     - detailed route stopped; M6 and M7 straps at 2.7 um
     - 
     - 
     - 
     - 
     - 183
     - 
     - 025_ir_by_layer.rst
   * - 029
     - detailed route stopped; M5 and M6 straps at 2.7 um
     - 
     - 
     - 
     - 
     - 231
     - 
     - 025_ir_by_layer.rst
   * - 030
     - routed, GDS; M5 at 2.7 um, M6 0.544 um, hold margin 10 ps (IR 2.20% / 2.23%)
     - +52.6
     - 0
     - +10.2
     - 0
     - 0
     - 12,719
     - 025_ir_by_layer.rst
   * - 031
     - routed, ECO stage, filled, GDS; grid of run 030
     - +53.0
     - 0
     - +10.1
     - 0
     - 0
     - 12,643
     - 031_eco_stage.rst
   * - 032
     - whole sign-off of run 031 (make signoff), SIGNOFF PASS, one own bad-input case failed
     - +71.6
     - 0
     - +9.3
     - 
     - 0 judged (55 of 273 windows)
     - 12,643
     - 032_make_signoff.rst
   * - 033
     - whole sign-off of run 031 (make signoff), SIGNOFF PASS, every own check passed
     - +71.6
     - 0
     - +9.3
     - 
     - 0 judged (55 of 273 windows, and seeds 1 to 4)
     - 12,643
     - 033_make_signoff.rst
   * - 034
     - release run of commit 9ea97c5 (signoff run --release), SIGNOFF PASS
     - +71.6
     - 0
     - +9.3
     - 
     - 0 judged (55 of 273 windows)
     - 12,643
     - 034_release.rst
   * - 035
     - own IR checks on the layout of run 031 with M8 and M9 at sign-off's 0.40 ohm a square (IR 0.85% / 0.83% func, 0.24% / 0.25% shift)
     - 
     - 
     - 
     - 
     - 
     - 
     - 035_ir_sheet_resistance.rst
   * - 036
     - release 1.1: the close-held change on the 1.0 routed database before fill, routed changes, filled, GDS
     - +33.0
     - 0
     - +10.1
     - 
     - 0
     - 12,648
     - 036_close_held_eco.rst
   * - 037
     - whole sign-off of 1.0 and 1.1 from a clean checkout (make signoff), SIGNOFF PASS both, every own check passed
     - +71.6 (1.0), +36.6 (1.1)
     - 0
     - +9.3
     - 
     - 0 judged (55 of 273 windows)
     - 12,643 (1.0), 12,648 (1.1)
     - 037_make_signoff.rst
   * - 038
     - release runs of 1.0 and 1.1 (signoff run --release), SIGNOFF PASS both, record equal to run 037
     - +71.6 (1.0), +36.6 (1.1)
     - 0
     - +9.3
     - 
     - 0 judged (55 of 273 windows)
     - 12,643 (1.0), 12,648 (1.1)
     - 038_release.rst
   * - 039
     - DRC of the 1.1 layout with seeds 1 to 34 and 47 to 52 (signoff --only drc), every draw passed
     - 
     - 
     - 
     - 
     - 0 judged (231 of 273 windows over 41 draws)
     - 12,648
     - 039_drc_draws.rst
   * - 040
     - DRC of the 1.1 layout with 25 seeds picked for the windows that run 039 left out, and the
       default draw again (make drc-draws-1.1), every draw passed
     - 
     - 
     - 
     - 
     - 0 judged (273 of 273 windows over 66 draws)
     - 12,648
     - 040_whole_die_drc.rst
   * - 041
     - IR trial on the 1.0 routed layout at power scaled to 1.2 GHz, each grid lever alone (own solver)
     - 
     - 
     - 
     - 
     - 
     - 12,643
     - 041_ir_trial.rst
   * - 042
     - placed at 833.3 ps (first run stopped: scan flops left their slices; second run placed)
     - +6.0
     - 0
     - +17.4
     - 5
     - not routed
     - 12,148
     - 042_first_placement_833.rst
   * - 043
     - routed and filled at 833.3 ps with 264 spare cells
     - +34.0
     - 0
     - +10.2
     - 
     - 0
     - 12,751
     - 043_first_layout_833.rst
   * - 044
     - sign-off of run 043 at 1.1 and 1.2 GHz: structure and constrained failed on the spare flops, ir failed at 1.2 GHz (VSS 2.432%)
     - +67.5 (1.1), +33.4 (1.2)
     - 0
     - +9.0
     - 
     - 0 judged (55 of 273 windows)
     - 12,751
     - 044_signoff_both_grades.rst
   * - 045
     - routed and filled at 833.3 ps with the fixes of run 044 (first try stopped with 168 router violations)
     - +27.8
     - 0
     - +10.7
     - 
     - 0
     - 12,702
     - 045_second_layout_833.rst
   * - 046
     - sign-off of run 045 at 1.1 and 1.2 GHz (signoff-run per grade), SIGNOFF PASS both
     - +90.4 (1.1), +40.9 (1.2)
     - 0
     - +9.1
     - 
     - 0 judged (55 of 273 windows)
     - 12,702
     - 046_signoff_both_grades.rst
   * - 047
     - make signoff of a clean clone at 09f0d09, rebuilding run 045 byte for byte: SIGNOFF PASS at both grades, handoff-check-cases failed (hand-off constraints of one grade only)
     - +90.4 (1.1), +40.9 (1.2)
     - 0
     - +9.1
     - 
     - 0 judged (55 of 273 windows)
     - 12,702
     - 047_make_signoff_both_grades.rst
   * - 048
     - sign-off's DRC on run 045's layout with 35 seeds picked from 424 screened draws and the default draw: every draw passed, 273 of 273 windows drawn
     - 
     - 
     - 
     - 
     - 0 outside the stock-block rules in every draw
     - 12,702
     - 048_drc_draws.rst
   * - 049
     - make signoff of a clean clone at e17c153 beside the lock, rebuilding run 045 byte for byte: SIGNOFF PASS at both grades, every own check passed
     - +90.4 (1.1), +40.9 (1.2)
     - 0
     - +9.1
     - 
     - 0 judged (55 of 273 windows)
     - 12,702
     - 049_make_signoff_release.rst
   * - 050
     - signoff run --release of both configurations at e17c153 (the first 1.1 GHz try stopped by the out-of-memory killer): SIGNOFF PASS, 29 passed each
     - +90.4 (1.1), +40.9 (1.2)
     - 0
     - +9.1
     - 
     - 0 judged (55 of 273 windows)
     - 12,702
     - 050_release.rst
   * - 051
     - the spare flop tied with the other spare inputs (the flop of run 044 had a floating clock), layout made again from run 045's placement
     - +32.0
     - 0
     - +10.6
     - 0
     - 0
     - 12,697
     - 051_spare_flop.rst
   * - 052
     - make signoff of a clean clone at c01b99e beside the lock, with the spare flops: SIGNOFF PASS at both grades, every own check passed
     - +71.4 (1.1), +37.3 (1.2)
     - 0
     - +10.0
     - 
     - 0 judged (55 of 273 windows)
     - 12,697
     - 052_make_signoff_release.rst
   * - 053
     - sign-off's DRC on run 051's layout with the 36 draws of run 048 and seed 4, screened again on this layout: every draw passed, 273 of 273 windows drawn
     - 
     - 
     - 
     - 
     - 0 outside the stock-block rules in every draw
     - 12,697
     - 053_drc_draws.rst
   * - 054
     - signoff run --release of both configurations at c01b99e: SIGNOFF PASS, 29 passed each
     - +71.4 (1.1), +37.3 (1.2)
     - 0
     - +10.0
     - 
     - 0 judged (55 of 273 windows)
     - 12,697
     - 054_release.rst
   * - 055
     - make signoff of a clean checkout of 29dca8d with only its own limits file as the lock: releases 1.0 and 1.1 rebuilt byte for byte, SIGNOFF PASS both
     - 
     - 
     - 
     - 
     - 
     - 
     - 055_rebuild_1_0_1_1.rst
   * - 056
     - release 2.1: the extra-credit guard made with 40 spare cells on the 2.0 final database, only the 79 changed nets routed with every other wire held; no cell added, moved or resized
     - +7.2
     - 0
     - +10.6
     - 0
     - 0
     - 12,697
     - 056_extra_credit_change.rst
   * - 057
     - sign-off of the 2.1 layout in the working copy at both grades: SIGNOFF PASS popayan_pd_2_1 and popayan_pd_2_1_1200, 29 passed each, every 2.1 own check passed
     - +69.3 (1.1), +20.2 (1.2)
     - 0
     - +10.0
     - 
     - 0 judged (55 of 273 windows)
     - 12,697
     - 057_signoff_2_1.rst
   * - 058
     - sign-off's DRC on the 2.1 layout with the 37 draws of run 053: every draw passed, 273 of 273 windows drawn
     - 
     - 
     - 
     - 
     - 0 outside the stock-block rules in every draw
     - 12,697
     - 058_drc_draws_2_1.rst
   * - 059
     - release 2.1 with the reset rule of reg_ack: 4 more spare cells in the handshake (44 in all), only the 91 changed nets routed with every other wire held; no cell added, moved or resized
     - +7.1
     - 0
     - +10.6
     - 0
     - 0
     - 12,697
     - 059_reset_ack_change.rst
   * - 060
     - sign-off of the run 059 layout in the working copy at both grades: SIGNOFF PASS popayan_pd_2_1 and popayan_pd_2_1_1200, 29 passed each, every 2.1 own check passed
     - +70.2 (1.1), +20.1 (1.2)
     - 0
     - +10.0
     - 
     - 0 judged (55 of 273 windows)
     - 12,697
     - 060_signoff_2_1.rst
   * - 061
     - sign-off's DRC on the run 059 layout with the 37 draws of run 058: every draw passed, 273 of 273 windows drawn
     - 
     - 
     - 
     - 
     - 0 outside the stock-block rules in every draw
     - 12,697
     - 061_drc_draws_2_1.rst
