Run 44: queue entries gated by byte band, hold repaired before setup on global routes
====================================================================================

Run 42 missed the insertion limit at 398.5 ps and setup by 77.6 ps after the
trim stage. Run 44 takes both causes on in one rebuild from synthesis
(commit 41dbc90). A release run of run 42's flow from a clean checkout was
stopped in its trim stage once run 44 had finished, since it would have
signed off the older layout. The release run of run 44 itself (commit
15b8976) was cut off when its machine was shut down, before its sign-off
had ended, so run 44 has no sign-off figures. Run 45 follows it.

Latest clock sinks
------------------

The 952 sinks over 380 ps were the data and mask flops of the L2 write
queue's entries 1, 2 and 5 and the response queue's entry 3. Each entry had
one clock gate for 512 to 576 flops, and those flops follow their byte lanes
over the whole height of the L2 or ROP band. The gate itself was reached
early, but the tree below it spanned the band with long wires:

.. code-block:: text

   u_l2_port.gen_write_entry[5].data_q[72]/CLK, func at SS, run 42
   clkbuf_leaf_1_clk/Y                    821.7 ps  (edge at 680)
   u_entry_gate.u_icg/GCLK                842.1
   gate_drive63188/Y (BUFx16f)            860.4
   clkbuf_1_0_0__047454_/A                884.3   wire 23.8 ps, edge 85 ps
   clkbuf_3_0__f__047454_/A               942.0   wire 28.4 ps, edge 101 ps
   data_q[72]/CLK                        1028.3

The entries of the ROP request queue, the response queue and the L2 write
queue now have one gate for each band of eight byte lanes, data and mask
together. The L2 write entry keeps a gate of its own for its control fields.
The enables are unchanged.

Setup repair on the global routes
---------------------------------

In run 42 the routed stage's setup repair took back every change:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -94.894, TNS -19434.5, area +0.8%): it cost hold slack.

The setup repair keeps its changes only where hold is no worse than it
found it, and with the hold cells barred it could not mend the input paths
that missed hold on the global routes (``l2_ret_data`` into
``return_data``, -41.0 ps). Trials on run 42's tree-stage database, by a
script outside the repository at four threads, stopped after the repairs on
global routes, read in func at SS:

============================================  ==========  ===========  ========
order on global routes                        WNS (ps)    TNS (ps)     hold
============================================  ==========  ===========  ========
setup, then hold (run 42)                     -532.3      -118,408     +2.8
hold cells free during setup                  -104.4      -15,243      +5.8
hold, setup, hold                             -97.0       -8,890       +5.5
hold, setup, hold, price of area x10          -83.8       -8,839       +5.8
hold, setup, hold, price of area x30          -105.8      -3,885       +5.8
============================================  ==========  ===========  ========

The stage now repairs hold, then setup, then hold, with the hold cells free
only for the hold repairs. A lower price of area gave no clear gain and was
not taken.

Results
-------

=========================  ===================  ===================
func at SS, flow reading   run 42               run 44
=========================  ===================  ===================
tree stage (repair table)  -103.8 ps, -11.2 ns  -32.8 ps, -0.85 ns
routed stage               -228.7 ps, -105.6 ns -43.3 ps, -1.79 ns
fix stage                  -79.8 ps, -24.6 ns   -30.1 ps, -1.73 ns
trim stage                 -77.6 ps, -9.6 ns    -30.7 ps, -1.12 ns
hold after trim, FF        5.9 ps               10.0 ps
latest clock sink          398.5 ps             349.7 ps
cells after routing        150,896              150,415
=========================  ===================  ===================

``check-insertion`` passes at 349.7 ps. The testbench passes its ten runs on
the new RTL, and the placed netlist is proved equal to the RTL.

Remaining misses after the trim stage, read from the final database with the
flow's extraction and the constraints read again after it, by a script
outside the repository (108 endpoints):

.. code-block:: text

   l2_rd_ready -> u_l2_port.l2_rd_valid                    1 endpoint,  -27.3 ps
   l2_rd_ready -> u_l2_port.drain_read_wait                8 endpoints, -23.4 ps
   l2_rd_ready -> u_l2_port.write_read_wait               64 endpoints, -16.0 ps
   l2_rd_ready -> u_l2_port.read_waiting, read_valid     8 endpoints, -16.0 ps
   l2_wr_ready -> u_l2_port.drain_select_copy             9 endpoints,  -9.6 ps

Every one starts at a ready input. The path of ``l2_rd_ready`` runs 77 um
from its pin at the east edge to a BUFx12f that the repair added, then 31 um
to the port buffer, a BUFx3 that the repairs leave as it is, and only then
reaches its first gate, 83 ps after the pin:

.. code-block:: text

   l2_rd_ready (in)                 19.9 fF   18.6 ps   pin at (220.1, 151.9)
   rebuffer5493/Y (BUFx12f)          8.6 fF   46.1 ps   at (164.9, 173.9)
   input16/Y (BUFx3, port buffer)    9.6 fF   37.0 ps   at (134.3, 183.9)

Run 45 stands the control input buffers at their pins (run record Run 45).
