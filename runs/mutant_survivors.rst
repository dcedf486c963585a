Mutant survivors
================

The mutants check draws 30 mutants over all modules and 20 more in control
logic, and runs the bench on each. This record answers the survivors of the
default draw and of the draw with ``--seed 2``. Before these tests, the bench
caught only 25 of 30 in the seed-2 draw, one short of the bar of 26.

Tests added
-----------

Five checks were added to the bench, all in existing runs. The first three
came with commit bf3d389, ``writes_behind_taken_reads`` with 457a4d9 and
``read_after_register_reset`` with 128c44d.

==============================  ========  ====================================================================
test                            run       what it catches
==============================  ========  ====================================================================
``joins_during_fill``           hazards   a read and then a masked write of the same sector join each of the
                                          64 slots while its decode fills it, and the read must not see the
                                          later write (seed 2, survivor 2: ``pending_zero[52]`` inverted in
                                          ``slot_queued``)
``expansion_stream``            stream    one sector a cycle over 2,000 cycles with an expansion in every
                                          other run of four, so slots must drain while R1 is never empty
                                          (seed 2, survivor 98: the R1 tile compare of
                                          ``drain_candidate_in_flight`` stuck at 1)
``writes_behind_held_reads``    hazards   16 rounds of four held L2 reads, each followed by a full write of
                                          its tile, released together (catches none of the survivors)
``writes_behind_taken_reads``   hazards   the same pairs behind a lead write, with ``l2_wr_ready`` held low
                                          until the L2 has taken the reads, over 16 rounds that pair every
                                          write entry with every read entry (seed 2, survivor 27:
                                          ``write_read_wait[1][1]`` never cleared when read entry 1 is taken)
``read_after_register_reset``   resets    a register read cut by ``rst_reg_n`` with clk at 12 ns, then a read
                                          of another index one or two clk_reg cycles after the release, over
                                          30 reset times (seed 2, survivor 18: the acknowledge synchronizer
                                          of the register port loses its reset to 1)
==============================  ========  ====================================================================

With survivor 98 the expansion stream takes 1,351 requests in the window
instead of 2,000. With survivor 2 the hazards run fails on a response that
holds the later write's byte:

.. code-block:: text

   BENCH FAIL cycle 56832: read 3694 of tile 0x197b sector 0 (  expanded):
     response byte 0 is e6, expected fe

Write waits behind taken reads
------------------------------

Survivor 27 drops the clear of ``write_read_wait[1][1]`` that should happen
when read entry 1 is taken. ``writes_behind_held_reads`` did not catch it,
because a write that waits only for the read on the port is loaded into the
write register at the edge that takes that read. The write then leaves its
queue entry, and the stale wait is never looked at. To expose the mutant,
the read of entry 1 must be taken at an edge where the write in entry 1
cannot be loaded, so the wait has to be cleared in the queue.

``writes_behind_taken_reads`` arranges this. Both queues fill in order from
entry 0 after reset, and every entry leaves through its own port, so the
bench counts the entries at the ports. Each L2 read is one read entry, and
each write beat that leaves a byte disabled is one write entry (drain beats
enable every byte and use a buffer of their own). Before each round, the
bench steps the queues with reads of a spare tile and full writes of the
lead tile. With ``l2_rd_ready`` and ``l2_wr_ready`` both low, it then sends
one full write of the lead tile and four pairs of a read and a full write of
one tile. The lead write fills the write register and waits there. The L2
then takes the four reads, and four cycles later ``l2_wr_ready`` rises. All
five writes must be taken within 64 cycles, each after the read of its tile.
In round 0 the reads sit in read entries 0 to 3 and the writes of the same
tiles in write entries 0 to 3, so the second pair is write entry 1 behind
read entry 1. With the mutant, the hazards run stops in that round:

.. code-block:: text

   BENCH FAIL cycle 56706: round 0: write of tile 0x0858 in write entry 1 not sent 64 cycles
     after l2_wr_ready rose, though its read in read entry 1 was taken at edge 56635

Register acknowledge after a reset with a slow clk
--------------------------------------------------

Survivor 18 removes ``rst_reg`` from both flops of the acknowledge
synchronizer, so they follow ``acknowledge_q`` through a register-port
reset instead of holding 1. After the release, the next request can then
start one clk_reg edge earlier. With clk faster than clk_reg, the clk side
lowers its acknowledge within a few clk cycles of the reset. The
acknowledge is then settled long before the release, and the earlier start
changes no data.

With clk slower than clk_reg this no longer holds. If the clk side saw an
aborted request just before the reset, it answers it two clk cycles later.
With clk at about three clk_reg periods (12 ns), that answer can fall in
the last clk_reg cycle of the reset. The clk side uses the fields that
the port registers hold at that moment, which are still those of the aborted
request. With the synchronizer's reset value, a new request raised after the
release waits until this late acknowledge has come and gone. The mutant
lets the new request start at once and take the late acknowledge, so a read
returns the value of the aborted read's index.

``read_after_register_reset`` reads index 3 with clk at 12 ns, asserts
``rst_reg_n`` for 16 ns from 8.3 to 19.9 ns after the request in 0.4 ns steps,
and reads index 4 one or two clk_reg cycles after the release. The two
indexes hold different values. The RTL passes all 60 reads. With survivor 18
(the mutated netlist of the seed-2 draw, run with ``+signoff_mutant=18``) 11
of them return the value of index 3:

.. code-block:: text

   BENCH FAIL cycle 17840: clk 12.00 ns: read of clear value 4 raised 1 clk_reg cycles after
     rst_reg_n at step 0 returned 1b04e8a1, expected e4fb175e (value 3 is 1b04e8a1)

The resets run holds clk to 12 ns because the RTL itself fails this case
at 16 ns and 20 ns. There the late answer can also come after the synchronizer's
reset value has gone, and the design then takes it for the new request. The
bench has a run outside the sign-off list, ``+test=register_sweep``, that
repeats the test with the reset moved from 0.3 to 39.9 ns and the new read
raised one to three clk_reg cycles after the release. You can start it
from the bench binary like any other run. Built from commit 128c44d and run
on the RTL, it gives:

===========  ===========  ===================================
clk (ns)     new reads    reads with the aborted read's value
===========  ===========  ===================================
0.68         210          0
6            300          0
10           300          0
12           300          0
16           300          15
20           300          15
===========  ===========  ===================================

The clock plan of the specification runs clk at 0.68 ns, where the case does
not arise, so the run is left out of sign-off and is a listed miss, not a
passing test. A register port that must work at any clock ratio needs a
change to ``ztm_clear_values``.

Survivors that change nothing at the ports
------------------------------------------

These mutants were left as they are, because no input sequence makes them
visible at the ports with the macro models in use:

* Default draw, survivor 4 (``head_after`` takes the stale FIFO word when a
  slot retires in the cycle that the last free slot is allocated). The wrong
  head lasts one cycle and is corrected by ``head_stay`` at the next edge. An
  allocation in that cycle would need a free count of two at the earlier
  edge, because S reserves a slot for every masked write and eviction in R1,
  M and D. In that cycle the head only reaches ``read_command.slot`` of reads
  that do not expand and the drain and follower registers while they are not
  valid, and none of these is used.
* Default draw, survivor 20 (``bist_addr_q[3]`` of metadata bank 15 inverted).
  March C- visits every address once per element with one data value, so an
  address permutation is invisible on a macro that returns what was written.
  The functional path does not use ``bist_addr_q``.
* Default draw, survivor 21 (``fail_held`` of bank 10 cleared while the bank
  is selected). It changes only how a mismatch is held, and the macro models
  give no MBIST mismatch, for the same reason as the coverage exclusion of
  ``mismatch_q``.
* Default draw, survivor 109 (``element_q`` reset to 2). The IDLE state loads
  0 at the first edge after reset, and in between the value only reaches the
  BIST address and data registers, which the wrappers ignore while the select
  and the check are low.
* Seed 2, survivor 19 (``history_valid[0]`` reset to 1). It is cleared at the
  first edge after reset, M is empty then, and the reset fill keeps every
  request out for 256 cycles.
* Seed 2, survivor 20 (staging ``macro_addr[0]`` inverted). Every functional
  write and read of staging goes through it, so the slots are only renamed,
  and MBIST leaves no data that the functional side reads.
* Seed 2, survivor 101 (bank 9 read while S is empty). The extra read loads
  only the bank's input registers and its word is never selected, because no
  request follows it to M.

Results
-------

Each figure comes from a run of ``signoff run`` with ``-j 4`` and its own
``--out`` folder under ``build/``.

============  ====================  ====================  ====================
draw          earlier record        commit c15eb3d        commit 128c44d
============  ====================  ====================  ====================
default       26 of 30, 18 of 20    not run               27 of 30, 19 of 20
seed 2        25 of 30, 18 of 20    26 of 30, 19 of 20    28 of 30, 19 of 20
============  ====================  ====================  ====================

The figures for commit c15eb3d, which holds the first three tests, come from
``build/mut_seed2_head``. Those for commit 128c44d come from
``build/m2_mutants_default`` and ``build/m2_mutants_seed2``. In the default draw at
128c44d the survivors are 4, 20, 21 and 109, all explained above. The new
tests change no verdict there. In the seed-2 draw the survivors are 19, 20
and 101, also explained above. Survivors 18 and 27 are caught by the resets
and hazards runs.

The other checks at commit 128c44d:

=====================  ==============================================  ==================
check                  result                                          ``--out``
=====================  ==============================================  ==================
bench                  13 of 13 items pass, ``sector_rate_pct`` 100,   ``build/m2_bench``
                       ``cleared_read_cycles`` 5, 41 s for the check
                       with its build
coverage               lines 1,542 of 1,542, branches 647 of 647       ``build/m2_coverage``
=====================  ==============================================  ==================

The bench item gives 7.37 s as the sum of the eight runs on RTL. Each
run's ``.cmd`` beside its log in ``build/m2_bench/bench`` was also run alone
once:

==================  ========
run                 time (s)
==================  ========
workload            0.16
stream              0.48
latency             0.04
mbist               2.22
resets              1.20
hazards             2.65
random, seed 1      0.39
random, seed 2      0.63
total               7.77
==================  ========

What is left
------------

* The register port returns the aborted read's value for a new read after
  ``rst_reg_n`` when clk is 16 ns or slower (``+test=register_sweep``).
  This is outside the clock plan, but it is not stated as a limit in the
  specification.
* The gate-level simulation of the bench was not rerun with the new tests.
