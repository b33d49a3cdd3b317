Protocol models
===============

The pass, checkpoint and replay protocol is the part of Jericho-PKE where ordering decides correctness. Passes overlap along the chain, the two product banks take turns as output and checkpoint, the copy overwrites operands that the last pass still reads, and one fault can trip many checks. Two Murphi models check this protocol. ``model/replay_protocol.m`` models the units as processes that exchange messages, with no timing. ``model/replay_pipeline.m`` models the sequencer's schedule cycle by cycle, with its pass table, verified flags and bank owners. The rules that the two models establish are listed below under numbers M1 to M19, so that the specification and the testbench can cite them.

Running the models
------------------

You run both models with ``make model``. It installs the Debian package ``rumur`` when the checker is missing, which needs root and is meant for a workstation, not for CI. Each model is translated to C in ``build/murphi/``, compiled with ``cc -O2 -mcx16`` and run on four threads. A model fails when the checker finds an error, when a ``cover`` statement is never reached, or when it runs past five minutes. The log of each run is kept in ``build/murphi/<model>.log``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
   * - ``replay_protocol``
     - 100,827
     - 284,116
     - 1.2 s
   * - ``replay_pipeline``
     - 25,535
     - 46,365
     - 1.1 s

Generating and compiling both models takes about 20 s, so ``make model`` ends in well under a minute. Every cover statement is hit in both models, among them a mismatch that meets an overlap, a dropped flag of a discarded pass, a copy replay after a split borrow pair, a pre-read that replays the last copy and a second mismatch that raises FAULT.

Messages model
--------------

The messages model has a sequencer, a head, the element chain as one stage, a tail, a copy unit and a result reader. The head sends limbs to the chain and the chain sends them to the tail, each through a queue two deep. Every check result returns to the sequencer through one queue six deep, in the order of the steps that produced it. A fault can strike any step once, and a second fault can strike any later step, which gives the FAULT path. The steps are a head read, an element sum, a tail subtraction in the last pass, a copy read, a flip of the first borrow register while a copy still uses it, a pre-read and a stream read. A corrupt limb may trip every check it passes afterwards, so one fault can return several flags.

Data is a version rather than a value. Each product-bank region holds the multiply and pass that wrote it and a mark for wrong data. The ladder and result regions hold the number of copies that have written them. A pass that reads the wrong version, or reads from a region that a fault has spoiled, carries wrong data whose residues agree, which no check can see. The model therefore asserts that a pass is never verified with wrong data.

The model has three passes a multiply, so that a pass overwrites the checkpoint of the one before it. Each pass reads and writes two bank regions, the low words and the top words, so that the next pass can start while the top words are still being written. There are two multiplies. The first copies into the ladder region that it also reads as an operand, as a square does, and the second copies into the result region.

The sequencer, reader and copy unit raise an error on any message that their state does not expect, for example a pass check outside the pass phase or a stream flag while the reader is not waiting. The model also checks these properties:

- The input bank of the oldest unverified pass holds the output of the pass before it, with no wrong data.
- The product bank that holds the last pass's output stays intact until the copy has ended clean, and through the pre-read of the last multiply.
- The operands of a multiply are intact while its passes run, so the copy never writes before the last pass is verified.
- Passes are verified in order, and never with wrong data.
- No slot or copy tag is reused while a message that carries it is in flight.
- Every result beat that is not zero is correct, and a job sends exactly ``s/2`` beats.
- A job with no fault has no replay, a job with one fault has exactly one replay and no FAULT, and every job ends with its queues empty (liveness, with deadlock detection on).

Pipeline model
--------------

The pipeline model runs the sequencer's fixed schedule at ``s = 4`` limbs (three T words, two operand words), two elements, three passes a multiply and two multiplies, followed by the result pre-read. Four limbs on two elements would need only two passes. The model runs three, so that a pass overwrites the checkpoint of the one before it, which changes nothing else because the timing of a pass depends on s alone. The pass interval is ``I = s + 6 = 10`` cycles and a multiply takes ``M = 3 * 10 + 2 + 48 = 80`` cycles. A check returns 2 to 5 cycles after its step, each value being a separate branch. Up to two faults strike the same steps as in the messages model, and in addition an exponent read.

A new slot starts every ``I`` cycles and carries the next pass, or nothing. Offsets are counted from the start of a slot:

.. list-table::
   :header-rows: 1

   * - Event
     - Offset
   * - Head reads T word w (passes 1 and later) and b word w
     - ``2w``
   * - Element k works on limb step j (j from 0 to s)
     - ``2 + 2k + j``
   * - Tail subtracts N from word w (last pass)
     - ``FIRST_WRITE + 2w - 1``
   * - Tail writes word w (w from 0 to s/2)
     - ``FIRST_WRITE + 2w``, with ``FIRST_WRITE = 9``
   * - Pass verified
     - ``FIRST_WRITE + s + 4 = 17``
   * - Copy write run starts (last pass only)
     - ``FIRST_WRITE + s + 5 = 18``

A copy write run reads T word w at its own offset ``w``, uses the borrow pair for word w at ``w + 1``, writes word w at ``w + 3`` and is verified at ``s/2 + 5``. A borrow pass reads word w at ``w`` and loads both borrow registers at ``s/2``. The exponent word and its residue in bank A are read 8 cycles before a multiply ends. The pre-read reads result word w at ``w``, and the first beat follows at ``s/2 + 6``.

The chain latency is shortened so that ``FIRST_WRITE`` stays below ``I`` at ``s = 4``, as it does with the full latencies at ``s = 64``. The margins that do not depend on s are kept at full size: the 5-cycle check bound, the 6-cycle gap between passes and one word every two cycles on each bank stream.

The pass table has one entry for each slot tag, with the pass, its start, a live bit and a verified point. The bank owner table names the slot that may write each bank. The model adds these checks to those of the messages model:

- No product bank is read or written twice in one cycle.
- A live pass never writes a bank that it does not own.
- No check result arrives for a slot after the slot is verified or retired.
- The replay slot is still in the future when the mismatch arrives, and the copy runs start only after the last pass is verified.
- Every multiply takes exactly ``M + 2I`` cycles when it replays and ``M`` otherwise, and the first result beat comes exactly at ``2M + s/2 + 6`` cycles, plus ``2I`` for a replay.

Rules
-----

Protocol rules, established by both models:

M1. Pass p of a multiply reads T from product bank ``p mod 2`` and writes bank ``(p + 1) mod 2``. Pass 0 takes ``T = 0`` from the head and reads no product bank.

M2. A pass is verified when all its product-bank writes have landed and all its checks have returned clean. Passes are verified in order. The idle bank is the checkpoint of the oldest unverified pass.

M3. Each slot that starts takes a tag, the slot number modulo 4, and every check result carries the tag of its pass. A check result whose tag has no live entry in the pass table is dropped. With a one-bit tag the messages model reuses a tag while a flag of the earlier slot is still queued. At the planned timing the pipeline model passes with one bit too, but two bits keep the rule independent of the check latency.

M4. A mismatch that is accepted discards every pass in flight, inhibits their product-bank writes, and replays from the oldest pass that is not verified, never from the pass whose check tripped.

M5. At most two passes are in flight. Pass ``p + 1`` starts only after pass ``p - 1`` is verified.

M6. The tail of pass p writes its first word only after pass ``p - 1`` is verified. The bank owner table grants bank ``(p + 1) mod 2`` to pass p at that moment, or when pass p starts if pass ``p - 1`` is already verified, and a live pass never finds its output bank withheld.

M7. Product-bank writes of a discarded pass are inhibited from the cycle that its mismatch reaches the write enables, at most 5 cycles after the faulty step.

M8. The job counts replays, not flags. A mismatch accepted while REPLAYS is 1 raises FAULT and stops the passes and the copy. Every beat not yet sent is zero, and the job still sends ``s/2`` beats.

M9. The copy starts only after the last pass is verified, and writes its destination only then. The product bank that holds the last pass's output is not written until the copy has ended clean, and the next multiply starts only after that.

M10. A copy write run that mismatches runs to its end, and its later flags are dropped by their run tag. The replay is a borrow pass, which reads T and N again and loads both borrow registers from the borrow it computes, followed by a new write run.

M11. The two borrow registers are compared at every use in a write run. A split pair is a mismatch, and the borrow pass of the replay repairs it.

M12. The pre-read of the whole result region comes before the first beat. A pre-read mismatch replays the last copy (borrow pass and write run) and then reads the region again. A mismatch on a stream read re-reads that word and delays only its beat.

M13. A job with no fault has no replay. A job with one fault has exactly one replay, no FAULT and a correct result. No job sends a wrong beat that is not zero, and every job ends.

Timing rules, established by the pipeline model:

M14. The head reads T word w at offset ``2w`` of its slot, and the tail writes word w at ``FIRST_WRITE + 2w`` with ``FIRST_WRITE`` odd. While passes overlap, the head of pass ``p + 1`` and the tail of pass p therefore use the shared bank on alternate cycles. The top word, which holds limb s alone, keeps the same rhythm.

M15. ``FIRST_WRITE`` is less than ``I = s + 6``, so every word of pass p is written before pass ``p + 1`` reads it.

M16. Every check returns within 5 cycles of its step. The tail subtracts word w in the cycle before it writes it, so a pass is verified at offset ``FIRST_WRITE + s + 4``, two cycles before the next pass writes at ``FIRST_WRITE + s + 6``. A check latency of 6 cycles still fits, and 7 does not.

M17. The oldest unverified pass of slot k replays in slot ``k + 2``. Slot ``k + 1`` stays empty when it has not started. The mismatch always arrives before slot ``k + 2`` starts, because a pass is verified less than ``2I`` cycles after its slot starts.

M18. Every replay before the first beat adds exactly ``2I`` cycles. A pass replay does so by M17. After a copy mismatch the failed write run ends, the borrow pass runs right after it, and the new write run starts ``2I`` after the failed one started. An exponent read that mismatches is repeated ``2I`` later. After a pre-read mismatch the borrow pass and the write run of the last copy run in the gap, and the pre-read starts again ``2I`` after its first start.

M19. The exponent residue read in bank A falls in the idle cycles at the end of a multiply (8 cycles before its end in the model), when no pass, copy or borrow pass uses a product bank.

The borrow pass must run right after the failed write run, not at the restart. Beyond the passes, ``M`` holds a copy of at most ``s/2 + 16`` cycles and 32 spare cycles, while a borrow pass takes about ``s/2 + 5`` cycles. A replay that began with the borrow pass at ``2I`` would therefore overrun ``M + 2I`` at every operand length.

Counterexamples
---------------

Each counterexample met while the models were built is listed here with the rule that resolved it. Two further errors were in the models themselves (a borrow flip after its last use counted as a fault, and a cycle range that ended one cycle early) and were fixed there.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Model
     - Failing case
     - Resolved by
   * - Messages
     - The first borrow register flipped at the end of the last pass. The copy flagged the split pair and replayed from the same registers, flagged again and raised FAULT after one fault.
     - M10, M11
   * - Pipeline
     - The tail wrote at even offsets (``FIRST_WRITE = 8``). In cycle 12 pass 0 wrote T word 2 into bank B while pass 1, started at cycle 10, read word 1 from bank B.
     - M14
   * - Pipeline
     - The pass was verified at offset 16, one cycle early. A fault on the last pass's subtraction of word 2 at offset 12, with a check latency of 5, was reported at offset 17, after the pass had been verified.
     - M16
   * - Messages (one-bit tag)
     - A read of pass 0 was struck, and its flag and a flag from the element were queued. The first flag discarded passes 0 and 1, and the replay of pass 0 took tag 0 again while the element's flag was still queued.
     - M3

Testbench cases
---------------

Each counterexample, and each cover that reaches a case the plan does not spell out, becomes a case of the bench run ``faults``. The cases below are for a 1024-bit job (OPLEN 1, ``s = 64``) with ``E = 2`` and four elements, so a multiply has 16 passes, ``I = 70`` and a replay costs 140 cycles. Multiplies are numbered as in INJECT_MUL, and STEP is a limb step for streams 0 to 5 and a word for streams 6 to 10. Unless noted, every case must end bit-exact with REPLAYS 1, FAULT clear and CYCLES equal to the formula plus 140.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 14 16 24

   * - Case
     - Source
     - Multiply
     - Pass
     - Step
     - Stream
     - Expected
   * - ``borrow_flip``
     - M11
     - 3 and 6
     - 15
     - 0
     - 11
     - as stated
   * - ``overlap_start``
     - M14
     - 2
     - 8
     - 0 to 4
     - 4 (element 0)
     - as stated, and no product bank sees a read and a write in one cycle in any run
   * - ``last_subtraction``
     - M16
     - 2
     - 15
     - 63 and 64
     - 5
     - as stated
   * - ``travelling_flag``
     - M3
     - 2
     - 1
     - 0
     - 0
     - as stated, with flags from every element
   * - ``early_mismatch``
     - M17
     - 0
     - 0
     - 0
     - 4 (element 0)
     - CYCLES exactly 140 over the formula, not 70
   * - ``copy_repeat``
     - M8
     - 1
     - 15
     - word 0
     - 6 with REPEAT
     - FAULT, ``s/2`` zero beats, REPLAYS 1
   * - ``pre_read``
     - M12
     - any
     - any
     - word 0
     - 8
     - as stated
   * - ``stream_read``
     - M12
     - any
     - any
     - word 20
     - 9
     - REPLAYS 1, CYCLES equal to the formula, beat 20 late
   * - ``exponent_read``
     - M18
     - any
     - any
     - word 0
     - 10
     - as stated

Seeded bug
----------

Each model was seen to fail on a seeded bug, in a copy outside the repository. The bug is the rule of the first plan, which replayed the pass whose check tripped and counted the passes before it as done. The messages model failed the invariant "checkpoint intact" after 2,293 states, and the pipeline model failed the same invariant after 2,029 states.

Larger runs
-----------

The messages model was also run once with four passes and three multiplies (223,839 states) and with three bank regions (537,634 states). The pipeline model was also run once with four passes and three multiplies (51,461 states), at ``s = 6`` with ``FIRST_WRITE = 11`` (39,194 states), with ``FIRST_WRITE = 7`` and with a check latency of up to 6. None of these found an error. ``make model`` runs only the sizes above.

What the models leave out
-------------------------

The models compute no arithmetic, residues or carries. They assume that the check at the step where a fault strikes always sees it, which holds for a single flipped bit because no power of two is a multiple of 255. A stored error is modelled as a fault that strikes twice.

The messages model has no timing. Rules M5 and M6, the head reading a region only after the tail of the previous pass has handled it, and check results returning in the order of their steps are assumptions there, and the pipeline model checks them.

The pipeline model uses two elements, so no element is bypassed. It assumes that a bypassed element keeps its latency, as the plan states. It checks the ports of the product banks only, not those of the modulus, ladder and operand memories that serve b, n, the multiplier limbs and the copy's N. It ends at the first result beat, so the stream after that is covered by the messages model alone.

Neither model covers resets, the even-modulus case, the operand load or stalls on the result stream.
