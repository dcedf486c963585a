RTL change for the write rate and three reset cases
===================================================

Four RTL defects were mended after run 35, each with a bench test that fails
on run 35's RTL and passes now. Run 36 is the first layout with them. This
record gives the cause and the figures before and after. The commit messages
give each mend in full.

Metadata write rate
-------------------

A request at S held for a cycle whenever the decision at D wrote the bank
that S read, unless S had the key of the request in R1. Masked writes to
expanded tiles also wrote their unchanged byte back. Fast clears, full
writes and masked writes over a few tiles of shared banks therefore lost up
to half of the rate, which the interface states as one request a cycle.
Reads alone lost nothing.

The write that meets the read of S now waits in a one-entry write buffer
and goes to its bank at the next edge that leaves the bank free. S skips its
read when R1, M, D or the buffer hold its key, D forwards the decisions of
the three previous cycles and the buffer's word, and a byte that does not
change is not written back. S holds for its bank only when its read, the D
write and the buffer's write all need one bank, at most three cycles. The
three older forwarding sources share one register, filled at M, so D still
picks its word from three flops. A first placement with four sources at D
read -74.4 ps (the clear-value select into the response data at -24.5 ps,
the credit release into ``rop_req_ready`` at -44.4 ps), and -32.9 ps with
three, against -34.2 ps for run 35's RTL on the same flow.

The bench's ``bank_streams`` run (queued streams, every ready high, L2
returns four cycles after their reads):

=====================================================  =============  ============
stream of 200 requests (or 1,500 in the mixed runs)    before         after
=====================================================  =============  ============
fast clears, tiles 0x0120, 0x0125, 0x0129 in turn      265 cycles     200
full writes, the same tiles                            265            200
masked writes to expanded tiles, the same tiles        265            200
fast clears, tiles 0x0120 and 0x0150 (bank 0) in turn  387            200
full writes, the same tiles                            390            200
masked writes to expanded tiles, the same tiles        330            200
reads of cleared and of expanded tiles, in turn        200            200
mixed, no five requests reach three words of a bank    215 to 225     0
(three runs, cycles lost)
mixed, half of the words in one bank (three runs)      288 to 334     4 to 11
(cycles lost, longest wait)                            (3 cycles)     (1 cycle)
=====================================================  =============  ============

Single-port banks cannot keep the rate where a read and two writes of three
words of one bank meet. The interface states the streams that keep it and
the wait otherwise, and design review row W1 records the review of the
changed section of the specification.

Register port cut by ``rst_reg_n`` (review row B2)
--------------------------------------------------

The port's field registers loaded on every idle clk_reg cycle, so a clk side
that saw a cut request late (clk at 3 ns or slower) wrote whatever the idle
inputs held. They now load only at a launch. ``register_reset_write``
found 124 unrequested writes in 1,070 cut reads and 39 in 400 cut transfers
with the idle inputs moving, and now finds none.

TAP update edge
---------------

The instruction and the MBIST start level loaded on the rising edge of
``tck`` that leaves Update-IR and Update-DR, half a ``tck`` after IEEE
1149.1's falling edge. A start level written while ``rst_n`` held the clk
domain in reset rose after the release and started a run in 12 of 15 cases
of the resets run. They now load on the falling edge, and no run starts.

MBIST status across ``rst_n``
-----------------------------

``rst_n`` cleared pass and the fail bits while the TAP's copy of done stayed
high for two more ``tck`` edges, so a status capture could read done without
pass (10 of 20 cases). Pass and the fail bits now load only as done rises and
are kept through ``rst_n``, and the crossing's reason in the sign-off
configuration says so. The status reads done 0 in every case.

Constraints and checks
----------------------

Hold from ``clk_reg`` into the D pins of ``clk`` flops is timed again in the
shift mode, where the two clocks come from one tester clock, as they do in
capture. The CI stage check now holds a stage's slack to the figure in its
pending row, within 2 ps.
