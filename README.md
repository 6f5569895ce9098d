# Illiniza-RNN

Illiniza-RNN is the LSTM inference engine of a hearing-aid speech chip, in IHP SG13G2.
Once per audio frame it takes a 128-entry feature vector, runs one time step of a one- or two-layer LSTM whose gate matrices are pruned to bank-balanced sparsity, and streams the last layer's new hidden vector to the gain stage.
Four lanes, one per gate, each read a 64-bit word of four weight entries per cycle from a pair of 512x64 SRAMs, gather their operands from a 384-entry vector file and feed 16 multipliers, so the engine does 16 multiply-accumulates per cycle at 117.6 MHz.
The block is flat, with ten SRAM macros in an L-shaped outline, and ships in two revisions of one netlist: A, and B with its west edge moved in by a 156 um strip.

<img src="runs/a_routed.png" alt="Revision A, routed" width="420">

## Release 1.2

Release 1.2 is commit b09093d, for both revisions, signed off in release run R4 (runs/release_1_2.rst) from a fresh clone with an empty build folder.
There `make signoff` passed as one command: both whole sign-off runs gave SIGNOFF PASS on illiniza_a and illiniza_b, with DRC including the kit's extra rules, LVS, B's frozen check against A, mutants and the record, and every own check passed.
Both `signoff run --release` runs gave SIGNOFF PASS, and the power windows, the density configurations, the hand-off views read back, the fill-timing bound and the spare-cell ECO rehearsal all ran in the same folder.
The layouts are byte-identical to those of the earlier attempt R3, which stopped on two check scripts and a key of signoff/pending.

What changed from 1.1, and why: the chip is to be taped out once and fixed later in metal alone, so the base layers now carry spare cells, and the GDS carries metal fill.
876 spare cells in 73 clusters (inverters, NAND2, NOR2, AND-OR, OR-AND, XOR2, MUX2 and a scan flip-flop in each) lie within 146 um of every point of the core rows in both revisions; they take 2.4% of the synthesized cell area and stay outside the RTL and the size figures (doc/floorplan.rst, "Spare cells").
A fix through them was rehearsed once on a copy: an inverter pair connected by routing alone keeps the base layers in the sign-off's frozen check, and a copy with a spare moved fails it (run E1).
Metal1 to Metal5 and TopMetal1 are filled in both arms of the L by the kit's fill rules, Activ is filled where no cell stands, and the notch and TopMetal2 stay empty for the chip (doc/floorplan.rst, "Metal fill").
Every power figure now counts each memory at its accesses times its Liberty energy, because the sign-off's power check counted fewer than half of them (run P2).
With the spares placed, the clock tree needed two more steps to keep B within the skew limit: clock gates far from their registers move to them before the tree is built, and the trim moves late branches too.
The function, the RTL, the testbench and the step of 1,057 cycles are those of 1.1.
What 1.2 contains, its known limits and how to rebuild 1.2, 1.1 and 1.0 are in doc/release.rst, and what the chip must provide is in doc/integration.rst.

Closed: every target in the table below, for A and B, in run R4, except the workload power and B's clk skew under the fill bound.
Open or not checked, in plain words: the whole workload run draws 29.0 mW (A) with the memories counted at their accesses, over the 20.0 mW target that was set in 1.1 on the power check's low memory figure; clock gating cannot reach it, and it stands in signoff/pending.
Density rules that fail only because of the filterbank's notch, because TopMetal2 is the chip's, or because the wiring leaves the kit's fill no room in the rows stand in signoff/pending with their figures (run F1), and Metal1 to Metal3 stay under the kit's 35% minimum even over the L.
The sign-off's own extraction leaves the fill out, so the fill's effect on timing is bounded by an own check (make fill-timing) and by the project's clock report, whose extraction counts it, rather than signed off by the sign-off command. Setup and hold keep their margins under the bound, but B's clk skew bound, which takes the earliest register without fill against the latest with it, is 0.315 ns, 15 ps over the project's 0.300 ns limit, and stands in signoff/pending; with the fill extracted B reads 0.282 ns, a margin of 18 ps.
The RTL of 1.1, and so of 1.2, lets the unit-state memory repeat the state clear's last write (a zero cell field, with the biases masked) at every clock edge until the next load word or frame, because the state unit's gate closes on that write (design review, finding 27); no data changes, but the memory draws about 7.5 mW meanwhile, against the specification's clock gating rule, and `make enable-hold` fails on it. The fix is one flip-flop and one gate, for the first metal-only fix through the spares.
Three mutants survive, each equivalent at the ports; 346 of 19,894 compare points of the RTL-to-netlist check rest on random cycles; crosstalk, signal electromigration, scan capture and fault coverage were not analysed; and the interface leaves open whether a configuration transfer cut by ring_rst_n reaches the core.

Releases 1.1 (commit 177ed5c, run R2) and 1.0 (commit 03b9c75, run R1) stay rebuildable from their commits.

## Targets and results

Figures are the sign-off command's from run R4, at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner (1.32 V, -40 C) for hold, in both modes, unless the row says otherwise.
Power is at the typical corner on the testbench's workload run, with every memory counted at its accesses.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock clk, setup slack | 8.5 ns period, 0.25 ns uncertainty | +0.444 ns | +0.612 ns |
| Hold slack, every mode and corner | 0 ns or more, 0.05 ns uncertainty | +0.137 ns | +0.135 ns |
| Ring clock ring_clk | 50 ns, asynchronous, 1 ns uncertainty | met (slack check) | met |
| Scan shift, setup and recovery slack | 25 MHz on both clocks | +10.56 ns | +10.79 ns |
| Port budgets, at the mean clock arrival | as the limits give | met, port skew 0.088 ns | met, port skew 0.076 ns |
| Clock insertion delay and skew (sign-off command) | no limit in the specification | 2.19 ns mean, skew 0.187 ns | 2.23 ns mean, skew 0.251 ns |
| clk skew among registers, gates apart (project clock report, extracted with the fill) | 0.300 ns, the project's own | 0.237 ns | 0.282 ns |
| Setup, hold and clk skew with a bound on the fill (make fill-timing) | as above | +0.315, +0.107, 0.242 ns | +0.450, +0.097 ns; skew 0.315 ns, over (pending) |
| Power, idle window | at most 2.0 mW | 1.32 mW | 1.25 mW |
| Power, whole workload run | at most 20.0 mW, set in 1.1 | 29.0 mW, over (pending) | 28.8 mW, over (pending) |
| Power, four frames | reported | 68.6 mW | 68.1 mW |
| Static IR drop per rail, workload and frames | 3% | 0.03% and 0.09% (worst rail) | 0.04% and 0.06% |
| Supply currents at the frame power | the kit's average limits | 15.8% of the limit | 17.1% of the limit |
| Outline (die area goal of the limits) | 4,510,101 um2 (A), 4,178,701 um2 (B), within 1 um2 | met | met |
| Step cycles, two layers | at most 1,080 | 1,057 (bench) | same netlist |
| Cells | about 33,000 | 27,190 synthesized, 39,051 placed with scan, tree, repair and 876 spares | 38,844 placed |
| Starting utilization over the L core | 50% (A), 55% (B) | 50.13% without the spares (make check-floorplan), 50.45% with them | 55.10%, 55.45% with the spares |
| Spare cells | a cluster within about 150 um of every row point | 73 clusters, 143 um at most | the same 73, 146 um at most |
| Metal fill, global density over the L (bounding box) | the kit's density rules | Metal1 to Metal5 30.0 to 38.3% (24.6 to 31.4%), TopMetal1 40.6% (33.3%), Activ 33.2% (27.2%) | Metal1 to Metal5 29.1 to 37.6% (23.5 to 30.3%), TopMetal1 40.5% (32.7%), Activ 33.6% (27.1%) |
| Density rules (make density) | the kit's rules | pass but the 13 rules listed in signoff/pending | the same |
| TopMetal2 in the GDS | none, the chip's | none (make check-topmetal2) | none |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | met (routing check) | met |
| DRC (with the kit's extra rules) and LVS | clean | clean | clean |

The IR-drop figure is fed only where the chip's TopMetal2 straps, at the pitch in doc/integration.rst, cross the block's TopMetal1 supply straps.
The sign-off command counts the bounding box, so the utilization over the L-shaped core comes from the project's floorplan stage and check (make check-floorplan, make check-floorplan-b).
The design has no hierarchy of hardened blocks, so the sign-off command's own timing is the flat timing of the block.
Revision B's final netlist is proved equal to A's register by register (make equiv-revisions), and the sign-off frozen check holds B's logic, ports and pin order to A's final layout.
The two skew rows count different things: the sign-off command's figure is taken over the level's registers, and the project's clock report takes the spread over the 5,600 clk registers on the extracted routed wires, with the clock gates and the memories, clocked early on purpose, listed apart (doc/floorplan.rst, section "Clock tree").
The idle and workload power targets are goals of their own power configurations (signoff/illiniza_X_idle.toml and illiniza_X_workload.toml), the frame window has a configuration of its own (illiniza_X_frame.toml), and the main configurations (signoff/illiniza_X.toml) judge the specification's limits; every one of them adds the memories' access power that the power check leaves out (doc/integration.rst, "Memory accesses and energy").
The timing exceptions are listed with their reasons and endpoints in doc/floorplan.rst, section "Constraints".

The RTL was frozen at commit 0b7021a for release 1.0 (doc/specification.rst, section "RTL freeze").
Release 1.1 changes it only to add the clock gates, and release 1.2 leaves it unchanged.

## Using it

| Command | What it does |
|---|---|
| `make vectors-check` | regenerates the reference model's vectors and compares them with tests/cases |
| `make bench` | the testbench's eleven runs through the sign-off command |
| `make front` | the lock check, the testbench, coverage and the mutants |
| `make place` | synthesis, floorplan, pins, power grid, scan swap and stitching, and placement of revision A |
| `make final`, `make final-b` | clock tree, routing, repair and GDS of revision A or B |
| `make check-floorplan` | holds the placed layout to the floorplan and scan targets |
| `make equiv-place`, `make equiv-revisions` | proves the placed netlist equal to the RTL, and B's final netlist equal to A's |
| `make scan-sim`, `make xcheck`, `make clock-report`, `make compare-pins` | the project's own checks of scan chains, reset, clock tree on extracted wires and kept pins |
| `make read-views`, `make port-transitions` | reads the hand-off views and each corner's constraints back alone as a chip flow does, and reports the input transitions at every corner |
| `make supply-currents` | holds the supply segment currents of the sign-off's IR-drop analysis to the kit's average limits |
| `make enable-hold` | finds memory accesses whose enable a stopped port clock holds, in the testbench's workload and resets runs; fails on the release's RTL (design review, finding 27) |
| `make power-windows` | the sign-off's power, IR drop and goals over the idle window, the four frames and the whole workload run of both revisions, with the memories' sum and the supply currents at the frame power |
| `make power-breakdown` | sums the sign-off's power report by unit and by kind |
| `make memory-power`, `make memory-accesses` | holds each run's memory power to the access table, and rebuilds that table from the testbench's workload run |
| `make density` | the kit's density rules on both revisions' filled GDS, each in a sign-off configuration of its own |
| `make check-topmetal2` | holds both final GDS files to no TopMetal2 shape |
| `make fill-timing` | setup, hold and clk skew with a bound on the fill's capacitance, which the sign-off's extraction leaves out |
| `make spare-eco` | rehearses a metal-only fix on the spare cells on copies of A's layout, with the frozen base-layer check |
| `make handoff`, `make handoff-b` | GDS, LEF, timing views, netlist, SPEF and constraints of each revision |
| `make signoff` | both revisions from a clean checkout to GDS, the sign-off command on both side by side, then the own checks |
| `make ci` | what CI runs |

The test command that CI calls is `bash .ci/run`.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst, together with OpenROAD, Yosys, Verilator and KLayout.
Everything that names one of those four tools or holds their commands lives in tools/.

## Documents

- doc/specification.rst: data formats, arithmetic, schedule, memories, clocks, resets, the final outline and the RTL freeze
- doc/interface.rst: ports, records, ring register and the outcome of every request conflict
- doc/floorplan.rst: the outline, macros, pins, power grid and clock tree, with their sizes derived
- doc/integration.rst: what the chip must provide and the hand-off views
- doc/design_review.rst: the review findings and the test or run that covers each
- runs/: the table of runs and a record of each run that decided something
