# Illiniza-RNN

Illiniza-RNN is the LSTM inference engine of a hearing-aid speech chip, in IHP SG13G2.
Once per audio frame it takes a 128-entry feature vector, runs one time step of a one- or two-layer LSTM whose gate matrices are pruned to bank-balanced sparsity, and streams the last layer's new hidden vector to the gain stage.
Four lanes, one per gate, each read a 64-bit word of four weight entries per cycle from a pair of 512x64 SRAMs, gather their operands from a 384-entry vector file and feed 16 multipliers, so the engine does 16 multiply-accumulates per cycle at 117.6 MHz.
The block is flat, with ten SRAM macros in an L-shaped outline, and ships in two revisions of one netlist: A, and B with its west edge moved in by a 156 um strip.

![Revision A after placement](runs/a_placed.png)

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise, and each names the run in runs/ that made it.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock clk | 8.5 ns | setup WNS +0.735 ns after placement, ideal clocks (A1) | not yet laid out |
| Ring clock ring_clk | 50 ns | met after placement (A1) | not yet laid out |
| Hold, fast corner | 0 ns | not yet run | not yet run |
| Step cycles, two layers | at most 1,080 | 1,057 (testbench, workload run) | same netlist |
| Cells | about 33,000 | 26,916 synthesized, 33,055 placed (A1) | same netlist |
| Starting utilization | 50% (A), 55% (B) | 50.03% (A1) | 54.99% (floorplan derivation) |
| Static IR drop | 3% per rail | not yet run | not yet run |
| Signal layers | Metal1 to Metal5 | held by the floorplan check (A1) | |

The design is not signed off. What stands open is listed in signoff/pending.

## Using it

| Command | What it does |
|---|---|
| `make vectors-check` | regenerates the reference model's vectors and compares them with tests/cases |
| `make bench` | the testbench's nine runs through the sign-off command |
| `make front` | the lock check, the testbench, coverage and the mutants |
| `make place` | synthesis, floorplan, pins, power grid, scan swap and placement of revision A |
| `make check-floorplan` | holds the placed layout to the floorplan targets |
| `make early-a`, `make early-b` | the sign-off command's constraint checks on the placed A and the synthesized netlist |
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI calls is `bash .ci/run`.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst, together with OpenROAD, Yosys, Verilator and KLayout.
Everything that names a vendor tool or holds its commands lives in tools/.
The design has no hierarchy of hardened blocks, so the sign-off command's own timing is the flat timing of the block.

## Documents

- doc/specification.rst: data formats, arithmetic, schedule, memories, clocks and resets
- doc/interface.rst: ports, records, ring register and the outcome of every request conflict
- doc/floorplan.rst: the outline, macros, pins and power grid, with their sizes derived
- doc/design_review.rst: the review findings and the test or run that covers each
- runs/: the table of runs and a record of each run that decided something
