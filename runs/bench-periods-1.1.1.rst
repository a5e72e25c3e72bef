Bench of release 1.1.1 at core periods from 5.5 to 8 ns
=======================================================

The bench of release 1.1 placed register accesses by the ratio of the two
clocks at 7.2727 ns and failed or hung at other core periods
(``bench-periods-1.1.rst``). Release 1.1.1 places every access from the
clocks that the bench measures. ``clk_reg`` is steered within 0.75 % of
40 ns so that a placed request falls at 0.55 of a chosen core cycle, the
take distance is measured at that phase, and the numbers that followed the
7.2727 ns ratio are derived from the measured clocks (``tb/README.rst``,
"Clocks and placed accesses"). In timed runs the outputs are sampled at the
output delay and the inputs driven at the input delay from the clock
arrival at the port registers (``latency-revision4.txt``).

Every figure below comes from a clean clone of 7de19a8 placed where the
locked limits could be compared, with ``build/`` a link to an empty folder,
on 2026-12-21. A clone of a79241a, before the bench's most called tasks
became static tasks of classes (see Build of the bench), gave the same log
lines in every run below and the same results, except where noted.

Runs at each core period
------------------------

``make REVISION=absc sim SIM_PERIOD_NS=P`` for revision 4 and ``make sim``
and ``make REVISION=ab sim`` at 7.2727 ns, in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Revision
     - 5.5 ns
     - 5.75 ns
     - 6.0 ns
     - 6.25 ns
     - 7.2727 ns
     - 8.0 ns
   * - base
     -
     -
     -
     -
     - 12 of 12
     -
   * - revision 2 (revision 3 has its RTL and bench)
     -
     -
     -
     -
     - 12 of 12
     -
   * - revision 4
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - take of a placed access (revision 4)
     - 20 cycles
     - 19
     - 19
     - 18
     - 16
     - 15
   * - ``pending``: late disarm and COEF write to the old set
     - two swaps (requests 66 cycles apart)
     - two swaps (63)
     - two swaps (60)
     - one swap (58)
     - one swap (50)
     - one swap (45)

At every period each run gives ``latency_cycles`` 60 or 66 (66 over all
runs) and the workload 4.000 cycles a carrier sample. At 6.25 ns the saturate
and rounding runs, which failed with the old bench, pass with every read and
clear taken on its cycle. At 7.2727 ns every run of revision 4 gives the same
verdict and the same ``FIGURE`` lines as the release 1.1 bench, apart from the
new ``clock_to_car_ns`` and ``clock_to_car_min_ns`` (0.000 in RTL), and every
channel the same latency. The number of samples counted on some channels
differs, because restarts and resets now fall in other cycles.

Below a core period of about 6.1 ns two register accesses cannot both be
taken in the 61 cycles before ``swap_pending`` clears, so the ``pending`` run
makes the late disarm and the late COEF write in two swaps there, each with
the checks of the combined case.

Function checks of the sign-off command
---------------------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``
on each revision's configuration. The lock check compared the locked limits
and passed in every run. Before: the same command on a clean clone of
d4983fa (release 1.1's bench).

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Before
   * - base
     - 12 of 12 pass
     - 100 %
     - 100 %
     - 28 of 30 (93.3 %), see below
     - 19 of 20
     - 100 %, 100 %, 29 of 30, 19 of 20
   * - revision 2
     - 12 of 12
     - 100 %
     - 100 %
     - 28 of 30
     - 19 of 20
     - the same
   * - revision 3
     - 12 of 12
     - 100 %
     - 100 %
     - 28 of 30
     - 19 of 20
     - the same
   * - revision 4
     - 12 of 12
     - 100 % of 742
     - 100 % of 342
     - 28 of 30
     - 19 of 20
     - the same

Each run ended SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed. Every mutant had the verdict it had before, except mutant 10 of the
base (the clock gate's test enable stuck at 1). Its proof of the clock gate's
test-pin rule took about 8.3 s where it finished, and was cut at 8.8 to
9.6 s where it did not. It finished in the run before and in one of the two
runs of the base on a79241a, which then set the mutant aside and drew mutant
30 in its place (caught by ``framing``), for 29 of 30. It did not finish in
the run of 7de19a8 above, run alone, nor in the other run of a79241a, which
left 28 of 30. The bench takes no part in that proof.

Build of the bench
------------------

The sign-off command's simulator copies a module's task or function into
every place that calls it. With the placement code called from so many
places, the C++ of revision 4's bench grew from 5.2 MB (release 1.1) to
13.2 MB at a79241a, its compile took about 5 minutes, and CI took 23.8
minutes. At 7de19a8 the most called tasks are static tasks of two classes,
compiled once, with no change of behaviour: the C++ is 3.1 MB, the bench
check of revision 4's function run took 168 s beside two other runs, and CI
(``.ci/run``, 13 steps, from a fresh clone with an empty HOME) passed in 13.1
minutes on 7de19a8.

Gate-level runs, pin checker and four-state run
-----------------------------------------------

``signoff run signoff/NAME.toml --only gatesim -j 4`` on each revision, with
the final netlists that the clone built: 24 of 24 items passed for the base
and revisions 2, 3 and 4 (every run on the synthesized and the final
netlist, from three random starts and from all ones). ``make sim-pins`` passed
all twelve runs with the macro pin checker for the base and revision 4, and
``make sim-xcheck`` passed for both.

Layouts and patches
-------------------

The ECO patches applied in order in the clone, and their RTL and design
description hunks are byte for byte those of release 1.1. ``make
REVISION=absc final`` built every revision from the committed files in 502
s. The synthesized and final netlists of the base, ECO A and revisions 2, 3
and 4 are byte for byte those of the ``make signoff`` run of release 1.1, and
the final DEFs have the same SHA-256 (0f5b68e8, a9632056, f9d3608d, 1436693e
and b4673595), so every released layout is unchanged.

Not run again: the sign-off command's layout, timing, power, DRC, LVS and
equivalence checks, the views, the scan shift and the floorplan targets,
because no netlist or layout changed.

The sign-off command runs the bench at the first clock's period alone. Its
own build of revision 4's bench, from the function check above, was also run
outside the command with ``+period_ns`` at 6.25, 5.5 and 8.0 ns and the
command files' other arguments: all twelve runs printed ``BENCH PASS`` and
no error at each period.
