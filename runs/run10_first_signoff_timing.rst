Run 10: first routed layout under sign-off timing
=================================================

This run took commit 5da0f9a from an empty build folder to the merged GDS in
35 minutes at 8 threads, and then ran sign-off's ``slack``, ``electrical``
and ``clocks`` checks on the final layout (``--only``, so the verdict is
partial). It is the first run whose timing comes from sign-off's own
extraction at every corner. The timing repair stage on the routed wires
(``7_eco``) was tried on this run's routed database afterwards, outside the
make flow.

Cause
-----

Sign-off's worst setup path, and the only one worse than 62 ps, is the
ready input of the L2 write channel into that channel's output clock gate:

.. code-block:: text

   u_stage.u_stage_row_4.rdata[215]/CLK   0.3403   reference of the port budget
   input external delay                   0.6803
   u_l2_port.u_write_output_gate.u_icg/ENA  0.8509  data arrival time
   u_l2_port.u_write_output_gate.u_icg/CLK  0.8045  clock arrival
   library setup time                     -0.0849
                                          -0.1513   slack (VIOLATED)

The gate's own clock pin is reached 220 ps before the mean arrival at the
port registers, from which the 340 ps input budget counts, because the
gate feeds some 1,170 flops through its own tree. With the 85 ps setup of
the gate, no logic between the port and the enable could meet this budget.
The next paths are metadata read data into the response data
(-61 ps) and the response entry flags into the response data clock gates
(-61 ps).

Detailed routing ended clean, although global routing still had 14.7% of the
die above 100%, at the pin edge of staging column A (142%).

Fix
---

* The ready inputs come off the clock-gate enables of the output and return
  stages in the RTL: the output registers load through their data path on
  the ready input, and the clock gates keep only enables that come from
  flops.
* Each port buffer is kept through the repairs (dont_touch after
  ``buffer_ports``); setup repair had removed the one of ``l2_evict_valid``,
  which sign-off's electrical check reports.
* The new stage ``7_eco`` repairs setup and hold on the extracted routed
  wires and routes the changed nets again, so that the small hold misses at
  FF are mended on the routed database.
* A 6 um cleared strip at the pin edge of every staging macro.

Results
-------

=====================================  ===============================
figure                                 run 10
=====================================  ===============================
synthesized cells, registers           108,521, 44,038
placed cells; WNS func, mbist (ps)     129,636; -66.6, -66.6
insertion, flops / macros (ps)         310.4 to 346.5 / 330.9 to 347.9
global route over capacity             39,522 tracks, 142% at column A
detailed route                         297,749 to 0 violations, 16 min
routed cells, SLVT share               145,548, 15.4%
sign-off setup, func and mbist, SS     -151.3 ps, 694 endpoints, -11.95 ns
sign-off setup, func and mbist, TT     -27.4 ps, 1 endpoint
sign-off setup, func and mbist, FF     met (+390.5 ps)
sign-off hold, every mode, FF          -0.8 ps, 1 endpoint
sign-off setup and hold, shift         setup met (+4,223 ps at SS), hold as above
sign-off electrical                    1 port without a buffer (l2_evict_valid)
=====================================  ===============================

The timing repair stage on this routed database, timed on the flow's own
extraction:

=========================  ==================  ==================
figure                     before              after
=========================  ==================  ==================
func WNS / TNS (SS)        -173.3 ps / -22.1 ns  -172.6 ps / -21.3 ns
mbist WNS (SS)             -140.7 ps           -140.0 ps
hold (FF)                  -7.2 ps             +7.0 ps
hold buffers added         none                2,351
nets routed again          none                5,635, 0 violations
=========================  ==================  ==================

Setup repair on the routed wires took the other endpoints to -56 ps but
could do nothing for the clock-gate path, which it set apart.

What failed or went unchecked
-----------------------------

* Only the ``slack``, ``electrical`` and ``clocks`` checks were run. The
  checks took 36 minutes together at ``-j 4``.
* The routed figures of the flow's own report for stage 7 (-206.7 ps) came
  from global-route estimates; stage reports now use extracted wires.
* Paths through the macros rest on their typical-only timing views and are
  estimates.
