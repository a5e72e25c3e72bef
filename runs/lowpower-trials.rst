Low-power derivative: layout trials
===================================

Every trial is a whole layout of the derivative from RTL, from synthesis to
GDS, in a build folder of its own (``make REVISION=lp BUILD=build/newent_dmx_lp_N gds``,
four threads, about three minutes each while other runs shared the
machine). The trials ran on the working tree between commits 40e0b43 and
a5bfa91, and each fix below went into the commit named with it. Their build
logs are kept only in the build folders. The crossing is
``scripts/crossing_count.py --metal2-adjustment 0.2`` on the routed DEF at
the cut through history 1, the bar 279 nets in the E1/E2 channel and 280 in
the E2/E3 channel. Overflow is the global router's count of tracks over the
adjusted capacity before detailed routing (GRT-9010, every edge with free
tracks); the compact derivative had 20. Slack is the flow's own report on
the final layout at the slow corner (setup) and fast corner (hold).

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 10 10 10 10

   * - Trial
     - Change
     - E1/E2 crossing
     - Overflow
     - Setup, ns
     - Hold, ns
     - Power, mW
   * - lp-1
     - first layout of the gated RTL (40e0b43)
     - 348 (100 %)
     - 282
     - +1.066
     - +0.281
     - 47.30
   * - lp-2
     - BIST band N staging on a band N register, one address gate a band
       (256a909)
     - 322
     - 173
     - +0.399
     - +0.299
     -
   * - lp-3
     - the BIST read select's hold multiplexers stay in band S, clock gates
       with their registers (9234806)
     - 289
     - 121
     - +1.011
     - +0.368
     -
   * - lp-4
     - the repairs keep the netlist's logic (a5bfa91)
     - 286
     - 118
     - +0.248
     - +0.395
     -
   * - lp-5
     - E1's coefficient addresses as in revision 4 (a5bfa91)
     - 321
     - 353
     - +1.406
     - +0.349
     -
   * - lp-6
     - the BIST read multiplexer split into a history and a coefficient
       word (not kept)
     - 295
     - 111
     - +1.016
     - +0.235
     -
   * - lp-7
     - captures follow every access through a reset, the BIST's band N
       mode copy from ``bist_en``, the read multiplexer as in revision 4
       (a5bfa91)
     - 273 (78 %)
     - 146
     - +1.113
     - +0.393
     - 47.51
   * - lp-7r
     - lp-7's routed layout sized down against the slack (``POWER_RECOVERY="100 0.3"``
       in the ECO stage, not kept)
     - 273
     - 146
     - +0.075
     - +0.393
     - 47.33

Power is the sign-off's power check alone on the routed layout (``signoff run
... --only power`` with an output folder of its own: ``build/signoff/power-lp-1``,
``-lp-7``, ``-lp-7r``).

What each step showed
---------------------

In lp-1 the E1/E2 channel took 348 nets, 71 more than the compact
derivative's 277. The crossing table named the causes by group. The BIST
staging's load condition (``access_open``) drove 72 multiplexers in band N
and 104 in band S, and the repairs built one buffer tree for both, which
crossed the stack 22 times. One address gate in each engine clocked history
addresses in band N and coefficient addresses in band S. Band S also held
about 1,550 more cells (its load multiplexers), and the global router ran
282 tracks over, 189 of them east-west in band S.

lp-2 took the band N staging's enable from a register in band N and split
the address gates, which left the select pipeline: its hold multiplexers
stood in band N, because the band rule passes the read select by in every
cone and so found no band for them. lp-3 passes it by in fan-in cones only,
and each clock gate takes the band of the registers that it clocks. The
remaining excess came from rebuilt cones: the setup repair rebuilt the lane
select next to its lanes in band N and drew raw coefficient bits across the
stack (``remap`` cells), and lp-4 keeps the netlist's logic through the
repairs (``set_opt_config -keep_logic``), at no cost to the final slack.

lp-5 and lp-6 showed that the BIST's read data swings between the channels
by up to 30 nets from one placement to the next (101 and 52 in lp-5, 73 and
70 in lp-4), so the bar cannot be held by moving a few nets. Splitting the
read multiplexer into a history and a coefficient word did not keep synthesis
from mixing them, and was taken out. The causes that lp-7 removed were two:
the band N staging's enable, whose AND gate the placer put in band N so that
its output fed band S's staging back across the stack (the enable is now
made in band N from ``bist_en`` by two registers of its own, and only the
port's net crosses), and the captures' access flags, whose reset made a
capture lag revision 4's after a reset that followed a read, which the
lockstep's bank compare found. lp-7 crosses the E1/E2 channel with 273 nets
(78 %) and the E2/E3 channel with 190 (54 %).

The overflow stays at 146 tracks over the adjusted capacity, against the
compact derivative's 20, most of it east-west in band S, where the load
multiplexers add about 1,550 cells to 168 um of rows. Every edge has free
tracks, and the detailed router finished each trial with no violation.

Sizing after routing
--------------------

The ECO stage can size the routed layout's cells down against the slack on
extracted wires before its hold repair (``POWER_RECOVERY``, paths and setup
margin). On lp-7 it sized 2,469 cells down and 38 up and saved 0.18 mW
(47.51 to 47.33 mW, all of it combinational), but it also slowed the reset
buffering, and the recovery slack to a spare flop fell from +1.11 to
+0.075 ns. The budget did not need it, so it is not kept.

lp-7 against the compact derivative
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (compact-2)
     - lp-7
   * - power, whole run (sign-off), mW
     - 58.95
     - 47.51
   * - clock / sequential / combinational / macro, mW
     - 10.05 / 26.85 / 9.84 / 12.20
     - 7.63 / 17.95 / 9.92 / 12.00
   * - before alignment / streaming (project's run), mW
     - 17.33 / 112.71
     - 7.75 / 99.56
   * - clock gates; registers behind the 52 new gates
     - 5; none
     - 57; 2,374, loaded in 15.7 % of the cycles on average
   * - clock buffers, of them leaf buffers
     - 1,022, 826
     - 1,218, 927
   * - hold buffers
     - 1,555
     - 1,146
   * - clk_core insertion, skew (extracted, slow corner, spares left out)
     - 1.638 to 1.978 ns, 0.340 ns
     - 2.088 to 2.300 ns, 0.211 ns
   * - crossing, E1/E2 and E2/E3, routed
     - 277 (80 %), 202 (58 %)
     - 273 (78 %), 190 (54 %)

The enable rates are the gates' clock activity over the root's in the
sign-off's own activity file of the workload run
(``scripts/gated_banks.py --activity``). The clock tree figures come from
``scripts/clock_tree_report.tcl``. The sequential power fell by 8.90 mW,
against 8.81 mW in the budget, and the clock trees by 2.42 mW, which the
budget counted at zero.

Gates beside their banks
------------------------

In the final layout (make REVISION=lp, the same DEF as lp-7) every one of
the 52 bank gates stands in the band of its registers, a median of 12.5 um
and at most 73.4 um (x plus y, E3's transform context gate) from the centre
of the registers behind it::

    python3 scripts/gated_banks.py --netlist build/newent_dmx_lp/final/newent_dmx.v \
      --registers gated.txt --skip 'u_e1\.u_gate|u_datapath_gate|u_set[01]_gate' \
      --def build/newent_dmx_lp/final/newent_dmx.def

No spare flop stands behind a gate, and each rescale unit keeps at least one
ungated leaf with a free slot within 150 um (``final/leaf_slots.rpt``: one
for E1, 12 for E2 and 10 for E3).
