Clock tree and global route, first pass
=======================================

``make grt`` from the placed database of 96c17af (the flow's ``cts`` and ``grt`` stages at this commit, four threads) built both clock trees, repaired setup and hold, and routed globally. The clock tree stage closed. Global routing did not: a few clock nets came out much longer than the tree builder estimated.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement parasitics)
     - After global route and repair
   * - Worst setup slack, slow
     - +0.069 ns
     - -0.585 ns (TNS -2.67 ns)
   * - Worst hold slack, fast
     - +0.042 ns
     - -0.782 ns
   * - Worst hold slack, slow
     - +0.187 ns
     - -0.841 ns
   * - Mean register clock arrival, slow, core_clk / cfg_clk
     - 2.172 / 2.253 ns
     - 2.238 / 2.559 ns
   * - Register clock spread, slow, core_clk
     - 0.378 ns
     - 1.37 ns
   * - Hold buffers
     - 599
     - 599 + 77
   * - Global-route overflow
     -
     - 0 on every layer
   * - Utilization
     - 64.0%
     - 64.4%

Run times were 225 s for the tree and 236 s for global routing with its repair.

Decisions in the tree stage
---------------------------

The SRAMs' address and data inputs need up to 1.38 ns of hold at the slow corner. The tree builder delays each SRAM's clock gate to the registers' insertion delay, so the stage moves the gate ahead of those delay buffers. That clocks each SRAM early, which helps its read path and costs only write setup, and it cut the hold buffers from 1,044 to 599.

cfg_clk has a small tree and reaches its registers earlier than core_clk. The stage adds buf_8 buffers ahead of its root, spaced along the wire from the pin, until the mean arrivals agree. A first version bunched them at the pin and left a 1 mm unbuffered wire, which made cfg_clk 0.53 ns late after global routing. After the tree the two means differ by 81 ps at slow and 63 ps at fast, inside the 150 ps that the plan allows.

Diagnosis of the global-route miss
----------------------------------

.. code-block:: text

   hold  -0.782 ns (fast)  g_element[1].t_residue_pipe[14] -> u_result_out.held_beat[6]
   capture leaf clkbuf_leaf_336_core_clk_regs arrives 1.11 ns late:
   its parent clkbuf_6_32_0_core_clk_regs drives 0.49 pF at y = 616 um, the leaves sit at y = 363 to 438 um

The worst setup path before repair ran from ``res_ready`` to ``u_result_out.res_data``, where a buf_1 drove 0.175 pF of routed wire with 1.1 ns of slew. Repair fixed that path, but the hold misses sit on clock nets whose routed load the tree stage never saw.

What follows: route the clock nets first on Metal4 and Metal5 with a non-default rule, rebuild or resize the affected tree levels against global-route parasitics, and only then repair data paths. Detailed routing has not been started. The signoff port-skew and clock checks have not been run on these databases.

Second pass: clocks on Metal4 and Metal5
----------------------------------------

The nets that grew straddle ``u_mem_operand``, which runs to the east edge of the core. The tree builder put their buffers (``clkbuf_6_32_0``, ``clkbuf_6_33_0`` and the operand port's capture tree) at the macro's top edge with leaves below it, and no vertical layer can cross the macro. The global router detoured the nets on Metal2 and Metal3, which are crowded (about 56% used) and 2.4 to 4 times as resistive as Metal4. ``clknet_6_32_0`` spread over 800 x 600 um of route guides and 0.484 pF, while the tree had been sized with a wire of 2.49 ohm/um.

The clocks are now routed on Metal4 and Metal5 (``set_routing_layers -clock``), and the tree stage sizes the tree, the cfg_clk padding and the hold repair against those layers (``set_wire_rc -clock``). ``clknet_6_32_0`` now takes the short way round the macro at 0.196 pF.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - After the tree: setup slow / hold fast
     - +0.069 / +0.042 ns
     - +0.067 / +0.043 ns
   * - Hold buffers in the tree stage
     - 599
     - 301
   * - After global route and repair: setup slow (TNS)
     - -0.585 ns (-2.67 ns)
     - -0.114 ns (-0.755 ns)
   * - Hold fast / slow
     - -0.782 / -0.841 ns
     - +0.047 / +0.151 ns
   * - core_clk register spread, slow
     - 1.371 ns
     - 0.360 ns
   * - Mean arrival, slow, core_clk / cfg_clk
     - 2.238 / 2.559 ns
     - 1.915 / 1.948 ns
   * - Overflow
     - 0
     - 0
   * - Utilization
     - 64.4%
     - 64.1%

Run times were 276 s for the tree and 356 s for global routing with its repair. A double-width rule on the clock nets stopped the repair's reroute with GRT-0183 and was dropped.

The worst setup path after global route is now logic depth, ``u_tail.subtracted[8]`` to ``u_tail.copy_mismatch`` (about 28 levels), the same read-check fold as at placement. A register stage in the copy and bank-port checks is the planned RTL change. Detailed routing, the port-skew check and the clock checks of ``signoff`` have not been run on these databases.
