# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout](runs/layout_routed.png)

*Routed layout of run 7 (scripts of commit 2427ba4, RTL of fde062e): the eight macros along the north edge, four on each side of the match unit, whose five regions (grey) fill the centre. The route stops after two passes.*

**Status: not signed off.** The RTL is frozen at commit fde062e (D = 3),
with the outline fixed at 432.864 by 86.4 um. Run 6 was one `make signoff`
from a clean clone of commit 2e79ef0: it rebuilt every stage to GDS in
1 h 38 min, ran one whole `signoff` run and every own check, 2 h 33 min in
all. Function, equivalence, the netlist and RTL proofs, gate simulation
(MBIST through the TAP included), constraints, placement, grid, macros,
power and the crossings pass; timing, clocks, electrical rules, IR drop,
routing, DRC, LVS and two fault entries fail, and each stands in
`signoff/pending` with its figure. The verdict is SIGNOFF FAIL (two of its
failures were pending rows with nothing left under them, now removed). The
detailed route stops after two passes and no repair runs after the clock
tree.

Run 7 (scripts of commit 2427ba4, record in `runs/`) followed with cloned
clock gates, lockups by their launching flops, repair margins and less M2
in global route. It is better on most figures and meets no further bar;
its figures below are the current ones. Its whole sign-off run gave 22
passes; `faults` and the scan shift failed there for a missing ICGx2
simulation model, and passed once it was added (`faults` 10 of 10 by
`signoff run --only faults`).

## Targets and results

Figures are from run 7 (`runs/2026-12-23-run7-clock-gate-clones.rst`), scripts of commit 2427ba4 and RTL of fde062e, signed off by `make signoff`, except where a row names another source. Run 6, the clean-checkout run, is in its own record. Timing is sign-off's, on its own extraction of the routed layout.

| Target (specification) | Result | Source | State |
|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -505 ps, 2,048 of 34,241 endpoints miss, in `func` at SS | `signoff` slack | open |
| Hold also at FF | WNS -87 ps, 823 endpoints miss (scan links) | `signoff` slack | open |
| TCK 25 MHz, asynchronous | constrained, crossings bounded, every synchronizer's structure passes | `signoff` sdc, constrained, crossings | met |
| Modes func, mbist, shift, capture closed | all four timed at SS, TT and FF; setup and hold fail in each | `signoff` slack, corners | open |
| Setup and hold uncertainty 33 and 8 ps | in every SDC | `signoff` sdc | met |
| Port budgets 500 and 555 ps, TAP and scan 40% | in every SDC; port-register skew 105 ps against 56 ps, `enq_ready` misses by 318 ps | `signoff` sdc, clocks, slack | open |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot, 112.5 M cells/s | bench `+test=workload`, also on both netlists | met in simulation |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | bench `+test=workload` | met in simulation |
| SLVT at most 35% of instances | 22.3% | `make check-cells` | met |
| Hold buffers under 8% of cell area | 6,437 buffers, 2.88% | `make check-cells` on the final database | met |
| Outline about 5:1 at 46% starting utilization | die 432.864 x 86.4 um (5.01:1), 46.0% | `make check-floorplan` | met, fixed at RTL freeze |
| Pins by edge, signals on M1 to M7, M8 and M9 for power | floorplan check passes on the final database | `make check-floorplan` | met |
| Static IR drop 3% at 1.25 times full load (2.4% at full load) | 4.68% on VDD and 4.15% on VSS at full load, worst at macro 4 | `signoff` ir, bumps at 50 um per rail | open |
| About 48,000 cells | 97,736 synthesized, 114,250 after the tree and repair | `signoff` size | twice the estimate (Plan, Cell count) |
| 16 scan chains within 2%, lockups | 972 to 974 flops a chain, 16 turn lockups and 1,811 by measured skew | `make check-chains` | met |
| Final netlist shifts every chain | all 16 chains shift a random pattern through 1,956 cycles | `make scan-shift` | met in zero-delay simulation |
| MBIST at 900 MHz through the TAP, on the final netlist | the bench's MBIST run passes on the final netlist from four starts | `signoff` gatesim | met |
| Routing, DRC, LVS | 15,730 router markers after two passes; LVS finds 817 shorts | `signoff` routing, drc, lvs | open |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `chains`, `cts`, `groute`, `route`, `final`, `gds`, `views` | the flow stages; each saves its database in `build/mcs_top/` and reruns only when the content of its inputs changes |
| `make signoff` | rebuilds to GDS, then runs `signoff` with `--record` (writes `runs/signoff.csv`) and every own check, each to its end, with a passed, failed and open count |
| `make check-floorplan`, `check-chains`, `scan-shift`, `check-cells`, `check-clocks`, `check-xprop` | the project's own checks: floorplan, pins and layers; chain balance and lockups; scan shift simulation of the final netlist; SLVT share and hold-buffer area; skew and insertion per mode and corner; four-state reset run in Icarus |
| `make sizing` | synthesis at window depths 2, 3 and 4 with cell, flop and area counts |
| `make bumps` | the bump feed points for the IR analysis, from the floorplan, into `signoff/mcs_top.bumps.toml` |

`build/` may be a link to a scratch folder. Every result is rebuilt from
the committed files. `.ci/run` took 22 minutes from a clean clone of commit 5629786 on this
machine (global placement at eight threads is most of it).

## What is closed and what is open

Closed, each by the check named:

- the interface specification, plan, integration notes and review table
  with every finding and its test (`doc/`), the reference model and the
  twelve-run testbench;
- bench, coverage (lines and branches over 90%) and mutants, in CI;
- equivalence of the final netlist with the synthesized one, the netlist
  against the RTL, the netlist structure and gate simulation of every bench
  run on both netlists, the MBIST run through the TAP included;
- constraints for every mode (`sdc`, `constrained`, `exceptions`), all
  four modes timed at three corners on extracted parasitics;
- placement, taps, macros, the power grid's connectivity and power on the
  full-load workload;
- every clock-domain crossing and synchronizer (`crossings`);
- all ten fault entries show their check failing on a bad input;
- floorplan, pins, layers, SLVT share, hold-buffer area, chain balance and
  lockups, and the scan shift of all 16 chains on the final netlist;
- one `make signoff` from a clean checkout to GDS, a whole sign-off run in
  every mode and the own checks (run 6).

Open, each in `signoff/pending` with its figure:

- Setup and hold in every mode, clock skew at the port registers and
  clock-pin slew, slew and capacitance on long nets. No repair runs after
  the clock tree, and single clock nets detour once routed (in run 6 a
  leaf buffer that drove four clock gates 195 um apart took 213 ps). Run
  7's clock-gate clones and lockup placement cut the misses but meet no
  bar. Next: repair on the routed database as an ECO stage, and the clock
  nets routed ahead of the signals.
- Detailed routing stops after two passes (15,730 markers in run 7, most on
  M2, the pin-access layer), so routing, DRC and LVS (817 shorts) fail.
- IR drop: 4.68% on VDD (run 7) against 2.4%, worst at macro 4, where only every
  fourth M6 strap pair stays. Keeping them all over macros 3 and 4 raised
  the global-route overflow from 171 (run 7) to 816 (trial run 7b), so
  that change was not taken.
- Skew and insertion of clk by the project's own script: 230 ps and 843
  ps at SS against 95 and 600 ps; at FF insertion passes (562 ps) and skew
  is 191 ps (tck passes).
- The cell count is about twice the estimate (Plan, Cell count and window
  depth).

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
