# Jericho-PKE

Jericho-PKE is a residue-checked Montgomery exponentiation engine for RSA moduli of 1024 to 4096 bits, hardened as one flat block on IHP SG13G2 at 133 MHz with six SRAM macros. Every limb step of every multiply is checked modulo 255, and a failed check replays the affected pass from the idle product bank.

![Routed layout: macro strips north and south, exponent macro west, operand macro east](doc/layout_route.png)

The routed design of b977ab6 (frozen RTL 1f2f485) after its eco stage (`make picture_route`). The north strip holds the modulus and ladder memories, the south strip the two product banks, the turned exponent memory sits on the west edge and the operand memory stands upright on the east edge, pins facing west, with the element chain in the band between them. `doc/layout_place.png` shows the same design placed.

## Targets and results

The block is not signed off: one check, electrical, is open. `make signoff SIGNOFF_FLAGS=--record` ran on b977ab6 in a fresh clone with an empty HOME. The flow's stages up to the eco stage were kept by content checksum from a build in a scratch folder with the same stage scripts (b401fe4), and the final database, the GDS and every check were made in the clone. All own checks passed, and `signoff` passed every check in both modes but electrical, where three SRAM outputs are 3 to 6 fF over their 64 fF limit (`signoff/pending`). That run printed SIGNOFF FAIL only because the pending row for setup no longer had anything under it. The row was removed, and `signoff run --only slack,electrical` on the same layout then passed slack and left electrical open under its row. No `make signoff` has yet run on this layout from an empty build folder. Each figure names its run.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 133 MHz, 7.518 ns at the slow corner with OCV, both modes | setup +0.148 ns, hold +0.052 ns (worst over all corners); shift mode setup +19.61 ns | `make signoff`, b977ab6 |
| 2048-bit multiply at most 4,500 cycles with four elements, scaling as 1/elements | 5,902 cycles with three elements, 4,426.5 scaled; 4,440 with four elements, 3,648 with five against 3,600 (`make elements`, a listed miss) | bench `mul2048`, b977ab6; `make elements`, 274caac |
| Identical cycle counts for the two 1024-bit workload jobs | 31,408 and 31,408 | bench `workload`, b977ab6 |
| About 30,000 placed cells, at most 60,000 | 40,673 placed cells (1,113 of them tie cells), 33,059 logic cells | `make signoff`, b977ab6 |
| Outline at 53% starting utilization, width 1.6 x height | core 1,675.68 x 1,047.06 um (1,754,538 um2), die 1,695.84 x 1,069.74 um (1,814,108 um2), 61.8% utilization after routing | `make signoff`, `make report_utilization`, b977ab6 |
| Carry loop single-cycle at the slow corner with OCV | +0.621 ns worst, 54 endpoints in three elements, all captured one period after launch | `make report_carry_loop`, b977ab6 |
| Clock trees within 150 ps of each other, fanout at most 8 | mean arrivals 0 ps apart at slow and 5 ps at fast, no net over 8 loads; clock-pin slew 42 ps at typical at most (limit 150) | `make report_clock_trees`, `make signoff`, b977ab6 |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | 0 um of wire above Metal5, 0 shapes on TopMetal2; DRC 0, LVS, routing and antenna clean | `make signoff`, `make check_top_metal`, b977ab6 |
| Static IR drop within 3% per rail | 0.063% (0.76 mV) at 63.6 mW, fed over the TopMetal1 pin straps | `make signoff`, b977ab6 |
| Electrical limits of the kit | no slew or fanout miss; 3 SRAM output pins over their load limit at slow (worst `u_mem_operand` `A_DOUT[30]`, 69.9 fF of 64; `signoff/pending`) | `make signoff`, b977ab6 |
| Full scan, eight chains | 5,131 flops on 8 chains, every chain shifts | `make scan_shift`, b977ab6 |
| Testbench on RTL and netlists | 6 of 6 runs pass on the RTL, the synthesised and the final netlist; `rtl` and `equiv` pass | `make signoff`, b977ab6 |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 15 of 20; seven survivors change no port (`runs/mutants.rst`) | `make signoff`, b977ab6 |
| Coverage, 90% of lines and branches | 99.8% of lines, 99.6% of branches | `make signoff`, b977ab6 |
| Hand-off views | GDS, abstract LEF (1,695.84 x 1,069.74 um, 187 pins), Liberty at slow and fast (262 arcs each), SPEF, netlist, SDC with every budget as a number, pin map and scan chain lists; `check_views` passes | `make views` within `make signoff`, b977ab6 |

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
| `make views` | The hand-off views in `build/views` from the built layout: GDS, abstract LEF, Liberty at slow and fast, SPEF, netlist, constraints with every budget as a number, pin map and scan chains, checked by `make check_views` (`doc/integration.rst`) |
| `make signoff` | Builds everything up to the GDS, runs the project's own checks and their negative tests, then `signoff run` in both modes; `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make own_checks` | The project's own checks alone: scan shift, four-state reset, carry loop, clock trees, utilization, TopMetal2, hand-off views |
| `make elements` | Runs the testbench at NUM_ELEMENTS 4 and 5 against the cycle formula and the scaled limit (outside CI, about 2 minutes; `runs/element-count.rst`) |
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

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the reference model and its vectors, the Murphi models of the replay protocol, the full RTL at three elements, the testbench with its mutation check, the constraints for both modes, the flow from synthesis to GDS (scan chains, both clock trees, global and detailed routing on Metal1 to Metal5 with antenna repair, two repair rounds on the routed layout, the GDS streamed by KLayout), the hand-off views with constraints that stand alone, and `make signoff` with the project's own checks (scan shift, four-state reset in Icarus, carry loop, clock trees, utilization, TopMetal2, views), each with a negative test. `runs/signoff.csv` holds the figures of the run on b977ab6.

RTL freeze is declared at 1f2f485. The outline is fixed at a core of 1,675.68 x 1,047.06 um (1,754,538 um2) in a die of 1,695.84 x 1,069.74 um (1,814,108 um2), from 53% utilization of the frozen RTL's synthesized area; `flow/floorplan.tcl` sets it as constants, a project goal holds the core area to it and a locked limit the die area. CI runs coverage with the other source checks, and an RTL change needs a reason from a report, a review or a failing test, written in its commit.

The operand memory stands upright against the east edge since b401fe4, which took the nets across it from 160 to 0 and setup at sign-off from -0.091 to +0.148 ns (`runs/floorplan.rst`). Tie cells are shared by up to eight pins, which took them from 5,985 to 1,113.

Open (rows of `signoff/pending`, with their figures):
- Three SRAM outputs over their 64 fF load limit at slow on the layout of b977ab6 (`u_mem_operand` `A_DOUT[30]` 69.9 fF, `u_mem_exponent` `A_DOUT[15]` 68.4 fF, `u_mem_operand` `A_DOUT[21]` 67.3 fF). Each drives one capture register that placement had put up to 250 um from its pin, and the eco stage's own extraction read 62.6 fF on the worst of them. A trial placement that puts every capture register beside its pin (mean distance 129 to 29 um, worst 323 to 59 um) cleared the load misses, but the present eco stage then left a slow net and a setup miss (-0.311 ns), so it did not enter the flow (`runs/floorplan.rst`).

Known weak points:
- Every eco round takes out all wires, the clock nets' too, and routes again. Extraction rewrites the wires that end on off-track SRAM pins, and the router then misreads them (DRT-1010). A trial that extracts in a separate session and keeps unchanged wires held hold and the clock nets, but left 25 trunk nets open and did not enter the flow (`runs/routing.rst`).
- The tree builder leaves registers on clock trunk nets (35 on this layout), which the eco stage buffers one by one.
- The eco stage's extraction reads some SRAM output nets about 10% lighter than a fresh extraction of the same database, which is what sign-off and the final stage read.
- Five elements miss the scaled 2048-bit multiply limit by 48 cycles (3,648 against 3,600), as the cycle formula predicts; four elements meet it. At four and five elements only the RTL testbench has run (`make elements`), not synthesis, gate-level simulation, coverage or mutants.
- The four-state simulation resets the netlist and reads two registers. It runs no job, so X on the memory and compute paths after a START is not checked.
- The IR-drop figure feeds each rail over all its TopMetal1 pin straps, as a top-level TopMetal2 grid would; the top level's own drop comes on top.
- OpenROAD counts antenna diodes as loads, so the flow's own fanout figure reads over 8 on a few nets where `signoff`, which leaves diodes out, reads 8 at most.
- The delivered constraints give the port budgets at the slow corner, since one SDC cannot hold both corners' clock arrivals; the fast arrivals are given in their comments (`doc/integration.rst`).
