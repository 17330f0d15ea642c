Top: size, reset and dispatch paths
===================================

Run 003 left the top at -282 ps and 93,753 cells. Its failing ends were all
in the RTL, and the size was twice the specification's limit. Three RTL
changes followed, each placed with run 003's flow.

Changes
-------

* The front end's load contexts lost their four-beat queues (8 x 4 x 288
  flops): each core slot keeps one output register, and a read is issued only
  for a free register. The arbiter's earliest-deadline search makes one
  compare a cycle, and an id's expiry comes from a flag refreshed after each
  tick. The top fell from 93,753 to 48,724 cells, and the workload run from
  1,706.8 to 1,665.8 Mb/s.
* The codeblock path is reset from one register on rst_core_n, with a copy
  for each unit and one for each port gate, so no path runs from the reset
  port to an output or a core pin in one cycle.
* Every core output comes from a flop, and the dispatcher keeps each
  context's next read address in a register, so the core's ready reaches the
  read address through the grant alone.

Results
-------

=== ========= ============================================ ========= ========= ========
run commit    change                                       WNS ps    TNS ps    cells
=== ========= ============================================ ========= ========= ========
1   f31fd39   smaller front end, registered core reset     -146.9    -1,338    58,311
2   c3b7d03   core outputs from flops                      -126.9    -996      57,454
3   0ca41ed   registered read addresses in the dispatcher  +28.9     0         58,097
4   69d29a4   smaller arbiter and collector                +21.6     0         50,241
5   c3a1692   search steps in packed vectors               +20.9     0         49,981
=== ========= ============================================ ========= ========= ========

Cells are after placement. Hold before the tree was +9.6, +3.7 and +9.9 ps.
SLVT was 6.2% of the cells in run 3 and 5.8% in run 4, and the
placement's estimate of the static drop at SS 0.88% and 0.91%.

The ends of runs 1 and 2 were all one path, from ``u_core3/cb_in_ready[0]``
to ``u_front.u_defer_mem.a_word``, 17 levels after 500 um of wire::

   u_core3/cb_in_ready[0] (ldpc_core)      304.8
   ... 4 buffers, 17 cells of pick and address arithmetic, one FAx1 ...
   u_front.u_defer_mem.a_word[9]/D        1059.1
                                          -126.9   slack (VIOLATED)

Registering the next address took the adder off it, and run 3 meets with
+28.9 ps. The core itself placed at +55.9 ps at ``c3b7d03``.

Size
----

The sign-off's size check on run 3's netlist (signoff 1.6d, ``--only
size``) gave 49,079 logic cells for the top, against at most 48,000 (the
specification's 32,000 times 1.5): 2.2% over. Run 4 followed with a search of
two compares a cycle, the deferral records' fields behind their own clock
gates, and a collector that checks CRC24B on whole buffer words instead of
columns, and its netlist gives 41,443 logic cells, within the limit. The core
gives 71,697 against 75,000.

Unchecked
---------

The clock tree, routing and the full sign-off were not reached.
