# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout of run 14](runs/run14_routed.png)

*Routed layout of run 14 (RTL of commit 871f7fa; run 10's placement and tree, run 13's first ECO round, second ECO round of commit 8b70ed2), signal and clock wires by layer, power grid and fill hidden. The placement by unit is in `runs/run10_placement.png` (runs 13 and 14 keep run 10's placement).*

**Status: not signed off.** The RTL was frozen at commit fde062e and
opened again for the enqueue, with routed timing as the reason (Interface
specification, Revisions). It stands at commit 871f7fa, where the
testbench, coverage, mutants and the four-state reset run pass. No cycle
count of the interface changed. The outline stays as fixed at the freeze
(432.864 by 86.4 um).

The figures below come from runs 13 and 14. Run 14 (record
`runs/2026-12-25-run14-second-eco-round.rst`) ran the ECO stage a second
time on run 13's routed database: every tie cell made again beside its
load (review row C33), a repair on the extraction of every routed net with
20 ps setup and hold margins, and a new global and detailed route (review
row C34). Its route ended with no router marker after ten passes, and
sign-off's DRC and LVS pass; its routing check had not finished when these
figures were committed. But the new route of
every net again lost what the repair reached: -5.6 ps at SS after repair,
-170.5 ps after the route in the flow's view (run 13: -182.5 ps), with TNS
and the hold misses at FF spread over more endpoints than in run 13. Three
ECO attempts (runs 12, 13 and 14) have each lost 160 to 300 ps between the
repair and the route, so setup stays open with its best figure and cause
in `signoff/pending`. Run 13's database remains the source of the hand-off
views; run 14's has not been given them.

Runs 13 and 14 were not whole sign-off runs. On each final database
`signoff run --only` ran the checks that the ECO changes, in two runs beside
each other; the lists are in the run records and below. The checks of the
RTL alone (lock, design, bench, coverage, mutants) last ran in run 10's
whole sign-off run and run in CI. No `make signoff` from a clean checkout
of the current commit has run to its end, so there is no verdict line and
`runs/signoff.csv` still holds run 7's figures.

## Targets and results

Run 14 figures are from the `signoff` checks named and the own checks on
run 14's final database; "not rerun" marks a check that did not run on
it, for time. The run 13 column is the first ECO round alone
(`runs/2026-12-25-run13-full-global-route.rst`).

| Target (specification) | Run 14 | Run 13 | Source | State |
|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -170 ps in `func`, `mbist` and `capture`, 537 of 34,713 endpoints in `func` (556 in `mbist` and `capture`), TNS -17.0 ns (part A of the match iteration, the enqueue's paths from `enq_valid`, its arrival count to `enq_full`, the lane-head choice into the banks); met at TT and FF | -183 ps in `func`, `mbist` and `capture`, 455 of 34,713 endpoints, TNS -13.9 ns; met at TT and FF | `signoff` slack | open |
| Hold also at FF | -43.6 ps at FF on 194 endpoints in `func` and `mbist` (the worst `enq_desc[247]` into a lane entry), -43.6 ps on 193 in `shift`, -43.9 ps in `capture`; -19.2 ps at TT on 8; -3.7 ps at SS on 3 (an SRAM read data path, on the SRAM's typical-only model) | -36.2 ps at FF on 44 to 47 endpoints, -18.0 ps in `mbist`; -15.0 ps at TT on 3 | `signoff` slack | open |
| TCK 25 MHz, asynchronous | crossings pass; sdc and constrained not rerun (same SDC) | constrained (33 of 33 items) and sdc (39 of 39); crossings pass | `signoff` sdc, constrained, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF (corners 17 of 17); setup fails at SS, hold at SS, TT and FF | setup fails at SS, hold at TT and FF | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | same SDC as run 13 (sdc not rerun) | in every SDC (sdc 39 of 39 items) | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | not judged: sign-off's clocks check had not finished on run 14 when these figures were committed | port-register skew 72.0 ps at SS against 55.6 ps; clock-pin slew 102.4 ps at TT on 13 pins against 60 ps | `signoff` sdc, clocks | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot (RTL unchanged); gate simulation of every bench run passes on the final netlist (24 of 24) | 8.000 cycles per slot; gate simulation passes (24 of 24) | bench `+test=workload`, `signoff` gatesim | met |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles (RTL unchanged) | 8 cycles | bench `+test=workload` | met |
| SLVT at most 35% of instances | 20.7% | 21.6% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 17,419 buffers, 7.23% | 9,704 buffers, 4.17% | `make check-cells` | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.6% at the floorplan | same | `make check-floorplan` on the final database | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database (9 of 9) | passes | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | VDD 1.86% (13.0 mV), VSS 1.46% (10.2 mV) at full load | VDD 1.79%, VSS 1.42% at full load | `signoff` ir | met |
| About 48,000 cells | 127,900 cells at the final stage | 120,100 | flow's final report | over twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 988 to 989 flops a chain, 1,800 lockup latches | same | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift over 1,986 cycles | same | `make scan-shift` (zero-delay) | met |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's runs, MBIST through the TAP with a planted fault in one macro among them, pass in gate simulation (24 of 24) | the bench's runs with MBIST and a planted fault pass in gate simulation (24 of 24) | `signoff` gatesim | met |
| Routing, DRC, LVS | 0 router markers after ten passes (bounded), 0 unrouted nets; sign-off's routing check had not finished when these figures were committed; DRC no marker in the 80 of 396 windows the deck ran on (3 of 3 items); LVS 7 of 7 items | 1 router marker; routing 5 of 6 items; DRC and LVS pass | `signoff` routing, drc, lvs | open (routing not judged on run 14); DRC and LVS met |
| Clock skew 95 ps and insertion 600 ps (plan) | skew 232.1 ps at SS and 197.9 ps at FF; insertion 855.8 ps at SS and 574.9 ps at FF | 171.5 and 138.6 ps; 784.4 and 506.4 ps | `make check-clocks` | open |
| Slew and capacitance limits | 496 pins over the slew limit at SS (worst 0.697 ns at `place9533/A`), 222 at TT, 181 at FF; the lane reset synchronizers' pins are off the list (review row C33); 2 pins over the capacitance limit (worst 30.4 fF against 23.0) | 404 pins over the slew limit at SS (worst 0.836 ns), 129 at TT, 115 at FF; 2 pins over the capacitance limit (32.4 fF) | `signoff` electrical | open |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes; `eco` makes the tie cells again beside their loads, repairs setup, hold, slew and capacitance on the routed database at SS and FF with the flow's SDC, takes every wire off and routes every net again in a new global route, then repairs hold in the shift mode and routes every net in detail (a second round on its route, run by hand in run 14 with `ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco` and `FINAL_INPUT=5_4_eco` for the final stage, is left out of the flow, since it did not hold its repair) |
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

Closed, each by the check named (on run 14's final database unless it
names another run):

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench, all brought to the reopened RTL;
- bench, coverage and mutants on the RTL of 871f7fa (in CI, and in run 10's
  sign-off run); a second mutant draw (seed 2) leaves three survivors,
  argued equivalent in the run 8 record;
- equivalence of the final netlist with the synthesized one, size,
  structure, placement and taps, crossings, macros and the grid
  (`signoff`, run 14); gate simulation of every bench run on both netlists with the MBIST runs
  through the TAP (24 of 24), the project's planted faults (each of the
  ten fails its check), the static IR drop (VDD 1.86%, VSS 1.46% against
  2.4%) and power (47.2 mW) (`signoff`, run 14); the netlist against the
  RTL (`rtl`) last ran on run 12's final netlist and was not rerun on run
  14, whose synthesized netlist is the same;
- LVS (7 of 7 items) and DRC with no marker in the 80 of 396 windows that
  the deck ran on (`signoff`, run 14);
- sdc (39 of 39 items), constrained (33 of 33) and exceptions (3 of 3) on
  run 13 (the SDC is unchanged since);
- floorplan, pins and layers, SLVT share (20.7%), hold-buffer area (7.23%),
  chain balance and lockups, and the scan shift of all 16 chains on the
  final netlist (own checks, run 14);
- the hand-off views from run 13's final database (`make views`), and the
  timing models against flat timing (`make check-abstract` passes in
  `func` and `shift` at SS and FF, run 13);
- placement of the RTL of 871f7fa at -45.3 ps (run 10), inside the bar of
  -55 ps.

Open, each in `signoff/pending` with its figure:

- Setup: -170 ps at SS in `func`, `mbist` and `capture` (537 to 556 endpoints, run 14; run 13: -183 ps on 455); met at TT and FF. Three ECO attempts have missed it: run 12 (repair,
  incremental global route of the repair's nets: -318 ps), run 13 (repair,
  new global route of every net: -183 ps) and run 14 (second repair on
  the extraction of every net with 20 ps margin, new route: -170.5 ps in
  the flow's view). Each repair reached -6 to -20 ps; each full route then
  gave every net, clock nets included, new wires and lost 160 to 300 ps.
  The worst classes are part A of the match iteration, the enqueue's
  paths from `enq_valid` and its arrival count to `enq_full`, and the
  lane-head choice into the banks; they need RTL or clock-structure work,
  not another ECO round.
- Hold: -43.6 ps at FF in `func`, `mbist` and `shift` on 193 to 194 endpoints and -43.9 ps in `capture` (the worst from `enq_desc[247]` into a lane entry), -19.2 ps at TT on 8, -3.7 ps at SS on 3 (run 14). The second round's repair held every path by 20 ps on the extraction of run 13's route; its new route moved them again. Run 13 missed by -36.2 ps on 44 to 47 endpoints.
- Slew and capacitance: 496 pins over the slew limit at SS (worst 0.697 ns, at the input of the placement buffer `place9533`), 222 at TT, 181 at FF; two pins over the capacitance limit (30.4 fF against 23.0) (run 14; run 13: 404 pins, worst 0.836 ns). The ties of the lane reset synchronizers are fixed (C33); why the repair of slew leaves some long buffered nets over the limit was not traced.
- Skew and insertion of clk: 232.1 and 855.8 ps at SS against 95 and 600
  ps (197.9 and 574.9 ps at FF; run 13: 171.5 and 784.4 ps at SS).
  Port-register skew and clock-pin slew are run 13's figures (72.0 ps at SS against 55.6 ps; 102.4 ps at TT against 60 ps); sign-off's clocks check had not finished on run 14 when these figures were committed. The trunk and the clock routing ahead of the signals are
  not built; each full route moves the clock arrivals by tens of ps.
- Routing: run 14's route ended with no router marker and no unrouted net, but sign-off's routing check (85 minutes on run 13) had not finished on it when these figures were committed, so the item stays open. On run 13 it failed on one M4 spacing to a VDD strap.
- Goals were not judged on runs 13 and 14: their figures (bench slot
  cycles, period, die area) come from checks of a whole run. It passed 4
  of 4 in run 10's whole sign-off run.
- The cell count is over twice the estimate (Plan, Cell count and window
  depth).
- No `make signoff` from a clean checkout of the current commit has run to
  its end: at about nine hours it needs more than one session. Run 11, a clean clone of e076b95, stopped in its global
  route when a session ended; runs 13 and 14 were built by hand from run
  10's stages.

## Release

Release 1.0 is not cut. Its bar is one `make signoff` and `make views` from
a clean checkout of its commit with SIGNOFF PASS. Runs 13 and 14 are the
best routed databases of the current RTL (run 13 with fewer setup and hold
endpoints and a tighter clock, run 14 with a clean route and the better
worst setup slack), and the hand-off views were built from run 13's
(`make views`, `make check-abstract`). Neither is a release: both fail
sign-off on the open items above, and neither was built by one clean run.
`signoff run signoff/mcs_top.toml --release` was not run: its bars include
every check of a whole run, which takes longer than a session, and the
items above are open already.

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
