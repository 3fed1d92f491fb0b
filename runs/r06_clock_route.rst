R8 to R19: clock tree, routing and the first routed block
=========================================================

These runs took the placement of R6 through the clock tree and routing. Figures come from each stage's own
report. Those of the clock tree stage rest on estimated wires, and read far better than extraction: the last tree
estimated 3.9 ns of insertion where the routed block extracted 6.4 ns. Decisions taken at the tree stage were
therefore optimistic.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Cause and next step
   * - R8
     - hand-built trunk, three branch levels, 24 region taps, clock gates copied a region
     - estimated insertion up to 5.09 ns, 16 cells deep
     - each of 200 clock gates rooted a tree of its own; the gates become leaf cells
   * - R9
     - clock gate copies as leaves, 16 loads within 80 µm
     - estimated 3.64 ns, skew 2.99 ns
     - small region taps ran early; taps by columns of equal load
   * - R10
     - eight equal-load column taps, ``pclk`` gates copied too
     - estimated 3.54 ns, skew 0.64 ns; ``pclk`` 0.76 ns
     - routing next
   * - R11
     - global route at density 0.45
     - 225 gcell edges short, peak 149%
     - horizontal overflow in the band, 49.6k tracks against 17.6k vertical; density 0.35
   * - R12
     - density 0.35, gate groups of 32 loads within 250 µm
     - trunk share at global route 90.9%, router 0 violations; extracted insertion 6.83 ns, skew 2.41 ns, WNS
       -2.90 ns; 79 reserved-track hits in the die margin, 1,139 nets on met5
     - reserved-track blockages over the whole die, met5 held from signals
   * - R13
     - trunk of ``clkinv_16`` in place of ``clkbuf_16``
     - trunk delay 1.89 to 1.53 ns, WNS -4.16 ns
     - read registers placed on the far side of their macros
   * - R14
     - signals held to met1 to met4, die-wide blockages
     - router stuck at 89 violations after 14 minutes, stopped
     - band mouths too full; density 0.30
   * - R15
     - density 0.30
     - router 0 violations, WNS -3.09 ns, macro read hold -0.11 ns at the fast corner
     - registers far from their macros; read registers held in strips beside the read pins
   * - R16
     - read-register strips
     - placed WNS +0.09 to +0.65 ns, routed -1.48 ns, 54 signal nets on met5
     - met5 covers over the macros
   * - R17
     - met5 blocked over the macros, ``clkdlybuf4s50_1`` at each macro clock pin, three repair rounds
     - routed WNS -0.40 ns, read hold met, 33 met5 nets; sign-off setup -1.01 ns, 3,500 slew misses
     - the scan enable had no buffer tree
   * - R18
     - met5 covers widened by 70 µm
     - 22 met5 nets, trunk share at global route 89.2%
     - widening cost trunk share; 30 µm covers
   * - R19
     - 30 µm covers, scan enable buffered at placement
     - see below
     - the routed block of commit 6a42a86

The trunk runs from the clock pin through five ``clkinv_16`` over 2,733 µm to the centre of the band (1.53 ns at
ss), halves once, and feeds eight column taps of equal load count, below which the tree builder builds the
leaves. At ss a ``clkbuf_16`` drives like about 1 kΩ, 0.8 ns per 0.5 pF, which is why inverters replaced it. The
met5 part of the trunk rule keeps met5's own width of 1.6 µm with single spacing, which is already wider than
doubled met4. Doubled met5 needs more than the two met5 tracks that a gcell has between the straps, and pushed
trunk runs down to met3 in R12's trial, so the plan's double width holds on met4 alone.

The hold miss of -3.27 ns in R7 came from the input ports. The constraints had not been read again after the
tree, so input delays counted from the ideal edge while registers had 3.4 ns of clock latency. Reading them again
with the tree built left -0.22 ns, which hold repair fixed.

R19, the routed block:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - global route
     - 0 gcell edges short, trunk share 90.2%
   * - detailed route
     - 0 router violations after fill, 0 wiring faults
   * - area
     - 3,679,478 µm², 51% of the core
   * - timing in the route stage, own extraction
     - setup -0.62 ns at ss, TNS -3.98 ns, hold +0.12 ns
   * - rule script
     - 0 shapes on reserved tracks, trunk share 95.2% of 180 mm, padding on all 3,178 cells with six or more signal
       pins; 20 signal nets on met5, a fail
   * - macro read hold
     - met at both corners, worst margin +0.047 ns at the fast corner
   * - clock report, ``clk``
     - ss: insertion 6.41 ns, skew 2.12 ns; ff: 2.57 ns, skew 0.80 ns; both fail
   * - clock report, ``pclk``
     - ss: 1.54 ns, skew 0.19 ns; ff: 0.60 ns, skew 0.08 ns

The trunk nets, held to met4 and met5 with the wider rule, route longer than their estimate (up to 2,968 µm on a
1,636 µm half-perimeter), and ten or eleven cells stand between the pin and a flop. The macro delay cells that
read hold needs make the macro clock pins the latest sinks. Insertion therefore misses the limit by 2.8 ns at ss.
