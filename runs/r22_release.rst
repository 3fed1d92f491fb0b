R72: release 1.2, tried from a clean checkout
=============================================

R72 tries the block of R69, with the scan shift constraints that hold ``desc_valid`` at 1, as a new user would.
The repository was cloned at commit b8e1714 into a new folder with an empty build folder, and these commands ran
there, one after the other:

.. code-block:: text

   make final
   make signoff SIGNOFF_ARGS=--release
   make handoff

``make final`` built the block from synthesis to GDS in 1,754 s. Its final netlist and final DEF are byte for byte
those of R62 and R69, so the figures of R70 hold for this block as well. The GDS differs in its checksum, since
the stream holds its date.

``make signoff SIGNOFF_ARGS=--release`` ran every own script and the release run in 2,195 s, and each passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1932 s
   PASS  drc          3 of 3 items passed, 2183 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=169.34 period_ns=12.8 setup_slack_ns=0.54074 hold_slack_ns=0.084196 timed_endpoints=64913 ...
   SIGNOFF PASS lfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   rule check: PASS trunk_share: 94.7% of 270576 um of trunk wire on met4 and met5, at least 90% asked
   clock report: PASS clk slow, 12388 pins, insertion 3.477 ns at u_lookup.s7_frame[15]$_DFF_P_/CLK, skew 0.621 ns
   clocked registers: PASS a clock reaches all 12489 register clock pins in func mode
   clocked registers: PASS a clock reaches all 12489 register clock pins in scan_shift mode
   read hold check: PASS at the fast corner, 623 read paths
   SCAN PASS, XPROP PASS, INTERNAL PASS
   apb clears: PASS, every pclk flop of the handshake takes its clears synchronously

The ``record`` check compared the 17 figures of ``runs/signoff.csv``, written by R70, with the run's own, and
found them all within their tolerances. ``signoff/pending`` is empty.

``make handoff`` then built every hand-off view from the block in 888 s, and its checks and their bad cases
passed. The manifest names commit b8e1714 with a clean tree and all 43 stamped sources as in the commit. The
netlists, the DEF, the LEF abstract, the Liberty models and both stand-alone constraint files are byte for byte
those that ``make handoff`` wrote in R71 in the main build folder.

.. code-block:: text

   standalone sdc: PASS, every port group times alike with the project's and the standalone constraints
   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.007 ns   (ss)
   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.003 ns   (tt)
   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.003 ns   (ff)
   abstract check: PASS reserved_tracks: 905 tracks, 0 obstruction pieces and 0 pin pieces in their corridors
   handoff: the rule check gave the same lines in openroad
   handoff: every bad case was refused
   manifest: commit b8e1714cdcb9dd1520580b16d91b2bfb258fd298, working tree clean
   manifest: block built with all 43 sources as in the commit

The hand-off folder holds 459 MB, of which the LEF abstract is 1.2 MB.

CI passed on commit 9541b65, which adds only run records and documents to b8e1714, from a fresh clone with an
empty home folder in 366 s (``ci: 13 passed, 0 failed``). The tagged commit of release 1.2 differs from b8e1714
only in run records and documents, none of which the block's build reads.

Wall times
----------

``make final`` shared the machine with ``make handoff`` of the main build folder and with CI; the other two steps
ran alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make final``, synthesis to GDS from an empty build folder
     - 1,754 s
   * - ``make signoff SIGNOFF_ARGS=--release``, own scripts and the release run
     - 2,195 s
   * - ``make handoff``
     - 888 s
   * - CI, ``.ci/run`` from a fresh clone
     - 366 s
