Taranaki-ZTM design review
==========================

The plan was checked against the requirements by reviewers who had no part
in it, working concrete cases. Each row gives the failing case, its
severity, the fix and the test or run that covers it. Rows R1 to R13 come
from the first review of the architecture, rows C1 to C6 from a second review
of the plan, rows M1 to M4 from the protocol models (Taranaki-ZTM protocol
models), whose counterexamples are kept as directed cases, row L1 from
sign-off timing of the first routed layout, row B1 from a bench test
written to catch a mutant, and row W1 from a bench stream over shared
metadata banks and a review of the changed section of the plan. Where the covering test does not exist yet or does not pass, the
row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 25

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Four reads of one expanded tile each waited for the previous L2 handshake, so a same-tile run ran at 20%.
     - Reads pass reads and forwards pass forwards; per-tile L2 order is kept in ``ztm_l2_port`` instead of stalling S.
     - stream run (``sector_rate_pct``), hazards run (read after write on one tile)
   * - R2
     - high
     - Macro inputs from flops gave the cleared-read response at E7, over the six allowed.
     - Decide, select the clear value and load the response register in the one stage after the metadata word flop; handshake at E5.
     - latency run (``cleared_read_cycles``)
   * - R3
     - high
     - A registered stall could not hold its own request, so a same-tile request read stale metadata.
     - The request at S is matched against the slots and the requests in R1, M and D, and holds in S; only control bits stall. Each of the three candidates for S (skid head, port request, eviction) is matched and checked in parallel, and the registered selects pick one decision.
     - pipeline model, hazards run (every op pair back to back on one tile); placed and routed timing of the match path, which sign-off's slack check reads at +3.7 ps at SS in run 47's whole sign-off run, from the tracker's tile match into the skid buffer (run record Run 47)
   * - R4
     - high
     - A merge admitted in R1 could miss the drain of its slot.
     - Pending-access count per slot, raised at D by joins and lowered when the access completes; close, then drain at zero.
     - pipeline model, hazards run (four masked writes to a cleared and a compressed tile, and serves and merges queued on complete slots while the write channel is stopped)
   * - R5
     - high
     - Early merges into a decoding tile had no storage.
     - Pending-write table of request-queue pointers in ``ztm_merge``, applied to the decoded tile before its rows are written once.
     - workload run, first synthesis's flop count
   * - R6
     - medium
     - Two tiles of one metadata word updated back to back lost the first update.
     - Every decision at D sees earlier ones: D forwards the words decided in the three previous cycles and the write buffer's word by bank and row, over the macro word.
     - models at two tiles a word, hazards run (tiles differing only in ``tile[13:12]``, and two requests to one word with a request to another bank between them)
   * - R7
     - high
     - The first read after ``rst_n`` saw X from a macro.
     - All banks are written to zero in 256 cycles after ``rst_n``, readies low meanwhile.
     - four-state reset run, resets run
   * - R8
     - high
     - The TAP was not reset with ``tck`` stopped.
     - Asynchronous reset on ``trst_n`` for the TAP state, IR and MBIST start level.
     - resets run (``tck`` stopped, ``trst_n`` low), four-state run
   * - R9
     - medium
     - MBIST could start in mid-traffic.
     - Request and eviction readies drop, accepted work completes, then the select changes; metadata is zero afterwards.
     - hazards run (MBIST during traffic)
   * - R10
     - high
     - The bands did not fit the outline.
     - Metadata macros in four rows of four; bands about 15, 46, 30, 75 and 15 um; utilization with scan flops.
     - floorplan check in CI
   * - R11
     - high
     - The IR budget failed at the plan's own power.
     - Grid designed from a power map before placement, M7 to M9 straps, sources under each bump pad.
     - static IR at the floorplan; sign-off ir check at the first full pass (open)
   * - R12
     - high
     - Registered ready inputs halved the output channels.
     - Each ready input drives its output stage's enable in the same cycle.
     - stream run (pure read runs), placed timing of the ready paths
   * - R13
     - medium
     - M6 over the staging columns was undercounted.
     - Staging macros spread with three corridors, L2 return and column B reads on M2 and M4 in them.
     - global-route congestion at the first placement
   * - C1
     - high
     - A drain could start in the cycle a masked write to its tile was matched, and the write was lost.
     - The slot is closed first; the drain starts only when closed, at zero pending and with no request of its tile in R1, M or D.
     - pipeline model, hazards run
   * - C2
     - high
     - After one MBIST run, a reset of ``trst_n`` or ``rst_n`` alone toggled the start and began MBIST again.
     - The start is a level acted on at its rising edge; the clk-side synchronizer and edge flops reset to one.
     - resets run (stale start after each reset)
   * - C3
     - high
     - MBIST start hung with an L2 read outstanding, because ``l2_ret_ready`` dropped too.
     - Only ``rop_req_ready`` and ``l2_evict_ready`` drop; ``l2_ret_ready`` keeps working until the block is empty.
     - hazards run (L2 read outstanding at MBIST start)
   * - C4
     - high
     - Clock-gate test enables on ``test_mode`` hid every fault on the gate enables from scan.
     - The clock gates' test enable is ``scan_en``, so gates follow their enables in capture.
     - ``check-scan-capture``: all 1,044 faults of the 348 gates detected on the final netlist of run 11 once each fault's activating patterns were drawn at least one load apart, the ``u_tracker.gen_entry[4].u_tile_gate`` enable fault on its second pattern (on run 10's placed netlist all 1,020 faults of 340 gates).
   * - C5
     - high
     - The tracker's hold rule could not sustain same-tile runs.
     - Full writes and clears pass each other; masked writes pass each other and choose forward, merge or expansion at D.
     - stream run, pipeline model
   * - C6
     - medium
     - No at-speed mode timed a change of the BIST select.
     - A select flop in each wrapper, four idle clk cycles from both sides around every change.
     - select timing script with a multicycle of four, mbist run
   * - M1
     - high
     - A masked write that joined a slot after its decode started was written before the decoder's rows and overwritten.
     - Merges in the staging access queue wait until the slot is complete.
     - pipeline model (``model_merge_during_decode``), core unit test
   * - M2
     - high
     - A read that joined a decoding slot returned a later masked write applied through the pending-write list.
     - A masked write queues behind a waiting read of its slot instead of taking the pending-write list.
     - pipeline model (``model_read_before_pending_merge``), core unit test
   * - M3
     - medium
     - The interface forbade beats of an evicted tile before its answer, although earlier writes of the tile must come first.
     - The interface allows beats of requests decided before the eviction; none of a later request comes first.
     - message model (``model_eviction_after_earlier_write``)
   * - M4
     - medium
     - A drain beat and a request leaving S could both claim the last L2 write entry.
     - Drain beats have a drain buffer of their own in ``ztm_l2_port``.
     - pipeline model (``model_drain_takes_reserved_write_entry``)
   * - L1
     - high
     - A clock gate's own clock pin is reached up to 220 ps before the flops it gates, so ``l2_wr_ready`` into the L2 write output's gate missed by 151 ps at SS in sign-off (run 10), however short its logic.
     - An input reaches a gate enable only as a ready, through one gate as the enable's last term. The L2 write output is gated in 32 slices of 36 flops, and placement holds the registers of every L2 output in the L2 band, so each gate drives a shallow tree beside the ready's pin. The other channel's handshake reaches only valid flops and pointers. The choice between a queued write and a drain beat is registered, worked out for each outcome of the two handshakes, with a copy for every four slices, so the readies only pick one at the select flops.
     - sign-off slack check on the routed layout, met in run 47's whole sign-off run with the closest path ``l2_wr_ready`` into ``write_count`` at +0.4 ps at SS in func and mbist (run record Run 47). The repair stages give each late gate its own OA21 enable beside it and the SLVT ICGx5, and the trim stage gives a DC gate on a path within its target the plain ICGx5 where the flops under it keep their port window and hold room. The fix stage delays the clocks of late flops that are not port registers, port budgets count from the extracted clock tree, and failing paths get SLVT cells. Waits in flops of their own at ``write_issue``, thirty-two slices without the band, copies of the gates, a hold multiplexer in place of the gate enable, a clock buffer moved above the gate, ROP response slices in the ROP band and copies of the issue pointer made timing worse (run records 14, 15, Runs 17 to 22 and run 32).
   * - B1
     - low
     - A register read cut by ``rst_reg_n`` can be answered late by the clk side, from the aborted request's fields. With clk at 16 ns or 20 ns (clk_reg 4 ns), 15 of 300 new reads after the release returned the aborted read's value. From 0.68 to 12 ns none did.
     - Each request carries a sequence bit in ``ztm_clear_values`` that flips at every launch and clears on ``rst_reg``, and clk returns it with the read data. An acknowledge with the other bit ends no transfer, and the request is raised again. This is an RTL change after freeze (run record RTL change for review row B1).
     - the resets run at clk 12 and 20 ns (the 20 ns case gave 15 wrong reads of 90 before the change) and the bench's ``register_sweep`` run from 0.68 to 100 ns, outside sign-off's list. Both pass.
   * - B2
     - low
     - Found by reading the B1 fix and confirmed by a bench run. With clk at about 3 ns or slower (the clk side acts up to three clk cycles after the request rises, and the field registers load again one clk_reg cycle after the reset), clk can still act on a request cut by ``rst_reg_n``, with whatever the port's field registers hold by then. The field registers loaded on every idle cycle, so if ``reg_write`` was high at that point, a write of ``reg_wdata`` to ``reg_index`` that nobody requested could take effect. The B1 sequence bit drops only the answer.
     - The field registers of ``ztm_clear_values`` load only at a launch and hold until the next one, so clk acts on a cut request with that request's own fields. This is an RTL change after freeze.
     - The bench's ``register_reset_write`` run, in ``make bench`` and sign-off's list. It cuts register transfers with ``rst_reg_n`` at its minimum length, with a write's fields put on the port at the reset or at its release (clk 0.68 to 20 ns), or with ``reg_write``, ``reg_index`` and ``reg_wdata`` changing every clk_reg cycle from the cut to 40 cycles after the release (clk 0.68, 3, 4, 8 and 16 ns), and reads every clear value back. It passes.
   * - W1
     - medium
     - Writes and clears over tiles of one bank lost up to half the rate, because a D write to the bank that S read held S for a cycle. Fast clears, full writes or masked writes over three tiles of banks 0, 5 and 9 in turn took 265 cycles for 200 requests, and over two rows of bank 0 up to 390.
     - A D write that meets the read of S waits in one write buffer and goes to its bank at the next free edge. S skips its read when R1, M, D or the buffer hold its word, D forwards the decisions of three cycles and the buffer's word, and an unchanged byte is not written back. S holds for its bank only when D and the buffer write two other words of it, at most three cycles. The review of the changed section found no lost or stale update. It found that a full write right behind a masked write of its tile still holds up to three cycles and that seven points were left to guess; the specification and the interface now state them.
     - bench ``bank_streams`` run: 200 requests in 200 cycles in every rotation, no cycle lost in mixed streams that keep the interface's five-request rule, and no wait over three cycles in mixed streams that break it. The pipeline model holds the buffer, the hold and one access a bank an edge, with four tiles in three words of one bank, and passes.
