Run 055: rebuild of releases 1.0 and 1.1 from commit 29dca8d
============================================================

A clean clone of this repository, checked out at 29dca8d, stood in a folder whose only lock was
the limits file of those releases (``signoff/popayan_pd.limits.toml``, sha256 cebdeec7..., taken
from the checkout itself). ``build/`` was linked to an empty folder, and ``make signoff`` ran
from 05:08 to 06:34 (86 minutes, beside the DRC draws of run 053 and CI):

.. code-block:: text

   SIGNOFF PASS popayan_pd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS popayan_pd_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both lock checks passed, so sign-off compared the checkout with that file. The 20 own steps of
1.0 and the 20 steps of 1.1 all passed with their bad inputs, and so did the read-back of every
hand-off view. ``final.gds`` of 1.0 (sha256 1df62924...) and of 1.1 (579649f6...) are
byte-identical to those of runs 037 and 038, and ``runs/signoff.csv`` of that checkout came out
unchanged. The release notes, section Rebuilding releases 1.0 and 1.1, give the steps.
