Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who got only the requirements and the plan. Each finding is a case that
they worked through and that failed. The table gives the fix now in the
specification and the test or run that covers it. A finding whose cover is
still open says so.

Review of the first plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Bank parity: with the read in stage 2 and the write-back in stage 10, a
       beat's write lands in the bank being read (72 collisions in six
       16-beat layers at Z = 96).
     - serious
     - Banks follow cycle parity, holds come in pairs, and the first
       write-back comes exactly 10 cycles after a pass's last read, so every
       read-to-write lag is odd.
     - RTL assertion (no bank read and written in one cycle), active in every
       testbench run.
   * - Short pass after a long pass: at Z = 96 a 20-beat pass followed by an
       8-beat pass makes two write-backs meet, or breaks the 10-cycle bound.
     - serious
     - A pass starts only when its write-back can begin 10 cycles after its
       last read without meeting the previous pass's write-backs. The
       generator orders rows to keep these holds small.
     - RTL assertion on the 10-cycle bound; the generator's cycles per
       iteration against the workload run.
   * - Offline holds assume a partner: at Z = 96 with 4 rows, a codeblock
       running on alone reads a column one cycle before its write-back.
     - serious
     - A scoreboard of pending write-backs (one bit for each slot, column and
       half) holds such reads.
     - Testbench runs with a partner that stops after iterations 1 and 2, a
       lone codeblock, and 4-row codeblocks, bit-exact against the model.
   * - Z of 48 or less hides no latency: one beat a circulant and one
       codeblock per slot gives a third of the cycles as holds at Z = 48.
     - serious
     - In the small class a slot carries a pair of codeblocks in lockstep,
       one in each half, so each circulant still takes two beats and the two
       slots interleave as in the large class. A core holds one class at a
       time, and the head of the dispatch order waits for a core of its
       class.
     - Testbench runs at Z = 48 in pairs, 48 followed by 52 and 52 followed
       by 48.
   * - Differential shift with a fixed previous writer: in the first
       iteration, or with fewer active rows, the previous writer of a column
       is not the row that a ROM of differences assumes.
     - serious
     - The ROM holds absolute shifts, and a rotation table keeps each stored
       half-column's rotation, set to 0 at load and updated at write-back.
     - Testbench runs with 4, 5, 20 and 42 active rows, bit-exact from the
       first iteration.
   * - A reset of one domain splits codeblock state: with the table on
       clk_ctrl, rst_core_n alone frees a deferral slot that the table still
       lists.
     - serious
     - The whole codeblock path, the table included, is on clk_core.
       rst_core_n drops every open codeblock; rst_ctrl_n resets only the
       register file.
     - Testbench run with each reset alone in mid-traffic and a transfer in
       the first cycle after it.
   * - Core outline from too few cells: the plan's own registers alone
       exceeded the area that its outline allowed.
     - serious
     - The outline is derived again from the first synthesis count, which the
       specification records.
     - First synthesis count and the placed utilization run (runs/).
   * - The 4% ECO limit against bus-wide paths: a 288-bit path that misses
       940 ps needs a change on every bit.
     - serious
     - The base closes bus-structured groups with margin, keeps SLVT under
       20%, and each level is timed at 940 ps before RTL freeze.
     - The 940 ps timing of both placed levels (run 006: the core meets,
       the top misses on 23 ends in five units, none bus-wide). On the
       routed core of run 014 it meets with +13.8 ps; the routed top is
       still to be timed.
   * - Decoded bits from the last iteration are stored rotated.
     - moderate
     - A read-out pass reads columns 0 to 9 through the shifter with the
       inverse rotation. A slot takes its next codeblock only when its bits
       have left.
     - Testbench runs with early termination after iteration 1 and with
       egress back-pressure.
   * - Deferral slots are held through the first iteration, so fewer than 16
       can wait after a burst.
     - moderate
     - 18 slots of 113 words, and at most two codeblocks or pairs loading at
       once.
     - Testbench run with a burst of 16 codeblocks while two are loading.
   * - IR-drop reserve for the faster final clock.
     - moderate
     - The base closes at no more than 0.9% in the core and 1.8% in the top.
     - The core's sign-off reads 0.27% (run 015). The top reads 1.22% on
       VSS with the cores' current (run 015); its VDD analysis and the
       final layout's are open.
   * - Orientation of the 3:2 outline.
     - moderate
     - The long side runs north to south.
     - The floorplan check in CI.
   * - Egress budget against clock insertion delay.
     - moderate
     - None needed: port budgets count from the mean clock arrival at the
       port registers.
     - The core's port and skew checks pass in its sign-off (run 015),
       and the skew between the levels is within 21.5 ps at SS and FF
       (``make clock-levels``, run 015).
   * - CRC24B on single-codeblock transport blocks, which the standard sends
       with CRC16.
     - moderate
     - None: the requirements fix a CRC24B check on every codeblock. The
       interface specification states it, and the integration notes raise
       it.
     - Testbench checks of ack against the model's CRC24B.
   * - Unit of the throughput figure.
     - moderate
     - The figure counts K = 10Z bits of each codeblock, with holds
       included.
     - The workload run's throughput figure.

Review of the revised plan
--------------------------

The plan was reviewed again after it was revised into this specification.
These findings came from a cycle model of the two slots and the interlocks,
and from the memories' ports as the kit gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Throughput: at Z = 96 and R = 42, the write-back window holds a
       shorter pass behind a longer one, and slots that start 300 cycles
       apart stay out of step, so a codeblock takes 2,528 to 2,867 cycles
       against the 2,488 that 1,575 Mb/s allows.
     - serious
     - The first write-back comes 8 cycles after the last read, as the stage
       table gives, and the generator orders rows and columns for this case.
       A new codeblock joins a slot with iterations left at an iteration
       boundary or just after its first pass of one, and beside a slot with
       none it holds its second pass until the other slot's next codeblock
       has joined it, so both slots run the same row in turn and two
       codeblocks that end together start together. Each load context keeps
       two reads in flight, so the first iteration's loads hold few passes.
     - The generator's cycles per iteration, and the workload run: 96
       codeblocks at the full ingress rate, timed from record 24 to record
       88, which fails above 2,488 cycles a codeblock a core (2,464.0 in run
       019).
   * - Small-class pairing of a Z = 32, R = 42 codeblock with a Z = 16,
       R = 10 one decodes the second with the wrong shifts and rows.
     - serious
     - A pair shares Z and R, and each half carries its own cap.
     - Testbench run with small codeblocks of mixed Z and R.
   * - A suppressed write-back (the pass after a stop, or a stopped half of a
       pair) never clears its scoreboard bit, so the read-out waits forever.
     - serious
     - A scoreboard bit clears in its write-back cycle whether or not the
       write is made.
     - Testbench runs with early termination, alone and in pairs.
   * - The C2V macros have one port: a pass's two new words meet the next
       pass's reads of its old words (row 0 at d = 8: cycle 20).
     - serious
     - New words wait in a write buffer and use cycles with no read.
     - Every decoding run, bit-exact against the model.
   * - Deadlines of 16 bits in 64-cycle ticks reach 2 ms, less than the
       service-link round trip, so a NACKed codeblock expires before its
       retransmission can arrive.
     - serious
     - Ticks of 1,024 cycles and 24-bit deadlines reach about 8 s.
     - Testbench HARQ run with a retransmission after a NACK.
   * - Same-cycle table races, such as an expiry of the head in the cycle
       that the dispatcher picks it, free a deferral slot that is still being
       loaded.
     - serious
     - The arbiter pipeline and its priorities are model-checked, and its
       page (``doc/arbiter.rst``) gives each rule.
     - The Murphi models (``make model``) and the testbench's harq and races
       runs, made from their counterexamples.
   * - Two load engines are tied up for a whole first iteration each, since
       the last column is read late, so freed core slots wait.
     - moderate
     - A load context for each core slot, and deferral words interleaved
       over the eight macros so that one read pipeline gives a beat a cycle.
     - The workload run's throughput figure.
   * - The macros have no write mask, so writing a beat as two words wipes
       part of its neighbour.
     - moderate
     - Each word is assembled in order and written once and whole.
     - Every decoding run, bit-exact against the model.
   * - An ITER_SHIFT of 3 allots 512 cycles an iteration, against about 830.
     - moderate
     - Ticks of 1,024 cycles and an ITER_SHIFT of 0 allow one iteration a
       tick.
     - Testbench HARQ run with a near deadline.
   * - A rotation lookup made before a forwarded scoreboard release reads
       the old rotation.
     - moderate
     - The check and the lookup are made in one stage on the same state.
     - Every decoding run, bit-exact against the model.
   * - The floorplan, pins, power grid and port budgets were not derived.
     - moderate
     - The specification's floorplan section derives them from the first
       synthesis.
     - The specification's floorplan section and the placed runs 001 to
       005.
   * - At Z = 2 a codeblock's 20 bits cannot hold a CRC24B.
     - minor
     - Z = 2 is an invalid descriptor, and the codeblock is dropped.
     - Testbench framing run.
   * - The phase of clk_ctrl against clk_core at the ports, and a record cut
       by a core reset, are not stated.
     - minor
     - The integration notes bound the skew between the two clock roots, and
       the interface specification says that a core reset cuts a record
       short without egr_eop.
     - Testbench reset run.

Cases from a later reading of the plan
--------------------------------------

Four further cases were worked through the plan and the requirements, with
nothing run. Each was then tested on the design. One held at a change of
codeblocks and is fixed, and two showed behaviour that the specification had
left open, which it now states.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Two codeblocks loading into one core share one load FIFO, so a late
       beat of the second blocks the first one's next pass and the core
       hangs.
     - serious (if it held)
     - None needed. The load descriptor carries the slot, each slot has its
       own ready and load buffer, and beats never queue behind the other
       slot's. The specification now says that the slots' alternating passes
       let a waiting slot hold the other's next pass, and why that wait ends.
     - Testbench slots run, first part (lone core with one slot's beats held for 5,000
       cycles, and two codeblocks to core 0 at the top).
   * - Partners at different layers stall on every drop in pass length,
       about 152 cycles in 788, which gives about 1.39 Gb/s.
     - serious
     - Partners never run different rows: a new codeblock joins only at an
       iteration boundary of its partner or just after the partner's first
       pass of one. But a start rule that only joined at a boundary left a
       core's two slots a whole iteration apart at the full ingress rate, so
       at every change of codeblocks one slot's last iteration and the
       other's first ran alone (2,643 cycles a codeblock a core). A new
       codeblock beside a slot with no iteration left now holds its second
       pass until the other slot's next codeblock has joined it.
     - Testbench slots run, second part (802 cycles per iteration pair at
       Z = 96 and R = 42 against 2 x 401), and the workload run over a
       steady state (2,464.0 cycles a codeblock a core in run 019, against
       2,643.2 with the earlier rule).
   * - With all 64 table entries waiting for retransmission, a new
       codeblock either blocks the retransmissions or is lost without a
       record.
     - moderate (if it held)
     - None needed. The table is indexed by the sender's codeblock id, so
       an arrival for a waiting id is a retransmission and is taken. The
       interface specification now says so.
     - Testbench counting run, first part (64 ids NACKed, 24 retransmissions accepted and
       ACKed, 40 expired).
   * - Core-clock events in adjacent cycles merge in the control-clock
       counters.
     - moderate (if it held)
     - None needed. The counters count in clk_core, and only the interrupt
       causes cross as stretched pulses. The interface specification now
       says when CNT_ACK and CNT_NACK count.
     - Testbench counting run, second part (records released in adjacent cycles on both
       phases of clk_ctrl, counters exact) and its first part (adjacent
       expiry events counted exactly).

Review of the start rule
------------------------

The start rule of a core's two slots and the load contexts' second read in
flight changed the architecture after the base layout, and were reviewed in
the same way: a reader who had no part in the change got the requirements
and the specification, worked the cases below through them with a
pass-level cycle model of one core, and reported each one that failed. The
specification now states the rule as the core applies it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Read as decided when a header is taken, the rule lets a codeblock
       that waited for its partner's iteration boundary start without the
       hold although the partner then has no iteration left, so the slots
       stay one iteration apart (2,584 to 2,605 cycles a codeblock in the
       model).
     - serious
     - The rule applies in every cycle in which a new codeblock could make
       its first or second pass, and the specification says so.
     - Workload run: the slots are in step from the second change of
       codeblocks on, 2,464.0 cycles a codeblock a core (run 019).
   * - With early termination the stop is known about 20 cycles after an
       iteration ends. A codeblock that joins at that boundary and whose
       partner then stops runs apart from the partner's next codeblock for
       good (about 8% in the model).
     - moderate
     - A slot whose stop decision is pending still has iterations left, and
       the hold applies in any cycle in which the new codeblock has made only
       its first pass and the partner has no iteration left, so a stop that
       is known during that first pass still brings the pair together.
     - Slots run, third part (headers swept across the other slot's stop
       and across a decision to go on, at the lone core). With early
       termination on and every codeblock stopping after 3 or 4 iterations,
       the bench measured 1,276.0 and 1,677.4 cycles a codeblock a core,
       within 0.7% of (k x 802 + 128) / 2, in a case that is not part of
       the committed runs.
   * - A load context that may issue a read without a place for its return
       stops the shared read pipeline when its slot holds with a full load
       buffer, and every core's loading stops.
     - serious (if it held)
     - None needed. A context issues a read only while one of its two
       output registers is free for the return. The specification now
       states this rule and the read's 4 cycles.
     - Slots run, third part (a second header during the hold, with the
       first slot's load buffer shown full, and at the top a pair on core 0
       split by loads into the other cores), and the load context's
       assertion that no return meets a full register, in every run.
   * - If a beat for one slot stayed offered at the core's load port until
       taken, a full slot would block the other slot's header.
     - moderate (if it held)
     - None needed. The top offers the two slots' beats in turn and a beat
       moves only with its slot's ready. The specification now says so.
     - Slots run, third part (the top pair and the lone core's hold sweep).
   * - The iteration cap allows one iteration a tick, but a codeblock may
       wait for its partner's iteration boundary, up to one iteration, before
       its first pass, so with one or two ticks left its record can come
       after its deadline.
     - moderate
     - The wait for the partner's boundary predates this change, and the
       hold adds at most 127 cycles. The interface specification now says
       that the cap counts decoding only and gives both waits.
     - Not tested: no run sends a near-deadline codeblock to a core whose
       other slot is in mid-iteration.
   * - Read as waiting for the partner to make a pass, a codeblock beside a
       partner whose stop is pending, and that partner's next codeblock,
       could wait for each other for ever.
     - moderate (if it held)
     - None needed. A codeblock beside a slot with iterations left starts at
       that slot's iteration boundary without waiting for a pass of it. The
       specification now says so.
     - Slots run, third part, and the early run's pair across a stop, each
       trial with a cycle limit.
   * - The throughput text named rows 0 and 1 for the first loads and did
       not write out its sum.
     - minor
     - Corrected to the first two rows of the schedule, with the sum.
     - Workload run.
   * - "No word is read again before at least eight more passes" is false
       for a lone slot at R = 4, where a C2V word is read again after three
       passes of its own.
     - minor
     - None needed for the hazard: those passes are at least 16 cycles long,
       which leaves room for the four accesses of each.
     - Rows run (R = 4 alone at eight lifting sizes, bit-exact).
   * - With different R in a core's two slots the slots are not in step, and
       a short codeblock waits up to an iteration at each change.
     - minor
     - The specification claims step only for equal R. The throughput goal
       is at one Z and R.
     - None; no limit is set for mixed R.
   * - The workload run's parameters were not given.
     - minor
     - The specification's Throughput section states them.
     - Workload run.
   * - The core's load port has no stated behaviour in reset, and its ready
       may be high while rst_core_n is low.
     - minor
     - None needed. The port lies inside the top, whose load contexts are
       reset by a copy of the same registered reset, taken at the same edge,
       and offer nothing while it acts.
     - Reset run (rst_core_n in mid traffic, an ingress word offered in the
       first cycle after it).
