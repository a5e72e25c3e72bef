Compact derivative, run compact-2
=================================

The whole flow of the derivative at commit 0670278: revision 4's RTL,
synthesized unchanged, in the 2400 by 1200 um outline with the band regions,
local tie cells, the register file's strip below the E2/E3 channel, a
Metal2 adjustment of 0.2 in the channels beside the stack and the Metal5
stripes two rows off the core's top edge (``compact-trials.rst``)::

    make REVISION=compact groute final gds views

The DEF (sha256 ce7c6095...) is the same as that of a trial built from the
same files in another folder before the commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-first
     - compact-2
   * - logic cells, flops (synthesis)
     - 33,092, 5,416
     - 33,092, 5,416
   * - tie cells after placement
     - 2
     - 1,089 (one for each group of loads within 30 um)
   * - placed utilization with scan and spares
     - 60.33 %
     - 60.40 %
   * - cell density, band N, band S, middle stack rows (placement)
     - 45.6 %, 38.0 %, 22.5 %
     - 53.7 %, 24.3 %, 1.4 %
   * - global route, tracks over capacity
     - 4,094
     - 20
   * - crossing, E1/E2 and E2/E3, global route
     - 382 (151 %), 424 (167 %)
     - 275 (79 %), 200 (57 %)
   * - crossing, E1/E2 and E2/E3, routed
     -
     - 277 (80 %), 202 (58 %)
   * - setup WNS on global routes, before the route stage's repairs
     - -1.294 ns
     - -1.087 ns
   * - setup and hold after the route stage's repairs, global routes
     -
     - +0.103 ns, +0.245 ns
   * - setup and hold after extraction and hold repair (ECO stage)
     -
     - +0.729 ns, +0.122 ns
   * - router's violations after detailed routing
     -
     - 0

The crossing's bars are 80 % of each channel's usable tracks with the
channels' Metal2 adjustment of 0.2 (348 and 350 usable, bars 279 and 280).
At the route stage's own 0.65 the same channels would have 253 and 254
usable tracks, and the E1/E2 crossing would be 109 % of them.

.. image:: compact-congestion.png

Overflow by region on the global routes (``flow/congestion_map.py``): band
N 3 vertical and 2 horizontal tracks, band S 6 vertical and 4 horizontal,
over the stack's macros 5 vertical; none in the channels beside the stack.

Failing endpoints on global routes
----------------------------------

Before the route stage's repairs, grouped by ``scripts/endpoint_groups.py``:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints, worst (ns)
     - Cause
   * - coefficient to lane
     - 28, -1.087
     - the coefficient select (``lane_set``) and capture registers of E3 in
       band S, clocked up to 0.9 ns late on the global routes, where the
       tree's estimate had crossed the stack straight
   * - transform
     - 12, -0.142
     - E2's lane accumulators to its transform, across E2's column
   * - frequency shift, other
     - 1 and 3, up to -0.094
     - short paths in band N

The coefficient-to-lane paths are the first timing check of the plan. The
route stage's repairs on global routes left +0.103 ns, and the extracted
wires +0.729 ns.

Sign-off
--------

``signoff run signoff/newent_dmx_compact.toml -j 8`` (run compact-2) gave
SIGNOFF PASS with 31 checks (``signoff-compact-2-whole.txt``), the frozen
ports and pin order against revision 4's final DEF among them, and DRC with
the kit's extra rules clean (4,562 s); the views were not yet listed as
rebuilt then.
The record run on the same layout (``signoff-compact-2.txt``, every check
but DRC and LVS, ``--record``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 4 (release-absc)
     - compact-2
   * - setup WNS, slow corner, 5 % OCV
     - +0.297 ns (recovery), +0.460 ns functional
     - +0.676 ns
   * - hold WNS, every corner
     - +0.076 ns
     - +0.086 ns
   * - power at the workload, typical corner
     - 59.1 mW
     - 58.9 mW
   * - static IR drop, VDD and VSS
     - 0.057 %, 0.083 %
     - 0.11 %, 0.06 %
   * - die, core
     - 3.417 mm2, 3.331 mm2
     - 2.880 mm2, 2.806 mm2
   * - wire length
     -
     - 2.988 m
   * - cell area
     -
     - 735,430 um2

Clock trees (``clock-reset-compact.txt``): ``clk_core`` insertion 1.638 to
1.978 ns, mean 1.738 ns, skew 0.340 ns, the macros 0.193 to 0.493 ns ahead
of the mean; ``clk_reg`` 0.533 to 0.549 ns. At most 7 sinks a leaf (813
leaves). The tree stage's estimate was 86.5 ps of skew; the rest comes from
the routes round the stack.

Latency (``latency-compact.txt``): every one of the 42 channels as revision
4's at the slow and fast corners, clock port to ``car_*`` 2.478 to 2.857 ns
and 1.066 to 1.225 ns.

.. image:: compact.png

What was not run or not met
---------------------------

* The bar holds only with the channels' own Metal2 adjustment of 0.2,
  which the empty channels allow. The E1/E2 channel stands at 79 % on global
  routes and 80 % routed, at the bar.
* The ``clk_core`` skew is 0.340 ns after extraction against 0.137 ns in
  revision 4 (spare flops aside), because the tree is built on estimates
  that cross the stack straight. Two remedies were tried and not kept
  (``compact-trials.rst``).
* The band S registers of E3 are clocked late on global routes; the repairs
  close them, but the margin rests on the extraction's reading.
