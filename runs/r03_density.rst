R5: placement density against routability and clock insertion
==============================================================

Global routing was tried on three placements of the same floorplan.

.. list-table::
   :header-rows: 1

   * - Density
     - Routability-driven
     - Gcell edges short
     - Peak use
     - Clock insertion at ss
   * - 0.55
     - no
     - 16,891
     - 369%
     - \-
   * - 0.35
     - yes
     - 0
     - 152%
     - 4.08 ns
   * - 0.45
     - yes
     - 227
     - 151%
     - 3.69 ns

At 0.55 the logic packed into the band between the MAC rows, and the band's edges next to the macro rows carried
up to 369% of their capacity. Spreading to 0.35 removed the shortage but moved flops further from the clock pin,
and insertion rose to 4.08 ns. The flow keeps 0.45 with routability-driven placement. Its 227 short edges are
still open, and the clock tree and routing stages must clear them.
