# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout](doc/layout.png)

**Status: not signed off.** The whole sign-off command was run on the
routed layout of run 11 (commit d6a039a, `runs/run11_first_whole_signoff.rst`).
It misses on setup at SS by 40.5 ps and on slew at six pins, and every miss
is listed in `signoff/pending`. Every check but the timing audit (clocks,
sdc, constrained, exceptions) ended; the audit needs about two hours on
this design and was stopped with the machine, so the run has no verdict and
no row in `runs/signoff.csv` yet. Runs 12 and 13 tried fixes for the setup,
slew and insertion misses and came out worse after routing
(`runs/run12_13_closing_attempts.rst`), so the flow is run 11's again and
the figures below come from run 11 unless the table names another.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist -40.5 ps at SS (15 endpoints, -0.25 ns), met at TT and FF; shift met | run 11 sign-off |
| hold | every mode at SS and FF | sign-off: met in every mode and corner | run 11 sign-off |
| placed setup | within 5% of the period (-34 ps) | func and mbist -3.0 ps, shift +2,159 ps | run 11 placement |
| clock insertion | at most 380 ps, func, SS | 308.4 to 381.5 ps on the extracted wires (`check-insertion` fails by 1.5 ps) | run 11 |
| SLVT share | at most 28% of cells | 15.9% of 150,135 cells | run 11, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 216.38 x 302.94 um at 63% with scan flops, die 218.54 x 305.10 um | run 11 |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.40% on VDD, 1.35% on VSS (an estimate, the macros' power is typical-only) | run 11 sign-off |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,792 or 2,793 flops, 2 lockup latches; shift simulation through every chain passes on the final netlist | run 11, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,044 of 1,044 detected on the final netlist | run 11's final netlist, `check-scan-capture` at commit e51ba5d |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist | run 11 sign-off (gatesim) |
| sector rate | 100% | 100% | bench `stream` run |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 109,626 synthesized, 131,373 placed, 150,135 final | runs 01 and 11 |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | run 11 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20; the four survivors and the second draw's are explained in `runs/mutant_survivors.rst` | sign-off function check of ab39ceb |
| equivalence | flow netlist equal to the RTL | routed netlist proved equal, scan held off, in 26 s; sign-off equiv and rtl pass | run 11 |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass), the RTL of every unit at
LANES = 8, the self-checking bench (eight runs, all pass; the resets run also
passes in the four-state simulator), and in sign-off on run 11: lock, design,
bench, coverage, gatesim (the bench on the synthesized and final netlists,
MBIST included), size, equiv, rtl, structure, crossings, placement, macros,
grid, power, ir, routing, drc, lvs, mutants, parasitics and corners. The flow runs from RTL to GDS
with a repair stage on the routed wires, and CI runs it through detailed
routing. The own checks for scan shift, the floorplan, the BIST select paths,
the SLVT share and the four-state reset run pass on run 11, and the scan
capture check detects every clock-gate enable fault of run 11's final
netlist.

The RTL is frozen from commit 5b4da68. A later RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`.

Open, each listed in `signoff/pending`:

- Setup at SS in func and mbist: -40.5 ps on `l2_wr_ready` into the L2
  write slice gates, whose clocks come early after the tree (review row L1).
- Slew at six pins (two port buffers of `l2_ret_data` placed far from their
  pins and four scan inputs on long wires), 0.338 to 0.394 ns against
  0.32 ns. The routed repair stage repairs timing only, not slew.
- Insertion delay 381.5 ps against 380 ps on the extracted wires.
- The routed flow stages (`flow_setup_7_route_*`) miss by 150.8 ps before
  the repair stage, which CI does not run.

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
| `make synth floorplan grid scan place cts route eco finish` | the layout flow, one stage at a time, each redone when its inputs' content changes |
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
