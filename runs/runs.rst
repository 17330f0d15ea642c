Runs
====

Each row is one run of the flow at 980 ps. Setup and hold figures are at
the slow and the fast corner, before the clock tree unless the stage says
otherwise. Overflow and DRC count are given once routing is reached.

=== ========= ========= ========== ======== ======== ======== ========= ======== ========= ======== ======
run level     commit    stage      WNS ps   TNS ps   hold ps  overflow  DRC      area um2  cells    util
=== ========= ========= ========== ======== ======== ======== ========= ======== ========= ======== ======
001 ldpc_core d6dfe1d   place      +36.0    0        -2.2     n/a       n/a      36,179    81,995   49.5%
001 ldpc_core 2627eed   place      +36.5    0        -0.1     n/a       n/a      36,101    79,996   49.4%
002 ldpc_core 3f9bb7f   place      +34.1    0        -1.7     n/a       n/a      35,715    79,151   49.3%
003 ldpc_top  8f1220d   place      -282.0   -1,131   +11.5    n/a       n/a      337,771   108,560  72.5%
003 ldpc_top  8f1220d   place      -292.9   -634     +6.0     n/a       n/a      337,570   106,377  72.5%
004 ldpc_core ba63e5e   place      +37.3    0        +0.2     n/a       n/a      35,829    79,971   49.5%
004 ldpc_core ba63e5e   place      +56.8    0        -1.3     n/a       n/a      35,816    79,680   49.4%
003 ldpc_top  92023aa   place      -282.0   -1,321   +1.8     n/a       n/a      337,614   106,343  72.5%
005 ldpc_top  f31fd39   place      -146.9   -1,338   +9.6     n/a       n/a      330,860   58,311   71.1%
005 ldpc_core c3b7d03   place      +55.9    0        -1.8     n/a       n/a      35,799    79,924   49.0%
005 ldpc_top  c3b7d03   place      -126.9   -996     +3.7     n/a       n/a      333,229   57,454   71.1%
005 ldpc_top  0ca41ed   place      +28.9    0        +9.9     n/a       n/a      333,296   58,097   71.1%
005 ldpc_top  69d29a4   place      +21.6    0        +5.2     n/a       n/a      332,046   50,241   70.8%
005 ldpc_top  c3a1692   place      +20.9    0        +4.2     n/a       n/a      332,070   49,981   70.8%
006 ldpc_core c3b7d03   place 940  +17.1    0        n/a      n/a       n/a      35,799    79,924   49.0%
006 ldpc_top  0a4035a   place 940  -17.9    -126.7   n/a      n/a       n/a      332,070   49,981   70.8%
007 ldpc_core a6f0dd5   cts        +4.6     0        +5.5     n/a       n/a      37,550    99,144   51.4%
007 ldpc_core becc821   cts        +33.8    0        +7.1     n/a       n/a      37,233    96,191   51.0%
008 ldpc_core becc821   groute     +35.0    0        +9.0     3         n/a      37,471    98,882   51.3%
008 ldpc_core becc821   final      +59.8    0        +6.0     3         0        37,471    98,882   51.3%
008 ldpc_core 3232d96   groute     +49.7    0        +8.9     0         n/a      37,438    98,718   51.3%
008 ldpc_core 3232d96   final      +52.8    0        +5.5     0         0        37,438    98,718   51.3%
009 ldpc_core 3232d96   sign-off   +67.9    0        +5.4     n/a       0        37,438    98,718   51.3%
010 ldpc_top  64c7d94   place      +49.2    0        +3.4     n/a       n/a      332,178   50,941   70.8%
010 ldpc_top  64c7d94   cts        -30.7    -1,999.5 +6.1     n/a       n/a      332,885   58,187   71.0%
010 ldpc_top  64c7d94   groute     +38.2    0        +6.3     164       n/a      333,476   62,038   71.1%
010 ldpc_top  64c7d94   final      +38.4    0        +4.3     164       0        333,476   62,038   71.1%
010 ldpc_core 3232d96   final 940  +14.0    0        n/a      0         0        37,438    98,718   51.3%
010 ldpc_top  64c7d94   final 940  -0.4     -0.4     n/a      164       0        333,476   62,038   71.1%
011 ldpc_core 682a9bd   sign-off   +67.9    0        +5.4     n/a       0        37,438    98,718   51.3%
012 ldpc_core 4ea7ff4   final      +52.8    0        +5.5     0         0        37,438    98,718   51.3%
012 ldpc_core 4ea7ff4   sign-off   +67.9    0        +5.4     n/a       0        37,438    98,718   51.3%
012 ldpc_top  4ea7ff4   final      +38.4    0        +4.3     164       0        333,476   62,038   71.1%
012 ldpc_top  4ea7ff4   sign-off   -169.4   -1,024   +0.1     n/a       0        333,476   62,038   71.1%
012 ldpc_core d06b3c6   final      +34.4    0        +6.8     0         0        37,528    99,567   51.4%
012 ldpc_top  ce3a5c9   final      +12.2    0        +6.8     119       0        332,872   57,136   71.0%
013 ldpc_core 4ea7ff4   final      +26.5    0        +4.4     0         0        37,555    99,540   48.6%
014 ldpc_core ce3a5c9   cts        +32.2    0        +7.4     n/a       n/a      37,310    96,933   51.1%
014 ldpc_core ce3a5c9   cts t1     +43.5    0        +7.0     n/a       n/a      36,598    86,748   50.1%
014 ldpc_core ce3a5c9   cts t2     +34.1    0        +8.1     n/a       n/a      36,192    81,587   49.6%
014 ldpc_core ce3a5c9   cts t3     +35.9    0        +8.3     n/a       n/a      36,386    84,078   49.8%
014 ldpc_core ce3a5c9   cts t4     +29.3    0        +11.2    n/a       n/a      36,499    85,533   50.0%
014 ldpc_core ce3a5c9   cts t5     +45.2    0        +11.1    n/a       n/a      36,601    86,605   50.1%
014 ldpc_core ce3a5c9   cts t6     +35.3    0        +11.0    n/a       n/a      36,182    81,725   49.5%
014 ldpc_core d36592a   route      stopped  n/a      n/a      n/a       n/a      n/a       n/a      n/a
014 ldpc_core a74c5a8   cts        +29.6    0        +11.0    n/a       n/a      36,164    81,762   48.0%
014 ldpc_core a74c5a8   final      +45.1    0        +9.1     n/r       0        36,167    81,655   48.0%
014 ldpc_core a74c5a8   final 940  +6.3     0        n/a      n/r       0        36,167    81,655   48.0%
014 ldpc_core 6742397   final      +52.6    0        +13.7    1         0        36,156    81,640   48.0%
014 ldpc_core 6742397   final 940  +13.8    0        n/a      1         0        36,156    81,640   48.0%
014 ldpc_core 6742397   sign-off   +59.3    0        +13.6    n/a       0        36,156    81,640   48.0%
015 ldpc_top  a74c5a8   final      +44.1    0        +8.1     184       0        342,365   58,900   71.2%
015 ldpc_top  7c6f8d5   final      +47.0    0        +3.1     70        0        342,054   57,358   71.2%
015 ldpc_top  06fcf06   balanced   +47.0    0        +5.8     70        0        342,054   57,351   71.2%
015 ldpc_top  06fcf06   final 940  +18.0    0        n/a      70        0        342,054   57,351   71.2%
015 ldpc_top  06fcf06   sign-off   +51.0    0        +6.4     n/a       0        342,054   57,351   71.2%
016 ldpc_core 8c7d2a5   eco 940    +13.8    0        +13.7    n/a       0        36,156    81,640   48.0%
016 ldpc_core 8c7d2a5   s-off 940  +20.5    0        +13.6    n/a       0        36,156    81,640   48.0%
016 ldpc_top  8c7d2a5   eco 940    +18.0    0        +5.8     n/a       0        342,054   57,351   71.2%
017 ldpc_core bd9faae   release    +59.3    0        +13.6    n/a       0        36,156    81,640   48.0%
017 ldpc_top  bd9faae   release    +51.0    0        +6.4     n/a       0        342,054   57,351   71.2%
018 ldpc_core 6e8c11b   rel 940    +20.5    0        +13.6    n/a       0        36,156    81,640   48.0%
018 ldpc_top  6e8c11b   rel 940    +32.2    0        +6.4     n/a       0        342,054   57,351   71.2%
019 ldpc_core 9bad51a   final      +63.4    0        +9.3     n/r       0        36,264    82,696   48.2%
019 ldpc_core 9bad51a   sign-off   +77.6    0        +8.8     n/a       0        36,264    82,696   48.2%
019 ldpc_core c031dd4   final      +49.6    0        +7.5     0         0        36,268    82,559   48.2%
019 ldpc_core c031dd4   sign-off   +60.2    0        +7.5     n/a       0        36,268    82,559   48.2%
019 ldpc_core c031dd4   eco 940    +10.8    0        +7.5     n/a       0        36,268    82,559   48.2%
019 ldpc_top  c031dd4   final      +35.2    0        +5.9     80        0        343,679   66,591   71.5%
019 ldpc_top  c031dd4   eco 940    +6.9     0        +6.3     n/a       0        n/r       n/r      71.5%
019 ldpc_top  e5619aa   final      -1.7     -1.7     +8.2     n/r       0        n/r       60,279   71.4%
019 ldpc_top  90feb0a   final      +40.4    0        +6.6     n/r       0        n/r       64,876   71.5%
019 ldpc_top  90feb0a   sign-off   +40.0    0        +6.3     n/a       n/r      n/r       64,876   71.5%
019 ldpc_top  90feb0a   eco 940    +4.6     0        +6.3     n/a       0        n/r       64,890   71.5%
020 ldpc_core 8305f22   final      +49.6    0        +7.5     0         0        36,268    82,559   48.2%
020 ldpc_core 8305f22   sign-off   +60.2    0        +7.5     n/a       0        36,268    82,559   48.2%
020 ldpc_top  8305f22   final      +40.4    0        +6.6     n/r       0        n/r       64,876   71.5%
020 ldpc_top  8305f22   sign-off   +40.0    0        +6.3     n/a       0        n/r       64,876   71.5%
020 ldpc_core 8305f22   s-off 940  +21.4    0        +7.5     n/a       0        36,268    82,559   48.2%
021 ldpc_top  4576b6d   eco 940    +4.6     0        +6.6     n/a       0        n/r       64,890   71.5%
021 ldpc_top  4576b6d   s-off 940  +11.4    0        +6.3     n/a       0        n/r       64,890   71.5%
022 ldpc_core 4576b6d   final      +49.6    0        +7.5     n/r       0        36,268    82,559   48.2%
022 ldpc_core 4576b6d   eco 940    +10.8    0        +7.5     n/a       0        36,268    82,559   48.2%
022 ldpc_core 4576b6d   s-off 940  +21.4    0        +7.5     n/a       0        36,268    82,559   48.2%
022 ldpc_top  4576b6d   final      +40.4    0        +6.6     n/r       0        n/r       64,876   71.5%
022 ldpc_top  4576b6d   eco 940    +4.6     0        +6.6     n/a       0        n/r       64,890   71.5%
023 ldpc_core a7023ea   final      +49.6    0        +7.5     0         0        36,268    82,559   48.2%
023 ldpc_core a7023ea   eco 940    +10.8    0        +7.5     n/a       0        36,268    82,559   48.2%
023 ldpc_top  a7023ea   final      +40.4    0        +6.6     103       0        n/r       64,876   71.5%
023 ldpc_top  a7023ea   eco 940    +4.6     0        +6.6     n/a       0        n/r       64,890   71.5%
023 ldpc_core a7023ea   s-off 940  +21.4    0        +7.5     n/a       0        36,268    82,559   48.2%
023 ldpc_top  a7023ea   s-off 940  +11.4    0        +6.3     n/a       0        n/r       64,890   71.5%
=== ========= ========= ========== ======== ======== ======== ========= ======== ========= ======== ======

Area counts cells and memories, and in the top the cores' outlines. From
run 002 on, placement also estimates the static drop at SS (0.59% for the
core at ``ba63e5e``, 1.42% for the top at ``8f1220d``). The records of the
runs are in ``runs/NNN-name.rst``.

From run 007 on, the core's stages behind the tree are timed with the
propagated clock, and the final rows on extracted wires. The overflow of
run 008 counts tracks over the global router's lowered capacity. Sign-off
(slack and electrical only) passed the final layout of ``becc821`` with
+69.8 ps of setup and +4.9 ps of hold slack.

From run 009 on, the sign-off row gives the sign-off command's own figures.
Run 010's overflow counts tracks over the lowered capacity with no edge
short of real tracks. The rows marked 940 time the routed layouts at 940 ps
on their extracted wires (``make routed-940``): the core has no failing end,
and the top one end of ``u_front.u_dispatch`` at -0.4 ps, against an ECO
allowance of 2,482 instances (4% of 62,052). The trial repair that the
target also runs works on wires estimated from the placement, which read
-61.5 ps on the top, and it was taken back, so it gives no count here.

The pictures are generated by ``make pictures`` from the layouts that run
014 and run 015 built (the core of ``6742397`` and the top of ``7c6f8d5``):
``ldpc_core_place.png`` and ``ldpc_top_place.png`` from the placed
databases, ``ldpc_core_final.png`` and ``ldpc_top_final.png`` from the final
layouts, and ``ldpc_core_congestion.png`` and ``ldpc_top_congestion.png``
from the global router's congestion over the clock-tree placements. The
top's pictures show its own cells and memories, and the cores as outlines.

Run 012 rebuilt the layouts of ``4ea7ff4`` on a new machine (the same
figures as runs 008 and 010), ran the whole sign-off of both levels on them,
and then built the layouts of ``d06b3c6`` and ``ce3a5c9`` with the fixes
that the top's run called for. Its sign-off row of the top gives the
func-mode setup of 12 scan ends, which the fixes took out. Run 013 is a
trial outline of the core, built but not committed.

Run 014's tree-stage trials (t1 to t6) built the clock tree of the
placement of ``ce3a5c9`` with scratch versions of the tree script; trial 6
became the flow. Its rows of ``a74c5a8`` and ``6742397`` are the core on
its new outline, the second with the test-mode nets repaired for slew.
The overflow of the first was not recorded (n/r), since the second route
wrote over its log.

Run 015 rebuilt the top on that core. Its balanced row is the top after the
balance stage, which moves only the delay buffers at the cores' clock pins,
so its overflow is that of the route before it.

The route row of ``d36592a`` (run 014) stopped in detailed routing with no
access to one band of memory pins (DRT-0073).

Run 016 is the final revision at 940 ps. Its eco rows are the first ECO
round of each level, on the flow's own extraction of the round (the round
changed no instance, so the layout is the base's, with no global route to
report), and its s-off row the sign-off command's own figures at 940 ps.

Run 017 is the base revision's ``make signoff`` on a clean checkout of
``bd9faae``, whose release rows are the sign-off command's release runs
(``--release``) on layouts equal byte for byte to those of runs 014 and
015; their figures are the sign-off command's own.

Run 018 is the final revision's ``make signoff REVISIONS=940`` on a clean
checkout of ``6e8c11b``, whose rel 940 rows are the sign-off command's
release runs at 940 ps on layouts equal byte for byte to the base's. The
core's run fails on the frozen check alone; the top's was cut off by the
session's end, and its row gives the slack check's reports. The rows sign
nothing off.

Run 019 changed the RTL and laid out both levels again. Its sign-off rows
are the sign-off command's figures: the core's whole run on the RTL of
``90feb0a``, and the top's slack check, from a run that had not ended
(n/r: not read). The top's eco 940 row of ``c031dd4`` is the round on the
top that failed its size check, whose layout was replaced.

Run 020 rebuilt run 019's layouts from ``8305f22`` (the RTL, constraints
and flow of ``90feb0a``) on an empty build folder, with the same flow
figures, and ran the sign-off command on both base levels to their ends.
Its sign-off rows are the command's own figures; both levels passed.

Run 021 continued in run 020's build folder at ``4576b6d`` (no RTL,
constraint or flow change): its eco 940 row is the top's round on sign-off's
extraction of the base top, timed by the flow's own extraction of the
round, and its s-off 940 row the sign-off command's figures of
ldpc_top_940, which ended open only on levels, through the core's frozen
row.

Run 022 rebuilt the layouts from ``4576b6d`` on a replaced machine's empty
build folder, files equal byte for byte to run 020's, with the rounds and
the core's sign-off run at 940 ps again (its s-off 940 row); the
machine was replaced again during the top's run at 940 ps, which was not
read. Run 023 rebuilt them once more from ``a7023ea`` (no RTL, constraint or
flow change since ``90feb0a``), again equal byte for byte; the top's
overflow is the global route's final congestion report, which detailed
routing cleared (0 DRC).

``signoff.csv`` is written by the sign-off command (``signoff run
--record``). Its ldpc_core rows come from the core's passing run on the
layout of run 019 (the RTL of ``90feb0a``), which run 020's core run
matched within the record check's 2%. Its ldpc_top and ldpc_core_940 rows
come from run 020's runs on the same layouts. Its ldpc_top_940 rows come
from run 021's top run at 940 ps on the same layouts.
