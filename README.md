# gilmer-fhb

gilmer-fhb is a fronthaul bridge chip in IHP SG13G2. It takes 1 Gb/s Ethernet fronthaul (eCPRI IQ data and IEEE 1914.3 structure-aware packets for up to eight antenna-carrier flows) on a 16-bit stream at 62.5 MHz, reorders each flow's packets by sequence number, holds them to their presentation time and rebuilds them into CPRI option 2 basic frames on a 16-bit link at 61.44 MHz. eCPRI remote memory access messages on the same input configure the chip and are answered on an 8-bit return stream. The core runs at 122.88 MHz from the board's radio reference. The chip is one flat level with 85 pads and 12 SRAM macros, on a pad-limited die of 4.10 x 1.70 mm. The project holds two parts, both at release 1.4: the base part, laid out anew from release 1.3's RTL with three mends (section Release 1.4), and the derivative `gilmer_fhb_deep`, with twice the reorder store in eight 1,024-word banks on a core-limited die of 4.10 x 2.04 mm (section Derivative gilmer_fhb_deep).

![routed chip](doc/images/layout.png)

The picture shows the routed chip of release 1.4's base part with slits in its supply feeds (drawn by `make release14-layout_image` in the run at aa3c5c3, section Slits in the supply feeds, and reduced to 1,200 pixels with ImageMagick): the eight reorder banks in two rows with the channel between them, the descriptor and container-map SRAMs along the south pad row, the control-word SRAM at the east edge, and the cell region over the lower 255 of the core's 261 rows, with decap in the six rows above it.

## Release 1.0

Release 1.0 is commit 77512d6 (tag `v1.0`). The release run cloned that commit into an empty folder with an empty build folder and ran `make final gds`, then `make signoff SIGNOFF_FLAGS=--record` and `signoff run signoff/gilmer_fhb.toml --release` side by side on the same database, then `make handoff`, `make ir-peak`, `make scan-table`, `make layout_image` and `make check-cases` on it, all on 8 threads for the flow. `runs/release_signoff.rst` (section "Release run") records it. `make scan-table` stopped in that run at the first gated FIFO word; its clock trace learned the clock gate in commit 05e8549, and `tests/scan_chains.rst` was then traced from the release run's routed netlist.

The verdict of `make signoff` is SIGNOFF OPEN (27 checks passed; `lock` not applicable in a clone without the locked copy beside it, and compared on the same files in the run "recorded" before it), and every own check passed on the same database. The one open item is the top-layer item of the routing check, which counts the chip's 65 signal ports on the bond pads' TopMetal2 as signal routing above TopMetal1. It stands in `signoff/pending` as a limit of the check (its reason starts with 'tool:'), and the own signal-layer check stands in for it: no signal or clock wire lies above TopMetal1. `signoff run --release`, which lets nothing stay open, ended SIGNOFF FAIL on that same item (28 checks passed, `record` among them, and `routing` failed on the top-layer item alone). The design is therefore not signed off by the sign-off command's own verdict, which only SIGNOFF PASS gives.

## Targets and results

Every figure is from the release run at 77512d6: "sign-off" is its `make signoff`, "own checks" the project's scripts that the same target ran on the same database, and the other names are the make targets of the same run.

| target | required | measured | run |
|---|---|---|---|
| core clock | 122.88 MHz (8.138 ns) at slow, 1.08 V, 125 C, and hold at fast | worst setup slack +0.836 ns (func and mbist, slow), worst hold slack +0.105 ns (fast, the two stages of the Ethernet reset synchronizer), extracted parasitics, 5% derate, 0.25 ns and 0.05 ns uncertainty | sign-off |
| scan shift | 25 MHz on four chains | setup +1.864 ns, hold +0.105 ns; four chains of 2,024, 2,025, 2,024 and 2,025 flops with six lockup latches, shifted through with three captures in simulation on the routed netlist | sign-off, own checks |
| memory BIST | at speed through the macros' BIST ports | timed with the functional mode (same slack); the bench's mbist run, from `bist_start` to `status`, passes on the RTL, the synthesized and the routed netlist | sign-off |
| Ethernet and CPRI ports | input 7.2 ns, outputs 6.5 ns and 7.2 ns, 5 pF | met in the slack check; port registers within 0.41 ns of their clock's mean arrival (bound 0.5) | sign-off |
| ingress word interval | at most 3 cycles | 2.99 | sign-off (bench run `workload`) |
| basic frame interval | exactly 32 cycles | 32 | sign-off (bench run `workload`) |
| playout latency | at most 9 cycles | 7 | sign-off (bench run `workload`) |
| standard cells | about 31,000 placed (the plan's estimate); the specification's Sizing gives the design's own size | 46,260 routed (fill and decap aside), 730 of them spare cells; 36,122 after synthesis, 8,114 registers | sign-off, own checks |
| cell region utilization | 53% | 52.5% (892,763 um2 of cells in the whole core's free rows) | own checks |
| die | pad-limited, about 2.4 times wider than tall; at most 6,970,000 um2 | 4,100 x 1,700 um (6,970,000 um2, 2.41:1), core 3,389.76 x 986.58 um, 85 pads | sign-off |
| static IR drop | 2% per rail at 1.25 times the peak workload's power; 1.6% at the workload's power in the sign-off | at 1.25 times the peak span's power (43.0 mW in the core grid): 4.04 mV (0.337%) on VDD, 3.70 mV (0.308%) on VSS; at the whole workload run's power (51.6 mW with pads): 0.352% on VDD and 0.242% on VSS | `make ir-peak`, sign-off |
| spare groups | one in every 200 um tile, under 3% of cell area | 73 of 73 tiles, 0.99% | own checks |
| decap | at least 70% of the row area left empty after detailed placement | 85.1% | own checks |
| routing layers | signals on Metal1 to TopMetal1 | no signal wire above TopMetal1 (own check, 0 of 2,734,143 shapes); the sign-off's top-layer item counts the ports on the bond pads (pending, 'tool:') | sign-off, own checks |
| LVS, antennas, routing rules | clean | clean | sign-off |
| DRC, seal ring, fill | clean, with seal ring and fill on every layer | clean (591 rules with density); the kit's seal ring and metal fill, and the project's Activ, GatPoly and Metal5 gap fill (own GDS check) | sign-off, own checks |
| equivalence | the netlists equal the RTL | every output, 8,113 registers' next states, clocks and resets and 3,484 macro inputs proved against the RTL, with no register listed as retimed | sign-off |
| coverage and mutants | 90% of lines and branches; 85% of all mutants and 70% of control mutants | 98.0% and 96.2%; 26 of 30 and 18 of 20 | sign-off |
| power | reported | 51.6 mW on the workload at the typical corner (6.7 mW of it in the pads); 52.0 mW in the peak span | sign-off, `make ir-peak` |

Worst slack per mode and corner in the release run (ns, setup / hold):

| mode | slow 1.08 V 125 C | typical 1.2 V 25 C | fast 1.32 V -40 C |
|---|---|---|---|
| func | +0.836 / +0.321 | +3.469 / +0.184 | +3.548 / +0.105 |
| shift | +1.864 / +0.321 | +4.259 / +0.184 | +5.534 / +0.105 |
| mbist | +0.836 / +0.321 | +3.469 / +0.184 | +3.548 / +0.105 |

What is open: the top-layer item above; hold at the fast corner is +0.105 ns, 3 ps under the +0.108 ns of the earlier layout, on the two stages of the Ethernet reset synchronizer, which a hold margin lifts only for 1,885 buffers over the whole design; the mutant score is at its bar for all mutants (26 of 30), with the survivors and their reasons in `doc/verification.rst`; the SRAM input registers are not placed at the macro pins (only the 400 read-data registers are); the place-and-route tool's IR solver reads VDD 7.1% under the sign-off's on the release layout, for a reason not found; and the short-frame run has no case of a short frame at a full or overflowing ingress FIFO or cut by an Ethernet reset. The design review's findings at freeze (F1 to F7) are closed in `doc/design_review.rst`.

## After release 1.0

Release 1.0 is unchanged: `rtl/` and `tb/` are held as released, and `make` still builds its database and sign-off.

**Frames one beat short.** The Integration manual listed as a known limit that a frame ending two bytes short of its announced length was taken as whole, for want of a half-word flag in the ingress FIFO word, and a change after release was to drop such frames. Its failing test, the bench run `short` (`make short-frame`, a patch on a copy of the bench), passed at once on release 1.0's RTL and on the release run's routed netlist (at commit 4d966b0, 2026-12-21): each IQ frame one beat short, with or without a VLAN tag, eCPRI or IEEE 1914.3, is dropped and counted in RX_DROPPED, frees its extent for the good copy and plays no IQ bit, and an RMA write one beat short is dropped unanswered and writes nothing. The 16-bit realignment of the payload leaves the last beat of such a frame without the word that would complete it, so the parser sees one word fewer than FLOW_LENGTH (run record Short frames). The limit was wrong, so the design was not changed, no ECO was made and no release 1.1 was cut. What the chip cannot see is a frame one byte short, whose MAC pad byte takes the missing byte's place at the pins; the Integration manual now lists that instead. The run is in `make test`, and two bad inputs, a parser that keeps such frames and an RMA unit that carries out such a write, fail it in `make check-cases`.

**Top-layer item.** The sign-off command, now at version 1.6d, ran its routing check again on the release run's database: the top-layer item is unchanged (65 signal ports on the bond pads' TopMetal2, 689 s), and its pending row stays (run record of the whole sign-off, section Top-layer item tried again).

**Findings on release 1.0.** The Integration manual's open items no longer say that the specification lacks a Pinout or that its figures are from the earlier layout. The floorplan check's utilization window was seen to fail on a bad input (`make check-cases`, case `floorplan_utilization`: 41.3% against the 48% floor), and `make check-cases` on the release run's flow build gives 15 of 15 cases failing as they should. The register list's elaboration command moved into the tools include, and the list it writes equals the release build's. The IR solver comparison was repeated on the release layout: at the sign-off's own instance powers the place-and-route tool's solver gives 3.925 mV on VDD, 7.1% under the sign-off's 4.22 mV, and 3.447 mV on VSS, 18.5% over its 2.91 mV, so the packaging maps may read VDD up to 7.1% low, about 4.35 mV (0.36%) at 1.25 times the peak, still under a fifth of the budget (run record Peak power and static IR drop, section Against the sign-off).

## Release 1.1

Release 1.1 draws less power with the same function, interfaces, pinout, die and SRAM macros. Release 1.0 drew 51.59 mW on the bench's workload at the typical corner, and 31.7 mW of its core grid's 34.4 mW in the router's count of the peak span went to the clock network and the flip-flops' clock pins, because the kit has no flip-flop with an enable and every register with a load condition held through a multiplexer and took every clock edge. Release 1.1 clocks every register bank that loads seldom through a gate of its own (`sg13g2_slgcp_1`, opened by `scan_en` in scan shift) and removes its hold multiplexers: 277 gates in 117 banks over 6,983 of the 8,127 flip-flops (`doc/clock_gating.rst`, the plan, reviewed before the RTL in `doc/design_review.rst`, findings C1 to C8). Each gate sits at its bank's centre, its subtree is built first and held to `sg13g2_buf_8`, and the domain's tree then taps the gate's clock pin early by the subtree's delay, so gated and ungated registers arrive together. The target was at least a quarter less power, at most 38.7 mW, which the sign-off configuration holds as a goal.

Release 1.1 is commit f42b66a (tag `v1.1`). Its release run cloned that commit into an empty folder with an empty build folder and ran `make final gds`, then `make signoff SIGNOFF_FLAGS=--record` and `signoff run signoff/gilmer_fhb.toml --release` side by side on the same database, with `make handoff`, `make ir-peak`, `make scan-table` and `make layout_image` beside them and `make check-cases` after `make signoff`, all on 8 threads for the flow (`runs/release_1_1.rst`). The layout picture above was that run's routed picture until release 1.2's took its place, reduced to 1200 x 500 (0 pixels differ from the reduction of the first run's, `runs/release_1_1.rst`). It repeats a first release run at 1f4dc63 byte for byte in the layout, and in every figure below but the shift-mode setup slack, which this run's sign-off read 0.036 ns lower at the slow corner and 0.003 ns lower at the fast one; that run's `signoff run --release` gave no verdict, because the build machine was replaced while it ran. f42b66a adds the short-frame runs to the sign-off as an extra bench and restates the mutant item's pending row, and changes nothing that the flow reads.

The verdict of `make signoff` is SIGNOFF OPEN: 26 checks passed, and two are open on rows of `signoff/pending`. One is release 1.0's top-layer item of the routing check, which counts the 65 signal ports on the bond pads' TopMetal2; its reason starts with 'tool:', and version 1.6d of the sign-off command, run again on this layout, still counts them. The other is the mutant check, which is not a fault of the command: the bench of `tb/`, locked at release 1.0, and the extra bench of short-frame runs catch 24 of 30 mutants against a bar of 26 (23 by the bench of `tb/` alone), and none of the six survivors changes a pin that a bench can see. Two of them only repeat the last write into an SRAM, whose address and data registers now load only with a request, and the RTL's assertions catch those in the simulator, where the sign-off's mutant runs carry no assertions (`doc/verification.rst`, Release 1.1). Every own check passed on the same database, `make check-cases` saw all 23 own checks fail on their bad inputs, and the power goal (at most 38.7 mW) and the clock spread (at most 0.3 ns on `core_clk`) are met. `signoff run --release`, which counts no pending row and takes the bench of `tb/` alone, ended SIGNOFF FAIL with 27 checks passed and the same two failed: the top-layer item, and the mutant check at 23 of 30 (76.7%) by the bench of `tb/` alone, which is locked at release 1.0; coverage by that bench alone is 98.2% of lines and 96.2% of branches, and its `record` check found the run's figures equal to those of `make signoff`. The design is therefore not signed off by the sign-off command's own verdict, which only SIGNOFF PASS gives.

Every figure below is from the release runs: release 1.0's at 77512d6 and release 1.1's at f42b66a. The clock spreads, clock tree power and cell counts of release 1.1 were read on the database of its first run at 1f4dc63, whose layout the run at f42b66a repeats byte for byte (`runs/release_1_1.rst`).

| figure | release 1.0 | release 1.1 |
|---|---|---|
| power on the workload, sign-off's count (typical corner) | 51.59 mW | 22.78 mW (55.8% less) |
| of it: flip-flops and latches | 30.22 mW | 6.92 mW |
| of it: clock network | 13.46 mW | 8.25 mW |
| of it: logic | 1.08 mW | 0.89 mW |
| of it: SRAM macros | 0.15 mW | 0.04 mW |
| of it: pads | 6.68 mW | 6.68 mW |
| peak span, the router's count (`make ir-peak`) | 52.04 mW, 34.4 mW in the core grid | 33.63 mW, 16.04 mW in the core grid |
| of it: flip-flops, clock network, logic, SRAMs, pads | 17.91, 13.79, 2.29, 0.45, 17.60 mW | 5.24, 8.83, 1.81, 0.15, 17.59 mW |
| static IR drop at 1.25 times the peak span (`make ir-peak`) | 4.04 mV (0.337%) VDD, 3.70 mV (0.308%) VSS | 2.95 mV (0.245%) VDD, 2.24 mV (0.187%) VSS |
| static IR drop at the workload's power (sign-off, limit 1.6%) | 0.352% VDD, 0.242% VSS | 0.158% (1.89 mV) VDD, 0.136% (1.63 mV) VSS |
| `core_clk` register clock arrivals, slow corner (`make clock-spread`) | 2.614 to 3.880 ns, spread 1.267 ns | 2.582 to 2.873 ns, spread 0.291 ns (target 0.3) |
| `eth_rx_clk` and `cpri_clk` spread | 0.827 and 0.015 ns | 0.110 and 0.011 ns |
| clock tree cells and their power at slow, default activity (`make clock-spread`) | 1,569 cells, 10.38 mW on `core_clk` | 2,220 cells, 11.16 mW on `core_clk` |
| flip-flops | 8,114 | 8,127 |
| clock gates | 64 | 277 |
| clock tree cells (trunk, tree, gate and port buffers) | 1,569 | 2,220 |
| hold buffers | 1,934 | 2,640 |
| other buffers and inverters | 11,649 | 8,130 |
| logic cells | 19,737 | 17,013 |
| all standard cells, fill and decap aside | 46,003 on 889,499 um2 | 41,339 on 865,901 um2 |
| cell region utilization (whole core, 53% target) | 52.5% | 51.2% |
| spare groups | 73 of 73 tiles, 0.99% | 73 of 73 tiles, 1.02% |
| decap of the empty rows | 85.1% | 84.7% |
| worst setup and hold slack | +0.836 / +0.105 ns | +0.398 / +0.087 ns |

Worst slack per mode and corner of release 1.1 (ns, setup / hold):

| mode | slow 1.08 V 125 C | typical 1.2 V 25 C | fast 1.32 V -40 C |
|---|---|---|---|
| func | +0.398 / +0.295 | +3.509 / +0.175 | +3.743 / +0.087 |
| shift | +1.449 / +0.295 | +3.929 / +0.175 | +5.342 / +0.087 |
| mbist | +0.398 / +0.295 | +3.509 / +0.175 | +3.743 / +0.087 |

The short-frame run now also sends short frames at a full and at an overflowing ingress FIFO and one cut by an Ethernet reset (runs `short_overflow` and `short_reset` of `make short-frame`), and all three runs pass on release 1.1's RTL and routed netlist (`runs/short_frame.rst`). The clock figures are `make clock-spread` on each release run's routed database, and the cell counts `scripts/cell_kinds.py` on its final DEF. The cell region keeps the whole core: the clock trees, hold repair and spares add about an eighth to the placed area, so a region cut to 53% at placement would end near 60% (`doc/floorplan.rst`, Cell region height).

What is open in release 1.1: the top-layer item of the routing check (tool: row, as in release 1.0); the mutant check below its bar, with survivors 0, 7, 18, 21, 25 and 27 explained in the verification manual, and at a release, where only the bench of `tb/` counts, 23 of 30; scan capture through a closed gate is not checked by the own scan simulation; the 1,253 register bits cut from the proof against release 1.0, whose loads were narrowed to the cycles whose value is read, rest on the bench; the final netlist's `sync` run takes about 35 minutes in the sign-off's simulator, so the configuration sets `patience = 3`; `core_clk` meets its 0.3 ns spread with 9 ps to spare, because gated banks still land up to 0.18 ns late after routing; hold at the fast corner is +0.087 ns; the SRAM input registers are not placed at the macro pins; the IR solvers' difference of release 1.0 was not looked at again; and the short-frame run has no case of a short frame cut by a core reset.

## Release 1.2

Release 1.2 keeps the RTL of release 1.1 (`rtl/` as at f42b66a) and closes two items that its release run left open. Its bench of `tb/`, which alone binds at a release, caught 23 of 30 mutants against a bar of 26, and its cell region took the whole core at 51.2%, where the requirements fix the region at RTL freeze for 53% against the south row. The design review of release 1.1 (`doc/design_review.rst`, findings J1 to J5) gives each finding with its fix.

- **Bench.** The short-frame runs and a new short frame cut by a core reset are phases of four bench runs, since the sign-off allows twelve runs and `design.json` already has twelve; the extra bench is gone. The bench's own SRAM models (`tb/fhb_sram_models.sv`) wrap the kit's core models, post every strobe at the macro pins, and the bench holds each to the accesses that its model expects, which catches the repeated writes that clock gating made invisible at the pins. The `mbist` run repeats BIST with a forced fault in each macro kind, two of them on words 510 and 511 of a bank, where only the last March element sees them. The `resets` run checks the first K28.5 after `rst_n` to the cycle (`doc/verification.rst`).
- **Scan capture.** `make scan-capture` loads the chains, captures once through open and closed gates and compares every flip-flop with the RTL's next state; it is in `make test` on the placed netlist and in `make checks` on the final one.
- **Cell region.** Utilization counts the routed standard cells, fill and decap aside, over the region's free rows, in the specification, the floorplan manual, the own check and this README alike. The region keeps the lower 255 of the core's 261 rows (963.90 um), and the six rows above it take decap. The utilization check holds 52.5% to 53.5% and fails on a cell above the region.
- **Clock spread.** On the new placement the trees came out at 0.338 ns on `core_clk` and 0.127 ns on `eth_rx_clk`. The routed repair now has a second pass that delays the leaf nets lying too far ahead of their domain's latest register, by a smaller driver or one buffer, within a slew bound (`runs/clock_spread_region.rst`). The clock spread check runs in `make checks`, with release 1.1's spreads as the limits of `eth_rx_clk` and `cpri_clk`.

Release 1.2 is commit 22c9a40 (tag `v1.2`). Its release run cloned that commit into an empty folder with an empty build folder and ran `make final gds`, then `make signoff SIGNOFF_FLAGS=--record` and `signoff run signoff/gilmer_fhb.toml --release` side by side on the same database, with `make handoff`, `make ir-peak`, `make scan-table` and `make layout_image` beside them and `make check-cases` after `make signoff`, all on 8 threads for the flow (`runs/release_1_2.rst`). The layout picture above was that run's routed picture, reduced to 1200 x 500, until release 1.3's took its place. Its final DEF is byte for byte that of the flow build at 0d7dcc4 whose clock spread record is `runs/clock_spread_region.rst` (run 8).

The verdict of `make signoff` is SIGNOFF OPEN: 27 checks passed, and the one open item is the top-layer item of the routing check, the 'tool:' row of release 1.0, which version 1.6d of the sign-off command still counts on this layout (the 65 signal ports on the bond pads' TopMetal2). The mutant check passed on the bench of `tb/` alone, with 27 of 30 mutants caught over all modules (bar 26; survivors 18, 25 and 27, for which no test can exist, `doc/verification.rst`) and 16 of 20 in control logic (bar 14). Coverage is 98.9% of lines and 96.9% of branches. Every run of the bench passed on the RTL and on the synthesized and routed netlists from three random starts and from all ones, with `patience = 3`. Every own check passed on the same database, the utilization check at 53.00% of the region's free rows. `signoff run --release`, which counts no pending row and takes the bench of `tb/` alone, ended SIGNOFF FAIL with 28 checks passed and the top-layer item alone failed; its mutant check caught 28 of 30 (93.3%, survivor 25 proved equivalent in that run) and 16 of 20 in control logic, and its `record` check found the run's figures equal to those that `make signoff` recorded. `make check-cases` ran all 27 cases on the same build: 24 failed with their expected lines, and three failed with another first line, because the SRAM pin checker now fails two of them earlier at the macro pins and a tied gate showed in another scan pattern on this layout; their expected lines were corrected after the release commit, and those three cases then failed as expected on a byte-identical build (`doc/signoff.rst`). The design is therefore not signed off by the sign-off command's own verdict, which only SIGNOFF PASS gives.

Every figure below is from the release runs of releases 1.1 (f42b66a) and 1.2 (22c9a40). The cell counts are `scripts/cell_kinds.py` on each run's final DEF. That script had read no size for `sg13g2_a21o_1`, whose LEF block follows a property definition that also starts with MACRO, and so left its 280 cells (3,557 um2) out of the tables of releases 1.0 and 1.1. It was corrected after the release commit, at 3828d80, and the release 1.1 column below is counted again with it; the utilization check had always counted those cells.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| mutants caught by the bench of `tb/` alone (bars 26 and 14) | 23 of 30, 16 of 20 in control (`--release`) | 28 of 30 in `--release`, 27 of 30 in `make signoff`; 16 of 20 in control |
| coverage by the bench of `tb/` alone | 98.2% lines, 96.2% branches | 98.9% lines, 96.9% branches |
| cell region | whole core, 261 rows (986.58 um) | 255 rows (963.90 um) against the south row, 6 rows of decap above |
| cell region utilization (routed cells, fill and decap aside, over the region's free rows) | 51.2% (869,457 of 1,699,650 um2) | 53.0% (860,144 of 1,622,770 um2) |
| power on the workload, sign-off's count (typical corner) | 22.78 mW | 22.85 mW |
| of it: flip-flops and latches, clock network, logic, SRAM macros, pads | 6.92, 8.25, 0.89, 0.04, 6.68 mW | 6.92, 8.30, 0.91, 0.04, 6.68 mW |
| peak span, the router's count (`make ir-peak`) | 33.63 mW, 16.04 mW in the core grid | 33.74 mW, 16.13 mW in the core grid |
| of it: flip-flops, clock network, logic, SRAMs, pads | 5.24, 8.83, 1.81, 0.15, 17.59 mW | 5.28, 8.84, 1.85, 0.15, 17.61 mW |
| static IR drop at 1.25 times the peak span (`make ir-peak`) | 2.95 mV (0.245%) VDD, 2.24 mV (0.187%) VSS | 2.65 mV (0.221%) VDD, 3.06 mV (0.255%) VSS |
| static IR drop at the workload's power (sign-off, limit 1.6%) | 0.158% VDD, 0.136% VSS | 0.158% (1.90 mV) VDD, 0.133% (1.59 mV) VSS |
| `core_clk` register clock arrivals, slow corner (`make clock-spread`) | 2.582 to 2.873 ns, spread 0.291 ns | 2.624 to 2.890 ns, spread 0.266 ns (target 0.3) |
| `eth_rx_clk` and `cpri_clk` spread | 0.110 and 0.011 ns | 0.106 and 0.009 ns |
| `core_clk` tree power at slow, default activity (`make clock-spread`) | 11.16 mW | 11.32 mW |
| flip-flops, lockup latches, clock gates | 8,127, 5, 277 | 8,127, 6, 277 |
| clock tree cells (trunk, tree, gate, port and spread buffers) | 2,220 | 2,282 |
| hold buffers | 2,640 | 2,334 |
| other buffers and inverters | 8,130 | 7,806 |
| logic cells | 17,293 | 17,293 |
| all standard cells, fill and decap aside | 41,619 on 869,457 um2 | 41,065 on 860,144 um2 |
| spare groups | 73 of 73 tiles, 1.02% | 73 of 73 tiles, 1.03% |
| decap of the empty rows | 84.7% | 85.7% |
| worst setup and hold slack | +0.398 / +0.087 ns | +0.386 / +0.090 ns |

Worst slack per mode and corner of release 1.2 (ns, setup / hold):

| mode | slow 1.08 V 125 C | typical 1.2 V 25 C | fast 1.32 V -40 C |
|---|---|---|---|
| func | +0.386 / +0.268 | +3.507 / +0.166 | +3.792 / +0.090 |
| shift | +1.433 / +0.268 | +3.887 / +0.166 | +5.308 / +0.090 |
| mbist | +0.386 / +0.268 | +3.507 / +0.166 | +3.792 / +0.090 |

The bench's twelve runs took 170 s of CPU in the release run's bench check, against the sign-off's guidance of 40 s, of which the `sync` run, which waits for a hyperframe wrap, takes about half. The gate-level runs on the routed netlist passed within `patience = 3`.

After the release commit the bench gained two phases, `reopen` in `loss` and `stale_descriptor` in `map`, which catch the four control survivors 95, 103, 105 and 110 (`doc/verification.rst`). With them the mutant check on the bench of `tb/` caught 27 of 30 over all modules and 20 of 20 in control logic (function check at a872412). They are not part of release 1.2.

What is open in release 1.2: the top-layer item of the routing check (tool: row, as in release 1.0); survivors 18, 25 and 27, for which no test can exist at the pins (25 is proved equivalent in some runs of the check and undecided in others); for a fault that only the last March element sees, BIST's fail flag rises 4 to 5 cycles after its done flag, so the specification has the tester read it eight or more cycles after done, while the bench accepts it up to 16 cycles after, and moving done behind the last compare is left to an ECO; the SRAM pin checker holds reads only to the reset and mode rules, and descriptor, control-word and map writes only to counts; a short frame that ends inside a core reset cannot be sent at the interface's rate and is not run; the scan capture simulation's four patterns see 95 of the 277 gates both open and closed; the 1,253 register bits cut from the proof against release 1.0 rest on the bench; the bench runs take four times the sign-off's 40 s guidance; `eth_rx_clk` meets its 0.110 ns spread with 4 ps to spare, and one of its leaf nets is left early because any buffer would pass the latest register; hold at the fast corner is +0.090 ns; the SRAM input registers are not placed at the macro pins; and the IR solvers' difference of release 1.0 was not looked at again.

## Release 1.3 (ECO 2)

Release 1.3 is release 1.2's layout with a metal-only ECO on two spare groups, and release 1.2 stays as it is: `rtl/`, `tb/` and the flow are release 1.2's, make still builds its database, and its final DEF rebuilt in the release run is byte for byte release 1.2's (SHA-256 609e9ecf...). The ECO's RTL and testbench changes are patches in `eco/` that make applies to a copy, and the ECO has its own sign-off level, `signoff/gilmer_fhb_eco2.toml`, with the same limits, a `[frozen]` table and its own goals (`doc/eco.rst`).

- **BIST done after its last compare.** In release 1.2 BIST's done flag rises on the edge that issues the last read, and a fault that only the last March element sees reaches `status[1]` up to five cycles later, so a tester that samples both pins when done rises passes a faulty part. Release 1.3 holds done low while a read is in the compare pipeline: `status[0]` rises at the 5,129th edge after `bist_start`, with `status[1]` final on that edge. The patched testbench requires `status[1]` at 1 on that cycle in every fault pass, at 0 on it and on the 64 cycles after in the fault-free run, and exactly 5,129 cycles; on release 1.2's RTL it fails with `status[1] is 0 on the cycle where status[0] rises, with bank 2 word 510 bit 31 flipped from read 5` (case `eco_bench_bist`).
- **A `frame_sync` edge on the last cycle of a basic frame.** The ECO's own testbench runs found that release 1.2's framer loses a synchronized edge that arrives on the last cycle of a basic frame, one edge phase in 32, which a board deriving `frame_sync` from the core's reference can hit on every radio frame. Release 1.3 takes such an edge at the boundary after the next, like every late edge. A new `sync` phase puts an edge on each of the 32 cycles; on release 1.2's RTL it fails at phase 21 (case `eco_bench_sync`). This second change was not asked for; it is in the ECO because the first change's testbench runs failed on it and the fault breaks the specification's Framer rule.
- **Review.** The plan and both changes were reviewed before sign-off by reviewers who had no part in them (`doc/design_review.rst`, findings K1 to K11, each closed or answered).

The ECO's kind is metal-only. No cell is added, removed or moved, and the masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 (`make compare-masks` on the two merged GDS files: 7 of 30 layers differ, no base layer). Its script (`eco/eco2.tcl`) checks every pin of its table against release 1.2's net before it moves it, routes the 10 new nets and the 5 nets that lose a pin, and adds branches to the 7 nets that only gain one, so every wire above Metal4 stays as it was; the router also redrew one Metal1 patch of a clock leaf net far from the change. The spare cells used are seven of tile (9, 0) (both NOR2, both NAND2, both inverters and the MUX2; its flop stays tied) for the BIST and three of tile (8, 0) (both NAND2 and one inverter) for the framer; the other 71 tiles keep whole tied-off groups.

Release 1.3 is commit 818aa77 (tag `v1.3`); `v1.2` still builds release 1.2. Its release run cloned that commit into an empty folder with an empty build folder and ran `make final gds`, the ECO (`make eco2 eco2-gds`), then `make -j2 signoff ECO_SIGNOFF_FLAGS=--record`, which signs off both levels, beside `signoff run --release` on each level, with `make eco2-handoff`, `make eco2-ir-peak`, `make eco2-scan-table`, `make eco2-layout_image` and `make eco2-check-cases` on the ECO's database (`runs/release_1_3.rst`). Release 1.2's final DEF came out byte for byte release 1.2's, and the ECO's DEF that of the development build (`runs/eco2.rst`).

| level | `make signoff` | `signoff run --release` | own checks |
|---|---|---|---|
| release 1.2 (`signoff/gilmer_fhb.toml`) | SIGNOFF OPEN, 28 passed, open on the top-layer 'tool:' row alone; mutants 28 of 30, 20 of 20 in control | SIGNOFF FAIL, 28 passed, failed on the top-layer item alone; `record` 18 of 18; mutants 27 of 30, 20 of 20 in control (run again alone in the same clone after the first was stopped to free the machine) | all passed |
| ECO 2 (`signoff/gilmer_fhb_eco2.toml`) | SIGNOFF OPEN, 28 passed, open on the top-layer 'tool:' row alone; `frozen` 13 of 13; goals 10 of 10; mutants 27 of 30, 20 of 20 in control | SIGNOFF FAIL, 29 passed, failed on the top-layer item alone; `record` 18 of 18; mutants 27 of 30, 20 of 20 in control | all passed; masks: Metal1 to Metal4 and Via1 to Via3 differ, no base layer; `make eco2-check-cases` 30 of 30 |

Neither level is signed off by the sign-off command's own verdict, which only SIGNOFF PASS gives. The ECO level's figures beside release 1.2's, both from the release runs (release 1.2's from its run at 22c9a40, the ECO's from this one):

| figure | release 1.2 | release 1.3 (ECO 2) |
|---|---|---|
| worst setup and hold slack (sign-off) | +0.386 / +0.090 ns | +0.386 / +0.090 ns, every mode and corner the same (`runs/release_1_3.rst`) |
| new paths' own slack (ECO stage's extraction, slow / fast) | none | into the status multiplexer +6.175 / +0.380 ns setup / hold; into `sync_this_q` +4.810 / +0.332 ns |
| power on the workload, sign-off's count | 22.85 mW: FF 6.92, clock 8.30, logic 0.91, SRAM 0.04, pads 6.68 | 22.85 mW: FF 6.92, clock 8.30, logic 0.91, SRAM 0.04, pads 6.68 |
| peak span, the router's count | 33.74 mW, 16.13 mW in the core grid | 33.74 mW, 16.13 mW in the core grid |
| static IR drop at 1.25 times the peak span | 2.65 mV (0.221%) VDD, 3.06 mV (0.255%) VSS | 2.65 mV (0.221%) VDD, 3.06 mV (0.255%) VSS |
| static IR drop at the workload's power (sign-off) | 0.158% VDD, 0.133% VSS | 0.158% VDD, 0.133% VSS |
| clock spread, `core_clk`, `eth_rx_clk`, `cpri_clk` | 0.266, 0.106, 0.009 ns | 0.266, 0.106, 0.009 ns |
| spare groups whole and tied off | 73 of 73 tiles, 1.03% | 71 of 73 tiles; 10 cells of tiles (8, 0) and (9, 0) used by the ECO |
| decap of the empty rows | 85.7% | 85.7% (the same cells) |
| cells by kind, fill and decap aside | 8,127 flip-flops, 6 latches, 277 clock gates, 2,282 clock tree, 2,334 hold buffers, 7,806 other buffers and inverters, 17,293 logic, 1,036 tie cells, and 730 spare cells with the groups' tie cells | the same cells; 10 of the 730 now carry ECO 2's logic |
| all standard cells, utilization | 41,065 on 860,144 um2, 53.0% | 41,065 on 860,144 um2, 53.0% |
| nets changed from release 1.2 | none | 23 (12 of release 1.2 with new pins, 10 new, 1 clock leaf patch redrawn by the router) |
| masks changed from release 1.2 | none | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 |
| BIST done, from `bist_start` | 5,124 cycles, fail up to 5 cycles later | 5,129 cycles, fail final with done |

What is open in release 1.3: the top-layer item of the routing check on both levels (tool: row); survivors 18, 25 and 27, for which no test can exist at the pins; the router redrew one Metal1 patch of a clock leaf net that the ECO does not touch; the new paths' slack was read on the ECO stage's extraction only, while the sign-off's worst paths are release 1.2's; the testbench drives `frame_sync` with no delay, so the one-cycle uncertainty of the synchronizer (review K10) rests on the documents; and the open items of release 1.2 above, except the BIST fail flag's lag, which release 1.3 removes.

## Release 1.4

Release 1.4 mends three faults that release 1.3 and the derivative showed at the pins, and lays both parts out anew (specification, Release 1.4; run record `runs/release_1_4.rst`).

- **Counting at the frame's end.** A frame with the error flag also counted in LATE or DUPLICATE when its header was late or a duplicate, and an RMA request dropped for room or a busy engine counted in RMA_DROPPED even with the error flag, because both verdicts were counted at the header. Both are now counted when the frame ends, and only for a frame without the error flag, which counts in RX_ERRORED alone.
- **K of at least 2.** FLOW_RING took K = 1, with which no packet after a flow's first can be committed before its read-ahead. K below 2 is now refused like K = 0.
- **No overflow alarm from a reset.** A CONTROL reset of the Ethernet or core domain after an ingress overflow set ALARM bit 3 again, since the core side of the overflow crossing was reset only with `rst_n`. It is now reset with the Ethernet domain's reset as the core sees it.

The mends are patches in `release14/` on release 1.3's sources (`rtl/` and `tb/` with ECO 2's patches), which the derivative takes before its own. They add registers and wires across the core, more than a spare group holds, so the base part is laid out again by release 1.2's flow and floorplan, with two settings of its own: `cpri_clk`'s registers in a box beside `u_map_ram` at the west end of the CPRI pads, and a routed repair that brings late gated banks forward and runs its spread passes a second time on the rerouted design (floorplan manual, Release 1.4 and Clock trees). ECO 2's script and spare table stay in the tree for release 1.3 and run at its tag `v1.3`; release 1.2's database still rebuilds byte for byte (final DEF `609e9ecf...`). Each fault has a check in the testbench that fails on release 1.3's RTL (`make release14-failing-bench`, cases `release14_bench_*`), for example `an errored copy of flow 0 packet 3, committed and past its read-ahead: LATE rose by 1, expected 0`.

Release 1.4 is the commit tagged `v1.4`, the first after its release run that holds the run's tables, views and records. Its release run cloned commit fa6148e, whose flow, sources and checks the release commit keeps (it adds the run's tables, views and documents), into an empty folder beside the locked limits with an empty build folder and `HOME`, and ran `make release14-final release14-gds` and `make deep-final deep-gds` side by side, then `make -j2 signoff SIGNOFF_FLAGS=--record THREADS=6`, which signs both levels and runs their own checks, with the views, IR maps, scan tables and pictures of both parts beside it and `make release14-check-cases` and `make deep-check-cases` after it (`runs/release_1_4.rst`). The final DEFs have SHA-256 `c2f3a8e5...` (base) and `9e9707c4...` (derivative), the same as those of the development builds. The base part's DRC found one 800 um window under the kit's 25% of Metal5 and its fill (M5Fil.h), which the derivative had met only with its gap fill aligned to each gap; commit 92f7299 gives the base the same fill, a clean clone of it rebuilt the same routed DEF, and `signoff run signoff/gilmer_fhb_release14.toml --only drc` on its GDS (`fcaefa6d...`) passed. The layout picture above is the base part's.

| level | `make signoff` in the release run | own checks |
|---|---|---|
| release 1.4, base part (`signoff/gilmer_fhb_release14.toml`) | SIGNOFF FAIL: 27 checks passed, `drc` failed on M5Fil.h alone (mended at 92f7299, `drc` then passed on the new GDS), `routing` open on the top-layer 'tool:' row; `record` wrote the level's row of `runs/signoff.csv` | all passed: utilization 53.32%, spares in 73 of 73 tiles (1.03%), decap 84.9%, clock spreads 0.223, 0.097 and 0.003 ns, no signal above TopMetal1, GDS, scan shift, scan capture, reset state |
| release 1.4, derivative (`signoff/gilmer_fhb_deep.toml`) | SIGNOFF OPEN: 28 checks passed, `routing` open on the top-layer 'tool:' row alone; `gatesim` 24 of 24; `record` renewed the level's row of `runs/signoff.csv`; mutants 29 of 30 and 19 of 20 in control (control survivor 101, the margin mutant that `make deep-mutant-proof` proves equal after a reset) | clock spread failed on `core_clk` (0.321 ns, bar 0.3); every other own check passed: utilization 53.35%, spares in 86 of 86 tiles (1.12%), decap 82.1%, `eth_rx_clk` 0.099 and `cpri_clk` 0.004 ns, no signal above TopMetal1, GDS, scan shift, scan capture, reset state |

Neither level is signed off by the sign-off command's own verdict, which only SIGNOFF PASS gives. With the DRC rerun, every check of the base level but the top-layer item has passed on release 1.4's layout, in two runs, and the derivative's only open sign-off item is the top-layer one.

Every figure below is from the release runs: release 1.3's at 818aa77 and release 1.4's at fa6148e.

| figure | release 1.3 (ECO 2) | release 1.4, base part | release 1.4, derivative |
|---|---|---|---|
| sign-off verdict (`make signoff`) | SIGNOFF OPEN, top-layer item alone | SIGNOFF FAIL, 27 passed, failed on one Metal5 density window (`drc`, mended by 92f7299, whose `drc` on the new GDS passed), top-layer item open | SIGNOFF OPEN, 28 passed, top-layer item alone |
| worst setup and hold slack (sign-off) | +0.386 / +0.090 ns | +0.333 / +0.068 ns | +0.370 / +0.100 ns |
| power on the workload, sign-off's count (typical corner) | 22.85 mW | 22.87 mW | 24.08 mW |
| peak span, the router's count (`make ...-ir-peak`) | 33.74 mW, 16.13 mW in the core grid | 33.70 mW, 16.10 mW in the core grid | 34.91 mW, 17.31 mW in the core grid |
| static IR drop at 1.25 times the peak span | 2.65 mV (0.221%) VDD, 3.06 mV (0.255%) VSS | 2.858 mV (0.238%) VDD, 2.582 mV (0.215%) VSS | 3.253 mV (0.271%) VDD, 2.855 mV (0.238%) VSS |
| clock spread, `core_clk`, `eth_rx_clk`, `cpri_clk` (bars 0.3, 0.110, 0.011 ns) | 0.266, 0.106, 0.009 ns | 0.223, 0.097, 0.003 ns | 0.321 (miss), 0.099, 0.004 ns |
| standard cells, fill and decap aside | 41,065 on 860,144 um2 | 41,988 on 865,233 um2 | 48,186 on 934,186 um2 |
| of them flip-flops, clock gates, clock tree, hold buffers | 8,127, 277, 2,282, 2,334 | 8,129, 277, 2,374, 2,823 (30,867 um2) | 8,496, 278, 3,830, 4,302 (40,835 um2) |
| cell region utilization (band 52.5 to 53.5%) | 53.0% | 53.32% | 53.35% |
| spare groups, decap of the empty rows | 71 of 73 tiles whole, 85.7% | 73 of 73 tiles whole (1.03%), 84.9% | 86 of 86 tiles whole (1.12%), 82.1% |
| mutants caught (bars 26 of 30, 14 of 20 in control), coverage | 27 of 30, 20 of 20; 98.9% lines, 96.9% branches | 27 of 30, 20 of 20; 98.92% lines, 96.90% branches | 29 of 30, 19 of 20; 98.93% lines, 97.21% branches |

What is open in release 1.4: its tagged layouts break the kit's slit rules at eight supply feeds each, which the layouts of section Slits in the supply feeds mend; the top-layer item of the routing check on both levels (tool: row, sign-off 1.6d); `signoff run --release`, which was not run on either level in this release run; the derivative's `core_clk` spread of 0.321 ns against 0.3 (0.274 ns on the layout with slit feeds); mutant survivors of the base level's draw for which no test at the pins was found (20, the first stage of the Ethernet reset synchronizer never reset, 25, the reorder stage address never reset, and 27, the FLOW_MARGIN read enable stuck at 1; verification manual); a core reset straight after an ingress overflow is not run alone, since the bench's phase runs the Ethernet reset first; the timing figures at the pins in the integration manual were read on the earlier layouts; the hold buffers grew on the new layouts (base 2,823 against release 1.3's 2,334, derivative 4,302 against 3,357) and were not sorted by class again; and release 1.3's other open items (the SRAM input registers not at the macro pins, the IR solvers' difference, the bench runs' time over the sign-off's 40 s guidance).

## Slits in the supply feeds

Release 1.4's layouts of both parts, as tagged `v1.4`, break two of the kit's extra rules, Slt.c.TM1 and Slt.c.TM2: no TopMetal1 or TopMetal2 may be wider than 30 um both ways without a slit. The feeds from the north and south supply pads to the core ring were whole plates as wide as the pad's pin, 53 to 65 um, eight on each part, and both sign-off levels had left the kit's extra deck out of `drc` (`extra_rules = false`), so the sign-off did not show them. The kit's extra deck on a cut of the base part's GDS at 704a744 found both rules on the plates of the north row's westernmost VDD and VSS pads (run record `runs/slit_feeds.rst`).

Commit 536d861 draws each feed as fingers of at most 20 um, 3 um apart (`FEED_FINGER_WIDTH`; floorplan manual, Power grid), on the base part and on the derivative. Release 1.2's frozen flow keeps its plates, and its final DEF is still `609e9ecf...`. Commit aa3c5c3 makes both levels of release 1.4 run the kit's extra deck in `drc`. Both parts were laid out again and signed at aa3c5c3 in the development folder, with an empty build folder on a new machine (`make release14-signoff`, `make deep-signoff`):

| level | verdict | own checks |
|---|---|---|
| release 1.4, base part | SIGNOFF OPEN: 29 checks passed, `drc` with the kit's extra deck among them (7,345 s), `routing` open on the top-layer 'tool:' row alone; `gatesim` 24 of 24 | all passed: utilization 53.32%, spares in 73 of 73 tiles (1.03%), decap 84.9%, clock spreads 0.224, 0.097 and 0.003 ns, no signal above TopMetal1, GDS, scan shift, scan capture, reset state |
| release 1.4, derivative | SIGNOFF OPEN: 29 checks passed, `drc` with the kit's extra deck among them (6,746 s), `routing` open on the top-layer 'tool:' row alone; `gatesim` 24 of 24 | all passed: utilization 53.35%, spares in 86 of 86 tiles (1.12%), decap 82.1%, clock spreads 0.274, 0.099 and 0.004 ns, no signal above TopMetal1, GDS, scan shift, scan capture, reset state |

The routed DEFs are `bef038c3...` (base) and `408df144...` (derivative); their placements differ from release 1.4's in a few cells. Setup and hold slack are +0.333 / +0.068 ns (base) and +0.370 / +0.100 ns (derivative), power on the workload 22.87 and 24.08 mW, the static drop at 1.25 times the peak span 0.240% VDD and 0.216% VSS (base, 33.70 mW span) and 0.272% and 0.238% (derivative, 34.92 mW), and mutants and coverage are those of the Release 1.4 table. The derivative's `core_clk` spread, 0.321 ns on the tagged layout, is 0.274 ns on this one. The flow's clock steps did not change: the new grid's shapes outside the core gave a slightly different placement and tree, so this pass comes from the new layout, not from a mend of the clock tree.

What is open: the new layouts have had no release run from a clean clone and no `signoff run --release`, and tag `v1.4` still holds the layouts with whole plates; release 1.2 and ECO 2 (tags `v1.2`, `v1.3`) keep the plates and their levels still leave the extra deck out (pending rows `gilmer_fhb_slit_rules`, `gilmer_fhb_eco2_slit_rules`); the other open items of release 1.4 but the derivative's clock spread.

## Derivative gilmer_fhb_deep

`gilmer_fhb_deep` is a second part with twice the reorder store (eight 1,024-word banks, an 8,192-word pool) and 64 reorder slots per flow, with release 1.3's pinout order, clocks, modes, interfaces and function (specification, interface document, test manual and integration manual, sections "Derivative gilmer_fhb_deep"). `rtl/`, `tb/` and `eco/` stay as released: the derivative is the patch set in `deep/`, which `make deep-source` applies to a copy after ECO 2's patches, and its level is `signoff/gilmer_fhb_deep.toml` on the locked `signoff/gilmer_fhb_deep.limits.toml`.

Its die departs from the base's outline. The base is pad-limited at 4,100 x 1,700 um (about 2.4:1); the derivative's macros do not fit that core, so its die is core-limited and taller, 4,100 x 2,040 um (8,364,000 um2, about 2.0:1), with every pad on its side and in its order, the south row at its positions and the north row at its x positions, 340 um further north. Its pinout table is `doc/pinout_deep.csv`. No package data are in the project, so cavity and bond lengths are not checked.

Figures of the first full pass, commit 9cf450d (`runs/deep_first_pass.rst`): 33,582 cells at synthesis (ceiling 64,000; release 1.2 30,798); 46,852 routed cells at 53.44% of the cell region's free rows; bank read path +0.463 ns at placement with the SRAM clock lead, +0.182 ns after the clock tree and +0.076 ns at sign-off, the design's worst setup path; hold +0.084 ns; 23.28 mW; the rebuilt digests of release 1.2 and ECO 2 unchanged. Its sign-off ended SIGNOFF FAIL: 26 checks passed; `gatesim` failed on the routed netlist's `mbist` run, a bench fault at the return pins in scan shift that commit 2462e5d mends; `record` failed for want of a recorded row; `routing` open on the top-layer item (tool: row). The RTL is frozen at commit 9cf450d's `deep/rtl.patch` (specification, Derivative gilmer_fhb_deep, RTL freeze). The outline's derivation is in the floorplan manual, section Derivative gilmer_fhb_deep.

The record run at commit 9a4d2d8 (same file, section "Record run at 9a4d2d8") rebuilt all three DEFs byte for byte and ran the whole sign-off with `--record`: every `gatesim` run passed, the mended `mbist` run on the routed netlist among them, and the derivative's row is in `runs/signoff.csv`. Mutants caught 28 of 30 over all modules and 19 of 20 in control logic, coverage 98.92% of lines and 97.19% of branches. The control survivor, mutant 100 in the RMA unit, is proved by induction to change nothing after a reset (`make deep-mutant-proof`, 182 s at commit 428e1c1; Verification manual, Proof of survivor 100). Its two failures were the pending rows for those two items with nothing left under them, which commit 2067096 removes. The whole sign-off at commit 2067096, in another fresh clone that rebuilt the same routed DEF, ended SIGNOFF OPEN: 28 checks passed, `gatesim` 24 of 24 and `record` 18 of 18 among them, and the one open item is the top-layer item of `routing` on its tool: row; only SIGNOFF PASS signs a design off, so the derivative is not signed off. Both netlists of the derivative are proved equal to its RTL (`make deep-equivalence`, placed and final), and the floorplan check of its outline passed in the record run.

`make deep-ir-peak` at commit df94722 on the same routed DEF found the base's peak span, 578 basic frames (150.520 us, 18,496 core cycles), with each flow's ring at the top of its own bank, so that all 4,342 writes and 4,336 reads of the pool in the span fall above word 511 in every bank. The span draws 34.26 mW, 16.67 mW of it in the core grid, and at 1.25 times that the worst static drop is 2.90 mV (0.241%) on VDD and 2.79 mV (0.232%) on VSS, against the 2% requirement (`runs/deep_ir_peak.rst`; maps `doc/ir_map_deep_*.csv` and `doc/images/ir_deep_*.png`).

The closure (`runs/deep_closure.rst`, floorplan manual, Derivative gilmer_fhb_deep) places the CPRI domain's 53 registers in one box under the CPRI output pads, brings each SRAM's clock lead to 0.85 ns on the extracted routes, repairs hold after the tree and on the routes only, and fills Metal5 gaps aligned to each gap on the kit's 5 nm grid. Its layout (routed DEF `29d38d03...`) was signed by `make deep-signoff DEEP_SIGNOFF_FLAGS=--record` at commit 3f30417 in a clean clone: SIGNOFF OPEN, 28 checks passed, open only on the top-layer tool: row; setup +0.333 ns on the bank read `u_bank_7` `B_DOUT[10]` (+0.076 ns before), hold +0.084 ns, 23.36 mW, mutants 28 of 30 and 19 of 20, coverage 98.92% and 97.19%. Its own checks passed: utilization 52.56%, clock spreads 0.278, 0.091 and 0.005 ns (`core_clk`, `eth_rx_clk`, `cpri_clk`, where `cpri_clk` was 0.042 ns), spares 1.14%, decap 83.7%. Hold buffers fell from 4,091 (48,730 um2) to 3,357 (32,460 um2). `make deep-ir-peak` in the clean clone at 74180dc, on the same routed DEF, gives 3.438 mV (0.287%) on VDD and 2.772 mV (0.231%) on VSS at 1.25 times the peak span's 16.64 mW in the core grid (`runs/deep_ir_peak.rst` holds the first pass's run). The layout picture `doc/images/layout_deep.png` is that layout, from `make deep-layout_image` in the same run. Release 1.2 and ECO 2 signed at 74180dc in the same way ended SIGNOFF OPEN with `lock` judged.

Release 1.4 lays the derivative out again from release 1.4's sources (section Release 1.4), with the second spread round of the routed repair and without release 1.4's late-bank step, since the late banks brought forward around `u_bank_3`'s lead buffer left its address pins 0.043 ns short of hold at sign-off in a development run (`runs/release_1_4.rst`). Its release run at fa6148e (routed DEF `9e9707c4...`) gives the figures of the Release 1.4 table; `core_clk` spreads 0.321 ns against the 0.3 ns of the own check, a miss after three attempts, whose causes the run record gives; the layout with slit feeds spreads it 0.274 ns (section Slits in the supply feeds).

What is open for the derivative: the slit rules that its tagged release 1.4 layout breaks, and the release run of the layout that mends them (section Slits in the supply feeds); its `signoff run --release`, which has not been run on either layout; the top-layer tool: row, which sign-off 1.6d still counts; mutant survivors of the sign-off's draw without a test at the pins (verification manual) and control survivor 100 of the earlier draw, proved equal by induction after a reset (`make deep-mutant-proof`); the timing figures at the pins in the integration manual, read on the layout before release 1.4's; the router's IR solver not compared with the sign-off's; a release 1.3 part cannot refuse a ring past its 4,096 words (design review D2). `make test` runs the derivative's lock, design and bench, its descriptor fault cases, its flow through global placement and the equivalence proof of its placed netlist; `make check-cases` runs its bench on a copy whose BIST stops at word 511 (case `deep_bench_bist`).

## Hand-off

`make handoff` writes the views of the final database into `build/flow/handoff`: the merged GDS with fill and seal ring, an abstract LEF, Liberty at the slow, typical and fast corners (each in a session of its own), the final netlist with and without supply pins, SPEF for each of the sign-off's RC corners, and the SDC of each mode after the clock tree. A fresh session reads each back and checks its pins against the 85 pads and the netlist's ports. `doc/pinout.csv` is the pinout table from the same database, checked against the specification's Pinout; `doc/images/ir_VDD.png`, `doc/images/ir_VSS.png` and `doc/ir_map_*.csv` are the IR maps; `tests/scan_chains.rst` and `doc/test.rst` describe scan and memory BIST; `doc/integration.rst` gives clocks, modes, resets, board timing, the views and what their models leave out. `runs/handoff_views.rst`, `runs/ir_peak.rst` record the release run's output. For release 1.3, `make eco2-handoff` writes the same views of the ECO's database into `build/eco2/final/handoff`, and the pinout table, IR maps, scan table and picture in the repository are those of the ECO's database from release 1.3's release run (`runs/release_1_3.rst`). For release 1.4, `make release14-handoff` writes the same views of the base part's new layout into `build/release14/flow/handoff`, and `doc/pinout.csv`, the IR maps `doc/ir_map_*.csv`, `tests/scan_chains.rst` and the picture above come from the run with slit feeds at aa3c5c3 (section Slits in the supply feeds). For the derivative, `make deep-handoff` writes the same views of its database into `build/deep/flow/handoff` with `doc/pinout_deep.csv`, `make deep-scan-table` writes `tests/scan_chains_deep.rst`, and `make deep-check-cases` runs the own checks' bad inputs on its build; the tables, maps and picture in the repository are those of the run with slit feeds.

## Building and testing

The test command is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks of release 1.4's base level on its patched copy, the short-frame runs, the descriptor fault cases in Verilator, the proof of release 1.2's RTL against release 1.0, release 1.4's flow from RTL through detailed placement with the equivalence proof of its placed netlist against its RTL, the early sign-off of its constraints on the placed design, its floorplan check and its scan shift, scan capture and reset-state simulations, and for the derivative `gilmer_fhb_deep` its lock, design and bench checks, its descriptor fault cases, its flow through global placement and the equivalence proof of its placed netlist against its RTL. Each stage of the flow saves a database under its build folder, and make redoes only the stages whose inputs changed.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make detail_place` | one stage of the flow and those before it |
| `make sram_registers`, `make cts`, `make spares`, `make global_route`, `make decap`, `make detail_route`, `make antenna`, `make eco`, `make final` | the stages after placement, to the routed database and netlist |
| `make gds` | the merged GDS with seal ring and fill |
| `make handoff` | the hand-off views: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF per corner, SDC of each mode, and `doc/pinout.csv` |
| `make ir-peak` | the peak span's power on the final netlist and the static drop of each rail at 1.25 times it, with the maps in `doc/` |
| `make scan-table` | the chain figures of `tests/scan_chains.rst` from the routed netlist |
| `make check-cases` | runs each own check on its bad input in `tests/cases/` and shows that it fails |
| `make synth-units` | synthesis with every unit kept, for the unit table of the specification's Sizing |
| `make desc-faults` | the descriptor fault cases: a stuck bit in every descriptor field |
| `make short-frame` | the short-frame phases of the bench (`short`, `short_overflow`, `short_reset` and `short_core_reset`: frames one beat short, at a full ingress FIFO and around an Ethernet and a core reset) on the RTL, or on a netlist given as `SHORT_DESIGN_FILES` |
| `make image`, `make layout_image` | pictures of the placed and the routed design |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make equivalence-release` | proves release 1.0's synthesized netlist, rebuilt from its commit, equal to this revision's register by register, with each clock gate read as its registers' enable |
| `make clock-spread` | each clock's register arrivals at the slow corner, gated and ungated apart, with the tree's cells and power |
| `make gate-activity`, `make bank-table` | each clock gate's open cycles in the workload run, and the table of gated banks in `runs/power_banks.csv` |
| `make power-by-unit` | a finished build's power by unit and group, in the sign-off's count and the peak span's |
| `make bench-run` | one bench run in the simulator on the RTL of a given folder, with the RTL's assertions |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off of the constraints and placement before routing |
| `make checks` | the project's own checks on the final layout (utilization, spares, decap, clocks, signal layers, GDS, scan shift, scan capture, reset state, clock spread) |
| `make scan-capture` | loads the scan chains of a netlist, captures once through open and closed clock gates and compares every flip-flop with the RTL's next state |
| `make model` | the two protocol models (needs the Debian package `rumur`) |
| `make signoff` | builds release 1.4's two levels to the GDS, the base part's layout and the derivative, runs each level's whole sign-off and then its own checks (`make -j2 signoff` runs them side by side); `make signoff-frozen` and `make eco2-signoff` still sign release 1.2 and ECO 2 |
| `make eco-source` | the patched copy of `rtl/` and `tb/` under `build/eco2/source`, from the patches in `eco/` |
| `make eco2`, `make eco2-gds` | ECO 2 on release 1.2's routed database (`eco/eco2.tcl`), its netlist, and its merged GDS with seal ring and fill |
| `make eco2-function` | the ECO level's lock, design and bench checks on the patched copy |
| `make eco2-failing-bench` | the patched testbench on release 1.2's RTL, which must fail; prints its error lines |
| `make eco2-checks` | the own checks on the ECO database, with the patched RTL, and the mask comparison with release 1.2 |
| `make eco2-signoff` | the ECO level's whole sign-off and then `make eco2-checks` |
| `make eco2-handoff`, `make eco2-ir-peak`, `make eco2-scan-table`, `make eco2-layout_image`, `make eco2-check-cases` | the hand-off views, IR maps, scan table, picture and bad inputs on the ECO's layout |
| `make compare-masks` | the GDS layers whose shapes differ between two merged layouts, each a failure unless allowed |
| `make release14-source`, `make release14-function`, `make release14-failing-bench` | release 1.4's patched copy under `build/release14/source`, its lock, design, bench, coverage and mutant checks, and its testbench on release 1.3's RTL, which must fail |
| `make release14-synth` ... `make release14-final`, `make release14-gds`, `make release14-handoff`, `make release14-checks`, `make release14-layout_image`, `make release14-ir-peak`, `make release14-scan-table`, `make release14-check-cases`, `make release14-early`, `make release14-equivalence` | each stage of the flow and each view and check of the base part's release 1.4 layout, in `build/release14/flow` |
| `make release14-signoff` | release 1.4's whole sign-off on its final layout and then its own checks; `RELEASE14_SIGNOFF_FLAGS=--record` renews its row of `runs/signoff.csv` |
| `make deep-source`, `make deep-function`, `make deep-desc-faults` | the derivative's patched copy under `build/deep/source`, its lock, design and bench checks, and its descriptor fault cases |
| `make deep-synth` ... `make deep-final`, `make deep-gds`, `make deep-handoff`, `make deep-checks`, `make deep-layout_image` | each stage of the flow, the GDS, hand-off views with `doc/pinout_deep.csv`, own checks and picture of the derivative, in `build/deep/flow` |
| `make deep-read-path [READ_PATH_STAGE=cts]`, `make deep-early` | the banks' read path at the slow corner on a placed or clock-tree stage, and the early sign-off of the derivative's placement |
| `make deep-equivalence [EQ_STAGE=final]`, `make deep-floorplan-check` | the equivalence proof of the derivative's placed (or final) netlist against its RTL, and its floorplan check |
| `make deep-ir-peak` | the peak span's power on the derivative's final netlist, with each ring at the top of its own bank, and the static drop of each rail at 1.25 times it, with its own maps in `doc/` |
| `make deep-signoff` | the derivative's whole sign-off on its final layout and then `make deep-checks`; `DEEP_SIGNOFF_FLAGS=--record` renews its row of `runs/signoff.csv` |
| `make hold-classes`, `make deep-hold-classes [HOLD_STAGE=cts]`, `make deep-hold-power` | each level's hold buffers sorted by the class of path they repair, with their area, the skew each class sees and their power from a sign-off power table |
| `make deep-mutant-proof` | the induction proof that control survivor 100 of the derivative's mutant check leaves the RMA unit unchanged after a reset |
| `make deep-scan-table`, `make deep-check-cases` | the derivative's chain table `tests/scan_chains_deep.rst` from its routed netlist, and each own check on a bad input made from its build, where it must fail |

## Tools

The project needs the sign-off command `signoff`, which judges every level; only its verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence checking use the tools that `tools/README.rst` lists with their versions and steps. The layout scripts use OpenROAD's commands. Pictures come from OpenROAD (the README's layout picture reduced with ImageMagick), the GDS merge, seal ring and fill from KLayout, and the protocol models from rumur. The kit is IHP SG13G2 as installed under `$PDK_ROOT`, and no kit file is copied into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking testbench and the reference model; `model/murphi/` the protocol models |
| `eco/` | ECO 2: the RTL and testbench patches, the spare-cell table, the ECO script and its make include |
| `release14/` | release 1.4: the RTL, testbench and model patches on release 1.3's sources, its design files and its make include |
| `deep/` | the derivative `gilmer_fhb_deep`: its patches, design file, flow settings and make includes |
| `constraints/` | SDC for the functional, scan shift and BIST modes |
| `flow/` | the layout scripts, one per stage, and their settings |
| `tools/` | tool commands, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks |
| `tests/` | the bad inputs of the own checks (`tests/cases/`), the scan chain table and the short-frame run (`tests/short_frame/`) |
| `signoff/` | the sign-off configurations of release 1.2, ECO 2, release 1.4 and the derivative, their locked limits and the pending list |
| `doc/` | specification, interface, units, floorplan, protocol models, design review, verification plan, ECO manual |
| `runs/` | the table of runs and the records of those that decided something |
