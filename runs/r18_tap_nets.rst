R60 and R61: tap nets on the layers' own rule, and the sign-off of that block
=============================================================================

R57's block, signed off in R58 and released in R59, left one item of the plan open: its clock trunk guides at
global route lay 88.8% on met4 and met5, under the 90% that the plan asks there. R60 finds the cause at global
route and builds the block again with the fix; R61 is ``make signoff`` on R60's routed block.

Cause: met4 room at the leaf clock gates
----------------------------------------

The route stage's first global route takes about 20 seconds, so each idea was tried on the route stage's input of
R57 (``scan_hold``) with a scratch copy of ``flow/route.tcl`` that stops after the trunk share; that copy is not in
the repository. Every trial below starts from the same database and differs from the route stage in the one
setting named.

Of the 25.95 mm of trunk guides on met1 to met3, 23.4 mm lay within two gcells of a pin of the same net, and
20.2 mm belonged to the 290 tap nets (``clock_region_*`` and ``clock_apb_region_*``), which drive the 6,394 leaf
clock gates and 215 leaf buffers. A tap net ends in clusters of up to 26 leaf gates a few gcells across, and its
guides join neighbouring gates by one- and two-gcell runs on met1 and met3 (18% of tap net guides), while the
spines, hubs and trunks that feed them lay 96% on met4 and met5.

.. list-table:: Trunk share of the guides at the first global route, trials on the route stage input of R57
   :header-rows: 1

   * - Trial
     - met1 / met2 / met3 (µm)
     - Share on met4 and met5
   * - route stage as it stood (R57)
     - 7,466 / 4,644 / 13,841
     - 88.8%
   * - no met5 margin beside the macros
     - 7,348 / 4,961 / 13,234
     - 88.9%
   * - a length bound on every trunk net, which routes them first
     - 7,466 / 4,644 / 13,841
     - 88.8%
   * - timing left out of the net order
     - 7,983 / 5,520 / 13,593
     - 88.2%
   * - no capacity adjustment on met4
     - 7,466 / 4,416 / 13,979
     - 88.8%
   * - unlimited capacity on every layer
     - 0 / 0 / 0
     - 100.0%
   * - no doubled rule on any trunk net
     - 5,278 / 41 / 11,626
     - 92.7%
   * - no doubled rule on the 290 tap nets
     - 5,927 / 1,911 / 13,579
     - 90.7%
   * - tap nets with doubled width only, or doubled spacing only
     - 7,466 / 4,644 / 13,841
     - 88.8%

With unlimited capacity the router keeps every trunk on met4 and met5, so the lower layers are taken for want of
room, not by choice. The doubled met4 rule takes about three met4 tracks a wire, and the router counts any rule
other than the layers' own alike, whether it widens or spaces. The tap nets' wire resistance matters least: they
run a few hundred microns (median 399 µm routed in R57) into the gates they drive. So the trunk nets that feed
another trunk net keep the doubled rule, and the tap nets take the layers' own width and spacing, with the same
met4 to met5 range (``flow/rules.tcl``, and ``doc/plan.rst``, Trunk nets).

R60: the block with tap nets on the layers' own rule (commit 4bc420a)
---------------------------------------------------------------------

``make final`` from the synthesized netlist of R57, with the new rule. The first attempt ran no layout stage,
because the stages' stamps did not hold the set-up's rule files: they now do (commit a125752, and 76bd7ca for the
power grid stage). The stages up to ``scan_hold`` gave the same databases as R57, and the route stage's first
global route gave the trial's figures. Layout took 32 minutes, from 20:28 to 21:00.

.. code-block:: text

   clock trunk rule: 140 trunk nets on clock_trunk, 290 tap nets on the layers' own rule
   route: trunk share on met4 and met5 90.7% of 231440 um of guides
   rule check: PASS trunk_share: 94.7% of 270573 um of trunk wire on met4 and met5, at least 90% asked
   clock report: PASS clk slow, 12388 pins, insertion 3.477 ns at u_lookup.s7_frame[15]$_DFF_P_/CLK, skew 0.621 ns
   clock report: PASS clk typical, 12388 pins, insertion 1.875 ns ..., skew 0.344 ns
   clock report: PASS clk fast, 12388 pins, insertion 1.257 ns ..., skew 0.237 ns
   clock report: PASS pclk slow, 101 pins, insertion 3.031 ns ..., skew 0.159 ns

.. list-table:: Layout figures, R57 against R60 (flow's extraction)
   :header-rows: 1

   * - Figure
     - R57
     - R60
   * - trunk guides on met4 and met5 at global route
     - 88.8% of 231,336 µm
     - 90.7% of 231,440 µm
   * - routed trunk wire on met4 and met5
     - 94.1% of 273,638 µm
     - 94.7% of 270,573 µm
   * - routed trunk wire on met1 / met2 / met3
     - 1,597 / 3,251 / 11,213 µm
     - 1,249 / 2,919 / 10,293 µm
   * - clock insertion and skew at ss
     - 3.460 and 0.602 ns
     - 3.477 and 0.621 ns
   * - region mean arrivals after clock balance
     - 2.916 to 3.414 ns, 19 balance buffers
     - 2.915 to 3.435 ns, 21 balance buffers
   * - setup and hold after the final stage
     - +0.16 and +0.10 ns
     - +0.45 and +0.10 ns
   * - slew sizing
     - 150 drivers, 30 diodes, 38 pins over target
     - 172 drivers, 43 diodes, 30 pins over target

Arrivals at ss on the flow's extraction on the way to the latest register, ``u_lookup.s7_frame[15]``, which
hangs on ``clock_spine_70`` and ``clock_region_64`` of the west hub in both blocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - R57 (ns)
     - R60 (ns)
   * - port and trunk root
     - 0.599
     - 0.593
   * - trunk inverter
     - 1.286
     - 1.256
   * - hub buffer
     - 1.914
     - 1.884
   * - spine driver
     - 2.440
     - 2.447
   * - region inverter
     - 2.981
     - 2.994
   * - leaf clock gate, at the register
     - 3.460
     - 3.476

The region inverter and leaf gate stages, on the tap net that lost the doubled rule, take 6 and 4 ps more than
in R57; the spine stage takes 37 ps more, on a spine that now drives a tap net with more load, and the trunk
and hub stages 30 ps less.

R61: sign-off of R60's block fails on five met4 holes
-----------------------------------------------------

``make signoff`` on R60's block (commit ab5f3f3, whose layout inputs are those of 4bc420a), from 21:00 to 21:48 on
8 jobs. Every own script passed, and every check of the sign-off run but ``drc``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1884 s
   FAIL  drc          3 of 4 items passed, 2171 s
           fail rule/m4.7: 5 of 'm4.7 : min. m4 holes area : 0.2um²' at (2128.67, 1229.94) in lfe, (1466.31, 2022.10) in lfe, (1220.31, 2095.35) in lfe and 2 more
   SIGNOFF FAIL lfe (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Each of the five holes, 0.095 to 0.157 µm², lies inside the met4 of one tap net, ``clock_region_64``, ``94``,
``184``, ``191`` and ``251``: on the layers' own width, the router steps such a net's wire round a via pad of the
same net and closes a hole that the kit's least hole area forbids. The router's own check, given the least hole
areas of met3 to met5 in a rule LEF in a scratch session, read no marker on R60's block, and its ring repair
changed nothing. With the doubled rule of R57 no tap net closed such a hole. ``--record`` wrote this run's figures
into ``runs/signoff.csv``; R63 wrote them again.

R62: hole fill stage (commit ed00833)
-------------------------------------

A stage between slew sizing and the final views, ``flow/hole_fill.tcl``, runs ``scripts/find_metal_holes.py`` on
the routed DEF. The script reads met1 to met5 of every wire, patch, via and pin, merges each metal and lists every
hole under the kit's least hole area (0.14 µm² on met1, met2 and met5, 0.2 µm² on met3 and met4) with the net whose
shapes surround it. The stage covers each rectangle of each hole with a patch of that net, which lies wholly inside
the net's own metal, checks the wiring, and lists the holes again from the patched DEF: a hole left fails the
stage. On R60's routed block the script found the five holes of R61 at the places that sign-off's DRC gave, and
no other:

.. code-block:: text

   metal holes: met4 hole of 0.157 um2 at (2128.510, 1229.690) in net clock_region_251
   metal holes: met4 hole of 0.095 um2 at (650.665, 1234.180) in net clock_region_64
   metal holes: met4 hole of 0.157 um2 at (351.160, 1948.810) in net clock_region_94
   metal holes: met4 hole of 0.132 um2 at (1466.155, 2021.890) in net clock_region_184
   metal holes: met4 hole of 0.104 um2 at (1220.155, 2095.180) in net clock_region_191
   hole fill: 8 patches on 5 nets
   hole fill: 0 wiring faults
   hole fill: no hole under the least hole area is left

The stage and the final views took under two minutes; every stage before them kept R60's databases. The script
does not see the metal inside the cells, which the DEF does not hold, so a hole that a net closes with a cell's
own met1 is left to sign-off's DRC.

R63: whole sign-off run on R62's block
--------------------------------------

``make signoff`` ran the whole ``signoff run signoff/lfe.toml`` with ``--record`` and every own script beside it,
from 21:55 to 22:32 on 8 jobs, on the routed block of R62, in a checkout of commit ed00833 that also held the files
of R64 in ``tools/``, then uncommitted (commit be06c2f). Every check passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 1851 s
   SIGNOFF PASS lfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   clock report: PASS clk slow, 12388 pins, insertion 3.477 ns at u_lookup.s7_frame[15]$_DFF_P_/CLK, skew 0.621 ns
   clock report: PASS clk typical, 12388 pins, insertion 1.875 ns ..., skew 0.344 ns
   clock report: PASS clk fast, 12388 pins, insertion 1.257 ns ..., skew 0.237 ns
   clock report: PASS pclk slow, 101 pins, insertion 3.031 ns ..., skew 0.159 ns
   rule check: PASS trunk_share: 94.7% of 270576 um of trunk wire on met4 and met5, at least 90% asked
   read hold check: PASS at the fast corner, 623 read paths (worst margin 0.196 ns)
   read hold check: PASS at the slow corner, 623 read paths (worst margin 0.667 ns)
   SCAN PASS, XPROP PASS, INTERNAL PASS, apb clears: PASS

.. list-table:: Sign-off figures, R58 (R57's block) against R63 (R62's block)
   :header-rows: 1

   * - Figure
     - R58
     - R63
   * - verdict
     - PASS
     - PASS
   * - setup at ss, func
     - +0.364 ns
     - +0.541 ns
   * - setup at ss, scan shift
     - +16.12 ns
     - +16.03 ns
   * - hold at ff, func
     - +0.112 ns
     - +0.099 ns
   * - hold at ff, scan shift
     - +0.100 ns
     - +0.084 ns
   * - highest slew
     - 0.594 ns, an SRAM address pin
     - 0.625 ns, ``u_mac_table.g_macro[0].u_ram.u_macro/addr0[1]``
   * - clock slew at tt
     - 113.3 ps
     - 114.6 ps
   * - clock insertion and skew at ss (own script)
     - 3.460 and 0.602 ns
     - 3.477 and 0.621 ns
   * - trunk share at global route / routed (own)
     - 88.8% / 94.1%
     - 90.7% / 94.7%
   * - macro read hold beyond the margin at ff / ss (own)
     - +0.220 / +0.740 ns
     - +0.196 / +0.667 ns
   * - IR drop on VGND / VPWR
     - 0.92% / 0.85%
     - 0.92% / 0.85%
   * - power at tt, workload run
     - 169.6 mW
     - 169.3 mW
   * - DRC
     - 0 markers in 236 rules
     - 0 markers in 236 rules
   * - mutants, whole draw and control
     - 28 of 30, 20 of 20
     - 29 of 30 (one more proved equivalent by sign-off, one set aside), 20 of 20
   * - cell area
     - 840,077 µm²
     - 839,990 µm²

The mutant draw of R63 keeps one survivor, 8, which ``make internal`` catches (``r14_signoff.rst``). Survivor 3
of the earlier draws is proved equivalent in the block in R64 (``r19_mutant_proof.rst``).

What stays open and what is weak
--------------------------------

- Insertion at ss, 3.477 ns, meets the 3.6 ns limit and misses the plan's aim of 3.3 ns.
- Hold in scan shift at ff is +0.084 ns and in functional mode at ff +0.099 ns, both thinner than in R58.
- The tap nets' detours on met1 to met3 remain: 9.3% of the trunk guides at global route and 5.3% of the routed
  trunk wire.
- The hole fill stage sees only the metal in the DEF. A hole that a net closes with a cell's internal metal would
  be found by sign-off's DRC alone.
- Of the weaknesses that ``r16_signoff.rst`` lists, two are closed: the trunk share at global route (R60) and
  survivor 3 of the mutant draw (proved equivalent in R64). The others stand as written there. The rule check of
  a routed block, which needed the project's router, now runs in openroad too, with the same lines.
