R79 to R85: clock insertion and skew after release 1.3
======================================================

Release 1.3 (R78) left three of its own targets open: clock power at tt with the workload at most 35.8 mW (47.81
signed off), insertion at ss at most 3.3 ns from the clock pin (3.411 ns) and skew at most 0.6 ns at every corner
(0.641 ns at ss). The three attempts of ``r24_clock_power.rst`` aimed at the gate copies' power and left the tree's
insertion and skew as they were. The runs below aimed at insertion and skew, and judged each candidate by the
committed ``make clock-figures`` on the tree stage and on the routed block after the clock balance stage (flow's
extraction, ss for insertion and skew, tt with an input activity of 0.1 for power), and the chosen one by the
clock report on sign-off's extraction of the final block.

The candidates ran in scratch builds from copies of R79's placement, each with the flow's stage scripts run
one after another with four threads; only the settings changes of R83 and R84 and the slew sizing change of R85
were committed. The stage-by-stage arrivals, slews and net loads quoted below were read in scratch timing
sessions (openroad, the slow Liberty, the final database with sign-off's SPEF or the flow's extraction); their
script is not in this repository.

R79: release 1.3 again, and where its clock time goes
-----------------------------------------------------

``make final`` from commit 77c5197 with an empty build folder gave release 1.3's final netlist and DEF byte for
byte (SHA-256 ``2acf38c2...`` and ``a7de8fab...``, ``r25_release13.rst``), and ``make clock-report`` gave R78's
figures: 3.411 ns from the pin at ss, 3.584 ns with the driving cell, 0.641 ns of skew.

The latest register of the final block at ss, on sign-off's SPEF, lies in a region of the east hub:

.. list-table:: Latest clock path of R79 at ss, sign-off's extraction
   :header-rows: 1

   * - Stage
     - Arrival at its output (ns)
     - Delay (ns)
     - Output slew (ns)
   * - driving cell to the root's input
     - 0.173
     - 0.173
     - 0.222
   * - trunk root
     - 0.653
     - 0.480
     - 0.464
   * - east trunk inverter
     - 1.428
     - 0.775
     - 0.695 (0.747 on the other edge)
   * - hub buffer
     - 2.060
     - 0.632
     - 0.218
   * - spine driver
     - 2.534
     - 0.474
     - 0.459
   * - region inverter
     - 3.064
     - 0.530
     - 0.389
   * - leaf clock gate (``u_mac_table.g_macro[2].u_lookup_gate``)
     - 3.584
     - 0.520
     - 0.163

Three findings:

- Sign-off's extraction reads the east trunk inverter's net at 0.650 pF of wire (0.099 pF of it coupling), where
  the flow's extraction for timing read 0.528 pF. The east hub buffers' inputs are 0.108 ns later there (1.428
  against 1.320 ns) with 0.747 ns of slew against 0.621. The west hub's are 0.04 ns later. This is most of the
  0.11 ns by which the final clock report exceeds the routed block's figure in the flow.
- On sign-off's SPEF the 6,407 gate copies take 0.375 ns from clock to gated clock on average at ss, and the 211
  leaf buffers (``clkbuf_8``, up to 16 registers within 80 µm) 0.321 ns; a leaf buffer with one register takes
  0.288 ns. The block's earliest register, ``u_mac_table.g_macro[4].bypass``, sits behind one, 0.067 ns ahead of
  the next.
- After routing, the regions' mean arrivals spread over 0.52 ns after the clock balance stage (2.915 to 3.435 ns by
  the flow's extraction). The balance step of 0.5 ns gives a buffer only to regions 0.45 ns early or more,
  while a ``clkbuf_16`` ahead of a region inverter adds only 0.28 to 0.36 ns.

Global route was tried as the judge on R79 alone: with the extraction rules' layer values, the global routes read
the latest register at 3.157 ns and 0.668 ns of skew, where the routed block read 3.475 ns and 0.621 ns by the
flow's extraction, so the clock balance stage's routed block judged the candidates below.

R80: one root inverter for each trunk (insertion)
-------------------------------------------------

Each trunk got its own ``clkinv_16`` at the pin, so that neither root drives the other trunk's wire. Tree stage,
estimated wires with the extraction rules' values: the constraints' ``buf_4`` driving cell then drove two
``clkinv_16`` inputs, the transition at the roots rose from 0.218 to 0.429 ns and the arrival there from 0.171 to
0.332 ns, and the latest register moved from 3.147 to 3.253 ns. Not routed.

R81 and R82: lighter spines, and lighter spines and regions (insertion)
-----------------------------------------------------------------------

.. list-table:: Tree stage and routed block after clock balance, against R79's own stages
   :header-rows: 1

   * - Figure
     - R79
     - R81: spines at most 0.40 pF
     - R82: spines 0.40 pF, regions 0.20 pF
   * - hub buffers / spines / regions
     - 31 / 93 / 288
     - 54 / 162 / 288
     - 62 / 185 / 341
   * - latest register at the tree stage, extraction rules' values (ns)
     - 3.147
     - 3.308
     - 3.195
   * - routed: insertion with the driving cell, ss (ns)
     - 3.475
     - 4.022
     - 3.825
   * - routed: skew, ss (ns)
     - 0.621
     - 0.939
     - 0.819
   * - routed: clock power, tt, activity 0.1 (mW)
     - 46.93
     - 54.73
     - 57.81

The lighter spines nearly doubled the hub buffers, whose inputs load the two trunk inverters, which are already
the slowest stages; routing took 16 minutes against 4. Both were worse on every figure. Not carried further.

R83 and R84: finer balance steps, and leaf buffers matched to the gate copies (skew)
------------------------------------------------------------------------------------

R83 set the balance step to 0.4 ns in the tree stage and the clock balance stage. R84 made the leaf buffer a
``clkbuf_4`` over at most 10 registers within 60 µm, the gate copies' rule, in place of a ``clkbuf_8`` over 16
within 80 µm: by the ss tables a ``clkbuf_4`` takes about 0.03 ns more than a ``clkbuf_8`` at such loads, and
at a gate copy's load it stays under the copy's delay (0.496 against 0.539 ns at 0.03 pF).

.. list-table:: Routed block after clock balance, ss for insertion and skew, tt (activity 0.1) for power
   :header-rows: 1

   * - Figure
     - R79
     - R83: step 0.4 ns
     - R84: matched leaf buffers
     - R85: both
   * - leaf buffers / balance buffers added after routing
     - 211 / 21
     - 211 / 29
     - 294 / 4
     - 294 / 13
   * - region means after clock balance (ns)
     - 2.915 to 3.435
     - 2.963 to 3.432
     - 2.847 to 3.365
     - 2.969 to 3.356
   * - insertion with the driving cell (ns)
     - 3.475
     - 3.468
     - 3.397
     - 3.411
   * - skew (ns)
     - 0.621
     - 0.599
     - 0.621
     - 0.521
   * - clock power (mW)
     - 46.93
     - 47.14
     - 45.78
     - 45.97
   * - all power (mW)
     - 105.90
     - 105.99
     - 102.91
     - 103.76

R85: both, to the final block
-----------------------------

R85 took both changes on to the final block. Its slew sizing stage stopped: after three rounds of diodes, two
nets still broke the side-area rule on met4 (ratios 490 and 665 against 400), the net of input port
``desc_data[20]`` and the enable net of the ``u_mac_table.g_macro[4].u_port0_gate`` copies. The stage now splits
such nets by a buffer halfway from the driver, or from the port's pin, to the loads' middle, as the routed repairs
already did (commit 4fa7751); the copies, held under dont_touch for their size, are let go for the insertion
only. The stage then ended with no antenna violation and no signal on met5.

.. list-table:: Clock report of R85's final block, ss, sign-off's extraction
   :header-rows: 1

   * - Figure
     - R79 (release 1.3)
     - R85
   * - insertion from the clock pin
     - 3.411 ns
     - 3.371 ns
   * - with the driving cell
     - 3.584 ns
     - 3.552 ns
   * - skew
     - 0.641 ns
     - 0.552 ns
   * - earliest register
     - ``u_mac_table.g_macro[4].bypass``
     - ``u_mac_table.g_macro[4].bypass``

Skew is within the 0.6 ns target. Insertion from the pin is 0.071 ns over the 3.3 ns target: the latest regions
now hang on the east hub, whose spines start 0.12 ns after the west hub's on sign-off's extraction, for the
cause found under R79. Moving the east trunk inverter further east would load the shared root and slow the west
hub by about as much as it gains (about 0.02 ns by the Liberty tables at the measured loads), so it was not run.
The release builds of both changes are R86 and R87 (``r27_release14.rst``); R87, with a port hold stage added,
is release 1.4.

Outcome for insertion
---------------------

R80 to R82 were the attempts at insertion. Each judged a change at the tree stage and, where it read no worse
there, on the routed block; none came within 3.3 ns, and the best figure is R85's 3.371 ns from the pin, 0.040
ns under release 1.3's. The trunk stages are cell-bound: no cell of the library drives 0.5 to 0.7 pF faster than
a ``clkinv_16`` (``inv_16``, ``buf_16`` and ``clkbuf_16`` take 0.1 to 0.3 ns longer by the ss tables at those
loads), two roots overload the port's driving cell, and lighter spines load the trunks with hub buffers. The
target stays open in ``signoff/pending``. Ideas not run: parallel drivers on the trunk nets, which the
equivalence and structure checks of a netlist would have to accept, and a third hub near the east end of the
band.
