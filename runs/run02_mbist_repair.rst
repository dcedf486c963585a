Run 02: placement repaired in func and mbist
============================================

Run 01 repaired placement timing in func only. The BIST side of the macro
input muxes is held off there by the select flops, so the MBIST data flop of
each staging wrapper was left driving 256 ``wd_in`` pins unbuffered, and
mbist missed by 396.7 ps:

::

    -396.7  110  u_stage.u_stage_row_6.bist_data_q/QN -> u_stage.u_stage_row_6.u_macro/wd_in[*]
    -258.1   96  u_stage.u_stage_row_5.bist_data_q/QN -> u_stage.u_stage_row_5.u_macro/wd_in[*]
    -232.3  126  u_stage.u_stage_row_1.bist_data_q/QN -> u_stage.u_stage_row_1.u_macro/wd_in[*]

Stage 5 now reads the func and mbist constraints as two modes and repairs
both. Only stage 5 was run again, on the same netlist.

========  ==============  ==============  ==============  ==============
mode      WNS before      WNS after       TNS before      TNS after
========  ==============  ==============  ==============  ==============
func      -119.4 ps       -120.7 ps       -395.0 ns       -462.3 ns
mbist     -396.7 ps       -120.7 ps       -479.2 ns       -462.3 ns
========  ==============  ==============  ==============  ==============

The BIST data paths now meet, and both modes share the RTL paths of run 01.
The func total grew by 67 ns, spread over the same paths, which a second
placement draw moves by a similar amount. The BIST select paths, timed
without the case analysis against the four-cycle window
(``make check-select``), meet with 1,944.6 ps into the macros and 31.0 ps to
the wrappers' own fail flops.

The global route estimate after this run: 2,060 gcell edges over the
adjusted capacity by 2,083 tracks, all within the real capacity.
