Crossing count of revision 4
============================

Every north-south signal between band S and band N passes the middle stack
(coefficient set 0 under history 1, 408.24 to 673.73 um in revision 4) on
Metal2 or Metal4 in the channels beside it, because the SRAMs block Metal1 to
Metal4, Metal5 runs east-west and TopMetal1 carries the supply straps. The
compact derivative halves those channels (the specification, Compact
derivative), so the crossing is counted by group and held against the
tracks that the global router can use in each channel (the design review,
Release 1.3, C1 and C3). ``scripts/crossing_count.py`` makes the count on
revision 4's routed layout.

Method
------

The script finds the middle stack from the macro names (``u_eN.u_coef0`` and
``u_eN.u_hist1``) and cuts it at mid-height of each row of macros: y = 605.25 um
through history 1 and y = 467.63 um through coefficient set 0. A track is a
Metal2 or Metal4 wire of a signal net that spans a cut line. With a guide file
in place of routed wiring, a track is a guide column on one of these layers
that covers the cut's gcell and one gcell on each side. Each track belongs to
the channel that holds it: the west strip, E1-E2, E2-E3 and the east strip,
bounded by the macros' edges at that row (the strips by the die edge).

The usable tracks come from the floorplan of the same DEF, or of the DEF given
with ``--floorplan``:

* width: from the west macro's edge plus its 10.08 um halo to the east macro's
  edge less its halo, and for a strip from the core edge, because the halos
  keep cells and not wires out while the count is meant for the router's own
  capacity;
* raw tracks: the layer's vertical tracks of the DEF (0.48 um) inside that width;
* via stacks: tracks whose wire would come within the layer's spacing of a
  supply shape on that layer in the channel's rows, which are 9 or 10 tracks
  at each TopMetal1 strap;
* usable: (raw - via stacks) x (1 - adjustment), 0.65 on Metal2 and 0.15 on
  Metal4 as in the route stage;
* bar: 80 % of the usable tracks of both layers, buffers included.

A channel passes at a cut when its Metal2 and Metal4 tracks together stay
within its bar. The script exits 1 when any channel fails at either cut, and 2
when it cannot read or find its inputs.

A net driven by a buffer, inverter or delay cell is traced back to the first
other driver, and the name of that net (or of the driving register, macro pin
or port) decides its group. A net with a generated name takes the group that
most named signals around it carry, from up to three cells back and from the
cells it drives. A buffered tie-cell net is a tie constant. A net whose sinks
across the stack are all scan inputs is scan. The names of the groups are
those of revision 4's netlist:

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
   * - coefficient words
     - ``u_eN.coef0_q``, ``u_eN.coef1_q`` and the lane select between them
   * - coefficient writes
     - ``u_regs.cw_*``, ``u_regs.coef_value``, ``u_regs.lane_select``, ``u_eN.coef_word``
   * - plans and scales
     - ``u_regs.plan0``, ``u_regs.plan1``, ``u_regs.scale0``, ``u_regs.scale1``, ``u_eN.serial_shift``
   * - BIST read data
     - ``u_eN.hist0_q``, ``u_eN.hist1_q``, ``u_bist.sel_pipe``, ``u_bist.read_word``
   * - BIST history bus
     - ``u_bist.hist_addr``, ``hist_data``, ``hist_mask``, ``hist_wr``, ``hist_rd`` and the input stage (``u_bist.*_in``)
   * - BIST control
     - ``u_bist.mode``, ``macro_bist_en``
   * - register port
     - ``reg_*``, ``u_regport.*``
   * - tie constants
     - tie-high trees, mostly to the ``RESET_B`` pins of registers without reset

Revision 4
----------

Tracks at the history 1 cut, Metal2 / Metal4, and the nets of each group at
both cuts:

.. list-table::
   :header-rows: 1

   * - Group
     - west
     - E1-E2
     - E2-E3
     - east
     - Nets, history 1 cut
     - Nets, coefficient cut
   * - clock
     - 0 / 2
     - 0 / 6
     - 1 / 3
     - 0 / 0
     - 11
     - 16
   * - resets
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0
     - 0
   * - scan
     - 1 / 3
     - 5 / 4
     - 2 / 7
     - 0 / 0
     - 22
     - 24
   * - register port
     - 0 / 0
     - 0 / 0
     - 6 / 1
     - 0 / 0
     - 7
     - 1
   * - plans and scales
     - 0 / 1
     - 1 / 0
     - 1 / 5
     - 0 / 1
     - 9
     - 18
   * - coefficient words
     - 9 / 15
     - 13 / 17
     - 9 / 15
     - 8 / 16
     - 102
     - 140
   * - coefficient writes
     - 0 / 0
     - 0 / 1
     - 11 / 10
     - 0 / 0
     - 22
     - 28
   * - BIST read data
     - 1 / 0
     - 47 / 63
     - 25 / 61
     - 4 / 6
     - 207
     - 243
   * - BIST history bus
     - 0 / 0
     - 42 / 37
     - 0 / 0
     - 0 / 0
     - 79
     - 79
   * - BIST control
     - 0 / 1
     - 2 / 3
     - 1 / 1
     - 0 / 0
     - 8
     - 8
   * - tie constants
     - 0 / 0
     - 8 / 8
     - 2 / 2
     - 0 / 0
     - 20
     - 26
   * - others
     - 4 / 2
     - 11 / 37
     - 9 / 21
     - 0 / 0
     - 84
     - 67
   * - all
     - 15 / 24
     - 129 / 176
     - 67 / 126
     - 12 / 23
     - 571
     - 650

The largest others are lane registers and their logic
(``u_eN.g_lane[*].u_lane.low_q``, ``low_i``, ``high_q``: 49 nets), the rescale
outputs (``u_eN.u_rescale.y_i``, ``y_q``: 16) and the read sequencer
(``u_eN.tap``, ``step``, ``u_seq.branch``: 12). Of the 102 other nets, 59
reach cells that the placer put in the channels beside the stack, and 43 join
band N to band S.

Against each channel's bar, abridged from the script's report:

::

  channel      width   layer   raw  vias  usable     bar  crossing  share  verdict
  (history 1 cut)
  west          69.1    both                 150     120        39    26%  PASS
  E1-E2        138.1  Metal2   288    38      88      70       129   147%
  E1-E2        138.1  Metal4   288    38     212     170       176    83%
  E1-E2                 both                 300     240       305   102%  FAIL
  E2-E3        138.6    both                 312     250       193    62%  PASS
  east          69.0    both                 157     126        35    22%  PASS
  all                   both                 919     735       572    62%
  (coefficient cut)
  west         122.4    both                 272     218        36    13%  PASS
  E1-E2        244.5    both                 539     431       349    65%  PASS
  E2-E3        245.0    both                 534     427       252    47%  PASS
  east         122.1    both                 272     218        26    10%  PASS
  all                   both                1618    1294       663    41%

  crossing nets: 571 at the hist1 cut, 650 at the coef0 cut; the larger is 650 (coef0)
    at the hist1 cut: 352 span the stack, 218 end at cells in the channels beside it, ...
    at the coef0 cut: 352 span the stack, 297 end at cells in the channels beside it, ...
  nets with pins both below and above the stack: 352, of which 0 cross at neither cut on Metal2 or Metal4

Revision 4 already fills its E1-E2 channel beside history 1 to 102 % of the
usable tracks. The BIST's read data and history bus take 189 of that
channel's 305 tracks. The plans cross with 9 and 18 nets only, because the
placer put the 528 plan and scale registers in band N beside the output
selector (y = 722 to 1145 um), so the 504 nets of C3 do not appear in this
layout.

Derivative
----------

The derivative's floorplan (``build/newent_dmx_compact/floorplan/newent_dmx.def``)
places the outer columns at the core's edges, so only the two inner channels
remain:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Raw tracks
     - Via stacks
     - Usable, Metal2 + Metal4
     - Bar
   * - E1-E2 beside history 1
     - 115.1
     - 240
     - 29
     - 74 + 179 = 253
     - 203
   * - E2-E3 beside history 1
     - 115.1
     - 240
     - 28
     - 74 + 180 = 254
     - 204
   * - E1-E2 beside coefficient set 0
     - 274.7
     - 573
     - 67
     - 177 + 430 = 607
     - 486
   * - E2-E3 beside coefficient set 0
     - 274.7
     - 573
     - 67
     - 177 + 430 = 607
     - 486

Beside history 1 the derivative has 508 usable tracks and a bar of 406.
Revision 4's crossing as placed there, 572 tracks, is 113 % of the usable
tracks, and its E1-E2 share alone (305) is 150 % of that channel's bar.

Bad input
---------

Each of these exits 2 with the message shown. The first file has the
``u_e2.u_hist1.u_macro`` component removed, the second has the NETS section's
wiring removed, the third has one wire point left unclosed.

::

  $ python3 scripts/crossing_count.py --def build/crossing/revision4-no-hist1.def
  crossing_count: error: middle stack macro missing: u_e2.hist1
  $ python3 scripts/crossing_count.py --def build/crossing/revision4-unrouted.def
  crossing_count: error: build/crossing/revision4-unrouted.def has no routed wiring; give --guides for a placed layout
  $ python3 scripts/crossing_count.py --def build/crossing/revision4-cut-line.def
  crossing_count: error: build/crossing/revision4-cut-line.def:220996: cannot read point '( * 921060 NEW Metal2 ( 1305120 929040 )'

What the count leaves out
-------------------------

* The bar is the global router's. The detailed router is not held to the
  layer adjustments, so revision 4 routed cleanly with Metal2 at 147 % of its
  usable tracks in E1-E2, and a routed layout's split between Metal2 and
  Metal4 is not the global route's.
* Only supply shapes are taken off the raw tracks. Pin access, macro
  obstructions and signal vias are not, and wires in the halos count against
  a channel whose usable width leaves the halos out.
* Vertical pieces on Metal1, Metal3 and Metal5 are not counted (one net at
  the coefficient cut).
* A net that ends at a cell in the 30 % blockage beside the stack counts at
  one cut only (218 and 297 such nets). The derivative's blockage admits about
  half of these cells.
* Revision 4's placement has no spill of band N's cells into band S (C2), and
  its plans sit beside the selector. The derivative's own placement can change
  both, so the count must be repeated on its first global route.
* Groups come from names. Nets with generated names are grouped by the vote
  described above, and ``build/crossing/revision4.nets`` lists every crossing
  with its group and source for review.
* A guide file is written before the route stage's repairs, so it misses the
  nets of later buffers: the base layout gives 547 and 545 nets from its
  guides against 562 and 618 from its wiring.
* The halo is an argument (``--halo``, 10.08 um), not read from the DEF.

Commands
--------

::

  python3 scripts/crossing_count.py --def build/newent_dmx_absc/final/newent_dmx.def \
    --nets build/crossing/revision4.nets
  python3 scripts/crossing_count.py --def build/newent_dmx_absc/final/newent_dmx.def \
    --floorplan build/newent_dmx_compact/floorplan/newent_dmx.def
  python3 scripts/crossing_count.py --def build/newent_dmx/final/newent_dmx.def \
    --guides build/newent_dmx/route/newent_dmx.guide
