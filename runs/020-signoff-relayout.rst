Sign-off of run 019's layouts at 980 ps
=======================================

This run rebuilt run 019's layouts on an empty build folder and ran the
sign-off command on both levels of the base revision to their ends, then
the project's own checks at 980 ps. It changed no RTL, constraint or flow
file: the only commit before it changes the specification's and the design
review's text on the load context.

The build
---------

``make`` rebuilt both levels from ``8305f22``, whose RTL, constraints and
flow are those of ``90feb0a``, at the flow's four threads. The flow's
figures equal run 019's:

=========== ======== ======= ======= ====== ======
level       cells    WNS ps  hold ps util   SLVT
=========== ======== ======= ======= ====== ======
ldpc_core   82,559   +49.6   +7.5    48.2%  6.6%
ldpc_top    64,876   +40.4   +6.6    71.5%  18.2%
=========== ======== ======= ======= ====== ======

``runs/020-checksums.txt`` gives the SHA-256 of the netlists, DEF and GDS
(``make checksums``). Run 019 wrote no checksums, so its layouts are equal
to these in their figures, not shown byte for byte.

Two ``make`` commands started together on one build folder (the core's
base run and its 940 ps run) both rewrote the core's stage stamps; one saw
the placement's stamp change and placed the core again. The new placement
database had the hash that the clock-tree stage's stamp holds, so nothing
downstream changed, and the runs were started again one ``make`` at a
time. Two ``make`` commands on one build folder race on the stamps: the
flow does not lock them.

Sign-off at 980 ps
------------------

ldpc_core (``signoff/ldpc_core.toml``, ``-j 7``, without ``--record``, so
that ``record`` compares with run 019's figures), 3,491 s to its routing
check::

  PASS  bench        15 of 15 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 237 s
  PASS  mutants      2 of 2 items passed, 1686 s
  PASS  slack        36 of 36 items passed, 1759 s    (+60.2 ps setup SS, +7.5 ps hold FF)
  PASS  power        3 of 3 items passed, 1920 s      (113.6 mW)
  PASS  drc          3 of 3 items passed, 2324 s
  PASS  ir           2 of 2 items passed, 2960 s      (0.31% VDD, 0.33% VSS)
  PASS  routing      6 of 6 items passed, 3491 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ldpc_top (``signoff/ldpc_top.toml``, ``-j 12``, ``--record``), 7,396 s to its
routing check, started while the core's run was in its routing check::

  PASS  size         2 of 2 items passed, 102 s       (43,982 cells, at most 48,000)
  PASS  bench        16 of 16 items passed, 144 s
  PASS  coverage     3 of 3 items passed, 267 s       (lines 99.95%, branches 99.47%)
  PASS  equiv        6 of 6 items passed, 342 s
  PASS  gatesim      24 of 24 items passed, 625 s
  PASS  mutants      2 of 2 items passed, 1425 s      (28 of 30, control 19 of 20)
  PASS  lvs          7 of 7 items passed, 2531 s
  PASS  drc          3 of 3 items passed, 3620 s
  PASS  slack        36 of 36 items passed, 3858 s    (+40.0 ps setup SS, +6.3 ps hold FF)
  PASS  power        4 of 4 items passed, 4142 s      (529.8 mW with the cores)
  PASS  constrained  19 of 19 items passed, 5113 s
  PASS  ir           2 of 2 items passed, 6281 s      (1.30% VDD, 1.33% VSS, at u_core0)
  PASS  routing      6 of 6 items passed, 7396 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s         (1,590.2 Mb/s; die 484,360 um2)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slack check's worst paths by mode and corner (ps):

===== ====== ========= =======
mode  corner setup ps  hold ps
===== ====== ========= =======
func  SS     +40.0     +19.4
func  TT     +150.3    +11.5
func  FF     +204.6    +6.3
shift SS     +2,007.6  +19.4
shift TT     +2,058.4  +11.5
shift FF     +2,085.8  +6.3
===== ====== ========= =======

The mutants' survivors are numbers 18, 20 and 100, those listed in
``tb/README.rst``. Run 019's top run, which did not end, had shown the same
slack and the same passing checks up to its routing check.

Own checks at 980 ps
--------------------

``make scan-shift-core scan-shift-top reset-x-core reset-x-top
check-layout-core check-layout-top clock-levels flat-timing check-ir``:

- Scan shift: the core's 8 chains of 3,086 to 3,091 flops and the top's 8
  chains of up to 14,113 flops (1,749 own, one lockup latch) shift clean.
- Four-state reset: 3 control outputs of the core and 10 of the top known
  within two edges.
- Layout: core 48.2% within 2 points of 48%, 3:2, pins in order, SLVT 6.6%;
  top 71.5%, channels 10.80 um, SLVT 18.2%, chip 8.5%.
- Clock levels: insertion 310.1 to 312.2 ps from the core's clock pin at
  SS; level skew +0.6 to +20.9 ps at SS, +2.1 to +17.0 ps at FF.
- Flat timing, both netlists with sign-off's extraction: func +43.4 ps
  setup at SS, +7.1 ps hold at FF; shift +1,938.8 ps setup at SS, +6.6 ps
  hold at FF; every corner passes.
- IR from sign-off's reports: core 0.36% of 0.63 V within 0.9%, top 1.48%
  within 1.8%.

The final revision's core at 940 ps
-----------------------------------

``make signoff-core-940`` ran sign-off's extraction of the base core and
the ECO round again (start +19.9 ps setup, +7.5 ps hold; 0 instances
changed, allowance 3,302), and then the core's run at 940 ps
(``signoff/ldpc_core_940.toml``, ``--record``, ``-j 6``). Its first two
starts, beside the base core's run and then beside the top's, were stopped
by the memory guard at 3 GB left; the third ran beside the top's routing
check and the own checks, 3,424 s to its routing check::

  OPEN  frozen       0 of 1 items passed, 39 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  bench        15 of 15 items passed, 148 s
  PASS  slack        36 of 36 items passed, 1944 s    (+21.4 ps setup SS, +7.5 ps hold FF)
  PASS  power        3 of 3 items passed, 1573 s      (117.0 mW)
  PASS  mutants      2 of 2 items passed, 2061 s      (30 of 30, control 20 of 20)
  PASS  ir           2 of 2 items passed, 2210 s      (0.33% VDD, 0.34% VSS)
  PASS  drc          3 of 3 items passed, 2604 s
  PASS  routing      6 of 6 items passed, 3424 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF OPEN ldpc_core_940 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check stops on the round's start as in runs 016 to 019, since the
round's layout equals the base's; the 'tool:' row stays.

Views
-----

``make views-980`` wrote the base revision's views again from these
layouts; every port budget of the four constraint files has a reference pin
(846 at the core, 844 at the top).

What was not run
----------------

- ldpc_top_940: sign-off's extraction of the base top, the top's ECO round
  again, its sign-off run at 940 ps, and the own checks and views of the
  final revision that read them.
- ``make frozen-netlist-940``, which needs the top's round.
- A ``make signoff`` on a clean checkout, and release runs.
