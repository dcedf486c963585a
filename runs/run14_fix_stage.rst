Run 14: a last fix stage on the routed database
==============================================

Run 14 is run 11's layout with one more stage, ``7_fix``, between the routed
repair stage (``7_eco``) and the finishing stage. Stages 1 to ``7_eco`` are
run 11's, with equal input hashes, so their databases were taken from run
11's build and only ``7_fix`` and ``8_finish`` ran (commit c15eb3d, 8
threads). The stage aims at the three misses of run 11 that do not need a
new tree: the insertion delay, the slew misses and the late clock gates.

Cause
-----

The latest clock pins of run 11 (381.5 ps on extracted wires) sat under a
BUFx8 that drove four long branches of the tree behind the clock gate of
``u_l2_port.gen_write_entry[2]``::

    clkbuf_4_5__f__047262_/Y (BUFx8_ASAP7_75t_SL)   48.8 fF  slew 78.3  942.1
    clkbuf_leaf_18__047262_/Y (BUFx8_ASAP7_75t_SL)  18.2 fF  slew 36.9 1007.5

The slow edge cost the leaf buffer about 30 ps. Upsizing the leaves alone,
as tried before run 12, had moved the latest pin by 0.4 ps only.

The slew misses are wires that the flow's repair never sees. On estimated
wires, ``repair_design`` found no net to repair, while the extracted wires
of run 11 gave 13 pins over 320 ps in the flow's own reading (six in
sign-off's): four port buffers of ``l2_ret_data`` placed 100 um and more from
their pins, six scan inputs at the end of long chain links, and three logic
nets.

What the stage does
-------------------

* It upsizes each clock buffer on the way to a sink later than 370 ps whose
  edge is slower than 45 ps, by one size, in two passes (22 buffers).
* It swaps to ICGx5 each ICGx*DC clock gate whose enable misses by more
  than 10 ps (four gates of the L2 write register). A first try with a
  margin of +10 ps also swapped seven gates of the response queue and the
  merge unit, whose flops then came 5 ps over the insertion limit (386.1 ps).
* It splits with a BUFx4 halfway along each wire over the slew limit on the
  extracted parasitics, and each port net and scan input over 80% of it
  (49 wires). In a try that split only the 13 misses, the incremental
  router took a neighbouring port net on a longer way, to 393 ps.
* It repairs setup and hold, legalizes only new and resized cells, and
  routes the changed nets twice.

Results
-------

=========================================  ==============  ==============
figure                                     run 11          run 14
=========================================  ==============  ==============
setup, func at SS, flow report             -44.1 ps        -44.2 ps
setup, mbist at SS, flow report            -57.9 ps        -44.2 ps
hold, worst mode at FF, flow report        6.1 ps          6.1 ps
slew misses, flow reading                  13              0
router violations                          0               0
latest clock pin, extracted (own check)    381.5 ps        376.3 ps
cells                                      150,135         150,477
SLVT share                                 15.9%           15.9%
sign-off setup, func and mbist at SS       -40.5 ps        -36.8 ps
sign-off failing endpoints, TNS            15, -0.25 ns    19, -0.19 ns
sign-off slew misses at SS                 6 pins          0
own checks (``make signoff-own``)          7 of 8 pass     8 of 8 pass
=========================================  ==============  ==============

The sign-off rows come from the whole sign-off run on run 14's final
layout, whose worst path is unchanged in kind::

    fail setup/func/SS: -0.036792 ns (at least 0), l2_wr_ready to
      u_l2_port.gen_write_slice[4].u_slice_gate.u_icg/ENA; 19 of 92420
      endpoints miss, by 0.1946 ns in all

The whole run passed every other check, the timing audit included, and
ended in SIGNOFF FAIL only because the pending list still held run 11's
slew row, under which nothing failed (``fail pending/slew/*: nothing fails
under the pending row``). The row was removed after the run, so the run was
not repeated with the new list. Its figures are in ``runs/signoff.csv``:
hold 5.4 ps at FF, static IR drop 1.40% (9.8 mV) at 245 mW, 0 router and
DRC violations. The project's own checks ran on the same build beside the
audit, and all eight passed.

The gate of slice 4 is an ICGx3, not a DC gate, with its clock at 197 ps
and its enable arriving at 867 ps on a path of an input buffer, an OR, an
AND and three repeaters.

Trials that were not kept
-------------------------

* The tool's own routed repair (routing, extraction and repair in rounds)
  on run 11's repaired database moved func setup from -41.2 to -40.0 ps in
  the flow's reading, and mbist from -55.1 to -55.2 ps.
* Tree options for skew on purpose, on run 11's placement, gave a tree and a
  repair equal to run 11's to the picosecond.
* Letting the tree builder copy clock gates (626 copies) left the tree's
  repair at -96.0 ps against -62.8 ps in run 11, with the copies of the
  slice gates worst, since the enable from ``l2_wr_ready`` then fans out to
  more gates.
* An RTL trial with 32 slices of the L2 write register (32 data bits each)
  in place of 8 showed that the small gates still sit at the leaves of the
  ungated tree, 194 ps after the edge, since the tree is balanced below
  each gate. After the tree's repair the slice gates missed by 96.0 ps
  against 62.8 ps with eight slices, so the RTL was left as it is.

* An RTL trial took ``l2_wr_ready`` out of the gate enables of the L2
  write output register: the nine gates opened on a waiting beat alone and
  each of the 1,170 flops held its value through a multiplexer selected by
  ``!l2_wr_valid || l2_wr_ready``. The bench passed, and the change was
  reviewed before the layout run, which found the port behaviour the same
  cycle by cycle and estimated the select path at about 0 ps of slack at
  SS. The layout confirmed the doubt. The tree's repair ended at -50.5 ps
  (run 11: -62.8 ps) with the select path worst, the routed layout read
  -168.6 ps and -68.4 ns (run 11: -150.8 ps and -5.2 ns), and the routed
  repair stage ended at -318.1 ps. The run was stopped there and the RTL
  was left as it is.

What failed or went unchecked
-----------------------------

* The slice gates of the L2 write register still miss setup: with their
  clock at about 200 ps and their flops at about 340 ps, the enable from
  ``l2_wr_ready`` has about 140 ps less than the port budget leaves it.
  The tree builder places a gate as high as its own branch is deep, so
  neither smaller gates, copies of the gates nor the tree's options moved
  it, and a hold multiplexer in place of the gate enable made the routed
  timing worse. Five of the eight slice gates drive a single buffer, which
  could be moved above the gate after the tree for about 25 ps, not enough
  alone. Review row L1 keeps this open.
