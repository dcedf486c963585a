Runs 05 and 06: first clock trees and routes at LANES = 32
==========================================================

Both runs took the design through the clock tree and detailed routing
(``make route``), each on the RTL of its day (run 05 at commit 72d106c,
run 06 at cf16cd3, both with changes of the working tree). The stages 6 and
7 read the func, mbist and shift constraints as three modes at the SS and FF
corners and repair them together.

Routing works: detailed routing ends with no violation and the antenna
check with none, in under three minutes, and the global route keeps every
gcell edge within its real capacity. The clock tree and hold do not yet meet
the plan.

Clock tree
----------

The clk tree reaches 45,707 sinks, macros included, in 10 levels. Its
latency at SS with placement wires:

======  ===========  ===========  =========
run     min (ps)     max (ps)     skew (ps)
======  ===========  ===========  =========
05      181.5        398.2        216.7
06      175.5        401.3        225.7
======  ===========  ===========  =========

The deepest sinks are over the 380 ps budget, and the skew sets the hold
work below.

Hold
----

Run 05 needed 32,277 hold buffers after the tree and about 10,000 more after
global routing (5.5% of the cell area at the first). Of the buffers after
the tree, 20,746 drive scan inputs (SI) and 1,245 functional D pins:

::

    [INFO RSZ-0046] Found 14535 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 31938 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 31938 buffers

Two causes were found. In shift, clk_reg and clk are timed as one clock, so
the functional paths from the shallow clk_reg tree into the 400 ps clk tree
missed hold by up to 183 ps at FF (``u_clear_values.cv_index``,
``u_clear_values.hold_q``), and no padding could close them. Those D pins
capture nothing in shift, so run 06 drops their hold check from clk_reg in
the shift constraints only, with the reason above it. The scan links
themselves are the larger part: the chains were ordered by place alone, so
neighbouring flops sat on different clock gates with up to 226 ps between
their clocks. Run 06 also let hold repair use the kit's HB delay cells.

======================================  ===============  ===============
figure                                  run 05           run 06
======================================  ===============  ===============
hold buffers after the tree             32,277           32,368
hold buffers after global routing       about 10,000     11,906
worst hold after routing (FF)           +2.1 ps          +3.7 ps
setup WNS after routing repair (SS)     -215.1 ps        -181.3 ps
global route overflow (adjusted)        15,971           24,908
detailed route violations               0                0
antenna violations                      0                0
signal wire length                      2,255,818 um     2,305,591 um
======================================  ===============  ===============

The delay cells did not lower the count, because the scan links still
change clock gate at almost every step. The chains are now kept together by
clock net (run 07). The setup WNS is that of the RTL paths named in run 01.

What failed
-----------

Stage 8 stopped at the fill (``DPL-0050 No fillers found for RVTN``): the
fill list held LVT cells only, and a gap between RVT cells needs an RVT
filler. The list now holds every flavour. No timing was extracted and no GDS
written in these runs.
