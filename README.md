# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout of run 42](doc/layout.png)

**Status: not signed off.** The layout of record is run 42 (commit
178b2da; run record Runs 38 to 42), the first layout with the registered
L2 write choice and the S-stage decision made for each candidate (run
record RTL change for the L2 write choice and the S-stage decision).
Commit d6ada08 adds one step to the trim stage (SLVT drivers for slow
edges); a rebuild from it in a fresh clone gave run 42's stage figures
again and swapped 175 drivers. A sign-off run of run 42's timing checks
(`signoff run signoff/taranaki_ztm.toml --only parasitics,corners,slack,clocks,electrical -j 6`)
gave:

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   16 of 19 items passed (one pin at SS in each mode, 321.9 ps against 320 ps)
    OPEN  slack        61 of 63 items passed (setup/func/SS and setup/mbist/SS, -60.7 ps)
    PASS  corners      14 of 14 items passed
    clocks             not ended: the run was stopped with the timing audit still at work, after about two and a half hours

Setup at SS in func and mbist misses by 60.7 ps over 290 endpoints, and
the latest clock sink is at 398.5 ps against 380 ps. On the rebuild from
commit d6ada08 the electrical check passes 19 of 19 items. The last whole
sign-off run is run 37's (commit 5e23948), which ended
`SIGNOFF FAIL ... 26 passed; failed: clocks; open: slack`. Where the table
names run 37, the figure is from that run and was not measured again on run
42.

Run 35 (commit c78318f) is the last signed-off layout, of the RTL before
the changes for the write rate and the reset cases, with the defects that
the record RTL change for the write rate and three reset cases describes.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist -60.7 ps at SS (290 of 92,783 endpoints, -5.07 ns in all), +36.9 ps at TT, +78.4 ps at FF; shift +2,102 ps at SS | run 42 sign-off timing |
| hold | every mode at SS and FF | sign-off: 5.6 ps at FF, 18.8 ps at SS, 11.1 ps at TT, in every mode | run 42 sign-off timing |
| slew and load | the cells' limits (0.32 ns slew) in every mode and corner | sign-off: slew, capacitance and fanout met, 19 of 19 items, on the rebuild from commit d6ada08, whose trim stage gives the driver of each slow edge its SLVT twin (`signoff run ... --only parasitics,electrical`); run 42 itself had one pin over at SS in every mode (`_129441_/A`, 321.9 ps against 320 ps) | rebuild of run 42 at d6ada08, sign-off electrical |
| placed setup | within 5% of the period (-34 ps) | func and mbist -24.4 ps | run 42 placement |
| clock insertion | at most 380 ps, func, SS | 398.5 ps latest on the extracted wires, 952 sinks over 380 ps (`check-insertion` fails) | run 42 |
| SLVT share | at most 28% of cells | 17.0% of 159,353 cells | run 42, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 216.81 x 303.48 um at 63% with scan flops, die 218.97 x 305.64 um (`check-floorplan` reads the rows as 216.81 x 303.21 um) | run 37; CI at 178b2da |
| port skew | port registers within 5% of the period (34 ps) of the mean clock arrival | not judged by sign-off on run 42 (the clocks check had not ended). A reading of the final database with the flow's extraction, by a script outside the repository, puts all 3,178 port registers within 32.0 ps of the mean at SS and 31.3 ps at FF. Run 37's sign-off: 56.6 ps at SS (618 of 3,167 over) | run 42, flow reading; run 37 sign-off |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.45% (10.1 mV) on VDD, 1.35% on VSS at 249.6 mW (an estimate, the macros' power is typical-only) | run 37 sign-off |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,802 or 2,803 flops, 2 lockup latches; shift simulation through every chain passes on the final netlist | run 37, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,116 of 1,116 detected on the final netlist (372 gates), with `clk` and then `clk_reg` pulsed in capture | run 37, `check-scan-capture` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist | bench `mbist` run; run 37 sign-off (gatesim) |
| sector rate | 100% | 100%; 200 requests in 200 cycles over tiles that share banks (`bank_streams`) | bench `stream` and `bank_streams` runs |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 134,584 placed and 159,353 final in run 42 | runs 01 and 42 |
| coverage | 90% of lines and branches | 100% and 100%, no exclusion | CI at 178b2da |
| mutants | 26 of 30, 14 of 20 in control | both mutant items pass; run 37's sign-off: 27 of 30, 20 of 20 in control, the three survivors explained in `runs/mutant_survivors.rst` | CI at 178b2da; run 37 sign-off |
| equivalence | flow netlist equal to the RTL | routed netlist proved equal, scan held off | CI at 178b2da |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass, about three minutes;
the pipeline model holds the metadata write buffer and the bank hold), the
RTL of every unit at LANES = 8, and the self-checking bench (ten runs, all
pass, about 20 s together on RTL; the resets run also passes in the
four-state simulator).
CI (`.ci/run` with an empty HOME, in a fresh clone) passes all 12 steps at
commit 178b2da, including lock, design, bench, coverage and mutants, the
flow through detailed routing (the routed stage reads -228.7 ps, as listed),
the early check and the equivalence of the routed netlist. The flow runs
from RTL to GDS with three stages on the routed wires (two repair stages
and the clock delay trim).
In the whole sign-off run on run 37: lock, size, placement, structure,
design, grid, bench, coverage, crossings, equiv, rtl, power, lvs,
electrical, parasitics, macros, corners, ir, gatesim, routing, drc,
mutants, goals and the timing audit's exceptions, constrained and sdc
passed, 26 in all. Run 42 has not had a whole sign-off run, nor the
project's own checks other than the insertion delay and the SLVT share.
`make handoff` built the hand-off views from run 37, and their check passed
(14 of 14); they were not built from run 42.

The RTL is frozen from commit 5b4da68. A later RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`.

Eight RTL changes were made after freeze, each with its run record. Review
row B1 is fixed: the register port no longer returns an aborted read's
value for a new read after `rst_reg_n` with clk at 16 ns or slower, and
`make bench-register_sweep` passes (run record RTL change for review row
B1). The L2 write output is gated in 32 slices instead of 8, for review row
L1 (run record RTL change for the L2 write output's clock gates). Another
change, which keeps the waits of the L2 write entry at `write_issue` in
flops of their own, passed the bench and a proof but gave a worse layout
from synthesis on (run 32). It is kept in the history (commit 2635d46) by a
merge that takes none of it.

Four changes follow run 35 (run record RTL change for the write rate and
three reset cases). A metadata write that meets the read of S waits in a
one-entry write buffer, so writes, clears and masked writes keep one
request a cycle over tiles that share banks (review row W1, bench
`bank_streams`). The register port takes a request's fields only at its
launch, so a transfer cut by `rst_reg_n` never writes what the idle inputs
hold (review row B2, bench `register_reset_write`). The TAP updates the
instruction and the MBIST start level on the falling edge of tck, as IEEE
1149.1 asks. MBIST keeps its pass and fail bits through `rst_n` and loads
them only as done rises. Scan capture pulses `clk` and `clk_reg` in
separate tester cycles (integration notes, section Test), which the shift
mode's constraints and the capture check follow.

Two changes follow run 37, for timing only, with every port's behaviour
unchanged in every cycle: the L2 port registers its choice between a queued
write and a drain beat, worked out for each outcome of the two handshakes,
and the S stage judges each of its three candidates in parallel before the
registered selects pick one. The first was proved against the old unit by
k-induction, the second by the equivalence checker against the old RTL.

Open:

- Setup at SS in func and mbist misses by 60.7 ps in sign-off over 290
  endpoints (-77.6 ps in the trim stage's own reading). The worst paths are
  the ROP port registers into `skid_valid` and `prefer_evict` through the
  tracker match, `write_issue` into `l2_wr_data`, the metadata history words
  into the ROP response data, and `l2_wr_ready` into the copies of the L2
  write choice (run record Runs 38 to 42). The rows
  `taranaki_ztm:slack:setup/func/*` and `taranaki_ztm:slack:setup/mbist/*`
  list it.
- The latest clock sink is at 398.5 ps against 380 ps: the flops of the L2
  write queue's entries 1, 2 and 5 and of the response queue's entry 3, under
  their entry gates, in a tree about 25 ps deeper than run 37's
  (`check-insertion` fails, row `check_insertion` in `signoff/pending`).
- Sign-off has not judged the clocks of run 42. Run 37's registers on port
  paths spread up to 56.6 ps from the mean at SS, because the fix stage
  took too few registers for port registers; it now finds them as sign-off
  does and keeps them within 24 ps. The flow's own reading of run 42 puts
  them within 32.0 ps, so the pending list no longer carries a port-skew
  row, and the next whole sign-off run judges it.
- The routed flow stage (`flow_setup_7_route_*` in `signoff/pending`) misses
  by 228.7 ps before the repair stages, which CI does not run; the setup
  repair on global routes keeps none of its changes, since they cost hold
  slack. Each row gives its slack as the first signed figure in ps, and CI's
  stage check fails when the stage is more than 2 ps worse than that figure
  or the row has none.
The flow's stage reports (`flow/report.tcl`) read the constraints before
extraction, so their port budgets count from a register chosen on
unextracted wires. The routed repair and trim stages read the constraints
again after extraction, as sign-off does.

There is one level, so flat timing across a hierarchy does not apply.


## Build and test

You need the machine's installed tools: the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, KLayout, OpenROAD, and the sign-off command `signoff`, which is
the project's sign-off. The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), unit tests, the flow at full size through detailed routing, the stage check (slack, router violations, unrouted nets, open supply pins), the floorplan and scan check, the early constraint check and the equivalence check |
| `make bench` | the ten bench runs in Verilator |
| `make bench-NAME` | one bench run, also `register_sweep`, which is outside `make bench` |
| `make model` | the two Murphi protocol models (outside CI, about three minutes, about 6 GB) |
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
