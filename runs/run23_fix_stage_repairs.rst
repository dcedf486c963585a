Runs 23 to 30: hold, slew and setup repairs on the routed database
=================================================================

These runs keep run 18's RTL, floorplan, placement, clock tree and routing,
and change only the two routed repair stages (``flow/7_eco.tcl`` from run
27 on, and ``flow/7_fix.tcl``). The flow is deterministic at 8 threads, so
every run reproduced run 18's routed database exactly and the figures below
differ by those stages alone. Run 30 is the layout of record.

Cause
-----

Run 18's partial sign-off left three misses: setup at -28.4 ps over 37
endpoints, hold at -2.8 ps on one ROP input register, and 42 slew pins on a
``scan_en`` repeater chain. Reading the paths and the stage logs gave these
causes, each taken on in the run named.

* ``scan_en`` is under case analysis in every mode, so the flow's timer
  propagates no edge on its nets and the repair passes them by. Sign-off
  times them. With the case analysis lifted, the flow read 504 ps on the
  same pins where sign-off read 473 ps (run 23).
* The fix stage kept 1 ps of hold in hand, and sign-off read the ROP port
  register 5.5 ps lower than the flow (run 23).
* Hold repair puts its buffers after the last gate before a register. On
  17 L2 write data registers two BUFx2 cells sat after an OA331 whose other
  input came from the drain data, so the path from ``write_issue`` paid
  57 ps at SS for the hold of the drain data, with 31 ps of hold left over
  (run 23).
* The clock delay pass left 52 late flops alone because their clocks came
  after 340 ps, although one BUFx4 adds 24.6 ps and the insertion limit is
  380 ps (run 23).
* Setup repair does not size registers. The RVT SDFHx1 of
  ``u_control.d_request[14]`` drove nine loads with a 148 ps edge (run 25).
* The routed repair stages read the constraints before extraction, so the
  register that the port budgets count from was chosen on unextracted
  wires. Its clock came 13.6 ps before that of sign-off's reference, every
  input path was that much easier in the flow, and ``l2_wr_ready`` into
  ``u_l2_port.drain_sent[1]`` read -6.8 ps in the flow against -18.3 ps in
  sign-off. The mbist scene had its own stale reference, which is why the
  stage read mbist 20 to 35 ps below func since run 14 while sign-off read
  the two alike (run 27).
* Late L2 write slice gates were swapped to plain gates of their own
  threshold voltage, and only when they missed by 10 ps. An LVT
  ICGx5p33DC had 92.7 ps of enable setup (run 28).
* The hold cells were free for every repair of the stage, and setup repair
  used an HB1xp67 as a buffer in ``write_issue``'s fanout at 55 ps. An
  INVx2 drove 25.8 fF into an L2 write data register with a 143 ps edge,
  which cost 62 ps of setup time, where setup repair had stopped at its
  price of area (run 30).

Runs
----

=====  ========  ============================================================  ==========
run    commit    change                                                        reached
=====  ========  ============================================================  ==========
23     27c3012   ``scan_en`` switching during the slew repair, 10 ps hold      GDS
                 margin, a last hold repair after the stage's routing, hold
                 buffers moved before the gate's inputs with setup room,
                 clocks delayed up to 348 ps
24     a2bd1c8   run 23, with clocks delayed wherever the worse of input and   GDS
                 launch slack gains, and sizing after the stage's routing
25     5a86e4c   run 23, with the flops that launch failing paths made         GDS
                 SDFHx4 of SLVT
26     38f6bea   run 25, with the clock delay pass run twice                   GDS
27     bf2f5ae   run 26, with the constraints read again on the extracted      GDS
                 wires in both routed repair stages
28     cbc649d   run 27, with late ICGx*DC gates swapped to the SLVT ICGx5,    GDS
                 once more after setup repair at a margin of 0 ps
29     c488e14   run 28, with the clock of a late gate delayed where its       GDS
                 flops have room
30     e73970c   run 28, with the hold cells kept for hold repair, and the     GDS
                 slow drivers and misused hold cells of failing paths
                 replaced
31     07e81b0   run 30, with an enable of two inverted OR2 cells rebuilt as   GDS
                 one OA21
=====  ========  ============================================================  ==========

Run 24 was taken back (commit 9feb53f), and run 29 too (commit 8a887c1),
since no gate had room and it equalled run 28. Runs 26 to 30 ran on a
branch while run 25's whole sign-off run was going, and were merged
afterwards.

Results
-------

The stage's reading is its own last line. Up to run 26 it is the lower of
func and mbist with the stale reference; from run 27 on it counts from the
reference that sign-off uses. Sign-off figures are for func at SS, from
``--only slack,electrical``, and for run 25 from the whole run that stopped
(see below).

=====  ===========  ===========  ========  =======  ========================  ==========  ===========
run    stage WNS    stage TNS    stage     clocks   sign-off setup            sign-off    sign-off
                                 hold      delayed                            hold (FF)   slew
=====  ===========  ===========  ========  =======  ========================  ==========  ===========
18     -31.9 ps     -792.7 ps    2.7 ps    331      -28.4 ps, 37, -0.28 ns    -2.8 ps     42 pins
23     -18.3 ps     -335.6 ps    10.0 ps   378      -18.3 ps, 20, -0.12 ns    +5.2 ps     met
24     -33.1 ps     -3,344 ps    10.0 ps   409      \-                        \-          \-
25     -18.6 ps     -211.1 ps    10.0 ps   360      -17.7 ps, 19, -0.085 ns   met         met
26     -16.7 ps     -188.7 ps    10.0 ps   382      \-                        \-          \-
27     -13.2 ps     -237.7 ps    10.1 ps   171      -9.2 ps, 15, -0.045 ns    +4.4 ps     met
28     -13.1 ps     -209.1 ps    10.1 ps   191      \-                        \-          \-
30     -13.2 ps     -174.4 ps    10.1 ps   158      -9.3 ps, 10, -0.027 ns    +5.4 ps     met
31     -12.9 ps     -158.3 ps    10.1 ps   159      \-                        \-          \-
=====  ===========  ===========  ========  =======  ========================  ==========  ===========

With ``scan_en`` switching, the repair found five nets over the limit,
resized three cells and added two buffers, and the last slew reading after
the stage's routing found none. Sign-off agreed from run 23 on. The move of
the hold buffers took 50 to 53 buffers off 10 or 11 registers. Tried alone
on run 18's final database, it took the stage's reading from -32.0 to
-25.2 ps and TNS from -746 to -547 ps. The hold margin cost no setup.

Run 24 delayed a clock wherever the launch side kept more slack after the
delay than the input had before. It delayed 409 clocks, created misses on
the launch side of many, and the sizing after the stage's routing changed
no cell, because the repair judged further steps not worth their area.

With the constraints read again (run 27), the routed repair stage read
-37.1 ps instead of -57.2 ps, and func and mbist read alike from there on.
The stage delayed fewer clocks (171 against 382), because the mbist scene
no longer held them back.

Run 29's gate delay found the ROP response gate without room: among its
512 flops the least hold slack was 14.1 ps, and the latest clock came at
349.4 ps.

Run 30's sign-off reading, ``--only slack,electrical``::

    PASS  electrical   19 of 19 items passed, 2977 s
    OPEN  slack        61 of 63 items passed, 2985 s
            fail setup/func/SS: -0.009346 ns (at least 0), rop_rsp_ready to
              u_response.u_output_gate.u_icg/ENA; 10 of 92450 endpoints miss, by 0.02728 ns in all
            fail setup/mbist/SS: -0.009346 ns (at least 0), the same path
    figures: period_ns=0.68 setup_slack_ns=-0.009346 hold_slack_ns=0.005358

Setup is met at TT (+68.3 ps) and FF (+78.6 ps) in func and mbist, and in
shift at every corner. Hold reads 17.5 ps at SS, 15.7 ps at TT and 5.4 ps
at FF in every mode.

Own checks on run 30 (``make signoff-own``), all 8 pass: insertion delay
375.7 ps (limit 380 ps), SLVT 15.7% of 147,983 cells, scan shift through
all 16 chains, 1,116 of 1,116 enable faults of 372 clock gates detected,
the floorplan and scan targets, the BIST select paths and the four-state
reset run.

The whole sign-off run of run 25 was stopped by the machine
------------------------------------------------------------

Run 25's whole run (``make signoff SIGNOFF_FLAGS="--record -j 6"`` at
commit 4f55a6d) passed lock, size, placement, structure, design, bench,
grid, coverage, macros, crossings, rtl, lvs, equiv, parasitics,
electrical, corners, gatesim and power, and read setup at -17.7 ps over 19
endpoints. After 46 minutes the kernel stopped its main process for want of
memory (13.0 GB resident), while two partial sign-off runs, the project's
own checks and flow reports of the runs above were going beside it. Its
timing audit, ir, routing, drc, mutants and record were not reached, and
no ``runs/signoff.csv`` record was written. Its own checks ran afterwards
and all 8 passed: insertion delay 375.6 ps, SLVT 15.8% of 148,903 cells.

Run 31: the ROP response gate's enable rebuilt
-----------------------------------------------

Run 31 (commit 07e81b0, on the branch) lets the enable rebuild take an
inverted OR of an inverted OR and a third input, which is the AND of the
first OR with that input inverted, and rebuilds it as one OA21 beside the
gate with an INVx4 on the third input. The ROP response gate's enable was
rebuilt, and the gate left the list of failing paths in the flow. The
stage read -12.9 ps and -158.3 ps TNS against run 30's -13.2 and
-174.4 ps, over 41 endpoints against 47, the worst now ``write_issue`` into
``l2_wr_data[716]``. No sign-off, equivalence or own check was run on it,
because it ended while run 30's partial sign-off runs still held most of
the memory. The change is kept in the history by a merge that takes none of
it, and run 30 stays the layout of record.

What failed or went unchecked
-----------------------------

* Setup is not met in run 30 (see the table). The worst path is
  ``rop_rsp_ready`` into the enable of the ROP response gate, which sits at
  162.8 ps in the tree above 512 flops; next are ``write_issue`` into
  ``l2_wr_data`` and ``l2_rd_ready`` into the write queue's state.
* The flow's stage reports (``flow/report.tcl``, which CI reads at the
  routed stage) still read the constraints before extraction. On run 25's
  database the report read -26.8 ps where the stage read -18.6 ps. The
  ``flow_*_7_route`` rows in ``signoff/pending`` come from these reports.
* No whole sign-off run was completed on run 25 or run 30. What was run on
  run 30 is listed in the README. Its timing audit (clocks, sdc,
  constrained, exceptions) ran one mode at a time, about 100 minutes for
  func, and was stopped without a verdict while shift was going.
* The output port ``rop_rsp_data[60]`` read a 352 ps edge at its 4 fF load
  in a flow probe of run 23. Sign-off's electrical check passes on runs 23
  to 30, and whether it reads output ports was not looked at.
