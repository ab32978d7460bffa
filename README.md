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

The routed layout of commit 73062d5: the notch in the northeast, the
macro groups of channels 1 and 0 in the northwest arm and of channels 3
and 2 in the southeast arm.

**The design is not signed off.** The full sign-off run of the layout
of commit 73062d5 ended SIGNOFF FAIL with 26 checks passed, DRC, LVS
and slack among them. It failed `structure`, `rtl` and `mutants`,
which later commits mend, and `record`, because `runs/signoff.csv` has
not been recorded yet (see below and `runs/signoff-1.rst`). No full run
has yet been made on the mended commits.

## Targets and results

Figures come from the full sign-off run and the project's checks on the
layout of commit 73062d5 (RTL as of commit e0e0a54), unless a row says
otherwise. Run records are in `runs/`.

| target | bound | measured | source |
|---|---|---|---|
| sample clock, setup at the slow corner with 5% OCV | 7.843 ns, slack >= 0 | +0.450 ns (func mode; fab_clk has more) | sign-off, timing |
| hold, both modes, fast corner | slack >= 0 | +0.034 ns (shift), +0.077 ns (func) | sign-off, slack (42 of 42 items pass) |
| power, workload run | | 187.9 mW | sign-off, power |
| sample to accumulated correlation written | <= 12 cycles | 10 (11 for a sample without its own strobe) | bench, workload and speeds runs |
| sample to interpolator phase update | <= 28 cycles | 22 (23 for a sample without its own strobe) | bench, workload and speeds runs |
| records per burst, lowest channel | >= 1.0 | 1.000 | bench, workload run |
| static IR drop per rail | <= 3% | 0.09% (feed over every TopMetal1 pin, see open items) | sign-off, ir |
| withdrawn 2P 512x32 in netlists and GDS | none | none | `make check-withdrawn` |
| L outline | <= 7 mm2 | 6.321 mm2 (side 2903.04 um) | `make check-floorplan` |
| utilization of the L core | 62% at start | 60.6% at floorplan, 62.6% placed | floorplan log, `make check-floorplan` |
| cells | about 110,000 planned, ceiling 220,000 | 151,810 at CORRELATORS = 3 (142,896 without buffers and ties at commit a265c38) | synthesis, `runs/sizing.rst` |
| router markers, antennas | 0 | 0, 0 | router, sign-off routing and antenna |
| DRC and LVS, PDK decks | no marker | pass (main and extra rules; density not checked); LVS pass | sign-off, drc and lvs |
| equivalence, routed netlist to RTL | proved | proved in 30 s | `make equiv` |
| scan chains | 16, no domain crossed | 16 flushed: 15 of 1448 or 1449 on `smp_clk`, 1 of 1230 on `fab_clk` | `make scan-flush` |
| coverage of lines and branches | >= 90% | pass | sign-off, coverage |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 (`--only design,bench,mutants` on commit 4b2207c); the full run on 73062d5 had 22 of 30 | sign-off, mutants |


## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan, review table with both review rounds, reference model and cases, RTL at full size, and a testbench of 12 runs that passes on the RTL and on both netlists (sign-off bench and gatesim). Coverage passes, and the mutant check passes both bars.
- Synthesis, L floorplan, scan swap and stitching of 16 chains, clock trees, routing, fill and GDS in about four minutes (`make final`).
- Sign-off of the layout of commit 73062d5: design, bench, size, placement, grid, antenna, coverage, equivalence, parasitics, electrical, gatesim, crossings, clocks, sdc, constraints, exceptions, power, routing, IR drop, slack, corners, macros, goals, DRC and LVS pass.
- The project's own checks: equivalence, four-state reset, scan flush, clock report, floorplan, route and withdrawn macro (`doc/checks.rst`).

Open, each with its reason (the sign-off items stand in `signoff/pending`):

- The full sign-off run of commit 73062d5 failed `structure` (the unread AHB inputs `ahb_hburst`, `ahb_hprot` and `ahb_htrans[0]`, now listed with a reason), `rtl` (`fab_rst_n` was described as a synchronous reset in `design.json`) and `mutants` (22 of 30, since raised to 27 of 30 by better tests). The mended commits have not been through a full run, so `signoff/pending` holds no row for them.
- `record`: sign-off wants `runs/signoff.csv` from a full run with `--record`, which takes about 85 minutes here and has not been made. Metal density was not checked by that run.
- IR drop is judged with feed points on every TopMetal1 pin of the block. The chip's TopMetal2 straps, which the requirements name as the feed points, are not modelled yet, so the 0.09% figure is optimistic.
- Clock gating: synthesis gates 1,109 fabric-domain register bits (211 gates) and none in the sample domain. The sample-domain registers' asynchronous clear comes through the scan bypass multiplexer of the reset synchronizer, which synthesis does not take as a reset, so it leaves their enables as multiplexers.
- Size: every correlator count gives more than the planned 110,000 cells (151,810 at 3), because the rest of a channel is about three times its estimate (`runs/sizing.rst`). At three correlators a channel carries one data bit per burst.
- The LEF abstract and the Liberty views of the block for the chip top are not built by the make flow yet, and the abstract would show the bounding box, not the L.
- RTL freeze is not declared.

The four team tools and the step each runs are listed in `tools/README.rst`.


## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chert_svo` |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator (`tests/gen_cases.py`), the cases it writes (`tests/cases/`), benches of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, scan, macro, pin, grid, placement, stitch, clock tree, routing and finishing stages |
| `scripts/` | the project's own checks and the GDS merge |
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
| `make ci` | the test command that CI runs: sign-off of lock, design, bench and mutants; the flow through routing to GDS; the route, floorplan and withdrawn-macro checks; equivalence of the routed netlist; the early sign-off of the placed design |
| `make final` | synthesis to the routed database, DEF, netlist and GDS in `build/pnr/` (about 4 minutes) |
| `make signoff` | `make final`, the full sign-off run, and every project check |
| `make cases` | regenerates `tests/cases/` from the reference model |

Every result goes to `build/`, and nothing in it is committed.
