Flow stops on bad inputs
========================

The floorplan and placement scripts stop with a non-zero exit on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro and an unconnected supply. Each stop was seen
once on a bad input made for it, against the databases of run 005. The inputs were scratch files
in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - bad input
     - stage
     - exit
     - message
   * - the flow constraints plus ``set_input_delay`` on a port ``no_such_port``
     - placement
     - 1
     - ``FLOW ERROR: 1 constraint lines in ... match nothing``
   * - clocks only, no port delays
     - placement
     - 1
     - ``FLOW ERROR: unconstrained endpoints or unclocked registers`` (14,834 endpoints)
   * - one count bank moved 10 nm off its site after the floorplan
     - macro check
     - 1
     - ``FLOW ERROR: macro g_engine\[1\].u_count_bank.u_bank.u_macro is off the placement sites``
   * - a buffer added after the grid without a supply connection
     - supply check
     - 1
     - ``FLOW ERROR: 2 supply pins are unconnected``

The scan slice check at the end of legalization stopped run 003 in the same way.

Not tried: a macro outside the core or overlapping another, and a break in the grid itself
(``check_power_grid`` reports it, but no broken grid was built to see it).
