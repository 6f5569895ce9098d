# Illiniza-RNN

Illiniza-RNN is the LSTM inference engine of a hearing-aid speech chip, in IHP SG13G2.
Once per audio frame it takes a 128-entry feature vector, runs one time step of a one- or two-layer LSTM whose gate matrices are pruned to bank-balanced sparsity, and streams the last layer's new hidden vector to the gain stage.
Four lanes, one per gate, each read a 64-bit word of four weight entries per cycle from a pair of 512x64 SRAMs, gather their operands from a 384-entry vector file and feed 16 multipliers, so the engine does 16 multiply-accumulates per cycle at 117.6 MHz.
The block is flat, with ten SRAM macros in an L-shaped outline, and ships in two revisions of one netlist: A, and B with its west edge moved in by a 156 um strip.

<img src="runs/a_routed.png" alt="Revision A, routed" width="420">

## Targets and results

Both revisions pass the sign-off command, and every project check passes: `make signoff` from a clean checkout gave SIGNOFF PASS on illiniza_a and illiniza_b and passed the own checks (run S6 in runs/s4_signoff.rst, after runs S4 and S5 on the same layouts).
Figures are the sign-off command's, at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner (1.32 V, -40 C) for hold, in both modes, unless the row says otherwise.
Each names the run in runs/ that made it.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock clk, setup slack | 8.5 ns period, 0.25 ns uncertainty | +0.632 ns (S4) | +1.053 ns (S4) |
| Hold slack, every mode and corner | 0 ns or more, 0.05 ns uncertainty | +0.121 ns (S4) | +0.117 ns (S4) |
| Ring clock ring_clk | 50 ns, asynchronous, 1 ns uncertainty | met (S4, slack check) | met (S4) |
| Scan shift, setup and recovery slack | 25 MHz on both clocks | +11.08 ns (S4) | +10.34 ns (S4) |
| Port budgets, at the mean clock arrival | as the limits give | met, port skew 0.224 ns (S4) | met, port skew 0.127 ns (S4) |
| Clock insertion delay and skew | no limit in the specification | 2.00 ns mean, skew 0.348 ns (S4) | 2.00 ns mean, skew 0.267 ns (S4) |
| Step cycles, two layers | at most 1,080 | 1,057 (testbench workload run) | same netlist |
| Cells | about 33,000 | 27,093 synthesized, 38,217 placed with scan, tree and repair (S4) | 37,905 placed (S4) |
| Starting utilization over the L core | 50% (A), 55% (B) | 50.10% (floorplan stage) | 55.06% (floorplan stage) |
| Static IR drop per rail | 3% | 0.05% (S4) | 0.08% (S4) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | met (S4, routing check) | met (S4) |
| DRC and LVS | clean | clean (S4) | clean (S4) |
| Power on the workload run | not limited | 30.1 mW (S4) | 30.0 mW (S4) |

The IR-drop figure is fed only where the chip's TopMetal2 straps, at the pitch in doc/integration.rst, cross the block's TopMetal1 supply straps.
The sign-off command counts the bounding box, so the utilization over the L-shaped core comes from the project's floorplan stage and check (make check-floorplan, make check-floorplan-b).
The design has no hierarchy of hardened blocks, so the sign-off command's own timing is the flat timing of the block.
Revision B's final netlist is proved equal to A's register by register (make equiv-revisions), and the sign-off frozen check holds B's logic, ports and pin order to A's final layout.
The project's clock report holds the clk skew among registers to 0.300 ns at every corner, and both revisions keep within it (0.296 ns in A and 0.225 ns in B at the slow corner, on wires estimated from placement, so A has only 4 ps to spare).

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
| `make scan-sim`, `make xcheck`, `make clock-report`, `make compare-pins` | the project's own checks of scan chains, reset, clock tree and kept pins |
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
