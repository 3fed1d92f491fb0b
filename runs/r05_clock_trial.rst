R7: clock tree trial on the placement
=====================================

The plan's estimate put insertion at 3.3 to 4.5 ns at ss against 3.6 ns, so a tree was tried on the first
placement. The tree builder built the tree under the default settings of the trial stage, without the plan's
trunk.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
     - Limit
   * - ``clk``
     - ss_100C_1v60
     - 3.690 ns
     - 0.487 ns
     - 3.6 / 0.7 ns
   * - ``clk``
     - ff_n40C_1v95
     - 1.450 ns
     - 0.188 ns
     - 3.6 / 0.7 ns
   * - ``pclk``
     - ss_100C_1v60
     - 1.05 ns
     - \-
     - 3.6 ns

Insertion misses by 90 ps at ss. The figure includes the 5% late derate of the constraints. The script measures
skew as the spread of late arrivals, since late against early counts the derate twice (0.79 ns against 0.49 ns
on the same tree).

With the trial tree and no repair, setup was -0.68 ns and hold -3.27 ns. Neither was repaired in this run.

The trunk share on met4 and met5 at global route was 67%, against the 90% that the manufacturability rule asks.
The 55 nets that drive clock gates carried none of their 27.6 mm on met4 or met5, because the router takes a
clock gate's clock pin for a register pin. With double width and spacing on met5 the router moved trunk
horizontals to met3, and the share fell to 36%. The trial therefore kept double width on met4 only. Both points
are open and go to the clock tree stage.
