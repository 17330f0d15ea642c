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
=== ========= ========= ========== ======== ======== ======== ========= ======== ========= ======== ======

Area counts cells and memories. From run 002 on, placement also estimates
the static drop at SS, 0.71% for the core at ``3f9bb7f``. The records of the runs are in
``runs/NNN-name.rst``.
