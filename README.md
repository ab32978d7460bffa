# Chert-SVO

Chert-SVO is the spread-spectrum servo demodulator of a tape drive servo
chip. Four read channels each take one 8-bit sample per sample clock,
find the PN-coded stripes of every servo burst by correlation,
accumulate the correlation profile over frames in two-port SRAM, and
deliver one 64-bit position and data record per burst over valid/ready.
Software configures the block and reads its stripe logs over an AHB-Lite
slave on a second, asynchronous clock. The block is one level,
`chert_svo`, laid out flat on IHP SG13G2 in an L-shaped outline with
twelve SRAM macros, and signs off with the sample clock at 140 MHz
(7.142 ns, slow corner, 1.08 V, 125 C), a speed grade that also serves
the 127.5 MHz part.

The block comes in two parts with the same ports, registers, function,
outline, pin sides, clocks and goals. They differ in the two-port SRAM
that each channel's frame accumulator is rebanked onto:

| part | accumulator banks | release | commit |
|---|---|---|---|
| 512x16 | two `RM_IHPSG13_2P_512x16` a channel, one per azimuth | release 1.3 | 7c8cd0d |
| 256x32 | two `RM_IHPSG13_2P_256x32` a channel, even and odd offsets, both azimuth sums in a word | release 2.2 (release 2.1: a72f073, release 2.0: 65892cb) | c6ae6b1 |

Both parts share the RTL and the testbench. The design description of
each part (`design.json`, `design_256x32.json`) names its accumulator
bank module and SRAM wrapper, and `make` builds the 256x32 part. The
512x16 part's layout is release 1.3, built from commit 7c8cd0d; from
release 2.0 on, `make PART=512x16` serves only its sources, testbench,
coverage and mutants, and every layout target of that part stops and
names the commit to build it from. The clock enables of release 2.1
and the mends of release 2.2 are in the sources of both parts, and the
testbench passes on both, but the 512x16 part's layout stays release
1.3, which keeps the three faults that release 2.2 mends, as releases
2.0 and 2.1 do.

![routed layout](doc/layout.png)

The routed layout of release 2.2, commit c6ae6b1 (routed DEF
with sha256 0b4bcdd9, built by `make final` at commit ab0fc75 and
again by the release run of c6ae6b1, drawn by `make
layout-picture`): the notch in the northeast, the macro
column of channels 1 and 0 against the west edge of the northwest arm,
and that of channels 3 and 2 against the east edge of the southeast arm.

**Release 2.2, the 256x32 part, mends three faults at the ports and is signed off: commit c6ae6b1, SIGNOFF PASS with the release bars from a clean checkout at `smp_clk` 7.142 ns (30 passed, record 18 of 18, goals 10 of 10, routed DEF sha256 0b4bcdd9), every project check passed (`runs/release-2.2.rst`).** After commit 3f24074, at which the record was taken on the same DEF, commit c6ae6b1 changes only `README.md`, `doc/` and `runs/`. The machine's memory limit stopped the sign-off command of the release run once, while a run of the drc check alone shared the machine, so `make signoff` was run again in the same checkout. That second run kept the flow's results and ran the command again in full (85 minutes). A second release run, of commit 71ea83b (the same flow inputs), from a clean checkout with nothing heavy beside it ran without a stop and gave the same result: the same DEF, SIGNOFF PASS with the same figures and every project check passed (`make` status 0 after 126 minutes). The part draws 66.72 mW in the workload by the full count (59.46 mW by sign-off's own count) with 24.14 mW of clock power. Its worst setup slack is +0.462 ns, its worst hold slack +0.015 ns at the fast corner, and its IR drop 0.067%. The kit's extra DRC rules passed on the release DEF in a run of the drc check alone (862 rules, 10,269 s). The first candidate, commit cb58545 (DEF 94968074), also ended SIGNOFF PASS but failed the project's spare report, so commit ab0fc75 gives each half of the read data port a spare group of its own. `.ci/run` ended with status 0 on cb58545 (37 minutes), on 3c8b989 (44 minutes) and on 71ea83b (34 minutes; the commits after c6ae6b1 change only `README.md`, `doc/` and `runs/`). The project's clock aims for skew and latest arrival are missed (0.540 ns and 2.470 ns against 0.25 and 1.70 ns) and stand in `signoff/pending`. After c6ae6b1 the testbench gained the run turn_off, which turns the channels off at the edge that completes a record (`runs/turn-off.rst`). Commit 115e80a carries it and changes no RTL or flow input; its release run from a clean checkout rebuilt DEF 0b4bcdd9 and ended SIGNOFF PASS with the release bars and the same figures, with every project check passed (`make` status 0 after 62 minutes), and `.ci/run` on it ended with status 0 (29 minutes).

**Release 2.1, the 256x32 part, is signed off: commit a72f073, SIGNOFF PASS with the release bars from a clean checkout at `smp_clk` 7.142 ns with the macro accesses counted in full (30 passed, record 18 of 18, goals 10 of 10, routed DEF sha256 daa993dd), every project check passed (`runs/power-2.1.rst`).** It draws 66.37 mW in the workload by the full count (59.12 mW by sign-off's own count), 25.0% below release 2.0's 88.47 mW, with 24.05 mW of clock power. Its figures were recorded at commit cb19ef9 by a run of the record's own checks, and `.ci/run` on a72f073 ended with status 0 (15 minutes), as it did on 9ec2842 (12 minutes; the commits after a72f073 change only `README.md`, `doc/`, `runs/` and `signoff/pending`). The kit's extra DRC rules passed in the plain full check of the release layout (`make signoff SIGNOFF_RELEASE= SIGNOFF_FLAGS="--record -j 4"` at commit 2188224, flow inputs equal to a72f073: SIGNOFF PASS, 29 passed, drc 4,983 s, record unchanged, every project check passed) and in that of the first layout of the same RTL (DEF 7be7f12e). The project's clock aims for skew and latest arrival are missed (0.291 ns and 2.279 ns against 0.25 and 1.70 ns) and stand in `signoff/pending`.

**Release 2.0, the 256x32 part, is signed off: commit 65892cb, SIGNOFF PASS with the release bars from a clean checkout at `smp_clk` 7.142 ns (30 passed, record 18 of 18, goals 10 of 10, routed DEF sha256 44b1a7c8), every project check passed (`runs/release-2.0.rst`).** Its figures were recorded at commit ffbbea4 by a run of the record's own checks; the kit's extra DRC rules were not run on it. `.ci/run` on 65892cb ended with status 0. Its power goal of 86.0 mW holds only by sign-off's count (81.21 mW): with the macro accesses counted in full, as from release 2.1 on, release 2.0 draws 88.47 mW and misses it (`runs/power-2.1.rst`). Its clock aims were missed (skew 0.411 ns, latest arrival 2.228 ns, clock power 27.17 mW against 0.25 ns, 1.70 ns and 27.0 mW).

**Release 1.3, the 512x16 part, is signed off: commit 7c8cd0d, SIGNOFF PASS with the release bars from a clean checkout (32 passed, record 18 of 18, goals 10 of 10, routed DEF sha256 1280aad2), every project check passed (`runs/release-1.3-7c8cd0d.rst`).** Release 1.3 is the metal-only revision 2 of the 1.3 base (REC_LOST flags in STATUS bits 13:10, REVISION 0x02). Its record run at commit e7a2c34 passed with the extra DRC rules (`runs/signoff-11.rst`), and `.ci/run` on 7c8cd0d ended with status 0. With the macro accesses counted in full its layout draws 92.59 mW (83.66 mW by sign-off's count), over the power goal of 86.0 mW (`runs/power-2.1.rst`). From release 2.0 on, its patches are part of `rtl/` and `tb/`, and it is built from commit 7c8cd0d.

**The 1.3 base (release 1.2 with spare cells in the base layers) is signed off: commit 313c4de, SIGNOFF PASS with the release bars from a clean checkout at `smp_clk` 7.142 ns (30 passed, record 18 of 18 matched, goals 10 of 10, routed DEF sha256 89c659dd), every project check passed (`runs/release-1.3-base-313c4de.rst`).** Its record run at commit bafbccb passed with the extra DRC rules (`runs/signoff-9.rst`). `.ci/run` on commit 313c4de ended with status 0.

**Release 1.2, the 140 MHz grade, is signed off: commit 70de808, SIGNOFF PASS with the release bars from a clean checkout at `smp_clk` 7.142 ns, every release 1.2 goal met and every project check passed (`runs/release-1.2-70de808.rst`).** Its record run at commit 264dbae passed with the extra DRC rules (`runs/signoff-8.rst`). The same layout serves the 127.5 MHz part.

**Release 1.1** (commit c2203c8) and **release 1.0** (commit 11562f2)
are signed off at 127.5 MHz with the release bars from a clean checkout
(`runs/release-1.1-c2203c8.rst`, `runs/release-1.0.rst`). Each stays
buildable: `git checkout` its commit, then `make signoff` (or `make
final` for the layout alone) in a checkout with an empty `build/`. No
tag marks a release in this repository; each is named by its commit.

**RTL freeze** of the 512x16 part is at commit 66967d8. Release 1.2
and the 1.3 base change no RTL, and release 1.3 changes it only by the
patches that its commit applies to a copy. Release 2.0 builds those
patches into `rtl/` and `tb/` (commit e2b388a) and adds the accumulator
bank modules and the 256x32 wrapper (commit 82eff36). Release 2.1
adds the clock enables of the plan's section Power recovery (commit
99a73b3). Release 2.2 mends three faults at the ports (commits
1720737 and 37103c5, the last that changed `rtl/`). The testbench is
the locked one with the runs clear_stop, history_bound and rearm added
for those faults (commits f428530, 20cffe7 and cb58545) and the run
turn_off, which turns the channels off at the edge that completes a
record (commit 04f1937, no RTL change); it passes on the RTL of both parts
and on the 256x32 part's netlists (sign-off `bench` and `gatesim`).

## Release 2.2

Release 2.2 is release 2.1 with three faults at the ports mended, which
legal input showed on both parts at 3 and 8 correlators
(`runs/release-2.2.rst`, cases V-2 to V-4 and the review of the changed
plan, H-1 to H-9, in `doc/design_review.rst`). A channel turned off
while it clears now stops its clear at once, so its history reads never
wait for a clear that STATUS no longer shows. A history read takes the
port at the latest in the eighth sample cycle after its request
arrives, and the stripes found in that cycle are not logged, so every
sample-domain read ends within 15 wait states at the rated clocks,
where a stripe in every cycle could hold the bus without bound. A new
LAT_ARM drops a marker still in flight, which could load STAMP_ACC or
STAMP_PHASE from the new capture. The testbench runs clear_stop,
history_bound and rearm fail on release 2.1's sources and pass on
these, on both parts at 3 and 8 correlators (`make port-tests`). The
rearm run arms again while the marker is anywhere from the input
register to the tracker, on noise and on a channel whose loop is
locked, and with each of the marker clears removed in turn from a copy
of the RTL it fails for 12 of the 13 (one of them only at 8
correlators); the last cannot change a stamp (`doc/verification.rst`).
That run also showed that the interface stated the latency of a marked
sample without its own strobe too narrowly: the accumulator write and
the phase update count from the next strobe, which a phase correction
can put two samples later (12 and 24 cycles, within the bounds of 12
and 28). The interface now gives that rule; the RTL and the reference
model already followed it. Ports, registers, outline, macros, clocks
and latencies are those of release 2.1, and ID reads the same. The part
was laid out again from the mended RTL, and once more with a spare group
beside each half of the read data port's drivers, since the spare
report failed on the first layout (`runs/release-2.2.rst`).

| figure | release 2.1 (release run of a72f073, DEF daa993dd) | release 2.2 (release run of c6ae6b1, DEF 0b4bcdd9) |
|---|---|---|
| history read under a stripe write in every cycle, wait states (bound 15) | 4,773 fabric cycles, held until the stripes stop | 13 or 14 |
| first history read after a disable during the clear | 140 to 142 wait states | 9 or 10 |
| STAMP_ACC - STAMP_CAPTURE after a second arm with a mark in flight | 10 - g (1 to 3 in the rearm run), and wrong phase stamps | 10 or 11 on noise, 10 to 12 on a locked channel, STAMP_PHASE 12 more |
| power, workload at 140 MHz, macro accesses counted in full (goal 86.0 mW) | 66.37 mW | 66.72 mW (59.46 mW by sign-off's count) |
| clock network (goal 28.0 mW) | 24.05 mW | 24.14 mW |
| worst setup at 7.142 ns, slow corner | +0.032 ns, channel 2's clear to its history write data | +0.462 ns, channel 2's history read (macro to `read_data`) |
| worst hold, fast corner | +0.069 ns | +0.015 ns (channel 2's peak output to the accumulator's `u_a`) |
| `smp_clk` skew over registers, macro pins inside (aim 0.25 ns) | 0.291 ns | 0.540 ns |
| `smp_clk` mean / latest arrival, slow corner (aim 1.70 ns) | 2.114 / 2.279 ns | 2.140 / 2.470 ns |
| cells (synthesis), spare cells | 120,445, 742 | 120,882, 764 |
| scan chains | 15 of 1,458 or 1,459, 1 of 1,260 | 15 of 1,459 or 1,460, 1 of 1,260 |
| routed wire | 7.84 m | 7.92 m |
| IR drop at the assumed chip straps | 0.071% | 0.067% (0.80 mV on VSS) |

## Release 2.1

Release 2.1 is the 256x32 part with less power (`doc/plan.rst`, section
Power recovery, reviewed before its RTL as cases P-1 to P-9 in
`doc/design_review.rst`). Its power is judged with the macro accesses
counted in full: `scripts/macro_power.py` counts, from the workload run,
how often each macro port's enables take each combination at its clock
edge, weighs them with the kit's typical Liberty tables, and writes the
access power that sign-off's own count leaves out as the part's
`[power]` setting (`signoff/chert_svo_256x32.macro_power.toml`, 0.901 mW
for each 256x32 bank and 0.012 mW for each history). By the full count
release 2.0 draws 88.47 mW in the workload, over the power goal of
86.0 mW, which it met only by sign-off's count (81.21 mW); release 1.3
draws 92.59 mW (83.66 mW by sign-off's count). Registers that loaded in
every cycle while their data did not change (the divider pipeline of the
peak search, the configuration shadow registers, the tracker's copies
and delays, the accumulator's capture stage) now load only when their
value is used, so synthesis puts them behind clock gates: 22,459 bits
behind 2,948 gates against 18,935 behind 2,468. A configuration write
takes effect one sample clock later than in release 2.0. The power
records are in `runs/power-2.1.rst`.

| figure | release 2.0 (release run of 65892cb, DEF 44b1a7c8) | release 2.1 (release run of a72f073, DEF daa993dd) |
|---|---|---|
| power, workload at 140 MHz, sign-off's count (goal 86.0 mW) | 81.21 mW | 59.12 mW |
| power, macro accesses counted in full (goal 86.0 mW, project aim 10% below 88.47 mW) | 88.47 mW (power-only run with the setting) | 66.37 mW, 25.0% below |
| clock network (goal 28.0 mW, aim 27.0 mW), sequential cells, macros (full count) | 27.17, 46.09, 9.20 mW | 24.05, 27.07, 9.20 mW |
| flip-flops without a clock gate, and their power (`make power-split`) | 4,157, 23.52 mW | 680, 3.66 mW |
| worst setup at 7.142 ns, slow corner | +0.597 ns, channel 3's accumulator read | +0.032 ns, channel 2's clear to its history write data |
| worst hold, fast corner | +0.076 ns | +0.069 ns |
| `smp_clk` skew over registers, macro pins inside (aim 0.25 ns) | 0.411 ns | 0.291 ns |
| `smp_clk` mean / latest arrival, slow corner (aim 1.70 ns) | 1.971 / 2.228 ns | 2.114 / 2.279 ns |
| cells (synthesis), spare cells | 122,049, 742 | 120,445, 742 |
| routed wire | 7.99 m | 7.84 m |
| IR drop at the assumed chip straps | 0.106% | 0.071% (0.85 mV) |

## Release 2.0

Release 2.0 is the 256x32 part (`doc/plan.rst`, section The 256x32
derivative, reviewed before its RTL as cases D-1 to D-7 in
`doc/design_review.rst`). Offsets are interleaved over the two banks of
a channel and each word holds both azimuth sums, so a channel makes one
read and one write a cycle; the read takes 5.29 ns from the macro clock
at the slow corner against 6.39 ns for the 512x16, so the read clock
needs no lead. The six macros of each arm stand in one column against
its outer edge, the two banks of a channel facing each other across
their accumulator logic and the arm's two histories facing one channel.
The read crossing's sample side is guided to the diagonal of the
south-west quadrant, where the history macros of both arms are equally
far, and each history's read data registers to its macro's pins. The
clock tree balances the arms at their taps, delays the macro clock pins
to their arm's mean, and builds the trees behind gates without
`sg13g2_buf_8` or `sg13g2_buf_16`. Every layout attempt and its figures
are in `runs/layout-2.0.rst`, the sign-off runs in `runs/release-2.0.rst`.

| figure | 1.3 base (record run of bafbccb, DEF 89c659dd) | release 2.0 (release run of 65892cb, DEF 44b1a7c8) |
|---|---|---|
| accumulator macros, all macros | 8 x 2P 512x16, 1.081 mm2 | 8 x 2P 256x32, 1.143 mm2 |
| utilization of the L core, placed (`make check-floorplan`) | 62.1% | 63.4% |
| cells (synthesis), spare cells | 121,532, 738 | 122,049, 742 |
| worst setup at 7.142 ns, slow corner, and its group | +0.245 ns, the loop filter of channel 2 | +0.597 ns, channel 3's accumulator read (bank 0 to `capture_a`) |
| worst hold, fast corner | +0.046 ns | +0.076 ns |
| power, workload at 140 MHz (goal 86.0 mW) | 83.66 mW | 81.21 mW |
| of which clock network (goal 28.0 mW, aim 27.0), sequential cells, macros (sign-off's split) | 27.98, 45.97, 3.81 mW | 27.17, 46.09, 1.94 mW |
| `smp_clk` skew over registers and macro clock pins, slow corner (aim 0.25 ns) | 0.491 ns over registers, 0.971 ns with the read clocks | 0.411 ns, macros inside the registers' range |
| `smp_clk` mean / latest arrival, slow corner (aim 1.70 ns) | 2.021 / 2.289 ns | 1.971 / 2.228 ns |
| read crossing: select to answer, history data to answer (slow) | +0.225 ns at the answer in release 1.2 | +2.057 ns, +1.903 ns |
| routed wire | 7.59 m | 8.00 m |
| IR drop at the assumed chip straps | 0.055% | 0.106% (1.27 mV) |
| first revision's cells with a free spare within 200 um (`make spare-report`) | 27 of 27 | 27 of 27 |

The power figures are sign-off's. By the macro's power tables and the
duty of its enables in the workload, the accumulator accesses take about
12.1 mW in release 1.3 and 8.3 mW in release 2.0, where sign-off counts
3.3 and 1.4 mW, because it takes the enable and read enable of a read,
which are one net, as independent pins (`doc/verification.rst`).

## Release 1.3

Release 1.3 adds the record-loss flags to the 1.3 base in the metal
layers alone (`doc/plan.rst`, sections Record-loss flags of release 1.3
and Spare cells and metal-only revisions; `runs/revision-1.3.rst`). The
RTL and bench changes are patches in `eco/rev2/` that make applies to a
copy. `make revision` builds the base, checks its routed DEF against
the base's sha256, and maps 12 flip-flops, 8 NOR2, 6 MUX2, an inverter
and a tie cell onto spares by `eco/rev2/mapping.tsv`; 51 nets change, 0
router markers. `make signoff` judges the revision with
`signoff/chert_svo_rev2.toml` (`[frozen]` on the base's DEF);
`make signoff REVISION=` judges the base. These files and targets are
those of commit 7c8cd0d, from which release 1.3 is built.

| figure | release 1.2 (264dbae) | 1.3 base (bafbccb) | release 1.3 (e7a2c34, 7c8cd0d) |
|---|---|---|---|
| `smp_clk` setup at 7.142 ns, slow corner | +0.213 ns | +0.245 ns | +0.245 ns |
| power / clock power, workload at 140 MHz | 81.71 / 26.65 mW | 83.66 / 27.98 mW | 83.66 / 27.98 mW |
| `smp_clk` skew, insertion delay (mean) | 0.441, 1.899 ns | 0.491, 2.021 ns | 0.491, 2.021 ns |
| cells (synthesis), spares (used) | 121,532, none | 121,532, 738 | 121,520 (revision RTL; layout keeps the base's cells), 738 (28) |
| latencies (bench) | 10 and 22 cycles | 10 and 22 | 10 and 22 |
| IR drop, assumed chip straps | 0.101% | 0.055% | 0.055% |
| masks changed | | | Metal1 to Metal4, Via1 to Via3 |
| new paths, worst setup (slow) / hold (fast) | | | +0.769 / +0.164 ns (`make eco-paths` on the parasitics of the record run of 87850ef, same DEF) |
| sign-off | PASS, release bars (70de808) | PASS, release bars (313c4de) | PASS, release bars (7c8cd0d) |

## Release 1.3 base

The 1.3 base is release 1.2 with a designed set of spare cells in the
base layers: 55 groups of 738 cells (118 scan flip-flops with reset, of
which 18 on `fab_clk`, and inverters, NAND2, NOR2, a21oi, a22oi, MUX2
and tie cells), one group beside each channel's record queue, the bus
slave, the status synchronizers and the read data drivers, and 48 over
the L in proportion to its cells (`doc/plan.rst`, section Spare cells
and metal-only revisions). Gate inputs are tied and outputs open. The
flip-flops are clocked, reset and stitched into the chains of their
domain, so a revision adds no clock sink and keeps full scan. RTL,
bench, constraints and outline are those of release 1.2. `make
spare-report` gives each cell of the first revision its nearest free
spare within the plan's 200 um. The review findings on release 1.2 are
traced in `runs/base-1.3.rst`: the skew over the sample clock registers
(a southeast arm built one branch level shallower in 1.2; 0.491 ns on
the base, where the spread moved to the northwest arm), the read
crossing's path (the channel select travels to the southeast arm and
back, and a placement region that shortened it broke the history reads)
and the window lengths at which a 512x16 word is read the cycle after
its write (4 and below, `doc/integration.rst`).

| figure | release 1.2 (record run of 264dbae) | 1.3 base (record run of bafbccb) |
|---|---|---|
| `smp_clk` setup at 7.142 ns, slow corner | +0.213 ns | +0.245 ns |
| hold, fast corner, `func` / `shift` | +0.045 / +0.045 ns | +0.046 / +0.046 ns |
| power / clock network, workload at 140 MHz (goals 86.0 / 28.0 mW) | 81.71 / 26.65 mW | 83.66 / 27.98 mW |
| `smp_clk` skew over registers, mean / latest arrival | 0.441 ns, 1.899 / 2.083 ns | 0.491 ns, 2.021 / 2.289 ns |
| cells (synthesis), spare cells | 121,532, none | 121,532, 738 (14,254 um2) |
| scan chains | 15 of 1,448 or 1,449, 1 of 1,230 | 15 of 1,454 or 1,455, 1 of 1,248 |
| latencies (bench) | 10 and 22 cycles | 10 and 22 cycles |
| IR drop at the assumed chip straps | 0.101% | 0.055% |
| routed DEF sha256 | 42e41c0a | 89c659dd |

## Release 1.2

Release 1.2 closes the block at a sample clock of 140 MHz (7.142 ns) at
the slow corner with the specification's 5% OCV and 0.24 ns of setup
uncertainty, with the function, RTL, bench, outline, macros, pin sides
and scan of release 1.1 (`doc/plan.rst`, section Speed grade of 140
MHz, and its review in `doc/design_review.rst`). Timed at 7.142 ns, the
release 1.1 layout missed by 0.102 ns at the 512x16 reads, whose path
holds no cell that repair could change. The constraints take the new
period, the 512x16 read clock now leads its capture registers by at
least 0.35 ns with the derates, repair on the global routes keeps 20%
of the capacitance limits in hand, and a port buffer that setup repair
removes is put back (`runs/grade-140.rst`). The hand-off set gives the
mean insertion delay of each clock, mode and corner in a file, from
which the chip top counts the `smp_clk` budgets.

| target of release 1.2 | bound | measured (record run of 264dbae) |
|---|---|---|
| `smp_clk` period signed off (sign-off `period_ns`) | <= 7.142 ns | 7.142 ns |
| `smp_clk` setup, slow corner, at that period | >= 0 | +0.213 ns (loop filter of channel 3) |
| `fab_clk` and `shift` setup | >= 0 | `fab_clk` +3.320 ns, `shift` +21.342 ns |
| hold, fast corner, `func` / `shift` | >= 0 | +0.045 / +0.045 ns |
| power, workload run at 140 MHz | <= 86.0 mW | 81.71 mW |
| clock network power, same run | <= 28.0 mW | 26.65 mW |
| latencies measured by the bench | <= 12 and <= 28 cycles | 10 and 22 (11 and 23 for a sample without its own strobe) |
| records per burst, lowest channel | >= 1.0 | 1.000 |
| static IR drop, sign-off at the assumed chip straps / at the 900 um bound | block share 0.5% | 0.101% (1.22 mV) / 0.36% (4.35 mV, `runs/ir-bound.rst`) |
| `smp_clk` latest arrival, slow corner (1.1 aim) | <= 1.70 ns | 2.083 ns (missed, in `signoff/pending`) |
| `smp_clk` skew, slow corner (1.1 aim) | <= 0.25 ns | 0.441 ns over the registers, 0.978 ns with the read clocks (missed, in `signoff/pending`) |
| every locked limit, outline goal, every project check | pass | 29 sign-off checks passed, goals 10 of 10; every project check passed |

The release 1.2 layout keeps +0.213 ns at the tracker's loop filter,
the first group of endpoints that would bound a faster grade
(`make endpoint-split`). Going further would take the RTL changes that
the plan holds in reserve, each of which changes a latency.

## Targets and results

Figures of release 2.2, the 256x32 part, come from its release run at
commit c6ae6b1 on the routed DEF with sha256 0b4bcdd9 and from the
project's checks in that run (`runs/release-2.2.rst`). The record of
commit 3f24074, whose flow inputs are those of c6ae6b1, was taken on
the same DEF and gives the same figures. The power figures count the
macro accesses in full. Release 2.1's are in the sections above and in
`runs/power-2.1.rst`, release 2.0's in `runs/release-2.0.rst`, release
1.3's in `runs/signoff-11.rst`.

| target | bound | measured | source |
|---|---|---|---|
| sample clock, setup at the slow corner with 5% OCV | 7.843 ns by the specification, signed off at 7.142 ns, slack >= 0 | +0.462 ns at 7.142 ns (`func`, channel 2's history read, macro to `read_data`) | sign-off, slack |
| hold, both modes, fast corner | slack >= 0 | +0.015 ns | sign-off, slack |
| power, workload run at 140 MHz, macro accesses counted in full | <= 86.0 mW, clock network <= 28.0 mW (release 1.2 goals); project aim 10% below release 2.0's 88.47 mW | 66.72 mW, 24.6% below (clock network 24.14 mW); 59.46 mW by sign-off's own count | sign-off, power, with `signoff/chert_svo_256x32.macro_power.toml` |
| sample to accumulated correlation written | <= 12 cycles | 10 (11 or 12 for a sample without its own strobe, counted from the next strobe) | testbench |
| sample to interpolator phase update | <= 28 cycles | 22 (23 or 24 for a sample without its own strobe) | testbench |
| records per burst, lowest channel | >= 1.0 | 1.000 | testbench, workload run |
| wait states of a sample-domain read at the rated clocks (interface, Bus transfers) | <= 15 | 13 or 14 with a stripe written in every cycle, 9 or 10 with the port idle, on both parts at 3 and 8 correlators | testbench runs history_bound and clear_stop, `make port-tests` |
| static IR drop per rail | <= 3%, of which the block takes 0.5% | 0.067% (0.80 mV on VSS, 0.56 mV on VDD) at 532 assumed TopMetal2 crossings a net | sign-off, ir |
| withdrawn 2P 512x32 in netlists and GDS | none | none | `make check-withdrawn` |
| macros in netlists and GDS | eight 256x32, four 256x64, no 512x16 | as planned in the synthesized and routed netlists and the GDS | `make check-macros` |
| L outline | <= 7 mm2 | 6.060 mm2 (side 2842.56 um) | `make check-floorplan` |
| die area (bounding square) | <= 8,080,200 um2 | 8,080,147 um2 | sign-off, goals |
| cells | about 110,000 planned, ceiling 220,000 | 120,882 at CORRELATORS = 3 (synthesis), 764 spare cells in the layout | sign-off, size |
| router markers, antennas | 0 | 0, 0 | router, sign-off routing and antenna |
| DRC and LVS, PDK decks | no marker | pass: main rules and LVS in the release run, the extra rules (862) in a run of the drc check alone on the same DEF | sign-off, drc and lvs |
| equivalence, routed netlist to RTL | proved | proved (EQUIVALENT) for DEF 0b4bcdd9's netlist | `make equiv`, sign-off equiv |
| scan chains | 16, no domain crossed | 16, flushed in 1,535 cycles: 15 of 1,459 or 1,460 on `smp_clk`, 1 of 1,260 on `fab_clk` | `make scan-flush` |
| clock insertion and skew, slow corner (aims 1.70 and 0.25 ns) | see Release 2.2 | `smp_clk` 1.930 / 2.140 / 2.470 ns, skew 0.540 ns with the macro pins inside (`signoff/pending`); `fab_clk` 0.977 to 1.139 ns | `make clock-report` on sign-off's parasitics |
| abstract in a chip routing context, timing views | no top wire inside the L below TopMetal2; port slacks within tolerance | none, none; 2,298 of 2,298 port slacks within tolerance | `make check-abstract`, `make check-views` |
| registers behind the clock enables of release 2.1 | equal to their ungated values whenever used | 6 runs pass, 5 groups compared; each group fails with a gate held closed | `make gate-checks`, `make gate-checks-closed` |
| coverage of lines and branches | >= 90% | 99.48% / 98.77% | sign-off, coverage |
| mutants, whole design / control | 26 of 30 / 14 of 20 (release 2.0: 28 and 19) | 29 of 30 / 19 of 20, two survivors with written reasons | sign-off, mutants (release run of c6ae6b1) |
| mutants held to the modules that release 2.1 changes (`signoff/chert_svo_256x32_gating.toml`) | recorded | 29 of 30 and 19 of 20 with the gate checks and the accumulator testbench (25 and 18 with the locked testbench alone); two survivors with reasons | `doc/verification.rst` |
| mutants held to the accumulator (`signoff/chert_svo_256x32_acc.toml`, release 2.0) | recorded | 20 of 30 and 19 of 20 with the locked testbench, 25 of 30 and 19 of 20 with the accumulator testbench; survivors with reasons | `doc/verification.rst` |

## What is closed and what is open

Closed:

- Release 2.2, the three faults at the ports mended: the interface first (Channel states, Bus transfers, Latency), then the plan, reviewed as cases H-1 to H-9, then the RTL; the testbench runs clear_stop, history_bound and rearm, each failing on release 2.1's sources and passing on release 2.2's on both parts at 3 and 8 correlators (`make port-tests`, in `make signoff` and CI); rearm reaching the marker anywhere from the input register to the tracker, on noise and on a locked channel, and failing when any of 12 of the 13 marker clears is removed from a copy of the RTL; the interface's latency rule for a sample without its own strobe corrected; the release run of commit cb58545 from a clean checkout ended SIGNOFF PASS with the release bars with every project check passed but the spare report; the read spare group split so that the spare report passes, the part laid out again (DEF 0b4bcdd9) and its record renewed at 3f24074; the release run of commit c6ae6b1 from a clean checkout ended SIGNOFF PASS with the release bars (30 passed, record 18 of 18, goals 10 of 10, DEF 0b4bcdd9) with every project check passed, and the kit's extra DRC rules passed on that DEF; `.ci/run` on cb58545, 3c8b989 and 71ea83b ended with status 0.
- A turn-off at the edge that completes a record: the testbench run turn_off (in the bus run and `make port-tests`) closes in on that edge with the stamps of four channels fed alike, takes the samples on either side of it, and requires that no record reaches the port after a turn-off until the channels run again and take samples. A copy of the RTL without the tracker's clear of its record request passes every other run and fails turn_off on both parts at 3 and 8 correlators, where the RTL passes; each check of the run was seen to fail on a bad input (`runs/turn-off.rst`). The release run of commit 115e80a, which carries the run, ended SIGNOFF PASS with the release bars with every project check passed, and `.ci/run` on it ended with status 0.
- The interface closes ten points that it left to the reader: the default CORRELATORS (3), REVISION of the releases, the 256x32 part's scan chains in the integration notes, the exact entry of a record into its FIFO (26, 40 or 72 cycles) and the rule for a reference that makes no record, the exact clear time (517 cycles), the state from which clearing is entered, STAMP_PHASE, the sender's order, the step that an update starts from, and the position's low 16 bits. Items 6 and 7 were derived from the RTL and checked on every record and every start of the bench runs of both parts.
- Release 2.1, the 256x32 part with less power: the macro accesses counted in full by a generated `[power]` setting (`scripts/macro_power.py`, `make check-macro-power`, each seen failing on a bad input), release 2.0 and release 1.3 judged again on power alone by that count (88.47 and 92.59 mW), the power split by unit, class, gate, idle clocks and tree (`scripts/power_split.py`), the plan section Power recovery reviewed before its RTL (cases P-1 to P-9), the clock enables of four register groups, the gate checks of every new enable (each seen failing on a gate held closed), the mutant draw held to the changed modules (29 of 30 and 19 of 20, two survivors with reasons, the new case `acc_pull_in` written for two others), the WIN_LEN change sequence in the interface and run against the model (`acc_window_change`), the STAMP_CAPTURE survivor read in the mutated design, the spare group of the status synchronizers moved to its report's anchor, SIGNOFF PASS of `chert_svo-256x32` with the release bars from a clean checkout of commit a72f073 (30 passed, record 18 of 18, goals 10 of 10, DEF daa993dd), every project check passed (the gate checks, the accumulator testbench and the macro power check among them), and `.ci/run` on that commit ended with status 0 (15 minutes).
- Release 2.0, the 256x32 part: its plan section with the bank organization, latency, read budget, macro column, read crossing, clock tree and power, reviewed before its RTL (cases D-1 to D-7); one RTL for both parts, chosen by the design description; the locked testbench passing on both parts (CI runs both); the column floorplan, read crossing guides, clock tree and routing repair of `runs/layout-2.0.rst`; the macro count check, seen failing on the release 1.3 layout; the accumulator mutant draw with its own testbench (`doc/verification.rst`); SIGNOFF PASS of `chert_svo-256x32` with the release bars from a clean checkout of commit 65892cb, every project check passed, and `.ci/run` on that commit and on b9cd71c (the commits after it change only `README.md`, `doc/` and `runs/`) ended with status 0 (16 and 15 minutes).
- Specification (`doc/interface.rst`), plan, review table with both review rounds, the review of the 140 MHz grade and case V-1, reference model and cases, RTL at full size (frozen at 66967d8), and a testbench of 12 runs that passes on the RTL and on both netlists.
- Synthesis with clock gating in both domains, L floorplan within the outline goal, scan swap and stitching of 16 chains, the planned clock distribution, routing, fill and GDS in a few minutes (`make final`).
- The 140 MHz grade: the release 1.1 layout timed at the new period and every group under 0.2 ns given a fix in the plan; the read clock lead, the repair margins and the port buffer repair, each from the paths of a layout that failed (`runs/grade-140.rst`); sign-off at 7.142 ns with every release 1.2 goal met (record run of 264dbae).
- Clock distribution derived in the plan and built by query (`flow/cts.tcl`); every attempt recorded with its figures (`runs/clock-tree.rst`).
- The hand-off set gives each clock's mean, earliest and latest insertion delay for each mode and corner in a file, which the view check reads and from which a chip top counts the `smp_clk` budgets.
- IR drop at 140 MHz: 0.101% at the assumed chip straps and 0.36% at the coarsest chip strap pitch of 900 um, within the block's share of 0.5% (`runs/ir-bound.rst`).
- The 1.3 base: spare cells designed in the plan and placed by query, the nearest-spare report (seen failing on the release 1.2 layout and on a first base layout, which then gained the read data group), record run SIGNOFF PASS at commit bafbccb (`runs/signoff-9.rst`, `runs/base-1.3.rst`), release run SIGNOFF PASS with the release bars from a clean checkout of commit 313c4de, every project check passed (`runs/release-1.3-base-313c4de.rst`); `.ci/run` on 313c4de ended with status 0 (13 minutes).
- The interface and plan of the record-loss flags of release 1.3 with their review (cases E-1 to E-9 in `doc/design_review.rst`).
- Release 1.3 (commit 7c8cd0d): the base rebuilt and held to its release's DEF, the revision mapped onto 28 spares by a table with Metal5, TopMetal1 and their vias unchanged, SIGNOFF PASS with the release bars from a clean checkout, `frozen` on the base's DEF, record matched, every project check passed (`runs/release-1.3-7c8cd0d.rst`); its record run at e7a2c34 passed with the extra DRC rules (`runs/signoff-11.rst`); the new paths keep +0.769 ns setup and +0.164 ns hold on sign-off's parasitics (`runs/revision-1.3.rst`).
- Release 1.2 (commit 70de808): SIGNOFF PASS with the release bars from a clean checkout, record matched, every project check passed (`runs/release-1.2-70de808.rst`); its record run at commit 264dbae passed with the extra DRC rules (`runs/signoff-8.rst`).
- Releases 1.1 (commit c2203c8) and 1.0 (commit 11562f2): SIGNOFF PASS with the release bars from a clean checkout; each stays buildable from its commit.
- Synchronizer delay check with the reset synchronizers' releases moved too; it found fault V-1, fixed at its cause in the RTL (`runs/sync-jitter-reset.rst`).
- Hand-off views (`make handoff`) and their checks (`make check-abstract`, `make check-views`).
- The project's own checks (`doc/checks.rst`); `make signoff` runs all of them after the sign-off command.
- CI: `.ci/run` on a clean checkout of commit 70de808 with an empty HOME ended with status 0 (about 13 minutes).

- CI: `.ci/run` on a clean checkout of commit 7c8cd0d, and again on 622113f (later commits change only `runs/`, `doc/` and this file), with an empty HOME ended with status 0 (19 minutes each, the revision's bench, stage check and equivalence included).

Open or limited, each with its reason:

- Release 2.2's clock aims are missed, each in `signoff/pending` with its figure: skew 0.540 ns over the `smp_clk` registers with the macro clock pins inside (aim 0.25; first release 2.2 layout 0.351, release 2.1 0.291), latest arrival 2.470 ns (aim 1.70; 2.196 and 2.279). The latest registers are the accumulator write and capture registers of channels 2 and 3. The clock power aim of 27.0 mW is met (24.14 mW). The builder's trees move between layouts that differ only in a few cells, as release 2.1's two layouts and release 2.2's two showed (`runs/power-2.1.rst`, `runs/release-2.2.rst`).
- A history read that meets a stripe written in every cycle displaces the stripes of its eighth cycle from the log, as the interface now specifies; the log is then not complete, and the bound of 15 wait states has no cycle to spare at the rated clocks (plan, section Memories).
- Of the 13 registers whose marker a new arm clears, the rearm run catches the removal of the clear of the marker that waits in the input stage for a strobe only at 8 correlators (3 wrong trials), and no run can catch that of the tracker's one-cycle update marker, since it changes no stamp; the RTL keeps both clears (`doc/verification.rst`).
- A marked sample without its own strobe counts its latencies from the next strobe. The bench saw at most 12 and 24 cycles, with S near one half and a phase correction. With MIN_STEP below 0x8000 (a step below one half) the accumulator latency of such a sample can pass the bound of 12 cycles; this follows from the interpolator rule of the interface and was not simulated. The requirement's bounds are met for every sample with its own strobe (10 and 22).
- ID reads the same in releases 2.0 to 2.2 (REVISION 0x02), so software cannot tell by ID whether the three faults are mended.
- Release 2.1's setup slack was +0.032 ns, at a repair chain from channel 2's `clear` to its history macro's write data; release 2.2's layout does not have that chain (+0.462 ns, at channel 2's history read). Its hold slack is +0.015 ns at the fast corner (channel 2's peak output to the accumulator), the smallest of the part's layouts.
- Sign-off's own power figure counts the macros' accesses as if enable and read or write enable were independent pins, so release 2.1 adds the difference by a setting that the project's script derives; sign-off's count alone gives 59.12 mW. The setting bounds the macros' other input pins from above and uses the whole workload run as its window.
- A configuration register takes its new value one sample clock later in release 2.1 than in release 2.0 (`doc/interface.rst`, Crossings).
- The accumulator mutant draw of release 2.0 catches 25 of 30 with the project's accumulator testbench, under the command's bar of 26 for a whole-design draw; its survivors have written reasons (the STAMP_CAPTURE one now read in the mutated design, where it shows only in read data that the specification leaves undefined). It was not run again with the cases `acc_window_change` and `acc_pull_in`. The gating draw of release 2.1 leaves the tracker's `job_free` mutant, which no check of what the specification fixes can show.
- The delay line, whose idle register clocks bound a further saving at 8.3 mW, was left as it is (plan, section Power recovery, Candidates not taken).
- The spare set of the 1.3 base changed in two places for release 2.0 (record queue groups at the drop counters, eight flip-flops in each bus group), so it is not the base's set unchanged.
- Release 1.3: the revision's `frozen` check counts one cell added where the stage adds none; by sign-off's own files it is most likely the spare tiehi that changes from no connection to one, which was not confirmed in the command (`runs/revision-1.3.rst`).
- Release 1.3: the sign-off mutant draw does not reach the revision's new logic; four deliberate faults stand in, and a fault at REC_DROPS 255 cannot be seen at any port (`doc/verification.rst`).
- Release 1.3: the release 1.1 clock aims stay missed, with the figures of the 1.3 base layout: `smp_clk` latest arrival 2.289 ns (aim 1.70; 1.2: 2.083) and skew 0.491 ns over the registers, 0.971 ns with the 512x16 read clocks (aim 0.25 over both; 1.2: 0.441 and 0.978). The read clocks lead their capture registers by design, branches of `sg13g2_buf_2` and `sg13g2_buf_4` are slower than larger cells, and the clock power of the base (27.98 mW) leaves no room under the limit of 28.0 mW at 140 MHz for larger ones. The growth of release 1.2 came from a southeast arm built one branch level shallower, since the tree builder balances each trunk arm on its own; a trunk buffer to even the arms was tried once and failed setup, and was not taken (`runs/base-1.3.rst`).
- The clock power of the 1.3 base (and release 1.3) keeps 0.02 mW under its goal of 28.0 mW.
- The loop filter bounds the grade at +0.213 ns. A faster grade needs the RTL changes that the plan holds in reserve, each of which changes a latency.
- The time from a write of a 512x16 address to a read of it one cycle later is 6.405 ns at worst at the slow corner, where release 1.1 had 7.509 ns. The kit's model of the macro gives no figure to check it against (review case G-5).
- Counted with the clock gates as a level, 145 registers of the e0e0a54 netlist lie one and two levels below the deepest of the 66967d8 netlist (`runs/clock-tree.rst`); not taken again at 7.142 ns.
- IR drop rests on an assumed chip grid (TopMetal2 straps at 150 um a net, bounded at 900 um). It must be taken again with the chip's real straps.
- Metal density is not checked: the block carries no metal fill, which is left to the chip.
- The release bars of the sign-off command leave out the extra DRC rules on a design of this size; the record runs of releases 1.2 to 1.3 (plain full check) ran them (`runs/signoff-8.rst`, `runs/signoff-11.rst`). Release 2.0 did not run them: its record was written by a run of the record's own checks. Release 2.1's release layout passed them in a plain full check (`runs/power-2.1.rst`), and both layouts of release 2.2 passed them in runs of the drc check alone (`runs/release-2.2.rst`).
- The chip top has not been routed against the abstract: its routing check joins 16 of the 237 signal pins and the nets that pass the block.
- The Liberty arcs are nominal, so the top must derate the block's instance; in `shift` the ports timed against both clocks were left out of the comparison with flat timing.
- Size: 120,882 cells in release 2.2, 120,445 in release 2.1, 122,049 in release 2.0 and 121,532 in release 1.3 against the planned 110,000, at the lowest accepted correlator count that comes nearest (`runs/sizing.rst`, `runs/clock-gating.rst`). At three correlators a channel carries one data bit per burst.
- Two mutants survive in the whole-design draw of release 2.2 (29 of 30, 19 of 20), as in release 2.1, two of the three of releases 1.3 and 2.0, with the same written reasons why no port or register shows them (`doc/verification.rst`).
- The synchronizer delay models make no glitch and may delay a change that came long before the clock edge (`doc/checks.rst`).
- The clock power estimates at the clock tree stage (`make tree-power`) are estimates on the placement's wires; only sign-off's figures count.

The four team tools and the step each runs are listed in `tools/README.rst`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chert_svo`; `svo_acc_banks` in one file for each part |
| `tb/` | self-checking top-level testbench (12 runs, the bus run also making clear_stop, history_bound, rearm and turn_off), the locked one with those four runs added |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generators (`tests/gen_cases.py`, `tests/gen_acc_cases.py`), the cases they write (`tests/cases/`), the accumulator testbench (`tests/acc_tb.sv`), the gate checks (`tests/gate_checks.sv`), the macro port counter (`tests/macro_duty.sv`), benches and models of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, and `synth.sdc`, the functional mode as synthesis reads it |
| `flow/` | floorplan, scan, macro, pin, grid, placement, stitch, clock tree, routing and finishing stages, and the hand-off views |
| `scripts/` | the project's own checks, the GDS merge, the IR-drop feed points, the macro power setting (`macro_power.py`), the power split (`power_split.py`), the hand-off constraints and manifest |
| `signoff/` | sign-off configurations of both parts and of the accumulator and gating mutant draws, the generated macro power setting, the locked limits and the pending list |
| `eco/rev2/` | the cells of the first metal-only revision, which the spare report takes as its yardstick |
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
| `make ci` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants of the 256x32 part and of lock, design and bench of the 512x16 part; the gate checks, the accumulator testbench and the port runs (`make port-tests`); the flow through routing to GDS; the route, floorplan, withdrawn-macro and macro count checks; equivalence of the routed netlist; the synchronizer delay check; the early sign-off of the placed design |
| `make final` | synthesis to the routed database, DEF, netlist and GDS of the 256x32 part in `build/pnr/` (a few minutes) |
| `make handoff` | the hand-off set in `build/handoff/` |
| `make signoff` | `make final`, the hand-off set, the sign-off command on `signoff/chert_svo_256x32.toml` with the release bars (nothing may be open), and every project check |
| `make signoff SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record` | the plain full check, extra DRC rules included, which renews `runs/signoff.csv` |
| `make clock-report`, `make clock-tree-levels` | insertion delay and skew at three corners; the clock tree depth by depth |
| `make endpoint-split` | every `smp_clk` endpoint under a slack bound on sign-off's parasitics, grouped by register, with the worst path of each group split into clock to output, logic, repair buffers, wire, setup and skew |
| `make tree-power` | clock power of the clock tree stage's database with a sign-off run's workload activity (`POWER_ACTIVITY`) |
| `make spare-report` | each cell of the first metal-only revision against its nearest free spare cell of the layout, within 200 um |
| `make read-port-paths READ_CORNER=slow` (or `fast`) | worst setup and hold of the accumulator read ports on sign-off's parasitics, read side and input side |
| `make check-macros` | the part's SRAM macros in the synthesized and routed netlists and the GDS |
| `make bench-512x16`, `make PART=512x16 signoff-function` | the 512x16 part's testbench, and its coverage and mutants, on these sources; its layout targets stop and name commit 7c8cd0d |
| `make macro-power MACRO_POWER_RUN=build/signoff/full`, `make check-macro-power` | the macro access power that sign-off leaves out, from the workload's per-edge enable counts, written as the part's `[power]` setting; and the committed setting held to the last sign-off run |
| `make power-split POWER_SPLIT_RUN=build/signoff/full` | a sign-off power run split by unit and class, with every clock gate's registers and duty, the idle register clocks and the clock trees by level and arm |
| `make gate-checks`, `make gate-checks-closed` | the registers behind the clock enables against their ungated values in six runs of the testbench; and each group's check seen failing with a gate held closed |
| `make acc-bench` | the accumulator testbench's runs on the RTL |
| `make port-tests` (`PORT_TESTS_RTL=DIR` for another `rtl/`) | the testbench runs clear_stop, history_bound, rearm and turn_off on both parts at 3 and 8 correlators |
| `make cases` | regenerates `tests/cases/` from the reference model |

Every result goes to `build/`, and nothing in it is committed.
