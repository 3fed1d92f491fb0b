R65: release 1.1, tried from a clean checkout
=============================================

R65 tries the block of R62 as a new user would. The repository was cloned at commit be06c2f into a new folder
with an empty build folder, and ``make final`` ran there. The release run then ran after the clone was brought
forward to commit 3147bb2, which adds only run records, the README, the integration notes and the README's
picture; every stage's content stamp stayed unchanged, so nothing of the block was built again. These commands
ran, one after the other:

.. code-block:: text

   make final                            (at be06c2f)
   make signoff SIGNOFF_ARGS=--release   (at 3147bb2)
   make handoff                          (at 3147bb2)

``make final`` built the block from synthesis to GDS in 1,475 s (25 minutes). Its final netlist, its final DEF,
the DEF of the hole fill stage and the route stage's guides are byte for byte those of R62, so the figures of
R63 hold for this block as well. The GDS differs in its checksum, since the stream holds its date.

A first ``make signoff SIGNOFF_ARGS=--release`` at be06c2f was stopped after about a minute, because that
commit's ``runs/signoff.csv`` still held R58's figures, which the release bars compare with; by then the clock
report and the rule script had passed, and they were up to date in the second call. The second call, at 3147bb2,
ran every other own script and the release run, from 22:58 to 23:32, and each passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 2022 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=169.34 period_ns=12.8 setup_slack_ns=0.54074 hold_slack_ns=0.084196 ...
   SIGNOFF PASS lfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   clock report: PASS clk slow, 12388 pins, insertion 3.477 ns at u_lookup.s7_frame[15]$_DFF_P_/CLK, skew 0.621 ns
   rule check: PASS trunk_share: 94.7% of 270576 um of trunk wire on met4 and met5, at least 90% asked
   read hold check: PASS at the fast corner, 623 read paths
   read hold check: PASS at the slow corner, 623 read paths
   SCAN PASS, XPROP PASS, INTERNAL PASS, apb clears: PASS

The ``record`` check compared the 17 figures of ``runs/signoff.csv``, written by R63, with the run's own, and
found them all within their tolerances. ``signoff/pending`` is empty.

``make handoff`` then built every hand-off view from the block in 775 s, and its checks and their bad cases
passed. The manifest names commit 3147bb2 with a clean tree and all 43 stamped sources as in the commit. The
netlists, the DEF, the LEF abstract and the Liberty models are byte for byte those that ``make handoff`` wrote
from R62's block in the main build folder.

.. code-block:: text

   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.007 ns   (ss)
   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.003 ns   (tt)
   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.003 ns   (ff)
   abstract check: PASS pins: 449 DEF pins, 0 missing from the LEF, 0 not in the DEF, 0 with other rectangles, ...
   abstract check: PASS reserved_tracks: 905 tracks, 0 obstruction pieces and 0 pin pieces in their corridors
   handoff: the rule check gave the same lines in openroad
   handoff: every bad case was refused
   manifest: commit 3147bb2d79bb0f81ce60a34f53993ead72cf3276, working tree clean
   manifest: block built with all 43 sources as in the commit

The hand-off folder holds 459 MB, of which the LEF abstract is 1.2 MB.

CI passed on commit 3147bb2 from a fresh clone with an empty home folder in 314 s (``ci: 13 passed, 0 failed``).
The tagged commit of release 1.1 differs from 3147bb2 only in run records and the README.

Wall times
----------

The runs shared the machine with each other: ``make handoff`` of the main build folder ran beside ``make
final``, and CI beside ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make final``, synthesis to GDS from an empty build folder
     - 1,475 s
   * - ``make signoff SIGNOFF_ARGS=--release``, own scripts and the release run
     - 2,031 s
   * - ``make handoff``
     - 775 s
   * - CI, ``.ci/run`` from a fresh clone
     - 314 s
