Jericho-PKE specification
=========================

Jericho-PKE computes RSA modular exponentiation, ``x^e mod N``, for moduli of 1024, 2048, 3072 and 4096 bits. It is one flat block on IHP SG13G2, clocked at 133 MHz, with six SRAM macros. Operands arrive on a stream from the west, results leave on a stream to the east, and a host controls the block over AXI4-Lite from the north. Every multiply is checked modulo 255 while it runs, and a failed check replays the affected part from a checkpoint.

The ports and registers are given in the interface description (``doc/interface.rst``). This page describes how the block works and the figures that its implementation is held to.

Operation
---------

You start a job by writing OPLEN (the operand length ``s/64`` in units of 1024 bits), EXPLEN (the exponent length E in bits) and then START. The engine takes N, R² mod N, x and the exponent on the operand stream, runs ``2E + 3`` Montgomery multiplies, and streams ``s/2`` result beats.

The engine derives ``n0' = -N^-1 mod 2^16`` from the low limb of N while N arrives, in a fixed number of cycles. R is ``2^(16s)``, so it depends only on the operand length.

The multiplies follow the Montgomery ladder:

.. list-table::
   :header-rows: 1

   * - Step
     - Multiplies
   * - Into the Montgomery domain
     - ``R0 = MontMul(R², 1)``, ``R1 = MontMul(x, R²)``
   * - Exponent bit 0, from bit E-1 down to bit 0
     - ``R1 = MontMul(R0, R1)``, then ``R0 = MontMul(R0, R0)``
   * - Exponent bit 1
     - ``R0 = MontMul(R0, R1)``, then ``R1 = MontMul(R1, R1)``
   * - Out of the Montgomery domain
     - ``result = MontMul(R0, 1)``

Every exponent bit costs one multiply and one square whatever its value, and each multiply writes a region that the next one of the same bit does not read, so no temporary copy is needed. Every multiply ends fully reduced below N. The reference model (``model/jericho_model.py``) computes the same sequence limb by limb and is bit-exact to the block.

Arithmetic
----------

A multiply ``MontMul(a, b)`` is word-serial Montgomery multiplication on unsigned 16-bit limbs, as in "Implementation Options for Finite Field Arithmetic for Elliptic Curve Cryptosystems", section "Arithmetic in GF(p)", part "General Prime Fields GF(p): Hardware", with a 16-bit digit in place of one bit. Starting from ``T = 0``, each multiplier limb ``a_i`` updates the partial result:

.. code-block:: text

   q_i = ((T_0 + a_i * b_0) mod 2^16) * n0' mod 2^16
   T   = (T + a_i * b + q_i * N) / 2^16

After all ``s`` limbs, ``T < 2N``, and the tail subtracts N when ``T >= N``.

The multiply runs on a chain of NUM_ELEMENTS processing elements. In pass p, element k handles multiplier limb ``a_i`` with ``i = p * NUM_ELEMENTS + k``. For each limb step j it forms ``T_j + a_i * b_j + q_i * n_j + C_(j-1)``, sends the low 16 bits on as limb ``j - 1`` of its output, and keeps the high part as the carry ``C_j``. Each element has two 16x16 multiplier arrays, one for ``a_i * b_j`` with ``T_j`` added as an extra row and one for ``q_i * n_j``. Both end in a register in carry-save form. The carry loop sits between those registers and the carry register, and holds only the compression of the two product pairs with the carry, the carry-propagate add and the mux that clears the carry at limb step 0. It is a single-cycle path.

``q_i`` is computed at the start of each pass by reusing the two arrays over the first slots, so it adds latency to the pass but does not lengthen it. The element delays the modulus limbs to match.

T has ``s + 1`` limbs, so an element spends ``s + 2`` slots on a pass, the last one emitting the top limb. A new pass enters element 0 every ``I = s + 6`` cycles, so passes overlap along the chain. When NUM_ELEMENTS does not divide s (3 or 5 elements), the surplus elements of the last pass are bypassed and pass T, b and n through with the same timing, adding nothing.

The head (west) reads T from one product bank and b and n from the operand memories, and loads each element's multiplier limb before its pass. The tail (east) writes the new T to the other product bank. During the last pass the tail also subtracts N from the outgoing T and keeps only the final borrow, in two registers that are compared on every use. The copy step then reads T and N again, subtracts again, and writes T or ``T - N`` to the destination region. Every word is read and written whatever the borrow, so the access pattern and time do not depend on the data.

Operand roles
~~~~~~~~~~~~~

The multiplier a is read a limb at a time ahead of each pass, and the multiplicand b is streamed with the modulus.

.. list-table::
   :header-rows: 1

   * - Multiply
     - a
     - b
     - Destination
   * - MontMul(R², 1)
     - R²
     - 1
     - R0
   * - MontMul(x, R²)
     - R²
     - x
     - R1
   * - Ladder product
     - R0
     - R1
     - R0 or R1 (bit value)
   * - Ladder square
     - R0 or R1
     - the same
     - the same
   * - MontMul(R0, 1)
     - R0
     - 1
     - result region

Cycle counts
------------

Every count below is exact. The pipeline is shorter than some of these figures, and the sequencer pads it with fixed waits, so that the count depends only on s, E and NUM_ELEMENTS.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Cycles
   * - Passes a multiply, P
     - ``ceil(s / NUM_ELEMENTS)``
   * - Pass interval, I
     - ``s + 6``
   * - One multiply, M
     - ``P * I + s/2 + 12 * NUM_ELEMENTS + 40``
   * - One job, CYCLES
     - ``(2E + 3) * M + s/2 + 64``
   * - One replay before the first result beat
     - ``2 * I``

The term ``s/2 + 12 * NUM_ELEMENTS + 40`` of a multiply covers the drain of the chain, the wait for the last checks and the copy of ``s/2`` words. The term ``s/2 + 64`` of a job covers the derivation of n0', the result region read before the first beat (``s/2`` reads) and the pipeline to ``res_valid``.

.. list-table:: Multiply time for s = 128 (2048 bits)
   :header-rows: 1

   * - NUM_ELEMENTS
     - P
     - M
     - Limit (4,500 scaled by 4 / NUM_ELEMENTS)
   * - 3
     - 43
     - 5,902
     - 6,000
   * - 4
     - 32
     - 4,440
     - 4,500
   * - 5
     - 26
     - 3,648
     - 3,600

Five elements miss the scaled limit by 48 cycles, because the formula allows twelve cycles of chain drain for each element. The block is built with three elements, the count whose synthesized size comes nearest the planned 30,000 cells (``runs/element-count.rst``).

.. list-table:: Job time with three elements
   :header-rows: 1

   * - Length
     - E
     - CYCLES
     - Time at 133 MHz
   * - 1024
     - 8
     - 31,408
     - 236 us
   * - 2048
     - 2048
     - 24,192,426
     - 182 ms
   * - 4096
     - 4096
     - 186,321,712
     - 1.40 s

Residue checking
----------------

Every stored limb carries its residue modulo 255 beside it, in canonical form 0 to 254. Because ``2^16 = 1 (mod 255)``, a 16-bit value folds to its residue by end-around addition of its two bytes, as in the same reference document, part "Mersenne Prime Fields GF(2^n - 1)". A fold that gives 255 is mapped to 0. A stored residue field of 255 is therefore never valid, and a read that finds one is a mismatch.

Each element checks every limb step:

.. code-block:: text

   r(a) r(b) + r(q) r(n) + r(T) + r(C_in) = r(T_out) + r(C_out)   (mod 255)

The check reads the carry loop's registers and runs two stages behind the sum. Every SRAM word read is checked against its two stored residues, and the tail checks its subtraction the same way. The low limb of step 0 must be zero, and that is checked too, except in a job with an even modulus, where it is masked.

The exponent macro has no room for residues. The residue of each 16-bit exponent word is written into product bank A from word 192 upward, six residues a word, as the exponent arrives. Every exponent read is checked against it.

Replay
------

A mismatch inhibits every product-bank write within 5 cycles of the faulty limb step. The sequencer then discards every pass in flight and replays from the oldest pass that is not yet verified. A pass is verified once all of its writes have landed and all of its checks have returned clean. The replayed pass reads its own input bank, the idle bank of the pair. That bank is never written before the pass that reads it is verified, because the first write of pass ``p + 1`` comes after pass p is verified.

Every check result carries the tag of its pass. Flags from discarded passes are dropped, so one fault costs one replay however many checks it trips, for example when a bad modulus limb travels down the chain.

The copy is a replay unit of its own. It starts only after every check of the last pass has returned. The product bank and the two borrow registers stay untouched until the copy has ended without a mismatch. A copy replay first reads T and N once to compute the final borrow again, and loads both borrow registers from it before it writes any word, so an upset in a borrow register costs one replay like any other fault. The last copy and the read of the whole result region before the stream form one unit.

A mismatch on an exponent read re-reads the word, which counts as a replay.

Pass 0 starts from ``T = 0`` and reads no product bank. During the overlap the head of pass ``p + 1`` reads the bank that the tail of pass p is still writing, so the head reads on even slot offsets and the tail writes on odd ones, and a bank port never sees a read and a write in one cycle. Pass p is verified at least two cycles before the first write of pass ``p + 1``. These rules come from the protocol models described in ``doc/model.rst``.

Every replay before the first result beat restarts its unit exactly ``2 * I`` cycles after the unit's original start, so each replay adds exactly ``2 * I`` cycles to the job. The wait covers the longest detection delay of every unit for every operand length.

A job counts replays, not flags. A mismatch that arrives when the job has already replayed once raises FAULT, stops the computation and zeroes the output.

Result stream
-------------

Before the first result beat the engine reads and checks the whole result region once, which takes ``s/2`` cycles in every job. Each beat is then offered only after its own read has passed its check. A failed stream read re-reads the word, which counts as a replay and delays only that beat. A second mismatch during the stream raises FAULT, makes every beat not yet offered zero, keeps the total at ``s/2`` beats, and sets FAULT in STATUS before the last beat is offered.

Even modulus
------------

A job whose modulus is even runs exactly as long as any other job of the same lengths, with the step-0 check masked. It then returns ``s/2`` zero beats and raises ERROR.

Fault injection
---------------

The INJECT register flips one chosen bit of a chosen read, element sum, subtraction or borrow register, at a chosen multiply, pass and limb step, once or on every match. It serves the self-test of the checker and stays in the production design. From release 1.1 on, boot firmware closes it after its self-test by setting LOCK, bit 31 of INJECT, which only a cfg reset clears (``doc/interface.rst``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Words
   * - ``u_mem_modulus``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - N, R² mod N
     - 0 to 127, 128 to 255
   * - ``u_mem_ladder``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - R0, R1
     - 0 to 127, 128 to 255
   * - ``u_mem_operand``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - x, result
     - 0 to 127, 128 to 255
   * - ``u_mem_product_a``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - T, exponent residues
     - 0 to 128, 192 to 234
   * - ``u_mem_product_b``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - T
     - 0 to 128
   * - ``u_mem_exponent``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - Exponent, 16 bits a word
     - 0 to 255

A 48-bit word holds limb ``2w`` in bits 15:0 with its residue in bits 23:16, and limb ``2w + 1`` in bits 39:24 with its residue in bits 47:40. Writes are always whole words, so the bit mask is tied high. ``A_DLY`` is tied high as the datasheet asks, and the BIST port is tied off.

Each macro sits behind a wrapper (``pke_sram_256x48``, ``pke_sram_256x16``) and a bank port that registers address, enables and write data next to the macro and captures ``A_DOUT`` in a register next to its pins with no logic in between. The chain takes one limb a cycle, which is one word every two cycles, so one port serves a stream and leaves room for the multiplier prefetch.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 7.518 ns (133 MHz)
     - Engine, memories, streams
   * - ``cfg_clk``
     - 15.036 ns, ``core_clk`` divided by two at the chip's clock controller
     - AXI4-Lite and registers

Each ``cfg_clk`` rising edge coincides with a ``core_clk`` rising edge at the block's pins, so paths between the domains are timed as synchronous and have no synchroniser. The two clock trees are built to equal insertion delay within 150 ps. The integration notes (``doc/integration.rst``) limit the skew between the two clock pins, and the constraints add that skew to the uncertainty of every path between the domains.

Registers that launch into the other domain change only on their own clock edge. Events from ``core_clk`` to ``cfg_clk`` are held for two core cycles or until acknowledged, so that ``cfg_clk`` never misses one. START is a request that the register file holds until the engine accepts it or the engine's reset state arrives.

Each reset pin is synchronised, for assertion and for release, by two plain flip-flops in its own domain, and every register of the domain is reset synchronously from that output. An asynchronous assertion would reach registers near a capture edge at different times and could start a job with a length that was never written, so no register is cleared asynchronously. Each domain's reset state also reaches the other domain through a two-stage synchroniser. In test mode the synchronisers are bypassed by the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - Two cycles to synchronise, one to clear the engine, and four for the register file to see the engine's reset state through its own synchroniser
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles
     - Two cfg cycles to synchronise and two to clear every register and handshake
   * - Both together
     - 4 ``cfg_clk`` cycles
     - The longer of the two

What each reset does at the ports is given in the interface description.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 7.518 ns, ``cfg_clk`` 15.036 ns
   * - shift
     - 1
     - free, timed as a south input
     - Both pins at 40 ns (25 MHz)

Scan is full, with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), each on one clock, stitched by placement. No chain ends on the first stage of a synchroniser. ``scan_out`` is gated by ``test_mode`` so that it is constant in func. Clock gates (``pke_clock_gate`` on ``sg13g2_slgcp_1``) sit on each element's enable and each bank's enable, including the macro clock, with ``scan_en`` on their test input.

Floorplan
---------

The outline is a rectangle, width 1.6 times height, with the core at 53% utilization (cells and macros over the core area). Data flows from west to east between the key-store DMA and the host bridge.

A 256x48 macro is 596.48 x 118.78 um with all its pins on one long edge, and it blocks Metal1 to Metal4. Three side by side do not fit the width, so two strips hold two each.

.. list-table::
   :header-rows: 1

   * - Place
     - Content
   * - North strip, pins facing south
     - ``u_mem_modulus`` at the west, ``u_mem_ladder`` beside it. The north-east corner stays free for the AXI pins and the register file.
   * - South strip, pins facing north
     - ``u_mem_product_a`` at the west, ``u_mem_product_b`` beside it. The south-east corner stays free for the south pins.
   * - West edge, between the strips
     - ``u_mem_exponent``, turned by 90 degrees, pins facing east
   * - East edge, mid-height
     - ``u_mem_operand``, upright (MXR90), pins facing west
   * - Band between the strips
     - Head and sequencer at the west, elements from west to east
   * - East column, between the strips and ``u_mem_operand``
     - Register file under the AXI pins, tail, operand port and result port, with the result pins on the east edge below ``u_mem_operand``

The operand macro stands upright so that no net has to cross it. Laid along the width at mid-height, it blocked Metal1 to Metal4 across a third of the core, and every net between the north-east and the south-east detoured round its west end or crossed it on Metal5 (``runs/floorplan.rst``).

Macro halos are at least 20 um and channels at least 40 um. Signals route on Metal1 to Metal5, and over the macros only Metal5 is free. The power grid has Metal1 rails and TopMetal1 straps, with the block's supply pins on TopMetal1. Because the rails run parallel to Metal5, they are joined directly to TopMetal1, and the logic has no Metal5 straps. Every macro has a Metal5 grid joined to TopMetal1. Over the four macros in the strips, dense Metal5 straps cross their upright Metal4 supply pins. On the two turned macros, ``u_mem_exponent`` (R90) and ``u_mem_operand`` (MXR90), the Metal4 supply pins run across, as Metal5 does, so each pin column carries a 2 um Metal5 strap of its own, joined to it by Via4 along its length and to the TopMetal1 straps that cross it. Nothing is drawn on TopMetal2, which belongs to the top level. VDDARRAY is joined to VDD.

Area budget
-----------

The five 256x48 macros cover 354,249 um² and the 256x16 macro 28,127 um², 382,377 um² together. With three elements, synthesis of the frozen RTL gives 33,059 logic cells. The outline is sized so that these cells and the macros fill 53% of the core, which gives a core of 1,675.68 x 1,047.06 um in a die of 1,695.84 x 1,069.74 um, fixed at RTL freeze (``runs/routing.rst``). Buffers, tie cells and the clock tree added later raise the utilization of that fixed outline.

Timing budget
-------------

The macros set the clock. Clock to ``A_DOUT`` is 5.32 ns at the slow corner, or 5.59 ns with the 5% derate, which leaves about 1.5 ns for the wire to the capture register after 0.2 ns of uncertainty and the register's setup. The capture register therefore sits next to the macro's pins, and every bus that crosses the die gets its own register stage.

The macro's input hold at the slow corner is up to 1.25 ns on ``A_DIN`` and 0.87 to 1.38 ns on ``A_ADDR``, so the registers that launch into a macro need hold delay after the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - West
     - ``op_*``
     - ``core_clk``
     - 3.4 ns
     - 3.4 ns
   * - East
     - ``res_*``
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - North
     - ``s_axi_*``, ``irq``
     - ``cfg_clk``
     - 6.8 ns
     - 6.8 ns
   * - South
     - resets, test and scan
     - both
     - 40% of the period
     - 40% of the period

Budgets count from the mean clock arrival at the block's registers. Ports are driven by ``sg13g2_buf_4`` and load 10 fF. Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold, with 5% derates, 0.2 ns setup uncertainty and 50 ps hold uncertainty.
