Run 050: release runs of 2.0 at both grades
===========================================

In the checkout of run 049, at commit e17c153 and with the files that run 049 built, the sign-off
command ran with ``--release`` on each configuration, each with its own ``--out``:

.. code-block:: text

   $ env RCLK_GRADE_MHZ=1200 signoff run signoff/popayan_pd_1200.toml --release -j 6 --out build/signoff/release_popayan_pd_1200
   SIGNOFF PASS popayan_pd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ env RCLK_GRADE_MHZ=1100 signoff run signoff/popayan_pd.toml --release -j 8 --out build/signoff/release_popayan_pd
   SIGNOFF PASS popayan_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.2 GHz run took 42 minutes (00:14 to 00:56) and the 1.1 GHz run 20 minutes (01:13 to 01:33).
In both the record check found the run's figures equal to the rows of ``runs/signoff.csv`` that
run 049 wrote, the lock check found the four locked files unchanged and no pending row, and
nothing was open. Each DRC was sign-off's default draw of 55 windows, 126,601 markers, all in
stock-block rules. Run 048 gives the other windows.

The first 1.1 GHz release run, started at 23:23 beside run 049's own sign-off runs, the DRC draws
of run 048 and 12 screening draws, was stopped by the machine's out-of-memory killer at about
23:29 (5.9 GB resident, after ``equiv`` had passed), and wrote no verdict. It was started again
once the draws had thinned out, with nothing else changed.
