Run 35: clock delay trim after the fix stage
============================================

Run 33 missed setup in sign-off by 4.6 ps over five endpoints in func and
mbist at SS. Run 35 adds a stage after the fix stage, ``flow/7_trim.tcl``,
that works on the routed database of run 33 and changes 18 cells: 17 clock
buffers take a slower threshold voltage and one port buffer a stronger
drive. Every earlier stage is run 33's.

Cause
-----

Each of the five endpoints is a flop whose clock the fix stage had
already delayed with a BUFx4 of its own (``skew_delay*``):

.. code-block:: text

   u_l2_port.write_issue[2] -> u_l2_port.l2_wr_data[215]    -4.6 ps
   u_l2_port.write_issue[2] -> u_l2_port.l2_wr_data[217]    -3.4 ps
   l2_wr_ready -> u_l2_port.write_waiting[3]                 -2.5 ps
   u_l2_port.write_issue[2] -> u_l2_port.l2_wr_data[716]    -0.3 ps
   l2_wr_ready -> u_l2_port.drain_sent[1]                    -0.3 ps

The fix stage only adds whole buffers of about 25 ps, and refuses a second
one once a clock passes 348 ps, so these flops had room left that it could
not use. Sign-off's clock report for run 33 put their clocks at +13.1 ps
(``l2_wr_data[215]``), +23.6 ps (``write_waiting[3]``) and +25.2 ps
(``drain_sent[1]``) from the mean arrival of 312.0 ps at SS. The registers
on port paths must stay within 34 ps of that mean, and the latest of them,
``l2_wr_data[25]``, was already at +33.9 ps. The paths launched by these
flops had 18 to 115 ps of setup slack.

Fix
---

The LVT and RVT twins of the SLVT BUFx4 have the same footprint and pins,
so a swap needs no new wires. On sign-off's parasitics of run 33 they
added 4.6 and 14.4 ps to the clock of one flop. The trim stage reads the
wires that the fix stage extracted and, for each endpoint within 3 ps of
zero under a skew buffer of its own, takes the first twin that brings the
endpoint to 3 ps, or else the slowest one that keeps the flop within
32 ps of the mean at SS and FF, 5 ps of setup slack on the paths that it
launches and 10 ps of hold slack at its inputs. Leaf buffers shared by
many flops are left alone. A first version that took them too slowed 37
buffers, some with 52 flops, for endpoints that sign-off did not list.

With the skew buffers alone, a partial sign-off run
(``--only slack,electrical,equiv``) read -1.4 ps at one endpoint,
``l2_wr_ready`` into ``write_waiting[3]``, where an RVT buffer would have
put the flop 38 ps from the mean. The stage therefore also gives the port
buffer of an input whose paths miss, or nearly, the stronger buffer that
serves them best. The BUFx3 of ``l2_wr_ready`` spent 27 ps on its 5.5 fF.
On sign-off's parasitics, the paths into ``write_waiting[3]`` changed by:

=========  ==========
buffer     change
=========  ==========
BUFx4      -6.0 ps
BUFx5      -1.3 ps
BUFx8      -1.2 ps
BUFx4f     +2.3 ps
BUFx6f     +5.5 ps
=========  ==========

The larger gates after the buffer (XOR2x2, OR2x4, AND2x4, INVx13) read
worse, since their inputs load the gates before them. The BUFx6f is placed
beside the old cell with every other cell held in place, and its two nets
are routed again (0 violations).

The stage's own reading, on the fix stage's wires, with the port
buffer's two nets as they were before the routing:

================  ============  ============
step              func WNS      func TNS
================  ============  ============
fix stage         -11.9 ps      -72.9 ps
port buffer       -11.9 ps      -60.8 ps
skew buffers      -1.2 ps       -2.3 ps
================  ============  ============

The stage reads some paths up to 7 ps below sign-off, and the paths left
in its reading (``write_issue[2]`` as an endpoint and three L2 write data
registers under shared leaves) were not among sign-off's misses.

Results
-------

The whole sign-off run on run 35 (``make signoff SIGNOFF_FLAGS="--record
-j 6"``, started at commit c78318f, whose flow inputs equal 6cb159f's)
took 3 hours 40 minutes, 2 hours 25 of them in the timing audit, and
printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  grid         7 of 7 items passed, 129 s
    PASS  bench        13 of 13 items passed, 136 s
    PASS  coverage     4 of 4 items passed, 240 s
    PASS  crossings    13 of 13 items passed, 365 s
    PASS  rtl          6 of 6 items passed, 705 s
    PASS  equiv        6 of 6 items passed, 710 s
    PASS  lvs          7 of 7 items passed, 1254 s
    PASS  macros       11 of 11 items passed, 1344 s
    PASS  gatesim      16 of 16 items passed, 2021 s
    PASS  power        5 of 5 items passed, 2281 s
    PASS  parasitics   3 of 3 items passed, 2311 s
    PASS  electrical   19 of 19 items passed, 2311 s
    PASS  slack        63 of 63 items passed, 2323 s
    PASS  corners      14 of 14 items passed, 2323 s
    PASS  ir           2 of 2 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 3609 s
    PASS  routing      6 of 6 items passed, 3657 s
    PASS  mutants      2 of 2 items passed, 3843 s
    PASS  exceptions   3 of 3 items passed, 13205 s
    PASS  clocks       33 of 33 items passed, 13206 s
    PASS  constrained  26 of 26 items passed, 13207 s
    PASS  sdc          31 of 31 items passed, 13210 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS taranaki_ztm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  ==============================  ==============================
figure                    run 33 (partial sign-off)       run 35 (whole sign-off run)
========================  ==============================  ==============================
setup, func and mbist SS  -4.6 ps, 5 endpoints            +0.4 ps
setup, func and mbist TT  +68.4 ps                        +68.4 ps
setup, func and mbist FF  +78.7 ps                        +78.7 ps
setup, shift SS           +2,111 ps                       +2,111 ps
hold, SS, TT and FF       18.3, 15.7 and 4.8 ps           15.2, 15.7 and 4.8 ps
static IR drop            1.42% (9.92 mV)                 1.42% (9.92 mV) at 246.6 mW
port registers from mean  33.9 ps                         33.9 ps (``l2_wr_data[25]``)
insertion delay           375.5 ps                        375.5 ps
SLVT share                15.7% of 147,962 cells          15.7% of 147,962 cells
========================  ==============================  ==============================

Run 33's port-register figure comes from the clock report of a whole
run on run 33, which was stopped in its timing audit to make room for
run 35's.

The worst setup path at SS is now ``write_issue[2]`` into
``l2_wr_data[533]``, a register under a leaf buffer of 19 flops, which the
stage leaves alone. Hold at SS fell from 18.3 to 15.2 ps, at the port
registers of ``rop_req_data``. The trim moved the mean clock arrival by
only 0.003 ps, but enough for sign-off to take another register nearest to
it as the reference of the port budgets
(``u_l2_port.gen_decode[0].data_q[136]`` in place of
``u_l2_port.drain_data_q[1366]``), whose early and late arrivals lie
differently about the mean. Hold at FF is unchanged.

The project's own checks pass on run 35 (``make signoff-own``, 8 of 8):
insertion delay 375.5 ps (``l2_wr_data[214]`` and ``[217]``, two of the
delayed flops, are now at 374.0 and 373.0 ps), SLVT 15.7%, scan shift
through every chain and 1,116 of 1,116 clock-gate enable faults detected.
``make handoff`` builds the hand-off views from run 35 and its check
passes 14 of 14. CI (``.ci/run`` with an empty HOME) passes all 12 steps
at c78318f.

A first whole run, started at 6cb159f, read the same setup slack but
ended the slack check with a failure: the two setup rows of
``signoff/pending`` had been taken out after it started, but the
run had read the list when it started, so it found nothing failing under
the rows. It was stopped there and started again at c78318f.

What failed or went unchecked
-----------------------------

* The margin is small: 0.4 ps at SS in func and mbist, while the stage's
  own reading ends at -1.2 ps. A later change anywhere on the L2 write
  path, or one that moves the mean clock arrival, should be judged with a
  sign-off run.
* The stage times with the fix stage's extracted wires and the new port
  buffer's two nets as they were before they were routed again. Sign-off
  extracts the final wires.
* The routed flow stage still reads -56.8 ps in setup and -10.8 ps in
  hold before the repair stages (``flow_setup_7_route_*`` and
  ``flow_hold_7_route_*`` in ``signoff/pending``), which CI does not run.
