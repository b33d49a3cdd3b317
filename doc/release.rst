Release 1.0
===========

Release 1.0 is the Jericho-PKE hard block built from commit f89b05c: three Montgomery elements with residue checks, six SRAM macros, 40,720 placed cells in a die of 1,695.84 x 1,069.74 um on IHP SG13G2, closed at 133 MHz in the func and shift modes. The RTL is the one frozen at 1f2f485.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on that commit in a fresh clone, with an empty build folder and an empty HOME, and ended with the line below. Every project check passed as well. The clone was made at 382abe6, and it was moved on to f89b05c while the eco stage ran. That commit empties ``signoff/pending`` and changes nothing that a flow stage reads, so every stage was built from the scripts of f89b05c.

.. code-block:: text

   SIGNOFF PASS jericho_pke: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood outside the checkout that keeps the locked limits beside it, so its lock check had nothing to compare, and ``signoff run --only lock`` passed in that checkout, whose locked limits and configuration are those of f89b05c. The other five have nothing to judge in this block (no frozen netlist, rebuilt view, hardened sub-block or planted fault is listed), and ``record`` wrote the run's figures to ``runs/signoff.csv``. The run took 2 h 51 min at 8 threads.

``signoff run --release`` then ran on the same build and ended ``SIGNOFF PASS jericho_pke: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with every recorded figure within 2% of ``runs/signoff.csv``. For a release of over 10,000 cells its DRC leaves out the kit's extra rules, which the run of ``make signoff`` includes.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file
     - ``rtl/``
   * - Self-checking testbench, scan-shift and four-state benches for the netlist
     - ``tb/``
   * - Python reference model, vector generator and Murphi models of the replay protocol
     - ``model/``, ``tests/``
   * - Constraints of the func and shift modes
     - ``constraints/``
   * - OpenROAD flow from synthesis to GDS, with the project's checks and reports
     - ``flow/``, ``scripts/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Specification, interface, integration notes and design review
     - ``doc/``
   * - Run records, with ``runs/signoff.csv`` from the release run
     - ``runs/``

The layout and its views are built, not committed. ``make signoff`` (or ``make gds``) builds the layout, and ``make views`` then writes the GDS, abstract LEF, Liberty at slow and fast, SPEF, final netlist, block constraints of both modes, pin map and scan-chain list to ``build/views`` and checks them (``doc/integration.rst``).

Figures
-------

All figures come from the release run. The README gives them against the specification's targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack at the slow corner, func and shift
     - +0.167 ns and +19.67 ns at 7.518 ns
   * - Worst hold slack, all corners
     - +0.058 ns
   * - Slew, load and fanout misses
     - 0
   * - DRC, LVS, antenna
     - 0 violations, clean, clean
   * - Placed cells, utilization
     - 40,720 (1,113 tie cells), 61.8%
   * - Power at typical, workload of two 1024-bit exponentiations
     - 63.6 mW (clock network 18.5 mW)
   * - Static IR drop
     - 0.064% (0.77 mV)
   * - Clock insertion at slow, ``core_clk`` and ``cfg_clk``
     - 1.898 ns and 1.811 ns
   * - Carry loop
     - +0.584 ns, every endpoint captured one period after launch
   * - 2048-bit multiply, three elements
     - 5,902 cycles (4,426.5 scaled to four elements, limit 4,500)
   * - Coverage, mutants caught
     - 99.8% of lines and 99.6% of branches, 28 of 30 and 15 of 20 in control logic

Known weak points
-----------------

- The eco stage's first round still routes every net again, the clock nets too. On this layout it left hold at -0.017 ns, which the ECO round after it repaired (+0.052 ns) without touching a clock net. A trial that buffers the trunk registers in the tree stage instead is recorded in ``runs/routing.rst``.
- The tree builder leaves registers on clock trunk nets (36 on this layout), which the eco stage buffers one by one.
- Capture registers are put beside their SRAM pins by the placement script before legalization, so a crowded row can push one away again. The worst ended 59 um from its pin.
- Five elements miss the scaled 2048-bit multiply limit by 48 cycles (3,648 against 3,600), as the cycle formula predicts. At four and five elements only the RTL testbench has run.
- The four-state simulation resets the netlist and reads two registers. It runs no job.
- The IR-drop figure feeds each rail over all its TopMetal1 straps, as a top-level TopMetal2 grid would. The top level's own drop comes on top.
- The delivered constraints give the port budgets at the slow corner, with the fast arrivals in their comments.

Not checked
-----------

- The SRAM macros are black boxes to DRC and LVS, which check only their boundaries.
- Metal and active density were not checked, and the block carries no metal fill. Fill and density are left to the chip.
- The ``rtl`` check does not compare the ``scan_out`` ports with the RTL, whose scan outputs are tied low. ``make scan_shift`` covers the chains.
- Glitch power is not counted, because the activity comes from a simulation without cell delays.

Checked only by the project's scripts
-------------------------------------

``signoff`` does not judge the items below. The first six run within ``make signoff``, which also runs a negative test of each on a spoiled input, and ``make check_floorplan`` runs with its negative test in CI. ``make elements`` and ``make model`` run outside CI and ``make signoff``. Both ran on 598639f, whose RTL, testbench and models equal those of f89b05c. Four elements passed (4,440 cycles against 4,500), five missed the scaled limit (3,648 against 3,600), and both protocol models passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Script
   * - Every scan chain shifts a pattern through on the final netlist (8 chains, 5,131 flops)
     - ``make scan_shift``
   * - No unknown on the control outputs after reset, in a four-state netlist simulation
     - ``make four_state``
   * - The carry loop of each element is captured one period after launch
     - ``make report_carry_loop``
   * - The two clock trees' mean arrivals lie within 150 ps (46 ps at slow)
     - ``make report_clock_trees``
   * - Nothing on TopMetal2 and no signal wire above Metal5
     - ``make check_top_metal``
   * - The views agree with the netlist and the constraints stand alone
     - ``make check_views``
   * - Macros, pins and halos where the floorplan puts them
     - ``make check_floorplan``
   * - Four and five elements against the cycle formula (RTL only)
     - ``make elements``
   * - The replay protocol (Murphi models)
     - ``make model``
