R48: the whole sign-off run of the routed block of R47 (commit d38259e)
========================================================================

``make final`` built the routed block from commit d38259e (run R47, ``runs/r13_clock_tree.rst``), and
``make signoff`` on the Makefile of commit ef1e306 then ran ``signoff run signoff/lfe.toml -j 8 --record`` on it,
with the project's own checks beside it. The pending list held one own row, the trunk share at global route; the
clock insertion row had left it once the clock report passed on this block.

Excerpt of the report
---------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  crossings    7 of 7 items passed, 277 s
   PASS  antenna      1 of 1 items passed, 368 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  placement    4 of 4 items passed, 634 s
   PASS  macros       7 of 7 items passed, 864 s
   FAIL  electrical   17 of 19 items passed, 1022 s
   PASS  parasitics   3 of 3 items passed, 1024 s
   PASS  slack        42 of 42 items passed, 1029 s
   PASS  corners      12 of 12 items passed, 1037 s
   PASS  power        4 of 4 items passed, 1116 s
   PASS  routing      5 of 5 items passed, 1378 s
   PASS  clocks       16 of 16 items passed, 1613 s
   PASS  exceptions   3 of 3 items passed, 1613 s
   PASS  constrained  19 of 19 items passed, 1614 s
   PASS  sdc          21 of 21 items passed, 1614 s
   PASS  equiv        6 of 6 items passed, 1630 s
   PASS  ir           2 of 2 items passed, 2188 s
   PASS  lvs          10 of 10 items passed, 2293 s
   PASS  gatesim      24 of 24 items passed, 2293 s
   PASS  mutants      2 of 2 items passed, 2306 s
   PASS  rtl          7 of 7 items passed, 2366 s
   PASS  drc          3 of 3 items passed, 4831 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lfe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical check's failing items, as the report gives them:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst clock_region_282/A 0.7523 ns (at most 0.75), clock_region_281/A 0.7515 ns (at most 0.75)
   fail slew/scan_shift/ss_100C_1v60: 3 pins over; worst clock_region_282/A 0.7523 ns (at most 0.75), clock_region_281/A 0.7515 ns (at most 0.75)

The run took 81 minutes on eight threads, the DRC deck 4,831 seconds of it. The two pending rows of the electrical
items were added to ``signoff/pending`` 22 minutes into the run, after it had read the list, so the run judged
them as failures and its verdict is FAIL; with the rows read, the same results would give OPEN, not PASS. Setup
slack is +0.581 ns at ss in func (from ``u_mac_table.g_macro[0].port0_word[9]`` to ``u_learn.command_entry[3]``)
and hold +0.137 ns at ff in func, +0.146 ns in scan shift. Clock slew at typical is 114.5 ps, sign-off's clock
latency 3.163 ns at ss (its mean arrival) and its skew 0.619 ns; the port registers lie within 0.157 ns of the mean
at ss. IR drop is 1.02% (18.3 mV) on VGND, at ``clock_spine_63`` in the hub, and 0.87% on VPWR, and power 170.5 mW
on the workload run; both rest on the SRAM's typical-only view and are estimates, as are the paths through a
macro. Coverage is 99.26% of lines and 98.37% of branches; mutants 28 of 30 in the whole draw and 20 of 20 in the
control draw. The figures are in ``runs/signoff.csv``.

The project's own scripts
-------------------------

Run by ``make signoff`` beside the sign-off run, on the same routed block, with the typical corner of the clock
report, the bad cases of the rule and read hold scripts, and ``make handoff`` run by hand afterwards:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report
     - clk 3.500 ns of insertion and 0.613 ns of skew at ss, 1.872 ns and 0.305 ns at typical, 1.256 ns and
       0.202 ns at ff; pclk 3.068 ns at ss; passes at every corner
   * - rule script
     - reserved tracks 0, trunk share 94.6% of 285,195 µm, padding on all 2,981 cells, no signal net on met5;
       passes, and its shifted-track case fails
   * - macro read hold
     - +0.184 ns at ff and +0.607 ns at ss beyond the 0.05 ns margin; passes, and the late-register case fails
       by -0.015 ns
   * - scan shift
     - eight chains of 1,559 and 1,558 cycles shift a pattern to ``scan_out``; the cut chain case fails; passes
   * - APB clears, four-state run
     - pass, and their bad cases fail
   * - internal checks
     - the release of every reset synchronizer on its second edge and the learn queue's newest record hold in
       the resets and collisions runs; their bad cases fail
   * - hand-off views
     - LEF abstract, netlist, SDC, and Liberty and SPEF of each corner, one corner a session; written

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R40 (commit 1497af6)
     - R47 and R48 (commit d38259e)
   * - clock insertion at ss (own script)
     - 4.479 ns, fail
     - 3.500 ns, pass
   * - clock skew at ss (own script)
     - 0.659 ns
     - 0.613 ns
   * - clock insertion and skew at ff (own script)
     - 1.679 ns, 0.234 ns
     - 1.256 ns, 0.202 ns
   * - inversions from the pin to a leaf cell
     - ten, with feed inverters
     - four, with a hub buffer
   * - latest sink
     - a macro clock pin, behind a balance buffer and a delay cell
     - a register; the latest macro clock pin reads 3.473 ns
   * - macro read hold beyond the margin, ff and ss
     - +0.023 ns, +0.187 ns
     - +0.184 ns, +0.607 ns
   * - setup at ss, hold at ff (sign-off)
     - +0.395 ns, +0.142 ns
     - +0.581 ns, +0.137 ns
   * - clock slew at typical (sign-off)
     - 114 ps
     - 114.5 ps
   * - slew at ss on clock tree inputs (sign-off)
     - within 0.75 ns
     - 0.752 ns on three pins, fail
   * - trunk share, routed and at global route
     - 91.7%, 87.0%
     - 94.6%, 89.5%
   * - IR drop VGND, VPWR; power (sign-off, estimates)
     - 0.89%, 0.83%; 166.4 mW
     - 1.02%, 0.87%; 170.5 mW
   * - padding, cells with six or more signal pins
     - 2,722
     - 2,981
   * - verdict
     - SIGNOFF PASS, clock report failing
     - SIGNOFF FAIL on electrical, every own script passing

Open and weak
-------------

- Sign-off's electrical check fails: three region inverter inputs of the far east sectors read up to 0.752 ns of
  slew at ss, against 0.75 ns, in both modes. The flow's own extraction reads 0.711 ns on the worst of them, so
  the flow saw no miss. Two ECO trials (R49, ``runs/r13_clock_tree.rst``) made it worse and were dropped; a fix
  in the tree stage itself, such as a second hub or relays for the far sectors, has not been tried.
- Clock insertion meets the 3.6 ns limit at ss with 0.10 ns to spare, not the plan's aim of 3.3 ns. Its latest
  stages are the trunk inverter loaded by 26 hub buffers and the spine drivers of the far east sectors.
- Skew at ss is 0.613 ns by the project's script, 0.09 ns under the limit and over the plan's aim of 0.6 ns.
- The trunk share at global route reads 89.5% of the guides, under the 90% that the plan asks there; the routed
  block reads 94.6%. The met1 to met3 guides are the access to about 6,600 leaf cell pins. It stands in
  ``signoff/pending`` as an own row.
- The clock budget in the plan reads 3.20 ns for the farthest register where the routed block reads 3.50 ns, and
  the budget's bound at the gate's load limit (3.49 ns) is not an upper bound of what extraction gives.
- The tree's load estimate takes 0.20 fF/µm of clock wire; the routed spines read 0.245 fF/µm, and far single-region
  sectors carry up to 0.7 pF whatever the limit.
- Two trials of the structure (R45, R46) were stopped at the clock balance stage, and the ECO trials (R49) ran a
  script that is not in the repository; their settings are given in ``runs/r13_clock_tree.rst``.
- The read hold script and the clock budget cover ss and ff; the clock report covers ss, typical and ff.
- A two-corner session of the flow extracts with the slow corner's rules for both corners.
- The clock balance stage's removal of balance buffers took out none in R47.
- Two mutants of the whole draw survive (R43): survivor 8, the first stage of the core reset synchronizer in the
  APB domain held at 1, is caught only by the internal check, which the sign-off mutation run does not run.
