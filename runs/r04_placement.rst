R6: placement of the full-size netlist
======================================

The flow of commit 978dba4 placed the 35,902-cell netlist of R2 on the computed outline.

.. code-block:: text

   core 3306.02 x 2203.20 um, 45.02% starting utilization, 1.5006:1
   Design area 3489643 um^2 48% utilization.
   worst slack max 0.48
   tns max 0.00

Scan swapped 12,436 flops and stitched eight chains of 1,554 and 1,555 flops, with the 100 pclk flops and a
lockup latch at the head of chain 0. The floorplan check passed. Placement added 992 repair buffers.

Placed slack at ss, with scan flops, clock gates, 5% OCV, 10% on the macros and the uncertainty, is +0.48 ns on
estimated wires with ideal clocks, inside the 5% of the period that this stage allows. It rests on the SRAM's
typical-only view and on estimated wires, so it is an estimate.
