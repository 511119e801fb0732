# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed block, 324 x 83 um, macro row along the north edge](runs/placed.png)

The block is **not signed off**. It is placed on its macro-row floorplan,
its clock tree meets setup and hold on placement parasitics, and the first
routed database is being built: global route leaves an overflow of 2,929,
and the detailed router had 2,893 markers after its eleventh round, at the
two bank macros next to the lane regions. `make signoff` has not yet run to
a verdict, so no figure below comes from a full sign-off run.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, workload with non-conflicting tiles | at least 1 pixel per lane per cycle | 1.000 | bench `workload` (signoff goal), commit 93cc0da |
| lane-to-bank-to-lane read | at most 7 cycles, equal at every bank | 6 at all 32 lane and bank pairs (spread 0); half of the loop inferred, see the verification plan | bench `latency` (signoff goal), commit 93cc0da |
| tile hazard check against 16 tiles | one cycle | one cycle by construction (registered tag match), exercised by bench `scoreboard` | bench, commit 93cc0da |
| cells | about 50,000 (ceiling 100,000) | 53,323 synthesized at LANES = 8 (50,074 without buffers and ties); 71,915 after the clock tree | runs/synth_1.rst, signoff `size` and `placement` on the tree's database |
| utilization | 52% at the start | 54.0% placed, 61.9% after the clock tree and its 11,891 hold buffers | scripts/implementation_figures.tcl, runs/cts_2.rst |
| SLVT share | at most 25% of cells | 0.95% after the clock tree | scripts/implementation_figures.tcl |
| clock skew and insertion at the registers and SRAM clock pins | | registers 359 to 460 ps at SS (skew 101 ps), SRAMs 344 to 367 ps, estimated from placement | scripts/implementation_figures.tcl, runs/cts_2.rst |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -0.2 ps after the tree (placement parasitics); -196.6 ps on global-route parasitics, at the scoreboard's allocate clock gates | runs/cts_2.rst, runs/route_1.rst |
| hold at FF, 8 ps uncertainty | slack at least 0 | +6.4 ps after the tree; -83.2 ps on global-route parasitics (2,158 endpoints) | runs/cts_2.rst, runs/route_1.rst |
| global route | no overflow | 2,929 (M6 over bank 2's and bank 5's macros) | runs/route_1.rst |
| detailed route | no violation | 2,893 markers after round 11 of 12 | runs/route_1.rst |
| static IR drop | 3% per rail, 2.5 mW per macro | not run (needs the routed database) | open |
| DRC and LVS | clean | not run (needs the GDS) | open |
| equivalence and RTL match | proved | pass on the clock tree's netlist | `signoff --only equiv,rtl` on 4_cts.odb |
| gate-level bench | passes on both netlists | pass on the synthesized and the clock tree's netlist | `signoff --only gatesim` on 4_cts.odb |
| structure and crossings | clean or listed | pass, with the listed constant and unread pins and the crossing schemes | `signoff --only structure,crossings` on 4_cts.odb |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 19 of 20 in the default draw; survivors explained in the verification plan | `make ci-test` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | `make ci-test` |
| four-state reset (own check) | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state` |
| scan chains (own check) | every chain shifts a pattern through | pass on the clock tree's database (8 chains, up to 1,979 flops) | `make scan-flush` |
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

- Routing. The lanes' wiring to the pin channels of bank 2 and bank 5 runs
  over the macro beside each channel, where M6 is the only east-west layer.
  Global route overflows there and the detailed router does not clear it
  (runs/route_1.rst). The floorplan needs another change there.
- Timing after routing: the scoreboard's allocate clock gates miss setup
  (-196.6 ps on global-route parasitics) and about 2,000 hold endpoints
  fail at the fast corner. Repair after routing has not been scripted yet.
- The full `signoff` run in both modes (timing, electrical, power, IR drop,
  DRC, LVS), `signoff/pending`, the route record's final figures, and the
  hand-off views from a routed database.
- RTL freeze. It waits for the first full sign-off run, since that run may
  still call for an RTL change (the allocate enables).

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
