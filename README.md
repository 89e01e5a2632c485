# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout of run 13](runs/run13_routed.png)

*Routed layout of run 13 (RTL of commit 871f7fa; run 10's placement, tree and first route, ECO stage of commits ce85a42 and 59bae98), signal and clock wires by layer, power grid and fill hidden. The placement by unit is in `runs/run10_placement.png` (run 13 keeps run 10's placement).*

**Status: not signed off.** The RTL was frozen at commit fde062e and
opened again for the enqueue, with routed timing as the reason (Interface
specification, Revisions). It stands at commit 871f7fa, where the
testbench, coverage, mutants and the four-state reset run pass. No cycle
count of the interface changed. The outline stays as fixed at the freeze
(432.864 by 86.4 um).

The figures below come from run 13 (record
`runs/2026-12-25-run13-full-global-route.rst`), the best routed database of
the current RTL. Run 13 takes run 10's placement, tree and two-pass route
and runs the ECO stage on them. Its repair is run 12's; what changed is
that every wire comes off after the repair and every net is routed again
in a new global route, where run 12 fitted the repair's nets into what the
old guides left and sent them round the crowded middle band (review row
C32). Against run 12, setup at SS went from -318 to -183 ps (TNS in the
flow's report from -71.3 to -14.7 ns), setup at TT from -66 ps to met, router markers after
ten passes from 104 to 1, LVS shorts from 10 to none, DRC markers in the
sampled windows from 2 to none, and the clock spread from 236 to 172 ps
at SS. Setup, hold at TT and FF, slew and capacitance, clock skew and
insertion and the routing check are still open, so the design is not
signed off.

Run 13 was not a whole sign-off run. On its final database `signoff run
--only` ran structure, placement, equiv, crossings, lvs, drc, parasitics,
electrical, slack, corners, clocks and routing in one run, and power, ir,
sdc, constrained, exceptions, goals, size, grid, macros and gatesim in a
second one beside it; every own check ran, and `make views` with `make
check-abstract`. The checks of the RTL alone (lock, design, bench,
coverage, mutants) last ran in run 10's whole sign-off run and run in CI;
the netlist against the RTL and the planted faults ran on run 12's final
netlist, which is byte for byte run 13's. No `make signoff` from a clean checkout of the
current commit has run to its end, so there is no verdict line and
`runs/signoff.csv` still holds run 7's figures.

## Targets and results

Run 13 figures are from the `signoff` checks named and the own checks on
run 13's final database; where a check was not rerun the run named is
given. The run 12 column is the earlier ECO of the same RTL, route and
repair (`runs/2026-12-25-run12-eco-estimates.rst`).

| Target (specification) | Run 13 | Run 12 | Source | State |
|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -183 ps in `func`, `mbist` and `capture`, 455 of 34,713 endpoints, TNS -13.9 ns (the enqueue's arrival count to `enq_full`, part A of the match iteration, the occupancy count, the lane-head choice into the banks); met at TT and FF | -318 ps, 974 endpoints; -66 ps at TT; met at FF | `signoff` slack | open |
| Hold also at FF | -36.2 ps at FF on 44 endpoints in `func` (bank 3's head pointer into its SRAM's read address, an estimate on the SRAM's typical model), -18.0 ps on 21 in `mbist`, -36.2 ps on 47 in `shift` and `capture`; -15.0 ps at TT on 3; `shift` met at SS | -0.6 ps at FF on 4 endpoints in every mode; met at TT | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained (33 of 33 items) and sdc (39 of 39); crossings pass | crossings pass | `signoff` sdc, constrained, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF; setup fails at SS, hold at TT and FF | setup fails at SS and TT, hold at FF | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC (sdc 39 of 39 items) | in every SDC (run 10) | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | port-register skew 72.0 ps at SS against 55.6 ps (21 of 1,099 port registers; the earliest is `u_enqueue.enq_full[30]`), 65.4 ps at TT, 60.6 ps at FF; clock-pin slew 102.4 ps at TT on 13 pins against 60 ps | port-register skew 112.6 ps at SS; clock-pin slew 112.4 ps at TT | `signoff` sdc, clocks | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot; gate simulation of every bench run passes on the final netlist | same | bench `+test=workload`, `signoff` gatesim | met |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | same | bench `+test=workload` | met |
| SLVT at most 35% of instances | 21.6% | 21.6% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 9,704 buffers, 4.17% | 4.17% | `make check-cells` | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.6% at the floorplan | same | `make check-floorplan` on the final database | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database (9 of 9) | passes | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | VDD 1.79% (12.5 mV), VSS 1.42% (9.9 mV) at full load | not rerun (run 10: VDD 1.84%, VSS 1.43%) | `signoff` ir | met |
| About 48,000 cells | 120,100 cells at the final stage | 120,100 | flow's final report | twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 988 to 989 flops a chain, 1,800 lockup latches | same | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift over 1,986 cycles | same | `make scan-shift` (zero-delay) | met |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's runs, MBIST with a planted fault in one macro among them, pass in gate simulation (24 of 24) | same | `signoff` gatesim | met |
| Routing, DRC, LVS | 1 router marker after ten passes (bounded; M4 spacing to a VDD strap), 0 unrouted nets; sign-off's routing check: 5 of 6 items pass, the one violation that marker; DRC no marker in the 80 of 396 windows the deck ran on; LVS no short | 104 markers; 4 of 20 rule items; DRC 2 markers; LVS 10 shorts | `signoff` routing, drc, lvs | open (routing); DRC and LVS met |
| Clock skew 95 ps and insertion 600 ps (plan) | skew 171.5 ps at SS and 138.6 ps at FF; insertion 784.4 ps at SS and 506.4 ps at FF | 236.1 and 214.7 ps; 842.7 and 576.4 ps | `make check-clocks` | open |
| Slew and capacitance limits | 404 pins over the slew limit at SS (worst 0.836 ns at a lane reset synchronizer's reset pin), 129 at TT, 115 at FF; 2 pins over the capacitance limit (worst 32.4 fF against 23.0) | 431 pins at SS, worst 0.898 ns; 1 pin | `signoff` electrical | open |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes; `eco` repairs setup, hold, slew and capacitance on the routed database at SS and FF with the flow's SDC, takes every wire off and routes every net again in a new global route, then repairs hold in the shift mode and routes every net in detail |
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

Closed, each by the check named (on run 13's final database unless it
names another run):

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench, all brought to the reopened RTL;
- bench, coverage and mutants on the RTL of 871f7fa (in CI, and in run 10's
  sign-off run); a second mutant draw (seed 2) leaves three survivors,
  argued equivalent in the run 8 record;
- equivalence of the final netlist with the synthesized one, size,
  structure, placement and taps, crossings, macros, the grid, gate
  simulation of every bench run on both netlists with the MBIST runs
  through the TAP (24 of 24), corners, parasitics and power (`signoff`,
  run 13); LVS with no short, and DRC with no marker in the 80 of 396
  windows that the deck ran on (`signoff`, run 13: their pending rows are
  gone);
- the netlist against the RTL and the project's planted faults (each of the
  ten fails its check), on run 12's final netlist, which is byte for byte
  run 13's;
- sdc (39 of 39 items), constrained (33 of 33) and exceptions (3 of 3),
  and the static IR drop (VDD 1.79%, VSS 1.42% against 2.4%) (`signoff`,
  run 13);
- floorplan, pins and layers, SLVT share (21.6%), hold-buffer area (4.17%),
  chain balance and lockups, and the scan shift of all 16 chains on the
  final netlist (own checks, run 13);
- the hand-off views from run 13's final database (`make views`), and the
  timing models against flat timing (`make check-abstract` passes in
  `func` and `shift` at SS and FF);
- placement of the RTL of 871f7fa at -45.3 ps (run 10), inside the bar of
  -55 ps.

Open, each in `signoff/pending` with its figure:

- Setup: -183 ps at SS in `func`, `mbist` and `capture` (455 endpoints);
  met at TT and FF. The ECO repair still reaches -20 ps on the first
  route's extraction with placement estimates for its own nets; the new
  global route of every net read -90 ps on the guides, and the detailed
  route -183 ps. The worst classes are the enqueue's arrival count to
  `enq_full` (-183 ps) and to the occupancy count (-128 ps), part A of the
  match iteration (-157 ps), the lane-head choice into the banks' write
  registers (-125 ps) and the enqueue's input gating (-119 ps).
- Hold: -36.2 ps at FF in `func`, `shift` and `capture` (44 to 47
  endpoints; the worst is bank 3's head pointer into its SRAM's read
  address, whose SRAM timing is the typical-only estimate), -18.0 ps in
  `mbist`; -15.0 ps at TT on 3 endpoints. The flow's hold repair ran before
  the new route, which moved these paths.
- Slew and capacitance: 404 pins over the slew limit at SS (worst 0.836 ns
  on the reset pin of a lane reset synchronizer's first stage), 129 at TT,
  115 at FF; two pins over the capacitance limit (32.4 fF against 23.0).
- Routing: the ECO route ran ten passes (bounded for time) and left one
  marker, an M4 spacing to a VDD strap at (251.0, 39.2) um; sign-off's routing check passes 5 of its 6 items and fails on that one spacing. No ECO fixed it, for time.
- Skew and insertion of clk: 171.5 and 784.4 ps at SS against 95 and 600
  ps (138.6 ps and 506.4 ps at FF); port-register skew 72.0 ps at SS against 55.6 ps (21 of 1,099 port registers; 65.4 ps at TT, 60.6 ps at FF), and clock-pin slew 102.4 ps at TT on 13 pins against 60 ps (`signoff` clocks). The trunk and the clock
  routing ahead of the signals are not built.
- Goals were not judged on run 13: in its partial run the check had none
  of its figures (bench slot cycles, period, die area), which come from
  checks of the other run, and it ended in an error. It passed 4 of 4 in
  run 10's whole sign-off run.
- The cell count is about twice the estimate (Plan, Cell count and window
  depth).
- No `make signoff` from a clean checkout of the current commit has run to
  its end: at about nine hours it needs more than one session. Run 11, a
  clean clone of e076b95, stopped in its global route when a session ended
  and was not resumed; run 13 was built by hand from run 10's stages.

## Release

Release 1.0 is not cut. Its bar is one `make signoff` and `make views` from
a clean checkout of its commit with SIGNOFF PASS. Run 13's database is the
best routed database of the current RTL, and the hand-off views were built
from it (`make views`, `make check-abstract`). It is not a release: it
fails sign-off on the open items above, and it was not built by one clean
run. `signoff run signoff/mcs_top.toml --release` was not run: the release
bars include every check of a whole run, which takes longer than the time
left after run 13, and the items above are open already.

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
