# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout of run 30](doc/layout.png)

**Status: not signed off.** The layout of record is run 30 (commit
e73970c, run record Runs 23 to 30): the current RTL, run 18's placement,
clock tree and routes, and the two routed repair stages of this record.
Sign-off was run on it in parts, with `--only slack,electrical`,
`--only gatesim,logic,layout,decks,corners,parasitics` and
`--only clocks,sdc,constrained,exceptions`. Setup at SS in func and mbist
misses by 9.3 ps over 10 endpoints, led by `rop_rsp_ready` into the enable
of the ROP response gate, and is listed in `signoff/pending`. Hold and the
slew, capacitance and fanout limits are met in every mode and corner.
The other 16 checks of those runs passed, and the timing audit did not
finish (see below).
The last whole sign-off run, on run 25 (commit 4f55a6d), was stopped by
the machine for want of memory after 46 minutes, with setup at -17.7 ps and
18 checks passed (see the run record). The last whole run that finished
was made on run 14 (commit c15eb3d). The figures below come from run 30
unless the table names another run.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist -9.3 ps at SS (10 endpoints, -0.027 ns), +68.3 ps at TT, +78.6 ps at FF; shift +2,111 ps at SS | run 30 sign-off (partial) |
| hold | every mode at SS and FF | sign-off: 5.4 ps at FF, 17.5 ps at SS, 15.7 ps at TT, in every mode | run 30 sign-off (partial) |
| slew and load | the cells' limits (0.32 ns slew) in every mode and corner | sign-off: slew, capacitance and fanout met, 19 of 19 items | run 30 sign-off (partial) |
| placed setup | within 5% of the period (-34 ps) | func and mbist -3.0 ps, shift +2,159 ps | run 11 placement |
| clock insertion | at most 380 ps, func, SS | 375.7 ps latest on the extracted wires (`check-insertion` passes) | run 30 |
| SLVT share | at most 28% of cells | 15.7% of 147,983 cells | run 30, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 216.38 x 302.94 um at 63% with scan flops, die 218.54 x 305.10 um (`check-floorplan` reads the rows as 216.38 x 302.67 um) | runs 11 to 30 |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.42% (9.93 mV) on VDD, 1.36% on VSS, at 246.8 mW (an estimate, the macros' power is typical-only) | run 30 sign-off (partial) |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,792 or 2,793 flops, 4 lockup latches; shift simulation through every chain passes on the final netlist | run 30, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,116 of 1,116 detected on the final netlist (372 gates) | run 30, `check-scan-capture` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist | run 30 sign-off (gatesim) |
| sector rate | 100% | 100% | bench `stream` run |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 109,176 synthesized, 147,983 final (run 11: 131,373 placed) | runs 01, 11 and 30 |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason (1,548 lines and 650 branches at 37ce8d1) | CI at 5a86e4c, run 25's whole run |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; with `--seed 2`, 28 of 30, 19 of 20 (at 128c44d); every survivor is explained in `runs/mutant_survivors.rst` | CI at 5a86e4c, the same four survivors as at 821563d |
| equivalence | flow netlist equal to the RTL | routed netlist proved equal, scan held off; sign-off equiv and rtl pass | run 30 sign-off (partial), CI at c027481 |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass), the RTL of every unit at
LANES = 8, the self-checking bench (eight runs, all pass, 7.4 s together on
RTL; the resets run also passes in the four-state simulator). In the whole
sign-off run on run 14: lock, design, bench, coverage, mutants, and the
timing audit. In run 25's whole run, before it was stopped: lock, size,
placement, structure, design, bench, grid, coverage, macros, crossings,
rtl, lvs, equiv, parasitics, electrical, corners, gatesim and power.
In the partial sign-off runs on run 30 (commits a273d19 and e73970c, whose
flow inputs are equal): electrical and every slack item but setup at SS in
func and mbist; gatesim (the bench on the synthesized and final netlists,
MBIST included), size, equiv, rtl, structure, crossings, placement,
macros, grid, power, ir, routing, drc, lvs, parasitics and corners. The
timing audit (clocks, sdc, constrained and exceptions) was started on run
30 and stopped for the landing without a verdict: its func part ran to the
end in about 100 minutes, shift had begun and mbist had not. It last passed
in whole on run 14.
CI (`.ci/run` with an empty HOME) passes all 12 steps at commit c027481,
including lock, design, bench, coverage and mutants. The flow runs
from RTL to GDS with two repair stages on the routed wires, and CI runs it
through detailed routing. The project's own checks (`make signoff-own`) all
pass on run 30: scan shift through every chain, scan capture (1,116 of
1,116 clock-gate enable faults detected), the floorplan and scan targets,
the BIST select paths, insertion delay, the SLVT share and the four-state
reset run.

The RTL is frozen from commit 5b4da68. A later RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`.

Three RTL changes were made after freeze, each with its run record. Review
row B1 is fixed: the register port no longer returns an aborted read's
value for a new read after `rst_reg_n` with clk at 16 ns or slower, and
`make bench-register_sweep` passes (run record RTL change for review row
B1). The L2 write output is gated in 32 slices instead of 8, for review row
L1 (run record RTL change for the L2 write output's clock gates). Run 18 is
the first layout with both. For the same row, the L2 port now keeps the
waits of the write entry at `write_issue` in flops of their own, so that
the choice of the next write beat looks nothing up by the pointer (run
record RTL change for the L2 write beat's issue status). No layout has this
change yet, so run 30 and the figures above are without it.
Review row B2 stays open without a test: with clk slower than a `rst_reg_n`
pulse, the clk side can still act on the cut request and take a write that
nobody requested from the port's field registers.

Open, each listed in `signoff/pending`:

- Setup at SS in func and mbist: -9.3 ps over 10 endpoints (review row
  L1). The worst is `rop_rsp_ready` into the enable of the single ROP
  response gate, which sits at 163 ps in the tree above 512 flops, so its
  enable has about 170 ps after the port's 40% budget. Next are
  `write_issue` into the L2 write data multiplexers and `l2_rd_ready` into
  the write queue's state, at -4.7 ps. Smaller gates without the band,
  copies of the gates, a hold multiplexer in place of the gate enable, a
  clock buffer moved above the gate, ROP response slices and copies of the
  issue pointer were tried and made timing worse. Delaying the response
  gate's clock finds no room: its flops include one at 349 ps, and the
  insertion limit is 380 ps.
- The routed flow stage (`flow_setup_7_route_*`, `flow_hold_7_route_*`)
  misses by 56.8 ps in setup and 10.8 ps in hold before the two repair
  stages, which CI does not run.

The flow's stage reports (`flow/report.tcl`) read the constraints before
extraction, so their port budgets count from a register chosen on
unextracted wires. On run 25's database the report read -26.8 ps where
the fix stage read -18.6 ps. The routed repair stages read the constraints again after
extraction, as sign-off does.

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
| `make prove` | the proof that the L2 port's issue status flops equal the entry at the issue pointer, and the same proof on a faulty copy, which must fail (outside CI, about 10 s) |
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
- [formal/README.rst](formal/README.rst): the protocol models and the proof
  of the L2 port's issue status
- [runs/](runs/): the table of runs and a record of each run that decided
  something
