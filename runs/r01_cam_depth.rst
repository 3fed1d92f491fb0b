R1 and R2: CAM depth from the first synthesis
=============================================

The plan sets ``CAM_DEPTH`` after the first synthesis, to bring the cell count without buffers and ties nearest
38,000 within 32 to 96.

R1 synthesized the RTL of commit d39468c at the planned depth of 64. The cell count report gave:

.. code-block:: text

   cells                               28912
   buffers                                 8
   ties                                    2
   cells without buffers, ties         28902

Single runs at 32 and 96 gave 21,576 and 35,989 cells without buffers and ties, about 225 cells an entry. 38,000
lies beyond 96, so 96 is the depth nearest it.

R2 synthesized commit cf2a55b, with ``CAM_DEPTH`` 96 in the RTL and the synthesis script:

.. code-block:: text

   cells                               35902
   buffers                                 8
   ties                                    2
   cells without buffers, ties         35892

.. list-table::
   :header-rows: 1

   * - Run
     - ``CAM_DEPTH``
     - Cells without buffers and ties
   * - R1
     - 64
     - 28,902
   * - R2
     - 96
     - 35,892

Synthesis's own estimate after layout met 12.8 ns in both. Its timing report with ideal clocks and wires estimated
from area gave -2.15 ns on the 32-bit counters of the register block in R2, which placement did not confirm
(`r04_placement.rst <r04_placement.rst>`_).
