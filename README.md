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

**Status: not signed off.** The RTL, its bench, the protocol models and the flow exist at full size, and
the flow reaches a routed layout, but setup timing is not met and the
sign-off command has not been run on a routed layout. The figures below come
from runs 07 and 08 (`runs/`) and from CI trials of commits 5d158cd and
124e383.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | placed WNS -58.2 ps (func, mbist), +2,137 ps (shift); routed -323.6 ps on global-route estimates | run 08 placed (f02e559), run 07 routed (afcd003) |
| clock insertion | at most 380 ps, func, SS | flops 318.8 to 353.4 ps, macros 333.7 to 354.7 ps, after the tree with placement wires; 662 ps on the routed run 07 | run 08, `check-insertion` on run 07 |
| SLVT share | at most 28% of cells | 12.8% placed; 23.3% routed | runs 08 and 07 |
| floorplan | 1:1.4, 63% starting utilization | core 215.57 x 301.86 um at 63% with scan flops | run 08 |
| static IR drop | at most 2.4% at the workload's power | 1.33% by the flow's own estimate at a default activity; sign-off ir not run | run 08 |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,748 or 2,749 flops, 4 lockup latches; shift simulation passes on run 07's netlist | run 08, `check-scan-shift` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles on RTL; not yet simulated on a final netlist | bench `mbist` run |
| sector rate | 100% | 100% | bench `stream` run |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; 109,244 synthesized and 132,011 placed at LANES = 8 | runs 01 and 08 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI trial of 5d158cd, and the bench's own run |
| equivalence | flow netlist equal to the RTL | placed netlist proved equal, scan held off, in 24 s | CI trial of 124e383 |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass), the RTL of every unit at
LANES = 8, the self-checking bench (eight runs, all pass, also in the
four-state simulator), sign-off's lock, design, bench and mutant checks,
the constraints of all three modes (sign-off's early sdc, constrained and
exceptions checks pass on the placed layout), the equivalence of the placed
netlist with the RTL, the crossing entries (sign-off's crossings check
passes on run 07's routed netlist), the flow through every stage to GDS in
run 07, the floorplan and scan check,
the hand-off views (`make handoff`), and the project's own checks for
insertion delay, SLVT share and scan shift.

Open, each listed in `signoff/pending` where a check runs in CI:

- Setup at SS: placement misses by 58 to 67 ps in func and mbist (-66.6 ps
  in the CI trial of 124e383, which has the later merge-unit change), and routing
  loses a further 80 to 260 ps; the worst paths are the L2 read ready into
  the write output's clock gate, the decoder lanes, the merge unit and the
  S-stage advance (runs 07 and 08).
- Routing congestion at the pin edge of staging column B (142% on the
  global route in run 08); run 08's detailed routing stopped with 370
  violations there, so its routed figures are missing.
- The whole `signoff run` has not been made on a routed layout, so timing
  at the FF corner with extracted parasitics, electrical limits, power, IR,
  DRC, LVS and gate-level simulation are unchecked.
- Sign-off's structure check found the RTL's scan_out drivers left beside
  the chains' own in run 07; the stitch now removes them, which no routed
  run has shown yet.
- Coverage is not yet measured, since the RTL is not frozen.
- No scan capture test shows that faults on clock-gate enables are
  detectable (review row C4).

There is one level, so flat timing across a hierarchy does not apply.

## Build and test

You need the machine's installed tools: the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, KLayout, OpenROAD, and the sign-off command `signoff`, which is
the project's sign-off. The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, mutants), unit tests, the flow at full size through placement, the stage slack check, the floorplan and scan check, the early constraint check and the equivalence check |
| `make bench` | the eight bench runs in Verilator |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make synth floorplan grid scan place cts route eco finish` | the layout flow, one stage at a time, each redone when its inputs' content changes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run signoff/taranaki_ztm.toml` and the project's own checks |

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
