# Cottonwood-FMS

Cottonwood-FMS is the multisample fragment-mask synchronizer of a GPU render
backend. It sits between the depth unit and the color blend unit, keeps the
compressed 4x MSAA color of up to 16 tiles of 8x8 pixels in 18 SRAM macros,
and merges each shaded row into it: it ANDs the depth unit's survival mask
into the coverage, splits and merges fragments, removes duplicate values and
rewrites the fragment mask, at one pixel per lane per cycle on eight lanes.
It is one flat block in ASAP7 at 1.0 GHz, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block of release 1.3, 324 x 83 um: macros in dark red with their pin edge in yellow, scan flops in blue, logic in grey, buffers in green](runs/routed.png)

Release 1.3 is commit 0cdd86b. `make signoff FLOW_THREADS=14` from a clean
checkout of it ended **SIGNOFF PASS** (29 checks passed, 5 not applicable),
with the project's own checks and the hand-off views passing and no row in
`tb/pending`. The run took 1 h 53 min from synthesis to the verdict
(runs/release_1_3.rst). The figures below are that run's unless a row names
another commit. Release 1.3 has the RTL of release 1.2, with the reset fix:
the APB side's configuration request and status acknowledge fall as soon
as `presetn` falls, so the core takes no request from an APB side in reset,
and STATUS.CORE_READY no longer reads 1 before the core has its
configuration. Its repair stage brings the outlying groups of `clk`
registers into a window of clock arrivals, and `make figures` fails when
their spread at SS exceeds 91.9 ps. No ECO was used, so no ECO script or
patch belongs to it.

Release 1.2 is commit 10ec962 (runs/release_1_2.rst), the first layout run
of the reset fix, whose register spread at SS was 105.7 ps.
Release 1.1 is commit 368dc27 (runs/release_1_1.rst) and release 1.0 is
commit 9ff29a3 (runs/release_1_0.rst), both with the RTL before the reset
fix. Each release is rebuilt from a clean checkout of its commit with the same
command, for example `git checkout 368dc27` and
`make signoff FLOW_THREADS=14`.

RTL freeze: the RTL was frozen at commit 4c1e897 with LANES = 8, and has
changed once since, in the reset fix of commit 46c3322 (the APB side of the
configuration crossing: two gates, and one synchronizer without reset). At freeze
the outline is a die of 323.838 x 82.620 um (26,755.5 um2) and a core of
321.678 x 80.460 um (25,882.2 um2), which the synthesized cells with scan
flops and the macros fill to 52%. The final database of route_3 holds
73,254 cells (runs/freeze.rst).

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, workload with non-conflicting tiles | at least 1 pixel per lane per cycle | 1.000 | bench `workload` (signoff goal) |
| lane-to-bank-to-lane read | at most 7 cycles, equal at every bank | 6 at all 32 lane and bank pairs (spread 0), measured over the whole loop on the RTL and from the bank side on the netlists; a copy with one more return stage measures 7 and fails | bench `latency` (signoff goal) and `make read-loop`, `make read-loop-bad`, commit c5dce30 |
| tile hazard check against 16 tiles | one cycle | one cycle: no cycle lost over 48 full-rate passes, 24 hits covering all 16 slots with a same-cycle done and 24 new tiles with a same-cycle release | bench `hazard_check` (figure `hazard_check_cycles` = 1) |
| cells | about 50,000 (ceiling 100,000) | 53,123 synthesized at LANES = 8 (49,913 logic cells); 64,222 on the final database (release 1.2: 64,061; release 1.1: 64,040; release 1.0: 70,929) | signoff `size`, `make figures` |
| utilization | 52% at the start | 52.1% at the floorplan (cells with scan flops and macros over the core), 59.2% final | `make figures` |
| SLVT share | at most 25% of cells | 1.03% (659 of 64,222) | `make figures` |
| clock skew and insertion at the registers and SRAM clock pins | register spread at SS at most 91.9 ps, the figure stated for it since release 1.1 | registers 326.8 to 404.2 ps (77.5) at SS, 163.6 to 208.2 ps (44.6) at FF (release 1.2: 105.7 and 55.9 ps of spread; release 1.1: 91.9 and 55.1; release 1.0: 109.9 and 56.6); SRAMs 310.4 to 363.1 ps at SS; port skew 36.4 ps at SS (limit 50); clock slew 40.5 ps at TT (limit 60). The register spread at SS is above the 60 ps that the block's size should allow (see below) | `make figures` (fails above 91.9 ps), signoff `clocks` |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +18.6 ps, at the `shade_color` port input (release 1.2: +19.4 ps; release 1.1: +32.2 ps) | signoff `slack` |
| hold at FF, 8 ps uncertainty | slack at least 0 | +2.2 ps (func and shift; release 1.2: +9.0 ps; release 1.1: +10.8 ps), see below | signoff `slack` |
| slew and capacitance | 320 ps, the Liberty limits | 0 pins over (worst slew 269 ps at SS) | signoff `electrical` |
| global route | no overflow | 0 (route_7: 47, route_3: 342, at bank 2's low macro) | runs/release_1_3.rst, runs/route_8.rst |
| detailed route | no violation | 0 after the flow's route and after the repair stage's route | signoff `routing` |
| static IR drop | 3% per rail, 2.5 mW per macro | VDD 2.31%, VSS 2.36% | signoff `ir` |
| DRC and LVS | clean | clean; the DRC deck ran on the 60 of the die's 297 windows of 10 um that the command samples, and the other windows were not run | signoff `drc`, `lvs` |
| equivalence | proved | pass on the synthesized and final netlists | signoff `equiv` |
| gate-level bench | passes on both netlists | pass | signoff `gatesim` |
| structure and crossings | clean or listed | pass | signoff `structure`, `crossings` |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), control 95% (19 of 20) | signoff `mutants` (survivors in the verification plan) |
| coverage | 90% of lines and branches | lines 100%, branches 99.5% | signoff `coverage` |
| hold cells | | 3,775 at the tree stage and 1,367 in the repair stage, 5,142 in all (release 1.2: 3,775 and 1,218; release 1.1: 3,417 and 1,561; release 1.0: 7,806 and 4,052) | `make flow-hold-census`, runs/release_1_3.rst |
| workload power | | 200.6 mW: clock network 23.8, registers 21.1, combinational 11.5, macros 144.2 (release 1.2: 200.6 mW; release 1.1: 201.1 mW; release 1.0: 206.3 mW) | signoff `power` |
| four-state reset (own check) | no control output unknown after both resets at their minimum, at four pclk offsets (first pclk edge at 5.3, 6.7, 9.3 and 12.9 ns, before and after the core's request synchronizer first samples) | pass at all four offsets on the RTL as Yosys elaborates it and on the final netlist; the RTL of release 1.1 and its synthesized netlist fail at the three late offsets (depth_ready unknown from 14 ns) | `make four-state`; `make checks-bad` keeps the unfixed request |
| scan chains (own check) | every chain shifts a pattern through | pass on the final database (8 chains, up to 1,979 flops) | `make scan-flush` |
| floorplan and scan targets (own check) | as the plan | pass on the placed database, chains' mean step 1.65 to 1.92 um | `make check-floorplan`, CI |

SRAM timing and IR figures rest on the macros' abstract models (a typical
Liberty view and the LEF), so they are estimates. The design is flat, so
flat timing is the `signoff` command's own timing.

## What is closed and what is open

Closed: the specification and its review record, the RTL at full size, the
reference model, the bench with both required figures, mutants and
coverage, constraints for both modes, synthesis, scan insertion and
stitching, the macro-row floorplan, pins, macros and power grid,
placement, the clock tree, routing, the repair stage on extracted
parasitics, the hand-off views, the integration notes, releases 1.0, 1.1,
1.2 and 1.3, the reset fix of the configuration crossing, and the
register clock spread held to release 1.1's figure. Two runs of one commit from an empty build at 14 threads
gave the same database at every stage (runs/release_1_1.rst), so a figure
here can be rebuilt from its commit at that thread count.

Open:

- The register clock arrivals at SS spread over 77.5 ps (326.8 to 404.2
  ps), within the 91.9 ps that `make figures` holds them to but above the
  60 ps that the block's size should allow. The repair stage's window
  (330 to 400 ps) moves only the outlying groups. Delay chains that
  brought every gate's registers to the latest gate cut the spread at the
  tree stage but added hold cells, through the longer clock path that
  launch and capture do not share, and the tree builder's level balancing
  changed nothing (runs/cts_3.rst).
- The repair stage times a clock input that the window moved without its
  new wire, so it saw bank 1's data gate 14 ps early. Sign-off's hold
  slack is +2.2 ps, at a scan shift path into that gate's registers, and
  the stage's 14 ps hold margin, which rests on a 10 ps gap between its
  estimate and sign-off, left 2.2 ps. Estimating those nets in the stage
  (`est::estimate_parasitic_net`) crashed (runs/release_1_3.rst).
- The window's BUFx2 cells added about 20 ps each once routed, against the
  10 to 12 ps that it assumed, so the early groups ended near 357 ps, not
  near 330.
- The tree stage's hold margin stays at 10 ps, the flow's setting, while
  its estimate and the routed, extracted figure differ by 18.4 ps (the
  first run of release 1.1 read -8.4 ps before the repair stage). A
  larger margin would move hold cells from the repair stage to the tree
  stage, and no run has shown that it saves cells in all.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `cottonwood_fms` |
| tb/, sim/ | the testbench and its pending list (the specification's locked copies), and the macro simulation models |
| model/ | Python reference model, case generator, Murphi models of the tile scoreboard |
| tests/cases/ | inputs that the project writes itself |
| flow/ | ORFS configuration, constraints by mode, hooks and odb scripts, hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's limits |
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
stage, runs the project's own checks on the result (`make own-checks`:
four-state reset, scan flush, figures, and each of them on its bad input),
builds the hand-off views with their check (`make views`) and then runs
every check of `signoff run signoff/cottonwood_fms.toml`. Misses stand in
`tb/pending`, the specification's locked list, which signoff reads. On 14 threads (`make signoff FLOW_THREADS=14`) it takes
1 h 53 min: synthesis to global route 17 min, the flow's detailed route 27 min, the repair stage 39 min (its route stopped once on a pin without access and routed clean at the second attempt), the finish stage 4 min, and the own checks, views and sign-off 26 min (runs/release_1_3.rst). The default is 8 threads. Two runs at one
thread count give the same database at every stage, and the tree stage and
global route also came out the same at 4 and 10 threads.
`make views` writes the hand-off views (GDS, LEF, Liberty for the slow and
fast corners, netlist, SPEF, SDC for both modes) to `build/views/`.

Other targets: `make flow-place`, `flow-cts`, `flow-route`, `flow-eco`
(repair on extracted parasitics and a second route, part of `flow-final`),
`make flow-digest` (a digest of each stage's database, for comparing two runs), `make flow-hold-census` (the hold cells of the tree and repair stages by the path that each fixes), `make flow-crossings FLOW_ODB=5_1_grt.odb` (the nets across the overflow
columns by source and layer), `flow-final` (each
stage is redone only when the content of its inputs changes),
`make doc-tables TABLES_RUN=... TABLES_COMMIT=...` (the generated tables of
the plan and the integration notes), `make read-loop`, `make read-loop-bad`,
`make four-state`, `make scan-flush`, `make figures`, `make checks-bad`,
`make model` (outside CI, about six minutes).

Build results go to `build/`, which may be a link to a cache folder.
