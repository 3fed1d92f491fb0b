R44 to R47: the clock tree as a hub with a star of spines
==========================================================

The tree of R21 to R41 branched from the centre of the loads by halves, with feed inverters beside each parent,
and read 4.48 ns of clock insertion at ss on the routed block of R40, against the 3.6 ns limit. These runs build
the second structure that ``doc/plan.rst`` (Clock tree) describes: a two-inverter trunk from the pin to a hub in
the band, hub cells there, one spine driver for each sector of regions, and a region inverter for each compact
group of leaf cells. Read hold at the macros moved to the data side. Figures at ss are on extracted wires with
sign-off's extraction rules unless a row says otherwise.

Before: the latest sink of R40
------------------------------

Read by timing on the routed block of R40 (commit 1497af6) at ss. The latest sink was a macro clock pin, behind a
balance buffer and a delay cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ns)
     - Arrival (ns)
   * - port to root input
     -
     - 0.168
     - 0.168
   * - trunk root, trunk inverter, centre
     - ``clkinv_16`` x3
     - 0.30, 0.39, 0.24
     - 1.101
   * - feed and branch, depth 1
     - ``clkinv_16`` x2
     - 0.24, 0.27
     - 1.614
   * - feed and branch, depth 3
     - ``clkinv_16`` x2
     - 0.31, 0.28
     - 2.222
   * - feed and branch, depth 5
     - ``clkinv_16`` x2
     - 0.30, 0.55
     - 3.082
   * - balance buffer
     - ``clkbuf_16``
     - 0.55
     - 3.637
   * - port region
     - ``clkinv_16``
     - 0.21
     - 3.845
   * - macro clock gate
     - ``sdlclkp_4``
     - 0.39
     - 4.243
   * - macro clock delay cell
     - ``clkbuf_16``
     - 0.235
     - 4.478

R44: first build of the structure (commit 85b0327)
--------------------------------------------------

Settings as committed: hub at 1,200 x 1,200 µm, 26 ``clkbuf_16`` hub buffers of three spine drivers each, 77
sectors of at most 0.55 pF by estimate, 288 regions of at most 0.25 pF, trunk split at 55%, load estimate at
0.20 fF/µm with 12% detour, a balance buffer for each region 0.2 ns early or more (rounded), and a
``dlygate4sd1_1`` on each of the 623 read data nets.

- The tree stage read region means of 2.61 to 3.08 ns on extraction-like estimates and put in 99 balance
  buffers. On the extracted wires of the routed block the regions spread from 2.96 to 3.56 ns, and the latest
  regions were those that had a balance buffer: the buffer added more than the gap it was meant to close.
- Clock report on the routed block: 3.571 ns insertion and 0.541 ns skew at ss, 1.299 ns and 0.195 ns at ff,
  both PASS. ``pclk`` 3.061 ns at ss.
- Latest register, ``u_cam.g_entry[39].entry_fields[37]``: port 0.203, trunk root 0.35 (0.549), trunk inverter
  0.61 (1.162, slew 0.59), hub buffer 0.60 (1.801), spine driver 0.54 (2.342), balance buffer 0.60 (2.941), region
  inverter 0.22 (3.162), gate copy 0.40 (3.570).
- Read hold FAIL: 19 of 623 read paths short at ff by up to 0.057 ns, 2 at ss by up to 0.041 ns. The delay cell
  gave 0.109 ns at ff, and a macro and its read registers sat in regions 0.19 ns apart.
- Rule script: trunk share 94.1% of 288,109 µm on the routed block, reserved tracks clear, padding on all 2,666
  cells, but FAIL on two signal nets on met5. Three rounds of diodes did not cure their side-area antenna ratio
  on met4 (5,204 against 3,478), and the router's own cure took them back onto met5.
- Global route: trunk share 89.4% of 244,605 µm of guides, under the 90% asked. The met1 to met3 share is the
  access to about 6,600 leaf cell pins.

R45: a trial of smaller regions (uncommitted settings on 85b0327)
-----------------------------------------------------------------

Region limit 0.20 pF, trunk split at 65%, and a balance buffer only for a full step. 341 regions in 91 sectors
and 31 hub buffers. The regions spread from 2.80 to 3.60 ns on the extracted wires before the clock balance stage,
and the latest, ``clock_region_107``, had no balance buffer: its spine, ``clock_spine_76``, carried 0.79 pF and
0.81 ns of slew, over the 0.75 ns limit, where its estimate had been 0.55 pF. The spines' routed wire read
0.245 fF/µm, not 0.20, and some crossed a macro row with half as much wire again as their spanning length. More
regions meant more spines and hub buffers on the trunk inverter (0.65 ns). The trial was stopped after the clock
balance stage.

R46: a trial of a hub of inverter pairs and pulled spines (uncommitted code and settings on 85b0327)
----------------------------------------------------------------------------------------------------

The hub buffers were replaced by two levels of ``clkinv_16`` (7, then 32 of four spine drivers each), each group of
spine drivers moved 40% of the way from the hub to its nearest region, and the load estimate used 0.245 fF/µm
with 10% detour. 312 regions in 128 sectors. On the extracted wires the regions spread from 3.10 to 3.70 ns. The
latest register, ``u_result_fifo.result_data[37]``, read 3.735 ns: trunk inverter 0.65 (1.223), first hub level
0.55 (1.774), second 0.36 (2.132), spine 0.63 (2.767), region 0.53 (3.288), gate 0.44 (3.735). The two hub levels
took 0.91 ns where the hub buffer took 0.60, and the pulled spines did not shorten the far ones enough to pay for
it. The trial was dropped after the clock balance stage.

R47: the build for sign-off (commit d38259e)
--------------------------------------------

The R44 structure, with three changes, each from a cause above:

- A region gets a balance buffer in the tree stage only when it lies a full balance step (0.5 ns) under the
  latest region, and the clock balance stage after routing uses the same step, so that a buffered region stays
  under the latest (design review CT-2).
- Each read data net takes a ``dlygate4sd3_1`` (about 0.39 ns at ff).
- A net whose antenna violation diodes do not cure is split by a ``buf_4`` halfway between its driver and the
  middle of its loads, and routed again without the router's cure, before the router's cure is tried.

- The tree stage read region means of 2.61 to 3.09 ns on extraction-like estimates and put in no balance buffer.
  On the extracted wires after routing the regions spread from 2.88 to 3.47 ns; the clock balance stage put 10
  buffers ahead of regions 0.45 ns early or more, and the regions then spread from 2.92 to 3.47 ns.
- Clock report on the routed block: PASS, 3.500 ns insertion and 0.613 ns skew at ss, 1.256 ns and 0.202 ns at
  ff; ``pclk`` 3.068 ns at ss. The latest macro clock pin, ``u_decision.u_ram.u_macro/clk1``, reads 3.473 ns at
  ss, under the latest register.
- Read hold PASS at ff: worst margin +0.184 ns beyond the script's own 0.05 ns, with the delay cell giving
  0.345 ns of data delay.
- Rule script PASS: trunk share 94.6% of 285,195 µm of routed trunk wire, reserved tracks clear, no signal net on
  met5, padding on all 2,981 cells. In the scan repair stage three of the nets that diodes did not cure were split
  by a buffer, which cured two, and the router's cure the third without met5.
- Global route: trunk share 89.5% of 244,605 µm of guides, still under the 90% asked there (open).
- ``make clock-budget`` on this block computes 3.190 ns for its farthest register, against 3.500 ns read on the
  extracted wires: extraction took 0.31 ns, about what the plan's budget left for it.

After: the latest sink of R47
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ns)
     - Arrival (ns)
   * - port to root input
     -
     - 0.207
     - 0.207
   * - trunk root
     - ``clkinv_16``
     - 0.34
     - 0.549
   * - trunk inverter, to the hub
     - ``clkinv_16``
     - 0.62
     - 1.168
   * - hub buffer, with its input wire
     - ``clkbuf_16``
     - 0.64
     - 1.805
   * - spine driver, ``clock_spine_36``
     - ``clkinv_16``
     - 0.64
     - 2.445
   * - region inverter, ``clock_region_274``, with its input wire
     - ``clkinv_16``
     - 0.59
     - 3.032
   * - gate copy of ``u_learn.u_slot1_gate``
     - ``sdlclkp_4``
     - 0.47
     - 3.499
   * - register ``u_learn.slot1_destination[1]``
     -
     -
     - 3.500

The tree takes four inversions and the hub buffer where the old one took ten and a balance buffer, and reaches the
latest sink 0.98 ns sooner. It meets the 3.6 ns limit at ss with 0.10 ns to spare, not the plan's aim of 3.3 ns:
the trunk inverter (0.62 ns, loaded by 26 hub buffers) and the spine drivers of the far sectors (up to 0.65 ns of
slew) are the stages that read over their budget.

R49: two trials of a clock ECO on the routed block of R47 (an uncommitted stage script)
---------------------------------------------------------------------------------------

Sign-off R48 read 0.752 ns of slew at ss on ``clock_region_282/A`` and two more region inverter inputs, over the
0.75 ns limit, on spines of the far east sectors; the flow's own extraction read 0.711 ns on the same pin. Both
trials ran a stage script between the timing repair and the final stage, on a copy of the R47 databases:

- First trial: the six region inverters over 0.70 ns (flow's extraction) moved 35% of the way towards their
  spine drivers, and their nine nets were routed again. The three spines with most slew left the list, but
  ``clock_spine_37``, which lost a region to the move and was routed again, grew from 2,181 to 2,264 µm, and
  the worst tree input read 0.724 ns, more than before.
- Second trial: 16 spines over 0.64 ns with two regions or more each got a second driver beside the first, which
  took the farther half of their regions, and five spines of one region had their region inverter moved towards
  the hub. Legalizing the new drivers in the crowded hub moved 95 cells, 208 nets were routed again, and the new
  spine nets read up to 0.963 ns (``clock_region_234/A`` on ``clock_spine_31_split``).

Both were dropped and the script is not in the repository. The cause of the second trial's slow nets, new trunk
nets routed incrementally without guides of their own in the crowded hub, was not looked into further.
