# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block of route_6 (the flow's route), 324 x 83 um, the router's last 8 markers in red at bank 2's low macro](runs/routed.png)

The block is **not signed off**. Its latest sign-off run (`signoff run
signoff/cottonwood_fms.toml` on route_7, the flow of commit 3521139 up to
its detailed route, before the repair stage) ended SIGNOFF FAIL with 24
checks passing: the one FAIL is a pending row for LVS, which is now clean
and whose row is removed. Routing (1 marker at bank 2's low macro), slack
(setup -24.2 ps, hold -56.8 ps), clocks (port skew 57.5 ps at SS) and
electrical (60 slew pins) stay open in `signoff/pending`
(runs/route_7.rst). The repair stage now routes only the nets it changed
around the kept wires; its route on route_7 had not finished. The figures
in the table below are route_6's unless marked. Release 1.0 has not been
made, since the block is not closed.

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
| cells | about 50,000 (ceiling 100,000) | 53,305 synthesized at LANES = 8 (50,056 logic cells); 67,224 on route_6's final database (73,254 on route_3's) | signoff `size`, `make figures`, route_6 |
| utilization | 52% at the start | 53.9% placed, 60.7% final (route_6) | `make figures`, route_6 |
| SLVT share | at most 25% of cells | 1.27% (851 of 67,224) on route_6's final database | `make figures`, route_6 |
| clock skew and insertion at the registers and SRAM clock pins | | registers 333 to 522 ps at SS (skew 188 ps), SRAMs 332 to 385 ps; port skew 55.8 ps at SS at the packer's output registers (limit 50; TT and FF pass); clock slew 101.7 ps at TT at the done registers (limit 60) | `make figures`, signoff `clocks`, route_6 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -7.7 ps (4 of 29,590 endpoints, the scoreboard's allocate clock-gate enables), before the repair stage | signoff `slack`, route_6 |
| hold at FF, 8 ps uncertainty | slack at least 0 | -58.5 ps, 767 endpoints, before the repair stage; route_5's repair stage reached -3.1 ps | signoff `slack`, route_6 |
| global route | no overflow | 47 in route_6, 48 in route_5, 342 in route_3 (at bank 2's low macro) | runs/route_6.rst |
| detailed route | no violation | route_6: 8 router markers after 16 rounds, 8 in sign-off's check (bank 2's low macro); the repair stage's second route: 34 after 12 rounds, stopped | runs/route_6.rst, signoff `routing`, route_6 |
| static IR drop | 3% per rail, 2.5 mW per macro | pass | signoff `ir`, route_6 |
| DRC and LVS | clean | route_6: deck clean, LVS 2 shorts (the router's shorts at bank 2's low macro); route_3: 9 markers, 62 shorts | signoff `drc`, `lvs`, route_6 |
| equivalence and RTL match | proved | pass on the synthesized and final netlists | signoff `equiv`, `rtl`, route_6 |
| gate-level bench | passes on both netlists | pass on the synthesized and final netlists | signoff `gatesim`, route_6 |
| structure and crossings | clean or listed | pass | signoff `structure`, `crossings`, route_6 |
| mutants | 85% of 30, 70% of 20 in control | pass | signoff `mutants`, route_6 (survivors in the verification plan) |
| coverage | 90% of lines and branches | pass | signoff `coverage`, route_6 |
| four-state reset (own check) | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state`, route_6 |
| scan chains (own check) | every chain shifts a pattern through | pass on the final database (8 chains, up to 1,979 flops) | `make scan-flush`, route_6 |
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

Open, in the order they block sign-off (runs/route_6.rst):

- Routing and LVS. Every run since route_3 has its overflow and its last
  markers at the south-west corner of bank 2's low macro, where the wires
  over the macro come down from M6 to the logic below: route_6 leaves 8
  router markers and 2 LVS shorts there, and global route overflows by 47.
- Hold and setup. Only the repair stage on extracted parasitics closes
  them (route_5's reached hold -3.1 ps and setup -14.5 ps); before it,
  route_6 reads hold -58.5 ps and setup -7.7 ps. In route_6 the stage ran
  inside `make flow-final`, but its second route stood at 34 markers after
  12 of 16 rounds (85 after 11) and was stopped. Its hold repair, about
  4,400 HB4 cells, sends over 8,600 nets back to the router.
- Clocks. Port skew 55.8 ps at SS at the packer's output registers below
  one copy of their split clock gate, 44 ps early once routed; the repair
  stage now evens the copies out (not yet run). Clock slew 101.7 ps at TT
  at the done registers, whose leaf buffer route_6 moved away from them;
  it stays beside them now (not yet run).
- Slew: 86 pins over the limit at SS after the flow's route.
- The hand-off views were last built and checked on route_5's repair-stage
  database and not kept; they come from a block that is not signed off.
  Release 1.0 waits for closure.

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

`make signoff` builds the level from a clean checkout to GDS, with the
repair stage on extracted parasitics and its second route before the finish
stage (route_6 on 14 threads: synthesis to global route about 45 min, the
flow's detailed route 68 min, the repair stage's first session about 7 min;
its second route did not finish, see runs/route_6.rst; the default is 8
threads), runs the project's own checks on the result (`make own-checks`:
four-state reset, scan flush, figures, and each of them on its bad input),
builds the hand-off views with their check (`make views`) and then runs
every check of `signoff run signoff/cottonwood_fms.toml`. Misses stand in
`signoff/pending`. `make signoff` was not run from a clean checkout of the
current commit; route_6 was built with `make flow-final` on one machine
from commit 21ac436, and its sign-off ran on the flow's route before the
repair stage (runs/route_6.rst).
`make views` writes the hand-off views (GDS, LEF, Liberty for the slow and
fast corners, netlist, SPEF, SDC for both modes) to `build/views/`.

Other targets: `make flow-place`, `flow-cts`, `flow-route`, `flow-eco`
(repair on extracted parasitics and a second route, part of `flow-final`),
`make flow-crossings FLOW_ODB=5_1_grt.odb` (the nets across the overflow
columns by source and layer), `flow-final` (each
stage is redone only when the content of its inputs changes),
`make doc-tables TABLES_RUN=... TABLES_COMMIT=...` (the generated tables of
the plan and the integration notes), `make read-loop`, `make read-loop-bad`,
`make four-state`, `make scan-flush`, `make figures`, `make checks-bad`,
`make model` (outside CI, about six minutes).

Build results go to `build/`, which may be a link to a cache folder.
