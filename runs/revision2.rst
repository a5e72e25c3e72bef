Revision 2: ECO A and ECO B on the routed base
==============================================

Revision 2 is the base layout of route-6 changed by two scripted ECO stages,
ECO A (round half to even with saturation to +-127 at the three rescale
units) and then ECO B (the three sticky saturation flags at 0x004 and the ID
0x4E440002). Both stages ran from a clean revision build folder at commit
a95c9fb (the ECO stages of 0aaf87b):

::

    make REVISION=ab gds

which builds the base's final database if needed, applies
``eco/a_rounding.patch`` and then ``eco/b_saturation_flags.patch`` to copies
of the RTL and testbench, synthesizes each revision, and runs the ECO stage
(``flow/eco_change.tcl``) once for each ECO, each time on the previous
revision's final database. The final stage and the GDS are the base's own
scripts.

How a stage finds its change
----------------------------

Synthesis of the revision's RTL gives a new netlist whose registers keep the
names of the database's. ``scripts/eco_cones.py`` takes the fan-in cone of
each register that the ECO lists (``eco/a_rounding.registers``: the 48
``y_i`` and ``y_q`` registers of the three rescale units;
``eco/b_saturation_flags.registers``: the three new flags and bits 0 to 2 of
the register read data) back to registers, macros and ports, and stops early
at any net whose function a net of the database already has. Candidates are
found by simulating both netlists from the same random values at the shared
points, and each is then proved equal by an SMT solver over those points.
Only the cells above the proved nets are copied. The old cone cells that no
longer drive anything are removed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Cells copied
     - Nets reused (proved)
     - Candidates refuted
     - Cells removed
   * - ECO A
     - 48
     - 462
     - 367
     - 7
     - 13
   * - ECO B
     - 6 (3 new)
     - 271
     - 122
     - 42
     - 208

The plan's estimates were about 120 gates for ECO A and three flops and about
30 gates for ECO B. ECO A keeps the rescale's shifter and replaces its
rounding and saturation, about 150 cells a unit. Most of ECO B is the read
multiplexer of bits 0 to 2: resynthesis builds that multiplexer anew around
the new address, so little of the old one can be reused, and 208 cells of the
old one fall away. The three flag cones themselves reuse ECO A's saturation
compares.

A first run of ECO B used the simulated matches without proof. Sign-off's
equivalence and RTL checks then failed on three registers
(``u_regs.resp_data[0]`` to ``[2]``: "3 of 5414 registers' next states differ
from the synthesised netlist"), because random values had never reached a
read of 0x004 with the take conditions true, and the new multiplexer had been
matched to the old one. The proof step followed, and it also refuted 7
matches in ECO A that the equivalence check of that step had not shown to
matter.

Places, clock leaves and scan
-----------------------------

New cells are placed at the centre of the pins they connect and legalized
with every routed cell locked, so only new cells and cells that a repair
resized may move. A new register goes to the centre of the registers of its
own unit that feed it. A first placement that averaged all of a flag's pins
pulled the three flags towards the register block, whose clear and read nets
they share, and their paths missed setup by 1.04 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Flag
     - Clock leaf (sinks after)
     - Scan chain, inserted ahead of
     - Chain length
   * - ``u_e1.saturated``
     - ``clkbuf_leaf_23_clk_core``
     - chain 2, ``u_e1.u_seq.term_first``
     - 760 to 761
   * - ``u_e2.saturated``
     - ``clkbuf_leaf_162_clk_core``
     - chain 5, ``u_e2.g_lane[3].u_lane.low_i[4]``
     - 760 to 762 (with the E3 flag)
   * - ``u_e3.saturated``
     - ``clkbuf_leaf_284_clk_core``
     - chain 5, ``u_e3.serial_i[10]``
     - see chain 5

Every leaf joined is ungated. Two of them had 7 sinks and now have 8, the
kit's fanout limit, which sign-off's electrical check holds (passed). Chains 0, 1, 3, 4 and
6 keep their lengths (759, 760, 759, 760, 760) and chain 7 its 93 flops.
The ECO stage traces every chain from its scan input and writes the lists to
``build/newent_dmx_ab/eco/newent_dmx.chains``; the scan shift simulation ran
through every chain of the final netlist with those lists:

::

    make REVISION=ab scan-shift SCAN_NETLIST=build/newent_dmx_ab/final/newent_dmx.v

Every chain shifted its pattern through (``SCAN PASS``): chains 0 to 6 of
759, 760, 761, 759, 760, 762 and 760 flops, and chain 7 of 93.

Timing during the stages
------------------------

The stage repairs only the new logic (every cell and net of its start is
held), first on placement estimates and again on the routed wires with
1.0 ns in hand, then repairs hold over the whole block with the base's
margin of 0.05 ns. Figures are the stage's own, nominal extraction, slow
corner for setup and fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Nets routed again
   * - base (route-6 database)
     - +0.858
     - +0.105
     - 
   * - ECO A, after the change
     - +0.425
     - +0.102
     - 916
   * - ECO A, after sizing and hold repair
     - +0.858
     - +0.105
     - 212
   * - ECO B, after the change
     - +0.068
     - +0.105
     - 680
   * - ECO B, after sizing and hold repair
     - +0.394
     - +0.105
     - 52

The worst path of the revision runs from ``u_e2.serial_shift[1]`` through
ECO A's rounding and ECO B's compare into ``u_e2.saturated``. The flag is
clocked 0.22 ns earlier than the shift register, and its cone starts after
ECO A's rounding logic, which the second stage held.

Proofs
------

Each step's final netlist was proved equal to its own RTL with the scan
controls held low:

::

    make REVISION=a equivalence EQUIVALENCE_NETLIST=build/newent_dmx_a/final/newent_dmx.v
    make REVISION=ab equivalence EQUIVALENCE_NETLIST=build/newent_dmx_ab/final/newent_dmx.v

Both gave "Verdict: EQUIVALENT (exit 0)", with the twelve macros compared at
their pins. The sign-off run of the revision repeats the proof of the final
netlist against its synthesized netlist (equiv) and its RTL (rtl).

Sign-off
--------

The whole sign-off run revision2-1 on the same layout (configuration
``signoff/newent_dmx_ab.toml``, the main checkout at a95c9fb; the layout of
a clean build at 95c257c is identical, DEF for DEF) passed all 30 checks that
judge the design, from the testbench, coverage and mutants to DRC and LVS,
and failed only the record check, because ``runs/signoff.csv`` had no row
for the revision yet (``signoff-revision2-1.txt``). The frozen check, started
from the base's final layout, passed ports, pins, pin order, outline and the
clock tree, with the three flags listed as new sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-6)
     - Revision 2 (revision2-1)
   * - setup WNS, slow corner (ns)
     - +0.691
     - +0.129
   * - hold WNS, all corners (ns)
     - +0.075
     - +0.075
   * - cells added, removed, resized, moved (against the base)
     - 
     - 964, 221, 3, 2 (of 42,751 placed, 0.005 %)
   * - nets routed again
     - 
     - 2,605
   * - cell area (um2)
     - 709,690
     - 716,630
   * - wire length (m)
     - 3.079
     - 3.138
   * - power at the workload, typical corner (mW)
     - 58.2
     - 58.6
   * - static IR drop, VDD and VSS (fed from every TopMetal1 strap)
     - 0.06 %, 0.08 %
     - 0.057 %, 0.078 %
   * - die area (um2)
     - 3,417,042
     - 3,417,042
   * - latency of every channel (cycles)
     - 19 to 66, the interface table
     - the same for all 42 channels (``latency-base.txt``,
       ``latency-revision2.txt``)
   * - scan chains (flops)
     - 759, 760, 760, 759, 760, 760, 760, 93
     - 759, 760, 761, 759, 760, 762, 760, 93

Letting the ECO B stage resize ECO A's cells on that path as well (a trial
after the release, not kept) gave +0.383 ns in the stage's own timing
against +0.394 ns, and moved 28 routed cells instead of none, because the
resized cells had to be legalized among locked ones.

The setup margin of revision 2 is the flag path of E2 above. It passes, but
it is 0.56 ns less than the base's, and a later change on that path would
start from +0.129 ns at sign-off (+0.394 ns in the stage's own nominal
extraction).
