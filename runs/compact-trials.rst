Compact derivative, moving the crossing
=======================================

The first placement (``compact-first.rst``) crossed the middle stack with
806 nets, 151 % and 167 % of the bars of the two channels, and overflowed
by 4,094 tracks. Each step below answers a group of the crossing count and
was judged on global routes (``make REVISION=compact groute``, then
``scripts/crossing_count.py`` on the guides). The trials ran on the working
tree between commits 78f2ebe and 0670278, each in a build folder of its own
from the same synthesis and floorplan; their logs are not kept. Compact-1 and
compact-2 are whole runs.

In the table, the crossing is the nets at the cut through history 1 with
each channel's share of its bar's usable tracks. From compact-1 on, the
channels beside the stack take a Metal2 adjustment of 0.2 in place of 0.65
(below), so their usable tracks are 348 and 350 and the bars 279 and 280;
compact-first is held against the route stage's own 253 and 254.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - E1/E2
     - E2/E3
     - Tracks over capacity
     - Setup WNS on global routes, before repair (ns)
   * - compact-first
     - none
     - 382 (151 %)
     - 424 (167 %)
     - 4,094
     - -1.294
   * - compact-1
     - band regions for global placement, Metal2 in the channels at 0.2
     - 299 (86 %)
     - 190 (54 %)
     - 28
     - -0.522
   * - trial 3
     - the register file's band S part to band N
     - 300 (86 %)
     - 246 (70 %)
     - 45
     - -0.640
   * - trial 4
     - register file back, E2's band S gates in a strip below the E2/E3 channel
     - 257 (74 %)
     - 257 (73 %)
     - 339
     - -1.323
   * - trial 5
     - and local tie cells
     - 242 (70 %)
     - 234 (67 %)
     - 210
     - -1.375
   * - trial 6
     - E2's strip widened to the east half of its band S
     - 255 (73 %)
     - 221 (63 %)
     - 38
     - -1.393
   * - trial 8
     - E2 back in band S, the register file's band S part in the strip, local tie cells
     - 275 (79 %)
     - 199 (57 %)
     - 16
     - -0.903
   * - compact-2
     - trial 8, with the Metal5 stripes off the core's top edge
     - see ``compact-2.rst``
     -
     - 20
     - -1.087

Band regions (lanes and their logic)
------------------------------------

Without regions, band N's lanes spilled into band S and the channels, and
each of their nets crossed the stack: the largest group of compact-first
(200 "others", mostly lane registers and their gates). Band S's cell
density fell from 38.0 % to 24.1 % with the regions (compact-1). Two regions now steer
global placement: the rows of band N and those of band S. Every register
takes the band of its unit, and a gate goes to band S where band S
registers drive all its inputs (the coefficient select) or where its loads
lie there and its fan-in is not band N's alone. Global placement keeps
cells that belong to no region out of every region, so a first trial with
only the lanes in a region pushed the rest into the channels (placed WNS
-3.830 ns): every cell now takes a band. The regions are removed after
global placement, because the detailed placer would keep every new buffer
out of them. The BIST's read select (``u_bist.sel_pipe``, ``read_pipe``)
is left out of the cones, or it would draw every history word into band S.

Channel capacity (all groups)
-----------------------------

With the cells in their bands, the channels beside the stack hold none at
global placement (1.3 % density), so Metal2 there needs little reserve for
pin access. A region adjustment of the router only cuts capacity further,
so ``flow/channels.tcl`` sets Metal2 to 0.2 everywhere and cuts every region
outside the two channels back to the route stage's 0.65 (a cut of 0.5625,
multiplied, gave 152,380 tracks against 154,093 for 0.65 alone). Compact-1
routed with 28 tracks over, and its sign-off run passed every check up to
LVS (DRC was stopped). Its E1/E2 channel still held 299 nets, 86 % of the bar.

Register port
-------------

In compact-1 the register port's request crossed in both channels (18 and 7
nets), because the register file's band S part was decoded on both sides.
Moving that part to band N (trial 3) sent 61 coefficient-write nets across
instead. Trial 8 keeps it in band S, in a strip below the E2/E3 channel and
the register port: 26 nets, all in the E2/E3 channel.

Tie constants
-------------

Synthesis ties every constant pin of a kind to one cell, and global
placement buffered that net across the die: 11 to 43 crossings. After global
placement, each tree of buffers and inverters behind a tie cell is removed
and each group of loads within 30 um gets its own tie cell (1,089 tie cells
for 804 cells removed), which took the group to 0.

E2's coefficient words
----------------------

E2 lies between both channels, and in compact-1 its select sent about 29 of
its 48 nets through the E1/E2 channel. A strip for E2's band S gates below
the E2/E3 channel (trial 4 to 6) moved them, but E2's capture registers then
fed the strip across band S (187 horizontal tracks over in trial 5), and
with E2's registers in the strip its east half (trial 6) took the congestion
away but left the worst path 1.39 ns short before repair. Trial 8 leaves E2
in band S.

Clock tree on global routes
---------------------------

The clock tree is built on placement estimates, which run straight across
the middle stack, while its routes go round by a channel. On global routes
the skew of ``clk_core`` read 872 ps for compact-1, 1,199 ps for trial 6
and 968 ps for trial 8, against 125 ps at the tree stage, and the worst
paths are band S's coefficient registers of E3, clocked up to 0.95 ns late.
Two remedies were tried on trial 6 and not kept: the router's own tree
repair on global routes took the skew to 911 ps and the setup to -0.543 ns
after the route stage's repairs; a tap of its own for band S's 898 sinks,
below the E1/E2 channel, left the tap's branch unbalanced against the rest
(1.56 ns between registers). The route stage's repairs on global routes and
the repair after extraction close the paths instead: trial 8 read +0.803 ns of
setup after extraction and compact-2 +0.729 ns, at the route estimates of the
ECO stage.

Stripes at the core's top edge
------------------------------

Trial 8 left 8 cut shorts on TopVia1 at the core's top edge, y = 1190.49 to
1190.72 um. With 312 rows the Metal5 stripes, 7.56 um from the core's
bottom and 18.9 um apart, put one on the top edge, and its vias to the
straps stood beside the wires that leave the core for the north pins. Where
the rows would end under a stripe, the stripes now start two rows higher
(15.12 um), which keeps each stripe over a rail of its own net. The base's
stripes are unchanged.
