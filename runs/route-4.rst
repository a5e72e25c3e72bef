Revised RTL
===========

The register block, the input capture and the E1 sequencer changed at
e27e8b2, and the whole flow ran again from synthesis to the GDS with no change
to its scripts. Synthesis gave 32,382 logic cells and 5,408 flops (32,468 and
5,407 before). The ECO diode of route-3 is still placed, and the antenna check
passed with it.

Only the layout and timing checks of sign-off were run on this layout
(``signoff-route-4.txt``). DRC, LVS, power, IR drop and the function checks
were not run on it, so it is not signed off.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-3
     - route-4
   * - setup WNS, slow corner (ns)
     - +1.038
     - +1.011
   * - hold WNS, fast corner (ns)
     - +0.038
     - +0.027
   * - cell area (um2)
     - 706,008
     - 707,180
   * - wire length (m)
     - 3.122
     - 3.188
   * - router violations
     - 0
     - 0

The wire length is 2.1 % above the figure that route-3 recorded in
``runs/signoff.csv``, so the record check will fail until a whole run on this
layout records again.
