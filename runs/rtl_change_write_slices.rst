RTL change for the L2 write output's clock gates
===============================================

``ztm_l2_port`` now gates the L2 write output register in 32 slices of 32
data bits and 4 byte enables, where it had 8 slices of 128 and 16. This is
an RTL change after freeze, made for the setup miss of review row L1 that
sign-off reports on every layout (run 15b: -28.4 ps at SS in func and
mbist, on ``l2_wr_ready`` into the slice gates). It goes with a placement
change that holds the registers of every ``l2_`` output in the L2 band
(``flow/5_place.tcl``). The run record Runs 17 to 22 gives the runs.

Cause
-----

``l2_wr_ready`` reaches the enables of the slice gates in the same cycle,
so each enable must arrive an enable setup before the gate's own clock. The
tree builder balances the flops behind a gate with every other flop, so the
gate's clock leads theirs by the depth of its own branch. After the clock
tree of run 16 (the RTL before this change) the gate of slice 5 was clocked
at 173.7 ps against about 313 ps for the flops, took 85.1 ps of enable
setup as an ICGx8DC, and missed by 61.8 ps in the flow's report.

Reading the tree showed why the branches were deep. The 144 flops of one
slice were spread from the staging band to the east edge (x = 70 to 215
um) and over 70 um of height, so each gate drove two levels of buffers.

Change
------

The slices are four times smaller, and placement holds each output's
register in the L2 band beside its pin, as the floorplan intends. The port
behaves exactly as before, cycle by cycle. The change adds 24 clock gates
and no flops.

Results
-------

Thirty-two slices alone had been tried before (run record 14) and made the
gates worse, since their flops stayed spread. Held in the band, each gate's
clock leads its flops' by about 96 ps instead of 121 to 139 ps.

=====================================  ===========  ================  =====================
func at SS, flow report                WNS          TNS               worst endpoint
=====================================  ===========  ================  =====================
run 16, after the clock tree           -61.8 ps     -2,078.7 ps       L2 write slice gate
run 17 (32 slices), clock tree         -107.6 ps    -19,114.4 ps      L2 write slice gate
run 18 (32 slices in the band), tree   -36.7 ps     -1,705.0 ps       ROP response gate
run 16, after the fix stage            -50.0 ps     -1,348.6 ps       L2 write slice gate
run 18, after the fix stage            -31.9 ps     -792.7 ps         ``write_issue`` into
                                                                      ``l2_wr_data``
=====================================  ===========  ================  =====================

In sign-off's slack check on run 18 no slice gate misses. The worst path is
``l2_rd_ready`` into the write queue counter ``write_waiting[3]`` at
-28.4 ps, beside ``write_issue`` into ``l2_wr_data`` at -23.5 ps, a path
that the band made longer.

The bench passes all eight runs with the change, and sign-off's lock,
design, bench, coverage and mutants checks pass on it (commit 949c55e,
coverage 100% of lines and branches, the same mutant survivors as before).

What was not kept
-----------------

* Sixteen slices of the ROP response register held in the ROP band (run
  19) and copies of the write issue pointer and of the response head beside
  their slices (run 20) made the first global route overflow by 449,134
  tracks against 332,968, and the run did not converge.
* Copies of the issue pointer on the L2 side alone, with the write load and
  waiting count decided for both outcomes of the read handshake before the
  ready inputs (runs 21 and 22): synthesis kept the copies but fed some of
  the data multiplexers from the original pointer, and the routed layout
  read -219.0 ps and -162.3 ps, with ``l2_ret_data`` into its port
  registers worst.
