R33 to R41: sign-off's extraction in the flow, feed inverters in the clock tree, and the last slews
==============================================================================================

R32 left the slew part of ``electrical`` open at sign-off, with 66 pins over the 0.75 ns limit at ss, four signal
nets on met5 and 4.50 ns of clock insertion at ss. R33 to R39 are trial builds in folders of their own, each
judged with ``signoff run --only`` and the project's own scripts. R33 to R37 built the working tree on commit
e3907d4; R38 is commit 3ee0f67 and R39 a trial of the change that became commit 1497af6. R40 is the whole sign-off
run of commit 1497af6 (``r12_signoff.rst``), and R41 a trial on it.

The causes
----------

On the routed block of R32, the flow's extraction with the platform's pattern rules read no pin over the slew
limit at ss, and sign-off's rules with its via cut resistances read 42 on the same wires, with setup 0.37 ns
worse (a session of the router with each set of rules, ss libraries only). The routed repairs therefore passed
slews that sign-off failed.

The clock path to the latest macro pin, read with sign-off's parasitics of R32, ran through a trunk and three
branch levels whose inverters each drove 0.5 to 0.7 pF: the trunk inverter at the pin drove 2.4 mm of wire,
and each branch inverter the wires to all four of its children. Each such stage took 0.75 to 0.86 ns at ss, with
0.6 to 0.75 ns of slew, and the branch inputs of depth 3 were among the slew misses.

The four signal nets on met5 were each a short met5 patch between two met4 to met5 vias, on nets that carry
antenna diodes: the router's own antenna cure bridges a met4 wire over met5.

Builds
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R33
     - every stage and check extracts with sign-off's rules and via cut resistances; a feed inverter beside
       the parent of each branch cell of depth 1, 3 and 5; a trunk repeater halfway
     - sign-off: setup +0.515 ns at ss, hold +0.147 ns; 5 slew pins over at ss, all on one gate copy's net; clock
       slew 511 ps at tt on the same net (clocks fails). Clock report 4.566 ns insertion and 0.715 ns skew at ss,
       with sign-off's rules now in the script. A register 517 µm from its gate copy: legalizing the tree's cells
       had pushed it across a macro out of its channel
   * - R34
     - a region whose loads span over 350 µm is split into up to four pieces, each with an inverter of its own
     - the latest region came out at 4.76 ns mean arrival, against 4.27 ns in R33, since the branch inverters
       then drove the pieces' wires too; dropped
   * - R35
     - the clock balance stage takes the tree stage's balance buffers out of regions that come out late
     - nothing taken out: the latest region (4.27 ns) had no balance buffer, so the block is that of R33; kept as
       a guard
   * - R36
     - a register more than 160 µm from its leaf cell gets a copy of that cell beside it, after the tree and
       again after the repairs; signal nets on met5 routed again without the router's antenna cure, and the
       antennas then cured by a diode repair of the whole block
     - clock report 4.475 ns and 0.658 ns at ss, 1.678 ns and 0.234 ns at ff; rule script passes (91.8% trunk
       share, no signal net on met5). Sign-off: slack, clocks and antenna pass, setup +0.391 ns, hold +0.142 ns;
       3 slew pins over at ss, all on the ``scan_mode`` net to a reset bypass mux (1.385 ns). The diode repair
       read the global routes and added 1,957 diodes for three violating nets
   * - R37
     - in place of the whole-block diode repair, a diode beside each input pin of each net that breaks the
       antenna rule, up to three rounds, and the router's own cure for what is left
     - scan shift repair of R36's balanced block: seven nets reached met5 and none after one pass; three
       antenna violations, then three, one and one after rounds of 3, 6 and 7 diodes in all; the router's cure
       left no violation and no signal net on met5
   * - R38
     - commit 3ee0f67: ``scan_mode`` let go for the whole functional repair, so that its slew counts
     - sign-off: setup -0.775 ns at ss (27 endpoints), since the repair chased paths through the reset bypass
       muxes that no mode has, and the ``scan_mode`` net still at 1.386 ns of slew. A rebuild of the commit in
       ``build/lfe`` gave a DEF equal byte for byte to the trial's
   * - R39
     - case analysis kept for the timing repair; then ``scan_mode`` let go for one repair of slew and load
       with a 10% margin, the new buffers placed and the changed nets routed
     - on R38's scan shift block: the last step found 5 slew misses, the ``scan_mode`` net among them at
       1.34 ns, and put 20 buffers on 13 nets; the flow then read no pin over the slew limit, setup +0.40 ns
       and hold +0.15 ns, no signal net on met5 and no antenna violation
   * - R41
     - a feed inverter for the region inverters too (depth 7), with a third trunk inverter to keep the edge
     - the latest region came out at 4.68 ns mean arrival against 4.28 ns in R40, since the extra stages cost
       more than the lighter sub-tap nets saved; stopped after the clock balance stage and dropped
