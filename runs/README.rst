Pune-LFE runs
=============

Each row is a run that decided something. Slack is setup at ss_100C_1v60 unless a row says otherwise, and hold
is at the fast corner. A dash means the stage did not give the figure. Figures resting on the SRAM's typical-only
view or on estimated wires are estimates. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - d39468c
     - synthesis, ``CAM_DEPTH`` 64
     - met (estimate)
     - \-
     - \-
     - \-
     - \-
     - 28,902 cells
     - `r01_cam_depth.rst`_
   * - R2
     - cf2a55b
     - synthesis, ``CAM_DEPTH`` 96
     - met (estimate)
     - \-
     - \-
     - \-
     - \-
     - 35,892 cells
     - `r01_cam_depth.rst`_
   * - R3
     - 978dba4
     - macro-pin route trial, first pin-access model
     - \-
     - \-
     - \-
     - \-
     - 368
     - \-
     - `r02_pin_access.rst`_
   * - R4
     - 978dba4
     - macro-pin route trial, corridor pin-access model
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `r02_pin_access.rst`_
   * - R5
     - 978dba4
     - global route at density 0.55, 0.35 and 0.45
     - \-
     - \-
     - \-
     - 16,891 / 0 / 227 edges
     - \-
     - \-
     - `r03_density.rst`_
   * - R6
     - 978dba4
     - placement
     - +0.48 (ideal clocks)
     - 0
     - \-
     - \-
     - \-
     - 48.1%
     - `r04_placement.rst`_
   * - R7
     - 978dba4
     - clock tree trial, no repair
     - -0.68
     - \-
     - -3.27
     - \-
     - \-
     - \-
     - `r05_clock_trial.rst`_
   * - R8 to R18
     - 6a42a86
     - clock tree and routing tries
     - see record
     - \-
     - \-
     - 0 to 16,891 edges
     - 0 to 89
     - \-
     - `r06_clock_route.rst`_
   * - R19
     - 6a42a86
     - routed block, GDS
     - -0.62 (own extraction)
     - -3.98
     - +0.12
     - 0
     - 0 (router)
     - 3,679,478 µm², 51%
     - `r06_clock_route.rst`_
   * - R20
     - 6a42a86
     - whole sign-off of R19
     - -1.27
     - -18.91
     - -3.44 (scan shift)
     - 0
     - 2 (npc.2)
     - 35,905 cells
     - `r07_signoff.rst`_

.. _r01_cam_depth.rst: r01_cam_depth.rst
.. _r02_pin_access.rst: r02_pin_access.rst
.. _r03_density.rst: r03_density.rst
.. _r04_placement.rst: r04_placement.rst
.. _r05_clock_trial.rst: r05_clock_trial.rst
.. _r06_clock_route.rst: r06_clock_route.rst
.. _r07_signoff.rst: r07_signoff.rst
