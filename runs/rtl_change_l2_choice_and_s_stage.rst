RTL change for the L2 write choice and the S-stage decision
===========================================================

Two groups of paths missed setup in every layout since run 37, whatever the
repair stages did with clock skew: ``write_issue`` into the 1,152 L2 write
output flops, and the ROP port registers and skid entries into the skid
buffer through the tracker match. Both are one-cycle decisions whose result
fans out widely, and both end or start at registers on port paths, whose
clocks must stay near the mean arrival. Two RTL changes shorten them. Neither
changes a latency, a port's behaviour in any cycle, or the order of beats.
Run 42 is the first layout with both.

L2 write choice
---------------

``ztm_l2_port`` chose between a queued write and a drain beat in the cycle
of the load, from the issue entry's waits read at ``write_issue``, and sent
that choice to the 32 write slices over the height of the L2 band. On run
37's routed wires that took about 440 ps of a 653 ps path at SS.

The port now works out the choice of the next cycle for each of the four
outcomes of the two handshakes (``l2_wr_ready``, ``l2_rd_ready``) from the
state that outcome leaves, and the readies pick one of the four at the
select flops. The choice is a register, ``drain_select``, with eight kept
copies, each feeding four slices. The issue step and the waiting count take
the readies the same way, and the queued beat is read through a decoded
one-hot select. Two assertions hold the registered choice and its copies
equal to the choice worked out from the queue state; with the readies
swapped in the final select, the core unit test stops at the first of them.

A miter of the old and new ``ztm_l2_port`` (all inputs free, protocol
assertions removed, clock gates as enables, registers from zero and reset
in the first cycle) was proved by k-induction with the bounded-model
solver, every output and every shared register equal in every cycle. A
mutant of the drain test gave a counterexample at step 5. The miter was a
one-time check and is not in the repository. An unequal power-up state of
the unreset flops was not covered by it.

S-stage decision
----------------

The tile in S came from two selects in series, the skid head against the
port registers and the ROP head against the eviction, and then fanned out
to the 64 slot compares, the metadata bank check and the credit check.
The tracker, the metadata unit and the control now judge each of the three
candidates (skid entry 0, the port request, the eviction) as if it stood in
S, and the control picks one of the three decisions with the two selects,
which come from registers. The compares no longer wait for the selects.
Every register stays as it was. Synthesis gives 1,974 more cells.

The old RTL (the commit before the merge, with the L2 change) and the new
synthesized netlist were proved equal by the equivalence checker, with
registers free (not paired) and the 24 macros compared at their pins. A
bounded proof of a miter of the four changed modules stopped undecided at
step 6 and is not counted.

Tests
-----

The unit tests of the front and back halves, the core test with four seeds
and the ten bench runs pass with both changes. Sign-off's lock, design,
bench, coverage and mutants checks pass on commit 178b2da (coverage 100%
of lines and branches, both mutant items).

Results
-------

Figures at placement are from ideal clocks; the routed figures come from
the whole flow, which also changed in runs 38 to 42 (run record Runs 38 to
42).

===============================================  ==============  ==============
func at SS                                       before          after
===============================================  ==============  ==============
placement, L2 write choice alone (trial)         -10.4 ps        +0.8 ps
placement, S-stage change alone (trial)          -10.4 ps        +3.9 ps
skid buffer, S-stage change alone (trial)        11.9 ps         35.9 ps
placement, both (run 42)                         -10.4 ps        -24.4 ps
after the trim stage, ``write_issue`` into       -57.4 ps, 606   -62.0 ps, 153
``l2_wr_data`` (worst, endpoints)                endpoints       endpoints
after the trim stage, ROP port registers into    -57.3 ps, 26    -77.6 ps, 2
the skid buffer (worst, endpoints)               endpoints       endpoints
===============================================  ==============  ==============

The "before" column is run 37 at placement and run 38 after the trim stage
(run 37's routed database under the repair stages of commit ed57698). The
trial rows are placements of each change alone, on the flow of run 37. Each change alone
placed within 4 ps of zero, and together they placed at -24.4 ps, with the
worst paths elsewhere: placement varies by tens of ps between netlists that
differ a little. After routing, far fewer L2 write endpoints miss, but the
worst of them does not improve, and the ROP port registers into
``skid_valid`` and ``prefer_evict`` still miss by up to 77.6 ps in run 42.
