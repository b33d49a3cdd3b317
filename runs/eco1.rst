ECO 1: the fault-injection lock
===============================

INJECT and INJECT_MUL of release 1.0 stay writable for the life of the part, so software that reaches the register file can force FAULT on every job or disturb jobs on secret exponents (design review row R16). ECO 1 adds LOCK, bit 31 of INJECT, as a functional change on the routed database of release 1.0. The released RTL, testbench and flow stay as they are. ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch`` are applied to a copy under ``build/eco1/src``, the copy is synthesized by the release's settings into ``build/eco1/synth.v``, and ``eco/eco1/eco.tcl`` and ``eco/eco1/eco_route.tcl`` change the release's ``final.odb`` into ``build/eco1/final.odb``.

The figures below come from the trial of c265b77's scripts on a copy of release 1.0's final database, which a clean build of 2218e05 reproduced byte for byte (``final.odb``, ``final.def`` and ``final.v``). ``make signoff`` on c265b77 then built the ECO again in a fresh clone, with the same ``final.def``, ``final.v`` and record of changes, and signed it off (last section).

The change
----------

The register file's synthesized netlist folds each register's synchronous clear into the a21oi ahead of its D pin. The script finds the 45 registers of INJECT and INJECT_MUL by name, checks that each has that a21oi and that all 45 clears come from one buffer tree, and then adds 21 cells. Each gate's reason is given in ``eco.tcl``.

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``u_regs.inject_lock$_SDFFE_PN0P_`` (sg13g2_sdfrbpq_1)
     - LOCK register, named as synthesis names it, so that equiv pairs it with the patched RTL
   * - ``eco1_word_low_zero``, ``eco1_injection_word_n``, ``eco1_injection_write``
     - Decode a held write of INJECT or INJECT_MUL (word 0x0A or 0x0B)
   * - ``eco1_lock_data_n``, ``eco1_lock_request``
     - The write that sets LOCK (INJECT with data bit 31)
   * - ``eco1_lock_next``, ``eco1_lock_d``
     - LOCK holds until the cfg reset's synchronous clear
   * - ``eco1_injection_clear`` and ``eco1_injection_clear_buffer_0`` to ``_2``
     - The injection registers' clear: cfg reset, the LOCK write or LOCK set. Three buffers of the old clear tree that fed only these registers move whole to it, and the other 19 pins get three new buffers
   * - ``eco1_locked_write_n``, ``eco1_start_taken``, ``eco1_locked_error``, ``eco1_response_error``
     - SLVERR for a write of INJECT or INJECT_MUL while LOCK is set, overridden by an accepted START as the release's logic does
   * - ``eco1_read_high_zero``, ``eco1_read_lock_n``, ``eco1_read_fire_n``, ``eco1_read_lock``, ``eco1_read_data``
     - LOCK read as bit 31 of INJECT (address 0x28)

LOCK joins scan chain 0 (``cfg_clk``) between ``u_regs.s_axi_rdata[11]`` and ``u_regs.s_axi_rdata[12]``, clocked by their leaf ``clknet_5_3__leaf_cfg_clk``, which then has 6 loads. The chain grows from 159 to 160 flops. The new cells stand in free sites near the cells that they join: the fill cells within a window round each one are taken out, every other cell is locked, the detailed placer legalizes the new cells and the gaps are filled again (421 fill cells out, 359 in, which signoff does not count).

``signoff run signoff/jericho_pke_eco1.toml --only frozen,equiv,structure,size`` on the trial layout:

.. code-block:: text

   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 64 s
   FAIL  frozen       5 of 6 items passed, 110 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

The first ``[frozen]`` table excepted the fill cells, which signoff does not compare, so the except was dropped. With ``clock_tree`` kept, the only change it printed was ``u_regs.inject_lock$_SDFFE_PN0P_ (added)``: no tree cell was added, moved or resized. That register is now the table's one except.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Trial
     - Goal
   * - cells_added
     - 21
     - at most 21
   * - cells_removed, cells_resized, cells_moved
     - 0, 0, 0
     - 0 each
   * - nets_rerouted
     - 114
     - at most 114

Routing
-------

52 nets changed their pins: the 20 new nets, the nets that gained or lost a pin (register-file flops, address inputs, the clear tree, the D nets of ``s_axi_bresp[1]`` and ``s_axi_rdata[31]``) and one clock net, the leaf that gained LOCK's clock pin. Their wires are taken out and they are routed globally and in detail, every other wire left in place. The detailed router reached 0 violations in four iterations (275, 194, 188, 0), and no antenna violation was found.

The router also moved pin-access vias of nets that the ECO did not change. Comparing the DEFs, 53 such nets have other shapes, 32 of them clock nets (the roots of both trees, the element clocks and the capture-clock roots among them), at pins far from the change, for example ``clknet_0_core_clk_regs`` at x = 663 um, where a ``Via1_YY`` at 663.84 um became a ``Via1_XY`` at 663.36 um. Their cells, pins and routes between pins are those of the release. signoff's nets_rerouted, 114, is higher than the 105 nets (52 and 53) whose shapes differ between the DEFs. The difference was not traced. Three ways to keep those wires were tried and failed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - Every unchanged net made special, its shapes near the change copied as special wires
     - 22 shorts on Metal2 that no iteration removed, where new cells stand under other nets' wires and their pins have no other access
   * - As above, but the 567 signal nets with a wire over a cell of a changed net left free
     - The free nets were routed again from fresh guides and left 22 spacing violations against the held ones
   * - Only the 1,039 unchanged clock nets held, every shape copied
     - 1,163 violations after the first iteration and 19 after ten, stopped

So the release's clock wires are not all kept, although the ECO aims to keep every one. The trees' cells, sinks and routes stand, and timing at every corner moved by 1 ps at most (below). It is listed in the README's open items.

Timing
------

Both columns come from an extraction of a copy in a session of its own, as the release's eco stage does, at the slow corner's maximum RC for setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup at slow
     - +0.166 ns
     - +0.166 ns
   * - Hold at fast
     - +0.052 ns
     - +0.052 ns
   * - Hold at slow
     - +0.111 ns
     - +0.112 ns
   * - Slew, load and fanout misses
     - 0
     - 0
   * - Worst setup through a new cell, slow
     -
     - +0.55 ns
   * - Worst hold through a new cell, fast and slow
     -
     - +0.24 ns, +0.74 ns

The paths through the new cells are ``cfg_clk`` paths, except those from ``start_accept``, which the sequencer launches on ``core_clk`` into ``s_axi_bresp[1]`` one ``core_clk`` period later.

The bound
---------

The bound of ``s + 32`` cycles in the specification comes from a one-off simulation of the RTL with the testbench's fault list changed to the latest event of each stream, and a print in the sequencer of the cycle of every firing against the start of its pass. That probe is not kept in the repository. The latest firing was the borrow of the last pass, 94 cycles after the pass start at ``s = 64`` and 286 at ``s = 256``, so ``s + 30``. The element sum at the last limb step of the last element came next (``s + 25`` at ``s = 64``), and a copy's last word ``s`` cycles after the copy's start. The ports show only whether an injection fired, so the bench checks the start cycle instead.

The bench
---------

The patched testbench adds the run ``lock`` (``doc/interface.rst``, "Locking the injection"). Its first version failed at the edge of the bound: a pass that starts in the cycle in which the LOCK write's response is first offered took no injection, where the specification had said that it would. The RTL's behaviour is the safer one, so the specification was corrected by that cycle and the run checks both sides of the corrected edge (a borrow and an element-sum injection, one cycle apart). The same run showed that a pass which took an injection before the lock compares its event with the cleared fields from then on, so a late event does not fire at all, and the specification now says that such a pass can fire but need not.

With the corrected run, ``make eco1_mutants`` on the patched copy gave 99.78% of lines and 99.61% of branches, 28 of 30 mutants and 15 of 20 in control logic. All four mutants drawn in ``pke_regs.sv`` were caught, the one that inverts the LOCK set by ``lock``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=7`` ran on c265b77 in a fresh clone, on release 1.0's database built there from an empty build folder (README). The ECO took 915 s, the own checks passed on both layouts (11 and 11, with their negative tests), and the two configurations ran side by side in about 80 minutes, the DRC decks most of it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 349 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 417 s
   PASS  drc          3 of 3 items passed, 4577 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS jericho_pke_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS jericho_pke: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup, hold (signoff, worst over corners and modes)
     - +0.167 ns, +0.058 ns
     - +0.167 ns, +0.058 ns
   * - Placed cells, utilization
     - 40,720, 61.8%
     - 40,741, 61.8%
   * - Wire length
     - 2,247,303 um
     - 2,249,815 um
   * - Power, IR drop
     - 63.6 mW, 0.064%
     - 63.6 mW, 0.064%
   * - Scan chain 0 (``cfg_clk``)
     - 159 flops
     - 160 flops
   * - Coverage, mutants
     - 99.8%, 99.6%; 28 of 30, 15 of 20
     - 99.8%, 99.6%; 28 of 30, 15 of 20
