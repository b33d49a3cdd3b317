Jericho-PKE interface
=====================

Jericho-PKE is controlled by a host over AXI4-Lite on ``cfg_clk``. It takes its operands from a stream on the west side and returns the result on a stream on the east side, both on ``core_clk``. This page gives what you see at every port and register, and what happens wherever two requests meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Engine clock, 133 MHz (7.518 ns)
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register clock, ``core_clk`` divided by two, rising edges aligned with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Engine reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - Held at 0 in functional mode, at 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, constant 0 while ``test_mode`` is 0
   * - ``op_data``
     - in
     - 32
     - core
     - Operand beat, two 16-bit limbs, low limb in bits 15:0
   * - ``op_valid``
     - in
     - 1
     - core
     - Operand beat valid
   * - ``op_ready``
     - out
     - 1
     - core
     - Engine takes the beat
   * - ``res_data``
     - out
     - 32
     - core
     - Result beat, same packing as ``op_data``
   * - ``res_valid``
     - out
     - 1
     - core
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - core
     - Bridge takes the beat
   * - ``s_axi_awaddr``
     - in
     - 8
     - cfg
     - Write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - cfg
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - cfg
     - Write data, always a full word
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - cfg
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - cfg
     - Write response, ``00`` OKAY or ``10`` SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - cfg
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 8
     - cfg
     - Read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - cfg
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - cfg
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - cfg
     - Read response, ``00`` OKAY or ``10`` SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - cfg
     - Read data handshake
   * - ``irq``
     - out
     - 1
     - cfg
     - Interrupt, active high level

The AXI4-Lite port has no ``WSTRB`` and no ``PROT`` signals. Every write updates the whole register, so the host bridge must issue full-word writes only.

Registers
---------

Addresses are byte addresses. The two low address bits are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4A504B01
     - Block identifier and version
   * - 0x04
     - CONFIG
     - RO
     - see fields
     - [3:0] NUM_ELEMENTS, [7:4] largest OPLEN (4)
   * - 0x08
     - CTRL
     - WO, reads 0
     - 0
     - [0] START, write 1 to start a job
   * - 0x0C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE, [2] FAULT, [3] ERROR, [4] ABORTED, [5] ENGINE_RESET
   * - 0x10
     - OPLEN
     - RW
     - 1
     - [2:0] operand length in units of 1024 bits, 1 to 4
   * - 0x14
     - EXPLEN
     - RW
     - 1
     - [12:0] exponent length in bits, 1 to 4096
   * - 0x18
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] FAULT, [2] ERROR, [3] ABORTED
   * - 0x1C
     - IRQ_ENABLE
     - RW
     - 0
     - Same bit positions as IRQ_STATUS
   * - 0x20
     - CYCLES
     - RO
     - 0
     - Compute cycles of the last job
   * - 0x24
     - REPLAYS
     - RO
     - 0
     - [7:0] replays in the last job
   * - 0x28
     - INJECT
     - RW
     - 0
     - [0] ARM, [1] REPEAT, [5:2] STREAM, [11:6] BIT, [20:12] STEP, [27:21] PASS, [30:28] ELEMENT, [31] LOCK
   * - 0x2C
     - INJECT_MUL
     - RW
     - 0
     - [13:0] multiply index

Bits outside the fields read 0.

STATUS bits have these meanings:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - A job has been accepted and its last result beat has not yet been accepted
   * - 1
     - DONE
     - The last job ended with its last result beat accepted, cleared by START
   * - 2
     - FAULT
     - The last job met a second mismatch and returned zeros
   * - 3
     - ERROR
     - The last job had an even modulus and returned zeros
   * - 4
     - ABORTED
     - The last job was ended by a core reset
   * - 5
     - ENGINE_RESET
     - The engine is in reset now

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. Each IRQ_STATUS bit is set by its event and cleared only by writing 1 to it or by a cfg reset.

DONE reaches STATUS and IRQ_STATUS within 2 core cycles of the acceptance of the last beat, and FAULT and ERROR are set no later than DONE. A job whose last beat is accepted before the edge at which a core reset clears the engine reports DONE, not ABORTED. ENGINE_RESET follows each edge of ``core_rst_n`` within 6 core cycles, and ABORTED follows ENGINE_RESET one cfg cycle later.

CYCLES and REPLAYS are held in the engine. A core reset clears them, and a cfg reset does not. While a job runs, REPLAYS counts its replays from its START, and CYCLES keeps the previous job's count until the job's first result beat.

Write responses
---------------

.. list-table::
   :header-rows: 1

   * - Write
     - Response
     - Effect
   * - OPLEN of any value outside 1 to 4
     - SLVERR
     - Register unchanged
   * - EXPLEN of any value outside 1 to 4096
     - SLVERR
     - Register unchanged
   * - CTRL with START while BUSY
     - SLVERR
     - Ignored
   * - CTRL with START while ENGINE_RESET reads 1
     - SLVERR
     - Ignored
   * - CTRL without START
     - OKAY
     - Ignored
   * - CTRL with START, engine idle
     - OKAY
     - Job starts with the current OPLEN and EXPLEN
   * - Read-only register
     - OKAY
     - Ignored
   * - Unmapped address (0x30 and above)
     - SLVERR
     - Ignored
   * - INJECT with bit 31 set, LOCK clear
     - OKAY
     - LOCK is set, every other INJECT field and INJECT_MUL are cleared
   * - INJECT or INJECT_MUL while LOCK is set
     - SLVERR
     - Ignored

A read of an unmapped address returns SLVERR with data 0.

The write response to a START is held until the engine has accepted the START or refused it. The engine refuses it when its reset state reaches the register file first, so a START that meets the start of a core reset gets SLVERR and no job. A START that the engine accepts one cycle before a core reset takes effect gets OKAY, and the job is then aborted and reported as such.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write of one register in the same cfg cycle
     - The read returns the value before the write
   * - Write of 1 to an IRQ_STATUS bit in the cycle of a new event of that bit
     - The event wins and the bit stays set
   * - Write address and write data in different cycles, in either order
     - The write completes once both have arrived
   * - Write address and write data together
     - Accepted together
   * - A second write while a response is pending
     - Taken at the earliest in the cycle after the response has been taken
   * - A second read while read data is pending
     - Taken at the earliest in the cycle after the read data has been taken
   * - Read and write in the same cycle to different registers
     - Both proceed, order free
   * - INJECT written while an armed injection is pending
     - The new value replaces the old one
   * - INJECT written with LOCK in the cycle in which an armed injection fires
     - LOCK is set and ARM is cleared
   * - Write of OPLEN or EXPLEN while BUSY
     - The register changes, the running job keeps the lengths latched at its START

Operand stream
--------------

After an accepted START, ``op_ready`` goes high and the engine takes ``3s/2 + ceil(E/32)`` beats, where ``s = 64 * OPLEN`` is the operand length in 16-bit limbs and ``E`` is EXPLEN. The beats carry, in this order, the modulus N, R² mod N with ``R = 2^(16s)``, the base x and the exponent. Each operand takes ``s/2`` beats, least significant limb first, with the lower limb of each pair in bits 15:0. The exponent takes ``ceil(E/32)`` beats, least significant word first, and bits at or above E in its last beat are ignored. ``op_ready`` is low at all other times.

The result is ``x^e mod N`` when N is odd, R² mod N is exact and x is below N. For any other input it is what the reference model computes from the same beats.

Result stream
-------------

Every accepted job returns exactly ``s/2`` result beats on ``res_data``, least significant first, with the same packing. ``res_valid`` stays high until ``res_ready`` takes the beat. The job raises DONE when its last beat is accepted.

A job whose modulus is even runs for exactly as long as any other job of the same lengths. It returns ``s/2`` zero beats and raises ERROR.

A job that meets a second mismatch raises FAULT and returns zero beats. If the fault arises while the result is being streamed, every beat that has not yet been offered is zero, the total stays ``s/2`` beats, and FAULT is set in STATUS before the last beat is offered. You must therefore use no beat until STATUS shows DONE without FAULT or ERROR.

While ``res_ready`` is low the engine holds the beat. A re-read of a result word after a failed read check can delay that beat and does not change the order or count of beats. The first eight words are read before the first beat is due, so a re-read of one of them delays no beat.

Cycle count
-----------

CYCLES counts core cycles from the cycle in which the last operand beat is accepted to the first cycle after it in which ``res_valid`` is high. With ``NE`` elements, ``P = ceil(s / NE)`` passes a multiply and a pass interval ``I = s + 6``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Cycles
   * - One multiply, M
     - ``P * I + s/2 + 12 * NE + 40``
   * - One job, CYCLES
     - ``(2E + 3) * M + s/2 + 64``
   * - Each replay before the first result beat
     - ``2 * I``

A replay during the result stream does not change CYCLES. The count of a faulted job is not specified. The count never depends on the data, the exponent bits or the parity of the modulus.

Fault injection
---------------

INJECT flips one bit of one chosen read or sum, so that you can test the residue checker. Write INJECT_MUL first, then INJECT with ARM set. A non-repeating injection fires once, at the first event that matches every field, and then clears ARM. With REPEAT set it fires on every match, replays included, which models a stored error.

.. list-table::
   :header-rows: 1

   * - STREAM
     - Event
     - STEP means
   * - 0
     - Product bank read of T at the head
     - Limb step, where 2w and 2w + 1 both select the read of word w
   * - 1
     - Read of the multiplicand b
     - Limb step, where 2w and 2w + 1 both select the read of word w
   * - 2
     - Read of the modulus n for the chain
     - Limb step, where 2w and 2w + 1 both select the read of word w
   * - 3
     - Read of the multiplier limb a
     - Limb index within the pass
   * - 4
     - Carry-propagate sum of element ELEMENT (BIT 0 to 17)
     - Limb step
   * - 5
     - Tail subtraction result
     - Limb step
   * - 6
     - Copy read of T
     - Word, 0 to s/2 - 1
   * - 7
     - Copy read of N
     - Word, 0 to s/2 - 1
   * - 8
     - Result region read before streaming
     - Word
   * - 9
     - Result read for the stream
     - Word
   * - 10
     - Exponent read
     - Exponent word
   * - 11
     - Load of the first borrow register, at the end of the last pass and in the borrow pass of a copy replay
     - Ignored

For reads, BIT selects a bit of the 48-bit word as read from the macro. PASS selects the pass for streams 0 to 5, and INJECT_MUL selects the multiply for streams 0 to 7 and 11. Both are ignored for the other streams. Pass 0 starts from T = 0 and reads no product bank, so an injection on stream 0 at PASS 0 never fires and ARM stays set. Multiplies are numbered in the order that they run: 0 is MontMul(R², 1), 1 is MontMul(x, R²), ``2 + 2k`` and ``3 + 2k`` are the product and the square for exponent bit ``E - 1 - k``, and ``2E + 2`` is the final MontMul(R0, 1).

Field values outside the ranges above select no specified event. Such an injection may never fire, may fire with no effect, or may cost replays as a real mismatch would, but it never makes a beat wrong.

Locking the injection
~~~~~~~~~~~~~~~~~~~~~

Boot firmware closes fault injection after its self-test by writing INJECT with bit 31 (LOCK) set. That write answers OKAY, sets LOCK and clears every other field of INJECT and all of INJECT_MUL, whatever the other bits of the written value. LOCK is cleared only by a cfg reset, and a core reset alone leaves it set. While LOCK is set, INJECT reads 0x80000000 and INJECT_MUL reads 0, and every write to either register answers SLVERR and changes nothing, including a second write of LOCK. All other registers, the results, CYCLES and REPLAYS, and the replay and fault behaviour on real mismatches are unchanged.

The engine decides whether a pass, a copy or a read takes the injection when that unit starts, from the value of INJECT in that cycle. Let cycle w be the first cycle in which the write response to the write that sets LOCK is offered (``s_axi_bvalid`` high), counted in ``core_clk`` cycles. A unit that starts in cycle w or later takes no injection, replays included. A unit that started before cycle w can still fire the injection that it took, but need not, because it compares its event with the cleared fields from cycle w on. It fires no later than cycle ``w + s + 32``. After that cycle no injection fires until the next cfg reset. The bound is the length of the longest unit, a pass of ``s + 6`` limb steps followed by the chain and the tail, which ends with the borrow of the last pass of a multiply (STREAM 11).

With no replay, pass p of multiply m (both counted from 0) starts in cycle ``8 + m * M + p * I`` after the cycle in which the last operand beat is accepted, with M and I as in the cycle count. A REPEAT injection that a pass took before the lock can fire in that pass. The replay that follows starts after cycle w and takes nothing, so a job with no earlier replay ends with REPLAYS = 0 or 1, no FAULT and the correct result. A borrow injection (STREAM 11) taken by the last pass of a multiply does fire, since it matches no step.

LOCK exists from release 1.1 on. In release 1.0, bit 31 of INJECT reads 0 and a write to it has no effect.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronised, for assertion and for release, by two flip-flops in its own domain, and every register of that domain is reset synchronously from there. The clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - The running job is aborted. ``op_ready`` and ``res_valid`` go low and beats of the aborted job are dropped. STATUS then shows BUSY 0. If a job was running, ABORTED is set in STATUS and IRQ_STATUS, and otherwise STATUS keeps the last job's bits. LOCK keeps its value.
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles
     - The registers take their reset values, LOCK among them, and ``irq`` falls. A running job completes and streams its result, because the engine latched its parameters at START. STATUS shows BUSY while that job continues and DONE once it ends. A DONE, FAULT or ERROR event that occurs while the register file is in reset is lost. A job that ends then shows neither BUSY nor DONE.
   * - Both together
     - 4 ``cfg_clk`` cycles
     - Everything takes its reset value.

No port accepts a transfer while the logic behind it is in reset. ``op_ready`` and ``res_valid`` are low while the engine is in reset, and every AXI ready and valid output is low while the register file is in reset. A reset takes effect two cycles of its own clock after the pin falls. The AXI readies rise at the third ``cfg_clk`` edge after ``cfg_rst_n`` rises.

``cfg_rst_n`` is the ARESETn of the AXI4-Lite port (AMBA AXI protocol specification, section A3.1.2), and the interconnect must be reset with it. A request in flight when it falls gets no response.
