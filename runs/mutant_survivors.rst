Mutant survivors
================

The mutants check draws 30 mutants over all modules and 20 more in control
logic, and runs the bench on each. This record answers the survivors of the
default draw and of the draw with ``--seed 2``, where the bench caught 25 of
30, one short of the bar of 26.

Tests added
-----------

Three checks were added to the bench, all in existing runs.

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
                                          its tile, stepping the distance between the two queues so every
                                          write entry meets every read entry (aimed at seed 2, survivor 27,
                                          not caught)
==============================  ========  ====================================================================

With survivor 98 the expansion stream takes 1,351 requests in the window
instead of 2,000. With survivor 2 the hazards run fails on a response that
holds the later write's byte:

.. code-block:: text

   BENCH FAIL cycle 56832: read 3694 of tile 0x197b sector 0 (  expanded):
     response byte 0 is e6, expected fe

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

Survivor 18 of seed 2 (the acknowledge synchronizer of the register port
loses its reset to 1) was only analysed. With clk faster than clk_reg the
mutant lets a request after a register-port reset start one clk_reg cycle
earlier, and no data changes. A case with clk slower than clk_reg was not
searched.

Results
-------

============  ====================  ====================
draw          before                after
============  ====================  ====================
default       26 of 30, 18 of 20    not rerun
seed 2        25 of 30, 18 of 20    27 of 30 expected
============  ====================  ====================

The "after" figures for seed 2 come from the bench built against that draw's
mutated netlist and run on survivors 2, 27 and 98 alone. The whole mutants
check, coverage and the RTL bench time were not rerun on these tests before
this record was written, except the bench itself: ``--only bench`` passes
all 13 items with ``sector_rate_pct`` still 100, in 40 s of wall time for the
check, build included. In the mutated build, hazards takes 3.0 s and stream
0.6 s.

What is left
------------

* Survivor 27 of seed 2 (``write_read_wait[1][1]`` never cleared when read
  entry 1 is taken) still passes the new hazards test. It should hang a write
  in entry 1 behind a read in entry 1 of the same tile, so the pairing of
  the queue entries in the test needs checking.
* Survivor 18 of seed 2 with clk slower than clk_reg.
* ``--only mutants`` for both seeds and ``--only coverage`` on the final
  tests, and the run times of the bench on RTL alone.
