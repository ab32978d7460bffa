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

The routed layout of commit 6a4d5a6 (flow of commit 2c05035; routed DEF
with sha256 dee60a5e, built by the record run `runs/signoff-7.rst`,
drawn by `make layout-picture`): the notch in the northeast, the macro
groups of channels 1 and 0 in the northwest arm and of channels 3 and 2
in the southeast arm.

**Release 1.1 is signed off: commit c2203c8, SIGNOFF PASS with the release bars from a clean checkout, every project check passed (`runs/release-1.1-c2203c8.rst`).** Its record run at commit 6a4d5a6 (`runs/signoff-7.rst`) ended SIGNOFF PASS with 29 checks; in that run the view check, whose top counted the sample clock budgets from the midpoint of the view's clock tree paths, failed, and commit 8440f1a counts them from the mean insertion delay. The first 1.1 release commit, c49a8d0, failed its release run on the two power goals (`runs/release-1.1.rst`).

**Release 1.0** (commit 11562f2) is signed off: SIGNOFF PASS with the
release bars from a clean checkout (`runs/release-1.0.rst`). It stays
buildable: `git checkout 11562f2`, then `make signoff` (or `make final`
for the layout alone) in a checkout with an empty `build/`. No tag
marks either release in this repository; each is named by its commit.

**RTL freeze** is at commit 66967d8, the last commit that changed
`rtl/`: it made the fabric's copy of the sample reset start in reset,
a fault that the reset synchronizer delay check found (review case
V-1). The RTL was frozen at e0e0a54 before it. The bench passes on
the RTL and on both netlists (sign-off `bench` and `gatesim`).

## Release 1.1

Release 1.1 designs the sample clock distribution from the floorplan
(`doc/plan.rst`, section Clock distribution): a trunk of three buffers
from the port at the notch corner to the centre of each part of the L,
built by query in the clock tree stage, one buffer behind every clock
gate, and the builder's branches in between, held to `sg13g2_buf_2`
and `sg13g2_buf_4` with a slew aim of 125 ps, which took the clock power
from 33.18 to 25.09 mW. The 512x16 read clocks move up their branches
until each macro is clocked, late, no later than its capture registers,
early. The clock tree stage prices wires by the extraction rules, so
the tree keeps its skew once routed. Synthesis puts at most eight
registers behind one clock gate (2,469 gates where 3,304 stood), and
timing repair keeps a setup margin of 0.6 ns, which removes the cause
of the size-1 repair cells that cost release 1.0 its margin
(`runs/clock-tree.rst`). The RTL, the bench and the constraints are
those of release 1.0.

| figure | release 1.0 (11562f2) | release 1.1 aim | release 1.1 (record run of 6a4d5a6) |
|---|---|---|---|
| `smp_clk` setup slack, slow corner | +0.227 ns | >= +0.45 ns | +0.599 ns |
| hold slack, fast corner, `func` / `shift` | +0.065 / +0.045 ns | >= 0 | +0.044 / +0.044 ns |
| clock network power, workload run | 36.31 mW | <= 30.0 mW | 25.09 mW |
| total power, workload run | 88.39 mW | <= 83.0 mW | 76.98 mW |
| `smp_clk` arrival, slow corner, earliest / mean / latest | 1.794 / 1.906 / 2.122 ns | latest <= 1.70 ns | 1.854 / 1.991 / 2.161 ns (missed) |
| `smp_clk` skew, slow corner | 0.328 ns | <= 0.25 ns, registers and macros | 0.307 ns over the registers, 0.627 ns with the read clocks (missed) |
| mean insertion delay, netlists of e0e0a54 and 66967d8 | 0.30 ns apart (sign-off) | <= 0.1 ns apart | 0.025 ns apart at the clock tree stage |
| buffer depth, the same two netlists | 7 to 9 and 9 to 13 | within one level | 7 to 11 and 7 to 10 |
| clock buffers, `smp_clk` | 4,526 | | 3,829 |
| cells (sign-off `synth_cells`) | 120,959 | | 120,185 |

The figures of release 1.0 come from its record run (`runs/signoff-5.rst`)
and those of release 1.1 from the record run of commit 6a4d5a6
(`runs/signoff-7.rst`) and the clock report on its sign-off parasitics,
unless a row says otherwise. The two-netlist rows come from `make
clock-tree-levels` and `make clock-report` on the clock tree stage
(`runs/clock-tree.rst`). Two aims are missed after the attempts that
`runs/clock-tree.rst` records, and stand in `signoff/pending` with their
best figures and causes: the smaller branch cells that met the power
aims are slower, and the read clocks are ahead of the registers on
purpose.

Release 1.1 holds, like release 1.0, the RTL, bench, reference model,
constraints and flow from which `make` rebuilds the hand-off set: the
routed database and DEF, the netlist, the merged GDS, the abstract
(LEF), Liberty and SPEF views of both modes at three corners, each
written in a run of its own, the constraints of both modes with every
budget as a plain number, and the scan order. `doc/release.rst` gives
the contents, figures and known limits of both releases, and
`doc/integration.rst` what the chip top needs.

## Targets and results

Figures come from the record run of `make signoff` in a clean checkout
of commit 6a4d5a6 (`runs/signoff-7.rst`), whose routed DEF is the one
shown above, unless a row says otherwise. Run records are in `runs/`.

| target | bound | measured | source |
|---|---|---|---|
| sample clock, setup at the slow corner with 5% OCV | 7.843 ns, slack >= 0 | +0.599 ns (`func`, 512x16 read of channel 3; `fab_clk` +3.388 ns) | sign-off, slack |
| hold, both modes, fast corner | slack >= 0 | +0.044 ns (`shift`), +0.044 ns (`func`) | sign-off, slack |
| power, workload run | | 76.98 mW (clock network 25.09 mW) | sign-off, power |
| sample to accumulated correlation written | <= 12 cycles | 10 (11 for a sample without its own strobe) | bench, workload and speeds runs |
| sample to interpolator phase update | <= 28 cycles | 22 (23 for a sample without its own strobe) | bench, workload and speeds runs |
| records per burst, lowest channel | >= 1.0 | 1.000 | bench, workload run |
| static IR drop per rail | <= 3%, of which the block takes 0.5% | 0.108% (1.29 mV) at 532 assumed TopMetal2 crossings a net; 0.39% with chip straps 900 um apart (`runs/ir-bound.rst`, layout of commit 3825674) | sign-off, ir |
| withdrawn 2P 512x32 in netlists and GDS | none | none | `make check-withdrawn` |
| L outline | <= 7 mm2 | 6.060 mm2 (side 2842.56 um) | `make check-floorplan` |
| die area (bounding square) | <= 8,080,200 um2 | 8,080,147 um2 | sign-off, goals |
| cells | about 110,000 planned, ceiling 220,000 | 120,185 at CORRELATORS = 3 (synthesis; 116,240 logic cells) | sign-off, size; `runs/sizing.rst`, `runs/clock-gating.rst` |
| clock gating | throughout | 2,469 gates, at most eight registers each, both domains | synthesis log |
| router markers, antennas | 0 | 0, 0 | router, sign-off routing and antenna |
| DRC and LVS, PDK decks | no marker | pass (main and extra rules; density not checked); LVS pass | sign-off, drc and lvs |
| equivalence, routed netlist to RTL | proved | proved | `make equiv` |
| scan chains | 16, no domain crossed | 16 flushed: 15 of 1448 or 1449 on `smp_clk`, 1 of 1230 on `fab_clk` | `make scan-flush` |
| clock insertion and skew, slow corner | see Release 1.1 | `smp_clk` 1.854 / 1.991 / 2.161 ns (skew 0.307 ns over the registers, read clocks from 1.534 ns), `fab_clk` 0.982 to 1.192 (0.210) ns | `make clock-report` |
| abstract in a chip routing context | no top wire inside the L below TopMetal2, no violation | none, none; 16 pins on four edges and 8 passing nets routed | `make check-abstract` |
| timing views against sign-off | port slacks within the stated tolerance | 2,298 of 2,298 (largest difference 0.137 ns against 0.213 ns allowed), release run of c2203c8; 402 failed in the record run, counted from the midpoint | `make check-views` |
| coverage of lines and branches | >= 90% | 98.96% / 98.02% | sign-off, coverage |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | sign-off, mutants |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan, review table with both review rounds and case V-1, reference model and cases, RTL at full size (frozen at 66967d8), and a testbench of 12 runs that passes on the RTL and on both netlists.
- Synthesis with clock gating in both domains, L floorplan within the outline goal, scan swap and stitching of 16 chains, the planned clock distribution, routing, fill and GDS in a few minutes (`make final`).
- Clock distribution derived in the plan and built by query (`flow/cts.tcl`); every attempt of both rounds recorded with its figures (`runs/clock-tree.rst`).
- Release 1.1 power aims: clock network 25.09 mW (aim 30.0) and 76.98 mW in total (aim 83.0), from branch cells held to `sg13g2_buf_4`, a slew aim of 125 ps and `sg13g2_buf_4` leaves behind gates.
- The 512x16 read clock: moved up its branch until the macro is clocked no later than its capture registers with the derates counted; the read keeps +0.599 ns (aim +0.45).
- The tree holds its shape across the netlists of e0e0a54 and 66967d8: mean insertion delays 0.025 ns apart, buffer depth 7 to 11 and 7 to 10.
- The size-1 repair cells traced to their cause (the placement stage's electrical repair, left at size 1 by a setup repair that aimed at 0 ns) and removed by the setup margin.
- Release 1.1 (commit c2203c8): SIGNOFF PASS with the release bars from a clean checkout, record matched, every project check passed (`runs/release-1.1-c2203c8.rst`); its record run at commit 6a4d5a6 passed with the extra DRC rules (`runs/signoff-7.rst`).
- Release 1.0 (commit 11562f2): SIGNOFF PASS with the release bars from a clean checkout (`runs/release-1.0.rst`); it stays buildable from that commit.
- IR drop: the block's share of the 3% limit is 0.5%, held with chip TopMetal2 straps up to 900 um apart a net (`runs/ir-bound.rst`, layout of commit 3825674; not taken again on the 1.1 layout).
- Synchronizer delay check with the reset synchronizers' releases moved too; it found fault V-1, fixed at its cause in the RTL (`runs/sync-jitter-reset.rst`).
- Hand-off views (`make handoff`) and their checks (`make check-abstract`, `make check-views`).
- The project's own checks (`doc/checks.rst`); `make signoff` runs all of them after the sign-off command.
- CI: `.ci/run` on a clean checkout of commit c2203c8 with an empty HOME ended with status 0 (17.7 minutes).

Open or limited, each with its reason:

- Release 1.1 aims missed, each in `signoff/pending` with its best figure: `smp_clk` latest arrival 2.161 ns (aim 1.70; 1.972 ns on the first 1.1 layout, whose branches used `sg13g2_buf_8` at 33.18 mW) and skew 0.307 ns over the registers, 0.627 ns with the 512x16 read clocks (aim 0.25 over both). The smaller branch cells that meet the power aims are slower, the builder's branches within one part of the L spread by about 0.2 ns, and the read clocks are ahead of their capture registers by design.
- The view check failed in the record run (402 of 2,298 port slacks, counted from the midpoint of the view's clock tree paths); with the `smp_clk` budgets counted from the mean insertion delay that the integration notes give, it passed on that run's build. A chip top must use the notes' mean for `smp_clk`.
- Counted with the clock gates as a level, 145 registers of the e0e0a54 netlist lie one and two levels below the deepest of the 66967d8 netlist (`runs/clock-tree.rst`).
- IR drop rests on an assumed chip grid (TopMetal2 straps at 150 um a net, bounded at 900 um). It must be taken again with the chip's real straps.
- Metal density is not checked: the block carries no metal fill, which is left to the chip.
- The release bars of the sign-off command leave out the extra DRC rules on a design of this size; the record run (plain full check) ran them (`runs/signoff-7.rst`).
- The chip top has not been routed against the abstract: its routing check joins 16 of the 237 signal pins and the nets that pass the block.
- The Liberty arcs are nominal, so the top must derate the block's instance; in `shift` the ports timed against both clocks were left out of the comparison with flat timing.
- Size: 120,185 cells against the planned 110,000, at the lowest accepted correlator count that comes nearest (`runs/sizing.rst`, `runs/clock-gating.rst`). At three correlators a channel carries one data bit per burst.
- Three mutants survive in the draw, each with a written reason why no port or register shows it (`doc/verification.rst`).
- The synchronizer delay models make no glitch and may delay a change that came long before the clock edge (`doc/checks.rst`).
- The clock power estimates at the clock tree stage (`make tree-power`) are estimates on the placement's wires; only sign-off's figures count.
- The clock port transitions in the integration notes come from the record run of commit 670477b and were not read again on the 1.1 layout.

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
| `make clock-report`, `make clock-tree-levels` | insertion delay and skew at three corners; the clock tree depth by depth |
| `make tree-power` | clock power of the clock tree stage's database with a sign-off run's workload activity (`POWER_ACTIVITY`) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Every result goes to `build/`, and nothing in it is committed.
