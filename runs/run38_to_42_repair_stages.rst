Runs 38 to 42: port window, clock gates and hold cells in the repair stages
==========================================================================

Run 37's sign-off failed the clocks check on port skew and missed setup by
64.2 ps, and its latest clock sink was 1.9 ps over the insertion limit.
Runs 38 to 40 rerun the repair and trim stages on run 37's routed database,
one cause at a time. Runs 41 and 42 rebuild the layout from synthesis with
the RTL change for the L2 write choice and the S-stage decision (its own run
record). Runs 38 to 41 were made from edits not yet committed on top of
commit a01be7b, 564216c and 80caed8; commit ed57698 holds the repair stages
as run 40 ran them, with the three bounds below tightened after it, and
commit 178b2da is run 42's tree.

Port registers
--------------

Sign-off counts as a port register every register that an input reaches or
that reaches an output through any logic, 3,167 clk registers in run 37,
and holds their clocks within 34 ps of the mean register arrival. The fix
stage took a flop for a port register only when a port, or a buffer or
inverter beside a port, was on its pins. Every L2 write data register drives
its port through the QN inverter and the output buffer, so the stage
delayed 979 port registers for setup, 565 of them by two buffers:

.. code-block:: text

   u_l2_port.l2_wr_data[533]$_DFF_P_/CLK <- skew_delay65473 <- skew_delay64442 <- clkbuf_leaf_1__047426_
   sign-off, func at SS: 349.6 ps against a mean of 293.0 ps, 618 of 3,167 over

The fix stage now finds the port registers by tracing from the inputs and
to the outputs (the same 3,167), and delays one only while its clock stays
within 24 ps of the mean at SS and FF. The trim stage slows a skew buffer
only within 26 ps. Run 38 (window 28 ps in the fix stage, 32 ps in the trim
stage) put the latest port register 32.4 ps after the mean on the flow's own
extraction, and run 40 an L2 write data register 31.6 ps after it, under a
skew buffer that the trim stage had slowed; the bounds were tightened for
that. These readings come from a script outside the repository that reads
the final database with the flow's extraction, not from sign-off.

Clock gates and the latest sinks
--------------------------------

The fix stage upsizes slow clock buffers above sinks later than a bound, and
then swaps DC clock gates whose enables miss for plain ICGx5 gates. The swap
came after the upsizing, so a weaker gate drove its branch untouched. In run
38 the entry 7 gate of the L2 write queue drove 42 fF with a 103 ps edge,
the BUFx16f after it took 92 ps, and its flops arrived at 387.1 ps. A gate
with an edge over 60 ps that feeds clock buffers alone now drives them
through a BUFx16f beside it (run 39: the entry 1 gate's flops then came at
405.3 ps under BUFx8 cells with 62 to 88 ps edges), and the upsizing runs
again after the swaps (run 40: 379.0 ps). The bound for that upsizing is now
360 ps, and the bound for adding a skew buffer 340 ps.

SLVT twins on failing paths
---------------------------

The trim stage gives the cells on paths within 3 ps of failing their SLVT
twin, where hold keeps 10 ps at every pin of the cell, up to a 25% SLVT
share. The twins have the same footprint and pins, so no wire moves. In run
38 it swapped 2,083 cells and took the trim stage from -74.6 ps and
-20.1 ns of TNS to -63.9 ps and -12.2 ns, and every decoder lane path off
the failing list.

Hold cells as buffers
---------------------

The tree, route and routed repair stages freed the HB delay cells for the
whole stage. In run 41 setup and slew repair had used 833 of them as buffers
after the tree and 1,203 after routing, and one HB1xp67 behind an 88 fF wire
put 334 ps into ``write_issue[0]`` to ``l2_wr_data[236]`` (-297.0 ps after
routing). Run 41 was stopped in the fix stage. The cells are now free only
around each hold repair, as the fix stage already did. In both runs the
setup repair on global routes kept none of its changes, because they cost
hold slack, so the routed stage starts from the tree stage's netlist.

Results
-------

=========================  =============  ==============  ==============  ==============
func at SS, flow reading   run 38         run 40          run 41          run 42
=========================  =============  ==============  ==============  ==============
RTL                        run 37's       run 37's        new             new
after the tree             (run 37)       (run 37)        -99.6 ps,       -103.8 ps,
                                                          -22.7 ns        -11.2 ns
routed stage               -295.3 ps      -295.3 ps       -297.0 ps,      -228.7 ps,
                                                          -54.1 ns        -105.6 ns
fix stage                  -74.6 ps,      -75.2 ps,       stopped         -79.8 ps,
                           -20.1 ns       -23.5 ns                        -24.6 ns
trim stage                 -63.9 ps,      -63.8 ps,       -               -77.6 ps,
                           -12.2 ns       -15.4 ns                        -9.6 ns
latest clock sink          387.1 ps       379.0 ps        -               398.5 ps
port registers from mean   32.4 ps        31.6 ps         -               32.0 ps
=========================  =============  ==============  ==============  ==============

Run 42's remaining misses after the trim stage (465 endpoints):

.. code-block:: text

   u_meta.history_word -> u_response.rop_rsp_data        114 endpoints, worst -66.2 ps
   u_l2_port.write_issue -> u_l2_port.l2_wr_data          153 endpoints, worst -62.0 ps
   u_meta.older_word -> u_response.rop_rsp_data            37 endpoints, worst -60.0 ps
   l2_wr_ready -> u_l2_port.drain_select_copy               8 endpoints, worst -62.7 ps
   u_rop_in.port_tile -> u_rop_in.skid_valid                2 endpoints, worst -77.6 ps
   u_rop_in.port_tile -> u_control.prefer_evict             1 endpoint,  -71.1 ps

Run 42's tree is deeper than run 37's: its flops arrive from 315.5 to 398.5
ps at SS on the final wires (mean 342.9 ps), and the 952 sinks over 380 ps
are the L2 write queue's entries and the response queue's data, under their
entry gates. Its routed stage reads 70 ps better than run 41's and twice the
TNS. Neither run 40 nor run 42 meets setup, and run 42 misses the insertion
limit, so neither closes. Run 42 is the layout that the committed flow
builds.

Sign-off of run 42's timing
---------------------------

A sign-off run of the timing checks alone
(``signoff run signoff/taranaki_ztm.toml --only parasitics,corners,slack,clocks,electrical -j 6``,
on the tree of commit 178b2da) gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst _129441_/A 0.3219 ns (at most 0.32)   (shift and mbist the same)
   OPEN  slack        61 of 63 items passed
         fail setup/func/SS: -0.060689 ns, u_rop_in.port_tile[4]$_DFF_P_/QN to u_rop_in.skid_valid[0]$_DFF_P_/D;
           290 of 92783 endpoints miss, by 5.068 ns in all   (mbist the same)
   PASS  corners      14 of 14 items passed

Hold is met in every mode: 18.8 ps at SS, 11.1 ps at TT and 5.6 ps at FF.
Setup at TT and FF is met (+36.9 and +78.4 ps). The slew miss is an INVx1
input behind 29 fF of wire from an RVT BUFx3, which the trim stage's
parasitics read at 248.5 ps, so the trim stage now gives the driver of
every edge over 75% of the limit its SLVT twin (commit d6ada08: 175 of 200
drivers on run 42's fix stage, that one among them). On a rebuild from that
commit in a fresh clone, which gave run 42's stage figures again, sign-off's
electrical check passes 19 of 19 items
(``signoff run signoff/taranaki_ztm.toml --only parasitics,electrical -j 4``). The clocks check had not ended after about two and a half hours, with
its timing audit still at work, when the run was stopped to end the
session, so sign-off has not judged run 42's port skew.

Not run: a whole sign-off run on run 42, the project's own checks other
than the insertion delay and the SLVT share (17.0% of 159,353 cells), and
any run of the changed repair stages with the tightened bounds on run 37's
routed database.
