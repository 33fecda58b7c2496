Run 059: reg_ack during rst_n, mended in the 2.1 patch and in metal
=====================================================================

A master may keep ``reg_req`` high after it sees the acknowledge. If ``rst_n`` asserted then,
the 2.1 RTL kept ``reg_ack`` high through the whole reset until the master dropped ``reg_req``,
against the interface specification, section Resets (``reg_ack`` low by the fourth ``cfg_clk``
edge after ``rst_n`` asserts). The ``cfg_clk`` side learnt of the ``rclk`` reset only through
``running_sync``, which gated the start of an access alone: HOLD waited for ``reg_req`` to fall,
and COPY raised ``reg_ack`` on an acknowledge from before the reset whatever ``running_sync``
said, also for a request that had fallen inside the reset.

The bench could not show it. Its check of ``reg_ack`` during ``rst_n`` started 15 ns after the
assertion, and every ``rst_n`` pulse after power-up is shorter (12 ``rclk`` cycles, 10.9 ns at
1.1 GHz), and its master dropped ``reg_req`` at the acknowledge. The 2.1 bench now requires
``reg_ack`` low from the fourth ``cfg_clk`` edge of ``rst_n``, and the sequences
``reset_access`` and ``reset_access_drop`` assert a 30 ns ``rst_n`` at each ``rclk`` edge 0 to 39
after a read or write request, with the request held after the acknowledge or dropped inside
the reset. On the 2.1 RTL without the mend (``make eco-bench`` in a copy with the old RTL patch):

.. code-block:: text

   FAIL +test=reset_rclk +then=reset_access at 0.9091 ns: exit 0, BENCH FAIL: watchdog
   BENCH ERROR 3865370 ns cycle 4248: reg_ack high after cfg_clk edge 4 of rst_n, where it must be low from edge 4
   BENCH ERROR 3870370 ns cycle 4254: reg_ack high after cfg_clk edge 5 of rst_n, where it must be low from edge 4
   FAIL +test=reset_cfg +then=reset_access_drop at 0.9091 ns: exit 0, BENCH FAIL: 78 errors
   BENCH ERROR 2475370 ns cycle 2721: reg_ack rose for an access to 0x0a dropped inside rst_n

The same two lines fail at 0.8333 ns, and the other ten pass. With the mend all 24 runs pass,
and a held acknowledge falls at the third or fourth ``cfg_clk`` edge of ``rst_n`` at both
periods.

The netlists fail the same way. ``signoff run --only bench,gatesim`` of the 1.1 GHz 2.1
configuration, in a scratch copy holding the RTL patch and change list of run 056 with the new
bench, on its rebuilt layout (``final.gds`` ``63ff9ff3...``, run 056's):

.. code-block:: text

   FAIL  bench        14 of 16 items passed
   FAIL  gatesim      20 of 24 items passed
     fail synth/test=reset_rclk,then=reset_access: fails from seed1, seed2, seed3, ones: BENCH FAIL: watchdog,
          after: BENCH ERROR 3865370 ns cycle 4248: reg_ack high after cfg_clk edge 4 of rst_n, where it must be low from edge 4
     fail final/test=reset_cfg,then=reset_access_drop: fails from seed1, seed2, seed3, ones: BENCH FAIL: 79 errors,
          after: BENCH ERROR 2475370 ns cycle 2721: reg_ack rose for an access to 0x0a dropped inside rst_n

Both lines fail on the synthesized and on the routed netlist. With the mend, bench and gatesim
pass in full at both grades (run 060).

The mend
--------

The handshake counts a request only while ``running_sync`` is high (``request_live``). HOLD
drops ``reg_ack`` when it falls, and COPY raises ``reg_ack`` only while it is high, so an access
still requested after the reset completes after the fresh copy, and one dropped inside the
reset is never acknowledged.

The first version also gated the read-data load, as the RTL then read. That put ``reg_req`` on
the paths to the 32 read-data flops, which ``shift`` times against a 500 ps input budget between
neighbouring shift phases. The change stage's timing (flow constraints, extracted, 833.3 ps):

.. code-block:: text

   Startpoint: reg_req (input port clocked by shift_clk0)
   Endpoint: u_reg_port.reg_rdata[3]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by shift_clk1)
     837.0 ^ u_reg_port._1051_/Y (INVx1_ASAP7_75t_R)
     934.5 v spare_20_aoi22/Y (AOI22xp5_ASAP7_75t_R)
    1026.0 ^ spare_20_nand2/Y (NAND2xp5_ASAP7_75t_R)
    1097.1 v u_reg_port._0695_/Y (NOR2x1_ASAP7_75t_R)
    1350.4 v rebuffer3578/Y (INVx1_ASAP7_75t_R)
    1678.5 v u_reg_port.reg_rdata[3]$_SDFFE_PP0P_/D
   -258.7   slack (VIOLATED)

``reg_rdata`` counts only while ``reg_ack`` is high, so the RTL patch now leaves the load on its
2.0 term and gates only the state, ``reg_ack`` and ``req_level``. In the netlist those take the
COPY term at three gate inputs (``_1047_/A3``, ``_1064_/A3``, ``_1066_/A1``), and the HOLD exit at
one (``_1043_/C``), which the change moves to four new nets. The cells are the two of group 20
and two of group 21, the nearest groups to the handshake (16 to 42 um).

The second list made the state flop's COPY term with group 21's AOI22xp5. With every other net
held, the router left one end-of-line violation between two of its input pins that only a
neighbour's move could clear, and the stage stopped (``u_batch_free._03130_`` touched). Pairing
its inputs did not help. The term is now an AO22x1 of the request's inverse and the no-delay
term, ORed with the old term (``_0276_ | request_live_n & no_delay``), which routed with no
other net touched.

.. list-table::
   :header-rows: 1

   * - figure (flow timing, extracted, 833.3 ps)
     - run 056
     - first list
     - run 059
   * - setup WNS at SS, ``rclk``
     - +7.2 ps
     - +7.1 ps
     - +7.1 ps
   * - setup WNS at SS, ``shift`` (``shift_clk1``)
     - +67.0 ps (``reg_rdata[0]``)
     - -258.7 ps (``reg_rdata[3]``)
     - +61.3 ps (``reg_rdata[1]``)
   * - setup slack at SS, handshake flops in ``shift``
     -
     -
     - +193.6 ps (``req_level``)
   * - path-delay bound to ``reg_rdata[3]``
     - +101.8 ps
     -
     - +89.1 ps
   * - hold WNS at FF
     - +10.6 ps
     - +10.6 ps
     - +10.6 ps
   * - spare cells used, nets routed, other nets moved
     - 40, 79, 0
     - 42, 86, 0
     - 44, 91, 0

The two new taps on the read-load gates (``_0701_``, ``_0702_``) cost the read-data paths 6 to
13 ps. The 91 nets are the 44 new nets, the 32 tapped nets, the tie nets of the 14 groups used
and the handshake's old COPY net, which three gates leave. The stage ran in 38 s.

.. code-block:: text

   change list: 30 taps, 44 spare cells and 13 moved pins checked on the base database
   change: detailed route 0 violations
   change: 91 changed nets routed again, 0 other nets touched by the router

Sign-off's equivalence of the changed layout against the synthesis of the patched RTL passed
(``--only equiv``, 6 of 6 items). The whole sign-off of both grades is run 060.

Not checked: the reference model cannot replay the new sequences (it refuses a register access
that completes while a domain is in reset), so the bench predicts those reads itself. A master
that drops ``reg_req`` after the reset ends but before the second acknowledge is covered only by
the general check that ``reg_ack`` never rises without a request.
