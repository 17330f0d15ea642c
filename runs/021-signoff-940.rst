Sign-off of the final revision's top at 940 ps
===============================================

This run continued in run 020's build folder (the layouts that ``make``
built from ``8305f22``, with the RTL, constraints and flow of ``90feb0a``)
at ``4576b6d``, which changes no RTL, constraint or flow file. It tried the
core's frozen check again, built the top's ECO round at 940 ps, and ran the
sign-off command on ldpc_top_940 to its end, then the project's own checks
that read the rounds' netlists and layouts.

The frozen check again
----------------------

``signoff run signoff/ldpc_core_940.toml --only frozen`` (signoff 1.6d) on
the core's round stopped as in runs 016 to 020::

  error run: frozen.start is the final layout itself

A configuration whose frozen start named the base's final database instead
of its DEF (a temporary file, not kept) stopped with ``incompatible
database schema revision 0.139 > 0.129``, as in runs 016 and 017. The
'tool:' row in ``signoff/pending`` stays.

The top's round
---------------

``make signoff-top-940 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` wrote
the core's round views again, one session a corner, ran sign-off's
parasitics check alone on the base top (about 25 minutes) and the top's
round 1 on that extraction (38 s)::

  eco: start setup_wns_ps 1.0
  eco: start hold_wns_ps 6.3
  eco: final setup_wns_ps 4.6
  eco: final hold_wns_ps 6.6
  eco count: changed 1 0.00%
  eco count: allowed 2595 4%

(the start figures on sign-off's extraction, the final on the flow's own
extraction of the round), as in run 019: one threshold-voltage swap of
64,890 instances. The round's GDS was written from its DEF.

ldpc_top_940
------------

``signoff/ldpc_top_940.toml`` with ``round=1`` and ``core_round=1``,
``-j 12``, ``--record``, alone on the machine, 2 h 8 min (its routing check
7,179 s)::

  SIGNOFF OPEN ldpc_top_940 (not signed off): 29 passed; open: levels

The levels check reads the core's report of the revision
(``build/signoff/ldpc_core_940/report.json``, run 020) and finds it OPEN,
open only on the core's frozen check, the 'tool:' row above. Every other
check passed: size (43,982 logic cells), bench (1,657.9 Mb/s, 2,464
cycles a codeblock a core), coverage (lines 99.95%, branches 99.47%),
mutants (28 of 30, control 19 of 20: the survivors 18, 20 and 100 of
``tb/README.rst``), frozen (6 of 6 items against the base top; its report counts one
cell resized and five nets rerouted), lvs, drc, electrical, clocks, sdc,
constrained, placement, grid, routing and goals (die 484,362 um2), among
the 29.

The slack check's worst paths by mode and corner (ps):

===== ====== ========= =======
mode  corner setup ps  hold ps
===== ====== ========= =======
func  SS     +11.4     +19.4
func  TT     +131.6    +11.5
func  FF     +185.8    +6.3
shift SS     +2,007.6  +19.4
shift TT     +2,058.4  +11.5
shift FF     +2,085.8  +6.3
===== ====== ========= =======

Power 545.4 mW with the four cores (TT, workload); static IR drop 1.34% on
VDD and 1.37% (9.6 mV) on VSS, at u_core0. ``--record`` wrote the
ldpc_top_940 rows of ``signoff.csv`` (setup 0.011419 ns, hold 0.006311 ns,
545.424 mW).

Own checks of the final revision
--------------------------------

``make`` with the revision's variables of ``own-checks-940`` (period 940
ps, the rounds' netlists and layouts), for the scan, reset and layout
checks:

- Scan shift: the core's 8 chains of 3,086 to 3,091 flops and the top's 8
  chains of up to 14,113 flops shift clean.
- Four-state reset: 3 control outputs of the core and 10 of the top known
  within two edges.
- Layout: core 48.2%, SLVT 6.6%; top 71.5%, channels 10.80 um, SLVT 18.2%,
  chip 8.5%, pins in order, 8 scan chains of 13,987 flops.

Flat timing, the clock levels and the IR comparison at 940 ps, sign-off's
frozen check with the base's netlists as its start
(``make frozen-netlist-940``) and the final revision's views (``make
views-940``) were started after these, but the machine was replaced
before their logs were read; their results are lost and none is used.

What was not run
----------------

- Flat timing, clock levels, the IR comparison, the netlist frozen check
  and the views of the final revision (above).
- A ``make signoff`` on a clean checkout, and release runs.
