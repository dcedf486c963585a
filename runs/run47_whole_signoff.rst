Run 47: whole sign-off of run 46's flow
=======================================

Run 46 passed sign-off's slack and electrical checks alone, on a database
whose trim and finish stages had been run again in a reused build folder
(run record Run 46). Run 47 is the whole sign-off run on a clean build of
the same flow: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit cd07046, with an empty build folder, so every stage from synthesis
to GDS was rebuilt before the sign-off command and the project's own
checks ran.

The clean build
---------------

The flow took 30 minutes at 8 threads and gave run 46's layout. The trim
stage made the same two clock gate swaps with the same enable figures,
and every stage report reads as in run 46:

.. code-block:: text

   trim: clock gate u_l2_port.gen_write_slice\[18\].u_slice_gate.u_icg over 36 flops from ICGx6p67DC_ASAP7_75t_SL to ICGx5_ASAP7_75t_SL, enable 23.5 ps
   trim: clock gate u_l2_port.gen_write_slice\[12\].u_slice_gate.u_icg over 36 flops from ICGx8DC_ASAP7_75t_L to ICGx5_ASAP7_75t_SL, enable 43.8 ps
   report: stage 7_trim mode func wns_ps -6.3 tns_ps -8.6 hold_ps 10.6 cells 150647 cell_area_um2 27545.1 ... slvt_pct 14.5 unrouted_nets 0

The grid stage of this outline puts the bump pads and M9 straps elsewhere
than run 37's, whose feed points were still committed. ``make signoff``
regenerates them before the sign-off command (``make power-sources``), so
this run read the new points, and commit df7d35b commits them.

Sign-off
--------

The sign-off command ran for 13,272 s (3 hours 41 minutes) at ``-j 4``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2353 s
   PASS  ir           2 of 2 items passed, 4112 s
   PASS  gatesim      20 of 20 items passed, 8194 s
   PASS  routing      6 of 6 items passed, 8666 s
   PASS  drc          3 of 3 items passed, 9460 s
   PASS  mutants      2 of 2 items passed, 9623 s
   PASS  exceptions   3 of 3 items passed, 13268 s
   PASS  constrained  26 of 26 items passed, 13269 s
   PASS  clocks       33 of 33 items passed, 13269 s
   PASS  sdc          31 of 31 items passed, 13272 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS taranaki_ztm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clocks, sdc, constrained and exceptions checks end together, after a
timing pass at SS for each mode (func, shift and mbist) that took about 95
minutes on one thread. Run 45's record was written before that point, so
its clocks check had not ended. The port window holds at every corner:

.. code-block:: text

   port_skew/func/SS/clk: 0.020659 ns (at most 0.034), u_l2_port.return_data[336]$_DFF_P_/CLK at 0.3047, mean 0.2841; 0 of 3179 port registers over
   port_skew/func/FF/clk: 0.015137 ns (at most 0.034), u_l2_port.l2_wr_data[258]$_DFF_P_/CLK at 0.2049, mean 0.1898; 0 of 3179 port registers over
   slew/func/TT: 39.439 ps (at most 60), u_l2_port.l2_wr_data[1023]$_DFF_P_/CLK; 0 of 44899 pins over

The project's own checks, which ``make signoff`` ran next, pass 8 of 8
(``signoff-own: 8 passed, 0 failed``, make exit 0): the four-state reset
run, the floorplan check and its failing cases, the macro select paths,
the scan shift through every chain, scan capture (1,812 of 1,812 faults on
604 clock gates), insertion delay (341.4 ps, at most 380) and the SLVT
share (14.5% of 150,647 cells). The flow's own report of the final
database, which reads the constraints before extraction, gives -6.4 ps
(-8.7 ps in all) in func, where sign-off reads every path met. ``make
handoff`` on this database built the hand-off views, and their check
passed 14 of 14.

Results
-------

==========================  ===========================  ===========================
figure                      run 45, whole run            run 47, whole run
==========================  ===========================  ===========================
verdict                     no verdict (clocks, sdc,     SIGNOFF PASS, own checks
                            constrained, exceptions      8 of 8
                            not ended after 4 hours)
setup SS, func and mbist    -0.7 ps (1 endpoint)         +0.4 ps
setup TT / FF               not recorded                 +82.2 / +91.8 ps
hold, worst (func at FF)    +10.3 ps                     +10.3 ps
port skew SS / FF           not judged                   20.7 / 15.1 ps (at most 34)
clock insertion (own)       341.4 ps                     341.4 ps
IR drop VDD / VSS           1.39% / 1.40%                1.39% / 1.40% (9.7 / 9.8 mV)
power (workload, TT)        not recorded                 247.3 mW
mutants                     2 of 2 items                 26 of 30, 20 of 20 in control
gate-level runs             20 of 20                     20 of 20
==========================  ===========================  ===========================

Not run or not judged: the lock check has nothing to compare in a clone
with no lock folder beside it (``signoff lock`` in the working checkout
reads LOCK PASS); the kit has no antenna rules; the configuration freezes
nothing and lists no rebuilt view, hardened block or planted fault; the
record check wrote 34 figures to ``runs/signoff.csv`` and compared none.
The DRC deck ran on 143 of the die's 713 windows, as sign-off draws them.
The release bars (``signoff run --release``) were not run. A second,
separate run of the clocks check alone, started on the same database to
read it early, was stopped when the whole run was seen to reach it first.
Setup at SS keeps 0.4 ps, so a flow change that moves the L2 write ready
paths can miss again.
