Core: synthesis buffer trees
============================

Synthesis leaves trees of buffers on wide nets for the layout to build
anew by place. The core's placement kept them, so repair worked around
trees that no longer followed the cells.

The placement now starts with ``remove_buffers``. On the same netlist
(commit ``ba63e5e``) the core gained 19.5 ps:

====================== ============ ============
figure                 kept trees   removed
====================== ============ ============
setup WNS at SS        +37.3 ps     +56.8 ps
cells after placement  79,971       79,680
SLVT share             5.1%         6.3%
drop estimate at SS    0.53%        0.59%
====================== ============ ============

The worst path is still in the shift-modulo unit
(``u_sequencer.u_shift_mod.rest_b[6]`` to ``half0_c[1]``, 23 gates: two
conditional subtractions of Z, the half shift and a compare with the lane
count in one stage), followed by the read-out select from
``u_output.read_pointer`` to ``cb_out_status``.

The same hook that closes reachable ends in the top (run 003) left the
core's figures unchanged.
