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

The block comes in two revisions with the same outline, pins and latency.
The base revision rounds half up at its three rescale units. Revision 2 is
the base layout changed by two scripted ECOs: ECO A rounds half to even and
saturates to +-127, and ECO B adds a sticky saturation flag per stage at
register 0x004 (ID 0x4E440002).

![Revision 2, final layout: E1, E2 and E3 registers in blue, green and orange, rescale units and ECO A cells in red, ECO B cells and flags in magenta, other cells grey, SRAM macros dark (make REVISION=ab units-picture, layout of release-ab)](runs/revision2.png)

## Status

Both revisions are signed off (release 1.0, `doc/release.rst`). On a clean
checkout of commit b4221f3, `make signoff-revision` with the release bars
gave SIGNOFF PASS for the base (run release-base, 31 checks) and for
revision 2 (run release-ab, 32 checks, with the frozen check against the
base's layout), and every project check after them passed: the read-back of
the views, the floorplan targets or the equivalence of each ECO step, the
scan shift through every chain, the four-state run, the macro pin check and
the latency of every channel (`runs/signoff-release-base.txt`,
`runs/signoff-release-ab.txt`, figures in `runs/signoff.csv`). The base's
layout is that of route-6 (4523ed6) and revision 2's that of revision2-1
(a95c9fb), DEF for DEF. Later commits change documents, run records and two
make defaults, and no built result. CI (`.ci/run`, `make ci`, with the
revision's bench, coverage, mutants and macro pin check) passed on 0476a8f
from a fresh clone with an empty HOME in 12.5 minutes.

| Target | Specification | Base (release-base, b4221f3) | Revision 2 (release-ab, b4221f3) |
|---|---|---|---|
| core clock, slow corner with 5 % OCV | 7.2727 ns | setup WNS +0.691 ns | setup WNS +0.129 ns |
| hold, all corners | no negative slack | +0.075 ns (fast corner) | +0.075 ns (fast corner) |
| throughput at the densest legal plan | at most 4.0 cycles a carrier sample | 4.0 (workload run) | 4.0 (workload run) |
| processing latency | fixed, at most 110 cycles | 19 to 66 cycles, each channel as the interface table | the same for all 42 channels (`runs/latency-revision2.txt`) |
| size | about 31,000 cells | 32,606 logic cells, 5,411 flops | 32,905 logic cells, 5,414 flops (resynthesized RTL) |
| outline | frozen at RTL freeze | die 2604.145 x 1312.155 um (3,417,042 um2) | the same die, core and pins (frozen check passed) |
| late change | move at most 1 % of placed cells | | 964 cells added, 221 removed, 3 resized, 2 moved (0.005 %) |
| static IR drop | under 3 % per rail | 0.06 % VDD, 0.08 % VSS, fed from every strap | 0.057 % VDD, 0.078 % VSS, fed from every strap |
| power at the workload (typical corner) | | 58.2 mW | 58.6 mW |
| DRC, LVS, antennas | clean | clean (the release runs leave out the kit's extra DRC rules above 10,000 cells; route-6 ran them, clean) | clean (likewise; revision2-1 ran them, clean) |
| scan | full scan, chains apart by clock | 8 chains (759 or 760 flops on `clk_core`, 93 on `clk_reg`), shift checked | chain 2 grows to 761 (E1 flag) and chain 5 to 762 (E2 and E3 flags), shift checked |
| testbench, coverage, mutants | every run passes, lines and branches at least 90 %, mutants caught at least 85 % of 30 and 70 % of 20 more in control logic (the sign-off bars, which the specification's limits keep) | 12 runs, 100 % lines and branches, 28 of 30 and 19 of 20 | 12 runs, 100 % lines and branches, 28 of 30 and 19 of 20 |
| equivalence of each ECO step | proved | | ECO A and ECO B: EQUIVALENT (`tools/logs/`) |
| macro pins under an asynchronous reset | change only at clock edges | every run passes the pin checker | every run passes the pin checker |

RTL freeze: the RTL was frozen at commit e27e8b2 and changed once after
freeze, at 1b26b29 (with assertion guards at 5b09f88), for the review
findings DR-27 to DR-29. Revision 2's RTL and test changes are the patches
in `eco/`, which make applies to a copy; the base's RTL and scripts are
unchanged.

Open and weaknesses:

- Revision 2's setup margin is +0.129 ns, on the E2 flag path through ECO
  A's rounding, against +0.691 ns in the base.
- Both ECOs are larger than the plan's estimates: ECO A copied 462 cells
  (about 120 gates planned) and ECO B 271 (about 30), because resynthesis
  rebuilds the rounding and the read multiplexer of bits 0 to 2, and only
  nets proved equal are reused (`runs/revision2.rst`).
- The E2 and E3 flags are set by channels under wide carriers in legal
  plans, and the frequency shift's clip sets no flag (design review DR-30
  and DR-31); both are stated in the interface specification.
- Revision 2's bench leaves out the base's second random run to stay within
  twelve runs; three base mutants survive that no port can show, and the
  second mutant draw leaves three more (`tb/README.rst`).
- The macro pin checker reaches inside the block, so it runs beside the
  sign-off bench (`make sim-pins`). The IR figure is fed from every
  TopMetal1 strap, and the chip's own drop comes on top. The block carries
  no metal fill, so the kit's density rules, which the sign-off decks do not
  check, fail on it (`runs/density-revision2.txt`); fill is the chip's.
  The latency simulation ran with the slow and fast corners' delays
  (nominal extraction), not the typical corner's.

## Use

The project needs the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the block off), the four design tools and the
open tools named in `tools/README.rst`, the SMT solver z3, which the ECO
stage uses to prove each reused net, and KLayout's Python module for the
colour picture. `tools/` holds everything that names the design tools.

`REVISION` names the revision: `base` (the default), `a` (ECO A alone, a
step that is proved but not delivered) or `ab` (revision 2). A revision
builds in its own folder, `build/newent_dmx_REVISION`, from the previous
revision's final layout.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration check, which CI runs: the model's self-check, the committed cases against their generator, the testbench, coverage and mutants through the sign-off command, the macro pin check, synthesis, floorplan and placement, the floorplan targets, equivalence of the placed netlist, and the early sign-off check |
| `make signoff` | both revisions: every stage to the GDS and the hand-off views, the whole sign-off in both modes at every corner, then the read-back of the views, the floorplan targets (base) or the equivalence of each ECO step (revision 2), the scan shift through every chain, the four-state check, the macro pin check and the latency of every channel |
| `make signoff-revision REVISION=ab` | the same for one revision; `SIGNOFF_FLAGS` may add `--release` |
| `make REVISION=ab gds` | revision 2: the base's final layout if needed, the patches in `eco/`, synthesis of each revision and the ECO stage of each |
| `make synth`, `make place`, `make gds` | synthesis, placement with scan, and the layout through routing and the GDS |
| `make views` | the hand-off views of the final layout in `BUILD`: abstract LEF, a timing model and SPEF for each corner, netlist, and the SDC of each mode (`doc/integration.rst`) |
| `make check-views` | the views read back against the final layout and its timing at each corner |
| `make picture PICTURE_STAGE=route`, `make units-picture` | the layout picture of a stage, and the colour picture of the final layout |
| `make sim-latency` | the latency of every channel on the final netlist with the slow corner's delays (`LATENCY_CORNER=fast` for the fast corner's) |
| `make sim`, `make sim-xcheck`, `make sim-pins`, `make scan-shift` | the testbench in the four-state simulator, the short run in which no control output is unknown after reset, every run again with the macro pin checker, and the scan shift simulation |

Results go to `build/`, which is not committed. Run records, the table of
runs and excerpts of the sign-off reports are in `runs/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the base, one module per file; `design.json` lists them |
| `eco/` | the RTL and test change of each ECO as a patch, and the registers each ECO changes |
| `tb/` | the top-level testbench and the scan shift testbench |
| `model/` | the reference model, prototypes and case generator |
| `tests/cases/` | generated test inputs and expected outputs, with those of revision 2 in `revision2/` |
| `constraints/` | constraints for the functional and shift modes |
| `flow/` | layout scripts, the ECO stage, the views and the pictures |
| `scripts/` | the floorplan check, the leaf-slot report, the ECO cone extraction, the view and latency checks, the readiness report and the CI script |
| `signoff/` | sign-off configuration of each revision and the specification's limits |
| `views/` | the committed abstract, timing models and SDC of each revision |
| `tools/` | synthesis script, tool invocations, log excerpts |
| `runs/` | run table, run records, layout pictures, sign-off excerpts |
