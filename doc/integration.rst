Integration notes
=================

These notes are for the chip team that places ``ldpc_top`` on the payload's
baseband die. The ports and registers are specified in the interface
specification, and the block's outline and pins in the specification's
floorplan section.

Clocks and resets
-----------------

Drive clk_ctrl from clk_core through a divide-by-two whose output rises with
every second rising edge of clk_core. The block times every path between the
two clocks as a synchronous path. clk_ctrl must reach its pin of the block
no more than 20 ps earlier or 20 ps later than clk_core reaches its own.
Sign-off times the block's crossings between the two clocks with that 20 ps
added to each clock's own uncertainty, which the top's constraints hold as
an inter-clock uncertainty.
Both resets are synchronous and active low. Hold each asserted for at least
four cycles of its own clock, with its clock running. You can reset either
domain alone, with the outcomes that the interface specification gives.

The block's clock tree is deep. Each core's tree takes 310.1 to 312.2 ps
at SS from its clock pin, and the top's tree is balanced to that: the top's
registers that face the cores are clocked at a mean of 586 to 602 ps after
clk_core reaches the block's pin at SS, and 333 to 342 ps at FF, and each
core's port registers within 20.9 ps of them (``make clock-levels`` on the
layouts of run 019, which both revisions share but for one cell of the
top). clk_ctrl's registers are clocked within 4 ps of clk_core's on the
mean (the layout flow's figures). The port
budgets count from the mean arrival at the registers, so an abutting block
sees the block's ports as if clocked at that mean. The block's timing views
(``make views``) carry these latencies; they are written one corner a
session, from constraints without the inputs' driving cell.

Revisions
---------

Two revisions ship. The base revision runs clk_core at 980 ps and the final
revision at 940 ps, each with clk_ctrl at twice the period. ``make views``
writes each revision's GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and
constraints into ``build/views/980`` and ``build/views/940``; the second
also holds the ECO scripts and the count of instances that each round
changed. The constraints are standalone SDC with the revision's own
periods, one file a level and mode (``ldpc_core_func.sdc``,
``ldpc_core_shift.sdc``, ``ldpc_top_func.sdc`` and ``ldpc_top_shift.sdc``).
You can read them with the folder's netlists, SPEF and Liberty alone, without
any file of the project or of sign-off. They are written in OpenROAD from the
project's constraints on the revision's final netlists and SPEF, with the
clocks propagated, and each port budget counts from the clock pin of one
register (``-reference_pin``), the one nearest the mean arrival at SS, TT
and FF.

=============================== ====================== ======================
item                            base, 980 ps           final, 940 ps
=============================== ====================== ======================
clk_core / clk_ctrl period      980 / 1,960 ps         940 / 1,880 ps
ingress, outside the block      392 ps (40%)           376 ps (40%)
egress, outside the block       490 ps (50%)           470 ps (50%)
AXI4-Lite, outside the block    882 ps (45% of ctrl)   846 ps (45% of ctrl)
resets, outside the block       30% of their clock     30% of their clock
scan ports, outside the block   40% of their clock     40% of their clock
core ports, outside the core    input 294 ps (30%),    input 282 ps (30%),
                                output 490 ps (50%)    output 470 ps (50%)
clock insertion, core           310.1 to 312.2 ps SS   the same layout
top registers at the cores      586 to 602 ps SS,      the same layout but
                                333 to 342 ps FF       one cell
power, sign-off (TT workload)   core 113.6 mW; top     core 117.0 mW; top
                                529.8 mW with the      545.4 mW with the
                                cores                  cores
static IR drop, sign-off        core 0.31% VDD, 0.33%  core 0.33% VDD, 0.34%
                                VSS; top 1.30% VDD,    VSS; top 1.34% VDD,
                                1.33% VSS              1.37% VSS
ECO rounds                      none                   one a level: the core
                                                       none changed, the top
                                                       one cell's threshold
                                                       voltage
=============================== ====================== ======================

The figures come from runs 019 to 022 on the same layouts. Both levels
are signed off at 980 ps (run 020: core +60.2 ps setup, +7.5 ps hold; top
+40.0 ps setup, +6.3 ps hold). Neither level is signed off at 940 ps: the
core's run is open only on the frozen check, which cannot judge a round
that changed no instance, and the top's only on the levels check, which
reads the core's report (runs 021 and 022: core +21.4 ps setup, +7.5 ps
hold; top +11.4 ps setup, +6.3 ps hold; see the README). The drop is the static drop
over the die with ideal supplies at the top's M7 pins; the top's figure
includes the cores' current.

Rate dematcher
--------------

The rate dematcher abuts the ingress edge and must send each codeblock
column by column, with each column starting a new 96-bit word (the last word
of a column is padded). It sends columns 2 to 9 + R only, since the
decoder's first two columns are punctured. Limit the channel LLRs to
about 7.0 (28 in the 6-bit format). A check-to-variable message reaches at
most 7.25 (29), so a saturated LLR of the wrong sign on a column of degree 1
can never be corrected, and its codeblock then never stops early. The ingress budget is 40% of the
core clock period on both sides of the boundary.

CRC24B on every codeblock
-------------------------

The decoder checks CRC24B over the 10Z decoded bits of every codeblock and
reports ack from that check. Note that 3GPP TS 38.212 sections 5.2.2 and
7.2.1 attach CRC24B to a codeblock only when a transport block is segmented.
A transport block below 3,824 bits is one codeblock with a transport-block
CRC (CRC16 for those below 3,825 bits) and no CRC24B. The sender must
therefore attach CRC24B to each codeblock, or the MAC must ignore ack for
unsegmented transport blocks.

Interfaces across the die
-------------------------

The egress budget allows 50% of the core clock period outside the block, for
the route to the MAC interface across the die. The AXI4-Lite slave allows 45%
of the control clock period outside.

Scan
----

The block has 8 scan chains, each running through the top's own segment and
then through core 0 to core 3, 13,798 to 13,811 flops long. Chain 0 holds a
lockup latch where it passes from the control clock's flops to the core
clock's. Each scan flop has only an inverting output, so a chain inverts when
it holds an odd number of flops (chains 0 to 6 do, chain 7 does not). Drive scan_en and test_mode high for shift,
with both clocks at 100 MHz. Keep both low in functional operation.
