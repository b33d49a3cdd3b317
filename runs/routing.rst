Detailed routing and the first full sign-off
============================================

The flow of d8e39ec, without its repair stage, ran from synthesis to the GDS: ``make gds`` with the clock tree and global route at the figures of ``clock-tree.rst`` (the databases were byte for byte those of the earlier runs). The routing stages ran on eight threads. ``signoff run signoff/jericho_pke.toml -j 8`` then judged the layout in both modes.

Global route and antennas
-------------------------

.. code-block:: text

   Metal2   56.36%   0 / 0 / 0
   Metal3   55.46%   0 / 0 / 0
   Metal4   15.36%   0 / 0 / 0
   Metal5   20.66%   0 / 0 / 0
   [INFO GRT-0012] Found 51 antenna violations.
   [INFO GRT-0015] Inserted 32 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Global routing took 422 s. Antenna repair on the global routes placed 32 diodes in two rounds.

Detailed routing
----------------

The rows were filled before routing (148,029 fill cells, no decap), and the router followed the global guides, signals on Metal2 to Metal5 and clocks on Metal4 and Metal5, with Metal1 for pin access only.

.. code-block:: text

   0th iteration   5226 violations
   1st iteration   1768
   3rd iteration      2
   4th iteration      0
   [INFO ANT-0002] Found 5 net violations.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 2264397 um, vias 294552, TopMetal1 and TopMetal2 0 um

The first attempt stopped after routing, when the diodes for the five remaining antenna violations found every row site taken by fill (DPL-0036). The stage now takes the fill out, places the diodes, fills again and routes the changed nets, which took one round. The whole stage took 2,000 s, of which pin access took five minutes and each router iteration about five.

First sign-off
--------------

The final stage streamed the GDS in 12 s. The sign-off run and the project's own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, antenna, grid, placement, macros, parasitics, corners
     - pass, 0 router markers
   * - lvs
     - pass, both SRAMs as black boxes
   * - ir
     - pass, fed over the 33 TopMetal1 pin straps of each net
   * - power, gatesim, equiv, structure, crossings, bench, coverage, mutants
     - pass
   * - slack
     - setup -0.122 ns at slow, ``u_operand_port.capture_word[1]`` to ``u_operand_port.check_mismatch``, 2 endpoints; hold passes in both modes
   * - electrical
     - 107 pins over the 1 ns slew limit at slow (worst 1.749 ns at ``u_result_out.held_beat[4]``), 16 SRAM outputs over their 64 fF load limit (worst ``u_mem_operand.u_macro/A_DOUT[16]``, 106.6 fF)
   * - clocks
     - 8 clock pins over 150 ps of slew at typical (195 ps at ``g_element[1].u_element.tag_in[1]``)
   * - rtl
     - 2,201 of 5,203 registers and 3 SRAM read enables differ from the RTL (``rtl``), while the final netlist equals the synthesised one (``equiv``)
   * - Own checks
     - scan shift on all 8 chains, four-state reset, carry loop (worst +0.712 ns with OCV), clock trees (means 8 ps apart at fast), utilization 64.1%, TopMetal2 empty: all pass, and all negative tests reject their spoiled inputs

Diagnosis
---------

The global-route estimate hid long wires. ``u_mem_operand`` sits on the east edge, and its outputs run up to 400 um to the port's capture registers, which the SRAM's 64 fF limit does not allow. The slow-slew pins are on long nets that the global-route repair saw as short.

The clock slew misses are registers that the tree builder left on trunk nets, beside the leaf buffers that the trunk drives. ``g_element[1].u_element.tag_in[1]`` hangs 300 um from its ``sg13g2_buf_16`` driver. 26 registers hang on such nets.

What follows: the eco stage, which extracts the routed wires, gives each trunk register a buffer of its own, repairs slew, load, setup and hold with the extracted parasitics, and reroutes only the nets that changed.

Repair on the routed layout
---------------------------

The eco stage of 6d376d5 ran on that routed database in 1,852 s. It extracted the wires with the technology LEF's cut resistances and capacitance scaled by 1.12, which read more pessimistic than sign-off (-0.480 ns where sign-off had -0.122 ns), buffered the 26 trunk registers, and repaired slew, load, setup and hold. 303 cells changed. A first version rerouted only the nets of changed cells, and the router stopped on the old wires at the SRAM pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(19.965, 129.99) end=(20.16, 130.62), layer Metal2 on net net390

The stage now takes out every signal wire and routes again from the guides, which ended with 0 router violations after one antenna round. ``signoff run --only slack,electrical,clocks`` on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the eco stage
     - After it
   * - Worst setup slack (func, slow)
     - -0.122 ns
     - +0.079 ns
   * - Worst hold slack (fast)
     - +0.007 ns
     - +0.044 ns
   * - Slew misses at slow
     - 107
     - 15 (``u_mem_operand.u_macro/A_ADDR[1]`` 1.206 ns of 0.595)
   * - Load misses at slow
     - 16
     - 5 (``u_mem_operand.u_macro/A_DOUT[5]`` 83.5 fF of 64)
   * - Clock pins over 150 ps at typical
     - 8
     - 6 (``u_operand_port.capture_word[22]`` 171 ps)

The remaining misses are on nets that the repair created. Their parasitics were wire-load estimates (EST-0027), and after routing some came out longer than the buffers allowed. The six clock pins sit on the operand capture tree, whose registers lie on both sides of ``u_mem_operand``.

Layout of the reset fix
-----------------------

The RTL change of 1f2f485 (a reset on two registers, one flop more) moved the global placement enough that the flow of 6d376d5 reached global route at -0.900 ns of setup (TNS -38.7 ns), with slews up to 2.76 ns, against -0.114 ns before. The tree stage's new macro check moved 15 loads off nets that straddled ``u_mem_operand`` (the same flow without it gave -1.507 ns and 0.78 ns of register clock spread at fast). The remaining misses lie on data nets between the operand port's capture registers and logic on the other side of ``u_mem_operand``, which no vertical layer crosses. That layout has not been through sign-off.

The same layout went on through detailed routing (2,288 s, 0 violations) and the eco stage (1,863 s). The eco stage read -1.076 ns before its repair and -0.336 ns after it, with its pessimistic extraction, and buffered 28 trunk registers. ``signoff run --only function,logic,timing,layout,goals -j 8`` on the result (drc and lvs left out for time, lvs then run alone and passed, 11 of 11 items in 674 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the layout of 1f2f485
   * - slack
     - setup -0.126 ns at slow, ``u_operand_port.capture_flip_bit[3]`` to ``u_operand_port.check_mismatch``, 1 endpoint; hold +0.033 ns; shift mode +18.67 ns
   * - electrical
     - 42 slew misses at slow (worst 1.478 ns of 1 ns), 3 load misses (``u_mem_operand.u_macro/A_DOUT[16]`` 93.9 fF of 64)
   * - clocks
     - 6 pins of the operand capture tree up to 214 ps at typical
   * - rtl
     - pass (the reset fix cleared it)
   * - everything else run
     - pass: design, size, structure, equiv, bench, placement, crossings, antenna, grid, coverage, parasitics, corners, routing, macros, gatesim, exceptions, constrained, sdc, power (64.5 mW), ir (0.094%), mutants
   * - goals
     - the core and die held to the outline of d8e39ec failed, since the frozen RTL's floorplan came out 6.24 x 3.78 um larger; the outline is now fixed at the frozen RTL's 1,675.68 x 1,047.06 um core

The own checks on this layout: scan shift on all chains, four-state reset, carry loop (+0.691 ns worst with OCV), clock trees (means 65 ps apart at slow, 36 ps at fast), utilization 64.2% and TopMetal2 pass. The clock-delay negative test first failed for the wrong reason, since extraction broke on the spoiled copy's wires (STA-1670); the spoil now uses delay cells and takes out the tree's wires, and all spoiled inputs are rejected.

Repair against fresh global routes
----------------------------------

The eco stage's slew and load misses above sat on nets that its own repair had made. Its log showed why: repair ran with no parasitics of its own for the nets it changed,

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

and the kit's Liberty carries no wire in its wire-load models. A second repair round on the frozen layout's eco database, in a scratch run with the repair of ``flow/eco.tcl`` as it then stood (commit b225719), read the extraction (-0.656 ns, 42 slew and 3 load misses by the flow's pessimistic extraction), found 22 slew-violating nets, believed them all mended after 2 buffers and 8 resized cells, and began setup repair at -0.228 ns. Repair needs its new nets estimated from global routes, but the global routes kept in the routed database miss the pins of cells added since the global-route stage, and repair stopped on them:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15252/X' and net 'net15251' at grid (1674000, 428400): found route to 4 pins, expected 6

Each eco round (``flow/eco_round.tcl``, f6396e5) now extracts the routed wires, takes out every signal wire, routes the design globally again with the global-route stage's layer adjustments (47 s), estimates parasitics from those routes, reads the extracted parasitics back over them, and only then repairs: nets that repair leaves alone keep their extracted values, and nets that it makes or changes get global-route estimates. Detailed routing then starts from the new guides. The eco stage runs two such rounds, the second on the parasitics extracted after the first.

One such round on the frozen layout's eco database (scratch run, 8 threads, 42 minutes beside two other flows) changed 86 cells and 188 nets and ended with 0 router violations after two antenna rounds. By the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - After it
   * - Worst setup slack at slow
     - -0.656 ns
     - +0.180 ns
   * - Worst hold slack at fast
     - +0.050 ns
     - +0.021 ns
   * - Slew misses at slow
     - 42
     - 0
   * - Load misses at slow
     - 3
     - 1 (``u_mem_operand.u_macro/A_DOUT[7]``, 0.07 pF of 0.064)

OpenROAD counts antenna diodes as loads, so it reported three nets over a fanout of 8 (15 at most) after the round's antenna repair; signoff leaves diodes out of fanout. This scratch round did not go through ``signoff``: its figures are the flow's extraction only, and the operand capture tree's clock slew was not touched by it.

Operand capture tree
--------------------

The clock-pin slew misses (214 ps at typical, limit 150) were the registers ``u_operand_port.capture_word[14]`` to ``[32]``, placed south of ``u_mem_operand`` and hung from leaf buffers that the tree builder had put north of it. The tree stage's macro check (6d376d5) found no buffer of the same level on the south side and left them, which its log said:

.. code-block:: text

   No buffer beside u_operand_port.capture_word\[24\]$_DFF_P_ for clknet_3_4_0_u_operand_port.capture_clk

From b225719 the tree stage first moves a tree buffer to the middle of its loads across a macro when half of its loads or more lie there, and then moves the remaining stragglers to a buffer on their own side. On the frozen RTL this moved 8 buffers (four of the operand capture tree) and 25 loads, and no register of that tree was left without a buffer on its side. Only the moved buffers' input nets now go round the macro, and a buffer input has the electrical limit of 1 ns, not the clock-pin limit. The clean-checkout build of f6396e5 reached global route at -0.534 ns (TNS -10.8 ns), with the core_clk register arrivals spread over 0.226 ns at fast, against -0.900 ns (TNS -38.7 ns) and 0.405 ns for the frozen layout.

Clean build of 2b70fd7 and its sign-off
---------------------------------------

The first clean build of f6396e5 (a fresh clone, an empty build folder) stopped in the eco stage's first round, 122 s in:

.. code-block:: text

   rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin
   make: *** [flow/Makefile.flow:100: .../build/flow/eco.odb] Error 136

``insert_buffer`` for the trunk registers fails with a floating-point exception once repair estimates from incremental global routes; 2b70fd7 buffers them before the round's global route. ``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of 2b70fd7 whose build folder began as a copy of that clean build, so the stages up to detailed routing, whose inputs had not changed, were kept by their content checksums, and the eco stage onwards ran anew. A second clone of 2b70fd7 built everything from an empty folder and reached the same eco figures to the last digit (stopped in its sign-off to free the machine).

Tree stage: 8 tree buffers moved across a macro to their loads, 25 loads moved. Global route: -0.534 ns (TNS -10.8 ns) after repair, against -0.900 ns (TNS -38.7 ns) for the frozen layout. Eco stage (two rounds, 28 trunk registers buffered, 395 and 92 cells changed, 0 router violations), by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before round 1
     - Before round 2
     - After round 2
   * - Worst setup slack at slow
     - -0.521 ns
     - -0.176 ns
     - -0.002 ns
   * - Worst hold slack at fast
     - -0.042 ns
     - +0.028 ns
     - +0.044 ns
   * - Slew misses at slow
     - 107
     - 9
     - 9
   * - Load misses at slow
     - 19
     - 4
     - 4

``signoff`` on that layout: clocks passed every item (the clock-pin slew at typical had been 214 ps; the only failure in the group was the pending row, under which nothing failed any more). Slack failed at -0.091 ns on ``res_ready`` to ``u_result_out.res_data[25]`` (28 endpoints, TNS -1.288 ns), and electrical on 15 slew pins (worst ``_79194_/S``, 2.019 ns of 1, four mux selects north of ``u_mem_operand`` driven by a ``sg13g2_buf_2`` south of it) and 5 load pins (``u_mem_operand.u_macro/A_DOUT[44]``, 100.9 fF of 64, whose first wire runs 200 um to a repair buffer).

The whole ``make signoff`` of 2b70fd7 took about 95 minutes of sign-off after the own checks, which all passed (scan shift through 8 chains, four-state reset, carry loop +0.619 ns, clock trees 73 ps apart at slow and 38 ps at fast, utilization 64.3%, TopMetal2 empty, hand-off views, and every negative test). ``signoff`` passed design, bench, coverage (99.8% and 99.6%), mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power (64.3 mW), ir (0.100%), drc (0 violations, 5,668 s), lvs, corners, parasitics, sdc, constrained, exceptions and goals, and wrote 20 figures to ``runs/signoff.csv``. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL jericho_pke (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The one failure was the pending row for clocks, under which nothing failed any more; the row has been removed.

A complete ``make signoff`` from an empty build folder also ran on ba568b1 (the frozen layout, flow before this work), in 202 minutes: every own check passed, drc 0 and lvs clean, and it ended ``SIGNOFF OPEN`` with slack (-0.126 ns), electrical, clocks (214 ps) and record open, the same figures as the earlier runs on that layout.

The flow's figure for the res_ready path differed from sign-off's because the eco rounds kept the port budgets read before they buffered the trunk and repaired: the final stage, which reads the constraints afresh, gave -0.213 ns with its pessimistic extraction. Re-read after extraction, the flow gave -0.110 ns (TNS -1.416 ns), 16 slew and 5 load misses, against sign-off's -0.091 ns (TNS -1.288 ns), 15 and 5.

Trial of a rule-based last repair
---------------------------------

A trial stage on the eco database of 2b70fd7 (8 threads, 3,022 s, not kept in the flow) extracted the wires, read the port budgets again, and mended the 11 nets past a slew or load limit by rule: a ``sg13g2_buf_4`` beside each of the five ``u_mem_operand`` output pins, ``sg13g2_buf_8`` for four weak buffer drivers (among them the mux-select driver above), and a ``sg13g2_buf_8`` beside two other drivers. It then repaired setup and hold against fresh global routes and routed the design again (0 violations, two antenna rounds). By the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack at slow (budgets read again)
     - -0.110 ns
     - +0.014 ns
   * - Worst hold slack at fast
     - +0.050 ns
     - -0.181 ns
   * - Slew misses at slow
     - 16
     - 7
   * - Load misses at slow
     - 5
     - 0
   * - core_clk register arrivals at slow
     - 1.791 to 2.094 ns
     - 1.801 to 2.411 ns

Load and setup closed, but the registers of the operand capture tree came out up to 0.3 ns later, and their scan inputs and the capture gate missed hold (``u_operand_port.capture_word[39]`` SCD, -0.181 ns). Every round takes out all wires, clock nets included, so the tree's nets that go round ``u_mem_operand`` were routed anew after hold repair had run. The trial was not run through ``signoff`` and did not enter the flow. What it points to for the next repair: keep the clock nets' wires, or repair hold after the last routing, and buffer the macro output pins by rule as the trial did.

Why the eco rounds take out every wire
--------------------------------------

The error that made the eco stage take out every wire (DRT-1010) comes from extraction, not from repair. ``extract_parasitics`` rewrites each net's wire in place as ordered paths, and the detailed router then misreads the paths that end on an off-track pin. These are the SRAM pins, which are not on the 0.48 um Metal2 pitch (``A_BIST_DIN[1]`` is centred at x = 25.595, between the tracks at 25.44 and 25.92), and two port pins. No macro origin can put them on the tracks, since the pins of one macro lie at many different offsets from the pitch. On the routed database of 2b70fd7 the smallest case is three commands, and it gave 35 errors on 34 nets in the router's first iteration, while the same database read without extraction routed normally:

.. code-block:: text

   read_db route.odb; extract_routed x.spef; detailed_route

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.595, 129.99) end=(25.44, 131.88), layer Metal2 on net net450

In every case the reported segment joins the path's end point at the pin to the point two before it, as if the jog between them were skipped. This was seen from outside the router, whose source was not read.

A trial stage on the routed database of 2b70fd7 extracted a copy of the database in a separate session, so that the routing session never held rewritten wires, and kept every wire that repair did not change. The global router skips nets that already have a detailed wire, and the guides kept in the database miss the pins added since (RSZ-0074, EST-0026), so repair estimated the nets that it changed from placement. Changed nets were routed globally after their wires were taken out. Clock nets were never taken out, and registers kept their size.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Full reroute
     - Trial
   * - Run time
     - 5,364 s
     - 2,744 s
   * - Worst setup at slow
     - -0.002 ns
     - +0.097 ns
   * - Worst hold at fast
     - +0.044 ns
     - +0.052 ns
   * - Slew and load misses
     - 9 and 4
     - 45 and 6
   * - Nets rerouted
     - every net
     - 158 in round 1, 0 in round 2

Hold read +0.050 ns before the second round's repair and +0.052 ns after its routing, and the router changed no clock net in that round. The trial did not enter the flow, for two faults. The router did not join the trunk buffers to the trunk wires that were kept, which left 25 clock nets open, and neither ``design_is_routed`` nor the router's violation count showed it. The slew misses sit on nets that ``route.odb`` had already routed 3 to 12 times their bounding box (2,696 um of wire for 232 um), which a full reroute replaces. What a next trial needs: the trunk registers buffered in the tree stage, so that no round touches a clock net, and the wires of detoured nets and of nets over a limit taken out at the start of each round.

Routed layout of the upright floorplan
--------------------------------------

The floorplan of b401fe4 (``runs/floorplan.rst``) was routed with the stage scripts of that commit, at 8 threads. Detailed routing took 1,814 s and ended with 0 violations after one antenna round. The eco stage ran its two full-reroute rounds in 4,512 s. Both layouts come from the same netlist, and the figures are the flow's own extraction at maximum RC (``eco_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat operand macro (2b70fd7)
     - Upright operand macro (b401fe4)
   * - Setup at slow, routed, before repair
     - -0.521 ns (TNS -3.541 ns)
     - -0.103 ns (TNS -0.318 ns)
   * - Slew, load and fanout misses, routed, before repair
     - 107, 19 and 5
     - 0, 6 and 3
   * - Trunk registers buffered
     - 28
     - 35
   * - Cells changed in rounds 1 and 2
     - 395 and 92
     - 123 and 13
   * - Setup at slow after the eco stage
     - -0.002 ns
     - +0.342 ns
   * - Hold at fast and slow after the eco stage
     - +0.044 and +0.100 ns
     - +0.040 and +0.047 ns
   * - Slew, load and fanout misses after the eco stage
     - 9, 4 and 2
     - 0, 0 and 0
   * - core_clk register arrivals at slow
     - 1.791 to 2.094 ns
     - 1.803 to 1.974 ns
   * - Eco stage run time
     - 5,364 s
     - 4,512 s

The six load misses before repair were SRAM outputs 4 to 16 fF over the 64 fF limit (``u_mem_product_b.u_macro/A_DOUT[46]`` 80 fF), on the product and exponent memories, and repair buffered them. The final stage, which reads the constraints afresh and extracts again, reports +0.147 ns setup at slow and +0.043 ns hold at fast, with 61.8% utilization.

Sign-off of the upright floorplan
---------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on b977ab6 in a fresh clone with an empty HOME, with the stages up to the eco stage kept by content checksum from the scratch build above (same stage scripts). The final stage, the GDS, the own checks and ``signoff`` ran in the clone, 86 minutes in all, of which the DRC decks took 4,393 s. All own checks passed: carry loop +0.621 ns, clock-tree means 0 ps apart at slow and 5 ps at fast, utilization 61.8%, TopMetal2 empty, views.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4393 s
   OPEN  electrical   17 of 19 items passed, 172 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_mem_operand.u_macro/A_DOUT[30] 69.92 fF (at most 64), u_mem_exponent.u_macro/A_DOUT[15] 68.44 fF (at most 64)
   FAIL  slack        30 of 31 items passed, 175 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row jericho_pke:slack:setup/func/slow_1p08V_125C: remove the row
   SIGNOFF FAIL jericho_pke (not signed off): 26 passed; failed: slack; open: electrical

Setup closed, so the pending row for it failed. With the row removed, ``signoff run --only slack,electrical`` on the same layout passed slack (setup +0.148 ns, hold +0.052 ns) and left electrical open under its new row.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``)
     - 2b70fd7
     - b977ab6
   * - Worst setup slack
     - -0.091 ns (28 endpoints)
     - +0.148 ns
   * - Worst hold slack
     - +0.038 ns
     - +0.052 ns
   * - Slew misses at slow
     - 15
     - 0
   * - Load misses at slow
     - 5
     - 3 (3.3 to 5.9 fF over)
   * - Placed cells
     - 46,302
     - 40,673
   * - Power at typical
     - 64.3 mW
     - 63.6 mW
   * - Static IR drop
     - 0.100%
     - 0.063%
   * - Wire length
     - 2,347,263 um
     - 2,223,802 um

The three load misses are SRAM outputs whose capture registers the placer had put away from the pins (``runs/floorplan.rst``). The eco stage's own extraction read the worst of them at 62.6 fF, and the final stage's extraction of the same database read 69.9 fF, as sign-off did.

ECO rounds
----------

The trial that put the capture registers beside the SRAM pins (``runs/floorplan.rst``) showed what the full-reroute rounds cost. Its second round read setup +0.333 ns and hold -0.007 ns, repaired 8 cells, and then routed the whole design again: the antenna diodes of that last routing took one net past the slew limit, and the final stage read setup -0.311 ns where the eco stage, extracting in its own session, had read -0.043 ns. Each eco extraction that followed a detailed route in the same session read the layout lighter than the final stage, which reads the database afresh: 0.195 ns of setup on b977ab6 (+0.342 against +0.147 ns) and 0.268 ns on the trial.

The eco stage of 382abe6 changes three things:

- Every extraction runs on a copy of the database in an OpenROAD session of its own (``extract_copy`` in ``flow/extract.tcl``), as the final stage's does. The wires of the routing session are never rewritten by the extractor, so the router reads them back without DRT-1010.
- The first round stays a full reroute, since it buffers the trunk registers, whose buffers the router does not join to kept trunk wires.
- Every later round is an ECO: it repairs with the clock nets held (``setDoNotTouch``) and with registers barred from resizing, locks every unchanged cell while ``detailed_placement`` legalizes the new and resized ones, takes out the wires of only the nets whose pins changed or moved, routes those globally and in detail, and repairs antennas on them. Rounds go on until an extracted copy has setup and hold of at least 20 ps and no slew, load or fanout miss, three ECO rounds at most.

Both runs below start from the same routed database, the capture placement of 382abe6 (the trial's ``route.odb``, whose stage inputs equal those of 382abe6), at 8 threads. Figures are the eco stage's own (``eco_timing.txt``) and the final stage's (``final_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Full-reroute rounds (b977ab6)
     - ECO rounds (382abe6)
   * - Round 1, before repair
     - setup +0.027 ns, hold +0.018 ns, 9 slew misses
     - the same
   * - Round 1
     - 36 trunk registers, 170 cells changed, 2 antenna rounds
     - the same
   * - Round 2, before repair
     - setup +0.333 ns, hold -0.007 ns (in-session extraction)
     - setup +0.163 ns, hold -0.017 ns at fast and -0.033 ns at slow
   * - Round 2
     - 8 cells changed, every net routed again, 1 antenna round
     - 19 cells and 37 nets changed, 0 clock nets, 0 router violations, no antenna round
   * - Round 3, before repair
     - none
     - setup +0.166 ns, hold +0.052 ns, no miss: nothing to repair
   * - Eco stage, after
     - setup -0.043 ns, hold +0.044 ns, 9 slew misses
     - setup +0.166 ns, hold +0.052 ns, no miss
   * - Final stage
     - setup -0.311 ns, hold +0.042 ns
     - setup +0.166 ns, hold +0.052 ns
   * - Eco stage run time
     - 3,791 s
     - 3,119 s

The eco stage and the final stage now read the same figures. ``signoff run --only slack,electrical`` on the final database of 382abe6 passed both: setup +0.167 ns, hold +0.058 ns, no slew, load or fanout miss. Its electrical check failed only on the pending row that listed the three load misses of b977ab6, which had nothing left under it, and the row was removed (f89b05c).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone with an empty build folder and an empty HOME. The clone was made at 382abe6 and moved on to f89b05c, which only empties ``signoff/pending``, while the eco stage ran. Every stage was built in the clone, and its final DEF and netlist equal those of the build above byte for byte. Stage times: synthesis 190 s, placement 289 s, clock trees 223 s, global route 205 s, detailed route 1,808 s, eco stage 2,836 s, final stage 98 s. All own checks passed, and ``signoff`` passed every check in 2 h 51 min from the start of the run, the DRC decks taking 4,018 s.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 110 s
   PASS  slack        30 of 30 items passed, 115 s
   PASS  drc          3 of 3 items passed, 4018 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS jericho_pke: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``)
     - b977ab6
     - f89b05c
   * - Worst setup slack
     - +0.148 ns
     - +0.167 ns
   * - Worst hold slack
     - +0.052 ns
     - +0.058 ns
   * - Slew and load misses at slow
     - 0 and 3
     - 0 and 0
   * - Placed cells
     - 40,673
     - 40,720
   * - Power at typical
     - 63.6 mW
     - 63.6 mW
   * - Static IR drop
     - 0.063%
     - 0.064%
   * - Wire length
     - 2,223,802 um
     - 2,247,303 um

Trunk registers buffered in the tree stage (trial)
--------------------------------------------------

The eco stage's first round still routes every net again, only because the router does not join the trunk-register buffers to kept trunk wires. A trial after the release moved ``buffer_trunk_registers`` into the clock-tree stage, ahead of its legalization and timing repair, and made every eco round an ECO round. It started from the release's placed database and ran the clock-tree, global-route, routing, eco and final stages at the pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (f89b05c)
     - Trial
   * - Trunk registers buffered
     - 36, in the eco stage
     - 36, in the clock-tree stage
   * - Setup at global route, after repair
     - -0.236 ns (TNS -1.019 ns)
     - -0.094 ns (TNS -0.763 ns)
   * - Eco round 1, before repair
     - setup +0.027 ns, hold +0.018 ns, 9 slew misses
     - setup +0.109 ns, hold +0.039 ns, 6 slew misses
   * - Eco rounds
     - one full reroute, one ECO round (19 cells), one clean extraction
     - one ECO round (28 cells, 58 nets, 0 clock nets, 3 antenna rounds), one clean extraction
   * - Eco stage run time
     - 2,836 s
     - 2,029 s
   * - core_clk register arrivals at slow
     - 1.833 to 1.999 ns
     - 1.794 to 1.999 ns
   * - ``signoff`` setup and hold
     - +0.167 and +0.058 ns
     - +0.090 and +0.058 ns

``signoff run --only slack,electrical,clocks`` passed all three on the trial's final database. DRC, LVS, antenna and the other checks did not run on it, so the change is not in the release flow. The trial keeps every clock wire from the detailed route to the GDS and saves 13 minutes, at 77 ps less setup margin.
