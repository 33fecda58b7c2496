Whole sign-off of releases 1.0 and 1.1 from a clean checkout
=============================================================

``make signoff`` ran on a clean clone of commit bafac1c, with ``build/`` linked to an empty folder
and the locked limits beside the checkout. It rebuilds 1.0 from synthesis, runs its sign-off with
``--record`` and its 20 own steps, and then does the same for 1.1 on the 1.0 database.

The 1.0 part passed, in 44 minutes (22:59 to 23:44):

.. code-block:: text

   SIGNOFF PASS popayan_pd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS layout-config-unchanged ... PASS handoff-check-cases       (20 of 20 steps)

The layout is byte-identical to that of runs 031 to 034 (``final.gds`` sha256 1df62924...), and
the recorded figures equal those in ``runs/signoff.csv``, which did not change.

The 1.1 part stopped at its first step. ``layout-config-1.1-unchanged`` did not match the loop's
``*-1.1`` pattern, so it ran by way of the 1.0 rules with ``FLOW`` set to the 1.1 folder, where
the guard of ``eco/close_held.mk`` refused to run the floorplan stage:

.. code-block:: text

   the stage floorplan does not run in build/flow_1_1; make gds-1.1 makes that layout

The run was stopped, the step renamed ``layout-config-unchanged-1.1`` (commit fb1a69b, which
changes nothing else), the checkout brought to fb1a69b, every 1.1 folder deleted, and
``make signoff-1.1`` run on the 1.0 build of the same checkout. It passed, in 38 minutes:

.. code-block:: text

   SIGNOFF PASS popayan_pd_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS 1.1 layout-config-unchanged-1.1      PASS 1.1 reset-xcheck-bad
   PASS 1.1 signoff-run-1.1                  PASS 1.1 clock-gate-probe-1.1
   PASS 1.1 eco-changes-bad                  PASS 1.1 layout-targets
   PASS 1.1 floorplan-check-1.1              PASS 1.1 shift-ir
   PASS 1.1 clock-tree-check-1.1             PASS 1.1 shift-ir-bad
   PASS 1.1 scan-shift                       PASS 1.1 func-ir
   PASS 1.1 scan-shift-bad                   PASS 1.1 func-ir-bad
   PASS 1.1 scan-shift-parked-high           PASS 1.1 eco-bench
   PASS 1.1 reset-xcheck                     PASS 1.1 eco-model-replay
   PASS 1.1 eco-model-replay-bad             PASS 1.1 handoff

The 1.1 ``final.gds`` (sha256 579649f6...) is byte-identical to the one built in the working copy.
The ``--record`` of 1.1 added its 22 rows to ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup WNS, ``func`` and ``capture``, SS / FF / TT
     - +71.6 / +252.2 / +205.1 ps
     - +36.6 / +244.5 / +171.3 ps
   * - hold WNS, every mode, FF / SS / TT
     - +9.3 / +31.7 / +18.5 ps
     - +9.3 / +31.7 / +18.5 ps
   * - setup WNS, ``shift``, SS
     - +256.7 ps
     - +183.8 ps
   * - static drop, sign-off, VDD / VSS
     - 2.204% / 2.228% at 97.2 mW
     - 2.204% / 2.228% at 97.2 mW
   * - own drop, ``func`` / ``shift``
     - 0.849% / 0.828%, 0.242% / 0.251%
     - 0.849% / 0.828%, 0.242% / 0.251%
   * - ``rclk`` insertion and skew (own check)
     - 275.5 / 40.3 ps
     - 275.5 / 40.3 ps
   * - SLVT, hold buffers (own check)
     - 4.2%, 2.97%
     - 4.2%, 2.97%
   * - mutants all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - cells added / moved / resized / removed, nets rerouted
     - 
     - 46 / 0 / 0 / 0, 122
   * - scan chains (hand-off read-back)
     - 14,846 flops, 3 lockup latches
     - 14,850 flops, 4 lockup latches, 928 to 929 a chain

The 1.1 setup at SS is the path from ``scan_in[6]`` through chain 6's old hold buffers and the new
scan-in buffer to the ``cfg_clk`` flop ``close_held_seen``, which the ``func`` constraints time
with the scan ports' 0.4 ns budget. The worst functional ``rclk`` path is +49 ps in the flow's
own timing of run 036. In ``shift`` the worst setup is from ``reg_addr[0]``, which the ``shift``
constraints time on ``shift_clk0`` with a 0.5 ns budget, through the new address decode to
``reg_rdata[2]``.

The 1.1 bench runs read ``ERROR`` 69 times. The prediction decided every read in the close-held
runs and in the workload (bit 2 clear there); 14 reads in the other runs were left undecided.

Not checked: DRC outside the 55 windows of each sign-off draw (run 039 adds draws), the
functional drop's workload beyond sign-off's peak window, and the items that
``doc/release.rst`` lists as not checked.
