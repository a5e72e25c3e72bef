Low-power derivative, band S clock branch
=========================================

The plan gives the derivative one clock tree whose band S branch runs
through the E2/E3 channel in the tree builder's own view, with no clock cell
in the E1/E2 channel and the macros clocked ahead of their own band. It is
kept only if the spread of clock arrival at the ``clk_core`` registers on
global routes, spare flops aside, is within 0.15 ns. It is not: the best
form read 0.312 ns, so the compact derivative's tree stays.

The branch is an option of ``flow/cts.tcl`` (``CLOCK_BAND_S_BRANCH``, not
set by the Makefile). Every ``clk_core`` sink below history 1 (126 pins: 16
clock gates, 69 flops, 29 spare flops and the six coefficient macros) moves
to a trunk of two ``sg13g2_buf_8`` at the ends of the E2/E3 channel, at
1617.12, 574.56 um and 1618.56, 287.28 um. The trunk is locked and kept from
the builder, a placement blockage keeps its cells out of the E1/E2 channel
while the tree is built, and one ``clock_tree_synthesis`` then builds and
balances both bands. The history macros are clocked ahead of the mean
arrival at band N's flops and the coefficient macros ahead of band S's.

How the builder treats the trunk
--------------------------------

Scratch sessions on an earlier placement of the same flow settled the form:

* Left free, the trunk buffers were moved into band S beside E2 and built
  over, so the branch no longer ran through the channel.
* With ``-clk_nets`` naming the root, the band S net and every gate's
  output, each net became a tree of its own and none was balanced against
  another: 1.691 ns of spread on placement estimates, band S late, as in the
  compact derivative's trial 6.
* Locked and kept from the builder, the trunk stays, the builder builds band
  S below it and balances it with band N: the band means on placement
  estimates differed by 0.01 ns or less in both trials below.
* The router's own repair of a standing tree, run on global routes and
  judged by skew alone, balanced the bands of a branch built at 0.15 ns but
  made every arrival about 0.3 ns later and left 0.230 ns. On a branch built
  at 0.09 ns it took its changes back, judging a skew of 734 ps that takes
  in the macros' deliberate advance.

Runs
----

All three were built from the same synthesis and placement of d877930,
with ``make REVISION=lp groute`` and the option set for the trials; the
second trial is the option as it stands. The crossing is
``scripts/crossing_count.py`` on the guides with a Metal2 adjustment of 0.2,
at the cut through history 1 unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact method
     - Branch, builder at 0.15 ns
     - Branch, builder at 0.09 ns
   * - spread on global routes (ns)
     - 0.454
     - 0.418
     - 0.312
   * - band N spread, band S spread (ns)
     - 0.454, 0.263
     - 0.210, 0.219
     - 0.170, 0.133
   * - band S mean less band N mean (ns)
     - +0.145
     - +0.180
     - +0.157
   * - arrival range on global routes (ns)
     - 2.232 to 2.686
     - 2.017 to 2.435
     - 1.712 to 2.024
   * - setup WNS, TNS on global routes (ns)
     - -0.740, -11.779
     - -0.767, -7.975
     - -0.727, -9.086
   * - hold, worst slack on global routes (ns)
     - -0.143
     - -0.088
     - -0.064
   * - tracks over capacity (gcell edges)
     - 146 (129)
     - 106 (91)
     - 118 (111)
   * - clock nets across history 1, E1/E2 and E2/E3
     - 3, 1
     - 0, 1 (trunk)
     - 0, 1 (trunk)
   * - clock nets across coefficient 0, E1/E2 and E2/E3
     - 4, 2
     - 0, 2
     - 0, 2
   * - all nets across history 1 in E1/E2 (bar 279)
     - 273
     - 266
     - 268
   * - clock cells in the E1/E2 channel
     - 1
     - 0
     - 0
   * - leaves, of 7 sinks, of 1 sink (largest 7 in all)
     - 882, 587, 23
     - 860, 614, 3
     - 899, 372, 2
   * - clock buffers from the builder
     - 1,231
     - 1,194
     - 1,367
   * - history and coefficient macros ahead of their band (ns)
     - 0.042 to 0.473, 0.375 to 0.429
     - 0.386 to 0.460, 0.371 to 0.477
     - 0.359 to 0.483, 0.275 to 0.367
   * - hold buffers of the tree stage's repairs
     - 691
     - 433
     - 501

Across coefficient 0 in E2/E3 the trials have the trunk and one band S leaf
that reaches the spare flops standing in the channel. All 67 spare
flops stay on ungated leaves, and each rescale unit keeps at least one
ungated leaf with a free slot within 150 um, as before. The worst setup path
in all three is a coefficient to lane path from band S's E3 registers to
``u_e3.g_lane[3].u_lane.high_i[13]``: it is launched 0.36 to 0.38 ns after
its capture clock, and its crossing net of about 0.3 pF hangs on a
``sg13g2_buf_1`` or ``sg13g2_buf_2``.

Why the spread stays above 0.15 ns
----------------------------------

With the builder at 0.15 ns, its own skew on placement estimates already
used the whole bar (the tree stage reported 192.1 ps, and 53.8 ps more
expected from routing), so the builder was held to 0.09 ns in the second
trial (98.2 ps, and 54.7 ps expected from routing). That took each
band's own spread down, but two parts remain on global routes:

* Band S is late. Placement estimates gave the bands a mean of 1.696 and
  1.706 ns; global routes gave 1.798 and 1.955 ns, a rise of 0.102 ns in
  band N and 0.249 ns in band S. The global routes carry 38 % more clock
  wire capacitance than the estimates in band N and 47 % more in band S,
  although they are only 12 % and 7 % longer than the nets' half-perimeters,
  because 70 % and more of that wire lies on Metal2 and Metal3. Band S's
  branch is also longer: the trunk, then up to 1,530 um west through band S
  to E1's coefficient captures, 5,360 um of net half-perimeter from the port
  to an average band S register against 4,760 um in band N, and one stage
  more. The extra load slows the buffers of every stage (in the earlier
  placement the wire delays themselves moved by 0.5 ps a net on average).
* Band N alone spreads 0.170 ns on global routes against 0.089 ns on
  estimates, because routing adds 50 to 80 ps to what the builder balanced.

Even with the band S offset taken away, band N's own spread is above the
bar, and the builder cannot see routes. No third trial was run for that
reason.

What was not run
----------------

Detailed routing, extraction and sign-off were not run on either trial. The
power of the tree and the hold buffers after routing were not measured. The
builder at 0.09 ns uses inverter pairs in part of the tree, which was only
timed on global routes.
