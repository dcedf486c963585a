Taranaki-ZTM interface
======================

This is what the ROP, the L2 slice, the register requester, the TAP and the
scan tester see at the ports of ``taranaki_ztm``. You can verify the block
from it alone. The meaning of tiles, sectors, metadata and payloads is in the
specification (Taranaki-ZTM specification, sections Tiles, sectors and
metadata, and Compressed payload).

Every port is synchronous to the clock in its row. Every input and output is
registered at the boundary, except that each ready input drives the enables
of its own output stage in the same cycle. ``l2_wr_ready`` and ``l2_rd_ready``
also reach the other L2 channel's valid, where a beat of one tile waits only
for the beat now taken on the other channel. While a valid is low, its
payload outputs may change from cycle to cycle. A transfer on a valid/ready
channel happens at a rising clock edge where both are high. Valid, once
raised, stays high with its payload steady until the transfer. Ready may
change at any time.

Ports
-----

==================  ===  ======  ====  =================================================
port                dir  width   side  meaning
==================  ===  ======  ====  =================================================
clk                 in   1       W     main clock, 0.680 ns
rst_n               in   1       W     clk-domain reset, active low
rop_req_valid       in   1       W     request valid
rop_req_ready       out  1       W     request ready
rop_req_tile        in   14      W     tile address
rop_req_sector      in   2       W     sector of a read or masked write
rop_req_op          in   2       W     0 read, 1 full write, 2 masked write, 3 fast clear
rop_req_mask        in   64      W     byte mask of a masked write
rop_req_data        in   512     W     sector of a masked write, payload of a full write
rop_req_index       in   3       W     clear-value index of a fast clear
rop_req_format      in   3       W     payload format of a full write
rop_rsp_valid       out  1       W     response valid
rop_rsp_ready       in   1       W     response ready
rop_rsp_data        out  512     W     read sector
l2_wr_valid         out  1       E     write beat valid
l2_wr_ready         in   1       E     write beat ready
l2_wr_tile          out  14      E     tile
l2_wr_half          out  1       E     0: sectors 0 and 1, 1: sectors 2 and 3
l2_wr_evict         out  1       E     the beat answers an eviction
l2_wr_data          out  1024    E     byte k is bits [8k+7:8k]
l2_wr_byte_enable   out  128     E     bit k enables byte k
l2_rd_valid         out  1       E     read valid
l2_rd_ready         in   1       E     read ready
l2_rd_tile          out  14      E     tile
l2_rd_sector        out  2       E     sector
l2_ret_valid        in   1       E     returned sector valid
l2_ret_ready        out  1       E     returned sector ready
l2_ret_data         in   512     E     returned sector, in l2_rd order
l2_evict_valid      in   1       E     eviction request valid
l2_evict_ready      out  1       E     eviction request ready
l2_evict_tile       in   14      E     tile to be made expanded
clk_reg             in   1       N     register-port clock, 4.0 ns
rst_reg_n           in   1       N     clk_reg-domain reset, active low
reg_req             in   1       N     four-phase request
reg_write           in   1       N     1 write, 0 read
reg_index           in   3       N     clear-value register
reg_wdata           in   32      N     write data, D24S8
reg_ack             out  1       N     four-phase acknowledge
reg_rdata           out  32      N     read data, valid while reg_ack is high
tck                 in   1       N     TAP clock, 20 ns
tms                 in   1       N     TAP mode select
tdi                 in   1       N     TAP data in
tdo                 out  1       N     TAP data out, changes on the falling edge of tck
trst_n              in   1       N     TAP reset, active low, asynchronous
test_mode           in   1       N     1 in scan test
scan_en             in   1       N     1 shifts the scan chains
scan_in             in   16      N     chain inputs
scan_out            out  16      N     chain outputs
==================  ===  ======  ====  =================================================

In functional operation ``test_mode`` and ``scan_en`` are 0.

ROP request and response
------------------------

Each accepted request is one operation on one tile. A read returns exactly one
512-bit response, and responses come in the order of the reads. Full writes,
masked writes and fast clears return nothing. The response to a read is the
sector as it stands after every earlier accepted request, from the ROP or the
L2 eviction port, and before every later one.

A full write's data is a compressed payload, and its sector field is ignored.
A fast clear's index applies at once: a read accepted after it returns the
clear value of that index. A masked write with an all-zero mask still counts
as a write: it expands a cleared or compressed tile.

A read of a cleared tile accepted on an idle block has its response
handshake five cycles after the request handshake, if ``rop_rsp_ready`` is
high. The ROP may count on six.

The sustained rate is one request per cycle when ``rop_rsp_ready`` and the L2
readies are high and each return comes at most eight cycles after its read,
for reads of cleared and expanded tiles, full writes, fast clears and masked
writes to expanded tiles, also in runs to one tile, with no eviction
waiting. The metadata banks (``tile[3:0]``) are single-port, and the rate
holds for every stream of these operations in which no five consecutive
requests reach three different metadata words (``tile[11:4]``) of one bank.
In other streams a request can wait for its bank, up to three cycles at a
time. Evictions take a cycle of the request pipeline each and count among the
five. A full write or fast clear that follows a masked write or eviction of
the same tile within three requests waits until that request has been
decided (specification, section Staging slots and the tracker).

L2 channels
-----------

The block expects the L2 slice to behave as a memory of tiles with four
sectors each, in which each channel is in order and a transfer takes effect
when it is accepted. A write beat of half ``h`` writes byte ``k`` (0 to 127)
of the beat into byte ``k mod 64`` of sector ``2h + k/64`` where
``l2_wr_byte_enable[k]`` is 1. A read returns the sector as written by every
beat accepted before the read was accepted.

The block's own order on these channels is:

* every write beat and read of one tile is presented in the order of the
  requests that caused them;
* a read of a tile is accepted only after every earlier write beat of the
  tile, and a write beat only after every earlier read of the tile;
* an expansion sends half 0 and then half 1, back to back in the write order
  of that tile, both with every byte enabled;
* ``l2_ret_ready`` stays high whenever the block has room, and the block
  never asks for a read whose return it could not take.

An eviction request is answered by exactly two write beats of the tile with
``l2_wr_evict`` 1, half 0 then half 1. An eviction waits until its tile has
left staging, so for an expanded tile both beats have no byte enabled and
come after the beats of its drain. Beats of the evicted tile from requests
that were decided before the eviction can come before its answer, and the L2
must take them. No beat of a later request of the tile comes before the
answer. While it waits for the answer, the L2 must keep taking reads and
write beats and giving returns. The answer can wait while ``rop_rsp_ready``
is low.

Register port
-------------

The port holds eight clear-value registers of 32 bits (D24S8), all zero
after ``rst_n``.

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_index`` and
   ``reg_wdata`` steady.
2. The block writes or reads the register and raises ``reg_ack``. On a read,
   ``reg_rdata`` is valid from the same edge until ``reg_ack`` falls.
3. The requester drops ``reg_req``; it must keep the other inputs steady
   until ``reg_ack`` rises.
4. The block drops ``reg_ack``. The requester may raise ``reg_req`` again
   once ``reg_ack`` is low.

A written value applies to every request decided in the clk domain after
the write, including reads of tiles cleared before it. A read already decided
keeps the old value. A request decided in the same clk cycle as the write
takes the old value. At the ports, a request accepted after ``reg_ack`` rises
takes the new value, a read answered before ``reg_req`` rose took the old
one, and in request order no request takes the old value after one has taken
the new.

A request cut by ``rst_reg_n`` never ends a later transfer, whatever the
ratio of clk to clk_reg. If the block answers the cut request late, it drops
that answer and sends the new request again, so with a slow clk the first
transfer after the release can take a few clk cycles longer.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with the instructions of the specification
(section MBIST and the TAP). To run MBIST, shift MBIST_START with a 1, wait,
and read MBIST_STATUS until done is 1. On an idle block, ``rop_req_ready`` and
``l2_evict_ready`` stay low for under 20,000 clk cycles from the start. Then
shift MBIST_START with a 0, so the next run can start.

During MBIST the block takes no new ROP request or eviction. Requests and
evictions already accepted complete first, with their responses and beats.
After MBIST every tile reads as cleared with index 0, and the clear-value
registers keep their values.

Where requests meet
-------------------

==========================================  ===========================================================
case                                        outcome
==========================================  ===========================================================
two requests to one tile                    each sees the other in request order; responses in order
tiles sharing a metadata word               independent, as if in different words
read and masked write to one staged tile    the read returns the sector with every earlier merge
masked write to a tile being drained        applied after the drain, as a forward
two masked writes to one cleared tile       merged into one expansion while its slot is open, otherwise
                                            the later one is forwarded after the drain
clear value rewritten while in use          the value at the clk edge of the decision applies
L2 read against L2 write to one tile        in request order, each accepted after the other's earlier ones
eviction against ROP write to one tile      in the order they leave S
masked write after an eviction              merged into the answer of an eviction of a cleared or
                                            compressed tile while its slot is open, with no beat of
                                            its own, otherwise forwarded after the answer
eviction and ROP request in one cycle       when both wait, the one that did not leave S last goes first,
                                            the eviction after reset
MBIST start against traffic                 accepted work completes; new work waits for the end of MBIST
reset of one domain against traffic         as the specification's reset table says
==========================================  ===========================================================

An eviction can be ordered before ROP requests accepted before it that are
still waiting, and after at most one ROP request accepted after its own
cycle.

Where the order between a ROP request and an eviction arriving in the same
cycle is not fixed by the table, the result of each is still exactly that of
some serial order of the two.

Scan
----

In shift mode (``test_mode`` 1, ``scan_en`` 1) each ``scan_in[n]`` shifts into
chain ``n`` on the rising edge of its clock, and ``scan_out[n]`` shows the
chain's last flop. The chain definition is a hand-off file of the flow.
