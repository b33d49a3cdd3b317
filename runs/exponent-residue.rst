Exponent residues lost on the RTL as Yosys reads it
===================================================

The first mutation run (``signoff run --only mutants``, after ef8b42a) stopped at its baseline, the bench with no mutant in it:

.. code-block:: text

   error run: with no mutant on, run test=lengths of jericho_pke_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: 6 mismatches, after: MISMATCH at core cycle 111725: len4096_e17: 128 result beats wrong,
   first beat 0 is 00000000, expected 2373c50d

The same bench passed on the RTL read by Verilator. Extra 1024-bit cases showed that EXPLEN 16 passed while 17 and 33 ended with FAULT and REPLAYS 1, so every exponent word after the first failed its read check twice.

Diagnosis
---------

``pke_operand_in`` placed the two residues of each exponent beat into the bank A word with a variable part-select (``residue_next[16*triple_position +: 8]``). Yosys turns it into a shift by a signed offset and writes it back as a select with a negative base. Verilator ignores such a select, so only the low residue of the first word of each group of three was written. In a 1024-bit case with EXPLEN 17, bank A word 192 held ``000000000015`` in place of ``000000000115``. The first read of exponent word 1 then mismatched, its re-read mismatched again, and the job faulted.

Synthesis reads the RTL with Yosys too, so the fault was a risk to the netlist as well as to the mutation run.

Fix
---

96c17af selects the residue fields with a case on the position, with fixed bit ranges. A Yosys equivalence check of the old and new module proved them equal (417 of 417 points), and the same check failed on a copy with one field moved. The Yosys-written netlist holds no select with a negative base after the fix.

The same run showed that assertions fired at 4 ns when every register started at all ones, before reset had acted. Every assertion is now disabled until both the reset pin and its synchronised copy are low.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After (96c17af)
   * - Bench on Verilator-read RTL
     - 6 of 6 runs pass
     - 6 of 6 runs pass
   * - Bench on Yosys-read RTL, ``test=lengths``
     - FAIL
     - PASS
   * - Mutants, all modules
     - not run
     - 28 of 30 caught (bar 26)
   * - Mutants, control logic
     - not run
     - 14 of 20 caught (bar 14)
