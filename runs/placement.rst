Placement with three elements
=============================

``make place`` on 96c17af, run by ``.ci/run`` in a clean clone with four threads, took the design through synthesis, floorplan, power grid and placement in 10 minutes (synthesis 200 s, placement 387 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 44,893, of which 12,122 buffers
   * - Logic cells after synthesis
     - 32,771, with 5,130 flip-flops
   * - Outline (53% of the core from the measured area)
     - core 1,669.44 x 1,043.28 um, die 1,689.60 x 1,065.96 um
   * - Placed instances
     - 43,084, of which 6 macros, 5,984 tie cells and 5,354 buffers and inverters
   * - Utilization after repair
     - 61.7%
   * - Scan chains
     - 8, with every one of 5,130 scan flops in a chain
   * - Worst setup slack, slow corner
     - -0.003 ns
   * - Total negative slack
     - -0.003 ns
   * - Worst hold slack, fast corner, before hold repair
     - -0.289 ns

The target for this stage is a worst slack no worse than -0.38 ns (5% of the period), which the placement meets with 0.377 ns to spare. The worst path reads a macro capture and folds it into the read check:

.. code-block:: text

   Startpoint: u_ladder_port.capture_flip$_SDFF_PN0_
   Endpoint: u_ladder_port.check_mismatch$_SDFF_PN0_
                                        -0.003   slack (VIOLATED)

The bank ports' read check folds a 48-bit word into two residues and compares them in one cycle, about 28 logic levels. The plan allows the read check two to three cycles, so one more register stage there is the fix if the clock tree and routing take the margin. The next paths are the tail's copy check and element 1's quotient seed.

Two results set the flow's settings on earlier, interim versions of the RTL. ABC's area script built the sequencer's 32-bit cycle counter as a ripple chain and placement ended at -1.96 ns, against -0.02 ns with the delay script on the same RTL, so synthesis uses the delay script. Its extra buffers are removed at the floorplan stage, and the outline is sized without them.

The power grid has no Metal5 straps over the logic. pdngen stopped with PDN-0179 because Metal5 runs parallel to the Metal1 rails, so the rails connect straight up to TopMetal1, and Metal5 straps lie only over the five wide macros, where they strap the macros' Metal4 supply pins. The IR drop of this grid has not been analysed yet.

Each flip-flop is a scan flop with an asynchronous reset pin tied high, because every register is reset synchronously, so the placement holds one tie cell for each flop. They count as ties, not logic.

Not run yet: the clock tree, hold repair, routing, parasitic extraction and the sign-off checks on the layout.
