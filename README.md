# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block of route_5, 324 x 83 um, the router's last 2 markers in red at bank 2's low macro](runs/routed.png)

The block is **not signed off**. Its latest full sign-off run (`signoff run
signoff/cottonwood_fms.toml --record` on route_5, the flow of commit 431c438
without the repair stage, which `make flow-final` now leaves out) ended
SIGNOFF FAIL with 21 checks passing: the DRC deck passed, so its pending row
matched nothing and failed (the row is now removed), and routing (2
markers), LVS (1 short), slack, clocks and electrical stay open. The misses
are listed in `signoff/pending` with their figures and causes, and
runs/signoff.csv holds the run's figures. route_5 stitches the scan chains
again by clock leaf after the tree, which halved the hold buffers (14,094 to
6,774) and cut global-route overflow from 279 to 48. The repair stage met
hold on the same database (-3.1 ps), but its stored wires broke the deck
across the block again, so it is not part of `make signoff`
(runs/route_5.rst). Release 1.0 has not been made, since the block is not
closed.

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
| cells | about 50,000 (ceiling 100,000) | 53,305 synthesized at LANES = 8 (50,056 logic cells); 67,237 on route_5's final database (73,254 on route_3's) | signoff `size`, `make figures`, route_5 |
| utilization | 52% at the start | 53.9% placed, 60.7% final (route_5) | `make figures`, route_5 |
| SLVT share | at most 25% of cells | 1.04% (697 of 67,237) on route_5's final database | `make figures`, route_5 |
| clock skew and insertion at the registers and SRAM clock pins | | registers 331 to 496 ps at SS (skew 165 ps), SRAMs 332 to 375 ps; port skew 62.0 ps at SS at the core reset synchronizer and 50.6 ps at FF at the done_tile registers (limit 50); clock slew 71.7 ps at TT at u_core_alive (limit 60) | `make figures`, signoff `clocks`, route_5 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -27.0 ps (8 of 29,590 endpoints, the scoreboard's allocate clock-gate enables); -14.5 ps after the repair stage | signoff `slack`, route_5 |
| hold at FF, 8 ps uncertainty | slack at least 0 | -48.4 ps, 676 endpoints (no hold repair after the tree); -3.1 ps on 1 endpoint after the repair stage, which is out of `make signoff` | signoff `slack`, route_5 |
| global route | no overflow | 48 in route_5 (chains by leaf), 279 with the chains by place, 342 in route_3 (at bank 2's low macro) | runs/route_5.rst |
| detailed route | no violation | route_5: 2 router markers after 16 rounds, 2 in sign-off's router check (M6 at bank 2's low macro); the repair stage's second route: 15, but 12,713 in sign-off's check | runs/route_5.rst, signoff `routing`, route_5 |
| static IR drop | 3% per rail, 2.5 mW per macro | pass | signoff `ir`, route_5 |
| DRC and LVS | clean | route_5: deck clean (on the command's draw of 60 of 297 windows), LVS 1 short (the router's M6 short); route_3: 9 markers, 62 shorts | signoff `drc`, `lvs`, route_5 |
| equivalence and RTL match | proved | pass on the synthesized and final netlists | signoff `equiv`, `rtl`, route_5 |
| gate-level bench | passes on both netlists | pass on the synthesized and final netlists | signoff `gatesim`, route_5 |
| structure and crossings | clean or listed | pass | signoff `structure`, `crossings`, route_5 |
| mutants | 85% of 30, 70% of 20 in control | pass | signoff `mutants`, route_5 (survivors in the verification plan) |
| coverage | 90% of lines and branches | pass | signoff `coverage`, route_5 |
| four-state reset (own check) | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state`, route_5 |
| scan chains (own check) | every chain shifts a pattern through | pass on the final database (8 chains, up to 1,979 flops) | `make scan-flush`, route_5 |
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

Open, in the order they block sign-off (runs/route_5.rst):

- Routing and LVS. Global route still overflows by 48 on M6 over bank 2's
  low macro, where the router leaves one M6 short and one M6 spacing
  marker (LVS: that short).
- Hold. Without repair on extracted parasitics, hold is -48.4 ps at FF.
  The repair stage (`make flow-eco`) met it to -3.1 ps on route_5, but it
  wrote its database after extracting parasitics, which rewrites the
  stored wires and drops the router's patches, so the deck failed over the
  whole block. The stage now writes first; until a run shows that, it is
  out of `make signoff`.
- Setup: -27.0 ps at the scoreboard's allocate clock-gate enables.
- Clocks. Port skew 62.0 ps at the core reset synchronizer, which the
  reset placement puts at rst_n's pin beside the clock root, and 50.6 ps at
  the done_tile registers on a late leaf of the ungated register tree;
  clock slew 71.7 ps at TT at u_core_alive's flops, also moved to rst_n's
  pin.
- Slew: 47 pins over the limit at SS after the flow's route.
- The hand-off views were last built and checked on the repair stage's
  database of route_5 and not kept; they come from a block that is not
  signed off. Release 1.0 waits for closure.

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

`make signoff` builds the level from a clean checkout to GDS (route_5 took
about 1 h 30 min from synthesis to GDS with FLOW_THREADS=14, 51 min of it
in detailed routing; the default is 8 threads), runs the project's own checks on the result
(`make own-checks`: four-state reset, scan flush, figures, and each of them
on its bad input), builds the hand-off views with their check (`make views`)
and then runs every check of `signoff run signoff/cottonwood_fms.toml`.
Misses stand in `signoff/pending`. `make signoff` was not run from a clean
checkout of the current commit; route_5 was built stage by stage on one
machine from this commit's scripts (runs/route_5.rst).
`make views` writes the hand-off views (GDS, LEF, Liberty for the slow and
fast corners, netlist, SPEF, SDC for both modes) to `build/views/`.

Other targets: `make flow-place`, `flow-cts`, `flow-route`, `flow-eco`
(repair on extracted parasitics and a second route, outside `make signoff`),
`make flow-crossings FLOW_ODB=5_1_grt.odb` (the nets across the overflow
columns by source and layer), `flow-final` (each
stage is redone only when the content of its inputs changes),
`make doc-tables TABLES_RUN=... TABLES_COMMIT=...` (the generated tables of
the plan and the integration notes), `make read-loop`, `make read-loop-bad`,
`make four-state`, `make scan-flush`, `make figures`, `make checks-bad`,
`make model` (outside CI, about six minutes).

Build results go to `build/`, which may be a link to a cache folder.
