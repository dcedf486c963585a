Taranaki-ZTM integration notes
==============================

Taranaki-ZTM is hardened flat as ``taranaki_ztm`` and placed sixteen times in
the GPU, once beside each L2 slice. This page tells you what you need to put
it in the chip: its views, pins, clocks, constraints, power and test.

Views
-----

``make handoff`` builds the views of the finished layout into
``build/handoff``, running the flow first where it is out of date, and then
checks that every file exists, is not empty and names ``taranaki_ztm``.
Nothing in that folder is committed. Once the layout is built, the views take
about a minute and a half. ``make -j 3 handoff`` writes the modes and corners
side by side.

==================  ==================================================
view                file
==================  ==================================================
layout              ``taranaki_ztm.gds``, ``taranaki_ztm.def``
abstract            ``taranaki_ztm.lef``
timing              ``taranaki_ztm_{ss,tt,ff}.lib``, one per corner
netlist             ``taranaki_ztm.v`` (final, with scan)
parasitics          ``taranaki_ztm_{ss,tt,ff}.spef``
constraints         ``taranaki_ztm_{func,shift,mbist}.sdc``, one per mode
scan                ``taranaki_ztm.scan_chains.txt``
==================  ==================================================

The netlist leaves out the taps, fill and decap cells, which hold no logic.
The layout keeps them. Scan stitching leaves each old ``scan_out`` net under
the port's name, so those 16 nets are renamed ``net_scan_out_N_`` in the DEF,
netlist and SPEF alike.

The constraint files are flat copies of ``constraints/func.sdc``,
``shift.sdc`` and ``mbist.sdc`` as read on the finished layout, so they need
no other file. Each port budget counts from the clock pin whose arrival is
nearest the mean at the slow corner.

Each timing view is written in a session of its own corner, because with
several corners loaded the fast view would get the slow clock to output
delays. The views are timed in func mode, from a copy of its constraints
without ``set_driving_cell``, because a timing model writer can count the
port driver into every arc. Every port of the views is related to one
clock, so the exceptions between clocks, which the views leave out, do not
change them. ``scan_en`` and ``test_mode`` have no arcs, since func mode holds
them at 0.

The kit's extraction rules hold one model, so the three SPEF files carry the
same parasitics under the corner names.

The chain file is the one written at placement, checked cell by cell against
the chains traced in the finished database from ``scan_in[n]`` to
``scan_out[n]``. A mismatch stops ``make handoff``.

To hand off an earlier routed stage, name it without its extension, for
example ``make handoff HANDOFF_FROM=build/flow/7_route``. The GDS is then
merged from that stage's DEF. ``make test-handoff-check`` shows that the check
fails on damaged copies of the views.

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

Sign-off feeds each rail at the points where its M9 straps cross its M8
straps under each 16 um bump pad. ``make power-sources`` writes these points
from the grid stage into ``signoff/taranaki_ztm.sources.toml``, which the
sign-off configuration includes. Run it and commit the file whenever the die
or the grid changes.

Test
----

Sixteen scan chains run from ``scan_in[n]`` to ``scan_out[n]``, with lockup
latches where a chain changes clock; the chain file lists every cell in
order. Drive ``clk`` and ``clk_reg`` from one tester clock in shift. In
capture, pulse them in separate tester cycles, ``clk`` first, because the
paths from ``clk_reg`` flops into ``clk`` flops have no hold check for a
shared capture edge. The scan chain file repeats this rule. MBIST runs
through the TAP: shift MBIST_START with
a 1, read MBIST_STATUS until done, then shift MBIST_START with a 0. A run
takes about 3,000 ``clk`` cycles and leaves every tile cleared.
