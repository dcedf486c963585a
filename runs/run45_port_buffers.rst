Run 45: control input buffers at their pins
===========================================

Every setup miss that run 44 left after its trim stage started at a ready
input, and the port buffer of ``l2_rd_ready`` stood more than 80 um from its pin
(run record Run 44). Run 45 rebuilds the layout from synthesis with the placement
stage standing each control input's port buffer at its pin as a BUFx12f
(commit bea2746). Two faults of the trim stage came to light on it and were
mended in the same run, from the trim stage on (commits a54871e and
b510fa6).

Port buffers at the pins
------------------------

After global placement the placement stage resizes the port buffer of each
control input (every input but the ROP data and mask and the L2 return data,
whose port registers stand beside their pins) to a BUFx12f and sets it at
its pin, 0.5 um inside the core:

.. code-block:: text

   place: 76 control input buffers stood at their pins as BUFx12f_ASAP7_75t_SL

``l2_rd_ready`` was not among them. Timing-driven global placement had
already put a repair buffer on its port net, so the step found no port
buffer there, and the path still crossed 48 um of port net to that buffer
(``rebuffer5493``, a BUFx6f) and then the BUFx3 port buffer. Some bits of
``l2_evict_tile`` reach their port buffers through repair buffers or
inverter pairs in the same way. Their paths meet timing.

Finish stage without parasitics
-------------------------------

The first finish stage stopped at extraction:

.. code-block:: text

   [WARNING RCX-0570] Net _000133_ is open: its metal does not reach all its pins.
   [ERROR RCX-0577] 735 faults of the layout; no parasitics are kept.

The 735 nets had no wires at all in the trim stage's database. The trim
stage swaps cells for their SLVT twins inside an incremental global route,
which takes the wires of every net whose cells changed, and it called the
detailed router only when it had resized a port buffer. In run 44 it had
resized one, so the router ran, but in run 45 it resized none. The stage
now counts the signal nets without wires after the incremental global
route and routes them (commit a54871e, 735 nets, no violation).

Sign-off's reading of that layout
---------------------------------

A sign-off run of the slack and electrical checks on that layout
(``signoff run signoff/taranaki_ztm.toml --only slack,electrical -j 2``)
was stopped once its func timing at SS had been written, so that the whole
sign-off run could start. Its func setup report at SS has one violation:

.. code-block:: text

   Startpoint: l2_rd_ready (input port clocked by clk)
   Endpoint: u_l2_port.l2_rd_tile[10]$_DFFE_PP_
                                          -0.0004   slack (VIOLATED)

The four other endpoints that the trim stage read as failing (below) meet
setup there. Hold at SS has no violation. The mbist reports, the FF and TT
corners and the electrical check were not read from that run.

The trim stage sized the buffer next to the pin only, the one that the port
net drives. It now follows the buffers from the pin to the port buffer and
sizes each of them (commit b510fa6):

.. code-block:: text

   trim: port buffer rebuffer5493 of l2_rd_ready from BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, setup -6.5 ps
   trim: port buffer input16 of l2_rd_ready from BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, setup 3.6 ps

Results
-------

Flow readings at SS in func (stage reports, constraints read before
extraction, except the last line):

==============================  ====================  ====================
stage                           run 44                run 45
==============================  ====================  ====================
routed                          -43.3 ps, -1.79 ns    -25.3 ps, -0.53 ns
fix                             -30.1 ps, -1.73 ns    -8.3 ps, -25.0 ps
trim                            -30.7 ps, -1.12 ns    -6.3 ps, -7.3 ps
final database, own reading     -30.7 ps, 108 ends    -6.4 ps, 4 ends
hold at FF after trim           10.0 ps               10.6 ps
latest clock sink               349.7 ps              341.4 ps
cells after trim                not read              150,647
SLVT share                      14.7%                 14.5%
==============================  ====================  ====================

The own reading of the final database (its extraction, constraints read
after it, by a script outside the repository) leaves four endpoints, each
of which sign-off read as met on the layout before the last trim change:

.. code-block:: text

   u_rop_in.skid[0][20] -> u_rop_in.skid[0][21]           -6.4 ps
   l2_wr_ready -> u_l2_port.write_count[3]                -3.3 ps
   l2_wr_ready -> u_l2_port.gen_write_slice[18] gate      -2.9 ps
   l2_wr_ready -> u_l2_port.l2_rd_valid                   -2.8 ps

``check-insertion`` passes at 341.4 ps and ``check-slvt`` at 14.5% of
150,647 cells. Global routing ends 12,957 tracks over the adjusted capacity
(a quarter of each layer held back), with free tracks on every edge, and
detailed routing leaves no violation.

The release run began with an empty build folder at commit a54871e and was
stopped before its sign-off started, when sign-off's reading above came in.
It went on from the trim stage at commit b510fa6 in the same build folder,
since the stages before it had the same inputs.

Whole sign-off run
------------------

The release run of run 45 (``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone at commit c014923) had passed 21 checks four hours in, and
failed one:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3836 s
   FAIL  slack        61 of 63 items passed, 3866 s
           fail setup/func/SS: -0.000726 ns (at least 0), l2_wr_ready to u_l2_port.gen_write_slice[18].u_slice_gate.u_icg/ENA; 1 of 93012 endpoints miss, by 0.000726 ns in all
           fail setup/mbist/SS: -0.000726 ns (at least 0), l2_wr_ready to u_l2_port.gen_write_slice[18].u_slice_gate.u_icg/ENA; 1 of 93012 endpoints miss, by 0.000726 ns in all
   PASS  ir           2 of 2 items passed, 6302 s
   PASS  routing      6 of 6 items passed, 11491 s
   PASS  gatesim      20 of 20 items passed, 13436 s
   PASS  drc          3 of 3 items passed, 14334 s
   PASS  mutants      2 of 2 items passed, 14636 s

The other passed checks are size, design, placement, structure, grid,
crossings, lvs, equiv, coverage, power, bench, rtl, macros, parasitics and
corners. Static drop reads 1.39% (9.7 mV) on VDD and 1.40% (9.8 mV) on VSS.
The clocks check had not ended when this record was written, so the run
has no verdict here. Run 46 takes on the slack miss.
