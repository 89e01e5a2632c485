# Taranto-MCS scheduler plane (`mcs_top`)

`mcs_top` is one plane of the fabric element's 32-port multicast cell
scheduler. It takes cell descriptors from the ingress queue manager on four
enqueue lanes, keeps a queue per input in eight 128x64 two-port SRAMs, looks
ahead three cells into every queue, and once per eight-cycle slot computes a
multicast matching of 32 inputs to 32 outputs. The matching leaves as a
crossbar configuration and a release stream. The block is built flat in
ASAP7 at 900 MHz, with a TAP, memory BIST and 16 scan chains.

![Routed layout](runs/layout_routed.png)

*SIGNOFF_PICTURE*

**Status: not signed off.** SIGNOFF_STATUS

## Targets and results

SIGNOFF_SOURCE

| Target (specification) | Result | Source | State |
|---|---|---|---|
SIGNOFF_TABLE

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
the committed files. `make ci` took 17 minutes from a clean clone on this
machine (global placement at eight threads is most of it).

## What is closed and what is open

SIGNOFF_OPEN

Run records and the run table are in `runs/`, the specification, plan,
integration notes and review table in `doc/`.
