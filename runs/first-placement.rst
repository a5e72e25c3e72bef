First placement
===============

The floorplan follows the data flow of the architecture. The core is sized
from the synthesized cells and the macros at 46 % utilization with a 2:1
outline. Three columns, one for each engine, hold a history pair facing band
N from above and below, and a coefficient pair facing band S. Pins are on
their edges: samples west, carriers east, the register port north, BIST and
scan south. The grid has Metal1 rails, Metal5 stripes at a 37.8 um pitch
across rows and over the macros (joining their Metal4 supply pins), and
TopMetal1 straps at a 75.6 um pitch as the supply pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (1c9fe4d)
     - place-2 (bc0b491)
   * - logic cells
     - 38,119
     - 32,468
   * - die (um)
     - not kept (printed before the grids' snap)
     - 2604.145 x 1312.155
   * - core (um)
     - 2652.48 x 1323.00
     - 2583.84 x 1288.98
   * - column, history and coefficient channels (um)
     - 884.80, 181.97, 288.32
     - 861.28, 158.45, 264.80
   * - band N, band S (um)
     - 509.41, 289.46
     - 486.73, 278.12
   * - utilization after scan and placement
     - 50.8 %
     - 50 %
   * - setup WNS, TNS (ns)
     - -0.044, -0.088
     - -0.013, -0.025
   * - hold WNS before the tree (ns)
     - -0.737
     - -0.624
   * - global-route edges over capacity
     - 0
     - 1

Scan swaps 5,407 flops (place-2) after the floorplan, and eight chains are
stitched by location after global placement: seven of 759 or 760 flops on
``clk_core`` and one of 93 on ``clk_reg``. The floorplan check passed all its
targets on both runs.

The worst setup paths of place-2 run from a history capture register (placed
beside its macro, as the SRAM read path requires) to the first multiplier
stage of a lane, across band N:

::

     2    0.186    1.171    1.069    1.069 ^ u_e2.hist1_q[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     5    0.164    1.056    1.311    2.380 v _43123_/Y (sg13g2_inv_1)
     ...
                                    -0.013   slack (VIOLATED)

The capture register drives 0.19 pF through a weak output. The placement
stage only repairs slew and capacitance, so these nets are left for timing
repair after the clock tree. Hold misses (-0.62 ns, mostly into the SRAM
data and mask pins) are expected before the tree and are repaired after it.
The placement run also reports 288 macro output pins over their capacitance
limit (SRAM DOUT driving the capture registers), which the electrical check
of sign-off will judge after routing.

Not run at this stage: the clock tree, routing, DRC, LVS, IR drop and
sign-off timing with extracted parasitics.

.. image:: place-2.png
