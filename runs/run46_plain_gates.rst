Run 46: plain clock gates in the trim stage
===========================================

The whole sign-off run of run 45 failed its slack check on one endpoint at
SS, in func and in mbist:

.. code-block:: text

   Startpoint: l2_wr_ready (input port clocked by clk)
   Endpoint: u_l2_port.gen_write_slice[18].u_slice_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   rebuffer41833/Y (BUFx12f_ASAP7_75t_SL)                       0.8009
   u_l2_port.gen_write_slice[18].u_slice_gate.u_icg/ENA          0.8014
   u_l2_port.gen_write_slice[18].u_slice_gate.u_icg/CLK          0.8870
   library setup time                                           -0.0663
                                                                -0.0007   slack (VIOLATED)

The gate is an ICGx6p67DC, whose enable setup at SS is 66 ps. The fix stage
gives a DC gate the plain ICGx5 (about 40 ps) only when its enable misses
in the fix stage's own reading, and this one read +2 ps there and -2.9 ps
after the trim stage. The trim stage now does the same for each DC gate on
a path within its 3 ps target, and keeps the swap only where the enable
gains and every flop under the gate keeps the port window (26 ps of the
mean), its launch room and its hold room. The gate is then placed and
routed again with the resized port buffers (commit 833b7cf). Run 46 reran
the trim and finish stages on run 45's fix stage:

.. code-block:: text

   trim: clock gate u_l2_port.gen_write_slice[18].u_slice_gate.u_icg over 36 flops from ICGx6p67DC_ASAP7_75t_SL to ICGx5_ASAP7_75t_SL, enable 23.5 ps
   trim: clock gate u_l2_port.gen_write_slice[12].u_slice_gate.u_icg over 36 flops from ICGx8DC_ASAP7_75t_L to ICGx5_ASAP7_75t_SL, enable 43.8 ps

Results
-------

Sign-off's slack check on run 46 alone
(``signoff run signoff/taranaki_ztm.toml --only slack -j 2``):

========================  =====================  =====================
at SS                     run 45, whole run      run 46, slack only
========================  =====================  =====================
setup, func               -0.7 ps (1 endpoint)   +0.4 ps
setup, mbist              -0.7 ps (1 endpoint)   +0.4 ps
hold, func                +19.0 ps               +18.2 ps
hold at FF, func          +10.3 ps               +10.3 ps
slack check               FAIL, 61 of 63 items   PASS, 63 of 63 items
========================  =====================  =====================

.. code-block:: text

   PASS  slack        63 of 63 items passed, 3635 s
   figures: period_ns=0.68 setup_slack_ns=0.000418 hold_slack_ns=0.010344
   SIGNOFF PARTIAL taranaki_ztm (not signed off): 1 passed; not run: lock, design, ...

The four closest endpoints in run 46 at SS in func:

.. code-block:: text

   l2_wr_ready -> u_l2_port.write_count[3]                 +0.4 ps
   u_tracker.gen_entry[2].tile_q[6] -> u_rop_in.skid[0][21]  +3.7 ps
   l2_wr_ready -> u_l2_port.l2_rd_valid                    +4.8 ps
   l2_rd_ready -> u_l2_port.l2_rd_tile[10]                 +5.0 ps

The flow's own reading of the final database (its extraction, constraints
read after it) still has three endpoints under zero, by up to 6.4 ps
(``u_rop_in.skid[0][20]`` into ``skid[0][21]``), which sign-off reads as met.
``check-insertion`` passes at 341.4 ps and ``check-slvt`` at 14.5% of
150,647 cells. Run 46 has had no whole sign-off run. Its other checks,
among them the clocks check with the port window, were not run on it.
