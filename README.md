# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block of route_3, 324 x 83 um, router markers in red](runs/routed.png)

The block is **not signed off**. Its latest full sign-off run (`signoff run
signoff/cottonwood_fms.toml --record`, on the database of route_3, built
from commit 7920fc8) ended SIGNOFF FAIL: 21 checks passed, IR drop passed
(the run failed it only for its stale pending row, since removed), and
routing, DRC, LVS, slack, clocks and electrical stay open. The misses are
listed in `signoff/pending` with their figures, and runs/signoff.csv holds
the run's figures. The first full run, on route_2 (commit 05923ac), is
compared with it in runs/route_3.rst.

RTL freeze: the RTL is frozen at commit 4c1e897 with LANES = 8. At freeze
the outline is a die of 323.838 x 82.620 um (26,755.5 um2) and a core of
321.678 x 80.460 um (25,882.2 um2), which the synthesized cells with scan
flops and the macros fill to 52%. The final database of route_3 holds
73,254 cells (runs/freeze.rst).

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, workload with non-conflicting tiles | at least 1 pixel per lane per cycle | 1.000 | bench `workload` (signoff goal), commit 93cc0da |
| lane-to-bank-to-lane read | at most 7 cycles, equal at every bank | 6 at all 32 lane and bank pairs (spread 0); half of the loop inferred, see the verification plan | bench `latency` (signoff goal), commit 93cc0da |
| tile hazard check against 16 tiles | one cycle | one cycle by construction (registered tag match), exercised by bench `scoreboard` | bench, commit 93cc0da |
| cells | about 50,000 (ceiling 100,000) | 53,305 synthesized at LANES = 8 (50,056 logic cells); 73,254 on the final database | signoff `size`, `make figures`, commit 7920fc8 |
| utilization | 52% at the start | 53.9% placed, 61.8% final (route_3) | `make figures`, commit 7920fc8 |
| SLVT share | at most 25% of cells | 1.03% (758 of 73,254) on the final database | `make figures`, commit 7920fc8 |
| clock skew and insertion at the registers and SRAM clock pins | | registers 337 to 516 ps at SS (skew 179 ps), SRAMs 321 to 394 ps, final database | `make figures`, commit 7920fc8 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -61.8 ps (15 of 29,585 endpoints, all from rst_n); +0.23 ps on global-route parasitics | signoff `slack`, commit 7920fc8 |
| hold at FF, 8 ps uncertainty | slack at least 0 | -88.7 ps, 2,061 endpoints (no hold repair after routing) | signoff `slack`, commit 7920fc8 |
| global route | no overflow | 342 (at bank 2's low macro) | runs/route_3.rst |
| detailed route | no violation | 417 router markers after round 6 of 6; 150 shorts | runs/route_3.rst, signoff `routing`, commit 7920fc8 |
| static IR drop | 3% per rail, 2.5 mW per macro | 2.32% VDD, 2.37% VSS | signoff `ir`, commit 7920fc8 |
| DRC and LVS | clean | DRC 9 deck markers, LVS 62 shorts, at the route's hot spot | signoff `drc`, `lvs`, commit 7920fc8 |
| equivalence and RTL match | proved | pass on the synthesized and final netlists | signoff `equiv`, `rtl`, commit 7920fc8 |
| gate-level bench | passes on both netlists | pass on the synthesized and final netlists | signoff `gatesim`, commit 7920fc8 |
| structure and crossings | clean or listed | pass | signoff `structure`, `crossings`, commit 7920fc8 |
| mutants | 85% of 30, 70% of 20 in control | 90% and 95% | signoff `mutants`, commit 7920fc8 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | signoff `coverage`, commit 7920fc8 |
| four-state reset (own check) | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state`, commit 7920fc8 |
| scan chains (own check) | every chain shifts a pattern through | pass on the final database (8 chains, up to 1,979 flops) | `make scan-flush`, commit 7920fc8 |
| floorplan and scan targets (own check) | as the plan | pass on the placed database | `make check-floorplan`, CI |

SRAM timing and IR figures rest on the macros' abstract models (a typical
Liberty view and the LEF), so they are estimates. The design is flat, so
flat timing is the `signoff` command's own timing.

## What is closed and what is open

Closed: the specification and its review record (with the revised
floorplan's review), the RTL at full size, the reference model, the bench
with both required figures, mutants and coverage, constraints for both
modes, synthesis, scan insertion and stitching, the macro-row floorplan,
pins, macros and power grid, placement, the clock tree with the register
files on the register tree, the hand-off views target, `make signoff`, and
the project's own checks.

Open, in the order they block sign-off:

- Routing. The revised supply grid and wider lane regions took global
  overflow from 1,041 to 342 and the router's markers from 1,919 to 417,
  but the rest still sits at bank 2's low macro, where the west half's lane
  logic crosses under the macro row (runs/route_3.rst). Its shorts make the
  routing, DRC and LVS misses.
- Hold. Hold is repaired after the tree only, and the tree of route_3 left
  more to repair than route_2's. Repair on global-route parasitics did not
  end (runs/route_2.rst), and the repair stage on the routed database
  crashed in its detailed route (runs/route_3.rst), so it is not in the
  flow.
- Reset ports. The flow's SDC holds rst_n and presetn inactive by case
  analysis, so the flow never times the func-mode paths from them, and
  sign-off finds setup and recovery misses there.
- Slew after routing (93 pins at SS) and port skew at the scoreboard's
  done_tile register (58 ps against 50).
- The hand-off views of route_3 (`make views`, each corner's Liberty in a
  session of its own) are written and checked, but come from a database
  that is not signed off. `make four-state`, `make scan-flush`,
  `make figures` and `make checks-bad` passed on it.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `cottonwood_fms` |
| tb/, sim/ | the testbench and the macro simulation models |
| model/ | Python reference model, case generator, Murphi models of the tile scoreboard |
| tests/cases/ | inputs that the project writes itself |
| flow/ | ORFS configuration, constraints by mode, hooks and odb scripts, hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | plan, interface, integration notes, verification plan, review record, protocol models |
| runs/ | run records and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`,
Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3. `make model`
also installs Debian's `rumur`.

## Use

The test command, which CI runs, is

    make ci-test

It checks the generated merge cases and runs
`signoff run signoff/cottonwood_fms.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) also runs the flow through global placement (`make ci-flow`),
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, then `signoff run --early` on the
placed database and the floorplan check on a damaged copy (`make ci-early`).

`make signoff` builds the level from a clean checkout to GDS (over three
hours on 12 threads, most of it in detailed routing), runs the project's own checks on the result
(`make own-checks`: four-state reset, scan flush, figures, and each of them
on its bad input) and then every check of `signoff run
signoff/cottonwood_fms.toml`. Misses stand in `signoff/pending`.
`make views` writes the hand-off views (GDS, LEF, Liberty for the slow and
fast corners, netlist, SPEF, SDC for both modes) to `build/views/`.

Other targets: `make flow-place`, `flow-cts`, `flow-route`, `flow-final`
(each stage is redone only when the content of its inputs changes),
`make four-state`, `make scan-flush`, `make figures`, `make checks-bad`,
`make model` (outside CI, about six minutes).

Build results go to `build/`, which may be a link to a cache folder.
