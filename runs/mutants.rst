Mutant survivors
================

``signoff run --only lock,design,bench,mutants -j 6`` with the bench of this commit caught 28 of 30 mutants over all modules (bar 26) and 15 of 20 in control logic (bar 14). The first run, on 96c17af, left eight survivors. One of them got a new test, and the other seven were read in the RTL and, all but 99, simulated with the mutant in place.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 100
     - The reload term of ``u_tail.borrow_reload_fired`` stuck at 0
     - Caught by the new faults case ``borrow_in_copy_replay``, which arms a borrow injection while a copy replay reloads the borrow registers and requires the injection to fire there
   * - 21
     - Bit 6 of an element's clock keep-alive count inverted
     - Survives. The keep-alive only grows from 15, 26 and 37 cycles to 79, 90 and 101, and the pipeline already holds settled values, so only power changes
   * - 22
     - Element 1's ``last_pipe[5]`` stuck at 0
     - Survives. The value that it zeroes is zero unless a flip is injected in element 1, and element 1's own check then replays the pass
   * - 92
     - Lost reset of product bank A's ``macro_read``
     - Survives. In that cycle the bank's clock is gated off, and the next stage is reset on the following edge
   * - 96
     - ``pass_issue`` inverted for the tail's borrow-injection table
     - Survives. The entry is written one cycle later with the same value, long before the tail reads it
   * - 99
     - Reset value of ``u_operand_in.triple_position`` becomes 2
     - Survives. The start of every load clears it before the first exponent beat can be taken
   * - 104
     - Element 1 captures its pass tag one cycle late
     - Survives. The tag is constant over the pass and is not forwarded until four cycles after the pass start
   * - 106
     - Element 2's quotient residue updated every cycle
     - Survives. The quotient changes only one cycle before the normal update, so every check sees the same residue

The new case first accepted either outcome. It passed when the borrow injection faulted the job and cleared ARM, but also when the job ended with one replay and ARM still set, so a design whose copy replay reloaded the borrow registers before the injection was armed would have passed without the reload being tested. Since 274caac the case requires FAULT, ARM clear and REPLAYS 1 after the job. The bench arms the borrow injection 2 core cycles after it reads ARM clear from the copy read injection. A scratch copy of the testbench that waits longer before arming showed the window at three elements. Armed up to 94 core cycles after ARM was seen clear, the injection fires and the case passes. Armed 96 cycles or more after it, the case fails:

.. code-block:: text

   MISMATCH at core cycle 728557: small1024_e1 borrow armed during the copy replay of multiply 1: INJECT 0000016d and STATUS 00000002 after the job, so the borrow injection did not fire in the copy replay

The testbench before 274caac passed with the same delays, up to 1,000 cycles.

With the stricter case, ``signoff run --only lock,design,bench,mutants -j 4`` on 274caac again caught 28 of 30 and 15 of 20, with mutant 100 caught by the faults run and the same seven survivors.
