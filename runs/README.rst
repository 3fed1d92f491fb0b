Pune-LFE runs
=============

Each row is a run that decided something. Slack is setup at ss_100C_1v60 unless a row says otherwise, and hold
is at the fast corner. A dash means the stage did not give the figure. Figures resting on the SRAM's typical-only
view or on estimated wires are estimates. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - d39468c
     - synthesis, ``CAM_DEPTH`` 64
     - met (estimate)
     - \-
     - \-
     - \-
     - \-
     - 28,902 cells
     - `r01_cam_depth.rst`_
   * - R2
     - cf2a55b
     - synthesis, ``CAM_DEPTH`` 96
     - met (estimate)
     - \-
     - \-
     - \-
     - \-
     - 35,892 cells
     - `r01_cam_depth.rst`_
   * - R3
     - 978dba4
     - macro-pin route trial, first pin-access model
     - \-
     - \-
     - \-
     - \-
     - 368
     - \-
     - `r02_pin_access.rst`_
   * - R4
     - 978dba4
     - macro-pin route trial, corridor pin-access model
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `r02_pin_access.rst`_
   * - R5
     - 978dba4
     - global route at density 0.55, 0.35 and 0.45
     - \-
     - \-
     - \-
     - 16,891 / 0 / 227 edges
     - \-
     - \-
     - `r03_density.rst`_
   * - R6
     - 978dba4
     - placement
     - +0.48 (ideal clocks)
     - 0
     - \-
     - \-
     - \-
     - 48.1%
     - `r04_placement.rst`_
   * - R7
     - 978dba4
     - clock tree trial, no repair
     - -0.68
     - \-
     - -3.27
     - \-
     - \-
     - \-
     - `r05_clock_trial.rst`_
   * - R8 to R18
     - 6a42a86
     - clock tree and routing tries
     - see record
     - \-
     - \-
     - 0 to 16,891 edges
     - 0 to 89
     - \-
     - `r06_clock_route.rst`_
   * - R19
     - 6a42a86
     - routed block, GDS
     - -0.62 (own extraction)
     - -3.98
     - +0.12
     - 0
     - 0 (router)
     - 3,679,478 µm², 51%
     - `r06_clock_route.rst`_
   * - R20
     - 6a42a86
     - whole sign-off of R19
     - -1.27
     - -18.91
     - -3.44 (scan shift)
     - 0
     - 2 (npc.2)
     - 35,905 cells
     - `r07_signoff.rst`_

   * - R21
     - trial
     - clock tree, 64 regions, global routes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r08_clock_tree.rst`_
   * - R22 to R24
     - trial
     - clock tree by halves, balance buffers, routed
     - -0.34 (own extraction)
     - -2.32
     - +0.08
     - 0
     - 0 (router)
     - 3,757,556 µm², 52%
     - `r08_clock_tree.rst`_
   * - R25
     - 54d75be
     - whole sign-off of the frozen RTL
     - +0.113
     - 0
     - -0.632 (scan shift)
     - 0
     - 0
     - 35,996 cells
     - `r09_routed_repairs.rst`_
   * - R26 to R29
     - trial
     - port buffers, routed repairs, post-route balance
     - +0.04 (own extraction)
     - 0
     - +0.10
     - 0
     - 0 (router)
     - \-
     - `r09_routed_repairs.rst`_
   * - R30, R31
     - 9ed4b8e to 9366f87
     - die-wide met5 covers, tap pull, slew margin, a tie cell a load
     - met (sign-off, R30)
     - 0
     - met (sign-off, R30)
     - 0
     - 0 (router)
     - \-
     - `r10_signoff.rst`_
   * - R32
     - c5fd78a
     - a region a macro port, whole sign-off
     - +0.225
     - 0
     - +0.097 (scan shift, ff)
     - 0
     - 0
     - 35,996 cells, 51.4%
     - `r10_signoff.rst`_
   * - R33
     - working tree on e3907d4
     - sign-off's extraction in the flow, fed clock branches
     - +0.515
     - 0
     - +0.147
     - 0
     - \-
     - \-
     - `r11_extraction_tree.rst`_
   * - R34, R35
     - working tree on e3907d4
     - wide regions split (dropped); balance buffers taken out of late regions (none taken)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `r11_extraction_tree.rst`_
   * - R36
     - working tree on e3907d4
     - leaf cells copied beside far registers
     - +0.391
     - 0
     - +0.142
     - 0
     - \-
     - \-
     - `r11_extraction_tree.rst`_
   * - R37
     - working tree on e3907d4
     - scan shift repair with diode rounds
     - \-
     - \-
     - +0.15 (flow)
     - 0
     - 0 (router)
     - \-
     - `r11_extraction_tree.rst`_
   * - R38
     - 3ee0f67
     - ``scan_mode`` let go for the whole repair
     - -0.775
     - -8.227
     - +0.142
     - 0
     - \-
     - \-
     - `r11_extraction_tree.rst`_
   * - R39
     - working tree on 3ee0f67
     - a last repair of limits with ``scan_mode`` let go
     - +0.40 (flow)
     - 0
     - +0.15 (flow)
     - 0
     - 0 (router)
     - \-
     - `r11_extraction_tree.rst`_
   * - R40
     - 1497af6
     - whole sign-off
     - +0.395
     - 0
     - +0.142 (both modes)
     - 0
     - 0
     - 35,986 cells, 51.5%
     - `r12_signoff.rst`_
   * - R41
     - working tree on 9aceb06
     - feed inverters for the regions too (dropped)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `r11_extraction_tree.rst`_
   * - R42
     - 6580140
     - bench, coverage, mutants and gate simulation with the queue merge check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r12_signoff.rst`_
   * - R43
     - b71883d
     - bench and mutants with the check of stations moving on to context 0 or 511
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r12_signoff.rst`_
   * - R44
     - 85b0327
     - layout, clock tree as a hub with a star of spines
     - +0.607 (routed repair)
     - 0.000
     - +0.152
     - \-
     - \-
     - \-
     - `r13_clock_tree.rst`_
   * - R45
     - 85b0327 with settings of the record
     - layout to the clock balance stage, smaller regions
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r13_clock_tree.rst`_
   * - R46
     - 85b0327 with code and settings of the record
     - layout to the clock balance stage, hub of inverter pairs, pulled spines
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r13_clock_tree.rst`_
   * - R47
     - d38259e
     - layout for sign-off: balance by full steps, read data delay cells, antenna splits
     - +0.569 (flow)
     - 0.000
     - +0.122 (flow)
     - \-
     - \-
     - \-
     - `r13_clock_tree.rst`_
   * - R48
     - d38259e, make signoff of ef1e306
     - whole sign-off of the block of R47, own checks beside it
     - +0.581
     - \-
     - +0.137
     - \-
     - 0
     - 35,986 cells
     - `r14_signoff.rst`_
   * - R49
     - d38259e with an uncommitted stage script
     - two trials of a clock ECO for the slew of R48
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r13_clock_tree.rst`_
   * - R50
     - 6f16b46
     - detailed routing, stopped; one hub, sectors cut at the measured spine wire
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r15_two_hubs.rst`_
   * - R51
     - 6f16b46 with uncommitted settings
     - route stage; pulled spine drivers, dropped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r15_two_hubs.rst`_
   * - R52
     - 30ee012
     - final; two hubs
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `r15_two_hubs.rst`_
   * - R53
     - ea50fd0
     - whole sign-off on R52, cut off; ``electrical`` failed on 11 clock pins
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r15_two_hubs.rst`_
   * - R54
     - 73a1e44
     - clock balance, lost with its machine; east hub at 2,300 µm
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r15_two_hubs.rst`_
   * - R55
     - 73a1e44
     - final, from an empty build folder
     - -2.16
     - \-
     - +0.10
     - \-
     - 0
     - \-
     - `r16_signoff.rst`_
   * - R56
     - 8caf9e3
     - final; functional repair for any gain
     - +0.16
     - 0
     - +0.10
     - \-
     - 0
     - \-
     - `r16_signoff.rst`_
   * - R57
     - 11a3b03
     - final; slew sizing stage
     - +0.16
     - 0
     - +0.10
     - \-
     - 0
     - \-
     - `r16_signoff.rst`_
   * - R58
     - 11a3b03
     - whole sign-off and own scripts on R57's block: SIGNOFF PASS
     - +0.364
     - 0
     - +0.100
     - \-
     - 0
     - 840,077 µm² of cells
     - `r16_signoff.rst`_
   * - R59
     - 6a80be3, clean checkout
     - release 1.0: synthesis to GDS, own scripts, release run and hand-off: SIGNOFF PASS
     - +0.364
     - 0
     - +0.100
     - \-
     - 0
     - 840,077 µm² of cells
     - `r17_release.rst`_

   * - R60
     - 4bc420a
     - final; tap nets on the layers' own rule, trunk guides 90.7% on met4 and met5
     - +0.45
     - 0
     - +0.10
     - \-
     - 0
     - \-
     - `r18_tap_nets.rst`_
   * - R61
     - ab5f3f3
     - whole sign-off and own scripts on R60's block: SIGNOFF FAIL, ``drc`` (five met4 holes)
     - +0.541
     - 0
     - +0.084
     - \-
     - 5
     - 839,990 µm² of cells
     - `r18_tap_nets.rst`_
   * - R62
     - ed00833
     - final; hole fill stage, 8 patches on 5 nets
     - +0.45
     - 0
     - +0.10
     - \-
     - 0
     - \-
     - `r18_tap_nets.rst`_
   * - R63
     - ed00833
     - whole sign-off and own scripts on R62's block: SIGNOFF PASS
     - +0.541
     - 0
     - +0.084
     - \-
     - 0
     - 839,990 µm² of cells
     - `r18_tap_nets.rst`_
   * - R64
     - 76bd7ca
     - equivalence of mutant 3 in the whole block from reset: equivalent; control not equivalent
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r19_mutant_proof.rst`_

   * - R65
     - be06c2f and 3147bb2, clean checkout
     - release 1.1: synthesis to GDS, own scripts, release run and hand-off: SIGNOFF PASS
     - +0.541
     - 0
     - +0.084
     - \-
     - 0
     - 839,990 µm² of cells
     - `r20_release.rst`_
   * - R66
     - a19b2fc
     - final; router hooks, ``desc_valid`` timed in scan shift; DEF and netlist as R62's
     - +0.45
     - 0
     - +0.10
     - \-
     - 0
     - \-
     - `r21_scan_shift_clocks.rst`_
   * - R67
     - a19b2fc
     - whole sign-off and own scripts on R66's block: SIGNOFF FAIL, ``sdc`` (``desc_valid`` in scan shift)
     - +0.541
     - 0
     - +0.084
     - \-
     - 0
     - 839,990 µm² of cells
     - `r21_scan_shift_clocks.rst`_
   * - R68
     - c620080
     - hand-off views of R66's block, every check passing; superseded by R71
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r21_scan_shift_clocks.rst`_
   * - R69
     - 532a8fb
     - final; ``desc_valid`` held at 1 in scan shift; DEF and netlist as R62's; timing groups of sign-off pass
     - +0.45
     - 0
     - +0.10
     - \-
     - 0
     - \-
     - `r21_scan_shift_clocks.rst`_
   * - R70
     - 532a8fb
     - whole sign-off and own scripts on R69's block: SIGNOFF PASS, every register clocked in both modes
     - +0.541
     - 0
     - +0.084
     - \-
     - 0
     - 839,990 µm² of cells
     - `r21_scan_shift_clocks.rst`_
   * - R71
     - 532a8fb
     - hand-off views of R69's block
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r21_scan_shift_clocks.rst`_
   * - R72
     - b8e1714, clean checkout
     - release 1.2: synthesis to GDS, own scripts, release run and hand-off: SIGNOFF PASS
     - +0.541
     - 0
     - +0.084
     - \-
     - 0
     - 839,990 µm² of cells
     - `r22_release.rst`_
   * - R74
     - a67f11a (the block of R72), script of 948defd
     - clock figures of the release 1.2 block, tree stage and routed, at ss and tt: 46.92 mW of clock power at tt,
       1.9% under sign-off's R70; no layout stage run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r23_release12_clock.rst`_
   * - R75
     - scratch build, not committed
     - clock power attempt: a box for each CAM entry; tree stage 2,567 gate copies and 22.50 mW at tt (activity 0.1), global route failed (GRT-0116)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r24_clock_power.rst`_
   * - R76
     - scratch build, not committed
     - clock power attempt: stripes and slabs of CAM registers; best 2,585 gate copies at the tree stage, global route failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r24_clock_power.rst`_
   * - R77
     - scratch build, not committed
     - clock power attempt: one CAM write gate (RTL change, not kept); bench passed, equivalent; final failed in slew sizing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r24_clock_power.rst`_
   * - R78
     - 8121f90, clean checkout
     - release 1.3: synthesis to GDS, own scripts, release run and hand-off: SIGNOFF PASS; block of R72 byte for byte
     - +0.541
     - 0
     - +0.084
     - \-
     - 0
     - 839,990 µm² of cells
     - `r25_release13.rst`_
   * - R79
     - 77c5197, empty build folder
     - release 1.3 built again: final netlist and DEF of R78 byte for byte; clock report 3.411 ns from the pin at ss, 0.641 ns of skew; stage-by-stage clock paths read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r26_clock_skew.rst`_
   * - R80
     - scratch build, not committed
     - insertion attempt: a root inverter for each trunk; tree stage latest register 3.253 ns against 3.147, the port's transition doubled; not routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r26_clock_skew.rst`_
   * - R81
     - scratch build, not committed
     - insertion attempt: spines at most 0.40 pF; routed after clock balance 4.022 ns and 0.939 ns of skew against 3.475 and 0.621
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r26_clock_skew.rst`_
   * - R82
     - scratch build, not committed
     - insertion attempt: spines 0.40 pF and regions 0.20 pF; routed after clock balance 3.825 ns and 0.819 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r26_clock_skew.rst`_
   * - R83
     - scratch build, settings of 0c7755b in part
     - skew: balance step 0.4 ns; routed after clock balance 3.468 ns, 0.599 ns of skew
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r26_clock_skew.rst`_
   * - R84
     - scratch build, settings of 0c7755b in part
     - skew: leaf buffers matched to the gate copies; routed after clock balance 3.397 ns, 0.621 ns, 45.78 mW of clock power at tt (activity 0.1)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r26_clock_skew.rst`_
   * - R85
     - scratch build, 0c7755b and 4fa7751
     - both changes to the final block; slew sizing stopped on two antenna nets until 4fa7751; clock report at ss 3.371 ns from the pin, 0.552 ns of skew
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r26_clock_skew.rst`_
   * - R86
     - 4fa7751, clean checkout
     - matched leaf buffers and 0.4 ns balance steps: synthesis to GDS, own scripts, recording run: SIGNOFF PASS; hold +0.069 ns in scan shift at ff, under release 1.3's margin; not a release
     - +0.481
     - 0
     - +0.069
     - \-
     - 0
     - 834,948 µm² of cells
     - `r27_release14.rst`_
   * - R87
     - 933ce26, clean checkout
     - release 1.4: synthesis to GDS with the port hold stage, own scripts, release run and hand-off: SIGNOFF PASS; skew 0.552 ns and insertion 3.371 ns from the pin at ss, clock power 46.72 mW
     - +0.481
     - 0
     - +0.116
     - \-
     - 0
     - 835,001 µm² of cells
     - `r27_release14.rst`_
   * - R88
     - 55e791a, clean checkout
     - release 1.4 built again with the clock report judging insertion with the driving cell: final netlist and DEF of R87 byte for byte; release run SIGNOFF PASS; clock report PASS, 3.552 ns with the driver at ss; weak driver case refused, read hold case not refused
     - +0.481
     - 0
     - +0.116
     - \-
     - 0
     - 835,001 µm² of cells
     - `r28_clock_report_driver.rst`_

.. _r01_cam_depth.rst: r01_cam_depth.rst
.. _r02_pin_access.rst: r02_pin_access.rst
.. _r03_density.rst: r03_density.rst
.. _r04_placement.rst: r04_placement.rst
.. _r05_clock_trial.rst: r05_clock_trial.rst
.. _r06_clock_route.rst: r06_clock_route.rst
.. _r07_signoff.rst: r07_signoff.rst
.. _r08_clock_tree.rst: r08_clock_tree.rst
.. _r09_routed_repairs.rst: r09_routed_repairs.rst
.. _r10_signoff.rst: r10_signoff.rst
.. _r11_extraction_tree.rst: r11_extraction_tree.rst
.. _r12_signoff.rst: r12_signoff.rst
.. _r13_clock_tree.rst: r13_clock_tree.rst
.. _r14_signoff.rst: r14_signoff.rst
.. _r15_two_hubs.rst: r15_two_hubs.rst
.. _r16_signoff.rst: r16_signoff.rst
.. _r17_release.rst: r17_release.rst
.. _r18_tap_nets.rst: r18_tap_nets.rst
.. _r19_mutant_proof.rst: r19_mutant_proof.rst
.. _r20_release.rst: r20_release.rst
.. _r21_scan_shift_clocks.rst: r21_scan_shift_clocks.rst
.. _r22_release.rst: r22_release.rst
.. _r23_release12_clock.rst: r23_release12_clock.rst
.. _r24_clock_power.rst: r24_clock_power.rst
.. _r25_release13.rst: r25_release13.rst
.. _r26_clock_skew.rst: r26_clock_skew.rst
.. _r27_release14.rst: r27_release14.rst
.. _r28_clock_report_driver.rst: r28_clock_report_driver.rst
