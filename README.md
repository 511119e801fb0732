# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block of route_4, 324 x 83 um, the router's last 134 markers in red](runs/routed.png)

The block is **not signed off**. Its latest full sign-off run (`signoff run
signoff/cottonwood_fms.toml --record`, on the database of route_4: route_3's
routed database of commit 7920fc8 passed through the repair stage of commit
1080317) ended SIGNOFF OPEN: 22 checks passed, and routing, DRC, LVS, slack,
clocks and electrical stay open. The misses are listed in `signoff/pending`
with their figures and causes, and runs/signoff.csv holds the run's figures.
route_4 met the reset paths and brought hold from -88.7 to -48.1 ps, but its
second route broke the deck's M2 and V1 rules across the block and its moved
reset synchronizer cost setup, so the repair stage is not part of
`make signoff` (runs/route_4.rst). Release 1.0 has not been made, since the
block is not closed.

RTL freeze: the RTL is frozen at commit 4c1e897 with LANES = 8. At freeze
the outline is a die of 323.838 x 82.620 um (26,755.5 um2) and a core of
321.678 x 80.460 um (25,882.2 um2), which the synthesized cells with scan
flops and the macros fill to 52%. The final database of route_3 holds
73,254 cells (runs/freeze.rst).

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, workload with non-conflicting tiles | at least 1 pixel per lane per cycle | 1.000 | bench `workload` (signoff goal), commit 93cc0da |
| lane-to-bank-to-lane read | at most 7 cycles, equal at every bank | 6 at all 32 lane and bank pairs (spread 0), measured over the whole loop on the RTL and from the bank side on the netlists; a copy with one more return stage measures 7 and fails | bench `latency` (signoff goal) and `make read-loop`, `make read-loop-bad`, commit c5dce30 |
| tile hazard check against 16 tiles | one cycle | one cycle: no cycle lost over 48 full-rate passes, 24 hits covering all 16 slots with a same-cycle done and 24 new tiles with a same-cycle release | bench `hazard_check` (figure `hazard_check_cycles` = 1), commit c5dce30 |
| cells | about 50,000 (ceiling 100,000) | 53,305 synthesized at LANES = 8 (50,056 logic cells); 73,254 on route_3's final database, 82,853 on route_4's | signoff `size`, `make figures`, route_4 |
| utilization | 52% at the start | 53.9% placed, 61.8% final (route_3), 64.5% final (route_4) | `make figures`, route_4 |
| SLVT share | at most 25% of cells | 1.16% (962 of 82,853) on route_4's final database | `make figures`, route_4 |
| clock skew and insertion at the registers and SRAM clock pins | | registers 363 to 516 ps at SS (skew 153 ps), SRAMs 353 to 375 ps; port skew 77.6 ps at the done_tile registers (limit 50) | `make figures`, signoff `clocks`, route_4 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -229.8 ps (58 of 29,585 endpoints, from the moved core reset synchronizer); route_3 -61.8 ps from rst_n | signoff `slack`, route_4 |
| hold at FF, 8 ps uncertainty | slack at least 0 | -48.1 ps, 783 endpoints (repair on extracted parasitics, then a second route); route_3 -88.7 ps | signoff `slack`, route_4 |
| global route | no overflow | 342 in route_3, 444 in route_4's second route (at bank 2's low macro) | runs/route_3.rst, runs/route_4.rst |
| detailed route | no violation | route_3: 417 router markers after 6 rounds, 150 shorts; route_4: 134 after 16 rounds, but 44,418 in sign-off's router check | runs/route_4.rst, signoff `routing`, route_4 |
| static IR drop | 3% per rail, 2.5 mW per macro | pass (route_3: 2.32% VDD, 2.37% VSS) | signoff `ir`, route_4 |
| DRC and LVS | clean | route_4: 21,970 deck markers from its second route, LVS 26 shorts; route_3: 9 markers, 62 shorts | signoff `drc`, `lvs`, route_4 |
| equivalence and RTL match | proved | pass on the synthesized and final netlists | signoff `equiv`, `rtl`, route_4 |
| gate-level bench | passes on both netlists | pass on the synthesized and final netlists | signoff `gatesim`, route_4 |
| structure and crossings | clean or listed | pass | signoff `structure`, `crossings`, route_4 |
| mutants | 85% of 30, 70% of 20 in control | pass | signoff `mutants`, route_4 (survivors in the verification plan) |
| coverage | 90% of lines and branches | pass | signoff `coverage`, route_4 |
| four-state reset (own check) | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state`, route_4 |
| scan chains (own check) | every chain shifts a pattern through | pass on the final database (8 chains, up to 1,979 flops) | `make scan-flush`, route_4 |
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

- Routing. Global route still overflows at bank 2's low macro, where the
  west half's lane logic crosses under the macro row, and the router's
  shorts there make routing, DRC and LVS misses (route_3: 150 shorts). The
  repair stage's second route (route_4) also left minimum-area and
  corner-spacing markers over the whole block, whose cause is not found.
- Hold. The tree's arrivals move by -11 to +75 ps once routed, because
  global route keeps only the tree's upper levels on the clock layers and
  the leaf nets run on M2 and M3 (61 ohm/um against the 19 the tree was
  built for). Repair on extracted parasitics met hold before the second
  route, which then left -48.1 ps. A repair that routes only the touched
  nets again is the next step.
- Setup and clocks after the reset move. The reset ports' paths now meet,
  but the core reset synchronizer at rst_n's pin feeds the whole block from
  the north centre (-229.8 ps), and the core alive flops there break the
  pclk tree's slew. Port skew at the done_tile registers is 77.6 ps.
- Slew after routing (274 pins at SS in route_4), among them test_mode's
  fan-out to the lane clock gates, which slew repair leaves as it is.
- The hand-off views are built from route_3's database and come from a
  block that is not signed off. Release 1.0 waits for closure.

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

It checks the generated merge cases, runs
`signoff run signoff/cottonwood_fms.toml --only lock,design,bench,coverage,mutants`,
and measures the whole read loop on the RTL and on a copy with one more
return stage, which must fail (`make read-loop`, `make read-loop-bad`).
CI (`.ci/run`) also runs the flow through global placement (`make ci-flow`),
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, then `signoff run --early` on the
placed database and the floorplan check on a damaged copy (`make ci-early`).

`make signoff` builds the level from a clean checkout to GDS (over three
hours on 12 threads, most of it in detailed routing), runs the project's own checks on the result
(`make own-checks`: four-state reset, scan flush, figures, and each of them
on its bad input), builds the hand-off views with their check (`make views`)
and then runs every check of `signoff run signoff/cottonwood_fms.toml`.
Misses stand in `signoff/pending`. `make signoff` was not run from a clean
checkout of the current commit: route_4 was made from route_3's database by
`make flow-eco`, which is no longer part of it.
`make views` writes the hand-off views (GDS, LEF, Liberty for the slow and
fast corners, netlist, SPEF, SDC for both modes) to `build/views/`.

Other targets: `make flow-place`, `flow-cts`, `flow-route`, `flow-eco`
(repair on extracted parasitics and a second route), `flow-final` (each
stage is redone only when the content of its inputs changes),
`make doc-tables TABLES_RUN=... TABLES_COMMIT=...` (the generated tables of
the plan and the integration notes), `make read-loop`, `make read-loop-bad`,
`make four-state`, `make scan-flush`, `make figures`, `make checks-bad`,
`make model` (outside CI, about six minutes).

Build results go to `build/`, which may be a link to a cache folder.
