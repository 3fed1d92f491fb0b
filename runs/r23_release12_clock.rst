R74: clock figures of the release 1.2 block
===========================================

The next release must take 25% off the clock network's power without giving back insertion, skew or timing.
R74 records the baseline for that target. It covers the power by group, the gate copies and the clock pins each
copy drives, the clock wire by level, and insertion and skew of release 1.2's block. Every candidate tree is to
be compared with these figures at the tree stage and on the routed block.

The block is that of release 1.2 (R72), built from the sources of commit a67f11a. No layout stage was run. The
build folder holds R72's stage databases, whose content stamps match the flow files of a67f11a. Its final DEF
has the checksum that sign-off's whole run R70 read (``a7de8fab...``), and its final netlist and DEF are those of
R62. The figures come from ``scripts/clock_tree_figures.tcl`` (commits a73c8ec and 948defd), run with:

.. code-block:: text

   make clock-figures          # cts and final stages, slow and typical corners, 22 s for the four sessions
   make clock-figures-cases    # the bad cases

The script reads a stage's database with its parasitics as the flow's checks take them. The placed tree stage
(``build/lfe/cts/lfe.odb``) gets wires estimated from the placement, and the routed block
(``build/lfe/final/lfe.odb``) is extracted with the corner's rules. It walks each clock from its pin and files
every tree cell and net under its level. It fails when the walk does not reach every register and macro clock
pin that the timer lists for ``clk``. Power is OpenROAD's ``report_power`` at the corner of the session, with
the clocks toggling at their periods and every other input at an activity of 0.1. Insertion and skew are taken
as the clock report takes them. Both bad cases failed as they must:

.. code-block:: text

   clock figures: FAIL no trunk cell on clk: the database holds no clock tree of the plan's shape
   clock figures: FAIL no corner nominal, only slow, typical, fast

Power by group
--------------

.. list-table:: Power in mW, the script's four runs against sign-off's run R70
   :header-rows: 1

   * - Group
     - tree stage, ss
     - tree stage, tt
     - routed, ss
     - routed, tt
     - R70 (tt, workload)
   * - clock
     - 29.45
     - 37.94
     - 38.28
     - 46.92
     - 47.81
   * - sequential
     - 8.01
     - 9.90
     - 8.52
     - 10.44
     - 8.29
   * - combinational
     - 20.11
     - 24.94
     - 34.20
     - 40.03
     - 13.78
   * - macro
     - 8.71
     - 8.71
     - 8.70
     - 8.70
     - 99.46
   * - total
     - 66.28
     - 81.49
     - 89.71
     - 106.11
     - 169.34

Lines of the routed run at tt (``build/lfe/final/clock_figures_typical.log``):

.. code-block:: text

   clock figures: parasitics extracted
   clock figures: power_activity 0.1
   clock figures: clk_tree_power_mw 46.664
   clock figures: pclk_tree_power_mw 0.259
   clock figures: power_clock_mw 46.92
   clock figures: power_total_mw 106.11
   clock figures: insertion_ns 1.875
   clock figures: skew_ns 0.344
   clock figures: PASS every section computed at typical

Calibration against R70 is on the routed block at tt. The script reads 46.92 mW of clock power, 0.89 mW (1.9%)
under sign-off's 47.81 mW. The other groups differ widely, because sign-off and the script do not count the same
way. Sign-off takes its activity from the workload run of the testbench, and the script sets 0.1 on every input,
so combinational power reads 26.25 mW more and sequential 2.15 mW more. Sign-off also adds 8 mW for each of the
ten macros, which the script does not. Its macro instances read 19.46 mW in its instance table, and 99.46 less
19.46 is exactly the 80 mW it adds. The script's macros read 8.70 mW from their Liberty model alone. The total is
63.23 mW under R70. The script's clock figure is the one to compare with sign-off, and its other groups are only
for comparing candidates with each other.

Sign-off's clock group is made of the same cells. The 7,071 clock tree cells that the script's walk finds on
both clocks add up to 47.807 mW in sign-off's instance table, which is its ``clock_power_mw`` exactly.

.. list-table:: Clock power by level in mW on the routed block at tt, the script against sign-off's table of R70
   :header-rows: 1

   * - Level
     - Cells
     - Internal
     - Switching
     - Total
     - R70 internal
     - R70 switching
     - R70 total
   * - trunk root and trunk inverters
     - 3
     - 0.02
     - 0.34
     - 0.36
     - 0.02
     - 0.39
     - 0.41
   * - hub buffers
     - 31
     - 0.43
     - 0.99
     - 1.43
     - 0.43
     - 0.99
     - 1.42
   * - spine drivers
     - 93
     - 0.60
     - 8.73
     - 9.32
     - 0.60
     - 9.49
     - 10.09
   * - balance buffers
     - 23
     - 0.31
     - 0.24
     - 0.55
     - 0.31
     - 0.24
     - 0.55
   * - region inverters
     - 288
     - 1.63
     - 13.78
     - 15.41
     - 1.62
     - 14.01
     - 15.63
   * - leaf clock gates
     - 6,394
     - 16.53
     - 0.66
     - 17.20
     - 16.22
     - 0.96
     - 17.17
   * - leaf buffers
     - 211
     - 1.42
     - 0.99
     - 2.41
     - 1.41
     - 0.93
     - 2.34
   * - APB clock tree, with its 8 delay buffers and 17 leaf cells
     - 28
     - 0.15
     - 0.11
     - 0.26
     - 0.11
     - 0.08
     - 0.19
   * - both clocks
     - 7,071
     - 21.09
     - 25.83
     - 46.92
     - 20.73
     - 27.08
     - 47.81

A cell's switching power is that of the net it drives. Most of the 0.89 mW gap lies in the switching of the spine
nets (0.77 mW) and region nets (0.23 mW). Their clocks toggle alike in both, so sign-off's extraction reads more
load on those nets than the flow's extraction does. The leaf gates' internal power reads 0.31 mW more in the
script, and their switching 0.29 mW less.

Gate copies and clock pins a copy
---------------------------------

The tree stage copies each clock gate into groups of nearby registers, and no later stage changes the copies,
so the tree stage and the routed block give the same counts. ``clk`` has 6,394 leaf clock gates, 6,352
``sdlclkp_4`` and 42 ``sdlclkp_2``, and 211 ``clkbuf_8`` leaf buffers. The APB clock has 13 more ``sdlclkp_4``
and 4 leaf buffers, which makes the 6,365 ``sdlclkp_4`` of the block.

.. list-table:: Register and macro clock pins that each leaf cell of ``clk`` drives
   :header-rows: 1

   * - Pins
     - Gate copies
     - Leaf buffers
   * - none
     - 1
     - 0
   * - 1
     - 3,088
     - 31
   * - 2
     - 2,324
     - 40
   * - 3 to 4
     - 825
     - 60
   * - 5 to 8
     - 145
     - 77
   * - 9 to 16
     - 11
     - 3
   * - more
     - 0
     - 0
   * - pins in all
     - 11,478
     - 910
   * - mean pins a cell
     - 1.80
     - 4.31

The leaf cells drive 12,388 clock pins in all: 12,368 register clock pins and 20 macro clock pins, two on each
macro. That is the clock report's count, and no pin of ``clk`` hangs on another level. On the routed block the
``clk`` nets also carry 22 antenna diodes. The copy that drives no pin is
``u_context.u_ram.u_port0_gate.u_cell``: the tree stage's step for far registers gave the context macro's
``clk0`` a copy of its own (``u_cell_far_1``), and left the gate with no load.

Clock wire by level
-------------------

Wire is the routed length on the routed block and the tree stage's estimate (the spanning tree over the net's
pins times 1.12) on the placed tree. Load is the timer's, pins and wire, summed over the nets that each level
drives. The pin level is the net from the ``clk`` pin to the trunk root.

.. list-table:: Cells, wire and load by level of ``clk``
   :header-rows: 1

   * - Level
     - Cells, tree stage / routed
     - Wire estimated at the tree stage (µm)
     - Wire routed (µm)
     - Load at tt, tree stage (pF)
     - Load at tt, routed (pF)
     - Load at ss, routed (pF)
   * - pin
     - 0 / 0
     - 62
     - 51
     - 0.045
     - 0.047
     - 0.048
   * - trunk root and trunk inverters
     - 3 / 3
     - 5,334
     - 4,918
     - 0.683
     - 1.332
     - 1.542
   * - hub buffers
     - 31 / 31
     - 868
     - 637
     - 3.811
     - 3.923
     - 3.990
   * - spine drivers
     - 93 / 93
     - 125,207
     - 118,532
     - 20.024
     - 34.471
     - 38.854
   * - balance buffers
     - 2 / 23
     - 8
     - 158
     - 0.081
     - 0.944
     - 0.961
   * - region inverters
     - 288 / 288
     - 128,465
     - 124,908
     - 37.772
     - 54.439
     - 56.661
   * - leaf clock gates
     - 6,394 / 6,394
     - 123,832
     - 103,043
     - 29.785
     - 41.438
     - 42.641
   * - leaf buffers
     - 211 / 211
     - 11,048
     - 9,354
     - 3.030
     - 3.911
     - 4.028
   * - ``clk`` in all
     - 7,022 / 7,043
     - 394,826
     - 361,601
     - 95.232
     - 140.504
     - 148.725
   * - of which wire
     -
     -
     -
     - 26.028
     - 71.115
     - 82.564

The APB clock's tree adds 28 cells, 1,939 µm of estimated and 1,760 µm of routed wire, and 0.756 pF at tt when
routed. The clock balance stage adds the 21 balance buffers that the routed block has over the tree stage.

Insertion and skew
------------------

.. list-table:: Insertion and skew of ``clk`` in ns
   :header-rows: 1

   * - Source
     - Insertion at ss
     - Skew at ss
     - Insertion at tt
     - Skew at tt
   * - script, tree stage
     - 2.383
     - 0.560
     - 1.398
     - 0.308
   * - script, routed
     - 3.477
     - 0.621
     - 1.875
     - 0.344
   * - clock report of R70, routed
     - 3.477
     - 0.621
     - 1.875
     - 0.344

The latest pin on the routed block is ``u_lookup.s7_frame[15]`` at both corners. Sign-off's R70 report gives
``clock_latency_ns`` 3.113 and ``clock_skew_ns`` 0.612 at ss. These are its own measures, which the script does
not compute, so they are not set beside its figures.

Where the clock power goes
--------------------------

On the routed block at tt, the leaf clock gates take 17.20 mW of the 46.92 mW, 37%, and nearly all of it is the
gates' internal power (16.53 mW). That comes to 2.59 µW for each copy, whatever it drives, and 1.44 µW for each
register or macro clock pin under a gate. Sign-off's instance table gives the 6,352 ``sdlclkp_4`` copies of ``clk``
16.10 mW of internal power, 2.53 µW each on average (2.13 to 5.84 µW). Nearly half the copies (3,089) drive one pin
or none, and at the mean figure they take about 8.0 mW. The region inverters come next with 15.41 mW, 33%, of which
13.78 mW is the switching of the region nets. Those nets carry 54.4 pF at tt, 24.9 pF of it wire and 29.5 pF the
clock pins of the 6,605 leaf cells (4.5 fF a pin). The spine drivers take 9.32 mW, 20%, nearly all of it the
switching of 34.5 pF, of which 23.5 pF is the 118.5 mm of spine wire. The leaf buffers, hubs, balance buffers,
trunks and the APB tree together take the last 5.0 mW. The gate copies' internal power and the switching of the
region and spine nets alone make up 83% of the clock power, and they make up 83% in sign-off's table too (16.22,
14.01 and 9.49 mW of 47.81 mW). A 25% cut is 11.7 mW of the script's 46.92 mW, or 12.0 mW of sign-off's 47.81 mW.

What was not run, and what is weak
----------------------------------

- The tree stage reads much less clock load than the routed block. Its estimates put 26.0 pF on the clock wires
  where extraction at tt reads 71.1 pF, which is 0.066 against 0.197 fF per µm. Its clock power is
  37.94 mW against 46.92 mW routed, and its insertion at ss 2.383 ns against 3.477 ns. The estimated lengths are
  9% over the routed lengths (20% on the gate nets). Compare a candidate's tree stage figures with the tree
  stage figures above, never with the routed ones.
- There is no figure at global route. No stage saves a database between global and detailed routing, and the
  flow's parasitics give only placement estimates or extraction, so the script has nothing to read there.
- The fast corner was not run. Power uses no workload activity, and the macros only their Liberty power, so
  only the clock group is calibrated against sign-off.
- The script files cells by the tree stage's instance names. A buffer that some repair put on a clock net would
  be counted under the level named other, and a clock pin under no leaf cell under other clock pins. Both are
  zero on this block, and the walk must reach every clock pin of ``clk`` or the script fails.
- The script reads the database in the router's own session, as the flow's checks do. OpenROAD 26Q2 refused the
  database's schema (0.139 against its 0.129).
- One ``sdlclkp_2`` on the context macro's port 0 drives nothing and still takes its internal power, as
  described above.
