# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout of run 47](doc/layout.png)

**Status: signed off.** Run 47, a clean build of commit cd07046 in a fresh
clone (`make signoff SIGNOFF_FLAGS=--record`, run record Run 47), gives
SIGNOFF PASS, and the project's own checks that `make signoff` runs after
it pass 8 of 8:

    SIGNOFF PASS taranaki_ztm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff-own: 8 passed, 0 failed

The lock check has nothing to compare in a clone with no lock folder
beside it, and `signoff lock` in the working checkout reads LOCK PASS. The
kit has no antenna rules, and the configuration freezes nothing and lists
no rebuilt view, hardened block or planted fault. `runs/signoff.csv` holds
the run's figures. The release bars (`signoff run --release`) have not
been run. Setup at SS holds by 0.4 ps, so a flow change that moves the L2
write ready paths can miss again.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist +0.4 ps at SS (`l2_wr_ready` into `u_l2_port.write_count[3]`), +82.2 ps at TT, +91.8 ps at FF; shift +2,120 ps at SS | run 47 sign-off |
| hold | every mode at SS and FF | sign-off: +10.3 ps, the worst over every mode and corner (func at FF); func +18.2 ps at SS and +16.1 ps at TT | run 47 sign-off |
| slew and load | the cells' limits (0.32 ns slew) in every mode and corner | sign-off: slew, capacitance and fanout met, 19 of 19 items; worst slew 0.303 ns at SS | run 47 sign-off |
| clock slew | sign-off's bar for sharp edges (60 ps) at every clock pin | 39.4 ps worst of 44,899 clock pins at TT | run 47 sign-off, clocks check |
| placed setup | within 5% of the period (-34 ps) | func and mbist +6.6 ps | run 47 placement |
| clock insertion | at most 380 ps, func, SS | 341.4 ps latest, on the flow's extracted wires (`check-insertion`) | run 47, `make signoff` |
| port skew | port registers within 5% of the period (34 ps) of the mean clock arrival | sign-off: 20.7 ps at SS, 17.3 ps at TT, 15.1 ps at FF, 0 of 3,179 clk port registers over, in every mode | run 47 sign-off, clocks check |
| SLVT share | at most 28% of cells | 14.5% of 150,647 cells | run 47, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 218.05 x 305.37 um at 63% with scan flops, die 220.21 x 307.53 um (`check-floorplan` reads the rows as 218.05 x 305.10 um, 66.0% used after placement) | run 47, floorplan stage and `check-floorplan` |
| routing layers | signals on M1 to M7, M8 and M9 for power | 0 signal nets above M7, 0 supply nets above M9; 0 opens, 0 shorts and 0 rule violations over 155,436 signal nets | run 47 sign-off, routing check |
| DRC and LVS | no class of error beyond a stock block's | drc 3 of 3 items: the GDS is the database's, and and the kit's deck (258 rules, on the 143 of 713 windows that sign-off drew) left its 308,194 markers in 17 rules that stock blocks break too, which are not judged; lvs 7 of 7 items, the GDS's metal traced to the cells' pins (the kit has no LVS deck, so no device was extracted) | run 47 sign-off |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.39% (9.7 mV) on VDD, 1.40% (9.8 mV) on VSS at 247.3 mW, an estimate, since the macros' power is typical-only | run 47 sign-off |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,802 or 2,803 flops, 2 lockup latches; the shift simulation through every chain passes on the final netlist | run 47, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,812 of 1,812 faults detected on the final netlist (604 gates, enable stuck at 0 and 1, test enable stuck at 0), with `clk` and then `clk_reg` pulsed in capture | run 47, `check-scan-capture` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist (gatesim, 20 of 20 items) | bench `mbist` run; run 47 sign-off |
| sector rate | 100% | 100%; 200 requests in 200 cycles over tiles that share banks (`bank_streams`) | bench `stream` and `bank_streams` runs; run 47 sign-off, goals check |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run; run 47 sign-off, goals check |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 112,362 synthesized, 133,359 placed and 150,647 final | runs 01 and 47 |
| coverage | 90% of lines and branches | 100% of 1,613 lines and 100% of 680 branches, no exclusion | run 47 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, and 20 of 20 in control, the survivors answered in `runs/mutant_survivors.rst` | run 47 sign-off |
| equivalence | flow netlist equal to the RTL | final netlist proved equal to the synthesized netlist and to the RTL (1,736 outputs, 44,897 registers, 2,808 macro inputs), scan held off | run 47 sign-off |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass, about three minutes;
the pipeline model holds the metadata write buffer and the bank hold), the
RTL of every unit at LANES = 8, and the self-checking bench (ten runs, all
pass, about 20 s together on RTL; the resets run also passes in the
four-state simulator).
CI (`.ci/run` with an empty HOME, in a fresh clone) passes all 12 steps at
commit 5f0ab27 in about 30 minutes, including lock, design, bench, coverage and
mutants, the flow through detailed routing (the routed stage reads
-25.3 ps, as listed), the early check and the equivalence of the routed
netlist. The flow runs from RTL to GDS
with three stages on the routed wires (two repair stages and the clock
delay trim).
Sign-off is closed: run 47's whole run gives SIGNOFF PASS at commit
cd07046, and the project's own checks (`make signoff-own`: four-state
resets, floorplan and its failing cases, macro select paths, scan shift,
scan capture, insertion delay, SLVT share) pass 8 of 8 in the same
`make signoff`. `make handoff` built the hand-off views from run 47's
database, and their check passed (14 of 14).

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

- The release bars (`signoff run --release`) have not been run.
- The routed flow stage (`flow_setup_7_route_*` in `signoff/pending`) misses
  by 25.3 ps before the repair stages, which CI does not run. Each row gives
  its slack as the first signed figure in ps, and CI's stage check fails
  when the stage is more than 2 ps worse than that figure or the row has
  none.
- The flow's own reading of run 47's final database puts endpoints under
  zero, by up to 6.4 ps and by 8.7 ps in all, which sign-off reads as met.
  The flow's stage reports (`flow/report.tcl`) read the constraints before extraction,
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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run signoff/taranaki_ztm.toml` and the project's own checks (4 h 26 min in run 47 on 15 cores and 47 GB: 30 min of flow, 3 h 41 min of sign-off, then the own checks) |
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
