Revised RTL
===========

The register block, the input capture and the E1 sequencer changed at
e27e8b2, and the whole flow ran again from synthesis to the GDS with no change
to its scripts. Synthesis gave 32,382 logic cells and 5,408 flops (32,468 and
5,407 before). The ECO diode of route-3 is still placed, and the antenna check
passed with it.

A whole sign-off run was then made on this layout, from a second checkout of
the same commit whose flow gave an identical database, and recorded its
figures (``signoff-route-4.txt``, ``signoff.csv``). Every check passed (DRC
in 64 minutes, LVS, IR drop 0.09 %, power 58.4 mW, coverage, mutants, gate
simulation) except one of the project's own goals: the goal that holds the
frozen outline had been typed from the floorplan stage's print of the die,
2604.00 by 1312.08 um, which was taken before the pins and tracks snapped
the die to 2604.145 by 1312.155 um:

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 3.417e+06 (at most 3.4167e+06)

The goal now allows the real die (3,417,042 um2), and the floorplan stage
prints the die after the last change to it. A run of the bench, placement
and goals checks passes with the corrected goal. A whole run with the
corrected configuration has not been made yet, so this layout is not signed
off.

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
