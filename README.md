# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout of run 16](runs/run15_routed.png)

*Routed layout of run 16, the hand-off database: run 15's route (RTL of commit 328b71a, constraints of 176f0ea, bump file of 8e19e72, clock trunk), which the threshold-voltage ECO of commit c134873 left wire for wire, so the picture of run 15 is the picture of run 16. Signal and clock wires by layer, power grid and fill hidden; the clock nets alone are in `runs/run15_clock.png`.*

**Status: not signed off.** The RTL stands at commit 328b71a, where the
testbench, coverage, mutants and the four-state reset run pass; no cycle
count of the interface changed since the freeze (Interface specification,
Revisions). The outline is 432.864 by 86.4 um.

The hand-off database is run 16: run 15's routed ECO database, which
carries the MBIST status handshake (review row C37), `rst_n` timed against
`clk` in `shift` and `capture`, `scan_en` free in `shift` (C38, C39), the
bump arrangement (C40) and the clock trunk (C35, C36, C41), taken through
the threshold-voltage ECO stage (C42) and the final stage and GDS of
commit c134873. The ECO gave 4,184 combinational cells another threshold
voltage and changed nothing else: no cell moved and no wire changed
(record `runs/2026-12-27-run16-threshold-voltage-eco.rst`).

Its figures come from one whole `signoff run --record` on run 16's final
database in the working tree of commit c134873 (documents changed after
it) and from the own checks on that database: SIGNOFF OPEN, with 27 checks passed and slack, clocks and electrical open on their pending rows (frozen, antenna, levels and record not applicable). The views were
rebuilt from it (`make views`; `make check-abstract` passes). Release 1.0
(commit bb7d627) is run 14's database; no release has been made from run
16 (section Release).

Run 16 was not built by one `make` from a clean checkout. Run 15's stages
were built by `make` from synthesis, with the ECO stage's sessions started
by hand. The threshold-voltage stage of commit 401269b was run by hand, and its change list
was applied to the ECO database by a one-off script; the stage of commit
c134873, run on a copy, makes the same change list. The final stage and
the GDS were built by `make`.

## Targets and results

Run 16's figures come from its whole sign-off run and the own checks on
its final database. Release 1.0's (run 14) stand beside them, since the
hand-off database is held to be no worse than the release before it.

| Target (specification) | Run 16 | Release 1.0 (run 14) | Source | State |
|---|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -67.3 ps in `func`, `mbist` and `capture`, 10 of 33,929 endpoints, TNS -0.27 ns (part A of the match iteration from `free_mask[3]` to a request register of slice 3, the enqueue's read pointer to the bank-port choice, part B); met at TT and FF | WNS -170.5 ps, 537 of 34,713 endpoints in `func` (556 in `mbist` and `capture`), TNS -17.0 ns; met at TT and FF | `signoff` slack | open |
| Hold also at FF | -14.1 ps at FF on 81 endpoints in `func` and `mbist`, -14.3 ps on 82 in `shift` and `capture` (the worst `enq_desc[3]` into a lane entry); met at TT and SS | -43.6 ps at FF on 193 to 194 endpoints, -19.2 ps at TT on 8, -3.7 ps at SS on 3 | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained (33 of 33 items), sdc (39 of 39), exceptions (3 of 3) and crossings (16 of 16, the `mbist_taken` crossing among them) pass | constrained (33 of 33), sdc (39 of 39), exceptions (3 of 3) and crossings (14 of 14) pass | `signoff` sdc, constrained, exceptions, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF (corners 17 of 17); setup fails at SS, hold at FF | setup fails at SS, hold at SS, TT and FF | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC (sdc 39 of 39 items) | in every SDC (sdc 39 of 39 items) | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | port-register skew within 55.6 ps in `func`, `mbist` and `shift` at every corner; in `capture` one of 1,168 port registers over, `u_tap.tdo` (the TAP's falling-edge register, on `clk` in the scan modes) 142.0 ps after the mean at SS, 99.2 ps at TT, 77.7 ps at FF; clock-pin slew 90.2 ps at TT on 32 of 16,837 pins against 60 ps (worst `u_enqueue.g_input[0].empty_hit_q[0]`) | port-register skew 144.3 ps at SS against 55.6 ps (119 of 1,099 port registers over); clock-pin slew 133.6 ps at TT on 32 pins against 60 ps | `signoff` sdc, clocks | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot; gate simulation of every bench run passes on the final netlist (24 of 24) | same | bench `+test=workload`, `signoff` gatesim | met |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | 8 cycles | bench `+test=workload` | met |
| SLVT at most 35% of instances | 26.4% | 20.7% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 5,584 buffers, 2.47% | 17,419 buffers, 7.23% | `make check-cells` | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.6% at the floorplan | same | `make check-floorplan` on the final database | met |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database (9 of 9) | same | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | VDD 1.61% (11.2 mV), VSS 1.35% (9.5 mV) at full load with the current bump file; holds only at the bump alignment that the integration notes (Power grid) set as a condition on the chip | VDD 1.86%, VSS 1.46% at full load (VSS with the earlier bump file) | `signoff` ir | met at one alignment |
| About 48,000 cells | 115,033 cells at the final stage | 127,900 | flow's final report | over twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 988 to 989 flops a chain, 1,005 lockup latches | 988 to 989, 1,800 latches | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift over 1,986 cycles | same | `make scan-shift` (zero-delay) | met |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's runs, the MBIST handshake cases and a planted fault in one macro among them, pass in gate simulation (24 of 24) | 24 of 24 (without the handshake cases) | `signoff` gatesim | met |
| Routing, DRC, LVS | the route of run 15 (0 router markers after 14 passes, 0 unrouted nets); routing passes every rule item (6 of 6); DRC no marker in the 80 of 396 windows the deck ran on (3 of 3 items); LVS 7 of 7 items | routing every rule item; DRC and LVS pass | `signoff` routing, drc, lvs | met |
| Clock skew 95 ps and insertion 600 ps (plan) | skew 156.3 ps at SS and 108.6 ps at FF; insertion 579.2 ps at SS in `func` and `mbist`, 620.0 ps in `shift` and `capture`, 375.2 to 382.6 ps at FF | skew 232.1 and 197.9 ps; insertion 855.8 and 574.9 ps | `make check-clocks` | skew open; insertion met in `func` and `mbist`, open in the scan modes at SS |
| Slew and capacitance limits | 252 pins over the slew limit at SS (worst 0.505 ns at `u_match.g_slice[2].u_slice._11481_/B`), 140 at TT, 134 at FF; 2 pins over the capacitance limit at SS and 3 at TT and FF (worst 25.97 fF against 23.04) | 496 at SS (0.697 ns), 222 at TT, 181 at FF; 2 over the capacitance limit (30.4 fF) | `signoff` electrical | open; capacitance at TT and FF one pin worse than release 1.0 |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `eco`, `eco_vt`, `final`, `gds` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes; `cts` draws the clock trunk and lets the tree builder build below its taps (`CLOCK_TRUNK=0` leaves the whole tree to the builder); `eco` makes the tie cells again beside their loads, repairs setup, hold, slew and capacitance on the routed database at SS and FF with the flow's SDC, repairs hold in the shift mode, and routes every net again, the clock trunk's nets with double spacing at the layers' own width; `eco_vt` then changes only threshold voltages on the routed database (SLVT for the combinational cells of paths under 10 ps of setup slack at SS and for drivers of pins over the slew limit, on the extraction of the route read again after each pass), so no cell moves and no wire changes; `final` fills, writes the netlist, DEF, SDC and SPEF |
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

Closed, each by the check named (run 16's final database and its whole
`signoff` run unless another is named):

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  testbench;
- lock, design, bench, coverage and mutants on the RTL of 328b71a;
- the netlist against the RTL, equivalence of the final netlist with the
  synthesized one, size, structure, placement and taps, crossings (16 of
  16), macros, the grid, parasitics and corners (17 of 17); gate
  simulation of every bench run on both netlists, the MBIST runs and the
  status handshake cases through the TAP among them (24 of 24); the
  project's planted faults (each of the ten fails its check, faults 10 of 10); the static IR drop with the current
  bump file (VDD 1.61% (11.2 mV), VSS 1.35% (9.5 mV) against 2.4%, at the bump alignment that the
  integration notes set as a condition) and power (46.61 mW); sdc
  (39 of 39 items), constrained (33 of 33 items) and exceptions (3 of 3), `rst_n` in
  `shift` and `capture` among them; goals (4 of 4);
- routing (every rule item, 6 of 6), LVS (7 of 7 items) and DRC with no marker in the
  80 of 396 windows that the deck ran on;
- floorplan, pins and layers, SLVT share (26.4%), hold-buffer area (2.47%),
  chain balance and lockups, the scan shift of all 16 chains on the final
  netlist and the four-state reset run (own checks);
- the clock insertion at SS in `func` and `mbist` (579.2 ps against 600)
  and at FF in every mode (own clock check);
- the port-register skew in `func`, `mbist` and `shift` (sign-off's
  clocks check);
- the hand-off views from run 16's final database (`make views`), and the
  timing models against flat timing (`make check-abstract` passes in
  `func` and `shift` at SS and FF).

Open, each in `signoff/pending` with its figure and cause, unless said
otherwise:

- Setup: -67.3 ps at SS in `func`, `mbist` and `capture` on 10 endpoints;
  met at TT and FF. The worst path, part A of the match iteration from
  `free_mask[3]` to a request register of slice 3, is SLVT in every cell;
  what is left is its long routed nets and 82.5 ps of clock skew against
  it, which need placement or clock work and a new route (Plan, Free-mask
  loop). Five attempts: four ECO repairs with a new route of every net
  (best -170.5 ps) and the threshold-voltage ECO.
- Hold: -14.1 ps at FF on 81 endpoints in `func` and `mbist`, -14.3 ps on 82 in `shift` and `capture` (the worst `enq_desc[3]` into a lane entry); met at TT and SS.
- Slew and capacitance: 252 pins over the slew limit at SS, 140 at TT,
  134 at FF. 2 pins over the capacitance limit at SS and 3 at TT and FF,
  one more at TT and FF than release 1.0: three outputs of bank 0's
  queue 3 window drive 70 to 74 um nets into match slice 0 without a
  buffer. A buffer needs a route, and the router of this flow held every
  net in its first pass when asked to route three (over 43 GB at a tenth
  of the die, stopped), so it waits for the next route of the block.
- Clocks: own check skew of `clk` 156.3 ps at SS and 108.6 ps at FF
  against 95 ps, and insertion 620.0 ps at SS in `shift` and `capture`
  against 600 ps, whose latest sink was not traced; sign-off's port-register skew in `capture` for `u_tap.tdo` (142.0 ps at SS against 55.6 ps), and clock-pin slew 90.2 ps at TT on 32 pins against 60 ps, why those pins are slow not traced.
- The IR drop at any other alignment of the chip's bumps has no sign-off
  run; on a trial database a single row of one rail raised the drop 1.3
  to 3 times (record "Bump arrangement and alignment"). Not in
  `signoff/pending`, since the check passes at the alignment analysed.
- The cell count is over twice the estimate (Plan, Cell count and window
  depth).
- No `make signoff` from a clean checkout of the current commit has run to
  its end; it would take more than one working session.

## Release

Release 1.0 is commit bb7d627: the hand-off of run 14's final database.
**It is not signed off**, and it is not the hand-off database any more:
it lacks the MBIST status mend of review row C37, and run 16 is better on
setup, hold, clock-pin slew and slew. `signoff run signoff/mcs_top.toml
--release` on a clean clone of bb7d627 gave `SIGNOFF FAIL mcs_top (not
signed off): 28 passed; failed: slack, clocks, electrical` (a release
counts the pending rows as failures). No release has been made from run
16.

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
