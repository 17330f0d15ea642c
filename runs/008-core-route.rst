Core: routing and the memories' pins
====================================

The core was routed from the tree of run 007 with ``make route-core`` and
written with ``make final-core`` on commit ``becc821``. Routing uses M2 to
M6 (clocks M4 to M6) with every layer's capacity lowered by 25% in global
routing. The stage stops before detailed routing if setup on the global
routes is worse than -10 ps or hold worse than -5 ps.

Memory pins off the tracks
--------------------------

The first detailed route stopped at once::

  [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_ram/rd_out[0] (fakeram_256x128). 4005 pins have none

Every signal pin of the 15 memories was unreachable. The pins are on M4 at
a 0.288 um pitch whose centres lie 12 nm above the macro's origin on the
0.048 um M4 grid, so a memory is on the tracks only if its origin is a
multiple of 0.048 um. The floorplan puts the three bands at y = 9.180,
109.620 and 210.330 um, which are 12, 36 and 42 nm past such a multiple,
so every pin row lies 6 to 12 nm off the nearest track.
``-spread_off_track`` did not help.

The routing stage now adds M4 track patterns through the 801 pin rows that
miss the grid (12 patterns), only over the memories' height. The router
then reached every pin and ended with no marker. The cleaner fix is in the
floorplan, which should put each memory's origin on the M4 pitch.

Figures
-------

============================ ============ ============ ============
figure                       tree (007)   global route final
============================ ============ ============ ============
setup WNS (SS)               +33.8 ps     +35.0 ps     +59.8 ps
setup TNS                    0            0            0
hold WNS (FF)                +7.1 ps      +9.0 ps      +6.0 ps
cells                        96,191       98,882       98,882
utilization                  51.0%        51.3%        51.3%
insertion, mean (SS)         349.2 ps     368.0 ps     346.2 ps
arrival spread (SS)          57.1 ps      61.5 ps      56.5 ps
============================ ============ ============ ============

The global-route column is after repair on the global routes (before it,
setup was +10.5 ps and hold -6.0 ps). The final column is timed on the
extracted wires, read as one SPEF for each corner. The worst setup path
runs from ``pop_group`` to ``s9_data[141]``, and the worst hold end is a
memory's ``wd_in`` at 6.0 ps, against its 50 ps hold time.

Global routing left 3 tracks of overflow on 3 gcell edges against the
lowered capacity, with free tracks on all of them (usage 23.4%, tightest
gcell 103% at (108, 132) um). Detailed routing took 18 s on 8 threads and
went from 8,308 markers in the first pass to 0 in the sixth. It left
1,001,870 um of wire and 1,070,586 vias. The kit's LEF states no antenna
rules, so antenna checks found nothing. Each row gap is filled with
FILLER cells of its neighbours' Vt.

Unchecked
---------

The overflow against the lowered capacity was accepted, because every edge
had free tracks and the router closed with no marker. The core's clock
insertion stays about 146 ps over its 200 ps budget (run 007), so the
abstract's stand-in latency and the top's tree must be revisited with
the routed core's views.
