Compact derivative, first placement and global route
====================================================

Before any change for the smaller slot, revision 4's RTL (the base RTL with
ECO A, B and C) was synthesized and laid out in the derivative's outline:
die 2400 by 1200 um, a core of 4957 sites by 312 rows (2379.36 by
1179.36 um), the outer macro columns at the core's edges, band N at the
base's 486.73 um and band S at 168.50 um, every pin in revision 4's order.
Revision 3's 67 spare clusters (1,776 cells) were added after global
placement, ahead of the reset buffering and the clock tree. The placement
ran at a density of 0.55, without band regions, and the global route took
the route stage's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15) with no adjustment of its own in the channels. Run
compact-first, commit 78f2ebe::

    make REVISION=compact BUILD=build/newent_dmx_compact_first BAND_REGIONS= STACK_CHANNEL_ADJUSTMENT= groute

Timing is at the slow corner with scan, the clock gates, OCV and the
uncertainties in, on the global routes after the clock tree and before the
route stage's repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-first
   * - logic cells, flops (synthesis)
     - 33,092, 5,416
   * - starting utilization, cells as synthesized and macros over the core
     - 54.88 %
   * - placed utilization with scan and spares
     - 60.33 %
   * - cell density, band N, band S, middle stack rows
     - 45.6 %, 38.0 %, 22.5 %
   * - global route, tracks over capacity (Metal2, Metal3, Metal4, Metal5)
     - 4,094 (3,233, 212, 589, 60)
   * - crossing of the middle stack, E1/E2 and E2/E3 channels
     - 382 and 424 tracks, bars 203 and 204 (151 %, 167 %)
   * - setup WNS, TNS
     - -1.294 ns, -10.222 ns
   * - hold, worst
     - -0.081 ns

Overflow by region (tracks over the adjusted capacity, from the router's
congestion report, ``flow/congestion_map.py``):

.. list-table::
   :header-rows: 1

   * - Region
     - Vertical
     - Horizontal
   * - middle stack, channel E1/E2
     - 1,384
     - 0
   * - middle stack, channel E2/E3
     - 2,104
     - 2
   * - middle stack, over a macro
     - 32
     - 4
   * - band N
     - 289
     - 185
   * - band S
     - 13
     - 81

.. image:: compact-first-congestion.png

Crossing count
--------------

``scripts/crossing_count.py`` on this route's guides, at the cut through
history 1, in nets:

.. list-table::
   :header-rows: 1

   * - Group
     - E1/E2
     - E2/E3
   * - BIST read data
     - 88
     - 133
   * - BIST history bus
     - 112
     - 16
   * - coefficient words
     - 56
     - 57
   * - register port
     - 14
     - 6
   * - scan
     - 16
     - 37
   * - tie constants
     - 15
     - 28
   * - clock
     - 10
     - 9
   * - others, lanes and their logic above all
     - 63
     - 137
   * - all, with plans, coefficient writes and BIST control
     - 382
     - 424

Of the 806 crossing nets, 345 end at cells that the placer put in the
channels beside the stack, and 466 have pins in both bands. Without
regions, band N's lanes spilled into band S and the channels (band S
density 38.0 % against 24.1 % with regions), and every net of theirs then
crossed the stack. The plans cross with 3 nets only, because the placer put
them beside the output selector. The die margins beside the stack carry no
wire, because the floorplan blocks Metal2 and Metal4 there.

.. image:: compact-first-place.png

Failing endpoints
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints, worst (ns)
     - Cause
   * - history to lane
     - 17, -1.294
     - E3's lane 3 stood in band S (``u_e3.g_lane[3].u_lane.high_q[13]`` at
       y = 253 um) while its history register sat at history 1's pins in band
       N, so the word crossed the stack in the E2/E3 channel
   * - transform
     - 5, -0.171
     - E2's transform stood 250 um east of its lanes, at the E2/E3 boundary

The coefficient-to-lane paths, which the plan named as the first timing
check, did not fail here, because the coefficient words crossed only 113
times and their lanes had partly come down to band S.

What followed
-------------

The next runs (``compact-trials.rst``) added band regions to global
placement, local tie cells, a strip for the register file's band S part,
and a smaller Metal2 reserve in the channels beside the stack.
