# Newent-DMX

Newent-DMX is the multicarrier demultiplexer slice of a regenerative
satellite payload: one block for each uplink beam, in IHP SG13G2 at
137.5 MHz. It splits the beam's complex samples into QPSK carriers at Rs,
2Rs and 4Rs through a 3:2:2 tree of oversampled polyphase filter banks,
with twelve SRAM macros for the filter histories and two coefficient sets,
and hands out carrier samples at three per symbol with a carrier index.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the hand-off to chip integration is described in
`doc/integration.rst`.

The block comes in four revisions with the same outline, pins and latency.
The base revision rounds half up at its three rescale units. Revision 2 is
the base layout changed by two scripted ECOs: ECO A rounds half to even and
saturates to +-127, and ECO B adds a sticky saturation flag per stage at
register 0x004 (ID 0x4E440002). Revision 3 is revision 2 with 1,776 spare
cells in 67 clusters for later metal-only changes. Revision 4 is revision 3
with ECO C, made from those spare cells in the metal and via layers alone: a
clip of the frequency shift ahead of E2 or E3 also sets that engine's flag
(ID 0x4E440003). The speed grade F160 (`newent_dmx_f160`) is revision 4's
function at a 160 MHz core clock: a new layout from revision 4's RTL with
timing changes that no port sees, a drop-in for revision 4 with the same
outline, pins and latency in cycles. The compact derivative
(`newent_dmx_compact`) is revision 4 laid out from its RTL in the chip's
slot of 2400 by 1200 um: the same function, clock, ports, pin edges, layers
and pin order, and latency, in 15.7 % less die. The low-power derivative
(`newent_dmx_lp`) is the compact derivative with a clock gate on each bank
of registers that revision 4 clocks in cycles in which no reader takes it:
the same function, slot, pins and latency, 19 % less power at the
workload. Every part carries ECO D (release 1.5): a restart clears the
capture's alignment at once, and the engines' BIST hold has no reset, so a
marker just after a restart and a COEF write refused during BIST and cut by
a core reset can no longer reach the histories or the macros.

![Revision 4, final layout: E1, E2 and E3 registers in blue, green and orange, rescale units and ECO A cells in red, ECO B cells and flags in magenta, ECO D cells and flops in yellow, spare cells in black and those that ECO C uses in cyan, other cells grey, SRAM macros dark (make REVISION=absc units-picture on commit dda332e, the DEF of the release 1.5 run)](runs/revision4.png)

## Status

Release 1.5 mends two faults that every part shared, by ECO D in the RTL of
the base, revisions 2 to 4, the grade and both derivatives
(`eco/d_restart_bist.patch`): a restart now clears the capture's
`port_ready` at once, so a marker in the cycle after a restart's take is
ignored instead of aligning during the history sweep, and the engines'
functional hold comes from a copy of the BIST mode sequence without a
reset, so a COEF write refused during BIST stays refused when a core reset
follows it. A new bench beside the locked one (`tb/restart_reset_tb.sv`,
`make sim-restart-reset`) fails on the RTL as released in 1.4 and passes on
every part's RTL; it also showed that a hold covering only the BIST_EN pin
flop still let refused writes taken in t0 and t0 + 1 land. Each part was
laid out once more: the base, the grade and the derivatives rebuild their
1.4 layouts byte for byte and take ECO D on the routed database by the ECO
stage of revision 2 (96 to 220 cells, two flops, at most 2 placed cells
moved), and revisions 2 to 4 run their own stages again on the changed
base, revision 4's still in the metal and via layers alone
(`runs/eco-d.rst`). On a clean clone of e877bb4, moved forward to dda332e
(revision 3's frozen exceptions) before its sign-offs, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for all seven parts (32 checks
each) and every project check after each passed, the lockstep of the grade
and the low-power derivative among them, in 60.7 minutes with make's exit 0
(`runs/signoff-make-1.5.txt`, `runs/rebuild-1.5.txt`). The table's figures
come from that run. CI, 31 steps, passed from a fresh clone of 9096a3e
with an empty HOME in 10.4 minutes (`runs/ci-1.5.txt`). The interface specification states the outcome
of both meetings and, in a change of documents alone, when STATUS `halted`
rises and eight rules of the register port, samples, alignment, restart and
swap that the design already kept. Later commits than dda332e change
documents, run records and pictures.

Release 1.4 adds the low-power derivative: 47.51 mW at the workload against
the compact derivative's 58.95 mW (goal at most 51.8 mW), 7.78 mW before
alignment and 99.86 mW while streaming against 17.33 and 112.71 mW. Its RTL
is revision 4's with two patches (`lowpower/`): load conditions on 52 banks
of 2,374 registers, then a clock gate on each on the same enable, each
enable derived from revision 4's assignments and its readers' cycles. The
budget made before the change planned 8.81 mW from the registers; the
registers fell by 8.90 mW and the clock trees by 2.42 mW
(`runs/power-compact.rst`). The layout is the compact derivative's, with
each gate in its bank's band; seven trials took the E1/E2 crossing from
348 nets to 273 (78 %, bar 80 %, `runs/lowpower-trials.rst`). The plan's
clock tree with a band S branch through the E2/E3 channel read 0.312 ns of
spread on global routes against its bar of 0.15 ns, so the compact
derivative's tree stays (`runs/lp-clock-tree.rst`). On a clean clone of 65a26bb, moved forward to 9d9553e (make file fixes:
the side-by-side sign-off targets, and the floorplan check taking the
derivative's outline as given), `make signoff` with the release bars ran
all seven parts, their layouts one after another and their sign-offs three
at a time (137.8 minutes for the sign-offs): SIGNOFF PASS for each, the
derivative's with 32 checks (DRC, LVS, frozen ports and pin order, the die's
goals and `power_mw` among them), every layout equal to its released DEF,
and every project check after each passed but the derivative's lockstep
target, which stops on revision 4's own macro assertion in seed 3 (make's
exit 2, `runs/signoff-make-1.4.txt`, `runs/signoff-release-lp.txt`), the
second fault that ECO D mends. CI, then 26 steps, passed from a fresh clone
of f0142a5 with an empty HOME in 19.5 minutes alone on an idle machine
(`runs/ci-1.4.txt`). The derivative's 1.4 figures came from that release
run and its record run on the same DEF (`runs/signoff-lp.txt`).

Release 1.3 adds the compact derivative. On a clean clone of b911bce,
`make signoff-revision REVISION=compact` with the release bars gave SIGNOFF
PASS (32 checks, lock, rebuilt views, frozen ports and pin order against
revision 4 and the die's goals among them) and every project check after it
passed (`runs/signoff-release-compact.txt`), on the DEF of run compact-2
(commit 0670278), with +0.676 ns of setup and +0.086 ns of hold; run
compact-2 ran DRC with the kit's extra rules on that DEF, clean
(`runs/compact-2.rst`). CI (`.ci/run`, 22 steps, adding the derivative's
lock, design, synthesis and early checks) passed from a fresh clone of
40e1c99 with an empty HOME in 24.6 minutes, while a `make signoff` run
shared the machine. Revision 4's
layout filled its north-south channel beside the middle stack to 102 % of
what the router can use there, and revision 4's RTL placed unchanged in the
new outline crossed the stack with 806 nets (151 % and 167 % of the two
channels' bars, `runs/compact-first.rst`); band regions for global
placement, local tie cells, a strip for the register file's band S part and
a smaller Metal2 reserve in the empty channels took the crossing to 79 % and
57 % (`runs/compact-trials.rst`). No RTL changed, and the final netlist is
proved equivalent to revision 4's RTL by the sign-off's equivalence check.
The released revisions and the grade rebuild to their released DEFs byte
for byte (`runs/rebuild-1.3.txt`). On a clean clone of 23b31fa, `make
signoff` with the release bars over the base, revisions 2 to 4 and the
grade gave SIGNOFF PASS for each, and every project check after each passed
(180 minutes, make's exit 0, `runs/signoff-make-1.3.txt`); the derivative's
own release run stands beside it, so all six were signed off with the
release bars, though not in one command.

All four revisions and the speed grade F160 are signed off. On a clean
clone of 9abf2be, `make signoff` with the release bars ran all five in one
command (129 minutes, make's exit 0): SIGNOFF PASS for each, and every
project check after each passed (`runs/signoff-make-1.2.txt`,
`runs/make-signoff-1.2.rst`). The releases are described in the release
note (`doc/release.rst`).

- Release 1.2 (commit 81dbea8) adds the speed grade F160, revision 4's
  function at 6.25 ns. In a clean clone placed where the locked limits
  compare, built at 31a8fa1 and moved forward to 81dbea8 (documents and run
  records alone differ), `make signoff-revision REVISION=f160` with the
  release bars gave SIGNOFF PASS (32 checks, lock, rebuilt views, frozen pins and
  record among them), and every project check after it passed: the views'
  read-back, the floorplan targets, equivalence with the grade's RTL, the
  spare report, the scan shift, the four-state run, the macro pin check,
  the latency of every channel, the lockstep and its planted failure
  (`runs/signoff-release-f160.txt`). The figures of the table's last column
  come from that run and from run f160-1 (layout of 31a8fa1, the same DEF,
  `runs/signoff-f160-1.txt`, `runs/f160-1.rst`). The released revisions
  rebuilt there to release 1.1's DEFs byte for byte, and the grade's build
  reproduced the DEF and views of f160-1. The first placement of revision
  4's RTL at 6.25 ns missed by 0.63 ns placed and 0.34 ns after the tree
  (`runs/f160-first.rst`); the grade's RTL (`grade/f160_timing.patch`) and
  a tree with the macros clocked about 0.55 ns early close it with
  +0.145 ns. The lockstep of the grade's RTL against revision 4's showed
  every output equal in every cycle over four seeds of 12 million core
  cycles, and fails on a planted one-cycle delay (`runs/lockstep-f160.txt`).
  CI (`.ci/run`, now 16 steps with the grade's) passed from a fresh clone of
  81dbea8 with an empty HOME in 15.1 minutes, and on 9abf2be, which adds
  the grade's synthesis and early check (18 steps), in 16.2 minutes. The
  record gained the two clock-to-`car_*` figures of release 1.1.1's
  testbench for the four revisions (9abf2be), without which `make signoff`
  failed the base's record check at 47e6336. Later commits than 9abf2be
  change documents and run records only.
- Release 1.1.1 (commit 7de19a8) changes the testbench alone, so that it
  judges the block at any core period from 5.5 to 8 ns, as the 160 MHz speed
  grade needs. Revision 4's twelve runs pass on its RTL at 5.5, 5.75, 6.0,
  6.25, 7.2727 and 8.0 ns, where the release 1.1 bench failed or hung at
  6.25, 5.5 and 8.0 ns (`runs/bench-periods-1.1.rst`); the base and
  revision 2 pass at 7.2727 ns. On a clean clone of 7de19a8 the sign-off
  command's function checks (lock, design, bench, coverage, mutants) passed
  on all four configurations with the figures of release 1.1 (see
  `runs/bench-periods-1.1.1.rst` for the base's mutant count), its
  gate-level runs passed on all four, and every revision's layout rebuilt
  to the DEF of release 1.1. The latency of revision 4's final netlist,
  sampled at the output delay from the clock arrival at the port registers,
  passed at the slow and fast corners, with 2.776 to 3.119 ns and 1.220 to
  1.360 ns from the clock port to `car_*` (`runs/latency-revision4.txt`).
  The whole sign-off was not run again, because no netlist or layout
  changed. CI (`.ci/run`) passed from a fresh clone of 7de19a8 with an empty
  HOME in 13.1 minutes (23.8 minutes on 61d1ba8, before the bench's most
  called tasks became static tasks of classes).
- Release 1.1 (revisions 3 and 4): on a clean clone of commit b3a25e6,
  `make signoff-revision` with the release bars gave SIGNOFF PASS for
  revision 3 (run release-abs, 31 checks, frozen against revision 2's
  layout) and for revision 4 (run release-absc, 31 checks, frozen against
  revision 3's layout with its base layers held), and every project check
  after each passed: the read-back of the views against the revision's own
  record, the equivalence with its RTL, the spare report, the scan shift
  through every chain, the four-state run, the macro pin check and the
  latency of every channel (`runs/signoff-release-abs.txt`,
  `runs/signoff-release-absc.txt`, figures side by side with revision 2's
  in `runs/revisions.rst`). The lock check, not applicable in the clone,
  passed on that commit beside the lock (`runs/lock-release-1.1.txt`).
- Release 1.0.1 (commit 4e383ba) changes the make file alone: each
  revision's views are read back against that revision's own sign-off
  record. On a clean clone of 4e383ba, `make signoff` ran to its end for the
  base and revision 2 (SIGNOFF PASS with 30 and 31 checks, every project
  check passed, `runs/signoff-make-1.0.1.txt`).
- Release 1.0 (the base and revision 2): SIGNOFF PASS with the release bars
  on a clean checkout of b4221f3 (runs release-base and release-ab); the
  base's layout is that of route-6 and revision 2's that of revision2-1, DEF
  for DEF, and later commits leave both unchanged.

The table's figures come from release 1.5's `make signoff` on dda332e
(`runs/signoff-make-1.5.txt`), but for the clock trees, which come from the
1.4 layouts' records (`runs/clock-reset-*.txt`, `runs/revision4.rst`), the
low-power derivative's power by phase (`runs/power-compact.rst`), and the
extra DRC rules named in their row. Release 1.1.1 changes no netlist or
layout.

Later commits than b3a25e6 change documents and run records, and take two
unused names out of `scripts/eco_spares.py`, whose plan for revision 4 is
byte for byte the same as before. On a clean clone of 6f0c272, `make
signoff` exactly as given below ran to its end for all four revisions in one
command (257 minutes, make's exit 0): SIGNOFF PASS for each, with the
figures of the table to the last digit, and every project check after each
passed; its DRC took the kit's extra rules, which the release runs leave
out, and found all four clean (`runs/signoff-make-1.1.txt`). CI
(`.ci/run`, `make ci`, 13 steps) passed from a fresh clone with an empty
HOME on 6f0c272 in 17.2 minutes, beside that run, and on a53c398, which
adds the run's record, in 12.5 minutes.

| Target | Specification | Base | Revision 2 | Revision 3 | Revision 4 | Speed grade F160 | Compact derivative | Low-power derivative |
|---|---|---|---|---|---|---|---|---|
| core clock, slow corner with 5 % OCV | 7.2727 ns | setup WNS +0.687 ns | +0.228 ns (into `u_e2.saturated`) | +0.290 ns (a spare flop's reset recovery; functional +0.458 ns) | +0.283 ns (the same recovery; functional +0.459 ns) | 6.25 ns: setup WNS +0.140 ns (E2 history capture to the BIST read register) | setup WNS +0.673 ns | setup WNS +0.676 ns |
| hold, all corners | no negative slack | +0.076 ns | +0.076 ns | +0.077 ns | +0.077 ns | +0.079 ns | +0.086 ns | +0.084 ns |
| throughput at the densest legal plan | at most 4.0 cycles a carrier sample | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 |
| processing latency | fixed, at most 110 cycles | 19 to 66 cycles, each channel as the interface table, all 42 channels on the final netlist at the slow corner | the same for all 42 channels | the same | the same | the same for all 42 channels at 6.25 ns, at the slow and fast corners (`runs/latency-f160.txt`) | the same for all 42 channels at the slow and fast corners (`runs/latency-compact.txt`) | the same for all 42 channels at the slow and fast corners (`runs/latency-lp.txt`) |
| size | about 31,000 cells | 32,672 logic cells, 5,413 flops | 32,860 logic cells, 5,416 flops | revision 2's netlist and 1,776 spare cells | 33,048 logic cells, 5,418 flops (resynthesized RTL); in the layout, revision 3's cells | 33,095 logic cells, 5,559 flops (its own RTL), and 1,776 spare cells placed before the tree | 33,048 logic cells, 5,418 flops (revision 4's RTL), 1,776 spare cells and 1,089 local tie cells | 36,548 logic cells, 5,433 flops (revision 4's RTL with the bank patches), 57 clock gates, 1,776 spare cells |
| outline | frozen at RTL freeze | die 2604.145 x 1312.155 um (3,417,042 um2) | the same die, core and pins | the same | the same | revision 4's die, core, pins and pin order, held by the frozen check | die 2400 x 1200 um (2.880 mm2, goals 2400 and 1200 um met), core 2379.36 x 1179.36 um; revision 4's ports and pin order, held by the frozen check | the compact derivative's die, core, pins and pin places; revision 4's ports and pin order, held by the frozen check |
| late change | move at most 1 % of placed cells | ECO D on the 1.4 layout: 131 added, 75 removed, 3 resized, none moved | 993 added, 222 removed, 10 moved | 1,583 added, 37 resized, 35 moved (0.08 %) | metal only: no cell added, removed, resized or moved, 117 spare cells used | ECO D on the 1.4 layout: 2 placed cells moved | ECO D on the 1.4 layout: 1 placed cell moved | ECO D on the 1.4 layout: none moved |
| static IR drop | under 3 % per rail | 0.06 % VDD, 0.08 % VSS | 0.06 %, 0.08 % | 0.06 %, 0.08 % | 0.06 %, 0.08 % | 0.06 %, 0.06 % | 0.11 %, 0.06 % | 0.08 %, 0.06 % |
| power at the workload (typical corner) | | 58.2 mW | 58.7 mW | 59.2 mW | 59.1 mW | 65.8 mW at 160 MHz | 59.0 mW | 47.6 mW (goal at most 51.8 mW); 7.8 mW before alignment and 99.9 mW streaming on the 1.4 layout (`runs/power-compact.rst`) |
| DRC, LVS, antennas | clean | clean in every part; the release run leaves out the kit's extra DRC rules above 10,000 cells, which ran clean on the 1.4 layouts of the base, revisions 2 to 4, the grade and the compact derivative and were not run on any layout with ECO D | | | | | | |
| scan | full scan, chains apart by clock | 8 chains (759 to 762 flops on `clk_core`, 93 on `clk_reg`), ECO D's two flops in chain 2 | 759 to 763 flops | the 67 spare flops join chains 0 to 6 (766 to 774) | as revision 3 | 8 chains (790 to 792 flops on `clk_core`, 93 on `clk_reg`), spare flops among them | 8 chains (770 to 772 flops on `clk_core`, 93 on `clk_reg`), spare flops among them | 8 chains (772 or 773 flops on `clk_core`, 93 on `clk_reg`), spare flops among them |
| testbench, coverage, mutants | every run passes, lines and branches at least 90 %, mutants caught at least 85 % of 30 and 70 % of 20 more in control logic | 12 runs, 100 % (720 lines, 329 branches), 28 of 30 and 18 of 20; the restart and reset bench's three tests | the same (738, 338) | the same | 12 runs, 100 % (745 lines, 342 branches), 28 of 30 and 18 of 20; the twelve runs also pass at core periods from 5.5 to 8 ns (release 1.1.1, before ECO D) | revision 4's locked bench at 6.25 ns: 12 runs, 100 % (861 lines, 353 branches), 29 of 30 and 18 of 20; lockstep against revision 4 in four seeds of 12 million core cycles | revision 4's locked bench: 12 runs, 100 %, 28 of 30 and 18 of 20 | revision 4's locked bench: 12 runs, lines 100 % (806), branches 90.3 % (363 of 402: the 39 left are the hold branches of gated banks, which only a raised `scan_en` reaches), 28 of 30 and 18 of 20; lockstep against revision 4, four seeds |
| equivalence of each ECO step | proved | final netlist EQUIVALENT to its RTL | ECO A and ECO B: EQUIVALENT | EQUIVALENT to revision 2's RTL | EQUIVALENT to its RTL (`tools/logs/`) | final netlist EQUIVALENT to the grade's RTL | final netlist EQUIVALENT to revision 4's RTL | final netlist EQUIVALENT to its RTL; its RTL steps against revision 4 in `runs/lowpower-proofs.rst` |
| macro pins under an asynchronous reset | change only at clock edges | every run passes the pin checker | the same | the same | the same | every run passes the pin checker at 6.25 ns | every run passes the pin checker | every run passes the pin checker |
| clock trees, slow corner (`scripts/clock_tree_report.tcl`, flow's extraction, on the 1.4 layouts; ECO D adds two sinks to existing leaves) | at most 7 sinks a leaf, macros clocked early | | | | insertion 1.010 to 2.031 ns (mean 1.979; 1.894 to 2.031 ns, skew 0.137 ns without the spare flops), macros 0.241 to 0.392 ns ahead; `clk_reg` 0.404 to 0.410 ns | insertion 1.596 to 1.858 ns (mean 1.758), skew 0.262 ns, macros 0.476 to 0.618 ns ahead; `clk_reg` 0.514 to 0.519 ns | insertion 1.638 to 1.978 ns (mean 1.738), skew 0.340 ns, macros 0.193 to 0.493 ns ahead; `clk_reg` 0.533 to 0.549 ns (`runs/clock-reset-compact.txt`) | insertion 2.088 to 2.300 ns (mean 2.189), skew 0.211 ns, macros 0.160 to 0.424 ns ahead; `clk_reg` 0.582 to 0.615 ns (`runs/clock-reset-lp.txt`) |
| clock port to `car_*` (latency runs, slow corner) | within the output budget | 2.767 to 3.110 ns | 2.780 to 3.120 ns | 2.782 to 3.122 ns | 2.782 to 3.122 ns | 2.538 to 2.759 ns | 2.481 to 2.862 ns | 2.863 to 3.348 ns |

RTL freeze: the RTL was frozen at commit e27e8b2 and changed after freeze
at 1b26b29 (with assertion guards at 5b09f88), for the review findings DR-27
to DR-29, and at 5a1d945 for ECO D, which every part takes as a late change
of its layout. Revision 2's RTL and test changes are the patches in `eco/`,
which make applies to a copy; `eco/d_restart_bist.patch` is ECO D against
the RTL as released in 1.4, which make takes out to rebuild the 1.4
layouts. No ECO script or patch of an earlier release has left the build.

Open and weaknesses:

- Since ECO D the locked bench no longer reaches `mode_delayed` stuck at 1,
  which no port shows, so the sign-off's control mutants stand at 18 of 20
  (19 of 20 before). The restart and reset bench kills that mutant at every
  BIST entry phase through the macro wrappers' assertions, but the
  sign-off's mutant check runs only the locked bench.
- The restart and reset bench runs on RTL only (its one probe names an RTL
  signal), with one seed, the reset at one point of the cycle after the
  take, and carrier values compared between two instances rather than with
  the model.
- ECO D's registers file was written from the mended netlist's fan-out of
  the hold and a comparison on random patterns, which at first missed STATUS
  `ready` behind the read multiplexer's address decode; the equivalence
  check of the base found it (`runs/eco-d.rst`). Every final netlist is now
  proved equal to its RTL by the sign-off's equiv and rtl checks.
- ECO D keeps every part's ID, so software cannot tell a part with ECO D
  from one of release 1.4.
- The sign-off holds the base's ECO D against its 1.4 layout (frozen
  ports, pins, outline and clock tree, cells moved). The grade's and the
  derivatives' frozen checks keep holding their pins against revision 4, so
  their own late change is counted only by the ECO stage (at most 2 placed
  cells moved). The grade's unit proofs (`runs/f160-proofs.rst`) were not
  run again, since ECO D leaves the units that they cover unchanged.
- Revision 3's stage resizes and moves the cells on the flags' paths that
  miss its margin, and that set follows the timing of the layout below it;
  its frozen exceptions list the cells that its final stage moved.
- Three of the derivative's mutants survive that no port shows: an access
  flag of a capture stuck at 1 (the capture then loads in every cycle, as
  revision 4's did, which only power shows), E3's tap held running (as in
  revision 4), and the register file's read strobe taken on writes too
  (`resp_data` then loads on a write, which the port answers with zero).
  The 39 branches that the locked bench leaves uncovered are the hold
  branches of the gated banks: a bank's gate opens only when its enable is
  high, so only a raised `scan_en` reaches them, which the lockstep's scan
  episodes do.
- The proofs of the derivative's RTL (`runs/lowpower-proofs.rst`): step two
  is proved equal to step one for every changed unit and the whole block,
  with each gate read as an enable; step one is proved against revision 4
  for the capture, the BIST and E2's and E3's outputs other than the
  rescale's. E1 against revision 4 and the engines' `y_i` and `y_q` were not
  decided: E1's unit proof with free inputs reports a difference without a
  complete trace, and a simulation that was not kept showed differences only
  for samples off the six-cycle grid, which the capture never gives. Those
  outputs rest on the lockstep. On the RTL with ECO D the whole-block proof
  of step two took 563 s of its 600 s budget on a machine that three
  sign-off runs shared (404 s alone before), and the engine proofs were not
  run again.
- The derivative's E1/E2 crossing stands at 273 of its bar of 279, and the
  trials showed the BIST's read data moving up to 30 nets between the two
  channels from one placement to the next (`runs/lowpower-trials.rst`).
  `bist_en`, the one new net of the band N staging's enable, crosses in the
  E1/E2 channel beside the BIST pins, where the plan put it in the E2/E3
  channel. The global router ran 146 tracks over the adjusted capacity
  before detailed routing (the compact derivative 20), most of it east-west
  in band S, where the load multiplexers add about 1,550 cells; every edge
  had free tracks and the detailed routing finished clean.
- The plan's clock tree for the derivative (a band S branch through the
  E2/E3 channel) read 0.312 ns of spread on global routes against its bar of
  0.15 ns and is not used; the compact derivative's tree stays, with
  0.211 ns of skew after extraction but a mean insertion of 2.189 ns against
  1.738 ns. The clock reaches the port registers 0.42 ns later than in the
  compact derivative, so `car_*` leave 2.868 to 3.346 ns after the clock
  port at the slow corner (2.478 to 2.857 ns), within the port budgets, and
  the chip's reset budget falls from 6.08 to 5.99 ns. A chip must time the
  derivative with its own views.
- Sizing after routing saved 0.18 mW on the derivative but took the reset
  recovery slack of a spare flop from +1.11 to +0.08 ns, and is not used.
- The derivative's timed latency runs see 48 and 44 (slow) and 3 and 1
  (fast) timing-check violations, all at synchronizer inputs or before the
  resets are released.
- The derivative's starting utilization is 56.2 %, over the 55 +- 1 % that
  sized the compact derivative's slot; the floorplan check reports it for
  the given outline and does not judge it.
- The layout trials ran on the working tree, in build folders of their own;
  their logs are not kept beyond those folders.
- The kit's extra DRC rules were not run on the low-power derivative's
  layout, nor on any layout with ECO D.
- The compact derivative's crossing bar holds only with the empty channels'
  own Metal2 adjustment of 0.2 (the route stage keeps 0.65 elsewhere); at
  0.65 its E1/E2 channel would carry 109 % of the usable tracks. That channel
  stands at 79 % on global routes and 80 % routed, at the bar.
- The derivative's `clk_core` skew is 0.340 ns after extraction (revision 4:
  0.137 ns without its spare flops), because the tree is built on estimates
  that cross the middle stack straight while its routes go round by a
  channel. On global routes, before repair, it read 0.87 to 1.2 ns in the
  runs of `runs/compact-trials.rst`, and E3's band S registers were clocked
  up to 0.95 ns late; the route stage's and the ECO stage's repairs close
  the paths (+0.676 ns at sign-off). The router's own tree repair and a tap
  of its own for band S were tried and not kept.
- The derivative's static drop on VDD is 0.11 % against revision 4's
  0.057 %, with the same grid in 16 % less area.
- The grade's unit proofs (`runs/f160-proofs.rst`) cover the rescale, the
  shift, both transforms and the lanes; E1's sequencer, the engines' glue
  and the grade's register copies were undecided at engine level and rest
  on the lockstep run.

- The grade's setup margin is +0.145 ns at 6.25 ns (2.3 % of the period),
  on the path from E2's history capture to the BIST read register.
- The grade's `clk_core` tree is 0.22 ns earlier than revision 4's on the
  mean, but its skew is 0.262 ns against revision 4's 0.137 ns (spare flops
  aside), because its sink clusters span up to 150 um to even out the macro
  branches.
- The grade's starting utilization is 46.51 %, outside the 46.0 +- 0.5 %
  that sized the base's outline, and the floorplan check fails on it when
  it judges it. The outline is revision 4's and cannot change, so the check
  reports the figure for the grade and judges the other targets. Its timed
  latency runs see 98 (slow) and
  71 (fast) timing check violations, all at synchronizer inputs or before
  the resets are released, against 28 and 5 in revision 4 at 7.2727 ns.
- The lockstep compares outputs once a cycle of their clock and only at the
  6.25 to 40 ns ratio. Rare meetings (an arm in the cycle a marker counts,
  a reset in a take cycle) are reached only by chance, and a one-cycle
  fault planted by hand in the register read path took about a million core
  cycles to show (that run's log is not kept). In the RTL the scan ports carry no chain, so scan mode there only
  exercises the clock gates' test enable and the reset bypass.
- The sign-off command refuses `--release` and `--record` in one run, so the
  grade's record was written in a run of its own (record-f160) and the
  release run compared against it.

- The testbench places a register access by steering `clk_reg` to one
  phase of a core cycle, 0.55 of a period after the clock arrival. At some
  core periods (5.75 and 8.0 ns among those run) a rising `clk_reg` edge
  that carries the request into the core then lies within about 0.4 ns of a
  `clk_core` edge. RTL runs are exact there, but a timed run at such a period
  could meet a synchronizer's timing window, because the bench does not know
  `clk_reg`'s own arrival. Accesses that are not placed have a take known
  to one cycle either way, and the watchdog is a fixed number of core
  cycles.
- Below a core period of about 6.1 ns the `pending` run makes its late
  disarm and its late COEF write in two swaps, because two accesses cannot
  both be taken before `swap_pending` clears, and the saturation runs leave
  the fourth burst of each case out of the sweep of reads and clears near a
  load below about 6 ns (none at 7.2727 ns). The clear of `car_*` by a core
  reset is checked 0.2 of a period after the reset, since the interface
  specification gives it no time.
- The timed sampling and drive points were run on revision 4's final
  netlist at 7.2727 ns alone (tones and workload); no netlist at another
  period exists yet. The clock-to-`car_*` time at the slow corner, 3.119 ns
  from the clock port, is a figure of the 137.5 MHz layout.
- The base's mutant count is 28 or 29 of 30, depending on whether a proof
  with a time limit sets aside the clock gate's test-enable mutant
  (`runs/bench-periods-1.1.1.rst`).
- Revision 2 has +0.228 ns of setup margin on the E2 flag path; revisions 3
  and 4 bring every path into the flags to +0.458 ns or more. Their worst
  setup figure (+0.290 and +0.283 ns) is a recovery check at the reset pin
  of a spare flop.
- On the base with ECO D, ECO A and B copied 460 and 306 cells (462 and 271
  in release 1.0) against the plan's estimates of about 120 and 30 gates
  (`runs/revision2.rst`). ECO C used 117 spare cells (131 in release 1.1)
  against about 130, but the compare clusters at the shifts were sized from
  its own mapping after two plans from the standard grid missed timing
  (`runs/revision4.rst`).
- The E2 and E3 flags are set by channels under wide carriers in legal
  plans (DR-30). In revisions 2 and 3 the frequency shift's clip sets no
  flag (DR-31); revision 4 charges it to the engine that contains the shift,
  so its bits 1 and 2 have two causes that software cannot tell apart.
- The spare stage's fill removal is listed in its build folder, not under
  the frozen exceptions, which cannot name a change that the placement
  check does not count. Density within 50 um of E2's rescale unit rose from
  84.0 % to 89.7 % in revision 3. The spare diode step of a metal-only
  change has not met an antenna violation yet.
- Three mutants survive in each revision that no port shows, and three hand
  mutants of ECO C's RTL likewise (`tb/README.rst`). Revision 2's bench
  leaves out the base's second random run to stay within twelve runs.
- The macro pin checker reaches inside the block, so it runs beside the
  sign-off bench (`make sim-pins`). The IR figure is fed from every
  TopMetal1 strap, and the chip's own drop comes on top. The block carries
  no metal fill, so the kit's density rules, which the sign-off decks do not
  check, fail on it (`runs/density-revision2.txt`); fill is the chip's. The
  latency simulation ran with the slow and fast corners' delays (nominal
  extraction), not the typical corner's.

## Use

The project needs the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the block off), the four design tools and the
open tools named in `tools/README.rst`, the SMT solver z3, which the ECO
stages use to prove each reused net and each metal-only plan, and KLayout's
Python module for the colour picture. `tools/` holds everything that names
the design tools.

`REVISION` names the revision: `base` (the default), `a` (ECO A alone, a
step that is proved but not delivered), `ab` (revision 2), `abs` (revision
3), `absc` (revision 4) or `f160` (the speed grade F160, laid out from
revision 4's RTL and `grade/f160_timing.patch`, with revision 4's final
layout for its pins), `compact` (the compact derivative, laid out from
revision 4's RTL in 2400 by 1200 um, with revision 4's final layout for its
pin order) or `lp` (the low-power derivative, revision 4's RTL with the
patches in `lowpower/`, laid out as the compact derivative; `lp1` is its
first RTL step alone, proved but not laid out). A revision builds in its own folder,
`build/newent_dmx_REVISION`, from the previous revision's final layout.
Every part's RTL holds ECO D (`eco/d_restart_bist.patch`). `base-1.4`,
`f160-1.4`, `compact-1.4` and `lp-1.4` are the layouts of the base, the
grade and the derivatives as released in 1.4, made from their RTL with that
patch taken out; each of those parts is its 1.4 layout changed by the ECO D
stage, and revisions 2 to 4 start from the changed base.

| Command | What it does |
|---|---|---|
| `make ci` | the continuous-integration check, which CI runs: the model's self-check, the committed cases against their generator, the testbench, coverage and mutants through the sign-off command, the macro pin check, the restart and reset bench on the base's RTL and its failure on the RTL as released in 1.4, the same for revisions 2 and 4 (the bench on revision 4), the grade's lock, design and testbench checks at 6.25 ns and two seeds of its lockstep, both derivatives' lock and design checks, the grade's and both derivatives' synthesis and early checks and the bench on the low-power derivative, the base's synthesis, the floorplan and placement of its 1.4 layout, the floorplan targets, equivalence of the placed netlist, and the early sign-off check |
| `make signoff` | every delivered revision (`REVISIONS`, by default `base ab abs absc f160 compact lp`): every stage to the GDS and the hand-off views, one revision after another, then for three revisions at a time with five threads each (`SIGNOFF_JOBS`, `SIGNOFF_EACH_THREADS`) the whole sign-off in both modes at every corner, then the read-back of the views against the revision's own sign-off record, the floorplan targets (base, grade, derivative) or the equivalence of the revision's ECO steps, the spare report (revisions 3 and 4), the scan shift through every chain, the four-state check, the macro pin check, the restart and reset bench and the latency of every channel, and for the grade and the low-power derivative the lockstep and its planted fault; each revision's log is `build/signoff-REVISION.log` |
| `make signoff-revision REVISION=absc` | the same for one revision; `SIGNOFF_FLAGS` may add `--release` |
| `make REVISION=absc gds` | revision 4: the earlier revisions' final layouts if needed, the patches in `eco/`, synthesis of each revision and the stage of each (ECO A, ECO B, the spare cells, ECO C in metal) |
| `make REVISION=abs spares` | the spare cells of the final layout by kind and cluster, and the farthest standard cell from a cluster (bound 150 um) |
| `make synth`, `make place`, `make gds` | synthesis, placement with scan, and the layout through routing and the GDS |
| `make views` | the hand-off views of the final layout in `BUILD`: abstract LEF, a timing model and SPEF for each corner, netlist, and the SDC of each mode (`doc/integration.rst`) |
| `make check-views` | the views read back against the final layout and its timing at each corner |
| `make picture PICTURE_STAGE=route`, `make units-picture` | the layout picture of a stage, and the colour picture of the final layout |
| `make sim-latency` | the latency of every channel on the final netlist with the slow corner's delays (`LATENCY_CORNER=fast` for the fast corner's), the outputs sampled at the output delay from the clock arrival at the port registers, and the time from the clock port to `car_*` |
| `make REVISION=compact groute` | a placement judged on global routes: overflow by layer and region, the congestion map (`groute/congestion.png`), the guides for `scripts/crossing_count.py`, and the failing endpoints before the route stage's repairs |
| `make REVISION=f160 grade-proofs` | the grade's changed units proved against revision 4's, the lane run over every sample and coefficient pair, and planted faults that must fail (`runs/f160-proofs.rst`) |
| `make REVISION=f160 sim-lockstep`, `sim-lockstep-planted` | the grade's RTL beside revision 4's on the same stimulus, every output compared in every cycle (four seeds), and the same on a copy with one output delayed a cycle, which must fail; with `REVISION=lp` the low-power derivative's RTL with its own episodes and bank compares, and a planted enable fault |
| `make REVISION=lp power-phases` | the power of a final layout at the typical corner for the whole workload run, before alignment and while streaming, by category, unit, kind of cell and bank (any revision whose final layout is built) |
| `make power-budget` | the planned saving of each gated bank by phase, from a probe on revision 4's RTL and the derivative's synthesized netlist |
| `make sim-restart-reset` | the restart and reset bench (`tb/README.rst`) on the RTL of `REVISION`, one run a test; with `REVISION=base-1.4` it runs on the RTL before ECO D and fails |
| `make sim`, `make sim-xcheck`, `make sim-pins`, `make scan-shift` | the testbench in the four-state simulator (`SIM_PERIOD_NS` sets the core period, 7.2727 ns by default and 6.25 ns for the grade), the short run in which no control output is unknown after reset, every run again with the macro pin checker, and the scan shift simulation |

Results go to `build/`, which is not committed. Run records, the table of
runs and excerpts of the sign-off reports are in `runs/`.

## Layout of the repository

| Folder | Content |
|---|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the base, one module per file; `design.json` lists them |
| `grade/` | the speed grade's timing changes to revision 4's RTL as a patch, and its lockstep testbench |
| `lowpower/` | the low-power derivative's two RTL patches (load conditions, clock gates), its lockstep testbench, bank compares and planted fault, the budget probe and the proof wrappers |
| `eco/` | the RTL and test change of each ECO as a patch, and the registers each ECO changes (for ECO C with the rule of each) |
| `tb/` | the top-level testbench and the scan shift testbench |
| `model/` | the reference model, prototypes and case generator |
| `tests/cases/` | generated test inputs and expected outputs, with those of revisions 2 to 4 in `revision2/` |
| `constraints/` | constraints for the functional and shift modes |
| `flow/` | layout scripts, the ECO stages (cones, spare cells, metal-only change), the sign-off extraction for the stages' timing, the views and the pictures |
| `scripts/` | the floorplan check, the leaf-slot report, the ECO cone extraction, the metal-only ECO plan, the spare report, the view and latency checks, the readiness report and the CI script |
| `signoff/` | sign-off configuration of each revision and the specification's limits |
| `views/` | the committed abstract, timing models and SDC of each revision |
| `tools/` | synthesis script, tool invocations, log excerpts |
| `runs/` | run table, run records, layout pictures, sign-off excerpts |
