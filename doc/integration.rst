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

``make views`` writes the hand-off views of the final layout in the build
folder named by ``BUILD`` (``build/newent_dmx`` for the base) into its
``views/`` folder, beside the GDS in ``final/``. The same target serves the
second revision with that revision's ``BUILD``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``newent_dmx.lef``
     - abstract: outline, pins, obstructions over the die on Metal1 to
       TopMetal1, and the VDD and VSS straps on TopMetal1 as supply pins
   * - ``newent_dmx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner (1.08 V 125 C,
       1.20 V 25 C, 1.32 V -40 C)
   * - ``newent_dmx_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``newent_dmx.v``
     - netlist of the final layout, with the scan chains and, for LVS, the
       fill cells
   * - ``newent_dmx.func.sdc``, ``newent_dmx.shift.sdc``
     - the constraints of each mode, flattened as the block reads them

The LEF, the timing models and the SDC files of the base are also committed
in ``views/base``. The GDS, netlist and SPEF are built by make only.

Parasitics
~~~~~~~~~~

Each corner's SPEF is extracted from the routed database with the PDK's
nominal rules and carries that corner's capacitance scale in its
``*C_UNIT`` line: 1.12 pF at the slow corner, 1 pF at the typical one and
0.88 pF at the fast one. Resistance is not scaled. This is the scaling that
the sign-off command applies to its own extraction, so a reader that honours
``*C_UNIT`` times each corner as sign-off does. Every timing model is written
from its own corner's SPEF, in a session in which that corner alone is
loaded.

The extraction of the layout tool differs a little from the one of sign-off.
On the base (route-6), the views give a worst setup of 0.6614 ns at the slow
corner against 0.6912 ns signed off, and a worst hold of 0.0803 ns at the
fast corner against 0.0751 ns.

A nominal extraction, which the views carried before, puts the models off
by the amounts below (base, route-6, nominal minus the corner's own). At the
slow corner a nominal model understates clock-to-output and overstates the
setup time at the inputs, because the clock tree inside the block is slowed
by the same capacitance, and at the fast corner it errs the other way.

.. list-table::
   :header-rows: 1

   * - Nominal against the corner's own parasitics
     - Slow, mean
     - Slow, largest
     - Fast, mean
     - Fast, largest
   * - clock-to-output, late
     - -107 ps
     - -252 ps (``bist_rdata[6]``)
     - +49 ps
     - +107 ps
   * - setup at the inputs
     - +58 ps
     - +76 ps
     - -30 ps
     - -39 ps

Timing models
~~~~~~~~~~~~~

The models are written without the input driving cell, so the chip's own
drivers take its place. Their setup and hold constraints contain the block's
own 5 % on-chip variation. Their delay arcs (clock to output and the clock
tree) are the corner's nominal delays, so the chip's usual cell-delay derate
of 5 % applies to the block instance as to any cell, and no check derate
(``-cell_check``) may be added on it.

The models hold only the paths that start or end at a port, each within its
own clock. The two bounds between ``clk_reg`` and ``clk_core`` and the bounds
on the resets constrain paths that lie wholly inside the block. They are met
in the block's own sign-off and have no arc in the model, so a chip-level run
on the models needs nothing for them. A flat chip-level run on the netlist
and SPEF must carry them. With ``REG`` and ``CORE`` the chip's clocks at the
block's ``clk_reg`` and ``clk_core``, it sets::

    set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks REG] -to [get_clocks CORE]
    set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks CORE] -to [get_clocks REG]
    set_false_path -hold -from [get_clocks REG] -to [get_clocks CORE]
    set_false_path -hold -from [get_clocks CORE] -to [get_clocks REG]

in place of ``set_clock_groups -asynchronous`` between the two clocks, which
would remove the bound.

Each reset input appears in the model with a setup arc to its own clock and
no hold arc, in place of the block's bound of one period from the port. A
chip that drives a reset from an asynchronous source bounds it as the block
does, with ``set_max_delay -ignore_clock_latency`` of 7.2727 ns to
``rst_core_n`` and 40 ns to ``rst_reg_n``, and ``set_false_path -hold``.

Constraints
~~~~~~~~~~~

The SDC of each mode gives the port budgets against a reference register's
clock pin, chosen at the slow corner as the register nearest the mean clock
arrival. Sign-off chooses that register at each corner afresh. At the slow
corner the SDC view gives the block's own timing exactly. At the fast corner
its worst setup reads 10 ps higher, and at the typical corner the difference
is under 1 ps (base, route-6).

Read-back checks
~~~~~~~~~~~~~~~~

``make check-views`` reads every view back. It runs after the sign-off
command in ``make signoff``, and takes ``BUILD`` like ``make views``.

.. list-table::
   :header-rows: 1

   * - View
     - Compared with
     - Tolerance
   * - LEF
     - the final DEF: die size, each pin's edge, layer and shape (west and
       east on Metal3, north and south on Metal4), obstructions, and each
       supply shape on a TopMetal1 strap of its net
     - 1 nm
   * - Liberty
     - the worst setup and hold slack of every port on the database with
       the same corner's SPEF, each port timed from its own clock at the
       port with no port delay
     - 10 ps
   * - SPEF and netlist
     - the worst setup and hold slack of the database at the same corner,
       with the same constraints
     - 1 ps
   * - SPEF and netlist
     - the sign-off record of the base (setup at slow, hold at fast)
     - 50 ps
   * - SDC (functional)
     - as the SPEF, at the slow corner
     - 1 ps
   * - netlist
     - the final netlist that sign-off writes (``VIEW_SIGNOFF_RUN``), or
       the layout's own netlist where no run is at hand: every connected
       cell, its master and each pin's net
     - exact

On the base (route-6) the largest difference of a model from the block is
1.5 ps, and the SPEF and netlist give the database's worst slack to within
0.1 ps at every corner.

For the second revision, ``make views check-views BUILD=build/REVISION``
builds and checks its views, with ``VIEW_SIGNOFF_RUN`` naming its sign-off
run, and ``make committed-views BUILD=build/REVISION VIEW_RELEASE=revision2``
copies the small views into ``views/revision2`` for its own ``[[rebuilt]]``
entries.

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
