Core: an outline sized for the routed cells
===========================================

The routed core fills 51.3% of its core area (run 008), against the
specification's 48% for the partition. The floorplan sizes the outline from
the synthesized cells with 1% for taps, and the routed core holds 16% more
cell area than synthesis gave it (16,371 um2 against 14,089 um2): the clock
tree, timing repair and about 14,600 hold buffers came after the sizing.

This run sized the outline for the routed cells instead, on a scratch copy
of ``4ea7ff4`` in a build folder of its own, while the top's sign-off run
(run 012) had the main build. The one change was in the core's floorplan
script::

  set core_area [expr {(1.16 * $cell_area + $macro_area) / $utilization}]

in place of the factor 1.01. The flow was otherwise the committed one, at 4
threads. It was not committed, and no sign-off run was made of it.

Result
------

========================== ===================== =====================
figure                     committed (run 012)   sized for routing
========================== ===================== =====================
core area (um)             221.40 x 331.56       227.88 x 341.28
utilization, floorplan     48.1%                 45.5%
utilization, routed        51.3%                 48.6%
setup WNS at placement     +55.9 ps              +57.7 ps
setup WNS, extracted (SS)  +52.8 ps              +26.5 ps
hold WNS, extracted (FF)   +5.5 ps               +4.4 ps
clock insertion, mean (SS) 347.8 ps              355.1 ps
router markers             0                     0
========================== ===================== =====================

The worst path of the larger core runs from ``pop_group`` to the shifter's
``s9_data[158]``. It loses 49 ps to the tree: its launch is clocked at
368.5 ps and its capture at 319.3 ps. The logic and wires of the path are
about as long as in the committed core, so the loss is the tree's skew
between the north strip and the middle band, which a taller core widens.

Decision
--------

The outline that meets the 48% target routes clean and keeps +26.5 ps at
980 ps on the flow's extracted wires (the committed core's sign-off read
15 ps better than its flow). Timed at 940 ps on its extracted wires (``make
routed-940-ldpc_core`` in the scratch copy), it misses by 12.3 ps on 8 ends
of ``s9_data`` (TNS -44.4 ps), where the committed core keeps +14.0 ps. The committed outline is kept
for this sign-off round, with the utilization listed as missed; the change
needs the tree's skew between the strip and the bands mended first, and
then the core's whole sign-off, the top's layout and its whole sign-off
again. The top's die would grow by about 26 um east to west and 10 um
north to south.
