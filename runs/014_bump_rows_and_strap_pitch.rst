Three bump rows and denser M8 and M9 straps
============================================

The first whole sign-off (run 013) read a static drop of 6.69% on VDD and 8.00% on VSS at 109 mW
of peak workload power at SS, against the limit of 2.4%. The worst points were the engine queue
macros in the two south corners. This run repeats the layout of run 012 with a stronger top grid
and more bumps, and repeats the power and IR checks of sign-off on it.

Cause
-----

The average drop alone was 14.9 mV, so the drop was spread over the whole grid rather than held
in one weak via or macro connection:

.. code-block:: text

   Net              : VDD
   Average IR drop  : 1.49e-02 V
   Worstcase IR drop: 4.21e-02 V
   Percentage drop  : 6.69 %

Two things made the grid long and thin between the bumps and the corners.

- Run 005 set the bump origin at (-25, -25) um from the die centre. On the 128.25 um die that
  leaves two bump rows (y = 39.1 and 89.1 um), so four bumps of each rail served the core, and the
  south corner macros were 73 um from the nearest bump of their worse rail.
- The M8 and M9 straps were 2.0 um wide, the widest M8 allows, at a 10 um pitch for each rail.
  Each rail then had 20% of each layer, which is 2 ohm/sq across the die in either direction.

The segment currents of ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` were weighted by the
metal resistances of the sign-off run. M8 and M9 held 74% (VDD) and 69% (VSS) of the resistive
loss in the grid's metal, M6 held 11% and 18%, and the rails and M5 together held about 6%. The
macros' own connection was small: after this run the worst queue macro reads 2 mV more than the
worst standard cell beside it. Vias were left out of this estimate because the files give no
cut count.

Fix
---

- The bump origin is now (-25, 0) um from the die centre. The die holds three rows of four bumps
  (y = 14.1, 64.1 and 114.1 um, x = 27.5 to 177.5 um), six of each rail, and every 16 um pad lies
  inside the die. The south and north corner macros are now 21 um from a bump of one rail and
  50 um from a bump of the other.
- M8 and M9 straps stay 2.0 um wide at a 6.25 um pitch for each rail. The pitch divides the bump
  pitch, and a 2 um strap needs 1.0 um of spacing, so this is the densest pitch left that keeps
  every bump at the same place in the strap pattern. The gap between the straps of the two rails
  is 1.125 um. Each rail now has 32% of each layer.
- With the bump midway between a VSS and a VDD strap, a pad covers three straps of each rail. The
  feed points are now five along each strap under the pad, 3.2 um apart, so the pad is sampled
  about as finely as the straps are spaced. The south VDD bumps get 12 points because their M9
  straps end at y = 8.44 um, inside the pad.

The three changes went into one run, so their shares of the gain were not separated.

Results
-------

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 398 s
           fail drop/VDD: 3.2689 % (at most 2.4), 20.6 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
           fail drop/VSS: 3.5141 % (at most 2.4), 22.1 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 18.72)
           note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 90 points of power.sources
   figures: power_mw=108.68

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (layout of run 011)
     - run 014
   * - bumps of each rail
     - 4
     - 6
   * - feed points, VDD / VSS
     - 24 / 24
     - 84 / 90
   * - peak workload power at SS (mW)
     - 109
     - 108.68
   * - VDD average drop (mV)
     - 14.9
     - 4.95
   * - VDD worst drop
     - 42.1 mV, 6.69%
     - 20.6 mV, 3.27%
   * - VSS average drop (mV)
     - 14.9
     - 4.49
   * - VSS worst drop
     - 50.4 mV, 8.00%
     - 22.1 mV, 3.51%
   * - routed setup WNS at SS (ps)
     - +53.4 (run 012)
     - +35.0
   * - routed hold WNS at SS / FF (ps)
     - +25.8 / +6.2 (run 012)
     - +25.4 / +5.9
   * - router violations
     - 0 (run 012)
     - 0
   * - global route wire length (um)
     - 620,265 (run 012)
     - 620,192

The worst points moved to the other rail at each south corner: VDD is now worst at the south-east
queue macro and VSS at the south-west one, 50 um from the nearest bump of that rail. The drop
is still 0.87 and 1.11 points over the limit there, and the figure stays open.

Placement was unchanged (setup +21.4 ps as in run 012) and the tree came out at +45.1 ps against
+42.8. Routed setup fell by 18.4 ps, to +35.0 ps, on a logic path inside ``order_merge``
(``expected[52]`` to ``expected[31]``). The denser M8 straps add V7 via arrays on every M7 strap,
which may have moved some M7 wiring, but the loss was not traced and may be routing noise. The
floorplan check and the early sign-off run on the new placed layout both pass.

Not checked
-----------

- DRC was not run, so the new M8 and M9 straps and their via arrays are unchecked by the deck.
  The 1.125 um gap meets the technology LEF's spacing table, and the strap width is unchanged.
- Of the other sign-off checks, only grid (7 of 7 items) and routing (6 of 6) were run on this
  layout, and both pass. Routing leaves spacing between supply wires to DRC. Slack, corners,
  electrical, LVS and the rest were not repeated.
- Shift-mode IR drop was not run.
- The gain of each change alone was not measured.
