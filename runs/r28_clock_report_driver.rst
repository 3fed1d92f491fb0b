R88: the clock report judges insertion with the driving cell
============================================================

The plan (Clock tree, Budget) holds the 3.6 ns insertion limit with the driving cell's own delay, since that delay
belongs to the chip. The clock report computed the figure with the driver, the latest late arrival at a register
or macro clock pin, and the figure from the pin, that arrival less the arrival at the input that the clock pin
drives, but its verdict compared only the figure from the pin with the limit. On release 1.4's block the driver
adds 0.181 ns at ss, so a tree that spent up to about that much past the limit with the driver would still have
printed PASS, in ``make clock-report`` and in ``make signoff``. Release 1.4 itself meets the limit with the driver.

Changes
-------

- Commit 62c8a27: ``scripts/clock_report.tcl`` compares the figure with the driver with ``clock_max_insertion``
  (3.6 ns) for both clocks at every corner, and skew with ``clock_max_skew`` (0.7 ns), each line with its own
  verdict; the figure from the pin is printed beside it. ``CLOCK_EXTRA_SDC`` names constraints read after the
  block's own. The bad case ``tests/cases/clock_report_weak_driver.sdc`` drives the clock pin with a ``buf_2`` in
  place of the constraints' ``buf_4``.
- Commit 55e791a: ``make routed-check-cases`` runs the clock report on the routed block at ss with that case, and
  passes the case only when the report fails, its ``clk`` line at ss fails with the figure with the driver over
  the limit and the figure from the pin within it, and its skew line passes. Every case of the target now runs
  even when an earlier one was not refused.

No RTL, constraint or layout input changed.

The weak driver case
--------------------

Two drivers were tried on release 1.4's block in the working checkout before R88, on the slow extraction:

.. list-table:: Clock report of ``clk`` at ss under a weaker driving cell (ns)
   :header-rows: 1

   * - Driving cell
     - Transition at the pin
     - Insertion with the driver
     - Insertion from the pin
     - Skew
     - Verdict
   * - ``buf_4`` (the constraints')
     - 0.232
     - 3.552
     - 3.371
     - 0.552
     - PASS
   * - ``buf_2``
     - 0.393
     - 3.757
     - 3.458
     - 0.552
     - FAIL on the figure with the driver alone
   * - ``buf_1``
     - 0.933
     - 4.416
     - 3.726
     - 0.550
     - FAIL on both figures

The ``buf_1`` slows the pin's transition so far that the figure from the pin fails too, so it cannot show that the
figure with the driver is judged; with it as the case, ``make routed-check-cases`` reported that the case was not
refused on the figure with the driver alone. The ``buf_2``
is the committed case. Under the earlier verdict its figure from the pin, 3.458 ns, would have passed; the earlier
script was not run on it.

R88: commit 55e791a, clean checkout
-----------------------------------

A clean clone of 55e791a into a new folder, with an empty build folder.

.. list-table:: Steps and wall times
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make final``
     - exit 0; final netlist and DEF byte for byte those of R87 (SHA-256 ``c6693cb2…`` and ``fdf60198…``,
       ``r27_release14.rst``)
     - 24 min 34 s
   * - ``make parasitics``
     - exit 0
     - 2 min 7 s
   * - ``make signoff SIGNOFF_ARGS=--release``
     - exit 0; ``SIGNOFF PASS lfe: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record of R86
       met (17 of 17), every own script passing
     - 35 min 59 s, beside the hand-off for most of it
   * - ``make handoff``
     - exit 0; every view built, every check and bad case passed
     - 23 min 46 s, beside sign-off
   * - ``make routed-check-cases``
     - exit 2; the reserved track case and the weak driver case refused, the read hold case not refused
     - 14 s

Sign-off's figures equal R87's: setup at ss +0.481 ns, hold at ff +0.116 ns, ``power_mw`` 168.05. Of the hand-off
views, the netlists, DEF, LEF, Liberty models and stand-alone constraints have the SHA-256 that
``r27_release14.rst`` gives. The GDS and the three SPEF differ: the GDS holds the date of its stream, and the ss
SPEF differs from a second extraction of the same DEF in the working checkout only in its ``*DATE`` line; R87's
SPEF files themselves were not kept for a comparison.

.. list-table:: Clock report of R88 on the routed block (ns), kit's extraction rules
   :header-rows: 1

   * - Clock
     - Corner
     - With the driver (judged)
     - From the pin
     - Skew (judged)
     - Verdict
   * - ``clk``
     - ss
     - 3.552
     - 3.371
     - 0.552
     - PASS
   * - ``clk``
     - tt
     - 1.950
     - 1.842
     - 0.282
     - PASS
   * - ``clk``
     - ff
     - 1.316
     - 1.239
     - 0.186
     - PASS
   * - ``pclk``
     - ss
     - 3.032
     - 2.834
     - 0.117
     - PASS
   * - ``pclk``
     - tt
     - 1.674
     - 1.557
     - 0.043
     - PASS
   * - ``pclk``
     - ff
     - 1.132
     - 1.049
     - 0.024
     - PASS

The report of the tree stage's block, on wire estimates, passed as well: ``clk`` 2.392 ns with the driver at ss
and 0.994 ns at ff.

Open and weak
-------------

- The read hold check's bad case, ``tests/cases/read_hold_late_registers.sdc`` (a late derate of 1.30 on cells
  and wires at ff), is not refused on release 1.4's block: the check reads a worst margin of +0.001 ns, from
  ``u_mac_table.g_macro[1].u_ram.u_macro/dout0[13]`` (macro clock 1.043, data 0.357, register clock 1.452, hold
  -0.041, margin 0.050, shared path 0.062). Without the case the check reads +0.220 ns at ff. On the block of
  ``r12_signoff.rst`` the case failed by -0.021 ns against +0.023 ns without it. ``make routed-check-cases``
  therefore fails, and the case stays in as a listed miss. The check itself was not changed. In scratch runs on
  the same block, outside the repository and after R88, late derates of 1.35 and 1.40 in place of the case's
  1.30 made the check fail with worst margins of -0.046 and -0.093 ns on the same path (23 and 45 of 623 read
  paths missing); neither is a committed case.
- ``make routed-check-cases`` is run by hand; neither ``make ci`` nor ``make signoff`` runs it.
- Insertion with the driver at ss keeps 48 ps to the limit.
