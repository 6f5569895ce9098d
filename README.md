# Illiniza-RNN

Illiniza-RNN is the LSTM inference engine of a hearing-aid speech chip, in IHP SG13G2.
Once per audio frame it takes a 128-entry feature vector, runs one time step of a one- or two-layer LSTM whose gate matrices are pruned to bank-balanced sparsity, and streams the last layer's new hidden vector to the gain stage.
Four lanes, one per gate, each read a 64-bit word of four weight entries per cycle from a pair of 512x64 SRAMs, gather their operands from a 384-entry vector file and feed 16 multipliers, so the engine does 16 multiply-accumulates per cycle at 117.6 MHz.
The block is flat, with ten SRAM macros in an L-shaped outline, and ships in two revisions of one netlist: A, and B with its west edge moved in by a 156 um strip.

<img src="runs/a_routed.png" alt="Revision A, routed" width="420">

## Release 1.5

Release 1.5 is commit 2eff6c5, for both revisions, signed off in release run R9 (runs/release_1_5.rst) from a fresh clone with an empty build folder.
There `make signoff` passed as one command with exit 0 in 2,476 s: it rebuilt both revisions' 1.2 layouts and held them to release run R4's checksums, applied 1.3's ECO and 1.4's fill and held them to R5's and R8's, applied 1.5's fix, and both whole sign-off runs gave SIGNOFF PASS with the release bars on illiniza_a_entry and illiniza_b_entry, with DRC including the kit's extra rules, LVS, the frozen check against 1.4, the goals and the faults; every own check passed or stood open only on its rows.
The power windows and the hand-off views, built and read back, ran in the same clone.

What changed from 1.4, and why: weight_ready, feature_ready and frame_done came from registers with a synchronous reset, computed at edge a + 1 while the synchronized reset was still high, so a weight beat, feature word or frame_start offered then was taken at edge a + 2 by logic that reset at that edge, and the source saw a completed handshake for a transfer that was thrown away (design review, finding 47).
Release 1.5 ANDs each register with the reset synchronizer's output inside its module, so the three ports are low from the value after edge a + 1 and the logic behind them accepts through the same value.
The fix is a patch (eco/reset_entry.patch) that make applies after 1.3's to a copy of the sources, so rtl/ keeps 1.2's RTL, and it is made in metal on 1.4's layouts: three spare multiplexers make the ANDs, the touched nets are routed again on Metal2 and Metal3 with every other net held, and 1.4's fill is trimmed round the new wires.
Metal1 to Metal5 and Via1 to Via4 differ from 1.4 (make masks-1.5), because the nets that lost loads lost their old routes on Metal4 and Metal5 too; the base layers, TopMetal1 and TopMetal2 stay those of 1.4.
How 1.5 was made, the figures of 1.4 and 1.5 side by side, and how to rebuild each release are in doc/release.rst; the ECO's development is run E3 (runs/e3_reset_entry_eco.rst).

Closed: finding 47, by the testbench's check after edge a + 1 of every rst_n, which every run now passes, and an own reset-entry testbench (make entry-reset-bench) that lets rst_n fall while idle, during the feature words and during a weight record, and fails on 1.3's sources; finding 48, the feature phase that the testbench's runs leave out, by the same testbench. Each 1.5 configuration plants three faults, each dropping one AND, and the sign-off's faults check found each caught. The interface now also states when ring_clk may stop, the edges at which feature_ready and frame_done rise, that a frame ends at its last result word, the first address of a record, the status after ring_rst_n and that the step holds at either VLEN.
Open, in plain words: frame_done's output is now B's worst setup path, +0.514 ns (+0.583 ns in 1.4), and B's setup under the fill bound falls to +0.143 ns. The crosstalk bound misses as in 1.4, on the same nets (A setup -1.741 ns, B setup -1.327 ns and hold -0.025 ns), the density deck fails on the same rules and windows, and the workload power, 29.0 mW (A), stays over the 20.0 mW target. Two control mutants survive on 1.5's sources (97 and 110), 346 compare points rest on random cycles, signal electromigration, scan capture and fault coverage were not analysed, and whether a configuration transfer cut by ring_rst_n reaches the core is open.
The sources of 1.2 to 1.4 fail the testbench's new check, so their configurations carry rows in signoff/pending and `make signoff-1.4`, `make signoff-1.3` and `make signoff-1.2` no longer pass as one command from this tree; each release passes from its own commit.

## Release 1.4

Release 1.4 is commit 645190f, for both revisions, signed off in release run R8 (runs/release_1_4.rst) from a fresh clone with an empty build folder.
There `make signoff` passed as one command with exit 0: it rebuilt both revisions' 1.2 layouts and held them to release run R4's checksums, applied 1.3's ECO and held the ECO layouts to R5's, drew the new fill on both, and both whole sign-off runs gave SIGNOFF PASS on illiniza_a_refill and illiniza_b_refill, with DRC including the kit's extra rules (which check the fill's width and spacing), LVS, the frozen check against 1.3, the goals and the faults; every own check passed or stood open only on its rows.
Both `signoff run --release` runs gave SIGNOFF PASS, and the hand-off views, built and read back, and the power windows ran in the same folder.
The run before it, R7 from commit dd2fded, drew byte-identical layouts and passed everything but the mask comparison, which lacked the 1.3 GDS as a prerequisite, so its `make signoff` ended with exit 2; 645190f adds the prerequisite and changes nothing else.

What changed from 1.3, and why: the fill of 1.2 and 1.3 kept 1.0 um from other metal with 2 x 5 um shapes, so it did not fit between the rails of the rows or between the routed wires where the logic gathers. Metal1 to Metal3 stayed under the kit's 35 % over the L itself, the 800 um windows over the logic at the inside corner stayed under 25 % on Metal1 to Metal4, and, since the fill came as close to a clock wire as to any other, B's clk skew under the fill was bounded at 0.315 ns, over the project's 0.300 ns.
Release 1.4 draws the fill of Metal1 to Metal5 again and changes nothing else: every cell, signal and supply wire and via, and the fill of TopMetal1, stay those of 1.3, so only the masks of Metal1 to Metal5 change (make masks-1.4).
The new fill follows the project's own rules (flow/fill_rules.json, each value beside the kit rule it comes from): 0.42 um from other metal, shapes from 1 x 1 to 5 x 5 um, and 2.1 um from every clock wire on its own layer and on the layers above and below it, a distance derived in doc/floorplan.rst from the extraction's coupling tables and the skew margin.
Metal5 was drawn again because a measurement showed that its fill over the Metal4 clock wires took 31 of the 51 ps that the old fill added to B's skew bound (run F2).
How 1.4 was made, the figures of 1.3 and 1.4 side by side, and how to rebuild 1.4, 1.3, 1.2, 1.1 and 1.0 are in doc/release.rst; the fill's development is runs F2 and F3 (runs/f3_refill.rst).

Closed: findings 36 (release 1.3's make signoff, run R6), 37 (density over the L), 38 (the clock keep-away), 40 to 44, and 46 (the mask comparison's prerequisite, run R8). Every metal layer now holds 41 % or more over the L of both revisions, under the kit's 60 % maximum, and every 800 um window of the deck's grid passes over its part inside the L (make density-l). B's clk skew bound under the fill is 0.289 ns and A's 0.222 ns, and the project's clock report on the filled databases is within 0.300 ns. Setup and hold keep their margins under the fill bound. The stricter antenna deck of the sign-off command's closing notes finds nothing on 1.4's GDS.
Open, in plain words: the new crosstalk bound (finding 39), which doubles each data net's coupling to other signal wires for setup and removes it for hold, misses setup by 1.73 ns (A) and 1.33 ns (B) on long result-output and crossbar nets, and hold by 25 ps at one memory input of B; that coupling is between signal wires, which a fill-only release cannot move, so each miss stands in signoff/pending with its victim and aggressor nets for a later metal release. The ECO's branch and the clk skew hold under that bound.
The density deck still fails over the bounding box where the notch empties it: its windows that reach into the notch, and on B Metal2 and Metal3 over the box (33.1 % and 34.1 %, 41.0 % and 42.4 % over the L); Activ stays at 33 % over the L because it is a base layer, and TopMetal2 is the chip's. The workload power is 29.0 mW (A), over the 20.0 mW target, as in 1.3.
Three mutants survive; 346 compare points rest on random cycles; signal electromigration, scan capture and fault coverage were not analysed; and the interface leaves open whether a configuration transfer cut by ring_rst_n reaches the core.

Releases 1.3 (commit 246432b, make signoff in run R6, release runs in R5), 1.2 (commit b09093d, run R4), 1.1 (commit 177ed5c, run R2) and 1.0 (commit 03b9c75, run R1) stay rebuildable from their commits.

## Release 1.3

Release 1.3 is commit 246432b, for both revisions. Its `make signoff` run is R6 (runs/release_1_3.rst), which passed as one command with exit 0 from a fresh clone with an empty build folder: both ECO sign-off runs gave SIGNOFF PASS, every own check passed, both mask comparisons included, and the layouts were byte-identical to those of release run R5. R5, from a fresh clone of the earlier commit c723977 with the same layouts, holds 1.3's release runs, power windows, density, fill bound and hand-off views, and its `make signoff` did not pass as one command, as the next paragraph says; R6's did.
In R5, `make signoff` rebuilt both revisions' 1.2 layouts, found their DEF files byte-identical to those of release run R4, applied the ECO to both and signed off both ECO configurations: both whole sign-off runs gave SIGNOFF PASS on illiniza_a_eco and illiniza_b_eco, with DRC including the kit's extra rules, LVS, the frozen check against 1.2, the goals of no cell added, removed, resized or moved, the fault that removes the fix, mutants and the record. Every own check passed but one: the recipe of the mask comparison used a bash-only construct, so after A's comparison passed B's did not run and `make signoff` ended with exit 2. The recipe is fixed (commit 8b1fc05) and the own checks of the ECO layouts, both mask comparisons included, then passed in the same clone. The first attempt of `make signoff` and of B's release run was stopped by the machine running out of memory, and both were run again in the same clone (runs/release_1_3.rst).
Both `signoff run --release` runs on the ECO configurations gave SIGNOFF PASS; 1.2's power windows, density and fill-timing bound ran on the ECO layouts, and 1.3's hand-off views were built and read back, all in the same folder.

What changed from 1.2, and why: the RTL of 1.1 and 1.2 let the unit-state memory repeat the state clear's last write at every clock edge until the next unit-state load word or frame, because the state unit's clock gate closed on that write (design review, finding 27).
No data changed, but the memory drew about 7.5 mW meanwhile, against the specification's clock gating rule.
Release 1.3 fixes it the way a taped-out block is fixed, in metal and vias alone: the memory's own enable register is ORed into the gate's enable, so the gate passes the one edge at which the enable is cleared.
The fix is a patch (eco/state_gate.patch) that make applies to a copy of the sources, so rtl/ keeps 1.2's RTL and make still rebuilds 1.2.
On each revision's routed 1.2 layout, a spare MUX2 makes the OR and the spare inverter pair nearest the memory buffers its enable on the way; no cell is added, moved or removed, and only the touched nets are routed, on Metal2 and Metal3, with every other net held.
Via1, Metal2, Via2 and Metal3 are the masks that differ from 1.2 (make eco-masks), and the sign-off's frozen check holds the base layers, ports, pins and outline and every layer from Via3 up.
The layout's thread count is now pinned to four, the count that R4 and R5 used, because a layout repeats exactly only at its own count.
How 1.3 was made, the figures of 1.2 and 1.3 side by side, and how to rebuild 1.3, 1.2, 1.1 and 1.0 are in doc/release.rst; the ECO's development is run E2 (runs/e2_state_gate_eco.rst).

Closed: finding 27. `make enable-hold` passes on the patched copy and still fails on 1.2's RTL, the unit-state memory now makes 1,536 writes in the workload run as in 1.0, and over the testbench's resets run its accesses fall from 9,552 to 8,183. Both ECO layouts keep 1.2's base layers, ports, pins, outline and every layer from Via3 up, B's ECO netlist is proved equal to A's, every scan chain shifts on both, and setup, hold, the port budgets, the clk skew limit, the 1,057 step cycles, the outline, IR drop, supply currents, DRC and LVS, coverage, mutants, the hand-off views read back and the idle power all hold (the table below).
Open or not checked, in plain words: the new OR sits on the gate enable's path from frame_start, which is now each revision's worst setup path: +0.398 ns on A and +0.583 ns on B, 46 and 29 ps below 1.2's worst; the slack lost from 1.1 to 1.2 was traced to 1.2's clock tree change (doc/release.rst).
The workload power is 29.0 mW (A), over the 20.0 mW target, as in 1.2, and the fix saves only 2 uW of it, because the repeated writes came before the first frame; it stands in signoff/pending. The density rows of 1.2 stand on the ECO layouts, and B's clk skew bound under the fill is 0.315 ns against the project's 0.300 ns, as in 1.2 (pending). The stricter antenna deck was not run on 1.3's GDS, and crosstalk on the ECO's 400 um branch was not analysed.
The density rows' fill spacing of 1 um and its 5 x 2 um shapes are the fill setting's, not the kit's limit (the kit allows fill 1.0 um wide at 0.42 um from other metal), and a denser fill, which would remake every metal mask, was not tried.
Three mutants of 1.2 survive in the same places; 346 compare points rest on random cycles; crosstalk, signal electromigration, scan capture and fault coverage were not analysed; and the interface leaves open whether a configuration transfer cut by ring_rst_n reaches the core.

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

Figures are the sign-off command's and the own checks' from release run R9 (release 1.5), at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner (1.32 V, -40 C) for hold, in both modes, unless the row says otherwise.
Power is at the typical corner on the testbench's workload run, with every memory counted at its accesses.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock clk, setup slack | 8.5 ns period, 0.25 ns uncertainty | +0.408 ns (+0.398 in 1.4) | +0.514 ns (+0.583 in 1.4) |
| Hold slack, every mode and corner | 0 ns or more, 0.05 ns uncertainty | +0.136 ns | +0.135 ns |
| Ring clock ring_clk | 50 ns, asynchronous, 1 ns uncertainty | met (slack check) | met |
| Scan shift, setup and recovery slack | 25 MHz on both clocks | +10.56 ns | +10.79 ns |
| Port budgets, at the mean clock arrival | as the limits give | met, port skew 0.088 ns | met, port skew 0.076 ns |
| Clock insertion delay and skew (sign-off command) | no limit in the specification | 2.19 ns mean, skew 0.185 ns | 2.23 ns mean, skew 0.251 ns |
| clk skew among registers, gates apart (project clock report, extracted with the fill) | 0.300 ns, the project's own | 0.237 ns (0.239 in 1.4) | 0.275 ns |
| Setup, hold and clk skew with a bound on the fill (make entry-fill-timing) | as above | +0.150, +0.123, 0.221 ns (+0.310 setup in 1.4) | +0.143, +0.119, 0.289 ns (+0.494 setup in 1.4) |
| Setup, hold and clk skew with a bound on crosstalk (make entry-crosstalk-bound) | as above, the project's own | -1.741 ns, over (pending); +0.024, 0.234 ns | -1.327 ns and hold -0.025 ns, over (pending); skew 0.282 ns |
| Power, idle window | at most 2.0 mW | 1.32 mW | 1.25 mW |
| Power, whole workload run | at most 20.0 mW, set in 1.1 | 29.0 mW, over (pending) | 28.8 mW, over (pending) |
| Power, four frames | reported | 68.6 mW | 68.1 mW |
| Static IR drop per rail, workload and frames | 3% | 0.03% and 0.09% (worst rail) | 0.04% and 0.06% |
| Supply currents at the frame power | the kit's average limits | 15.8% of the limit | 17.1% of the limit |
| Outline (die area goal of the limits) | 4,510,101 um2 (A), 4,178,701 um2 (B), within 1 um2 | met | met |
| Step cycles, two layers | at most 1,080 | 1,057 (bench) | same netlist |
| Cells | about 33,000 | 27,190 synthesized from the patched sources of 1.5 (27,150 in 1.3 and 1.4), 39,051 placed with scan, tree, repair and 876 spares | 38,844 placed |
| Starting utilization over the L core | 50% (A), 55% (B) | 50.13% without the spares (make check-floorplan), 50.45% with them | 55.10%, 55.45% with the spares |
| Spare cells | a cluster within about 150 um of every row point | 73 clusters, 143 um at most; 3 spares used by the 1.3 ECO, none by 1.4, 3 by 1.5 | the same 73, 146 um at most; 6 used |
| Metal fill, global density over the L (bounding box) | the kit's density rules | Metal1 to Metal5 44.1 to 47.5% (36.1 to 38.9%), TopMetal1 40.6% (33.3%), Activ 33.2% (27.2%) | Metal1 to Metal5 41.0 to 45.5% (33.0 to 36.7%), TopMetal1 40.5% (32.7%), Activ 33.6% (27.1%) |
| Density over the L, window by window (make entry-density-l) | 35 to 60 % per layer, 25 to 75 % per 800 um window | pass, lowest window 29.3 % | pass, lowest window 28.6 % |
| Density rules (make entry-density) | the kit's rules | pass but the 8 rules listed in signoff/pending, which the notch, Activ and TopMetal2 decide | pass but 10 such rules |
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
Releases 1.3 and 1.5 change its function only by the patches in eco/, which make applies to a copy; rtl/ keeps 1.2's RTL. Release 1.4 changes only the metal fill.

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
| `make enable-hold`, `make enable-hold-eco` | finds memory accesses whose enable a stopped port clock holds, in the testbench's workload and resets runs, on rtl/ (1.2, where it fails on the unit-state memory; `make enable-hold-release` expects that) or on the patched copy of 1.3 (where it passes) |
| `make eco-sources`, `make eco-synth`, `make eco-front` | applies eco/state_gate.patch to a copy of rtl/ in build/eco, synthesizes it with 1.2's settings, and runs the testbench, coverage and mutants on it |
| `make eco-layout`, `make eco-layout-b` | release 1.3's metal-only ECO on each revision's rebuilt 1.2 layout, held first to run R4's checksums |
| `make eco-checks`, `make eco-masks` | the own checks on the ECO layouts, and the list of masks that differ from 1.2's |
| `make eco-power-windows`, `make eco-density`, `make eco-fill-timing`, `make eco-handoff`, `make eco-read-views` | the power windows, density, fill timing and hand-off views of 1.2, on the ECO layouts |
| `make power-windows` | the sign-off's power, IR drop and goals over the idle window, the four frames and the whole workload run of both revisions, with the memories' sum and the supply currents at the frame power |
| `make power-breakdown` | sums the sign-off's power report by unit and by kind |
| `make memory-power`, `make memory-accesses` | holds each run's memory power to the access table, and rebuilds that table from the testbench's workload run |
| `make density` | the kit's density rules on both revisions' filled GDS, each in a sign-off configuration of its own |
| `make check-topmetal2` | holds both final GDS files to no TopMetal2 shape |
| `make fill-timing` | setup, hold and clk skew with a bound on the fill's capacitance, which the sign-off's extraction leaves out |
| `make spare-eco` | rehearses a metal-only fix on the spare cells on copies of A's layout, with the frozen base-layer check |
| `make handoff`, `make handoff-b` | GDS, LEF, timing views, netlist, SPEF and constraints of each revision |
| `make refill-layout`, `make refill-layout-b` | release 1.4's fill of Metal1 to Metal5, drawn again on each revision's 1.3 layout, held first to run R5's checksums |
| `make refill-checks`, `make masks-1.4` | the own checks on the 1.4 layouts, and the list of masks that differ from 1.3's |
| `make density-l`, `make refill-density` | each metal layer and every 800 um window of the density deck's grid over its part in the L, and the kit's density rules on both 1.4 GDS files |
| `make refill-fill-timing`, `make crosstalk-bound` | setup, hold and clk skew of the 1.4 layouts with a bound on the fill's capacitance, and with a bound on coupling |
| `make refill-power-windows`, `make refill-handoff`, `make refill-read-views` | the power windows of the 1.4 layouts, and their hand-off views, with the parasitics as a pair, read back |
| `make entry-sources`, `make entry-synth`, `make entry-front` | applies release 1.3's patch and eco/reset_entry.patch to a copy of rtl/ in build/entry, synthesizes it with 1.2's settings, and runs the testbench, coverage and mutants on it |
| `make entry-resets`, `make entry-reset-bench`, `make entry-reset-bench-release` | the testbench's runs that meet rst_n on the patched copy, the own reset-entry testbench on it, and the same testbench on 1.3's sources, where it must fail |
| `make entry-layout`, `make entry-layout-b` | release 1.5's metal-only fix on each revision's rebuilt 1.4 layout, held first to run R8's checksums |
| `make entry-checks`, `make masks-1.5` | the own checks on the 1.5 layouts, and the list of masks that differ from 1.4's |
| `make entry-power-windows`, `make entry-handoff`, `make entry-read-views` | the power windows of the 1.5 layouts, and their hand-off views, with the parasitics as a pair, read back |
| `make signoff` | release 1.5: both revisions' 1.2 layouts from a clean checkout, 1.3's ECO, 1.4's fill and 1.5's fix on both, the sign-off command on both 1.5 configurations side by side with the release bars, then the own checks |
| `make signoff-1.4` | release 1.4's sign-off of both refilled layouts, with its own checks, from the same tree |
| `make signoff-1.3` | release 1.3's sign-off of both ECO layouts, with its own checks, from the same tree |
| `make signoff-1.2` | release 1.2's sign-off of both revisions from the same tree |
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
