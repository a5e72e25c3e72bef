Releases
========

Release 1.5
-----------

Release 1.5 (signed off on commit dda332e; later commits add documents, run
records and pictures) mends two faults that every part shared, with ECO D in the RTL
of the base, revisions 2 to 4, the grade and both derivatives
(``eco/d_restart_bist.patch``, the specification, ECO D). A restart taken
while ready now clears ``port_ready`` at once, so a frame marker at ``smp_*``
in the cycle after the take is ignored without a flag instead of aligning
the schedule during the history sweep. The engines' functional hold now
comes from a copy of the BIST mode sequence without a reset, so a COEF write
refused during BIST stays refused when a core reset follows its take, and
no functional access reaches a macro from one cycle before BIST_EN rises to
one cycle after it falls, whatever the resets do. No register, ID, port,
pin, latency or timing budget changes. The interface specification states
both outcomes, and eight rules and one correction of the register port,
samples, alignment, restart and swap that the design already kept.

A new bench beside the locked one (``tb/restart_reset_tb.sv``, ``make
sim-restart-reset``) fails on the RTL before ECO D and passes on every
part's RTL (``runs/eco-d.rst``). It also found that covering only the pin
flop of BIST_EN in the hold, the first remedy tried, left refused writes
taken in t0 and t0 + 1 landing after the reset.

Each part was laid out in one round. The base, the grade and both
derivatives rebuild their 1.4 layouts byte for byte (``base-1.4``,
``f160-1.4``, ``compact-1.4``, ``lp-1.4``) and take ECO D on the routed
database by the ECO stage that made revision 2: 96 to 220 cells added, 2
new flops on existing clock leaves and chains, at most 2 placed cells moved.
Revisions 2 to 4 start from the changed base, and their own stages ran on
it, revision 4's ECO C again in the metal and via layers alone (117 spare
cells). No ECO script or patch of an earlier release left the build.

Release run
~~~~~~~~~~~

On a clean clone of e877bb4, placed where the locked limits compare and with
``build/`` a link to an empty folder, ``make signoff SIGNOFF_FLAGS=--release``
built every part's layout one after another, each 1.4 layout equal to its
released DEF and every part equal to the working checkout's build
(``runs/rebuild-1.5.txt``). Before the sign-offs began the clone moved
forward to dda332e, whose only change is revision 3's frozen exceptions.
The seven sign-offs ran three at a time with five threads each. Each gave
SIGNOFF PASS with the release bars (32 checks; lock, rebuilt views, frozen
checks, goals and the record among them), and every project check after
each passed: the views read back against each part's record, the floorplan
targets on the 1.4 layouts, the equivalence of each ECO step, the spare
report, the scan shift, the four-state run, the macro pin check, the three
tests of the restart and reset bench, the latency of every channel, and the
lockstep of the grade and of the low-power derivative over four seeds with
their planted faults. The whole command took 60.7 minutes, with make's exit
0 (``runs/signoff-make-1.5.txt``). CI, now 31 steps with the restart and reset bench
and its failure on the RTL as released in 1.4, passed from a fresh clone of
9096a3e with an empty HOME in 10.4 minutes alone on the machine
(``runs/ci-1.5.txt``).

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
     - Setup, hold (slow, all corners)
     - Power at the workload
     - Late change against the 1.4 layout or the previous revision
   * - base
     - 32
     - +0.687 ns, +0.076 ns
     - 58.23 mW
     - 131 cells added, 75 removed, none moved (against base-1.4)
   * - revision 2
     - 32
     - +0.228 ns (into ``u_e2.saturated``), +0.076 ns
     - 58.66 mW
     - 993 added, 222 removed, 10 moved (against the base)
   * - revision 3
     - 32
     - +0.290 ns (a spare flop's reset recovery; functional +0.458 ns),
       +0.077 ns
     - 59.23 mW
     - 1,583 added, 37 resized, 35 moved (against revision 2)
   * - revision 4
     - 32
     - +0.283 ns (the same recovery; functional +0.459 ns), +0.077 ns
     - 59.10 mW
     - metal only, 117 spare cells used, 285 nets routed again
   * - grade F160
     - 32
     - +0.140 ns at 6.25 ns, +0.079 ns
     - 65.79 mW
     - 2 placed cells moved by ECO D (pins held against revision 4)
   * - compact derivative
     - 32
     - +0.673 ns, +0.086 ns
     - 58.98 mW
     - 1 placed cell moved by ECO D (ports and pin order held)
   * - low-power derivative
     - 32
     - +0.676 ns, +0.084 ns
     - 47.56 mW (goal at most 51.8 mW)
     - no placed cell moved by ECO D (ports and pin order held)

Listed misses
~~~~~~~~~~~~~

* The sign-off's control mutants stand at 18 of 20 on every revision and
  both derivatives (19 of 20 before): since ECO D the locked bench no
  longer reaches ``mode_delayed`` stuck at 1, which no port shows. The
  restart and reset bench kills it, but the sign-off's mutant check runs
  the locked bench alone.
* The restart and reset bench runs on RTL only, with one seed, and compares
  the carriers of two instances rather than with the model.
* ECO D's registers file first left out STATUS ``ready``, which the
  equivalence check found; every final netlist is now proved equal to its
  RTL.
* ECO D keeps every ID, so software cannot tell a part with it from one of
  release 1.4.
* The grade's and the derivatives' late change against their 1.4 layouts is
  counted by the ECO stage alone; their frozen checks hold their pins
  against revision 4.
* The grade's unit proofs and the low-power derivative's engine proofs were
  not run again; ECO D leaves the grade's proved units unchanged, and the
  derivative's other proofs passed again (``runs/lowpower-proofs.rst``).
* The kit's extra DRC rules, which the release bars leave out above 10,000
  cells, were not run on any layout with ECO D.
* The timed latency runs were made at the slow corner alone, as in every
  ``make signoff``.

Release 1.4
-----------

Release 1.4 (signed off on commit 9d9553e; later commits add documents,
run records and the static-drop target ``power-ir``, and change no RTL,
constraint or layout) adds the low-power derivative (``newent_dmx_lp``): the compact
derivative's function, register map, ID, 137.5 MHz core clock, latency
table, ports, pin edges, layers, pin order and places, in the same slot of
2400 by 1200 um, at 47.51 mW at the workload against the compact
derivative's 58.95 mW (goal at most 51.8 mW, 19.4 % less). Its RTL is
revision 4's with two patches applied by make after ECO C
(``lowpower/load_conditions.patch``, then ``lowpower/clock_gates.patch``):
52 banks of 2,374 registers load only in the cycles in which their readers
take them, and each is clocked through a gate on the same enable. The base,
revisions 2 to 4, the grade and the compact derivative are unchanged and
rebuild to their released DEFs (``runs/rebuild-1.4.txt``). The lock now
holds the derivative's limits, the compact derivative's with a goal on
``power_mw`` (``runs/lock-release-1.4.txt``).

The work began with where the power goes (``runs/power-compact.rst``). The
workload run aligns at cycle 6,694 of 14,105, so 47.5 % of the measured
window has the engines stopped; the project's own run of the same analysis
gives the compact derivative 17.3 mW before alignment and 112.7 mW while
streaming, and every released part draws about twice its whole-run figure
while streaming (integration notes, Power). A register clocked in every
cycle with its data at rest draws 5.9 uW. The budget, made on revision 4's
RTL before any change, planned 8.81 mW from the registers against the
7.1 mW needed; the registers fell by 8.90 mW and the clock trees by
2.42 mW. The derivative draws 7.8 mW before alignment and 99.9 mW while
streaming.

Each bank's enable is derived from every assignment that revision 4 makes
to it and from its readers' cycles (the specification, Low-power
derivative): the serializer's two bins a vector, the history write staging
through the sweep, the capture's alignment in any phase, the BIST's read
return on its own pipeline through the drain after ``bist_en`` falls, and
the macro captures on the access one cycle before. Every bank keeps its load
condition, so a raised ``scan_en`` clocks it without changing what it holds.

The layout is the compact derivative's outline, bands, regions, channels
and pin step. Seven trials took the crossing of the E1/E2 channel from 348
nets to 273 (78 %, bar 80 %), each fix at the cause that the crossing table
named (``runs/lowpower-trials.rst``). The plan's clock tree with a band S
branch through the E2/E3 channel read 0.312 ns of spread on global routes
against its bar of 0.15 ns, so the compact derivative's tree stays
(``runs/lp-clock-tree.rst``). Sizing after routing saved 0.18 mW at the
cost of 1 ns of reset recovery slack and is not used.

Release run
~~~~~~~~~~~

On a clean clone of 65a26bb, placed where the locked limits compare and with
``build/`` a link to an empty folder, ``make signoff SIGNOFF_FLAGS=--release``
built every part's layout, one after another, each equal to its released
DEF and the derivative's to its record run's (``runs/rebuild-1.4.txt``).
That first call ran no sign-off, because its side-by-side targets were
pattern rules behind phony names; the clone moved forward to 9d9553e (the
static pattern, and the floorplan check taking the derivative's outline as
given), and a second call ran the seven sign-offs three at a time with five
threads each in 137.8 minutes. Each gave SIGNOFF PASS with the release bars
(31 checks for the base, 32 for the others; the derivative's with lock,
rebuilt views, frozen ports and pin order, goals on the die and on
``power_mw``, DRC, LVS and the record), and every project check after each
passed: the views read back, the floorplan targets or the equivalence of
each step, the spare report, the scan shift, the four-state run, the macro
pin check, the latency of every channel, and the grade's lockstep and its
planted failure. The derivative's planted enable fault failed its lockstep
as it must, but its lockstep target stopped make with exit 2 on seed 3
(``runs/signoff-make-1.4.txt``, ``runs/signoff-release-lp.txt``), on a fault
that release 1.5 mends.
CI, 26 steps with the derivative's lock, synthesis and early check, passed
from a fresh clone of f0142a5 with an empty HOME in 19.5 minutes alone on an
idle machine, and in 24.4 minutes on b62abe3 beside the grade's and the
derivative's sign-off runs (``runs/ci-1.4.txt``).

Proof
~~~~~

The locked bench's twelve runs pass on both RTL steps and, in the
sign-off's gate-level check, on the final netlist; coverage is 100 % of
lines (803) and 90.3 % of branches (363 of 402), and the mutants are caught
28 of 30 and 19 of 20. Step two is proved equal to step one for every
changed unit and the whole block with each gate read as an enable, and step
one equal to revision 4 for the capture, the BIST and E2's and E3's outputs
other than the rescale's, under their readers' strobes
(``runs/lowpower-proofs.rst``). The lockstep of the derivative's RTL beside
revision 4's compared every port in every cycle and 137 banks in their
readers' cycles over four seeds of 12 million core cycles, with every
episode of the plan, and caught the planted enable fault
(``runs/lockstep-lp.txt``). The final netlist is equivalent to the
derivative's RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup and hold, every mode and corner
     - +0.641 ns at the slow corner, hold +0.077 ns
   * - DRC, LVS, antennas
     - clean; the release run leaves out the kit's extra DRC rules above
       10,000 cells, and they were not run on this layout
   * - power and static drop at the workload
     - 47.51 mW (goal at most 51.8 mW), 0.078 % on VDD and 0.059 % on VSS;
       while streaming 99.9 mW and 0.09 % on both (``runs/ir-lp.txt``)
   * - frozen ports and pin order against revision 4, goals on the die
     - passed, 2400.00 by 1200.00 um
   * - testbench, coverage, mutants
     - 12 runs, lines 100 % (803), branches 90.3 % (363 of 402), 28 of 30
       and 19 of 20
   * - crossing of the middle stack, routed
     - E1/E2 273 nets (78 %), E2/E3 190 (54 %)
   * - latency of the final netlist at 7.2727 ns
     - every channel as revision 4's, clock to ``car_*`` 2.868 to 3.346 ns
       at the slow corner and 1.233 to 1.441 ns at the fast corner
       (``runs/latency-lp.txt``)
   * - clock trees, reset budget
     - ``clk_core`` skew 0.211 ns, insertion mean 2.189 ns, 57 gates; chip's
       reset budget 5.99 ns (``runs/clock-reset-lp.txt``)

Listed misses
~~~~~~~~~~~~~

* E1 against revision 4 and the engines' rescale outputs were not decided
  by the equivalence checker and rest on the lockstep.
* Three mutants survive that no port shows (an access flag stuck at 1, E3's
  tap held running, the read strobe taken on writes), and the 39 branches
  that the bench leaves uncovered are the gated banks' hold branches, which
  only a raised ``scan_en`` reaches.
* The plan's clock tree with a band S branch through the E2/E3 channel
  missed its bar (0.312 ns against 0.15 ns on global routes) and is not
  used. The deeper tree over the gates makes ``car_*`` leave 0.39 to
  0.49 ns later than in the compact derivative, within the port budgets,
  and the chip's reset budget 0.09 ns shorter.
* ``bist_en`` crosses the stack in the E1/E2 channel, where the plan put the
  band N staging's enable in the E2/E3 channel; the channel stays within its
  bar. The global router ran 146 tracks over the adjusted capacity before
  detailed routing (the compact derivative 20); the detailed routing
  finished clean.
* Sizing after routing gave 0.18 mW for 1 ns of reset recovery slack and is
  not used.
* The starting utilization, 56.2 %, is over the compact derivative's
  55 +- 1 % and is reported for the given outline, not judged.
* The timed latency runs see 48 and 44 timing check violations at the slow
  corner and 3 and 1 at the fast one, all at synchronizer inputs or before
  the resets are released.
* The kit's extra DRC rules, which the release bars leave out above 10,000
  cells, were not run on the derivative's layout.
* The first ``make signoff`` call of this release ran no sign-off and had to
  be made again after a make file fix; both calls are in the record.

Release 1.3
-----------

Release 1.3 adds the compact derivative (``newent_dmx_compact``): revision
4's function, register map, ID, 137.5 MHz core clock, latency table, ports,
pin edges, pin layers and pin order, laid out anew from revision 4's RTL in
the chip's slot of 2400 by 1200 um (2.880 mm2 against 3.417 mm2). No RTL
changed; the final netlist is proved equivalent to revision 4's RTL by the
sign-off's equivalence check. The base, revisions 2 to 4 and the grade are
unchanged and rebuild to the DEFs of release 1.2 (``runs/rebuild-1.3.txt``).
The lock now holds the derivative's limits, with goals on the die's width
and height in place of the base's die area (``runs/lock-release-1.3.txt``).

The outline is set by the wiring across the middle stack. Revision 4's
layout already filled its E1/E2 channel to 102 % of the router's usable
tracks (``runs/crossing-revision4.rst``), and revision 4's RTL placed in the
new outline crossed the stack with 806 nets, 151 % and 167 % of the two
channels' bars, with 4,094 tracks of overflow (``runs/compact-first.rst``).
Band regions for global placement, local tie cells, a strip for the register
file's band S part and a Metal2 adjustment of 0.2 in the empty channels took
the crossing to 79 % and 57 % and the overflow to 20 tracks
(``runs/compact-trials.rst``, the specification, Compact derivative).

Release run
~~~~~~~~~~~

A clean clone of b911bce, placed where the locked limits compare and with
``build/`` a link to an empty folder, ran ``make signoff-revision
REVISION=compact SIGNOFF_FLAGS=--release``: it built revision 4's layout
(for the pin order and the frozen check; its DEF is release 1.2's, byte for
byte) and the derivative from RTL, gave SIGNOFF PASS with the release bars
(32 checks passed, levels and faults not applicable; lock, rebuilt views,
frozen ports and pin order, goals on the die's width and height, and the
record among them), and every project check after it passed, in 45.7
minutes (``runs/signoff-release-compact.txt``). Its DEF is that of run
compact-2 byte for byte, so the figures below hold for both. The record was
written by a run of its own on that layout (``runs/signoff-compact-2.txt``),
since the sign-off command refuses ``--release`` and ``--record`` together.

The first release clone, of 23b31fa, passed the same way
(``runs/signoff-release-compact-23b31fa.txt``), but the rule that builds
revision 4 for the derivative's pin order passed two of the derivative's
settings on, so revision 4 was placed there with band regions. Its pins, and
so the frozen reference, were revision 4's, but its DEF was not release
1.2's. b911bce unsets every setting of the derivative in that rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup and hold, every mode and corner
     - +0.676 ns at the slow corner, hold +0.086 ns
   * - power and static drop at the workload
     - 58.9 mW, 0.11 % on VDD and 0.06 % on VSS
   * - frozen ports and pin order against revision 4, goals on the die
     - passed, 2400.00 by 1200.00 um
   * - testbench, coverage, mutants
     - 12 runs, lines and branches 100 % (742, 342), 28 of 30 and 19 of 20
   * - equivalence of the final netlist with revision 4's RTL
     - the sign-off's equiv and ``make REVISION=compact equivalence``:
       equivalent
   * - DRC, LVS, antennas
     - clean; the release run leaves out the kit's extra DRC rules above
       10,000 cells, and run compact-2 ran them on the same DEF, clean
       (4,562 s, ``runs/signoff-compact-2-whole.txt``)
   * - views read back, floorplan targets, spare report, scan shift,
       four-state run, macro pin check
     - passed
   * - latency of the final netlist at 7.2727 ns
     - every channel as revision 4's, clock to ``car_*`` 2.478 to 2.857 ns
       at the slow corner and 1.066 to 1.225 ns at the fast corner
       (``runs/latency-compact.txt``)
   * - clock trees, reset budget
     - ``clk_core`` skew 0.340 ns, insertion mean 1.738 ns; chip's reset
       budget 6.08 ns (``runs/clock-reset-compact.txt``)

The released parts
~~~~~~~~~~~~~~~~~~

On a clean clone of 23b31fa, ``make signoff SIGNOFF_FLAGS=--release`` over
the base, revisions 2 to 4 and the grade gave SIGNOFF PASS for each (31, 32,
32, 32 and 32 checks), and every project check after each passed, the
grade's lockstep over four seeds and its planted failure among them, in 180
minutes (``runs/signoff-make-1.3.txt``). Their layouts are release 1.2's,
DEF for DEF (``runs/rebuild-1.3.txt``). ``make signoff`` now lists the
derivative as well; the six were not run in one command, the derivative's
release run standing beside this one.

Listed misses
~~~~~~~~~~~~~

* The crossing bar holds with the channels' own Metal2 adjustment of 0.2;
  the E1/E2 channel stands at 79 % on global routes and 80 % routed, at the
  bar, and at the route stage's general 0.65 it would be 109 %.
* ``clk_core`` skew is 0.340 ns against revision 4's 0.137 ns, from a tree
  built on estimates that cross the stack straight; two remedies tried on
  global routes were not kept (``runs/compact-trials.rst``).
* The static drop on VDD is 0.11 %, about twice revision 4's, within the
  3 % limit.
* The timed latency runs see 57 and 53 timing check violations at the slow
  corner and 5 and 3 at the fast one, all at synchronizer inputs or before
  the resets are released, with no finer breakdown.
* The grade's unit proofs (``runs/f160-proofs.rst``) leave E1's sequencer,
  the engines' glue and the grade's register copies to the lockstep run.

Release 1.2
-----------

Release 1.2 (commit 81dbea8) adds the speed grade F160
(``newent_dmx_f160``): revision 4's function, register map and ID at a
6.25 ns core clock, laid out anew from revision 4's RTL with the timing
changes of ``grade/f160_timing.patch``. It is a drop-in for revision 4: the
same die, core, pins, pin layers and pin order, held against revision 4's
final DEF by the frozen check, and the same latency table in cycles. The
base and revisions 2 to 4 are unchanged and rebuild to the DEFs of release
1.1. The testbench, its cases and the ECO patches are those of release
1.1.1, locked for the grade.

The grade started from revision 4's RTL synthesized at 6.25 ns and placed
with its spare cells ahead of the reset buffering and the clock tree: WNS
-0.632 ns placed and -0.343 ns after the tree, most of it SRAM reads
(``runs/f160-first.rst``). The clock tree now aims each macro's branch
0.55 ns ahead of the flops with clusters of up to 150 um, and the RTL's
changes move logic between existing stages on the frequency shift, the
transforms, the lane products and the rescales, and copy registers for
fanout (the specification, Speed grade F160). The ports behave as revision
4's: the locked testbench's twelve runs pass at 6.25 ns, and the lockstep
of both RTLs found every output equal in every cycle
(``runs/lockstep-f160.txt``).

Release run
~~~~~~~~~~~

A clean clone was made at commit 31a8fa1, placed where the locked limits
compare and with ``build/`` a link to an empty folder, and ``make
REVISION=f160 gds views`` built the base, revisions 2 to 4 and the grade
with its views in 10.5 minutes. The clone was then moved forward to
81dbea8, which differs from 31a8fa1 in run records and documents alone. ``make signoff-revision REVISION=f160
SIGNOFF_FLAGS=--release`` then gave SIGNOFF PASS with the release bars (32
checks passed, levels and faults not applicable), and every project check
after it passed, in 26.5 minutes (``runs/signoff-release-f160.txt``). The
grade's DEF and committed views were those of run f160-1 byte for byte, so
the figures below hold for both.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup and hold, every mode and corner
     - +0.145 ns at the slow corner (E2 history capture to the BIST read
       register), hold +0.079 ns
   * - power and static drop at the workload
     - 65.7 mW, 0.059 % on VDD and 0.061 % on VSS
   * - frozen outline, ports, pins and pin order against revision 4
     - passed
   * - testbench at 6.25 ns, coverage, mutants
     - 12 runs, lines and branches 100 %, 28 of 30 and 19 of 20
   * - latency of the final netlist at 6.25 ns
     - every channel as revision 4's, clock to ``car_*`` 2.534 to 2.755 ns
       at the slow corner; at the fast corner (run f160-1, the same DEF)
       1.092 to 1.186 ns (``runs/latency-f160.txt``)
   * - DRC with the kit's extra rules, which the release run leaves out
     - clean, 862 rules, on the same DEF (``runs/drc-f160.txt``); density
       is not checked, and the block carries no fill, as every revision
   * - released revisions rebuilt in the same clone
     - final DEFs of the base and revisions 2 to 4 byte for byte those of
       release 1.1 (SHA-256 beginning 0f5b68e8, f9d3608d, 1436693e and
       b4673595)

All five in one command
~~~~~~~~~~~~~~~~~~~~~~~

On a clean clone of commit 9abf2be, placed where the locked limits compare,
``make signoff SIGNOFF_FLAGS=--release`` built and signed off the base,
revisions 2 to 4 and the grade in one command (129 minutes, make's exit
0). Each gave SIGNOFF PASS (31, 32, 32, 32 and 32 checks), with its
committed views rebuilt to the byte and its figures within the record, and
every project check after each passed (``runs/signoff-make-1.2.txt``). The
layout scripts that release 1.2 changed therefore leave the four released
revisions as released. CI passed from a fresh clone of 9abf2be with an
empty HOME in 16.2 minutes.

Listed misses and weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The setup margin at 6.25 ns is +0.145 ns (2.3 % of the period).
- The grade's starting utilization is 46.51 %, outside the 46.0 +- 0.5 %
  that sized the base's outline, and the floorplan check fails on it when it
  judges it. The grade cannot change its outline, which is revision 4's, so
  the check reports the figure for the grade without judging it.
- The sign-off command refuses ``--release`` with ``--record``, so the
  record was written in a run of its own (run record-f160, commit 2b52ac2)
  and the release run compared against it.
- The lockstep compares once a cycle at one clock ratio, and reaches rare
  meetings of requests only by chance.
- ``make signoff`` over the four revisions and the grade in one command
  first failed at 47e6336, on the base's record check: release 1.1.1's
  testbench prints two figures that the record of the four revisions did
  not hold. With them recorded (9abf2be), it passed on a clean clone of
  9abf2be (below).
- The grade's ``clk_core`` skew is 0.262 ns, against 0.137 ns in revision
  4 with its spare flops aside, for a tree 0.22 ns earlier on the mean.
- The plan estimated the chip's share of the reset path at 5.15 ns from
  revision 4's part of it; the grade's own part measures 1.06 ns, so the
  integration notes give the chip 5.18 ns (``runs/clock-reset-f160.txt``).
- The timed latency runs see 98 timing-check violations at the slow corner
  and 71 at the fast one, all at synchronizer inputs or before the resets
  are released, against 28 and 5 in revision 4 at 7.2727 ns. No breakdown
  beyond that classification was made.
- In run f160-1 the floorplan check and the spare report failed at first
  (the utilization above, and a make-file fault that left the spare report
  without cell views); the release run passed both
  (``runs/f160-1.rst``).

Release 1.1.1
-------------

Release 1.1.1 (commit 7de19a8) changes the testbench alone, so that it judges the block at
any core clock period from 5.5 to 8 ns and not only at 7.2727 ns. The RTL,
constraints, layout scripts and layouts of all four revisions are those of
release 1.1. The files that changed are the bench (``tb/newent_dmx_tb.sv``),
its manual, and the bench hunks of the three ECO patches, whose RTL and
design description hunks are byte for byte as before. The latency target
also gives a timed run the clock arrival at the port registers, which the
SDF step of the latency simulation now reports (it fails when it finds no
register behind a port group, seen on a wrong port name), and the latency
check lists each timed run's clock-to-``car_*`` times and fails a run that
gives none. Documents and run records now speak of the locked limits rather
than a folder beside the checkout, and revision 4's configuration lost a
comment of revision 3's.

The bench of release 1.1 placed register accesses by the ratio of the two
clocks at 7.2727 ns. Run on revision 4's RTL at 6.25 ns it failed two runs
on reads and clears placed up to 12 cycles off, at 5.5 ns six runs failed
or hung, and at 8.0 ns nine hung to the watchdog
(``runs/bench-periods-1.1.rst``). The bench now measures the core period,
steers ``clk_reg`` within 0.75 % of 40 ns so that a placed request falls at
one phase of a chosen core cycle, and derives from the measured clocks every
number that followed the old ratio. A placement that cannot be made ends
the run with a message that names it. In a timed run ``car_*`` is sampled
at the latest point that the 3.6 ns output delay allows and ``smp_*`` driven
at the 2.9 ns input delay, both counted from the mean clock arrival at the
port registers, and the run reports the time from the clock port to the
changes of ``car_*`` (``tb/README.rst``).

These runs were made on a clean clone of 7de19a8 placed where the locked
limits could be compared (``runs/bench-periods-1.1.1.rst``,
``runs/latency-revision4.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - revision 4's twelve runs on its RTL
     - pass at 5.5, 5.75, 6.0, 6.25, 7.2727 and 8.0 ns
   * - the base's and revision 2's twelve runs on their RTL
     - pass at 7.2727 ns (revision 3 has revision 2's RTL and bench)
   * - ``signoff run --only lock,design,bench,coverage,mutants`` on each
       revision's configuration
     - SIGNOFF PARTIAL with all five passed for each. Lines and branches
       100 %, mutants 28 of 30 and 19 of 20 in control logic, every mutant
       with the verdict it had before for revisions 2 to 4. The base gave 28
       of 30 where it had 29, because the command's proof with a time limit
       did not finish on the clock gate's test-enable mutant this time; it
       finished in one of two earlier runs of the same bench
   * - ``signoff run --only gatesim`` on each revision
     - 24 of 24 passed for each
   * - the macro pin check and the four-state run
     - pass for the base and revision 4
   * - latency of revision 4's final netlist with the slow and the fast
       corner's delays at 7.2727 ns
     - LATENCY PASS for 42 channels at both. Clock arrival at the port
       registers 1.786 and 0.821 ns, clock to ``car_*`` 2.776 to 3.119 ns
       (slow) and 1.220 to 1.360 ns (fast)
   * - layouts
     - ``make REVISION=absc final`` rebuilt every revision, and each final
       DEF is byte for byte that of release 1.1

At 7.2727 ns every run gives the verdict and the ``FIGURE`` lines of the
release 1.1 bench, and every channel the same latency. Below a core period
of about 6.1 ns two register accesses cannot both be taken in the 61 cycles
before ``swap_pending`` clears, so the ``pending`` run makes its late disarm
and its late COEF write in two swaps there. Below about 6 ns the saturation
runs also leave the fourth burst of each case out of the sweep of reads and
clears near a load, because the accesses before it leave no time to place
its clear. The next burst takes its turn, and a case that gives no read or
no clear fails.

The bench's most called tasks are static tasks of two classes, which the
sign-off command's simulator compiles once instead of at every call. That
keeps the C++ of revision 4's bench at 3.1 MB (13.2 MB before that change)
and CI at 13.1 minutes (23.8 minutes before).

The whole sign-off of each revision was not run again, because no netlist
or layout changed: its layout, timing, power, DRC, LVS and equivalence
checks, the views, the scan shift and the floorplan targets stand as signed
off in release 1.1. The bench (``tb/`` apart from its manual), its cases in
``tests/cases/`` and the ECO patches in ``eco/`` are now held unchanged for
the 160 MHz speed grade.

Release 1.1
-----------

Release 1.1 adds two revisions beside the two of release 1.0, which stay as
released. Revision 3 is revision 2's layout with 1,776 spare cells in 67
clusters and the paths into the three flags sized to +0.460 ns or more at
sign-off, with revision 2's RTL and ID. Revision 4 is revision 3 with ECO C made from
131 of those spare cells in the metal and via layers alone: a clip of the
frequency shift ahead of E2 or E3 sets that engine's SATURATION flag, and
the ID reads 0x4E440003. All four revisions have the same outline, pins,
pin order, port budgets and latency table.

Release runs
~~~~~~~~~~~~

The figures of ``runs/signoff.csv`` for both revisions were written by
record runs (revision3-1 and revision4-1) of the checks that give them.
Then, on a clean clone of commit b3a25e6 with ``build/`` a link to an empty
folder:

::

    make signoff-revision REVISION=abs SIGNOFF_FLAGS=--release
    make signoff-revision REVISION=absc SIGNOFF_FLAGS=--release

Each builds every earlier revision from the committed files, its own
layout and views, runs the whole sign-off of its configuration with the
release bars, and then the project's checks: the read-back of the views
against the revision's own record, the equivalence of the revision's final
netlist with its RTL, the spare report, the scan shift through every chain,
the four-state run, the macro pin check and the latency of every channel.
Both gave SIGNOFF PASS and every project check passed
(``runs/signoff-release-abs.txt``, ``runs/signoff-release-absc.txt``;
figures side by side with revision 2's in ``runs/revisions.rst``). Revision
4's frozen check held ``base_layers`` against revision 3's final layout: no
cell or fill cell differs. The clone had no copy of the locked limits to
compare with, so the lock check was not applicable there. It passed on the
same commit in a checkout that had one (``runs/lock-release-1.1.txt``). The clone rebuilt the base
and revision 2 on the way, and their final DEFs are byte for byte those of
the run of release 1.0.1 (SHA-256 beginning 0f5b68e8 and f9d3608d), so both
still rebuild as released.

.. list-table::
   :header-rows: 1

   * - Result
     - Revision 3 (release-abs)
     - Revision 4 (release-absc)
   * - sign-off verdict
     - SIGNOFF PASS, 31 checks passed (frozen against revision 2)
     - SIGNOFF PASS, 31 checks passed (frozen with base layers against revision 3)
   * - setup WNS, slow corner (ns)
     - +0.299 (functional +0.460)
     - +0.297 (functional +0.460)
   * - hold WNS, all corners (ns)
     - +0.076
     - +0.076
   * - power at the workload, typical corner (mW)
     - 59.2
     - 59.1
   * - static IR drop, VDD and VSS
     - 0.057 %, 0.083 %
     - 0.057 %, 0.083 %
   * - views read back, equivalence with the RTL, spare report
     - pass, EQUIVALENT, SPARES PASS (farthest cell 141.6 um)
     - pass, EQUIVALENT, SPARES PASS (the same cells)
   * - scan shift, four-state run, macro pin check, latency
     - pass, LATENCY PASS for 42 channels
     - pass, LATENCY PASS for 42 channels

All four revisions in one command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean clone of commit 6f0c272 (later than b3a25e6 by documents, run
records and two unused names taken out of the ECO C plan's script), with
``build/`` a link to an empty folder, ``make signoff`` exactly as the README
gives it, without the release bars, ran to its end for all four revisions
in 257 minutes, make's exit 0 (``runs/signoff-make-1.1.txt``). Each gave
SIGNOFF PASS (30, 31, 31 and 31 checks) with the sign-off figures of its
record to the last digit, and every project check after it passed. This
run's DRC took the kit's extra rules above 10,000 cells, which the release
runs leave out, and found revisions 3 and 4 clean under them too. The final
DEFs of the base and revision 2 were again byte for byte those of release
1.0.1; those of revisions 3 and 4 have SHA-256 beginning 1436693e and
b4673595.

Views of revisions 3 and 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract, the timing models of each corner and the SDC of each mode are
committed in ``views/revision3`` and ``views/revision4`` and compared with
the rebuild by the sign-off's rebuilt check. ``make REVISION=abs views`` and
``make REVISION=absc views`` write the netlist and the SPEF of each corner
beside them, and ``make REVISION=abs gds`` and ``REVISION=absc`` the GDS.
The integration notes describe the spare cells and how a later metal-only
change uses them.

Listed misses and weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The worst setup figure of revisions 3 and 4, +0.299 and +0.297 ns, is a
  recovery check at the reset pin of a spare flop, whose reset net is the
  nearest one with a free slot; the functional setup is +0.460 ns.
- The spare stage removes the fill under the new cells and lists it in its
  build folder, not under the frozen exceptions: sign-off's placement check
  does not count fill and fails an exception that matches no change.
- The repair buffers on the flags' paths and the nearest spare cluster
  raised the density within 50 um of E2's rescale unit from 84.0 % to
  89.7 % (E1 60.3 to 62.5 %, E3 73.2 to 74.8 %).
- The two compare clusters were sized from the mapping of ECO C itself,
  after two plans drawn from the standard grid alone missed timing by 1.8
  and 2.2 ns. A later change of that size elsewhere would draw gates from
  several standard clusters, 150 um or more apart.
- No net of ECO C broke the antenna rule, so the stage's step that ties a
  spare diode to such a net has not run on a real case.
- Three hand mutants of the revision 4 RTL survive, none of which the ports
  can show (``tb/README.rst``).
- The misses of release 1.0 stand for revisions 3 and 4 where they apply:
  the release DRC leaves out the kit's extra rules (the run of all four
  revisions above ran them, clean), the block has no fill,
  the IR drop is fed from every strap, and the typical corner's latency was
  not simulated.

Release 1.0.1
-------------

Release 1.0.1 changes the make file alone and no built result: the views'
read-back of each revision now compares with that revision's own sign-off
record, and fails where a revision has none (commit 4e383ba). Before it,
the base's make passed its record on to revision 2's inside ``make
signoff``, so revision 2's read-back compared with the base's setup slack
and failed, while ``make signoff-revision REVISION=ab`` run alone compared
with no record at all. ``runs/check-views-record.txt`` shows the check
failing on the base's record and on none.

On a clean clone of 4e383ba, with ``build/`` a link to an empty folder and
the lock copied in, ``make signoff`` exactly as the README gives it ran to
its end for both revisions in 150 minutes (``runs/signoff-make-1.0.1.txt``):

.. list-table::
   :header-rows: 1

   * - Result
     - Base
     - Revision 2
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed (with frozen)
   * - setup WNS, slow corner (ns)
     - +0.691
     - +0.129
   * - hold WNS, all corners (ns)
     - +0.075
     - +0.075
   * - power at the workload, typical corner (mW)
     - 58.19
     - 58.61
   * - views read back, against the revision's own record
     - pass (route-6)
     - pass (revision2-1)
   * - floorplan targets, or equivalence of each ECO step
     - pass
     - ECO A and ECO B: EQUIVALENT
   * - scan shift, four-state run, macro pin check, latency
     - pass, LATENCY PASS for 42 channels
     - pass, LATENCY PASS for 42 channels

The lock check was not applicable in that run, because the clean clone had
no copy of the locked limits to compare with. The limits were the ones
committed with the configuration. The run was not
made with the release bars, so its DRC also ran the kit's extra rules (862
rules in all), which passed on both layouts; density was not checked. The views, the layouts and every figure of release
1.0 are unchanged.

Release 1.0
-----------

Release 1.0 of Newent-DMX delivers two revisions of the block, built from
one checkout. The base revision rounds half up at the three rescale units.
Revision 2 is the base layout changed by ECO A (round half to even,
saturation to +-127) and then ECO B (three sticky saturation flags at
0x004, ID 0x4E440002). Both have the same outline, pins, pin order, port
budgets and latency.

Release runs
~~~~~~~~~~~~

The release runs were made on a clean checkout of commit b4221f3,
whose layout stages build the same databases as the earlier runs route-6 and
revision2-1, DEF for DEF:

::

    make REVISION=ab gds
    make signoff-revision REVISION=base SIGNOFF_FLAGS=--release
    make signoff-revision REVISION=ab SIGNOFF_FLAGS=--release

Each ``signoff-revision`` builds the revision's hand-off views and runs the
whole sign-off of its configuration with the release bars, then the
project's own checks: the read-back of the views, the floorplan targets
(base) or the equivalence of each ECO step with its own RTL (revision 2),
the scan shift through every chain of the final netlist, the four-state run,
the macro pin check and the latency of every channel on the final netlist
with the slow corner's delays. The figures of ``runs/signoff.csv`` were
written beforehand by a run with ``--record`` of the checks that give them
(commit b4221f3), and each release run compared its figures with them.

Both release runs gave SIGNOFF PASS with the release bars, and every
project check after them passed (``runs/signoff-release-base.txt`` and
``runs/signoff-release-ab.txt``).

.. list-table::
   :header-rows: 1

   * - Result
     - Base (release-base)
     - Revision 2 (release-ab)
   * - sign-off verdict
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed (with frozen)
   * - setup WNS, slow corner (ns)
     - +0.691
     - +0.129
   * - hold WNS, all corners (ns)
     - +0.075
     - +0.075
   * - power at the workload, typical corner (mW)
     - 58.2
     - 58.6
   * - static IR drop, VDD and VSS
     - 0.06 %, 0.08 %
     - 0.057 %, 0.078 %
   * - cells added, removed, resized, moved against the base
     - 
     - 964, 221, 3, 2
   * - views read back (LEF, netlist, SPEF and Liberty at each corner)
     - pass
     - pass
   * - floorplan targets, or equivalence of each ECO step
     - pass
     - ECO A and ECO B: EQUIVALENT
   * - scan shift through every chain of the final netlist
     - SCAN PASS (759, 760, 760, 759, 760, 760, 760, 93)
     - SCAN PASS (759, 760, 761, 759, 760, 762, 760, 93)
   * - four-state run, macro pin check
     - pass, 12 runs
     - pass, 12 runs
   * - latency of every channel, final netlist, slow-corner delays
     - LATENCY PASS, 42 channels
     - LATENCY PASS, 42 channels

Both revisions have the die 2604.145 by 1312.155 um, the same pins and pin
order (revision 2's frozen check against the base's layout) and the same
latency table.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - Revision 2
   * - abstract LEF, timing models (slow, typical, fast), SDC of each mode
     - ``views/base/`` (committed, compared with a rebuild by sign-off)
     - ``views/revision2/`` (committed, compared with a rebuild by sign-off)
   * - GDS
     - ``make gds``: ``build/newent_dmx/final/newent_dmx.gds``
     - ``make REVISION=ab gds``: ``build/newent_dmx_ab/final/newent_dmx.gds``
   * - netlist, SPEF of each corner
     - ``make views``: ``build/newent_dmx/views/``
     - ``make REVISION=ab views``: ``build/newent_dmx_ab/views/``
   * - latency of every channel on the final netlist
     - ``runs/latency-base.txt``
     - ``runs/latency-revision2.txt``

How the integrator uses the views, the port timing of each revision, the
bounds between the clocks, the IR-drop share and the rebuild of each
revision are in the integration notes.

Listed misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Revision 2's setup margin is +0.129 ns at the slow corner, on the E2 flag
  path that runs through ECO A's rounding, against +0.691 ns in the base.
- ECO B added 271 cells and ECO A 462, against the plan's estimates of about
  30 and 120 gates, because the read multiplexer of bits 0 to 2 and the
  rounding are resynthesized and only the nets that a proof shows equal are
  reused.
- The E2 and E3 flags are set by channels under wide carriers in legal plans
  at the default scale, and the frequency shift's clip sets no flag (design
  review DR-30 and DR-31). Both limits are stated in the interface
  specification.
- Revision 2's bench leaves out the base's second random run to stay within
  twelve runs. Three mutants survive in each revision that no port can show
  (``tb/README.rst``).
- The release runs' DRC left out the kit's extra rules, as the sign-off
  command does for a release over 10,000 cells, and checked no density. The
  whole runs route-6 and revision2-1 ran the extra rules on the same layouts
  and passed.
- The RTL check rests 645 to 648 of about 19,500 compare points on random
  cycles (the lane accumulators), as its note says. The equivalence of the
  final netlist with the synthesized one is a full proof.
- The block carries no metal fill, and the kit's density rules, run on
  revision 2's GDS after the release, fail on every layer's minimum but
  GatPoly's (``runs/density-revision2.txt``). Fill is left to the chip.
- The macro pin checker reaches inside the block, so it runs beside the
  sign-off bench (``make sim-pins``).
- The IR drop is fed from every TopMetal1 strap, so it is the block's own
  share only. The latency simulation of the release runs uses the slow
  corner's delays, and a later run the fast corner's (both passed,
  ``runs/latency-*.txt``), with nominal extraction; the typical corner was
  not simulated. The timing models carry no power data.

Commits after b4221f3 change documents, run records and two make defaults
(a revision's scan shift takes its final netlist, and the proved step
``a`` writes no committed views); no built result differs.
