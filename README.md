# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout of run 46](doc/layout.png)

**Status: not signed off.** The layout of record is run 46 (commit 833b7cf;
run records Run 44, Run 45 and Run 46). Its flow differs from run 45's only
in the trim stage, which gives two L2 write slice gates the plain ICGx5. The
last whole sign-off run judged run 45, from a clean build in a fresh clone
at commit c014923 (`make signoff SIGNOFF_FLAGS=--record`). Its clocks
check, and the checks that follow it, had not ended when this README was
written, four hours into the run, so the run has no verdict here and
`runs/signoff.csv` still holds run 37's record. The checks that had ended:

    PASS  size, design, placement, structure, grid, crossings, lvs, equiv,
          coverage, power, bench, rtl, macros, electrical, parasitics,
          corners, ir, routing, gatesim, drc, mutants (21 checks, every
          item passed)
    N/A   lock (the clone has no lock folder beside it), rebuilt, frozen, antenna
    FAIL  slack        61 of 63 items passed
          fail setup/func/SS: -0.000726 ns (at least 0), l2_wr_ready to u_l2_port.gen_write_slice[18].u_slice_gate.u_icg/ENA; 1 of 93012 endpoints miss
          fail setup/mbist/SS: the same endpoint

Among them, the one miss is setup at SS in func and mbist, by 0.7 ps at one
endpoint, the enable of the L2 write slice 18 gate from `l2_wr_ready`. On
run 46, sign-off's slack check passes 63 of 63 items (setup +0.4 ps at SS,
hold +10.3 ps at FF) and its electrical check passes 19 of 19 items. Run 46
has had no whole sign-off run, so the routing, DRC, LVS, IR, gate-level
and mutant results above are run 45's, and the clocks check (insertion delay
and port skew) has not been judged on either run. Where the table
names run 37 or 42, the figure was not measured again on runs 45 and 46.

Run 35 (commit c78318f) is the last signed-off layout, of the RTL before
the changes for the write rate and the reset cases, with the defects that
the record RTL change for the write rate and three reset cases describes.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist +0.4 ps at SS, +82.2 ps at TT, +91.8 ps at FF; shift +2,120 ps at SS. Run 45: -0.7 ps at SS on one endpoint | run 46 sign-off slack check; run 45 whole sign-off |
| hold | every mode at SS and FF | sign-off: +10.3 ps, the worst over every mode and corner (func at FF); func +18.2 ps at SS and +16.1 ps at TT | run 46 sign-off slack check |
| slew and load | the cells' limits (0.32 ns slew) in every mode and corner | sign-off: slew, capacitance and fanout met, 19 of 19 items, in run 45, and in run 46 (`signoff run ... --only electrical`) | runs 45 and 46, sign-off |
| placed setup | within 5% of the period (-34 ps) | func and mbist +6.6 ps | run 45 placement |
| clock insertion | at most 380 ps, func, SS | 341.4 ps latest on the flow's extracted wires (`check-insertion`); sign-off's clocks check on run 45 had not ended when this was written | runs 45 and 46 |
| SLVT share | at most 28% of cells | 14.5% of 150,647 cells | run 46, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 218.05 x 305.37 um at 63% with scan flops, die 220.21 x 307.53 um (`check-floorplan` reads the rows as 218.05 x 305.10 um, 66.0% used after placement) | run 46, floorplan stage and `check-floorplan` |
| port skew | port registers within 5% of the period (34 ps) of the mean clock arrival | not judged: sign-off's clocks check on run 45 had not ended when this was written. The fix and trim stages hold the port registers within 24 and 26 ps of the mean on the flow's extraction. Run 37's sign-off: 56.6 ps at SS (618 of 3,167 over), before the fix stage found port registers as sign-off does | run 45 whole sign-off |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.39% (9.7 mV) on VDD, 1.40% (9.8 mV) on VSS, an estimate, since the macros' power is typical-only | run 45 whole sign-off |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,802 or 2,803 flops, 2 lockup latches; the shift simulation through every chain passes on the final netlist | run 46, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,812 of 1,812 faults detected on the final netlist (604 gates, enable stuck at 0 and 1, test enable stuck at 0), with `clk` and then `clk_reg` pulsed in capture | run 46, `check-scan-capture` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist (gatesim, 20 of 20 items) | bench `mbist` run; run 45 whole sign-off (gatesim) |
| sector rate | 100% | 100%; 200 requests in 200 cycles over tiles that share banks (`bank_streams`) | bench `stream` and `bank_streams` runs |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 112,362 synthesized, 133,359 placed and 150,647 final in run 46 | runs 01, 45 and 46 |
| coverage | 90% of lines and branches | 100% of 1,613 lines and 100% of 680 branches, no exclusion; the coverage check passes 3 of 3 items in run 45's sign-off | CI at 5310041; run 45 whole sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20 in control in CI, the survivors answered in `runs/mutant_survivors.rst`; the mutants check passes 2 of 2 items in run 45's sign-off | CI at 5310041; run 45 whole sign-off |
| equivalence | flow netlist equal to the RTL | routed netlist proved equal, scan held off; sign-off's equiv check passes 6 of 6 items | CI at 5310041; run 45 whole sign-off |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass, about three minutes;
the pipeline model holds the metadata write buffer and the bank hold), the
RTL of every unit at LANES = 8, and the self-checking bench (ten runs, all
pass, about 20 s together on RTL; the resets run also passes in the
four-state simulator).
CI (`.ci/run` with an empty HOME, in a fresh clone) passes all 12 steps at
commit 5310041, including lock, design, bench, coverage and mutants, the
flow through detailed routing (the routed stage reads -25.3 ps, as listed),
the early check and the equivalence of the routed netlist. The commits
after it change the trim stage, which CI does not run, and documents. The
flow runs from RTL to GDS with three stages on the routed wires (two repair
stages and the clock delay trim).
In run 45's whole sign-off run, 21 checks had passed when this was written
(listed above), and lock, rebuilt, frozen and antenna had nothing to judge.
`signoff lock` in the working checkout reads LOCK PASS. On run 46 the
project's own checks (`make signoff-own`: four-state resets, floorplan and
its failing cases, macro select paths, scan shift, scan capture, insertion
delay, SLVT share) pass 8 of 8. `make handoff` built the hand-off views from
run 46, and their check passed (14 of 14).

The RTL is frozen from commit 5b4da68. A later RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`.

Nine RTL changes were made after freeze, each with its run record. Review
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

One change follows run 42, for the clock tree only: each entry of the ROP
request queue, the response queue and the L2 write queue has one clock gate
for each band of eight byte lanes instead of one for the whole entry, with
the enables unchanged (run record Run 44). The bench passes its ten runs on
it, and the placed netlist is proved equal to the RTL.

Open:

- Run 46, whose flow closes setup in sign-off's slack check, has not had a
  whole sign-off run. Run 45's whole run failed the slack check, by 0.7 ps
  at one endpoint, and its clocks check had not ended when this was written.
  The next whole run, on run 46, decides the clocks check (insertion delay
  and port skew).
- The routed flow stage (`flow_setup_7_route_*` in `signoff/pending`) misses
  by 25.3 ps before the repair stages, which CI does not run. Each row gives
  its slack as the first signed figure in ps, and CI's stage check fails
  when the stage is more than 2 ps worse than that figure or the row has
  none.
- The flow's own reading of run 46's final database puts three endpoints
  under zero, by up to 6.4 ps, which sign-off reads as met. The flow's
  stage reports (`flow/report.tcl`) read the constraints before extraction,
  so their port budgets count from a register chosen on unextracted wires.
  The routed repair and trim stages read the constraints again after
  extraction, as sign-off does.
- Some bits of `l2_evict_tile` reach their port buffers through a repair
  buffer or an inverter pair that timing-driven global placement adds before
  the placement stage stands the port buffers at their pins. Their paths
  meet timing.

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
