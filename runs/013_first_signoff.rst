First whole sign-off run
========================

The sign-off command ran every check once, on the routed layout of run 011 (the last layout
before the stitch change of run 012), with the synthesized netlist of ``SKID_DEPTH`` 10 and a
configuration equal to ``signoff/popayan_pd.toml`` at that time, less the crossing entries and
the allowance for the unused write-data bits, which were written from this run's findings. It
took about an hour on three cores.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    6 of 7 items passed
           fail unread_input: 8 unread inputs not listed ...: reg_wdata[24] ... reg_wdata[31]
   PASS  lvs          7 of 7 items passed
   FAIL  crossings    2 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      14 of 14 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.686 % (at most 2.4), 42.1 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 19.104)
           fail drop/VSS: 8.0048 % (at most 2.4), 50.4 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 18.72)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 55 of the die's 273 windows

Slack holds in all three modes at SS and FF. The worst hold paths are +38.7 ps (func and
capture, SS), +11.7 ps (func and capture, FF) and +10.8 ps (shift, FF).

Findings
--------

- Structure: the top byte of ``reg_wdata`` has no register field. It is now listed under
  ``[[allow]]`` with that reason, and a structure run on run 012's layout passes 7 of 7.
- Crossings: with no entries, 1,221 crossings in func and 2,532 in capture were unlisted. Entries
  now name the two reset synchronizers, the request and acknowledge synchronizers, the
  configuration and status data they qualify, the reset bypass of the test modes and the scan
  outputs. On run 012's layout 12 of 13 items then pass. The cfg_clk reset entry still fails: the
  check traces the raw ``cfg_rst_n`` to ``u_reg_port.access``, ``reg_ack``, ``reg_rdata`` and 33
  more cfg_clk flops as if they were first synchronizer stages. The cause is in the synthesized
  netlist: the test-mode bypass of the cfg_clk reset synchronizer (``test_mode ? cfg_rst_n :
  stage[1]``) became an AOI222 with the consensus term ``cfg_rst_n`` AND ``stage[1]``, so the raw
  reset stays wired to the reset logic in func mode, where ``test_mode`` = 0 makes it
  unobservable but not disconnected. The fix, a bypass built from kit cells in the reset
  synchronizer wrapper, changes the RTL and waits for the next layout. The item is listed as
  open.
- IR drop: the peak workload draws 109 mW at SS (the sign-off power corner), about twice the
  plan's estimate of 45 to 57 mW. The average drop alone is 14.9 mV (2.4%) and the worst lies at
  the queue macros in the two south corners, the points furthest from the eight bumps. The grid
  between the bumps and the macros' M4 pins must be made much stronger, or the feed points brought
  nearer the macros, before the drop can meet 2.4%.

Not checked by this run: the layout of run 012 as a whole (structure and crossings were repeated
on it alone), DRC on the other 218 windows, shift-mode IR drop, and the clocks, sdc, constrained
and exceptions checks, which had not reported when this record was written. The early run of CI
passes sdc, constrained and exceptions on the placed layout of run 012.
