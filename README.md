# Chert-SVO

Chert-SVO is the spread-spectrum servo demodulator of a tape drive servo
chip. Four read channels each take one 8-bit sample per sample clock,
find the PN-coded stripes of every servo burst by correlation,
accumulate the correlation profile over frames in two-port SRAM, and
deliver one 64-bit position and data record per burst over valid/ready.
Software configures the block and reads its stripe logs over an AHB-Lite
slave on a second, asynchronous clock. The block is one level,
`chert_svo`, laid out flat on IHP SG13G2 at 127.5 MHz (slow corner,
1.08 V, 125 C) in an L-shaped outline with twelve SRAM macros, eight
two-port 512x16 for the rebanked frame accumulators and four 256x64 for
the burst histories.

![routed layout](doc/layout.png)

The routed layout of the record run at commit 95544a8 (routed DEF with
sha256 761b1487, drawn by `make layout-picture`): the notch in the northeast, the macro groups of channels 1 and 0
in the northwest arm and of channels 3 and 2 in the southeast arm.

**Sign-off: SIGNOFF PASS.** Release 1.0 (commit 11562f2, tag `v1.0`)
passed the release bars from a clean checkout (`runs/release-1.0.rst`).
Before it, `make signoff SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record` in a
clean checkout of commit 95544a8 rebuilt the design from its sources to GDS and the
hand-off set, ran the full sign-off command with the outline goal
(SIGNOFF PASS, 29 checks passed; `frozen`, `rebuilt`, `levels` and
`faults` have nothing to judge here, and `record` nothing in a run that
writes the record) and every project check, and renewed
`runs/signoff.csv` (`runs/signoff-5.rst`). `signoff/pending` is empty.
Earlier passing runs are recorded in `runs/signoff-2.rst` and
`runs/signoff-3.rst`, and three runs without a verdict in
`runs/signoff-4.rst`.

**RTL freeze** is at commit 66967d8, the last commit that changed
`rtl/`: it made the fabric's copy of the sample reset start in reset,
a fault that the reset synchronizer delay check found (review case
V-1). The RTL was frozen at e0e0a54 before it. The bench passes on
the RTL and on both netlists (sign-off `bench` and `gatesim`).

## Release 1.0

Release 1.0 is commit 11562f2, tagged `v1.0`. Its release run, `make
signoff` from a clean checkout of that commit with an empty `build/`
(the sign-off command with `--release`, under which nothing may be
open, then every project check), ended with **SIGNOFF PASS** (30
checks passed; `frozen`, `rebuilt`, `levels` and `faults` have nothing
to judge), every figure matched the record of the record run, every
project check passed, and make ended with status 0 in 43 minutes
(`runs/release-1.0.rst`). It built the same routed DEF (sha256
761b1487) as the record run. The release bars leave out the kit's
extra DRC rules on a design of this size; the record run ran them and
passed. Later commits add documents, run records and one report
(`make clock-tree-levels`), and change neither the design, the
constraints nor the flow.

The release holds the RTL, bench, reference model, constraints and
flow from which `make` rebuilds the hand-off set: the routed database
and DEF, the netlist, the merged GDS, the abstract (LEF) with full
obstructions over the L and antenna figures on every signal pin,
Liberty and SPEF views of both modes (`func`, `shift`) at the slow,
typical and fast corners, each written in a run of its own, the
constraints of both modes with every budget as a plain number, and the
scan order. `doc/release.rst` gives the contents, figures, known limits
and how to rebuild each view, and `doc/integration.rst` what the chip
top needs.

## Targets and results

Figures come from the record run of `make signoff` in a clean checkout
of commit 95544a8 (`runs/signoff-5.rst`), whose routed DEF is the one
shown above, unless a row says otherwise. The release run of commit
11562f2 (`runs/release-1.0.rst`) built the same DEF and matched every
recorded figure; its clock report gave the same insertion delays. Run records are in `runs/`.

| target | bound | measured | source |
|---|---|---|---|
| sample clock, setup at the slow corner with 5% OCV | 7.843 ns, slack >= 0 | +0.227 ns (`func`; `fab_clk` +3.006 ns) | sign-off, slack |
| hold, both modes, fast corner | slack >= 0 | +0.045 ns (`shift`), +0.065 ns (`func`) | sign-off, slack (42 of 42 items pass) |
| power, workload run | | 88.4 mW (clock network 36.3 mW) | sign-off, power |
| sample to accumulated correlation written | <= 12 cycles | 10 (11 for a sample without its own strobe) | bench, workload and speeds runs |
| sample to interpolator phase update | <= 28 cycles | 22 (23 for a sample without its own strobe) | bench, workload and speeds runs |
| records per burst, lowest channel | >= 1.0 | 1.000 | bench, workload run |
| static IR drop per rail | <= 3%, of which the block takes 0.5% | 0.069% (0.83 mV) at 532 assumed TopMetal2 crossings a net; 0.39% with chip straps 900 um apart (`runs/ir-bound.rst`, layout of commit 3825674) | sign-off, ir |
| withdrawn 2P 512x32 in netlists and GDS | none | none | `make check-withdrawn` |
| L outline | <= 7 mm2 | 6.060 mm2 (side 2842.56 um) | `make check-floorplan` |
| die area (bounding square) | <= 8,080,200 um2 | 8,080,147 um2 | sign-off, goals |
| utilization of the L core | 62% at start | 60.0% at floorplan, 62.1% placed | floorplan log, `make check-floorplan` |
| cells | about 110,000 planned, ceiling 220,000 | 120,959 at CORRELATORS = 3 | sign-off, size; `runs/sizing.rst`, `runs/clock-gating.rst` |
| clock gating | throughout | 3,304 gates over 18,927 of 22,954 register bits, both domains | synthesis log |
| router markers, antennas | 0 | 0, 0 | router, sign-off routing and antenna |
| DRC and LVS, PDK decks | no marker | pass (main and extra rules; density not checked); LVS pass | sign-off, drc and lvs |
| equivalence, routed netlist to RTL | proved | proved | `make equiv` |
| scan chains | 16, no domain crossed | 16 flushed: 15 of 1448 or 1449 on `smp_clk`, 1 of 1230 on `fab_clk` | `make scan-flush` |
| clock insertion and skew, slow corner | | `smp_clk` 1.794 to 2.122 ns (skew 0.328 ns), `fab_clk` 0.821 to 0.885 ns (0.064 ns) | `make clock-report` |
| abstract in a chip routing context | no top wire inside the L below TopMetal2, no violation | none, none; 16 pins on four edges and 8 passing nets routed | `make check-abstract` |
| timing views against sign-off | port slacks within the stated tolerance | 2,298 of 2,298 | `make check-views` |
| coverage of lines and branches | >= 90% | 98.96% / 98.02% | sign-off, coverage |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | sign-off, mutants |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan, review table with both review rounds and case V-1, reference model and cases, RTL at full size (frozen at 66967d8), and a testbench of 12 runs that passes on the RTL and on both netlists.
- Synthesis with clock gating in both domains, L floorplan within the outline goal, scan swap and stitching of 16 chains, clock trees, routing, fill and GDS in a few minutes (`make final`).
- Full sign-off with the outline goal (die area at most 8,080,200 um2): SIGNOFF PASS from a clean checkout of commit 95544a8, record renewed (`runs/signoff-5.rst`).
- Release 1.0 (commit 11562f2, tag `v1.0`): SIGNOFF PASS with the release bars from a clean checkout, record matched, every project check passed (`runs/release-1.0.rst`); release notes in `doc/release.rst`.
- Worst paths and margins of the layout on record (`runs/closure.rst`): the sample clock is bounded by the tracker's loop filter, then the 512x16 read.
- IR drop: the block's share of the 3% limit is 0.5%, held with chip TopMetal2 straps up to 900 um apart a net (`runs/ir-bound.rst`, `doc/plan.rst`, `doc/integration.rst`).
- Synchronizer delay check with the reset synchronizers' releases moved too; it found fault V-1, fixed at its cause in the RTL (`runs/sync-jitter-reset.rst`).
- Hand-off views (`make handoff`): abstract with full obstructions and antenna figures, checked by routing it in a chip context (`make check-abstract`, `runs/abstract-check.rst`); Liberty and SPEF for both modes at three corners, and hand-off constraints that read back without the sign-off helper, checked against sign-off's port slacks (`make check-views`, `runs/views.rst`); routed database and DEF with a manifest.
- The project's own checks: equivalence, four-state reset, scan flush, clock report, floorplan, route, withdrawn macro, synchronizer delay, abstract and views (`doc/checks.rst`). `make signoff` runs all of them after the sign-off command.
- CI: `.ci/run` on a clean checkout of commit 940d23b with an empty HOME ended with status 0.

Open or limited, each with its reason:

- The sample clock tree of this layout is deeper than that of the layout of commit 3825674 (path depth 9 to 13 against 7 to 9, from a netlist that differs by 172 cells), and the worst sample clock slack fell from +0.550 to +0.227 ns. `make clock-tree-levels` traces it to the top of the tree, where the builder now puts a root buffer and buffers every H-tree level, so the clock gates sit two to three levels deeper; why the builder chose so was not found, and a trunk built by the flow was not tried (`runs/closure.rst`).
- IR drop rests on an assumed chip grid (TopMetal2 straps at 150 um a net, bounded at 900 um). It must be taken again with the chip's real straps.
- Metal density is not checked: the block carries no metal fill, which is left to the chip.
- The release bars of the sign-off command leave out the extra DRC rules on a design of this size; the record run (plain full check) ran them and passed (`runs/signoff-5.rst`).
- The chip top has not been routed against the abstract: its routing check joins 16 of the 237 signal pins and the nets that pass the block.
- The Liberty arcs are nominal, so the top must derate the block's instance; in `shift` the ports timed against both clocks were left out of the comparison with flat timing.
- Size: 120,959 cells (sign-off `size`; the synthesis log counts 120,971) against the planned 110,000, at the lowest accepted correlator count that comes nearest (`runs/sizing.rst`, `runs/clock-gating.rst`). At three correlators a channel carries one data bit per burst.
- Three mutants survive in the draw, each with a written reason why no port or register shows it (`doc/verification.rst`).
- The synchronizer delay models make no glitch and may delay a change that came long before the clock edge (`doc/checks.rst`).

The four team tools and the step each runs are listed in `tools/README.rst`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chert_svo` |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator (`tests/gen_cases.py`), the cases it writes (`tests/cases/`), benches and models of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, and `synth.sdc`, the functional mode as synthesis reads it |
| `flow/` | floorplan, scan, macro, pin, grid, placement, stitch, clock tree, routing and finishing stages, and the hand-off views |
| `scripts/` | the project's own checks, the GDS merge, the IR-drop feed points, the hand-off constraints and manifest |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`interface.rst`), plan, verification plan, project checks, review table, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | synthesis, place and route, simulation and equivalence tools: versions, make includes, synthesis script |

## Building and testing

Needed: the tools listed in `tools/README.rst`, the IHP SG13G2 PDK in
`$PDK_ROOT`, OpenROAD (pictures, extraction of the views' SPEF and the
reference registers), KLayout, Verilator, Python 3, ImageMagick (the
README picture only), and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts
as signed off.

| command | does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants; the flow through routing to GDS; the route, floorplan and withdrawn-macro checks; equivalence of the routed netlist; the synchronizer delay check; the early sign-off of the placed design |
| `make final` | synthesis to the routed database, DEF, netlist and GDS in `build/pnr/` (a few minutes) |
| `make handoff` | the hand-off set in `build/handoff/` |
| `make signoff` | `make final`, the hand-off set, the sign-off command with the release bars (nothing may be open), and every project check (about 90 minutes) |
| `make signoff SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record` | the plain full check, extra DRC rules included, which renews `runs/signoff.csv` |
| `make cases` | regenerates `tests/cases/` from the reference model |

Every result goes to `build/`, and nothing in it is committed.
