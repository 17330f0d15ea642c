Top: first synthesis and placement
==================================

The first runs took ``ldpc_top`` from the RTL at commit ``8f1220d`` (the
front end's first commit) through synthesis, floorplan and placement at
980 ps, with the core as a hardened block from its placed abstract. Each
run's RTL was taken from the commit by ``git archive``, because the work
tree held edits in progress.

Outline and size
----------------

Synthesis gave 93,753 cells, of which 22,121 are registers, for 16,000
cells planned. The largest register groups are the dispatcher (10,093, the
load contexts of eight core slots), the arbiter (3,867), the collector
(3,458), the deferral memory's staging (2,258) and the ingress packer
(1,546). The specification's size limit of 32,000 cells allows 48,000 in
the netlist, so the top holds about twice that; this is left to the RTL.

The cores measure 222.48 x 332.64 um with their margins, so four of them and
three 10.8 um channels give a die of 922.32 x 505.44 um (the plan had
880 x 480 um for smaller cores). The 162 um band above them holds the
memories in facing pairs under their ports.

Runs
----

===== ============================================== ========= ========= ======
run   change                                         WNS ps    TNS ps    failing
===== ============================================== ========= ========= ======
1     first placement                                -282.0    -1,131    7
2     reset gates kept off the reset's buffer tree   -307.9    -35,330   many
3     synthesis buffer trees removed first           -304.9    -983      n/a
4     reset gates split off before placement         -295.6    -71,240   400
5     run 3 again on the new core abstract           -297.7    -1,281    32
6     rst_ctrl_n budgeted at 30%                     -292.0    -12,241   400
7     repair closes the reachable ends               -292.9    -634      4
8     run 7's flow on the RTL at ``92023aa``         -282.0    -1,321    10
===== ============================================== ========= ========= ======

The failing endpoints of run 1 were all ends of three RTL structures:

* ``rst_core_n`` to ``u_coreN/cb_out_ready``, -282 ps at core 3. The
  collector gates its readys with the raw reset port
  (``core_ready = ready_q & {4{rst_n}}`` in ``ldpc_collector.v``). The port
  arrives at 30% of the period, and core 3's pin lies about 500 um away, so
  the path takes 10 buffers and an AND2 before the pin, which the core
  needs by 47% of the period.
* ``rst_core_n`` to ``egr_valid`` (-102 ps) and ``ing_ready`` (-4 ps),
  gated in ``ldpc_top.v``. The same port also resets about 1,240 flops of
  the front and back end directly, and their buffer tree stands before the
  two gates.
* ``u_core0/cb_out_status[17]`` to ``u_collector.a_large`` (-28 ps): the
  core's read-out outputs leave its output select at 41% of the period, and
  the collector's first stage then adds five gates (AO32, AO221, OR4, AO32,
  AO32) over 360 um of wire.

Runs 2 and 4 tried to keep the two reset gates on the port's own net. The
first found the net already buffered by timing-driven placement, and the
second was undone when repair rebuilt the gates' cones from a branch of
the tree; both were dropped. Runs 3 to 6 showed that the arbiter's
earliest-deadline search (``u_front.u_arbiter.u_earliest.pair_best`` to
``best``, 27 AO/OA gates) swung between meeting and -236 ps from run to
run. The router's repair spends little on a clock that misses by over a
tenth of its period, which the reset paths do; with the reachable ends
closed (run 7) every path but the four ``cb_out_ready`` ends meets, the
arbiter at +23 ps and ``egr_valid`` at +2.6 ps. Run 6 gave ``rst_ctrl_n``
its own 30% budget, since the register file gates its readys with it and
``s_axi_rvalid`` missed by 56 ps at 45%.

On the RTL at ``92023aa`` (run 8, 93,854 cells after synthesis) the same
flow leaves 10 failing ends, all in the RTL:

* ``rst_core_n`` to ``u_coreN/cb_out_ready``, -282 ps at core 3, -176 to
  -178 ps at cores 0 and 2, -84 ps at core 1.
* ``u_front.u_arbiter.u_earliest.pair_best[1][0]`` to ``best[3]``,
  -103 ps: 29 cells, because the last stage of ``ldpc_earliest.v`` makes
  two 24-bit signed deadline compares in series (``first_two`` of
  ``pair_best[0]`` and ``pair_best[1]``, then ``pair_best[2]`` against it)
  and the selects behind them.
* ``rst_core_n`` to ``egr_valid``, -101 ps.

The collector can drop the reset from its readys, because a beat taken in
the first reset cycle is dropped by that reset anyway. The earliest
search needs one more stage, with one compare a stage. The reset's gates
of ``egr_valid`` and ``ing_ready`` meet only where the reset port drives
them alone, so the front and back end should take their synchronous reset
from a register, as the cores do.

Unchecked
---------

The clock tree, routing and the full sign-off were not reached. The top's
drop estimate (1.42% at SS) leaves out the cores' own current.
