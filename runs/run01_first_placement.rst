Run 01: first synthesis and placement at LANES = 32
=====================================================

The full design was synthesized at LANES = 32 and taken through the
floorplan, power grid, scan replacement and placement with scan stitching
(``make place``). The RTL was that of commit 233c870 in the working tree.

Synthesis
---------

Synthesis gave 134,600 cells, 44,480 of them registers, and 40,386 um2
with the macros (22,319 um2 of cells). The planned size was about 80,000
placed cells, so the lane count is a decision for the block owner. Synthesis
already estimated the clock to be missed by 264 ps, on the decoder lanes.

::

    Note: [FLOW-040] 134600 cells, 44480 of them registers, area 40385.6; the clock of 680 ps is missed by 264 ps
    Note: [FLOW-046] the latest path runs from u_decomp.issue_anchor[1]$_DFFE_PP_/QN to u_decomp.gen_lane[29].u_lane.base_q[22]$_DFFE_PP_/D

Floorplan and placement
-----------------------

With the scan flops counted at their scan twins' size, the cells take
25,981 um2, which gives a core of 223.45 x 312.93 um at 63% and a die of
225.61 x 315.09 um. All 44,426 clk and clk_reg flops became scan flops. The
50 asynchronous-reset flops (TAP and reset synchronizers) and the 4 flops of
the TAP's own synchronizers on tck stay off the chains. The 16 chains hold
2,776 or 2,777 flops, with 6 lockup latches. After repair the core is 66.9%
full and the floorplan check passes.

The global route estimate finds 1,753 gcell edges over the adjusted
capacity by 1,766 tracks, all within their real capacity. The crowded
edges are in the corridor between staging rows 1 and 2 west of column A
(horizontal) and in the L2 band near mid-height (vertical).

========  =========  ============  ==========  ========  =========
mode      WNS (ps)   TNS (ns)      hold (ps)   cells     SLVT
========  =========  ============  ==========  ========  =========
func      -119.4     -395.0        -9.8        162,655   21.9%
mbist     -396.7     -479.2        -9.8        162,655   21.9%
========  =========  ============  ==========  ========  =========

Hold is not repaired before the clock tree.

Paths that miss in func
-----------------------

The worst paths by start and end register (SS, placement wires):

=======  =========  ===================================================================
slack    endpoints  path
=======  =========  ===================================================================
-119.4   28         ``u_decomp.issue_anchor`` to ``u_decomp.gen_lane[*].u_lane.base_q``
-116.5   45         ``u_decomp.issue_slope_y`` to ``u_decomp.gen_lane[*].u_lane.y_term_q``
-111.1   35         ``u_decomp.issue_slope_x`` to ``u_decomp.gen_lane[*].u_lane.base_q``
-107.5   77         ``u_stage.drain_candidate_slot`` to ``u_stage.pending_count``
-106.3   24         ``u_stage.access_head`` to ``u_stage.pending_count``
-100.1   1,106      ``rop_rsp_ready`` to ``u_response.gen_entry[*].data_q``
-98.6    1,501      ``u_control.d_request`` to ``u_response.gen_entry[*].data_q``
-95.1    44         ``u_rop_in.port_offered`` to ``u_rop_in.skid``
-93.3    2          ``l2_wr_ready`` to ``u_l2_port.write_waiting``
-80.9    2          ``l2_rd_ready`` to ``u_l2_port.read_waiting``
=======  =========  ===================================================================

These are logic depth and fanout in the RTL, not placement: the decoder's
issue registers feed all 32 lanes, and ``rop_rsp_ready`` reaches the data
inputs of all 16 response entries rather than only the output stage's clock
gate enables.

What it decided
---------------

In mbist the worst paths ran from each staging wrapper's ``bist_data_q``
to the 256 ``wd_in`` pins of its macro (-396.7 ps). Stage 5 repaired timing
in func alone, where the BIST select holds those paths off. Stage 5 now
repairs both modes (run 02).
