Run 054: release runs of 2.0 at both grades
===========================================

In the checkout of run 052, at commit c01b99e and with the files that run 052 built, the sign-off
command ran with ``--release`` on each configuration, each with its own ``--out``, side by side
from 04:09 to 04:56 (beside six DRC draws of run 053):

.. code-block:: text

   $ env RCLK_GRADE_MHZ=1200 signoff run signoff/popayan_pd_1200.toml --release -j 4 --out build/signoff/release_popayan_pd_1200
   SIGNOFF PASS popayan_pd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ env RCLK_GRADE_MHZ=1100 signoff run signoff/popayan_pd.toml --release -j 4 --out build/signoff/release_popayan_pd
   SIGNOFF PASS popayan_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In both the record check found the run's 24 figures equal to the rows of ``runs/signoff.csv``
that run 052 wrote, the lock check found the locked files unchanged and no pending row, and
nothing was open. Each DRC was sign-off's default draw of 55 windows, 125,598 markers, all in
stock-block rules. Run 053 gives the other windows.
