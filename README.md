# Illiniza-RNN

Illiniza-RNN is the LSTM inference engine of a hearing-aid speech chip, in IHP SG13G2.
Once per audio frame it takes a 128-entry feature vector, runs one time step of a one- or two-layer LSTM whose gate matrices are pruned to bank-balanced sparsity, and streams the last layer's new hidden vector to the gain stage.
Four lanes, one per gate, each read a 64-bit word of four weight entries per cycle from a pair of 512x64 SRAMs, gather their operands from a 384-entry vector file and feed 16 multipliers, so the engine does 16 multiply-accumulates per cycle at 117.6 MHz.
The block is flat, with ten SRAM macros in an L-shaped outline, and ships in two revisions of one netlist: A, and B with its west edge moved in by a 156 um strip.

<img src="runs/a_routed.png" alt="Revision A, routed" width="420">

## Release 1.0

Release 1.0 is commit 03b9c75, for both revisions.
Run R1 (runs/release_1_0.rst) built it from a fresh clone of that commit: `make signoff` gave SIGNOFF PASS on illiniza_a and illiniza_b with every own check passing, `signoff run --release` gave SIGNOFF PASS on both, and the hand-off views of both revisions were built and read back.
What 1.0 contains, its known limits and how to rebuild it are in doc/release.rst, and what the chip must provide is in doc/integration.rst.

Closed: every target in the table below, for A and B, in run R1 at 03b9c75 (the layouts are those of run S7, rebuilt byte-identical).
Open or not checked, in plain words: two surviving mutants are equivalent at the ports; 350 of 19,894 compare points of the RTL-to-netlist check rest on random cycles; two gates in A reach the antenna limit of 200 exactly in the kit's stricter antenna deck; the GDS has no metal fill and density is not checked; crosstalk, signal electromigration, the timing effect of fill, scan capture and fault coverage were not analysed; and the interface leaves open whether a configuration transfer cut by ring_rst_n reaches the core.

## Targets and results

Both revisions pass the sign-off command on the layouts of run S7 (runs/s7_closure.rst), whose clock tree is built without the weakest buffer so that the routed skew stays within the project's limit.
Run R1 at 03b9c75 gave every figure of the table again, equal to S7's, so each row names R1.
Figures are the sign-off command's, at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner (1.32 V, -40 C) for hold, in both modes, unless the row says otherwise.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock clk, setup slack | 8.5 ns period, 0.25 ns uncertainty | +0.809 ns (R1) | +0.563 ns (R1) |
| Hold slack, every mode and corner | 0 ns or more, 0.05 ns uncertainty | +0.110 ns (R1) | +0.127 ns (R1) |
| Ring clock ring_clk | 50 ns, asynchronous, 1 ns uncertainty | met (R1, slack check) | met (R1) |
| Scan shift, setup and recovery slack | 25 MHz on both clocks | +11.09 ns (R1) | +10.89 ns (R1) |
| Port budgets, at the mean clock arrival | as the limits give | met, port skew 0.114 ns (R1) | met, port skew 0.147 ns (R1) |
| Clock insertion delay and skew (sign-off command) | no limit in the specification | 1.78 ns mean, skew 0.264 ns (R1) | 1.87 ns mean, skew 0.267 ns (R1) |
| clk skew among registers (project clock report, extracted) | 0.300 ns, the project's own | 0.232 ns (R1) | 0.274 ns (R1) |
| Outline (die area goal of the limits) | 4,510,101 um2 (A), 4,178,701 um2 (B), within 1 um2 | met (R1) | met (R1) |
| Step cycles, two layers | at most 1,080 | 1,057 (R1, bench) | same netlist |
| Cells | about 33,000 | 27,057 synthesized, 37,849 placed with scan, tree and repair (R1) | 37,960 placed (R1) |
| Starting utilization over the L core | 50% (A), 55% (B) | 50.09% (R1, make check-floorplan) | 55.05% (R1, make check-floorplan-b) |
| Static IR drop per rail | 3% | 0.05% (R1) | 0.06% (R1) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | met (R1, routing check) | met (R1) |
| DRC and LVS | clean | clean (R1) | clean (R1) |
| Power on the workload run | not limited | 29.5 mW (R1) | 30.0 mW (R1) |

The IR-drop figure is fed only where the chip's TopMetal2 straps, at the pitch in doc/integration.rst, cross the block's TopMetal1 supply straps.
The sign-off command counts the bounding box, so the utilization over the L-shaped core comes from the project's floorplan stage and check (make check-floorplan, make check-floorplan-b).
The design has no hierarchy of hardened blocks, so the sign-off command's own timing is the flat timing of the block.
Revision B's final netlist is proved equal to A's register by register (make equiv-revisions), and the sign-off frozen check holds B's logic, ports and pin order to A's final layout.
The two skew rows count different things: the sign-off command's figure is taken over the level's registers, and the project's clock report takes the spread over the 5,600 clk registers on the extracted routed wires, with the memories, clocked early on purpose, listed apart (doc/floorplan.rst, section "Clock tree").
The timing exceptions are listed with their reasons and endpoints in doc/floorplan.rst, section "Constraints".

The RTL is frozen at commit 0b7021a (doc/specification.rst, section "RTL freeze").
That freeze follows four findings of a second review of the plan (doc/design_review.rst, findings 13 to 16): header beats are now marked by the weight_first input, rst_n is synchronized on both edges and resets every clk register synchronously, the cell and hidden state is cleared after every reset, and the status handshake waits for that clear.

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
| `make read-views`, `make port-transitions` | reads the hand-off views back as a chip flow does, and reports the input transitions at every corner |
| `make supply-currents` | holds the supply segment currents of the sign-off's IR-drop analysis to the kit's average limits |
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
