Integration notes
=================

Newent-DMX is one hard block, ``newent_dmx``, placed eight times on the
payload processor, once for each uplink beam. Each copy takes its beam's
samples on the west edge, delivers carrier samples on the east edge, and is
configured from the north edge. The south edge carries BIST and scan.

Clocks and resets
-----------------

``clk_core`` (137.5 MHz) and ``clk_reg`` (25 MHz) are asynchronous, and the
block holds the only crossing between them. ``clk_core`` must be faster than
``clk_reg``. Both resets are active low, asserted asynchronously and released
inside the block through synchronizers, so they can come from any source.
A reset of one cycle of its clock is enough, and a core reset keeps the
coefficient memories. ``scan_mode`` bypasses the reset synchronizers and must
be low in the functional mode, as must ``scan_en``.

Port timing
-----------

The budgets below are counted from the mean clock arrival at the block's
port registers. Every input sees a driver equal to ``sg13g2_buf_4`` and
every output drives 20 fF in the block's own timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``smp_*``
     - ``clk_core``
     - input delay up to 2.9 ns
   * - ``car_*``
     - ``clk_core``
     - output delay up to 3.6 ns
   * - ``reg_*``
     - ``clk_reg``
     - 18 ns each way
   * - ``bist_*``, ``scan_*``
     - ``clk_core`` (scan chain 7 on ``clk_reg``)
     - 3.3 ns each way

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/newent_dmx/views/``, beside the GDS in ``build/newent_dmx/final/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``newent_dmx.lef``
     - abstract: outline, pins, and every routing layer blocked over the die
   * - ``newent_dmx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner (1.08 V 125 C, 1.20 V 25 C, 1.32 V
       -40 C), each written with that corner alone loaded
   * - ``newent_dmx.v``
     - netlist of the final layout, with the scan chains and, for LVS, the
       fill cells
   * - ``newent_dmx.spef``
     - parasitics from a nominal extraction of the routed wires
   * - ``newent_dmx.sdc``
     - the functional constraints as the layout tool read them

The timing models are written from constraints without the input driving
cell, so that the chip's own drivers take its place, and they leave out the
path exceptions given with ``-through`` or ``-to``, such as the bounds
between the two clocks (the tool warns that the model may then be tighter
than the block). The SPEF is nominal, while the sign-off
command scales capacitance by 1.12 at the slow corner and 0.88 at the fast
one.

Bring-up
--------

After both resets the block zeroes its histories (256 cycles of
``clk_core``) and then waits for an aligning frame marker (STATUS
``ready``). Before the sample stream starts, load both coefficient sets, both
scale registers and both plans through the register port; all of them may be
written while the schedule is stopped. The first sample with ``smp_frame``
then aligns the schedule, and carrier samples follow after the latencies of
the interface specification.

To change the plan or the coefficients in service, write the standby set,
check its DENSITY (at most 18), write the arm command and wait for
``swap_pending`` to clear. The swap takes effect at the next in-phase frame
marker, and no vector or carrier sample mixes the two sets.

BIST is a mode: raise ``bist_en``, test the macros through the BIST port and
lower ``bist_en``. The block then stays halted (STATUS ``halted``) and
ignores frame markers until both coefficient sets are loaded again and the
restart command is written, after which the next frame marker aligns it.

Frames are expected to be a whole number of 12-sample rounds. A marker
elsewhere is ignored and flagged (``frame_slip``), so a swap waits for the
next marker on a round boundary.

Power
-----

The block's supply pins are the TopMetal1 straps of VDD and VSS, running
north to south. TopMetal2 is left to the chip for its own grid. The SRAM
supplies (VDD!, VDDARRAY! and VSS!) are joined to VDD and VSS inside the
block.
