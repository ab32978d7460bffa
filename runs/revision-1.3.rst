Release 1.3, the metal-only revision
====================================

Release 1.3 adds the record-loss flags (plan, section Record-loss flags
of release 1.3) to the routed 1.3 base in the metal layers alone. The
revision's RTL is the base's RTL with ``eco/rev2/rtl.patch``, and its
bench the base's with ``eco/rev2/bench.patch``. ``make revision``
builds the base from this checkout, checks its routed DEF against the
sha256 of the base's release (``eco/rev2/base.sha256``), and runs
``flow/eco.tcl`` on the base's routed database. The stage reads
``eco/rev2/mapping.tsv``, moves the used spare pins from their tie nets
to the revision's nets, destroys the wires of the nets that lost a pin,
holds every changed net to Metal2 to Metal4, and routes. It writes the
database, the DEF and the netlist, and the GDS follows from the DEF.

.. list-table:: The revision on the 1.3 base (DEF 89c659dd)
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, moved
     - 0, 0, 0 by the stage; sign-off ``frozen`` counts 1, 0, 0 (section
       The added cell that sign-off counts)
   * - spares used
     - 12 flip-flops (4 sample, 8 fabric), 8 NOR2, 6 MUX2, 1 inverter,
       1 tiehi
   * - spares left
     - 106 flip-flops (96 sample, 10 fabric), 111 inverters, 110 NAND2,
       102 NOR2, 55 a21oi, 55 a22oi, 62 MUX2, 55 tielo, 54 tiehi
   * - nets changed
     - 51, of which 29 routed anew (new nets, and tie and read data nets
       that lost a pin)
   * - masks changed
     - Metal1 to Metal4 and Via1 to Via3; Metal5, TopMetal1, Via4 and
       TopVia1 as in the base (sign-off ``frozen``, layers)
   * - router markers
     - 0, and no antenna violation

Cells
-----

Each cell of the revision is the nearest free spare of its kind that
``make spare-report`` gives on the base (largest distance 195 um,
against the plan's 200 um). The nets of the base that the revision
reads were found by random simulation of the base's netlist: the
enable of each channel's REC_DROPS clock gate (a loss or
``clear_start``), a copy of each channel's ``clear_start``, and the
decodes of a fabric-register read of STATUS and of ID. A net was taken
only if its logic cone reads the same registers as the function, it
had no wire on Metal5 or TopMetal1, and it had room under the fanout
limit of 8.

Each flag is a spare flip-flop whose D input is
``NOR2(NOR2(flag, loss or clear_start), clear_start)``, which is
``(flag or loss) and not clear_start``. The flags go through two spare
flip-flops each in the fabric domain. Each read data bit 8 to 13 gets a
MUX2 ahead of the first buffer or inverter between the read logic and
its port, and its second input follows the inversions from there to the
port. Bit 10 has an odd count and takes the synchronized flag through a
spare inverter. Bits 8 and 9 take the tiehi of the read data group, so
that REVISION reads 0x02.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - base
     - change
     - outcome
   * - 1
     - layout A of ``runs/base-1.3.rst``
     - every changed net held to Metal2 to Metal4
     - 0 markers; Metal5 lost 5 shapes of channel 0's ``clear_start``,
       whose wire had run on Metal5 and was routed anew within the range
   * - 2
     - layout A
     - only nets routed anew held to the range
     - 0 markers; 109 shapes added on Metal5 and Via4, where nets that
       only gained a pin were extended upward
   * - 3
     - layout B (the 1.3 base)
     - every changed net held to the range, only nets with no wire on
       Metal5 or TopMetal1 taken
     - 0 markers, Metal5 and TopMetal1 unchanged; sign-off check run:
       ``electrical`` failed, four pins at a fanout of 9 against 8
       (the STATUS decode and three ``clear_start`` copies)
   * - 4
     - layout B
     - copies of ``clear_start`` with room, the STATUS select moved to
       a second net with the same value in 1,024 random vectors
     - ``equiv`` failed on ``ahb_hrdata[10]`` to ``[13]``: that net also
       reads configuration-delivery registers, and its agreement was
       chance. Nets are since taken only where their cone reads the
       same registers
   * - 5
     - layout B
     - bits 10 and 11 on the STATUS select, bits 12 and 13 on its
       complement with the data inputs swapped
     - ``equiv``, ``frozen``, ``electrical`` and ``slack`` passed

The read data could not take the multiplexer at the port buffer: the
nets from the read logic to the ``ahb_hrdata`` buffers run on Metal5,
and a new pin at either end would have had them routed anew. The first
buffer or inverter after the read logic has a local net ahead of it.

The flow's own timing after the stage: sample clock setup +0.255 ns and
hold +0.089 ns, fabric clock setup +3.187 ns, as on the base except the
fabric clock, whose worst path gained the read data multiplexer.

The added cell that sign-off counts
-----------------------------------

The record run of commit 87850ef (``runs/signoff-10.rst``) passed
``frozen`` with ``cells_added`` 1. The stage creates no instance, and
the files that the check wrote for the start (the base's DEF) and the
final layout hold the same instances: the lists of instance, master,
place and orientation that it wrote for each (``frozen/start.txt`` and
``frozen/final.txt`` of that run) are equal line for line, and the two
netlists that it wrote name the same 355,540 standard cells and 12
macros. Between the two netlists one cell changes from no connection
at all to a connection: ``spare_read_tiehi``, which drives REVISION
bits 8 and 9. In the base each of the 55 spare tiehi cells is written
as ``sg13g2_tiehi NAME ();``, like the filler cells, and in the
revision that one is written with its output. The figure most likely
counts that cell, since it first appears with a pin in the revision's
netlist; the sign-off command's counting itself was not read, so this
is the cause found by comparing its files, not a confirmed one.

The synchronizer delay check on the revision
--------------------------------------------

The record run of commit 87850ef failed the project's synchronizer
delay check on the revision: in each of its 32 runs none of the three
delay models was in the build ("0 of 3 models"). The check swapped
``rtl/svo_sync.sv`` and ``rtl/svo_reset_sync.sv`` for their models by
their paths in the checkout, and the revision's RTL is a copy under
``build/rev2/src/rtl``, so both stayed in and the check failed on its
own condition that every run must hold a line from each model. The
check now swaps the files by name wherever they lie. Run on the
revision's RTL copy (``make sync-jitter`` with the revision's design
description, commit 8735592): 32 of 32 runs passed with 3 of 3 models,
1,373 releases moved early and 1,294 late. The new synchronizers of
the flags (``u_sync_lost``) changed only in the 8 runs of ``resets``,
169 of 320 changes one clock late; in the other 24 runs (the two
crossing sweeps and ``bus``) no flag was set, so the model had nothing
to move there.

Slack of the new paths
----------------------

``make eco-paths`` times the paths through each cell of the mapping
(the spares and the base's cells whose input moves) at one corner a
run, on the revision's routed DEF (sha256 1280aad2) with the
parasitics that sign-off extracted in the record run of commit 87850ef.
For a gate it takes the paths through its output; for a flip-flop the
paths to its D input and those its clock launches. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - cells
     - setup, slow corner
     - hold, slow corner
     - setup, fast corner
     - hold, fast corner
   * - flags: NOR2 pairs and flag flip-flops (sample clock)
     - +0.769 (channel 1)
     - +0.727
     - +2.158
     - +0.232
   * - synchronizers of the flags (fabric clock), from their first stage
     - +5.320
     - +0.491
     - +6.323
     - +0.164
   * - read data multiplexers, the inverter and the base's buffers and
       inverters after them
     - +2.765
     - +1.047
     - +5.377
     - +0.358

The first stage of each flag synchronizer has no timed hold on its D
input, as a crossing's first stage, and the tiehi no timed path. The
worst sample clock setup of the whole layout stays +0.245 ns elsewhere.
The script stopped with an error on a mapping that names a cell not in
the layout (``spare_read_mux_77``).
