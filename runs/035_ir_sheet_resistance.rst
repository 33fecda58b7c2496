Own IR checks at sign-off's sheet resistance on M8 and M9
=========================================================

The kit gives M8 and M9 no resistance. The flow sets them to the extraction rules' 8.4e-3 and
8.9e-3 kohm/um (``resistance_m8`` and ``resistance_m9`` in ``flow/settings.tcl``), which at the
LEF's 0.040 um width of both layers are 0.336 and 0.356 ohm a square (0.168 and 0.178 ohm/um on
the 2.0 um straps). The routed database keeps these: read back from ``final.odb``, M8 holds 0.336
and M9 0.356 ohm a square. ``func-ir`` took them from the database, and ``shift-ir`` set them
again from the settings.

Sign-off's own grid model takes 0.40 ohm a square on both, M7's sheet resistance. The sign-off
command's notes on ASAP7 and on power (``signoff help closing``) say "M9 is thin (0.4 ohm a square
in signoff)" and "signoff takes -resistance 0.01", that is 0.01 kohm/um at 0.040 um, and its notes
on the layout checks (``signoff help layout``, section ir) say "Resistances are the kit's, whatever
set_layer_rc said". The grid script that sign-off wrote in run 033 gives M7, M8 and M9 0.401 ohm
a square (M7's 1.25311e-2 kohm/um at 0.032 um). The project's checks thus read the top-metal drop
on a grid 16% (M8) and 11% (M9) less resistive than sign-off's.

``checks/shift_ir.tcl`` now sets M8 and M9 to 0.01 kohm/um, 0.400 ohm a square, in both modes,
right after it reads the database, prints the value the database then holds and stops if it is
not 0.400. ``shift-ir`` takes the same value as ``func-ir``: M8 and M9 carry no signal wires (the
signal layers are M2 to M7), so shift's extracted parasitics and power do not depend on it, and
its cell power came out unchanged at 11.30 mW. ``flow/settings.tcl`` and the flow stages keep the
extraction values, so the 1.0 database is unchanged.

Both checks and their bad inputs ran on ``build/flow``, the layout of run 031 that run 033 rebuilt
byte for byte (``final.gds`` sha256 1df62924..., ``final.odb`` 6123cef8...), with the peak-window
power of run 033's sign-off, first with the script of commit 9ea97c5 and then with the change:

.. code-block:: text

   $ make -o build/flow/final.odb FUNC_IR_POWER=.../signoff/full/power/instances.tsv \
       func-ir func-ir-bad shift-ir shift-ir-bad
   func-ir: grid sheet resistance M8 0.400, M9 0.400 ohm a square
   PASS func-ir VDD 0.849% 3% (5.35 mV at 1.25 x 30.17 mW)
   PASS func-ir VSS 0.828% 3% (5.21 mV at 1.25 x 30.17 mW)
   IR check fails on func_tight_limit: FAIL func-ir VDD 0.849% 0.1% (5.35 mV at 1.25 x 30.17 mW)
   IR check fails on func_short_power: FLOW ERROR: 62956 instances have no power in build/checks/shift_ir/short_power.tsv, first _10302_
   shift-ir: grid sheet resistance M8 0.400, M9 0.400 ohm a square
   PASS shift-ir VDD 0.242% 3% (1.52 mV at 1.25 x 13.39 mW)
   PASS shift-ir VSS 0.251% 3% (1.58 mV at 1.25 x 13.39 mW)
   IR check fails on tight_limit: FAIL shift-ir VDD 0.242% 0.1% (1.52 mV at 1.25 x 13.39 mW)
   IR check fails on corner_feed: FAIL shift-ir VDD 4.425% 3% (27.88 mV at 1.25 x 13.39 mW)
   IR check fails on off_grid_feed: FAIL shift-ir sources: 12 of 12 VDD feed points lie on no VDD M9 wire, first at 38.268 10.790 um
   IR check fails on missing_sources: FLOW ERROR: cannot read tests/cases/no_such_file.toml

``FUNC_IR_POWER`` named run 033's ``build/signoff/full/power/instances.tsv``, and ``-o`` kept make
from looking at the layout's stages, which are frozen. Each pass took about a minute, and the first
gave run 033's figures exactly.

.. list-table:: Drop at 1.25 times the load, against the 3% limit
   :header-rows: 1

   * - check
     - M8 and M9 at 0.336 and 0.356 ohm a square (run 033)
     - M8 and M9 at 0.400 ohm a square
   * - ``func-ir`` VDD
     - 0.802% (5.05 mV)
     - 0.849% (5.35 mV)
   * - ``func-ir`` VSS
     - 0.780% (4.91 mV)
     - 0.828% (5.21 mV)
   * - ``shift-ir`` VDD
     - 0.228% (1.44 mV)
     - 0.242% (1.52 mV)
   * - ``shift-ir`` VSS
     - 0.236% (1.49 mV)
     - 0.251% (1.58 mV)
   * - ``shift-ir`` corner case (must fail)
     - 3.988%
     - 4.425%

Each passing figure rose by about 6% and the corner case by 11%, and every worst pin stayed where
it was. Every bad input still fails, on the item it was made for, so none needed a change. Sign-off's own drop
(2.204% on VDD and 2.228% on VSS in run 033) is not affected: it already took 0.401.
