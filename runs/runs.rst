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
=== ========= ========= ========== ======== ======== ======== ========= ======== ========= ======== ======

Area counts cells and memories, and in the top the cores' outlines. From
run 002 on, placement also estimates the static drop at SS (0.59% for the
core at ``ba63e5e``, 1.42% for the top at ``8f1220d``). The records of the
runs are in ``runs/NNN-name.rst``.
