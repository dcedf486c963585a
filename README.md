# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout of run 35](doc/layout.png)

**Status: signed off.** The layout of record is run 35 (commit c78318f, run
record Run 35): the RTL of that commit, run 18's placement, clock tree and
routes, the two routed repair stages and a trim stage that gives 17 clock
skew buffers a slower threshold voltage and the port buffer of
`l2_wr_ready` a stronger drive. The whole sign-off run
(`make signoff SIGNOFF_FLAGS="--record -j 6"`, started at c78318f)
ended:

    SIGNOFF PASS taranaki_ztm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met in every mode and corner, by 0.4 ps at SS in func and mbist
(`write_issue` into `l2_wr_data[533]`), and the registers on port paths
lie within 33.9 ps of the mean clock arrival, against sign-off's 34 ps.
The project's own checks all pass on run 35. The figures below
come from that run unless the table names another.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist +0.4 ps at SS, +68.4 ps at TT, +78.7 ps at FF; shift +2,111 ps at SS | run 35 sign-off |
| hold | every mode at SS and FF | sign-off: 4.8 ps at FF, 15.2 ps at SS, 15.7 ps at TT, in every mode | run 35 sign-off |
| slew and load | the cells' limits (0.32 ns slew) in every mode and corner | sign-off: slew, capacitance and fanout met, 19 of 19 items | run 35 sign-off |
| placed setup | within 5% of the period (-34 ps) | func and mbist -3.0 ps, shift +2,159 ps | run 11 placement |
| clock insertion | at most 380 ps, func, SS | 375.5 ps latest on the extracted wires (`check-insertion` passes) | run 35 |
| SLVT share | at most 28% of cells | 15.7% of 147,962 cells | run 35, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 216.38 x 302.94 um at 63% with scan flops, die 218.54 x 305.10 um (`check-floorplan` reads the rows as 216.38 x 302.67 um) | runs 11 to 35 |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.42% (9.92 mV) at 246.6 mW (an estimate, the macros' power is typical-only) | run 35 sign-off |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,792 or 2,793 flops, 4 lockup latches; shift simulation through every chain passes on the final netlist | run 35, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,116 of 1,116 detected on the final netlist (372 gates) | run 35, `check-scan-capture` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist | run 35 sign-off (gatesim) |
| sector rate | 100% | 100% | bench `stream` run |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 109,152 synthesized, 147,962 final (run 11: 131,373 placed) | runs 01, 11 and 35 |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | run 35 sign-off; CI at c78318f |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20, the same four survivors as in run 30; with `--seed 2`, 28 of 30, 19 of 20 (at 128c44d); every survivor is explained in `runs/mutant_survivors.rst` | run 35 sign-off; CI at c78318f |
| equivalence | flow netlist equal to the RTL | routed netlist proved equal, scan held off; sign-off equiv passes | run 35 sign-off, CI at c78318f |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass), the RTL of every unit at
LANES = 8, and the self-checking bench (nine runs, all pass, 15.2 s together
on RTL; the resets run also passes in the four-state simulator).
In the whole sign-off run on run 35: lock, size, placement, structure,
design, grid, bench, coverage, crossings, rtl, equiv, lvs, macros, gatesim,
power, parasitics, electrical, slack, corners, ir, drc, routing, mutants,
the timing audit (exceptions, clocks, constrained, sdc) and goals, 28 in
all. Frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (no frozen database, no antenna rules in the kit, no rebuilt view,
one level).
The project's own checks (`make signoff-own`) all pass on run 35: scan
shift through every chain, scan capture (1,116 of 1,116 clock-gate enable
faults detected), the floorplan and scan targets, the BIST select paths,
insertion delay, the SLVT share and the four-state reset run.
`make handoff` builds the hand-off views (GDS, LEF, Liberty at each
corner, netlist, SPEF, SDC of each mode and the scan chain definition)
from run 35, and their check passes.
CI (`.ci/run` with an empty HOME) passes all 12 steps at commit c78318f,
including lock, design, bench, coverage and mutants. The flow runs from
RTL to GDS with three stages on the routed wires (two repair stages and
the clock delay trim), and CI runs it through detailed routing.

The RTL is frozen from commit 5b4da68. A later RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`.

Two RTL changes were made after freeze, each with its run record. Review
row B1 is fixed: the register port no longer returns an aborted read's
value for a new read after `rst_reg_n` with clk at 16 ns or slower, and
`make bench-register_sweep` passes (run record RTL change for review row
B1). The L2 write output is gated in 32 slices instead of 8, for review row
L1 (run record RTL change for the L2 write output's clock gates). Run 18 is
the first layout with both. A third change, which keeps the waits of the
L2 write entry at `write_issue` in flops of their own, passed the bench and
a proof but gave a worse layout from synthesis on (run 32). It is kept in
the history (commit 2635d46) by a merge that takes none of it.

The RTL has changed since run 35, and no layout has been run on it yet.
Review row B2 is fixed: the register port takes a request's fields only at
its launch, so a transfer cut by `rst_reg_n` never writes what the idle
inputs hold, and `make bench-register_reset_write` passes. The TAP updates
the instruction and the MBIST start level on the falling edge of tck, as
IEEE 1149.1 asks, so a start level written while `rst_n` holds the clk
domain in reset never starts a run. MBIST keeps its pass and fail bits
through `rst_n` and a new start and loads them only as done rises, so
MBIST_STATUS never shows done without pass after a passing run.

Open:

- Setup at SS in func and mbist is met by only 0.4 ps (`write_issue` into
  `l2_wr_data[533]`), and the trim stage's own reading ends at -1.2 ps.
  The port registers' clocks use 33.9 of the 34 ps that sign-off allows
  about the mean (`l2_wr_data[25]`, already so in run 33), so the trim
  stage keeps the flops that it delays within 32 ps.
- The routed flow stage (`flow_setup_7_route_*`, `flow_hold_7_route_*` in
  `signoff/pending`) misses by 56.8 ps in setup and 10.8 ps in hold before
  the repair stages, which CI does not run. Each row gives its slack as the
  first signed figure in ps, and CI's stage check fails when the stage is
  more than 2 ps worse than that figure or the row has none.

The flow's stage reports (`flow/report.tcl`) read the constraints before
extraction, so their port budgets count from a register chosen on
unextracted wires. On run 25's database the report read -26.8 ps where
the fix stage read -18.6 ps. The routed repair and trim stages read the
constraints again after extraction, as sign-off does.

There is one level, so flat timing across a hierarchy does not apply.

## Build and test

You need the machine's installed tools: the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, KLayout, OpenROAD, and the sign-off command `signoff`, which is
the project's sign-off. The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), unit tests, the flow at full size through detailed routing, the stage check (slack, router violations, unrouted nets, open supply pins), the floorplan and scan check, the early constraint check and the equivalence check |
| `make bench` | the nine bench runs in Verilator |
| `make bench-NAME` | one bench run, also `register_sweep`, which is outside `make bench` |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make synth floorplan grid scan place cts route eco fix trim finish` | the layout flow, one stage at a time, each redone when its inputs' content changes |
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
