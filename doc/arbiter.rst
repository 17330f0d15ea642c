Arbiter
=======

The arbiter owns the open-codeblock table and decides which deferred
codeblock goes to which core slot. Every change to its tables is made by one
of two mechanisms. Table events (decode done, ingress words, expiry) are
single-cycle read-modify-write operations, one per cycle, through one table
port. Dispatch is a pipeline that reads a snapshot of the deferral slots,
places the pick, and then writes the table through the same port. This page
gives the pipeline as it was model-checked in Murphi, so that you can build
the RTL from it cycle by cycle. The table's states and messages are those of
the interface specification, sections "Open-codeblock table" and "Dispatch".

Throughout, cycle t reads every register as it stands at the start of t, and
every write made in t is seen from t + 1 on.

State
-----

================== ======= ========================================= ==============================
table              entries fields                                    written by
================== ======= ========================================= ==============================
codeblock entries  64      state, deadline, passed flags, retx       table events, commit
deferral records   18      used, deferred, owner id, deadline, Z,    table events, commit, load done
                           R, iteration limit, passed flags
core slots         8       busy, id of each half, half present       commit, decode done
core class         4       small or large                            commit
================== ======= ========================================= ==============================

A deferral record is written in the same cycle as its entry, by the same
event, so the two never disagree at a cycle boundary. Stage 1 reads the
deferral records only. A core is empty when neither of its slots is busy,
which is derived from the slots, so the class register is written only at a
commit and never cleared.

Table port
----------

One event takes the port in each cycle, by this fixed priority. An event
that loses waits with its inputs held (the ingress lowers ing_ready, the
collector holds its done).

======== ======================= ======================================== =============================================
priority event                   reads                                    writes
======== ======================= ======================================== =============================================
1        decode done             entry of the id, its deadline            entry to free (ack, or deadline passed) or
                                                                          waiting (NACK), record queued, half reported,
                                                                          core slot free after its last half
2        first word              entry of the id, lowest free slot        free or waiting: entry to arriving, retx set
                                                                          if it was waiting, record allocated. Any other
                                                                          state: duplicate, nothing written
2        last word               entry of the open id                     entry to deferred, record marked deferred
2        framing drop            entry of the open id                     entry to free, record freed
3        expiry scan             entry under the scan pointer             deferred and passed: entry to free, record
                                                                          freed, expiry record queued. Waiting and
                                                                          passed: entry to free
4        dispatch commit         both picked records, deadlines           see stage 3
======== ======================= ======================================== =============================================

The three ingress events come from one word stream, so at most one of them is
present in a cycle. A first word takes the port only when a deferral slot is
free. Otherwise it waits with ing_ready low, duplicates included. The expiry
scan takes the port only when the entry under its pointer is deferred or
waiting with its deadline passed. For a deferred entry it also needs room in
the record queue. The pointer moves on in every cycle in which it has no work
or in which it wins the port, and stays put otherwise.

Load done, which the dispatcher signals after the last beat of a core slot has
been read from the deferral memory, frees the deferral records of that slot's
halves. It does not need the port. It writes only records whose owners are
decoding, which no event and no pick can touch, so it can share a cycle with
any event.

Dispatch pipeline
-----------------

A pick is one head, an optional partner, and the core slot chosen for them.
Only one pick is in flight. Stage 1 starts a new pick only in a cycle whose
start finds stages 2 and 3 empty, so one commit or cancel is followed by the
next pick in the next cycle.

======= =========== ============================================ ============================================
stage   cycle       reads                                        result
======= =========== ============================================ ============================================
1       t           deferral records, time base, DISPATCH_EN     head: the deferred record with the least
                                                                 remaining time whose deadline has not
                                                                 passed (ties: the lower slot). Partner, for
                                                                 a small head: the next such record with the
                                                                 same Z and R. Both slots and owner ids go to
                                                                 the stage-2 register
2       t + 1       core slots, core classes, time base,         target: the lowest core that is not empty,
                    CONTROL                                      holds the head's class and has a free slot
                                                                 (its lower free slot), else slot 0 of the
                                                                 lowest empty core. Iteration caps of both
                                                                 codeblocks. No target: the pick is cancelled
3       t + 2 and   port grant, the two picked deferral          with the port: commit, or cancel when a
        on          records, time base, DISPATCH_EN              check fails. Without the port: hold
======= =========== ============================================ ============================================

The commit check passes when, for the head and for the partner if there is
one, the deferral record is still used and deferred, its owner is the picked
id, and its deadline has not passed, and DISPATCH_EN is still 1. A commit
writes both entries to decoding, clears both deferred bits, marks the target
core slot busy with the two ids, writes the core's class, and hands the job
(ids, deferral slots, Z, R, caps, early-termination enable) to the
dispatcher. A failed check cancels the whole pick, partner included.

A pick is also cancelled, in whichever stage it is, by any table event that
writes the deferral record of its head or of its partner in the same cycle.
This covers a record that is freed and then allocated again while the pick
waits, which the commit check alone cannot see. The events that write a
record are first word (allocation), last word, framing drop and expiry. The
compare is a 5-bit equality of the event's slot with the pick's two slots.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

========================================== ===========================================
case                                       behaviour
========================================== ===========================================
stage 2 or 3 holds a pick                  stage 1 does not pick
stage 2 finds no core slot                 pick cancelled, stage 1 picks again at t + 2
stage 3 loses the port                     pick held in stage 3, check repeated at the
                                           next grant
event writes a held deferral record        pick cancelled in that cycle
head or partner failed the commit check    whole pick cancelled
decode done empties the target core while  commit goes ahead, class written by the
the pick waits                             commit
load done in the commit cycle              both go ahead
========================================== ===========================================

There is no bypass. Nothing that stage 2 decided can be invalidated before
the commit except by the cases above, because with one pick in flight no
other commit can take a core slot or change a class in the meantime, and a
core slot only ever becomes free behind the pick's back.

Stage 1 takes four cycles for each search. The snapshot cycle also compares
18 records down to 9 and then 5, the next cycle compares them down to 3 and
then 2, the third makes the last compare, and the result is taken in the
fourth. A small head searches twice, once for
itself and once for its partner. Deadlines are compared by the sign of their
difference, which orders any two that have not passed. The model holds stage
3 for as long as the port is busy, so it already checks picks that are older
than three cycles. The cancel on writes in every stage, the one-pick rule and
the commit check are kept, and the timing of the stages is free.

Each id and each used deferral record keeps two flags: deadline passed now,
and deadline passed after the next tick. A tick moves the second flag to the
first, and in the 64 cycles after it one id a cycle takes its second flag
from its deadline. The expiry scan, stage 1, the commit check and decode done
read these flags, and the expiry scan finds a deferred id's record by its
owner. The models take a deadline's passing as one event, so they cover these
flags as they cover any other timing of that event.

Records
-------

Decoded records and expiry records go into one queue in the order of the
events that make them (decode done and expiry scan), and the egress sends
them in that order. A decoded record needs a free collector buffer and a queue
entry. An expiry record needs a queue entry only. Two separate sources merged
at the egress can send a later attempt's expiry record ahead of the same id's
earlier decoded record.

Decisions
---------

=== ============================================================ ==================================
no. rule                                                         reason
=== ============================================================ ==================================
1   Stage 3 checks the deadline of both codeblocks, and stage 1  counterexample 2
    skips records whose deadline has passed.
2   A pair is committed whole or not at all, after the partner   counterexample 3
    is checked like the head.
3   The commit goes through the table port, last in priority.    counterexample 4
4   Any event that writes a deferral record cancels a pick that  counterexample 5
    holds it.
5   Every record goes through one ordered queue.                 counterexample 1
6   One pick in flight.                                          an earlier form of the model with
                                                                 a pick in every cycle passed too,
                                                                 but only through the port order.
                                                                 One pick every few cycles is far
                                                                 above the need.
7   The commit checks the owner id of each record as well as     cheap, and safe against any
    the deferred bit.                                            longer stage 1 or 2
8   The class register is written at commit and never cleared.   no write conflict with decode done
9   Load done frees records outside the port.                    its records cannot be held
=== ============================================================ ==================================

The iteration cap is computed in stage 2 from the time base of that cycle. A
pick held in stage 3 keeps it, so its remaining time can be a tick older than
at the commit. Stage 2 reads ITER_SHIFT through a register of the core clock,
so a new value is used from the second core cycle after CONTROL changes.

What the models check
---------------------

``model/murphi/harq_table.m`` models the messages between ingress, table,
dispatcher, load engines, cores, collector and egress, each table step atomic.
``model/murphi/arbiter_pipeline.m`` models the arbiter cycle by cycle as
described on this page, with the ingress, the deadlines, the load engines,
the cores and the collector as free environment rules between clock edges.

=================== ======================================================== ==================
property            check                                                    models
=================== ======================================================== ==================
messages            a last word, framing drop, load done or decode done      both
                    that meets an unexpected state is an assertion failure
ownership           a used deferral record belongs to an arriving or         both
                    deferred entry in that slot, or to a decoding id whose
                    core slot is loading from it. Every decoding id is in
                    exactly one unreported half. No core holds two classes,
                    no core slot is taken twice
data                every record and every load carries the attempt (a       both
                    counter kept for checking only) that the table holds
                    for its id. A commit dispatches the attempt that stage
                    1 picked. A decoded record's retx bit is the attempt's,
                    and an expiry record's is 0
order               records of an id leave in attempt order, one for each    harq_table
                    attempt that was deferred, none for a dropped one
order               one record for each deferred attempt, made at decode     arbiter_pipeline
                    done or expiry, none for a dropped one
deadline            no codeblock is dispatched after its deadline passed     arbiter_pipeline
deadlock            from every reachable state a state with no open          both
                    codeblock and nothing pending can be reached (a Rumur
                    liveness property), and no state is stuck
=================== ======================================================== ==================

Sizes and run times
~~~~~~~~~~~~~~~~~~~

Both models are run with ``make model`` (the fragment
``model/murphi/model.mk``), which calls Rumur v2025.02.02 with deadlock
detection ``stuck`` and two checker threads, and fails on an error, a
missing ``rumur`` or a run longer than 300 s.

================== ====================================================== =========== ========
model              size                                                   states      time
================== ====================================================== =========== ========
harq_table         2 ids (symmetric), 2 deferral slots, 2 core slots,     1,888,293   37 s
                   record queue of 2, 2 owed records an id
arbiter_pipeline   2 ids, 2 deferral slots, 1 core of 2 slots, 2          4,777,236   180 s
                   deadline values, 1 large and 2 small shapes
================== ====================================================== =========== ========

What they leave out
~~~~~~~~~~~~~~~~~~~

* Codeblock length. A codeblock's first and last words may come in
  consecutive cycles, which is stricter than the real minimum of 12 words.
* Time as numbers. A deadline passes by a free environment step, and stays
  passed until the id's next first word. The wrap of the 24-bit time base,
  the cap value and ITER_SHIFT are not modelled.
* The scan pointer. The scan may visit any id in any cycle, which includes
  the real round-robin order. Fairness of the scan and of the commit against
  busy ports is not checked (the liveness property lets the environment go
  quiet).
* DISPATCH_EN, the counters, the interrupt and the registers.
* Invalid descriptors and words without ing_sop, which never reach the table.
* More than one core, more than two ids and more than two deferral slots.
  The choice between cores in stage 2 is therefore not exercised.
* The egress record queue in the pipeline model, where records are checked
  when they are made. Its order is checked in ``harq_table``.

Counterexamples
---------------

Each trace is the shortest that Rumur found for the design without the rule
named. The top-level scenarios made from them are in
``tests/cases/murphi_counterexamples.rst``.

1. **Expiry record ahead of an earlier decoded record** (rule 5). Id 0 is
   decoded with a NACK after its deadline passed, so it goes free and its
   decoded record waits in the collector queue. Id 0 arrives again, its new
   deadline passes while it is deferred, and the expiry record, sent on a
   path of its own, leaves first.
2. **Dispatch after the deadline passed** (rule 1). Id 0 is deferred and
   picked. Its deadline passes in the stage-2 cycle, before the scan reaches
   it, and stage 3 commits it.
3. **Partner expired between pick and commit** (rule 2). Ids 0 and 1 are
   small and are picked as a pair, head 0 in slot 1 and partner 1 in slot 0.
   The partner's deadline passes and the scan frees it in the stage-2 cycle.
   Stage 3 checks only the head and loads the freed slot as half 1.
4. **Expiry and commit in one cycle** (rule 3, or rule 1 alone). Without the
   deadline check at stage 3, and with the commit writing beside the port,
   the scan frees id 0 and queues its expiry record in the cycle in which
   stage 3 writes it to decoding.
5. **Same id, same slot, later attempt** (rule 4). Id 0 (large) is picked
   from slot 0 and reaches stage 3. Its deadline passes, and the port is busy
   for three cycles with the expiry of id 0 and the first and last word of a
   new id 0 codeblock, which is given slot 0 again.
   At the next grant slot 0 is deferred, owned by id 0 and not passed, so the
   commit check passes, and the new attempt is dispatched with the caps and
   placement computed for the old one. With a commit check that does not
   compare the owner id, a different id in the same slot passes too.
