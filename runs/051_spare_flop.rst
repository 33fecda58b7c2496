Run 051: the spare flop, tied, and the layout that holds it
============================================================

Run 044 placed a ``DFFHQNx1`` in each spare group and sign-off failed it twice at both grades:

.. code-block:: text

   fail undriven: 24 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_dff.CLK, ...
   fail registers: 24 registers are clocked in no mode: spare_0_dff/CLK, spare_10_dff/CLK, ...

We read that as a tied clock that sign-off will not accept, and left the flop out of run 045. It
was not. The spare script tied every input pin whose signal type is ``SIGNAL``, and the flop's
``CLK`` is of type ``CLOCK`` in the cell's LEF, so it was left floating. A floating clock pin is
both undriven and reaches no clock. In a scratch copy of run 045's routed database, a script added
one ``DFFHQNx1`` to each of the 24 groups with ``D`` and ``CLK`` on the group's tie net (placed
over other cells and not routed, since only the netlist mattered), and sign-off judged it at
1.2 GHz with ``--only structure,constrained``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 31 s
   PASS  constrained  26 of 26 items passed, 1604 s

A tied clock pin needs no entry in the configuration. The spare script now ties ``SIGNAL`` and ``CLOCK`` inputs alike, and the flop is back in the group.
The scratch copy and its script were not kept.

The layout was made again from the placed database of run 045, which did not change. The clock
tree stage gives the same database as before apart from the 24 flops, which only move within
their groups. The spare flops and their tie wires change the global route, so the repair after
global routing took other choices: 220 more design cells, mostly small buffers in place of
larger ones.

.. list-table::
   :header-rows: 1

   * - figure
     - run 045
     - run 051
   * - spare cells
     - 240 (0.40%), no flop
     - 264 (0.44%), a ``DFFHQNx1`` in each group
   * - design cells in the layout
     - 59,272
     - 59,492
   * - setup WNS at SS, flow timing
     - +27.8 ps
     - +32.0 ps
   * - hold WNS at FF, flow timing
     - +10.7 ps
     - +10.6 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - starting utilization
     - 45.93%
     - 45.93%
   * - SLVT share, hold buffers
     - 4.3%, 2.89%
     - 4.3%, 2.90%
   * - ``final.gds`` sha256
     - 246d72f3...
     - bba34d4b...

While the layout was made again, ``make`` left the GDS of run 045 in place after the final stage
had rerun, because the DEF that the stage writes had a rule without a recipe, and make does not
look at such a file again. The side outputs of each stage now have an empty recipe, and the
copied database of an unchanged routed layout is touched, so the change stage no longer reruns
on every call. The layout targets and the scan shift simulation passed on this layout in the
working copy. Its sign-off is run 052.
