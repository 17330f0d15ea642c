The base revision's release runs from a clean checkout, and the final revision's views
======================================================================================

This run makes the base revision's sign-off from one ``make signoff`` on a
clean checkout, as release runs, writes the final revision's hand-off
views, tries sign-off's frozen check again, and finds and fixes the cause
of the top's early sign-off failure.

The base revision from a clean checkout
---------------------------------------

A clean clone of ``bd9faae``, with its build folder empty, ran::

  make signoff REVISIONS=980 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release

so that each sign-off run of the base is a release run (``--release``: the
release bars, every check, nothing open). A first start without
``SIGNOFF_FLAGS`` was stopped five minutes into the core's run, before any
check had failed, and started again with the flag; the flow's stages were
already built and were not redone.

The flow rebuilt the core from synthesis to GDS in 2 min 30 s. Its
synthesis netlist and final DEF equal those of the layouts that run 015
signed off, byte for byte (``md5sum``); the top's follow below.

The core's release run (``signoff/ldpc_core.toml``, ``-j 10``, 62
minutes)::

  PASS  bench        15 of 15 items passed, 95 s
  PASS  mutants      2 of 2 items passed, 314 s
  PASS  lvs          7 of 7 items passed, 1091 s
  PASS  drc          3 of 3 items passed, 1754 s
  PASS  slack        36 of 36 items passed, 1780 s
  PASS  power        3 of 3 items passed, 1827 s
  PASS  ir           2 of 2 items passed, 2899 s
  PASS  routing      6 of 6 items passed, 3711 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_mbps=1665.6 bench_cycles=18232 synth_cells=71979 die_area_um2=76912 core_area_um2=75695 cell_area_um2=15089 wire_length_um=1.1021e+06 power_mw=109.15 period_ns=0.98 setup_slack_ns=0.059349 hold_slack_ns=0.013554 timed_endpoints=1.0349e+05 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says ``"release": true``. The figures are those of run 015:
+59.3 ps setup at SS, +13.6 ps hold at FF, 109.1 mW, 1,665.6 Mb/s.

The top's flow then rebuilt the top on the core's views in 10 min 30 s,
beside a CI trial. Its synthesis
netlist, final DEF, GDS, netlist and SPEF equal run 015's, byte for byte.
The top's release run (``signoff/ldpc_top.toml``, ``-j 10``, the machine
otherwise running a CI trial in its first 16 minutes; 3 h 5 min)::

  PASS  mutants      2 of 2 items passed, 1090 s
        note: survivor 18 (all): rtl/core/ldpc_shift_mod.v:23: ...
        note: survivor 20 (all): rtl/top/ldpc_earliest.v:20: ...
        note: survivor 99 (control): rtl/top/ldpc_load_context.v:236: ...
  PASS  power        4 of 4 items passed, 5213 s
        note: each ldpc_core counts with the 109.1 mW of its own run
  PASS  lvs          7 of 7 items passed, 5563 s
  PASS  slack        36 of 36 items passed, 6893 s
  PASS  ir           2 of 2 items passed, 8460 s
  PASS  drc          3 of 3 items passed, 8544 s
  PASS  routing      6 of 6 items passed, 11101 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_mbps=1665.6 bench_cycles=18232 synth_cells=41448 die_area_um2=4.8436e+05 core_area_um2=1.6041e+05 cell_area_um2=8948 wire_length_um=1.1951e+06 power_mw=509.98 period_ns=0.98 setup_slack_ns=0.050992 hold_slack_ns=0.006424 timed_endpoints=55100 exceptions=6 excepted_endpoints=40
  SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its report says ``"release": true``. The figures are those of run 015:
+51.0 ps setup, +6.4 ps hold, 510.0 mW with the four cores, drop 1.25% on
VDD and 1.28% on VSS (worst at u_core0), die 484,360 um2. The mutants
check, whole this time, caught 28 of 30 (93.3%, at least 85%) and 19 of 20
in control logic (95%, at least 70%); its three survivors are those that
``tb/README.rst`` lists with their reasons. Both release runs are the
runs of one ``make signoff`` on a clean checkout, so the base revision is
signed off at both levels with the release bars.

The own checks of the same make
-------------------------------

``make signoff`` then ran the own checks on the rebuilt layouts, with the
sign-off reports of those release runs; each passed:

- scan shift: the core's eight chains (3,086 to 3,089 flops, 24,709 in
  all) and the top's eight chains through the four cores (13,798 to
  13,811 flops, one lockup latch) shift clean;
- four-state reset: the core's 3 and the top's 10 control outputs are known
  within two rising edges;
- layout: core 48.0% routed, die 226.80 x 339.12 um (3:2), pins in order on
  the north edge, SLVT 6.8%; top 71.2%, three channels of at most 10.8 um,
  pins in order, SLVT 15.0%, whole chip 8.0%;
- flat timing at 980 ps across both levels, both modes, SS, TT and FF: func
  +30.0 ps setup at SS and +5.8 ps hold at FF (against the top's own +51.0
  and +6.4 ps), shift +1,898.4 ps setup and +5.8 ps hold;
- clock levels: insertion inside the core 314.9 to 318.0 ps at SS (budget
  330 ps); the core's port registers +5.8 to +21.5 ps from the top's at
  SS and +4.0 to +15.6 ps at FF (limit 30 ps);
- IR against the plan's margins, from the release runs' reports: core 0.31%
  of 0.63 V (margin 0.9%), top 1.42% (margin 1.8%);
- the 940 ps view of the routed core: +13.8 ps setup at 940 ps on the
  flow's extraction, no failing end; a trial repair on placement-estimated
  wires would resize 5 instances (0.01%).

The 940 ps view of the routed top (``make routed-940``, part of the own
checks) timed the top at +18.0 ps setup on its extraction with no failing
end, as in run 016, and then started its trial repair on wires estimated
from the placement, on which 718 ends failed; the repair was still running
after 28 minutes, with its log unchanged for 20, and was stopped by hand.
Make then wrote the base's views (``build/views/980``) and ended with
``make: *** [Makefile:116: signoff] Error 1`` for that one target, after 4
h 55 min. So this ``make signoff`` gave both levels' release verdicts and
every own check but the top's 940 ps view.

Cause and fix (``scripts/time_at_period.tcl``): the trial repair, which
estimates the size of an ECO, ran on placement-estimated wires even where
the level meets the period on its own extraction, and so had nothing that
a real round would do. It now runs only where some end fails on the
level's own wires, and says when it is skipped. ``make routed-940`` on the
same clean build, with the fixed script, took 23 s and needed no rebuild::

  period_ps 940
  setup_wns_ps 13.8
  failing_ends 0
  trial_skipped no end fails on the level's own wires
  period_ps 940
  setup_wns_ps 18.0
  failing_ends 0
  trial_skipped no end fails on the level's own wires

The core's trial, which had run before (5 instances resized, 0.01%), is
now skipped too. Both agree with the ECO rounds, which changed no
instance.

The final revision's views
--------------------------

``make views-940`` ran in the working build of run 016, whose base layouts
equal the clean checkout's byte for byte, at ``bd9faae`` (its last step,
the copy of the constraints, at ``25ac402``, below). It first ran sign-off's
parasitics check alone on each base level, in a folder of its own: 1,063 s
for the core and 2,463 s for the top (``-j 4``, beside the core's release
run). The top's extraction equals that of its whole run of run 015 but for
the SPEF's date line, as the core's did in run 016.

Round 1 of each level on those extractions changed nothing, as in run 016
(start +20.2 ps setup and +13.6 ps hold for the core, +23.5 ps and +6.4 ps
for the top; 0 of 81,655 and 0 of 57,365 instances changed, allowance
3,266 and 2,294). The views of the round, each corner written in a session
of its own, went into ``build/views/940``: GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and constraints of both levels, with ``eco/`` holding the
round scripts and each round's change count. Against ``build/views/980``
the GDS, LEF, netlists and SPEFs are the same files, and the Liberty views
differ only in the minimum_period of the clock pin (926.2 ps against 927.4
ps for the core at SS), which follows the period's 3% uncertainty.

Sign-off's frozen check, tried again
------------------------------------

With signoff 1.6d, the check was run alone again on the core's 940 ps
configuration (``--only frozen``)::

  OPEN  frozen       0 of 1 items passed, 40 s
        error run: frozen.start is the final layout itself [open: tool: ...]

and with the base's database as the start::

  ERROR frozen       0 of 1 items passed, 102 s
        error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The 'tool:' rows of both levels stay in ``signoff/pending``.

The top's early sign-off
------------------------

Started without the flow's variables, the top's early run on its synthesis
netlist failed (run 016)::

  FAIL  constrained  18 of 19 items passed, 67 s
        fail crossings/func: clk_ctrl to clk_core: no bound on the paths to u_core0/scan_in[0], u_core1/scan_in[0] and 2 more

Cause: the scan chains are stitched in the layout. In the synthesis
netlist the top's RTL joins each scan input port straight to the same bit
of every core's scan_in (``.scan_in({ scan_in[7], ..., scan_in[0] })``),
and the constraints budget scan_in[0] against clk_ctrl, since in the
layout chain 0 begins with the control clock's flops. Against the
synthesis netlist that budget makes a crossing from clk_ctrl into the
cores' clk_core, and the func mode's setup false path on the scan inputs
leaves it without a bound. With the flow's ``LEAVE_SCAN_FREE`` the
constraints give those paths a multicycle bound instead, which is why the
early runs passed with the flow's variables.

Fix (``25ac402``): the constraints budget scan_in[0] against clk_ctrl only
where the netlist has scan flops (``*/SI``), and against clk_core like the
other scan inputs before the chains are stitched. The early run without
the flow's variables then passes::

  PASS  exceptions   3 of 3 items passed, 77 s
  PASS  constrained  19 of 19 items passed, 77 s
  PASS  sdc          21 of 21 items passed, 78 s

The routed top has its scan flops, so sign-off reads the same constraints
there as before. The top's flow with the new constraints, built in a
folder of its own, wrote a synthesis netlist, final DEF, GDS, netlist and
SPEF equal to those of run 015's top, byte for byte. The early runs now
start without the flow's variables, like every other sign-off run.

CI
--

A clean clone of ``330d36a`` (the constraints' fix, the early runs
without the flow's variables), run by ``.ci/run`` with an empty
environment beside the top's release run, passed: 8 passed, 0 failed, 26
min 39 s; the top's early sign-off passed in 272 s.
