ECO readiness at the rescale units
==================================

ECO A changes the rounding in the three rescale units and ECO B adds a
sticky flag flop beside each of them, so the base layout was measured there
before either change. The run read the final database of the base build
(made from the main checkout at dc7e508, whose RTL, constraints and layout
scripts are those of route-6 at 4523ed6), at commit 210d3b9:

::

    make readiness READINESS_BUILD=/var/cache/newent_dmx/build/newent_dmx

It extracts the routed wires with the kit's rules, nominal as in the ECO
stage, and times the functional mode at the slow corner. The run takes
about 7 seconds. Reports are in ``build/newent_dmx/readiness/``
(``readiness.rpt``, ``paths.rpt`` and ``leaf_slots.rpt``).

Base database
-------------

The database matches route-6 wherever the two records give the same
figure. The setup slack differs because sign-off scales the extracted
capacitance by 1.12 at the slow corner and also times the shift mode, while
this run and the ECO stage use the nominal extraction. The final stage's own
timing reports rest on global-route estimates (setup +0.308 ns at the slow
corner), which route-6 does not record.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 record
     - Base database
   * - ECO stage
     - 65 cells added, 159 nets routed again
     - 65 cells added, 159 nets routed again
   * - cell area (um2)
     - 709,690
     - 709,690 (1,712,389 less 1,002,699 of macros)
   * - logic cells after synthesis
     - 32,606
     - 32,606
   * - core (um)
     - 2583.84 x 1288.98
     - 2583.84 x 1288.98
   * - setup WNS, slow corner (ns)
     - +0.691 (sign-off extraction, both modes)
     - +0.858 (nominal extraction, functional mode)

Slack through the rescale units
-------------------------------

Each figure is the worst setup slack at the slow corner. The output
registers reach no SRAM pin within a cycle. E1 and E2 samples are captured
in the next engine's ``sample_i`` and ``sample_q`` registers, and the
history macro's ``A_DIN`` pins are driven one register later from
``u_shift.out_i`` and ``out_q``. Both steps are listed. E3 writes no
history.

.. list-table::
   :header-rows: 1

   * - Path
     - E1 (ns)
     - E2 (ns)
     - E3 (ns)
   * - into ``y_i``, ``y_q``, any start
     - 1.554
     - 1.427
     - 1.561
   * - transform outputs into ``y_i``, ``y_q``
     - 2.196
     - 1.879
     - 2.169
   * - ``y_i``, ``y_q`` to the history capture
     - 5.450
     - 5.606
     - 
   * - history write at the macro ``A_DIN`` pins
     - 5.619
     - 5.953
     - 
   * - ``y_i``, ``y_q`` to ``car_*``
     - 4.947
     - 5.077
     - 5.643

::

    u_e2.u_rescale   into y_i, y_q                     1.427 misses  u_e2.serial_shift[0]$_DFF_P_/Q -> u_e2.u_rescale.y_i[5]$_DFF_P_/D
    u_e2.u_rescale   transform to y_i, y_q             1.879 meets   u_e2.serial_i[24]$_DFF_P_/Q -> u_e2.u_rescale.y_i[5]$_DFF_P_/D

The plan's 1.5 ns is kept on every path from the transform, but the worst
path into the output registers starts at the shift setting
(``serial_shift[0]``), which selects the shift amount and so reaches every
rounding bit through about two dozen cells. E2 misses the margin by
0.073 ns on it, and E1 and E3 clear it by only 0.054 and 0.061 ns. Clock
skew is not the cause: after the reconvergence credit the capture clock is
late by 0.01 to 0.06 ns. The paths out of the registers have about 5 ns
and are not at risk.

Density around the rescale units
--------------------------------

The centre of a unit is the mean of the centres of its 16 output registers
and the logic in front of them, back to the registers that feed it. The
cell area counts every standard cell whose centre lies within 50 um of it,
of every master but fill (56 masters in the layout, antenna diodes
included), and leaves out ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``. No
tap or decap cell is placed. The placeable area is the row area inside the circle. The floorplan
cut the rows around each macro and its halo, and the script fails if a row
runs under a macro. No placement blockage reaches any of the three circles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Centre (um)
     - Cells in circle
     - Cell area (um2)
     - Placeable (um2)
     - Density
   * - E1
     - 1098.6, 1014.3
     - 435
     - 3951.8
     - 7862.8
     - 50.3 %
   * - E2
     - 1730.5, 341.3
     - 432
     - 4227.6
     - 7853.8
     - 53.8 %
   * - E3
     - 1922.7, 1082.3
     - 449
     - 4066.1
     - 7860.4
     - 51.7 %

All three exceed the plan's 50 %. Each circle still has 3,600 to 3,900 um2
of free row. ECO A's 120 gates, at the circles' mean cell size of about
9.3 um2, would add about 370 um2 a unit and raise each density by about 5
points. That figure is an estimate, not a placed result.

Clock leaves
------------

The leaf report of the final stage was written again by the same script and
is identical to the base build's. No ``clk_core`` leaf has more than 7 sinks
(848 leaves), so every leaf keeps the slot that ECO B needs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Ungated leaves within 150 um
     - Free slots
     - Nearest leaf
     - Its sinks
     - Distance (um)
   * - E1
     - 9
     - 19
     - ``clknet_leaf_267_clk_core``
     - 6
     - 57.0
   * - E2
     - 11
     - 23
     - ``clknet_leaf_167_clk_core``
     - 7
     - 55.9
   * - E3
     - 8
     - 14
     - ``clknet_leaf_285_clk_core``
     - 7
     - 33.9

The leaf report measures its distances from the mean of the output
registers alone, which lies 63 to 78 um from the centres used for density.

Not checked
-----------

Hold and the fast corner were not timed, nor the shift mode. The slacks
rest on the nominal extraction, so the small margins of E1 and E3 may not
hold under sign-off's capacitance scaling. The density circles also count
cells of the neighbouring transform and serializer logic, because the
placement mixes them. Nothing was changed in the layout.
