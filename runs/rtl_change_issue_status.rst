RTL change for the L2 write beat's issue status
===============================================

``ztm_l2_port`` now keeps the read and drain waits of the write queue entry
at ``write_issue`` in flops of their own, and chooses the next L2 write beat
from them. Before the change the choice looked the waits up by the pointer.
This is an RTL change after freeze, made for the setup miss that sign-off
reports on run 30 (review row L1). The port behaves exactly as before, cycle
by cycle. No layout has been built with it yet.

Cause
-----

Sign-off's slack check on run 30 misses setup in func and mbist at SS by
9.3 ps over 10 endpoints. Besides the ROP response gate, the failing paths
are ``write_issue`` into ``l2_wr_data`` at -4.7 and -2.9 ps, and
``l2_rd_ready`` into the write queue state (``write_waiting``,
``write_issue`` and ``write_read_wait``) by a few ps. The worst
``write_issue`` path reads:

.. code-block:: text

   u_l2_port.write_issue[2] (clk 326 ps) -> BUFx3 fanout 15 -> INV -> AO22 -> AO332 -> OR2
     -> NOR2 -> NAND2 -> NOR3 (drain_select, 573 ps)
     -> AND2 -> seven INVx8 and a BUFx12f (drain_select over the 1,024 data bits, 758 ps)
     -> AO21 -> OA331 -> three INVx6 over 134 um into the L2 band
     -> u_l2_port.l2_wr_data[215]/D at 929 ps, slack -4.7 ps

The first 250 ps are ``write_ready`` and ``write_after_read`` reading
``write_read_wait[write_issue]`` and ``write_drain_wait[write_issue]``, an
8:1 select by the pointer, before ``drain_select`` can be formed and sent
to every data bit. The flops at the end of the ``l2_rd_ready`` paths launch
this path, so the fix stage cannot delay their clocks.

Change
------

Two new registers hold the status of the entry at ``write_issue``:

====================  ====  ====================================================
register              bits  always equal to
====================  ====  ====================================================
``issue_read_wait``   8     ``write_read_wait[write_issue]``
``issue_drain_wait``  1     ``write_drain_wait[write_issue]``
====================  ====  ====================================================

Their next state is formed for the two entries that ``write_issue`` can
point at after the edge, the current one and the one after it. For each,
the waits come from the push of this cycle when the D stage writes that
entry, and from the entry's own flops otherwise. These selects use only
registered values and the D-stage command. The handshakes come last, as in
the write counts: ``write_load`` (with ``l2_wr_ready`` and the read accept)
picks the entry, a read taken by ``l2_rd_ready`` clears its bit, and the
end of a drain clears the drain wait.

``write_ready`` and ``write_after_read`` now read the two registers, so
``drain_select`` is formed from flops without a select by a pointer. The
8:1 selects by ``write_issue`` remain, but they feed only the new flops.
The data multiplexers of the write output register still select by
``write_issue`` and are unchanged. The drain side of ``drain_select`` reads
its own wait registers and a decode of ``read_head``, so no other lookup by
a pointer feeds it. The change adds 9 flops.

Two assertions in the port check in every simulation that the registers
equal the entry's waits. ``make prove`` proves this on the port alone from
reset (document Protocol models, section Proof of the L2 port's issue
status).

Results
-------

=====================================  ===============================================
check                                  result
=====================================  ===============================================
``make bench``                         8 runs pass, with the same figures as before
                                       (sector rate 100%, cleared read 5 cycles,
                                       MBIST 3,044 cycles)
``make bench-four-state``              the resets run passes
``make unit-back-l2-port``             passes, 989 reads and 1,261 write beats checked
``make unit-back-core``                passes with seeds 1 to 4
``make smoke-front``                   passes
``make prove``                         the proof passes in about 5 s, and the proof on
                                       a copy that keeps a taken read's wait fails
Verilator ``--lint-only -Wall``        the same 6 warnings as before the change, none
on the port                            on the new lines
=====================================  ===============================================

Six wrong updates of the new registers were tried on copies of the port,
to check that the assertions and the proof see them:

======================================================  ================  ======
wrong update                                            unit test         proof
======================================================  ================  ======
a taken read's bit is not cleared                       assertion fails   fails
the drain wait ignores the advance of ``write_issue``   assertion fails   fails
the next entry's read waits ignore a push into it       assertion fails   fails
the current entry's read waits ignore a push into it    assertion fails   fails
the next entry's drain wait ignores a push into it      passes            fails
the current entry's drain wait ignores a push into it   assertion fails   fails
======================================================  ================  ======

The first one also fails the bench (the copy was named ``ztm_l2_port_a.sv``):

.. code-block:: text

   [2401000] %Error: ztm_l2_port_a.sv:836: Assertion failed in ztm_tb.dut.u_l2_port: 'assert' failed.
   bench: random_1 BENCH FAIL no verdict in 0.1 s

The fifth passes the unit test and all eight bench runs. Neither pushes a
write of the drained tile into the next entry at the edge that advances
``write_issue``, so that case is covered by the proof alone. The proof
leaves the D-stage commands free, so its counterexample may not be
reachable in the whole block.

What was not run
----------------

Synthesis, the layout flow, the equivalence check and sign-off were not run
on this change, so the effect on the setup miss is not known yet. The
layout and sign-off figures in the README are those of run 30, without it.
Sign-off's coverage and mutant checks were not run either, so the line and
branch coverage of the new lines has not been measured.
