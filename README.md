# Newent-DMX

Newent-DMX is the multicarrier demultiplexer slice of a regenerative
satellite payload: one block for each uplink beam, in IHP SG13G2 at
137.5 MHz. It splits the beam's complex samples into QPSK carriers at Rs,
2Rs and 4Rs through a 3:2:2 tree of oversampled polyphase filter banks,
with twelve SRAM macros for the filter histories and two coefficient sets,
and hands out carrier samples at three per symbol with a carrier index.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`.

![Placed layout, run place-2](runs/place-2.png)

## Status

This revision is a trial netlist: the full design at four lanes per engine,
placed on its floorplan with scan chains, and not yet routed. It is not
signed off. The figures below come from commit bc0b491 (runs synth-2 and
place-2 in `runs/`, and the testbench through the sign-off command).

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, slow corner with 5 % OCV | 7.2727 ns, no negative slack | WNS -0.013 ns after placement, ideal clocks | place-2 |
| hold at slow and fast corners | no negative slack | not closed: -0.62 ns before the clock tree | place-2 |
| throughput at the densest legal plan | at most 4.0 cycles a carrier sample | 4.0 | testbench, workload run |
| processing latency | fixed, at most 110 cycles | 19 to 66 cycles, fixed for each channel | testbench, every run |
| size | about 31,000 cells | 32,468 logic cells, 5,407 flops | synth-2 |
| outline | 2:1, 46 % starting utilization | die 2604.00 x 1312.08 um, 46.1 % | place-2 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set by the flow; held by the floorplan check | place-2 |
| scan | full scan, chains apart by clock | 8 chains: 7 on `clk_core` (759 or 760 flops), 1 on `clk_reg` (93) | place-2 |
| static IR drop | under 3 % per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed: the specification and interface, the reference model, the RTL, the
testbench (all twelve runs pass, every carrier sample checked for value and
cycle), mutants (the bars pass; survivors are listed in `tb/README.rst`),
equivalence of the synthesized and the placed netlist with the RTL, the
constraints as the early sign-off check reads them, and the floorplan and
scan targets.

Open: the clock tree, routing, GDS, a whole sign-off run in both modes, IR
drop, DRC and LVS, coverage, and the two functional revisions. The lane
count is four; three lanes would come about as near the planned size and
were not built (`runs/first-synthesis.rst`).

## Use

The project needs the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the block off), the open layout tools named in
`tools/README.rst`, and the four design tools described there. `tools/`
holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration check, which CI runs: the model's self-check, the committed cases against their generator, the testbench and mutants through the sign-off command, synthesis, floorplan and placement, the floorplan targets, equivalence of the placed netlist, and the early sign-off check |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan and placement, with a timing report |
| `make picture` | the layout picture of the placed design |
| `make sim`, `make sim-xcheck` | the testbench in the four-state simulator, and the short run in which no control output is unknown after reset |

Results go to `build/`, which is not committed. Run records and the table of
runs are in `runs/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `tb/` | the top-level testbench |
| `model/` | the reference model, prototypes and case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | constraints for the functional and shift modes |
| `flow/` | layout scripts |
| `scripts/` | the floorplan check and the CI script |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | synthesis script, tool invocations, log excerpts |
| `runs/` | run table, run records, layout picture |
