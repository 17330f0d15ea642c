Core: first synthesis and placement
===================================

The first run took ``ldpc_core`` from the RTL at commit ``d6dfe1d`` through
synthesis, floorplan and placement at 980 ps, with scan flops, the RTL's 60
clock gates, 5% derates and 3% setup uncertainty. A second run on commit
``2627eed``, whose scoreboard index and pass limit are registered, repeated
it with the same flow.

Outline
-------

Synthesis gave 73,571 cells, of which 25,568 are registers, and 12,129 um2
of cells beside 21,067 um2 of memories. Swapping the flops for SDFH raised
the cells to 14,421 um2. At 48% utilization the 3:2 outline is then
221.40 x 331.56 um, larger than the 205 x 308 um of the plan, because the
V2C buffer alone holds about 9,800 flops.

Three bands of memories need 3 x (84 + 3.24) um and a north strip of at
least 30 um, 292 um in all, so they fit the 331.56 um height. The height
left over goes to the gaps between bands, which are 16.5 um.

Results
-------

========================== ============= =============
figure                     ``d6dfe1d``   ``2627eed``
========================== ============= =============
cells after synthesis      73,571        71,840
cells after placement      81,995        79,996
utilization                49.5%         49.4%
SLVT share                 6.0%          6.7%
setup WNS at SS            +36.0 ps      +36.5 ps
setup TNS                  0             0
========================== ============= =============

Timing is before the clock tree, with ideal clocks and placement parasitics.

Worst paths
-----------

The worst path lies in the RTL, in stage 2 of the core (``ldpc_core.v``,
the rotation difference)::

   Startpoint: rd_half$_DFF_P_
   Endpoint: s2_rev[5]$_DFF_P_
   ... 22 cells, 11 of them FAx1 in two ripple chains ...
                              36.5   slack (MET)

``rd_half`` selects the shift, ``rd_shift - rd_rotation`` is taken, the
lane count is added back when it is negative, and ``rd_lanes - rd_diff`` is
taken again: three cascaded 7-bit additions in one stage. It meets before
the tree, but clock skew and routed wires can take that margin.
Precomputing ``rd_lanes - rd_shift`` and ``rd_lanes + rd_shift`` in stage 1
would leave one addition here.

The next paths run from ``u_output.read_pointer`` to ``cb_out_status`` and
``cb_out_bits`` (+47.8 ps): the read-out outputs leave through the output
buffer's select, not from a register, so their budget of 50% of the period
outside is spent inside on a 10-way choice.

Unchecked
---------

The clock tree, routing, hold after the tree and the early sign-off run were
not reached.
