R20: whole sign-off of the first routed block
=============================================

The sign-off command ran whole, in both modes at every corner, on the routed block of R19 (commit 6a42a86, the
final stage renaming the trunk nets apart from their cells), with the bench of commit 5fe2291. It ended in
SIGNOFF FAIL.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
   FAIL  antenna      0 of 1 items passed
           fail nets: 138 nets break an antenna rule: apb_paddr[11] on met3 at _35446_/A (ratio 2864.25,
           at most 2773.88) ...
   FAIL  electrical   12 of 19 items passed
           fail slew/func/ss_100C_1v60: 2963 pins over; worst load_slew19984/A 2.165 ns (at most 0.75)
           fail port_buffers: 61 ports meet logic with no buffer or pad between
   FAIL  slack        38 of 42 items passed
           fail setup/func/ss_100C_1v60: -1.269 ns, u_decision.u_ram.u_macro/dout0[30] to
           u_regs.table_read_data[30]$_DFF_P_/D; 56 of 28331 endpoints miss, by 18.91 ns in all
           fail hold/scan_shift/ss_100C_1v60: -3.4351 ns, u_apb.held_write_data[3]$_DFF_P_/Q to
           u_apb.access_write_data[3]$_DFF_P_/D; 54 of 27683 endpoints miss
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk: 0.66189 ns (at most 0.5); 150 of 313 port registers over
           fail slew/func/tt_025C_1v80: 463.33 ps (at most 150); 9545 of 12437 pins over

Static drop was 0.86% on VGND and 0.79% on VPWR against 2.5%, fed over the met5 pins on the west and east edges,
with 8 mW a macro. Those figures rest on the SRAM's Liberty and the stated macro power, so they are estimates.

Causes, as read from the reports:

* Setup. The worst path runs from the egress macro's port-0 read data to ``u_regs.table_read_data``, one register
  that captures the port-0 read data of both context macros, which stand on opposite sides of the die. The read
  data appears after the falling edge, so the path has half a cycle for about 1.5 mm of wire. This is an RTL
  structure to change: each context macro needs a read register of its own beside it.
* Scan-shift hold. In scan shift both clocks run in phase, and the ``clk`` tree's insertion of about 6.4 ns
  against about 1.5 ns for ``pclk`` makes every path between the domains miss hold. The flow repairs hold only
  with the functional constraints, in which those paths are crossings without a hold check.
* Clock slew and port skew. The leaf trees under the eight column taps drive up to 167 fF from ``clkbuf_8``
  cells, and the port registers spread over the west and east regions at different tree depths.
* Electrical slew. Most pins over the limit are clock-gate test pins on the scan enable, whose net the clock
  stage extended with 2,733 gate copies after placement's repair. Repair does not see a net held constant by
  case analysis.
* Port buffers. Placement never runs ``buffer_ports``. A trial with it (run on a copy of the flow, not
  committed) routed with a worse setup total, -140 ns against -4 ns, and was not taken further.
* Antennas. The flow checks and repairs antennas with the kit's technology LEF, whose rules pass these nets. The
  sign-off command uses the OpenROAD platform's technology LEF, whose rules fail them. The flow must read the same
  LEF, or repair with those rules in an ECO stage.

* DRC. KLayout's deck found two npc.2 markers, at (1580.94, 988.56) and (1863.84, 980.72). Each lies at an
  ``and2_0`` cell (``_35489_``, ``_32139_``) with decap and fill cells beside it. The cause is not diagnosed yet.
  An ECO that moves the two cells or changes their neighbours is the likely fix.

The run took 72 minutes on eight threads, 56 of them in the DRC deck. It recorded its figures in
``runs/signoff.csv``: 35,915 synthesized cells, a core of 7.2838 mm² in a die of 7.4049 mm², 761,860 µm² of
cells and 151.44 mW on the workload run (an estimate, with 8 mW a macro). The project's own checks of R19 (rule script, clock report, read
hold) are in `r06_clock_route.rst <r06_clock_route.rst>`_. On the final netlist of R19 the scan shift check
found all eight chains shifting, 1,555 and 1,554 cycles long, and the APB clear check passed. The scan shift
check simulates without delays, so it says nothing of the scan-shift hold misses above.
