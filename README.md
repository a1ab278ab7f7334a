# gilmer-fhb

gilmer-fhb is a fronthaul bridge chip in IHP SG13G2. It takes 1 Gb/s Ethernet fronthaul (eCPRI IQ data and IEEE 1914.3 structure-aware packets for up to eight antenna-carrier flows) on a 16-bit stream at 62.5 MHz, reorders each flow's packets by sequence number, holds them to their presentation time and rebuilds them into CPRI option 2 basic frames on a 16-bit link at 61.44 MHz. eCPRI remote memory access messages on the same input configure the chip and are answered on an 8-bit return stream. The core runs at 122.88 MHz from the board's radio reference. The chip is one flat level with 85 pads and 12 SRAM macros, on a pad-limited die of 4.10 x 1.70 mm.

![routed chip](doc/images/layout.png)

The picture shows the routed chip (drawn by `make layout_image` and reduced to 1,200 pixels): the eight reorder banks in two rows with the channel between them, the descriptor and container-map SRAMs along the south pad row, the control-word SRAM at the east edge, and the cell region over the whole core.

## Targets and results

Every figure names the run that gave it. "sign-off" is `make signoff SIGNOFF_FLAGS=--record` at commit ca4f31e on 8 threads, the second whole run on the routed layout, recorded in `runs/release_signoff.rst` with the figures in `runs/signoff.csv`. "own checks" are the project's scripts that the same target ran on the same database.

| target | required | measured | run |
|---|---|---|---|
| core clock | 122.88 MHz (8.138 ns) at slow, 1.08 V, 125 C, and hold at fast | worst setup slack +0.318 ns (func and mbist, slow), worst hold slack +0.108 ns (fast), extracted parasitics, 5% derate, 0.25 ns and 0.05 ns uncertainty | sign-off |
| scan shift | 25 MHz on four chains | setup +1.732 ns, hold +0.108 ns; four chains of 1,932 flops with six lockup latches, shifted through in simulation on the routed netlist | sign-off, own checks |
| memory BIST | at speed through the macros' BIST ports | timed with the functional mode (same slack); the bench's mbist run, from `bist_start` to `status`, passes on the RTL, the synthesized and the routed netlist | sign-off |
| Ethernet and CPRI ports | input 7.2 ns, outputs 6.5 ns and 7.2 ns, 5 pF | met in the slack check; port register skew at most 0.038 ns | sign-off |
| ingress word interval | at most 3 cycles | 2.99 | sign-off (bench run `workload`) |
| basic frame interval | exactly 32 cycles | 32 | sign-off (bench run `workload`) |
| playout latency | at most 9 cycles | 7 | sign-off (bench run `workload`) |
| standard cells | about 31,000 placed (estimate) | 46,245 routed (fill and decap aside), 38,379 after synthesis, 7,744 registers | sign-off |
| cell region utilization | 53% | 52.2% (843,981 um2 of cells in the whole core's free rows) | own checks |
| die | pad-limited, about 2.4 times wider than tall | 4,100 x 1,700 um (2.41:1), core 3,389.76 x 986.58 um, 85 pads | sign-off |
| static IR drop | 2% per rail at 1.25 times the workload's power (1.6% at its power) | 0.35% on VDD, 0.26% on VSS at 58.6 mW | sign-off |
| spare groups | one in every 200 um tile, under 3% of cell area | 61 of 61 tiles, 0.88% | own checks |
| decap | at least 70% of the row area left empty after detailed placement | 88.4% | own checks |
| routing layers | signals on Metal1 to TopMetal1 | no signal wire above TopMetal1 (own check); sign-off's top-layer item counts the ports on the bond pads (pending) | sign-off, own checks |
| LVS, antennas, routing rules | clean | clean | sign-off |
| DRC, seal ring, fill | clean, with seal ring and fill on every layer | clean (591 rules with density); the kit's seal ring and metal fill, and the project's Activ, GatPoly and Metal5 gap fill (own GDS check) | sign-off, own checks |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 98.0% and 96.2%; 26 of 30 and 17 of 20 | sign-off |

The design is not signed off. In the second whole run every check passed but one: the top-layer item of the routing check, which counts the chip's ports on the bond pads' TopMetal2 as nets above TopMetal1. That item stands open in `signoff/pending` as a fault of the check, and the own signal-layer check stands in for it. The run still ended SIGNOFF FAIL, because it read three pending rows of the first run's failures, under which nothing failed any more; those rows are removed, and a run with the list as it now stands has not been made. `runs/release_signoff.rst` gives both runs and what followed each failure. The RTL is frozen: later RTL changes need a reason from a report, a review or a failing test.

## Building and testing

The test command is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow from RTL through detailed placement, the equivalence proof of the placed netlist against the RTL, the early sign-off of the constraints on the placed design, the floorplan check, and the scan shift and reset-state simulations. Each stage of the flow saves a database under `build/flow/`, and make redoes only the stages whose inputs changed.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make detail_place` | one stage of the flow and those before it |
| `make sram_registers`, `make cts`, `make spares`, `make global_route`, `make decap`, `make detail_route`, `make antenna`, `make eco`, `make final` | the stages after placement, to the routed database and netlist |
| `make gds` | the merged GDS with seal ring and fill |
| `make handoff` | the hand-off views: LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC of each mode |
| `make image`, `make layout_image` | pictures of the placed and the routed design |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off of the constraints and placement before routing |
| `make checks` | the project's own checks on the final layout (utilization, spares, decap, clocks, signal layers, GDS, scan shift, reset state) |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make signoff` | builds everything to the GDS, runs the whole sign-off and then the own checks |

## Tools

The project needs the sign-off command `signoff`, which judges every level; only its verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence checking use the tools that `tools/README.rst` lists with their versions and steps. The layout scripts use OpenROAD's commands. Pictures come from OpenROAD, and the protocol models from rumur. The kit is IHP SG13G2 as installed under `$PDK_ROOT`, and no kit file is copied into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking testbench and the reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC for the functional, scan shift and BIST modes |
| `flow/` | the layout scripts, one per stage, and their settings |
| `tools/` | tool commands, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | specification, interface, units, floorplan, protocol models, design review, verification plan |
| `runs/` | the table of runs and the records of those that decided something |
