Frozen outline given as numbers
===============================

The floorplan now starts from the frozen die and core (die 2604.145 by
1312.155 um, core 2583.84 by 1288.98 um) instead of a utilization, and the
flow ran again from the floorplan on the netlist of route-5. The core is one
site narrower than at route-5, so the layout differs in detail. The ECO stage
added 65 hold buffers and resized cells (127 at route-5) and routed 159 nets
again, with no router violation and no antenna fault.

The whole sign-off run route-6 on commit 4523ed6 (the frozen RTL of 5b09f88)
gave SIGNOFF PASS, with all 29 checks passed, DRC in 61 minutes (``signoff-route-6.txt``, figures in ``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-4
     - route-5
     - route-6
   * - setup WNS, slow corner (ns)
     - +1.011
     - +0.453
     - +0.691
   * - hold WNS, all corners (ns)
     - +0.027
     - +0.074
     - +0.075
   * - cell area (um2)
     - 707,177
     - 705,940
     - 709,690
   * - wire length (m)
     - 3.188
     - 3.090
     - 3.079
   * - power at the workload (mW)
     - 58.4
     - 58.3
     - 58.2
   * - IR drop, VDD and VSS
     - 0.04 % and 0.09 %
     - 0.05 % and 0.06 %
     - 0.06 % and 0.08 %
   * - die area (um2)
     - 3,417,042
     - 3,419,100
     - 3,417,042

The worst setup path runs from the BIST read select through the 12-to-1 read
multiplexer to ``u_bist.read_word_held``, across the whole die; the worst
hold path at the fast corner is a BIST mask bit into an E1 coefficient macro.
Both are in the BIST port. The macro pin check, the scan shift through every
chain of the final netlist, the four-state run and the floorplan targets
passed on the same build.
