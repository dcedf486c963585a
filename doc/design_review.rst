Taranaki-ZTM design review
==========================

The plan was checked against the requirements by reviewers who had no part
in it, working concrete cases. Each row gives the failing case, its
severity, the fix and the test or run that covers it. Rows R1 to R13 come
from the first review of the architecture, rows C1 to C6 from a second review
of the plan. Where the covering test does not exist yet or does not pass, the
row says so.

=====  ========  ===========================================================  ==============================================================  ============================================
row    severity  failing case                                                 fix                                                             covered by
=====  ========  ===========================================================  ==============================================================  ============================================
R1     high      Four reads of one expanded tile each waited for the          Reads pass reads and forwards pass forwards; per-tile L2 order  stream run (``sector_rate_pct``), hazards
                 previous L2 handshake, so a same-tile run ran at 20%.        is kept in ``ztm_l2_port`` instead of stalling S.               run (read after write on one tile)
R2     high      Macro inputs from flops gave the cleared-read response at    Decide, select the clear value and load the response register   latency run (``cleared_read_cycles``)
                 E7, over the six allowed.                                    in the one stage after the metadata word flop; handshake at E5.
R3     high      A registered stall could not hold its own request, so a      The request at S is matched against the slots and the requests  pipeline model, hazards run (every op pair
                 same-tile request read stale metadata.                       in R1, M and D, and holds in S; only control bits stall.        back to back on one tile)
R4     high      A merge admitted in R1 could miss the drain of its slot.     Pending-access count per slot, raised at D by joins and         pipeline model, hazards run (four masked
                                                                              lowered when the access completes; close, then drain at zero.   writes to a cleared and a compressed tile)
R5     high      Early merges into a decoding tile had no storage.            Pending-write table of request-queue pointers in               workload run, first synthesis's flop count
                                                                              ``ztm_merge``, applied to the decoded tile before its rows
                                                                              are written once.
R6     medium    Two tiles of one metadata word updated back to back lost     Every decision at D sees earlier ones: the bank write wins      models at two tiles a word, hazards run
                 the first update.                                            over reads, and D forwards the words of the two previous        (tiles differing only in ``tile[13:12]``)
                                                                              cycles by bank and row.
R7     high      The first read after ``rst_n`` saw X from a macro.           All banks are written to zero in 256 cycles after ``rst_n``,    four-state reset run, resets run
                                                                              readies low meanwhile.
R8     high      The TAP was not reset with ``tck`` stopped.                  Asynchronous reset on ``trst_n`` for the TAP state, IR and      resets run (``tck`` stopped, ``trst_n``
                                                                              MBIST start level.                                              low), four-state run
R9     medium    MBIST could start in mid-traffic.                            Request and eviction readies drop, accepted work completes,     hazards run (MBIST during traffic)
                                                                              then the select changes; metadata is zero afterwards.
R10    high      The bands did not fit the outline.                           Metadata macros in four rows of four; bands about 15, 46, 30,   floorplan check in CI
                                                                              75 and 15 um; utilization with scan flops.
R11    high      The IR budget failed at the plan's own power.                Grid designed from a power map before placement, M7 to M9       static IR at the floorplan; sign-off ir
                                                                              straps, sources under each bump pad.                            check at the first full pass (open)
R12    high      Registered ready inputs halved the output channels.          Each ready input drives its output stage's enable in the same   stream run (pure read runs), placed timing
                                                                              cycle.                                                          of the ready paths
R13    medium    M6 over the staging columns was undercounted.                Staging macros spread with three corridors, L2 return and       global-route congestion at the first
                                                                              column B reads on M2 and M4 in them.                            placement
C1     high      A drain could start in the cycle a masked write to its tile  The slot is closed first; the drain starts only when closed,    pipeline model, hazards run
                 was matched, and the write was lost.                         at zero pending and with no request of its tile in R1, M or D.
C2     high      After one MBIST run, a reset of ``trst_n`` or ``rst_n``      The start is a level acted on at its rising edge; the clk-side  resets run (stale start after each reset)
                 alone toggled the start and began MBIST again.               synchronizer and edge flops reset to one.
C3     high      MBIST start hung with an L2 read outstanding, because        Only ``rop_req_ready`` and ``l2_evict_ready`` drop;             hazards run (L2 read outstanding at MBIST
                 ``l2_ret_ready`` dropped too.                                ``l2_ret_ready`` keeps working until the block is empty.        start)
C4     high      Clock-gate test enables on ``test_mode`` hid every fault on  The clock gates' test enable is ``scan_en``, so gates follow    scan shift simulation; no ATPG run yet
                 the gate enables from scan.                                  their enables in capture.
C5     high      The tracker's hold rule could not sustain same-tile runs.    Full writes and clears pass each other; masked writes pass      stream run, pipeline model
                                                                              each other and choose forward, merge or expansion at D.
C6     medium    No at-speed mode timed a change of the BIST select.          A select flop in each wrapper, four idle clk cycles from both   select timing script with a multicycle of
                                                                              sides around every change.                                      four, mbist run
=====  ========  ===========================================================  ==============================================================  ============================================
