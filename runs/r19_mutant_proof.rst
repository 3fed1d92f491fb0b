R64: mutant 3 of the whole draw, proved equivalent in the block
===============================================================

Survivor 3 of the sign-off mutants check holds the learn engine's test for ``OP`` 4 (``OP_WRITE_CAM``) at 1 in the
drain state, on line 615 of ``rtl/lfe_learn.sv``. The section "R42: the bench with the queue merge check" of
``r12_signoff.rst`` judged it equivalent in the block, because the register block refuses ``OP`` 0 and 7 with
``apb_pslverr`` and starts no command with them. No test can tell the two apart, so the claim is now proved with
the equivalence checker on the whole top, ``lfe``, at the RTL's default ``CAM_DEPTH`` of 96.

``make mutant-proof`` writes the mutant copy with a one-line edit that fails unless line 615 alone changes,
synthesizes it with the flow's script on four threads, and compares the netlist with the unchanged RTL from reset,
with both clocks listed and ``scan_en`` held at 0. ``make mutant-proof-control`` runs the same job on a mutant that
is not equivalent. Both ran on commit 76bd7ca, with the files in ``tools/`` that commit be06c2f then added, on
four processors, in ``build/mutant_proof/``. The RTL is unchanged since commit 5ed512b.

Cause and fix
-------------

The first try, without help, gave no answer after 13.6 minutes. The three open points were bits 3 to 1 of
``u_learn.command_state``, since the checker needs a fact that holds only in runs from reset: a started command
never carries ``OP`` 0 or 7. ``tools/mutant_proof.lec`` now states two invariants of the unchanged RTL, that
``u_regs.command_start`` implies an ``OP`` from 1 to 6 in ``u_regs.command_op``, and that the drain state implies
one in ``u_learn.active_op``. The checker proves both itself and believes nothing in the file. With them the proof
closes in 136 seconds.

.. code-block:: text

   mutant_proof: the proof check ended with exit 0 after 136 s
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not
   paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, no tick of any
   clock counted: rst_n=0, presetn=0, all at once; control_rule: off (glitches on clocks and resets are not looked
   for); boxes, compared at their pins alone: 10

   mutant_proof: the control check ended with exit 1 after 35 s
   Found difference for PO: apb_pslverr (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

.. list-table::
   :header-rows: 1

   * - Command
     - Mutant
     - Invariants
     - Wall time
     - Exit
     - Verdict
   * - by hand, 900 s budget
     - ``rtl/lfe_learn.sv`` line 615, ``OP`` 4 test at 1
     - none
     - 13 min 36 s
     - 2
     - inconclusive, ``u_learn.command_state[3:1]`` open
   * - ``make mutant-proof``
     - the same
     - two
     - 2 min 22 s (check 136 s, 2.5 GB)
     - 0
     - equivalent
   * - by hand, 900 s budget
     - ``rtl/lfe_learn.sv`` line 615, ``OP`` 3 test at 0
     - two
     - 11 min 32 s
     - 2
     - inconclusive, no trace reached a port
   * - by hand, 2,700 s budget
     - the same
     - two
     - 31 min 25 s (5.9 GB)
     - 2
     - inconclusive, no trace reached a port
   * - ``make mutant-proof-control``
     - ``rtl/lfe_apb.sv`` line 148, refusal without error
     - two
     - 40 s (check 35 s, 1.5 GB)
     - 1
     - not equivalent at ``apb_pslverr``

The control first taken was ``OP`` 3 dropped from the same test on line 615. It is not equivalent, since a read of
a CAM entry by command then skips its decide step, but the difference shows at a port only after a whole bus
command through both synchronizers, and the checker found no such trace in either budget. An answer of 2 never
passes, so that control was replaced by one that a refused bus access shows a few ``pclk`` edges after reset: the
error bit of the refusal in the bus state machine's idle state is written as 0.

What the pass claims
--------------------

From any start with ``rst_n`` and ``presetn`` low together, and for any later inputs on every port, the mutant's
netlist gives the same outputs as the unchanged RTL. The resets, ``scan_mode`` and both clocks stay free after the
start, registers are not paired by name, and an x of the RTL is no free choice for the netlist.

It does not claim the following:

- Scan shift. ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides, since the chains are stitched in
  layout.
- Glitches on clocks and resets, and the crossings, which the sign-off crossing check covers.
- A start without both resets.
- The ten SRAM macros, which are compared at their pins only.
- The mutant's RTL directly. The checker refuses the reference form as the second design, so the mutant is
  compared through its netlist, and the step from the mutant's RTL to that netlist rests on synthesis's own
  self-check, which reported it proved.
- Other CAM depths.

The sign-off command was not run for this record.
