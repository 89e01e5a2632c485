# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout of run 15](runs/run15_routed.png)

*Routed layout of run 15 (RTL of commit 328b71a, constraints of 176f0ea, flow of 87a813a with the clock trunk), signal and clock wires by layer, power grid and fill hidden. The clock nets alone are in `runs/run15_clock.png`.*

**Status: not signed off.** The RTL was frozen at commit fde062e and
opened again for the enqueue, with routed timing as the reason (Interface
specification, Revisions), and then for the MBIST status handshake. It
stands at commit 328b71a, where the testbench, coverage, mutants and the
four-state reset run pass. No cycle count of the interface changed. The
outline stays as fixed at the freeze (432.864 by 86.4 um).

Run 15 is the layout of the current RTL, constraints and bump file. It
carries the MBIST status handshake of commit 328b71a (review row C37),
`rst_n` timed against `clk` in `shift` and `capture` and `scan_en` free
in `shift` (commit 176f0ea; C38, C39), the bump arrangement of commit
8e19e72 (C40) and the clock trunk (C35, C36). It was built from synthesis
to GDS by the flow's stages of commit 87a813a in an empty build folder.
The ECO stage's three sessions were run one at a time with the stage's
environment, as its recipe runs them, because its route needs the
machine's memory to itself; a first route of that stage with the trunk's
rule of double width did not converge and was stopped, and the route with
double spacing at the layers' own width (C41) ended with no marker after
14 passes (record `runs/2026-12-26-run15-mbist-handshake.rst`).

One whole `signoff run --record` ran on run 15's final database in the
working tree of commit 87a813a (documents and the own checks' pending
rows changed after it): SIGNOFF OPEN, with 27 checks passed and slack, clocks and electrical open on their pending rows (frozen, antenna, levels and record not applicable). Its figures are in `runs/signoff.csv`
and in the table below, beside run 14's. The hand-off views were rebuilt
from run 15's database (`make views`, `make check-abstract`).

Against run 14 the clock trunk took the own check's `clk` skew at SS from
232.1 to 156.3 ps and the insertion from 855.8 to 579.2 ps in `func` and
`mbist` (620.0 ps in the scan modes), and the hold buffers from 7.23% to
2.47% of the cell area. Hold at FF misses by 14.1 ps on 85 endpoints
against 43.6 ps on 194. Setup is worse: -242.1 ps at SS on 736 endpoints
against -170.5 ps on 537. As in runs 12 to 14 the ECO stage's repair
reached -29.8 ps, and its new route of every net lost 212 ps of it; part
A of the match iteration (`free_mask` to the request registers) holds 584
of the failing paths in the final stage's report. Four ECO attempts (runs
12 to 15) have each lost 160 to 300 ps between the repair and the route,
so setup stays open with its best figure (run 14) and its cause in
`signoff/pending`.

No `make signoff` from a clean checkout has run to its end: run 15's ECO
sessions were started by hand, and its route alone took 100 minutes.

Release 1.0 is commit bb7d627, run 14's database with its views; its
`signoff run --release` fails on slack, clocks and electrical (section
Release). No release has been made from run 15.

## Targets and results

Run 15 figures are from one whole `signoff run --record` and the own
checks on run 15's final database; run 14's from its whole run (commit
c79e6ec) and the own checks on its final database.

| Target (specification) | Run 15 | Run 14 | Source | State |
|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -242.1 ps in `func`, `mbist` and `capture`, 736 of 33,922 endpoints, TNS -35.2 ns (part A of the match iteration from `free_mask[3]` to a request register of slice 3, then the enqueue's read pointer to the bank-port choice, the match's accepted bits into the windows' clock gates and the arrival count to `enq_full`); met at TT and FF | WNS -170.5 ps, 537 of 34,713 endpoints in `func` (556 in `mbist` and `capture`), TNS -17.0 ns; met at TT and FF | `signoff` slack | open |
| Hold also at FF | -14.1 ps at FF on 85 endpoints in `func`, 84 in `mbist`, 86 in `shift` and `capture` (the worst `enq_desc[3]` into a lane entry); met at TT and SS | -43.6 ps at FF on 193 to 194 endpoints, -19.2 ps at TT on 8, -3.7 ps at SS on 3 | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained (33 of 33 items), sdc (39 of 39), exceptions (3 of 3) and crossings (16 of 16, the `mbist_taken` crossing among them) pass | constrained (33 of 33), sdc (39 of 39), exceptions (3 of 3) and crossings (14 of 14) pass | `signoff` sdc, constrained, exceptions, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF (corners 17 of 17); setup fails at SS, hold at FF | setup fails at SS, hold at SS, TT and FF | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC (sdc 39 of 39 items) | in every SDC (sdc 39 of 39 items) | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | port-register skew within 55.6 ps in `func`, `mbist` and `shift` at every corner; in `capture` one of 1,168 port registers over, `u_tap.tdo` (the TAP's falling-edge register, on `clk` in the scan modes) 142.0 ps after the mean at SS, 99.2 ps at TT, 77.7 ps at FF; clock-pin slew 90.2 ps at TT on 32 of 16,837 pins against 60 ps (worst `u_enqueue.g_input[0].empty_hit_q[0]`) | port-register skew 144.3 ps at SS against 55.6 ps (119 of 1,099 port registers over); clock-pin slew 133.6 ps at TT on 32 pins against 60 ps | `signoff` sdc, clocks | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot (RTL unchanged); gate simulation of every bench run passes on the final netlist (24 of 24) | same | bench `+test=workload`, `signoff` gatesim | met |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | 8 cycles | bench `+test=workload` | met |
| SLVT at most 35% of instances | 22.8% | 20.7% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 5,584 buffers, 2.47% | 17,419 buffers, 7.23% | `make check-cells` | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.6% at the floorplan | same | `make check-floorplan` on the final database | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database (9 of 9) | same | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | VDD 1.60% (11.2 mV), VSS 1.35% (9.4 mV) at full load with the current bump file; holds only at the bump alignment that the integration notes (Power grid) set as a condition on the chip | VDD 1.86%, VSS 1.46% at full load (VSS with the earlier bump file) | `signoff` ir | met at one alignment |
| About 48,000 cells | 115,033 cells at the final stage | 127,900 | flow's final report | over twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 988 to 989 flops a chain, 1,005 lockup latches | 988 to 989, 1,800 latches | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift over 1,986 cycles | same | `make scan-shift` (zero-delay) | met |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's runs, the MBIST handshake cases and a planted fault in one macro among them, pass in gate simulation (24 of 24) | 24 of 24 (without the handshake cases) | `signoff` gatesim | met |
| Routing, DRC, LVS | 0 router markers after 14 passes, 0 unrouted nets; routing passes every rule item (6 of 6); DRC no marker in the 80 of 396 windows the deck ran on (3 of 3 items); LVS 7 of 7 items | routing every rule item; DRC and LVS pass | `signoff` routing, drc, lvs | met |
| Clock skew 95 ps and insertion 600 ps (plan) | skew 156.3 ps at SS and 108.6 ps at FF; insertion 579.2 ps at SS in `func` and `mbist`, 620.0 ps in `shift` and `capture`, 375.2 to 382.6 ps at FF | skew 232.1 and 197.9 ps; insertion 855.8 and 574.9 ps | `make check-clocks` | skew open; insertion met in `func` and `mbist`, open in the scan modes at SS |
| Slew and capacitance limits | 492 pins over the slew limit at SS (worst 0.549 ns at `u_match.g_slice[3].u_slice._10771_/A2`), 184 at TT, 151 at FF; 2 pins over the capacitance limit at SS and 3 at TT and FF (worst 25.97 fF against 23.04) | 496 at SS (0.697 ns), 222 at TT, 181 at FF; 2 over the capacitance limit (30.4 fF) | `signoff` electrical | open |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes; `cts` draws the clock trunk and lets the tree builder build below its taps (`CLOCK_TRUNK=0` leaves the whole tree to the builder, as in runs 7 to 14); `eco` makes the tie cells again beside their loads, repairs setup, hold, slew and capacitance on the routed database at SS and FF with the flow's SDC, takes every wire off and routes every net again in a new global route, then repairs hold in the shift mode and routes every net in detail, the clock trunk's nets with double spacing at the layers' own width instead of the tree stage's double width (a second round on its route, run by hand in run 14 with `ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco` and `FINAL_INPUT=5_4_eco` for the final stage, is left out of the flow, since it did not hold its repair) |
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

Closed, each by the check named (run 15's final database and its whole
`signoff` run unless another run is named):

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench, all brought to the reopened RTL;
- lock, design, bench, coverage and mutants on the RTL of 328b71a; a
  second mutant draw (seed 2) on 871f7fa leaves three survivors, argued
  equivalent in the run 8 record;
- the netlist against the RTL, equivalence of the final netlist with the
  synthesized one, size, structure, placement and taps, crossings (16 of
  16), macros, the grid, parasitics and corners (17 of 17); gate
  simulation of every bench run on both netlists with the MBIST runs and
  the handshake cases through the TAP (24 of 24); the project's planted faults (each of the ten fails its check); the static IR
  drop with the current bump file (VDD 1.60%, VSS 1.35% against 2.4%, at
  the bump alignment that the integration notes set as a condition) and
  power (46.43 mW); sdc (39 of 39 items), constrained (33 of 33) and
  exceptions (3 of 3), `rst_n` in `shift` and `capture` among them; goals
  (4 of 4);
- routing (every rule item; the router left no marker after 14 passes),
  LVS (7 of 7 items) and DRC with no marker in the 80 of 396 windows that
  the deck ran on;
- floorplan, pins and layers, SLVT share (22.8%), hold-buffer area (2.47%),
  chain balance and lockups, the scan shift of all 16 chains on the final
  netlist and the four-state reset run (own checks);
- the clock insertion at SS in `func` and `mbist` (579.2 ps against 600)
  and at FF in every mode (own clock check);
- the port-register skew in `func`, `mbist` and `shift` (sign-off's
  clocks check);
- the hand-off views from run 15's final database (`make views`), and the
  timing models against flat timing (`make check-abstract` passes in
  `func` and `shift` at SS and FF).

Open, each in `signoff/pending` with its figure, unless said otherwise:

- Setup: -242.1 ps at SS in `func`, `mbist` and `capture` (736 of 33,922
  endpoints, TNS -35.2 ns); met at TT and FF. Four ECO attempts have
  missed it: run 12 (repair, incremental global route of the repair's
  nets: -318 ps), run 13 (repair, new global route of every net: -183
  ps), run 14 (second repair on the extraction of every net with 20 ps
  margin, new route: -170.5 ps, the best) and run 15 (the clock trunk
  through the whole flow, repair to -29.8 ps, new route: -242.1 ps). Each
  repair reached -6 to -30 ps; each full route then gave every net new
  wires and lost 160 to 300 ps. Part A of the match iteration holds 584 of
  the failing paths in run 15's final report: its worst path drives
  `free_mask[3]` through three BUFx5 and a BUFx3 of up to
  215 ps each into the windows of bank 2 and back to slice 3, launched
  82 ps after its capture clock. The rest are the enqueue's read pointer
  to the bank-port choice, the match's accepted bits into the windows'
  clock gates and the arrival count to `enq_full`. These need RTL and
  placement work (Plan, Free-mask loop and Timing budgets).
- Hold: -14.1 ps at FF on 84 to 86 endpoints in every mode (the worst
  from `enq_desc[3]` into a lane entry); met at TT and SS. The ECO repair
  held every path at FF; its new route moved them again.
- Slew and capacitance: 492 pins over the slew limit at SS (worst 0.549
  ns), 184 at TT, 151 at FF; 2 to 3 pins over the capacitance limit (worst
  25.97 fF against 23.04). Why the repair of slew leaves some long buffered
  nets over the limit was not traced.
- Clocks: own check skew of `clk` 156.3 ps at SS and 108.6 ps at FF
  against 95 ps, and insertion 620.0 ps at SS in `shift` and `capture`
  against 600 ps, whose latest sink was not traced; sign-off's
  port-register skew in `capture` for `u_tap.tdo` (142.0 ps at SS
  against 55.6 ps), and clock-pin slew 90.2 ps at TT on 32 pins against
  60 ps.
- The IR drop at any other alignment of the chip's bumps has no sign-off
  run. On a trial database a single row of one rail raised the drop 1.3
  to 3 times (record "Bump arrangement and alignment"). Not in
  `signoff/pending`, since the check passes at the alignment analysed.
- The cell count is over twice the estimate (Plan, Cell count and window
  depth).
- No `make signoff` from a clean checkout of the current commit has run to
  its end: at about nine hours it needs more than one session. Run 11, a
  clean clone of e076b95, stopped in its global route when a session
  ended; runs 13 and 14 were built by hand from run 10's stages, and run
  15's ECO sessions were started by hand.

## Release

Release 1.0 is commit bb7d627: the hand-off of run 14's final database,
the best routed database of the RTL of 871f7fa. **It is not signed off.**
The views were built from that database with `make views` (and checked
with `make check-abstract`) in the working tree of bb7d627, and run 14's
stages were built by hand from run 10's, as its record says, not by one
clean `make signoff`. Commits after bb7d627 change the flow (the clock
trunk), the RTL (the MBIST handshake), the constraints, the bump file and
the documents. Run 15 carries them and has been through sign-off
(SIGNOFF OPEN), but no release has been made from it, so release 1.0 has
the MBIST status faults of review row C37.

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
