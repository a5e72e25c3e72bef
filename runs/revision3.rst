Revision 3: spare cells in revision 2's layout
==============================================

Revision 3 is revision 2's final layout with 1,776 spare cells in 67
clusters, and with the paths into the three saturation flags sized to the
margin that a metal-only change there needs. Its RTL and ID are revision
2's. The stage (``flow/spares.tcl``) ran from the revision build folder at
commit d8052ba, whose stage script is that of 0afa89e:

::

    make REVISION=abs gds

It copies revision 2's final database and works on it in four steps: the
flag paths, the spare clusters, the spare flops' clock, reset and scan, and
the routing of the changed nets. The final stage and the GDS are the base's
own scripts.

Flag margin
-----------

Revision 2 signed off at +0.129 ns on ``u_e2.saturated``, whose leaf is 0.22
ns earlier (with the derates) than the gated leaf of its launching register.
The latest ungated ``clk_core`` leaf near the flag arrives at most 0.07 ns
later than the flag's own, so a move to another leaf could not give the 0.17
ns that was missing, and no flag moved. The stage instead sized and
buffered the cells on the flags' paths under a target of 0.45 ns, with every
other cell held, timed with the sign-off extraction (``flow/extract.tcl``:
the kit's rules and cut resistances, capacitance scaled by 1.12 at the slow
corner). On revision 2's database that extraction reads +0.100 ns for the E2
flag, 29 ps below sign-off.

.. list-table:: Setup slack into the flags, slow corner (ns)
   :header-rows: 1

   * - Flag
     - Revision 2, sign-off (revision2-1)
     - Revision 3, stage
     - Revision 3, sign-off (revision3-1)
   * - ``u_e1.saturated``
     - +0.381
     - +0.459
     - +0.550
   * - ``u_e2.saturated``
     - +0.129
     - +0.396
     - +0.460
   * - ``u_e3.saturated``
     - +0.447
     - +0.657
     - +0.713

380 cells lay on paths under the target. The repair inserted 65 buffers and
changed the size of 57 cells (sign-off's count). The resized cells no longer
fitted their sites and moved to the nearest free ones (0.13 % of the 43,494 placed cells, against the late-change limit of
1 %). They are listed under revision 3's frozen exceptions. The E2 flag's
path is now the block's worst functional setup path, at +0.460 ns.

Spare cells
-----------

``scripts/spare_report.py`` measured the final layout (``make REVISION=abs
spares``, the report in ``runs/spares-revision3.txt``). Every cluster holds
the standard mix or more, and no standard cell is farther than 141.6 um from
a cluster (bound 150 um, 99th percentile 131.5 um).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - NAND2, NOR2, XOR2, A21OI, O21AI
     - 166, 150, 71, 91, 89
   * - OR2, AND2, NAND2B
     - 140, 77, 71
   * - SDFRBPQ (spare flops)
     - 67
   * - MUX2, INV, BUF_2, DLYGATE4SD3
     - 69, 144, 67, 67
   * - ANTENNANP
     - 134
   * - TIELO, TIEHI
     - 306, 67
   * - all
     - 1,776 (3.9 % of 45,331 standard cells, 2.6 % of their area)

The 67 spare flops joined 65 different leaves and lengthened the
``clk_core`` chains to 770, 767, 772, 767, 766, 774 and 772 flops (chain 7
on ``clk_reg`` keeps 93). Eight hold buffers went onto the new scan links.
The stage removed the 2,020 fill cells that stood where the spares went and
put the other fill back as it was. Sign-off's frozen placement check does
not count fill, and it fails an exception that matches no change, so the
removed fill is not listed in the configuration; the stage lists it in
``eco/changes.txt`` of the build folder. 791 nets were routed again.

Density around the rescale units
--------------------------------

``make readiness`` on revisions 2 and 3 (cells within 50 um of each rescale
unit's centre, over the row area there):

.. list-table::
   :header-rows: 1

   * - Unit
     - Revision 2
     - Revision 3
     - Added within 50 um
   * - E1
     - 60.3 %
     - 62.5 %
     - 19 repair buffers, 21 resized cells
   * - E2
     - 84.0 %
     - 89.7 %
     - 10 spare cells of the cluster 49 um away, 29 repair buffers, 21 resized cells
   * - E3
     - 73.2 %
     - 74.8 %
     - 7 spare cells of the cluster 51 um away, 3 repair buffers, 4 resized cells

All three units were already over the readiness plan's 50 % in the base
(``runs/eco-readiness.rst``). The nearest clusters are 66, 49 and 51 um from
the E1, E2 and E3 units.

Sign-off
--------

A partial run (frozen, equivalence, structure, electrical, slack,
placement, routing and antenna) passed every check, and the record run
(``runs/signoff-revision3-1.txt``) wrote the figures to ``runs/signoff.csv``:
setup +0.299 ns (a recovery check at a spare flop's reset, the functional
setup is +0.460 ns), hold +0.076 ns, 59.19 mW at the workload. The frozen
check passed with the 67 spare flops and the 57 resized cells excepted.
The read-back of the views, the equivalence of the final netlist to
revision 2's RTL (EQUIVALENT), the spare report, the scan shift through every
chain, the four-state run and the macro pin check passed on this layout.
The whole release run is in ``runs/signoff-release-abs.txt``.

Not done
--------

- The repair buffers and the spare cluster raised the density within 50 um
  of the E2 rescale unit from 84.0 % to 89.7 %.
- The fill that makes way for the spares is listed by the stage, not under
  the frozen exceptions, for the reason above.
