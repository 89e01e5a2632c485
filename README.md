# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout of run 12](runs/run12_routed.png)

*Routed layout of run 12 (RTL of commit 871f7fa; run 10's route, ECO stage of commit 17bdea8), signal and clock wires by layer, power grid and fill hidden. The placement by unit is in `runs/run10_placement.png` (run 12 keeps run 10's placement).*

**Status: not signed off.** The RTL was frozen at commit fde062e and
opened again for the enqueue, with routed timing as the reason (Interface
specification, Revisions). It stands at commit 871f7fa, where the
testbench, coverage, mutants and the four-state reset run pass. No cycle
count of the interface changed. The outline stays as fixed at the freeze
(432.864 by 86.4 um).

The figures below come from run 12 (record
`runs/2026-12-25-run12-eco-estimates.rst`), the best routed database of the
current RTL. Run 12 takes run 10's placement, tree and two-pass route and
runs the ECO stage of commit 17bdea8 on them: its repair now estimates the
nets that it creates (review row C29), a session of its own repairs hold in
the shift mode (C31), and the route ran ten passes. Against run 10, setup at
SS went from -603 to -318 ps, hold at FF from -9.8 ps on 99 endpoints to
-0.6 ps on 4, shift hold from -52 ps to met, router markers from 1,217 to
104 and LVS shorts from 122 to 10. Setup still misses: the ECO route
routes every net again, the clock nets too, so the repair's view of -20 ps
does not survive the route (C32).

Run 12 was not a whole sign-off run. On its final database `signoff run
--only` ran structure, placement, equiv, crossings, lvs, drc, parasitics,
electrical, slack, corners, clocks, routing and faults, then size, grid,
rtl, gatesim and macros, and every own check ran. Power, ir, sdc,
constrained, exceptions and goals were started on it too but had not
finished when these figures were written; they and the checks of the RTL alone
(lock, design, bench, coverage, mutants) last ran in run 10's whole
sign-off run, on run 10's database, which differs from run 12's by the
ECO's cells and routes; their figures are run 10's and are marked so. No `make signoff`
from a clean checkout of the current commit has run to its end, so there is
no verdict line and `runs/signoff.csv` still holds run 7's figures.

## Targets and results

Run 12 figures are from the `signoff` checks named and the own checks on
run 12's final database; where a check was not rerun the run 10 figure is
given and marked. The run 10 column is the earlier ECO of the same RTL and
route (`runs/2026-12-24-run10-choice-registers.rst`).

| Target (specification) | Run 12 | Run 10 | Source | State |
|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -318 ps in `func`, `mbist` and `capture`, 974 of 34,713 endpoints (the banks' phase to the release registers, then part A); -66 ps at TT (51 endpoints); met at FF | -603 ps, 1,286 endpoints; -235 ps at TT; -29 ps at FF | `signoff` slack | open |
| Hold also at FF | -0.6 ps at FF on 4 endpoints (`enq_desc[19]` into a lane entry) in every mode; `shift` met at SS | `func` -9.8 ps at FF (99 endpoints); `shift` -52 ps at SS | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained (run 10); crossings pass (run 12) | crossings failed on one chain end, listed since | `signoff` sdc, constrained, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF; setup fails at SS and TT, hold at FF by 0.6 ps | all four fail | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC (run 10) | same | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | in every SDC (run 10); port-register skew 112.6 ps at SS against 55.6 ps (103 of 1,099 port registers); clock-pin slew 112.4 ps at TT on 22 pins against 60 ps | port-register skew 111.8 ps at SS; clock-pin slew 120.7 ps at TT | `signoff` sdc, clocks | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot; gate simulation of every bench run passes on the final netlist | same | bench `+test=workload`, `signoff` gatesim | met |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | same | bench `+test=workload` | met |
| SLVT at most 35% of instances | 21.6% | 21.8% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 9,704 buffers, 4.17% | 3.26% | `make check-cells` | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.6% at the floorplan | same | `make check-floorplan` on the final database | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database (9 of 9) | passes | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | not rerun | VDD 1.84%, VSS 1.43% at full load | `signoff` ir (run 10) | met on run 10 |
| About 48,000 cells | 120,100 cells at the final stage | 117,905 | flow's final report | twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 988 to 989 flops a chain, 1,800 lockup latches | same | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift over 1,986 cycles | same | `make scan-shift` (zero-delay) | met |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's runs, MBIST with a planted fault in one macro among them, pass in gate simulation | same | `signoff` gatesim | met |
| Routing, DRC, LVS | 104 router markers after ten passes (bounded), all in one spot of the match fence, 0 unrouted nets; sign-off's routing check: 4 of 20 rule items pass, every violation in that spot; DRC 2 markers in 80 of 396 windows; LVS 10 shorts | 1,217 markers, 4 of 28 rule items; DRC 40; LVS 122 shorts | `signoff` routing, drc, lvs | open |
| Clock skew 95 ps and insertion 600 ps (plan) | skew 236.1 ps at SS and 214.7 ps at FF; insertion 842.7 ps at SS and 576.4 ps at FF | 236.6 and 832.0 ps at SS | `make check-clocks` | open |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes; `eco` repairs setup, hold, slew and capacitance on the routed database at SS and FF with the flow's SDC, then hold in the shift mode, and routes every net again from the repaired guides |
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

Closed, each by the check named (on run 12's final database unless it says
run 10):

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench, all brought to the reopened RTL;
- bench, coverage and mutants on the RTL of 871f7fa (in CI, and in run 10's
  sign-off run); a second mutant draw (seed 2) leaves three survivors,
  argued equivalent in the run 8 record;
- equivalence of the final netlist with the synthesized one, the netlist
  against the RTL, size, structure, placement and taps, crossings, macros,
  the grid, gate simulation of every bench run on both netlists with the
  MBIST runs through the TAP, corners and parasitics (`signoff`, run 12);
  power, the static IR drop (VDD 1.84%, VSS 1.43% against 2.4%), sdc,
  constrained and exceptions (`signoff`, run 10);
- the project's planted faults: each of the ten fails its check
  (`signoff --only faults`, run 12's database, 635 s);
- floorplan, pins and layers, SLVT share (21.6%), hold-buffer area (4.17%),
  chain balance and lockups, and the scan shift of all 16 chains on the
  final netlist (own checks, run 12);
- hold in the shift mode (run 12; run 10 missed by 52 ps on `scan_in[15]`);
- the hand-off views of run 10 (`make views`) and the timing models against
  flat timing (`make check-abstract` passes in `func` and `shift` at SS and
  FF); they were not rebuilt from run 12;
- placement of the RTL of 871f7fa at -45.3 ps (run 10), inside the bar of
  -55 ps.

Open, each in `signoff/pending` with its figure:

- Setup: -318 ps at SS and -66 ps at TT in run 12. The ECO repair reached
  -20 ps on the extraction of the first route with estimates for its own
  nets, but the ECO route then routes every net again, the clock nets too,
  and the clock spread without derates grows from 111.6 ps (tree stage) to
  205.2 ps: +50 ps on the root net of the `clk` tree and +89 ps on the
  routed leaves of the enqueue's clock gate clones (review row C32). The
  next steps are to keep the clock nets' wires through the ECO route and
  to build the trunk (Plan, Clocks and modes).
- Hold: -0.6 ps at FF on 4 endpoints (`enq_desc[19]` into a lane entry).
- Slew and capacitance: 431 pins over the slew limit at SS (worst 0.898 ns
  in part A of the match slices) and one pin 0.3 fF over its capacitance
  limit.
- Routing, DRC, LVS: the ECO route ran ten passes (bounded for time) and
  left 104 markers, all in one spot of 3.3 by 4.3 um in the match fence
  (x = 217 to 221 um, y = 16 to 21 um), where the last three passes took
  off only 24; sign-off's routing check fails 16 of 20 rule items there
  (M2 end-of-line keep-outs 24 and shorts 21 the most), DRC finds 2
  markers and LVS 10 shorts. What blocks the spot was not traced.
- Skew and insertion of clk: 236.1 and 842.7 ps at SS against 95 and 600
  ps; port-register skew 112.6 ps at SS against 55.6 ps, and clock-pin
  slew 112.4 ps at TT against 60 ps (`signoff` clocks). The
  trunk and the clock routing ahead of the signals are not built.
- The cell count is about twice the estimate (Plan, Cell count and window
  depth).
- No `make signoff` from a clean checkout of the current commit has run to
  its end: at about nine hours it needs more than one session. Run 11, a
  clean clone of e076b95, stopped in its global route when a session ended
  and was not resumed; run 12 was built by hand from run 10's stages.

## Release

Release 1.0 is not cut. Its bar is one `make signoff` and `make views` from
a clean checkout of its commit with SIGNOFF PASS. Run 12's database is the
best routed database of the current RTL; the hand-off views were built from
run 10's (`make views`) and not yet from run 12's. Neither is a release:
both fail sign-off on the items above, and neither was built by one clean
run. `signoff run signoff/mcs_top.toml --release` was not run, since the
design fails the whole sign-off run already and the release bars add to
those.

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
