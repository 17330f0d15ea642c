Rebuild on a new machine and the final revision's checks
=========================================================

The machine of run 021 was replaced, and its build folder with it. This
run rebuilt both levels of both revisions from ``4576b6d`` (the RTL,
constraints and flow of ``90feb0a``) on an empty build folder, ran the
core's sign-off run at 940 ps again, sign-off's frozen check with the
base's netlists as its start, and wrote the final revision's views. The
machine was replaced again during the top's sign-off run at 940 ps and the
own checks after it, so their results were not read; none is used.

The build
---------

``make -k -j2 SIGNOFF_THREADS=7 signoff-core-940 eco-top views-940
frozen-netlist-940``, 74 minutes in all. The flow's figures equal runs 019
and 020:

=========== ======== ======= ======= ====== ======
level       cells    WNS ps  hold ps util   SLVT
=========== ======== ======= ======= ====== ======
ldpc_core   82,559   +49.6   +7.5    48.2%  6.6%
ldpc_top    64,876   +40.4   +6.6    71.5%  18.2%
=========== ======== ======= ======= ====== ======

``runs/022-checksums.txt`` (``make checksums``) gives the SHA-256 of the
netlists, DEF and GDS: each base file is equal byte for byte to run 020's,
and the top's round adds its own netlist, DEF and GDS.

Sign-off's extraction of the base core took 856 s and of the base top
2,146 s, at ``-j 7``. The ECO rounds:

=========== ============ ============ ======== ==========
level       start ps     final ps     changed  allowance
=========== ============ ============ ======== ==========
ldpc_core   +19.9 / +7.5 +10.8 / +7.5 0        3,302
ldpc_top    +1.0 / +6.3  +4.6 / +6.6  1        2,595
=========== ============ ============ ======== ==========

(setup / hold; the start on sign-off's extraction of the base, the final on
the flow's own extraction of the round), as in run 021.

ldpc_core_940
-------------

``signoff/ldpc_core_940.toml`` with ``round=1``, ``-j 7``, without
``--record``, so that its record check compares with run 020's figures::

  SIGNOFF OPEN ldpc_core_940 (not signed off): 29 passed; open: frozen

The frozen check stopped as in runs 016 to 021 (``frozen.start is the final
layout itself``), the 'tool:' row of ``signoff/pending``. The record check
matched 17 of 17 of run 020's figures. Slack +21.4 ps setup at SS and +7.5
ps hold at FF, power 117.03 mW, static IR drop 0.33% on VDD and 0.34% on
VSS, mutants 100% with control 100%, coverage lines 99.9% and branches
99.6%; its routing check took 3,372 s.

The frozen check from the base's netlists
-----------------------------------------

``make frozen-netlist-940`` ran sign-off's frozen check with the base's
final netlists as the start and the keep list ``ports, netlist,
clock_tree, logic``:

- ldpc_core_940: 4 of 4 items passed (117 s).
- ldpc_top_940: 3 of 4; the netlist item failed with ``1 changes:
  _050910_ OA22x2_ASAP7_75t_R -> OA22x2_ASAP7_75t_L``, the top round's one
  threshold-voltage swap.

A timing ECO round may resize cells and swap their threshold voltage; the
revisions' own configurations keep ``ports, pins, pin_order, outline,
clock_tree, logic`` and not the netlist. The two netlist-start
configurations kept the netlist, more than the revisions' own, so the item
was taken out of their keep lists (``a7023ea``); the figures of the check
count the changed cells. The check with the new lists was not run here
(run 023).

The final revision's views
--------------------------

``make views-940`` wrote ``build/views/940`` from the rounds. Every port
budget of the four constraint files has a reference pin (846 at the core,
844 at the top). The Liberty views differ by corner (the first table row's
mean delay of the core's timing arcs 572.8 ps at SS, 415.8 at TT and 325.8
at FF; the top's 760.7, 564.3 and 457.1), and the standalone constraint
files give the 940 ps clock and its uncertainty (28.2 ps setup, 8 ps
hold).

The views were read in plain OpenSTA sessions, one a corner, with the
views folder and the kit's Liberty alone (an ad hoc script, not kept). No
session gave an error; the only warnings were the kit's Liberty warning
1212 and the tap cells read as black boxes. Worst slack (ps):

========= ===== ====== ========= ======
level     mode  corner setup     hold
========= ===== ====== ========= ======
ldpc_top  func  SS     +7.6      +19.8
ldpc_top  func  FF     +187.8    +6.6
ldpc_top  shift SS     +2,008.3  +20.6
ldpc_top  shift FF     +2,088.9  +6.6
ldpc_core func  SS     +11.9     +21.3
ldpc_core func  FF     +257.8    +7.5
========= ===== ====== ========= ======

These are the views' own figures with their SPEF, not sign-off's; the
top's func setup at SS is 3.8 ps under sign-off's +11.4 of run 021.

What was not read
-----------------

``make signoff-top-940`` (``-j 12``), started after these, had passed 26
checks (among them bench, coverage, equiv, gatesim, frozen 6 of 6, mutants,
lvs, drc, slack, power, ir, constrained and sdc) and was in its routing
check when the machine was replaced. The frozen check with the new keep
lists and the own checks at 940 ps were to follow it. None of these is
used.
