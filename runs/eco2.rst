Release 1.2: defect mends and the Metal5 grid over the turned macros
====================================================================

Four RTL defects were found at the ports of release 1.1 and of Jericho-PKE4, and the power grid left the two turned macros without the Metal5 grid that the requirements ask for. The released ``rtl/`` and ``tb/`` stay as they are. ``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch`` apply to the copy that ECO 1's patches make, and both configurations that the repository delivers take them: release 1.2 (``signoff/jericho_pke_eco2.toml``, sources in ``build/eco2/src``) and the derivative (``pke4/sources.sh``). The RTL change touches the sequencer, head, tail, result and operand ports, register file and top, which a gate-level ECO on release 1.1's routed database cannot take in reasonable size, and the new Metal5 straps lie where release 1.1 routes signals over the turned macros. Release 1.2 is therefore a new run of the release's stage scripts on the mended sources (``eco/eco2/eco2.mk``), with its own grid stage (``eco/eco2/pdn.tcl``), which the derivative uses too.

Defects and mends
-----------------

A job that met its second mismatch raised FAULT and streamed its zero beats while the head's prefetch and stream, the tail's copy and a copy start left pending by the first replay went on reading the banks. A START taken in the window after the last zero beat (about s/2 cycles) loaded its operands while those reads ran, the bank ports merged the two requests, and the job ended with DONE alone and wrong beats. After a fault on a copy stream the next job faulted at once, and an injection armed after the faulted job was used up with no job running. The sequencer's ``fault`` flag, high from the cycle after the second mismatch to the next START, now clears the head's prefetch, moves its stream to the last slot (which reads no bank, so the faulted pass still closes as the elements expect) and clears the tail's copy, and the fault drops a pending copy start. With the mend the faulted job's last bank request comes at most 2 cycles after the fault, and no cycle count changes.

The two-cycle holds of DONE, FAULT, ERROR and the injection-fired event were cleared by the core reset, so an event raised in the cycle before the clearing edge lasted one core edge, which in one phase is no ``cfg_clk`` edge. A job that ended there was reported ABORTED, and a lost fired event let a single injection fire again. In reset a held event now keeps its two cycles and a trigger is still taken. The START hold is still cleared, since no START may be taken in reset.

Every handshake output was a register cleared one edge after the synchronised reset fell, so a transfer could be taken at the clearing edge. ``op_ready``, ``res_valid``, every AXI ready and valid and ``irq`` are now gated with their synchroniser's second stage, which ``pke_reset_sync`` now also gives out (its flops are unchanged). In test mode the pin bypasses the synchroniser and the gate is held open by ``test_mode``, registered in each domain so that no path runs from an input pin to an output. A first version gated with the module's reset, which carries ``test_mode`` through the bypass, and the flow, which times with ``test_mode`` free, then saw that pin on the port paths:

.. list-table:: Release 1.2 at placement (slow corner, ideal clocks)
   :header-rows: 1

   * - Port gate
     - Worst setup
     - TNS
     - Worst path
   * - ``reset_n | test_mode``
     - -3.918 ns
     - -25.6 ns
     - ``test_mode`` to ``s_axi_awready``
   * - ``reset_n | test_mode`` held in a register
     - -4.352 ns
     - -105.5 ns
     - ``test_mode`` through the bypass to ``irq``, and an 18-buffer chain that repair strung on a side path
   * - second stage ``|`` registered ``test_mode``
     - -0.013 ns
     - -0.021 ns
     - core logic, as release 1.0's -0.003 ns

A START that latched a longer length read word s/2 of the previous length in its first cycle, because the result stream stayed open after its last beat, and a STREAM 9 injection on that word fired there. The stream now ends with its last beat.

Tests
-----

Each defect has a test in ``eco/eco2/tb.patch``, driven and checked at the ports: runs ``restart`` (defect 1: the issue's input with START 3 to 21 cycles after the last zero beat at 1024 bits and 3 or 49 at 2048, REPEAT faults on streams 0, 1, 3, 4, 6, 7, 10 and 11, and an injection armed after a faulted job) and ``reset_events`` (defect 2: the issue's input in both phases, and a search for the first reset offset that still shows ERROR, FAULT and the fired event, which must be the same in both phases), ``reset_port_edges`` at the end of run ``resets`` (defect 3: each handshake output and ``irq`` in cycle c+2 of each reset, both phases) and a chain of longer jobs with a STREAM 9 injection past the shorter result in run ``lengths`` (defect 4). The bench has nine runs.

On the sources of release 1.2 without ``eco/eco2/rtl.patch`` (``signoff run signoff/jericho_pke_eco2.toml --only design,bench`` on 8317b98's testbench), four runs fail:

.. code-block:: text

   FAIL  bench        9 of 13 items passed, 45 s
     fail run/test=lengths: MISMATCH at core cycle 915491: mul2048_e1 with a stream 9 injection on word 32:
       INJECT reads 00020364 after the START response, before any operand beat, expected 00020365
     fail run/test=resets,seed=1: MISMATCH at core cycle 367393: core reset with the last beat waiting, edge c+1 not
       a cfg_clk edge: res_valid 1 in cycle c+2 with res_ready high, so the last beat was taken at the clearing edge c+3
     fail run/test=restart: %Error: pke_bank_port.sv:190: Assertion failed in jericho_pke_tb.dut.u_modulus_port
     fail run/test=reset_events: MISMATCH at core cycle 17199: core reset as the last beat is taken, edge c+1 not a
       cfg_clk edge: STATUS 00000010 and IRQ_STATUS 00000008 ..., expected DONE and no ABORTED

With the assertions off, ``restart`` reports 46 mismatches on each configuration, among them 32 wrong beats with STATUS 0x2 and REPLAYS 0 after the issue's input, STATUS 0x6 with CYCLES 176 and REPLAYS 1 after a copy-stream fault, and INJECT read with ARM 0 with no job running. The same four runs fail on the derivative's sources without the patch. With it, the bench passes on both (13 of 13 items, figures unchanged: 5,902 and 4,440 cycles for a 2048-bit multiply), and coverage on release 1.2 is 99.8% of lines and 99.6% of branches.

The lengths run keeps its two clean jobs of 3,072 and 4,096 bits and adds the chain after them. The defect 2 search covers FAULT only through a fault on the result stream, and each reset of defect 3 is tested alone (run ``resets`` already tests them together).

Metal5 grid over the turned macros
----------------------------------

On ``u_mem_exponent`` (R90) and ``u_mem_operand`` (MXR90) the Metal4 supply pins run across, as Metal5 does, 5.62 um apart over the array but irregularly over the control block, so no single pitch lands on them. ``eco/eco2/pdn.tcl`` reads each pin column from the database and lays a 2 um Metal5 strap centred on it, joined to it by Via4 along its length and to the TopMetal1 straps that cross it. The straps end at the outline, and the rest of the grid is shape for shape that of ``flow/pdn.tcl``.

.. list-table:: Grid stage, release 1.1's grid against release 1.2's
   :header-rows: 1

   * - Macro
     - Metal5 straps
     - Via4 cuts
     - TopVia1 cuts
     - Metal5 tracks free across the macro
   * - ``u_mem_exponent``
     - 0 to 40
     - 2,400 to 38,688
     - 400 to 200
     - 41% to 55%
   * - ``u_mem_operand``
     - 0 to 104
     - 3,840 to 100,256
     - 640 to 416
     - 39% to 53%

``scripts/check_macro_grid.tcl`` fails unless every macro has Metal5 straps of each supply net joined by Via4 to every Metal4 pin shape and by TopVia1 to TopMetal1. It fails on release 1.0's grid (``FAIL, 2 of 6 macros without a joined Metal5 grid``), on a copy with one Via4 array removed and on a database that it cannot read, and passes on both new grids. It is an own check of release 1.2 and the derivative, and CI runs it on both placements and on release 1.0's placement, which it must reject. Three other arrangements were set aside without a run: straps across the pins would run parallel to TopMetal1 and cut every Metal5 track over the macro, one fixed pitch misses the control block's pins, and keeping the old via stacks beside the straps blocks more tracks for nothing.

Layouts and sign-off
--------------------

Both layouts were built from synthesis to the GDS in one build folder by the scripts of d508c17, release 1.2's eco stage by those of edd427c, at 4 threads up to the tree stage and 8 for routing. A first start in a fresh clone of e805b9f was stopped after CI's floorplan check on that commit found each synchroniser's first stage feeding a second cell: with its new output named ``level_synchronised`` the second stage's register took that name, and the scan stitching, which puts each second stage right after its first stage by name, no longer found it (mended in d508c17). Release 1.2's first eco stage then stopped in its third ECO round (RSZ-0074 in ``repair_timing``, after the second round had left setup at +0.090 ns), so its stage keeps two ECO rounds (``eco/eco2/eco.tcl``).

.. list-table:: Both layouts by stage (slow corner setup, fast corner hold)
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Jericho-PKE4
   * - Placement (ideal clocks)
     - -0.013 ns, 60.0%
     - +0.037 ns, 60.0%
   * - Tree stage
     - +0.062 ns, hold +0.040 ns
     -
   * - Global route after repair
     - -0.266 ns, hold +0.051 ns
     -
   * - Eco stage, after its last round (extracted)
     - +0.090 ns, hold +0.051 ns, 62.4%
     - +0.078 ns, hold +0.054 ns, 62.8%
   * - Carry loop, worst (``report_carry_loop``)
     - +0.413 ns
     - +0.906 ns

``signoff run signoff/jericho_pke4.toml --record`` on the derivative's layout ended:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 278 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_mem_operand.u_macro/A_CLK 0.6297 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_mem_operand.u_macro/A_CLK 0.6297 ns (at most 0.5952)
   PASS  drc          3 of 3 items passed, 3679 s
   SIGNOFF FAIL jericho_pke4 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.078 ns and hold +0.055 ns (func), shift setup +19.68 ns, DRC 0, IR drop 0.069% (0.83 mV), 73.2 mW, 48,944 placed cells, 62.8%. On release 1.2's layout it ended:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 300 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_cfg_clk/X 32 (at most 8)
           (the same at typical and fast, and in shift mode)
   PASS  drc          3 of 3 items passed, 2778 s
   SIGNOFF FAIL jericho_pke_eco2 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.090 ns and hold +0.056 ns (func), shift setup +19.61 ns, DRC 0, IR drop 0.071% (0.85 mV), 63.9 mW, 41,689 placed cells, 62.4%.

The derivative's one ``signoff`` miss was ``electrical``: ``u_mem_operand.u_macro/A_CLK`` slewed 0.630 ns at the slow corner against the macro's limit of 0.595 ns, in both modes. Two own checks failed: ``pke4_check_clock_wires`` found 2 of 1,211 clock nets with other wires after the ECO rounds than after detailed routing (``clknet_leaf_267_core_clk_regs`` and ``clknet_leaf_77_g_element[1].u_element.clk``), and ``pke4_checks_negative`` failed its checksum case, which reads release 1.0's and 1.1's layouts, since they were not built in this folder.

Release 1.2 failed ``electrical`` (fanout, both modes, every corner) and its own check ``report_clock_trees`` on one net: ``clknet_0_cfg_clk`` drove 32 ``sg13g2_buf_16`` leaf buffers, over the fanout limit of 8. The release's tree stage built it so (its ``cts.odb`` already had it), where release 1.0's root drives 8 buffers. The derivative's tree stage cuts every clock net over eight loads and passed.

Tree stages mended
------------------

The causes, read from the layouts of d508c17:

- Release 1.2's fanout: the tree builder joined all 32 leaf buffers of ``cfg_clk`` to its root, as it did on the derivative, whose tree stage splits such nets. ``split_clock_nets`` moves from ``pke4/cts.tcl`` into ``pke4/clock_tree.tcl`` unchanged, and release 1.2's tree stage (``eco/eco2/cts.tcl``) is the release's ``flow/cts.tcl`` with that split run right after the tree builder, so that the SRAMs' clock gates, ``cfg_clk``'s delay to ``core_clk`` and the repairs see the split tree. ``flow/cts.tcl`` is unchanged.
- The derivative's slew: the operand SRAM's clock gate (``sg13g2_slgcp_1``, the kit's only size) drives the SRAM's clock pin alone, and the placer had left it 302 um from that pin, by the logic that drives its enable: 70 fF of wire. The ladder SRAM's gate stood 366 um away (0.426 ns). Before the tree is built, the derivative's tree stage now puts each of the six gates just outside the halo facing its clock pin, as placement puts the SRAMs' capture registers, so that the tree's buffers drive the long wire.
- The two clock wires: in both nets the router shifted a Metal2 pin-access segment and its Via2 by one track (about 1 um) beside a hold buffer that the first ECO round placed there (``hold21473`` and ``hold21475``, ``sg13g2_dlygate4sd3_1``). The rounds route only the nets whose pins changed, but the router still moves a neighbour's wire where a new cell needs the track. No change was made for it; ``pke4_check_clock_wires`` goes on guarding it.
- The checksum case of ``pke4_checks_negative``: this build folder now holds releases 1.0 and 1.1 as built from bfb8b4d's scripts, which equal their committed checksums (``release_checksums``, all 4 files match).

Both layouts were built again from their tree stages by the scripts of da32afc, in the same build folder, at 4 threads up to the tree stage and 8 for routing. Placement was not run again.

.. list-table:: Both layouts of da32afc by stage (slow corner setup, fast corner hold)
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Jericho-PKE4
   * - Tree stage (placement parasitics)
     - +0.062 ns, hold +0.040 ns, 62.1%, 388 hold buffers
     - -0.004 ns, hold +0.038 ns, 62.5%
   * - Global route after repair
     - -0.273 ns, hold +0.048 ns
     - -0.197 ns, hold +0.054 ns
   * - Eco stage, first round before repair (extracted)
     - -0.023 ns, hold -0.011 ns, 7 slew misses
     - -0.096 ns, hold +0.047 ns
   * - Eco stage, after its last round (extracted)
     - +0.107 ns, hold +0.053 ns, 62.4% (three rounds, the third found nothing)
     - +0.130 ns, hold +0.056 ns, 62.7% (two ECO rounds, 20 cells changed, the second found nothing)
   * - SRAM clock pins, slow corner slew (``final.spef``)
     - 0.094 to 0.431 ns, the operand SRAM's 0.431 ns (its gate 267 um from the pin, by the release's tree stage)
     - 0.087 to 0.107 ns, the operand SRAM's 0.107 ns
   * - Carry loop, worst (``report_carry_loop``)
     - +0.423 ns
     - +1.012 ns

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` then ran in that folder on c90460d. Releases 1.0 and 1.1 matched their checksums, and every own check passed on all four layouts: on release 1.2 ``report_clock_trees`` (largest clock fanout 8 in both trees), ``check_macro_grid`` and its negative test among them, and on the derivative ``pke4_check_clock_wires`` (all 1,210 clock nets keep their detailed-routed wires), ``pke4_check_trunk_registers``, ``pke4_check_trunk_rule``, ``pke4_check_spares`` (476 spares in 68 clusters) and ``pke4_checks_negative``. Its ``signoff`` runs of release 1.2 and the derivative failed ``electrical`` only on the pending rows, with nothing failing under them ("remove the row"), and were stopped in their DRC decks. With ``signoff/pending`` emptied (4072240) both ran again (``signoff run --record -j 4``), beside the release runs of that ``make signoff``. Release 1.2:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2074 s
   PASS  rtl          6 of 6 items passed, 3412 s
   PASS  drc          3 of 3 items passed, 3417 s
   SIGNOFF PASS jericho_pke_eco2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.107 ns at slow and hold +0.067 ns at fast (func), shift setup +19.63 ns, DRC 0, IR drop 0.073% (0.88 mV), 63.9 mW, 41,655 placed cells, 62.4%. The derivative passed every check but one:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3895 s
           fail registers: 621 of 5815 registers' next states differ from the RTL: u_exponent_port.port_flip_bit,
             u_ladder_port.port_flip_bit, u_ladder_port.port_tag, u_modulus_port.port_flip_bit, ... and 616 more
           fail macros: 4 of 1180 macro inputs differ from the RTL: u_mem_product_b.u_macro/A_REN, u_mem_operand.u_macro/A_REN,
             u_mem_modulus.u_macro/A_REN, u_mem_ladder.u_macro/A_REN
           note: 264 registers of the RTL have no partner: u_product_b_port.output_read, u_tail.held_limb[15], ...
   SIGNOFF FAIL jericho_pke4 (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/jericho_pke4.toml --only rtl`` on the same files then passed (7 of 7 items in 218 s; one of 18,853 compare points, ``u_sequencer.pass_index[6]``, rests on random cycles), and a full run alone on the idle machine failed ``rtl`` again with the same figures (3303 s), its other 28 checks passing. A second ``--only lock,rtl`` run passed too. ``equiv`` proved the final netlist equal to ``synth.v`` in both full runs, ``gatesim`` passed the bench on both netlists, and the same ``synth.v`` and RTL passed ``rtl`` in the full run on the layout of d508c17. Since the verdict on the same files changes with the checks run beside it, the two items stood in ``signoff/pending`` at 76aed9f as a tool fault, with the ``--only rtl`` run and ``equiv`` standing in; the next section finds what the verdict follows, and the derivative's sign-off. Its figures from the last full run: setup +0.154 ns at slow and hold +0.052 ns at fast (func), shift setup +19.56 ns, DRC 0, IR drop 0.069%, 73.0 mW (21.3 mW in the clock trees), 48,815 placed cells and 39,485 logic cells, 62.7%.

The derivative's ``rtl`` and the job slots
------------------------------------------

The derivative's two pending rows were tried again on 8c12427's configuration, which adds ``patience = 3`` (every tool's time-out tripled) and leaves the layout of da32afc as it was. Each run below used that layout and its ``synth.v``; only the checks run together and the job slots (``-j``) differ.

.. list-table::
   :header-rows: 1

   * - Run
     - ``-j``
     - ``rtl``
   * - Full run, 4072240 (twice) and 8c12427 (once)
     - 4
     - fails, 621 of 5,815 registers and four SRAM read enables, 2,912 to 3,895 s
   * - ``--only rtl`` (twice), and with ``--seed`` 1, 2, 3 and 4
     - 4, 2
     - passes, 169 to 218 s
   * - ``--only`` equiv,rtl; logic; lock,rtl; timing,rtl; layout,rtl
     - 4
     - passes, 176 to 354 s
   * - ``--only`` function,rtl
     - 4
     - passes, 714 s
   * - ``--only`` function,logic,layout,timing (every group but decks and project)
     - 4
     - passes, 926 s
   * - ``--only`` decks,rtl
     - 4
     - stopped after 21 minutes in the failing runs' sequence (below)
   * - Full run, 8c12427
     - 12
     - passes, 557 s: ``SIGNOFF PASS``

The check's folder shows two sequences. In every passing run ``rtl`` reads the RTL three ways (``read_slang-written``, ``read_verilog-written``, ``read_slang-optimised``) within two to seven minutes and proves one 12,059-byte AIG. In every failing run, and in the decks probe, the third reading came 40 to 50 minutes after the first two, while the check proved and rewrote smaller AIGs (6,130 and 7,350 bytes) and, in the full runs, one of 364,920 bytes, before a last proof of a 12,063-byte AIG. In the decks probe the four slots were held by the kit's DRC decks (four KLayout processes) for those 20 minutes, and the ``signoff`` process itself ran at 18% of a core. So ``rtl`` appears to go on with its first readings when the third one has no slot, and to pair the registers worse from them; at 12 slots the DRC decks leave room and the check passes. This is read from the folder's files and the process list, not from ``signoff``'s code.

The full run at 12 slots, on 8c12427 (``signoff run signoff/jericho_pke4.toml -j 12 --record``, 43 minutes):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 557 s
           note: not a full proof: 1 of 18853 compare points rest on 20000 random cycles (u_sequencer.pass_index[6])
   PASS  lvs          11 of 11 items passed, 580 s
   PASS  drc          3 of 3 items passed, 2556 s
   SIGNOFF PASS jericho_pke4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of the failing runs: setup +0.154 ns at slow and hold +0.052 ns at fast (func), shift setup +19.56 ns, DRC 0, IR drop 0.069%, 73.0 mW, 48,815 placed cells, 62.7% (``runs/signoff.csv``). ``make signoff`` now runs the derivative's sign-off with 12 slots (``PKE4_SIGNOFF_THREADS``) and the other three with ``THREADS``, and ``signoff/pending`` is empty.

Both layouts from an empty build folder
---------------------------------------

``make -j 2 build/eco2/final.gds build/pke4/final.gds`` ran on 8c12427 in a fresh clone with an empty build folder (58 minutes for both chains side by side, at the pinned 4 threads to the tree stage and 8 from global routing on). Every database from the floorplan to ``final.odb``, and ``final.def`` and ``final.v``, equal byte for byte the signed-off layouts of release 1.2 and the derivative. ``synth.v`` differs only in its source-path attributes, ``final.spef`` only in its date line, and ``final.gds`` only in its time stamps: KLayout's layout comparison finds the two GDS files of each configuration equal. The sign-off runs above therefore judge what the committed scripts build. No ``make signoff`` from an empty build folder ran on these commits.
