Sardonyx-LDPC specification
===========================

Sardonyx-LDPC is a four-core 5G NR LDPC decoder for base graph 2 at lifting
sizes up to 96, built for a regenerative satellite payload in ASAP7. The
decoder has two levels. The core ``ldpc_core`` is hardened once and placed
four times (``u_core0`` to ``u_core3``). The top ``ldpc_top`` holds the
ingress packer, the deferral memory, the retransmission arbiter, the
dispatcher, the collector with its CRC24B check, the egress and the AXI4-Lite
register file. The base revision closes at 980 ps. The final revision reaches
940 ps by timing ECO on the routed databases.

What is seen at the ports and registers is given in the interface
specification (``doc/interface.rst``). This document describes how the design
works, and gives the numbers that the reference model, the RTL and the
testbench share.

Algorithm
---------

Decoding is layered offset min-sum with an offset of 0.5 and no scaling, as in
"Design and FPGA implementation of an efficient LDPC decoding system for the
5G-NR standard", section 2. Base graph 2 has 42 rows, 52 columns and 197
nonzero circulants, and every row has a degree from 3 to 10. A codeblock
carries K = 10Z information bits. Columns 0 and 1 are punctured, so the
channel delivers LLRs for columns 2 to 9 + R, where R is the number of active
rows (4 to 42). Active rows are base-graph rows 0 to R - 1. Throughput figures
count the K bits of each codeblock.

The shift of the circulant at row i and column j is V(i, j) mod Z, where V is
the value of 3GPP TS 38.212 table 5.3.2-3 for the set that contains Z.

Number formats
~~~~~~~~~~~~~~

Every value is two's complement with 2 fractional bits, so 1.0 is stored as 4.

============================== ======= =========================================
quantity                       bits    rule
============================== ======= =========================================
channel LLR                    6       positive means bit 0
posterior P                    8       saturates to -128 and 127
check-to-variable C2V          6       magnitude at most 31
variable-to-check V2C          8       saturates to -128 and 127
min-find input                 5       magnitude of V2C, clipped to 31
============================== ======= =========================================

One layer update, for a check row with columns c0 .. c(d-1) in schedule order
(position j from 0 to d - 1):

1. ``V2C_j = sat8(P_j - C2V_old_j)``.
2. ``m_j = min(|V2C_j|, 31)`` and ``s_j = 1`` when ``V2C_j < 0``.
3. ``min1`` is the least ``m_j``, ``idx`` the first position that holds it,
   and ``min2`` the least ``m_j`` over the other positions.
4. After the offset, ``min1' = max(min1 - 2, 0)`` and ``min2' = max(min2 - 2, 0)``.
5. ``C2V_new_j`` has magnitude ``min2'`` at ``j = idx`` and ``min1'``
   elsewhere, and is negative when the XOR of all ``s`` with ``s_j`` is 1.
6. ``P_j = sat8(V2C_j + C2V_new_j)``.

The compressed C2V of a check row is 24 bits: ``min1'`` in bits 4:0,
``min2'`` in bits 9:5, ``idx`` in bits 13:10 and ``s_0`` to ``s_9`` in bits
23:14 (positions at or above d are 0). The old C2V of a row in the first
iteration is 0.

The hard decision of a variable is 1 when its posterior is negative.

Iterations and early termination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An iteration is one pass over the active rows in schedule order. During an
iteration the decoder records two flags for each codeblock:

* a parity fault, when the XOR of the hard decisions read by a check row (the
  signs of the posteriors before that row's update) is 1 for any active row;
* a change, when any update gives a posterior whose hard decision differs from
  the one read.

After each iteration the codeblock stops when both flags are clear and early
termination is enabled, or when the iteration count equals its cap. A stop
for clear flags counts as early termination also in the iteration that
reaches the cap. Note that in the first iteration the punctured columns read
0, so a codeblock whose columns 0 and 1 are not all zero stops no earlier than
after its second iteration. The
decoded bits are the hard decisions of columns 0 to 9 in natural order. With
no change during the iteration, every check was satisfied by one hard-decision
vector, so a stop is taken only on a zero syndrome.

The reference model
~~~~~~~~~~~~~~~~~~~

``model/ldpc_model.py`` decodes exactly as above, one codeblock at a time,
with the layer order and column order of the generated schedule. Because the
core's interlocks make every read see the last write-back of its column, the
RTL gives the same bits, iteration counts and termination flags as this
sequential model, whatever the interleaving and stalls.

Schedule
--------

``scripts/gen_schedule.py`` reads base graph 2 and writes the schedule ROMs as
generated Verilog (``rtl/core/ldpc_sched_rom.v``,
``rtl/core/ldpc_layer_rom.v`` and ``rtl/top/ldpc_load_order_rom.v``). It
places rows 0 to 3 first and orders the remaining rows and each row's columns
to keep stalls small. With rows 0 to 3 first, the first read of columns 0 to
13 in an iteration lies in those rows at any R, and column 10 + i is read only
by row i.

Each circulant entry of the schedule (index 0 to 196, in schedule order)
holds:

============ ====== ===========================================================
field        bits   meaning
============ ====== ===========================================================
col          6      base-graph column
v            8 x 9  V(i, j) for the eight shift sets, set 0 in the low bits
pos          4      position in its row (0 to d - 1)
first        1      first circulant of this column in schedule order
last         1      last circulant of its row
============ ====== ===========================================================

The layer ROM holds, for each schedule position (0 to 41), the base-graph row,
the index of its first circulant entry and its degree. A row at or above R is
skipped. The load-order ROM lists the columns from 2 upwards in the order of
their first read, which is the order in which a core takes load beats.

The generator also simulates the core's pass timing and reports the cycles per
iteration at every lifting size. Those figures are the ones in the throughput
section.

Core
----

The core has 48 lanes and runs one beat a cycle. It holds two slots, A and
B, which interleave pass by pass. A pass is one row of one slot, and
takes two beats for each circulant, one on an even cycle and one on an odd
cycle. The two beats are the two halves of the circulant.

* Z from 50 to 96 (the large class): a slot holds one codeblock. Half 0 holds
  the even variables of each column and half 1 the odd ones, each Z/2 lanes
  wide (the odd-even decomposition of section 2.1 of the same paper). Half h of
  a circulant with shift S feeds check group ``h xor (S mod 2)``, with the
  cyclic shift ``ceil(S/2)`` for half 0 and ``floor(S/2)`` for half 1, over N =
  Z/2 lanes. Group 0 holds the even check rows and group 1 the odd ones.
* Z of 48 or less (the small class): a slot holds a pair of codeblocks of the
  same Z and R, one in each half, which run the same rows in lockstep. Each
  half has its own iteration cap, and the pair runs passes up to the larger
  cap of its occupied halves. Half h feeds group h, with
  the shift S mod Z over N = Z lanes. A half may be empty. When one codeblock
  of a pair stops, its half stops writing and the other runs on.

Lanes at or above N carry no data. They are ignored by termination and
read-out.

A core holds codeblocks of one class at a time. The dispatcher changes a
core's class only when both its slots are free.

Memories
~~~~~~~~

================= ============================ ========= =====================
memory            macros                       word      address
================= ============================ ========= =====================
posterior bank 0  3 fakeram_256x128            384 bits  slot x 52 + column
posterior bank 1  3 fakeram_256x128            384 bits  slot x 52 + column
check-to-variable 9 fakeram_256x128            1152 bits slot x 84 + 2 x layer
                                                         position + group
================= ============================ ========= =====================

Bank h holds half h. Lane i of a bank word holds bits ``8i+7:8i``. Lane i of
a C2V word holds bits ``24i+23:24i``. A half-column is stored rotated: lane i
holds variable ``(i + rho) mod N`` of the half, and a rotation table keeps rho
(6 bits) for each slot, column and half. A loaded half-column has rho = 0, and
a write-back leaves rho equal to the shift that its row used. Reading for a
row with shift k therefore rotates by ``(k - rho) mod N``, and the read-out of
decoded bits rotates by ``(N - rho) mod N``.

Pipeline
~~~~~~~~

============ ==============================================================
stage        work
============ ==============================================================
1            schedule ROM word, shift modulo Z, rotation table, bank address
2            posterior read, data registered at the macro pins
3 to 5       three-stage cyclic shifter: coarse, medium and fine steps
6            old C2V expanded, V2C computed and saved in the V2C buffer
7            min-find update of the group's accumulators
8            pass finalized: offset, new compressed C2V words
9            posterior = V2C + new C2V, saturated, into the register that
             drives the bank
============ ==============================================================

The shifter rotates N lanes, for any N from 2 to 48, with a left shift by the
difference and a right shift by N less the difference, each in three steps
(coarse by 16, medium by 4, fine by 1), and a lane mask that picks one of
the two, as in section 2.2 of the same paper.

The first write-back of a pass comes exactly 8 cycles after its last read,
and its write-backs follow one a cycle in read order. A pass is finalized in
the cycle in which its last beat enters the accumulators, and the stage-9
register drives the bank directly. A beat read on an even
cycle is therefore written on an odd one, and the reverse, so bank 0 is read
on even cycles and written on odd ones, and bank 1 the other way. No bank sees
a read and a write in one cycle.

Three interlocks hold reads, always for two cycles at a time:

1. A pass starts only when its write-back can begin 8 cycles after its last
   read without meeting the previous pass's write-backs. This matters when a
   short pass follows a long one.
2. A scoreboard keeps one pending bit for each slot and column, since the
   two halves of a column are always read and written as a pair. The bit is
   set when the column is read and cleared two cycles before the write edge
   of its second half, also when that write is suppressed. A read of a
   pending column waits. The rotation lookup is made in the cycle before the
   read, after the write-back that released it, so a read that goes ahead
   always sees that write-back's rotation.
3. In a slot's first iteration, the first read of each column from 2 upwards
   takes its two beats from the slot's load buffer instead of the banks, and
   waits until they have arrived. Columns 0 and 1 read zeros.

Each slot has its own load buffer and its own ready on the load port, so a
slot's beats never wait behind the other slot's. The top offers the two
slots' beats in turn, one a cycle when both have one, and a beat moves only
with its slot's ready high. Each load context has two output registers,
which returns fill in turn and the core empties in the same turn. A context
issues a read of the deferral memory only while one of them is free for the
return, which comes 4 cycles after the read, so up to two reads are in
flight and the shared read pipeline never waits for a core. The two slots' passes alternate, so a slot
that waits for a load beat also holds the other slot's next pass. The beats
come from the deferral memory, which nothing in the core holds, so such a
wait always ends.

The two slots run the same row one after the other. The core keeps them so
with the rule below, which it applies in every cycle in which a new
codeblock could make its first or its second pass, not once when its header
is taken. A slot has iterations left while it decodes and has not made the
last pass of the iteration that reaches its cap. A slot whose iteration has
ended but whose stop decision is not yet known still has iterations left.

* Beside a slot with iterations left, a new codeblock makes its first pass
  when that slot's next pass is the first of an iteration, or between that
  slot's first and second passes of an iteration. It does not wait for that
  slot to make a pass.
* Beside a slot with no iteration left (free, reading out, or past the last
  pass of its cap), a new codeblock makes its first pass at once. It then
  holds its second pass until the other slot's next codeblock has made its
  first pass, or for at most 127 cycles while the other slot has no
  iteration left, so that two codeblocks that end together also start
  together.
* A new codeblock's first pass is picked ahead of the other slot's next
  pass, a read-out pass included.

With equal R and equal iteration counts the slots then stay in step and end
together, and a pass follows one of the same degree, or one after a row of a
higher degree in schedule order, which the generator keeps rare. Two slots that ran
one iteration apart would each run an iteration alone at every change of
codeblocks. The start rule only decides when a pass is made: every codeblock
runs its rows in schedule order from row 0 in every iteration, so its
decoded bits, iteration count and flags do not depend on the other slot.

Each pass reads its two old C2V words (one a group) at its start. Its two
new words wait in a write buffer and are written in cycles in which no C2V
read is made. A pass of at least 6 cycles leaves room for its four accesses,
and no word is read again before at least eight more passes.

When a slot's iteration ends, its next pass may start before the termination
decision is known. If the codeblock then stops, the write-backs of that pass
are suppressed, and its reads changed nothing else. The rotation table is
updated at write-back for this reason.

Read-out
~~~~~~~~

When a slot's codeblocks have stopped and every write-back of the slot is
done, a read-out pass reads columns 0 to 9 through the shifter with the
inverse rotation. In the large class it reads both halves of each column (20
beats). In the small class it reads one codeblock's half (10 beats, on that
half's cycles), and then the other's. Each beat's 48 hard decisions go to the
output buffer and leave on ``cb_out``. A slot is free again when its last
beat has left.

Every output of the core comes straight from a register: cb_in_ready is
computed from the slot's next state, and the read-out leaves through a head
register in front of the output buffer. The top's long wires to the core pins
then start at a flop.

Top
---

================ =============================================================
unit             work
================ =============================================================
ingress packer   takes 16 LLRs a cycle and builds 288-bit beats
deferral memory  8 fakeram7_256x256 holding 18 slots of 113 words
arbiter          64-entry open-codeblock table, earliest-deadline-first
                 dispatch, iteration cap, deadline expiry
dispatcher       a load context for each of the eight core slots, served by
                 one read pipeline at one beat a cycle, in load order, with
                 up to two reads of each context in flight
collector        natural-order decoded bits, 2 fakeram7_64x256, CRC24B
egress           128-bit records with status
register file    AXI4-Lite slave, configuration, counters, interrupt
================ =============================================================

Deferral memory
~~~~~~~~~~~~~~~

The eight macros form one space of 2,048 words of 256 bits, word g in macro
``g mod 8`` at address ``g / 8``, so that two consecutive words lie in two
macros. Deferral slot s (0 to 17) starts at word 113 s. Beat b of a codeblock fills bits ``288b`` to ``288b + 287`` of its
slot, so it starts in word ``b + floor(b/8)`` at bit ``32 (b mod 8)`` and
spans two words, which are read together in one cycle. The macros have no
write mask, so the ingress side assembles each word in order, with a carry
register for the part of a beat that runs into the next word, and writes
every word once and whole. Beat b is column ``2 + b / H`` and half ``b mod H``, with H =
2 in the large class and 1 in the small class.

Arbiter
~~~~~~~

The arbiter tracks each codeblock id (0 to 63) through the states free,
arriving, deferred, decoding and waiting. A codeblock is dispatched to a core
slot by earliest deadline first, among those fully arrived, and the head of
that order waits for a slot of its class rather than being passed. In the
small class the head is paired with the next deferred codeblock of the same Z
and R in deadline order, when there is one.
The iteration cap is the descriptor's limit, lowered as the deadline nears.

The table's messages, and the arbiter pipeline that reads the table and writes
it later, are model-checked in Murphi (``model/murphi``, run by ``make
model``). The arbiter page (``doc/arbiter.rst``) gives the pipeline, its
priorities and what the models found, and the interface specification states
the outcomes that are seen at the ports.

Collector and CRC
~~~~~~~~~~~~~~~~~

The collector takes one read-out beat a cycle from one core at a time, and
keeps the grant for a whole codeblock. It puts the bits in natural order
(interleaving the even and odd halves in the large class), checks CRC24B over
all K bits, and stores the codeblock in one of 32 buffers of 1,024 bits.

Throughput
----------

At Z = 96 and R = 42 a slot needs 394 beats an iteration, and the two slots of
a core interleave, so a pair of codeblocks takes at least 788 cycles an
iteration. Six iterations and a 20-beat read-out for each codeblock give
2,384 cycles a codeblock a core. The specification's goal of 1,575 Mb/s over
four cores at 980 ps allows 2,488 cycles, which leaves 104 cycles a codeblock
(17 an iteration) for holds and turnaround. A small codeblock with no
deferred partner of the same Z and R runs with the other half of its slot
empty, and takes two cycles a circulant, as a large codeblock does. The
generator's figures for the
schedule as built, with the holds of the interlocks, are in the decoding
schedule page (Cycles per iteration): 401 cycles a slot-iteration at R = 42.

A pair of slots that end together then starts its next codeblocks about 76
cycles after its last pass (the last write-backs, two 20-beat read-outs,
the records leaving the core and the next headers). Its first iteration
takes about 52 cycles more than the others, because the first two rows of
the schedule read 22 loaded beats a slot, and a load context, with two reads
in flight, gives a beat every 2.5 cycles. A codeblock then takes about
(6 x 802 + 76 + 52) / 2 = 2,470 cycles a core. The workload run of the
testbench measures the figure over a steady state: 96 codeblocks of Z = 96
and R = 42 with an iteration limit of 6, early termination off, deadlines
far ahead and egr_ready high, sent at the full ingress rate, timed from
record 24 to record 88. It fails above 2,488 cycles.

Size
----

The requirements estimate 25,000 cells a core and 16,000 for the top's own
logic. The first synthesis of the core (commit ``d6dfe1d``) gave 73,571
cells, 25,568 of them registers, since the plan's own registers already come
to about 25,000 flops: the V2C buffer, the old and new C2V words, the
accumulators, the pipeline, the rotation table and the scoreboard. The core's
planned size is therefore about 72,000 cells (71,697 logic cells at commit
``c3b7d03``), within the 75,000 that the specification's limit of 50,000
allows in the netlist. The lanes stay at 48: a lifting size of 96 needs at
least 48 lanes for two beats a circulant, and more lanes buy nothing at Z = 96
and break the 384-bit bank word.

The first synthesis of the top (commit ``8f1220d``) gave 93,753 cells, most
of them in queues of load beats that the dispatcher did not need. With one
output register for each core slot, a search that makes one or two compares
a cycle, and a collector that checks CRC24B on whole buffer words, the top's
own logic is about 41,500 cells (commit ``69d29a4``), within the 48,000 that
its limit of 32,000 allows.

Floorplan
---------

The core
~~~~~~~~

The core is a 3:2 rectangle with its long side north to south, at 48%
utilization (cells, taps and macros over the core area), routed on M1 to M6.
Its size follows from the first synthesis: about 14,400 um2 of cells once the
flops are scan flops, and 21,067 um2 of memories (15 macros of 16.72 x 84
um). The clock tree, timing repair and taps add about 10% to the cells by
the routed layout, so the outline is sized for 1.10 times the scan
netlist's cells and the memories at 48%: a core of about 225 x 337 um,
larger than the plan's 205 x 308 um because the V2C buffer alone holds about
9,800 flops. On the site and row grid the core area is 224.64 x 336.96 um
and the die 226.80 x 339.12 um (76,912 um2), and the routed core fills it to
48.0% (run 014). The routed core holds only 176 hold buffers: the memories
are clocked ahead of the registers, and the scan chains are stitched again
after the clock tree, leaf by leaf.

The core is lane-sliced in three bands, north to south, each holding a
16-lane group and its five memories: one macro of each posterior bank and
three C2V macros. The memories stand at the band's west and east edges,
mirrored so that their pins (all on one M4 edge) face the lane slice between
them, with a 4.32 um pin-escape channel beside every pin edge. The three
bands need 3 x (84 + 3.24) um and the north strip at least 30 um, 292 um in
all, so they fit the 336.96 um height. Each band stands on a row where the
memories' M4 pins meet the M4 tracks. The control, the schedule ROMs and the
ports sit in the strip along the north edge, where the load and read-out
ports face the top.

The top
~~~~~~~

The top is a comb of 942.19 x 514.08 um (484,360 um2; core area 940.03 x
511.92 um), routed to M7. The four cores stand in a row along the south
edge, west to east, with plain channels of 10.8 um between them, within the
12 um that the specification allows. Each core's origin lies on the 0.432 um
grid on which the sites meet the M5 tracks, so the cores' M5 pins lie on the
top's tracks, and on the current core width the channels come out at 10.80
um. A band of 162
um along the north edge holds the top's logic and memories under its pins:
the eight deferral memories and the packer under the ingress pins at the
west, the collector's two memories, the CRC and the egress under the egress
pins in the middle, and the arbiter and the AXI4-Lite slave under their pins
at the east. The band is deep enough for the deferral memories (84 um) and for
the load and read-out buses of the four cores, about 1,700 wires that run east
to west. Every wide interface sits on the north edge, west to east in the
rate dematcher's order: ingress, egress, AXI4-Lite.

Port budgets
~~~~~~~~~~~~

The core's port budgets follow from the top's floorplan. A top register that
drives a core pin lies at most about 280 um of wire away, about 170 ps at SS,
so with its clock-to-output and the skew between levels an input arrives at
about 27% of the period, and is budgeted at 30%. The collector, up to about
500 um from core 0 or core 3, takes the read-out through a four-way select,
so the core's outputs get 50%.

The core's clock insertion delay is budgeted at 330 ps at SS, from its
clock pin to its registers. The first estimate was 200 ps, but the tree that
the core needs for 24,724 sinks, about nine in ten of them behind 178 clock gates
(57 from synthesis and the copies that give a gate one for each band of its
registers), has six buffer
levels ahead of the gates and two or three behind them, and takes 310 ps to
the registers behind the ports in the core's slow view (run 014). The
budget is that figure with 20 ps for the spread between layouts. The port
budgets above count from the mean clock arrival at the port's registers,
so the insertion does not enter them. The top's tree clocks each core's pin
ahead of the top's own registers by the insertion that the core's view
reports for its port registers, so the top's registers are clocked at
about 655 ps at SS, and a core's pin gets delay buffers until its port
registers are within 8 ps of the top registers facing them. The skew
between the levels at the port registers is held to 30 ps at SS and FF.

Power
~~~~~

The core's grid runs on M1 to M6: M1 and M2 rails, M5 straps at a 3.24 um
pitch over the whole core that join the memories' M4 stripes, and M6 straps
that carry the supply pins. The kit's 5.4 um M5 pitch gave an estimated 1.18%
drop at SS in the placed core, over its 0.9% share, and 3.24 um gave 0.75%.
The top adds M7 straps over the die and joins the cores' M6 pins. The
specification's 3% a rail is shared out as 1.0% in the core and 2.0% in the
top, and the base revision aims at 0.9% and 1.8% to leave room for the final
revision's faster clock.

Clocks, resets and modes
------------------------

=========== ======================= =============================================
clock       period (base, final)    reaches
=========== ======================= =============================================
clk_core    0.980 ns, 0.940 ns      cores and the whole codeblock path
clk_ctrl    1.960 ns, 1.880 ns      AXI4-Lite slave and register file
=========== ======================= =============================================

clk_ctrl is clk_core divided by two upstream, and its rising edges are aligned
with every second rising edge of clk_core. Paths between the two are timed as
synchronous paths, with up to 20 ps between the two clock pins, early or
late, on top of each clock's own uncertainty. A core-clock event that the control clock must see is held
for two core cycles. Resets are synchronous and active low, one for each
domain. rst_core_n is registered once at the top's input, and the cores, the
front end and the back end are all reset by the registered copy, so no path
runs from the reset port to an output in one cycle.

In the func mode both clocks run at speed. In the shift mode scan_en and
test_mode are high and both clocks run at 10 ns. Every flop is scanned, with
8 chains in each core and 8 top-level chains. Clock gates are the kit's ICG
cell behind the wrapper ``ldpc_clock_gate``, with the test enable tied to
test_mode.

The final revision
~~~~~~~~~~~~~~~~~~

The final revision reaches 940 ps by timing ECO rounds on the base's routed
databases. A round may resize cells, swap their threshold voltage and add
buffers, hold repair included; the netlist's function, the floorplan, the
pins, the memories, the power grid and the clock tree stay as the base
built them, and so do the base's RTL and scripts. A round changes at most
4% of a level's instances (fill and taps aside), keeps SLVT at most 28% of
the level's cells, is proved equivalent to the frozen RTL and is signed off
under the base's limits with the faster clocks. The core's rounds come
first; the top's rounds then read the core's views of its last round.

The base was closed with enough margin that both levels meet 940 ps on
sign-off's own extraction of the base, so the first round of each level
changes nothing, and the final revision's layouts are the base's.
