Release 1.1
===========

Release 1.1 is release 1.0 of the Jericho-PKE hard block with ECO 1, which adds LOCK, bit 31 of INJECT. Boot firmware sets it after its self-test, and from then on until a cfg reset the fault-injection registers refuse every write and no injection fires (``doc/interface.rst``, "Locking the injection"). It is commit c265b77. The RTL frozen at 1f2f485, the testbench and the flow of release 1.0 are unchanged, so ``make gds`` still builds release 1.0's database byte for byte. ECO 1 is a script on that database.

``make signoff SIGNOFF_FLAGS=--record THREADS=7`` ran on that commit in a fresh clone with an empty HOME, passed every project check on both layouts, and ended with the lines below. The clone's build folder was empty when it was made at 2218e05, which built release 1.0 to the GDS. It was then moved on to c265b77, whose release stages have the same inputs, so they were kept by their content checksums, and ``make signoff`` built ECO 1 and ran every check. The release database equals byte for byte that of the release 1.0 run.

.. code-block:: text

   SIGNOFF PASS jericho_pke: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jericho_pke_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote both runs' figures to ``runs/signoff.csv``. Later commits change only documents, run records and the picture script.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL and testbench patches, applied to a copy under ``build/eco1/src``
     - ``eco/eco1/rtl.patch``, ``eco/eco1/tb.patch``
   * - Design description of the patched copy
     - ``eco/eco1/design.json``
   * - The ECO: edit and placement, then routing of the changed nets, extraction and the final views
     - ``eco/eco1/eco.tcl``, ``eco/eco1/eco_route.tcl``
   * - Make rules: patched sources, their synthesis by the release's settings, the ECO, its GDS and picture
     - ``eco/eco1/eco1.mk``
   * - Sign-off configuration with its ``[frozen]`` table and goals, and the locked limits
     - ``signoff/jericho_pke_eco1.toml``, ``signoff/jericho_pke_eco1.limits.toml``
   * - Record of the ECO
     - ``runs/eco1.rst``

``make eco1_gds`` builds the ECO's layout in ``build/eco1`` (after release 1.0's, which it reads), and ``make views`` writes its views to ``build/views``.

Figures
-------

All figures come from the run above, for the ECO's layout. The README gives the frozen figures against their goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized, moved; nets rerouted
     - 21, 0, 0, 0; 114
   * - Worst setup slack at the slow corner, func and shift
     - +0.167 ns and +19.67 ns at 7.518 ns
   * - Worst hold slack, all corners
     - +0.058 ns
   * - Worst slack through the new cells, setup at slow and hold at fast
     - +0.55 ns, +0.24 ns
   * - Slew, load and fanout misses
     - 0
   * - DRC, LVS, antenna
     - 0 violations, clean, clean
   * - Placed cells, utilization
     - 40,741, 61.8%
   * - Power at typical, workload of two 1024-bit exponentiations
     - 63.6 mW (clock network 18.5 mW)
   * - Static IR drop
     - 0.064% (0.77 mV)
   * - Clock trees: mean arrivals at slow, clock-pin slew
     - 46 ps apart, 42 ps
   * - Carry loop
     - +0.585 ns
   * - Scan
     - 8 chains, 5,132 flops, chain 0 (``cfg_clk``) 160
   * - Coverage, mutants caught
     - 99.8% of lines and 99.6% of branches, 28 of 30 and 15 of 20 in control logic

Known weak points
-----------------

- The detailed router moved pin-access vias of 53 nets that the ECO did not change, 32 of them clock nets, at pins far from the change. Their cells, pins and the routes between their pins are the release's, and timing moved by 1 ps at most, but the release's clock wires are not all kept. Three ways of holding them were tried and left violations (``runs/eco1.rst``).
- A pass that took an injection before the lock compares its event with the cleared fields, so it fires at the event that those select, or not at all. Either way it fires within the stated bound, and the lock run checks the boundary cycle with a borrow and an element-sum injection only.
- The bound of ``s + 32`` cycles rests on the length of a pass and an internal simulation of the firing times. The ports show whether an injection fired, not when, so the bench checks the start cycle of the unit rather than the last firing cycle.
- The ECO has no repair step of its own. ``eco_route.tcl`` stops with an error if the extracted layout misses any timing or electrical limit, and on this layout nothing was missed.
- Every weak point of release 1.0 stands (``doc/release.rst``).
