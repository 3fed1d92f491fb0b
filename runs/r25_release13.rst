R78: release 1.3
================

Release 1.3 was tried as a new user would: a clean clone of commit 8121f90 into a new folder, with an empty build
folder, on a machine whose earlier build folders were gone. The block is release 1.2's: the three attempts at the
clock power (R75 to R77, ``r24_clock_power.rst``) did not reach a candidate within its targets, so the layout
scripts are those of release 1.2. What changes is the hand-off and the clock report (findings R-1 and R-2 of the
review of release 1.2, ``doc/design_review.rst``).

.. list-table:: Steps and wall times
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make final``
     - exit 0; synthesis to GDS
     - 54 min 25 s
   * - ``make signoff SIGNOFF_ARGS=--release``
     - exit 0; ``SIGNOFF PASS lfe: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record of R70
       met (17 of 17), every own script passing
     - 71 min 53 s, beside the hand-off for most of it
   * - ``make handoff``
     - exit 0; every view built, every check and bad case passed
     - 46 min 10 s, beside sign-off

The final netlist and DEF are byte for byte those of release 1.2 (R72) and R62:

.. list-table:: SHA-256 of the final netlist and DEF (``build/lfe/final``)
   :header-rows: 1

   * - File
     - SHA-256
   * - final ``final/lfe.v``
     - ``2acf38c274923c22b067c2ae70e495a522411d34a2b939d1fd4e9b7cc4ffebfa``
   * - final ``final/lfe.def``
     - ``a7de8fabee16403613fdcfdd42df1b4e4167bfa3c4242a83d5c36b6675fb230e``

.. list-table:: SHA-256 of the hand-off views, from ``build/lfe/handoff/manifest.csv``; the GDS stream holds its date
   :header-rows: 1

   * - File
     - SHA-256
   * - ``lfe.def``
     - ``a7de8fabee16403613fdcfdd42df1b4e4167bfa3c4242a83d5c36b6675fb230e``
   * - ``lfe.gds``
     - ``71edbe4d83b68911731e070c750755c4d48f50256f99fa44e0d6759a4d0161e9``
   * - ``lfe.lef``
     - ``63030256edfb7ef29c9849c2fc1bff0f04d148e9ad741928990d6e9e0a936c2d``
   * - ``lfe.v``
     - ``2acf38c274923c22b067c2ae70e495a522411d34a2b939d1fd4e9b7cc4ffebfa``
   * - ``lfe_ff_n40C_1v95.lib``
     - ``4767014bb811b9e6f28675803b24773d85f65c24eb8065b7b204860bb911cd71``
   * - ``lfe_ff_n40C_1v95.spef``
     - ``53f5303f517b75df8d4c6b7a1bffed2053a19c5364df634260a8b962eca74955``
   * - ``lfe_func_standalone.sdc``
     - ``f93877adf99af31e0a2684d48d0d9e5ad6c747a6cc26234773ad6d8b2d1d0bdc``
   * - ``lfe_pwr.v``
     - ``6da117816324951225b74ea60f46e29bc76beb967c18f56cba413b80e816e977``
   * - ``lfe_scan_shift_ff_n40C_1v95.lib``
     - ``51b1f789370bd211428612c6a6541f8974da0010a6d708f54149778023557bbd``
   * - ``lfe_scan_shift_ss_100C_1v60.lib``
     - ``3cf7b95941795621f4ea0bbfcd5a7fbeac65ebf88e66ff3548ff5c872891564e``
   * - ``lfe_scan_shift_standalone.sdc``
     - ``646ab88f65a3f8b7012a3a4a732de82c2910b6aae05319813b6f13a7d2618ca0``
   * - ``lfe_scan_shift_tt_025C_1v80.lib``
     - ``8b835c88bfa29d08176d4e754866646c219651734a7a1376096502d828a0147c``
   * - ``lfe_ss_100C_1v60.lib``
     - ``719ce39b277c6d433f9dc4cda129ee95306c96f685e311f61d4b412d2ee981fe``
   * - ``lfe_ss_100C_1v60.spef``
     - ``9ff9f45fe81ad65ace13c0aa89509018d705c58a43ae027f3e1d326f77d60353``
   * - ``lfe_tt_025C_1v80.lib``
     - ``70422441e67bf39e58cc7317501ac31674994fa3a9be07f9f6e806ae2a22130f``
   * - ``lfe_tt_025C_1v80.spef``
     - ``523a5c80b1314fe3ea9a08cf61cc070c8621b0eb2e9ec2bbcbd1797a4a7f778f``
   * - ``rules/flow/kit.tcl``
     - ``aabb5e13898834d9b80b3280d452f29d6a29f33255251dc8bcd09db0c26ee559``
   * - ``rules/flow/rules.tcl``
     - ``38de4c8dd25f30df3b2864a817688f57787032de0edb07c6bbbe214f03f8ba32``
   * - ``rules/flow/settings.tcl``
     - ``b85c5dd8e54b582db7b1219a2f39861304205d6585babe55b05a0b99a574de56``
   * - ``rules/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef``
     - ``526d7465a5a8b02e329544b6c4595cbfb3277ec6995d396efaca1d19884b7878``
   * - ``rules/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib``
     - ``37b296f426e815120a845b028c849767048ae3771557054ef76bc2be1c27c0db``
   * - ``rules/rules/clock_trunk.tcl``
     - ``894d06ae714287ca5f722237b4b882eb52df4221e14a77c2c4e4106a5d750aa0``
   * - ``rules/rules/padding.tcl``
     - ``6c6122cd2f745cad3f7da37d35de3275987806d259c0497e35754cd6099f1bcb``
   * - ``rules/rules/reserved_tracks.tcl``
     - ``e24cbb368b62bdd161f57636370d5d00d3edf7fe87c8a385df32a1c08c21d885``
   * - ``rules/scripts/check_rules.tcl``
     - ``744e0b99e79e015a5566f4da36aa1af9b0d808a54352534bfadebf7e3e4d0bf6``
   * - ``rules/tools/pnr_hooks.tcl``
     - ``f49b14ac54db5c53f7a6282622b3a2057ac17f1fcb74d0f9e2c9ed4742273b32``

Release 1.2's record gave no checksums. Its DEF, ``lfe.v``, LEF and final netlist are those above, as the
release 1.2 build's manifest gave them (DEF ``a7de8fab...``, netlist ``2acf38c2...``).

Before and after
----------------

.. list-table:: Release 1.2 (R70, R72) against release 1.3 (R78)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target of 1.3
   * - verdict
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - pass
   * - ``power_mw`` (tt, workload)
     - 169.34
     - 169.34
     - at most 157.3: missed
   * - ``clock_power_mw``
     - 47.81
     - 47.81
     - at most 35.8: missed
   * - gate copies (final netlist)
     - 6,394 (R74)
     - the same netlist
     - \-
   * - setup, func, ss (sign-off)
     - +0.541 ns
     - +0.541 ns
     - at least +0.4
   * - hold, ff, func / scan shift (sign-off)
     - +0.099 / +0.084 ns
     - +0.099 / +0.084 ns
     - at least +0.08
   * - clk insertion at ss, router's extraction, with the driving cell
     - 3.477 ns
     - not the report's figure any longer
     - \-
   * - clk insertion at ss, kit's rules (as sign-off), from the pin / with the driving cell
     - 3.584 ns with the driving cell (README, known limitations)
     - 3.411 / 3.584 ns
     - at most 3.3 from the pin: missed; at most 3.6 with the driving cell: met
   * - clk insertion at tt and ff, from the pin / with the driving cell
     - 1.875 / 1.257 ns with the driving cell
     - tt 1.863 / 1.966 ns; ff 1.248 / 1.322 ns
     - at most 3.6 with the driving cell: met
   * - clk skew at ss / tt / ff
     - 0.621 / 0.344 / 0.237 ns (router's extraction)
     - 0.641 / 0.305 / 0.200 ns (kit's rules)
     - at most 0.6: missed at ss
   * - mutants (sign-off)
     - 29 of 30 (R70)
     - 28 of 30; survivors 3 and 8
     - sign-off's bar of 85%: met

The layout being unchanged, macro read hold, clock slew, trunk share, reserved tracks, padding, met5 and IR drop
are those of release 1.2; the own scripts of ``make signoff`` passed on them again in this run.

Hand-off
--------

The hand-off SPEF of each corner is now openroad's extraction with the kit's rules, as sign-off extracts, and
the clock report reads the same files. Each corner's functional and scan shift models are written in sessions of
their own. The functional model's ``rst_n`` and ``presetn`` arcs are written from the bounds of the constraints.
The hand-off check, at ss, read the model's clock latency against the flat block (ns, late rise edge 3.153 against
3.154), and held it to the clock report within 25 ps at each corner. Its bad cases were refused: a setup arc, the
``rst_n`` bound and a ``scan_in`` arc each 100 ps late, and a clock report on other parasitics with insertion
100 ps late.

Mutants
-------

Sign-off's mutants check gave 28 of 30 (93.3%) here, where R70 gave 29 of 30 on the same RTL and bench: its own
proof left survivor 3 (``rtl/lfe_learn.sv``, ``active_op == OP_WRITE_CAM`` stuck at 1) undecided in this run, as
well as survivor 8 (``rtl/lfe_reset_sync.sv``, the core reset synchronizer's first stage stuck at 1). The
project's proof of survivor 3 (``r19_mutant_proof.rst``) stands beside it. Survivor 8 is caught by the internal
checks, not by the locked bench.

Excerpt of ``build/lfe/signoff_run.log``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3028 s
           note: survivor 3 (all): rtl/lfe_learn.sv:615: 'active_op == OP_WRITE_CAM' stuck at 1, in the logic of u_learn.command_state_next
           note: survivor 8 (all): rtl/lfe_reset_sync.sv:14: u_apb.u_core_reset_sync.first_stage stuck at 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Open and weaknesses
-------------------

- Clock power, insertion from the pin at ss and skew at ss miss release 1.3's targets; they stand in
  ``signoff/pending`` with their figures (``r24_clock_power.rst``).
- Skew at ss reads 0.641 ns on the kit's rules, against 0.621 ns on the router's extraction; both are within
  the specification's 0.7 ns.
- The gate ``u_context.u_ram.u_port0_gate.u_cell`` drives nothing after the tree step copied its loads to gates
  near them; it stays in the netlist as a dead clock gate.
- The tree stage's estimates read 26 pF of clock wire where extraction reads 71 pF (R74), so tree-stage power
  figures read low.
- Tags ``v1.0`` to ``v1.2`` exist only in the original repository; a fresh clone holds none, so releases are
  named by commit.
