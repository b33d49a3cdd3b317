# Jericho-PKE

Jericho-PKE is a residue-checked Montgomery exponentiation engine for RSA moduli of 1024 to 4096 bits, hardened as one flat block on IHP SG13G2 at 133 MHz with six SRAM macros. Every limb step of every multiply is checked modulo 255, and a failed check replays the affected pass from the idle product bank.

![Placed layout: macro strips north and south, exponent macro west, operand macro east](doc/layout_place.png)

The placed design at 96c17af (``make picture``). The north strip holds the modulus and ladder memories, the south strip the two product banks, the turned exponent memory sits on the west edge and the operand memory on the east edge, with the element chain in the band between them.

## Targets and results

The block is not signed off. Only the testbench, the mutation check and the early constraint checks have been run through `signoff`; the clock tree, routing, GDS and the layout checks are still to come. Each figure names the run in `runs/` that made it.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 133 MHz, 7.518 ns at the slow corner with OCV | -0.003 ns worst setup slack after placement, ideal clocks (stage target -0.38 ns); +0.067 ns after the clock tree; -0.114 ns after global route with hold at +0.047 ns | `runs/placement.rst`, `runs/clock-tree.rst`, 96c17af |
| 2048-bit multiply at most 4,500 cycles with four elements, scaling as 1/elements | 5,902 cycles with three elements, 4,427 scaled | bench `mul2048`, 96c17af |
| Identical cycle counts for the two 1024-bit workload jobs | 31,408 and 31,408 | bench `workload`, 96c17af |
| About 30,000 placed cells, at most 60,000 | 43,084 placed instances, 37,094 without tie cells; 32,771 logic cells after synthesis | `runs/element-count.rst`, 96c17af |
| Outline at 53% starting utilization, width 1.6 x height | core 1,669.44 x 1,043.28 um from 53%, 61.7% after placement | `runs/placement.rst`, 96c17af |
| Carry loop single-cycle at the slow corner with OCV | not measured on the layout yet | |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | flow settings checked by `make check_floorplan`; not routed yet | 96c17af |
| Static IR drop within 3% per rail | not analysed yet | |
| Testbench on RTL | 6 of 6 runs pass | `signoff --only bench`, 96c17af |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 15 of 20; seven survivors change no port (`runs/mutants.rst`) | `signoff --only mutants`, a36a3b9 |
| Coverage, 90% of lines and branches | 99.8% of lines, 99.6% of branches | `signoff --only coverage`, 96c17af |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Tests the Python reference model and the committed vectors (pytest) |
| `make cases` | Writes the testbench vectors into `tests/cases` from the model |
| `make model` | Runs the Murphi models of the replay protocol (outside CI, installs rumur) |
| `make bench` | Runs `signoff` on the sources: lock, design and testbench |
| `make mutants` | Adds the mutation check to `make bench` |
| `make synth floorplan pdn place` | Synthesis with OpenROAD-flow-scripts, then the block's own floorplan, power grid and placement stages |
| `make cts grt` | Clock trees with setup and hold repair, then global routing with repair |
| `make picture` | Writes `doc/layout_place.png` from the placed database |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

CI runs `.ci/run`, which does all of the above except `make model`.

Required tools: `signoff` (the sign-off command of this machine), OpenROAD with OpenSTA, Yosys with its built-in Slang frontend, Verilator 5, OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `tests/` | Model tests and generated vectors (`tests/cases`) |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `scripts/` | Floorplan and scan checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, models |
| `runs/` | Run table and records of the runs that decided something |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the reference model and its vectors, the Murphi models of the replay protocol, the full RTL at three elements, the testbench with its mutation check, the constraints for both modes, and the flow through placement with scan chains on the designed floorplan. A first clock tree and global route exist.

Open: the last 0.114 ns of setup after global route (the copy and bank-port read checks, `runs/clock-tree.rst`), detailed routing, GDS and the full `signoff run` in both modes; IR drop of the grid; coverage in CI from RTL freeze; the scan shift simulation and the four-state simulation; RTL freeze. Until the full sign-off run has been made, `signoff/pending` lists nothing, because no check under it has failed yet.

Known weak points:
- The bank ports' read check is the worst path after placement, with 3 ps of negative slack before the clock tree.
- Each scan flop carries its own tie cell for the unused asynchronous reset pin, which adds 5,984 instances.
- The testbench cannot vary NUM_ELEMENTS, so four and five elements were run only in scratch benches outside the repository, not under `signoff`.
