First placement
===============

The full design at CORRELATORS = 3 (commit a265c38, netlist of 151,102
cells) placed on the L floorplan in one pass of ``make place``: the
floorplan, the scan swap of all 22,802 flip-flops, the macro groups,
pins, power grid, timing-driven global placement, repair and detailed
placement took 20 s on four to eight threads.

Setup with estimated wires at the slow corner, with 5% derates, the
locked uncertainties and scan flip-flops in:

.. code-block:: text

   place: setup smp_clk WNS 0.008 ns TNS 0.000 ns
   place: setup fab_clk WNS 3.927 ns TNS 0.000 ns

The target at this stage was a sample-clock WNS no worse than -0.39 ns,
so no RTL change was needed for timing. Repair inserted 1,291 buffers.
Legalization moved cells by 2.0 um on average and wire length by 2%.

The floorplan check passed all its items (L outline, utilization of the
L core 62.3%, nothing in the notch, macro orientation and groups, pin
sides, layers). ``signoff run --early`` on the placed DEF passed lock,
sdc, constrained and exceptions in both modes (SIGNOFF PARTIAL, the
best verdict of an early run).

Not run at this stage: clock tree, global route (so DR-10's overflow at
the group mouths is still to be seen), hold.
