Release runs of 1.0 and 1.1
===========================

In the checkout of run 037, at commit fb1a69b and with the files that run 037 built, the sign-off
command ran with ``--release`` on each configuration in turn, each with its own ``--out``:

.. code-block:: text

   $ signoff run signoff/popayan_pd.toml --release -j 6 --out build/signoff/release_popayan_pd
   SIGNOFF PASS popayan_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ signoff run signoff/popayan_pd_1_1.toml --release -j 6 --out build/signoff/release_popayan_pd_1_1
   SIGNOFF PASS popayan_pd_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 35 and 34 minutes. In both the record check compared the run's 24 main figures with
the rows that run 037 wrote to ``runs/signoff.csv`` and found them equal, and nothing was open.
The 1.1 run judged the ``[frozen]`` table (5 of 5 items) and its seven goals, among them the
change bounds (46 cells added, none moved, resized or removed, 122 nets rerouted).

Each DRC draw was sign-off's default one of 55 windows, with 124,786 markers (1.0) and 124,799
markers (1.1), all in 15 rules that stock blocks also break. Run 039 gives the further draws on
the 1.1 layout.
