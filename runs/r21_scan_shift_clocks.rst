R66 to R71: the descriptor registers in scan shift
==================================================

Sign-off's timing gave the 201 ``u_intake.s0_data`` registers no clock in scan shift, so none of their shift paths
was timed in that mode, and no check failed. This record finds the cause, changes the scan shift constraints,
adds a check that every register clock pin has a clock in each mode, and signs off the block again.

Cause
-----

A scratch openroad session on the final DEF of R62 in scan shift at ss gave the 201 clock pins of
``u_intake.s0_data`` no arrival, although they have one in functional mode (``runs/r16_signoff.rst`` listed this
with no cause). Sign-off's own timing of the release run R65 shows the same: its register table marks those 201
pins unclocked in scan shift at ss, tt and ff, and none in functional mode. Sign-off's timing runs in openroad.

The registers sit behind the copies of the descriptor skid gate, a ``sdlclkp`` whose ``GATE`` is
``accept = desc_valid & desc_ready`` and whose ``SCE`` is ``scan_en``. The scan shift constraints held every
functional input at 0 by case analysis, ``desc_valid`` among them. The timer's logic values on one gate copy:

.. code-block:: text

   probe:   u_intake.u_skid_gate.u_cell_copy_1451/GATE dir=input case=X sim=0 arr=-INF
   probe:   u_intake.u_skid_gate.u_cell_copy_1451/GCLK dir=output case=X sim=0 arr=-INF
   probe:   u_intake.u_skid_gate.u_cell_copy_1451/SCE dir=input case=X sim=1 arr=-INF
   probe:   u_intake.u_skid_gate.u_cell_copy_1451/CLK dir=input case=X sim=X arr=2.630548

The timer takes ``GCLK`` as constant 0 once ``GATE`` is 0, although ``SCE`` at 1 opens the gate. A constant clock
pin is no fault to ``check_setup``, so the ``constrained`` check passed. The router's own timer passes the clock
through such a gate: its clock report in scan shift with the old constraints found all 12,388 ``clk`` pins.
The flow's scan shift hold repair therefore saw these paths, and sign-off did not.

Changes
-------

- The scan shift constraints hold ``desc_valid`` at 1 instead of 0 (commit 532a8fb, after the attempt below).
  The tester keeps every functional input still while it shifts, and at 1 the gate's enable is not constant.
- A first attempt (commit fbdf779) left ``desc_valid`` free and timed it against its functional budget. Sign-off's
  ``sdc`` check failed on it in R67, because the limits give the descriptor ports a budget in functional mode only.
- ``make check-clocked-registers`` runs ``scripts/check_clocked_registers.tcl`` in openroad on the final DEF in
  each mode and fails when any register clock pin has no clock. It runs in ``make signoff``. Its bad case turns
  the 1 on ``desc_valid`` back into a 0 and must fail with 201 unclocked pins.
- The stage scripts called four options and one command that only the project's router has (the extraction for
  the timer, the detailed routing time limit, the check-only routing count and the layer range report). They now
  call procedures of the router hooks, and keep to OpenROAD's commands.

Runs
----

R66, ``make final`` on commit a19b2fc (the hooks and the first constraints), rebuilt the layout from the
floorplan in 1,729 s. The final DEF and netlist are byte for byte those of R62; the GDS differs only in its time
stamps.

R67, ``make signoff`` on that block (2,220 s), ended in ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed, 546 s
           fail input_delay/scan_shift: desc_valid: no [[timing.port]] gives input_ns (the SDC has [0, 5.1] ns
                against the mean clock arrival at ss_100C_1v60)
   SIGNOFF FAIL lfe (not signed off): 28 passed; failed: sdc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed. Timed endpoints rose from 64,493 to 64,913, and the register table showed no unclocked
pin in any mode or corner. Worst setup and hold stayed at +0.541 ns (ss, func) and +0.084 ns (ff, scan shift).
Every own script passed, the new check among them:

.. code-block:: text

   clocked registers: PASS a clock reaches all 12489 register clock pins in func mode
   clocked registers: PASS a clock reaches all 12489 register clock pins in scan_shift mode
   clocked registers: the scan shift constraints with desc_valid held must fail
   clocked registers: FAIL no clock reaches 201 of 12489 register clock pins in scan_shift mode

R68, ``make handoff`` on the block of R66 (851 s), built and checked every view with the constraints of R67. It is
superseded by R71.

R69 rebuilt the layout with ``desc_valid`` held at 1, and ``signoff run --only
sdc,slack,constrained,clocks,exceptions,electrical,corners`` on the unchanged block beside it passed all seven
groups (406 s), ``sdc`` 21 of 21, with 64,913 timed endpoints and no unclocked register pin.

R70, ``make signoff`` on commit 532a8fb (2,318 s), ran after ``make final`` had rebuilt the layout with these
constraints (R69, 1,700 s, again R62's DEF and netlist byte for byte). It ended in ``SIGNOFF PASS``, and every own
script passed:

.. code-block:: text

   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed, 2004 s
           note: survivor 8 (all): rtl/lfe_reset_sync.sv:14: u_apb.u_core_reset_sync.first_stage stuck at 1
   PASS  drc          3 of 3 items passed, 2305 s
   figures: ... setup_slack_ns=0.54074 hold_slack_ns=0.084196 timed_endpoints=64913 exceptions=19 ...
   SIGNOFF PASS lfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   clock report: PASS clk slow, 12388 pins, insertion 3.477 ns at u_lookup.s7_frame[15]$_DFF_P_/CLK, skew 0.621 ns
   clocked registers: PASS a clock reaches all 12489 register clock pins in func mode
   clocked registers: PASS a clock reaches all 12489 register clock pins in scan_shift mode
   read hold check: PASS at the fast corner, 623 read paths

Sign-off's register table marks no pin unclocked in either mode at any corner. The newly timed shift paths do
not set the worst hold: in a scratch openroad session at ff with the hand-off SPEF, the worst hold into or out of
``u_intake.s0_data`` was +0.15 ns.

R71, ``make handoff`` on the block of R69 (873 s), built every view and passed every check: the stand-alone
constraints of both modes time every port group as the project's do, the timing models lie within 7 ps of the
flat block at every corner, the LEF abstract covers every shape and leaves the reserved tracks open, the rule
check gives the same lines in openroad, and every bad case was refused. Its manifest names commit b8e1714 with
four documents changed in the working tree, and the block built with all 43 sources as in that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R63 (block of R62)
     - R70 (block of R69)
   * - verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
   * - register clock pins with no clock in scan shift (sign-off's table, each corner)
     - 201
     - 0
   * - timed endpoints
     - 64,493
     - 64,913
   * - exceptions
     - 18
     - 19 (the case analysis on ``desc_valid``)
   * - setup at ss, func / scan shift
     - +0.541 / +16.03 ns
     - +0.541 / +16.03 ns
   * - hold at ff, func / scan shift
     - +0.099 / +0.084 ns
     - +0.099 / +0.084 ns
   * - clock insertion and skew at ss (own script)
     - 3.477 and 0.621 ns
     - 3.477 and 0.621 ns
   * - mutants, whole draw and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

What stays open and what is weak
--------------------------------

- The fault lies in the timer that sign-off runs, not in the design: a clock gate with a constant enable is taken
  as closed whatever its test enable, and sign-off reports such registers in its table but fails no check on them.
  The own check stands in for this block and both modes. Any constant that a later constraint puts on a gate's
  enable would need the same check, and a chip's own scan constraints need it too (``doc/integration.rst``).
- The release runs up to R65 and the hand-off views of release 1.1 carry the old scan shift constraints, under
  which sign-off's timer leaves those 201 registers untimed in scan shift.
- The weaknesses that ``r18_tap_nets.rst`` lists stand as written there.
