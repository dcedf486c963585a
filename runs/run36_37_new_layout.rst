Runs 36 and 37: first layouts of the write buffer and the reset fixes
=====================================================================

The RTL changes of the record RTL change for the write rate and three reset
cases need a new layout from synthesis on. Run 36 is the flow at full size
on that RTL, with hold from ``clk_reg`` into ``clk`` timed again in the shift
mode. Run 37 is the same RTL with that hold check taken out again, because
capture now pulses the two clocks in separate cycles. Neither closes setup.

Placement trials
----------------

Before the whole flow, the metadata change alone was placed twice and
compared with run 35's RTL on the same flow (``make place``, figures of the
stage report in func at SS):

=================================  ==========  ===========  ==================
RTL                                WNS (ps)    TNS (ps)     failing endpoints
=================================  ==========  ===========  ==================
run 35 (c1cf942)                   -34.2       -127.9       236
write buffer, four sources at D    -74.4       -13,324.7    967
write buffer, three sources at D   -32.9       -1,236.3     461
=================================  ==========  ===========  ==================

With four sources at D, 122 endpoints ran from the D word into the response
data through the clear-value select (-24.5 ps) and one into
``rop_req_ready`` through the credit release (-44.4 ps). Merging the three
older sources into one register at M took every metadata path off the list.
The rest of the misses are the write queue's paths into ``l2_wr_data``, as
in earlier runs, and the placement's spread of them differs from run 35's.

Run 36: hold from clk_reg in shift
----------------------------------

The routed stage read -156.8 ps, and the fix stage took that to -34.4 ps
before its routing and -190.6 ps after it. The worst paths after it were
the clear-value handshake itself:

.. code-block:: text

   u_clear_values.index_q[0] -> u_clear_values.hold_q[0]        -190.6 ps  (clk_reg to clk, one clk period)
   u_clear_values.wdata_q[1] -> u_clear_values.cv_wdata[1]       -97.0 ps  (clk_reg to clk)
   u_response.cv_values[193] -> u_clear_values.hold_q[1]         -61.7 ps  (clk to clk)

The shift mode's hold check from ``clk_reg`` into ``clk`` needs about
130 ps of data delay at FF, because the ``clk`` tree is about 300 ps deep
and the ``clk_reg`` tree shallow. The hold repair put that delay at the D
pins of ``hold_q`` and ``cv_wdata``, where it also lengthens the clear-value
read path inside ``clk`` and the crossing that func bounds to one ``clk``
period. The two constraints cannot both be met with buffers at those pins.

The tester can instead pulse ``clk`` and ``clk_reg`` in separate capture
cycles, which industrial scan flows do for unrelated clocks anyway. The
shift mode then keeps its false path from ``clk_reg`` into the D pins of
``clk`` flops, with that reason, the integration notes and the chain file
state the rule, and the project's capture check pulses ``clk`` and then
``clk_reg`` in a cycle of its own.

Run 37: separate capture pulses
-------------------------------

=======================  ==========================  ==========================
stage (func, SS)         run 36                      run 37
=======================  ==========================  ==========================
clock tree repair        -39.3 ps, 170 endpoints     -32.0 ps, 94 endpoints
routed (stage report)    -156.8 ps, hold 5.7 ps      -295.3 ps, hold 0.8 ps
fix stage, before        -48.0 ps                    -294.5 ps
fix stage, repaired      -34.4 ps                    -182.1 ps
fix stage, final         -190.6 ps, hold 11.2 ps     -74.8 ps, hold 9.4 ps
trim stage               -190.6 ps                   -74.8 ps, TNS -9.1 ns
=======================  ==========================  ==========================

Run 37's routed miss is a placement fault of the write queue: the gate
before ``l2_wr_data[246]`` sits far from its flop in the L2 band and drives
72 fF of wire with a 644 ps edge. The fix stage splits such wires and
repairs, and ends at -74.8 ps. Its worst endpoints after the last routing
are ``write_issue`` into ``l2_wr_data``, the ROP request registers into the
skid buffer through the tracker match (a capture clock 45 ps early against
the launch), and ``l2_rd_ready`` into the write queue's waits. The repair
stages were tuned over runs 11 to 35 on run 18's placement, and a new
synthesis gives them a different one. Closing it would need the same kind of
work again (write queue placement, clock skew at the skid buffer), which did
not fit this session. Run 37 goes to sign-off as it is, with the miss in the
pending list.

Sign-off of run 37
------------------

The whole sign-off run (``make signoff SIGNOFF_FLAGS="--record -j 6"``, on
the tree of commit 5e23948) ended after 3 hours 25 minutes:

.. code-block:: text

   SIGNOFF FAIL taranaki_ztm (not signed off): 26 passed; failed: clocks; open: slack;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check fails on port skew, which no pending row listed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.05658 ns (at most 0.034), u_l2_port.l2_wr_data[533]$_DFF_P_/CLK at 0.3496,
     mean 0.293; 618 of 3167 port registers over
   fail port_skew/func/TT/clk: 0.047039 ns, 407 over;  port_skew/func/FF/clk: 0.042445 ns, 190 over
   (mbist the same)

Run 35 held these registers within 33.9 ps. The register furthest out is an
L2 write data register at 349.6 ps, and the mean here is 293.0 ps against
312 ps in run 35. The fix stage delays the clocks of late flops for setup up
to 348 ps and keeps only the trim stage's own delays within 32 ps of the
mean, so the many ``l2_wr_data`` registers that it delayed for this
placement's misses are the likely cause. This was not traced register by
register. The slack check's two misses are the rows listed before the run:

.. code-block:: text

   fail setup/func/SS: -0.064168 ns (at least 0), u_decomp.gen_lane[6].u_lane.x_carries_q[2]$_DFFE_PP_/QN
     to u_decomp.gen_lane[6].u_lane.low_q[11]$_DFFE_PP_/D; 284 of 92761 endpoints miss, by 3.669 ns in all
   fail setup/mbist/SS: the same

=========================  ==========================  ==========================
figure                     run 35                      run 37
=========================  ==========================  ==========================
setup SS, func and mbist   +0.4 ps                     -64.2 ps, 284 endpoints
setup TT / FF              +68.4 / +78.7 ps            +24.5 / +27.2 ps
hold SS / TT / FF          15.2 / 15.7 / 4.8 ps        25.8 / 15.8 / 10.2 ps
slew, load, fanout         19 of 19                    19 of 19
IR drop, VDD / VSS         1.42%                       1.45% / 1.35%
clock insertion, latest    375.5 ps                    381.9 ps (limit 380)
SLVT share                 15.7% of 147,962            17.1% of 156,125
port skew at SS            33.9 ps                     56.6 ps, 618 registers over
power (workload)           246.6 mW                    249.6 mW
scan chains                2,792 or 2,793, 4 latches   2,802 or 2,803, 2 latches
mutants                    27 of 30, 19 of 20          27 of 30, 20 of 20
=========================  ==========================  ==========================

Every other check of the run passed or had nothing to judge. The project's
own checks, which ``make signoff`` ran after the sign-off command
(``signoff-own: 7 passed, 1 failed``), all pass but the insertion delay, which reads 381.9 ps at nine
flops of the L2 write queue's entry 7 under the repair stages' skew
buffers. The scan capture check now pulses ``clk`` and then ``clk_reg`` and
detects 1,116 of 1,116 enable faults of 372 clock gates.

What did not fit this session: another flow run to close setup. The next
runs should start from the routed stage's misses (long wires from the write
queue's gates into the L2 band, which the placement does not show) and from
the early capture clock of the skid buffer, and keep the trim stage's
delays under the insertion limit.
