Runs
====

Every run that decided something is listed here, newest last. Timing is at the slow corner for setup and the fast corner for hold, with ideal clocks and placement parasitics before the clock tree. Area is the design area that OpenROAD reports (cells and macros). Overflow is the global router's, and DRC counts the detailed router's markers, so both stay empty until routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - Synthesis, four elements
     - 87d63c8, NUM_ELEMENTS 4
     - synthesis
     -
     -
     -
     -
     -
     - 1,398,479
     - ``element-count.rst``
   * - Mutants baseline
     - ef8b42a
     - bench on Yosys-read RTL
     -
     -
     -
     -
     -
     -
     - ``exponent-residue.rst``
   * - Placement, three elements
     - 96c17af
     - placement
     - -0.003
     - -0.003
     - -0.289
     -
     -
     - 1,075,194
     - ``placement.rst``
   * - Clock tree, three elements
     - 96c17af, stages of this commit
     - clock tree
     - +0.069
     - 0
     - +0.042
     -
     -
     - 1,114,540
     - ``clock-tree.rst``
   * - Global route, three elements
     - 96c17af, stages of this commit
     - global route
     - -0.585
     - -2.67
     - -0.782
     - 0
     -
     - 1,121,621
     - ``clock-tree.rst``
   * - Global route, clocks on Metal4 and Metal5
     - 96c17af, stages of the commit after 9f54730
     - global route
     - -0.114
     - -0.755
     - +0.047
     - 0
     -
     - 64.1% utilization
     - ``clock-tree.rst``
   * - Detailed route, first sign-off
     - d8e39ec
     - GDS, ``signoff run`` in both modes
     - -0.122
     - -0.122
     - +0.007
     - 0
     - 0
     - 64.1% utilization
     - ``routing.rst``
   * - Repair on the routed layout
     - d8e39ec layout, eco stage of 6d376d5
     - GDS, ``signoff --only slack,electrical,clocks``
     - +0.079
     - 0
     - +0.044
     - 0
     - 0
     - 64.2% utilization
     - ``routing.rst``
   * - Global route of the reset fix
     - 1f2f485, stages of 6d376d5
     - global route
     - -0.900
     - -38.66
     - +0.030
     - 0
     -
     - 64.2% utilization
     - ``routing.rst``
   * - Frozen RTL, routed and repaired
     - 1f2f485, stages of 6d376d5
     - GDS, ``signoff`` without drc and lvs
     - -0.126
     - -0.126
     - +0.033
     - 0
     - 0
     - 64.2% utilization
     - ``routing.rst``
   * - Complete sign-off from an empty build folder
     - ba568b1 (frozen layout)
     - GDS, ``make signoff`` in both modes
     - -0.126
     - -0.126
     - +0.033
     - 0
     - 0
     - 64.2% utilization
     - ``routing.rst``
   * - Second repair round, frozen layout (scratch)
     - eco stage of f6396e5 on the eco database of 1f2f485
     - detailed route, flow's extraction only
     - +0.180
     - 0
     - +0.021
     - 0
     - 0
     - 64.3% utilization
     - ``routing.rst``
   * - Clean build, global route
     - f6396e5
     - global route
     - -0.534
     - -10.81
     - +0.011
     - 0
     -
     - 64.1% utilization
     - ``routing.rst``
   * - Clean build, eco stage stopped
     - f6396e5
     - eco stage, signal 8 in insert_buffer
     -
     -
     -
     -
     -
     -
     - ``routing.rst``
   * - Clean-clone sign-off
     - 2b70fd7
     - GDS, ``make signoff`` in both modes
     - -0.091
     - -1.288
     - +0.038
     - 0
     - 0
     - 64.3% utilization
     - ``routing.rst``
   * - Rule-based last repair (trial)
     - 2b70fd7 eco database, stage not kept
     - detailed route, flow's extraction only
     - +0.014
     - 0
     - -0.181
     - 0
     - 0
     - 64.3% utilization
     - ``routing.rst``
   * - Upright operand macro, shared tie cells, global route
     - b401fe4
     - global route
     - -0.175
     - -2.04
     - +0.057
     - 0
     -
     - 61.7% utilization
     - ``floorplan.rst``
   * - Upright operand macro, routed and repaired
     - b401fe4
     - eco stage, flow's extraction
     - +0.342
     - 0
     - +0.040
     - 0
     - 0
     - 61.8% utilization
     - ``routing.rst``
   * - Incremental eco trial
     - eco database of 2b70fd7, stage not kept
     - eco stage, flow's extraction
     - +0.097
     - 0
     - +0.052
     - 0
     - 0 (25 trunk nets open)
     -
     - ``routing.rst``
   * - Clean-clone sign-off
     - b977ab6
     - GDS, ``make signoff`` in both modes
     - +0.148
     - 0
     - +0.052
     - 0
     - 0
     - 61.8% utilization
     - ``routing.rst``
   * - Capture registers beside the SRAM pins (trial)
     - b977ab6 with a trial placement stage, not kept
     - final database, ``signoff`` slack, electrical and clocks only
     - -0.311
     - -0.311
     - +0.051
     - 0
     - 0
     - 61.8% utilization
     - ``floorplan.rst``
   * - ECO rounds with the capture placement
     - 382abe6, stages to routing kept from the trial by content checksum
     - final database, ``signoff`` slack and electrical only
     - +0.167
     - 0
     - +0.058
     - 0
     - 0
     - 61.8% utilization
     - ``routing.rst``
   * - Release 1.0
     - f89b05c, fresh clone, empty build folder and HOME
     - GDS, ``make signoff`` in both modes, SIGNOFF PASS
     - +0.167
     - 0
     - +0.058
     - 0
     - 0
     - 61.8% utilization
     - ``routing.rst``
   * - Trunk registers buffered in the tree stage (trial)
     - f89b05c with a trial tree and eco stage, not kept
     - final database, ``signoff`` slack, electrical and clocks only
     - +0.090
     - 0
     - +0.058
     - 0
     - 0
     - 61.7% utilization at global route
     - ``routing.rst``
   * - ECO 1, trial on the release database
     - c265b77 scripts on a copy of release 1.0's final database
     - ECO final database, ``signoff`` frozen, equiv, structure and size
     - +0.166
     - 0
     - +0.052
     - 0
     - 0
     - 21 cells added
     - ``eco1.rst``
   * - Release 1.1 (ECO 1)
     - c265b77, fresh clone, release stages built from an empty build folder at 2218e05
     - ECO GDS, ``make signoff`` of both configurations, SIGNOFF PASS
     - +0.167
     - 0
     - +0.058
     - 0
     - 0
     - 40,741 cells, 61.8% utilization
     - ``eco1.rst``
   * - Jericho-PKE4, placement
     - ee75eb2, four elements
     - placement
     - -0.027
     - -0.027
     - -0.284
     -
     -
     - 1,151,412, 59.9%
     - ``pke4.rst``
   * - Jericho-PKE4, clock trees
     - f3205a8
     - clock tree, trunk rule, spares
     - +0.055
     - 0
     - +0.035
     -
     -
     - 1,200,270, 62.4%
     - ``pke4.rst``
   * - Jericho-PKE4, global route
     - f3205a8
     - global route
     - -0.223
     - -1.306
     - +0.057
     - 0
     -
     - 1,203,331, 62.6%
     - ``pke4.rst``
   * - Jericho-PKE4, global route without the trunk rule
     - d99fba6 tree database, rule taken off (``make pke4_trunk_rule_cost``)
     - global route
     - -0.249
     - -1.445
     - +0.059
     - 0
     -
     - 1,203,538, 62.6%
     - ``pke4.rst``
   * - Jericho-PKE4, detailed route
     - f3205a8
     - detailed route
     - -0.008
     - -0.008
     - +0.027
     - 0
     - 0
     - 2,545,191 um of wire
     - ``pke4.rst``
   * - Jericho-PKE4, final layout and sign-off
     - 606617c (ECO rounds 2 and 3), earlier stages as above
     - GDS, ``signoff`` without DRC and IR at the time of writing
     - +0.040
     - 0
     - +0.041
     - 0
     - 0
     - 48,468 cells, 62.6% utilization; grid and rtl fail
     - ``pke4.rst``
   * - Jericho-PKE4 with its RTL patch, placement
     - bf78359, ``pke4/rtl.patch``
     - placement
     - +0.030
     - 0
     - -0.288
     - -
     - -
     - 1,149,714, 59.8%
     - ``pke4.rst``
   * - Jericho-PKE4 with its RTL patch, clock trees
     - bf78359
     - clock tree, trunk rule, spares
     - +0.006
     - 0
     - +0.043
     - -
     - -
     - 1,199,167, 62.4%
     - ``pke4.rst``
   * - Jericho-PKE4 with its RTL patch, global route
     - bf78359
     - global route
     - -0.120
     - -0.774
     - +0.053
     - 0
     - -
     - 1,201,996, 62.5%
     - ``pke4.rst``
   * - Jericho-PKE4 with its RTL patch, detailed route
     - bf78359
     - detailed route
     - -0.015
     - -0.015
     - +0.013
     - 0
     - 0
     - 2,570,740 um of wire
     - ``pke4.rst``
   * - Jericho-PKE4 with its RTL patch, final layout
     - 4132887 (eco stage with the clock wires given back)
     - GDS
     - +0.098
     - 0
     - +0.053
     - 0
     - 0
     - 62.5% utilization
     - ``pke4.rst``
   * - Release 1.2 with the port gate on the module's reset, placement
     - 04e926e
     - placement
     - -4.352
     - -105.524
     - -0.286
     - -
     - -
     - 1,048,602
     - ``eco2.rst``
   * - Release 1.2, final layout
     - d508c17 (eco stage of edd427c)
     - GDS
     - +0.090
     - 0
     - +0.051
     - 0
     - 0
     - 1,094,563, 62.4%
     - ``eco2.rst``
   * - Jericho-PKE4 with the defect mends, final layout
     - d508c17
     - GDS
     - +0.078
     - 0
     - +0.054
     - 0
     - 0
     - 1,207,419, 62.8%
     - ``eco2.rst``
   * - Release 1.2, tree stage with the split of clock nets, final layout
     - da32afc
     - GDS
     - +0.107
     - 0
     - +0.053
     - 0
     - 0
     - 1,094,416, 62.4%
     - ``eco2.rst``
   * - Jericho-PKE4 with the SRAM clock gates beside their pins, final layout
     - da32afc
     - GDS
     - +0.130
     - 0
     - +0.056
     - 0
     - 0
     - 1,205,218, 62.7%
     - ``eco2.rst``
   * - Jericho-PKE4, da32afc's layout signed off at 12 job slots (``SIGNOFF PASS``)
     - 8c12427
     - sign-off
     - +0.154
     - 0
     - +0.052
     - 0
     - 0
     - 1,205,218, 62.7%
     - ``eco2.rst``
   * - Release 1.2 and Jericho-PKE4 from an empty build folder, equal to the signed-off layouts
     - 8c12427
     - GDS
     - +0.107, +0.130
     - 0
     - +0.053, +0.056
     - 0
     - 0
     - 1,094,416, 62.4%; 1,205,218, 62.7%
     - ``eco2.rst``
