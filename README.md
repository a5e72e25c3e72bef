# Newent-DMX

Newent-DMX is the multicarrier demultiplexer slice of a regenerative
satellite payload: one block for each uplink beam, in IHP SG13G2 at
137.5 MHz. It splits the beam's complex samples into QPSK carriers at Rs,
2Rs and 4Rs through a 3:2:2 tree of oversampled polyphase filter banks,
with twelve SRAM macros for the filter histories and two coefficient sets,
and hands out carrier samples at three per symbol with a carrier index.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`.

![Routed layout, cells and macros, run route-6](runs/route-6.png)

## Status

The base revision is signed off: the whole sign-off run route-6, on commit
4523ed6 (the frozen RTL of 5b09f88 and the layout flow of that commit), gave
SIGNOFF PASS, and the project's own scripts (floorplan and scan targets, the
scan shift through every chain, the four-state run and the macro pin check)
passed on the same build. Later commits add the script and target of the
hand-off views (`make views`) and change documents and run records; the
layout they start from is unchanged. The views are written from the
signed-off layout with each corner's own parasitics, `make check-views`
reads them back, and the abstract, timing models and SDC of the base are
committed in `views/base`. Figures below are from route-6 unless named otherwise; the sign-off
excerpt is `runs/signoff-route-6.txt` and its figures are in
`runs/signoff.csv`. The two functional revisions are not started.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, slow corner with 5 % OCV | 7.2727 ns | setup WNS +0.691 ns, both modes | sign-off, route-6 |
| hold, slow, typical and fast corners | no negative slack | worst +0.075 ns (fast corner) | sign-off, route-6 |
| throughput at the densest legal plan | at most 4.0 cycles a carrier sample | 4.0 | testbench, workload run |
| processing latency | fixed, at most 110 cycles | 19 to 66 cycles, fixed for each channel | testbench, every run |
| size | about 31,000 cells | 32,606 logic cells, 5,411 flops | synthesis of the frozen RTL |
| outline | 2:1, 46 % starting utilization | die 2604.145 x 1312.155 um (3.4170 mm2), core 2583.84 x 1288.98 um, 46.1 % | floorplan |
| static IR drop | under 3 % per rail | 0.06 % on VDD, 0.08 % on VSS, fed from every strap | sign-off, route-6 |
| power at the workload | | 58.2 mW (typical corner) | sign-off, route-6 |
| DRC, LVS, antennas | clean | clean | sign-off, route-6 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and sign-off | route-6 |
| scan | full scan, chains apart by clock | 8 chains: 7 on `clk_core` (759 or 760 flops), 1 on `clk_reg` (93); shift checked through every chain | scan shift simulation |
| testbench, coverage, mutants | pass, 90 %, bars | 12 runs pass, 100 % lines and branches, 28 of 30 and 19 of 20 mutants | sign-off, route-6 |
| macro pins under an asynchronous reset | change only at clock edges | every bench run passes the pin checker | `make sim-pins` |

RTL freeze: the RTL was frozen at commit e27e8b2 and changed once after
freeze, at commit 1b26b29 (with assertion guards at 5b09f88), for the review
findings DR-27 to DR-29 in `doc/design_review.rst`: flops at the SRAM pins
without asynchronous reset, a halt after BIST until a restart, and a core
reset status that waits for the register request. The outline, pins and
latency did not change (die 2604.145 x 1312.155 um, 3,417,042 um2; core
2583.84 x 1288.98 um, 3,330,518 um2). The outline is held by a goal on
`die_area_um2` in the sign-off configuration.

Open: the two functional revisions (rounding and saturation flags) are not
started. The lane count is four; three lanes would come about as near the
planned size and were not built (`runs/first-synthesis.rst`). Three mutants
survive that no port can show (`tb/README.rst`). The hierarchy has one
level, so flat timing across levels has nothing to join. The macro pin
checker reaches inside the block, so it runs beside the bench
(`make sim-pins`, in CI and `make signoff`) rather than in the sign-off
command's bench. The IR figure is fed from every TopMetal1 strap, and the
chip's own drop comes on top. Density rules are not checked by the sign-off
decks.

## Use

The project needs the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the block off), the open layout tools named in
`tools/README.rst`, and the four design tools described there. `tools/`
holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration check, which CI runs: the model's self-check, the committed cases against their generator, the testbench, coverage and mutants through the sign-off command, the macro pin check, synthesis, floorplan and placement, the floorplan targets, equivalence of the placed netlist, and the early sign-off check |
| `make signoff` | every stage from synthesis to the GDS and the hand-off views, the whole sign-off in both modes at every corner, then the read-back of the views, the floorplan and scan targets, the scan shift through every chain, the four-state check and the macro pin check |
| `make synth`, `make place`, `make gds` | synthesis, placement with scan, and the layout through routing and the GDS |
| `make views` | the hand-off views of the final layout in `BUILD`: abstract LEF, a timing model and SPEF for each corner, netlist, and the SDC of each mode (`doc/integration.rst`) |
| `make check-views` | the views read back against the final layout and its timing at each corner |
| `make picture PICTURE_STAGE=route` | the layout picture of a stage |
| `make sim`, `make sim-xcheck`, `make sim-pins`, `make scan-shift` | the testbench in the four-state simulator, the short run in which no control output is unknown after reset, every run again with the macro pin checker, and the scan shift simulation |

Results go to `build/`, which is not committed. Run records, the table of
runs and excerpts of the sign-off reports are in `runs/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `tb/` | the top-level testbench and the scan shift testbench |
| `model/` | the reference model, prototypes and case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | constraints for the functional and shift modes |
| `flow/` | layout scripts |
| `scripts/` | the floorplan check, the leaf-slot report and the CI script |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | synthesis script, tool invocations, log excerpts |
| `runs/` | run table, run records, layout pictures, sign-off excerpts |
