Interface specification
=======================

This page gives everything that can be seen at the ports and registers of
``ldpc_top`` and ``ldpc_core``, fully enough to verify the decoder from. The
decoding itself is defined in the specification (``doc/architecture.rst``),
and the reference model follows it bit for bit.

Top-level ports
---------------

================== ===== ======== ==========================================
port               dir   clock    meaning
================== ===== ======== ==========================================
clk_core           in             core clock, 980 ps (940 ps final)
clk_ctrl           in             control clock, clk_core divided by two
rst_core_n         in    clk_core synchronous reset of the codeblock path
rst_ctrl_n         in    clk_ctrl synchronous reset of the register file
irq                out   clk_ctrl interrupt, high while an enabled cause is set
ing_valid          in    clk_core ingress word valid
ing_ready          out   clk_core ingress word accepted
ing_llr[95:0]      in    clk_core 16 LLRs, LLR i in bits 6i+5:6i
ing_sop            in    clk_core first word of a codeblock
ing_eop            in    clk_core last word of a codeblock
ing_desc[47:0]     in    clk_core descriptor, read with the first word
egr_valid          out   clk_core egress beat valid
egr_ready          in    clk_core egress beat accepted
egr_data[127:0]    out   clk_core decoded bits
egr_sop            out   clk_core first beat of a record
egr_eop            out   clk_core last beat of a record
egr_status[15:0]   out   clk_core record status, the same on every beat
s_axi_*            both  clk_ctrl AXI4-Lite slave, 12-bit address, 32-bit data
scan_in[7:0]       in             scan chain inputs
scan_out[7:0]      out            scan chain outputs
scan_en            in             scan shift enable
test_mode          in             test mode, opens the clock gates
================== ===== ======== ==========================================

The AXI4-Lite ports are s_axi_awvalid, s_axi_awready, s_axi_awaddr[11:0],
s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0],
s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0], s_axi_arvalid, s_axi_arready,
s_axi_araddr[11:0], s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0] and
s_axi_rresp[1:0]. The protection signals are not used and are not ports.

Every valid/ready port transfers on a rising edge of its clock where both are
high. A valid, once high, stays high with its data unchanged until the
transfer. The decoder never waits for a ready before raising its own valid.

In the RTL the scan outputs are driven low. Scan chains are stitched in the
layout, and scan_en and test_mode are held low in the func mode.

Ingress
-------

A codeblock is a sequence of words from one with ing_sop high to one with
ing_eop high. Its descriptor is read from ing_desc with the first word.
ing_sop is read only on the first word of a codeblock and is ignored on its
other words.

=========== =====================================================================
bits        field
=========== =====================================================================
6:0         lifting size Z, one of the 5G NR lifting sizes from 3 to 96
12:7        active rows R, 4 to 42
16:13       iteration limit, 1 to 15 (0 is taken as 1)
22:17       codeblock id, 0 to 63
23          reserved, write 0
47:24       deadline, in ticks of the time base
=========== =====================================================================

The codeblock carries the LLRs of columns 2 to 9 + R, column by column. Each
column is sent as ``W = ceil(Z/16)`` words, and LLR i of word k of a column is
variable ``16k + i`` of that column. LLR positions at or above Z are ignored.
A codeblock therefore has exactly ``(R + 8) W`` words.

The decoder drops a codeblock, counting it in CNT_DROPPED and setting
IRQ_STATUS.DROPPED, when:

* its descriptor has an invalid lifting size or row count (Z = 2 is invalid,
  since its 20 bits cannot hold a CRC24B);
* ing_eop comes before the last word, or the last word lacks ing_eop (words
  are then discarded up to and including the next ing_eop);
* its id is open and not waiting for a retransmission (a duplicate).

A dropped codeblock's words are all accepted and discarded. A word without
ing_sop while no codeblock is open is discarded too.

ing_ready is low while rst_core_n is asserted. It is also low on every first
word, duplicates included, while all 18 deferral slots are in use, and then
rises when a slot is freed.
Within a codeblock, and on a first word while a deferral slot is free, the
decoder may lower ing_ready for at most 32 cycles in a row.

Time base and deadlines
~~~~~~~~~~~~~~~~~~~~~~~

The time base counts ticks of 1,024 core cycles (about 1 us) in 24 bits, from
0 at the end of the core reset, and wraps. TIME reads it. A deadline D has
``remaining = (D - now)`` taken as a signed 24-bit number, and has passed
when ``remaining <= 0``. Deadlines reach about 8 s ahead, beyond any
service-link round trip.

Egress
------

Each decoded codeblock gives one record of ``ceil(10Z/128)`` beats. Bit i of
beat k is decoded bit ``128k + i`` of the codeblock, where the decoded bits
are columns 0 to 9 of the codeblock, variable 0 first. Bits at or above 10Z in
the last beat are 0. A codeblock whose deadline passes while it is deferred
gives a record of one beat with data 0 instead, whose status holds only the
id and the expired bit (its other bits are 0).

=========== ======================================================================
bits        egr_status field
=========== ======================================================================
5:0         codeblock id
6           ack: CRC24B over the 10Z decoded bits checks (the last 24 bits are
            the parity). 0 is a NACK.
7           expired: the deadline had passed when the record was made
8           early: decoding stopped by early termination
12:9        iterations run (0 in an expiry record)
14:13       core that decoded it
15          retransmission: the codeblock arrived while its id was waiting
=========== ======================================================================

CRC24B is the polynomial of 3GPP TS 38.212 section 5.1 (gCRC24B), with a zero
initial value and no final inversion. Note that the standard attaches CRC24B
to a codeblock only when a transport block is segmented; this decoder checks
it on every codeblock, so the sender must attach it to each one.

Records leave in the order in which codeblocks finish. When two cores finish
together, the order between their records is free. An expiry record takes
its place in the same order as the decoded records, at the cycle in which the
deadline is found passed, so the records of one id leave in the order of its
attempts.

Open-codeblock table
--------------------

Each codeblock id is in one of five states.

============ ================================================================
state        meaning
============ ================================================================
free         the id is not in use
arriving     its words are being written to a deferral slot
deferred     it is complete in its deferral slot and waits for dispatch
decoding     it is loading, decoding, being read out or being collected
waiting      it was NACKed and waits for a retransmission until its deadline
============ ================================================================

============================ ============== ==================================
event                        from           outcome
============================ ============== ==================================
first word                   free           arriving, deadline from descriptor
first word (retransmission)  waiting        arriving, new deadline, status bit
                                            15 set on its record
first word (duplicate)       arriving,      dropped, state unchanged
                             deferred,
                             decoding
last word                    arriving       deferred (or free if dropped)
dispatch                     deferred       decoding
decode done, ack             decoding       free, CNT_ACK
decode done, NACK            decoding       waiting, CNT_NACK, IRQ NACK; free
                                            instead if the deadline has passed
deadline passes              deferred       free, expiry record, CNT_EXPIRED,
                                            IRQ EXPIRED
deadline passes              waiting        free, CNT_EXPIRED, IRQ EXPIRED
deadline passes              arriving,      no change; checked again when
                             decoding       deferred, or at decode done
============================ ============== ==================================

A passed deadline takes effect when the expiry scan reaches its id. The scan
visits one id a cycle, which makes 64 cycles a round while the table port is
free, and longer while a full record queue holds back an expiry record. Until
then the id keeps its state, and an arrival for a waiting id is taken as a
retransmission (status bit 15 and CNT_RETX).

A retransmission that is dropped for a framing error leaves its id free. A
retransmission is decoded afresh from its own LLRs. A retransmission that
meets its first attempt still decoding is a duplicate, and is dropped. With
all 64 ids open, every arrival for an id that is not waiting is a duplicate.
An arrival for a waiting id is a retransmission and is taken whatever the
other ids hold, so a full table never keeps out the retransmissions that
would free it.

Dispatch
~~~~~~~~

Among the deferred codeblocks, the one with the least remaining time goes
first (ties: the lower deferral slot). It goes to the lowest-numbered core
that has a free slot and holds its class, or else to the lowest-numbered empty
core. If no such slot is free it waits, and nothing passes it. In the small
class it takes with it the next deferred codeblock of the same Z and R in the
same order, when there is one. CONTROL.DISPATCH_EN at 0 holds all dispatch.

A deferred codeblock whose deadline has passed is never dispatched, even
before the expiry scan frees it. A small pair is dispatched only when both
codeblocks are still deferred and neither deadline has passed; otherwise the
pick is repeated. The remaining time for the cap is taken when the dispatch
is decided, which may be a few cycles before it takes effect. The arbiter's
pipeline and its priorities are given in the arbiter page
(``doc/arbiter.rst``).

The iteration cap of a dispatched codeblock is its iteration limit, lowered
to ``max(1, remaining >> CONTROL.ITER_SHIFT)`` when that is smaller. A pair
of Z = 96 codeblocks takes about 800 cycles an iteration, less than one tick,
so the reset value of ITER_SHIFT (0) allows one iteration a tick. The cap
counts decoding only. Before its first pass a codeblock may wait for the
other slot of its core, for up to one iteration of that slot (566 cycles at
R = 42 when it runs alone), and it may hold its second pass for up to 127
cycles (Sardonyx-LDPC specification, Pipeline).

Registers
---------

The register file is on clk_ctrl. Registers are 32 bits wide at word
addresses, and address bits 1:0 are ignored. Reads of other addresses return
0, writes to them are ignored, and every response is OKAY. Bits that no field
uses read 0. Counters count in clk_core, are cleared by
rst_core_n, and wrap. CNT_ACK and CNT_NACK count at decode done, when the
codeblock's record is queued, and not when it leaves at egress. Events in
adjacent core cycles are each counted.

======= ============ ====== ============ =========================================
address name         access reset        fields
======= ============ ====== ============ =========================================
0x000   ID           RO     0x4C445043
0x004   CONTROL      RW     0x00000003   0 DISPATCH_EN, 1 EARLY_TERM_EN,
                                         7:4 ITER_SHIFT
0x008   STATUS       RO                  4:0 free deferral slots, 14:8 open
                                         codeblocks, 23:16 busy core slots
                                         (bit 2c + s for core c, slot s)
0x00C   IRQ_STATUS   W1C    0            0 NACK, 1 EXPIRED, 2 DROPPED
0x010   IRQ_ENABLE   RW     0            as IRQ_STATUS
0x014   TIME         RO                  23:0 time base
0x020   CNT_ARRIVED  RO     0            codeblocks that arrived whole and
                                         were deferred (not those dropped)
0x024   CNT_ACK      RO     0            records with ack
0x028   CNT_NACK     RO     0            decoded records without ack
0x02C   CNT_EXPIRED  RO     0            deadlines passed while deferred or
                                         waiting
0x030   CNT_DROPPED  RO     0            dropped codeblocks
0x034   CNT_RETX     RO     0            retransmissions that arrived whole and
                                         were deferred
======= ============ ====== ============ =========================================

irq is high while any bit of IRQ_STATUS & IRQ_ENABLE is 1. When a write of 1
to an IRQ_STATUS bit meets a new event for that bit, the bit stays 1. A
change of CONTROL applies to codeblocks dispatched after it. A write takes
effect only when s_axi_wstrb[0] is high. Every writable field lies in bits
7:0, and s_axi_wstrb[3:1] are ignored. Write address and
write data may arrive in either order, and reads and writes are served
independently, at most one of each at a time. A read and a write of one
address in one cycle return the old value.

Resets
------

rst_core_n is registered once at the top's input, and the whole codeblock
path is reset by that register, so the reset acts one cycle after the edge
at which rst_core_n is first sampled low, and ends one cycle after the edge
at which it is sampled high again. The reset clears the table, the deferral
slots, the cores, the collector, the egress, the time base and the counters.
Every open codeblock is dropped without a record, and these drops set no
interrupt cause. A record being sent is cut short without egr_eop.
ing_ready and egr_valid are low while the reset acts, that is from the
second edge with rst_core_n low to the first edge
after it is sampled high; a word taken at the first edge with rst_core_n low
belongs to a codeblock that the reset then drops. egr_sop and egr_eop are
low from the same edge until the first beat after the reset. The register file and irq
keep their state, and AXI4-Lite accesses go on; counters read 0.

rst_ctrl_n alone resets the register file: CONTROL and the interrupt
registers return to their reset values and irq goes low. The counters, which
count in clk_core, keep their values. s_axi_awready,
s_axi_wready and s_axi_arready are low and no response is given while it is
asserted. The codeblock path runs on, using the reset value of CONTROL.

After either reset ends, a transfer can be taken in the first cycle in which
the logic behind its port is out of reset: at the first clk_ctrl edge after
rst_ctrl_n is high for the AXI4-Lite slave, and at the second clk_core edge
after rst_core_n is high for ingress (a word offered in the first cycle
waits one cycle).

Core ports
----------

``ldpc_core`` has clk_core, rst_core_n (already registered in the top), the
scan ports, and these:

=================== ===== =====================================================
port                dir   meaning
=================== ===== =====================================================
cb_in_valid         in    load transfer valid
cb_in_ready[1:0]    out   bit s: a transfer for slot s can be taken
cb_in_llr[287:0]    in    one beat of 48 LLRs, lane i in bits 6i+5:6i
cb_in_desc[39:0]    in    transfer descriptor
cb_out_valid        out   read-out beat valid
cb_out_ready        in    read-out beat accepted
cb_out_bits[47:0]   out   hard decisions, lane i in bit i
cb_out_status[23:0] out   read-out beat status
=================== ===== =====================================================

A load transfer for slot s moves when cb_in_valid and cb_in_ready[s] are
high. The first transfer for a slot is a header, and the rest are beats.

=========== ===================================================================
bits        cb_in_desc field
=========== ===================================================================
0           slot
1           header (cb_in_llr is then ignored)
8:2         lifting size Z (header)
14:9        active rows R (header)
18:15       iteration cap of half 0, 1 to 15 (header)
24:19       id of the codeblock in half 0, or of the only one (header)
30:25       id of the codeblock in half 1, small class (header)
31          half 0 holds a codeblock (header)
32          half 1 holds a codeblock, small class (header)
33          early termination enabled (header)
37:34       iteration cap of half 1, small class (header)
39:38       reserved, 0
=========== ===================================================================

A header is taken only by a free slot. The beats follow in load order: for
each column of the load-order ROM that is at most 9 + R, half 0 and then half
1. In the large class lane i of half h is variable 2i + h of the column. In the
small class half h is the column of that half's codeblock, lane i variable i,
and an empty half is sent as zeros. Lanes at or above N are 0.

=========== ===================================================================
bits        cb_out_status field
=========== ===================================================================
5:0         codeblock id
9:6         iterations run
10          stopped by early termination
11          first beat of the codeblock
12          last beat of the codeblock
13          half
20:14       lifting size Z
21          slot
23:22       reserved, 0
=========== ===================================================================

A codeblock's read-out beats are contiguous. In the large class they are
column 0 half 0, column 0 half 1, and so on to column 9 half 1, and lane i of
half h is variable 2i + h. In the small class they are columns 0 to 9 of one
half, lane i variable i. Lanes at or above N are undefined.
