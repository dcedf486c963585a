# Taranaki-ZTM

Taranaki-ZTM is the depth-stencil fast-clear and tile-state manager of one
GPU memory slice. It sits between the slice's ROP (west) and its L2 slice
(east), keeps an 8-bit state for each of 16,384 8x8 tiles in 16 metadata
SRAMs, answers reads of cleared tiles itself, expands compressed and cleared
tiles through a decoder and a 16 KB staging buffer of 8 SRAMs when they are
partly written or evicted, and passes all other traffic to the L2 in a
coherent order. It is one flat block in ASAP7 at 1.47 GHz, with MBIST on all
24 macros, an IEEE 1149.1 TAP and 16 scan chains.

![layout of run 37](doc/layout.png)

**Status: not signed off.** The layout of record is run 37 (run record
Runs 36 and 37): the first layout of the metadata write buffer and the
three reset fixes, from synthesis on. It misses setup at SS in func and
mbist by 64.2 ps, its latest clock sink is 1.9 ps over the insertion
limit, and the clocks of its port registers spread beyond sign-off's
window. The whole sign-off run
(`make signoff SIGNOFF_FLAGS="--record -j 6"`, on the tree of commit
5e23948) ended:

    SIGNOFF FAIL taranaki_ztm (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack is open on the two setup rows listed before the run. The clocks check
fails on port skew: the registers on port paths spread up to 56.6 ps from
the mean clock arrival at SS (`l2_wr_data[533]`), against sign-off's
34 ps, and 618 of 3,167 lie outside it.
The figures below come from that run unless the table names another.

Run 35 (commit c78318f) is the last signed-off layout, of the RTL before
these changes, with the defects that the record RTL change for the write
rate and three reset cases describes.

## Targets and results

| target | required | measured | from |
|---|---|---|---|
| clk setup | 680 ps at SS, 0.63 V, 100 C, every mode at SS and FF | sign-off: func and mbist -64.2 ps at SS (284 of 92,761 endpoints, -3.67 ns in all), +24.5 ps at TT, +27.2 ps at FF; shift +2,114 ps at SS | run 37 sign-off |
| hold | every mode at SS and FF | sign-off: 10.2 ps at FF, 25.8 ps at SS, 15.8 ps at TT, in every mode | run 37 sign-off |
| slew and load | the cells' limits (0.32 ns slew) in every mode and corner | sign-off: slew, capacitance and fanout met, 19 of 19 items | run 37 sign-off |
| placed setup | within 5% of the period (-34 ps) | func and mbist -10.4 ps | run 37 placement |
| clock insertion | at most 380 ps, func, SS | 381.9 ps latest on the extracted wires, 9 sinks over 380 ps (`check-insertion` fails) | run 37 |
| SLVT share | at most 28% of cells | 17.1% of 156,125 cells | run 37, `check-slvt` |
| floorplan | 1:1.4, 63% starting utilization | core 216.81 x 303.48 um at 63% with scan flops, die 218.97 x 305.64 um (`check-floorplan` reads the rows as 216.81 x 303.21 um) | run 37 |
| port skew | port registers within 5% of the period (34 ps) of the mean clock arrival | sign-off: 56.6 ps at SS (`l2_wr_data[533]`, 618 of 3,167 over), 47.0 ps at TT, 42.4 ps at FF | run 37 sign-off |
| static IR drop | at most 2.4% at the workload's power | sign-off: 1.45% (10.1 mV) on VDD, 1.35% on VSS at 249.6 mW (an estimate, the macros' power is typical-only) | run 37 sign-off |
| scan | 16 chains within one flop, lockup latches at clock changes | 16 chains of 2,802 or 2,803 flops, 2 lockup latches; shift simulation through every chain passes on the final netlist | run 37, `check-scan-shift` |
| scan capture | faults on clock-gate enables detectable | 1,116 of 1,116 detected on the final netlist (372 gates), with `clk` and then `clk_reg` pulsed in capture | run 37, `check-scan-capture` |
| MBIST | all 24 macros, under 20,000 cycles, read through the TAP | 3,044 cycles; passes in sign-off's simulation of the final netlist | bench `mbist` run; run 37 sign-off (gatesim) |
| sector rate | 100% | 100%; 200 requests in 200 cycles over tiles that share banks (`bank_streams`) | bench `stream` and `bank_streams` runs |
| cleared read latency | at most 6 cycles | 5 | bench `latency` run |
| cells | about 80,000 placed | 134,600 synthesized at LANES = 32; at LANES = 8, 110,509 synthesized, 132,590 placed, 156,125 final | runs 01 and 37 |
| coverage | 90% of lines and branches | 100% and 100% (1,570 lines, 664 branches), no exclusion | run 37 sign-off; CI at aec0c27 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 in control; the three survivors are explained in `runs/mutant_survivors.rst` | run 37 sign-off; CI at aec0c27 |
| equivalence | flow netlist equal to the RTL | routed netlist proved equal, scan held off; sign-off equiv passes | run 37 sign-off, CI at aec0c27 |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
two Murphi protocol models (`make model`, both pass, about three minutes;
the pipeline model holds the metadata write buffer and the bank hold), the
RTL of every unit at LANES = 8, and the self-checking bench (ten runs, all
pass, about 20 s together on RTL; the resets run also passes in the
four-state simulator).
In the whole sign-off run on run 37: lock, size, placement, structure,
design, grid, bench, coverage, crossings, equiv, rtl, power, lvs,
electrical, parasitics, macros, corners, ir, gatesim, routing, drc,
mutants, goals and the timing audit's exceptions, constrained and sdc pass,
26 in all. Slack is open and clocks fails (below). Frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (no frozen
database, no antenna rules in the kit, no rebuilt view, one level).
The project's own checks on run 37: scan shift through every chain, scan
capture (1,116 of 1,116 clock-gate enable faults detected), the floorplan
and scan targets and the check's own failing inputs, the BIST select
paths, the SLVT share and the four-state reset run pass; the insertion
delay check fails (below). `make signoff` ran them after the sign-off
command, with `signoff-own: 7 passed, 1 failed`.
`make handoff` builds the hand-off views (GDS, LEF, Liberty at each
corner, netlist, SPEF, SDC of each mode and the scan chain definition)
from run 37, and their check passes (14 of 14).
CI (`.ci/run` with an empty HOME, in a fresh clone) passes all 12 steps at
commit aec0c27, including lock, design, bench, coverage and mutants, the
flow through detailed routing (the routed stage reads -295.3 ps, as listed),
the early check and the equivalence of the routed netlist. The flow runs
from RTL to GDS with three stages on the routed wires (two repair stages
and the clock delay trim).

The RTL is frozen from commit 5b4da68. A later RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`.

Six RTL changes were made after freeze, each with its run record. Review
row B1 is fixed: the register port no longer returns an aborted read's
value for a new read after `rst_reg_n` with clk at 16 ns or slower, and
`make bench-register_sweep` passes (run record RTL change for review row
B1). The L2 write output is gated in 32 slices instead of 8, for review row
L1 (run record RTL change for the L2 write output's clock gates). Run 18 is
the first layout with both. Another change, which keeps the waits of the
L2 write entry at `write_issue` in flops of their own, passed the bench and
a proof but gave a worse layout from synthesis on (run 32). It is kept in
the history (commit 2635d46) by a merge that takes none of it.

Four changes follow run 35 (run record RTL change for the write rate and
three reset cases), and run 37 is the first layout with them. A metadata
write that meets the read of S waits in a one-entry write buffer, so
writes, clears and masked writes keep one request a cycle over tiles that
share banks (review row W1, bench `bank_streams`). The register port takes
a request's fields only at its launch, so a transfer cut by `rst_reg_n`
never writes what the idle inputs hold (review row B2, bench
`register_reset_write`, now in sign-off's list). The TAP updates the
instruction and the MBIST start level on the falling edge of tck, as IEEE
1149.1 asks, so a start level written while `rst_n` holds the clk domain in
reset never starts a run. MBIST keeps its pass and fail bits through
`rst_n` and loads them only as done rises, so MBIST_STATUS never shows done
without pass after a passing run. Scan capture pulses `clk` and `clk_reg`
in separate tester cycles (integration notes, section Test), which the
shift mode's constraints and the capture check follow.

Open:

- Setup at SS in func and mbist misses by 64.2 ps in sign-off, over 284
  endpoints (the trim stage's own reading is -74.8 ps). The worst paths are
  a decoder lane's adder, `write_issue` into `l2_wr_data` (435 endpoints in
  the trim stage's reading), the ROP request registers into the skid buffer
  through the tracker match, and the L2 readies into the write queue. The
  placement reads -10.4 ps, and the routed stage -295.3 ps before the repair
  stages, which were tuned on run 18's placement and do not close this one
  (run record Runs 36 and 37). The rows `taranaki_ztm:slack:setup/func/*`
  and `taranaki_ztm:slack:setup/mbist/*` list it.
- The clocks of the registers on port paths spread up to 56.6 ps from their
  mean at SS (`l2_wr_data[533]` at 349.6 ps against 293.0 ps), against
  sign-off's 34 ps, with 618 of 3,167 outside it, and 47.0 and 42.4 ps at TT
  and FF. Most of them are the L2 write data registers, whose clocks the
  routed repair and trim stages delay for setup (rows
  `taranaki_ztm:clocks:port_skew/*`).
- The latest clock sink is at 381.9 ps against 380 ps (9 flops of the L2
  write queue's entry 7, under the skew buffers that the repair stages add),
  and `check-insertion` fails (row `check_insertion` in `signoff/pending`).
- The routed flow stage (`flow_setup_7_route_*` in `signoff/pending`) misses
  by 295.3 ps before the repair stages, which CI does not run. Each row gives
  its slack as the first signed figure in ps, and CI's stage check fails when
  the stage is more than 2 ps worse than that figure or the row has none.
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
