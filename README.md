# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Placement of run 10](runs/run10_placement.png)

*Placement of run 10 (RTL of commit 871f7fa, scripts of 1c871b1): the eight macros along the north edge, four on each side of the match unit, whose five regions (grey frames) fill the centre; units coloured as in the legend.*

**Status: not signed off.** The RTL was frozen at commit fde062e and
opened again for the enqueue, with routed timing as the reason (Interface
specification, Revisions): the enqueue registers each bank's choice of lane
and reads the cell from its lane entry in the next cycle, removals reach the
occupancy counters from registers, and each enqueue lane has its own reset
synchronizer. It stands at commit 871f7fa, where the testbench, coverage,
mutants and the four-state reset run pass. No cycle count of the interface
changed. The outline stays as fixed at the freeze (432.864 by 86.4 um).

Run 7 (RTL of fde062e) is the last run signed off by `make signoff`, and the
targets table below gives its figures. Runs 8 to 10 build the reopened RTL;
none has a detailed route that ran to its end, so no figure of the current
RTL is signed off. Run 10 (RTL of 871f7fa, record
`runs/2026-12-24-run10-choice-registers.rst`) places at -45.3 ps and leaves
the tree stage at -10.0 ps. The global-route stage is now three sessions:
the route, the repair on the saved route (which took the clk group from
-337.8 to -1.4 ps on its incremental routes), and a final route of the
repaired netlist from scratch, because the incremental routes had moved
the guides off M5 and M7 and the detailed route's first pass on them left
106,491 markers. On the final route the same netlist reads -239.0 ps (slew
of long nets). Its detailed route, bounded at two passes, left 69,271 and
then 20,576 markers, three quarters of them around the match unit's fence.
The ECO stage's repair on that route's extraction took setup from -341.2 to
-66.1 ps at SS (5 endpoints) and hold at FF from -74.9 to -25.7 ps
(1 endpoint), with hold buffers at 3.26% of cell area; its route of the
changed nets had not finished when the session ended, so run 10 has no
GDS and no sign-off run. Run 6 was the last `make signoff` from a clean
clone (commit 2e79ef0, 2 h 33 min).

## Targets and results

Sign-off figures are from run 7 (`runs/2026-12-23-run7-clock-gate-clones.rst`), scripts of commit 2427ba4 and RTL of fde062e, signed off by `make signoff`, except where a row names another source. Timing is sign-off's, on its own extraction of the routed layout. The column for run 9 gives the flow's own figures for the RTL of eb16b20 and the scripts of commit 1ce8c7e (`runs/2026-12-24-run9-route-to-end.rst`), and, where it says so, sign-off's figures on a copy of its one-pass route, which is not a signed-off database. The column for run 10 gives the flow's own figures for the current RTL (871f7fa), with the scripts of commit 1c871b1 up to the tree stage and of commit 2bf7f7a from the global route on (ECO stage of a64adfe), on the kit's extraction where it says routed (`runs/2026-12-24-run10-choice-registers.rst`).

| Target (specification) | Run 7, signed off | Run 9, flow | Run 10, flow | Source | State |
|---|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -505 ps, 2,048 of 34,241 endpoints miss, in `func` at SS | placed -5.6 ps; -286.1 ps at global route after repair; -426.6 ps on the flow's extraction of a one-pass route | placed -45.3 ps; -10.0 ps after the tree; -239.0 ps on the final global route; routed (two passes): -341.2 ps before and -66.1 ps after the ECO repair, 5 endpoints, end of part B | `signoff` slack | open |
| Hold also at FF | WNS -87 ps, 823 endpoints miss (scan links) | not measured after routing | routed at FF: -74.9 ps (705 endpoints) before and -25.7 ps (1 endpoint, `scan_in[15]` into the TAP) after the ECO repair | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained, crossings bounded, every synchronizer's structure passes | |  | `signoff` sdc, constrained, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF; setup and hold fail in each | |  | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC | |  | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | in every SDC; port-register skew 105 ps against 56 ps, `enq_ready` misses by 318 ps | `enq_ready` -309.9 ps on the one-pass route, from its lane's reset copy | `enq_ready` no longer among the failing classes at global route | `signoff` sdc, clocks, slack | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot, 112.5 M cells/s | same on the reopened RTL | same on the RTL of 871f7fa | bench `+test=workload`, also on both netlists | met in simulation |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | same | same | bench `+test=workload` | met in simulation |
| SLVT at most 35% of instances | 22.3% | 22.1% after global route | 21.2% after the tree | `make check-cells` | met |
| Hold buffers under 8% of cell area | 6,437 buffers, 2.88% | 6,386 buffers, 2.78% after the tree | 7,513 buffers, 3.26% after the ECO repair (flow count) | `make check-cells` on the final database | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.0% | same outline, 47.1% at the floorplan | same outline, 46.6% at the floorplan; floorplan check passes | `make check-floorplan` | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database | passes on the placed database | passes on the chained database | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | 4.68% on VDD and 4.15% on VSS at full load, worst at macro 4 | 1.56% on VDD and 1.41% on VSS at full load, sign-off's IR check on a copy of the one-pass route with the regional grid | same grid, not measured | `signoff` ir, bumps at 50 um per rail | met on run 9's measurement copy, not yet on a signed-off route |
| About 48,000 cells | 97,736 synthesized, 114,250 after the tree and repair | 99,770 synthesized, 119,221 after global route | 99,194 synthesized, 114,936 after the tree | `signoff` size | twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 972 to 974 flops a chain, 16 turn lockups and 1,811 by measured skew | 1,550 lockups by measured skew | 988 to 989 flops a chain, 1,784 lockups by measured skew | `make check-chains` | met on run 7 |
| Final netlist shifts every chain | all 16 chains shift a random pattern through 1,956 cycles | |  | `make scan-shift` | met in zero-delay simulation |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's MBIST run passes on the final netlist from four starts | |  | `signoff` gatesim | met on run 7 |
| Routing, DRC, LVS | 15,730 router markers after two passes; LVS finds 817 shorts | 6 overflow in global route; 69,155 router markers after one pass, the 16-pass route stopped in its second | 31 overflow on the final global route; 20,576 router markers after two passes (bounded), 75% around the match fence | `signoff` routing, drc, lvs | open |
| Clock skew 95 ps and insertion 600 ps (plan) | 230 and 843 ps at SS | 186 ps at the tree stage (estimated, SS), latest 649 ps | 145.9 ps at the tree stage with OCV (SS), 502.6 to 648.5 ps; 83.1 ps and 545 to 628 ps without OCV | `make check-clocks` | open |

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

Closed, each by the check named:

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench, all brought to the reopened RTL;
- bench, coverage (lines 100%, branches over 98%) and mutants on the
  reopened RTL, in CI; a second mutant draw (seed 2) leaves three
  survivors, argued equivalent in the run 8 record;
- on run 7 (RTL of fde062e): equivalence of the final netlist with the
  synthesized one, the netlist against the RTL, gate simulation of every
  bench run on both netlists with the MBIST run through the TAP,
  constraints for every mode, placement, taps, macros, the grid's
  connectivity, power, every clock-domain crossing, all ten fault entries,
  floorplan, pins, layers, SLVT share, hold-buffer area, chain balance and
  lockups, and the scan shift of all 16 chains on the final netlist;
- placement of the reopened RTL at -4.1 ps (run 8) and of the RTL of
  871f7fa at -45.3 ps (run 10), inside the bar of -55 ps;
- starting utilization of 46.6% (run 10, floorplan check);
- static IR drop of the regional grid: 1.56% on VDD and 1.41% on VSS at full
  load against 2.4%, sign-off's IR check on a copy of run 9's one-pass
  route (not a signed-off layout);
- one `make signoff` from a clean checkout to GDS (run 6, commit 2e79ef0).

Open, each in `signoff/pending` with its figure:

- Setup and hold in every mode, port-register skew and clock-pin slew, slew
  and capacitance on long nets: run 7's figures stand as the signed-off
  ones. The post-route ECO stage repaired run 7's extracted routing from
  -505 to -212 ps of setup and from -87 to -7 ps of hold in a trial, but its
  route was never completed there, and run 8 is its first full use.
- Routing, DRC and LVS: run 7's route stopped after two passes (15,730
  markers); run 8's, bounded at 16 passes, was stopped after three with
  16,402, mostly end-of-line keep-outs on M2 and M4; run 10's, bounded at
  two passes, left 20,576, three quarters of them between x = 150 and
  300 um, around the match unit's fence.
- Setup of the current RTL after routing: -66.1 ps at SS after the ECO
  repair of run 10's two-pass route (flow's figure, changed nets not yet
  rerouted), limited by the free-mask loop (Plan, Free-mask loop); no
  sign-off figure. The global route and its repair disagree by about
  240 ps on the same netlist, depending on the layers of the long nets.
- Skew and insertion of clk: 230 and 843 ps at SS after routing (run 7)
  against 95 and 600 ps. Run 10's tree with its own macro leaves and
  delayed early branches estimates 83.1 ps without OCV (145.9 ps in the
  timer's report with OCV) at the tree stage; no routed figure yet. The
  trunk and the clock routing ahead of the signals (Plan, Clocks) are not
  built.
- The cell count is about twice the estimate (Plan, Cell count and window
  depth).
- Release 1.0 is not cut (see Release).

## Release

Release 1.0 needs one `make signoff` and `make views` from a clean
checkout of its commit with SIGNOFF PASS. No database of the reopened RTL
has been through sign-off, so `signoff run signoff/mcs_top.toml --release`
was not run, and no release is named. The items that stand in its way are
the open items above, with their figures in `signoff/pending`.

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
