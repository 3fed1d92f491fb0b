Pune-LFE plan
=============

Pune-LFE is the MPLS-TP pseudowire and VPLS label forwarding engine of a 24-port GbE access switch. It sits
between the header parser and the queue manager, resolves one frame descriptor every two core cycles and returns
a unicast, flood or drop decision for each. It is built as one flat sky130hd block, ``lfe``, with ten SRAM macros
and about 38,000 cells, clocked at 78.125 MHz. What you see at the ports and registers is specified in the
interface document. This plan gives the sizes, the pipeline, the clocking, the floorplan and the margins that
the implementation follows.

Rate and latency
----------------

Twenty-four GbE ports of 64-byte frames give 24 x 1.488 = 35.7 Mpps. One frame every two cycles of 12.8 ns gives
39.06 Mpps, which leaves 9% of headroom. Two cycles a frame let every MAC macro's read port serve a DA and an SA
lookup per frame.

A descriptor accepted at edge E0 is written into the result FIFO at E8, and the queue manager can take the
result at E9. The latency is therefore 9 cycles without contention, which is the limit.

.. list-table:: Lookup pipeline
   :header-rows: 1

   * - Edge
     - Registered at the edge
     - Logic in the cycle before the edge
   * - E0
     - descriptor in the skid register
     - input path, 7.3 ns after the 5.1 ns input budget and uncertainty
   * - E1
     - ingress macro address
     - PW label select, 20-bit subtract of ``PW_BASE``, range checks
   * - E2
     - ingress word
     - macro read, data after the falling edge
   * - E3
     - DA bucket address in the eight MAC macros
     - validity, kind and group-SA checks, DA key and hash, wire to the macros
   * - E4
     - DA bucket data, SA bucket address, DA key copies in the CAM
     - macro read; SA hash
   * - E5
     - DA way and CAM compare results, SA bucket data
     - four 49-bit tag compares beside the macros, DA CAM search
   * - E6
     - egress macro address, SA way and CAM results
     - DA way and CAM merge, SA compares and CAM search
   * - E7
     - egress word, learn request
     - macro read, SA merge and learn rules
   * - E8
     - result in the FIFO
     - hairpin and split-horizon checks, result layout

The pipeline never stalls. The intake takes a descriptor only when one of the eight result slots is free, so
back-pressure on the result link holds the descriptor link. At most five frames are between E0 and the FIFO, so
eight slots run at full rate with ``result_ready`` high.

Memories
--------

All ten macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind the wrapper ``lfe_sram_512x32``. Port 1 serves the
lookups and port 0 everything else.

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Port 1
     - Port 0
   * - ingress context
     - 1
     - one read a frame at E1
     - APB, clear
   * - egress context
     - 1
     - one read a frame at E6
     - APB, clear
   * - MAC buckets, way *w* in macros 2\ *w* and 2\ *w* + 1
     - 8
     - DA read at E3, SA read at E4
     - learning, sweep, table commands, clear

A key is 58 bits, ``{VSI, MAC}``. The bucket index is nine key bits XORed with a linear hash of the other 49, so a
way stores only those 49 as its tag, next to the destination context, age, static and valid bits. A way fills
64 bits in two macros. The CAM catches bucket overflow with ``CAM_DEPTH`` full entries of 73 bits in flops.

Port 0 of the MAC macros runs read-modify-writes. A request reads its bucket at one edge, gets the data at the
next, decides in the cycle after and writes at the fourth edge. Port 0 alternates reads and writes, so two
read-modify-writes of different buckets are in flight, and the learn engine serves one request every two cycles,
the frame rate. The write registers drive the eight macros straight from flops, because the address and data
wires need the whole cycle. A request for a bucket that is in flight waits. A port-0 write and a port-1 read of one
word in the same edge give undefined read data in the macro, so every port-1 read data register has a bypass
from the registered port-0 write data.

Size
----

``CAM_DEPTH`` moves the size most. Each entry costs 73 flops, a 58-bit comparator and its share of the priority
logic, about 180 cells. It is set after the first synthesis to bring the cell count, without buffers and ties,
nearest 38,000 within 32 to 96. The run records give the figures of that synthesis.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 12.8 ns
     - everything but the APB slave
   * - ``pclk``
     - 20 ns, asynchronous
     - APB slave and its half of the crossing
   * - ``clk`` and ``pclk`` in scan shift
     - 40 ns, in phase
     - all scan flops

Setup uncertainty is 0.4 ns and hold uncertainty 50 ps in both modes. Timing is signed off at ss_100C_1v60 for
setup and at every corner for hold, with 5% OCV on cells and nets and 10% on the macros, which have only a
typical view.

The APB crossing is a four-phase request and acknowledge with two-flop synchronizers. Address, data and
direction are held in ``pclk`` flops while the request is high, and read data is held in ``clk`` flops while the
acknowledge is high, so both are qualified by a synchronized control. The crossings are bounded by a maximum delay
of one period of the receiving clock.

Each reset asserts asynchronously and is released through a reset synchronizer in its own domain: two flops
that clear at once when the reset input falls, and whose output rises on the second rising edge of their clock
after the reset input rises. The bench's internal checks hold every synchronizer to that edge. The ``pclk``
half of the handshake takes both resets through a synchronizer and two further ``pclk`` flops, and uses them as
synchronous clears. You therefore never see a ``pclk`` flop of the handshake change between clock edges, whichever
reset falls. In scan mode the synchronizers are bypassed.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss
     - Derivation
   * - macro read data to register
     - 4.0 ns
     - half period 6.4, less clock-to-data 0.58 (typical 0.53 plus 10%), uncertainty 0.4, setup 0.3, bypass
       mux 0.4 and macro skew 0.7
   * - bucket address to eight macros
     - 12.4 ns
     - period less uncertainty, up to 3 mm of buffered wire to three edges of every macro
   * - CAM search
     - 12.4 ns
     - key registered in one copy for each group of 16 entries
   * - descriptor input to skid register
     - 7.3 ns
     - period less the 5.1 ns input budget and uncertainty
   * - result register to output
     - 6.0 ns
     - period less the 6.4 ns output budget and uncertainty; register next to the east pins
   * - APB input and output
     - 10.6 ns
     - 20 ns less the 9 ns budget and uncertainty

The input and output budgets count from the mean clock arrival at the registers of their clock, not from the
clock pin: once the tree is built, the constraints give each port delay the clock's mean arrival as its
reference, as the chip's port timing expects. The port paths above therefore keep their budgets whatever the
tree's insertion is, and the registers on port paths must stay near that mean.

The macros' read data pins allow 27.6 fF, about 100 µm of wire, so each read data register is placed within
100 µm of its macro's pins. The address and mask pins carry a 0.04 ns transition limit in Liberty that no cell
meets. The constraints set the limit that the flow can meet, and the sign-off configuration lists those pins
with that reason.

The read data register must also capture before the macro's next rising edge ends the old data. The Liberty view
has no arc for that, so a script of the project checks at every corner that the macro's clock arrival plus the
shortest read path exceeds the register's clock arrival plus its hold time.

Floorplan
---------

The macros fill 10 x 683.1 x 416.54 = 2.85 mm². With about 0.40 mm² of cells before scan, 45% utilization gives
7.2 mm², or 3,290 by 2,190 µm at 1.5:1. The outline was computed from the netlist of the RTL
freeze and is fixed since.

Every macro is turned by 90°, so that it stands 416.5 µm wide and 683.1 µm tall with its met4 pins on its west
and east edges. Each macro's x position keeps the reserved met4 tracks clear of both of its met4 access bands.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - MAC block, centre
     - 1,990 x 1,770 µm
     - two rows of two way pairs; a pair is two macros of one way facing across a 100 µm lookup channel, and
       120 µm separate the pairs
   * - band between the MAC rows
     - 400 µm
     - CAM, way and CAM merge, learn engine, registers
   * - west region
     - 650 µm wide
     - intake by the descriptor pins, ingress context macro with its read port facing east, context logic, hash
   * - east region
     - 650 µm wide
     - egress context macro with its read port facing west, decision, result FIFO by the result pins
   * - south-west corner
     -
     - clock pin, APB slave and scan control by the south pins

The pins sit on the edges of their logic: the descriptor on the west, the result on the east, APB, scan, clocks
and resets on the south. Soft blockages at the mouths of the gaps between macros keep logic from filling them.

Clock tree
----------

The clock enters at the south-west corner. The core clock's tree has two hubs, each with a star of spines: a
root inverter at the pin drives one trunk inverter on the way to each hub, a cluster of hub buffers stands at each
hub, and one spine driver serves each sector of region inverters, whose spine net runs from its hub straight out
to its regions. Each region inverter drives the leaf cells of one compact region. Every leaf is four inversions
and two non-inverting cells from the pin, so the rising edge reaches every register and macro through the same
count of stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Count
     - Drives
   * - trunk root, at the pin
     - ``clkinv_16``
     - 1
     - the shared trunk up the west edge, to both trunk inverters
   * - trunk inverter
     - ``clkinv_16``
     - 2
     - the rest of its trunk to its hub, and that hub's buffers
   * - hub buffer, at its hub
     - ``clkbuf_16``
     - about 24 west and 7 east
     - three spine drivers beside it
   * - spine driver, at its hub
     - ``clkinv_16``
     - about 93
     - its spine, the wire from the hub to its regions, at most 0.50 pF by estimate
   * - region inverter, at its region's middle
     - ``clkinv_16``
     - about 280
     - the leaf cells of its region, at most 0.25 pF by estimate
   * - leaf cell
     - ``sdlclkp_4`` gate copy or ``clkbuf_4`` leaf buffer
     - about 6,700
     - at most 10 registers within 60 µm, or one macro clock pin

The west hub stands at 1,000 x 1,200 µm and the east hub at 2,300 x 1,150 µm, both in the band between the macro
rows, and each region hangs on the nearer hub. Each trunk rises along the west edge and runs east along the band.
Its trunk inverter stands halfway from the pin, so that the root drives the shared rise and the two branches to
the trunk inverters, and each trunk inverter the rest of its trunk and its hub buffers. The west trunk inverter
carries about 1.2 mm of wire and 24 hub buffers, the east one about 1.9 mm and 7, so both see about 0.54 pF.
With the east hub at 2,400 µm and the trunk inverters 45% of the way (run R52), the east trunk inverter carried
about 2.2 mm, and sign-off's extraction read 0.719 pF and 0.762 ns of slew at the east hub buffers, over the
0.75 ns limit (run R53). The block of run R57 reads 0.720 ns there by the same extraction.

Regions are cut by halving groups of leaf cells at the median across their longer side until each group's
estimated load (its spanning wire at 0.20 fF/µm with 12% detour, and 4 fF a leaf cell) is at most 0.25 pF.
Region nets are trunk nets and are routed on met4 and met5 like the spines, so a region cut at 0.25 pF carries
about 0.28 pF once routed, and the budget below takes that figure.
Sectors are cut by sorting a hub's regions by their angle around it and closing a sector when one more region
would take its spine past 0.50 pF, with the spine's wire at 0.245 fF/µm, the figure that the routed spines of
runs R45 and R47 read. Far regions therefore get sectors of one or two regions, and near ones sectors of several.
The hub buffers take consecutive spine drivers three at a time, so that neighbouring spines share a buffer.

With one hub at 1,200 x 1,200 µm (runs R44 to R48), the spines to the far east ran over 2 mm from the hub and
carried about 0.7 pF whatever the sector limit, and sign-off read up to 0.752 ns of slew at ss on three region
inverter inputs there, over the 0.75 ns limit. Cutting those sectors at the measured wire figure with one hub
(R50) raised the hub buffers from 26 to 41 and put the trunk inverter's load up to 0.65 pF, and the budget below
then gave 3.66 ns. The east hub takes the far east regions on spines of about 1 mm.

Budget
~~~~~~

Insertion must stay at or below 3.6 ns with skew at or below 0.7 ns at every corner. Insertion is measured from the
clock pin, at the input transition that the constraints' driving cell gives there; the driving cell's own delay
belongs to the chip, and the 3.6 ns limit is held with it. The clock report measures insertion from the pin and
with the driving cell on the same extraction as the hand-off SPEF of each corner (the kit's rules), and judges the
figure with the driving cell against the limit, beside skew: on the release 1.4 block (R87) 3.552 ns at ss with the
driving cell, 3.371 ns from the pin, with 0.552 ns of skew (release 1.3, R78: 3.584 ns, 3.411 ns and 0.641 ns). The
table gives the stages to the farthest register, computed by ``scripts/clock_budget.py`` from the leaf cells'
places on the routed block of run R57. Each stage's delay and output slew come from the ss_100C_1v60 Liberty
tables, interpolated in input slew and load and taken times 1.05 for the late derate. Loads are the stage's
spanning wire with 12% detour plus its pins, with every tree wire at 0.245 fF/µm. Both hubs' farthest registers are
given, each through its own trunk inverter.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire
     - Load
     - Delay
     - Slew
     - Arrival, west
     - Arrival, east
   * - clock pin to the root's input
     - port, ``buf_4`` driving cell
     -
     -
     - 0.168
     - 0.100
     - 0.168
     - 0.168
   * - trunk root
     - ``clkinv_16``
     - 1,908 µm
     - 0.544 pF
     - 0.514
     - 0.571
     - 0.682
     - 0.682
   * - trunk inverter
     - ``clkinv_16``
     - 1,208 µm west, 1,908 µm east
     - 0.534 pF, 0.537 pF
     - 0.722, 0.724
     - 0.585, 0.588
     - 1.403
     - 1.406
   * - hub buffer
     - ``clkbuf_16``
     - 30 µm
     - 0.122 pF
     - 0.628, 0.630
     - 0.216
     - 2.032
     - 2.036
   * - spine driver
     - ``clkinv_16``
     - 1,067 µm west, 1,239 µm east
     - 0.491 pF, 0.495 pF
     - 0.523, 0.525
     - 0.514, 0.518
     - 2.554
     - 2.561
   * - region inverter
     - ``clkinv_16``
     - 678 µm west, 698 µm east
     - 0.270 pF, 0.275 pF
     - 0.488, 0.494
     - 0.325, 0.330
     - 3.042
     - 3.055
   * - leaf clock gate
     - ``sdlclkp_4``
     - 50 µm
     - 0.013 pF
     - 0.464, 0.466
     - 0.107
     - 3.506
     - 3.521

Times are in ns, and where two figures stand they are the west hub's and the east hub's. The west hub's farthest
register lies in a region near (79, 1,227) µm, at the west edge of the band, and the east hub's near (2,760,
1,082) µm. The port stage is timing's figure on the routed block of R40, and the leaf gate carries the mean gate
copy's load. With the gate at its bound of ten registers and 60 µm of span (``clock_budget.py --bound``) the
farthest register reads 3.803 ns, so the bound is not met by computation, and the routed block is judged by the
clock report on extracted wires at every corner.

The computation leaves 0.08 ns of the 3.6 ns limit, not the 0.3 ns that the first budget of this structure aimed
for. That budget took every clock wire at 0.20 fF/µm and gave 3.20 ns, where the routed block of R47 read
3.500 ns. With the trunk and spines at the measured figure, the same computation gives 3.49 ns for R47's single hub,
about what extraction read, so the budget now stands for the routed figure rather than for a bound under it. The stages are wire-bound at ss.
The trunk inverter, the hub buffer and the spine driver each spend 0.5 to 0.75 ns, and a shorter trunk or lighter
spines bring more hub buffers onto the trunk inverter. The aim of 3.3 ns is therefore not met.

The same computation on the routed block of run R62 (commit ed00833, ``make clock-budget``) gives the same figures
as the table above, to the picosecond. On that block the clock report of the whole sign-off run R63 reads 3.477 ns
of insertion at ss, 1.875 ns at tt and 1.257 ns at ff, with 0.621, 0.344 and 0.237 ns of skew, within the 3.6 ns and
0.7 ns limits at every corner, and the run ended in ``SIGNOFF PASS`` (``runs/r18_tap_nets.rst``).

The farthest macro clock pin takes the same stages to its region inverter and then its own clock gate, which
drives only the macro's pin (0.009 pF, 0.429 ns), so it arrives before the farthest register. The computation
over every region gives a spread of 0.67 ns before any balancing. The first tree, a branching tree by halves with
feed inverters, spent ten inversions of 0.2 to 0.55 ns each before its leaf cells, and read 4.48 ns on the routed
block of R40 at a macro pin, behind a balance buffer and a delay cell.

Balance
~~~~~~~

After the tree is laid and legalized, each region's mean arrival at its registers and macro clock pins is read
on wire estimates that follow the extraction rules. A region whose mean lies under the latest region's by a
full balance step (0.4 ns) or more gets one ``clkbuf_16`` balance buffer ahead of its inverter for each step.
Such a buffer adds only 0.28 to 0.36 ns at ss, since it sharpens the region inverter's input and takes load off
the spine, so a buffered region stays under the latest and the insertion is not raised. After routing, the clock
balance stage measures the regions again on the extracted wires, adds buffers ahead of the regions that came out
early by a step less 0.05 ns or more, and takes a region's own balance buffers out first where it came out later
than the rest could be. With a step of 0.5 ns the routed regions of release 1.3 kept 0.52 ns of spread between
their means after that stage; a step of 0.4 ns, with the leaf buffers below, took it to 0.39 ns
(``runs/r26_clock_skew.rst``).

The registers without a clock gate hang on leaf buffers that stand in for gate copies, under the same rule of at
most 10 registers within 60 µm, so that they reach the same depth at about the same delay. A ``clkbuf_8`` over
up to 16 registers within 80 µm took 0.321 ns on average at ss against the copies' 0.375 ns, and the block's
earliest register sat behind one; a ``clkbuf_4`` takes about 0.03 ns more at such loads.

Macro read hold
~~~~~~~~~~~~~~~

A macro may drive unknown read data right after the rising edge that follows a read. The macro clock gates are
leaf cells like any other, with no delay cell at the macro's clock pin, so the macro pins are not the latest
sinks. Read hold is met on the data side instead: each read data net gets a delay cell at its driver, ahead of
the read register strip. The read path has about 3.4 ns of setup slack at ss, since the macro launches its data
on the falling edge. The read-hold script checks at every corner that the macro's clock arrival plus the shortest
read path exceeds the register's clock arrival plus its hold time, with 0.05 ns of margin; the delay cell is
sized to leave at least a further 0.05 ns at ff. A ``dlygate4sd1_1`` (0.11 ns at ff on the routed block of run
R44) left 19 read paths short by up to 0.057 ns at ff, where a macro and its read registers sat in regions
0.19 ns apart, so the cell is a ``dlygate4sd3_1``, about 0.39 ns at ff and 1.2 ns at ss.

Trunk nets
~~~~~~~~~~

Every clock net that drives a clock buffer, inverter or clock gate is a trunk net, and gets the met4 to met5 layer
range before global routing. A trunk net that feeds another trunk net (the trunks from the pin, the hub nets and
the spines) takes double width and spacing on met4. On met5 it keeps the layer's own 1.6 µm width and spacing,
which is already wider than doubled met4. The tap nets, the last trunk level, which drive only leaf clock gates
and leaf buffers, keep the layers' own width and spacing on met4: they run a few hundred microns into clusters of
up to 26 leaf gates, where the doubled rule left the global router no met4 room for their last hops and sent about
a fifth of their guides to met1 to met3 (run R60 in ``runs/r18_tap_nets.rst``).

APB clock
~~~~~~~~~

``pclk`` has an inverter at its pin and one level of region inverters at the south-west. ``clkbuf_16`` delay
buffers at its root bring its mean arrival within 0.15 ns of the core clock's, because in scan shift the tester
drives both clocks in phase and the paths between them are timed as one clock.

Routing and repair
------------------

Placement gives every switching port a buffer beside its pin and every constant input a tie cell of its own,
since a tie net carries no transition in timing and no repair would see its slew.

Global routing gives the trunks met4 and met5 and every other net met1 to met4. The detailed router can still
hop a signal wire onto met5 for a short jog, so met5 is blocked in every gcell of the die that no trunk guide
uses or borders. The jogs that remained were the router's antenna cure, which bridges a met4 wire over met5. Any
signal net that reaches met5 after a repair is routed again under a finer cover that leaves met5 open only beside
the trunks' own wires, without that cure; each net that then breaks the antenna rule gets a diode beside each input
pin, for up to three rounds, and the router's own cure takes what is left.

The flow extracts with the rules and via cut resistances that sign-off extracts with, a two-corner session with
the slow corner's rules. With the platform's pattern rules, which the flow used before, a routed block read no
slew over the limit at ss where sign-off read 42 pins over, and setup 0.37 ns better.

After the tree, timing is repaired on estimated wires in functional mode, and hold once more with the scan
shift constraints. The routing stage repairs functional timing on extracted wires. The routed block is then
repaired with the scan shift constraints, with ``scan_en`` let go so that the slew on its nets to the gate copies
counts, and last in functional mode with a setup margin of 0.5 ns. That stage ends with one more repair of slew
and load, with a 10% margin, for which ``scan_mode`` alone is let go: case analysis holds it in both modes, so no
other repair sees the slew on its nets to the reset bypass muxes. Letting it go for the whole functional repair
made timing chase paths through the bypass muxes that no mode has (run R38).

After slew sizing, a port hold stage times scan shift at ff on the kit's fast extraction, with the scan
constraints read after the parasitics as sign-off reads them, and puts a ``dlygate4sd1_1`` ahead of each register
input that a scan port reaches with under 0.20 ns of hold. The scan port budgets count from the register nearest
the mean clock arrival, and which register that is depends on the parasitics and the timer: on the block of R86
sign-off read 0.069 ns of hold from ``scan_in[6]`` where the scan repair had read 0.14 ns, and the router's own
timer read 0.127 ns on sign-off's extraction. The stage put six cells in on that block (``runs/r27_release14.rst``).

Power grid
----------

Met1 rails follow the rows. Met4 straps run vertically between the reserved met4 tracks and stop at the macros.
Met5 straps run horizontally across the die, and over each macro they lie on its supply ring segments and join
them by via4. The block is fed at its met5 pins on the west and east edges. Static drop must stay within 2.5% on
each rail with 8 mW for each macro. The block is one level, so the whole 2.5% is its own and no share goes to a
parent level.

Manufacturability rules
-----------------------

A set-up script reads the installed kit and writes three things into the build folder: a met4 routing blockage on
one track in four across the core outside the macros, placement padding of one site on each side of every cell
with six or more signal pins, and the met4 to met5 layer range for clock trunk nets. After routing, a rule script
reports wiring on reserved tracks (none allowed), the share of clock-trunk length on met4 and met5 (at least 90%),
padding on every such cell, and any signal net on met5 (none allowed).

Scan
----

Full scan uses the kit's scan flops in eight chains balanced to within one flop. Chains are stitched by location
after global placement and start and end near the south edge. The ``pclk`` flops sit at the head of one chain,
followed by a lockup latch. No chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` as their
test enable. Functional timing holds ``scan_en`` at 0, so hold in scan shift is repaired in a layout stage of its
own that reads the scan shift constraints, between the clock tree and routing.

RTL freeze
----------

The RTL is frozen at commit 5ed512b. Its last change gave each context macro a port-0 read register of its own
beside it, because the one register that the two shared in the register block failed setup by 1.27 ns at ss in
the whole sign-off run R20, with half a cycle for its read data to cross the die. A later RTL change needs a
reason from a report, a review or a failing test, and comes as a patch in ``eco/`` with its own sign-off
configuration.

The outline was computed from the frozen netlist (434,308 µm² of cells and 2,845,385 µm² of macros) at 45%
starting utilization and 1.5:1, and is fixed in ``flow/settings.tcl``. The core is 3,306.48 by 2,203.20 µm
(7.2848 mm²) and the die 3,328.56 by 2,224.96 µm (7.4059 mm²).

Hierarchy
---------

The block is implemented flat, as one level. Flat timing across a hierarchy therefore does not apply, and the
static IR limit is not shared with another level.
