The final revision from a clean checkout, with release runs
==========================================================

This run builds the final revision at 940 ps from a clean checkout of
``6e8c11b`` on a new machine, with its build folder empty, and runs
sign-off on both levels with the release bars::

  make signoff REVISIONS=940 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release

so that each sign-off run of the final revision is a release run
(``--release``: every check, nothing open, pending rows included). Make
rebuilt both base levels from synthesis to GDS, ran sign-off's extraction
of each, one ECO round a level, the core's views of its round, the core's
release run and then the top's. So that the run would fit a session,
side makes on the same build made the top's flow and extraction, the
top's round, sign-off's frozen check with the netlist start, the own
checks that need no sign-off report and the views, each named below where
it comes.

A first start of this run, on the machine before this one at ``979e5d9``,
stopped both 940 ps sign-off runs at once: make had no rule for the base's
final database, which round 1 reads (``No rule to make target
build/ldpc_core/6_final.odb``), because a working build had always held
it. ``7f451ad`` gives make that rule (the final stage writes the database
before the GDS), and ``make -n`` on an empty build folder now plans the
whole run. That machine was replaced before a second start ended; its logs
are lost and none of its figures are used here.

A first start of this run with ``SIGNOFF_FLAGS=--record`` was stopped by
hand in the core's placement, three minutes in, and started again with
``--release``; make redid the placement.

The rebuild
-----------

The core's flow ran from synthesis to GDS in about 6 minutes and its views
in 2; the top's flow (a side make, beside the core's extraction) in 16
minutes. ``make checksums`` lists the SHA-256 of both levels' synthesis
netlists, final netlists, DEFs and GDS files of both revisions, in
``runs/018-checksums.txt``. The flow's figures equal those of the layouts
that run 015 signed off: the core 81,640 cells, 48.0%, +52.6 ps setup and
+13.7 ps hold on the flow's extraction; the top 57,351 cells, 71.2%, +47.0
ps and +5.8 ps.

Sign-off's parasitics check alone extracted each base level: the core in
1,852 s (``-j 12``) and the top in 4,404 s (``-j 4``, a side make, beside
the core's extraction and then the core's release run).

The rounds
----------

Round 1 of each level on those extractions changed nothing, as in runs 016
and 017::

  eco: round 1 of ldpc_core at 940 ps
  eco: start setup_wns_ps 20.2
  eco: start hold_wns_ps 13.6
  eco: final setup_wns_ps 13.8
  eco: final hold_wns_ps 13.7
  eco count: changed 0 0.00%
  eco count: allowed 3266 4%
  eco count: verdict PASS

  eco: start setup_wns_ps 23.5
  eco: start hold_wns_ps 6.4
  eco: final setup_wns_ps 18.0
  eco: final hold_wns_ps 5.8
  eco count: changed 0 0.00%
  eco count: allowed 2294 4%
  eco count: verdict PASS

(the start figures on sign-off's extraction, the final on the flow's own
extraction of the round). The top's round ran in a side make (``make
eco-top``, 7 minutes) during the core's release run. Each round's DEF, GDS
and netlist equal the base's, byte for byte (``cmp``).

The core's release run
----------------------

``signoff/ldpc_core_940.toml``, ``-j 12``, 6,519 s (the top's extraction
ran beside it for its first hour)::

  ERROR frozen       0 of 1 items passed, 74 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  bench        15 of 15 items passed, 162 s
  PASS  coverage     3 of 3 items passed, 355 s
  PASS  mutants      2 of 2 items passed, 419 s
  PASS  equiv        6 of 6 items passed, 446 s
  PASS  rtl          6 of 6 items passed, 628 s
  PASS  lvs          7 of 7 items passed, 1168 s
  PASS  gatesim      24 of 24 items passed, 2354 s
  PASS  drc          3 of 3 items passed, 3001 s
  PASS  slack        36 of 36 items passed, 3049 s
  PASS  power        3 of 3 items passed, 3344 s
  PASS  ir           2 of 2 items passed, 4999 s
  PASS  routing      6 of 6 items passed, 6519 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_mbps=1736.5 bench_cycles=18232 synth_cells=71979 die_area_um2=76912 core_area_um2=75695 cell_area_um2=15089 wire_length_um=1.1021e+06 power_mw=112.43 period_ns=0.94 setup_slack_ns=0.020549 hold_slack_ns=0.013554 timed_endpoints=1.0349e+05 exceptions=4 excepted_endpoints=0
  SIGNOFF FAIL ldpc_core_940 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

Its report says ``"release": true``. Under the release bars every check but
frozen passes, with the figures of run 016: +20.5 ps setup at SS, +13.6 ps
hold at FF, 112.4 mW, drop 0.29% on VDD and 0.24% on VSS, 0 DRC markers,
lines 99.9% and branches 99.6% covered, mutants 30 of 30 and 20 of 20 in
control logic, the bench's workload at 940 ps 1,736.5 Mb/s. The record
check compared the figures with the rows of ``runs/signoff.csv`` and found
them equal. The frozen check, tried again with signoff 1.6d, stopped as
before on a start equal to the round's layout; a release run fails on it,
since nothing may be open.

The routing check took 3,470 s, against about 1,900 s in the base's
release run (run 017): one tile of the check ran for 68 minutes while the
top's extraction shared the machine, and was then checked again in
quarters.

Sign-off's frozen check with the netlist start
----------------------------------------------

``make frozen-netlist-940`` (a side make, during the top's release run)::

  PASS  frozen       4 of 4 items passed, 229 s
  SIGNOFF PARTIAL ldpc_core_940_netlist (not signed off): 1 passed; ...
  PASS  frozen       4 of 4 items passed, 616 s
  SIGNOFF PARTIAL ldpc_top_940_netlist (not signed off): 1 passed; ...

Each report gives ports, netlist, clock_tree and logic with 0 changes, and
cells_added, cells_removed and cells_resized of 0, at both levels. A
netlist start can show only those four kinds; pins, pin order and outline
stand on the own checks below. These runs are PARTIAL by their nature
(``--only frozen``) and sign nothing off.

The own checks
--------------

The own checks on the rounds' netlists and layouts that need no sign-off
report ran in a side make during the top's release run (``make -k`` with
the variables of ``make own-checks-940``), and each passed:

- scan shift: the core's eight chains (3,086 to 3,089 flops, 24,709 in
  all) and the top's eight through the four cores (13,798 to 13,811 flops,
  one lockup latch) shift clean;
- four-state reset: the core's 3 and the top's 10 control outputs are
  known within two rising edges;
- layout: core 48.0% routed, die 226.80 x 339.12 um, core 224.64 x 336.96
  um, every port on the north edge in order, SLVT 6.8% (5,567 of 81,640
  cells); top 71.2%, die 942.19 x 514.08 um, three channels of 10.80 um,
  every port on the north edge in order, SLVT 15.0%, whole chip 8.0%
  (30,895 of 383,911 cells);
- clock levels: insertion inside the core 314.9 to 318.0 ps at SS (budget
  330 ps); the core's port registers +5.8 to +21.5 ps from the top's at SS
  and +4.0 to +15.6 ps at FF (limit 30 ps).

``make views-940`` then wrote ``build/views/940`` (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and constraints of both levels, with
``eco/`` holding the round scripts and each round's change count).

Flat timing at 940 ps and the comparison of the IR drop with the plan's
margins read the top's 940 ps sign-off report, which this run did not
write, so they were not run here; run 016 ran them on the same layouts
(func +11.2 ps setup at SS, +5.8 ps hold at FF, both modes at every corner
passing). Nor did make reach its own last steps (``frozen-netlist-940``,
``own-checks-940``, ``views-940``), which the side makes above had run
on the same build.

The top's release run
---------------------

``signoff/ldpc_top_940.toml``, ``-j 12``, started at 16:04 once the
core's run had ended::

  ERROR frozen       0 of 1 items passed, 303 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  size         2 of 2 items passed, 137 s
  PASS  structure    7 of 7 items passed, 141 s
  PASS  bench        16 of 16 items passed, 193 s
  PASS  design       14 of 14 items passed, 197 s
  PASS  coverage     3 of 3 items passed, 306 s
  PASS  equiv        6 of 6 items passed, 411 s
  PASS  gatesim      24 of 24 items passed, 541 s
  PASS  rtl          7 of 7 items passed, 1120 s
  PASS  mutants      2 of 2 items passed, 1376 s
  PASS  grid         7 of 7 items passed, 2163 s
  PASS  electrical   13 of 13 items passed, 6131 s
  PASS  parasitics   3 of 3 items passed, 6152 s
  PASS  slack        36 of 36 items passed, 6158 s
  PASS  corners      11 of 11 items passed, 6162 s
  PASS  crossings    2 of 2 items passed, 6321 s
  PASS  drc          3 of 3 items passed, 8104 s
  PASS  lvs          7 of 7 items passed, 8380 s
  PASS  placement    4 of 4 items passed, 8604 s
  PASS  exceptions   3 of 3 items passed, 9813 s
  PASS  constrained  19 of 19 items passed, 9814 s
  PASS  clocks       16 of 16 items passed, 9814 s
  PASS  sdc          21 of 21 items passed, 9815 s
  PASS  power        4 of 4 items passed, 10830 s
        note: each ldpc_core counts with the 112.4 mW of its own run
  PASS  macros       15 of 15 items passed, 10832 s
  (ir, routing, levels, goals and record still running)

The run had not ended at 19:16, 3 h 12 min in, with the routing check
still in its tiles, and it was ended by the session's stop; the power
check's total was not read before then. Every check that had ended passed
but frozen. A release run fails if any check fails,
so its verdict could not have been PASS: frozen fails, and levels needs
the core's run to pass. A whole release run of the top at 940 ps is still
to be made; the top's whole run of run 016 on the same layout passed IR
(1.29% on VDD, 1.32% on VSS) and routing.

The slack check's reports give the top at 940 ps as in run 016: func
+32.2 ps setup at SS, +137.4 ps at TT and +189.4 ps at FF; hold +18.5 ps
at SS, +12.8 ps at TT and +6.4 ps at FF; the shift mode at 10 ns +4,193.7
ps setup at SS and the same hold.

Release 1.0
-----------

Release 1.0 is made from the runs of two clean checkouts, one a revision:
the base revision's release runs at 980 ps (run 017, ``bd9faae``: SIGNOFF
PASS at both levels) and the final revision's at 940 ps (this run,
``6e8c11b``). Both rebuilt the layouts that run 015 signed off, byte for
byte. The final revision is handed off from those layouts and is not
signed off: its release runs fail on the frozen check, which stays open as
a 'tool:' row at each level. The README names the release and what is open.
