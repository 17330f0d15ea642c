Both levels at 940 ps, placed
=============================

The final revision must reach 940 ps by timing ECO with at most 4% of each
level's instances changed. Before the RTL is frozen, each placed base level
was timed at 940 ps (``make time-940``, ``scripts/time_at_period.tcl``): the
same databases as run 005, the same constraints with the period at 940 ps
(setup uncertainty 28.2 ps), placement parasitics, slow corner, no clock
tree.

========= ========= ========== ======== ============ =========== ==============
level     commit    WNS ps     TNS ps   failing ends instances   4% allowance
========= ========= ========== ======== ============ =========== ==============
ldpc_core c3b7d03   +17.1      0        0            86,241      3,449
ldpc_top  0a4035a   -17.9      -126.7   23           63,310      2,532
========= ========= ========== ======== ============ =========== ==============

The top's 23 failing ends lie in five units, none of them a bus-wide group:

================================ ====== ========
unit                             ends   worst ps
================================ ====== ========
u_front.u_defer_mem              14     -17.9
u_front.u_arbiter                3      -2.4
u_counters.g_count               3      -2.2
u_front.u_dispatch               2      -7.0
u_core3 (a core's input pin)     1      -2.7
================================ ====== ========

At placement, the ECO would need a few tens of resized or added cells, far
below the allowance. The clock tree and routing will move these figures, so
the check is to be repeated on the routed base layouts.

The top's database at ``0a4035a`` is the one placed at ``c3a1692``: the
commit between them changed only the RTL text of the deadline compare, and
synthesis gave the same netlist, so the flow did not place it again.
