Mutant survivors
================

The mutants check draws 30 mutants over all modules and 20 more in control
logic, and runs the bench on each. This record answers the survivors of two
rounds. The first, up to commit 128c44d, covers the default draw and the
draw with ``--seed 2``. Before its tests, the bench caught only 25 of 30 in
the seed-2 draw, one short of the bar of 26. The second covers the default
draw on the RTL with the metadata write buffer and the later fixes of the
register port, the TAP and the MBIST result bits, where the bench again
caught only 25 of 30.

Default draw on the current RTL
-------------------------------

On the current RTL the default draw left five survivors over all modules,
and none in control logic:

======  ====================================================================
number  change
======  ====================================================================
3       ``head_after`` in ``ztm_tracker`` takes the FIFO word, not the
        retiring slot, when a slot retires in the cycle that the last free
        slot is allocated
14      ``pending_previous_q`` in ``ztm_clear_values`` stuck at 0
20      ``bist_addr_q[3]`` of metadata bank 15 inverted
21      ``select_q`` stuck at 0 where a new select clears ``fail_held`` of
        metadata bank 10
30      bit 0 of the slot constant inverted in ``hold_onehot``, so that
        slot 36 is compared with 37
======  ====================================================================

Two changes to the bench catch survivors 21 and 30. Each was run on a copy
of the RTL with the mutant applied by hand, where it fails, and on the RTL,
where it passes. Survivors 3, 14 and 20 change no outcome that the
specification fixes, as explained below.

===================================  =======  ================================================
test                                 run      what it catches
===================================  =======  ================================================
``mbist_stuck_cells``                mbist    an MBIST run with one cell stuck at 0 in every
                                              macro must end with pass low and all 24 fail
                                              bits set, and the next run, on whole macros,
                                              must pass (survivor 21)
``masked_write_gaps``, slot rounds   hazards  the masked write pairs on every slot use five
                                              gaps around the one that brings the second
                                              write to D as the merge unit writes the tile
                                              (survivor 30)
===================================  =======  ================================================

Stuck cells in MBIST
~~~~~~~~~~~~~~~~~~~~

Each macro model has one cell that reads as 0 while the bench sets
``stuck_cell`` in the model's own package (``fakeram7_256x32_faults`` and
``fakeram7_64x256_faults``). It is bit 20 of row 165 in a metadata macro
and bit 140 of row 37 in a staging macro. The flag acts on every instance at
once, so the bench needs no path into the design, and sign-off's
simulations take the packages with the models. March C- reads the cell as 0
where it expects 1, so every macro fails.

Survivor 21 reduces the clear condition of ``fail_held`` to
``bist_select``, so bank 10 clears its held failure in every cycle of the
select, and the failure is gone when done rises:

.. code-block:: text

   BENCH FAIL cycle 49815: MBIST with stuck cells: MBIST fail bits fffbff, expected ffffff

The run on whole macros also catches the opposite change, a held failure
that a new select does not clear. Because the bench now reaches the MBIST
compares of both wrappers, their coverage exclusion was removed. Coverage
stays at 1,570 of 1,570 lines and 664 of 664 branches.

Joins at the tile write
~~~~~~~~~~~~~~~~~~~~~~~

A masked write that joins a slot while the merge unit holds its sealed tile
must wait in the staging access queue, because the pending-write list of
that slot may already have been applied. With survivor 30,
``hold_onehot[36]`` never matches, so such a write to slot 36 goes to the
pending-write list instead. While the list is still being applied, the
write is merged into the held tile and nothing changes. At the edge that
writes the tile to staging, the entry stays behind in the list. The drain
then sends the tile without the write, and the merge unit never becomes
idle again.

The slot rounds of ``masked_write_gaps`` were written to bring the second
write to D at that edge on every slot, 3 cycles after the first for a clear
fill and 23 for a decode. On the current RTL the edge comes at gaps of 5
and 24, so the rounds only reached the sealed tile before its write. The
rounds now repeat every slot at gaps of 3 to 7 and 22 to 26, which keeps
the edge covered if the pipeline moves by up to two cycles. A copy of the
RTL with this compare wrong for any one of the 64 slots fails the hazards
run. With the drawn slot 36:

.. code-block:: text

   BENCH FAIL cycle 27143: never seen: forward of sector 2 of tile 0x333e ( request 2195)
   BENCH FAIL cycle 27143: masked write joining at the tile write: block not idle after 2000
     cycles (0 requests and 0 evictions queued)

Survivors of the current draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 3 is the change of survivor 4 in the earlier default draw, which
is explained under Survivors that change nothing at the ports. The slot
credit at S has not changed since. A copy of the RTL that marks the case
found it 38 times in the hazards run (in ``back_pressure`` and
``slot_pool_saturated``), and never with an allocation in the next cycle.

Survivor 20 is the change of survivor 20 in the earlier default draw. The
stuck cells do not reveal it either. Each March C- element applies one
operation to every address, so with bit 3 of the address inverted, bank 15
visits its stuck cell at another step of the element with the same data,
and it fails just the same. The fail bit says only that the macro failed.

Survivor 14 makes the clk side act on a register request in every clk
cycle while the synchronized request is high, not only in the first. Each
repeat raises the clear-value write again and reloads the index, the write
data, the read value and the answer's sequence bit. A repeat changes nothing
while the port's field registers, its sequence bit and the clear values are
what the first act saw. While the synchronized request stays high, they can
change in only three ways:

* ``rst_n`` clears the clear values, but it also clears the request
  synchronizer. The first cycle after the release is then a new rising
  edge, and the RTL acts again as well, as the specification's reset table
  says.
* ``rst_reg_n`` clears the sequence bit, and the repeats load the new value
  into the answer. The clk_reg side compares that bit only while a request
  is pending. After the reset it launches a request only once its
  synchronized acknowledge is low, and the clk side lowers the acknowledge
  only after its synchronized request has fallen. The next request
  therefore starts with a rising edge, which loads every field in the RTL
  too.
* A request is launched before the clk side has seen the earlier request
  fall. After a cut, the new launch waits for the reset, its release and
  the acknowledge synchronizer, so this needs clk far slower than clk_reg.
  The mutant then answers the request at once with its own fields and
  sequence bit. The RTL drops the answer that it gave for the earlier
  request and launches the new one again, as the interface describes. Both
  return the value of the requested index, and the mutant only ends the
  transfer a few clk cycles sooner, which the interface allows.

A copy of the RTL that marks repeats with changed inputs found the second
case in the resets run (6 repeats) and in the register_reset_write run (783
repeats, from clk at 0.68 ns up). It found the third case only in
``+test=register_sweep``, with clk at 40 ns (20 repeats) and 100 ns (56
repeats). With the mutant, every run of the bench passes, and so does
``+test=register_sweep``.

Tests added in the first round
------------------------------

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

The resets run holds clk to 12 ns because at commit 128c44d the RTL itself
failed this case at 16 ns and 20 ns. There the late answer could also come
after the synchronizer's reset value had gone, and the design then took it
for the new request. The bench has a run outside the sign-off list,
``+test=register_sweep``, that repeats the test with the reset moved from
0.3 to 39.9 ns and the new read raised one to three clk_reg cycles after the
release. You can start it from the bench binary like any other run. Built
from commit 128c44d and run on the RTL, it gave:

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
not arise, so the run was left out of sign-off as a listed miss. The RTL
change for review row B1 fixed ``ztm_clear_values``. At commit 9ba7d94 the
run passes, with no read returning another value at any clk period from
0.68 to 100 ns.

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
  is selected). It changes only how a mismatch is held, and at commit
  128c44d the macro models gave no MBIST mismatch. The stuck cells of
  ``mbist_stuck_cells`` now catch it.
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
``--out`` folder. A cell gives the mutants caught over all modules, then
those caught in control logic.

==============  ==================  ==================  ===================================
commit          default draw        seed 2              ``--out``
==============  ==================  ==================  ===================================
earlier record  26 of 30, 18 of 20  25 of 30, 18 of 20
c15eb3d         not run             26 of 30, 19 of 20  ``build/mut_seed2_head``
128c44d         27 of 30, 19 of 20  28 of 30, 19 of 20  ``build/m2_mutants_default``,
                                                        ``build/m2_mutants_seed2``
14b4ae1         25 of 30, 20 of 20  not run             ``build/mutants`` of a checkout
9ba7d94         27 of 30, 20 of 20  not run             ``build/signoff/mutants``
==============  ==================  ==================  ===================================

Commit c15eb3d holds the first three tests of the first round, and 128c44d
all five. In the default draw at 128c44d the survivors are 4, 20, 21 and
109, all explained above. The new tests change no verdict there. In the
seed-2 draw the survivors are 19, 20 and 101, also explained above.
Survivors 18 and 27 are caught by the resets and hazards runs. Commit
14b4ae1 has the current RTL without the tests of the second round, and
9ba7d94 has both. At 9ba7d94 the survivors are 3, 14 and 20 of the default
draw, explained in Default draw on the current RTL.

The other checks at commit 9ba7d94:

=====================  ==============================================  ==========================
check                  result                                          ``--out``
=====================  ==============================================  ==========================
design                 14 of 14 items pass                             ``build/signoff/bench``
bench                  15 of 15 items pass, ``sector_rate_pct`` 100,   ``build/signoff/bench``
                       ``cleared_read_cycles`` 5, ``mbist_cycles``
                       3044, 54 s for the check with its build
coverage               lines 1,570 of 1,570, branches 664 of 664,      ``build/signoff/coverage``
                       with no exclusion
=====================  ==============================================  ==========================

The bench item gives 26.0 s as the sum of the ten runs on RTL. Each run's ``.cmd`` beside its log was also run alone three times,
at 14b4ae1 and at 9ba7d94, on a machine that other jobs shared. The table
gives the shortest of the three. Only the mbist and hazards runs changed.
Their processor time, the least of five, went from 1.36 to 1.42 s and from
1.84 to 2.61 s. The other runs differ only by the noise of the machine.

=====================  =========  =========
run                    14b4ae1    9ba7d94
=====================  =========  =========
workload               0.12       0.13
stream                 0.26       0.23
bank_streams           0.52       0.40
latency                0.02       0.03
mbist                  1.46       1.43
resets                 5.11       4.95
hazards                1.80       2.70
random, seed 1         0.32       0.32
random, seed 2         0.31       0.31
register_reset_write   10.11      9.55
total                  20.03      20.05
=====================  =========  =========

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

* The gate-level simulation of the bench was not rerun with the tests of
  either round, because it needs the flow's netlists.
* The seed-2 draw was not run on the current RTL.
