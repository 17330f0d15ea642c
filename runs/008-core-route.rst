Core: routing and the memories' pins
====================================

The core was routed from the tree of run 007 with ``make route-core`` and
written with ``make final-core``, first on commit ``becc821`` and again on
``3232d96``. Routing uses M2 to M6 (clocks M4 to M6). The stage stops before
detailed routing if setup on the global routes is worse than -10 ps or hold
worse than -5 ps.

Memory pins off the tracks
--------------------------

The first detailed route stopped at once::

  [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_ram/rd_out[0] (fakeram_256x128). 4005 pins have none

Every signal pin of the 15 memories was unreachable. The pins are on M4 at
a 0.288 um pitch, and their centres lie 12 nm above a multiple of 0.048 um
from the macro's origin. The M4 tracks lie 12 nm above multiples of 0.048
um from the die's origin, so a memory is on the tracks only if its origin
is a multiple of 0.048 um. The floorplan puts the three bands at y = 9.180,
109.620 and 210.330 um, which are 12, 36 and 42 nm past such a multiple,
so every pin row lies 6 to 12 nm off the nearest track.
``-spread_off_track`` did not help.

The routing stage now adds M4 track patterns through the 801 pin rows that
miss the grid (12 patterns), only over the memories' height. The router
then reached every pin and ended with no marker. The cleaner fix is in the
floorplan, which should put each memory's origin on the M4 pitch.

Figures
-------

On ``becc821`` global routing lowered every layer's capacity by 25% and
left 3 tracks of overflow on 3 gcell edges, each with free tracks (usage
23.4%). That layout routed with no marker and is the one that sign-off
read. On ``3232d96`` the capacity is lowered by 20%, and global routing
ends with no overflow (usage 22.4%, tightest gcell 105% at (107, 273) um).

============================ ============ ============ ============ ============
figure                       tree (007)   groute 25%   final 25%    final 20%
============================ ============ ============ ============ ============
commit                       becc821      becc821      becc821      3232d96
setup WNS (SS)               +33.8 ps     +35.0 ps     +59.8 ps     +52.8 ps
setup TNS                    0            0            0            0
hold WNS (FF)                +7.1 ps      +9.0 ps      +6.0 ps      +5.5 ps
overflow                     n/a          3            3            0
router markers               n/a          n/a          0            0
cells                        96,191       98,882       98,882       98,718
utilization                  51.0%        51.3%        51.3%        51.3%
insertion, mean (SS)         349.2 ps     368.0 ps     346.2 ps     347.8 ps
arrival spread (SS)          57.1 ps      61.5 ps      56.5 ps      56.8 ps
============================ ============ ============ ============ ============

The global-route column is after repair on the global routes (before it,
setup was +10.5 ps and hold -6.0 ps; on ``3232d96`` repair reached +49.7
ps and +8.9 ps). The final columns are timed on the extracted wires, read
as one SPEF for each corner. The worst hold ends are the memories'
``wd_in`` pins, against their 50 ps hold time.

Detailed routing took 18 to 20 s on 8 threads and went from about 8,200
markers in the first pass to 0 in the sixth. On ``3232d96`` it left
1,002,395 um of wire and 1,080,767 vias. The kit's LEF states no antenna
rules, so antenna checks found nothing. Each row gap is filled with
FILLER cells of its neighbours' Vt.

Sign-off
--------

``signoff run signoff/ldpc_core.toml --only slack,electrical`` read the
final DEF and GDS of ``becc821`` (27 minutes, 8 cores), before the
capacity change::

  PASS  electrical   13 of 13 items passed, 1598 s
  PASS  slack        36 of 36 items passed, 1605 s
  figures: period_ns=0.98 setup_slack_ns=0.069751 hold_slack_ns=0.004938

Setup at SS is 10 ps better than the flow's own extraction and hold at FF
1 ps worse. The worst setup path (``pop_group`` to ``s9_data[141]``) is
the same, and the worst hold ends are the memory inputs. Sign-off notes that Liberty and the SDC set no fan-out
limit, and that paths through the memories use their typical view only.
The run is partial. The other checks (placement, routing, drc, lvs, clocks,
power and ir among them) were not run on this layout.

Unchecked
---------

The layout of ``3232d96`` was not run through sign-off. By the flow's own
timing it has 7 ps less setup slack and 0.5 ps less hold slack than the
one that was.

Hold into the memories keeps 4.9 ps at sign-off, under the 6 ps margin that
repair aims at, because hold inside a block times 4 to 6 ps worse in the
top. The flow repairs hold only before detailed routing.

The core's clock insertion stays about 146 ps over its 200 ps budget (run
007), so the abstract's stand-in latency and the top's tree must be
revisited with the routed core's views.
