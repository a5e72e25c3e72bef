Revisions 2, 3 and 4 side by side
=================================

Each figure comes from the release run of its revision, made with the
release bars on a clean clone: revision 2 from release-ab (b4221f3,
``signoff-release-ab.txt``), revisions 3 and 4 from release-abs and
release-absc (b3a25e6, ``signoff-release-abs.txt`` and
``signoff-release-absc.txt``). The layout changes are counted against the
previous revision, whose final DEF each configuration freezes; the spare
cells used and the stage's own count of rerouted nets come from the stage's
log in the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 (ECO A and B on the base)
     - Revision 3 (spare cells on revision 2)
     - Revision 4 (ECO C on revision 3)
   * - sign-off verdict, release bars
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup WNS, slow corner, both modes (ns)
     - +0.129 (``u_e2.saturated``)
     - +0.299 (recovery at spare flop ``spare_c23_11``); functional +0.460
       (``u_e2.saturated``)
     - +0.297 (the same recovery); functional +0.460 (``u_e2.saturated``)
   * - worst setup into the three flags (ns)
     - +0.381, +0.129, +0.447
     - +0.550, +0.460, +0.713
     - +0.549, +0.459, +0.709 (timed again from sign-off's parasitics)
   * - hold WNS, all corners (ns)
     - +0.075
     - +0.076
     - +0.076
   * - power at the workload, typical corner (mW)
     - 58.6
     - 59.2
     - 59.1
   * - static IR drop, VDD and VSS
     - 0.057 %, 0.078 %
     - 0.057 %, 0.083 %
     - 0.057 %, 0.083 %
   * - cells added, removed, resized, moved
     - 964, 221, 3, 2 (against the base)
     - 1,648, 0, 57, 57 (0.13 % of 43,494)
     - 0, 0, 0, 0 (every cell and fill cell as in revision 3)
   * - spare cells used
     - none in the layout
     - 0 of 1,776
     - 131 (129 gates, 2 flops), plan about 130
   * - nets routed again (sign-off's count; the stage's)
     - 2,605
     - 1,395; 791
     - 312; 305
   * - scan chains (flops)
     - 759, 760, 761, 759, 760, 762, 760, 93
     - 770, 767, 772, 767, 766, 774, 772, 93
     - the same as revision 3
   * - latency of every channel, final netlist, slow-corner delays
     - LATENCY PASS, 42 channels, 19 to 66 cycles
     - LATENCY PASS, 42 channels, the same table
     - LATENCY PASS, 42 channels, the same table
