Jericho-PKE4, the four-element derivative
=========================================

Jericho-PKE4 is release 1.1 at four elements. ``pke4/sources.sh`` copies the locked ``rtl/`` and ``tb/``, applies ECO 1's two patches, sets the top's default NUM_ELEMENTS to 4 and, since bf78359, applies the derivative's own ``pke4/rtl.patch`` in ``build/pke4/src``. It stops if the edit changes nothing or LOCK is missing. The derivative's stages are the files in ``pke4/``, and the release's stage scripts run unchanged where the step is the same (power grid, placement, global route, detailed route and the final stage). Every figure below comes from one build folder, at 4 threads for synthesis to the tree stage and 8 for routing, unless a row says otherwise. Synthesis, floorplan, power grid and placement were built by the scripts of ee75eb2, which later commits did not change. The tree stage, global route and detailed route were built again by those of f3205a8, after the spare tie nets were renamed, the first ECO round by those of 93bf5c0, whose first round does what this version's does, and the second and third rounds, the final stage and the GDS by those of 606617c. That layout's sign-off found three faults, and the last sections give their causes and the layout built again with the fixes, from synthesis, by the scripts of bf78359 up to detailed routing and of 4132887 from the eco stage on.

Sources and the first synthesis
-------------------------------

``signoff run signoff/jericho_pke4.toml --only lock,design,bench,coverage,mutants`` on the generated sources passed every check. The bench reports four elements, 4,440 cycles for a 2048-bit multiply and 23,656 cycles for each of the workload's two 1024-bit jobs. Coverage is 99.8% of lines and 99.0% of branches, and 29 of 30 mutants and 16 of 20 in control logic were caught.

The same goals fail on the release's three-element sources. A copy of the configuration with ``design = "design.json"``, run with ``--only design,bench,goals``, gave:

.. code-block:: text

   FAIL  goals        2 of 5 items passed, 0 s
           fail bench_elements/min: 3 (at least 4)
           fail bench_mul2048_cycles: 5902 (at most 4500)

Synthesis of the derivative's sources by the release's settings (``flow/config.mk``, only the source list changed) took 229 s:

.. code-block:: text

   Synthesized: 39062 cells, 632061 um2, and 41154 buffers, 412491 um2
   Macros: 382377 um2

Outline
-------

The rule is the release's: the synthesized cells without the ``sg13g2_buf_*`` cells that the floorplan stage removes, and the macros, fill 53% of the core, the width is 1.6 times the height, and both are whole sites (0.48 um) and rows (3.78 um).

.. code-block:: text

   (632,061 + 382,377) / 0.53 = 1,914,033 um2
   height = ceil(sqrt(1,914,033 / 1.6) / 3.78) x 3.78 = 290 rows = 1,096.20 um
   width  = ceil(1.6 x 1,096.20 / 0.48) x 0.48 = 3,655 sites = 1,754.40 um
   core 1,754.40 x 1,096.20 um = 1,923,173 um2, die 1,774.56 x 1,118.88 um

The die keeps the release's margins of 10.08 and 11.34 um, on the track grid. ``pke4/floorplan.tcl`` holds the outline as constants, prints what the rule gives for the netlist it reads, and reports the start: cells and macros fill 52.7% of the core after buffer removal, and 55.2% with the tie cells that each pin gets at the floorplan and that placement shares again. The configuration's goal holds ``core_area_um2`` to 1,923,174 until the outline joins the locked limits.

Floorplan and placement
-----------------------

The macros, halos, channels and pin sides are the release's, placed by the same queries in the larger outline. ``make pke4_check_floorplan`` passes on the placed design: core 1,754.4 x 1,096.2 um at 1.600, synthesized cells and macros 52.7% of the core, placed cells and macros 59.9%, every macro in its place and orientation, no cell in a halo, every pin on its side, and eight chains.

.. code-block:: text

   Chain 0:  160 flops on cfg_clk
   Chain 1:  797 flops on core_clk
   ...
   Chain 6:  799 flops on core_clk
   Chain 7:  792 flops on core_clk

Placement took 352 s and ended at -0.027 ns of setup with ideal clocks, 59.9% utilization. ``doc/pke4_place.png`` is the placed layout.

The plan puts the four elements in columns from west to east. As in the release, the placer places the element logic freely: each element's registers spread over most of the band (element 0 from x = 142 to 1,601 um). A trial kept each element's registers in a column of the band (a region and group for each element in the floorplan stage, the only cells that keep their element's name after flat synthesis). The global placer takes such a group as a fence and keeps every other cell out of it, so the rest of the design no longer fit:

.. code-block:: text

   [ERROR GPL-0301] Utilization 158.751 % exceeds 100%.

Columns need every cell of an element in its group, which flat synthesis does not name. This stays open.

Clock trees
-----------

``pke4/cts.tcl`` is the release's tree stage with four additions.

Trunk registers. After the tree builder, every register or macro clock pin on a net that also drives a tree buffer gets a ``sg13g2_buf_2`` of its own beside it, and the stage stops if the walk of both trees still finds one. The builder left 51 such registers (36 on the release's layout, where the eco stage buffered them after routing).

Fanout. On the small ``cfg_clk`` tree the builder joined all 32 leaf buffers to the root buffer (``clkbuf_0_cfg_clk``, 32 loads against the library's 8), which the release's tree of three levels did not show. The stage now cuts every clock net over eight loads into groups of eight by place and gives each group a buffer of the driver's size, here four buffers.

Trunk rule. Every trunk net, from a clock pin to the leaf buffers' inputs, gets the rule ``clock_trunk``: the layers' own widths at twice their spacing (0.42 um on Metal2 to Metal5, 0.36 um on Metal1). It replaces the tree builder's rule, which covered only the 52 root nets. 325 nets carry it, and all 886 leaf nets are marked as clock nets.

Spares. After the trees, 68 clusters of the seven kinds (``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21o_1``, ``sg13g2_mux2_1`` and the scan flop ``sg13g2_sdfrbpq_1``) stand on a 12 x 8 grid over the core, less the points in a macro's halo: 476 spare cells, 1.00% of 47,432 cells, with 204 tie cells. Inputs are tied low and the flop's reset high, the outputs are open, and each is marked do-not-touch so that repair cannot remove it. Every other cell is locked while the legalizer puts the spares in free sites (42.6 um the farthest move).

.. code-block:: text

   core_clk at slow: 5576 registers, arrival 1.861 to 2.028 ns, mean 1.944 ns, spread 0.167 ns
   cfg_clk at slow: 160 registers, arrival 1.921 to 1.932 ns, mean 1.927 ns, spread 0.011 ns
   worst setup slack at slow 0.055 ns
   worst hold slack at fast 0.035 ns
   hold buffers 191
   design area 1200270 um2, utilization 62.4%

The tree stage took 387 s.

Global route and the rule's cost
--------------------------------

The release's global-route stage ran on the derivative's tree database in 268 s with no overflow. ``make pke4_trunk_rule_cost`` runs the same stage on a copy with the rule taken off the 325 trunk nets. Both columns are the global router's reports and the stage's own timing on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the trunk rule
     - Without it
   * - Overflow, first route and after repair
     - 0 and 0
     - 0 and 0
   * - Metal4 usage, first route
     - 17.76%
     - 16.33%
   * - Metal5 usage, first route
     - 18.19%
     - 16.72%
   * - All layers, after repair
     - 31.18%
     - 30.28%
   * - core_clk mean arrival at slow and fast
     - 1.985 and 0.868 ns
     - 1.986 and 0.869 ns
   * - Setup at slow before and after repair
     - -0.628 and -0.223 ns
     - -0.629 and -0.249 ns
   * - Hold at fast after repair
     - +0.057 ns
     - +0.059 ns

The rule costs about 1.4 points of Metal4 and 1.5 of Metal5 on the global routes and no overflow. The global-route estimate of parasitics does not see spacing, so there the insertion delay and slack agree within the repair's own spread.

``make pke4_trunk_rule_routed_cost`` then routes the copy without the rule in detail with the release's stage (at 6 threads) and times both routed databases on an extracted copy, at maximum RC for the slow corner (``pke4/routed_timing.tcl``). The copy's tree database was written by the stage scripts of d99fba6, which named the spare tie nets after their cells; its global route gave the figures above to the picosecond, as the derivative's own did before and after that rename.

.. list-table::
   :header-rows: 1

   * - Figure, detailed route
     - With the trunk rule
     - Without it
   * - Router violations after the first iteration
     - 13,289
     - 11,670
   * - Antenna rounds, final violations
     - 2, 0
     - 1, 0
   * - Wire length, vias
     - 2,545,191 um, 348,080
     - 2,543,204 um, 347,310
   * - core_clk registers at slow: mean, spread
     - 1.940 ns, 0.155 ns
     - 2.095 ns, 0.185 ns
   * - cfg_clk registers at slow: mean
     - 1.917 ns
     - 1.961 ns
   * - core_clk registers at fast: mean, spread
     - 0.844 ns, 0.080 ns
     - 0.913 ns, 0.079 ns
   * - Setup at slow, worst and total
     - -0.008 ns, -0.008 ns
     - -0.097 ns, -0.124 ns
   * - Hold at fast and slow
     - +0.027 ns, +0.025 ns
     - +0.022 ns, +0.096 ns
   * - Slew misses (flow's count)
     - 10
     - 4

Once routed, the rule takes 155 ps off the mean insertion delay of ``core_clk`` at the slow corner and 30 ps off its spread, because the trunks couple less to their neighbours. It also keeps the two trees together: the ``core_clk`` and ``cfg_clk`` means stand 23 ps apart with the rule and 134 ps apart without it, where the requirement allows 150. Setup at slow is 89 ps better. The router pays with more violations to clear, one more antenna round and 0.08% more wire.

Detailed route
--------------

The release's detailed-route stage took 3,256 s, 13,289 violations after the first iteration (the release had 5,226), 0 after the sixth, and two antenna rounds.

Clock wires in the repair rounds
--------------------------------

ECO 1 left the pin-access vias of 32 clock nets moved, far from its change. The cause is the router, not the change. A second ``detailed_route`` on release 1.0's unchanged final database, with nothing edited, gave 32 clock nets other wire shapes, 31 of them nets on a non-default rule (the tree builder's root rule) and one leaf beside them. The same run with every rule taken off during routing and put back after left all 1,040 clock nets with the same shapes:

.. code-block:: text

   rerun as is:         check_clock_wires: FAIL, 32 of 1040 clock nets have other wires
   rerun, rules held:   check_clock_wires: pass, all 1040 clock nets keep their detailed-routed wires
   ECO 1 (release 1.1): check_clock_wires: FAIL, 33 of 1040 clock nets have other wires

The router stores a kept wire anew, in another order and without the TAPER marks of its default-width segments, so ``pke4/check_clock_wires.py`` compares each net's sorted shapes rather than its text. The derivative's eco stage therefore takes the rule off every net that keeps its wire while it routes, and puts it back after (``pke4/eco.tcl``). A signal net that a round routes again can then pass a trunk at single spacing. That is not counted.

ECO rounds
----------

``pke4/eco.tcl`` runs only ECO rounds, from the first: each extracts a copy in a session of its own, repairs slew, load, setup and hold with the clock nets held and every register at its size, legalizes only new and resized cells, and routes only the nets whose pins changed, with the trunk rules held off the kept nets. Rounds go on until a copy has 20 ps of setup and hold and no slew, load or fanout miss, four at most.

.. code-block:: text

   round 1, before: worst setup slack at slow -0.008 ns
   round 1, before: worst hold slack at fast 0.027 ns
   round 1, before: slew misses 10, load misses 0, fanout misses 6
   round 1: cells changed 56, nets changed 145, clock nets changed 0
   round 1: router violations 0, antenna repair rounds 1
   round 2, before: worst setup slack at slow 0.013 ns
   round 2, before: worst hold slack at fast 0.050 ns
   round 2, before: slew misses 7, load misses 0, fanout misses 0

The first version stopped in the second round's repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16785/X' and net 'net16784' at grid (946800, 478800): found route to 1 pins, expected 4

The first round's global route had routed only the nets without a detailed wire, and the second round's setup repair then built buffer trees on those partial routes. Clearing the global routes between the rounds (``grt::clear``) stopped at the same net. The same repair, in a session that reads the routed database afresh, estimates the nets that it changes from placement, as the first round did. Each round now runs in an OpenROAD session of its own, reads the last round's database and writes its own, and the fifth writes ``eco.odb`` whatever it leaves.

In its own session the second round still failed, in setup repair, each time it changed a cell. Three attempts ran from the first round's database:

.. list-table::
   :header-rows: 1

   * - Second round
     - Outcome
   * - As the release's rounds, the stored global-route guides kept
     - signal 11, the log cut off before it showed where
   * - Stored guides cleared before the round
     - signal 11 in a pin swap (``SwapPinsMove::swapPins``, ``dbITerm::disconnect``, ``GlobalRouter::addDirtyNet``), and with swaps left out in a buffer move (``Resizer::makeBufferedNetGroute``, ``GlobalRouter::getPinGridPositions``)
   * - Setup repair by sizing alone, guides kept or cleared
     - signal 11 in a size-up (``dbInst::swapMaster``, ``GRouteDbCbk::instItermsDirty``, ``GlobalRouter::addDirtyNet``)

Slew repair in the same rounds resized one cell without harm, so the crash follows setup repair's use of the global router's data after ``read_spef``, not the change of a cell as such. The release's later rounds ran the same procedure after a first round that routed every net globally, so their guides covered every pin. The derivative's later rounds therefore leave setup repair out (``pke4/eco.tcl`` wraps ``repair_timing`` from the second round on), setup must hold from the first round, and the third round writes ``eco.odb`` whatever it finds. Giving the later rounds complete guides, so that they can repair setup again, is still to be done.

With that, the rounds ran from the first round's database:

.. code-block:: text

   round 2: cells changed 1, nets changed 2, clock nets changed 0
   round 2: router violations 0, antenna repair rounds 0
   round 3, before: worst setup slack at slow 0.040 ns
   round 3, before: worst hold slack at fast 0.050 ns
   round 3, before: worst hold slack at slow 0.106 ns
   round 3, before: slew misses 0, load misses 0, fanout misses 0

The second round's slew repair resized the one driver whose net held all seven slew misses, which also took setup from +0.013 to +0.040 ns. The third round found nothing to repair and wrote ``eco.odb``. The final stage read the same figures: setup +0.040 ns at slow, hold +0.050 ns at fast and +0.106 ns at slow, 62.6% utilization, ``core_clk`` registers at a mean of 1.940 ns and ``cfg_clk`` at 1.918 ns at slow.

Clock wires after the first round, compared with ``route.odb`` by ``pke4/check_clock_wires.py``: one trunk net of 1,211 clock nets, ``clknet_leaf_3_core_clk`` (``core_clk`` to the clock gates of element 3 and two SRAMs), has another route, a few tracks off along its whole length. Its rule was held off like the others, and it has no new pin. Without the held rules the release's case moved 32 nets. The cause, antenna repair on a cell of that net, is traced under Clock wires and antenna repair below.

Checks run on the derivative
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``signoff --only lock,design,bench,coverage,mutants``
     - generated sources
     - pass: 4 elements, 4,440 cycles, 99.8% of lines, 99.0% of branches, 29 of 30 and 16 of 20 mutants
   * - ``signoff --early``, ``pke4_check_floorplan``
     - ``place.odb``
     - pass
   * - ``check_trunk_registers``, ``check_trunk_rule``, ``check_spares``
     - ``cts.odb`` and ``eco_round1.odb``
     - pass: 325 trunk nets on the rule, no register on one, 476 spares in 68 clusters, 1.00%
   * - The same three checks on their spoiled copies (``pke4/spoil_checks.tcl``)
     - ``cts.odb``
     - each fails with its message: a register moved onto a trunk net, a trunk net without the rule, a spare flop spliced into a chain and another on a clock net
   * - ``check_clock_wires``
     - ``route.odb`` against ``eco_round1.odb`` and ``final.odb``
     - fail: 1 of 1,211 clock nets moved (above), the same one in both
   * - ``check_clock_wires`` on a copy with one clock wire moved by a track, ``release_checksums.sh`` on a list with one changed checksum
     - release 1.0's final DEF, the committed list
     - each fails, as it must
   * - Scan shift through all eight chains, four-state reset
     - netlist written from ``cts.odb``
     - pass, the 68 spare flops set aside as on no chain with a tied clock

The checks of the final layout are in the next section. ``make signoff`` from an empty build folder has not run on this version.

Sign-off run on the layout of 606617c
-------------------------------------

``make pke4_gds`` wrote the final database and GDS (final stage: setup +0.040 ns at slow, hold +0.050 ns at fast, 62.6% utilization, 48,468 placed cells of which 476 spares and 204 their ties). ``signoff run signoff/jericho_pke4.toml -j 12 --record`` and ``make own_checks_pke4`` then ran side by side.

.. code-block:: text

   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 87 s
   FAIL  grid         6 of 7 items passed, 99 s
           fail pins: 1360 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_67_tie_2/VDD, spare_67_tie_2/VSS, ...
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        30 of 30 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 290 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  gatesim      14 of 14 items passed, 513 s
   PASS  power        4 of 4 items passed, 539 s
   PASS  routing      6 of 6 items passed, 594 s
   FAIL  rtl          4 of 6 items passed, 794 s
           fail registers: 679 of 5827 registers' next states differ from the RTL: u_regs.irq_status[0], u_regs.job_running, u_regs.job_status[0], u_exponent_port.port_flip_bit, u_ladder_port.port_flip_bit and 674 more
           fail macros: 4 of 1180 macro inputs differ from the RTL: u_mem_product_b.u_macro/A_REN, u_mem_operand.u_macro/A_REN, u_mem_modulus.u_macro/A_REN, u_mem_ladder.u_macro/A_REN
   PASS  lvs          11 of 11 items passed, 990 s

Setup is +0.040 ns at slow and hold +0.041 ns at fast in func, and shift setup +19.69 ns. The sum of the power check's instance table is 72.9 mW at typical with the workload's activity (53.1 mW internal, 19.8 mW switching), against 63.6 mW for release 1.0. LVS passed, since the spares' supply pins touch the rails in the layout although the database joins them to no net. IR drop and DRC had not finished when this record was written.

``rtl`` compares the final netlist with the derivative's generated RTL, while ``equiv`` proved the final netlist equal to the synthesized one. So the difference lies between the RTL and its synthesis, or in how ``rtl`` pairs their registers (it also noted 251 RTL registers and 45 netlist registers without a partner, among them the ``port_flip_bit`` registers that both contain). The bench passes on both netlists (``gatesim``). Release 1.1's ``rtl`` passed on the same sources at three elements. The cause is under RTL change at four elements below.

``grid`` found the 680 spare and tie cells with their supply pins on no net. The tree stage set them do-not-touch before any ``global_connect`` had run on them, and ``global_connect`` leaves a do-not-touch cell's pins alone. The tree stage now joins the supplies first, and ``check_spares`` reports a spare or spare tie cell whose supply pin is on no supply net (1,360 such pins on this layout, as ``grid`` counted).

The own checks on this layout: scan shift through all eight chains (160, 797 x 5, 799 and 792 flops), the four-state reset, the carry loop (18 endpoints in each of the four elements, worst +0.808 ns, all single-cycle), the clock trees (means 10 ps apart at slow and 2 ps at fast, no net over eight loads, highest clock-pin slew 0.417 ns of 0.595 at the operand SRAM), utilization 62.6% of the fixed outline, and TopMetal2 empty passed, with their negative tests. ``check_views`` failed:

.. code-block:: text

   check_views: FAIL OpenSTA on /work/main/build/views_pke4/jericho_pke_func.sdc: Warning: There are 68 unclocked register/latch pins.

The 68 pins are the clock pins of the spare flops, tied low so that no spare stands on a clock tree. ``signoff`` passes ``constrained`` on the same layout, but a top level that reads the delivered constraints and netlist will see the warning. No exception was added. The decision is under Spare flops and the delivered constraints below. ``check_clock_wires`` failed on the one trunk net that the first ECO round routed again (above), and ``check_spares`` on the supplies.

RTL change at four elements
---------------------------

``rtl`` failed on the layout of 606617c because synthesis had dropped registers that the RTL still holds. With four elements the pass count of every operand length is even (16, 32, 48 and 64 passes, against 22, 43, 64 and 86 with three), so ``bank_base`` in the sequencer, which flips with the low bit of the pass count at each multiply, keeps the value 1 that it takes when a job starts. It has no reset and is read only while a job runs, so Yosys replaced it by a constant, and with it ``previous_source_bank``, ``copy_source_bank`` and the tail's ``copy_source`` and ``product_b_read``: the copy never reads product bank B. ``rtl`` pairs registers one cycle at a time, so it took the dropped registers as free, found the copy reading bank B from a start that no reset reaches, and the difference spread to 679 registers and four SRAM read enables. ``equiv`` compares two netlists with the same registers dropped and passed.

Before the change, the generated RTL and ``synth.v`` were run side by side in Verilator over all seven bench runs (about 2.8 million cycles each), comparing the 84 output bits in every cycle. They agreed from a start of zeros, and from all ones and from a random start once reset had acted, apart from ``res_data`` while ``res_valid`` is low, which has no reset.

``pke4/rtl.patch`` makes the RTL say what the hardware does. The top derives ``ALTERNATE_BANKS`` from the pass counts of the four lengths and passes it to the sequencer and the tail. Where every count is even, the bank bits are constants and no register holds them; with three or five elements the registers stay as released. ``pke4/sources.sh`` applies the patch after the element count and stops if it leaves the top without the parameter. On the patched sources the bench is unchanged (4,440 cycles for a 2048-bit multiply, 23,656 for each 1024-bit job), and ``rtl`` on their synthesis, run with ``synth.v`` standing in for the final netlist, passed:

.. code-block:: text

   registers  5882 of 5883 registers' next states proved equal to the RTL
   macros     1180 of 1180 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 1 of 18845 compare points rest on 20000 random cycles (u_sequencer.pass_index[6])

Spare flops and the delivered constraints
-----------------------------------------

The spare flop stays. A metal-only change that needs a register has no other source of one, and the flop's clock pin is tied low so that it stands on no clock tree, as the requirements ask. OpenSTA's ``check_setup`` therefore reports the 68 spare flops' clock pins as unclocked when the delivered constraints are read with the netlist, and ``check_views`` used to fail on any such warning. It now reads the spare list that ``make views_pke4`` delivers as ``jericho_pke_spares.txt`` and accepts an unclocked pin only where it is the clock pin of a listed spare flop. Any other unclocked pin still fails it, and ``check_views_negative`` runs it with ``spare_0_flop`` taken off the list, where it must fail. On the views of 606617c it passed with 68 such pins in each mode. ``doc/integration.rst`` tells the top level to expect them. Writing the spare list had itself failed (``check_spares`` sorted with an option that Tcl lacks, after the checks had run), so no list had been written before.

Clock wires and antenna repair
------------------------------

The first ECO round was run again from ``route.odb`` of 606617c with each routing step traced. Its first detailed route kept all 1,211 clock wires (``check_clock_wires`` against ``route.odb`` passed on the DEF written after it). The router's search and repair is not the cause. Antenna repair then found one new net over the limit, the enable net of element 3's clock gate (``net21622``, cumulative area ratio 381.8 against 200 at ``g_element[3].u_gate.u_cell/GATE``), put a diode beside the gate and took out the wires of all four nets on the gate: the enable, the scan enable, the gate's output and its clock input ``clknet_leaf_3_core_clk``. The second detailed route then routed the trunk net anew. Two other remedies were tried on the same round and failed: marking the clock wires FIXED (``dbNet::setWireType``), which the router ignores, and antenna repair by jumpers only, which inserted none and left the violation.

The derivative's eco stage now wraps ``repair_antennas``: it copies every clock net's wire before the repair, and gives a clock net whose wire was taken out while its pins are unchanged its copy back before the router runs (``pke4/eco.tcl``). A diode on a clock net itself changes that net's pins, and the net is then routed again and counted as changed. The same first round from the same ``route.odb`` with the wrapper gave two clock nets their wires back (the trunk net and the gate's output), its second detailed route ended with 0 violations and no antenna violation, and ``check_clock_wires`` then passed: all 1,211 clock nets keep their detailed-routed wires.

Layout of 4132887 and its sign-off
----------------------------------

The derivative was built again from synthesis in one build folder, with the RTL patch, by the scripts of bf78359 up to detailed routing and of 4132887 from the eco stage on. The stages up to detailed routing do not read the file that 4132887 changed. Synthesis gave 39,054 cells and 630,451 um2 without the 41,165 buffers that the floorplan stage removes, against 39,062 cells before the patch, so the outline stands and placement started at 52.7%. Stage times at 4 threads up to the tree stage and 8 after, with other runs on the machine for part of the time: synthesis 350 s, placement 541 s, tree stage 448 s, global route 214 s, detailed route 2,734 s, eco stage 1,744 s, final stage 104 s.

.. code-block:: text

   tree stage:     trunk registers hung on leaf buffers 37, trunk nets on the double-spacing rule 325, spare cells 680
   global route:   worst setup slack at slow -0.120 ns, worst hold slack at fast 0.053 ns, 62.5%
   round 1, before: worst setup slack at slow -0.015 ns, worst hold slack at fast 0.013 ns, slew misses 2, fanout misses 4
   round 1: cells changed 40, nets changed 82, clock nets changed 0, antenna repair rounds 1
   Antenna repair gave 1 clock nets their wires back: clknet_leaf_46_core_clk_regs
   round 2: cells changed 2, nets changed 4, clock nets changed 0
   round 3, before: worst setup slack at slow 0.098 ns, worst hold slack at fast 0.053 ns, no slew, load or fanout miss
   round 3: nothing left to repair

``make own_checks_pke4`` passed all 16 checks: scan shift through all eight chains (160, 797 x 5, 799 and 792 flops), the four-state reset, the carry loop (18 endpoints in each element, worst +0.687 ns in element 2, all single-cycle), the clock trees (``core_clk`` and ``cfg_clk`` means 30 ps apart at slow and 10 ps at fast, no net over eight loads, highest clock-pin slew 0.492 ns of 0.595 at the operand SRAM), utilization 62.5% with 48,376 cells, TopMetal2 empty, the views (68 unclocked clock pins in each mode, all on listed spare flops), the trunk registers and the trunk rule (325 nets), the spares (476 in 68 clusters, 1.00%, supplies joined) and the clock wires (1,214 of 1,214 kept from ``route.odb``), with every negative test rejecting its spoiled input.

``signoff run signoff/jericho_pke4.toml -j 8`` on this layout, beside the own checks:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  bench        11 of 11 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  placement    3 of 3 items passed, 122 s
   PASS  crossings    7 of 7 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   19 of 19 items passed, 176 s
   PASS  slack        30 of 30 items passed, 183 s
   PASS  corners      12 of 12 items passed, 186 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 342 s
   PASS  exceptions   3 of 3 items passed, 342 s
   PASS  sdc          21 of 21 items passed, 344 s
   PASS  routing      6 of 6 items passed, 625 s
   PASS  macros       11 of 11 items passed, 709 s
   PASS  power        4 of 4 items passed, 755 s
   PASS  gatesim      14 of 14 items passed, 803 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  lvs          11 of 11 items passed, 1200 s
   PASS  rtl          7 of 7 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 4750 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jericho_pke4: run once with --record, and commit it
   SIGNOFF FAIL jericho_pke4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed. ``record`` failed only because the run was made without ``--record`` and ``runs/signoff.csv`` had no row for the derivative, so this run is not a sign-off. The same command with ``-j 12 --record`` then ran on the same layout and wrote the derivative's row to ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4886 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jericho_pke4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That is a sign-off of this layout at its build folder. Release 2.0 still waits for ``make signoff`` of all three configurations from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Jericho-PKE4, layout of 4132887
     - Release 1.0, f89b05c
   * - Logic cells (``size``), placed cells
     - 39,046 and 48,376 (476 spares and 204 their ties among them)
     - 33,059 and 40,720
   * - Core and utilization after routing
     - 1,754.40 x 1,096.20 um, 62.5%
     - 1,675.68 x 1,047.06 um, 61.8%
   * - Setup at slow, hold at fast, func
     - +0.098 ns, +0.051 ns
     - +0.167 ns, +0.058 ns
   * - Shift setup at slow
     - +19.74 ns
     - +19.67 ns
   * - Power at typical, workload
     - 73.0 mW (clock trees 21.4 mW)
     - 63.6 mW
   * - Static IR drop
     - 0.087% on VSS, 0.067% on VDD
     - 0.064%
   * - DRC, LVS
     - 0 markers over 862 rules (4,750 s), LVS clean over 48,626 nets
     - 0, clean

The worst setup path runs from ``u_head.out_valid`` to element 0's ``quotient_seed[15]``, and the worst hold path at fast from element 3's ``n_pipe[50]`` to the tail's ``subtract_n[12]`` scan input. Clock-pin slew is 40 ps at typical at most, and port skew 0.119 ns.

Layout with the defect mends
----------------------------

The derivative takes release 1.2's RTL and testbench patches and its grid stage (``runs/eco2.rst``), and its layout was built again from synthesis by the scripts of d508c17, and from its tree stage by those of da32afc, whose tree stage puts each SRAM's clock gate beside the SRAM's clock pin. That section gives its figures and its sign-off (SIGNOFF PASS on 8c12427, at 12 job slots).
