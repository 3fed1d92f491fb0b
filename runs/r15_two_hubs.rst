R50 to R54: lighter spines, and a tree with two hubs
====================================================

The whole sign-off run R48 failed ``electrical`` on three region inverter inputs at ss, up to 0.752 ns of slew
against the 0.75 ns limit, on a far east spine of about 0.7 pF. These runs look for a tree of the hub-and-spine
kind whose spines stay clear of the limit without losing the insertion margin. Each was judged on the clock report
and on the slew of every tree cell's input at ss, both on the flow's extraction with sign-off's rules, which read
0.04 ns under sign-off on the slew of R48. All three start from the same synthesis and placement.

R50: one hub, sectors cut at the measured spine wire (commit 6f16b46)
---------------------------------------------------------------------

The sector cut took the spines' wire at 0.245 fF/µm, the figure that the routed spines of R45 and R47 read,
instead of 0.20. The tree stage cut the 288 regions into 122 sectors where R47 had 77, which took 41 hub buffers
where R47 had 26, and read region means from 2.58 to 3.21 ns on its extraction-like estimates (R47: 2.61 to 3.09).

Computing the stages with every tree wire at the measured figure, which gives 3.49 ns for R47's tree where its
routed block read 3.500 ns, put this tree at 3.66 ns: the trunk inverter carried 0.65 pF of trunk wire and hub
buffers and took 0.78 ns. The far single-region sectors kept spines of about 0.69 pF, since a sector of one
region cannot be cut. The run was stopped in detailed routing. Its global route read a trunk share of 88.7%.

R51: pulled spine drivers and four spines a hub buffer (uncommitted settings on 6f16b46)
----------------------------------------------------------------------------------------

A spine whose estimate stayed over the spine load with one region had its driver moved towards that region by the
least share of the way (at most 60%) that brought it under, the spine load was 0.62 pF, and each hub buffer took
four spine drivers. The tree stage laid 85 sectors, 22 hub buffers, and moved 7 drivers out.

.. code-block:: text

   clock report: FAIL clk slow, 12388 pins, insertion 3.654 ns ..., skew 0.768 ns
   slew: 0.878203 clock_region_92/A
   slew: 0.720522 clock_region_236/A

On the routed block (route stage) the insertion and skew were both over their limits. ``clock_spine_72``, a
sector of four regions in the north-west, was estimated at 0.61 pF over 1,670 µm of spanning wire and routed over
2,830 µm, so its regions saw 0.88 ns of slew. The estimate's 12% detour does not hold for a spine that has to find
its way between the macros of the upper row. The trial was dropped after the route stage.

R52: two hubs (commit 30ee012)
------------------------------

The tree takes a second hub in the east. The west hub stands at 1,000 x 1,200 µm and the east hub at 2,400 x
1,150 µm, and each region hangs on the nearer hub. The root at the pin drives one trunk inverter 45% of the way
along each trunk, and each hub cuts its own sectors at 0.50 pF with the spine wire at 0.245 fF/µm. The plan's
review of the change found the two faults listed as CT-4 and CT-5 in ``doc/design_review.rst``, both in the
budget's figures, not in the structure.

- Tree stage: 215 regions in 78 sectors at the west hub and 73 in 20 at the east hub, 33 hub buffers (26 and 7),
  98 spine drivers and 3 balance buffers. Region means from 2.51 to 3.13 ns on estimates.
- Route: no violation left, trunk share 89.1% of 236,111 µm of guides at global route, still under the 90% asked
  there. Clock report at ss on the routed block, before the clock balance stage: 3.475 ns and 0.647 ns.
- Clock balance: 22 balance buffers, latest region about 3.45 ns.
- Final block: clock report PASS at every corner, rule script PASS, macro read hold PASS.

.. code-block:: text

   clock report: PASS clk slow, 12388 pins, insertion 3.473 ns at u_cam.g_entry[72].entry_fields[12]$_DFF_P_/CLK, skew 0.676 ns
   clock report: PASS clk typical, 12388 pins, insertion 1.871 ns ..., skew 0.371 ns
   clock report: PASS clk fast, 12388 pins, insertion 1.257 ns ..., skew 0.253 ns
   clock report: PASS pclk slow, 101 pins, insertion 3.053 ns ..., skew 0.160 ns
   rule check: PASS trunk_share: 94.1% of 277609 um of trunk wire on met4 and met5, at least 90% asked
   read hold check: PASS at the fast corner, 623 read paths (worst margin 0.188 ns)
   read hold check: PASS at the slow corner, 623 read paths (worst margin 0.652 ns)

The highest clock slew at ss on the flow's extraction is now 0.683 ns, at the hub buffers' inputs on the west
trunk inverter's net, where R47 read 0.711 ns on a spine. The spines all read less than that. ``make
clock-budget`` gives 3.537 ns for the farthest west register and 3.532 ns for the farthest east one.

Latest sink, before and after
-----------------------------

Arrivals at ss on extracted wires, at the output of each stage on the way to the latest register.

.. list-table::
   :header-rows: 1

   * - Stage
     - R47, one hub (ns)
     - R52, two hubs (ns)
   * - port and trunk root
     - 0.549
     - 0.566
   * - trunk inverter
     - 1.168
     - 1.258
   * - hub buffer
     - 1.805
     - 1.962
   * - spine driver
     - 2.445
     - 2.487
   * - region inverter
     - 3.032
     - 3.042
   * - leaf clock gate, at the register
     - 3.499
     - 3.473

In R52 the latest register, ``u_cam.g_entry[72].entry_fields[12]``, lies in ``clock_region_74`` at about (179,
1,632) µm, in the north-west, fed by ``clock_spine_69`` from ``clock_hub_23`` at the west hub. The root drives
both trunks and reads later than in R47, and the trunk inverter slower, but the spine and region stages are
lighter, and the latest sink comes out 0.026 ns earlier. Skew at ss grew from 0.613 to 0.676 ns, still under
the 0.7 ns limit: the earliest register, ``u_lookup.s6_frame[105]``, arrives at 2.797 ns, 0.09 ns before R47's earliest.

R53: whole sign-off run on the block of R52 (commit ea50fd0)
------------------------------------------------------------

``make signoff`` on the routed block of R52 ran until the machine that held it was replaced. The run's log was
read while it ran, and these groups had passed: lock, design, size, structure, bench, coverage, crossings,
antenna, grid, macros, parasitics, slack, corners, exceptions, clocks, sdc, constrained and ir. ``electrical``
failed at ss in both modes on 11 clock pins:

.. code-block:: text

   clock_hub_26/A .. clock_hub_32/A   slew 0.7619 ns   limit 0.75 ns
   clock_trunk_2/Y                    slew 0.758 ns

These are the east trunk inverter's output and the seven east hub buffers that it drives. Sign-off's extraction
gave the east trunk net 0.719 pF where the flow's extraction gave 0.601 pF, and the west trunk net 0.667 pF
against 0.649 pF. The flow extracts with sign-off's rules and cut resistances, but through the router's own
extraction for timing, which reads less coupling on the long met4 and met5 trunk than the extractor that sign-off
runs. A scratch script that extracts the final DEF the way sign-off does and reads the slew of every tree cell
gave 0.761876 ns at the same pins, equal to sign-off. The remaining groups (the decks, LVS and the rest) had not
finished when the run stopped, so no verdict was recorded and ``runs/signoff.csv`` has no row for it.

The flow's own clock report and slew figures still rest on the router's extraction, so they read the trunk about
0.04 ns of slew better than sign-off does. That weakness stays listed in the README.

R54: east hub at 2,300 µm, trunk inverters halfway (commit 73a1e44)
-------------------------------------------------------------------

The east hub moves 100 µm west, to 2,300 x 1,150 µm, and both trunk inverters stand halfway along their trunks
(``clock_trunk_splits {0.50 0.50}``). The east trunk inverter then drives about 1,710 µm of the 3,419 µm
Manhattan trunk from the clock pin, where in R52 it drove about 1,935 µm of 3,519 µm. ``make clock-budget`` gives 3.521 ns at the farthest sink,
with about 0.54 pF on each trunk inverter.

R54 ran on the earlier machine. Its tree stage cut 209 regions into 72 west sectors and 79 regions into 21 east
sectors, with 31 hub buffers and 93 spine drivers. The route stage read a trunk share of 88.8% of 231,336 µm at
global route and a clock report at ss of 3.462 ns with 0.720 ns of skew before the clock balance stage. The run
was lost with that machine in the clock balance stage.

The same commit was built again from an empty build folder as R55, which ``r16_signoff.rst`` records.

What stayed open after R54
--------------------------

- The trunk share at global route, 89.1% in R52 and 88.8% in R54, is under the plan's 90%. R52's routed block reads
  94.1%.
- Insertion at ss on R52's block is 3.473 ns, under the 3.6 ns limit by 0.13 ns and over the plan's aim of 3.3 ns.
- Skew at ss on R52's block is 0.676 ns, 0.024 ns under the limit.
- The flow's clock report and slew figures rest on the router's extraction, which read the trunks lighter than
  sign-off did in R53.
