R59: release 1.0, tried from a clean checkout
=============================================

R59 tries the project as a new user would. The repository was cloned at commit 6a80be3 into a new folder with
an empty build folder, and these commands ran there, one after the other:

.. code-block:: text

   make final
   make signoff SIGNOFF_ARGS=--release
   signoff run signoff/lfe.toml -j 8 --release
   make handoff

``make final`` built the block from synthesis to GDS in 2,223 s (37 minutes). Its final netlist, its final DEF,
the synthesized netlist and the DEF of the slew sizing stage are byte for byte those of R57 (the same SHA-256
checksums), so the figures of R58 hold for this block as well.

``make signoff SIGNOFF_ARGS=--release`` ran every own script, and each passed with the figures of R58: the clock
report at ss, tt and ff (3.460 ns and 0.602 ns at ss), the rule script, macro read hold, the scan shift check
through all eight chains, the APB clear check, the four-state run, the internal checks and every bad case of
them. Its sign-off run stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

At 6a80be3 ``make signoff`` always passed ``--record``, and the release bars refuse to write the record that
they compare with. The release run was then started on its own, and commit d5c6f34 passes ``--record`` only by
default.

The release run passed every check and the release bars. Its ``record`` check compared the 17 figures of
``runs/signoff.csv``, written by R58, with its own and found them all within their tolerances. The row of
``signoff/pending``, the trunk share at global route, is one of the project's own, which the sign-off command does
not judge; it stays open.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 398 s
   PASS  slack        42 of 42 items passed, 401 s
   PASS  drc          3 of 3 items passed, 3142 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.36441 hold_slack_ns=0.099822 ... power_mw=169.56 ...
   SIGNOFF PASS lfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` then built every hand-off view from the block and its checks passed. The manifest names commit
6a80be3 with a clean tree and all 40 stamped sources as in the commit.

.. code-block:: text

   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.008 ns   (ss)
   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.005 ns   (tt)
   abstract check: 790 pairs compared, 108 untimed on both sides, worst difference 0.004 ns   (ff)
   abstract check: PASS pins: 449 DEF pins, 0 missing from the LEF, 0 not in the DEF, 0 with other rectangles, ...
   abstract check: PASS reserved_tracks: 905 tracks, 0 obstruction pieces and 0 pin pieces in their corridors

The hand-off folder holds 461 MB, of which the LEF abstract is 1.2 MB. The GDS differs in its checksum from
R57's, since the stream holds its date, while the DEF and netlists are equal.

The tagged commit of release 1.0 differs from 6a80be3 in documents, run records and the default arguments of
``make signoff``. The block's build reads none of them, and CI passed on 6a80be3 from a fresh clone with an empty
home folder in 486 s.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make final``, synthesis to GDS from an empty build folder
     - 2,223 s
   * - own scripts of ``make signoff``
     - about 2 minutes
   * - ``signoff run signoff/lfe.toml -j 8 --release``
     - 3,152 s
   * - ``make handoff``, beside the release run
     - 1,260 s
