Macro pin access in detailed routing
====================================

The route stage runs global routing on M2 to M7, repairs timing on the global routes, routes in
detail, and checks antennas. It stops when global routing leaves overflow or detailed routing
leaves violations. M1 is left to the cells' own pins, which the router reaches from M2. Every
failure below was at the macros' pins, which all lie on one edge of each macro, on M4, 0.024 um
wide at a pitch of 0.144 um.

Pins off the M4 tracks
----------------------

The first detailed route, on the trial netlist, stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_engine\[0\].u_count_bank.u_bank.u_macro/rdata_out[0]
   (fakeregfile_64x64). 2716 pins have none

The macros stood on the row grid (0.27 um), and their pins then lie between the M4 tracks (0.048 um
from the die edge). The floorplan now puts every macro on a multiple of 2.16 um in y, which is on
both the row grid and the M4 track grid.

An M5 track over the pin column
-------------------------------

On the 45,309-cell netlist the east queue macros stood with an M5 track on the inner side of their
pins. The router dropped vias onto the pins there and did not converge:

.. code-block:: text

   [WARNING DRT-9910] 539 violations are left after 4 rounds; this layout does not close.
   [ERROR RCX-0577] 94 faults of the layout; no parasitics are kept.

Every marker lay within 0.1 um of x = 190 um, the pin edge of the three east queue macros. That
run went on to extraction, which refused the 94 shorts, so the route stage now stops on any
violation. Moving the macros so that an M5 track runs through the middle of each pin made it worse,
because every pin then takes its via on the same track and neighbours short on M5:

.. code-block:: text

   [WARNING DRT-9910] 1106 violations are left after 4 rounds; this layout does not close.

The west macros, whose nearest M5 track ran 4 nm outside the pins on the channel side, had routed
clean in every run. The floorplan now moves each macro by whole sites until its nearest M5 track
runs 4 to 6 nm outside its pin edge on the channel side, so the pins are reached on M4 from the
channel. The moves are under 0.4 um and keep the channels above 12 um.

.. list-table::
   :header-rows: 1

   * - M5 track at the east pins
     - inner edge
     - middle
     - outside, channel side
   * - violations after detailed routing
     - 539
     - 1,106
     - 0
   * - shorts among them
     - 94
     - 244
     - 0

The global route ended without overflow in every one of these runs. Its tightest spot held 113 to
118% of what detailed routing can fill, with 0.4 to 0.6% of the die above 100%, and detailed
routing cleared it each time.

Not checked: the layout against the kit's DRC deck. The router's own check found nothing, and
sign-off's routing check passed on the layout of run 010.
