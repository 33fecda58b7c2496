Fast-corner arcs of the RVT XOR cells, and the frozen core
==========================================================

The flow's stages from the clock tree on load the slow and the fast corner in one session, so that
setup is repaired at SS and hold at FF together. In every such session of run 022 the timer warned:

.. code-block:: text

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.

The same warning came for XNOR2xp5, XOR2x2 and XOR2xp5. The kit's fast RVT SIMPLE view, which was
characterized later than the others, describes each XOR2 and XNOR2 input with a non-unate arc and
conditions on the other input alone, where the slow view has positive and negative arcs conditioned
on the output too. A timer with both corners loaded pairs each fast arc with an arc of the slow
view, finds none for these, and leaves the fast delays out. The 266 RVT XOR2 and XNOR2 instances of
run 022 were therefore not timed at FF by the flow's own hold repair. Sign-off times one corner at a
time and was not affected.

The kit ships two dated files of that view (211120 and 250407). They were found to be the same
data, both naming the library 250407, so the choice between them was not the cause.

Fix
---

- Synthesis and repair no longer use the RVT XOR2 and XNOR2 cells. The LVT and SLVT views agree
  between corners, so the flow now times the same arcs as sign-off. No STA-1122 warning is left in
  any stage's log.
- The library reader checks that dated twins of one view hold the same data before it reads the
  first of them.
- The first layout with the new netlist came out 0.054 um narrower, because the floorplan sized the
  core from each netlist. The outline is frozen with the RTL, so the core is now taken from the
  settings (200.340 by 125.280 um) and only the utilization it gives is reported (45.95%).

Run 024 is the layout of commit 0bfa050 with the grid of run 022. Its sign-off timing was run with
``signoff run --only slack``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 022 / 023
     - run 024
   * - RVT XOR2 and XNOR2 instances
     - 266
     - 0
   * - STA-1122 warnings in the flow's logs
     - 4 cells in each two-corner stage
     - none
   * - flow hold WNS at FF, routed (ps)
     - +9.0
     - +8.0
   * - sign-off hold WNS at FF, func / shift (ps)
     - +10.3 / +9.4
     - +7.6 / +7.6
   * - sign-off setup WNS at SS, func / shift (ps)
     - +71.7 / +223.2
     - +66.4 / +207.3
   * - cells after routing
     - 63,748
     - 62,091
   * - die (um)
     - 204.660 x 127.980
     - 204.660 x 127.980

The flow's FF hold now lies within 0.4 ps of sign-off's. TNS is 0 in every mode and corner of both
runs. The drop in hold slack is the flow's own repair working to its 5 ps margin on a different
netlist, and it is taken up in run 031, which raises that margin to 10 ps.
