Runs 17 to 22: output registers held in their bands
===================================================

These runs start from the RTL with the register port fix of review row B1
(run 16, commit eca8fac), whose flow-only build read -50.0 ps in func after
the fix stage, against -30.2 ps for run 15b. All ran at 8 threads, and each
was judged after the clock tree or the routed repair before it went on.
Run 18 went through GDS and was read by a partial sign-off run and by
the project's own checks. It is the layout of the current
RTL, and its changes are merged. Runs 19 to 22 were stopped.

Cause
-----

After run 16's clock tree the worst paths were again ``l2_wr_ready`` into
the enables of the eight L2 write slice gates (-61.8 ps, flow report). The
enable must arrive an enable setup (68 to 85 ps for the ICGx*DC cells that
sizing chose) before the gate's own clock, and each gate's clock led its
flops' by about 140 ps. Reading the tree under the gates showed why: the 144
flops of one slice were spread from the staging band to the east edge
(x = 70 to 215 um) and over 70 um of height, so the tree builder gave each
gate a branch two buffers deep. The ROP response register had the same
shape, with one gate for 512 flops whose clock led theirs by 161 ps.

Runs
----

===========  ========  ======================================================  =============
run          commit    change                                                  stopped after
===========  ========  ======================================================  =============
17           949c55e   32 L2 write slices of 36 flops (RTL)                    clock tree
18           21ad2f5   run 17, and the L2 output registers held in the L2      GDS
                       band at placement
19           0d40ff6   run 18, and 16 ROP response slices held in the ROP      clock tree
                       band
20           551eab6   run 19, and copies of the issue pointer and the         global route
                       response head beside their slices
21           37ab6c1   run 18, with the issue pointer copies on the L2 side    fix stage
                       only, and the write load and waiting count decided
                       for both read outcomes before the ready inputs
22           5016f4d   run 21, with the ICGx*DC gates kept out of sizing       routed repair
===========  ========  ======================================================  =============

Runs 19 to 22 were trials on branches that were not merged. Their commits
are kept in the history by merges that take none of their changes.

Results
-------

=====================================  ==============  ==============  ==============  ==============
figure, func at SS                     run 16          run 17          run 18          run 22
=====================================  ==============  ==============  ==============  ==============
after the clock tree, flow report      -61.8 ps        -107.6 ps       -36.7 ps        -35.1 ps
L2 write gate's clock against flops'   -139 ps         -121 ps         -96 ps          -84 ps
routed, before repair (7_route)        -156.7 ps       \-              -56.8 ps        -162.3 ps
after the routed repair (7_eco)        -79.8 ps        \-              -57.2 ps        -238.9 ps
after the fix stage, stage's reading   -50.0 ps        \-              -31.9 ps        \-
sign-off setup (slack check)           \-              \-              -28.4 ps        \-
sign-off failing endpoints, TNS        \-              \-              37, -0.28 ns    \-
sign-off hold at FF                    \-              \-              -2.8 ps         \-
sign-off slew misses                   \-              \-              42 pins         \-
=====================================  ==============  ==============  ==============  ==============

Run 17 shows that more slices alone do not help: the flops of each slice
stayed spread, each gate still led them by about 120 ps, and the ready had
32 gates to reach. Held in the L2 band, each gate led its flops by about
96 ps, and after the clock tree of run 18 no slice gate was among the
worst paths. Runs 21 and 22 show how much of that is the draw: with the
same band and a small RTL change, the gates were worst again after the
tree (-75.6 ps in run 21), until the ICGx*DC cells, with 68 to 88 ps of
enable setup, were kept out of sizing (-35.1 ps in run 22).

Run 18's sign-off reading (``--only slack,electrical``)::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 42 pins over; worst rebuffer40394/A 0.4726 ns (at most 0.32)
    FAIL  slack        58 of 63 items passed
            fail hold/func/FF: -0.002755 ns (at least 0), rop_req_mask[43] to
              u_rop_in.port_data[555]$_DFF_P_/D; 1 of 92442 endpoints miss
            fail setup/func/SS: -0.028445 ns (at least 0), l2_rd_ready to
              u_l2_port.write_waiting[3]$_DFF_P_/D; 37 of 92450 endpoints miss, by 0.2785 ns in all

Its 37 failing endpoints were ``write_issue`` into ``l2_wr_data`` (17 of
them, down to -23.5 ps), the ready inputs or the request pipeline into the
write queue's state (``write_waiting``, ``write_issue``,
``write_read_wait``, ``drain_sent``, ``drain_read_wait``, 13 endpoints,
down to -28.4 ps), one decoder lane (3 endpoints, -20.3 ps), two merge
rows, one staging macro input and the ROP response gate (-9.0 ps). The
issue pointer's decode was the new long path: with the output registers in
the band, one 3-bit register selected among eight write queue entries for
512 multiplexers spread over the block's height. The slew misses are one
chain of INVx1 cells on ``scan_en`` near x = 75 um. The routed stage's
repair leaves nets under case analysis alone, and the flow's own slew
reading did not see these pins.

Run 19 moved the ROP response register into the ROP band in 16 slices. Its
clock tree read -74.4 ps with the L2 slice gates worst again, whose
enables now took 205 ps from the pin against 127 ps in run 18, and an
insertion spread of 56 ps against 31 ps. Run 20 added the pointer copies
on both sides. Its clock tree read -65.8 ps, and its first global route
overflowed by 449,134 tracks against 332,968 in run 18. The repair on the
global routes then spent 40 minutes on 1,921 hold misses in packed rows
and did not converge, so the run was stopped. The ROP side
is left as it was.

Runs 21 and 22 tried copies of the issue pointer on the L2 side alone,
with the write load and the waiting count decided for both outcomes of the
read handshake before the ready inputs reach them. The worst routed paths
of run 21 still started at the original pointer (``write_issue[2]`` into
``l2_wr_data``), so synthesis did not keep each slice on its copy. How it
shared them out was not read. Both routed layouts fell far behind run 18: run 21
read -219.0 ps before the routed repair, with ``l2_ret_data[206]`` into
its port register worst, and -478.4 ps after it; run 22 read -162.3 ps
and -238.9 ps. Both were stopped. Why the routes grew that long in the L2
band was not looked at, so the cause of these two results is open.

A partial sign-off run on run 18 followed, with
``--only gatesim,logic,layout,decks,corners,parasitics,slack,electrical``
from commit 821563d, whose flow inputs equal 21ad2f5's and which lists the
misses above in ``signoff/pending``::

    OPEN  electrical   16 of 19 items passed, 2180 s
    OPEN  slack        58 of 63 items passed, 2197 s
    PASS  ir           2 of 2 items passed, 2289 s
    PASS  gatesim      16 of 16 items passed, 2890 s
    PASS  drc          3 of 3 items passed, 4026 s
    figures: synth_cells=1.0915e+05 ... power_mw=247.69 period_ns=0.68
      setup_slack_ns=-0.028445 hold_slack_ns=-0.002755
    SIGNOFF PARTIAL taranaki_ztm (not signed off): 16 passed; open: slack, electrical

Static IR drop reads 1.42% (9.95 mV) on the worse rail at 247.7 mW (run
15b: 1.40% at 245.5 mW).

Run 18's own checks (``make signoff-own``) all pass: the latest clock pin
reads 374.2 ps in func at SS (run 15b: 378.3 ps), SLVT is 15.9% of 147,404
cells, the shift simulation passes through all 16 chains (2,792 or 2,793
flops, 4 lockup latches), scan capture detects all 1,116 enable faults of
the 372 clock gates, and the floorplan and scan targets, the BIST select
paths and the four-state reset run pass.

Probes on run 16's routed database
----------------------------------

Three changes to the fix stage were tried on run 16's ``7_eco`` database
before the runs above:

* A higher price of area against period in setup repair, which the layout
  tool's log suggested because 46% of the core's cell area was free, gave
  exactly run 16's figures (-50.0 ps). The repair had stopped for want of
  moves, not for their price.
* A higher effort in setup repair placed the cells again, rerouted 41,540
  nets, and read -130.8 ps after the stage's slew pass. It was dropped.
* The enable rebuild had left all eight slice gates as they were in run 16,
  because setup repair had already merged the enable's AND and OR into one
  OA21. The stage now takes an OA21 as it is (commit 2532f1a). On run 16 it
  rebuilt eight enables and read -48.8 ps.

What failed or went unchecked
-----------------------------

* Setup is not met. The worst path is now ``l2_rd_ready`` into the write
  queue counter ``write_waiting[3]``, whose logic after the ready is ten
  gates deep and whose clock is 45 ps early, beside ``write_issue`` into
  ``l2_wr_data``. Run 18 misses over 37 endpoints, against 19 for run 15b.
* Run 18 misses hold at FF by 2.8 ps on one ROP input port register, which
  the flow read at 2.7 ps with its 1 ps margin, and 42 pins of a scan_en
  repeater chain break the slew limit. The routed stages' repair leaves
  nets under case analysis alone, and the flow's own slew pass did not read
  these pins over the limit. Both are listed in ``signoff/pending``.
* The timing audit (clocks, sdc, constrained, exceptions) was not run on
  run 18, nor a whole sign-off run. The checks on RTL passed in CI at
  821563d. Run 18 is the layout of record, on the current RTL.
* The ROP response register keeps one gate. Its enable misses by 9.0 ps in
  run 18's sign-off reading.
