Runs 12 and 13: attempts on the sign-off misses of run 11
========================================================

Run 11 left four sign-off misses: setup at SS by 40.5 ps on ``l2_wr_ready``
into the L2 write slice gates, slew at six pins, and insertion delay at
381.5 ps against 380 ps on the extracted wires (the fourth, one scan capture
fault, was answered by better capture patterns). Runs 12 and 13 tried one
fix for each of the first three, from an empty build folder to the merged
GDS at 8 threads. Neither beat run 11 after routing, so the flow went back to
run 11's scripts (commit d6a039a) and run 11 stays the reference layout.
Neither run had a whole sign-off run.

Cause
-----

The slice gates that miss are ICGx8DC cells, which the repair chose for
drive. Their enable setup is about 72 ps at SS against about 40 ps for
ICGx5 (the kit's Liberty, ``setup_rising`` of ``ENA``), which is most of the
miss. The two slew misses at port buffers came from the placer, which pulled
about 900 port buffers and registers 20 to 220 um from their pins toward
their loads, and the four scan inputs are long chain links that the routed
repair stage does not buffer because it repairs timing only.

What was tried
--------------

=====  ===========  ============================================================
run    commit       change
=====  ===========  ============================================================
12     80043da      ICGx*DC barred from every step; input port buffers farther
                    than 15 um from their pin moved back to it after global
                    placement; ``repair_design`` after the setup repair on the
                    routed wires
13     754b076      ICGx*DC allowed again, and each gate whose enable slack is
                    under 10 ps swapped to ICGx5 after the tree and on the
                    routed wires; tree sink clusters driven by BUFx16f and the
                    double-spacing rule on every level above the registers
=====  ===========  ============================================================

Trials on run 11's routed database, outside the flow, settled two smaller
questions first. With ``repair_design`` ahead of the setup repair, the
repair resized one cell and stopped at -150.2 ps, against -45.3 ps with the
original order. Larger leaf buffers on the 35 clock leaves later than 370 ps
moved the latest clock pin from 381.5 to 381.1 ps only. A higher price of
period against area gave -48.0 ps against -45.3 ps. None of the three was
kept. Moving port registers to the core edge as well as their buffers left
the first placement repair at -243 ps and was dropped before run 12.

Results
-------

=================================  ==============  ==============  ==============
figure, func at SS                 run 11          run 12          run 13
=================================  ==============  ==============  ==============
placement repair, last row         -9.1 ps         -58.9 ps        -34.6 ps
placed (flow report)               -3.0 ps         -46.7 ps        not reported
latest flop after the tree         337.2 ps        354.6 ps        359.1 ps
routed, before the repair stage    -150.8 ps       -127.2 ps       -276.9 ps
router violations                  0               0               95
after the repair stage             -44.1 ps        -96.3 ps        -123.9 ps
repair stage violations            0               0               4,857
=================================  ==============  ==============  ==============

Barring the DC gates cost the placement repair its usual sizes on the clock
gates' nets and put the latest flop 17 ps later after the tree. In run 12 the
worst routed paths moved to the staging read registers into the response
queue (``u_stage.u_stage_row_5.rdata[42]`` to ``u_response.gen_entry[9]``,
-96.3 ps). In run 13 the swap found 27 late gates after the tree, but the
full spacing rule on the tree took routing resources: detailed routing
ended with 95 violations, the repair stage's routing with 4,857, and
extraction in the finishing stage refused the 1,321 shorts
(``RCX-0577``), so run 13 has no GDS. A tree trial on run 12's placement
with the same buffer and rule had given 338.1 ps against 354.6 ps, but on
placement wires, where the rule costs nothing.

What failed or went unchecked
-----------------------------

* Each change was judged with others in the same run, so the effect of the
  input buffer move alone on placement timing is not known.
* Sign-off's ``slack`` and ``electrical`` checks ran on run 12's final
  layout alone (``--only``, 28 minutes at ``-j 4``). Setup at SS was
  -54.0 ps (445 endpoints, -5.96 ns), with ``l2_wr_data[137]`` 17.5 ps short
  of its output budget, and hold was met (+4.3 ps). Slew was far worse than
  run 11: 509 pins over at SS, 36 at TT and 7 at FF, the worst a repair
  buffer's input at 0.608 ns and the scan enable pins of the L2 write
  register at 0.572 ns, against 0.32 ns. The slew repair on the routed wires
  found 10 pins, so the rest come from the new wires of the repair stage.
* The ICG swap and the clock tree options were not tried one at a time.
* Run 13 stopped before its stage reports, so its routed rows in the run
  table come from the repair stage's own timing of the extracted wires,
  before and after its repair.
