Run 07: LANES = 8 from synthesis to GDS
=======================================

The lane count was set to 8, and this run took the design at commit afcd003
(with changes of the working tree) through every stage to the merged GDS
(``make finish``). It is also the first run with the scan chains kept
together by clock gate, the shift hold exception of run 06 and the delay
cells for hold.

Size and outline
----------------

Synthesis gave 109,143 cells, 43,316 of them registers, and 37,170 um2 with
the macros, and estimated the clock to be missed by 41 ps. With the scan
flops at their twins' size the cells take 22,680 um2, so the core is
214.92 x 300.78 um and the die 217.08 x 302.94 um. The 43,262 scan flops
form 16 chains of 2,703 or 2,704 with 4 lockup latches. The floorplan check
passes on the placed and on the final DEF.

Placement (SS, placement wires)
-------------------------------

======  ==========  ==========  ===========  =========  ========
mode    WNS (ps)    TNS (ns)    hold (ps)    cells      SLVT
======  ==========  ==========  ===========  =========  ========
func    -73.6       -14.2       -5.9         129,256    17.1%
mbist   -73.6       -14.2       -5.9         129,256    17.1%
shift   +2,086.4    0           -5.9         129,256    17.1%
======  ==========  ==========  ===========  =========  ========

Hold is repaired only behind the clock tree. 478 endpoints miss in func. The
worst groups:

=======  =========  ==================================================================
slack    endpoints  path
=======  =========  ==================================================================
-73.6    3          ``l2_wr_ready`` to ``u_l2_port.read_waiting``
-68.1    2          ``l2_ret_valid`` to ``u_l2_port.tag_count``
-64.6    3          ``l2_wr_ready`` to ``u_l2_port.decode_reserved``
-64.5    1          ``u_stage.u_stage_row_3.rdata`` to ``u_stage.u_stage_row_3.bist_fail``
-62.6    116        ``u_meta.u_meta_bank_11.rdata`` to ``u_response.rop_rsp_data``
-62.0    12         ``u_response.head`` to ``u_response.rop_rsp_data``
-59.9    54         ``u_rop_in.port_valid`` to ``u_rop_in.skid``
=======  =========  ==================================================================

The global route estimate after placement has 26,497 gcell edges over the
adjusted capacity by 30,483 tracks, all within the real capacity. The
static drop at the stand-in power (345 mW) is 1.33% on VDD and 1.57% on VSS,
inside the 2.4% budget.

Clock tree, routing and finishing
---------------------------------

The clk tree has 184.4 to 404.4 ps of latency and 220.0 ps of skew at SS, so
the deepest sinks are 24 ps over the 380 ps budget.

===================================  ===================  ===================
hold buffers                         run 06 (LANES 32)    run 07 (LANES 8)
===================================  ===================  ===================
after the tree                       32,368               8,373
after global routing                 11,906               8,621
===================================  ===================  ===================

The lane count changed in the same run, so the drop is not the chain order's
alone, but the buffers on scan inputs were the bulk before.

The global route ends with 42,559 edges over the adjusted capacity by
51,335 tracks, and its tightest spot, at the west edge of staging column A
(119.7, 132.2 um), is at 139% of what detailed routing can fill, with 17% of
the die over 100%. Detailed routing still ends with no violation, the
antenna check with none, and 2,392,457 um of signal wire. Stage 8 placed the
fill, wrote the netlist, the DEF and the SPEF, and the GDS was merged with
all cell layouts.

Timing of the routed database at SS, on global-route estimates:

======  ==========  ==========  ====================
mode    WNS (ps)    TNS (ns)    hold at FF (ps)
======  ==========  ==========  ====================
func    -323.6      -157.8      -10.9
mbist   -323.6      -157.8      -10.9
shift   +1,836.4    0           -10.9
======  ==========  ==========  ====================

The worst path is the output ``l2_wr_data[771]``, whose output buffer reads
496 ps on a long east-bound wire, then ``u_stage.access_op`` to
``u_stage.gen_wdata[*].wdata_q`` (-262 ps) and ``u_stage.serve_head`` to
``u_response.gen_entry[*].data_q`` (-260 ps). Timing fell by 250 ps from
placement to routing. Most of the worst paths start in the staging unit,
beside the crowded column edges, but no path was traced through the
congestion map.

What is open
------------

* Setup in func and mbist after routing, and the 24 ps of insertion delay
  over 380 ps. The crowding at the staging column edges is the first thing
  to relieve.
* Hold at FF after routing (-10.9 ps, between ``u_rop_in.port_data``
  flops).
* No timing was read from the extracted SPEF, and no sign-off run was made
  on the final layout.
