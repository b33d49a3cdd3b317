Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: budgets, area against the floorplan, clocks, resets and the design's own hazards. Each row below is a fault that a case showed, the change that the plan took, and the test or run in this repository that covers it. Bench runs are the ``+test=`` runs of ``tb/jericho_pke_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1024-bit job with four elements starts pass p+1 while the tail still writes the top words of pass p. A mismatch early in pass p+1 replayed it from a bank whose top words still held an older pass, so the job ended wrong with one replay and no fault.
     - serious
     - Every pass in flight is discarded, and the replay starts from the oldest pass that is not yet verified, reading that pass's own input bank. The first write of pass p+1 comes after pass p is verified.
     - Bench run ``faults`` (injections at limb steps of overlapped passes on element 0's sum and on the T, b, n and multiplier reads), ``model/replay_protocol.m``, ``model/replay_pipeline.m``, RTL assertions in ``pke_sequencer``
   * - R2
     - End-around addition folds 0x00FF and 0xFFFF to 0xFF, outside 0 to 254. An all-ones macro read passed its read check and the element checks stayed balanced on the same residues.
     - serious
     - A fold of 255 maps to 0, and a stored residue field of 255 is always a mismatch.
     - Bench run ``faults`` (case ``corner1024`` with limbs 0x00FF, 0xFF00 and 0xFFFF, clean and with an injected read), RTL assertion that no residue byte written to a macro exceeds 254, ``tests/test_model.py``
   * - R3
     - The copy for ``R0 = R0^2`` wrote the R0 region before the last check of the last pass had returned, and a mismatch during the copy had no clean data to replay from.
     - serious
     - The copy starts only after every check of the last pass has returned. It is its own replay unit, replayed from the product bank and the borrow, which stay untouched until the copy ends clean.
     - Bench run ``faults`` (tail subtraction at the last limb steps, copy reads of T and N, for a square and a product with both bit values), RTL assertion on ladder and result writes
   * - R4
     - One flipped modulus bit is flagged by the bank port and then by every element it passes, and counting flags raised FAULT after a single fault.
     - serious
     - The job counts replays, not flags. Check results carry their pass's tag, and flags from discarded passes are dropped.
     - Bench run ``faults`` (each single injection ends with REPLAYS 1, no FAULT, a bit-exact result and CYCLES equal to the formula plus one replay)
   * - R5
     - ``cfg_rst_n`` falling just before the core edge that captures START cleared OPLEN, EXPLEN and START inside the capture window, and a START written during a core reset got OKAY and was lost.
     - serious
     - Registers that launch into the other domain are reset synchronously, each domain's reset state reaches the other through a two-stage synchroniser, and a START that meets a core reset gets SLVERR.
     - Bench run ``resets`` (each reset at every core-cycle offset across a START and across a job-done event, START during a core reset)
   * - R6
     - Two 256x48 macros and the 256x16 macro with channels and halos made a south strip of 1,550 um against a core of about 1,545 um for three elements.
     - serious
     - Each strip holds two 256x48 macros, and the exponent macro is turned by 90 degrees against the west edge between the strips.
     - ``make floorplan`` on the outline from the measured area, and ``scripts/check_floorplan.tcl``, which fails when a macro, halo or pin leaves its place
   * - R7
     - A bad result word 20 was first read by the stream after beats 0 to 19 had left, so a fault delivered 20 real beats and 44 zero beats.
     - moderate
     - The whole result region is read and checked before the first beat, and each beat is offered only after its own read check.
     - Bench run ``faults`` (a single flip on the stream read of word 20, and a repeating one)
   * - R8
     - A job with an even modulus returned zeros right after the load, so its time differed from an odd-modulus job.
     - moderate
     - A job with an even modulus runs exactly as long as any other, with the step-0 check masked, and then returns zeros and ERROR.
     - Bench run ``workload`` (``even1024`` against ``exp1024_a``)
   * - R9
     - A flipped bit on an exponent read processed the wrong key bit and streamed a wrong result with no mismatch.
     - moderate
     - Each exponent word's residue is stored in the free upper words of product bank A, and every exponent read is checked against it.
     - Bench run ``faults`` (a single and a repeating flip on an exponent read)
   * - R10
     - ``scan_en`` held at 0 in func and at 1 in shift left its tree to every scan flop untimed.
     - moderate
     - Only ``test_mode`` is held in shift, and ``scan_en`` is a timed south input against both clocks.
     - ``constraints/jericho_pke_shift.sdc``, ``signoff run --early`` in CI
   * - R11
     - A reset synchronised only on release falls at once and reaches registers near a cfg edge at different times, so OPLEN[0] can clear while OPLEN[1] and START survive, and the engine runs a 2048-bit job on 3072-bit operands without an error.
     - serious
     - Each reset is synchronised for assertion as well as release through two plain flip-flops, and every register of the domain is reset synchronously from there.
     - ``rtl/pke_reset_sync.sv``, bench run ``resets`` (cfg reset at every core-cycle offset across a START), the crossings check of ``signoff``
   * - R12
     - With ``cfg_clk`` arriving 150 ps after ``core_clk`` at the block's pins, a path between the domains that closes with zero hold slack fails by 100 ps, and neither block sign-off nor top-level timing with the Liberty model shows it.
     - serious
     - The integration notes limit the skew between the two clock pins to 100 ps, and the constraints add it to the setup and hold uncertainty of every path between the two clocks.
     - ``doc/integration.rst``, ``constraints/jericho_pke_func.sdc``, timing in ``signoff``
   * - R13
     - A START written just after ``core_rst_n`` falls was answered OKAY before the register file saw the engine's reset, and the engine in reset dropped it, so the host waited for ever.
     - serious
     - The write response to START is held until the engine accepts it, and a START that meets the engine's reset state first gets SLVERR.
     - Bench run ``resets`` (a core reset at every offset across a START write)
   * - R14
     - A fault during the result stream, after some beats were taken, left open whether the remaining beats were zero or a full zero result followed, so the bridge and the block could disagree on the beat count.
     - moderate
     - Every remaining beat is zero, the total stays ``s/2`` beats, and FAULT is set before the last beat. The host uses no beat until STATUS reports success.
     - Bench run ``faults`` (a repeating flip on the stream read of word 20), ``model/jericho_model.py``
   * - R15
     - An upset in one of the two borrow registers made them differ, and a copy replay from the stored borrow met the same difference again, so one transient raised FAULT.
     - moderate
     - Each copy replay first reads T and N once to compute the borrow again and reloads both registers before it writes any word. INJECT can flip one borrow register.
     - Bench run ``faults`` (INJECT stream 11 on a square and on a product)
   * - R16
     - INJECT and INJECT_MUL stay writable by any AXI master for the life of the part. In a payment terminal, software that reaches the register file can arm a repeating injection, which forces FAULT and an all-zero result on every job and stops the terminal's RSA operations, or disturb jobs on secret exponents at steps of its choosing.
     - serious
     - Release 1.1 (ECO 1) adds LOCK, bit 31 of INJECT. Boot firmware sets it after its self-test. The write clears the injection setup, later writes of INJECT and INJECT_MUL answer SLVERR, and only a cfg reset clears LOCK. No unit that starts after the write response takes an injection, and one that had started fires no later than ``s + 32`` core cycles after it.
     - Bench run ``lock`` of the ECO's patched testbench (lock in a running job with a repeating injection armed, the pass boundary on either side of the write response, SLVERR and unchanged registers while locked, LOCK through a core reset and cleared by a cfg reset, an access in the first cycle after each), and ``signoff/jericho_pke_eco1.toml``

Four-element derivative
-----------------------

Jericho-PKE4 (``signoff/jericho_pke4.toml``) was reviewed the same way against the requirements and the whole plan. Rows D1 to D5 are its faults and the one decision that kept the release's rule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The release's throughput goal scales the 2048-bit multiply by the element count, and the bench checks the cycle formula for whatever count CONFIG reports. A derivative whose parameter edit silently failed, or whose design description named ``rtl/`` instead of its own copy, would run three elements at 5,902 cycles and pass every check.
     - serious
     - The derivative's limits hold ``bench_elements`` to exactly 4 and ``bench_mul2048_cycles`` to at most 4,500 unscaled, and ``pke4/sources.sh`` stops when its edit changes nothing.
     - ``signoff run signoff/jericho_pke4.toml --only lock,design,bench,coverage,mutants`` (4 elements, 4,440 cycles). The same goals on the release's three-element sources fail: 3 against at least 4, and 5,902 against at most 4,500 (``runs/pke4.rst``)
   * - D2
     - The only earlier four-element netlist held 41,066 buffers from the speed script, which the floorplan stage removes. An outline at 53% of it would start placement near 40%.
     - serious
     - The outline comes from the first synthesis of the derivative's own sources by the release's settings, counting cells and macros without the buffers that the floorplan stage removes.
     - ``pke4/floorplan.tcl`` prints the rule's outline and a start of 52.7% after buffer removal; ``make pke4_check_floorplan`` in CI
   * - D3
     - The flow changes touch the tree, routing and eco stages. Behind switches in the release's scripts, a switch left on would rebuild a different release 1.0 database, and ECO 1's script would then run on cells and nets that it was not written for.
     - serious
     - The release's flow files stay as they were at release 1.1, the derivative's stages are files of their own in ``pke4/``, and the checksums of release 1.0's and 1.1's final DEF and netlist are committed.
     - ``git diff c265b77 -- flow eco/eco1/*.tcl eco/eco1/*.patch`` is empty; ``make signoff`` runs ``scripts/release_checksums.sh check``, and ``make pke4_checks_negative`` shows it failing on a changed checksum
   * - D4
     - Spares placed during placement reach the scan stage, which stitches every scan flop into the chains, so a spare flop with its clock and data tied breaks its chain or has no clock to be chained under.
     - serious
     - Spares are placed at the end of the tree stage, after scan stitching and the trees, in free sites, with their inputs tied, on no chain and no clock net.
     - ``make pke4_check_spares`` and its spoiled inputs, and scan shift through all eight chains of the derivative's final netlist (``make own_checks_pke4`` on the layout of 4132887, ``runs/pke4.rst``)
   * - D5
     - The size check allows synthesized logic cells up to 1.5 times the limit's cells, so a ceiling of 60,000 allows 90,000.
     - decision
     - The ceiling stays at 60,000, twice the planned size of about 30,000 placed cells, as in the release, because synthesis settings alone move the count by half. The planned size is not eased.
     - The derivative's ``size`` check reports its logic cells, and the README gives placed and logic cells beside the planned 30,000
