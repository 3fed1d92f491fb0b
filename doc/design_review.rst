Pune-LFE design review
======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later
on the plan alone. Each row below is a case that failed on the plan as it then stood, the change that answers it,
and the test or run that covers it. Bench runs are named as in ``design.json``. Where a row says "open", the
covering test or run has not passed yet, and the item stands in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A key in the CAM is refreshed after a sweep. The engine rereads only the bucket, misses the key there and
       learns it a second time, so after a move the DA hits two entries with different destinations.
     - serious
     - Every learn request carries its lookup's hit location. A CAM hit is refreshed or moved in place after its
       key is compared again. Only misses and way hits use the bucket read-modify-write.
     - bench run ``cam_overflow``
   * - DR-2
     - Software writes a 64-bit way as two 32-bit words ten cycles apart, and a learn between them leaves a valid
       static entry whose key is neither.
     - serious
     - MAC and CAM entries are reached only through holding registers and a command that the learn engine runs
       as one read-modify-write or one CAM write.
     - bench run ``commands``
   * - DR-3
     - A three-cycle read-modify-write serves 26 M requests/s against 39 Mpps, so under 16,384 new sources the
       queue never empties and the sweep is never granted.
     - serious
     - Two read-modify-writes of different buckets overlap. A miss that saw a full bucket and CAM is dropped at
       E7 without port 0. An overdue sweep step beats learning.
     - bench run ``sweep_load``
   * - DR-4
     - A stale label maps to an attachment-circuit context and is forwarded past split horizon, and an AC index
       of 600 is truncated into another VSI's context.
     - serious
     - The ingress word carries a kind bit checked against the descriptor's flag, and both indexes are range
       checked. Frames marked at E2 and frames with a group SA are dropped with their own reasons and never
       learned.
     - bench run ``context_checks``
   * - DR-5
     - ``presetn`` pulses while the core holds the acknowledge of a write, and every later access takes the
       acknowledge of the one before.
     - serious
     - The request, held values and acknowledge path are cleared only by the core reset. After ``presetn`` the
       bus state machine holds ``apb_pready`` low until request and acknowledge are both low.
     - bench run ``resets``
   * - DR-6
     - Leaf trees routed on met1 to met3 hold about half of the clock wire, so the trunk share cannot reach 90%.
     - serious
     - Every clock net that drives a clock buffer or clock gate is a trunk net, with the met4 to met5 range
       before global routing. Those that feed another trunk net take double width and spacing on met4; the tap
       nets, which drive only leaf clock gates and leaf buffers, keep the layers' own rule.
     - trunk share at global route (90.2%) and the rule script on the routed block (95.2%), run R19; in R40 the
       routed block holds 91.7%, while the guides at global route read 87.0%, which the routing stage reports
       as a miss and routes on; from R60, with the tap nets on the layers' own rule, 90.7% at global route and
       94.7% routed (``runs/r18_tap_nets.rst``)
   * - DR-7
     - In their unturned orientation, every macro has met4 pins on reserved tracks at any x offset.
     - serious
     - Every macro is turned by 90°, with its x chosen so that no reserved track crosses its met4 pin bands.
     - pin-access check at the floorplan, which fails on both bad floorplans in ``tests/cases/``, and the
       trial route of the macro pins, run R4
   * - DR-8
     - The bucket address reaches three edges of every MAC macro.
     - minor
     - The address budget counts these branches.
     - placed timing of the bucket address paths
   * - DR-9
     - The read-data budget left out setup, the bypass mux and macro skew, and the pins' 27.6 fF load limit.
     - minor
     - The budget is 4.0 ns, and the read data registers sit within 100 µm of the pins.
     - routed timing of the macro read paths and the capacitance check of the whole sign-off run, run R20
   * - DR-10
     - A new station's back-to-back frames were counted as learn drops.
     - minor
     - Duplicates have their own counter.
     - bench run ``learning``
   * - DR-11
     - About 38 descriptor bits have no use and fail the structure check as unread inputs.
     - minor
     - The interface document names each unread field and its reason, and the sign-off configuration lists them.
     - sign-off structure check on the final netlist, run R20
   * - clock insertion
     - The farthest sinks are about 4.8 mm from the clock pin, and an estimate gave 3.3 to 4.5 ns at ss against
       3.6 ns. The trial tree reached 3.69 ns, and the routed block 6.41 ns with 2.12 ns of skew.
     - serious
     - The first tree, by halves of the load count with feed inverters, came to 4.48 ns at ss with 0.66 ns of
       skew (run R40). It was replaced by the tree with two hubs and a star of spines that the plan describes
       (Clock tree), built after its stage budget and the reviews below.
     - clock report on the routed block of R62 in the whole sign-off run R63: 3.477 ns at ss, 1.875 ns at tt and
       1.257 ns at ff, skew 0.621 ns at ss (``runs/r18_tap_nets.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - ``presetn`` falls near the ``pclk`` edge at which the bus state machine loads a context write, so held
       address bits and the request load from changing inputs, and the core writes a mixed address. A core reset
       disturbs the unreset state machine the same way. Zero-delay simulation and timing checks cannot show it.
     - serious
     - Each reset reaches the ``pclk`` half of the handshake through its synchronizer and two further flops, as
       a synchronous clear. ``apb_pready`` is low while the synchronized ``presetn`` is low.
     - bench run ``resets`` for the behaviour, and the APB clear check (``make check-apb-clears``), which
       fails when a ``pclk`` flop of the handshake has an asynchronous reset
   * - SR-2
     - The macro's read data ends shortly after its next rising edge, and with 0.7 ns of skew a short read path
       can capture the next cycle's precharge value. Liberty has no arc for it, so hold signs off clean.
     - serious
     - A timing script checks at every corner that macro clock arrival plus the shortest read path exceeds the
       register's clock arrival plus hold, and delay cells or useful skew meet it.
     - macro read hold script on the routed block, worst margin +0.023 ns at the fast corner, run R40; it fails
       with the late-register constraints in ``tests/cases/``
   * - SR-3
     - A queued miss for K runs after software inserted K static into the CAM and a sweep freed a way, so K is
       learned a second time and the way copy wins over the static entry.
     - serious
     - Every table command discards queued learn requests for its key and those whose lookup read before the
       command completed.
     - bench run ``commands``
   * - SR-4
     - A move of K from context 1 to 2 arrives while a refresh of K from context 1 is queued, and is discarded as
       a duplicate. K stays at the old location.
     - serious
     - A request is a duplicate only when its destination matches too. A later destination replaces a queued
       one, or runs afterwards at the location of the request in execution.
     - bench run ``collisions``
   * - SR-5
     - The control-word flag is stored but reaches no result, so the queue manager cannot tell whether four
       control-word bytes follow the PW label.
     - serious
     - The result carries the flag in bit 30, next to the ingress kind in bit 31.
     - bench run ``context_checks``

Clock tree review
-----------------

The clock tree was rebuilt as a hub with a star of spines. Before it was built, a reviewer with no part in it,
given only the requirements and the plan, worked the farthest sinks, the macro read hold, the skew to the port
registers and the trunk share through it, computing from the kit's Liberty tables. Three cases failed on the plan
as it then stood; the macro read hold and the trunk share showed no failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT-1
     - The budget's port stage (0.168 ns, 0.100 ns slew) is a figure read from timing on the routed block of R40,
       not from the ss tables, where the ``buf_4`` driving cell gives 0.299 ns and 0.186 ns. Its leaf gate carries
       0.013 pF, the mean load, where the plan allows ten registers and 0.037 to 0.050 pF (0.52 to 0.57 ns). With
       both, a register at the farthest region reads 3.44 to 3.49 ns, not 3.20 ns, so about 0.1 ns stays for
       extraction instead of 0.3 ns.
     - serious
     - The budget names the source of the port stage and gives the bound at the gate's load limit beside the
       computed path. The tree stays as planned; the routed block is judged by the clock report on extracted
       wires at every corner.
     - clock report and ``make clock-budget`` on the routed block (``runs/r13_clock_tree.rst``)
   * - CT-2
     - The balance rule added a buffer to a region 0.2 ns early, but a ``clkbuf_16`` ahead of a region inverter
       adds only 0.28 to 0.36 ns at ss, since it sharpens the inverter's input slew and takes 0.031 pF off the
       spine. A region 0.21 ns early then ends 0.07 ns later than the latest, which raises the insertion.
     - moderate
     - The tree stage adds a balance buffer only for each full balance step (0.4 ns) by which a region lies under
       the latest one, so that a buffered region stays at or under the latest.
     - tree stage log and clock report on the routed block (``runs/r13_clock_tree.rst``)
   * - CT-3
     - The output budget of 6.0 ns leaves out the launching register's clock arrival: with the result register
       clocked at 3.0 ns, only about 3.0 ns would stay to reach the pin.
     - minor
     - The plan now says that port budgets count from the registers' mean clock arrival, as the constraints
       already set them after the tree is built.
     - sign-off timing in both modes on the routed block, which times ports against the mean arrival

Two-hub tree review
-------------------

The tree then took a second hub in the east, so that no spine runs the 2 mm to the far east regions that broke the
slew limit with one hub. A reviewer with no part in it, given only the requirements and the revised plan, worked
the same cases from the kit's Liberty tables. Two cases failed on the plan as it then stood; the macro read hold,
the skew to the port registers, the slew of every stage at the hub buffer counts as built, and the trunk share
showed no failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT-4
     - The plan said each trunk inverter carries about half the hub buffers, and its budget gave only the west
       hub's path. With half of 33 hub buffers on 2.2 mm of east trunk, the east trunk inverter carries 0.66 pF and
       the farthest east register reads 3.59 ns; with all 33, 0.78 pF, 0.82 ns of slew and 3.74 ns.
     - serious
     - The plan gives the hub buffer count of each hub (26 west, 7 east, from the sector cut of each hub's
       regions) and both hubs' farthest paths in the budget: the east trunk inverter carries 0.58 pF and its
       farthest register reads 3.53 ns.
     - tree stage log (hub buffer counts), clock report and slew at ss on the routed block (``runs/r15_two_hubs.rst``)
   * - CT-5
     - Region nets drive clock gates and leaf buffers, so they are trunk nets routed on met4 and met5, yet the
       budget priced their wire at 0.20 fF/µm. At the spines' measured 0.245 fF/µm the farthest region carries
       0.28 pF and the farthest west register reads 3.54 ns, not 3.49 ns.
     - moderate
     - The budget takes every tree wire at 0.245 fF/µm. The region cut keeps its 0.25 pF estimate at 0.20 fF/µm,
       and the plan says that a region so cut carries about 0.28 pF once routed.
     - ``make clock-budget`` and the clock report on the routed block (``runs/r15_two_hubs.rst``)

The review priced every wire as the flow's own extraction reads it. Sign-off's extraction of the first two-hub
block (run R53) read 0.719 pF on the east trunk, where the flow read 0.601 pF, and 0.762 ns of slew at the seven
east hub buffers, over the 0.75 ns limit. The east hub was moved to 2,300 µm and both trunk inverters to the
middle of their trunks, and the whole sign-off run R58 on the block of R57 reads no pin over the limit
(``runs/r16_signoff.rst``).

Review of the first full pass
-----------------------------

The landed project was read after the whole sign-off run R40, with nothing run, and six items were filed against
the routed block and its records. Each row gives the item, the change and the run that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Clock insertion 4.48 ns at ss against the 3.6 ns limit. Every build shared one structure of ten inversions
       and about 6,400 leaf cells, while the slow Liberty gives about 0.29 ns for a ``clkinv_16`` into 1 mm of
       clock wire.
     - serious
     - A stage budget from the Liberty tables in the plan (Clock tree, Budget), and a tree of a different kind
       built after it: two hubs, each with a star of spines, reviewed before it was built (the two reviews
       above).
     - clock report in the whole sign-off run R63 on the block of R62: 3.477 ns at ss, 1.875 ns at tt, 1.257 ns
       at ff (``runs/r18_tap_nets.rst``); the plan's aim of 3.3 ns at ss is not met
   * - C-2
     - Macro read hold met by a clock gate and a ``clkbuf_16`` at each macro clock pin, which made those pins
       late sinks, with +0.023 ns of margin at ff.
     - serious
     - Read hold is met on the data side: a ``dlygate4sd3_1`` at each read data driver, and the macro clock
       gates are plain leaf cells (plan, Macro read hold).
     - macro read hold script in R63: +0.196 ns at ff and +0.667 ns at ss beyond its own 0.05 ns margin
   * - C-3
     - The README said that the block was signed off while the clock report failed.
     - serious
     - The README states the verdict of the last whole run as that run printed it.
     - README, from R63 (``SIGNOFF PASS``, every own script passing)
   * - C-4
     - Survivors 3, 8 and 22 of the mutant draw had neither a test nor a proof.
     - moderate
     - Survivor 22: the ``collisions`` run moves stations onto contexts 0 and 511. Survivor 8: an internal check
       that each reset synchronizer releases on its second clock edge. Survivor 3: an equivalence proof in the
       whole block from reset.
     - R43 (22 killed by the bench, ``runs/r12_signoff.rst``), ``make internal`` in CI (8, which the sign-off
       mutants check still counts as a survivor), R64 (3 proved equivalent, ``runs/r19_mutant_proof.rst``)
   * - C-5
     - The hand-off LEF listed every drawn shape (about 300 MB) with no opening on the reserved met4 tracks, and
       the hand-off constraints sourced a helper that a chip flow does not have.
     - serious
     - An abstract with pins and obstructions that leaves the reserved tracks open outside the macros, and
       stand-alone constraints of both modes; both are checked in ``make handoff``.
     - ``make handoff`` in the release run R65, every check passing (``runs/r20_release.rst``)
   * - C-6
     - Thin margins: 0.04 ns of skew under its limit, and a trunk share of 87.0% at global route.
     - moderate
     - Aims of 0.6 ns of skew and 90% of trunk share at global route; the tap nets keep the layers' own rule
       (plan, Trunk nets).
     - R60 and R63: trunk share 90.7% at global route and 94.7% routed; skew 0.621 ns at ss, 0.079 ns under
       the limit and 0.021 ns over the aim

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The clock report read the router's extraction, while sign-off, the hand-off SPEF and the Liberty model read
       the kit's rules: 3.477 ns at ss on the report against 3.584 ns on sign-off's style of extraction with the
       driving cell, 16 ps from the limit.
     - serious
     - ``make parasitics`` extracts the routed block in openroad with the kit's rules of each corner, as sign-off
       does; the clock report and the hand-off read those SPEF files. Insertion is measured from the clock pin, at
       the transition that the constraints' driving cell gives there, and with that cell's delay, which the report
       judges (plan, Budget; item L-1).
     - release run R78: the report reads 3.411 ns from the pin and 3.584 ns with the driver at ss; the hand-off
       check holds the model's clock latency to the report within 25 ps at each corner, and refuses a report on
       other parasitics with insertion 100 ps late (``runs/r25_release13.rst``)
   * - R-2
     - The timing model covered functional mode only and held no bounds for ``rst_n`` and ``presetn``.
     - serious
     - Each corner gets a scan shift model, written in a session of its own; the functional models' ``rst_n`` and
       ``presetn`` arcs are written again from the bounds that the constraints set, without the capture clock's
       latency.
     - ``make handoff`` in R78: both modes and both reset ports checked against the flat block within 25 ps at
       every corner; a 100 ps shift of the ``rst_n`` bound and of a ``scan_in`` arc are refused
   * - R-3
     - The README called releases tagged that a fresh clone shows no tag of, and no record gave the checksums
       behind "byte for byte".
     - moderate
     - Releases are named by commit; tags are stated as local to the original repository. The release record gives
       the SHA-256 of the final netlist, the DEF and each hand-off view.
     - ``runs/r25_release13.rst``
   * - R-4
     - The README gave 29 of 30 mutants, where sign-off on another machine gave 28 of 30, with survivor 3 left
       undecided beside survivor 8.
     - moderate
     - The README gives the count as the release run's sign-off gave it, names both survivors, and points to the
       project's proof of survivor 3.
     - README, from R78; ``runs/r19_mutant_proof.rst``

Review of release 1.4
---------------------

The landed release 1.4 was read, with nothing run, and two items were filed against its clock report and its
interface specification. Each row gives the item, the change and the run that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The clock report's verdict compared only insertion from the pin with the 3.6 ns limit, which the plan holds
       with the driving cell's delay; on release 1.4 the driver adds 0.181 ns at ss, so a tree up to that much
       over the limit would have passed.
     - moderate
     - The report judges insertion with the driver for both clocks at every corner, beside skew, and prints the
       figure from the pin; a ``buf_2`` on the clock pin is a bad case that must fail on the figure with the
       driver alone.
     - R88: the report passes on release 1.4's block at every corner, 3.552 ns with the driver at ss; under the
       ``buf_2`` case it fails at 3.757 ns with the driver and 3.458 ns from the pin
       (``runs/r28_clock_report_driver.rst``)
   * - L-2
     - The interface specification left open or misstated the read-back of a cleared way's key, the wait states
       of an access during a core reset, ``CMD`` after ``OP`` 0 and 7, ``CMD_STATUS`` bits 24:2 after other
       commands, which requests a table command discards, the pass length under table commands, what a removal
       clears, the DA of drop reasons 6 and 7, merging against a full queue, where the sweep starts and resumes,
       queued requests after ``CTRL.LEARN`` is cleared and when a ``SWEEP_STEP`` write applies; design review
       CT-2 gave a balance step of 0.5 ns where 0.4 ns is in use.
     - minor
     - The interface specification states each point (Result's drop reasons, Learning and aging, Registers,
       Table commands, Resets, Requests that meet), the integration notes' Resets table agrees, and CT-2 gives
       0.4 ns.
     - documents only; no run
