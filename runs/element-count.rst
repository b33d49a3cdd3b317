Element count from the first synthesis
======================================

The first synthesis of the complete design was run with four elements, the plan's count, to set NUM_ELEMENTS for the planned size of about 30,000 placed cells. The same commit was then synthesised with three elements.

.. list-table::
   :header-rows: 1

   * - NUM_ELEMENTS
     - Commit
     - Cells after synthesis
     - Buffers from ABC
     - Logic cells
     - Flip-flops
     - Area with macros
   * - 4
     - 87d63c8 with the default changed to 4
     - 80,026
     - 41,066
     - 38,960
     - 5,734
     - 1.398 mm²
   * - 3
     - 96c17af
     - 44,893
     - 12,122
     - 32,771
     - 5,130
     - 1.031 mm²

Figures are from ``synth_stat.txt`` of ``make synth``. The buffers are inserted by ABC's delay script and removed again at the start of the floorplan stage, so the logic count is the one that compares with the plan.

Each element maps to about 5,600 logic cells, two thirds of them in the two multiplier arrays, against the plan's estimate of about 18,000 cells for four elements and the rest of the design. Four elements leave 38,960 logic cells and three 32,771, so three elements come nearest the planned size. After placement the three-element design holds 43,084 instances, of which 5,984 are tie cells (``placement.rst``). NUM_ELEMENTS was set to 3 in 1ea3aee.

With three elements a 2048-bit multiply takes 5,902 cycles by the specification's formula, which is 4,427 when scaled to four elements, inside the limit of 4,500. The bench measured the same (``FIGURE mul2048_cycles 5902``).

Five elements were not synthesised, since the formula gives 3,648 cycles for a 2048-bit multiply, over the scaled limit of 3,600.

Testbench at four and five elements
-----------------------------------

``make elements`` runs the testbench with NUM_ELEMENTS 4 and 5. For each count, ``scripts/elements.sh`` copies ``rtl/jericho_pke.sv`` into the build folder with the parameter's default changed, because the bench must not override it, and the bench reads the count back from CONFIG. The bench is built by Verilator with the options of the sign-off bench and the kit's SRAM and clock-gate models. At NUM_ELEMENTS 3 this build gives the same run logs as ``signoff``'s bench. At each count every run of ``design.json`` is simulated. A count passes when every run passes, when the 2048-bit multiply time (``FIGURE mul2048_cycles``) equals the specification's formula and stays within 4,500 cycles scaled by 4 / NUM_ELEMENTS, and when the CYCLES of every clean job equals the formula. The target writes to ``build/elements`` unless you set ``ELEMENTS_BUILD``. It took 111 s for both counts on 274caac, about 37 s of it per count for the build, and it is not part of CI.

With four elements every operand length divides into whole passes, so no element is ever bypassed, and the elements are built without bypass logic. With five, the last pass of a multiply leaves 1, 2, 3 or 4 elements bypassed at 1024, 2048, 3072 and 4096 bits. Those jobs must give the model's result and take exactly the formula's cycles, since a bypassed element adds nothing.

.. list-table:: NUM_ELEMENTS 4, ``make elements`` on 274caac
   :header-rows: 1

   * - Figure
     - Measured
     - Specification
   * - 2048-bit multiply, 32 passes
     - 4,440 cycles
     - 4,440, limit 4,500
   * - CYCLES of ``exp1024_a``, ``exp1024_b``, ``even1024`` (E 8)
     - 23,656 each
     - 23,656
   * - CYCLES of ``exp2048_e3``
     - 40,088
     - 40,088
   * - CYCLES of ``len3072_e1``, ``len3072_e45``
     - 48,600 and 901,144
     - 48,600 and 901,144
   * - CYCLES of ``len4096_e17``
     - 628,600
     - 628,600
   * - Runs
     - 6 of 6 pass, the faults run with 59 injections and both borrow cases
     -

.. list-table:: NUM_ELEMENTS 5, ``make elements`` on 274caac
   :header-rows: 1

   * - Figure
     - Measured
     - Specification
   * - 2048-bit multiply, 26 passes, 2 elements bypassed
     - 3,648 cycles
     - 3,648, limit 3,600 (miss)
   * - CYCLES of ``exp1024_a``, ``exp1024_b``, ``even1024`` (E 8), 1 bypassed
     - 19,894 each
     - 19,894
   * - CYCLES of ``exp2048_e3``, 2 bypassed
     - 32,960
     - 32,960
   * - CYCLES of ``len3072_e1``, ``len3072_e45``, 3 bypassed
     - 39,750 and 736,534
     - 39,750 and 736,534
   * - CYCLES of ``len4096_e17``, 4 bypassed
     - 512,716
     - 512,716
   * - Runs
     - 6 of 6 pass, the faults run with 59 injections and both borrow cases
     -

Four elements pass. Five elements stay a miss. Every run passes and every count matches the formula, but the multiply exceeds the scaled limit by 48 cycles, as the specification's formula predicts, so ``make elements`` fails:

.. code-block:: text

   elements: mul2048_cycles 3648, formula 3648, limit 3600
   elements: mul2048_cycles 3648 over the scaled limit of 3600
   elements: NUM_ELEMENTS 5, 6 runs passed, 0 runs failed, 10 jobs against the formula, 1 figure misses, 55 s
   elements: missed at NUM_ELEMENTS 5

The other checks of the target were seen to fail in scratch copies outside the repository. With the multiply of ``pke_sequencer`` made one cycle longer and the bench set to go on after a mismatch, NUM_ELEMENTS 4 gave ``mul2048_cycles 4441 differs from the formula's 4440`` and six failed runs. With the borrow injection of the faults run armed 200 cycles late (``runs/mutants.rst``), the faults run failed and so did the count.

Only RTL simulation was run at these counts. Synthesis, layout, gate-level simulation, coverage and mutants run with three elements alone, and ``signoff`` does not run the other counts.
