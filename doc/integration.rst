Integration notes
=================

Newent-DMX is one hard block, ``newent_dmx``, placed eight times on the
payload processor, once for each uplink beam. Each copy takes its beam's
samples on the west edge, delivers carrier samples on the east edge, and is
configured from the north edge. The south edge carries BIST and scan.

The block is handed over in four revisions and a faster speed grade of
revision 4. The base revision is the frozen design, first signed off in
the run route-6, with ECO D made on that layout. Revision 2 is the base
layout changed by two scripted ECOs.
Revision 3 is revision 2 with spare cells for later metal-only changes, and
revision 4 is revision 3 with ECO C made in the metal and via layers alone.
A chip can take any revision into the same place without any change to its
floorplan, wiring or clocks. The speed grade F160 takes the same place and
wiring with a 160 MHz core clock, and changes the chip's reset and crossing
budgets (see Speed grade F160).

Revisions
---------

Every part holds ECO D from release 1.5 (the specification, ECO D). It
changes no port, pin, register, ID, latency or port budget, so a chip takes
a part with ECO D into the same place with the same wiring, clocks and
software, but with the part's views of release 1.5, since each layout gained
some cells and two flops. Software cannot tell a part with ECO D from one
without it; the difference shows only in the two request meetings that the
interface specification now gives (a marker in the cycle after a restart's
take, a COEF write refused during BIST and cut by a core reset).

Revision 2 differs from the base only in the rounding of the three rescale
units and in the saturation flags. Software tells the two apart by the ID
register.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Revision 2
   * - ID (0x000)
     - 0x4E440001
     - 0x4E440002
   * - rounding at the E1, E2 and E3 rescales
     - round half up
     - round half to even
   * - saturation at the rescales
     - -128 to 127
     - -127 to 127
   * - SATURATION (0x004)
     - reads zero, ignores writes
     - sticky flags ``e1_saturated``, ``e2_saturated`` and ``e3_saturated``
       in bits 0 to 2, write 1 to clear

The rules of both roundings are in the specification (Rescale), and the
flags are specified in the interface specification (Saturation flags). The
frequency shift ahead of E2 and E3 keeps its own rounding in both revisions.

Everything else that the chip sees is the same in both revisions: the
outline, the pins and their order, the port timing budgets, the clocks, the
resets, the latency of every channel, and the use of BIST and scan apart from
two longer chains (see Scan). The abstract of revision 2 is identical to
the base's, line for line. The timing models differ a little, as given under
Port timing.

Each revision has its own sign-off configuration and its own whole
sign-off run, in both modes at every corner. With ECO D, every part gave
SIGNOFF PASS with the release bars in one ``make signoff`` on a clean clone
of dda332e (release 1.5), the project's own checks passing after each. The
releases are described in the release note.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (release 1.5)
     - Revision 2 (release 1.5)
   * - setup WNS, slow corner, both modes
     - +0.687 ns
     - +0.228 ns (into ``u_e2.saturated``)
   * - hold WNS, every corner
     - +0.076 ns
     - +0.076 ns

Revisions 3 and 4
~~~~~~~~~~~~~~~~~

Revision 3 has revision 2's function and ID. Revision 4 adds the shift's
clip to bits 1 and 2 of SATURATION and reads ID 0x4E440003 (the interface
specification, Register map and Saturation flags). Against revision 2 the
chip sees the same outline, pins, pin order, port budgets, clocks, resets
and latency table. What differs is inside the block:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 3
     - Revision 4
   * - ID (0x000)
     - 0x4E440002
     - 0x4E440003
   * - SATURATION bits 1 and 2
     - as revision 2
     - also set by a clip of the frequency shift ahead of E2 and E3
   * - spare cells
     - 1,776 in 67 clusters
     - the same cells, 117 of them in use by ECO C
   * - scan chains
     - the 67 spare flops join chains 0 to 6 (see Scan)
     - as revision 3, two spare flops now hold ``shift_clipped``
   * - layout against the previous revision
     - 1,583 cells added, 37 resized, 35 moved, no cell removed (fill aside)
     - no cell added, removed, resized or moved; 285 nets routed again

The two are signed off on their own configurations, revision 3 frozen from
revision 2's layout and revision 4 from revision 3's with the base layers
held (the release note and ``runs/revisions.rst`` give the figures). Their
views are read back against their own layouts and sign-off records like
those of the earlier revisions; their timing models were not compared port
by port with revision 2's, as the tables under Port timing do for the base
and revision 2.

Spare cells
~~~~~~~~~~~

Revision 3's spare cells stand in 65 clusters of 24 cells on a grid over both
logic bands and in the channels between the macro columns, so that no
standard cell is more than 150 um from a cluster, and in two larger compare
clusters at the frequency shifts ahead of E2 and E3 (the specification,
Revision 3). Each cluster holds logic gates (NAND2, NOR2, XOR2, A21OI,
O21AI, OR2, AND2, NAND2B, MUX2, INV), a buffer and a delay cell, two
antenna diodes, a scan flop with an asynchronous reset, tie-low cells that
hold every spare input, and a tie-high cell as a constant. The instances are
named ``spare_cNN_K``, with NN the cluster.

A later metal-only change uses them as ECO C does (``scripts/eco_spares.py``
and ``flow/eco_metal.tcl``): it disconnects a spare's inputs from their
tie-low net and connects them and its output to the nets of the change,
routes the changed nets, and ties a free spare diode to a net that breaks the
antenna rule. A spare flop is already clocked by an ungated ``clk_core``
leaf, reset by the core reset and in a scan chain, so using it adds no clock
sink and keeps full scan; only its data input is rewired. After ECO C,
1,659 spare cells remain free, among them 65 flops and every diode.

Speed grade F160
~~~~~~~~~~~~~~~~

The speed grade F160 (``newent_dmx_f160``) has revision 4's function,
register map and ID, and runs ``clk_core`` at 160 MHz. It is a drop-in for
revision 4: the die, core, pins, pin layers and pin order are revision 4's,
and its sign-off holds them against revision 4's final DEF, so its abstract
has the same pins as revision 4's. The latency of every channel and every
other figure counted in core cycles are revision 4's. Inside, it is a new
layout from RTL, with its own cells, clock tree and timing models. What the
chip must change is the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 4
     - Speed grade F160
   * - ``clk_core``
     - 7.2727 ns (137.5 MHz)
     - 6.25 ns (160 MHz)
   * - input samples, one in six core cycles
     - 22.9 MS/s
     - 26.7 MS/s
   * - chip's budget from its reset source to ``rst_core_n``
     - 6.17 ns
     - 5.18 ns
   * - bound of the register port crossing in a flat chip run
     - 7.2727 ns
     - 6.25 ns
   * - mean clock arrival at the port registers, slow and fast corners
     - 1.786 ns, 0.821 ns
     - 1.571 ns, 0.691 ns
   * - clock pin to ``car_*``, slow and fast corners
     - 2.776 to 3.119 ns, 1.220 to 1.360 ns
     - 2.534 to 2.755 ns, 1.092 to 1.186 ns
   * - minimum period of ``clk_core`` in the slow model
     - 7.005 ns
     - 6.073 ns
   * - views
     - ``views/revision4/``
     - ``views/f160/``

The port budgets are the same in nanoseconds in both parts (see Port
timing). They count from the mean clock arrival at the port registers,
which is earlier in the grade, so a chip that times the block from its
clock pin takes the grade's models and not revision 4's. The chip's reset budget follows from the same
measurement as under Resets: the grade's own part of ``rst_core_n`` is
1.06 ns at the slow corner, against 1.10 ns in revision 4, and the chip
keeps the rest of the 6.25 ns period, rounded down. A chip that keeps the
reset path it built for revision 4 must check it against 5.18 ns. The
flat-run commands under Views take 6.25 in place of 7.2727 for the grade's
copies. ``rst_reg_n`` keeps its 40 ns bound (the grade's part is 0.42 ns).

The grade is built with ``make REVISION=f160``, and its sign-off
configuration is ``signoff/newent_dmx_f160.toml``. It needs revision 4's
final layout in the build folder, for its pins and for its frozen check.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``newent_dmx_compact``) is revision 4 for a slot of
2400 by 1200 um: revision 4's function, register map, ID, ``clk_core`` at
137.5 MHz, latency of every channel, port names, pin edges, pin layers and
the order of the pins along each edge. Its sign-off holds ports and pin
order against revision 4's final DEF. The pins stand at other places,
because the die is smaller, and the chip must connect to these:

.. list-table:: Pin groups of the compact derivative (``scripts/pin_table.py`` on the final DEF of run compact-2)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
     - From (um)
     - To (um)
     - Pitch (um)
     - First
     - Last
   * - ``smp_*``, ``clk_core``, ``rst_core_n``
     - west
     - Metal3
     - 20
     - 799.68
     - 815.64
     - 0.84
     - ``clk_core``
     - ``rst_core_n``
   * - ``car_*``
     - east
     - Metal3
     - 22
     - 798.84
     - 816.48
     - 0.84
     - ``car_i[0]``
     - ``car_index[3]``
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - north
     - Metal4
     - 81
     - 1580.16
     - 1656.96
     - 0.96
     - ``reg_wdata[10]``
     - ``reg_wdata[12]``
   * - ``bist_*``
     - south
     - Metal4
     - 159
     - 678.24
     - 829.92
     - 0.96
     - ``bist_addr[0]``
     - ``bist_rdata[28]``
   * - ``scan_*``
     - south
     - Metal4
     - 18
     - 1637.28
     - 1653.60
     - 0.96
     - ``scan_mode``
     - ``scan_in[7]``

Positions are pin centres, along the edge from the die's south-west corner:
y on the west and east edges, x on the north and south edges. Within each
group the pins follow revision 4's order at the pitch given, so pin k of a
group stands at the group's first position plus k times the pitch. The
abstract ``views/compact/newent_dmx.lef`` gives every pin's shape. Pin
shapes are revision 4's: 0.72 um deep into the die and 0.20 um wide.

.. list-table:: What differs from revision 4
   :header-rows: 1

   * - Item
     - Revision 4
     - Compact derivative
   * - die
     - 2604.145 x 1312.155 um
     - 2400 x 1200 um
   * - pin positions
     - revision 4's
     - the table above, in revision 4's order
   * - mean clock arrival at the port registers, slow and fast corners
     - 1.786 ns, 0.821 ns
     - 1.567 ns, 0.700 ns
   * - clock pin to ``car_*``, slow and fast corners
     - 2.776 to 3.119 ns, 1.220 to 1.360 ns
     - 2.478 to 2.857 ns, 1.066 to 1.225 ns
   * - chip's budget from its reset source to ``rst_core_n``
     - 6.17 ns
     - 6.08 ns (the block's part is 1.188 ns)
   * - minimum period of ``clk_core`` in the slow model
     - 7.005 ns
     - 6.593 ns
   * - views
     - ``views/revision4/``
     - ``views/compact/``

The port budgets, the crossing bound (7.2727 ns) and the 40 ns bound of
``rst_reg_n`` (the block's part 0.420 ns) are revision 4's. The timing models
differ from revision 4's, so a chip that carries the derivative times it
with its own views. The derivative is built with ``make REVISION=compact``,
and its sign-off configuration is ``signoff/newent_dmx_compact.toml``. Like
the grade, it needs revision 4's final layout in the build folder, for the
pin order and for its frozen check.

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

The low-power derivative (``newent_dmx_lp``) takes the compact derivative's
place in the same slot with less power: the compact derivative's outline,
pins and their places (the pin table above holds for it), function,
register map, ID, ``clk_core`` at 137.5 MHz and latency of every channel.
Its sign-off holds ports and pin order against revision 4's final DEF, as the
compact derivative's does. The views are in ``views/lowpower/``. It is built
with ``make REVISION=lp`` and signed off with ``signoff/newent_dmx_lp.toml``,
and needs revision 4's final layout in the build folder for its pin order.

.. list-table:: Power of the low-power derivative against the compact derivative (mW, typical corner)
   :header-rows: 1

   * - Figure
     - Compact derivative
     - Low-power derivative
   * - workload run, whole (sign-off)
     - 58.95
     - 47.51
   * - before alignment (47.5 % of the run, project's run)
     - 17.33
     - 7.78
   * - streaming (project's run)
     - 112.71
     - 99.86
   * - clock trees, whole run
     - 10.05
     - 7.63
   * - registers, whole run
     - 26.85
     - 17.95
   * - other cells, whole run
     - 9.84
     - 9.92
   * - macros, whole run
     - 12.20
     - 12.00

.. list-table:: What differs from the compact derivative
   :header-rows: 1

   * - Item
     - Compact derivative
     - Low-power derivative
   * - clock gates
     - 5
     - 57, of which 52 over 2,374 registers of its banks
   * - mean clock arrival at the port registers, slow and fast corners
     - 1.567 ns, 0.700 ns
     - 1.990 ns, 0.883 ns
   * - clock pin to ``car_*``, slow and fast corners
     - 2.478 to 2.857 ns, 1.066 to 1.225 ns
     - 2.868 to 3.346 ns, 1.233 to 1.441 ns
   * - chip's budget from its reset source to ``rst_core_n``
     - 6.08 ns (the block's part is 1.188 ns)
     - 5.99 ns (the block's part is 1.280 ns)
   * - minimum period of ``clk_core`` in the slow model
     - 6.593 ns
     - 6.653 ns
   * - static IR drop, VDD and VSS, block, whole run
     - 0.11 %, 0.06 %
     - 0.078 %, 0.059 %
   * - static IR drop, VDD and VSS, block, streaming (project's run)
     - not measured
     - 0.09 %, 0.09 % (``runs/ir-lp.txt``)
   * - views
     - ``views/compact/``
     - ``views/lowpower/``

The later clock at the ports comes from the deeper tree over the bank gates
(insertion 2.09 to 2.30 ns against 1.64 to 1.98 ns at the slow corner). The
port budgets are the same and are met, but a chip that carries the
derivative must time it with its own views. ``scan_en`` must be low in the
functional mode, as for every part: raised, it clocks every bank without
changing its value.

Clocks and resets
-----------------

``clk_core`` (137.5 MHz) and ``clk_reg`` (25 MHz) are asynchronous, and the
block holds the only crossing between them. ``clk_core`` must be faster than
``clk_reg``. Both resets are active low, asserted asynchronously and released
inside the block through synchronizers. Either reset can therefore come from
any source, synchronous to its clock or not, provided that its release
reaches the pin within the chip's budget given under Resets.
A reset of one cycle of its clock is enough, and a core reset keeps the
coefficient memories. In revision 2 the saturation flags belong to the core
domain, so a core reset clears them and a register reset does not.
``scan_mode`` bypasses the reset synchronizers and must be low in the
functional mode, as must ``scan_en``.

Latency
-------

The processing latency of each channel is fixed at 19 to 66 cycles of
``clk_core`` in every revision, and the interface specification (Processing
latency by channel) gives it for every channel. The final netlist of each
revision, simulated with the slow corner's delays of its own layout, showed
every one of the 42 channels at its table latency (``make sim-latency`` on
commit 2a748f1 for the base, ``make REVISION=ab sim-latency`` on commit
f9ca2a7 for revision 2). These runs time the netlist with the nominal
extraction and do not probe the port budgets.

Port timing
-----------

The budgets below are counted from the mean clock arrival at the block's
port registers, and are the same in every revision. The minimum delays are
the SDC's minimum input and output delays, against which the block's own
hold is checked. Every input sees a driver equal to ``sg13g2_buf_4`` and
every output drives 20 fF in the block's own timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay outside the block
     - Minimum delay outside the block
   * - ``smp_*``
     - ``clk_core``
     - 2.9 ns input
     - 0 ns
   * - ``car_*``
     - ``clk_core``
     - 3.6 ns output
     - 0 ns
   * - ``reg_*``
     - ``clk_reg``
     - 18 ns each way
     - 0 ns
   * - ``bist_*``, ``scan_*``
     - ``clk_core`` (scan chain 7 on ``clk_reg``)
     - 3.3 ns each way
     - 0 ns

``reg_wdata[31:12]`` are not read by the register map and have no arcs in
the models. They may be tied off, and chip timing will report them as
unconstrained inputs.

The two revisions' timing models have the same pins and the same arcs, but
their values differ on the ports below. The figures compare the models of
revision 2 (``make REVISION=ab views`` on commit a95c9fb) with those of the
base in ``views/base``, at the slow corner, as the largest change anywhere in
an arc's table (revision 2 minus base). The table lists every port with an
arc that changes by more than 1.0 ps. The minimum period of ``clk_core`` is
given below the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Change
     - Ports changed
   * - ``smp_q[0]``
     - setup, hold
     - +92 ps, -84 ps
     - 1 of 8
   * - ``smp_frame``
     - setup, hold
     - -2 ps, +2 ps
     - 1
   * - ``car_*``
     - clock to output
     - +8 to +12 ps
     - all 22
   * - ``reg_addr``
     - setup, hold
     - -14 ps, +13 ps
     - 4 of 12
   * - ``reg_wdata``
     - setup, hold
     - -6 ps, +5 ps
     - 2 of 12
   * - ``reg_rdata``
     - clock to output
     - +23 ps (bit 2)
     - 2 of 32
   * - ``bist_rdata``
     - clock to output
     - +56 ps (bit 14)
     - 10 of 48
   * - ``scan_in[4]``
     - setup, hold
     - +96 ps, -87 ps
     - 2 of 8
   * - ``scan_out``
     - clock to output
     - +26 ps (bit 7)
     - 2 of 8
   * - ``rst_core_n``
     - setup
     - -2 ps
     - 1
   * - ``clk_core``
     - latest clock tree path, minimum pulse width
     - +13 ps
     - 1
   * - ``clk_reg``
     - minimum period
     - +2.3 ps
     - 1

The two largest changes come from the hold repair of the ECO stages, which
resized the delay cell behind ``smp_q[0]`` and the one behind ``scan_in[4]``
from ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd2_1``. The smaller
changes were not traced to their cells. At the typical and fast corners the
same ports change by less. At the fast corner ``smp_q[0]`` moves by +44 and
-40 ps, ``scan_in[4]`` by +46 and -41 ps, and ``bist_rdata`` by at most
+17 ps. The chip must therefore be timed with the models of the revision
that it carries.

The minimum period of ``clk_core`` in the slow model is 6.611 ns in the base
and 7.173 ns in revision 2, against the period of 7.2727 ns. This arc is the
period less the block's own worst setup slack, including its uncertainty, so
revision 2 has 0.100 ns of setup margin inside the block at the slow corner
in the models' extraction, where the base has 0.661 ns.

Clock tree
~~~~~~~~~~

The three flag flops of revision 2 join existing ungated leaves of the
``clk_core`` tree, which is otherwise that of the base. The sign-off of
revision 2 holds the tree to the base's, with the three flags as its only
new sinks.

Power
-----

The block's supply pins are the TopMetal1 straps of VDD and VSS, 4.0 um wide
at a pitch of 75.6 um and running north to south, 34 straps of each net. The
abstract obstructs Metal1 to TopMetal1 over the whole die and nothing on
TopMetal2, which is left to the chip for its own grid. The SRAM supplies (VDD!, VDDARRAY! and
VSS!) are joined to VDD and VSS inside the block.

The block carries no metal fill. The kit's density rules, run on revision
2's GDS after the release, found the block's own densities under every
minimum but GatPoly's (Activ 32.2 %, Metal1 25.1 %, Metal2 to Metal5 14.6 to
18.6 %, TopMetal1 10.3 %, TopMetal2 none, against 35 % and 25 %). The
chip's fill step must therefore cover the block's area, on every layer from
Activ to TopMetal2, and leave the block's wiring as it is.

Power is given at the workload, at the typical corner, as the sign-off's
power check measures it: the whole of the testbench's workload run, with
activity from a run without delays and the layout's extracted parasitics.
That run is not all streaming. Its register port first loads the plan and
the coefficients, and it aligns to its first frame marker at cycle 6,694 of
14,105, so 47.5 % of the measured window has the engines stopped and the
macros idle (51.2 % for the grade at 160 MHz). The project's own run of the
same analysis splits the activity at the marker (``make power-phases``,
``runs/power-compact.rst``). While streaming, at the densest legal plan,
each part draws about twice its whole-run figure, and a chip's power budget
should take the streaming figure. The whole-run figure is not the
time-weighted mean of the two phases, because the macros' read power depends
on the joint state of their enable pins, which an analysis from toggle rates
reads as independent.

.. list-table:: Power by phase, project's run of the released layouts (mW, typical corner)
   :header-rows: 1

   * - Part
     - Whole run, sign-off
     - Whole run, project's run
     - Before alignment
     - Streaming
   * - base
     - 58.2
     - 57.73
     - 16.55
     - 111.51
   * - revision 2
     - 58.6
     - 58.14
     - 16.59
     - 111.96
   * - revision 3
     - 59.2
     - 58.72
     - 17.14
     - 112.57
   * - revision 4
     - 59.1
     - 58.60
     - 17.14
     - 112.67
   * - speed grade F160 (160 MHz)
     - 65.7
     - 65.39
     - 20.09
     - 134.15
   * - compact derivative
     - 58.9
     - 58.71
     - 17.33
     - 112.71
   * - low-power derivative
     - 47.5
     - 47.41
     - 7.78
     - 99.86

The project's run reads the typical SPEF of the views where a build holds
them (the derivatives) and otherwise its own extraction with the kit's
rules, and the kit's macro Liberty unchanged, so its whole-run figures lie
0.2 to 0.8 % below the sign-off's.

The static IR drop is the worst over the block, with the grid
fed from every TopMetal1 strap at once. The figure is therefore the block's
own share of the drop. The drop of the chip's grid down to the straps adds to
it, and must stay within what is left of the specification's 3 % per rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Revision 2
   * - power at the workload, typical corner
     - 58.2 mW
     - 58.6 mW
   * - leakage, typical corner
     - not recorded
     - 0.0112 mW
   * - IR drop on VDD, block
     - 0.06 %
     - 0.057 % (0.687 mV)
   * - IR drop on VSS, block
     - 0.08 %
     - 0.078 % (0.935 mV)
   * - left for the chip's grid, VDD
     - 2.94 %
     - 2.94 %
   * - left for the chip's grid, VSS
     - 2.92 %
     - 2.92 %

The figures come from the sign-off runs route-6 (base) and revision2-1
(revision 2). The leakage of revision 2 is among the power figures of the
report of revision2-1. The base's leakage was not recorded for route-6.
The activity for power comes from a run without cell delays, so glitch power
is not included. No figure here was measured with the chip's own grid.

The timing models carry no power data, neither leakage nor internal power,
so a chip-level power analysis must add the block's figures above.

Bring-up
--------

After both resets the block zeroes its histories (256 cycles of
``clk_core``) and then waits for an aligning frame marker (STATUS
``ready``). Before the sample stream starts, load both coefficient sets, both
scale registers and both plans through the register port. All of them may be
written while the schedule is stopped. The first sample with ``smp_frame``
then aligns the schedule, and carrier samples follow after the latencies of
the interface specification. In revision 2, SATURATION can be read and
cleared at any time, and its flags are set only while the schedule runs.

To change the plan or the coefficients in service, write the standby set,
check its DENSITY (at most 18), write the arm command and wait for
``swap_pending`` to clear. The swap takes effect at the next in-phase frame
marker, and no vector or carrier sample mixes the two sets.

Frames are expected to be a whole number of 12-sample rounds. A marker
elsewhere is ignored and flagged (``frame_slip``), so a swap waits for the
next marker on a round boundary.

BIST
----

BIST is used in the same way in every revision. It is a mode: raise
``bist_en``, test the twelve macros through the BIST port one at a time
(``bist_sel``) and lower ``bist_en``. The block then stays halted (STATUS
``halted``) and ignores frame markers until both coefficient sets are loaded
again and the restart command is written, after which the next frame marker
aligns it. The saturation flags of revision 2 keep their values through BIST
and the halt.

Scan
----

Every revision has eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted
in the ``shift`` mode with both clocks at 25 MHz from the tester and
``scan_en`` and ``scan_mode`` high. Chains 0 to 6 are on ``clk_core`` and
chain 7 on ``clk_reg``. Each saturation flag of revision 2 is a scan flop
inserted in an existing chain, so two chains are longer:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - base revision
     - 759
     - 760
     - 760
     - 759
     - 760
     - 760
     - 760
     - 93
   * - revision 2
     - 759
     - 760
     - 761
     - 759
     - 760
     - 762
     - 760
     - 93
   * - revisions 3 and 4
     - 770
     - 767
     - 772
     - 767
     - 766
     - 774
     - 772
     - 93

The E1 flag is placed in chain 2, ahead of ``u_e1.u_seq.term_first``. The
E2 and E3 flags are placed in chain 5, ahead of
``u_e2.g_lane[3].u_lane.low_i[4]`` and ``u_e3.serial_i[10]``. Test
patterns and chain orders must therefore be taken from the netlist of the
revision that the chip carries.

Test-mode rules
~~~~~~~~~~~~~~~

``scan_en`` and ``scan_mode`` are static in each mode: both low in the
functional mode and both high while shifting. They have no timing arcs in
the models, so the chip sets them by case analysis in each mode.

``scan_mode`` bypasses the reset synchronizers, which connects
``rst_core_n`` and ``rst_reg_n`` straight to the asynchronous resets of the
flops. Both resets must be held released for the whole of a shift, because
a reset in that time clears every flop that has one and corrupts the
shifted data.

A capture cycle has ``scan_en`` low. Chains 0 to 6 capture on ``clk_core``
and chain 7 on ``clk_reg``, as in the functional mode. The capture paths are
the functional paths and are timed by the functional constraints. No
separate capture mode is signed off.

The timing models are written in the functional mode, but they carry the
``scan_in`` and ``scan_out`` arcs of every chain (``clk_core``, and
``clk_reg`` for chain 7). The chip times its shift mode with these arcs and
the block's shift-mode constraints (``newent_dmx.shift.sdc``), which keep
the port budgets of the functional mode with both clocks at 40 ns.

Scan shift runs
~~~~~~~~~~~~~~~

The scan shift simulation passed through every chain of each revision's
final netlist, which gave the lengths above. The base ran as part of its
sign-off on route-6, and revision 2 with the chain lists that its ECO stage
traced, on commit a95c9fb. The commands are::

    make scan-shift SCAN_NETLIST=build/newent_dmx/final/newent_dmx.v
    make REVISION=ab scan-shift

The base's shift takes the placed netlist unless ``SCAN_NETLIST`` names the
final one. A revision's shift takes its final netlist and the chain lists
of its ECO stage (``eco/newent_dmx.chains`` in its build folder) by default.

Building the revisions
----------------------

A clean checkout builds every revision and its views with the installed
tools. The project needs:

* the sign-off command ``signoff``;
* the design tools and the open layout tools that the tool notes (Tools)
  list with their versions;
* the IHP SG13G2 PDK under ``PDK_ROOT`` and the OpenROAD flow's platform
  files under ``FLOW_HOME``;
* the SMT solver z3 (Debian package ``z3``, 4.13.3 here) and numpy, which the
  ECO stage uses to prove every reused net before it is kept;
* KLayout, for the GDS merge, and KLayout's Python module (Python package
  ``klayout``) for the colour picture of the final layout. ``PYTHON_EXE``
  names a Python that has it, if ``python3`` does not.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make gds``
     - the base revision's final layout and GDS in ``build/newent_dmx``: its
       layout as released in 1.4 (``build/newent_dmx_base-1.4``, from the RTL
       with ``eco/d_restart_bist.patch`` taken out), changed by ECO D
   * - ``make views``
     - the base revision's hand-off views
   * - ``make REVISION=ab gds``
     - revision 2 in ``build/newent_dmx_ab``. It brings the base's final
       database up to date first, then applies ECO A (``build/newent_dmx_a``)
       and ECO B on top of it
   * - ``make REVISION=ab views``
     - revision 2's hand-off views
   * - ``make REVISION=abs gds``, ``make REVISION=absc gds``
     - revision 3 in ``build/newent_dmx_abs`` (spare cells on revision 2's
       final database) and revision 4 in ``build/newent_dmx_absc`` (ECO C on
       revision 3's), each bringing the previous revisions up to date first
   * - ``make signoff``
     - the whole sign-off of every revision in turn (``REVISIONS``, by
       default ``base ab abs absc``), each with the read-back of its views,
       the latency of its final netlist and the project's own checks
   * - ``make REVISION=ab signoff-revision``
     - the same for revision 2 alone
   * - ``make units-picture``
     - the colour picture of the final layout, for either revision with
       ``REVISION``

Views
-----

``make views`` writes the hand-off views of the base's final layout into
``build/newent_dmx/views``, beside the GDS in ``final/``, and
``make REVISION=ab views`` writes those of revision 2 into
``build/newent_dmx_ab/views``, and likewise ``REVISION=abs`` and
``REVISION=absc`` for revisions 3 and 4. ``BUILD`` can name another build
folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``newent_dmx.lef``
     - abstract: outline, pins, obstructions over the die on Metal1 to
       TopMetal1, and the VDD and VSS straps on TopMetal1 as supply pins
   * - ``newent_dmx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner (1.08 V 125 C,
       1.20 V 25 C, 1.32 V -40 C). The fast model times the SRAMs with their
       fast Liberty at 1.32 V -55 C, the only fast view that the kit gives
       the macros, and the standard cells at -40 C
   * - ``newent_dmx_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``newent_dmx.v``
     - netlist of the final layout, with the scan chains and, for LVS, the
       fill cells
   * - ``newent_dmx.func.sdc``, ``newent_dmx.shift.sdc``
     - the constraints of each mode, flattened as the block reads them

The LEF, the timing models and the SDC files are also committed, in
``views/base``, ``views/revision2``, ``views/revision3`` and
``views/revision4``, with those of the grade and the derivatives in
``views/f160``, ``views/compact`` and ``views/lowpower``. Every part's views
were written again from its layout with ECO D and committed at e877bb4.
Each revision's sign-off
configuration lists them as ``[[rebuilt]]`` entries, so sign-off fails when
a fresh build differs from the committed files. The entries of revision 2
came after its sign-off run, and passed when that check was run alone
(``signoff run --only rebuilt`` on commit 0a20018). ``make committed-views``
copies the files from a build (``make REVISION=ab committed-views`` for
revision 2). The GDS, netlist and SPEF are built by make only.

The three Liberty libraries are named ``newent_dmx_slow``, ``newent_dmx_typ``
and ``newent_dmx_fast`` in every revision, and their cell is ``newent_dmx``
in both. Only one revision's models can therefore be loaded in a session.

The area in the models (3,125,580.666 um2 in the base and 3,125,584.105 um2
in revision 2) is the cell area that the layout tool writes into the model.
It equals the sum of the Liberty areas of every instance in the final
layout, the twelve macros and the fill cells included. It is not the die
area, which is 3,417,041.9 um2 (2604.145 by 1312.155 um), and the LEF gives
the outline.

In the LEF the clock pins ``clk_core`` and ``clk_reg`` are ``USE SIGNAL``,
like every other signal pin.

Parasitics
~~~~~~~~~~

Each corner's SPEF is extracted from the routed database with the PDK's
nominal rules and carries that corner's capacitance scale in a non-unit
``*C_UNIT`` line: ``1.12 PF`` at the slow corner, ``1 PF`` at the typical
one and ``0.88 PF`` at the fast one. Resistance is not scaled. This is the
scaling that the sign-off command applies to its own extraction, so a reader
that honours ``*C_UNIT`` times each corner as sign-off does, and one that
ignores it times the slow and fast corners with the nominal capacitance. Every timing model is written
from its own corner's SPEF, in a session in which that corner alone is
loaded.

The extraction of the layout tool differs a little from the one of sign-off.

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Base, views
     - Base, sign-off
     - Revision 2, views
     - Revision 2, sign-off
   * - setup, slow corner
     - 0.6614 ns
     - 0.6912 ns
     - 0.0996 ns
     - 0.1293 ns
   * - hold, fast corner
     - 0.0803 ns
     - 0.0751 ns
     - 0.0803 ns
     - 0.0751 ns

These figures are those of the views of route-6 and of revision 2 as
written at a95c9fb, before ECO D; the views of release 1.5 were read back
against the same records within the same tolerances.

A nominal extraction, which the views carried before, puts the models off
by the amounts below (base, route-6, nominal minus the corner's own). At the
slow corner a nominal model understates clock-to-output and overstates the
setup time at the inputs, because the clock tree inside the block is slowed
by the same capacitance, and at the fast corner it errs the other way.
Revision 2 was not measured this way.

.. list-table::
   :header-rows: 1

   * - Nominal against the corner's own parasitics
     - Slow, mean
     - Slow, largest
     - Fast, mean
     - Fast, largest
   * - clock-to-output, late
     - -107 ps
     - -252 ps (``bist_rdata[6]``)
     - +49 ps
     - +107 ps
   * - setup at the inputs
     - +58 ps
     - +76 ps
     - -30 ps
     - -39 ps

Timing models
~~~~~~~~~~~~~

The models are written without the input driving cell, so the chip's own
drivers take its place. Their setup and hold constraints contain the block's
own 5 % on-chip variation. Their delay arcs (clock to output and the clock
tree) are the corner's nominal delays, so the chip's usual cell-delay derate
of 5 % applies to the block instance as to any cell, and no check derate
(``-cell_check``) may be added on it.

The models hold only the paths that start or end at a port, each within its
own clock. The bounds between ``clk_reg`` and ``clk_core`` and the bounds on
the resets constrain paths that lie wholly inside the block. They are met in
the block's own sign-off and have no arc in the model, so a chip-level run on
the Liberty models needs none of the commands below.

A flat chip-level run on the netlist and SPEF must carry the crossing bounds
itself. The block's own constraints bound them from clock to clock, which on
a chip would also cover every other path between the two clocks and all
eight copies. The chip therefore scopes them to the registers that launch
the crossing (the synchronized levels and reset status, and the request
bundle and response that those levels qualify). With ``REG`` and ``CORE``
the chip's clocks at the block's ``clk_reg`` and ``clk_core``, and
``dmx_copies`` the hierarchical names of the eight instances, it sets::

    foreach dmx $dmx_copies {
        set reg_launch [get_pins [list $dmx/u_regport.req_level*/CLK $dmx/u_regport.reg_alive*/CLK \
            $dmx/u_regport.req_we*/CLK $dmx/u_regport.req_addr*/CLK $dmx/u_regport.req_wdata*/CLK]]
        set core_launch [get_pins [list $dmx/u_regs.ack_level*/CLK $dmx/u_regs.core_alive*/CLK \
            $dmx/u_regs.resp_data*/CLK]]
        set_max_delay -ignore_clock_latency 7.2727 -from $reg_launch -to [get_clocks CORE]
        set_max_delay -ignore_clock_latency 7.2727 -from $core_launch -to [get_clocks REG]
        set_false_path -hold -from $reg_launch -to [get_clocks CORE]
        set_false_path -hold -from $core_launch -to [get_clocks REG]
    }

Each copy gives 27 launching pins on ``clk_reg`` and 34 on ``clk_core``. The
bound is one period of ``clk_core`` (7.2727 ns in the functional mode and
40 ns in the shift mode, where both clocks run at 40 ns). It holds only if
the chip declares no ``set_clock_groups -asynchronous`` or clock-to-clock
false path between ``REG`` and ``CORE``, which would take precedence over
it. Other paths of the chip between the two clocks need their own
exceptions.

Resets
~~~~~~

Each reset pin appears in the model with a setup arc to its own clock and
no hold arc. Inside the block each reset is bounded by one period of its
clock from the port to its synchronizer, with ``set_max_delay
-ignore_clock_latency`` and no hold check. The block's part of that period
is its delay from the pin to the synchronizer plus the synchronizer's
recovery time. The chip's delay from its reset source to the pin adds to
the block's part, so the chip's own budget is the rest of the period.

.. list-table::
   :header-rows: 1

   * - Pin
     - Period, functional mode
     - Block's part, slow corner
     - Chip's budget to the pin
   * - ``rst_core_n``
     - 7.2727 ns
     - 1.10 ns
     - 6.17 ns
   * - ``rst_reg_n``
     - 40 ns
     - 0.40 ns
     - 39.60 ns

The block's parts were measured on the final database of each revision with
the slow corner's SPEF of its views, in a clean build whose views equal the
committed ones. The two revisions agree within 0.2 ps.

A chip whose reset source is not synchronous to the pin's clock bounds its
own path to the pin by the budget above, with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. A flat run can instead
bound the whole path by the period, from the chip's reset source to the
synchronizers' reset pins (``$dmx/u_core_reset.stage*/RESET_B`` and
``$dmx/u_reg_reset.stage*/RESET_B``). The shift constraints bound both
resets by 40 ns, but in that mode both are held released (see Scan).

Constraints
~~~~~~~~~~~

The SDC of each mode gives the port budgets against a reference register's
clock pin, chosen at the slow corner as the register nearest the mean clock
arrival. Sign-off chooses that register at each corner afresh. At the slow
corner the SDC view gives the block's own timing exactly. At the fast corner
its worst setup reads 10 ps higher, and at the typical corner the difference
is under 1 ps (base, route-6). The SDC files of the two revisions give the
same budgets and differ only in the reference registers
(``u_e3.u_idft.diff02_q[2]`` and ``u_regport.req_wdata[7]`` in revision 2,
``u_e3.u_idft.sum02_i[14]`` and ``u_regport.req_wdata[11]`` in the base).

Read-back checks
~~~~~~~~~~~~~~~~

``make check-views`` reads every view back, and takes ``REVISION`` and
``BUILD`` like ``make views``. It runs after the sign-off command in each
revision's part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Compared with
     - Tolerance
   * - LEF
     - the final DEF: die size, each pin's edge, layer and shape (west and
       east on Metal3, north and south on Metal4), obstructions, and each
       supply shape on a TopMetal1 strap of its net
     - 1 nm
   * - Liberty
     - the worst setup and hold slack of every port on the database with
       the same corner's SPEF, each port timed from its own clock at the
       port with no port delay
     - 10 ps
   * - SPEF and netlist
     - the worst setup and hold slack of the database at the same corner,
       with the same constraints
     - 1 ps
   * - SPEF and netlist
     - the record of the revision's own sign-off run (setup at slow, hold
       at fast): route-6 for the base, revision2-1 for revision 2. The
       record follows ``REVISION`` alone; a revision without one fails the
       check
     - 50 ps
   * - SDC (functional)
     - as the SPEF, at the slow corner
     - 1 ps
   * - netlist
     - the final netlist that sign-off writes (``VIEW_SIGNOFF_RUN``), or
       the layout's own netlist where no run is at hand: every connected
       cell, its master and each pin's net
     - exact

.. list-table::
   :header-rows: 1

   * - Result
     - Base (route-6)
     - Revision 2
   * - largest difference of a model from the block
     - 1.5 ps
     - 1.5 ps (``bist_rdata[6]``, typical corner)
   * - SPEF and netlist against the database, every corner
     - within 0.1 ps
     - within 0.1 ps

The results of revision 2 come from ``make REVISION=ab check-views`` (commit
f9ca2a7) on the views written at a95c9fb, with ``VIEW_SIGNOFF_RUN`` naming
the revision's sign-off run, whose final netlist matched the view in all
43,494 cells compared. No sign-off record of revision 2 was compared with
its views.
