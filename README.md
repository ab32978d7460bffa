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

The routed layout of commit 1a0d084 (the same layout, byte for byte, as that of commit 3825674): the notch in the northeast, the
macro groups of channels 1 and 0 in the northwest arm and of channels 3
and 2 in the southeast arm.

**Sign-off: SIGNOFF PASS.** `make signoff` in a clean checkout of
commit 3825674 rebuilt the design from its sources to GDS and the
hand-off views, ran the full sign-off command (SIGNOFF PASS, 30 checks
passed; `frozen`, `rebuilt`, `levels` and `faults` have nothing to judge
here) and every project check, and ended with status 0. `signoff/pending`
is empty. The run is recorded in `runs/signoff-3.rst`, and the first
passing run, at commit 1a0d084, in `runs/signoff-2.rst`.

**RTL freeze** is at commit e0e0a54, the last commit that changed
`rtl/`. The bench passes on that RTL and on both netlists (sign-off
`bench` and `gatesim`). Later commits changed constraints, flow, bench
and documents, not the RTL.

## Targets and results

Figures come from the sign-off run and the project's checks of
`make signoff` in a clean checkout of commit 3825674, unless a row says
otherwise. The run at commit 1a0d084 gave the same figures. Run
records are in `runs/`.

| target | bound | measured | source |
|---|---|---|---|
| sample clock, setup at the slow corner with 5% OCV | 7.843 ns, slack >= 0 | +0.550 ns (func; fab_clk has more) | sign-off, slack |
| hold, both modes, fast corner | slack >= 0 | +0.084 ns (func and shift) | sign-off, slack (42 of 42 items pass) |
| power, workload run | | 87.9 mW (clock network 35.8 mW) | sign-off, power |
| sample to accumulated correlation written | <= 12 cycles | 10 (11 for a sample without its own strobe) | bench, workload and speeds runs |
| sample to interpolator phase update | <= 28 cycles | 22 (23 for a sample without its own strobe) | bench, workload and speeds runs |
| records per burst, lowest channel | >= 1.0 | 1.000 | bench, workload run |
| static IR drop per rail | <= 3% | 0.07% (0.87 mV), fed at 532 assumed TopMetal2 crossings a net | sign-off, ir |
| withdrawn 2P 512x32 in netlists and GDS | none | none | `make check-withdrawn` |
| L outline | <= 7 mm2 | 6.060 mm2 (side 2842.56 um) | `make check-floorplan` |
| utilization of the L core | 62% at start | 60.0% at floorplan, 62.1% placed | floorplan log, `make check-floorplan` |
| cells | about 110,000 planned, ceiling 220,000 | 120,787 at CORRELATORS = 3 | sign-off, size; `runs/sizing.rst`, `runs/clock-gating.rst` |
| clock gating | throughout | 3,304 gates over 18,927 of 22,954 register bits, both domains | synthesis log |
| router markers, antennas | 0 | 0, 0 | router, sign-off routing and antenna |
| DRC and LVS, PDK decks | no marker | pass (main and extra rules; density not checked); LVS pass | sign-off, drc and lvs |
| equivalence, routed netlist to RTL | proved | proved | `make equiv` |
| scan chains | 16, no domain crossed | 16 flushed: 15 of 1448 or 1449 on `smp_clk`, 1 of 1230 on `fab_clk` | `make scan-flush` |
| clock skew, slow corner | | 0.235 ns `smp_clk`, 0.069 ns `fab_clk` | `make clock-report` |
| coverage of lines and branches | >= 90% | 98.96% / 98.02% | sign-off, coverage |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | sign-off, mutants |


## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan, review table with both review rounds, reference model and cases, RTL at full size (frozen at e0e0a54), and a testbench of 12 runs that passes on the RTL and on both netlists.
- Synthesis with clock gating in both domains, L floorplan, scan swap and stitching of 16 chains, clock trees, routing, fill and GDS in about three minutes (`make final`).
- Full sign-off from a clean checkout of commit 3825674: SIGNOFF PASS, with every figure within the record of `runs/signoff.csv` (`runs/signoff-3.rst`).
- Hand-off views (`make handoff`): GDS, netlist, LEF abstract with the L on OVERLAP, Liberty and SPEF for the slow, typical and fast corners, each written in a run of its own, and both SDC files (`doc/integration.rst`).
- The project's own checks: equivalence, four-state reset, scan flush, clock report, floorplan, route, withdrawn macro, and the crossings under random synchronizer delays (`doc/checks.rst`). `make signoff` runs all of them after the sign-off command.

Open or limited, each with its reason:

- IR drop rests on an assumed chip grid (TopMetal2 straps at 150 um a net). The figure must be taken again with the chip's real straps.
- Metal density is not checked: the block carries no metal fill, which is left to the chip.
- Size: 120,787 cells against the planned 110,000, at the lowest accepted correlator count that comes nearest (`runs/sizing.rst`, `runs/clock-gating.rst`). At three correlators a channel carries one data bit per burst.
- Three mutants survive in the draw, each with a written reason why no port or register shows it (`doc/verification.rst`).
- The synchronizer delay model delays only the first stage of `svo_sync`, not the reset synchronizer, and makes no glitch (`doc/checks.rst`).
- Hand-off views cover the functional mode only, and their obstructions over the L leave gaps that a chip router could use (`doc/integration.rst`).

The four team tools and the step each runs are listed in `tools/README.rst`.


## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chert_svo` |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator (`tests/gen_cases.py`), the cases it writes (`tests/cases/`), benches and models of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, and `synth.sdc`, the functional mode as synthesis reads it |
| `flow/` | floorplan, scan, macro, pin, grid, placement, stitch, clock tree, routing and finishing stages |
| `scripts/` | the project's own checks, the GDS merge, the LEF outline, the IR-drop feed points and the SPEF scaling of the hand-off views |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`interface.rst`), plan, verification plan, project checks, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | synthesis, place and route, simulation and equivalence tools: versions, make includes, synthesis script |

## Building and testing

Needed: the tools listed in `tools/README.rst`, the IHP SG13G2 PDK in
`$PDK_ROOT`, OpenROAD (pictures), KLayout, Verilator, Python 3, and the
`signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants; the flow through routing to GDS; the route, floorplan and withdrawn-macro checks; equivalence of the routed netlist; the synchronizer delay check; the early sign-off of the placed design |
| `make final` | synthesis to the routed database, DEF, netlist and GDS in `build/pnr/` (about 3 minutes) |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make signoff` | `make final`, the hand-off views, the full sign-off run (about 85 minutes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and every project check |
| `make cases` | regenerates `tests/cases/` from the reference model |

Every result goes to `build/`, and nothing in it is committed.
