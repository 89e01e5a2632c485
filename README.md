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
specification, Revisions), and then for the MBIST status handshake. It
stands at commit 328b71a, where the testbench, coverage, mutants and the
four-state reset run pass. No cycle count of the interface changed. The
outline stays as fixed at the freeze (432.864 by 86.4 um).

**The layout does not yet carry the current RTL and constraints.** Commit
328b71a holds the MBIST core in done until the TAP has taken its result
and loads the status only when no abort is recorded (review row C37),
commit 176f0ea times `rst_n` against `clk` in `shift` and `capture` and
leaves `scan_en` free in `shift` (C38, C39), and commit 8e19e72 centres
every bump pad on a strap of its own rail (C40). Run 15, the first run
with all three and with the clock trunk, has been built from synthesis
through the two-pass detailed route and the ECO stage's repair and shift
sessions: -197.1 ps at SS on the extraction of the route, -29.8 ps after
the ECO repair and -91.7 ps on its new global route, with hold buffers at
2.47% of the cell area (run 14: 7.23%). The ECO route, the final stage,
the views and sign-off are still to run
(`runs/2026-12-26-run15-mbist-handshake.rst`). On run 15's global
route the crossings check passes (16 of 16, the new `mbist_taken`
crossing among them), and on its detailed route gate simulation passes
every bench run on both netlists (24 of 24), the MBIST handshake cases
included.

The figures below come from runs 13 and 14, which carry the RTL of
871f7fa, the constraints before 176f0ea and the earlier bump file. Their
databases are not on the current build machine. Run 14 (record
`runs/2026-12-25-run14-second-eco-round.rst`) ran the ECO stage a second
time on run 13's routed database: every tie cell made again beside its
load (review row C33), a repair on the extraction of every routed net with
20 ps setup and hold margins, and a new global and detailed route (review
row C34). Its route ended with no router marker after ten passes, and
sign-off's routing, DRC and LVS checks pass. But the new route of
every net again lost what the repair reached: -5.6 ps at SS after repair,
-170.5 ps after the route in the flow's view (run 13: -182.5 ps), with TNS
and the hold misses at FF spread over more endpoints than in run 13. Three
ECO attempts (runs 12, 13 and 14) have each lost 160 to 300 ps between the
repair and the route, so setup stays open with its best figure and cause
in `signoff/pending`.

One whole `signoff run --record` ran on run 14's final database, from a
clean clone of commit c79e6ec: SIGNOFF FAIL, with 26 checks passed,
slack, clocks and electrical open, and routing failed only because its
pending row had nothing left under it (the row is removed). Its figures
are in `runs/signoff.csv` (commit bb7d627) and in the table below. The
hand-off views were rebuilt from run 14's database. No `make signoff`
from a clean checkout has run to its end: the flow's stages of run 14 were
built by hand from run 10's, as its record says.

The clock structure of finding 3 is now in the flow: a trunk drawn from
the outline, with a tap at the centre of each eighth
(`runs/2026-12-26-clock-trunk-trials.rst`, review rows C35 and C36). On
run 10's placement it gives 437.7 to 512.1 ps of clock arrival at SS at
the tree stage against 602.9 to 714.5 ps, and -265.6 ps on its first
global route against -337.8 ps. One pass of detailed routing of that
trial put the clock arrivals at 440.4 to 587.9 ps at SS (run 10's tree
after two passes: 588.3 to 791.8 ps), and the own clock check there gives
166.8 ps of skew and 628.3 ps of insertion at SS (run 14: 232.1 and 855.8
ps, limits 95 and 600 ps). The trunk has not been through the rest of the
flow, so none of the sign-off figures below comes from it.

Release 1.0 is commit bb7d627, run 14's database with its views; its
`signoff run --release` fails on slack, clocks and electrical (section
Release).

## Targets and results

Run 14 figures are from one whole `signoff run --record` (commit c79e6ec)
and the own checks on run 14's final database. The run 13 column is the first ECO round alone
(`runs/2026-12-25-run13-full-global-route.rst`).

| Target (specification) | Run 14 | Run 13 | Source | State |
|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -170 ps in `func`, `mbist` and `capture`, 537 of 34,713 endpoints in `func` (556 in `mbist` and `capture`), TNS -17.0 ns (part A of the match iteration, the enqueue's paths from `enq_valid`, its arrival count to `enq_full`, the lane-head choice into the banks); met at TT and FF | -183 ps in `func`, `mbist` and `capture`, 455 of 34,713 endpoints, TNS -13.9 ns; met at TT and FF | `signoff` slack | open |
| Hold also at FF | -43.6 ps at FF on 194 endpoints in `func` and `mbist` (the worst `enq_desc[247]` into a lane entry), -43.6 ps on 193 in `shift`, -43.9 ps in `capture`; -19.2 ps at TT on 8; -3.7 ps at SS on 3 (an SRAM read data path, on the SRAM's typical-only model) | -36.2 ps at FF on 44 to 47 endpoints, -18.0 ps in `mbist`; -15.0 ps at TT on 3 | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained (33 of 33 items), sdc (39 of 39), exceptions (3 of 3) and crossings (14 of 14) pass | constrained and sdc pass; crossings pass | `signoff` sdc, constrained, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF (corners 17 of 17); setup fails at SS, hold at SS, TT and FF | setup fails at SS, hold at TT and FF | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC (sdc 39 of 39 items) | same | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | port-register skew 144.3 ps at SS against 55.6 ps (119 of 1,099 port registers over, the latest an enqueue lane entry below a clock gate clone); clock-pin slew 133.6 ps at TT on 32 pins against 60 ps (clocks 13 of 26 items) | port-register skew 72.0 ps at SS; clock-pin slew 102.4 ps at TT on 13 pins | `signoff` sdc, clocks | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot (RTL unchanged); gate simulation of every bench run passes on the final netlist (24 of 24) | 8.000 cycles per slot; gate simulation passes (24 of 24) | bench `+test=workload`, `signoff` gatesim | met |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles (RTL unchanged) | 8 cycles | bench `+test=workload` | met |
| SLVT at most 35% of instances | 20.7% | 21.6% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 17,419 buffers, 7.23% | 9,704 buffers, 4.17% | `make check-cells` | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.6% at the floorplan | same | `make check-floorplan` on the final database | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database (9 of 9) | passes | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | VDD 1.86% (13.0 mV), VSS 1.46% (10.2 mV) at full load; VSS with the earlier bump file, no sign-off run yet with the current one; holds only at the bump alignment that the integration notes (Power grid) set as a condition on the chip | VDD 1.79%, VSS 1.42% at full load | `signoff` ir | met at one alignment |
| About 48,000 cells | 127,900 cells at the final stage | 120,100 | flow's final report | over twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 988 to 989 flops a chain, 1,800 lockup latches | same | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift over 1,986 cycles | same | `make scan-shift` (zero-delay) | met |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's runs, MBIST through the TAP with a planted fault in one macro among them, pass in gate simulation (24 of 24) | the bench's runs with MBIST and a planted fault pass in gate simulation (24 of 24) | `signoff` gatesim | met |
| Routing, DRC, LVS | 0 router markers after ten passes (bounded), 0 unrouted nets; routing passes every rule item; DRC no marker in the 80 of 396 windows the deck ran on (3 of 3 items); LVS 7 of 7 items | 1 router marker; routing 5 of 6 items; DRC and LVS pass | `signoff` routing, drc, lvs | met |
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
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes; `cts` draws the clock trunk and lets the tree builder build below its taps (`CLOCK_TRUNK=0` leaves the whole tree to the builder, as in runs 7 to 14); `eco` makes the tie cells again beside their loads, repairs setup, hold, slew and capacitance on the routed database at SS and FF with the flow's SDC, takes every wire off and routes every net again in a new global route, then repairs hold in the shift mode and routes every net in detail (a second round on its route, run by hand in run 14 with `ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco` and `FINAL_INPUT=5_4_eco` for the final stage, is left out of the flow, since it did not hold its repair) |
| `make views`, `check-abstract` | the hand-off views in `build/mcs_top/views/` (GDS, abstract LEF, netlist, SPEF at each corner, an SDC for every mode, timing models of `func` and `shift` at SS and FF, the chain order table), and the timing models against flat timing of the same database |
| `make pins`, `chain-order`, `images` | the pin table (`doc/mcs_top.pins.txt`) and the chain order table (`doc/mcs_top.chains.txt`) from the databases, and the routed, clock-net and congestion pictures |
| `make signoff` | rebuilds to GDS, then runs `signoff` with `--record` (writes `runs/signoff.csv`) and every own check, each to its end, with a passed, failed and open count |
| `make check-floorplan`, `check-chains`, `scan-shift`, `check-cells`, `check-clocks`, `check-xprop` | the project's own checks: floorplan, pins and layers; chain balance and lockups; scan shift simulation of the final netlist; SLVT share and hold-buffer area; skew and insertion per mode and corner; four-state reset run in Icarus |
| `make sizing` | synthesis at window depths 2, 3 and 4 with cell, flop and area counts |
| `make bumps` | the bump feed points for the IR analysis, from the floorplan, into `signoff/mcs_top.bumps.toml` |

`build/` may be a link to a scratch folder. Every result is rebuilt from
the committed files. `.ci/run` took 35 minutes from a clean clone of commit 4391339 on this
machine, with an empty HOME and a flow run beside it (global placement at eight threads is most of it).

## What is closed and what is open

Closed, each by the check named (run 14's final database and its whole
`signoff` run unless another run is named):

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench, all brought to the reopened RTL;
- lock, design, bench, coverage and mutants on the RTL of 328b71a (a
  partial `signoff` run on this machine; on 871f7fa also in run 14's
  whole run); a second mutant draw (seed 2) on 871f7fa leaves three
  survivors, argued equivalent in the run 8 record;
- the netlist against the RTL, equivalence of the final netlist with the
  synthesized one, size, structure, placement and taps, crossings, macros,
  the grid, parasitics and corners; gate simulation of every bench run on
  both netlists with the MBIST runs through the TAP (24 of 24); the
  project's planted faults (each of the ten fails its check); the static
  IR drop (VDD 1.86%, VSS 1.46% against 2.4%) and power (47.15 mW); sdc
  (39 of 39 items), constrained (33 of 33) and exceptions (3 of 3); goals
  (4 of 4);
- routing (every rule item; the router left no marker after ten passes),
  LVS (7 of 7 items) and DRC with no marker in the 80 of 396 windows that
  the deck ran on;
- floorplan, pins and layers, SLVT share (20.7%), hold-buffer area (7.23%),
  chain balance and lockups, and the scan shift of all 16 chains on the
  final netlist (own checks);
- the hand-off views from run 14's final database (`make views`), and the
  timing models against flat timing (`make check-abstract` passes in
  `func` and `shift` at SS and FF);
- placement of the RTL of 871f7fa at -45.3 ps (run 10), inside the bar of
  -55 ps.

Open, each in `signoff/pending` with its figure, unless said otherwise:

- The layout of the current RTL, constraints and bump file (run 15) has
  not reached the ECO stage, so none of the checks below has run on it,
  and the figures are run 14's. Not in `signoff/pending`, since no check
  has failed on it.
- `rst_n` in `shift` and `capture`: met on run 15's ECO-repaired database
  with the repair's extraction (capture: setup +38.7 ps at SS, hold +74.6
  ps and removal +34.9 ps at FF), not yet in sign-off.
- The IR drop with the current bump file, and at any other alignment of
  the chip's bumps, has no sign-off run. On a trial database a single row
  of one rail raised the drop 1.3 to 3 times (record "Bump arrangement and
  alignment").

- Setup: -170.5 ps at SS in `func`, `mbist` and `capture` (537 to 556
  endpoints; run 13: -183 ps on 455); met at TT and FF. Three ECO
  attempts have missed it: run 12 (repair, incremental global route of
  the repair's nets: -318 ps), run 13 (repair, new global route of every
  net: -183 ps) and run 14 (second repair on the extraction of every net
  with 20 ps margin, new route: -170.5 ps). Each repair reached -6 to -20
  ps; each full route then gave every net, clock nets included, new wires
  and lost 160 to 300 ps. The worst classes are part A of the match
  iteration, the enqueue's paths from `enq_valid` and its arrival count to
  `enq_full`, and the lane-head choice into the banks. The clock trunk
  took part A from -337.8 to -265.6 ps and the arrival count from -278.3
  to -211.1 ps on the first global route of run 10's placement, and it has
  not been routed in detail; the rest needs RTL work.
- Hold: -43.6 ps at FF in `func`, `mbist` and `shift` on 193 to 194
  endpoints and -43.9 ps in `capture` (the worst from `enq_desc[247]` into
  a lane entry), -19.2 ps at TT on 8, -3.7 ps at SS on 3. The second
  round's repair held every path by 20 ps on the extraction of run 13's
  route; its new route moved them again.
- Slew and capacitance: 496 pins over the slew limit at SS (worst 0.697
  ns, at the input of the placement buffer `place9533`), 222 at TT, 181 at
  FF; two pins over the capacitance limit (30.4 fF against 23.0). Why the
  repair of slew leaves some long buffered nets over the limit was not
  traced.
- Clocks: own check skew and insertion of clk 232.1 and 855.8 ps at SS
  against 95 and 600 ps (197.9 and 574.9 ps at FF); sign-off's
  port-register skew 144.3 ps at SS against 55.6 ps, and clock-pin slew
  133.6 ps at TT on 32 pins against 60 ps. The second ECO round changed no
  clock cell (run 13's and run 14's clock cells are the same), so the
  wider spread of run 14 comes from the new route of the clock nets. The
  trunk (review row C35) is built and measured at the tree stage and on
  the global route only; the clock nets are not routed ahead of the
  signals.
- The cell count is over twice the estimate (Plan, Cell count and window
  depth).
- No `make signoff` from a clean checkout of the current commit has run to
  its end: at about nine hours it needs more than one session. Run 11, a
  clean clone of e076b95, stopped in its global route when a session
  ended; runs 13 and 14 were built by hand from run 10's stages.

## Release

Release 1.0 is commit bb7d627: the hand-off of run 14's final database,
the best routed database of the RTL of 871f7fa. **It is not signed off.**
The views were built from that database with `make views` (and checked
with `make check-abstract`) in the working tree of bb7d627, and run 14's
stages were built by hand from run 10's, as its record says, not by one
clean `make signoff`. Commits after bb7d627 change the flow (the clock
trunk), the RTL (the MBIST handshake), the constraints, the bump file and
the documents; no database has been built with them to GDS yet, so
release 1.0 has the MBIST status faults of review row C37.

`signoff run signoff/mcs_top.toml --release` ran on a clean clone of
bb7d627 with `build/mcs_top` pointing at run 14's folder (`-j 6`, about
100 minutes). Its verdict:

    SIGNOFF FAIL mcs_top (not signed off): 28 passed; failed: slack, clocks,
    electrical; not applicable: frozen, antenna, levels

A release counts the pending rows as failures. The record check passed
(20 of 20 figures within 2% of `runs/signoff.csv`), and so did every other
check, routing included. The three that fail, with their figures:

| Check | Items passed | What fails |
|---|---|---|
| slack | 75 of 90 | setup at SS: -170.5 ps in `func` (537 of 34,713 endpoints), `mbist` and `capture` (556), worst `u_match.free_mask[16]` to a request register of slice 1; hold at FF: -43.6 ps in `func`, `mbist` and `shift` (193 to 194 endpoints), -43.9 ps in `capture`, worst `enq_desc[247]` into a lane entry; hold at TT -19.2 ps (func, mbist) to -19.5 ps (shift) on 8 endpoints, and at SS -3.7 ps on 3 |
| clocks | 13 of 26 | port-register skew 144.3 ps at SS, 124.7 ps at TT, 111.6 ps at FF against 55.6 ps (119 of 1,099 port registers over at SS); clock-pin slew 133.6 ps at TT on 32 of 17,631 pins against 60 ps |
| electrical | 1 of 25 | slew: 496 pins at SS (worst `place9533/A` 0.697 ns against 0.32 ns), 222 at TT, 181 at FF in every mode; capacitance: 2 pins, worst 30.4 fF against 23.04 fF |

The own checks on run 14 leave the skew and insertion of clk open (232.1
and 855.8 ps at SS against 95 and 600 ps).

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
