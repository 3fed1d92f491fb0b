R40: the whole sign-off run of commit 1497af6
=============================================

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
- The surviving mutants are those of R32: three of the whole draw and one of the control draw. No new test for
  them was written in this run.
