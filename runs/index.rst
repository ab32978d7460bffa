Runs
====

One row for each run that decided something. WNS and TNS are of the
sample clock at the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells / area
   * - :doc:`sizing`
     - a265c38
     - synthesis, CORRELATORS 3 to 8
     - 
     - 
     - 
     - 
     - 
     - 151,102 to 222,808 cells
   * - :doc:`placement-1`
     - a265c38
     - detailed placement
     - +0.008
     - 0.000
     - not run
     - not run
     - not run
     - 62.3% of the L core
   * - :doc:`routing-1`
     - 73062d5
     - GDS
     - +0.471 (flow)
     - 0.000
     - +0.070 (flow, shift, fast)
     - 0 over real tracks
     - 0 router markers
     - 151,810 cells, 62.6% of the L core
   * - :doc:`signoff-1`
     - 73062d5
     - full sign-off
     - +0.450
     - 
     - +0.034 (shift, fast)
     - 
     - 0 (drc pass)
     - 
   * - :doc:`clock-gating`
     - 62bbcb4
     - GDS
     - +0.560 (flow)
     - 0.000
     - +0.061 (flow, fast)
     - 0 over real tracks
     - 0 router markers
     - 120,799 cells, 62.1% of the L core
   * - :doc:`signoff-2`
     - 1a0d084
     - full sign-off, SIGNOFF PASS
     - +0.550
     - 0.000
     - +0.084 (fast, both modes)
     - 
     - 0 (drc pass)
     - 120,787 cells, 87.9 mW
   * - :doc:`signoff-3`
     - 3825674
     - clean checkout to full sign-off, SIGNOFF PASS
     - +0.550
     - 0.000
     - +0.084 (fast, both modes)
     - 
     - 0 (drc pass)
     - 120,787 cells, 87.9 mW
   * - :doc:`signoff-4`
     - fa9b915, bc92332, 045ff92
     - three full sign-off runs without a verdict
     - 
     - 
     - 
     - 
     - 
     - scan tie name clash found and fixed
   * - :doc:`signoff-5`
     - 95544a8
     - clean checkout to full sign-off with the outline goal, record run, SIGNOFF PASS
     - +0.227
     - 0.000
     - +0.045 (fast, ``shift``)
     - 
     - 0 (drc pass, extra rules too)
     - 120,959 cells, 88.4 mW
   * - :doc:`release-1.0`
     - 11562f2
     - clean checkout to full sign-off with the release bars, SIGNOFF PASS, record matched
     - +0.227
     - 0.000
     - +0.045 (fast, ``shift``)
     - 
     - 0 (drc pass, main rules)
     - 120,959 cells, 88.4 mW
   * - :doc:`closure`
     - 95544a8
     - paths and margins of the signed-off layout, timing sessions only
     - +0.227
     - 0.000
     - +0.045 (shift, fast)
     - 
     - 
     - 1,205 hold buffers
   * - :doc:`ir-bound`
     - 3825674
     - sign-off ir alone, chip straps at 900 um a net
     - 
     - 
     - 
     - 
     - 
     - IR drop 0.39% (4.67 mV)
   * - :doc:`sync-jitter-reset`
     - 66967d8
     - RTL simulation, synchronizer and reset release delays
     - 
     - 
     - 
     - 
     - 
     - fault V-1 found and fixed; 32 of 32 runs pass
   * - :doc:`abstract-check`
     - 3825674, 95544a8
     - abstract routed in a small chip top
     - 
     - 
     - 
     - 
     - 0 router violations
     - 16 pins and 8 passing nets routed
   * - :doc:`views`
     - 3825674, 95544a8
     - timing views in a top, hand-off constraints read back
     - 
     - 
     - 
     - 
     - 
     - 2,298 port slacks within tolerance
   * - :doc:`clock-tree`
     - 670477b (attempts A to H, and the four-trunk layout, before it)
     - clock tree stage; two layouts routed
     - +0.508 (flow, routed)
     - 0.000
     - +0.036 (flow, fast)
     - 0
     - 0 router markers
     - 120,185 cells; ``smp_clk`` tree 1.554 to 1.881 ns (flow), 4,041 buffers
   * - :doc:`signoff-6`
     - 670477b
     - full sign-off with record (SIGNOFF OPEN, power goals pending)
     - +0.533
     - 
     - +0.017 (both modes, fast)
     - 
     - 0 (drc pass)
     - 120,185 cells, 2,667,375 um2
   * - :doc:`release-1.1`
     - c49a8d0
     - release run, ``make signoff`` (SIGNOFF FAIL on the two power goals, record matched)
     - +0.533
     - 
     - +0.017 (both modes, fast)
     - 
     - 0 (drc pass)
     - 120,185 cells
   * - :doc:`clock-tree` (second round)
     - 2c05035 (attempts I to V before it)
     - clock tree stage; eight layouts routed
     - +0.611 (flow, routed)
     - 0.000
     - +0.078 (flow, fast)
     - 0
     - 0 router markers
     - 3,829 ``smp_clk`` buffers; check run 76.98 mW, clock 25.09 mW
   * - :doc:`signoff-7`
     - 6a4d5a6
     - full sign-off with record (SIGNOFF PASS; view check failed, mended in 8440f1a)
     - +0.599
     - 
     - +0.044 (both modes, fast)
     - 
     - 0 (drc pass)
     - 120,185 cells, 2,624,557 um2
   * - :doc:`release-1.1-c2203c8`
     - c2203c8
     - release run, ``make signoff`` (SIGNOFF PASS, 30 passed, record matched, every project check passed)
     - +0.599
     - 
     - +0.044 (both modes, fast)
     - 
     - 0 (drc pass)
     - 120,185 cells, 76.98 mW
   * - :doc:`grade-140`
     - 8f2f0ad to f7c624d
     - GDS and sign-off check runs at 7.142 ns, four layouts
     - +0.213 (sign-off, layout D)
     - 0.000
     - +0.045 (both modes, fast)
     - 0
     - 0 router markers
     - 81.71 mW, clock 26.65 mW at 140 MHz
   * - :doc:`signoff-8`
     - 264dbae
     - full sign-off with record at 7.142 ns (SIGNOFF PASS, every project check passed)
     - +0.213
     - 
     - +0.045 (both modes, fast)
     - 
     - 0 (drc pass)
     - 121,532 cells, 2,638,945 um2, 81.71 mW
   * - :doc:`release-1.2-70de808`
     - 70de808
     - release run, ``make signoff`` at 7.142 ns (SIGNOFF PASS, 30 passed, record matched, every project check passed)
     - +0.213
     - 
     - +0.045 (both modes, fast)
     - 
     - 0 (drc pass)
     - 121,532 cells, 81.71 mW
   * - :doc:`base-1.3`
     - 35edba2
     - sign-off check run, layout A with spares (spare report failed)
     - +0.402
     - 
     - +0.071
     - 
     - 0 (router)
     - 716 spare cells, 82.95 mW
   * - :doc:`signoff-9`
     - bafbccb
     - record run, the 1.3 base (SIGNOFF PASS, 29 passed, every project check passed)
     - +0.245
     - 
     - +0.046 (both modes, fast)
     - 
     - 0 (drc pass)
     - 121,532 cells and 738 spares, 83.66 mW
   * - :doc:`signoff-10`
     - 87850ef
     - record run of release 1.3 without DRC (SIGNOFF PARTIAL, 30 passed; frozen passed; synchronizer delay check failed)
     - +0.245
     - 
     - +0.046 (both modes, fast)
     - 
     - not run
     - 28 spares used, 0 cells added by the stage, 83.66 mW
   * - :doc:`release-1.3-base-313c4de`
     - 313c4de
     - release run of the 1.3 base from a clean checkout (SIGNOFF PASS, release bars, 30 passed, record 18 of 18, every project check passed)
     - +0.245
     - 
     - +0.046 (both modes, fast)
     - 
     - 0 (drc pass, extra rules not run under the release bars)
     - 121,532 cells and 738 spares, 83.66 mW
   * - :doc:`signoff-11`
     - e7a2c34
     - record run of release 1.3 with the extra DRC rules (SIGNOFF PASS, 31 passed, frozen and faults included; every project check passed)
     - +0.245
     - 
     - +0.046 (fast)
     - 
     - 0 (drc pass, extra rules included)
     - 28 spares used, DEF 1280aad2, 83.66 mW
   * - :doc:`release-1.3-7c8cd0d`
     - 7c8cd0d
     - release run of release 1.3 from a clean checkout (SIGNOFF PASS, release bars, 32 passed, frozen and faults included, record 18 of 18, every project check passed)
     - +0.245
     - 
     - +0.046 (fast)
     - 
     - 0 (drc pass, extra rules not run under the release bars)
     - 28 spares used, DEF 1280aad2, 83.66 mW
   * - :doc:`layout-2.0`
     - 82eff36 to ffbbea4
     - routing of the 256x32 part: read crossing guides, clock tree attempts A1 to A6b, repair on the extracted wires, spare groups, slew aim
     - +0.068 to +0.676 (A1 signed off at +0.068)
     - 0
     - +0.055 to +0.088
     - 
     - 0 router markers; A1 failed electrical and clock power at sign-off
     - 122,061 cells, 30.05 to 27.17 mW of clock power
   * - :doc:`release-2.0`
     - 65892cb
     - release run of release 2.0 from a clean checkout (SIGNOFF PASS, release bars, 30 passed, record 18 of 18, every project check passed)
     - +0.597
     - 0
     - +0.076 (fast)
     - 
     - 0 (drc pass, extra rules not run under the release bars)
     - 122,049 cells, 742 spares, DEF 44b1a7c8, 81.21 mW
   * - :doc:`power-2.1`
     - 99a73b3 to a72f073
     - power of the 256x32 part with the macro accesses counted in full: releases 2.0 and 1.3 judged again (88.47 and 92.59 mW), clock enables, layout 1 (DEF 7be7f12e, plain full sign-off PASS with the extra DRC rules, spare report failed) and layout 2 (DEF daa993dd)
     - +0.297 (layout 1), +0.032 (layout 2)
     - 0
     - +0.059, +0.069
     - 
     - 0 router markers; drc pass with the extra rules on layout 1
     - 120,445 cells; 65.81 and 66.37 mW by the full count
   * - :doc:`power-2.1`
     - a72f073
     - release run of release 2.1 from a clean checkout (SIGNOFF PASS, release bars, macro setting included, 30 passed, record 18 of 18, every project check passed)
     - +0.032
     - 0
     - +0.069 (fast)
     - 
     - 0 (drc pass; extra rules pass in the plain full check at 2188224)
     - 120,445 cells, 742 spares, DEF daa993dd, 66.37 mW (full count)
   * - :doc:`release-2.2`
     - 67ae776
     - record of release 2.2 by the record's own checks (11 passed) on the first layout of the mended RTL
     - +0.601
     - 0
     - +0.043 (fast)
     - 
     - 0 router markers
     - 120,882 cells, 742 spares, DEF 94968074, 67.95 mW (full count)
   * - :doc:`release-2.2`
     - cb58545
     - release run from a clean checkout (SIGNOFF PASS, release bars, 30 passed, record 18 of 18); spare report failed (bit 13 at 205.9 um), every other project check passed
     - +0.601
     - 0
     - +0.043 (fast)
     - 
     - 0 (drc pass, main rules; extra rules pass in a run of the drc check alone)
     - 120,882 cells, 742 spares, DEF 94968074, IR 0.087%
   * - :doc:`release-2.2`
     - ab0fc75, 3f24074
     - layout with a read spare group for each half of the read data port, record by the record's own checks (11 passed); spare report, route, floorplan and scan flush pass
     - +0.462
     - 0
     - +0.015 (fast)
     - 
     - 0 router markers
     - 120,882 cells, 764 spares, DEF 0b4bcdd9, 66.72 mW (full count)
   * - :doc:`release-2.2`
     - c6ae6b1
     - release run from a clean checkout (SIGNOFF PASS, release bars, 30 passed, record 18 of 18, goals 10 of 10, every project check passed; sign-off command run twice in the same checkout after the memory limit stopped the first)
     - +0.462
     - 0
     - +0.015 (fast)
     - 
     - 0 (drc pass, main rules; extra rules pass in a run of the drc check alone)
     - 120,882 cells, 764 spares, DEF 0b4bcdd9, 66.72 mW (full count), IR 0.067%
   * - :doc:`release-2.2`
     - 71ea83b
     - release run from a clean checkout without a stop (docs only after c6ae6b1): SIGNOFF PASS, release bars, 30 passed, record 18 of 18, goals 10 of 10, every project check passed
     - +0.462
     - 0
     - +0.015 (fast)
     - 
     - 0 (drc pass, main rules)
     - 120,882 cells, 764 spares, DEF 0b4bcdd9, 66.72 mW (full count), IR 0.067%
   * - :doc:`turn-off`
     - 04f1937
     - RTL simulation: testbench run turn_off, turn-offs at the edge that completes a record
     - 
     - 
     - 
     - 
     - 
     - fails on a copy without the tracker's clear of its record request (4 of 4), passes on the RTL (16 of 16 port runs)
   * - :doc:`release-2.2`
     - 115e80a
     - release run from a clean checkout with the turn_off run in the testbench: SIGNOFF PASS, release bars, 30 passed, record 18 of 18, goals 10 of 10, every project check passed (16 port runs)
     - +0.462
     - 0
     - +0.015 (fast)
     - 
     - 0 (drc pass, main rules)
     - 120,882 cells, 764 spares, DEF 0b4bcdd9, 66.72 mW (full count), IR 0.067%
