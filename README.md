# gilmer-fhb

gilmer-fhb is a fronthaul bridge chip in IHP SG13G2. It takes 1 Gb/s Ethernet fronthaul (eCPRI IQ data and IEEE 1914.3 structure-aware packets for up to eight antenna-carrier flows) on a 16-bit stream at 62.5 MHz, reorders each flow's packets by sequence number, holds them to their presentation time and rebuilds them into CPRI option 2 basic frames on a 16-bit link at 61.44 MHz. eCPRI remote memory access messages on the same input configure the chip and are answered on an 8-bit return stream. The core runs at 122.88 MHz from the board's radio reference. The chip is one flat level with 85 pads and 12 SRAM macros, on a pad-limited die of 4.10 x 1.70 mm.

![placed chip](doc/images/layout.png)

The picture shows the detailed placement: the eight reorder banks in two rows with the channel between them, the descriptor and container-map SRAMs along the south pad row, and the control-word SRAM at the east edge.

## Targets and results

Every figure names the run that gave it. "placement" is `make detail_place` at commit 8e70578, on 8 threads, recorded in `runs/placement.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock | 122.88 MHz (8.138 ns) at slow, 1.08 V, 125 C | worst setup slack +0.52 ns (ideal clocks, estimated wires, 5% derate, 0.25 ns uncertainty) | placement |
| Ethernet and CPRI clocks | 62.5 MHz, 61.44 MHz | worst setup slack +4.23 ns and +4.21 ns | placement |
| standard cells | about 31,000 placed (estimate) | 43,453 after detailed placement, of which 7,743 flops, 1,106 scan-enable buffers and 1,326 tie cells; 39,138 after synthesis | placement |
| cell region utilization | 53% | 51.6% of the free rows of a 968 um region (802,716 um2 of cells) | placement |
| pads | 85, pinout of the earlier bridge | 85, order and sides checked | `make floorplan-check` |
| scan | four chains | four chains of 1,931 and 1,932 flops, 6 lockup latches | placement |
| equivalence | placed netlist equal to the RTL | proved (scan enable held at 0) | `make equivalence` on placement |
| constraints | every mode constrained, bounded and within the limits | early sign-off PARTIAL: lock, sdc, constrained, exceptions pass | `make early` on placement |
| ingress word interval | at most 3 cycles | not yet measured | bench |
| basic frame interval | exactly 32 cycles | not yet measured | bench |
| playout latency | at most 9 cycles | 7 to 8 cycles by unit simulation of the rebuilder; not yet measured by the bench | unit simulation |
| IR drop | 2% at 1.25 times peak power | not run | |
| DRC, LVS, antennas, fill, seal ring | clean | not run | |

The design is not signed off. It is placed at full size; clock trees, routing, the GDS and the full sign-off run are the next work. Open items stand in `signoff/pending`.

## Building and testing

The test command is

    make test

It runs the sign-off command's lock, design, bench and mutant checks, the flow from RTL through detailed placement, the equivalence proof of the placed netlist against the RTL, the early sign-off of the constraints on the placed design, and the floorplan check. Each stage of the flow saves a database under `build/flow/`, and make redoes only the stages whose inputs changed.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make detail_place` | one stage of the flow and those before it |
| `make image` | picture of the placed design |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off of the constraints and placement before routing |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make signoff` | the whole sign-off run |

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
