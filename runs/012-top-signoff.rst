Top: first whole sign-off run, and what it changed
==================================================

Rebuilt layouts
---------------

The flow machine was replaced, and its build folder came back empty. ``make``
rebuilt both levels from the checkout of ``4ea7ff4`` (synthesis, floorplan,
placement, clock tree, routing, final stage, the core's views, the top's
GDS) in 52 minutes, at 4 threads. Every figure of the flow came out as in
runs 008 and 010: the core +52.8 ps setup, +5.5 ps hold, 98,718 cells,
51.3%; the top +38.4 ps setup, +4.3 ps hold, 62,038 cells, 0 router
markers.

The core
--------

The core's whole run on that layout, at ``-j 10`` with nothing else beside
it, passed in 64 minutes (3,814 s) with the figures of run 011::

  PASS  slack        36 of 36 items passed, 1766 s
  PASS  drc          3 of 3 items passed, 1963 s
  PASS  routing      6 of 6 items passed, 3814 s
  SIGNOFF PASS ldpc_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top
-------

The top's whole run on that layout, in both modes at the slow, typical and
fast corners, then ran alone at ``-j 10``. It reached every check, in 2 h 42
min (9,693 s), and at most 26 GB in the sign-off's own process. The
router's check took its last 24 minutes, where two tiles of the die were
split and checked again in parts. The verdict::

  SIGNOFF FAIL ldpc_top (not signed off): 24 passed; failed: power, ir, lvs, slack, constrained

The lines that failed::

  FAIL  lvs          6 of 7 items passed, 4804 s
        fail shorts: 4 shorts: _12225_ to _12226_, _12308_ to _12309_, _12391_ to _12392_, _12474_ to _12475_
        note: traced to their pins, and not checked inside: ldpc_core
  FAIL  slack        35 of 36 items passed, 6173 s
        fail setup/func/SS: -0.16938 ns (at least 0), scan_in[1] to u_front.u_arbiter.g_deadline[26].deadline[19]$_DFF_P_/SI; 12 of 27376 endpoints miss, by 1.024 ns in all
  ERROR power        0 of 1 items passed, 6566 s
        error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
  ERROR ir           0 of 1 items passed, 6566 s
        error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
  FAIL  constrained  18 of 19 items passed, 7996 s
        fail crossings/func: clk_core to clk_ctrl: no bound on the paths to u_regfile.r_valid$_SDFFE_PP0P_/SI

Among those that passed: DRC (949 of the die's 4,743 windows, no judged
marker), routing (no marker, no open, no short), clocks, electrical,
corners, levels (the core's run on the same GDS said PASS), equivalence,
the netlist simulation and mutants (90% caught, control logic 95%).

=============================== ====================================
figure                          sign-off (run 012, top)
=============================== ====================================
setup slack, func, SS / TT / FF -169.4 / +62.4 / +185.0 ps (scan paths, see below)
setup slack, shift, SS          +1,995.8 ps
hold slack, SS / TT / FF        +18.3 / +9.8 / +0.1 ps (both modes)
clock latency, SS               645.1 ps clk_core, 680.1 ps clk_ctrl
clock skew / at port registers  90.3 ps / 16.0 ps
DRC (judged) / router markers   0 / 0
cells in all levels             328,234
=============================== ====================================

Diagnosis and fixes
-------------------

**LVS shorts.** The four pairs are the cores' ``cb_out_status[22]`` and
``cb_out_status[23]``, one pair for each copy. Both bits are reserved and
tied low. Synthesis gave each its own buffer, the placement took the
buffers out, and the core's netlist then joined both ports to one tie cell
(``assign cb_out_status[23] = cb_out_status[22]``). The core's own LVS
passes, since both pins are one net there; the top keeps the two pins on two
nets, and its trace through the core's metal finds them joined. The flow now
gives every output port after the first on a net a driver of its own after
tie repair, a tie cell for a tie's net and a buffer otherwise, at both
levels (``d06b3c6``). The core's placement now reports::

  ports: cb_out_status[23] has its own driver port_tie_0 (TIELOx1_ASAP7_75t_L), apart from cb_out_status[22]

and the top's gives s_axi_bresp[1] and both bits of s_axi_rresp a tie cell
each.

**Setup in the func mode.** The 12 failing ends are scan data: the scan
inputs into the first flops of chains 1 to 7, and the links from one core's
scan_out to the next core's scan_in (-96.6 ps at worst). The flow times the
func mode with scan_en free and these paths at ten cycles, while sign-off
holds scan_en at 0 and timed them in one. With scan_en low no scan flop
takes SI and no core reads its scan_in, so the top's SDC now sets setup
false paths from the scan inputs and into the cores' scan inputs in that
mode, with the reason and the proof beside them: sign-off's equivalence
check, which holds scan_en at 0, proves the routed netlist equal to the RTL,
which has no chain (``504e6cd``). Hold stays checked, and the shift mode
times the chains at 10 ns.

**The unbounded crossing.** Chain 0 begins with the control clock's flops,
since the layout orders each chain by clock, but its scan input was
budgeted against clk_core: its path into ``u_regfile.r_valid``'s scan input
was a clk_core to clk_ctrl crossing. scan_in[0] is now budgeted against
clk_ctrl with the same 40% share (``ce3a5c9``).

**Power and IR drop.** The specification's limits for ldpc_top give
``power.macro_mw`` for fakeram_256x128, the core's memory, which the top's
layout holds only inside the four cores. The command counts a hardened
block with its own run's power, and requires each macro named there to be a
macro of the layout, so neither check can run at the top while the limit
stands. The limit is the specification's and is kept; both checks stand in
``signoff/pending``. The router's own grid analysis of the top
(``make check-ir``) stands in for the drop.

**Hold at FF.** It passed, by 0.1 ps: an ingress input into an ingress
entry whose clock gate clocks it 52 ps after the port registers' mean
arrival, from which the port's budget counts. This is the miss that flat
timing shows (the own check's row in ``signoff/pending``).

After the fixes
---------------

``make`` rebuilt both levels on ``ce3a5c9`` (the core on ``d06b3c6``, whose
later commits touch only the top's constraints). The core's flow: +34.4 ps
setup and +6.8 ps hold on extracted wires, 99,567 cells, 51.4%, 0 router
markers. The top's: +12.2 ps setup, +6.8 ps hold, 57,136 cells, 0 router
markers.

The core's whole run on its new layout passed, at ``-j 10``, in 65 minutes
(3,885 s)::

  PASS  slack        36 of 36 items passed, 1868 s
  PASS  drc          3 of 3 items passed, 1879 s
  PASS  ir           2 of 2 items passed, 3202 s
  PASS  routing      6 of 6 items passed, 3885 s
  SIGNOFF PASS ldpc_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with +45.0 ps of setup, +6.1 ps of hold and 108.8 mW (``runs/signoff.csv``).

On the top's new layout, sign-off's timing groups ran beside it
(``--only slack,constrained,exceptions,sdc``, ``-j 4``)::

  PASS  slack        36 of 36 items passed, 2640 s
  PASS  exceptions   3 of 3 items passed, 3911 s
  PASS  constrained  19 of 19 items passed, 3911 s
  PASS  sdc          21 of 21 items passed, 3911 s

Once the core's run had passed, LVS and the level check ran on the top's
new layout (``--only lvs,levels``, ``-j 8``, 25 minutes)::

  PASS  lvs          7 of 7 items passed, 1468 s
  PASS  levels       1 of 1 items passed, 0 s

so the four shorts are gone, and the level check reads the core's passing
run on the same GDS.

=============================== ====================================
figure                          sign-off, top, layout of ``ce3a5c9``
=============================== ====================================
setup slack, func, SS / TT / FF +45.1 / +155.7 / +208.7 ps
setup slack, shift, SS          +4,029.7 ps
hold slack, SS / TT / FF        +19.6 / +12.3 / +6.6 ps (both modes)
=============================== ====================================

The worst hold end is now a deferral memory's write-data register, so the
ingress inputs, which held by 0.1 ps on the first layout, now hold by at
least 6.6 ps.

The proof beside the new false paths rests on the equivalence checks of
both levels: the top's, which holds scan_en at 0, for the top's own scan
flops, and the core's, which holds scan_en at 0 against an RTL that leaves
scan_in unread, for the cores' scan inputs (the top's check holds those
at 0 and so proves nothing about them).
