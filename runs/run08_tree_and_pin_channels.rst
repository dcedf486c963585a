Run 08: clock tree inside its budget, pin channels and the RTL path fixes
=========================================================================

This run took the design at commit f02e559 through every stage to the merged
GDS. It has the RTL fixes of the paths that missed in run 07 (L2 port
counters, staging write data, serve path, BIST compare and the front-half
D/S-stage decisions), a new clock tree step, thinned rows beside the staging
macros' pin edges and a slew repair after global routing. The merge unit
change of commit bdfedda came after the run had started and is not in it.

Cause
-----

Most of the setup lost between placement (-74 ps) and routing (-324 ps) in
run 07 was lost at the clock tree, not in the routes. The tree builder had no
skew limit and spent skew on timing, so the flops' latency spread from 184
to 404 ps. Right after the tree the worst slack was already -301 ps, on clock
gate enables. A clock gate's own clock pin is reached some 200 ps before its
flops, while the paths into its enable start at flops that the spread had
made late. The port budgets count from the mean latency, so the late output
flops lost the rest. Hold repair then padded the wide spread with chains of
buffers, some of which sat on setup paths (seven BUFx4 in a row on the serve
path). The macros' clock pins shared one macro tree.

Two routed paths had plain long wires: a flop's inverter drove 67 fF to the
output buffer of ``l2_wr_data[771]`` (496 ps), and an INVx6 drove 66 fF into
the staging write data (336 ps). The flow did not repair slew or load on the
global routes.

The global route's worst spots are the pin edges of the staging macros. Each
fakeram7_64x256 has some 800 pins on one edge, 47 um long, and nothing but
the 2 um halo kept cells away from that edge.

Fix
---

* The tree is built of SLVT buffers (root BUFx16f, then BUFx4 to BUFx16f)
  with the wire values of M5 and a skew limit of 40 ps. Before the tree the
  macros' clock pins are taken off the clock net. After it, each macro gets a
  BUFx8 of its own beside its clock pin, driven from the net above the
  nearest leaf of the ungated tree. Slew is repaired before the timing
  repair. ``6_cts_insertion.txt`` gives the insertion of flops and macros.
* During global placement an 8 um strip beside each staging macro's pin edge
  is held to 40% density by a partial blockage, which is removed after the
  cells are spread.
* ``repair_design`` runs on the global routes ahead of the timing repair.

Copying the clock gates down the tree (558 copies) was tried on the run 07
placement. The worst slack after the tree went from -184 to -227 ps, so it
was left out.

Results
-------

Synthesis gave 109,244 cells, 44,034 of them registers, and estimated the
clock to be missed by 63 ps. The core is 215.57 x 301.86 um, with 16 chains
of 2,748 or 2,749 scan flops and 4 lockup latches.

Clock tree at SS in func, after the tree's repair step:

============================  ====================  ====================
figure                        run 07                run 08
============================  ====================  ====================
flop latency (ps)             184.4 to 404.4        318.8 to 353.4
macro clock pins (ps)         on a tree of their    333.7 to 354.7
                              own
skew over all sinks (ps)      220.0                 35.9
clock gates ahead of flops    about 240 ps          about 200 ps
hold buffers at the tree      8,373                 7,565
============================  ====================  ====================

Every sink is within the 380 ps budget, by 25 ps.

Timing in func at SS (hold at FF), on placement wires up to the tree and on
the global routes at stage 7. The routed figures of run 07 are those of the
timing repair on the global routes:

==================================  ==================  ==================
figure                              run 07              run 08
==================================  ==================  ==================
placed WNS (ps)                     -73.6               -58.2
placed TNS (ns)                     -14.2               -3.1
placed hold (ps)                    -5.9                -4.6
placed cells, SLVT share            129,256, 17.1%      132,011, 12.8%
WNS on the new tree (ps)            -301.6              -200.8
WNS after the tree's repair (ps)    not reported        -126.6
TNS after the tree's repair (ns)    not reported        -38.4
hold after the tree (ps)            not reported        +0.9
WNS on the global routes (ps)       -318.7              -284.9
WNS after their repair (ps)         -246.8              -138.8
TNS after their repair (ns)         -87.0               -22.8
shift WNS placed (ps)               +2,086.4            +2,136.9
IR drop, placed                     1.57%               1.33%
==================================  ==================  ==================

The func and mbist modes give the same figures. The worst path after the
tree is the input ``l2_rd_ready`` into the L2 write output clock gate:

.. code-block:: text

                          333.0  333.0   clock network delay (propagated)
                          340.0  673.0 ^ input external delay
                                 875.6   data arrival time
                          130.2  810.2   clock network delay (propagated)
                          -41.3  748.9   library setup time
                                -126.6   slack (VIOLATED)

The next are ``u_decomp.group_anchor`` to the lanes' ``plane_x_q`` (-88 ps),
and ``u_stage.serve_count`` and ``u_response.head`` into the response data
clock gates (-78 and -73 ps).

Routing:

=================================  ========================  ========================
figure                             run 07                    run 08
=================================  ========================  ========================
global route over capacity         51,335 tracks             52,901 tracks
tightest spot                      139% at (119.7, 132.2)    142% at (185.8, 145.9)
die over 100%                      17.1%                     16.5%
placement estimate over capacity   30,483 tracks             38,231 tracks
first detailed route violations    48,833                    330,926
detailed route end                 0                         449 after 12 rounds
=================================  ========================  ========================

On the run 07 netlist the same scripts brought the global route down to
34,797 tracks over capacity and 12.9% of the die over 100%, but the RTL of
this run routes worse. Its tightest spot and most router violations lie over
and east of staging column B (x 160 to 200 um), at that column's pin edge,
which faces the L2 band and its ports.

What failed or went unchecked
-----------------------------

* Detailed routing did not end. Its process stopped in round 13 with 370
  violations (239 of them shorts on M6, at the pin edge of staging column B)
  after 23 minutes, so the routed timing, the final DRC, the fill, the GDS
  and the extracted timing are unchecked for this run.
  The layout picture is that of the clock tree stage.
* Setup misses in func and mbist at every stage from placement on. The worst
  is the port ``l2_rd_ready`` into a clock gate whose clock comes 200 ps
  before its flops. The 340 ps input budget leaves the enable no time, so
  the port or the gate must change in the RTL, or the gate's clock must be
  delayed on purpose.
* The pin channel helped the run 07 netlist but not this one. Column B's pin
  edge needs more room or a turn to face a channel of its own.
* Commit bdfedda (merge unit) is not in this run.
