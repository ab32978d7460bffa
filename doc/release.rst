Releases
========

Each release of ``chert_svo`` is named by the commit that its release
run built. Releases up to 1.3 are the 512x16 part, release 2.0 the
256x32 part; each is built from its own commit. No view is committed: ``make`` rebuilds everything from the
repository. The contents of the hand-off set and the ways to rebuild it
are the same in every release and are given under release 1.0.

Release 2.0
-----------

Release 2.0 is the 256x32 part of the block: each channel's frame
accumulator stands on two ``RM_IHPSG13_2P_256x32_c2_bm_bist``, bank 0
holding the even offsets and bank 1 the odd ones, each word both
azimuth sums (plan, section The 256x32 derivative). Ports, registers,
function, outline, pin sides, clocks, latencies and goals are those of
release 1.3, and ID reads the same (REVISION 0x02). The sources are
release 1.3's, with the revision 2 patches built into ``rtl/`` and
``tb/``; the design description ``design_256x32.json`` names the
part's accumulator bank module and SRAM wrapper. ``make`` builds this
part, and ``make signoff`` judges it with
``signoff/chert_svo_256x32.toml`` (name ``chert_svo-256x32``).

The macros stand in one column against the outer edge of each arm, with
the two banks of a channel facing each other across the accumulator
logic, the read clock has no lead, the read crossing's sample side is
guided to the diagonal of the south-west quadrant, and the clock tree
builds its trees behind gates without the large buffers and balances
the arms at their taps (``runs/layout-2.0.rst``). The 742 spare cells
of the 1.3 base's design, with two changes to their groups, are placed,
clocked and stitched as in the base.

Release 2.0 is commit 65892cb: a release run from a clean checkout of
that commit rebuilt the layout (routed DEF with sha256 44b1a7c8, the
one its figures were recorded on at commit ffbbea4) and ended SIGNOFF
PASS with the release bars: 30 checks passed, the record matched (18 of
18), and the goals of release 1.2 held (setup +0.597 ns at 7.142 ns,
hold +0.076 ns, 81.21 mW with 27.17 mW of clock power). Every project
check passed, the macro count check among them (run record "Sign-off of
release 2.0, the 256x32 part" in ``runs/``). The kit's extra DRC rules
were not run on this layout. The scan chains hold 1,455 or 1,456
flip-flops on ``smp_clk`` and 1,262 on ``fab_clk``.

The hand-off set is the one of release 1.0 below, built by ``make
handoff`` from this commit. The integration notes give the part's
macros, insertion delays and the read that follows a write of the same
word.

Release 1.3
-----------

Release 1.3 is revision 2 of the block, made in the metal layers of the
1.3 base. It reads 0x02 in the REVISION field of ID and gives the four
channels' record-loss flags in STATUS bits 13:10 (:doc:`interface`,
Registers, and the plan's section Record-loss flags of release 1.3).
Every other port and register behaves as in revision 1.

The revision's RTL and bench are the base's with the patches in
``eco/rev2/``, which make applies to a copy in ``build/rev2/src/``.
``make revision`` builds the base from the checkout, holds its routed
DEF to the sha256 of the base's release, and maps the new logic onto 28
spare cells by the table ``eco/rev2/mapping.tsv``: 12 flip-flops, 8
NOR2, 6 MUX2, one inverter and one tie cell. No cell is added, moved or
removed, the clock tree is the base's, and only wires and vias of
Metal1 to Metal4 change (run record "Release 1.3, the metal-only
revision" in ``runs/``). ``make signoff`` judges the revision with
``signoff/chert_svo_rev2.toml``, whose ``[frozen]`` table holds it to
the base's DEF, and ``make signoff REVISION=`` judges the base. These
targets and files are those of commit 7c8cd0d, which builds release
1.3; from release 2.0 on the revision's patches are part of the
sources, and the targets stop and name that commit.

Release 1.3 is commit 7c8cd0d: a release run from a clean checkout of
that commit rebuilt the base, found its DEF equal to the base's
release, made the revision (routed DEF with sha256 1280aad2) and ended
SIGNOFF PASS with the release bars: 32 checks passed, ``frozen`` and
``faults`` among them, the record matched, the goals of release 1.2
held (setup +0.245 ns at 7.142 ns, hold +0.046 ns, 83.66 mW with
27.98 mW of clock power), and every project check passed (run record
"Release run of release 1.3 at commit 7c8cd0d" in ``runs/``). The
record run of commit e7a2c34, with the same DEF, passed with the kit's
extra DRC rules (run record "Record run of sign-off on release 1.3 at
commit e7a2c34, DRC included"). The scan chains, the clock tree and
every cell's place are the base's.

Release 1.3 base
----------------

The 1.3 base is release 1.2 with 738 spare cells in 55 groups in the
base layers (plan, section Spare cells and metal-only revisions). RTL,
bench, constraints, outline and the flow's other stages are those of
release 1.2, and the same netlist reads REVISION 0x01. Its layout, the
routed DEF with sha256 89c659dd, was built by the record run of commit
bafbccb and signs off with the release 1.2 goals: setup +0.245 ns at
7.142 ns, hold +0.046 ns, 83.66 mW with 27.98 mW of clock power, every
project check passed (run record "Record run of sign-off on the layout
of commit bafbccb" in ``runs/``). The 1.3 base is commit 313c4de: a
release run from a clean checkout of that commit ended SIGNOFF PASS with
the release bars, the record matched, the same DEF was built and every
project check passed (run record "Release run of the 1.3 base at commit
313c4de" in ``runs/``). The scan chains hold 1,454 or 1,455 and 1,248
flip-flops, the spares included.

Release 1.2
-----------

Release 1.2 is commit 70de808, the 140 MHz grade of the same block.
Its release run from a clean checkout ended SIGNOFF PASS with the
release bars, the record matched and every project check passed (run
record "Release run of release 1.2 at commit 70de808" in ``runs/``).
Its layout signs off with ``smp_clk`` at 7.142 ns at the slow corner, with the 5% OCV and
0.24 ns of setup uncertainty of the specification, and so serves the
127.5 MHz part too. The function, RTL, bench, outline, macros, pin
sides, scan and both latencies are those of release 1.1. The changes
are in the constraints and the flow:

- ``func.sdc`` sets the sample clock to 7.142 ns, and the bounds on the
  wire of ``smp_rst_n`` and on the crossings toward the sample clock to
  the same period. The workload run clocks ``smp_clk`` at 7.142 ns, so
  power is taken at the signed-off period. The fabric clock, scan shift
  and every port budget are unchanged.
- The 512x16 read clock leads its capture registers by at least 0.35 ns
  with the derates (plan, section Speed grade of 140 MHz). The read
  clock pins arrive 0.44 to 0.79 ns before the registers' mean.
- Repair on the global routes keeps 20% of the capacitance limits in
  hand, and a port whose buffer setup repair removed gets a new one.
- The hand-off set holds the mean, earliest and latest insertion delay
  of each clock for each mode and corner, which the chip top counts
  the ``smp_clk`` budgets from.

Figures
~~~~~~~

All figures come from the record run of sign-off at commit 264dbae
(the run record "Record run of sign-off on the layout of commit 264dbae"
in ``runs/``), whose flow built the routed DEF with sha256 42e41c0a.
Release 1.1's are those of its record run at 7.843 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ``smp_clk`` period signed off
     - 7.843 ns
     - 7.142 ns
   * - ``smp_clk`` setup at the slow corner
     - +0.599 ns (512x16 read)
     - +0.213 ns (loop filter)
   * - hold at the fast corner, ``func`` / ``shift``
     - +0.044 / +0.044 ns
     - +0.045 / +0.045 ns
   * - power in the workload run, clock network
     - 77.0 mW, 25.1 mW (127.5 MHz)
     - 81.7 mW, 26.7 mW (140 MHz)
   * - ``smp_clk`` insertion at the slow corner, min / mean / max
     - 1.854 / 1.991 / 2.161 ns (read clocks from 1.534 ns)
     - 1.642 / 1.899 / 2.083 ns (read clocks from 1.105 ns)
   * - cells (sign-off ``synth_cells``)
     - 120,185
     - 121,532
   * - static IR drop at the assumed chip straps, and at the 900 um bound
     - 0.108%, not taken
     - 0.101%, 0.36%
   * - latencies, sample to accumulated correlation and to phase update
     - 10 and 22 cycles
     - 10 and 22 cycles (11 and 23 for a sample without its own strobe)
   * - DRC, LVS, antennas, router markers
     - none
     - none (main and extra DRC rules in the record run; metal density not checked)

Targets missed
~~~~~~~~~~~~~~

The release 1.1 clock aims stay missed and listed in
``signoff/pending``: the latest arrival of 1.70 ns (2.083 ns) and the
skew of 0.25 ns over registers and macros (0.441 ns over the registers,
0.978 ns with the read clocks, which lead by design).

Known limits
~~~~~~~~~~~~

Those of release 1.1 stand. The loop filter bounds the grade at +0.213
ns, so a faster grade would need the RTL changes that the plan holds in
reserve. The time from a write to a read of the same 512x16 address one
cycle later is 6.405 ns at worst at the slow corner, and the kit's
model of the macro gives no figure to check it against.

Release 1.1
-----------

Release 1.1 is commit c2203c8, which adds these notes after the record
run of commit 6a4d5a6. Its release run from a clean checkout ended
SIGNOFF PASS with the release bars, the record matched and every project
check passed (run record "Release run of release 1.1 at commit c2203c8"
in ``runs/``). A
first release commit, c49a8d0, failed its release run on the two power
goals (run record "Release run of release 1.1"), and the clock tree was
redone for power. Release 1.1 keeps the RTL, bench and constraints of
release 1.0 and changes the layout's clock distribution:

- The clock tree stage builds a trunk of three ``sg13g2_buf_16`` from
  ``smp_clk`` to the centre of the loads of each part of the L, on
  Metal4 and Metal5 at twice the width and spacing, finding the port,
  gates, registers and macros by query. Each clock gate drives one
  buffer at the centre of its registers, and the builder adds the
  branches in between, with ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only
  and a slew aim of 125 ps, on estimates by the extraction rules (plan,
  section Clock distribution).
- The 512x16 read clocks move up their branches until each macro is
  clocked, late, no later than its capture registers, early.
- Synthesis puts at most eight registers behind a clock gate, which
  leaves 2,469 gates where release 1.0 had 3,304.
- Timing repair keeps a setup margin of 0.6 ns, and repair on the global
  routes keeps 10% of the slew and load limits in hand.
- A chip top counts the ``smp_clk`` budgets from the mean insertion
  delay that the integration notes give, not from the midpoint of the
  view's clock tree paths.

Figures
~~~~~~~

All figures come from the record run of sign-off at commit 6a4d5a6 (the
run record "Record run of sign-off on the layout of commit 6a4d5a6" in
``runs/``), which ended SIGNOFF PASS and whose flow built the routed DEF
with sha256 dee60a5e.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``smp_clk`` setup at the slow corner
     - +0.227 ns (tracker loop filter)
     - +0.599 ns (512x16 read)
   * - ``fab_clk`` setup at the slow corner
     - +3.006 ns
     - +3.388 ns
   * - hold at the fast corner, ``func`` / ``shift``
     - +0.065 / +0.045 ns
     - +0.044 / +0.044 ns
   * - power in the workload run, clock network
     - 88.4 mW, 36.3 mW
     - 77.0 mW, 25.1 mW
   * - ``smp_clk`` insertion at the slow corner, min / mean / max
     - 1.794 / 1.906 / 2.122 ns
     - 1.854 / 1.991 / 2.161 ns (read clocks from 1.534 ns)
   * - ``fab_clk`` insertion at the slow corner, min / mean / max
     - 0.821 / 0.852 / 0.885 ns
     - 0.982 / 1.083 / 1.192 ns
   * - cells (sign-off ``synth_cells``)
     - 120,959 (3,304 clock gates)
     - 120,185 (2,469 clock gates)
   * - static IR drop at the assumed chip straps
     - 0.069%
     - 0.108%
   * - latencies, sample to accumulated correlation and to phase update
     - 10 and 22 cycles
     - 10 and 22 cycles
   * - DRC, LVS, antennas, router markers
     - none
     - none (main and extra DRC rules in the record run; metal density not checked)

Release aims missed
~~~~~~~~~~~~~~~~~~~

Release 1.1 met its aims on power (30.0 and 83.0 mW), setup slack
(+0.45 ns), hold, and the shape of the tree across the netlists of
e0e0a54 and 66967d8 (mean insertion delays 0.025 ns apart). It missed
the latest arrival of 1.70 ns (2.161 ns) and the skew of 0.25 ns over
registers and macros (0.307 ns over the registers, 0.627 ns with the
read clocks). Both come from the project's clock report, not from
sign-off goals, and stand in ``signoff/pending``.

Known limits
~~~~~~~~~~~~

Those of release 1.0 below stand, but for the deeper tree of its
layout, which the planned distribution replaces, and the size, now
120,185 cells. In the record run of commit 6a4d5a6 the view check
failed with the midpoint reference and passed, on the same build, with
the mean reference that the integration notes now prescribe for
``smp_clk``.

Release 1.0
-----------


Release 1.0 of ``chert_svo`` is the first hand-off of the block to chip
integration: the four-channel servo demodulator at three correlators a
channel, rebanked onto the 512x16 two-port and 256x64 single-port
SRAMs, laid out flat in the L outline and signed off at 127.5 MHz at
the slow corner. The release is commit 11562f2. Everything in it is
rebuilt from the repository by ``make``; no view is committed.

Contents
~~~~~~~~

``make handoff`` writes the hand-off set into ``build/handoff/``. The
integration notes describe each file and what it leaves out.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``chert_svo.gds``
     - the merged layout, standard cells and SRAMs included
   * - ``chert_svo.odb``, ``chert_svo.def``
     - the routed database and its DEF
   * - ``chert_svo.v``
     - the routed netlist
   * - ``chert_svo.lef``
     - the abstract: L outline, obstructions over the L, antenna figures
   * - ``chert_svo_{func,shift}_{slow,typ,fast}.lib``
     - timing views of both modes at the three corners
   * - ``chert_svo_{slow,typ,fast}.spef``
     - parasitics of the routed wires
   * - ``chert_svo_func.sdc``, ``chert_svo_shift.sdc``
     - constraints of both modes, readable without the sign-off helper
   * - ``chert_svo_scan_chains.txt``
     - scan order of this layout
   * - ``MANIFEST.txt``
     - size and sha256 of every file, and the commit that built them

Figures
~~~~~~~

All figures come from the record run of sign-off at commit 95544a8,
whose flow built the routed DEF with sha256 761b1487 (the run record
"Record run of sign-off on the layout of commit 95544a8" in ``runs/``),
unless a row names another run. The release run of commit
11562f2 (the run record "Release run of release 1.0" in ``runs/``),
``make signoff`` from a clean checkout with the release bars, ended
with SIGNOFF PASS, built the same routed DEF, matched every recorded
figure and passed every project check.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sample clock (``smp_clk``), setup at the slow corner
     - 7.843 ns period, +0.227 ns slack (tracker loop filter)
   * - fabric clock (``fab_clk``), setup at the slow corner
     - 13.333 ns period, +3.006 ns slack
   * - hold at the fast corner
     - +0.065 ns in ``func``, +0.045 ns in ``shift``
   * - latencies, sample to accumulated correlation and to phase update
     - 10 and 22 cycles (bounds 12 and 28)
   * - power in the workload run
     - 88.4 mW, 36.3 mW of it in the clock network
   * - static IR drop
     - 0.069% (0.83 mV) at assumed chip straps 150 um apart a net;
       0.39% at 900 um (IR bound run, layout of commit 3825674); the
       block's share of the 3% limit is 0.5%
   * - outline
     - L of 6.060 mm2 in a square of side 2842.56 um (8,080,147 um2,
       goal at most 8,080,200)
   * - cells
     - 120,959 (22,954 registers, 3,304 clock gates), 1,205 hold
       buffers in the layout
   * - insertion delay at the slow corner, min / mean / max
     - ``smp_clk`` 1.794 / 1.906 / 2.122 ns, ``fab_clk`` 0.821 / 0.852 /
       0.885 ns
   * - DRC, LVS, antennas, router markers
     - none (main and extra DRC rules; metal density not checked)
   * - equivalence of the routed netlist to the RTL
     - proved
   * - scan
     - 16 chains, 15 of 1448 or 1449 flip-flops on ``smp_clk`` and one of
       1230 on ``fab_clk``, all flushed
   * - abstract routing check, view timing check
     - pass; 2,298 port slacks within tolerance

Known limits
~~~~~~~~~~~~

- The chip top has not been routed against the abstract. Its routing
  check joins 16 of the 237 signal pins and the nets that pass the
  block, and no antenna check of a merged chip layout has used the
  abstract's antenna figures.
- IR drop was judged with assumed chip TopMetal2 straps, 150 um a net,
  and bounded at 900 um. It must be taken again with the chip's grid.
- The block carries no metal fill, and metal density was not checked.
- The Liberty arcs are nominal, so the top must derate the block's
  instance. In ``shift`` the ports timed against both clocks were not
  compared with flat timing.
- Three mutants survive, each with a written reason
  (:doc:`verification`).
- The synchronizer delay models make no glitch and may delay a change
  that came long before the clock edge (:doc:`checks`).
- The size is 120,959 cells at three correlators, against the 110,000
  planned, so a channel decodes one data bit per burst.
- The sample clock tree of this layout is deeper than that of the
  layout of commit 3825674 (path depth 9 to 13 against 7 to 9), and the
  worst sample clock slack fell from +0.550 to +0.227 ns. The cause was
  not found (closure record in ``runs/``).
- The release bars of the sign-off command leave out the kit's extra DRC
  rules on a design of over 10,000 cells. The record run, the plain full
  check, ran them and passed.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - rebuilds
   * - ``make final``
     - synthesis, layout, routed database, DEF, netlist and GDS in
       ``build/pnr/``, about three minutes
   * - ``make handoff``
     - every file of the hand-off set, from ``build/pnr/``; each
       Liberty view in a run of its own
   * - ``make power-sources``
     - the IR-drop feed points; ``scripts/power_sources.py --pitch P
       --first Y`` takes the chip's own strap pitch
   * - ``make check-abstract``, ``make check-views``
     - the routing check of the abstract and the timing check of the
       views and constraints
   * - ``make clock-report``
     - insertion delay and skew at the three corners, with
       ``SPEF_SLOW``, ``SPEF_TYP`` and ``SPEF_FAST`` for sign-off's
       parasitics
   * - ``make signoff``
     - all of the above, the sign-off command with the release bars
       and every project check
