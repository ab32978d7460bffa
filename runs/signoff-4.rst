Two sign-off runs that did not finish
=====================================

Two runs of ``make signoff SIGNOFF_FLAGS=--record`` in this round ended
without a verdict. Both are kept here because each decided what came
next.

Run at commit fa9b915 (layout of 3825674)
-----------------------------------------

The first run judged the layout of commit 3825674 again, now with the
outline goal of the limits (die area at most 8,080,200 um2; the layout
has 8,080,147 um2). The flow rebuilt the same routed DEF, byte for byte
(sha256 02f48cee). While it ran, the testbench gained the reset stimulus
of review case V-1, and the ``gatesim`` check, which reads the bench at
the time it runs, failed the ``resets`` run on the old netlist:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1716 s
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL resets: read 2 of 0x0124 after both resets: OKAY ffffffff, expected 00000000, after: sample reset in traffic: read in the first cycle after the release ended ERROR

That is the fault of case V-1 seen on the routed netlist as well. The
run was stopped, since its inputs had changed under it and the RTL was
about to change.

Run at commit bc92332, clean checkout
-------------------------------------

The second run started from a fresh clone with the fix of case V-1.
The flow built a new layout (routed DEF 14d557e1). Every check that
reads the routed netlist stopped on the same line:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 34 s
           error run: yosys exited with 1: build/signoff/full/layout/final.v:648394: ERROR: Cannot add cell `\scan_data_tie' because a signal with the same name was already created at build/signoff/full/layout/final.v:141521.7-141521.20!

The scan swap stage creates a tie cell and its net under one name,
``scan_data_tie``. Until now the stitch removed both, because no load
was left on the net. In this layout, placement repair had joined 94
flip-flop data pins that are constant 0 from reset on (kept by the
register policy of synthesis, for example the low bits of the tracker's
window lengths) to the same tie tree, so the cell and the net stayed,
and a netlist with a cell and a net of one name cannot be read. The
same run's equivalence check ended undecided (``INCONCLUSIVE``,
budget exhausted, 3,336 clock gate latches without a partner) while the
machine was loaded. The DRC step was then killed by the kernel for lack
of memory, because layout and timing-view sessions were running beside
it.

Fix: the scan swap stage names the net ``scan_data_low`` and keeps the
cell's name. The checks that passed in this run (bench, coverage,
mutants 28 of 30 and 19 of 20, slack, electrical, routing, LVS and the
rest) and its figures were not recorded. Later runs of sign-off are run
with nothing heavy beside them.

Record run at commit 045ff92, clean checkout
--------------------------------------------

A third run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=``
in a fresh clone of commit 045ff92, built the routed DEF 761b1487 and
had passed every check that had ended (bench, equivalence, gatesim,
LVS, slack and the rest) when the machine that ran it was shut down
during the DRC step. Its reports were lost with the machine and no
verdict was written. The run was repeated at commit 95544a8, whose
flow inputs are the same, and the flow built the same routed DEF byte
for byte (:doc:`signoff-5`).
