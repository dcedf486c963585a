Runs 32 to 34: the L2 write path
================================

Run 30 misses setup in sign-off by 9.3 ps over 10 endpoints, all in the
L2 write path and the ROP response gate. These runs took on what was left
after run 31's rebuild of the response gate's enable. Run 33 is the new
layout of record. The whole sign-off run on run 30 that went beside them
is recorded at the end.

Cause
-----

Two classes of paths were left in the fix stage's reading of run 31:

.. code-block:: text

   u_l2_port.write_issue[1] -> u_l2_port.l2_wr_data[716]    -12.9 ps
   u_l2_port.write_issue[2] -> u_l2_port.l2_wr_data[215]    -11.9 ps
   l2_rd_ready -> u_l2_port.write_waiting[3]                  -8.3 ps
   l2_rd_ready -> u_l2_port.write_issue[2]                    -6.5 ps
   l2_wr_ready -> u_l2_port.drain_sent[1]                     -6.1 ps

* ``write_issue`` spends about 250 ps on an 8:1 select of the issue
  entry's read and drain waits before ``drain_select`` is formed and sent
  to the 1,024 data bits. The flops at both ends cannot take a clock
  delay: the data registers are clocked at 356 ps, where one more BUFx4
  would pass the insertion limit, and ``write_issue`` launches these paths.
* ``l2_rd_ready`` reached its port buffer, a BUFx3, through a BUFx6f
  placed 5 um from it. The pair took 47 ps of the input's budget, and
  ``write_issue`` sits on both classes, so neither end could be moved.

Runs
----

=====  ========  ============================================================  ==========
run    commit    change                                                        reached
=====  ========  ============================================================  ==========
32     2eeee55   the issue entry's waits kept in flops of their own (RTL),     7_fix
                 with run 31's fix stage, from synthesis
33     d5440db   run 31, with a buffer that drives only a buffer beside it     GDS
                 taken out, and the leaf clock buffers of flops that launch
                 failing paths upsized where every flop under them has 10 ps
                 of setup room
34     \-        run 33, with every cell of 30 ps or more on a failing path    7_fix
                 upsized
=====  ========  ============================================================  ==========

Run 32 is on branch ``issue_status``, kept in the history by a merge that
takes none of it. Run 34 was not committed. A trial of run 33 with the
setup repair's price of area raised twenty times was not committed either.

Results
-------

=====  ===========  ===========  ========  ==============================  ==========  ==========
run    stage WNS    stage TNS    stage     sign-off setup (func, SS)       sign-off    sign-off
                                 hold                                      hold (FF)   slew
=====  ===========  ===========  ========  ==============================  ==========  ==========
30     -13.2 ps     -174.4 ps    10.1 ps   -9.3 ps, 10, -0.027 ns          +5.4 ps     met
31     -12.9 ps     -158.3 ps    10.1 ps   \-                              \-          \-
32     -55.5 ps     -816.9 ps    10.8 ps   \-                              \-          \-
33     -11.9 ps     -75.8 ps     10.1 ps   -4.6 ps, 5, -0.011 ns           +4.8 ps     met
34     -19.1 ps     -324.4 ps    10.1 ps   \-                              \-          \-
=====  ===========  ===========  ========  ==============================  ==========  ==========

Run 33's sign-off reading, ``--only slack,electrical,equiv``::

    PASS  equiv        6 of 6 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 2183 s
    OPEN  slack        61 of 63 items passed, 2189 s
            fail setup/func/SS: -0.004598 ns (at least 0), u_l2_port.write_issue[2]$_DFFE_PP_/QN
              to u_l2_port.l2_wr_data[215]$_DFF_P_/D; 5 of 92450 endpoints miss, by 0.01103 ns in all
            fail setup/mbist/SS: -0.004598 ns (at least 0), the same path
    figures: period_ns=0.68 setup_slack_ns=-0.004598 hold_slack_ns=0.004816

The five endpoints at SS are ``l2_wr_data[215]`` (-4.6 ps), ``[217]``
(-3.4 ps) and ``[716]`` (-0.3 ps) from ``write_issue``, and
``write_waiting[3]`` (-2.5 ps) and ``drain_sent[1]`` (-0.3 ps) from
``l2_wr_ready``. The ROP response gate and ``l2_rd_ready`` no longer miss.
Setup is met at TT (+68.4 ps) and FF (+78.7 ps) in func and mbist, and in
shift at every corner (+2,111 ps at SS). Hold reads 18.3 ps at SS, 15.7 ps
at TT and 4.8 ps at FF in every mode.

Own checks on run 33 (``make signoff-own``), all 8 pass: insertion delay
375.5 ps (limit 380 ps), SLVT 15.7% of 147,962 cells, scan shift through
all 16 chains, 1,116 of 1,116 enable faults of 372 clock gates detected,
the floorplan and scan targets, the BIST select paths and the four-state
reset run.

Run 32 took the ``write_issue`` paths out of the list, but a change of RTL
gives synthesis and placement a new start. Its clock tree came out 12 ps
later than run 18's (latest flop 351.6 ps against 339.7 ps), so the clock
delay pass found most late flops past its bound, and synthesis took the
L2 readies through ten gates into the new flops instead of keeping them as
the last terms:

.. code-block:: text

   l2_rd_ready -> u_l2_port.issue_read_wait[2]          -49.7 ps
   l2_wr_ready -> u_l2_port.write_count[3]              -24.6 ps
   u_l2_port.l2_rd_valid                                -17.4 ps
   l2_wr_ready -> u_l2_port.gen_write_slice[1] gate     -13.8 ps

The change passed the bench, the L2 port's unit tests and a proof that the
new flops equal the entry's waits (branch ``issue_status``, run record RTL
change for the L2 write beat's issue status on that branch). It would need
its own placement work, run by run, to be judged against run 30.

In run 33 the pair at ``l2_rd_ready`` was the only one found, and five
leaves were upsized. The leaf of ``write_issue`` stayed, since its own
input from ``l2_rd_ready`` had less than 10 ps of room.

Run 34 upsized 250 cells, and the stage's reading before the routed repair
went from -32.2 to -35.1 ps, because the larger inputs slowed the gates
before them on other failing paths. With the price of area raised, setup
repair resized 8,248 cells and added 2,319 buffers, and the stage ended at
-16.0 ps and -242.3 ps TNS. A last trial on run 33 upsized the slow cells
of the paths still failing after the stage's routing one at a time, keeping
each only where neither the worst slack nor the total got worse. It kept 5
of 13, none on the worst path, and the stage read -11.8 ps against
-11.9 ps, so it was not committed.

The whole sign-off run on run 30
--------------------------------

The whole run (``make signoff SIGNOFF_FLAGS="--record -j 6"`` at commit
42aab39, whose flow inputs equal those of run 30) ran beside the flow runs
and the partial sign-off run above, whose processes were set to be the
first stopped for want of memory. None was stopped. It took 3 hours 48 minutes, most of it in the timing audit,
which ran func and shift side by side (about 100 minutes each) and then
mbist. It ended::

    SIGNOFF OPEN taranaki_ztm (not signed off): 27 passed; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but slack passed, the timing audit included (clocks 33 of 33,
sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3). The slack check
read run 30's miss as before, -9.3 ps over 10 endpoints from
``rop_rsp_ready`` into the ROP response gate. Its figures went to
``runs/signoff.csv``:

==============================  =============================================
figure                          run 30, whole run
==============================  =============================================
setup, func and mbist at SS     -9.3 ps, 10 endpoints, -0.027 ns
hold at FF                      +5.4 ps
static IR drop                  1.42% (9.93 mV) on VDD at 246.8 mW
clock latency, skew             312 ps mean at SS, 55.9 ps skew
port registers from the mean    33.3 ps at most
coverage                        100% of lines and branches
mutants                         90% killed, 95% in control logic
DRC, router violations          0 and 0
synthesized, final cells        109,152 and 147,983
==============================  =============================================

The project's own checks ran after it, on run 30, and all 8 passed:
insertion delay 375.7 ps, SLVT 15.7% of 147,983 cells, scan shift through
every chain and 1,116 of 1,116 enable faults detected.

What failed or went unchecked
-----------------------------

* Setup is not met in run 33: -4.6 ps over 5 endpoints in func and mbist
  at SS, listed in ``signoff/pending``.
* On run 33 only equiv, electrical, slack, gatesim, power, ir and lvs were
  run, besides the own checks. ``--only gatesim`` passed 16 of 16 in
  1,715 s, MBIST on the final netlist included, and ``--only power,ir,lvs``
  passed all three, with a static IR drop of 1.42% (9.92 mV) at 246.6 mW.
  The other checks ran on run 30 in the whole run above. The fix stage
  changed cells and routes, so drc, routing and the timing audit were not
  run on run 33's database.
* Runs 32 and 34 had no sign-off, equivalence or own check.
