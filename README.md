# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout of run 18](doc/layout.png)

**Status: not signed off.** The layout of record is run 18 (commit
21ad2f5, run record Runs 17 to 22): the current RTL, with the L2 write
output gated in 32 slices whose registers placement holds in the L2 band.
Sign-off was run on it with
`--only gatesim,logic,layout,decks,corners,parasitics,slack,electrical`.
The run passed 16 checks and left two open, slack and electrical
(SIGNOFF PARTIAL). Setup at SS in func and mbist misses by 28.4 ps over 37
endpoints, hold at FF by 2.8 ps on one ROP input register, and 42 pins of a
`scan_en` repeater chain break the slew limit. Each is listed in
`signoff/pending`. Run 15b (commit 44a0636), on the RTL before the register
port fix of review row B1, missed only setup, by 28.4 ps over 19 endpoints.
The last whole sign-off run was made on run 14 (commit c15eb3d), where
setup stood at 36.8 ps and every other check passed, the timing audit
included. The audit (clocks, sdc, constrained, exceptions) was not rerun
on runs 15b or 18. The figures below come from run 18 unless the table
names another run.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist -28.4 ps at SS (37 endpoints, -0.28 ns), +57.0 ps at TT, +76.8 ps at FF; shift met | run 18 sign-off (partial) |
| hold | every mode at SS and FF | sign-off: -2.8 ps at FF in every mode on one ROP input register; 14.2 ps at SS, 6.0 ps at TT | run 18 sign-off (partial) |
| slew and load | the cells' limits (0.32 ns slew) in every mode and corner | sign-off: 42 pins over at SS in every mode, worst 0.473 ns, on one `scan_en` repeater chain; capacitance met | run 18 sign-off (partial) |
| placed setup | within 5% of the period (-34 ps) | func and mbist -3.0 ps, shift +2,159 ps | run 11 placement |
| clock insertion | at most 380 ps, func, SS | 374.2 ps latest on the extracted wires (`check-insertion` passes) | run 18 |
| SLVT share | at most 28% of cells | 15.9% of 147,404 cells | run 18, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 216.38 x 302.94 um at 63% with scan flops, die 218.54 x 305.10 um (`check-floorplan` reads the rows as 216.38 x 302.67 um) | runs 11 to 18 |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.42% (9.95 mV) on the worse rail at 248 mW (an estimate, the macros' power is typical-only) | run 18 sign-off (partial) |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,792 or 2,793 flops, 4 lockup latches; shift simulation through every chain passes on the final netlist | run 18, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,116 of 1,116 detected on the final netlist (372 gates) | run 18, `check-scan-capture` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist | run 18 sign-off (gatesim) |
| sector rate | 100% | 100% | bench `stream` run |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 109,176 synthesized, 147,404 final (run 11: 131,373 placed) | runs 01, 11 and 18 |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason (1,548 lines and 650 branches at 37ce8d1) | CI at 821563d |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; with `--seed 2`, 28 of 30, 19 of 20 (at 128c44d); every survivor is explained in `runs/mutant_survivors.rst` | CI at 821563d, the same survivors as at 37ce8d1 |
| equivalence | flow netlist equal to the RTL | routed netlist proved equal, scan held off; sign-off equiv and rtl pass | run 18 sign-off (partial), CI at 821563d |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass), the RTL of every unit at
LANES = 8, the self-checking bench (eight runs, all pass, 7.4 s together on
RTL; the resets run also passes in the four-state simulator). In the whole
sign-off run on run 14: lock, design, bench, coverage, mutants, and the
timing audit (clocks, sdc, constrained and exceptions), which takes about
two hours a mode. In the partial sign-off run on run 18 (from commit
821563d, whose flow inputs equal 21ad2f5's): gatesim (the bench on the
synthesized and final netlists, MBIST included), size, equiv, rtl,
structure, crossings, placement, macros, grid, power, ir, routing, drc,
lvs, parasitics and corners.
CI (`.ci/run` with an empty HOME) passes all 12 steps at commit 821563d,
including lock, design, bench, coverage and mutants. The flow runs from RTL
to GDS with two repair stages on the routed wires, and CI runs it through
detailed routing. The project's own checks (`make signoff-own`) all pass on
run 18: scan shift through every chain, scan capture (1,116 of 1,116
clock-gate enable faults detected), the floorplan and scan targets, the
BIST select paths, insertion delay, the SLVT share and the four-state reset
run.

The RTL is frozen from commit 5b4da68. A later RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`.

Two RTL changes were made after freeze, each with its run record. Review
row B1 is fixed: the register port no longer returns an aborted read's
value for a new read after `rst_reg_n` with clk at 16 ns or slower, and
`make bench-register_sweep` passes (run record RTL change for review row
B1). The L2 write output is gated in 32 slices instead of 8, for review row
L1 (run record RTL change for the L2 write output's clock gates). Run 18 is
the first layout with both.
Review row B2 stays open without a test: with clk slower than a `rst_reg_n`
pulse, the clk side can still act on the cut request and take a write that
nobody requested from the port's field registers.

Open, each listed in `signoff/pending`:

- Setup at SS in func and mbist: -28.4 ps over 37 endpoints (review row
  L1). The L2 write slice gates no longer miss. What is left is
  `l2_rd_ready` and `l2_wr_ready` into the write queue's counters, ten gates
  deep after the ready, the write issue pointer's decode into the write data
  multiplexers of the L2 band, one decoder lane and the ROP response
  gate. Smaller gates without the band, copies of the gates, a hold
  multiplexer in place of the gate enable, a clock buffer moved above the
  gate, ROP response slices and copies of the issue pointer were tried and
  made timing worse.
- Hold at FF: -2.8 ps on the port register of `rop_req_mask[43]`, which
  the flow reads at 2.7 ps with its 1 ps margin.
- Slew: 42 pins of one `scan_en` repeater chain, worst 0.473 ns. The routed
  stages' repair leaves nets under case analysis alone, and the flow's own
  slew pass does not read these pins over the limit.
- The routed flow stage (`flow_setup_7_route_*`, `flow_hold_7_route_*`)
  misses by 56.8 ps in setup and 10.8 ps in hold before the two repair
  stages, which CI does not run.

There is one level, so flat timing across a hierarchy does not apply.

## Build and test

You need the machine's installed tools: the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, KLayout, OpenROAD, and the sign-off command `signoff`, which is
the project's sign-off. The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), unit tests, the flow at full size through detailed routing, the stage check (slack, router violations, unrouted nets, open supply pins), the floorplan and scan check, the early constraint check and the equivalence check |
| `make bench` | the eight bench runs in Verilator |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make synth floorplan grid scan place cts route eco fix finish` | the layout flow, one stage at a time, each redone when its inputs' content changes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run signoff/taranaki_ztm.toml` and the project's own checks |
| `make power-sources` | the supply feed points under the bump pads, which the sign-off configuration includes |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, actions,
  hazards, resets, MBIST, clocking and sizes
- [doc/interface.rst](doc/interface.rst): ports and registers, enough to
  verify from
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, clocks,
  modes, power and test
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  covering tests
- [formal/README.rst](formal/README.rst): the protocol models
- [runs/](runs/): the table of runs and a record of each run that decided
  something
