R75 to R77: three attempts at the clock power of release 1.3
=============================================================

Release 1.3 was to take 25% off the clock network's power of release 1.2: sign-off's ``clock_power_mw`` at most
35.8 mW against R70's 47.81 mW at tt with the workload, and ``power_mw`` lower by at least as much. Insertion at
ss was to be at most 3.3 ns from the clock pin and skew at most 0.6 ns at every corner. None of the three
attempts below reached a candidate that read within its targets at global route, so none was routed in full,
signed off or released. Release 1.3 keeps release 1.2's layout, and the three targets stay open in
``signoff/pending`` with the best figure and the cause found.

The attempts ran in scratch builds of their own, with scripts and an RTL change that were not committed. Those
builds did not outlive the machine that ran them, so the figures below are those that their logs printed and
cannot be rebuilt from this repository. The baseline is R74 (``r23_release12_clock.rst``), whose script
(``make clock-figures``) gave every tree-stage figure here, at tt with an input activity of 0.1.

Cause
-----

The figures of R74 and a count of the final netlist's gate copies by their source gate gave the cause:

- 96 gates of the CAM's entries (``u_cam.g_entry[i].u_gate``, 73 registers each) own 4,507 of the 6,406 gate
  copies. Placement lines the CAM up in columns of four bits, with the entries' registers scattered across
  them: each entry's registers span about 1,600 x 900 µm, so the leaf rule (at most 10 registers within 60 µm)
  meets only one or two registers of one entry at a time, and its copies drive 1.55 registers on average.
- The workload writes the CAM in 0.46% of its cycles: the 96 entries' gated clocks toggle about 713,000 times a
  second in all, and the busiest entry's about 11,700 times. The copies' internal power and the wire of the tap nets that feed them, not
  the registers' clock pins, make up the 16.5 mW of the copies and the 13.8 mW of the region nets of R74.

Insertion is set by the trunk and the regions' longest branch (the region nets' arrival of 3.09 ns at ss in the
tree stage of R74), and skew by the spread between the regions. The attempts below aimed at the copies. None of
them shortened the longest branch.

R75: a box for each CAM entry
-----------------------------

Each entry's 73 registers and its gate were put in an inclusive region of 80 x 80 µm, the boxes' centres taken by
k-means from the entries' placed registers, and global placement was run again.

.. list-table:: Tree stage, tt, activity 0.1
   :header-rows: 1

   * - Figure
     - R74 (release 1.2)
     - R75
   * - gate copies
     - 6,394
     - 2,567
   * - region nets / spines / hubs
     - \-
     - 180 / 64 / 22
   * - clock power (mW)
     - 37.94
     - 22.50

The tree stage read 41% off the clock power. Placement, though, kept other cells out of the 96 boxes, so the
CAM's compare and read logic stood outside them, repair added about 20,000 buffers, and global routing failed
(GRT-0116) with about 20,000 congestion markers over the CAM's area. Not routed.

R76: stripes and slabs of CAM registers
---------------------------------------

The CAM's registers were given places by entry inside the CAM's area, in four forms:

- Regions of two columns by 48 stripes (x 20 to 650 µm, y 1,150 to 2,195 µm): placement left 4,900 copies far
  from their gates, and the tree stage failed.
- The same stripes with the registers held fixed during global placement: 2,585 copies. Global routing failed:
  6,673 nets crossed the CAM column's edge against 2,728 tracks, since the registers at 28% density left the
  logic that reads them outside.
- The placed registers' slots handed out again by entry within four slabs: 3,252 copies. Global routing failed:
  7,851 nets across x 669 to 1,194 µm against 3,339 tracks.
- Entries sorted down each bit's column, and the entries' gates anchored in index order: 6,499 and 6,571
  copies, no gain.

Every form that brought the copies down moved the registers away from the compare logic that each bit feeds, and
the routes between them overflowed. Not routed.

R77: one CAM write gate
-----------------------

The RTL gave the CAM one clock gate on its write enable in place of one for each entry, each entry's registers loading
on ``write_index == i`` behind it (a load-enable register with its mux, ``edfxtp_1``, then ``sedfxtp_1`` after
scan). Power report line: the CAM entries' gates and copies, as above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - locked bench, 12 runs
     - BENCH PASS
   * - synthesis
     - 36,027 cells, 6,912 ``edfxtp_1``
   * - equivalence with the released netlist's RTL
     - equivalent
   * - tree stage: copies, mean arrival, longest region
     - 3,523; 2.826 ns (R74: 2.876); 3.089 ns (unchanged)
   * - tree stage, tt, activity 0.1: clock / sequential
     - 33.97 / 26.36 mW
   * - global route
     - GRT-9012 hot spot near (1725, 1311) µm; setup -0.18 ns after repair at global route (R74's flow:
       +2.04), +0.20 after timing repair
   * - final
     - failed in slew sizing: 568 slow pins (release 1.2: 244) and 9 antenna violations left after three rounds
       of diodes
   * - sign-off power on the timing repair stage's DEF
     - sign-off's own synthesis of that intermediate netlist stopped (a cell and a signal of one name), so no
       sign-off power figure was taken

The tree stage's power reads badly here: the script's single input activity of 0.1 takes the shared write gate
to be open in 10% of cycles, where the workload opens it in 0.46%. Its figures do not judge this candidate. The final stage failed before sign-off could give the workload's
figure, and the setup margin at global route fell under release 1.2's. Not released; the RTL stays as
released.

Outcome
-------

.. list-table:: Targets of release 1.3 after three attempts
   :header-rows: 1

   * - Target
     - Limit
     - Best figure
     - Where
   * - ``clock_power_mw``, tt, workload
     - at most 35.8 mW
     - 47.81 mW signed off (release 1.2 and 1.3); 22.50 mW at the tree stage, activity 0.1, of a candidate that
       did not route (R75)
     - R70, R75
   * - clock insertion at ss, from the clock pin
     - at most 3.3 ns
     - 3.411 ns (3.584 ns with the driving cell)
     - release 1.3's clock report
   * - skew, every corner
     - at most 0.6 ns
     - 0.621 ns at ss
     - release 1.3's clock report

Open ideas, none of them run: a leaf rule that gathers one enable's registers across a wider reach, so that the
copies fall without moving registers; a wider drive on the trunk stages, which are wire-bound at 0.54 pF a stage;
and a CAM whose entries are laid out with their compare logic, which is an RTL and floorplan change.
