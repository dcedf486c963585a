Taranaki-ZTM integration notes
==============================

Taranaki-ZTM is hardened flat as ``taranaki_ztm`` and placed sixteen times in
the GPU, once beside each L2 slice. This page tells you what you need to put
it in the chip: its views, pins, clocks, constraints, power and test.

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/handoff``. Nothing in that folder is committed.

==================  ==================================================
view                file
==================  ==================================================
layout              ``taranaki_ztm.gds``, ``taranaki_ztm.def``
abstract            ``taranaki_ztm.lef``
timing              ``taranaki_ztm_{ss,tt,ff}.lib``, one per corner
netlist             ``taranaki_ztm.v`` (final, with scan)
parasitics          ``taranaki_ztm_{ss,tt,ff}.spef``
constraints         ``constraints/func.sdc``, ``shift.sdc``, ``mbist.sdc``
scan                ``taranaki_ztm.scan_chains.txt``
==================  ==================================================

Each timing view is written in a session of its own corner, from an SDC
without the port driving cells, so that the fast view keeps its own clock to
output delays.

Pins
----

The ROP ports and ``clk`` and ``rst_n`` lie on the west edge, the L2 ports on
the east edge, and the register port, TAP and scan pins on the north edge.
West and east pins are on M4 and M6, north pins on M5 and M7. Data pins are
ordered by byte lane on both long edges, so byte ``b`` of the ROP sector and
byte ``b`` of each L2 half lie in one horizontal band. Place the ROP and the
L2 slice so that their byte lanes line up with these bands. Signals use M1 to
M7; M8 and M9 carry only power.

Clocks and resets
-----------------

``clk`` runs at 1.47 GHz, ``clk_reg`` at 250 MHz and ``tck`` at 50 MHz, all
mutually asynchronous. The insertion delay of ``clk`` is at most 380 ps in
functional mode at the slow corner, so you can balance it against the ROP and
the L2 slice. Port budgets count from the mean clock arrival at the port
registers: ROP ports 272 ps outside the block, L2 ports 340 ps, register port
2 ns. Each reset is asserted asynchronously and released inside the block
through a synchronizer, and the specification (section Resets) gives each
reset's minimum length and what it does alone.

Modes
-----

============  ============================================  =============================
mode          SDC                                           pins held
============  ============================================  =============================
func          ``constraints/func.sdc``                      ``test_mode`` 0, ``scan_en`` 0
shift         ``constraints/shift.sdc``                     ``test_mode`` 1, ``scan_en`` 1
mbist         ``constraints/mbist.sdc``                     ``test_mode`` 0, ``scan_en`` 0
============  ============================================  =============================

Tie ``test_mode`` and ``scan_en`` low in the system, and ``trst_n`` low when
the TAP is not in use, with ``tck`` stopped.

Power
-----

The block takes its supply from bumps on a 50 um grid, VDD and VSS
alternating in a checkerboard. The grid reaches M9, and the block's own
static drop is budgeted at 2.4% of the supply at the peak workload's power,
which is 3% at 1.25 times that power. The chip grid above the block must keep
its own share of the drop, because drops in series add.

Test
----

Sixteen scan chains run from ``scan_in[n]`` to ``scan_out[n]``, with lockup
latches where a chain changes clock; the chain file lists every cell in
order. MBIST runs through the TAP: shift MBIST_START with a 1, read
MBIST_STATUS until done, then shift MBIST_START with a 0. A run takes about
3,000 ``clk`` cycles and leaves every tile cleared.
