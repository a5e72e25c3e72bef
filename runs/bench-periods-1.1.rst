Release 1.1 bench at other core periods
=======================================

Revision 4's testbench as released in 1.1 (``tb/newent_dmx_tb.sv`` with the
bench parts of the three ECO patches, unchanged from b3a25e6 to d4983fa) was
run on revision 4's RTL with ``+period_ns`` set to 6.25 ns, the period of the
160 MHz speed grade, and to 5.5 and 8.0 ns, the ends of the range the bench
must serve. ``clk_reg`` stayed at 40 ns. Each run is one of the twelve runs of
revision 4's design description, in the simulator, seed 1, at d4983fa.

.. list-table::
   :header-rows: 1

   * - Run
     - 6.25 ns
     - 5.5 ns
     - 8.0 ns
   * - workload, swap, tones, random
     - pass
     - pass
     - pass
   * - saturate
     - fails, 20 errors (the limit), first in cycle 48,597
     - fails, 20 errors, first in cycle 52,664
     - hangs to the watchdog (cycle 157,201)
   * - rounding
     - fails, 7 errors, first in cycle 49,698
     - fails, 8 errors, first in cycle 53,915
     - hangs to the watchdog
   * - framing
     - pass
     - hangs to the watchdog (cycle 168,433)
     - hangs to the watchdog
   * - pending
     - pass
     - fails in cycle 24,366
     - hangs to the watchdog
   * - bist
     - pass
     - pass
     - hangs to the watchdog (cycle 151,801)
   * - reset_core
     - pass
     - fails in cycle 45,755
     - hangs to the watchdog
   * - reset_reg
     - pass
     - pass
     - hangs to the watchdog
   * - registers
     - pass
     - fails in cycle 39,988
     - hangs to the watchdog

At 6.25 ns both failures are placed accesses of ECO B's ``placed_sweeps``.
The session is aligned from a quiet ``clk_reg`` edge on the assumption that
the next one comes 11 core cycles later, so the reads and clears meant for -1,
0 and +1 cycles from a flag load land 2 to 12 cycles from it::

  ERROR cycle 48597: bench: a read meant for -1 cycles from a load is taken -6 from it
  ERROR cycle 49698: bench: a read meant for -1 cycles from a load is taken 3 from it

The saturate run stops at its twentieth error, in ``placed_sweeps`` of E3,
so ECO C's ``shift_holds`` (restarts at offsets of 9 cycles across the round)
was not reached at 6.25 ns. The framing run passed because the one phase its
realignment asked for happened to be reachable. At 6.25 ns the two clocks
repeat every 200 ns (32 core cycles), and the quiet edges of that pattern
reach only some residues of the core cycle modulo 8, so these two placements
can hang at other phases.

At 8.0 ns a ``clk_reg`` period is exactly five core periods. Every falling
edge of ``clk_reg`` keeps the same phase, 6.3 ns ahead of a core edge (0.79
of a period, outside the accepted 0.2 to 0.7), so the first wait for a quiet
edge never ends and nine runs end at the watchdog.

At 5.5 ns the realignment of the framing run waits for a phase it cannot
reach, and three expectations hold numbers that follow the ratio of the two
clocks at 7.2727 ns::

  ERROR cycle 24366: bench: the COEF write to the old set may be taken after swap_pending clears
  ERROR cycle 39988: bench: the sparse plan is written after the block is ready
  ERROR cycle 45755: the write after the sweep is acknowledged 44 cycles after its request, not 43

Every failure is in the bench's placement of register accesses or in a
number derived from the 7.2727 ns ratio. No run reported a wrong carrier
sample, latency or register value. This is the case that release 1.1.1
turns.
