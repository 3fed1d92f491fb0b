R55 to R58: the two-hub block repaired for setup and slew, and its sign-off
===========================================================================

R55 builds commit 73a1e44, the tree of R54, from an empty build folder. Its clock tree reads well, but the
repairs of the routed block leave functional setup 2.16 ns short and one macro write data pin over the slew
limit by sign-off's extraction. R56 and R57 mend the two repairs, and R58 is the whole sign-off run with every
own script on the block of R57. Runs are repeatable: R55 gave the same tree, sectors and route-stage figures as
R54 on the earlier machine, and R56 gave the same functional repair as the trial that tested it.

R55: setup lost in the scan shift repair (commit 73a1e44)
---------------------------------------------------------

The route stage read +0.242 ns of setup on extracted wires, but left 333 pins at or over its limits with the
repair's 25% slew margin, since each round that cured them lost about 1.25 ns of setup and was undone. The pins
lie on long nets that detour round the macros: nets between the macro gaps at x of about 660, 1,140, 1,650 and
2,190 µm run 1.5 to 3.5 times their half-perimeter, up to 2.4 mm, because no signal crosses a macro below met5.
The clock balance stage kept setup at +0.13 ns. The scan shift repair that follows repairs limits in scan shift
mode, where functional setup does not count, and buffered those nets for slew. Functional setup fell to -2.17
ns, and the functional repair made no round, since the router's repair waits while setup is far from its
target.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -1.995, total -239.264, hold slack 0.094, pins at or over limits 22.
   [INFO RCX-0970] The rounds end short of the target (setup), since setup is too far from its target for new wires to pay.
   worst slack max -2.16

The worst path runs from ``u_lookup.compare_tag[7]`` through 12 buffers and inverters of slew repair to
``u_lookup.way_static``. A scratch extraction of the final DEF in the way sign-off extracts read 0.721 ns of slew
at the east hub buffers, where R52 had read 0.762 ns, and 0.761 ns at ``u_decision.u_ram.u_macro/din0[23]``, a
macro write data pin on 1,051 µm of wire that the repairs leave alone because a buffer would need room beside
the pin.

R56: functional repair for any gain (commit 8caf9e3)
----------------------------------------------------

The functional repair of the routed block now makes a round for any gain of setup. On the scan shift repair's
output it reached +0.297 ns in the first round and +0.595 ns in the second, with no pin at its limits. The last
limit repair with ``scan_mode`` let go and the final extraction leave +0.16 ns of setup and +0.10 ns of hold on
the flow's extraction. Sign-off's style of extraction read +0.37 ns of setup at ss and the same macro write
data pin at 0.76 ns.

R57: slew sizing stage (commit 11a3b03)
---------------------------------------

A stage between the functional repair and the final views gives the driver of every macro input over 0.60 ns
and of every other input over 0.62 ns the next size of its kind that doubles its drive. On the flow's extraction
226 pins were over, and three passes sized 141, 8 and 1 drivers. Legalization moved neighbours, and 22 of their
rerouted nets broke the antenna rule, which two rounds of diodes (30 in all) cured. 38 pins stay over their
target, at most 0.684 ns, where the driver has no larger size. Setup and hold stay at +0.16 and +0.10 ns on the
flow's extraction.

.. list-table:: Slew at ss by sign-off's style of extraction (scratch script on the final DEF)
   :header-rows: 1

   * - Block
     - Highest clock pin
     - Highest other pin
     - Pins over 0.75 ns
   * - R52 (sign-off run R53)
     - 0.762 ns, east hub buffers
     - under 0.75 ns
     - 11
   * - R55
     - 0.721 ns, east hub buffers
     - 0.761 ns, ``u_decision.u_ram.u_macro/din0[23]``
     - 1
   * - R56
     - 0.720 ns
     - 0.760 ns, the same pin
     - 1
   * - R57
     - 0.720 ns
     - 0.691 ns, ``load_slew20312/A``
     - 0

R58: whole sign-off run on the block of R57
-------------------------------------------

``make signoff`` ran the whole ``signoff run signoff/lfe.toml`` with ``--record`` and every own script beside it,
from 16:37 to 18:03 on 8 jobs, on the routed block of R57 (commit 11a3b03). Every check passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 423 s
   PASS  slack        42 of 42 items passed, 430 s
   PASS  clocks       16 of 16 items passed, 889 s
   PASS  lvs          10 of 10 items passed, 1850 s
   PASS  ir           2 of 2 items passed, 2416 s
   SIGNOFF PASS lfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   clock report: PASS clk slow, 12388 pins, insertion 3.460 ns at u_lookup.s7_frame[15]$_DFF_P_/CLK, skew 0.602 ns
   clock report: PASS clk typical, 12388 pins, insertion 1.871 ns ..., skew 0.336 ns
   clock report: PASS clk fast, 12388 pins, insertion 1.257 ns ..., skew 0.232 ns
   clock report: PASS pclk slow, 101 pins, insertion 3.032 ns ..., skew 0.158 ns
   rule check: PASS trunk_share: 94.1% of 273638 um of trunk wire on met4 and met5, at least 90% asked
   read hold check: PASS at the fast corner, 623 read paths (worst margin 0.220 ns)
   read hold check: PASS at the slow corner, 623 read paths (worst margin 0.740 ns)
   SCAN PASS, XPROP PASS, INTERNAL PASS, apb clears: PASS

.. list-table:: Sign-off figures, R48 (one hub, R47's block) against R58 (two hubs, R57's block)
   :header-rows: 1

   * - Figure
     - R48
     - R58
   * - verdict
     - FAIL, ``electrical``
     - PASS
   * - setup at ss, func
     - +0.581 ns
     - +0.364 ns
   * - hold, worst corner and mode
     - +0.137 ns
     - +0.100 ns (scan shift at ff)
   * - highest slew that sign-off reports
     - 0.752 ns, region inverter inputs
     - 0.594 ns, an SRAM address pin
   * - clock insertion and skew at ss (own script)
     - 3.500 and 0.613 ns
     - 3.460 and 0.602 ns
   * - IR drop on VGND
     - 1.02%
     - 0.92%
   * - power at tt, workload run
     - 170.5 mW
     - 169.6 mW
   * - cell area
     - 872,427 µm²
     - 840,077 µm²

The hand-off views were built from the same block by ``make handoff`` (20 minutes), and their checks passed:
the timing views agree with the flat block within 8 ps at ss, 5 ps at tt and 4 ps at ff, and the LEF abstract
(1.2 MB) covers every met1 to met5 shape and leaves the 905 reserved met4 tracks open.

Latest sink of R57
------------------

Arrivals at ss on the flow's extraction at the output of each stage on the way to the latest register, beside
R47 and R52 from ``r15_two_hubs.rst``. The latest register of R57, ``u_lookup.s7_frame[15]``, hangs on
``clock_region_64`` and ``clock_spine_70`` of the west hub.

.. list-table::
   :header-rows: 1

   * - Stage
     - R47, one hub (ns)
     - R52, two hubs (ns)
     - R57, two hubs (ns)
   * - port and trunk root
     - 0.549
     - 0.566
     - 0.599
   * - trunk inverter
     - 1.168
     - 1.258
     - 1.286
   * - hub buffer
     - 1.805
     - 1.962
     - 1.914
   * - spine driver
     - 2.445
     - 2.487
     - 2.440
   * - region inverter
     - 3.032
     - 3.042
     - 2.981
   * - leaf clock gate, at the register
     - 3.499
     - 3.473
     - 3.460

What stays open and what is weak
--------------------------------

- The trunk share at global route is 88.8%, under the plan's 90%, and stays in ``signoff/pending``. The routed
  trunks reach 94.1%.
- Insertion at ss, 3.460 ns, misses the plan's aim of 3.3 ns. The project's clock report reads the router's
  extraction. A scratch timing of the final DEF on sign-off's style of extraction read the latest ``clk`` arrival
  at 3.314 ns without the port's driving cell and 3.586 ns with it, 14 ps under the limit.
- The slew sizing stage leaves 38 pins over its own targets (at most 0.684 ns on the router's extraction), whose
  drivers have no larger size. Sign-off reads no pin over 0.75 ns.
- The functional setup margin at ss is +0.364 ns at sign-off and +0.16 ns on the router's extraction. Hold in
  scan shift at ff is +0.100 ns.
- The scan shift repair still repairs limits without regard to functional setup, and the functional repair
  recovers what it loses. A block on which that recovery fell short would miss setup.
- Sign-off's ``rtl`` check proves 12,491 of 12,493 registers; two (``u_context.s1_reason[2]`` and
  ``s2_reason[2]``) rest on 20,000 random cycles.
- The mutant draw keeps survivors 3 and 8, recorded with their reasons in ``r14_signoff.rst``.
- In scan shift at ss, a scratch openroad session gave no clock arrival at the 201 used flops of
  ``u_intake.s0_data``. Sign-off's ``clocks`` and ``constrained`` checks pass in that mode, and the scan shift
  check shifts through them; the cause was not found.
