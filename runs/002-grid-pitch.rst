Grid: M5 strap pitch
====================

The placed core on commit ``2627eed`` was given a static drop estimate at
SS: the placed cells' power with the default activity (101 mW, of which
43 mW in the memories), fed from the M6 supply pins. On the kit's 5.4 um M5
pitch the worst drop was 7.45 mV on VDD (1.18%) and 6.68 mV on VSS (1.06%),
over the core's 1.0% share and its 0.9% plan. The worst nodes were M1 rails
of the lane slice at about (80, 96) um, far from any M6 strap's via stack,
so the M2-to-M6 path through the M5 straps sets the drop.

The grid was rebuilt on the same placement with other M5 pitches:

============ ============ ==============
M5 pitch     core drop    M5 tracks used
============ ============ ==============
5.4 um       1.18%        6%
4.32 um      0.94%        7%
3.24 um      0.75%        10%
2.7 um       0.63%        12%
============ ============ ==============

3.24 um is the widest pitch under the plan with room for the workload's
activity, which the estimate does not know. A trial top with the real back
end, a stand-in front end and the core's abstract dropped 1.94% on 5.4 um
and 1.15% on 3.24 um (M7 at 5.4 um instead of 10.8 um gave 1.83%), so the
top takes 3.24 um too.

After the change the core on commit ``3f9bb7f`` drops 0.71% at placement.

Unchecked
---------

The estimate is static, at SS, with default activity and without the
routed wires. The top's estimate leaves out the four cores' own current,
which its M7 straps carry into the cores' M6 pins.
