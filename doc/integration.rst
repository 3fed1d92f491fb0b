Pune-LFE integration notes
==========================

Pune-LFE comes to you as one hardened sky130hd macro, ``lfe``, 3,328.56 by 2,224.96 µm with its ten SRAM macros
inside. You place it between the header parser on its west side and the queue manager on its east side, with the
chip's clock spine ending at its south-west corner, where its clock pin is. Behaviour at the ports and registers
is specified in the interface document, and the sizes, pipeline and clocking in the plan.

Figures are from the routed block of run R62, the build of commit ed00833, unless a row names another run. On
the flow's extraction its final stage reads +0.45 ns of setup and +0.10 ns of hold. The whole sign-off run on this
block, R63, passed every check (``runs/r18_tap_nets.rst``), and the figures below that come from sign-off name it.
Run R69 built the same block again, byte for byte, with the scan shift constraints that hold ``desc_valid`` at 1
(see Port budgets), the whole sign-off run R70 on it passed with the same figures, and ``make handoff`` wrote the
views from it in R71 (``runs/r21_scan_shift_clocks.rst``). The release build R72 of release 1.2 gave the same
views from a clean checkout (``runs/r22_release.rst``).
Figures that rest on the SRAM's typical-only timing view or on an abstract are marked as estimates.

Views
-----

``make handoff`` writes the views into ``build/lfe/handoff/`` from the routed block that ``make final`` leaves in
``build/lfe/final/``, checks them, and writes the manifest last.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lfe.gds``
     - merged GDS, the routed block with the kit's cell and SRAM layouts in it
   * - ``lfe.def``
     - the routed block, which the rule check reads
   * - ``lfe.lef``
     - abstract with the outline, the pins and obstructions on met1 to met5
   * - ``lfe.v``
     - final netlist
   * - ``lfe_pwr.v``
     - final netlist with the supply pins of every cell and macro connected to ``VPWR`` and ``VGND``
   * - ``lfe_ss_100C_1v60.lib``, ``lfe_tt_025C_1v80.lib``, ``lfe_ff_n40C_1v95.lib``
     - Liberty model of the cell ``lfe`` at each corner, functional mode
   * - ``lfe_ss_100C_1v60.spef``, ``lfe_tt_025C_1v80.spef``, ``lfe_ff_n40C_1v95.spef``
     - parasitics of the routed block at each corner
   * - ``lfe_func_standalone.sdc``, ``lfe_scan_shift_standalone.sdc``
     - stand-alone constraints of each mode
   * - ``rules/``
     - the rule scripts, with the settings, macro views and rules that they read (see Rule scripts)
   * - ``manifest.csv``
     - view, corner, commit, state of the working tree and SHA-256 checksum of every file above

Each Liberty model is written in a session that loads only its own corner, so the fast model keeps the fast
clock-to-output and a hold miss at the top stays visible. The constraints that the models are written from have
no driving cells, because the model would otherwise count the driver of ``clk`` into every arc, and your own
drivers are timed at the top. The models describe the functional mode, with ``scan_en`` and ``scan_mode`` at 0.
To time scan shift at the top, use the netlist, the SPEF and the ``scan_shift`` constraints.

The LEF obstructions are drawn from the GDS and merged on a 4 µm grid. They cover every shape of the block on met1
to met5 and leave each reserved met4 track open 0.9 µm wide outside the macros (the 0.3 µm wire and its spacing on
each side), so that your router can run the chip's buses across the block (see Reserved tracks and met5). The 408
signal pins that reach a cell carry their antenna figures. The 39 unused ``desc_data`` pins (see Pins) carry none.

The SPEF files are extracted by the flow with each corner's rules of the kit. Sign-off extracts in another way and
reads more clock latency (see Limits and what was not checked), so for flat timing of the clock tree you should
extract the block again the way sign-off does.

The stand-alone SDC of each mode is the project's constraints of that mode, with the sign-off command's
``at_mean_arrival`` replaced by the clock arrivals that the port budgets refer to, written out for each corner,
and with no driving cell. You set ``lfe_corner`` to ``ss``, ``tt`` or ``ff`` before you read one (``ss`` if
unset).

The manifest records the commit checked out when it is written, whether the working tree was clean, and whether
the sources that the block's stages stamped are those of that commit. For R62 it records commit dfe6a05, a clean
working tree, and all 43 stamped sources as in the commit.

Checks of the views
^^^^^^^^^^^^^^^^^^^

``make handoff`` writes the manifest only after these checks pass, and after each check has refused a spoiled
copy of its view (a setup arc 100 ps late, a moved pin, an obstruction on a reserved track or taken out, a met4
wire on a reserved track, a budget without its clock arrival, views missing). The logs are in
``build/lfe/handoff_work/``.

.. list-table:: Hand-off checks of R62
   :header-rows: 1

   * - Check
     - Result
     - Log
   * - Liberty model of each corner against the flat block (netlist, SPEF, stand-alone SDC), for setup and hold
       at every port and clock latency at the registers, within 25 ps
     - 790 pairs at each corner, worst difference 0.007 ns at ss, 0.003 ns at tt, 0.003 ns at ff
     - ``timing_abstract_slow.log``, ``timing_abstract_typical.log``, ``timing_abstract_fast.log``
   * - LEF abstract against the DEF and the GDS, for size, pins and antenna figures, no obstruction in the 905
       reserved track openings, and every met1 to met5 shape of the GDS covered
     - pass, 0 uncovered pieces on each layer
     - ``lef_abstract_check.log``
   * - stand-alone SDC against the project's constraints, with every port and port group timed with both in each
       mode and corner, within 1 ps
     - pass, 0 of 447 ports differ
     - ``standalone_sdc.log``
   * - rule scripts run from a copy of ``rules/``, where the set-up must write the copied rules again and the
       check must pass on ``lfe.def`` in the project's router and in openroad with the same lines
     - same rules written, check passed with the same lines in both
     - ``rules_run/setup.log``, ``rules_run/check.log``, ``rules_run/check_openroad.log``

In the timing model check, ``rst_n`` and ``presetn`` are compared less the capture clock's latency (see Limits and
what was not checked).

Rule scripts
^^^^^^^^^^^^

``rules/flow/rules.tcl`` reads the installed kit and writes the reserved track rule, the padding of one site on
each side of every cell with six or more signal pins, and the met4 to met5 layer range of the clock trunk nets.
``rules/scripts/check_rules.tcl`` reads a routed block and reports wiring on reserved tracks, the share of
clock-trunk length on met4 and met5 (at least 90%), padding, and any signal net on met5, and fails on any miss.
``rules/rules/`` holds the rules as the set-up wrote them for this block.

Set ``PDK_ROOT`` to the folder that holds ``sky130A`` and ``FLOW_HOME`` to the OpenROAD flow folder that holds
``platforms/sky130hd``, then run the set-up from the ``rules/`` folder. It writes
``OUT/rules/reserved_tracks.tcl``, ``padding.tcl`` and ``clock_trunk.tcl``::

    cd rules
    PNR_DIR=OUT openroad -exit -threads 4 flow/rules.tcl

The check runs in openroad 26Q2 or in the project's router, from the ``rules/`` folder, with ``PNR_DIR=.``,
``PNR_SDC`` naming ``lfe_func_standalone.sdc`` and ``CHECK_DESIGN`` naming the routed DEF::

    cd rules
    PNR_DIR=. PNR_SDC=../lfe_func_standalone.sdc CHECK_DESIGN=../lfe.def openroad -exit -no_splash -threads 4 scripts/check_rules.tcl

It reads the wires with odb's wire decoder, which both tools have, prints a line for each rule and a verdict, and
exits with 1 on any miss, and also when the session lacks a command that it needs. ``make handoff`` runs it in both
tools and compares their lines. On R62 it reports, in both tools alike, 0 wire shapes on reserved tracks, 94.7% of
270,576 µm of trunk wire on met4 and met5, 0 signal nets on met5 and 0 sides without padding on 2,827 cells. In
openroad it took about 35 seconds and 1.2 GB of memory on R57's block.

Pins
----

Positions are pin centres, in µm from the die's lower-left corner, as in the final DEF of R62 (the same as R57's).
South pins are met2 rectangles 0.14 µm wide and 0.49 µm deep from the die edge, at a pitch of 2.76 µm. West and
east pins are met3 rectangles 0.80 µm deep and 0.30 µm wide, at a pitch of 2.04 µm. Buses run in bit order with bit
0 at the lower coordinate.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (µm)
   * - south
     - met2
     - ``clk``
     - x 31.05
   * - south
     - met2
     - ``rst_n``, ``pclk``, ``presetn``
     - x 33.81, 36.57, 39.33
   * - south
     - met2
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - x 42.09, 44.85, 47.61
   * - south
     - met2
     - ``apb_paddr[15:0]``
     - x 50.37 to 91.77
   * - south
     - met2
     - ``apb_pwdata[31:0]``
     - x 94.53 to 180.09
   * - south
     - met2
     - ``apb_prdata[31:0]``
     - x 182.85 to 268.41
   * - south
     - met2
     - ``apb_pready``, ``apb_pslverr``
     - x 271.17, 273.93
   * - south
     - met2
     - ``scan_en``, ``scan_mode``
     - x 276.69, 279.45
   * - south
     - met2
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 282.21 to 3,214.25, one pair by each chain (see Scan)
   * - west
     - met3
     - ``desc_valid``, ``desc_ready``
     - y 915.62, 917.66
   * - west
     - met3
     - ``desc_data[239:0]``
     - y 919.70 to 1,407.26
   * - east
     - met3
     - ``result_valid``, ``result_ready``
     - y 1,013.54, 1,015.58
   * - east
     - met3
     - ``result_data[95:0]``
     - y 1,017.62 to 1,211.42
   * - west and east
     - met5
     - ``VGND``, ``VPWR``
     - the ends of the met5 straps (see Supplies)

Every input that the block reads drives one buffer or delay cell (three cells for ``scan_en``, and the root
inverter of its tree for ``clk`` and ``pclk``), and 75 of them also carry an antenna diode. Every output is driven
by a buffer. These counts are from the final netlist of R62.

The traffic class and TTL of both label stack entries, the second entry's bottom-of-stack bit and the VLAN tag
control information (``desc_data`` bits 219:217, 215:208, 187:176 and 63:48) reach no logic, as the interface
document's Descriptor section says. Their pins are present, and you may tie them or leave them driven.

Port budgets
------------

The budgets are the share of the cycle that lies outside the block. They count from the clock's arrival at a
register of the block near its mean arrival, not from the edge at the clock pin: early arrival for the minimum,
late for the maximum. Inputs are taken as driven by ``sky130_fd_sc_hd__buf_4``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Mode
     - Clock
     - Delay, max and min (ns)
     - Load (fF)
   * - ``desc_valid``, ``desc_data``
     - in
     - ``func``
     - ``clk``
     - 5.1, 0
     -
   * - ``desc_ready``
     - out
     - ``func``
     - ``clk``
     - 5.1, 0
     - 10
   * - ``result_ready``
     - in
     - ``func``
     - ``clk``
     - 6.4, 0
     -
   * - ``result_valid``, ``result_data``
     - out
     - ``func``
     - ``clk``
     - 6.4, 0
     - 20
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - ``func``
     - ``pclk``
     - 9.0, 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``func``
     - ``pclk``
     - 9.0, 0
     - 10
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - ``scan_shift``
     - ``clk``
     - 9.0, 0
     -
   * - ``scan_out``
     - out
     - ``scan_shift``
     - ``clk``
     - 9.0, 0
     - 10

The other ports carry bounds, not budgets. In ``func``, ``rst_n`` is bounded to 12.8 ns and ``presetn`` to
20.0 ns from the pin, without clock latency and without a hold check, and ``scan_out`` to 12.8 ns. ``scan_en``,
``scan_mode`` and ``scan_in`` are held at 0. In ``scan_shift``, ``desc_data`` and the result and APB inputs are
held at 0, ``desc_valid``, ``rst_n``, ``presetn``, ``scan_en`` and ``scan_mode`` at 1, and the descriptor, result
and APB outputs are bounded to 40 ns. Of the scan inputs, only ``scan_in`` is therefore timed against its budget.
``desc_valid`` is held at 1, not 0, because at 0 it closes the descriptor skid clock gate in OpenSTA, which then
ignores the gate's test enable, and the 201 ``u_intake.s0_data`` registers behind that gate drop out of scan shift
timing. Hold it at 1, or leave it free, in your own scan shift constraints.

The arrivals that the budgets count from are these, from an ideal edge at the clock pin as in the timing
abstract. An input with a budget of 5.1 ns at ss may therefore reach ``desc_data`` up to 2.888 + 5.1 = 7.99 ns
after the edge at the block's ``clk`` pin. They are the values that ``lfe_func_standalone.sdc`` of R62 uses,
rounded to 1 ps.

.. list-table:: Reference arrivals of the port budgets of R62, ``func`` (ns)
   :header-rows: 1

   * - Clock
     - ss early, late
     - tt early, late
     - ff early, late
   * - ``clk``
     - 2.613, 2.888
     - 1.411, 1.559
     - 0.943, 1.043
   * - ``pclk``
     - 2.457, 2.716
     - 1.365, 1.509
     - 0.925, 1.022

The ``scan_shift`` budgets count from the arrival of ``clk`` in the same way. ``make handoff`` measured them in
``scan_shift`` at each corner of R62 and found the same registers and arrivals as in ``func``, since the tree is
the same in both modes, so ``lfe_scan_shift_standalone.sdc`` carries the ``clk`` row above.

Clocks
------

The block has two clocks, each with a tree of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``scan_shift``
   * - ``clk``
     - south, x 31.05 µm
     - 12.8 ns (78.125 MHz)
     - 40 ns, in phase with ``pclk``
   * - ``pclk``
     - south, x 36.57 µm
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns, in phase with ``clk``

Setup uncertainty is 0.4 ns and hold uncertainty 50 ps on every clock and mode, and the constraints derate cells
and nets by 5% and the SRAM macros by 10%. The paths between ``clk`` and ``pclk`` in ``func`` are bounded to one
period of the receiving clock and carry no hold check, because every crossing goes through a two-flop
synchronizer or is qualified by one.

The ``clk`` tree runs from a root inverter at the pin up the west edge, through a trunk inverter on each of two
trunks, to a west hub at 1,000 x 1,200 µm and an east hub at 2,300 x 1,150 µm in the band between the macro rows.
``pclk`` has a small tree of its own at the south-west, with delay buffers at its root that bring its mean arrival
near that of ``clk``, since both are driven in phase in scan shift.

.. list-table:: Clock tree of R62 (clock tree stage log, the same tree as in R57)
   :header-rows: 1

   * - Part
     - Count
   * - trunk inverters
     - 2, at 31 x 1,090 µm and 596 x 1,150 µm
   * - regions around the west hub
     - 209, in 72 sectors
   * - regions around the east hub
     - 79, in 21 sectors
   * - hub buffers, spine drivers, region inverters
     - 31, 93, 288
   * - leaf buffers
     - 215
   * - clock gate copies
     - 6,203
   * - ``pclk`` delay buffers
     - 8

To keep the port budgets as they stand, your tree must deliver the clock to the block's pin earlier than to
your own registers at the block's ports, by about the block's mean arrival at each corner. The table gives the
arrival at the block's sinks from an edge at the pin: the earliest early arrival, the mean of the registers'
arrivals, and the latest late arrival, over every register and macro clock pin. The first three columns take an
ideal edge at the pin, as the timing model and the stand-alone SDC do. The last three take the ``buf_4`` driver of
the project's constraints on the clock pin.

.. list-table:: Clock arrival at the block's sinks, R62 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Earliest, ``buf_4``
     - Mean, ``buf_4``
     - Latest, ``buf_4``
   * - ``clk``
     - ss
     - 2.338
     - 2.751
     - 3.206
     - 2.583
     - 3.009
     - 3.477
   * - ``clk``
     - tt
     - 1.247
     - 1.485
     - 1.723
     - 1.384
     - 1.630
     - 1.875
   * - ``clk``
     - ff
     - 0.828
     - 0.993
     - 1.152
     - 0.923
     - 1.092
     - 1.257
   * - ``pclk``
     - ss
     - 2.355
     - 2.586
     - 2.762
     - 2.598
     - 2.842
     - 3.031
   * - ``pclk``
     - tt
     - 1.322
     - 1.434
     - 1.526
     - 1.452
     - 1.571
     - 1.669
   * - ``pclk``
     - ff
     - 0.901
     - 0.973
     - 1.034
     - 0.986
     - 1.062
     - 1.128

These arrivals were timed for these notes by openroad on the final DEF of R62, with the SPEF of ``make handoff``
and with the functional constraints, once without and once with their driving cells. They come from no script of
the project. The reference registers that these sessions found have the arrivals of the stand-alone SDC.

The project's clock report (``make clock-report``) judges insertion with the driver, the latest late arrival at a
register or macro clock pin, against the 3.6 ns limit, and skew, the spread of the late arrivals, for both clocks
at every corner. Beside it, it prints insertion from the pin, the latest late arrival less the arrival at the clock
pin's own input, at the transition that the constraints' ``buf_4`` driver gives there. It reads the SPEF of ``make
parasitics``, openroad's extraction with the kit's rules as sign-off extracts, which is also the hand-off SPEF. The
hand-off check holds the Liberty model's clock latency to both figures within 25 ps at every corner. The table
above rests on the router's extraction of R62; the report of the release run R87 (release 1.4) reads as follows,
and the report run on the same block in R88 gave the same figures and a pass at every corner:

.. list-table:: Clock report of R87 (ns), kit's extraction rules
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion from the pin
     - With the driver
     - Skew
   * - ``clk``
     - ss
     - 3.371
     - 3.552
     - 0.552
   * - ``clk``
     - tt
     - 1.842
     - 1.950
     - 0.282
   * - ``clk``
     - ff
     - 1.239
     - 1.316
     - 0.186
   * - ``pclk``
     - ss
     - 2.834
     - 3.032
     - 0.117
   * - ``pclk``
     - tt
     - 1.557
     - 1.674
     - 0.043
   * - ``pclk``
     - ff
     - 1.049
     - 1.132
     - 0.024

The specification's limits are 3.6 ns of insertion and 0.7 ns of skew, and the report passes at every corner.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, assert asynchronously and
are released through a reset synchronizer in their own domain, whose output rises on the second rising edge of its
clock after the reset input rises. You can therefore drive them from any source.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What happens
   * - ``rst_n``
     - The MAC table, the CAM and both context tables are emptied, and every register and counter returns to its
       reset value. Frames in flight and results not yet taken are lost, and the learn queue is emptied.
       ``desc_ready`` and ``result_valid`` are low during the reset. After the release the block clears every
       table in about 520 cycles and then raises ``desc_ready``. While the core is in reset or clearing, APB
       accesses to it complete with ``apb_pslverr`` and have no effect, with the wait states that the interface
       specification gives in Resets.
   * - ``presetn``
     - The APB access in progress is abandoned, and ``apb_pready`` is low while ``presetn`` is low. A table access
       or command that the core had already started is completed in the core, and the handshake between the
       domains returns to idle before the next access is taken. Lookups, learning and aging go on.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - ``clk`` 78.125 MHz, ``pclk`` 50 MHz, asynchronous
     - through the synchronizers
   * - ``scan_shift``
     - 1
     - 1
     - both 25 MHz, in phase
     - held released, synchronizers bypassed

With ``scan_mode`` at 1 the reset synchronizers pass both resets straight through, so the tester controls them.
With ``scan_en`` at 1 every scan flop takes its scan input and every clock gate is open. There is no capture mode
of its own. A capture cycle, with ``scan_en`` at 0 and ``scan_mode`` at 1, is neither constrained nor simulated
by the project.

Scan
----

The block has eight chains of ``sky130_fd_sc_hd`` scan flops, 12,468 flops in all, balanced to within one flop.
Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain inverts the data on the way. Chain 0 begins
with the 100 ``pclk`` flops of the APB slave, then a lockup latch that holds the last of them through the high
phase of ``pclk``, then ``clk`` flops. The chains were traced on the final netlist of R62, and each has an even
number of inverting cells between any two flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - ``scan_in`` x (µm)
     - First flop
     - Last flop
     - ``scan_out`` x (µm)
   * - 0
     - 1,559
     - 282.21
     - ``u_apb.apb_prdata[8]``
     - ``u_cam.g_entry[50].entry_fields[8]``
     - 320.85
   * - 1
     - 1,559
     - 527.85
     - ``u_cam.g_entry[59].entry_fields[30]``
     - ``u_cam.g_entry[56].entry_fields[30]``
     - 734.39
   * - 2
     - 1,559
     - 940.93
     - ``u_apb.access_address[1]``
     - ``u_apb.access_address[8]``
     - 1,147.47
   * - 3
     - 1,559
     - 1,354.47
     - ``u_apb.access_write_data[4]``
     - ``u_apb.access_write_data[8]``
     - 1,561.01
   * - 4
     - 1,558
     - 1,767.55
     - ``u_learn.port0_write_data[2]``
     - ``u_learn.port0_write_data[5]``
     - 1,974.09
   * - 5
     - 1,558
     - 2,181.09
     - ``u_apb.response_data[22]``
     - ``u_apb.busy``
     - 2,387.63
   * - 6
     - 1,558
     - 2,594.17
     - ``u_apb.response_data[18]``
     - ``u_mac_table.g_macro[3].write_copy[6]``
     - 2,800.71
   * - 7
     - 1,558
     - 3,007.71
     - ``u_mac_table.g_macro[3].port0_word[14]``
     - ``u_mac_table.g_macro[3].port0_word[1]``
     - 3,214.25

A full load or unload therefore takes 1,559 shift cycles. Each flop name carries the suffix that synthesis gave
it, such as ``$_DFF_P_``.

Supplies
--------

``VPWR`` and ``VGND`` are the block's only supplies, 1.8 V nominal, and the SRAM macros' ``vccd1`` and ``vssd1``
are joined to them inside. Met5 straps run east and west across the whole block, 3.2 µm wide, and both ends of
every strap are a pin on the die edge. Feed the pins on both the west and the east edge, because the block's IR
drop was computed with the supply entering there.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps on the 68 µm pitch, y (µm)
     - Straps over the macro rows' rings, y (µm)
     - Pins on each side edge
   * - ``VGND``
     - 27.88 + 68\ *k* up to 2,203.88, less 231.88, 911.88, 1,115.88 and 1,319.88
     - 230.71, 909.35, 1,313.27, 1,991.91
     - 33
   * - ``VPWR``
     - 61.88 + 68\ *k* up to 2,169.88
     - 234.11, 905.95, 1,316.67, 1,988.51
     - 36

The straps over the rings join the supply rings along the top and bottom edges of each macro row, and their pins
are 1.74 µm tall instead of 3.2 µm. The ground strap at 1,115.88 µm is left out to make room for the clock trunk
along the band between the macro rows.

The static IR drop inside the block must stay within 2.5% of the supply on each rail (45 mV at 1.8 V), counted
from its met5 pins, with 8 mW for each SRAM macro. This is the block's share: the drop in your grid up to those
pins adds to it, so your budget for the chip's grid must leave the 2.5% to the block. The sign-off run R63 read
0.92% (16.6 mV) on ``VGND`` and 0.85% (15.3 mV) on ``VPWR`` on R62's block, with 169.3 mW of power on the
workload run at tt. Both figures are estimates, because the macros' power is the assumed 8 mW and their timing
view is typical only.

Reserved tracks and met5
------------------------

One met4 track in four is kept free of the block's wiring across the whole die, outside the macros, for the
chip's own buses. Met4 runs north and south, so these tracks cross the block from the south edge to the north edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - met4 track grid
     - pitch 0.92 µm, first track at x 0.46 µm
   * - reserved tracks
     - x = 0.46 + 3.68\ *k* µm, *k* = 0 to 904, the last at 3,327.18 µm
   * - width kept free
     - 0.30 µm, the least met4 width, centred on the track
   * - across the macros
     - not free; the macro's own metal blocks the track over its outline

A reserved track that crosses a macro is free only above and below it. The 227 tracks that run free from edge
to edge lie in these ranges of x.

.. list-table::
   :header-rows: 1

   * - x (µm)
     - Tracks
   * - 0.46 to 136.62
     - 38
   * - 556.14 to 666.54
     - 31
   * - 1,086.06 to 1,185.42
     - 28
   * - 1,604.94 to 1,722.70
     - 33
   * - 2,142.22 to 2,237.90
     - 27
   * - 2,657.42 to 2,778.86
     - 34
   * - 3,198.38 to 3,327.18
     - 36

The lower macro row spans y 228.48 to 911.58 µm and the upper one y 1,311.04 to 1,994.14 µm. Over the ingress
context macro (x 138.00 to 554.54 µm) the tracks are also free above the lower row, and over the egress context
macro (x 2,780.24 to 3,196.78 µm) below the upper row.

Met5 carries only the block's power straps and its clock trunks. The block's signal nets stay on met1 to met4,
and its met4 power straps lie between the reserved tracks. Route none of your own wiring over the block on met5
except where the LEF leaves it open. The rule scripts of the hand-off (see Rule scripts) let you build and check
the same rules at the chip level.

What you do at the chip level
-----------------------------

.. list-table::
   :header-rows: 1

   * - Task
     - What to do
   * - fill and density
     - The GDS holds no metal fill, and the block's DRC in the sign-off run R63 (236 rules, no marker) did not
       check density. Insert fill
       over the block with the rest of the die, and check density on the whole chip.
   * - LVS
     - The block's LVS in R63 passed with the SRAM macros as black boxes. At the chip level, compare the layout with
       the netlist with supply pins and the SRAM's own netlist from the kit in place of each black box.
   * - antennas
     - The block's antenna check covers its own nets. A chip net that ends on a block pin also sees the gate of
       the cell behind the pin, and on 75 inputs an antenna diode, so check antennas across the block edge on
       the chip's nets.
   * - timing
     - Time the block with the Liberty model of each corner against the port budgets above. For flat timing use
       the netlist, the SPEF and the stand-alone SDC, and time ``rst_n`` and ``presetn`` flat (see Limits and what
       was not checked).
   * - reserved tracks
     - Route the chip's buses over the block on the reserved met4 tracks only, and run the rule scripts on the chip.

Limits and what was not checked
-------------------------------

.. list-table::
   :header-rows: 1

   * - Limit
     - What it means for you
   * - modes
     - Each corner has a functional and a scan shift model (``lfe_scan_shift_*.lib``), each written in a session
       of its own and checked against the flat block within 25 ps.
   * - exceptions with ``-through`` or ``-to``
     - The model writer leaves out every exception of the constraints that uses ``-through`` or ``-to``, and
       warns so for each model. The model may therefore be tighter than the block. At the ports of R62 the
       hand-off check still found it within 7 ps of the flat block at every corner.
   * - ``rst_n`` and ``presetn``
     - The functional models' arcs of these two pins are written from the bounds that the constraints set (12.8 ns
       and 20.0 ns, without clock latency), measured on the flat block, and checked against it within 25 ps.
   * - manifest commit
     - The manifest records the commit checked out when it is written, not the commit of each script that wrote a
       view. For the release build R87 it records 933ce26 with a clean working tree, and its stamps show that the
       block itself was built from the sources of that commit. A view written from a working tree with changes would not say which
       of them it used.
   * - extraction
     - The hand-off SPEF and the clock report rest on openroad's extraction with the kit's rules, as sign-off
       extracts. The arrival table above (R62) rests on the router's extraction, which read ``clk`` about 0.1 ns
       early at ss.
   * - SRAM timing view
     - The SRAM macros have only a typical timing view, which every corner uses with a 10% derate. Every timing
       figure of a path that starts or ends at a macro is an estimate, and the clock arrivals at the macro clock
       pins take the pins' load from the same view. The IR drop and power figures rest on the assumed 8 mW for
       each macro and are estimates.
   * - abstract
     - Chip-level timing with the Liberty model, and routing against the LEF, rest on an abstract of the block.
       Their results are estimates until you time and check the block flat.
   * - clock gates with a constant enable
     - OpenSTA, in which sign-off's timing runs, takes an ``sdlclkp`` whose ``GATE`` is held constant at 0 as
       closed, even where ``SCE`` at 1 opens it. With ``desc_valid`` held at 0 in ``scan_shift``, sign-off's
       timing up to R63 gave the 201 ``u_intake.s0_data`` registers no clock in that mode at any corner, so their
       shift paths were not timed, and no check failed. The constraints now hold ``desc_valid`` at 1 in
       ``scan_shift`` (see Port budgets), and ``make check-clocked-registers`` counts in openroad the register
       clock pins that no clock reaches in each mode. If your chip constraints hold a functional input constant
       while shifting, check the same count at the top.

The timing model check reads the stand-alone SDC, derates included, for both the model and the flat block. The
model is therefore checked with the derates of that SDC, and not with any others that you may set at the top.
