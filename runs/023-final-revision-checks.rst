The final revision's runs and own checks on a rebuilt machine
==============================================================

The machine of run 022 was replaced, and its build folder with it. This
run rebuilt both levels of both revisions from ``a7023ea`` (the RTL,
constraints and flow of ``90feb0a``; the commit changes the keep lists of
the two netlist-start frozen configurations) on an empty build folder, and
ran sign-off's frozen check from the base's netlists, both levels' sign-off
runs at 940 ps and the project's own checks of the final revision.

The build
---------

``make -k -j2 SIGNOFF_THREADS=7 eco-top views-940``, 60 minutes: the
layouts (about 18 minutes), sign-off's extraction of the base core (925 s)
and top, one ECO round a level, the rounds' views and the final revision's
views. The flow's figures equal runs 019, 020 and 022:

=========== ======== ======= ======= ====== ====== ========
level       cells    WNS ps  hold ps util   SLVT   DRC
=========== ======== ======= ======= ====== ====== ========
ldpc_core   82,559   +49.6   +7.5    48.2%  6.6%   0
ldpc_top    64,876   +40.4   +6.6    71.5%  18.2%  0
=========== ======== ======= ======= ====== ====== ========

``runs/023-checksums.txt`` (``make checksums``) equals
``runs/022-checksums.txt`` line for line, so every netlist, DEF and GDS
of both revisions is equal byte for byte to run 022's, and the base files
to run 020's.

The ECO rounds, setup / hold, the start on sign-off's extraction of the
base and the final on the flow's own extraction of the round:

=========== ============ ============ ======== ==========
level       start ps     final ps     changed  allowance
=========== ============ ============ ======== ==========
ldpc_core   +19.9 / +7.5 +10.8 / +7.5 0        3,302
ldpc_top    +1.0 / +6.3  +4.6 / +6.6  1        2,595
=========== ============ ============ ======== ==========

``make views-940`` wrote ``build/views/940``: 846 port delays at the core
and 844 at the top, each with a reference pin.

The frozen check from the base's netlists
-----------------------------------------

``make frozen-netlist-940 SIGNOFF_THREADS=8``, with the keep lists of
``a7023ea`` (ports, clock tree, logic):

- ldpc_core_940_netlist: ``PASS frozen 3 of 3 items passed, 115 s``.
- ldpc_top_940_netlist: ``PASS frozen 3 of 3 items passed, 251 s``; its
  figures count 0 cells added, 0 removed and 1 resized (the round's
  threshold-voltage swap).

Both runs end ``SIGNOFF PARTIAL``, as every ``--only`` run does.

ldpc_core_940
-------------

The top's run at 940 ps was first started before the core's; its levels
check reads the core's report of the revision, which this build did not
yet hold, so it was stopped after its design check and started again after
the core's. ``make signoff-core-940 SIGNOFF_THREADS=10``, without
``--record``, beside the scan, reset and layout checks below, 2,720 s to
its routing check::

  OPEN  frozen       0 of 1 items passed, 32 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  bench        15 of 15 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 201 s       (lines 99.90%, branches 99.65%)
  PASS  mutants      2 of 2 items passed, 214 s       (30 of 30, control 20 of 20)
  PASS  slack        36 of 36 items passed, 1300 s    (+21.4 ps setup SS, +7.5 ps hold FF)
  PASS  power        3 of 3 items passed, 1438 s      (117.0 mW)
  PASS  ir           2 of 2 items passed, 2226 s      (0.33% VDD, 0.34% VSS)
  PASS  routing      6 of 6 items passed, 2720 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN ldpc_core_940 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

The record check matched all 17 of run 020's recorded figures.

ldpc_top_940
------------

``make signoff-top-940 SIGNOFF_THREADS=12``, without ``--record``. Its
first start beside a CI trial on a clean clone of ``a7023ea`` was killed
by the kernel's out-of-memory guard after its frozen check (one of its
processes held 28 GB); it was started again alone, 1 h 57 min to its
routing check (6,993 s)::

  PASS  bench        16 of 16 items passed                (1,657.9 Mb/s)
  PASS  coverage     3 of 3 items passed, 291 s          (lines 99.95%, branches 99.47%)
  PASS  frozen       6 of 6 items passed, 613 s
  PASS  mutants      2 of 2 items passed, 1230 s         (28 of 30, control 19 of 20)
  PASS  power        4 of 4 items passed, 3871 s         (545.4 mW with the cores)
  PASS  ir           2 of 2 items passed, 5068 s         (1.34% VDD, 1.37% VSS, at u_core0)
  PASS  slack        36 of 36 items passed, 5370 s       (+11.4 ps setup SS, +6.3 ps hold FF)
  PASS  routing      6 of 6 items passed, 6993 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s            (die 484,362 um2)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN ldpc_top_940 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

The levels check reads this run's core report, OPEN on frozen alone. The
record check matched run 021's recorded figures, and every figure equals
run 021's. The CI trial ended ``ci: 8 passed, 0 failed`` in about 24
minutes.

Own checks of the final revision
--------------------------------

``make own-checks-940`` (period 940 ps, the rounds' netlists and layouts):

- Scan shift: the core's 8 chains of 3,086 to 3,091 flops and the top's 8
  chains shift clean.
- Four-state reset: every control output of the core and the top known
  within two edges.
- Layout: core 48.2% within 2 points of 48%, 3:2, pins in order, SLVT
  6.6%; top 71.5%, channels of 10.80 um, SLVT 18.2%, chip 8.5%, pins in
  order, 8 scan chains of 13,987 flops.
- Clock levels: insertion 310.1 to 312.2 ps from the core's clock pin at
  SS, the core's port registers +0.6 to +20.9 ps from the top's at SS.

- IR from sign-off's reports: core 0.38% of 0.63 V within 0.9%, top
  1.52% within 1.8%.
- Flat timing, both rounds' netlists with the flow's extraction of the
  rounds, every corner and mode: func +4.6 ps setup at SS, +7.1 ps hold at
  FF; shift +1,938.8 ps setup at SS, +6.6 ps hold at FF; no path fails.
  The check's comparison with the top's own report failed in every
  session ("was not made on build/ldpc_top_940/round1/6_final.def as it
  is now"): it took the first layout that the report lists, which in a
  revision's report is the base's DEF, the frozen start. The script now
  takes the checksum of the timed layout's own path; ``make flat-timing`` with
  the revision's variables then passed in every session, the top within
  -6.9 ps of its own report's setup at SS and the cores within -10.5 ps.
  With the base top's routed DEF (``5_route.def``) named as the top's
  layout, a layout that the report does not list, every session fails
  its comparison.

What was not run
----------------

- A ``make signoff`` on a clean checkout, and release runs.
- No standalone reading session of this run's views.
