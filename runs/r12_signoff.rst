R40 and R42: the whole sign-off run of commit 1497af6, and the bench with a queue merge check
===============================================================================================

R40 ran ``signoff run signoff/lfe.toml -j 8 --record`` on the routed block that ``make final`` built from a clean
``build/lfe`` at commit 1497af6, with the pending list of commit 9aceb06, which holds only the clock insertion row.
The routed block's DEF is equal byte for byte to that of the trial R39. The run took 82 minutes on eight threads,
of which the DRC deck ran 4,931 seconds alongside the other checks, and wrote its figures to ``runs/signoff.csv``.

Excerpt of the report
---------------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
           note: the design has 35986 of the 76000 cells planned
   PASS  structure    7 of 7 items passed, 54 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  crossings    7 of 7 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  antenna      1 of 1 items passed, 329 s
   PASS  electrical   19 of 19 items passed, 848 s
   PASS  slack        42 of 42 items passed, 860 s
   PASS  routing      5 of 5 items passed, 1080 s
   PASS  clocks       16 of 16 items passed, 1320 s
   PASS  gatesim      24 of 24 items passed, 2046 s
   PASS  ir           2 of 2 items passed, 2068 s
   PASS  rtl          6 of 6 items passed, 2087 s
   PASS  mutants      2 of 2 items passed, 2266 s
   PASS  lvs          10 of 10 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 4931 s
           note: density was not checked
   SIGNOFF PASS lfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines left out are the other passed checks (lock, grid, placement, macros, parasitics, corners, power,
exceptions, sdc, constrained, goals) and notes. Setup slack is +0.395 ns at ss and hold +0.142 ns at ff, in both
modes. Clock slew at typical is 114 ps, and the port registers lie within 0.44 ns of the mean clock arrival at ss.
IR drop is 0.89% (16.1 mV) on VGND and 0.83% on VPWR with 8 mW a macro, and power 166.4 mW on the workload run;
both rest on the SRAM's typical-only view and are estimates, as are the timing paths through a macro. The
``rtl`` check proved all 12,488 registers and 132 outputs equal to the RTL. Mutants: 27 of 30 in the whole draw and
19 of 20 in the control draw were caught.

The project's own scripts
-------------------------

On the same routed block, with ``make check-rules clock-report check-read-hold routed-check-cases``, the scan
shift, APB clear and four-state checks on ``build/lfe/final/lfe.v``, and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report
     - clk 4.479 ns of insertion and 0.659 ns of skew at ss, 1.679 ns and 0.234 ns at ff; pclk 3.283 ns at ss;
       fails the insertion limit at ss
   * - rule script
     - reserved tracks 0, trunk share 91.7% of 197,861 µm, padding on all 2,722 cells, no signal net on met5;
       passes, and its shifted-track case fails
   * - macro read hold
     - +0.023 ns at ff, +0.187 ns at ss beyond the 0.05 ns margin; passes, and the late-register case fails by
       -0.021 ns
   * - scan shift
     - eight chains of 1,559 and 1,558 cycles shift a pattern to ``scan_out``; the cut chain case fails; passes
   * - APB clears, four-state run
     - pass, and their bad cases fail
   * - hand-off views
     - LEF abstract, netlist, SDC, and Liberty and SPEF of each corner, one corner a session; written

Open and weak
-------------

- Clock insertion at ss is 4.48 ns against 3.6 ns. R34 and R41 tried two ways to shorten the latest regions, and
  both made them later. This floorplan, with the clock pin at the south-west corner, does not reach the limit at
  ss in any build so far.
- Skew at ss is 0.659 ns against 0.7 ns by the project's script, which measures late arrivals only. Sign-off's own
  skew figure, early against late with the derates, reads 0.738 ns; sign-off sets no limit on it.
- The macro read hold margin is +0.023 ns at ff, and the bad case fails it by only 0.021 ns.
- The trunk share of the routed block is 91.7%, 1.7 points over the limit, and the global routes read 87.0%,
  which the routing stage reports as a miss before routing on.
- A two-corner session of the flow extracts with the slow corner's rules for both corners, so its hold at ff
  rests on more capacitance than sign-off's fast extraction reads; sign-off's hold at ff is +0.142 ns.
- The clock balance stage's removal of balance buffers took out none in any build, since the latest region never
  had one.
- Two mutants of the whole draw survive; see R42 and R43 below for why no port-level test reaches them.

R42: the bench with the queue merge check
-----------------------------------------

The ``commands`` run now sends eight new stations twice each while an insert by key holds the learn engine, and
checks eight duplicates, no learn drop and eight learned entries. The control mutant that bypasses the queue's key
compare (``rtl/lfe_learn_queue.sv`` line 116) survived every run before. A copy of the RTL with that mutant, run by
hand in the simulator, reads no duplicate and eight learn drops there, and the run fails.

``signoff run signoff/lfe.toml --only bench,coverage,mutants,gatesim -j 8`` on commit 6580140, 22 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 1310 s
           note: survivor 3 (all): rtl/lfe_learn.sv:615: 'active_op == OP_WRITE_CAM' stuck at 1, in the logic of
                 u_learn.command_state_next
           note: survivor 8 (all): rtl/lfe_reset_sync.sv:14: u_apb.u_core_reset_sync.first_stage stuck at 1
           note: survivor 22 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of
                 u_learn.u_queue.recent_destination
   PASS  gatesim      24 of 24 items passed, 1330 s
   SIGNOFF PARTIAL lfe (not signed off): 4 passed; not run: ...

Mutants: 27 of 30 of the whole draw (one more proved equivalent) and 20 of 20 of the control draw are caught.
Coverage stays at 99.3% of lines and 98.4% of branches. The three survivors, as read from the RTL and the
interface document; no test was written for them:

- Survivor 3 forces the command engine's check for ``OP`` 4 true in the state that waits for the slots to drain.
  The register block refuses ``OP`` 0 and 7 with ``apb_pslverr`` and starts no command for them, so the engine
  only ever sees ``OP`` 1 to 6, for which the forced check leads to the same next state. The mutant is equivalent
  in the block, though not in the learn engine alone.
- Survivor 8 holds the first stage of the core reset's synchronizer in the APB domain at 1, so that domain sees
  the core reset's release one ``pclk`` cycle early. The interface document gives that release only as passing a
  synchronizer, with no cycle count, so no check at the ports can tell the two apart.
- Survivor 22 corrupts the destination held in the record of the request that completed last. That record
  decides only for a request whose lookup read the bucket before the completion and that arrives after it. The
  interface document lets such a repeat be a duplicate, and lets a repeat whose lookup came after the completion
  send no request at all; which of the two happens depends on pipeline timing that the document does not fix,
  so a port-level bench cannot tell a lost duplicate from an unsent request. A check inside the learn queue
  would reach it; the bench has none.

R43: the bench with stations moving on to context 0 or 511
----------------------------------------------------------

The ``collisions`` run now sends 32 new stations on context 1 and then on context 0 or 511, at spacings of 0 to 15
cycles, and looks each one up from context 3. Survivor 22 of R42 writes the completed request's destination into
the older record, so the newest record keeps its start value. A start value of all zeros or all ones matches a
repeat from context 0 or 511, which is then discarded as a duplicate, and the station stays on context 1. R42
judged the survivor for other destinations only, where a lost duplicate looks like a request that was never sent.

``signoff run signoff/lfe.toml --only bench,mutants -j 4`` on commit b71883d, 9 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 445 s
           note: survivor 3 (all): rtl/lfe_learn.sv:615: 'active_op == OP_WRITE_CAM' stuck at 1, in the logic of
                 u_learn.command_state_next
           note: survivor 8 (all): rtl/lfe_reset_sync.sv:14: u_apb.u_core_reset_sync.first_stage stuck at 1
   SIGNOFF PARTIAL lfe (not signed off): 2 passed; not run: ...

Mutant 22 now fails the ``collisions`` run at the lookup of a station on context 511, so 28 of 30 of the whole
draw (one more proved equivalent) and 20 of 20 of the control draw are caught. The runs take 37.2 s in all.
Coverage and gate simulation were not run with this bench.

Survivor 8 is still not seen at the ports, for the reason given in R42. The sign-off bench may not reach inside
the design, and the mutants run on a flattened copy of it, so ``make internal`` checks the release of each reset
synchronizer under the bench from ``tests/internal_tb.sv``. With the first stage of ``u_apb.u_core_reset_sync``
alone held high, that check fails in the ``resets`` run (the output rose on rising clock edge 1, 0 releases seen)
while every bench run passes. It does not count for the mutants check.
