# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block, 324 x 83 um, router markers in red](runs/routed.png)

The block is **not signed off**. Its first full sign-off run (`signoff run
signoff/cottonwood_fms.toml --record`, on the database of route_2, built from
commit 05923ac) ended SIGNOFF FAIL: 21 checks passed, and routing, DRC, LVS, slack,
clocks, electrical and IR drop failed. The misses are listed in
`signoff/pending` with their figures, and runs/signoff.csv holds the run's
figures. The pending list was written after that run, so no run has yet
read it.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, workload with non-conflicting tiles | at least 1 pixel per lane per cycle | 1.000 | bench `workload` (signoff goal), commit 93cc0da |
| lane-to-bank-to-lane read | at most 7 cycles, equal at every bank | 6 at all 32 lane and bank pairs (spread 0); half of the loop inferred, see the verification plan | bench `latency` (signoff goal), commit 93cc0da |
| tile hazard check against 16 tiles | one cycle | one cycle by construction (registered tag match), exercised by bench `scoreboard` | bench, commit 93cc0da |
| cells | about 50,000 (ceiling 100,000) | 53,305 synthesized at LANES = 8 (50,056 logic cells); 72,988 placed after routing | signoff `size` and `placement`, commit 05923ac |
| utilization | 52% at the start | 53.9% placed (place_5); 62.0% final | signoff `placement`, commit 05923ac; runs/route_2.rst |
| SLVT share | at most 25% of cells | 0.94% (685 of 72,988) on the final database | `make figures`, commit 05923ac |
| clock skew and insertion at the registers and SRAM clock pins | | registers 295 to 522 ps at SS (skew 227 ps), SRAMs 340 to 398 ps, final database | `make figures`, commit 05923ac |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -55.2 ps (27 of 29,621 endpoints, all from rst_n); +0.18 ps on global-route parasitics | signoff `slack`, commit 05923ac |
| hold at FF, 8 ps uncertainty | slack at least 0 | -62.1 ps, 1,952 endpoints (no hold repair after the tree) | signoff `slack`, commit 05923ac |
| global route | no overflow | 1,041 (a wall through bank 2's low macro) | runs/route_2.rst |
| detailed route | no violation | 1,919 router markers after round 6 of 6; 698 shorts | runs/route_2.rst, signoff `routing`, commit 05923ac |
| static IR drop | 3% per rail, 2.5 mW per macro | 8.7% VDD, 4.5% VSS | signoff `ir`, commit 05923ac |
| DRC and LVS | clean | DRC 247 deck markers, LVS 178 shorts, at the route's hot spots | signoff `drc`, `lvs`, commit 05923ac |
| equivalence and RTL match | proved | pass on the synthesized and final netlists | signoff `equiv`, `rtl`, commit 05923ac |
| gate-level bench | passes on both netlists | pass on the synthesized and final netlists | signoff `gatesim`, commit 05923ac |
| structure and crossings | clean or listed | pass | signoff `structure`, `crossings`, commit 05923ac |
| mutants | 85% of 30, 70% of 20 in control | 90% and 95% | signoff `mutants`, commit 05923ac |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | signoff `coverage`, commit 05923ac |
| four-state reset (own check) | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state` |
| scan chains (own check) | every chain shifts a pattern through | pass on the final database (8 chains, up to 1,979 flops) | `make scan-flush`, commit 05923ac |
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

- Routing. With the lane gaps blocked, global overflow fell from 2,929 to
  1,041, but about 2,970 nets still cross bank 2, where the plan counted on
  600 for the crossbar. The router's shorts there make the routing, DRC and
  LVS misses (runs/route_2.rst). The lanes and crossbar need to be gathered
  between their bank groups, or the outline revised before freeze.
- Hold. Repair on global-route parasitics did not end, so hold is left as
  the tree made it. A repair on the routed database ran in a trial up to
  its detailed route (runs/route_2.rst) and is not in the flow yet.
- Slew and clock slew after routing, the rst_n and presetn input buffers,
  port skew at bank 4, and the supply grid (IR drop 8.7%).
- `make views`, `make four-state` and `make checks-bad` have not been run on this database; `make figures` and `make scan-flush` passed on it.
- RTL freeze is not declared. The first full sign-off run called for no RTL
  change, but the routing change above may reach the crossbar.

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
