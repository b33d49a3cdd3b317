# Jericho-PKE

Jericho-PKE is a residue-checked Montgomery exponentiation engine for RSA moduli of 1024 to 4096 bits, hardened as one flat block on IHP SG13G2 at 133 MHz with six SRAM macros. Every limb step of every multiply is checked modulo 255, and a failed check replays the affected pass from the idle product bank.

![Routed layout: macro strips north and south, exponent macro west, operand macro east](doc/layout_route.png)

The routed design of 2b70fd7 (frozen RTL 1f2f485) after its eco stage (`make picture_route`). The north strip holds the modulus and ladder memories, the south strip the two product banks, the turned exponent memory sits on the west edge and the operand memory on the east edge, with the element chain in the band between them. `doc/layout_place.png` shows the placement of 96c17af.

## Targets and results

The block is not signed off. `make signoff SIGNOFF_FLAGS=--record` ran on 2b70fd7 in a fresh clone (stages up to detailed routing kept from a clean build of f6396e5, whose inputs to those stages are the same; `runs/routing.rst`). It built the GDS and the hand-off views, passed every own check, and `signoff` passed every check in both modes except slack and electrical, which are open in `signoff/pending`. That run printed SIGNOFF FAIL only because the pending row for clocks no longer had anything under it; the row has since been removed. A complete `make signoff` from an empty build folder ran on ba568b1 (the frozen layout before this work) and ended SIGNOFF OPEN. Each figure names its run.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 133 MHz, 7.518 ns at the slow corner with OCV, both modes | setup -0.091 ns (`res_ready` to `u_result_out`, 28 endpoints, TNS -1.288 ns), hold +0.038 ns at fast; shift mode +19.24 ns | `make signoff`, 2b70fd7 |
| 2048-bit multiply at most 4,500 cycles with four elements, scaling as 1/elements | 5,902 cycles with three elements, 4,426.5 scaled | bench `mul2048`, 2b70fd7 |
| Identical cycle counts for the two 1024-bit workload jobs | 31,408 and 31,408 | bench `workload`, 2b70fd7 |
| About 30,000 placed cells, at most 60,000 | 46,302 placed cells (5,985 of them tie cells, counted in the final netlist), 33,059 logic cells | `make signoff`, 2b70fd7 |
| Outline at 53% starting utilization, width 1.6 x height | core 1,675.68 x 1,047.06 um (1,754,538 um2), die 1,695.84 x 1,069.74 um (1,814,108 um2), 64.3% utilization after routing | `make signoff`, `make report_utilization`, 2b70fd7 |
| Carry loop single-cycle at the slow corner with OCV | +0.619 ns worst, 54 endpoints in three elements, all captured one period after launch | `make report_carry_loop`, 2b70fd7 |
| Clock trees within 150 ps of each other, fanout at most 8 | mean arrivals 73 ps apart at slow and 38 ps at fast, no net over 8 loads; clock-pin slew 41 ps at typical at most (limit 150) | `make report_clock_trees`, `make signoff`, 2b70fd7 |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | 0 um of wire above Metal5, 0 shapes on TopMetal2; DRC 0, LVS, routing and antenna clean | `make signoff`, `make check_top_metal`, 2b70fd7 |
| Static IR drop within 3% per rail | 0.100% (1.20 mV) at 64.3 mW, fed over the TopMetal1 pin straps | `make signoff`, 2b70fd7 |
| Electrical limits of the kit | 15 slew pins over at slow (worst 2.019 ns of 1), 5 load pins over (100.9 fF of 64), all beside `u_mem_operand` (`signoff/pending`) | `make signoff`, 2b70fd7 |
| Full scan, eight chains | 5,131 flops on 8 chains, every chain shifts | `make scan_shift`, 2b70fd7 |
| Testbench on RTL and netlists | 6 of 6 runs pass on the RTL, the synthesised and the final netlist; `rtl` and `equiv` pass | `make signoff`, 2b70fd7 |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 15 of 20; seven survivors change no port (`runs/mutants.rst`) | `make signoff`, 2b70fd7 |
| Coverage, 90% of lines and branches | 99.8% of lines, 99.6% of branches | `make signoff`, 2b70fd7 |
| Hand-off views | GDS, abstract LEF (1,695.84 x 1,069.74 um, 187 pins), Liberty at slow and fast (262 arcs each), SPEF, netlist, SDC; `check_views` passes | `make views` within `make signoff`, 2b70fd7 |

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
| `make route eco final gds` | Detailed routing on Metal1 to Metal5, two rounds of repair on the routed layout with extracted parasitics, the final database, DEF and netlist, and the GDS streamed by KLayout |
| `make views` | The hand-off views in `build/views`: GDS, abstract LEF, Liberty at slow and fast, SPEF, netlist and constraints, checked by `make check_views` (`doc/integration.rst`) |
| `make signoff` | Builds everything up to the GDS, runs the project's own checks and their negative tests, then `signoff run` in both modes; `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make own_checks` | The project's own checks alone: scan shift, four-state reset, carry loop, clock trees, utilization, TopMetal2, hand-off views |
| `make picture` | Writes `doc/layout_place.png` from the placed database |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

CI runs `.ci/run`: the model tests, `signoff` on the sources (lock, design, bench, coverage and mutants), placement with its floorplan check and negative test, and `make early`. The routing stages and `make signoff` take about two hours and run outside CI.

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
| `scripts/` | Floorplan and scan checks, gate-level scan and four-state simulations, layout reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, models |
| `runs/` | Run table and records of the runs that decided something |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the reference model and its vectors, the Murphi models of the replay protocol, the full RTL at three elements, the testbench with its mutation check, the constraints for both modes, the flow from synthesis to GDS (scan chains, both clock trees, global and detailed routing on Metal1 to Metal5 with antenna repair, two repair rounds on the routed layout, the GDS streamed by KLayout), the hand-off views, and `make signoff` with the project's own checks (scan shift, four-state reset in Icarus, carry loop, clock trees, utilization, TopMetal2, views), each with a negative test. `runs/signoff.csv` holds the figures of the run on 2b70fd7.

RTL freeze is declared at 1f2f485. The outline is fixed at a core of 1,675.68 x 1,047.06 um (1,754,538 um2) in a die of 1,695.84 x 1,069.74 um (1,814,108 um2), from 53% utilization of the frozen RTL's synthesized area; `flow/floorplan.tcl` sets it as constants, a project goal holds the core area to it and a locked limit the die area. CI runs coverage with the other source checks, and an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open (rows of `signoff/pending`, with their figures):
- Setup at slow, -0.091 ns on `res_ready` to 28 result registers. The eco rounds repair against the port budgets read before they change the clock tree, so the flow saw this path at -0.002 ns (`runs/routing.rst`).
- 15 slew and 5 load misses beside `u_mem_operand`: mux selects north of it driven by a weak buffer south of it, and the memory's output pins with a long first wire. A trial stage that mended them by rule closed load and setup in the flow's own extraction but broke hold on the operand capture tree, since every round routes the clock nets anew; it was not kept (`runs/routing.rst`).

Known weak points:
- `u_mem_operand` runs through the east half of the core and splits the operand port's logic. No vertical layer crosses it, so nets across it detour, and small netlist changes move how many do.
- Every eco round takes out all wires, the clock nets' too, and routes again, since the router cannot read back its own access wires at the SRAM pins (DRT-1010); clock arrivals can then move after hold repair.
- Each scan flop carries its own tie cell for the unused asynchronous reset pin, which adds 5,985 instances (final netlist of 2b70fd7).
- The testbench cannot vary NUM_ELEMENTS, so four and five elements were run only in scratch benches outside the repository, not under `signoff`.
- The four-state simulation resets the netlist and reads two registers. It runs no job, so X on the memory and compute paths after a START is not checked.
- The IR-drop figure feeds each rail over all its TopMetal1 pin straps, as a top-level TopMetal2 grid would; the top level's own drop comes on top.
- OpenROAD counts antenna diodes as loads, so the flow's own fanout figure reads over 8 on a few nets where `signoff`, which leaves diodes out, reads 8 at most.
