Taranaki-ZTM specification
==========================

Taranaki-ZTM keeps the depth-stencil tile state of one GPU memory slice. It
sits between the slice's ROP (west) and its L2 slice (east). It answers reads
of cleared tiles itself, expands compressed and cleared tiles when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. The block is one flat level, ``taranaki_ztm``, in ASAP7 at
1.47 GHz, with 16 metadata macros and 8 staging macros.

This document is the specification. The port-level contract that a
verification engineer needs is in the interface document (Taranaki-ZTM
interface). The integration notes cover the hand-off views.

Tiles, sectors and metadata
---------------------------

A tile is 8x8 D24S8 pixels, 256 bytes. Pixel ``i = 8*y + x`` is 32 bits,
depth in bits [23:0] and stencil in bits [31:24]. Sector ``s`` (0 to 3) holds
tile rows ``2s`` and ``2s+1``, pixels ``16s`` to ``16s+15``, so pixel
``16s + j`` is bits ``[32j+31:32j]`` of the 512-bit sector and byte ``b`` of
the sector is bits ``[8b+7:8b]`` under mask bit ``b``. A tile address is 14
bits.

Each tile has one metadata byte.

============  ======  =============================================
bits          field   values
============  ======  =============================================
[1:0]         state   0 cleared, 1 compressed, 2 expanded, 3 reserved
[4:2]         index   clear-value index (cleared tiles)
[7:5]         format  payload format (compressed tiles)
============  ======  =============================================

The all-zero byte means cleared with index 0. The reserved state code 3 is
treated as expanded in every action, and is never written by the block.

Metadata lives in 16 macros of 256 words of 32 bits. Bank ``tile[3:0]``, row
``tile[11:4]``, byte ``tile[13:12]`` of the word. The key of a request is its
bank and row (``tile[11:0]``); the four tiles of one word share a key.

Compressed payload
------------------

A compressed tile is one 512-bit payload, held in the L2 at the tile's sector
0. The ROP's compressor writes it with a full write and names its format.

=====================  ========================================================
bits                   field
=====================  ========================================================
[23:0]                 anchor depth ``A``
[47:24]                x slope ``SX`` (two's complement, 24 bits)
[71:48]                y slope ``SY`` (two's complement, 24 bits)
[79:72]                stencil ``S``, the same for every pixel
[80+w*i+w-1:80+w*i]    residual ``R[i]`` of pixel ``i``, two's complement, ``w`` bits
=====================  ========================================================

The residual width ``w`` is 0, 2, 4 or 6 bits for formats 0, 1, 2 and 3.
Formats 4 to 7 are reserved and decode as format 0 (plane only), so a
reserved format never leaves a pixel undefined. Each pixel decodes to::

    depth[i] = (A + x*SX + y*SY + sext(R[i])) mod 2**24
    pixel[i] = {S, depth[i]}

Payload bits above ``80 + 64*w`` are ignored.

Operations and actions
----------------------

The ROP sends four operations, and the L2 sends evictions. The action is
decided once per request, in request order, from its op and the tile's state
at that point.

==============  ==========================  ==========================  ==========================
op              cleared                     compressed                  expanded
==============  ==========================  ==========================  ==========================
read (0)        return the clear value      read payload, decode,       read the sector from the
                                            return the sector           L2 and return it
full write (1)  write the payload to L2     the same                    the same
                sector 0, become
                compressed
masked write    expand with merge,          expand with merge,          forward the sector to the
(2)             become expanded             become expanded             L2 with byte enables
fast clear (3)  become cleared with the     the same                    the same
                request's index
eviction        expand, two eviction        expand, two eviction        two eviction beats with no
                beats, become expanded      beats, become expanded      byte enabled
==============  ==========================  ==========================  ==========================

Metadata written by each action:

=================  ==========================================
action             new byte
=================  ==========================================
full write         state 1, index 0, format from the request
fast clear         state 0, index from the request, format 0
any expansion      state 2, index 0, format 0
other actions      unchanged
=================  ==========================================

An expansion builds the whole tile in a staging slot, either from the clear
value or by decoding the payload, applies the pending masked writes to it,
and drains it to the L2 as two 1024-bit beats (half 0 holds sectors 0 and 1,
half 1 sectors 2 and 3) with every byte enabled. Evictions mark both beats
with ``l2_wr_evict``. A full write sends one beat, half 0, with byte enables
[63:0] set and the payload in data [511:0]. A forward sends one beat in the
sector's half, with the sector in the lower or upper 512 bits as ``s[0]``
says and the mask in the matching 64 byte enables.

Reads are answered in request order. Writes, clears and evictions have no
response.

Request pipeline
----------------

A request moves through five stages. Edge E0 is the request handshake.

=====  ===================  ===============================================
edge   stage entered        work in the cycle after the edge
=====  ===================  ===============================================
E0     S (skid head)        match the tile against the 64 slots and the
                            requests in R1, M and D, and its key against
                            theirs and the write buffer's; check credits
                            and the bank; decide to advance or hold (one
                            cycle)
E1     R1                   metadata bank address and enable at the macro
E2     M                    metadata macro reads at E2
E3     D                    bank word selected in M and registered at
                            E3; forward, decide the action, select the
                            clear value, update the word, allocate a slot
E4     (commands)           response register, metadata write, L2 and
                            staging commands loaded
E5                          first possible response handshake
=====  ===================  ===============================================

The stall decision is registered: a request either moves from S to R1 at
the next edge or stays in S. Past S nothing stalls. Every resource that a
request may need at D (a response entry, an L2 read entry and return tag, an
L2 write entry, a slot) is reserved when it leaves S, by its op, and
released at D if unused. The 576 bits of sector data and mask stay in the
request data queue; only a 3-bit pointer travels with the request.

A read of a cleared tile on an idle block is accepted at E0 and its response
handshake comes at E5, five cycles, inside the six that the ROP allows.

Requests enter S from the ROP request skid buffer or the eviction register.
When both are waiting, the one that did not leave S last goes first, the
eviction after reset.

Metadata access and forwarding
------------------------------

Each metadata bank has one set of input registers (enable, write, row, word)
and does one access an edge. A request at the head of S reads its bank unless
it skips the read (below). D writes the word back only when the decision can
change the byte, so reads, merges into a slot and masked writes and evictions
of an expanded tile write nothing.

One write buffer (key and word) serves all banks. In each cycle:

* The read of S goes first.
* A D write with the buffer's key replaces the buffer's word. The buffer
  stays full and nothing is written to a bank for it in that cycle.
* Another D write whose bank S reads, or whose bank the buffer is about to
  write, goes into the buffer instead of the bank.
* The buffer writes its word at the first edge that leaves its bank free.
* Any other D write goes to its bank directly.

Here a D write is the decision made at D in the same cycle. The request at S
holds for its bank only when it must read, D writes its bank and the buffer
holds a word of the same bank under a third key. It then advances after at
most three cycles, because nothing enters R1 behind it.

The macro access takes about a third of the cycle, so the word of the
request's bank is picked from the 16 macro outputs in M and registered at
E3. The decision at D then starts from one registered word.

A request skips its read when its key equals the key of a request in R1, M or
D, or of the buffer's word, in the cycle it leaves S. Every request at D
supplies its word to the ones behind it, reads and requests that write
nothing included. D takes the newest of these sources for its key: the words
decided at D in the three previous cycles, then the buffer's word as it was
in the cycle the request left S, then the macro word. Writes decided in those
three cycles land after this request's read, and the buffer's word has not
reached its bank yet. So D always sees every earlier decision, including
those of tiles that share the word (tiles differing only in ``tile[13:12]``).
The buffer is empty before MBIST takes the macros, because the block counts
it when it waits for idle.

When the clk domain leaves reset, the block writes zero into all 256 rows of
all 16 banks, one row a cycle, and keeps every ready output low until the
fill is done (section Resets gives the edge).

Staging slots and the tracker
-----------------------------

The staging buffer holds 64 tiles (slots) in eight 64x256 macros. Macro
``r`` holds tile row ``r`` of every slot at the slot's address. A sector
touches two macros, a drain beat four, a whole-tile clear fill eight. The
tracker holds one entry per slot: valid, tile and open or closed. A slot
lives from the expansion's D edge until both beats of its drain are in the
L2 write queue.

================  ===============================================================
slot state        meaning
================  ===============================================================
fill              allocated; the clear fill or the decode is not yet written
complete          the whole tile is in staging
closed            selected for draining; no new request may join it
drain             its two beats are being read out
================  ===============================================================

Slots drain in allocation order. Drain beats go to a drain buffer of their
own in ``ztm_l2_port``, so a drain never takes an L2 write entry that a
request reserved at S. The drain sequencer takes the oldest slot.
When it is complete, the slot is closed at the next edge. The drain starts
only when the slot is closed, its pending-access count is zero and no
request in R1, M or D has its tile. Requests that matched before the close
have either raised the count at their D edge or are still in R1, M or D, so
the drain cannot overtake them.

A request at S holds (does not advance) in these cases, and in no others:

=========================  ==================================================
request at S               holds when its tile
=========================  ==================================================
read, masked write         has a closed or draining slot
full write, fast clear     has any slot, or a masked write or eviction of the
                           tile is in R1, M or D
eviction                   the same as a full write
any                        lacks a credit (response, L2 read, L2 write, slot,
                           request queue), or must read its bank while D
                           writes it and the write buffer holds a word of it
                           under a third key
=========================  ==================================================

A read passes earlier reads, and full writes and clears pass earlier full
writes and clears, because their effects are decided at D in order and the L2
channels are in order. A masked write passes an earlier masked write, and
each chooses forward, merge or expansion at D once the state is known.

At D, a read or masked write of a tile that has a slot (any state but
drain) joins the slot: a read is served from staging when the slot is
complete, and a masked write is merged. Joining raises the slot's
pending-access count at the D edge, and the access lowers it when done.

Merging
-------

The merge unit holds one whole tile while it is filled, either with the
clear value or from the decoder. A masked write that expands a tile, or
joins a slot whose fill is not yet sealed, is kept in the pending-write list
of ``ztm_merge`` (its request queue pointer and sector). When the tile in the
merge unit is whole, the fill is sealed and the list's writes of that slot
are applied oldest first, one a cycle, so each row is written to staging
once. The list has one entry for each request queue entry (8), so it needs
no credit.

A masked write that joins a slot whose fill is sealed waits in the staging
access queue until the slot is complete and is then applied by read, merge
and write of its two rows. A masked write also goes to the access queue when
a read of the same slot is waiting there, so that it cannot overtake the
read through the pending-write list. Staging serves and merges of one slot
are therefore done in D order. The protocol models found both rules (a merge
overwritten by a later decode, and a read that returned a later write).

L2 ordering
-----------

The L2's channels are independent and each takes effect at acceptance.
``ztm_l2_port`` keeps the per-tile order. A read is not presented on
``l2_rd`` until every earlier write to its tile has been accepted on
``l2_wr``. A write is not presented until every earlier read of its tile has
been accepted. Each queue entry records, when it is written, which entries of
the other queue are older and have its tile, and waits for them. An entry that
waits only for the beat presented on the other channel is loaded at the edge
where that beat is accepted, which keeps alternating reads and writes of one
tile at one transfer a cycle. Returns come back in ``l2_rd`` order and each
carries a tag, kept in a return-tag queue, that says whether it feeds a
response, a read decode or an expansion decode.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - The clk domain enters reset at the first rising ``clk`` edge after
       ``rst_n`` falls. All accepted work is abandoned: the pipeline, the
       metadata write buffer, the slots, queued L2 transfers, half-answered
       evictions and queued responses, including a request taken at that
       first edge. From that
       edge every valid output of the clk domain is low, and every ready
       output is low until the 260th ``clk`` edge after ``rst_n`` rises (the
       261st where ``rst_n`` rises close to a ``clk`` edge), which is the
       first edge that can take a transfer. The clear values are
       zero. The ROP and the L2 are reset with the block in the system. A
       running MBIST is abandoned and does not start again while the start
       level stays high.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - The register-port handshake returns to idle and ``reg_ack`` is low
       from the first ``clk_reg`` edge of the reset. Functional traffic runs
       on. A write in flight may or may not take effect, and if it does, it
       takes effect before the next transfer is acknowledged. A read in
       flight returns no data. A request still high after release is a new
       transfer. An answer that the clk domain gives to a cut request is
       dropped at any ratio of the two clocks, so it never ends a later
       transfer.
   * - ``trst_n``
     - 20 ns; ``tck`` may be stopped
     - The TAP returns to Test-Logic-Reset with IDCODE selected and the
       MBIST start level low. A running MBIST finishes, and no run starts.
       Functional traffic runs on.

A reset of ``rst_n`` alone in the middle of a register-port transfer ends
in one of three ways. If the clk side had not yet acted, the transfer
completes after release. If it had acted but its acknowledge had not
reached the clk_reg side, it acts again after release (a read then returns
zero, the value after reset). If the acknowledge had arrived, the transfer
completes, and a written value is cleared with the other clear values.
Where ``reg_ack`` rises within four clk_reg cycles after the clk domain
enters reset, either of the last two outcomes can occur.

Sixteen clk cycles cover the reset synchronizer (two edges), the
synchronous reset of the pipeline and the two-flop crossing of the register
handshake back to clk. While a domain is in reset, no port of that domain
accepts a transfer.

MBIST and the TAP
-----------------

The MBIST controller runs March C- and a final write-zero pass on all 24
macros in parallel at clk. It is started by the TAP. The start is a level in
the tck domain, written by the MBIST_START instruction. The clk side
synchronizes it and acts on a rising edge only. Its synchronizer and
edge-detect flops reset to one, so a reset of either domain, or a stale level
left by an earlier run, never starts a run. The test program writes the level
to zero after a run.

On start, ``rop_req_ready`` and ``l2_evict_ready`` fall. Everything else keeps
working, including ``l2_ret_ready``, until the pipeline, slots, queues,
outstanding L2 reads and responses are empty. The BIST select then takes the
macros. Macro enables from both sides are held inactive for four clk cycles
after each change of the select. After the test, every metadata word is
zero, so MBIST discards all tile state (every tile reads as cleared with
index 0). The readies then rise again.

TAP instructions (IR 4 bits, reset value IDCODE):

==============  ======  =======  ================================================
instruction     code    DR bits  data register
==============  ======  =======  ================================================
IDCODE          0001    32       0x0A7D0001
MBIST_START     1000    1        start level, loaded as tck falls in Update-DR
MBIST_STATUS    1001    27       bit 0 done, 1 pass, 2 running, 26:3 fail per macro
BYPASS          1111    1        bypass; every other code also selects BYPASS
==============  ======  =======  ================================================

Fail bits 15:0 are metadata banks 0 to 15 and bits 23:16 staging rows 0 to 7.

Clocks and modes
----------------

===========  =========  ===============================================
clock        period     domain
===========  =========  ===============================================
``clk``      0.680 ns   everything but the two below
``clk_reg``  4.0 ns     register-port side of the clear-value handshake
``tck``      20 ns      TAP and its data registers
===========  =========  ===============================================

The three clocks are mutually asynchronous. The crossings are the
clear-value handshake (clk_reg to clk and back), the MBIST start level (tck
to clk), the MBIST status (clk to tck) and the three resets, each through a
synchronizer wrapper.

=========  ==============================  ==========================================
mode       clocks                          case analysis
=========  ==============================  ==========================================
func       clk 0.680, clk_reg 4.0, tck 20  test_mode 0, scan_en 0, BIST select 0
shift      clk and clk_reg 5.0, tck 20     test_mode 1, scan_en 1
mbist      as func                         test_mode 0, scan_en 0, BIST select 1
=========  ==============================  ==========================================

Clock gates are the kit's ICG behind ``ztm_clock_gate``. Their test enable
is ``scan_en``, so in scan capture every gate follows its functional enable
and faults on the enable logic are testable. The wide queue entries (the
ROP request queue, the response queue and the L2 write queue) have one gate
for each band of eight byte lanes, so that each gate stands beside its flops
and its part of the tree stays short.

After the clock tree a gate's clock pin is reached up to 200 ps before the
flops it gates, so the paths into gate enables are kept short. An input
reaches a gate enable only as a ready through one gate, as the last term.
The other L2 channel's handshake and the clear decision at D reach only the
valid flop of their output register, and the register is loaded whenever
its transfer could go.

Scan
----

Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]``, equal in length
within one flop and ordered by placement. A lockup latch is inserted wherever
a chain changes clock. The chains hold every clk and clk_reg flop. The TAP's
flops and the reset synchronizers use asynchronous reset and stay off them.
No chain ends on a synchronizer's first stage. The tester runs ``clk`` and
``clk_reg`` from one clock in shift and pulses them in separate cycles in
capture, so the clear-value handshake between them needs no hold check for a
shared capture edge. In scan mode
(``test_mode`` 1) the reset synchronizers pass their reset input straight
through, so the resets are controlled from the pins.

You can show that faults on the clock-gate enables reach the chains with
``make check-scan-capture``. On the final netlist it loads weighted random
states, applies a capture pulse of ``clk`` and then one of ``clk_reg`` in
the next cycle, with ``scan_en`` low, and unloads, with
each gate's ENA stuck at 0 or 1 or its SE stuck at 0, and a fault counts as
detected when its unloaded response differs from the fault-free one. Each
fault is loaded in up to four states of one random stream, at least one
load apart, in which its gate's enable is opposite to the stuck value. Where
none detects it, those states are loaded again with every flop behind the
gate inverted, and then the states of the other streams (one a job, each
with its own seed) are tried the same way. SE stuck at 1 is left out,
because it is the same fault as ENA stuck at 1. An undetected fault fails
the check unless ``signoff/pending`` lists it as
``scan_capture_INSTANCE/PIN/saV``.

Units
-----

================  ===============================================================
unit              function
================  ===============================================================
ztm_rop_in        request port registers, two-entry skid buffer, 8-entry request
                  data queue with a free list and two read ports
ztm_tracker       64 slot entries, the S-stage match and hold decision, the
                  in-flight check for the drain
ztm_meta          bank input registers, reset fill, forwarding and the word
                  update at D
ztm_control       S to D control pipeline, credits, the action decision, commands
ztm_decomp        decode jobs from the L2 return, LANES pixels a cycle
ztm_decomp_lane   one pixel lane
ztm_merge         pending-write list, merge of masked sectors into decoded rows
ztm_stage         staging macros, access queue, fill, serve, read-merge-write,
                  pending counts and the drain sequencer
ztm_l2_port       L2 write and read queues with per-tile order, return tags,
                  eviction register, output registers
ztm_response      in-order response queue, clear-value registers, response
                  output register
ztm_clear_values  register-port handshake and its crossing into clk
ztm_mbist         the MBIST controller
ztm_tap           the IEEE 1149.1 TAP
wrappers          ztm_sram_meta, ztm_sram_stage, ztm_clock_gate, ztm_sync,
                  ztm_reset_sync
================  ===============================================================

Sizes
-----

The outline follows the first synthesis: core area = (cell area with scan
flops + 18,067 um2 of macros) / 0.63, width to height 1:1.4. The pixel lane
count ``LANES`` is set once after the first synthesis to come nearest 80,000
placed cells. The first synthesis at 32 lanes gave 134,600 cells, so
``LANES`` is 8, the lowest value of its range. A tile decodes in eight
cycles and a read's sector in two.

Queue depths follow the stream run. A read of an expanded tile holds its
response entry from S through the L2 round trip, eight cycles plus the L2
latency, so the 16 entries of the response queue keep one read a cycle up to
the eight-cycle latency that the interface states. The
request data queue holds a request from E0 until D for most operations, five
cycles, and longer for merges, so it has 8 entries.

Floorplan
---------

At LANES = 8 the outline rule gives a core of 215.57 x 301.86 um inside a
1.08 um margin. The core is cut west to east into five bands, planned at 15,
46, 30, 75 and 15 um for a 181 um core and scaled by 1.19. The bands place
the macros and the pins. Cells are free to go anywhere outside the keep-outs.

========  ================  ========================================
band      x (um)            contents
========  ================  ========================================
rop       1.08 to 18.94     ROP port registers
control   18.94 to 73.73    metadata macros, two rows of four at each end
decoder   73.73 to 109.46   decoder lanes and the merge unit
staging   109.46 to 198.78  staging macros, two columns of four
l2        198.78 to 216.65  L2 port registers
========  ================  ========================================

The metadata macros (8.36 x 42 um) stand in back-to-back pairs (MY, R0, MY,
R0), so that each pin channel serves two banks. The staging macros
(33.25 x 46.8 um) stand back to back in the middle of the staging band.
Column A holds the even rows in R0 with its pins facing west, and column B
holds the odd rows in MY with its pins facing east. Both columns start at
the core's south edge and leave 15 um corridors between macros.

========  ==========  ==============================  ================
column    x (um)      y of the macros (um)            pin edge
========  ==========  ==============================  ================
A         118.87      1.10, 62.88, 124.70, 186.48     west, x 118.87
B         156.12      1.10, 62.88, 124.70, 186.48     east, x 189.37
========  ==========  ==============================  ================

Keep-outs
~~~~~~~~~

Every macro has a 2 um halo, and the rows stop at it. A staging macro's pin
edge carries 520 signal pins, and its read and write data take every M4 track
of two 12.3 um stretches. No M4 track is left free in front of them, so the
pins can only be reached if the router can run each stub out and step it up
to M5 and M6 clear of cell pins. The halo on the pin side is therefore 6 um,
and no rows exist in it. This costs 8 x 50.8 x 4 um = 1,626 um2 of rows,
2.5% of the core, and the outline keeps its 63% starting utilization.

During global placement, a further 8 um strip beyond each cleared edge is
held at 40% density. The blockage is removed before detailed placement,
because taps and row ends fall inside it. Beside column B, this leaves
27.3 um to the core's east edge: 6 um clear, 8 um thinned and 13.3 um for the
L2 port registers.

After global placement the port buffer of each control input (every input
but the ROP request data and mask and the L2 return data, whose port
registers stand beside their pins) is placed at its pin as a BUFx12f. The
placer draws a port buffer towards its loads, which leaves the long wire on
the port's own net, ahead of the first buffer.

The floorplan check (``make check-floorplan``) holds the placed layout to
these rules: every halo at least 2 um, 6 um on the staging pin side, and no
cell or macro inside a keep-out. When you change ``floorplan(halo)`` or
``floorplan(pin_keepout)`` in the flow settings, the check follows.
