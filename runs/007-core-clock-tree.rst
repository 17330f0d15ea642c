Core: clock tree and the memories' clocks
=========================================

The core's tree was built on the placement of run 005 (commit ``c3b7d03``
netlist, 79,924 cells, 24,766 flops and 15 memories) with ``make cts-core``.
The tree is bounded to 30 ps of skew and is made of SLVT buffers, with wire
estimated on M5. The memories' clock pins are taken off the clock net before
the tree is built and joined to the register tree after it, so that they do
not get a tree of their own.

First tree
----------

On commit ``a6f0dd5`` each memory was joined to the leaf net of the register
nearest its clock pin. The tree builder reported::

  [INFO CTS-0901]  Latency 295.9 - 320.8 ps, skew 24.8 ps, largest slew at a register 45.3 ps, wire 94436 um
  [WARNING CTS-0928] By the timer the registers of clk_core lie 76.1 ps apart, over all ways and edges, derates included.

The memories then came 70 to 120 ps after the registers, because a 5 to 47
um stub to a memory pin hung on a leaf net that already drove up to 32
flops. Hold into the memories' inputs missed by 93 ps before repair, and
hold repair added 17,692 buffers. Worse, 13 of the 15 leaf nets chosen
lay behind clock gates (``clknet_leaf_45__026684_`` and others), so those
memories would have been stopped by an unrelated enable.

Fix
---

Each memory now gets a BUFx6f of its own at its clock pin, fed from the net
that feeds the nearest leaf buffer which buffers alone join to
``clk_core``. The memories then arrive within 43 ps of the registers' mean,
and hold into them misses by 39 ps before repair.

========================= ============ ============
figure                    first tree   fix
========================= ============ ============
commit                    a6f0dd5      becc821
cells after repair        99,144       96,191
hold buffers              17,692       14,696
utilization               51.4%        51.0%
insertion, mean (SS)      349.3 ps     349.2 ps
insertion, min to max     335 to 471   335 to 392
arrival spread            135.4 ps     57.1 ps
setup WNS after repair    +4.6 ps      +33.8 ps
setup TNS                 0            0
hold WNS after repair     +5.5 ps      +7.1 ps
========================= ============ ============

Insertion is the late arrival at the clock pins of registers and memories
at SS with derates, from the clock port's driver on, on placement wires. Hold is at the fast corner.

Insertion delay
---------------

The core's budget is about 200 ps at SS, and the placed tree misses it by
about 150 ps. The deepest paths pass a clock gate whose subtree spans most
of the core: about 28 ps for the port and its driver, 108 ps for the root
and two BUFx12f levels, 44 ps for the ICGx1 and 169 ps for four levels
below it. Leaf slews of 60 and 70 ps, larger buffers only, and copied clock
gates (``-clone_clock_gates``) were each tried on the same placement and
gave a mean of 348 to 366 ps, so none was kept. Run 008 gives the
figure on extracted wires.

Unchecked
---------

Most of the 14,696 hold buffers guard the memories' inputs, whose Liberty
asks 50 ps of hold at every corner, and the scan inputs (SI). The share
of each was not counted.
