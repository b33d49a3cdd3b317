Integrating Jericho-PKE
=======================

Jericho-PKE is delivered as one hard block with its GDS, an abstract LEF, Liberty models at the slow and fast corners, the final netlist and the block constraints. This page lists what you must provide around it at the chip level.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by two at the chip's clock controller, with each ``cfg_clk`` rising edge on a ``core_clk`` rising edge. The block times every path between the two clocks as synchronous, with no synchroniser.

The skew between the ``core_clk`` and ``cfg_clk`` pins of the block must stay within 100 ps at every corner, in both directions. The block constraints add these 100 ps to the setup and hold uncertainty of every path between the two clocks, so a larger skew at the pins breaks paths that the block's own sign-off passed. The Liberty model of the block does not contain its internal paths between the clocks, so top-level timing does not catch a larger skew.

In scan shift both clock pins run at 25 MHz (40 ns).

Resets
------

``core_rst_n`` and ``cfg_rst_n`` may be driven asynchronously. Each must stay low for its minimum time (``core_rst_n`` 8 ``core_clk`` cycles, ``cfg_rst_n`` 4 ``cfg_clk`` cycles) with the clocks running. The block synchronises both edges of each reset internally.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Side
     - Neighbour
     - Ports
     - Budget inside the block
   * - West
     - Key-store DMA
     - ``op_data``, ``op_valid``, ``op_ready``
     - 3.4 ns input delay, 3.4 ns output delay
   * - East
     - Host bridge
     - ``res_data``, ``res_valid``, ``res_ready``
     - 3.8 ns output delay, 3.8 ns input delay
   * - North
     - Host interconnect
     - ``s_axi_*``, ``irq``
     - 6.8 ns each way of the 15.036 ns cfg period
   * - South
     - Test controller, resets
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, resets
     - 40% of the period

The AXI4-Lite port has no byte strobes, so the interconnect must issue full-word writes only. The host bridge must not use a result beat until STATUS reports the job done without FAULT or ERROR, because a job that faults during the result stream returns zero beats from the fault on.

Power
-----

The supply pins VDD and VSS are on TopMetal1. The block draws nothing on TopMetal2, which is free for the chip's grid above it. The static IR drop inside the block counts against the chip's 3% budget per rail.

Test
----

Hold ``test_mode`` at 0 and ``scan_en`` at 0 in functional mode. In shift mode hold ``test_mode`` at 1. The eight scan chains each run on one clock, and ``scan_out`` is constant 0 while ``test_mode`` is 0.

Views
-----

``make views`` writes the hand-off views to ``build/views`` from the final layout:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``jericho_pke.gds``
     - The layout, streamed by KLayout with the kit's cell and SRAM layouts merged in
   * - ``jericho_pke.lef``
     - Abstract: outline, pins and obstructions on Metal1 to Metal5, supply pins on TopMetal1
   * - ``jericho_pke_slow.lib``, ``jericho_pke_fast.lib``
     - Timing models at the slow (1.08 V, 125 °C) and fast (1.32 V, -40 °C) corners, each written in a session with only its own corner loaded
   * - ``jericho_pke_slow.spef``, ``jericho_pke_fast.spef``
     - Parasitics of the routed wires: nominal extraction rules with capacitance times 1.12 for the slow corner, nominal for the fast one
   * - ``jericho_pke.v``
     - Final netlist without fill cells
   * - ``jericho_pke_func.sdc``, ``jericho_pke_shift.sdc``
     - Block constraints of the two modes

The timing models are written from the functional constraints without ``set_driving_cell``, so that the top level's own drivers are not counted twice. Their input arcs hold the block's clock insertion delay: in the views of 2b70fd7 (``make signoff`` in a clean clone), an input needs 0.42 to 1.51 ns of hold after the clock edge at the pin at the slow corner and 0.21 to 0.67 ns at the fast corner, which the top level's clock and hold repair must meet. ``make check_views`` holds the views' pins to the netlist's ports, the LEF to the die, and each fast clock-to-output arc below the slow one.
