R86 and R87: release 1.4
========================

Release 1.4 is the block with the matched leaf buffers and the 0.4 ns balance step of R83 to R85
(``r26_clock_skew.rst``). It was built twice, as a new user would: a clean clone into a new folder, with an empty
build folder.

R86: commit 4fa7751
-------------------

``make final`` ended with exit 0 in 20 min 34 s, and ``make signoff`` (which records) in ``SIGNOFF PASS lfe: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``, every own script passing; ``make handoff``
passed beside it. Its figures went into ``runs/signoff.csv`` (commit a2f04ce). Against release 1.3 it gave back
one margin: hold at ff in scan shift read +0.069 ns, under the +0.08 ns that release 1.3's targets keep, on the
path from ``scan_in[6]`` to ``u_apb.response_data[18]``. The scan constraints budget the scan ports from the
register nearest the mean clock arrival, which sign-off found on its own extraction (``u_cam.g_key[5].key[41]``,
1.104 ns at ff), while the capture register's clock came 0.109 ns later through the east hub. The scan repair
stage had read 0.14 ns there, and the router's timer on sign-off's own SPEF 0.106 ns with another reference
register. R86 is not a release.

The port hold stage (commit 933ce26, ``doc/plan.rst``, Routing and repair) now times scan shift at ff on the kit's fast
extraction with the constraints read after the parasitics, and puts a ``dlygate4sd1_1`` ahead of each register
input that a scan port reaches with under 0.20 ns of hold by its own timing. On R86's block it read six such
inputs, from 0.127 to 0.186 ns, and left none.

R87: commit 933ce26, the release
--------------------------------

.. list-table:: Steps and wall times
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make final``
     - exit 0; synthesis to GDS; the port hold stage put in six delay cells
     - 22 min 41 s
   * - ``make signoff SIGNOFF_ARGS=--release``
     - exit 0; ``SIGNOFF PASS lfe: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record of R86
       met (17 of 17), every own script passing
     - 35 min 34 s, beside the hand-off for most of it
   * - ``make handoff``
     - exit 0; every view built, every check and bad case passed
     - 24 min 1 s, beside sign-off

.. list-table:: Release 1.3 (R78) against release 1.4 (R87), sign-off and the own scripts
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3
     - Release 1.4
   * - ``power_mw``, tt, workload, 8 mW assumed a macro
     - lower than release 1.2 by as much as the clock power
     - 169.34
     - 168.05
   * - ``clock_power_mw``
     - at most 35.8 (missed)
     - 47.81
     - 46.72
   * - ``combinational_power_mw`` / ``sequential_power_mw``
     - \-
     - 13.8 / 8.3
     - 13.57 / 8.30
   * - gate copies / leaf buffers, tree stage (R79 and R85)
     - \-
     - 6,394 / 211
     - 6,393 / 294
   * - insertion at ss from the clock pin, own clock report, kit's rules
     - at most 3.3 ns (missed)
     - 3.411 ns
     - 3.371 ns
   * - insertion at ss with the driving cell
     - at most 3.6 ns
     - 3.584 ns
     - 3.552 ns
   * - insertion at tt / ff with the driving cell
     - at most 3.6 ns
     - 1.966 / 1.322 ns
     - 1.950 / 1.316 ns
   * - skew at ss / tt / ff, own clock report
     - at most 0.6 ns
     - 0.641 / 0.305 / 0.200 ns
     - 0.552 / 0.282 / 0.186 ns
   * - skew, sign-off's ``clock_skew_ns``
     - \-
     - \-
     - 0.526 ns
   * - setup at ss, functional
     - at least +0.4 ns
     - +0.541 ns
     - +0.481 ns
   * - hold at ff, functional / scan shift
     - at least +0.08 ns
     - +0.099 / +0.084 ns
     - +0.116 / +0.118 ns
   * - macro read hold at ff beyond the script's margin
     - at least +0.15 ns
     - +0.196 ns (R70)
     - +0.220 ns
   * - clock slew at tt
     - at most 150 ps
     - 114.6 ps
     - 116.3 ps
   * - trunk share, routed
     - at least 90%
     - 94.7%
     - 94.9% of 264,440 µm
   * - reserved tracks / signals on met5 / padding
     - clear / none / every cell
     - 0 / 0 / all
     - 0 / 0 / all 2,775
   * - static IR drop
     - at most 2.5% per rail
     - 0.92%
     - 0.92% (16.5 mV)
   * - mutants, sign-off
     - sign-off's bar
     - 28 of 30, survivors 3 and 8
     - 29 of 30, survivor 8
   * - cell area
     - \-
     - 839,990 µm²
     - 835,001 µm²

Release 1.3's figures are those of R78 and R70 (``r25_release13.rst``). Insertion and skew are also given on the
router's extraction in ``r26_clock_skew.rst``; sign-off's ``clock_latency_ns`` is a mean arrival (3.103 ns at
ss), not the insertion.

The clock power target stays open (``r24_clock_power.rst``), as does insertion from the pin
(``r26_clock_skew.rst``); both stand in ``signoff/pending``. Setup at ss came 0.06 ns closer to the clock than
release 1.3's and stays above its +0.4 ns target.

.. list-table:: SHA-256 of the final netlist and DEF (``build/lfe/final``)
   :header-rows: 1

   * - File
     - SHA-256
   * - ``final/lfe.v``
     - ``c6693cb2fdaca18897ace436ef7dee3b502488cf5589d0ef4041d1f2f87ae32c``
   * - ``final/lfe.def``
     - ``fdf6019838d3e8fa21ad07fddcbdf7aca4e5013c4e7c4de91d419985b7054ba4``

.. list-table:: SHA-256 of the hand-off views, from ``build/lfe/handoff/manifest.csv``; the GDS stream holds its date
   :header-rows: 1

   * - File
     - SHA-256
   * - ``lfe.def``
     - ``fdf6019838d3e8fa21ad07fddcbdf7aca4e5013c4e7c4de91d419985b7054ba4``
   * - ``lfe.gds``
     - ``7fc6b8e99217e0a81d8e04669c602dd57768d0306168745488c2e2ec35d0d95f``
   * - ``lfe.lef``
     - ``0b877fc1e34fa8c513fd6ad5d739dc38f611d19d79b64091a406b9839b1ca73c``
   * - ``lfe.v``
     - ``c6693cb2fdaca18897ace436ef7dee3b502488cf5589d0ef4041d1f2f87ae32c``
   * - ``lfe_ff_n40C_1v95.lib``
     - ``39b72b9c0b0abbbe603e58126fb8d7cc626036f93905cf86fbcc4c9e404d16d3``
   * - ``lfe_ff_n40C_1v95.spef``
     - ``2a422fba0ff88b0cc8a5f94c242c48afdf0c93c308617b5e5fd7b02e7643ed01``
   * - ``lfe_func_standalone.sdc``
     - ``9cba713bc3d31f0deb0847e41289732186e2caeac617c49ef427bb5827d72227``
   * - ``lfe_pwr.v``
     - ``bcfe94d86a30fd1f0fc58ae29f49f633e4fb6554e568e5c16b03a47b98c3bd92``
   * - ``lfe_scan_shift_ff_n40C_1v95.lib``
     - ``b9f807b73f6423950f542281319b382d3d810f182492a76821dff1a6c00db994``
   * - ``lfe_scan_shift_ss_100C_1v60.lib``
     - ``44c08c5235765536f1c231ed734caa7fcd826dc32654902b8d3b6199e314e70f``
   * - ``lfe_scan_shift_standalone.sdc``
     - ``ca3c3aabc3fc9de39507d1fc381ccab4a4f6513d1f3cc27a78162fc8a63fd177``
   * - ``lfe_scan_shift_tt_025C_1v80.lib``
     - ``e40cb340cd27d0ee5923c49969812d409281009652d74e5fe1471aac5fc28af6``
   * - ``lfe_ss_100C_1v60.lib``
     - ``df668e9d5ebd71fa253c163e5b90f46f672cfe1b5cc5594d47e8ff5f07a1a1f8``
   * - ``lfe_ss_100C_1v60.spef``
     - ``828878c0f6b72d63dacea06c72b95ddb4095e61c66b608b2cd10896e412e3f12``
   * - ``lfe_tt_025C_1v80.lib``
     - ``d06eae88af8b1cd78c02b8f2892b02ff2e38375c13a261e19321d51567267bc3``
   * - ``lfe_tt_025C_1v80.spef``
     - ``9ac407b9e7272cff82a5259b25159edf78d8c92ebb3ffbfea9d2e062bb2f2ac1``

Weaknesses found on the way
---------------------------

- The scan port budgets count from a register that the timer picks by its own arrivals, so two timers on the same
  parasitics can budget a port from different registers: here 0.04 to 0.06 ns apart in hold. The port hold stage
  leaves 0.20 ns by the router's timer for that reason; the margin is a judgement, not a proof.
- The port hold stage and the slew sizing stage each end on ``check_antennas`` and the met5 check; a net that
  needed the router's own antenna cure would stop them rather than pass.
- The east trunk reads 23% heavier on sign-off's extraction than on the router's, so the flow's own figures of the
  tree read about 0.1 ns early at ss (``r26_clock_skew.rst``).
