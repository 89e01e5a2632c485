# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout of run 10](runs/run10_routed.png)

*Routed layout of run 10 (RTL of commit 871f7fa; final database of the ECO route of commit e12d95b), signal and clock wires by layer, power grid and fill hidden. The placement by unit is in `runs/run10_placement.png`.*

**Status: not signed off.** The RTL was frozen at commit fde062e and
opened again for the enqueue, with routed timing as the reason (Interface
specification, Revisions). It stands at commit 871f7fa, where the
testbench, coverage, mutants and the four-state reset run pass. No cycle
count of the interface changed. The outline stays as fixed at the freeze
(432.864 by 86.4 um).

Run 10 (RTL of 871f7fa, record `runs/2026-12-24-run10-choice-registers.rst`)
is the first run of the current RTL with a GDS and a whole sign-off run.
`make signoff` ran on its final database; the figures below come from the
checks of that run. Its `faults` check and the writing of
`runs/signoff.csv` had not finished when the session ended, so the run has
no verdict line and `runs/signoff.csv` still holds run 7's figures. Its stages were not built by one
`make` call from a clean checkout: the route, ECO and final stages were run
by hand with the scripts of commits 2bf7f7a, a64adfe and e12d95b after a
change to the flow's SDC, as the record says. It fails sign-off: crossings
failed, and slack, clocks, electrical, routing, DRC and LVS are open.
The ECO route converged from 76,123 to 1,217 router markers in four passes
(bounded), and the static IR drop, power, gate simulation, equivalence,
placement, grid and macros pass. Setup misses by 603 ps at SS: the ECO's
slew repair chose small buffers for nets that had no parasitics yet, and
those nets are long once routed (review row C29). Hold at FF misses by
10 ps in `func` (99 endpoints). A run from a clean checkout of commit
e076b95 (run 11) was started in this session and was in its global route,
the clock tree done, when the session ended.

## Targets and results

Sign-off figures of run 10, from `make signoff` on its final database
(the checks of `signoff` that reported before the session ended, all but
`faults`, and the project's own checks, which were run by hand beside it
on the same database). The run 7 column gives the last
signed-off run of the RTL of fde062e for comparison
(`runs/2026-12-23-run7-clock-gate-clones.rst`).

| Target (specification) | Run 10, `make signoff` | Run 7, `make signoff` | Source | State |
|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -603 ps in `func`, `mbist` and `capture`, 1,286 of 34,713 endpoints (release bus, part A, occupancy count); -235 ps at TT, -29 ps at FF | -505 ps, 2,048 endpoints | `signoff` slack | open |
| Hold also at FF | `func` and `mbist` -9.8 ps at FF (99 endpoints, enqueue lane inputs); `shift` -52 ps at SS and -44 ps at FF (`scan_in[15]` into the TAP) | -87 ps, 823 endpoints | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained; crossings failed on one chain end in the TAP's data register (`u_tap.data_shift[17]` to `scan_out[15]`), listed since (commit 5701b73; `signoff run --only crossings` then passes) | met | `signoff` sdc, constrained, crossings | open on run 10 |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF; setup and hold fail | all four timed, fail | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC | same | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | in every SDC; port-register skew 111.8 ps at SS against 55.6 ps (98 of 1,099 port registers); clock-pin slew 120.7 ps at TT on 24 pins against 60 ps | port-register skew 105 ps | `signoff` sdc, clocks | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot; gate simulation of every bench run passes on the final netlist | same | bench `+test=workload`, `signoff` gatesim | met |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | same | bench `+test=workload` | met |
| SLVT at most 35% of instances | 21.8% | 22.3% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 7,513 buffers, 3.26% | 2.88% | `make check-cells` | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.6% at the floorplan | 46.0% | `make check-floorplan` on the final database | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database (9 of 9) | passes | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | VDD 1.84%, VSS 1.43% at full load | 4.68% and 4.15% | `signoff` ir, bumps at 50 um per rail | met |
| About 48,000 cells | 117,905 cells at the final stage | 114,250 | `signoff` size | twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 988 to 989 flops a chain, 1,800 lockup latches | 972 to 974, 1,827 | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift over 1,986 cycles | same | `make scan-shift` (zero-delay) | met |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's runs, MBIST with a planted fault in one macro among them, pass in gate simulation | same | `signoff` gatesim | met |
| Routing, DRC, LVS | 1,217 router markers after four passes (bounded), 0 unrouted nets; DRC 40 markers in 80 of 396 windows; LVS 122 shorts | 15,730 markers; 817 shorts | `signoff` routing, drc, lvs | open |
| Clock skew 95 ps and insertion 600 ps (plan) | skew 236.6 ps at SS and 215.1 ps at FF; insertion 832.0 ps at SS and 575.6 ps at FF | 230 and 843 ps at SS | `make check-clocks` | open |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---||---
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes; `eco` repairs setup, hold, slew and capacitance on the routed database at SS and FF and routes the changed nets |
| `make views`, `check-abstract` | the hand-off views in `build/mcs_top/views/` (GDS, abstract LEF, netlist, SPEF at each corner, an SDC for every mode, timing models of `func` and `shift` at SS and FF, the chain order table), and the timing models against flat timing of the same database |
| `make pins`, `chain-order`, `images` | the pin table (`doc/mcs_top.pins.txt`) and the chain order table (`doc/mcs_top.chains.txt`) from the databases, and the routed and congestion pictures |
| `make signoff` | rebuilds to GDS, then runs `signoff` with `--record` (writes `runs/signoff.csv`) and every own check, each to its end, with a passed, failed and open count |
| `make check-floorplan`, `check-chains`, `scan-shift`, `check-cells`, `check-clocks`, `check-xprop` | the project's own checks: floorplan, pins and layers; chain balance and lockups; scan shift simulation of the final netlist; SLVT share and hold-buffer area; skew and insertion per mode and corner; four-state reset run in Icarus |
| `make sizing` | synthesis at window depths 2, 3 and 4 with cell, flop and area counts |
| `make bumps` | the bump feed points for the IR analysis, from the floorplan, into `signoff/mcs_top.bumps.toml` |

`build/` may be a link to a scratch folder. Every result is rebuilt from
the committed files. `.ci/run` took 31 minutes from a clean clone of commit 34a42d7 on this
machine, with an empty HOME and a flow run beside it (global placement at eight threads is most of it).

## What is closed and what is open

Closed, each by the check named, on run 10's final database unless it says
otherwise:

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench, all brought to the reopened RTL;
- bench, coverage and mutants on the RTL of 871f7fa (in CI, and in run 10's
  sign-off run); a second mutant draw (seed 2) leaves three survivors,
  argued equivalent in the run 8 record;
- equivalence of the final netlist with the synthesized one, the netlist
  against the RTL, gate simulation of every bench run on both netlists
  with the MBIST runs through the TAP, placement, taps, macros, the grid,
  power, the static IR drop (VDD 1.84%, VSS 1.43% against 2.4%), corners
  and parasitics (`signoff`, run 10);
- floorplan, pins and layers, SLVT share (21.8%), hold-buffer area (3.26%),
  chain balance and lockups, and the scan shift of all 16 chains on the
  final netlist (own checks, run 10);
- the hand-off views of run 10 (`make views`) and the timing models against
  flat timing (`make check-abstract` passes in `func` and `shift` at SS and
  FF);
- placement of the RTL of 871f7fa at -45.3 ps (run 10), inside the bar of
  -55 ps.

Open, each in `signoff/pending` with its figure:

- Setup: -603 ps at SS in run 10's sign-off. The ECO repair took the routed
  extraction from -341 to -66 ps, but it judged the nets that it created
  without parasitics, and its small buffers then drove long routes (review
  row C29). A trial that estimated those nets from the global route stopped
  on pins that the routed database's guides miss (RSZ-0074). The
  free-mask loop (Plan, Free-mask loop) is the limit once the long nets
  are buffered.
- Hold: -9.8 ps at FF on 99 enqueue input endpoints in `func` and `mbist`,
  and -52 ps in `shift` on `scan_in[15]` into the TAP, which the flow's SDC
  now cuts only for setup against `tck`.
- Slew: 476 pins over the limit at SS (worst 1.437 ns, at the input of the
  buffer that C29 describes).
- Routing, DRC, LVS: the ECO route was bounded at four passes for time and
  left 1,217 markers, 89% of them between x = 150 and 300 um; the flow now
  leaves it unbounded, and no route has yet run to the router's own end.
  LVS finds 122 shorts.
- Crossings: run 10's sign-off failed on one chain end in the TAP's data
  register; the entry added since passes `--only crossings` on the same
  database, but no whole sign-off run has used it.
- Skew and insertion of clk: 236.6 and 832.0 ps at SS against 95 and 600
  ps. The tree stage estimated 83.1 ps without OCV; what widened it after
  the tree was not traced. The trunk and the clock routing ahead of the
  signals (Plan, Clocks) are not built.
- The cell count is about twice the estimate (Plan, Cell count and window
  depth).
- No `make signoff` from a clean checkout of the current commit has run to
  its end: at about nine hours it needs more than one session. Run 11 (a
  clean clone of e076b95) was started for it.

## Release

Release 1.0 is not cut. Its bar is one `make signoff` and `make views` from
a clean checkout of its commit with SIGNOFF PASS. Run 10's database is the
best routed database of the current RTL, and its views were built from it
(`make views`); they are not a release, because the database fails
sign-off on the items above and was not built by one clean run.
`signoff run signoff/mcs_top.toml --release` was not run: run 10's whole
sign-off run already fails, and the release bars add to those.

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
