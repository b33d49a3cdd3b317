Integrating Jericho-PKE
=======================

Jericho-PKE is delivered as one hard block of 1,695.84 x 1,069.74 um with six SRAM macros inside. The current delivery is release 1.2, which is release 1.1 with the defect mends laid out afresh, and Jericho-PKE4, the same block with four elements, carries the same mends (section below). ``make views`` writes the views of release 1.2 from its layout in ``build/eco2`` to ``build/views`` and checks them with ``make check_views``. ``make views_1.1`` and ``make views_1.0`` do the same for releases 1.1 and 1.0 into ``build/views_1.1`` and ``build/views_1.0``. The views never rebuild the layout, so build it first with ``make eco2_gds`` (release 1.2), ``make eco1_gds`` (release 1.1) or ``make gds`` (release 1.0), and name the commit that built it with ``LAYOUT_COMMIT`` when it is not the checked-out one.

The figures on this page come from the layout of release 1.0 (f89b05c), unless the sections on later releases below give another. On it every register that captures an SRAM output is placed beside its pin, and the eco stage repairs in ECO rounds after its first full round. Its views were written by ``make views`` as part of ``make signoff`` in a clean checkout of that commit, and the power, IR-drop, DRC and LVS results come from the same run (``runs/signoff.csv``).

Release 1.2
-----------

Release 1.2 has the ports, registers, modes, pin sides, outline and constraints of release 1.1, and its layout is a new run of the same flow on the mended RTL (``runs/eco2.rst``). What changes at the boundary:

- ``op_ready``, ``res_valid``, every AXI ready and valid and ``irq`` are low from the first cycle in which their reset's synchroniser is low, so no transfer is taken at the edge that clears the logic behind the port. Each is now a register ANDed with the synchroniser's second stage, or with ``test_mode`` held in a register in test mode. The delivered Liberty views and constraints time them as they are.
- A job started after a faulted job computes from its own operands, a job that ends just before a core reset reports DONE, and a single injection armed after a job waits for a later job (``doc/interface.rst``).
- Every SRAM macro has a Metal5 grid joined to TopMetal1, the two turned macros included. The abstract's obstructions and the supply pins on TopMetal1 are unchanged.

Release 1.1
-----------

ECO 1 adds LOCK, bit 31 of INJECT (0x28). Boot firmware writes it once after its self-test. From then on INJECT reads 0x80000000, INJECT_MUL reads 0, writes to either answer SLVERR, and no injection fires later than ``s + 32`` core cycles after the write response, until the next cfg reset (``doc/interface.rst``, "Locking the injection"). Every other register, the ports, the pin shapes and the outline are those of release 1.0.

The ECO adds 21 cells to the layout, all in the register file at the north-east, and moves none. LOCK is a scan flop on chain 0 (``cfg_clk``), which grows from 159 to 160 flops, so the longest chain still needs 712 shift cycles. Setup and hold slack at every corner are within 1 ps of release 1.0's (``runs/eco1.rst``).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Checked against
   * - ``jericho_pke.gds``
     - The layout, streamed by KLayout with the kit's cell and SRAM layouts merged in
     - Copied unchanged from the final layout, on which ``signoff`` found no DRC error and a clean LVS in the release run of f89b05c
   * - ``jericho_pke.lef``
     - Abstract: outline, pins and obstructions on Metal1 to Metal5, supply pins on TopMetal1
     - ``check_views``: size equal to the die of the final DEF, pins equal to the netlist's ports plus VDD and VSS
   * - ``jericho_pke_slow.lib``, ``jericho_pke_fast.lib``
     - Timing models of the func mode at the slow (1.08 V, 125 °C) and fast (1.32 V, -40 °C) corners, each written in a session with only its own corner loaded
     - ``check_views``: pins equal to the netlist's ports, the same 262 arcs in both, and every fast clock-to-output arc faster than the slow one
   * - ``jericho_pke_slow.spef``, ``jericho_pke_fast.spef``
     - Parasitics of the routed wires: the kit's nominal extraction rules with capacitance times 1.12 for the slow corner, nominal for the fast one
     - Nothing. ``signoff`` extracts afresh and uses 0.88 times nominal at the fast corner.
   * - ``jericho_pke.v``
     - Final netlist without fill cells
     - In the release run ``signoff`` ran the testbench on it (``gatesim``) and found it equal to the synthesised netlist (``equiv``). ``check_views`` takes its ports as the reference for the other views.
   * - ``jericho_pke_func.sdc``, ``jericho_pke_shift.sdc``
     - Block constraints of the two modes, with every port budget written as a number
     - ``check_views``: no file, command or variable from outside the file, read by OpenSTA with the netlist and the kit's slow Liberty without a warning, and ``check_setup`` clean
   * - ``jericho_pke_pins.txt``
     - Every signal pin by side, in order along the edge, with its layer and position, and the supply straps
     - Read from the final DEF
   * - ``jericho_pke_scan_chains.txt``
     - The flops of each scan chain in order from ``scan_in`` to ``scan_out``
     - Traced through the netlist, which fails if a flop is on no chain or a chain mixes clocks

``make check_views_negative`` shows the check failing three times: with the slow Liberty given as the fast one, with func constraints that source a file, and with func constraints that name a port which OpenSTA cannot find.

Figures of the layout
---------------------

These figures change with the layout. After ``make views`` you find the arrivals in the port-budget comment of ``jericho_pke_func.sdc`` and the Liberty figures in ``build/views/work/check_views.log``. Power and IR drop come from the report of a sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean clock arrival at the registers, ``core_clk``
     - 1.898 ns
     - 0.796 ns
   * - Mean clock arrival at the registers, ``cfg_clk``
     - 1.811 ns
     - 0.789 ns
   * - Rising clock tree path in the Liberty, ``core_clk``
     - 0.737 to 1.735 ns
     - 0.331 to 0.761 ns
   * - Rising clock tree path in the Liberty, ``cfg_clk``
     - 1.763 to 1.785 ns
     - 0.767 to 0.782 ns
   * - Hold at the input pins
     - 0.545 (``s_axi_araddr[2]``) to 1.302 ns (``s_axi_wdata[21]``)
     - 0.308 (``s_axi_araddr[2]``) to 0.584 ns (``scan_in[6]``)
   * - Setup at the input pins
     - -1.190 (``scan_in[6]``) to 1.373 ns (``s_axi_araddr[5]``)
     - -0.545 (``scan_in[6]``) to 0.423 ns (``s_axi_araddr[5]``)
   * - Power, typical corner (1.20 V, 25 °C)
     - 63.6 mW
     -
   * - Static IR drop, worst rail
     - 0.064% (0.77 mV on VDD) at typical
     -

The mean arrivals count from the driver that the constraints put on each clock pin (``sg13g2_buf_4``), as sign-off does. The Liberty figures count from the pin itself.

Pins
----

``flow/floorplan.tcl`` gives each group of pins a side and a span on it. ``u_mem_operand`` stands upright against the east edge at mid-height (y = 236.63 to 833.11 um) with its pins facing west. The result pins lie on the east edge below it, the west pins between the exponent macro and the north macro strip, and the north and south pins in the eastern corners beyond the macro strips. The pin placer then orders each group, so the order along a side is not the bit order, and it has put four AXI address pins at the far east end of the north side. Signal pins are 0.2 um wide and reach 0.72 um into the die. The order below is that of the DEF of f89b05c, in which no pin has moved from b977ab6. ``jericho_pke_pins.txt`` gives the order and positions of the layout that you receive.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer, pitch
     - Span
     - Order
   * - West
     - ``op_data``, ``op_valid``, ``op_ready`` (34)
     - Metal3, 0.84 um
     - y = 673.68 to 701.40 um
     - South to north: ``op_data[10:19]``, ``op_data[1]``, ``op_data[20:29]``, ``op_data[2]``, ``op_data[30:31]``, ``op_data[3:9]``, ``op_ready``, ``op_valid``, ``op_data[0]``
   * - East
     - ``res_data``, ``res_valid``, ``res_ready`` (34)
     - Metal3, 0.84 um
     - y = 188.16 to 215.88 um, below ``u_mem_operand``
     - South to north: ``res_data[28]``, ``res_valid``, ``res_ready``, ``res_data[9:3]``, ``res_data[31:30]``, ``res_data[2]``, ``res_data[29]``, ``res_data[0]``, ``res_data[10:19]``, ``res_data[1]``, ``res_data[20:27]``
   * - North
     - ``s_axi_*``, ``irq`` (95)
     - Metal2, 0.96 um
     - x = 1,263.36 to 1,349.76 um (91 pins), and ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` at 1,682.88 to 1,685.76 um
     - West to east: ``s_axi_rdata[27:20]``, ``s_axi_rdata[1]``, ``s_axi_rdata[19:10]``, ``s_axi_rdata[0]``, ``s_axi_bvalid``, ``s_axi_bresp[1:0]``, ``s_axi_bready``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:2]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:2]``, ``irq``, ``s_axi_rdata[29]``, ``s_axi_rdata[2]``, ``s_axi_rdata[30:31]``, ``s_axi_rdata[3:9]``, ``s_axi_rready``, ``s_axi_rresp[0:1]``, ``s_axi_rvalid``, ``s_axi_wdata[0]``, ``s_axi_wdata[10:19]``, ``s_axi_wdata[1]``, ``s_axi_wdata[20:29]``, ``s_axi_wdata[2]``, ``s_axi_wdata[30:31]``, ``s_axi_wdata[3:9]``, ``s_axi_wready``, ``s_axi_wvalid``, ``s_axi_rdata[28]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
   * - South
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (22)
     - Metal2, 0.96 um
     - x = 1,263.36 to 1,283.52 um
     - West to east: ``scan_out[1]``, ``core_rst_n``, ``scan_out[7]``, ``scan_out[2]``, ``scan_out[4]``, ``scan_en``, ``test_mode``, ``scan_out[5]``, ``scan_out[0]``, ``scan_out[3]``, ``scan_out[6]``, ``cfg_rst_n``, ``core_clk``, ``cfg_clk``, ``scan_in[0:7]``

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by two at the chip's clock controller, with each ``cfg_clk`` rising edge on a ``core_clk`` rising edge. The block times every path between the two clocks as synchronous, with no synchroniser.

The skew between the ``core_clk`` and ``cfg_clk`` pins of the block must stay within 100 ps at every corner, in both directions. The block constraints add these 100 ps to the setup and hold uncertainty of every path between the two clocks, so a larger skew at the pins breaks paths that the block's own sign-off passed. The Liberty model of the block does not contain its internal paths between the clocks, so top-level timing does not catch a larger skew. The two pins are neighbours on the south side, 0.96 um apart.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` may be driven asynchronously. The block synchronises both edges of each reset internally. Each reset must stay low for its minimum time with the clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles
   * - Both together
     - 4 ``cfg_clk`` cycles

Neighbours and constraints
--------------------------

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

Each budget counts from the clock at the block's registers, which assumes that your clock tree delivers the neighbour's clock at the block's mean insertion delay. The delivered constraints hold every budget as a plain number at the slow corner. A -max figure is the budget plus the late arrival, with OCV, at the register nearest the mean, and a -min figure uses the early arrival. Input delays add the arrival and output delays subtract it, so the 0 ns hold budget of an output becomes -1.803 ns on ``core_clk``. Each line keeps its budget in a trailing comment, and the comment above the budgets lists the arrivals at both corners. At the fast corner the clocks arrive about 1.1 ns (``core_clk``) and 1.0 ns (``cfg_clk``) earlier. To time the block there, take the difference between the slow and the fast arrival of that comment (late for -max, early for -min) off every input delay and add it to every output delay.

On the layout of f89b05c the delivered constraints gave the same slack at every port as the repository's constraints, which sign-off reads, to within 1 ps at the slow corner in both modes. The worst port slacks in func were +0.198 ns setup (``res_ready``) and +0.181 ns hold (``scan_in[6]``). This comparison was run once in OpenROAD on the parasitics of ``jericho_pke_slow.spef`` and is not part of ``make``. Sign-off extracts its own parasitics, so its slacks at the ports can differ from these. The shift constraints use the func arrivals, since the clock trees are the same in both modes, and the repository's shift constraints picked the same reference registers as the func ones.

Timing models
-------------

The Liberty models describe the func mode: ``test_mode`` and ``scan_en`` are held at 0 by case analysis, so the models contain neither the scan paths nor the reset bypass, and there is no model of the shift mode. They are written from the functional constraints without ``set_driving_cell``, so that the top level's own drivers are not counted twice, and they do not depend on the port budgets.

Their arcs count from the clock pins, so they contain the block's clock insertion delay. Each clock pin carries a minimum and a maximum clock tree path (table above). The minimum on ``core_clk`` is the clock pin of ``u_mem_modulus``, and the registers start at about 1.56 ns at the slow corner. An input must be held after the clock edge at the pin for up to 1.302 ns at the slow corner and 0.584 ns at the fast corner, which your clock and hold repair must meet. The ``scan_in`` pins keep setup and hold arcs in these models, because each drives the scan data pin of a scan flop, whose checks do not depend on ``scan_en``.

The models carry no power tables. In the release run of f89b05c the block drew 63.6 mW at the typical corner in the func mode, with the activity of the testbench's workload run (two 1024-bit exponentiations) at 133 MHz: 46.6 mW internal, 17.0 mW switching and 0.01 mW leakage, of which the clock network took 18.5 mW. Glitch power is not included, because the activity comes from a run without cell delays.

Power
-----

The supply pins VDD and VSS are straps on TopMetal1 that run from the south to the north of the core. The block has no ring and draws nothing on TopMetal2, which is free for your grid above it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Width
     - Centres
     - Extent
   * - VDD
     - 33
     - 2.2 um
     - x = 47.88 + 50.4 k um, up to 1,660.68 um
     - y = 11.12 to 1,059.03 um
   * - VSS
     - 33
     - 2.2 um
     - x = 22.68 + 50.4 k um, up to 1,635.48 um
     - y = 10.71 to 1,058.62 um

Strap the block with TopMetal2 lines running east to west (the kit's direction for TopMetal2), and join each line to every TopMetal1 strap of its rail that it crosses with TopVia2. Keep 5.0 um between TopMetal2 lines wherever one of them is wider than 5.0 um and they run side by side for more than 50 um (TM2.bR, section 5.25 of the SG13G2 layout rules). Over the block every strap runs side by side with its neighbours for the full 1,696 um, so this spacing binds between all wide straps and their neighbours, rings included. The kit's KLayout deck checks TM2.bR only with its recommended rules enabled.

In the release run of f89b05c the block's static IR drop was 0.064% (0.77 mV on VDD, 0.74 mV on VSS) at 63.6 mW. Sign-off computes it with each rail held at its ideal level on all 33 of its TopMetal1 straps, so your grid must reach every strap, and any drop along the TopMetal1 straps between your TopMetal2 lines counts in the top level's share. Of the chip's 3% budget per rail the block uses 0.07%, which leaves 2.93% for the chip grid down to the block's straps.

Test
----

In functional operation the test controller holds ``test_mode`` and ``scan_en`` at 0. For scan it sets ``test_mode`` to 1 for the whole test. That bypasses both reset synchronisers, so the tester drives ``core_rst_n`` and ``cfg_rst_n`` directly and holds them high during shift, and it lets ``scan_out`` follow the chains. ``scan_en`` is 1 to shift and 0 to capture. Both clock pins then run at 25 MHz (40 ns), and the shift constraints give ``scan_in``, ``scan_en``, ``test_mode`` and ``scan_out`` 16 ns of the period outside the block. ``scan_out`` is 0 whenever ``test_mode`` is 0.

Scan is full, with eight chains. Each runs on one clock, and the longest needs 712 shift cycles. The table gives the chains of f89b05c, and ``jericho_pke_scan_chains.txt`` lists every flop in order.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop, at ``scan_in``
     - Last flop, at ``scan_out``
   * - 0
     - ``cfg_clk``
     - 159
     - ``u_cfg_reset_sync.first_stage``
     - ``u_regs.write_value[16]``
   * - 1
     - ``core_clk``
     - 710
     - ``u_product_a_port.capture_word[22]``
     - ``u_modulus_port.capture_word[22]``
   * - 2
     - ``core_clk``
     - 710
     - ``u_product_a_port.macro_write_data[41]``
     - ``u_modulus_port.capture_word[41]``
   * - 3
     - ``core_clk``
     - 710
     - ``u_product_b_port.capture_word[14]``
     - ``u_ladder_port.macro_write_data[19]``
   * - 4
     - ``core_clk``
     - 710
     - ``u_product_b_port.macro_write_data[31]``
     - ``u_ladder_port.macro_write_data[36]``
   * - 5
     - ``core_clk``
     - 710
     - ``u_product_b_port.macro_write_data[44]``
     - ``u_sequencer.pass_index[3]``
   * - 6
     - ``core_clk``
     - 712
     - ``u_result_out.fifo_data[6]``
     - ``u_sequencer.fault_count[1]``
   * - 7
     - ``core_clk``
     - 710
     - ``u_result_out.fifo_data[135]``
     - ``u_sequencer.cycle_counter[31]``

Jericho-PKE4
------------

Jericho-PKE4 is the same block with four processing elements instead of three. It has the ports, registers, modes and constraints of release 1.2, LOCK and the defect mends included, and CONFIG reports four elements. A 2048-bit multiply takes 4,440 cycles and each 1024-bit exponentiation of the workload 23,656. ``make views_pke4`` writes its views from the layout in ``build/pke4`` to ``build/views_pke4``, with the list of spare cells, and checks them with ``check_views``. The derivative's RTL differs from release 1.2 only inside the sequencer and the chain tail, where the product-bank bits are constants at four elements (``pke4/rtl.patch``), so what is seen at the ports and registers is unchanged. The derivative is signed off on its layout of da32afc (``SIGNOFF PASS jericho_pke4: 29 passed``, run on 8c12427, ``runs/eco2.rst``), and the figures below come from that layout and that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Jericho-PKE4
     - Release 1.2
   * - Die
     - 1,774.56 x 1,118.88 um
     - 1,695.84 x 1,069.74 um
   * - Core
     - 1,754.40 x 1,096.20 um
     - 1,675.68 x 1,047.06 um
   * - Scan chains
     - ``cfg_clk`` 161 flops, ``core_clk`` 797, 797, 797, 797, 797, 799 and 793
     - ``cfg_clk`` 161 flops, ``core_clk`` 706 to 712
   * - Longest shift
     - 799 cycles
     - 712 cycles
   * - Supply straps on TopMetal1
     - 35 a rail, 50.4 um apart, VDD from x = 47.88 um, VSS from x = 22.68 um
     - 33 a rail
   * - Power at typical, workload run
     - 73.0 mW
     - 63.9 mW
   * - Static IR drop
     - 0.069%
     - 0.073%

The pins keep their sides and order rules. On the placed layout the west pins lie at y = 698.04 to 725.76 um, the result pins on the east edge at y = 213.36 to 241.08 um below ``u_mem_operand``, and the north and south pins from x = 1,263.36 um eastward, with ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` again at the far east end of the north side. The pin placer orders each group, so take the order from ``jericho_pke_pins.txt``.

Spare cells
~~~~~~~~~~~

The layout holds 68 clusters of spare cells spread over the standard-cell area, 476 cells in all: in each, one ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21o_1``, ``sg13g2_mux2_1`` and scan flop ``sg13g2_sdfrbpq_1``, with three tie cells. Their inputs are tied low and the flop's RESET_B high, and their outputs are open. No spare is on a scan chain or a clock net, and the flop's clock pin is tied low, so a metal-only change that uses the flop must also connect its clock. ``jericho_pke_spares.txt`` lists each spare with its cell, lower-left corner and orientation, as ``check_spares`` reads them from the final layout. The spares appear in the netlist, the Liberty models do not see them, and they draw only leakage.

If you time the block flat with its netlist and the delivered constraints, OpenSTA's ``check_setup`` reports the 68 spare flops' clock pins as unclocked. Those are expected. ``check_views`` accepts an unclocked pin only where it is the clock pin of a flop in ``jericho_pke_spares.txt`` and fails on any other.
