Sustained throughput, the start rule and a new layout of both revisions
========================================================================

This run measures the sustained throughput over a steady state, finds the
cause of its miss in the core's start rule, fixes it together with the load
path that then limits, and lays out and signs off both levels again with the
clock-skew bound between the two clocks in the top's constraints.

The workload run over a steady state
------------------------------------

The workload run sent 32 codeblocks to the eight core slots and counted every
record after the first, the first wave's included, so its 1,665.6 Mb/s
(2,352.5 cycles a codeblock a core) lay below the specification's floor of
2,384 cycles. It now sends 96 codeblocks of Z = 96, R = 42, six iterations,
early termination off, at the full ingress rate with at most 44 open and ids
reused as they come free, and times records 24 to 88. It fails above 2,488
cycles a codeblock a core (1,575 Mb/s over four cores at 980 ps).

=============================== ============ ============= ============
RTL                             cycles a     Mb/s at 980   Mb/s at 940
                                codeblock a  ps            ps
                                core
=============================== ============ ============= ============
``c7301a3`` (start rule before) 2,643.2      1,482.4       1,545.5
new start rule alone            2,499.0      1,568.0       n/r
new start rule and load path    2,464.0      1,590.2       1,657.9
=============================== ============ ============= ============

The first row fails the run on the goal alone, with every record correct.

Cause and fix
-------------

A new codeblock started only beside an idle slot or at an iteration
boundary of its partner. At the full ingress rate a core's second codeblock
arrives about 300 cycles after the first, finds it past its first pass, and
runs a whole iteration behind it. At every change of codeblocks the slot that
ended first then waited through its partner's last iteration, run alone, and
its next codeblock's first iteration ran alone while the partner read out and
reloaded: two of every twelve slot-iterations ran alone.

A new codeblock now starts at once beside a slot with no iteration left and
holds its second pass until the other slot's next codeblock has made its
first pass (at most 127 cycles), and a joining codeblock's first pass is
picked first. A probe of the sequencer's first passes showed each core's
slots back in step from the second change of codeblocks, 4,992 cycles a pair
of codeblocks, of which 6 x 802 are the in-step iterations. Of the rest, 76
cycles lay between the last pass and the next first pass, and 116 in the
first iteration, whose first two rows waited for loaded beats: a load
context, with one read in flight, gave a beat every 5 cycles (a read returns
4 cycles after it is issued). Each context now keeps two reads in flight,
with a spare register behind its output register, and issues a read only
when one of the two is free for the return. The first iteration's extra
fell to 52 cycles, and the pair to about 4,925 cycles.

The change was reviewed from the requirements and the specification alone,
with a pass-level model of a core. Its eleven findings, their fixes (mostly
in the specification's wording of the rule and of the load path) and their
cover are in the design review. New bench cases sweep a second header across
the other slot's stop decision and its hold, at the lone core and at the top.

First layout: a port without a buffer
-------------------------------------

The first layout of the new RTL failed the core's sign-off on one item::

  FAIL  electrical   12 of 13 items passed, 1076 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: cb_out_ready

Placement's repair had replaced the port's buffer with its own rebuffer, and
the clock-tree stage's setup repair then removed that buffer. Leaving buffer
removal out of every setup repair kept the buffer, but cost the core 34 ps
(+17.3 ps after the route's repair, against +51.6 ps) and 2,400 cells. The
port nets are instead held dont-touch around each setup repair, at both
levels. The layout below is built with that flow.

The layout
----------

``make`` at the flow's default four threads built both levels from
``c031dd4``. A trial of the core at eight threads gave the same cells and
slack.

========= ============ ======= ======= ======== ======= ====== ======
level     stage        WNS ps  hold ps cells    area    util   SLVT
========= ============ ======= ======= ======== ======= ====== ======
ldpc_core final        +49.6   +7.5    82,559   36,268  48.2%  6.6%
ldpc_top  final        +35.2   +5.9    66,591   343,679 71.5%  24.6%
========= ============ ======= ======= ======== ======= ====== ======

The top's own logic grew from 41,448 to 48,632 cells at synthesis, mostly
the eight 288-bit spare registers and their selects, and its SLVT share from
15.0% to 24.6%, within 28% (9.6% over the whole chip). The top's
inter-clock uncertainty of 20 ps on the crossings between clk_core and
clk_ctrl is in these constraints.

The core of ``c031dd4`` is the core of this run: the two later commits
change only the top's RTL. Its layout was not built again.

The top: size and a crossing
----------------------------

The top's first sign-off run on the new RTL failed its size check::

  FAIL  size         1 of 2 items passed, 143 s
        fail cells: 48577 cells (at most 48000), buffers and ties aside; 32000 planned

The spare register fed the output register through a 288-bit select, and
with the kit's QN-only flops its value reached that select through 288
inverters a context. At synthesis the top had grown from 42,200 cells to
48,695: 2,322 flops, 2,523 selects and 2,119 inverters. The two registers of
a context now load straight from the read pipeline in turn, and a read
pointer picks the head (``e5619aa``): 43,989 cells at synthesis, with the
same behaviour at the core port (2,464.0 cycles a codeblock a core).

The layout of that top ended at -1.7 ps setup on its own extraction, on the
crossing from CONTROL's ITER_SHIFT (clk_ctrl) into the iteration cap
(clk_core)::

  u_regfile.iter_shift[1] (clk_ctrl) to u_front.u_arbiter.second_cap[3] (clk_core)
      hold35149, hold35150, hold35800   three hold buffers on the field's driver
      -49.4  inter-clock uncertainty (29.4 ps + 20 ps of root skew)
      -1.7   slack (VIOLATED)

Eight paths of the crossing lay between -1.7 and +30.1 ps, so 940 ps would
miss them by about 40 ps. ITER_SHIFT now goes through a core-clock register
before the cap (``90feb0a``), and the cap uses a new value from the second
core cycle after CONTROL changes. The top of ``90feb0a`` ended at +40.4 ps
setup and +6.6 ps hold (64,876 cells, 71.5%, SLVT 18.2%).

=============== ======= ======= ======== ====== ========== =====================
top of          WNS ps  hold ps cells    SLVT   synthesis  sign-off
=============== ======= ======= ======== ====== ========== =====================
``c031dd4``     +35.2   +5.9    66,591   24.6%  48,632     size fails (48,577)
``e5619aa``     -1.7    +8.2    60,279   17.2%  43,989     not run
``90feb0a``     +40.4   +6.6    64,876   18.2%  44,010     see below
=============== ======= ======= ======== ====== ========== =====================

Sign-off at 980 ps
------------------

The core's run (``signoff/ldpc_core.toml``, ``-j 8``, ``--record``, 53
minutes) on the RTL of ``90feb0a``::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed       (lines 99.9%, branches 99.6%)
  PASS  mutants      2 of 2 items passed       (30 of 30, control 20 of 20)
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed     (+60.2 ps setup, +7.5 ps hold)
  PASS  ir           2 of 2 items passed       (0.31% VDD, 0.33% VSS)
  PASS  routing      6 of 6 items passed, 3193 s
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS ldpc_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run of the same core, with the load context of
``c031dd4`` in its bench, also passed (+60.2 ps, +7.5 ps). A run with the
RTL of ``e5619aa`` was stopped when the arbiter changed, since the core's
bench reads the top's RTL.

The top's run (``signoff/ldpc_top.toml``, ``-j 8``, ``--record``) had
passed 17 checks, none failing, when it was stopped with the session's
end: lock, size, design, structure, bench, coverage, equiv, crossings,
gatesim, rtl, mutants (28 of 30, control 19 of 20: the three survivors of
``tb/README.rst``), lvs, power, electrical, parasitics, slack and corners.
Its timing reports give +40.0 ps setup (func, SS) and +6.3 ps hold (func,
FF). Drc, ir, routing, levels, goals and record had not ended, so the top is
not signed off on this layout, and flat timing and the IR comparison, which
read its report, were not run.

The final revision
------------------

One ECO round a level at 940 ps on sign-off's extraction of the base::

  eco: ldpc_core at 940 ps: start setup_wns_ps 19.9, hold_wns_ps 7.5
  eco: setup repair changed 0 instances
  eco count: changed 0 0.00%, allowed 3302 4%

  eco: ldpc_top at 940 ps: start setup_wns_ps 1.0, hold_wns_ps 6.3
  eco: setup repair changed 1 instances
  eco count: changed 1 0.00% (one threshold-voltage swap), allowed 2595 4%

The core's round writes a DEF byte for byte equal to the base's (``cmp``),
so its frozen check stops on the start as in runs 016 to 018. The core's run
at 940 ps reached that check again (same message) but was stopped three
times by a memory guard, with 5 GB or less of the machine's 47 GB left,
while the top's base run held 17 to 18 GB; none ended, and the top's run at
940 ps, which needs the core's, was not started. Sign-off's frozen check with
the base's netlist as its start passed 4 of 4 at the core (125 s); the top's
was stopped by the same guard. The rounds' scan shift, four-state reset and
layout checks pass.

Views and CI
------------

``make views-980`` wrote the base revision's views from these layouts. Each
of the four constraint files keeps every port budget with a reference pin
(846 at the core, 844 at the top), and the top's func file read in a plain
OpenSTA session with the views' netlist, SPEF and Liberty alone, with no
error: +44.2 ps setup and +19.8 ps hold at SS. A CI trial on a clean clone
of ``c031dd4`` gave ``ci: 8 passed, 0 failed`` in about 34 minutes; the
top's early sign-off of ``90feb0a`` passes (4 checks), and the bench,
coverage and mutants of ``90feb0a`` pass in both levels' sign-off runs
above.

What was not run
----------------

- The top's sign-off run at 980 ps to its end, and both levels' runs at
  940 ps.
- Flat timing and the IR comparison at either period, and the final
  revision's views.
- A ``make signoff`` on a clean checkout, and release runs.
