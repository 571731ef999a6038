==========================
Mukdahan-FDR design review
==========================

Before design work, the plan was reviewed against the requirements alone. The
review worked concrete cases through it step by step, recomputed its
budgets, and reported only faults that it could show with a failing case.
The plan was then fixed for each of them. The specification and the interface
notes give the plan as fixed.

The review recomputed the timing budgets and found no failing setup path for
the stall, the ring read, the table read, the crossing bus or the port
budgets. It did not check the IR drop numerically, the SLVT share, the skew at
port registers with gated clock branches, or a LANES = 2 build.

The testbench runs are given by their plusargs. The top-level testbench has
twelve runs: ``+test=workload``, ``+test=stalls`` (two seeds),
``+test=core_reset``, ``+test=fabric_reset``, ``+test=table_load``,
``+test=overflow``, ``+test=stall_drops``, ``+test=ahb``, ``+test=vectors``,
``+test=slow_core`` and ``+test=counter_carries``. Every one of them passes on
the RTL of commit ef4fe11, and in run 11 sign-off's gate-level simulation
passed all twelve on the synthesized and the final netlists.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Core reset with a held stall. ``eq_ready`` stays low, so stall_q is 1,
       while ``te_bin_valid`` is high, and ``rst_n`` falls alone. If stall_q
       is reset, ``te_bin_ready`` rises in reset, bins are taken and lost,
       and the first bin after the reset has no delay. If it is not, the
       stall-gated clocks keep the synchronous reset from clearing the held
       valids, and old beats leave on ``eq`` after the reset.
     - serious
     - ``te_bin_ready`` is low in reset and while the delay FIFO is empty. The
       synchronized reset forces every clock-gate enable on. The transform
       engine is reset with ``rst_n``.
     - ``+test=core_reset``: a core reset alone with ``eq_ready`` low and
       stall_q at 1 across it and a bin offered throughout. The bench checks
       that no ``te_bin`` transfer happens in reset or before the first new
       block, that the stale bin is never taken, and that no ``eq_valid``
       comes before its bins. The same run on both netlists in sign-off's
       gate simulation.
     - RTL passes, netlists not run
   * - DR-2
     - AHB transfers lost after ``hresetn``. ``hresetn`` rises
       synchronously, and the master writes DRIFT in the first cycle and
       reads ID in the second. A two-flop reset synchronizer keeps the slave
       in reset for both, and both end OKAY with nothing done.
     - serious
     - The slave and the register file use ``hresetn`` directly as a
       synchronous reset, timed as an AHB input. No synchronizer stands on
       the fabric side.
     - ``+test=fabric_reset``: a DRIFT write and an ID read in the first two
       ``hclk`` cycles after ``hresetn`` rises at power-up, and a DRIFT write
       and reads of DRIFT, CTRL and TABLE_ADDR from the first cycle after a
       fabric-only reset in mid-traffic.
     - passes
   * - DR-3
     - Configuration across a reset of one domain. With ENABLE and DRIFT
       set, a core-only reset clears the core's copies while the registers
       still read the old values, and nothing sends them again. A core reset
       just after the acknowledge of a table read-back lets the fabric
       return OKAY with a cleared answer.
     - serious
     - The fabric sends CTRL and DRIFT again after a core reset, and its
       reset values after a fabric reset. Only the request and the state are
       reset. The acknowledge has no reset, the answer register is written
       only as the acknowledge rises, and a command pending across a core
       reset ends in ERROR unless it was answered first.
     - ``+test=core_reset``: slips resume at the programmed drift after core
       resets in mid-traffic, accesses in the first fabric cycle after the
       core leaves reset read the right values, and a three-edge core reset
       is swept in 1.1 ns steps across 24 table read-backs, each of which
       must give the right word or ERROR.
     - passes
   * - DR-4
     - Table load with blocks outstanding. ENABLE is cleared with two
       blocks' delays in the FIFO and R1 to R9 empty. A table load starts,
       and the two blocks come back during it and are rotated with a
       half-written table, or lose a read to a write on the single-port
       macro. Every response is OKAY.
     - serious
     - Clearing ENABLE stops block starts. A table access needs ENABLE 0 and
       the delay FIFO, R1 to R9 and the ``eq`` link stage empty, else it ends
       in ERROR. ``te_bin_ready`` is low while the core executes a table
       command.
     - ``+test=table_load``: ENABLE cleared with two blocks held in the
       testbench's engine model. Table writes and reads end in ERROR until
       the blocks have drained, and the blocks come out with the old table,
       although the refused write aims at an entry that the second of them
       uses.
     - passes
   * - DR-5
     - Insertions at full input rate overflow the ring, a conflict in the
       requirements. At full rate with D = +0.25 sample a block, ``te_smp``
       cannot carry more than one block in 64 cycles, so each hop of 191
       leaves one more sample in the ring until its slack of 560 samples is
       gone and beats are dropped. A 100 ppm offset gets there in
       about 1.7 ms.
     - serious
     - None in the design, because no 128-bit link can win the samples back.
       The requirement stands and the interface notes state the sustained
       input bound. Blocks start back to back, and OVERFLOW_BEATS reports any
       excess. The README must state the limit as well.
     - ``+test=overflow``: full rate with D = +0.25, the first 60 block
       starts against the reference model's full-rate vectors, then a
       300-cycle ``te_smp`` stall and full-rate insertions, with
       OVERFLOW_BEATS equal to the bench's cycle model. ``+test=stalls``:
       random stalls and drift in both slip directions within the bound,
       OVERFLOW_BEATS 0. ``+test=workload``: full rate with D = 0, blocks
       exactly 64 cycles apart.
     - passes
   * - DR-6
     - SRAM read data during a stall. The table reads bin b's word at the
       edge where stall_q rises. With ``ce_in`` low in the stalled cycle, the
       kit's model of ``fakeram7_256x32`` drives X, and R5 takes X when the
       stall ends. Reading the held address again returns bin b + 1's word.
       The same model ORs writes into the word, and the kit has no 1R1W model
       of ``fakeregfile_128x64`` with its Liberty pins. A write could also
       reach the word being read at a block start with p mod 8 of 4 or more.
     - serious
     - A stall gates the macros' read clocks, and the design never relies on
       an output holding while its enable is low. We use our own models of
       both macros, written from their Liberty pins, with writes that replace
       the word. The ring write limit is w + 8 - p <= 1,024.
     - ``+test=stall_drops``: drops of ``eq_ready`` of 1, 2, 3 and 6 cycles
       at every offset from 0 to 10 cycles after a bin is taken, drops of
       ``te_smp_ready`` of 1 and 3 cycles at every beat, and the ring filled
       to its limit while the reader is held at beat 0, for p mod 8 from 0
       to 7. The same run on both netlists.
     - RTL passes, netlists not run
   * - DR-7
     - Stall from ready alone deadlocks. The equalizer holds ``eq_ready`` low
       until it sees ``eq_valid``, which valid/ready allows. A stall set from
       ready alone is then 1 from reset, no block is read, no bins come back
       and nothing moves. An engine that waits for ``te_smp_valid`` does the
       same.
     - serious
     - The stall is set only by a low ready on a link whose head holds a
       beat.
     - ``+test=stall_drops``, first part: sinks on both links that raise
       ready only after they see valid, from reset.
     - passes
   * - DR-8
     - The first floorplan did not fit. In a 150 x 107 um core, the
       north-east quarter (75 x 53.5 um) cannot hold four 8.36 x 42 um tables
       with their 15 um channels and the rotator lanes, which are about half
       of the cells. The placer would push the lanes into the middle, onto
       the stall and the accumulator.
     - serious
     - The floorplan is redrawn to scale. Ring and tables stand as two
       columns of facing pairs flush with the north edge, the lanes take the
       full height east of the tables, and the crossing bus runs through the
       south band. The first synthesis gave a core 98.2 um tall at 52%, less
       than the table column (two 42 um tables) and the 15 um band below it
       need, so the floorplan script grows the core to 138.7 x 99.1 um.
     - The floorplan check in CI (``flow/check_floorplan.tcl``) holds the
       placed design to utilization, aspect, macro orientation, 15 um
       channels, keep-outs and pin edges. The density map and the wire
       lengths from the tables to the fold registers have not been reported.
     - check passes
   * - DR-9
     - Scan shift hold is never repaired. With ``scan_en`` held at 1,
       OpenSTA passes no edge through an ICG whose SE is 1, so a flow that
       fixes ``scan_en`` leaves nearly every gated flop untimed in shift.
       SDFHx1 clock to QN at FF is about 40 ps against the scan-in hold, the
       8 ps uncertainty and the skew between gated branches, so on the order
       of a thousand chain links miss hold.
     - serious
     - The flow's repair SDC leaves ``scan_en`` free at the functional
       periods, so every shift path gets hold repair. Only sign-off's func
       and shift modes fix ``scan_en``.
     - Sign-off's hold check in shift at the fast corner, which does not
       time the gated flops (SR-2), and the own scan timing script of SR-2.
     - script written, result in the run records, sign-off timing not run
   * - DR-10
     - A short fabric reset pairs a new request with the old acknowledge. A
       TABLE_DATA read waits with the request at 1 and the core has just
       raised the acknowledge. ``hresetn`` is low for two ``hclk`` cycles,
       so the request falls. The core drops the acknowledge about 3.6 ns
       later, but the first access after the reset raises the request 5 ns
       after it fell, while the synchronizer still shows the old 1. The new
       access completes with the old read's data, and the core's answer to
       the new request then completes the next access as well.
     - serious
     - The ack synchronizer is not reset by ``hresetn``, and after a fabric
       reset the fabric raises the request only once the synchronized
       acknowledge reads 0. SR-3 adds a hold before that wait.
     - ``+test=fabric_reset``: fabric resets of one and two ``hclk`` cycles
       at eight offsets during a table read, each followed by two table reads
       from the first cycle after the reset, which must return their own
       words.
     - passes

Second review
=============

After these fixes, a second review of the plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - SR-1
     - The ring is full when the block is enabled. Tables can be loaded only
       with ENABLE at 0, and meanwhile the front end streams and the framer
       writes every beat until w stops at p + 1,020. Once ENABLE is set,
       every block end finds the ring full, so the slack of 560 samples is
       not there, and a 20-cycle equalizer stall loses about 60 samples.
     - serious
     - While ENABLE is 0 and no block is being read, input beats are
       discarded without counting and p follows w, so the ring is empty when
       ENABLE rises.
     - ``+test=table_load``, last part: full-rate input through a whole table
       load with ENABLE at 0, then ENABLE set with the input running and
       ``eq_ready`` low for 20 and then 150 cycles. OVERFLOW_BEATS stays 0.
     - passes
   * - SR-2
     - No sign-off mode checks scan-shift hold on clock-gated flops. With SE
       at 1, OpenSTA passes no edge through an ICG. The shift mode fixes
       ``scan_en`` at 1, which leaves the gated flops untimed, and the func
       mode fixes it at 0, which disables the scan-in paths. Only the flow's
       repair SDC sees these paths.
     - serious
     - An own timing script on the routed database, with ``scan_en`` free,
       at the slow and fast corners.
     - The script behind ``make own-scan-timing`` (in ``signoff/own``).
     - script written, result in the run records
   * - SR-3
     - The fix of DR-10 alone still pairs a new request with the old
       acknowledge after a one-cycle fabric reset. With ``hclk`` edges at 0,
       2.5, 5.0 and 7.5 ns and ``clk`` edges at 0.3 + 0.888n ns, the request
       rises at 0 and the core raises the acknowledge at 2.08 ns.
       ``hresetn`` is low only at the 2.5 ns edge, where the request falls.
       At 5.0 ns the synchronized acknowledge still reads 0, because the 1
       that the synchronizer took at 2.5 ns has not reached its output, so
       the fabric raises the next request. At 7.5 ns it reads 1 and
       completes the new request with the old answer.
     - serious
     - After a fabric reset, the fabric holds the request low for 16
       ``hclk`` cycles, which covers the core's longest command (8 ``clk``
       cycles) and both synchronizers, and then waits until the
       synchronized acknowledge reads 0.
     - ``+test=fabric_reset``, phase sweep: a table read and a counter read
       whose request edge has a ``clk`` edge 0.3 ns after it, as in this
       case, cut by a one-edge ``hresetn`` at every ``hclk`` edge up to past
       the acknowledge. Five core reads follow from the first cycle after
       the reset. The first must wait out the hold, and none may return the
       cut read's answer.
     - passes
   * - SR-4
     - Resetting one chain's block clears the shared engine. The transform
       engine is shared by both chains and is reset with ``rst_n``. If one
       chain's reset clears the whole engine, the other chain's block keeps
       delays for blocks that the engine has dropped. Its later bins are
       then paired with the wrong delays, and with four such delays its
       reader never starts another block.
     - serious
     - A rule of the specification. ``rst_n`` of this block clears only this
       chain's blocks in the shared engine, and a reset of the whole engine
       must also reset both resampler blocks (the interface notes, section
       Transform engine reset).
     - None in this block's testbench. Its engine model serves one chain and
       follows the rule. The rule itself is checked at chip integration.
     - integration
   * - SR-5
     - The fabric misses a short core reset. ``rst_n`` is low for two
       ``clk`` cycles, about 1.8 ns, between two ``hclk`` edges, so the
       fabric never sees the core in reset and sends no configuration. The
       core stops with its enable at 0 while CTRL reads enabled.
     - serious
     - The core sets a restart flag in reset and clears it only when it
       executes a configuration. The fabric synchronizes the flag, not the
       reset level, and sends CTRL and DRIFT while it reads 1. Until then the
       core answers every other command with ERROR.
     - ``+test=core_reset``, last part: ``rst_n`` low at exactly two ``clk``
       edges between two ``hclk`` edges, with the input running and no CTRL
       write after it. The configuration is replayed, and the blocks that
       follow slip exactly as D = +0.25 from A = 0 gives.
     - passes

Later findings
==============

Four more cases were found after both reviews: LF-1 while the interface
notes were written, LF-2 in the flow, LF-3 by the testbench and LF-4 by a
reading of the control RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - LF-1
     - A ring write addresses the word that beat 63 reads. With the start
       condition w - p_next >= 256, a block can start with p = 4 and
       w = 260. If no beat comes in until the edge that reads beat 63
       (samples 256 to 259), the beat written at that edge (samples 260 to
       263) goes to the same word of lane 0, and of every other lane, on the
       other half. For p mod 8 from 1 to 3, some of the lanes meet the same
       way. The kit's Liberty says nothing about a read and a write of one
       address at one edge.
     - serious
     - The start condition is w - p_next >= 264, one spare ring word past the
       block's last sample. Every write while the block is read then lands at
       least 9 samples past that sample, in a later word, and the limit
       w + 8 - p <= 1,024 keeps the wrap side apart. The slack falls from
       568 to 560 samples.
     - The model's unit test ``test_write_at_beat_63_misses_its_word``: each
       block starts on the fewest beats and the next beat is written at beat
       63's edge, for p mod 8 from 0 to 7, and the write must be in another
       word in every lane. It fails with the old condition at p = 1,532 (p
       mod 8 = 4). ``+test=overflow`` checks the full-rate block starts
       against the model's vectors, and ``+test=stalls`` and
       ``+test=stall_drops`` run random stalls and held readers. The bench
       runs do not check the ring addresses themselves.
     - model test and bench runs pass
   * - LF-2
     - The scan enable reaches its far flops late. The repair step of the
       flow strung the 4,810 loads of ``scan_en`` into a chain of about 35
       buffers in a row, and the SE paths missed by 875 ps in the flow's
       mode, where ``scan_en`` is free at the functional periods.
     - serious
     - The stitch stage builds its own scan-enable tree, with one buffer for
       each run of 24 neighbouring flops in chain order and one buffer above
       every 12 of those.
     - The flow's timing of the SE pins after the stitch stage, in its own
       mode, and the own scan timing script of SR-2.
     - fixed in the flow, result in the run records
   * - LF-3
     - A short core reset lets the transform engine frame the next block
       wrongly. ``rst_n`` is low at two ``clk`` edges only. The core's reset
       takes effect two edges later, so the block can still complete a
       ``te_smp`` handshake at the edge after ``rst_n`` has risen. An engine
       that drops this chain's blocks only while it sees ``rst_n`` low takes
       that beat as beat 0 of a new block, and every later block is off by
       one beat.
     - serious
     - A rule for the engine (the interface notes, section Transform engine
       reset). It drops every block of this chain when ``rst_n`` is
       asserted, counts every ``te_smp`` beat up to the core's reset as part
       of a dropped block, and takes a new block only once ``te_smp_valid``
       rises after the core has left reset.
     - ``+test=core_reset``, whose engine model follows the rule. The run
       has ``te_smp`` beats taken at the edge at which the core's reset takes
       effect, and a two-edge ``rst_n`` pulse after which every block is
       checked.
     - passes
   * - LF-4
     - A table write ends OKAY without being stored. The core's reset takes
       effect at the edge that issues a ``TABLE_DATA`` write. The core still
       raises ack with no error at that edge, since ack has no reset, while
       the table, which is not clocked in reset, takes no write.
     - serious
     - The core gives no answer at an edge where its reset takes effect. The
       restart flag then answers the still-pending request with ERROR.
     - ``+test=core_reset`` sweeps a core reset over a table write at 23 edge
       offsets and 4 phases and reads the word back. Before the fix 4 of 92
       writes ended OKAY with the old word kept.
     - passes

Release 1.4 review
==================

The plan of release 1.4, the metal-only change of the specification's
section Release 1.4, got the same review, which found the five cases below.
It found these points sound:

- The counters have no clock gate, so their own leaf runs whenever they
  count.
- Synchronizers without a reset match those of the other STATUS bits.
- The locked testbench masks STATUS to bits 2 to 0.
- At FF, hold between the two synchronizer flops leaves about 15 ps.
- The crossing bound and the AHB read budget have ample room.
- The 19 spare groups of the control area are enough for the change's 3
  flops and about 50 gates.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-11
     - No check held the mask target. The plan routed the change on M1 to
       M7, while its target allows only M1 to M5 and V1 to V4. Release 1.3's
       trial change already put spare nets on M6 and V5, and the net from
       the counters' new register to the fabric's synchronizer is one of the
       longest of the change. With [frozen] holding only M8 and M9, and the
       metal-only check accepting M7, a new M6 mask would pass every check.
     - serious
     - The change routes with M5 as its top layer, and the [frozen] layers
       of its sign-off configuration are M6 to M9 and V5 to V8.
     - frozen in the ECO's sign-off configuration
       (``signoff/mukdahan_fdr_eco1.toml``), and the list of changed layers
       in the ECO's run record
     - failed in the first sign-off of the change (nine nets lost V5 and
       M6 wiring when routed again); nets above M5 now keep their wiring,
       not yet signed off
   * - DR-12
     - A clock net that gains or loses a pin is routed again whole. When a
       synchronizer flop's clock pin moves onto an ``hclk`` leaf, the
       scratch-session route takes that leaf as a changed net, rips up its
       wiring to every sink and routes it again, and does the same to the
       ``clk`` leaf that loses the pin. In release 1.3 the 157 ``hclk``
       registers arrive within 3.7 ps of each other (77.4 to 81.1 ps at SS,
       run 21), and no check compares the clock wiring of a net whose pins
       have moved.
     - serious
     - Such a net keeps its wiring and gains only the branch to the new
       pin, or loses only the stub to the old one. The metal-only check
       holds this.
     - a ``make check-metal-only`` case with a moved clock pin and a
       rerouted trunk, which must fail, and the leaf arrivals before and
       after in the ECO's run record
     - the case fails the check as it should (``make test``); the first
       change passed the check, and its ``hclk`` leaf of the STATUS
       registers arrives at 86.6 to 87.9 ps at SS after it, against 85.4 to
       86.5 ps before (the ECO's run record)
   * - DR-13
     - Software cannot tell a wrapping part from a saturating one. After
       2^32 + 5 slips a release 1.3 part reads SLIPS_INSERTED = 5 with STATUS
       bit 3 at 0. A release 1.4 part after five slips reads the same, and
       ID does not differ.
     - serious
     - STATUS bit 4, COUNTERS_SATURATE, reads a constant 1 from release 1.4
       on.
     - the saturation testbench, which reads STATUS bit 4 after reset
     - passes on the patched RTL and the change's netlists, and release 1.3
       fails it on bit 4
   * - DR-14
     - A deposited count can be a state that the counter never reaches. The
       part_full flags are registers that change only when their part
       counts, so depositing 0xFFFF_FFF0 alone leaves them at 0. A detect
       built from the flags, which is the cheap form for spares, then misses
       saturation, and event 16 gives 0xFFFF_0000. A correct netlist fails
       such a testbench, and release 1.3's fails it for the wrong reason.
     - serious
     - The RTL's saturated flag is written as it is mapped, from the flags,
       the low part and the top part. The testbench deposits the flags with
       the counts, or loads them through the scan chains.
     - the saturation testbench, which deposits each count with its
       part_full flags, and ``make eco-bench-saturation-fails``, in which it
       must fail on release 1.3 at the wrap
     - passes on the patched RTL and the change's netlists, and fails at the
       wrap on release 1.3's RTL and final netlist
   * - DR-15
     - The spare checks fail on the changed database. A used NAND2 has no
       input left on its tie, and the synchronizer flops are clocked by
       ``hclk``. The spare access check and the spare items of the floorplan
       and scan checks fail on every spare that the change uses, so
       ``make signoff`` cannot pass.
     - serious
     - On the ECO's database these checks judge the unused spares as before
       and hold each used spare to the mapping table. Release 1.3's database
       keeps the full checks.
     - each check's failing case on a used spare that departs from
       ``eco/mapping.tsv``
     - each case fails its check (``make test`` for the floorplan check);
       the checks passed the used spares of the first change; the spare
       access check was not run on it
