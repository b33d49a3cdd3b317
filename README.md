# Jericho-PKE

Jericho-PKE is a residue-checked Montgomery exponentiation engine for RSA moduli of 1024 to 4096 bits, hardened as one flat block on IHP SG13G2 at 133 MHz with six SRAM macros. Every limb step of every multiply is checked modulo 255, and a failed check replays the affected pass from the idle product bank. Release 1.1 adds a lock on the checker's fault injection, made as an ECO on the routed database of release 1.0. Jericho-PKE4 is the same block with four elements, for hosts that need a 2048-bit multiply within 4,500 cycles as it stands. Release 1.2 and Jericho-PKE4 carry the mends of four RTL defects and a Metal5 grid over every macro, each laid out afresh.

![Routed layout: macro strips north and south, exponent macro west, operand macro east](doc/layout_route.png)

The routed design of release 1.0 (f89b05c, frozen RTL 1f2f485) after its eco stage (`make picture_route`). The north strip holds the modulus and ladder memories, the south strip the two product banks, the turned exponent memory sits on the west edge and the operand memory stands upright on the east edge, pins facing west, with the element chain in the band between them. `doc/layout_place.png` shows the same design placed.

## Release 1.2 and Jericho-PKE4: defect mends

Four RTL defects were found at the ports of release 1.1 and Jericho-PKE4, and the power grid left the two turned macros without the Metal5 grid that the requirements ask for (`runs/eco2.rst`):

- A job that met its second mismatch left its head and copy reading the banks while its zero beats streamed, so a job started right after it could compute a wrong result reported as good. The faulted job's units now stop.
- DONE, FAULT, ERROR and the injection-fired event raised in the cycle before a core reset's clearing edge could be lost. They now keep their two-cycle hold through the reset.
- `op_ready`, `res_valid`, the AXI readies and valids and `irq` could still take a transfer at the edge that clears the logic behind them. They are now gated with their reset's synchroniser.
- A START of a longer job read one result word past the previous job's, which used up a STREAM 9 injection. The result stream now ends with its last beat.
- `eco/eco2/pdn.tcl` lays a Metal5 strap on each supply pin column of `u_mem_exponent` and `u_mem_operand`, and `check_macro_grid` fails unless every macro has a joined Metal5 grid.

The released `rtl/`, `tb/` and flow stay as they are. `eco/eco2/rtl.patch` and `eco/eco2/tb.patch` apply after ECO 1's patches, each defect has a bench test that fails without the mend (runs `restart`, `reset_events`, `resets` and `lengths`), and both configurations take them. Release 1.2 (`signoff/jericho_pke_eco2.toml`) is a new run of the release's stage scripts on the mended sources with the new grid stage (`eco/eco2/eco2.mk`), since the RTL change is too large for a gate-level ECO and the new straps lie where release 1.1 routes signals. Jericho-PKE4 is built by its own stages as before, with the mended sources and the same grid stage. ECO 1's scripts stay in the build, since `make signoff` still rebuilds release 1.1 against its checksums.

Both mended layouts were first built by the scripts of d508c17, and each failed `signoff` on one electrical limit (`runs/eco2.rst`). Release 1.2's tree stage, the release's, left all 32 leaf buffers of `cfg_clk` on one root buffer (fanout 32, limit 8); its own tree stage, `eco/eco2/cts.tcl`, now runs the release's with the derivative's split of clock nets over eight loads right after the tree builder. The derivative's placer had left the operand SRAM's clock gate 302 um from the SRAM's clock pin, whose edge then slewed 0.630 ns against 0.595; its tree stage now puts each SRAM's clock gate beside its clock pin before the tree is built (0.087 to 0.107 ns at the six pins). Both layouts were built again from their tree stages by the scripts of da32afc in one build folder, which also held releases 1.0 and 1.1 as rebuilt from bfb8b4d's unchanged scripts (equal to their checksums). `make signoff SIGNOFF_FLAGS=--record THREADS=4` in that folder on c90460d passed every own check on all four layouts and signed off releases 1.0 and 1.1 again; release 1.2 was signed off after `signoff/pending` was emptied (4072240), and the derivative on 8c12427, at 12 job slots (below):

| Figure | Release 1.2 | Jericho-PKE4 |
|---|---|---|
| Setup at slow, hold at fast, func | +0.107 ns, +0.067 ns | +0.154 ns, +0.052 ns |
| Shift setup at slow | +19.63 ns | +19.56 ns |
| Utilization after routing, placed cells | 62.4%, 41,655 | 62.7%, 48,815 (476 spares among them) |
| Carry loop, worst (`report_carry_loop`) | +0.423 ns, single-cycle | +1.012 ns, single-cycle in all four elements |
| Power at typical, IR drop | 63.9 mW, 0.073% | 73.0 mW, 0.069% |
| DRC, LVS | 0, clean | 0, clean |
| Bench, coverage | 13 of 13, 99.8% of lines and 99.6% of branches | 13 of 13, 4,440 cycles for a 2048-bit multiply |
| Own checks | all 13 pass | all 18 pass, all 1,210 clock nets keep their detailed-routed wires |
| `signoff` | `SIGNOFF PASS jericho_pke_eco2: 29 passed` | `SIGNOFF PASS jericho_pke4: 29 passed` |

`make signoff` itself ended in failure on that run, since its runs of release 1.2 and the derivative were stopped after they had failed `electrical` only on the emptied pending rows. The derivative's `rtl` then failed in three full `signoff` runs at 4 job slots (`-j 4`), on 4072240 and 8c12427, with the same figures (621 of 5,815 registers and the read enables of four SRAMs reported different), while every `--only` run that left out the DRC and LVS decks passed it on the same files. In the failing runs `rtl` waited 40 to 50 minutes for a slot for its third reading of the RTL while the DRC decks held all four, and paired the registers from its first two readings. At 12 slots the full run on 8c12427 passed every check, with the same figures as the failing runs (`runs/eco2.rst`, The derivative's `rtl` and the job slots). `make signoff` therefore runs the derivative's sign-off with 12 slots (`PKE4_SIGNOFF_THREADS`). The files judged are the same at both slot counts, so the verdict follows the slots; the Open list below keeps that.

## Jericho-PKE4 (release 2.0)

Jericho-PKE4 is release 1.2 built with four elements, the count that the specification plans, where the other releases have three. It has the same top module, ports, registers and modes, LOCK included, and CONFIG reports four elements. `pke4/sources.sh` writes its sources under `build/pke4/src` from the locked `rtl/` and `tb/` with ECO 1's patches, the defect mends, the element count and the derivative's own `pke4/rtl.patch`, and stops if an edit changes nothing. That patch makes the product-bank bits constants, since every pass count is even at four elements and synthesis dropped their registers, which `rtl` could then not pair. Its stages are the files in `pke4/`, which call the release's stage scripts where the step is the same, and it is signed off by `signoff/jericho_pke4.toml` against its own locked limits. The flow files that build releases 1.0 and 1.1 are unchanged (`git diff c265b77 -- flow eco/eco1/*.tcl eco/eco1/*.patch` is empty), and `make signoff` compares their rebuilt final DEF and netlist with the checksums in `signoff/release_checksums.txt`.

`make signoff SIGNOFF_FLAGS=--record THREADS=5` ran on bfb8b4d in a fresh clone with an empty build folder and an empty HOME. It rebuilt releases 1.0 and 1.1 equal to their checksums (all four files match) and the derivative's layout with the figures below, and every own check passed on release 1.0's and release 1.1's layouts. On the derivative's, `check_views` and its negative test failed before they ran: the spare list was named by a relative path while its make rule names it by an absolute one, so make found no rule to write it (mended in e805b9f). The three `signoff` runs were stopped during their DRC decks, so that the machine could build the mended layouts, and release 2.0 is therefore not signed off. The derivative now carries the defect mends. Its mended layout of da32afc is signed off (`SIGNOFF PASS jericho_pke4: 29 passed`, 8c12427, section above), in a build folder that kept the stages whose inputs had not changed. The one `make signoff` from an empty build folder that release 2.0 asks for has not run on it.

`doc/pke4_place.png` and `doc/pke4_route.png` show its layout placed and routed, with the release's arrangement in the larger outline.

| Target (specification) | Jericho-PKE4 before the mends (layout of 4132887, and of bfb8b4d with the same figures) | Release 1.0 |
|---|---|---|
| Elements, 2048-bit multiply at most 4,500 cycles unscaled | 4 elements, 4,440 cycles | 3 elements, 5,902 cycles (4,426.5 scaled) |
| Identical cycle counts for the two 1024-bit workload jobs | 23,656 and 23,656 | 31,408 and 31,408 |
| About 30,000 placed cells, ceiling 60,000 | 48,376 placed cells (476 spares and their 204 ties among them), 39,054 synthesized cells without buffers; `size` passes | 40,720 placed, 33,059 logic |
| Outline at 53% starting utilization, width 1.6 x height | core 1,754.40 x 1,096.20 um (1,923,173 um2), die 1,774.56 x 1,118.88 um; start 52.7%, 62.5% after routing | core 1,675.68 x 1,047.06 um, 61.8% after routing |
| 133 MHz at every corner with OCV, both modes | `slack` passes: setup +0.098 ns at slow and hold +0.051 ns at fast in func, shift setup +19.74 ns; carry loop +0.687 ns at worst, single-cycle in all four elements; clock means 30 ps apart at slow and 10 ps at fast (`report_clock_trees`) | setup +0.167 ns, hold +0.058 ns |
| Power at typical, workload | 73.0 mW (`power` passes), 53.1 mW internal and 19.9 mW switching, 21.4 mW of it in the clock trees | 63.6 mW |
| Static IR drop within 3% per rail | 0.087% on VSS (1.04 mV) and 0.067% on VDD, fed over the TopMetal1 pin straps | 0.064% |
| Signals on Metal1 to Metal5, nothing on TopMetal2, DRC 0 and LVS | `routing`, `antenna`, `grid` and LVS pass, TopMetal2 empty (`check_top_metal`); DRC 0 | DRC 0, LVS clean |
| RTL and netlists | `rtl` (18,845 points, 1 on random cycles), `equiv`, `gatesim` and `bench` pass; mutants 29 of 30 and 16 of 20, coverage 99.8% of lines and 99.6% of branches | the same checks pass |

The derivative also takes the flow changes that release 1.0's records call for and that a released database cannot take (`runs/pke4.rst`):

- The tree stage hangs every register on a leaf buffer (37 registers that the tree builder left on trunk nets on this layout), cuts clock nets over eight loads, routes all 325 trunk nets on a rule at twice each layer's spacing, and places 68 clusters of spare cells (476 cells, 1.0%) in free sites after the chains and trees, with their supplies joined before they are marked do-not-touch.
- Every repair round after detailed routing is an ECO, which routes again only the nets whose pins changed, and every clock wire stays as routed. The router routes again every net on a non-default rule in each run, which is what moved 32 clock nets in ECO 1, so the rounds hold the rule off the kept nets while they route. Antenna repair takes out the wires of every net on a cell that gets a diode, clock nets included, so the rounds give a clock net whose pins are unchanged its wire back before the router runs. On this layout all 1,214 clock nets keep their detailed-routed wires. Each round runs in a session of its own, and the rounds after the first leave setup repair out, since every setup move there crashed OpenROAD.
- Each change has an own check with a spoiled input that it rejects: `make pke4_check_trunk_registers pke4_check_trunk_rule pke4_check_spares pke4_check_clock_wires pke4_checks_negative`.

`make pke4_gds` and then `make views_pke4` write the views to `build/views_pke4` with the spare-cell list `jericho_pke_spares.txt` (`doc/integration.rst`). The spare flops' clock pins are tied low, so OpenSTA reports them unclocked with the delivered constraints, and `check_views` accepts an unclocked pin only on a listed spare flop.

## Release 1.1

Release 1.1 is commit c265b77. It is release 1.0 with ECO 1, which adds LOCK, bit 31 of INJECT, so that boot firmware can close fault injection after its self-test until the next cfg reset (`doc/interface.rst`, design review row R16). The released RTL, testbench and flow are unchanged and still build release 1.0's database byte for byte. The RTL and testbench changes are patches in `eco/eco1/`, applied to a copy, and the ECO is a script on release 1.0's final database (`eco/eco1/eco.tcl`, `eco/eco1/eco_route.tcl`), signed off by `signoff/jericho_pke_eco1.toml` against the same locked limits.

`make signoff SIGNOFF_FLAGS=--record THREADS=7` ran on c265b77 in a fresh clone with an empty HOME and ended, with every own check passing on both layouts (22 of 22), with

    SIGNOFF PASS jericho_pke: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jericho_pke_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

(`runs/signoff.csv`, `runs/eco1.rst`). `frozen` passed against release 1.0's final database, and `lock` compared both configurations with the locked files. The clone's build folder was empty when it was made at 2218e05, which built release 1.0 to the GDS in 1 h 50 min. The clone was then moved on to c265b77, whose release stages have the same inputs, so they were kept by their content checksums, and `make signoff` built ECO 1 and ran every check in 2 h 10 min. That release database equals byte for byte the one of the release 1.0 run. Later commits change only documents, run records and the picture script.

![Register file after ECO 1, the 21 new cells in red](doc/layout_eco1.png)

| Figure (ECO 1) | Result | Goal or limit |
|---|---|---|
| Cells added, removed, resized, moved (`frozen`) | 21, 0, 0, 0 | 21, 0, 0, 0 at most |
| Nets rerouted (`frozen`) | 114 (52 with changed pins, the rest moved by the router at their pins: `runs/eco1.rst`) | 114 at most |
| Ports, pins, pin order, outline, placement, clock tree (`frozen`) | unchanged; the one clock-tree change is the new sink, LOCK, on an existing `cfg_clk` leaf | kept |
| Setup and hold, worst over corners and modes | setup +0.167 ns, hold +0.058 ns, shift setup +19.67 ns; through the new cells +0.55 ns setup, +0.24 ns hold | 0 ns |
| Equivalence with the patched RTL's synthesis | `equiv` proves the ECO netlist equal to the patched RTL synthesized by the release's script; `rtl` and `gatesim` pass | |
| Bench run `lock`, coverage, mutants | `lock` passes; 99.8% of lines, 99.6% of branches; 28 of 30 and 15 of 20 mutants | 90%, 26 of 30, 14 of 20 |
| Scan | chain 0 (`cfg_clk`) 160 flops, every chain shifts (`make scan_shift`) | |
| Cells, power, IR drop, DRC | 40,741 placed cells, 61.8%; 63.6 mW; 0.064%; DRC 0, LVS clean | |

`runs/eco1.rst` records the change cell by cell, the rerouted nets, the timing before and after, and what failed on the way. `doc/release_1_1.rst` gives the release notes and the known weak points.

To build the views of release 1.1, run `make signoff` (or `make eco1_gds` for the layout alone), then `make views`: they land in `build/views`. For release 1.0, run `make gds`, then `make views_1.0`, which writes `build/views_1.0`. `doc/integration.rst` describes the views and the register change.

## Release 1.0

Release 1.0 is commit f89b05c. `make signoff SIGNOFF_FLAGS=--record THREADS=8` ran on it in a fresh clone with an empty build folder and an empty HOME, built the layout from the sources, passed every own check and ended, in both modes, with

    SIGNOFF PASS jericho_pke: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(`runs/signoff.csv`, `runs/routing.rst`). The clone had no lock copy beside it, so its lock check compared nothing; `signoff run --only lock` passes in this checkout, whose locked limits and configuration are those of f89b05c. The clone was made at 382abe6 and moved on to f89b05c while the eco stage ran. That commit only empties `signoff/pending`, which no flow stage reads. `signoff run --release` on the same build also ended SIGNOFF PASS (29 passed, every recorded figure within 2%; its DRC leaves out the kit's extra rules above 10,000 cells, which the `make signoff` run included). Nothing was open for it: `signoff/pending` was empty at f89b05c. `doc/release.rst` gives the release notes, the known weak points and the items that only the project's own scripts check.

To build the hand-off views of release 1.0, check out f89b05c or later, run `make gds`, then `make views_1.0` (up to release 1.0 it was `make views`). The views are checked by `make check_views`; `doc/integration.rst` describes each of them.

## Targets and results

The targets of release 1.0 against its own run. Every figure comes from the release run on f89b05c unless its row names another. Release 1.1's figures are in the table above and in `runs/signoff.csv` under `jericho_pke_eco1`.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 133 MHz, 7.518 ns at the slow corner with OCV, both modes | setup +0.167 ns, hold +0.058 ns (worst over all corners and both modes); shift mode setup +19.67 ns | `make signoff`, f89b05c |
| 2048-bit multiply at most 4,500 cycles with four elements, scaling as 1/elements | 5,902 cycles with three elements, 4,426.5 scaled; 4,440 with four elements, 3,648 with five against 3,600 (`make elements`, a listed miss) | bench `mul2048`, f89b05c; `make elements`, 598639f |
| Identical cycle counts for the two 1024-bit workload jobs | 31,408 and 31,408 | bench `workload`, f89b05c |
| About 30,000 placed cells, at most 60,000 | 40,720 placed cells (1,113 of them tie cells), 33,059 logic cells | `make signoff`, f89b05c |
| Outline at 53% starting utilization, width 1.6 x height | core 1,675.68 x 1,047.06 um (1,754,538 um2), die 1,695.84 x 1,069.74 um (1,814,108 um2), 61.8% utilization after routing | `make signoff`, `make report_utilization`, f89b05c |
| Carry loop single-cycle at the slow corner with OCV | +0.584 ns worst, 54 endpoints in three elements, all captured one period after launch | `make report_carry_loop`, f89b05c |
| Clock trees within 150 ps of each other, fanout at most 8 | mean arrivals 46 ps apart at slow and 23 ps at fast, no net over 8 loads; clock-pin slew 42 ps at typical at most (limit 150) | `make report_clock_trees`, `make signoff`, f89b05c |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | 0 um of wire above Metal5, 0 shapes on TopMetal2; DRC 0, LVS, routing and antenna clean | `make signoff`, `make check_top_metal`, f89b05c |
| Static IR drop within 3% per rail | 0.064% (0.77 mV) at 63.6 mW, fed over the TopMetal1 pin straps | `make signoff`, f89b05c |
| Electrical limits of the kit | no slew, load or fanout miss | `make signoff`, f89b05c |
| Full scan, eight chains | 5,131 flops on 8 chains, every chain shifts | `make scan_shift`, f89b05c |
| Testbench on RTL and netlists | every run passes on the RTL, the synthesised and the final netlist; `rtl` and `equiv` pass | `make signoff`, f89b05c |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 15 of 20 (`runs/mutants.rst`) | `make signoff`, f89b05c |
| Coverage, 90% of lines and branches | 99.8% of lines, 99.6% of branches | `make signoff`, f89b05c |
| Hand-off views | GDS, abstract LEF (1,695.84 x 1,069.74 um, 187 pins), Liberty at slow and fast (262 arcs each), SPEF, netlist, SDC with every budget as a number, pin map and scan chain lists; `check_views` passes | `make views` within `make signoff`, f89b05c |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Tests the Python reference model and the committed vectors (pytest) |
| `make cases` | Writes the testbench vectors into `tests/cases` from the model |
| `make model` | Runs the Murphi models of the replay protocol (outside CI, installs rumur) |
| `make bench` | Runs `signoff` on the sources: lock, design and testbench |
| `make mutants` | Adds the mutation check to `make bench` |
| `make synth floorplan pdn place` | Synthesis with OpenROAD-flow-scripts, then the block's own floorplan, power grid and placement stages |
| `make cts grt` | Clock trees with setup and hold repair, then global routing with repair and antenna diodes |
| `make route eco final gds` | Detailed routing on Metal1 to Metal5, repair on the routed layout (one full round, then ECO rounds on parasitics extracted from a copy), the final database, DEF and netlist, and the GDS streamed by KLayout |
| `make views` | The hand-off views of release 1.2 in `build/views` from its layout (`make views_1.1`, `make views_1.0`: releases 1.1 and 1.0 in `build/views_1.1` and `build/views_1.0`): GDS, abstract LEF, Liberty at slow and fast, SPEF, netlist, constraints with every budget as a number, pin map and scan chains, checked by `make check_views` (`doc/integration.rst`) |
| `make signoff` | Builds release 1.0, release 1.2 and the derivative side by side up to the GDS and ECO 1 on release 1.0's final database, compares the rebuilt releases 1.0 and 1.1 with their committed checksums, runs the project's own checks and their negative tests on all four layouts (the grid check on the two mended ones), then `signoff run` of the four configurations in both modes, side by side; `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make eco2_sources eco2_synth eco2_place ... eco2_gds` | Release 1.2: the mended RTL and testbench under `build/eco2/src`, their synthesis by the release's settings, and the release's stages with the new grid stage into `build/eco2` |
| `make eco2_bench eco2_mutants eco2_early eco2_check_floorplan own_checks_eco2` | `signoff` on release 1.2's sources, its early run, its floorplan check and its own checks |
| `make check_macro_grid` | The Metal5 grid over every macro on `GRID_DATABASE` (default: the checked layout), with `check_macro_grid_negative` |
| `make eco1_sources eco1_synth eco1 eco1_gds` | ECO 1: the patched RTL and testbench under `build/eco1/src`, their synthesis by the release's settings, the ECO on release 1.0's final database, and its GDS |
| `make eco1_bench eco1_mutants` | `signoff` on the patched sources: lock, design and bench, then coverage and mutants |
| `make own_checks_1.0 own_checks_eco1` | The project's own checks alone, on release 1.0's or the ECO's layout: scan shift, four-state reset, carry loop, clock trees, utilization, TopMetal2, hand-off views |
| `make pke4_sources pke4_synth pke4_place pke4_cts pke4_grt pke4_route pke4_eco pke4_final pke4_gds` | Jericho-PKE4: its sources under `build/pke4/src`, synthesis by the release's settings, and its stages into `build/pke4` |
| `make pke4_bench pke4_mutants pke4_early pke4_check_floorplan` | `signoff` on the derivative's sources, its early run and its floorplan check on the placed database |
| `make own_checks_pke4` | The release's own checks on the derivative's layout, with its four flow checks and their spoiled inputs |
| `make views_pke4` | The derivative's hand-off views and spare-cell list in `build/views_pke4` |
| `make pke4_trunk_rule_cost pke4_trunk_rule_routed_cost` | The global route, and then the detailed route and extracted timing, of a copy without the trunk rule, beside the derivative's (`runs/pke4.rst`) |
| `make elements` | Runs the testbench at NUM_ELEMENTS 4 and 5 against the cycle formula and the scaled limit (outside CI, about 2 minutes; `runs/element-count.rst`) |
| `make picture` | Writes `doc/layout_place.png` from the placed database (`make picture_eco1`: `doc/layout_eco1.png`; `make pke4_picture pke4_picture_route`: `doc/pke4_place.png`, `doc/pke4_route.png`) |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

CI runs `.ci/run`: the model tests, `signoff` on the sources (lock, design, bench, coverage and mutants), `signoff` on release 1.2's and the derivative's sources (lock, design, bench and coverage), the placement of releases 1.0 and 1.2 and of the derivative with their floorplan checks and early runs, the grid check on the two mended placements and its rejection of release 1.0's grid, and the release's negative floorplan test. A dry run in a clean clone with an empty HOME passed all 21 steps in about 11 minutes on 4072240, beside one `signoff` run. The derivative's mutants run outside CI (`make pke4_mutants`), since they take eight minutes. `make signoff` runs outside CI. From an empty build folder at THREADS=8 it took 2 h 51 min for the release: 95 minutes to the GDS (detailed routing 30, the eco stage 47), the own checks, and `signoff`, whose DRC decks alone took 67 minutes.

Required tools: `signoff` (the sign-off command of this machine), OpenROAD with OpenSTA, Yosys with its built-in Slang frontend, Verilator 5, Icarus Verilog 13 or later (`make signoff` only), KLayout with its Python module in `$PYTHON_EXE`, OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench, gate-level scan and four-state benches |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `tests/` | Model tests and generated vectors (`tests/cases`) |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `eco/` | ECO 1: RTL and testbench patches, the ECO scripts and their make rules; `eco2/`: the defect mends, release 1.2's grid stage, configuration and make rules |
| `pke4/` | Jericho-PKE4: the script that writes its sources, its design description, stages, own checks and make rules |
| `scripts/` | Floorplan and scan checks, gate-level scan and four-state simulations, layout reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, models |
| `runs/` | Run table and records of the runs that decided something |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the reference model and its vectors, the Murphi models of the replay protocol, the full RTL at three elements, the testbench with its mutation check, the constraints for both modes, the flow from synthesis to GDS (scan chains, both clock trees, global and detailed routing on Metal1 to Metal5 with antenna repair, repair on the routed layout by one full round and ECO rounds, the GDS streamed by KLayout), the hand-off views with constraints that stand alone, and `make signoff` with the project's own checks (scan shift, four-state reset in Icarus, carry loop, clock trees, utilization, TopMetal2, views), each with a negative test. `runs/signoff.csv` holds the figures of the release run on f89b05c.

RTL freeze is declared at 1f2f485. The outline is fixed at a core of 1,675.68 x 1,047.06 um (1,754,538 um2) in a die of 1,695.84 x 1,069.74 um (1,814,108 um2), from 53% utilization of the frozen RTL's synthesized area; `flow/floorplan.tcl` sets it as constants, a project goal holds the core area to it and a locked limit the die area. CI runs coverage with the other source checks, and an RTL change needs a reason from a report, a review or a failing test, written in its commit.

The operand memory stands upright against the east edge since b401fe4, which took the nets across it from 160 to 0 and setup at sign-off from -0.091 to +0.148 ns (`runs/floorplan.rst`). Tie cells are shared by up to eight pins, which took them from 5,985 to 1,113. Since 382abe6 placement puts each SRAM output's capture register beside its pin, which cleared the last three load misses, and the eco stage extracts a copy in a session of its own and repairs by ECO rounds that keep the clock nets' wires, so that the eco stage and sign-off read the same setup (`runs/floorplan.rst`, `runs/routing.rst`).

Release 1.1 (ECO 1) adds the fault-injection lock on release 1.0's routed database: patches in `eco/eco1/`, 21 cells placed in free sites with no cell of the release moved, 52 nets routed again, `signoff/jericho_pke_eco1.toml` with its `[frozen]` table and goals (`runs/eco1.rst`).

Release 2.0 adds Jericho-PKE4 (`runs/pke4.rst`): its sources from the locked RTL and testbench with ECO 1's patches and its own RTL patch, an outline from its first synthesis by the release's rule, the release's floorplan in that outline, a tree stage that hangs every register on a leaf buffer, routes the trunks at double spacing and places spare cells, ECO-only repair rounds that keep every clock wire, and own checks for each of these with spoiled inputs. The release's flow files are unchanged, and the rebuilt releases are held to committed checksums.

Open (`runs/eco2.rst`, `runs/pke4.rst`):
- No `make signoff SIGNOFF_FLAGS=--record` from an empty build folder has yet ended SIGNOFF PASS for all four configurations. On c90460d it ran in a build folder that kept the unchanged stages: releases 1.0 and 1.1 passed with their checksums and every own check passed on all four layouts, but release 1.2's and the derivative's runs were stopped on two stale pending rows and run again alone (section above). Each configuration is signed off by a full run of its own: releases 1.0 and 1.1 in that `make signoff`, release 1.2 on 4072240, the derivative on 8c12427. Built again from an empty build folder on 8c12427, release 1.2's and the derivative's layouts equal the signed-off ones (the same databases, DEF and netlists byte for byte, and GDS files that KLayout finds equal; `runs/eco2.rst`), as releases 1.0 and 1.1 matched their checksums on bfb8b4d.
- `rtl` on the derivative fails in full `signoff` runs at 4 job slots and passes at 12, and in every `--only` run without the DRC and LVS decks, on the same files. `make signoff` gives the derivative 12 slots; a full run at 4 would fail it again. The cause was read from the check's folder and the process list, not from the sign-off command's code.
- Release 1.2's operand SRAM clock gate stands 267 um from its clock pin (slew 0.431 ns at slow against 0.595), since its tree stage is the release's; the derivative's tree stage puts the gates beside their pins.
- Releases 1.0 and 1.1 keep the defects and the grid that they were released with: the two turned macros have no Metal5 grid there, and `check_macro_grid` rejects them. Release 1.2 carries the mends.
- After detailed routing the derivative's later ECO rounds cannot repair setup, since every setup move there crashed OpenROAD (signal 11 in the global router's callbacks), and release 1.2's eco stage stops after two ECO rounds, since a third stopped in `repair_timing` (RSZ-0074). Setup must hold from the rounds that run.
- The elements are not placed in columns from west to east. Regions that held each element's registers acted as fences that left the rest 158.8% of the remaining area (GPL-0301), and flat synthesis names no other cell by its element.
- A signal net that the derivative's ECO rounds route again does so with the trunk rules held off, so it may pass a trunk at single spacing. That is not counted.

Open for releases 1.0 and 1.1: `signoff/pending` holds no row of theirs, and one aim of ECO 1 is not met. Routing the changed nets also moved pin-access vias of 53 nets that the ECO did not change, 32 of them clock nets, at pins far from the change, so not every clock wire of release 1.0 is kept. The cause is now known: the detailed router routes again every net on a non-default rule in each run, and a second run on release 1.0's unchanged database moved the same 32 clock nets (`runs/pke4.rst`). The clock trees' cells, places and sinks are kept but for the one new sink (`frozen` keeps `clock_tree`), and timing moved by 1 ps at most. Three ways of holding those wires as special nets left 19 to 22 router violations at the new cells' pins (`runs/eco1.rst`).

Known weak points:
- Release 1.0's eco stage's first round routes every net again, the clock nets too, since the router does not join the trunk-register buffers to kept trunk wires. On this layout it left hold at -0.017 ns, which the ECO round after it repaired (+0.052 ns) without touching a clock net. Jericho-PKE4 buffers the trunk registers in its tree stage and repairs by ECO rounds only.
- Release 1.0's tree builder leaves registers on clock trunk nets (36 on this layout), which its eco stage buffers one by one.
- Capture registers are moved beside their SRAM pins before legalization, which may push one away again in a crowded row (worst 59 um from its pin after placement of this layout, `runs/floorplan.rst`).
- Five elements miss the scaled 2048-bit multiply limit by 48 cycles (3,648 against 3,600), as the cycle formula predicts; four elements meet it. At four and five elements only the RTL testbench has run (`make elements`), not synthesis, gate-level simulation, coverage or mutants.
- The four-state simulation resets the netlist and reads two registers. It runs no job, so X on the memory and compute paths after a START is not checked.
- The IR-drop figure feeds each rail over all its TopMetal1 pin straps, as a top-level TopMetal2 grid would; the top level's own drop comes on top.
- OpenROAD counts antenna diodes as loads, so the flow's own fanout figure reads over 8 on a few nets where `signoff`, which leaves diodes out, reads 8 at most.
- The delivered constraints give the port budgets at the slow corner, since one SDC cannot hold both corners' clock arrivals; the fast arrivals are given in their comments (`doc/integration.rst`).
