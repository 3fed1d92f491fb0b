R3 and R4: macro pin access against the reserved tracks
=======================================================

The floorplan check must fail on any macro pin without an access point clear of the reserved met4 tracks.

R3 used a first model of access: a via landing inside each met4 pin. The check passed, but the route trial of
the 1,152 macro nets then reported 368 violations: 164 met3 spacing markers against the macros' own met3
obstruction, and 204 met4 shorts against reserved-track blockages 0.5 to 0.7 µm outside the macro edge. A turned
macro's met4 pin can only be reached by a met4 stub across the edge to a via outside it, so the track just outside
the edge decides access.

The check now requires a corridor of about 1.1 µm outside each west and east edge, clear of reserved tracks, in
front of every met4 pin. On R3's floorplan it fails 317 pins. The floorplan script then moves each macro to an x
where both corridors are clear. R4, the route trial on that floorplan, routed every macro net with no violation
and none unrouted.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin-access model
     - Pins failing the check
     - Route trial violations
   * - R3
     - via inside the pin
     - 0
     - 368
   * - R4
     - corridor outside the edge
     - 0
     - 0

The two bad floorplans in ``tests/cases/`` (unturned macros, and macros shifted onto reserved tracks) fail the
check with 37 and 72 pins.
