East floorplan
==============

Cause
-----

``u_mem_operand`` stood against the east edge at mid-height with its pins facing south. The macro is 596.48 um wide, a third of the core's width, and it blocks Metal1 to Metal4, so the east third of the core was split in two. Every net between the north-east (register file, AXI pins) and the south-east (tail, result stage, south pins) detoured round the macro's west end or crossed it on Metal5 alone. On the layout of 2b70fd7 all 20 electrical misses at sign-off sat beside it, and the worst setup path, ``res_ready`` to ``u_result_out.res_data[*]``, ran through buffers driving 130 to 360 fF of wire.

``scripts/report_macro_crossings.tcl`` counts the nets whose pins lie on opposite sides of a macro and overlap it in the other direction:

.. code-block:: text

   u_mem_operand.u_macro      R0      132 nets across,   5 of them clock nets    (placement, 2b70fd7)
   u_mem_operand.u_macro      R0      160 nets across,   9 of them clock nets    (global route, 2b70fd7)
   u_mem_operand.u_macro      MXR90     0 nets across,   0 of them clock nets    (global route, upright)

Fix
---

The operand macro now stands upright (MXR90) against the east edge at mid-height, with its pins facing west toward the tail and the result stage. This leaves a column about 300 um wide between the macro and the east ends of the two strips, free of macros over the full height of the core. The result pins lie on the east edge below the macro, and the AXI and south pins stay in the free north-east and south-east corners. ``place_macro`` rejects a mirrored quarter turn (MPL-0034), so the floorplan places the macros through the database.

Turned, the macro's Metal4 supply pins run across, parallel to the Metal5 macro straps, which left seven PDN-0110 warnings (no via between Metal4 and Metal5) in the first power grid. The power grid now sorts the macros by orientation, and the turned ones are joined to the core grid's TopMetal1 straps directly, as the exponent macro already was.

With the macro out of the way, the clock-tree stage's code that moved tree buffers and loads across macros found nothing to do (0 buffers and 0 loads moved), and it was taken out.

Tie cells
---------

Every flop without a reset gets a tie cell on its reset pin, and the floorplan gives each pin a cell of its own. Placement now shares them after global placement: the tie cells in each 40 um square keep one cell for up to eight pins.

.. code-block:: text

   sg13g2_tiehi: 1019 tie cells kept, 4374 removed
   sg13g2_tielo: 92 tie cells kept, 498 removed

Results
-------

Both layouts were built from the same netlist (RTL 1f2f485) with the stage scripts of their commits, at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Operand macro flat (2b70fd7)
     - Upright, shared ties (this change)
   * - Tie cells
     - 5,985
     - 1,111
   * - Utilization after placement
     - 61.7%
     - 59.6%
   * - Setup after placement, ideal clocks
     - +0.027 ns
     - +0.011 ns
   * - Nets across ``u_mem_operand`` at placement
     - 132
     - 1 (the clock net, before the tree)
   * - Nets across any macro at placement
     - 158
     - 50
   * - Nets across any macro at global route
     - 182 (9 clock nets)
     - 44 (0 clock nets)
   * - Tree buffers and loads moved across macros
     - 8 and 25
     - 0 and 0
   * - Setup after the clock tree (placement parasitics)
     - -0.018 ns
     - -0.159 ns
   * - Hold buffers added by the tree stage
     - 406
     - 258
   * - Global route overflow
     - 0
     - 0
   * - Wire length at global route, after repair
     - 3,160,497 um
     - 3,000,852 um
   * - Setup at global route, before repair
     - -1.632 ns
     - -0.654 ns
   * - Setup at global route, after repair
     - -0.534 ns (TNS -10.81 ns)
     - -0.175 ns (TNS -2.04 ns)
   * - Hold at global route, fast
     - +0.011 ns
     - +0.057 ns

The worst path at global route is now ``u_operand_port.capture_flip_bit[5]`` to ``u_operand_port.check_mismatch``, 26 cells of the read-check fold with 190 ps of clock skew against it. ``res_ready`` no longer appears among the five worst endpoints. The nets across ``u_mem_exponent`` rose from 16 to 45: they run north and south along the west edge and detour at most the macro's 119 um width.

The upright floorplan is kept.

Capture registers beside the SRAM pins (trial)
-----------------------------------------------

Sign-off of b977ab6 found three SRAM outputs over their 64 fF load limit at slow (``u_mem_operand.u_macro/A_DOUT[30]`` 69.9 fF). Each drives one capture register, and the placer had pulled these registers toward the logic that reads them: ``u_operand_port.capture_word[30]`` stood at y = 383 um for a pin at y = 631 um. The eco stage's own extraction read 62.6 fF on that net, under the limit, so its repair left it.

The specification puts every capture register next to its macro's pins, because the read path leaves about 1.5 ns. A trial placement stage moved each register that is the only load of an SRAM output to just outside the macro's halo, facing its pin, after global placement and before repair, and legalization put it on the nearest free row. All 256 SRAM outputs have such a register.

.. code-block:: text

   Placed 256 capture registers beside their SRAM output pins

Distance from each SRAM output pin to its load, in the placed database (Manhattan, pin to the register's origin, which includes the 20 um halo):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placer's choice (b977ab6)
     - Beside the pins
   * - Mean distance
     - 129.2 um
     - 28.9 um
   * - Worst distance
     - 322.8 um
     - 58.6 um
   * - Outputs over 100 um
     - 128 of 256
     - 0
   * - Setup after placement, ideal clocks
     - +0.011 ns
     - -0.003 ns
   * - Setup after the clock tree
     - -0.159 ns
     - +0.036 ns
   * - Setup at global route, after repair
     - -0.175 ns (TNS -2.04 ns)
     - -0.236 ns (TNS -1.02 ns)
   * - Hold at global route, fast
     - +0.057 ns
     - +0.048 ns
   * - Global route overflow, wire length
     - 0, 3,000,852 um
     - 0, 3,025,209 um

The worst path at global route is still the operand port's read-check fold to ``u_operand_port.check_mismatch``, now 60 ps worse, since the 48 captured bits are spread along the 596 um face of the upright macro. ``check_floorplan`` passed, with no cell inside a halo.

The trial was routed (1,626 s, 0 violations) and repaired by the eco stage of b977ab6. Every SRAM output stayed under its load limit. The eco stage's second round, however, found hold at -0.007 ns before its repair, since the first round had routed the clock nets anew, and its last antenna round put diodes on the net that ``fanout18755`` drives after repair had run, which took that net's slew past 1 ns. ``signoff run --only slack,electrical,clocks`` on the final database:

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``)
     - b977ab6
     - Trial
   * - Load misses at slow
     - 3 (worst 69.9 fF of 64)
     - 0
   * - Slew misses at slow
     - 0
     - 12 pins on one net (``fanout18754/A`` 1.243 ns of 1)
   * - Worst setup slack
     - +0.148 ns
     - -0.311 ns (``u_tail.write_data[19]`` to ``u_tail.subtract_mismatch``, 1 endpoint)
   * - Worst hold slack
     - +0.052 ns
     - +0.051 ns
   * - Clocks check
     - pass
     - pass

The change cures the load misses at their cause, but with the present eco stage it trades them for a slow net and a setup miss, so it did not enter the flow. It needs an eco stage that repairs after its last antenna round, or counts the diodes before it, and that keeps the clock nets' wires.

The placement entered the flow at 382abe6, together with the eco stage's ECO rounds (``runs/routing.rst``), which repair after the last antenna round and keep the clock nets' wires. On the final database of that commit ``signoff run --only slack,electrical`` found no load, slew or fanout miss, setup +0.167 ns and hold +0.058 ns.
