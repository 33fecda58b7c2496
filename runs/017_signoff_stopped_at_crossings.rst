Whole sign-off of run 016, stopped after the crossing check
===========================================================

The whole sign-off was started on the routed layout of run 016 and stopped by hand after 15
minutes, once the crossing check had reported, because its findings changed the scan stitch
and so the layout. The checks that had reported by then:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  crossings    9 of 13 items passed
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_reg_port.reg_rdata[29] (cfg_clk) to scan_out[7] (rclk)
           fail unlisted/capture: 2 crossings with no [[crossing]] entry: u_reg_port.reg_rdata[29] (cfg_clk) to scan_out[7] (rclk)
           fail other/u_reg_port.rst_delay[0]: u_reg_port.rst_delay[0]: matches no crossing that an earlier entry has not taken
           fail synchroniser/u_reg_port.req_level: u_reg_port.req_level to u_reg_port.u_shadow.u_req_sync.meta: stage 1 of 2
                (u_reg_port.u_shadow.u_req_sync.meta) must feed one flip-flop of its own clock and nothing else,
                and feeds scan_lockup_chain6_761, u_reg_port.u_shadow.u_req_sync.q
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed

The reset entry of ``cfg_rst_n``, which failed in run 013, passed: with the bypass built from an
AO22 and an inverter, the raw reset no longer reaches the ``cfg_clk`` flops in functional mode.

Findings
--------

- The chain stitch had put the request synchronizer's first stage in chain 6 ahead of a lockup
  latch, so the stage fed the latch as well as its second stage. Any scan cell after a first
  stage loads it the same way. The scan swap now leaves the five synchronizer first stages (the
  wrapper's ``meta`` registers) as plain flops, and the chains hold 14,846 flops.
- The chains that hold ``cfg_clk`` flops end on one of them, and which one follows the placement.
  The crossing entry for the chain ends had named two flops of an earlier layout. It now takes any
  register-port flop that reaches ``scan_out``.

Run 018 is the layout with both changes. Slack, corners, electrical, DRC and the rest were not
reached in this run.
