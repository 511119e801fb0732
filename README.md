# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed block, 322 x 80 um, macros in red](runs/placed.png)

The block is **not signed off**. The design is placed on its floorplan and
meets setup at placement, but global routing overflows over the bank
columns; clock tree, detailed routing, GDS and the full sign-off run have not
been made yet.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, workload with non-conflicting tiles | at least 1 pixel per lane per cycle | 1.000 | bench `workload`, commit 93cc0da |
| lane-to-bank-to-lane read | at most 7 cycles, equal at every bank | 6 at all 32 lane and bank pairs (spread 0); half of the loop inferred, see the verification plan | bench `latency`, commit 93cc0da |
| tile hazard check against 16 tiles | one cycle | one cycle by construction (registered tag match), exercised by bench `scoreboard` | bench, commit 93cc0da |
| cells | about 50,000 (ceiling 100,000) | 53,323 at LANES = 8 (50,074 without buffers and ties) | runs/synth_1.rst |
| utilization at placement | 52% at the start | 54.0% placed (cells 8,979 um2, macros 5,009 um2, core 25,882 um2) | runs/place_3.rst, scripts/implementation_figures.tcl |
| SLVT share | at most 25% of cells | 0.3% placed | scripts/implementation_figures.tcl |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +28.9 ps after detailed placement (no tree, estimated wires) | runs/place_3.rst |
| global route | no overflow | overflow 82,839; M6 over the bank columns at up to 113% (finding R6 open) | runs/groute_1.rst |
| hold at FF, 8 ps uncertainty | slack at least 0 | not repaired before the clock tree | open |
| static IR drop | 3% per rail, 2.5 mW per macro | not run | open |
| DRC and LVS | clean | not run | open |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 in the default draw; survivors explained in the verification plan | `make ci-test`, commit cd8a328 |
| coverage | 90% of lines and branches | pass | signoff `coverage`, commit 93cc0da |

SRAM timing and IR figures rest on the macros' abstract models (a typical
Liberty view and the LEF), so they are estimates.

## What is closed and what is open

Closed: the specification and its review record, the RTL at full size, the
reference model, the bench with both required figures, mutants and coverage,
constraints for both modes, synthesis, scan insertion, floorplan, pins,
macros and power grid, placement with setup met, the scheduler's protocol
models, and the project's own checks (four-state reset, scan flush, floorplan
and scan targets, utilization and SLVT share).

Open: the global-route overflow over the bank columns (most crossing nets
are local lane and crossbar wiring that the placer spread over the bank
groups, runs/groute_1.rst), the clock tree and timing repair at both corners
(a first trial, runs/cts_1.rst, misses setup by 26.7 ps and hold by 165 ps), detailed routing, GDS, the full `signoff` run
in both modes, IR drop, DRC and LVS, and RTL freeze. `make signoff` does not
exist yet.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `cottonwood_fms` |
| tb/, sim/ | the testbench and the macro simulation models |
| model/ | Python reference model, case generator, Murphi models of the tile scoreboard |
| tests/cases/ | inputs that the project writes itself |
| flow/ | ORFS configuration, constraints by mode, hooks and odb scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | plan, interface, integration notes, verification plan, review record, protocol models |
| runs/ | run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` also
installs Debian's `rumur`.

## Use

The test command, which CI runs, is

    make ci-test

It checks the generated merge cases and runs
`signoff run signoff/cottonwood_fms.toml --only lock,design,bench,mutants`.
CI (`.ci/run`) also runs the flow through global placement (`make ci-flow`),
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, then `signoff run --early` on the
placed database and the floorplan check on a damaged copy (`make ci-early`).

Other targets: `make flow-place` (through detailed placement),
`make four-state`, `make scan-flush`, `make figures`, `make checks-bad`
(each own check on its bad input), `make model` (outside CI, about six
minutes).

Build results go to `build/`, which may be a link to a cache folder.
