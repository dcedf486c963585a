Runs 03 and 04: power grid sized on the placed design
=====================================================

The first grid followed the kit's pattern: M1 and M2 rails, M5, M6 and M7
straps at a 5.4 um pitch, and an M8 and M9 mesh of 1.6 um straps at 5.4 um.
The stage 3 estimate, with the plan's 200 mW, gave 2.04%. Two faults hid the
real drop.

* The plan's 200 mW is low for this netlist. The placed design of run 02,
  at the typical corner with a default input activity of 0.2 and the macros
  at their full-access power, draws 387 mW. There is no workload activity
  for the gate netlist yet, so this figure stands in for the workload's
  power.
* The stage 3 estimate spreads the cell power over the tap cells. A tap
  whose row neighbour lay across a staging column was charged for the
  macro's width, which put false hot spots at the column edges.

The placed design of run 02, analyzed with its own instance power, dropped
5.62%, with the worst pins in the decoder band at mid-height. Making each
grid layer ideal in turn showed where the drop lies:

=======================================  ===========
layers taken as ideal                    VDD drop
=======================================  ===========
none                                     5.35%
M7, M8, M9                               3.76%
M5, M6, M7, M8, M9                       3.48%
M1 and M2 as well                        0.18%
=======================================  ===========

So the rails carry most of the drop, over the 2.7 um to the nearest M5
strap, and the mesh above M7 adds little once its straps are as wide as the
LEF allows (2.0 um on M8 and M9). Pitches tried on the run 02 placement:

======  ======  ======  =============  ===========
M5      M6      M7      M8 and M9      VDD drop
======  ======  ======  =============  ===========
5.4     5.4     5.4     1.6 at 5.4     5.62%
2.7     5.4     5.4     2.0 at 6.0     3.22%
2.16    2.7     5.4     2.0 at 6.0     2.54%
1.62    5.4     5.4     2.0 at 6.0     2.58%
1.62    4.32    4.32    2.0 at 6.0     2.29%
======  ======  ======  =============  ===========

Run 03 took the last row, with the tap shares counted by the free row beside
each tap, on a new netlist (commit 4daf0f0, 119,751 cells). Its stage 3
estimate read 2.38% and the placed design 2.46% on VSS at 375 mW, so run 04
narrowed the M5 pitch to 1.35 um (M5 straps then take 23% of its tracks).
Run 04 also has a new netlist (commit 82881df, 122,970 cells).

========  ===========================  =======================  ==========
run       grid                         placed drop (VDD, VSS)   power
========  ===========================  =======================  ==========
02        kit pattern                  5.62%, not run           387 mW
03        M5 1.62, M6 and M7 4.32      2.35%, 2.46%             375 mW
04        M5 1.35, M6 and M7 4.32      1.91%, 2.44%             386 mW
========  ===========================  =======================  ==========

VSS still reads 2.44% against the 2.4% budget at the stand-in power, with
its worst pins in the decoder band, where the 32 lanes sit densest. This
stays open until the workload's own activity is read. At the plan's 200 mW
the same grid would drop about 1.3%.

Placement in the same runs, at SS:

======  ======  ==========  ===========  =========  ========  ===============
run     mode    WNS (ps)    TNS (ns)     cells      SLVT      overflow tracks
======  ======  ==========  ===========  =========  ========  ===============
03      func    -219.2      -222.7       141,304    15.7%     13,474
03      mbist   -219.2      -222.7       141,304    15.7%
04      func    -235.2      -152.4       149,162    20.8%     27,030
04      mbist   -235.2      -152.4       149,162    20.8%
======  ======  ==========  ===========  =========  ========  ===============

The overflow is counted against the router's adjusted capacity. Every gcell
edge still has free tracks. The global route estimate has not been checked
against detailed routing yet.
