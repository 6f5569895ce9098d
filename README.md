# Illiniza-RNN

Illiniza-RNN is the LSTM inference engine of a hearing-aid speech chip, in IHP SG13G2.
Once per audio frame it takes a 128-entry feature vector, runs one time step of a one- or two-layer LSTM whose gate matrices are pruned to bank-balanced sparsity, and streams the last layer's new hidden vector to the gain stage.
Four lanes, one per gate, each read a 64-bit word of four weight entries per cycle from a pair of 512x64 SRAMs, gather their operands from a 384-entry vector file and feed 16 multipliers, so the engine does 16 multiply-accumulates per cycle at 117.6 MHz.
The block is flat, with ten SRAM macros in an L-shaped outline, and ships in two revisions of one netlist: A, and B with its west edge moved in by a 156 um strip.

<img src="runs/a_routed.png" alt="Revision A, routed" width="420">

## Release 1.1

Release 1.1 is commit 177ed5c, for both revisions.
Run R2 (runs/release_1_1.rst) built it from a fresh clone of that commit: `make signoff` gave SIGNOFF PASS on illiniza_a and illiniza_b with every own check passing, `signoff run --release` gave SIGNOFF PASS on both, the idle and frame power windows were measured by the sign-off command, and the hand-off views of both revisions were built and read back.

What changed from 1.0, and why: the engine idles between frames, and in 1.0 every clk register and the whole clock tree ran all the time, so most of its power went into clocking units with nothing to do.
Fifteen clock gates now stand at the roots of the units' branches (doc/specification.rst, section "Clock gating"), and the clock tree is trimmed after it is built to keep the registers behind them within the skew limit.
The idle power fell from 19.3 mW to 1.13 mW and the workload's from 29.5 mW to 18.5 mW (A).
The hand-off constraints now come as one file for each corner and mode that reads no other file.
The function, the interface, the testbench and the step of 1,057 cycles are unchanged.
What 1.1 contains, its known limits and how to rebuild 1.1 and 1.0 are in doc/release.rst, and what the chip must provide is in doc/integration.rst.

Closed: every target in the table below, for A and B, in run R2.
Open or not checked, in plain words: the sign-off's power figure counts the memories low, so with every memory access at its Liberty energy a frame draws about 68 mW and the whole workload run about 29 mW, and the 20.0 mW workload target is met on the sign-off's own figure only; a frame draws as much as in 1.0; three mutants survive, each equivalent at the ports, and the testbench's description, locked for this release, lists two of them; 346 of 19,894 compare points of the RTL-to-netlist check rest on random cycles; the GDS has no metal fill and density is not checked; crosstalk, signal electromigration, the timing effect of fill, scan capture and fault coverage were not analysed; and the interface leaves open whether a configuration transfer cut by ring_rst_n reaches the core.

Release 1.0 (commit 03b9c75, run R1) stays rebuildable from its commit.

## Targets and results

Figures are the sign-off command's from run R2, at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner (1.32 V, -40 C) for hold, in both modes, unless the row says otherwise.
Power is at the typical corner on the testbench's workload run.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock clk, setup slack | 8.5 ns period, 0.25 ns uncertainty | +0.893 ns | +0.762 ns |
| Hold slack, every mode and corner | 0 ns or more, 0.05 ns uncertainty | +0.114 ns | +0.100 ns |
| Ring clock ring_clk | 50 ns, asynchronous, 1 ns uncertainty | met (slack check) | met |
| Scan shift, setup and recovery slack | 25 MHz on both clocks | +10.55 ns | +11.18 ns |
| Port budgets, at the mean clock arrival | as the limits give | met, port skew 0.158 ns | met, port skew 0.179 ns |
| Clock insertion delay and skew (sign-off command) | no limit in the specification | 2.14 ns mean, skew 0.248 ns | 1.92 ns mean, skew 0.252 ns |
| clk skew among registers, gates apart (project clock report, extracted) | 0.300 ns, the project's own | 0.278 ns | 0.283 ns |
| Power, idle window | at most 2.0 mW | 1.13 mW | 1.13 mW |
| Power, whole workload run | at most 20.0 mW | 18.5 mW | 18.7 mW |
| Power, four frames | reported | 50.6 mW | 50.9 mW |
| Static IR drop per rail, workload and frames | 3% | 0.08% and 0.08% | 0.04% and 0.06% |
| Supply currents at the frame power | the kit's average limits | 17.2% of the limit | 16.6% of the limit |
| Outline (die area goal of the limits) | 4,510,101 um2 (A), 4,178,701 um2 (B), within 1 um2 | met | met |
| Step cycles, two layers | at most 1,080 | 1,057 (bench) | same netlist |
| Cells | about 33,000 | 27,190 synthesized, 37,980 placed with scan, tree and repair | 38,012 placed |
| Starting utilization over the L core | 50% (A), 55% (B) | 50.13% (make check-floorplan) | 55.10% (make check-floorplan-b) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | met (routing check) | met |
| DRC and LVS | clean | clean | clean |

The IR-drop figure is fed only where the chip's TopMetal2 straps, at the pitch in doc/integration.rst, cross the block's TopMetal1 supply straps.
The sign-off command counts the bounding box, so the utilization over the L-shaped core comes from the project's floorplan stage and check (make check-floorplan, make check-floorplan-b).
The design has no hierarchy of hardened blocks, so the sign-off command's own timing is the flat timing of the block.
Revision B's final netlist is proved equal to A's register by register (make equiv-revisions), and the sign-off frozen check holds B's logic, ports and pin order to A's final layout.
The two skew rows count different things: the sign-off command's figure is taken over the level's registers, and the project's clock report takes the spread over the 5,600 clk registers on the extracted routed wires, with the clock gates and the memories, clocked early on purpose, listed apart (doc/floorplan.rst, section "Clock tree").
The idle and workload power targets are goals in the sign-off configurations (signoff/illiniza_X.toml and illiniza_X_idle.toml), and the frame window has a configuration of its own (illiniza_X_frame.toml).
The timing exceptions are listed with their reasons and endpoints in doc/floorplan.rst, section "Constraints".

The RTL was frozen at commit 0b7021a for release 1.0 (doc/specification.rst, section "RTL freeze").
Release 1.1 changes it only to add the clock gates.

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
| `make power-windows` | the sign-off's power, IR drop and goals over the idle window and the four frames of both revisions, with the supply currents at the frame power |
| `make power-breakdown` | sums the sign-off's power report by unit and by kind |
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
