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
