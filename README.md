# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and scan flops.

![Placed layout](runs/layout_placed.png)

*Placed layout of run3 (commit 29821cf): macros along the north edge,
the match unit's fence at the centre.*

**Status: not signed off.** The RTL, reference model, testbench and
constraints are complete and pass sign-off's function checks. The flow
reaches detailed placement. Clock tree, routing, GDS, the full `signoff`
run, scan stitching and the gate-level MBIST run are not built yet, so
most targets below are still open.

## Targets and results

Figures are from commit 29821cf unless the row says otherwise.

| Target (specification) | Result | Source | State |
|---|---|---|---|
| 900 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -37.3 ps, TNS -1,890 ps after placement, estimated parasitics, ideal clocks | run3, `func` | open: no clock tree or routing yet |
| Hold at FF | not measured | | open |
| TCK 25 MHz, asynchronous | constrained; early sign-off passes | `signoff --early` | constraints only |
| Modes func, mbist, shift, capture closed | SDCs for all four pass the early checks | `signoff --early` | open: not timed after routing |
| Setup and hold uncertainty 33 and 8 ps | in every SDC | `signoff --early` sdc | met in constraints |
| Port budgets 500 and 555 ps, TAP and scan 40% | in every SDC | `signoff --early` sdc | met in constraints |
| One matching per 8-cycle slot, 112.5 M cells/s per port | 8.000 cycles per slot, 112.5 M cells/s | bench `+test=workload` | met in RTL simulation |
| Slot start to crossbar configuration at most 9 cycles | 8 cycles | bench `+test=workload` | met in RTL simulation |
| SLVT at most 35% of instances | 22.9% | run3 | met at placement |
| Hold buffers under 8% of cell area | not measured | | open |
| Outline about 5:1 at 46% starting utilization | die 432.9 x 86.4 um (5.01:1), 46.0% | run3 floorplan | met |
| Pins by edge, layers M1-M7 signal, M8-M9 power | floorplan check passes | `make check-floorplan` | met at placement |
| Static IR drop 3% at 1.25 x full load | not measured | | open |
| About 48,000 cells | 94,046 at D = 3 (nearest of D = 2, 3, 4) | `make sizing` | see Plan, Cell count |
| 16 scan chains within 2%, lockup latches | scan flops swapped in, chains not stitched | floorplan check | open |
| MBIST at 900 MHz through the TAP, on the final netlist | passes in RTL simulation with a planted fault | bench `+test=mbist` | open on the netlist |

## Using the repository

The project needs these tools on `PATH`: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` and the kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the floorplan check and the four-state reset check; ends with a passed and failed count |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `groute` | the flow stages; each saves a database in `build/mcs_top/` and reruns only when the content of its inputs changes |
| `make sizing` | synthesis at window depths 2, 3 and 4 with cell, flop and area counts |
| `make check-floorplan`, `make check-xprop` | the project's own checks |

`build/` may be a link to a scratch folder. Every result is rebuilt from
the committed files. On this machine `make ci` took 35 minutes from a clean
checkout, most of it in global placement (24 minutes at eight threads).

## What is closed and what is open

Closed: the interface specification and plan (`doc/`), the review table
with every finding and its test (`doc/design_review.rst`), the reference
model, the twelve-run testbench, coverage and mutants (all 50 drawn mutants
caught), constraints for every mode, and the floorplan through placement.

Open, each listed in `signoff/pending` where a check names it:

- Clock tree, routing, GDS and the whole `signoff` run in every mode and
  corner; hold, IR drop, DRC and LVS therefore have no figures yet.
- Scan stitching (16 chains, lockup latches, the TAP flops on the chains
  in test mode) and the scan shift simulation.
- Gate-level simulation, including MBIST through the TAP on the final
  netlist.
- The cell count is about twice the estimate (Plan, Cell count and window
  depth).
- Global route does not converge: 98,936 to 261,177 overflow in the central
  columns and WNS -792 to -1,244 ps after global route
  (`runs/2026-12-22-global-route.rst`). The centre needs another floorplan
  or match-unit structure before detailed routing.
- The last failing placed paths (-37.3 ps) run from the enqueue head
  selection to the far banks' write registers; no timing repair was run
  after placement.

Run records and the run table are in `runs/`.
