# Jericho-PKE

Jericho-PKE is a residue-checked Montgomery exponentiation engine for RSA moduli of 1024 to 4096 bits, hardened as one flat block on IHP SG13G2 at 133 MHz with six SRAM macros. Every limb step of every multiply is checked modulo 255, and a failed check replays the affected pass from the idle product bank.

![Routed layout: macro strips north and south, exponent macro west, operand macro east](doc/layout_route.png)

The routed design of d8e39ec after its eco stage (`make picture_route`). The north strip holds the modulus and ladder memories, the south strip the two product banks, the turned exponent memory sits on the west edge and the operand memory on the east edge, with the element chain in the band between them. `doc/layout_place.png` shows the placement of 96c17af.

## Targets and results

The block is not signed off. One full `signoff run` in both modes has been made, on the routed layout of d8e39ec (RTL of 96c17af), and it failed five checks, each listed in `signoff/pending`. The RTL fix that run called for (1f2f485) has been laid out only to global route. Each figure names the run in `runs/` that made it.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 133 MHz, 7.518 ns at the slow corner with OCV, both modes | setup -0.122 ns (2 endpoints), hold +0.007 ns; after the eco stage +0.079 ns and +0.044 ns; shift mode +19.0 ns | `runs/routing.rst`, d8e39ec layout |
| 2048-bit multiply at most 4,500 cycles with four elements, scaling as 1/elements | 5,902 cycles with three elements, 4,426.5 scaled | bench `mul2048`, 1f2f485 |
| Identical cycle counts for the two 1024-bit workload jobs | 31,408 and 31,408 | bench `workload`, 1f2f485 |
| About 30,000 placed cells, at most 60,000 | 45,142 placed cells (5,984 of them tie cells), 32,758 logic cells | `signoff`, d8e39ec layout |
| Outline at 53% starting utilization, width 1.6 x height | core 1,669.44 x 1,043.28 um (1,741,693 um2), die 1,689.60 x 1,065.96 um (1,801,046 um2), 64.1% utilization after routing | `make report_utilization`, d8e39ec layout |
| Carry loop single-cycle at the slow corner with OCV | +0.712 ns worst, 54 endpoints in three elements, all captured one period after launch | `make report_carry_loop`, d8e39ec layout |
| Clock trees within 150 ps of each other, fanout at most 8 | mean arrivals 35 ps apart at slow and 8 ps at fast, largest fanout 8; clock-pin slew up to 195 ps at typical against 150 (`signoff/pending`) | `make report_clock_trees`, `signoff`, d8e39ec layout |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | 0 um of wire above Metal5, 0 shapes on TopMetal2, routing and DRC clean, LVS clean | `signoff`, `make check_top_metal`, d8e39ec layout |
| Static IR drop within 3% per rail | 0.072% (0.86 mV) at 62.9 mW, fed over the TopMetal1 pin straps | `signoff`, d8e39ec layout |
| Full scan, eight chains | 5,130 flops on 8 chains (159 on cfg_clk, 710 or 711 on core_clk), every chain shifts | `make scan_shift`, d8e39ec layout |
| Testbench on RTL and netlists | 6 of 6 runs pass on the RTL, the synthesised and the final netlist | `signoff`, d8e39ec layout and 1f2f485 |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 15 of 20; seven survivors change no port (`runs/mutants.rst`) | `signoff --only mutants`, 1f2f485 |
| Coverage, 90% of lines and branches | 99.8% of lines, 99.6% of branches | `signoff --only coverage`, 1f2f485 |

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
| `make route eco final gds` | Detailed routing on Metal1 to Metal5, repair on the routed layout with extracted parasitics, the final database, DEF and netlist, and the GDS streamed by KLayout |
| `make signoff` | Builds everything up to the GDS, runs the project's own checks and their negative tests, then `signoff run` in both modes |
| `make own_checks` | The project's own checks alone: scan shift, four-state reset, carry loop, clock trees, utilization, TopMetal2 |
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

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the reference model and its vectors, the Murphi models of the replay protocol, the full RTL at three elements, the testbench with its mutation check, the constraints for both modes, and the flow from synthesis to GDS: scan chains, both clock trees, global and detailed routing on Metal1 to Metal5 with antenna repair, a repair stage on the routed layout, and the GDS streamed by KLayout. `make signoff` runs the project's own checks (scan shift, four-state reset in Icarus, carry loop, clock trees, utilization, TopMetal2), each with a negative test, and then `signoff` in both modes.

RTL freeze is declared at 1f2f485. The outline is fixed at a core of 1,669.44 x 1,043.28 um (1,741,693 um2) in a die of 1,689.60 x 1,065.96 um (1,801,046 um2). From here, CI runs coverage with the other source checks, and an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open, each in `signoff/pending` with its figure:
- The layout of the frozen RTL. The reset fix moved the placement so that the operand port's logic lies on both sides of `u_mem_operand`, and global route ended at -0.900 ns (`runs/routing.rst`). It has not been routed or signed off.
- Setup, slew, load and clock slew on the routed layout of d8e39ec. The eco stage met setup and hold there, but left 15 slew, 5 load and 6 clock-slew misses on nets around `u_mem_operand`.
- The `rtl` check, which failed on d8e39ec's layout and passed on a netlist of the fixed RTL synthesised by the stock flow, outside `make`.
- `runs/signoff.csv` for the `record` check, to be written by the first complete run on the frozen RTL's layout.

Known weak points:
- `u_mem_operand` runs through the east half of the core and splits the operand port's logic. No vertical layer crosses it, so nets across it detour, and small netlist changes move how many do.
- The eco stage repairs against wire-load estimates on the nets it creates, so some of its buffers come out too weak once routed.
- Each scan flop carries its own tie cell for the unused asynchronous reset pin, which adds 5,984 instances.
- The testbench cannot vary NUM_ELEMENTS, so four and five elements were run only in scratch benches outside the repository, not under `signoff`.
- The four-state simulation resets the netlist and reads two registers; it runs no job, so X on the memory and compute paths after a START is not checked.
- The IR-drop figure feeds each rail over all its TopMetal1 pin straps, as a top-level TopMetal2 grid would; the top level's own drop comes on top.
