Power of the compact derivative
===============================

Where the power goes
--------------------

The compact derivative's released layout (run compact-2, DEF sha256
ce7c6095...) draws 58.95 mW in the sign-off's power check: the locked bench's
workload run (``+test=workload +cases=tests/cases/revision2``, 7.2727 ns),
the typical corner and extracted parasitics. The figures below come from the
check's own run folder ``build/signoff/power-compact`` (the power check
alone, on the released layout), whose instance table is line for line that
of the release run compact-2. The project's own run of the same analysis splits the
activity at alignment, with the scripts of this record on top of 256a909::

    make -o build/newent_dmx_compact/source.mk REVISION=compact power-phases
    python3 scripts/power_breakdown.py signoff=build/signoff/power-compact/power/instances.tsv \
      whole=... before=... streaming=... --netlist build/newent_dmx_compact/final/newent_dmx.v --liberty ...

The ``-o`` keeps make from copying the revision's sources again, because the
bench and the ECO patches are newer than that copy; the target has no layout
prerequisites. The final netlist runs the workload test in the simulator
without delays, with the cells modelled from the typical Liberty
(``scripts/cell_models.py``). The run writes SAIF for the whole run and for
the run up to the ``clk_core`` edge at which the block takes its first frame
marker (``scripts/power_phase.sv``), and the streaming window is the
difference of the two (``scripts/saif_window.py``). OpenROAD
(``flow/power.tcl``) reads the final DEF, the typical SPEF of the views, the
functional constraints with propagated clocks and each SAIF, which annotates
every one of the 156,922 pins, and writes each window's power by category
and instance into ``build/newent_dmx_compact/power/``. The whole run took
4.6 minutes (simulation about 2, OpenROAD about 2).

.. list-table:: Compact derivative by window (mW, typical corner)
   :header-rows: 1

   * - Window
     - Time (ns)
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
   * - sign-off, whole run
     - 0 to 102,574
     - 10.05
     - 26.85
     - 9.84
     - 12.20
     - 58.95
   * - whole run
     - 0 to 102,575
     - 10.16
     - 26.62
     - 9.79
     - 12.14
     - 58.71
   * - before alignment
     - 0 to 48,675
     - 5.99
     - 10.02
     - 1.21
     - 0.12
     - 17.33
   * - streaming
     - 48,675 to 102,575
     - 13.93
     - 39.97
     - 17.51
     - 41.30
     - 112.71

The bench reports ``aligned in cycle 6693``, and the block takes the marker
at edge 6,694 (48,675.132 ns), so 47.5 % of the window lies before
alignment. Internal power is 44.88 mW of the whole run, switching 13.82 mW
and leakage 0.011 mW.

The whole-run figure matches the sign-off's to 0.40 % (58.71 against
58.95 mW). Both runs count the same activity: read as the sign-off reads it
(its own extraction, its copy of the macro Liberty, the ports driven and
loaded and no clock defined), the project's activity gives 58.949 mW. The
views' SPEF adds 0.22 mW of switching against the sign-off's
extraction (58.50 mW with an extraction in ``flow/power.tcl``). The sign-off
reads the macros with their ``A_DOUT`` and ``B_DOUT`` arcs made
combinational instead of ``rising_edge``, which adds 0.45 mW, mostly in the
capture registers, and the project's run reads the kit's Liberty unchanged.

The whole-run figure is not the time-weighted mean of the two windows, which
is 67.45 mW. A macro's internal power is given per clock edge under
conditions on ``MEN``, ``WEN`` and ``REN``, and the analysis takes each
condition's probability from the pins' duties as if the pins were
independent. Over the whole run an active coefficient macro has ``MEN`` and
``REN`` each high 53 % of the time, so a read is counted on 28 % of the edges
(1.48 mW against 5.20 mW while streaming). The macros count 12.14 mW in the
whole run and 21.8 mW time-weighted. A saving planned in one window must
therefore be checked by a whole-run analysis, which is the figure that the
limit judges. The static IR check at the workload also rests on the
whole-run activity, and streaming draws 1.9 times that power.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Sign-off
     - Whole run
     - Before alignment
     - Streaming
   * - ``u_e1``
     - 19.01
     - 18.92
     - 3.88
     - 37.96
   * - ``u_e2``
     - 15.36
     - 15.25
     - 2.32
     - 32.52
   * - ``u_e3``
     - 15.56
     - 15.48
     - 2.34
     - 32.89
   * - ``u_bist``
     - 3.10
     - 3.11
     - 2.94
     - 3.26
   * - ``u_regs``
     - 0.66
     - 0.67
     - 0.67
     - 0.68
   * - ``u_regport``
     - 0.15
     - 0.15
     - 0.15
     - 0.15
   * - ``u_capture``
     - 0.36
     - 0.36
     - 0.35
     - 0.38
   * - ``u_select``
     - 0.19
     - 0.19
     - 0.13
     - 0.25
   * - resets
     - 0.015
     - 0.015
     - 0.014
     - 0.015
   * - top (shared clock trunk, spare cells, ports)
     - 4.54
     - 4.57
     - 4.53
     - 4.61

.. list-table:: Power by kind of cell (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Sign-off
     - Whole run
     - Before alignment
     - Streaming
   * - clock buffers
     - 1,022
     - 10.03
     - 10.14
     - 5.97
     - 13.90
   * - clock gates
     - 5
     - 0.018
     - 0.019
     - 0.010
     - 0.026
   * - flops
     - 5,483
     - 26.85
     - 26.62
     - 10.02
     - 39.97
   * - hold buffers
     - 1,555
     - 0.117
     - 0.118
     - 0.027
     - 0.200
   * - lane arithmetic
     - 14,820
     - 5.07
     - 5.12
     - 0.003
     - 9.73
   * - transforms
     - 5,549
     - 2.05
     - 2.08
     - 0.93
     - 3.11
   * - register file
     - 2,936
     - 0.005
     - 0.005
     - 0.010
     - 0.000
   * - BIST
     - 1,392
     - 0.154
     - 0.153
     - 0.001
     - 0.291
   * - macros
     - 12
     - 12.20
     - 12.14
     - 0.12
     - 41.30
   * - other (fill, ties, engine control, rescale, selector)
     - 95,079
     - 2.45
     - 2.32
     - 0.24
     - 4.19

Registers, clock gates and macros carry their unit in their names. A
combinational cell with a flat name belongs to the block of the registers,
macro pins or ports that its output cone reaches through other flat cells,
else to the one unit of them, else to the block or unit that drives it,
else to top. By that rule 31,917 cells belong to one block by their loads,
3,920 to one unit, 1,509 (4.7 mW, most of it the shared clock trunk) to
their drivers and 219 (7 uW) to top as shared logic. Clock buffers are the
combinational cells between a clock port and the registers, macros and
clock gates, and the script's categories then equal the sign-off's to the
microwatt. An idle flop costs about 5.9 uW (the BIST's 48-bit banks, 0.284 mW
in every window).

.. list-table:: The 20 flop banks with the most power in the sign-off's run (mW)
   :header-rows: 1

   * - Bank
     - Flops
     - Sign-off
     - Before alignment
     - Streaming
   * - ``u_e1.u_idft.ring``
     - 288
     - 1.487
     - 0.000
     - 2.649
   * - ``u_e2.g_lane[*].u_lane.acc_q``
     - 92
     - 0.477
     - 0.000
     - 0.854
   * - ``u_e2.g_lane[*].u_lane.acc_i``
     - 92
     - 0.469
     - 0.000
     - 0.838
   * - ``u_e3.g_lane[*].u_lane.acc_i``
     - 92
     - 0.458
     - 0.000
     - 0.815
   * - ``u_e3.g_lane[*].u_lane.acc_q``
     - 92
     - 0.455
     - 0.000
     - 0.810
   * - ``u_e1.g_lane[*].u_lane.acc_i``
     - 84
     - 0.440
     - 0.000
     - 0.788
   * - ``u_e1.g_lane[*].u_lane.acc_q``
     - 84
     - 0.437
     - 0.000
     - 0.782
   * - ``u_e1.g_lane[*].u_lane.product_i``
     - 80
     - 0.437
     - 0.001
     - 0.774
   * - ``u_e1.g_lane[*].u_lane.product_q``
     - 80
     - 0.431
     - 0.000
     - 0.765
   * - ``u_e2.g_lane[*].u_lane.product_q``
     - 80
     - 0.428
     - 0.001
     - 0.761
   * - ``u_e2.g_lane[*].u_lane.product_i``
     - 80
     - 0.427
     - 0.001
     - 0.758
   * - ``u_e3.g_lane[*].u_lane.product_q``
     - 80
     - 0.420
     - 0.000
     - 0.746
   * - ``u_e3.g_lane[*].u_lane.product_i``
     - 80
     - 0.419
     - 0.000
     - 0.744
   * - spare flops
     - 67
     - 0.416
     - 0.397
     - 0.433
   * - ``u_e1.coef0_q``
     - 48
     - 0.385
     - 0.284
     - 0.402
   * - ``u_e2.coef0_q``
     - 48
     - 0.381
     - 0.283
     - 0.400
   * - ``u_e3.coef0_q``
     - 48
     - 0.379
     - 0.284
     - 0.396
   * - ``u_e1.g_lane[*].u_lane.low_q``
     - 60
     - 0.329
     - 0.000
     - 0.583
   * - ``u_e1.g_lane[*].u_lane.low_i``
     - 60
     - 0.329
     - 0.000
     - 0.583
   * - ``u_e2.g_lane[*].u_lane.low_q``
     - 60
     - 0.319
     - 0.000
     - 0.568

The lanes of an engine are summed in one bank (``g_lane[*]``). Every bank,
unit and kind of each window is in ``build/newent_dmx_compact/power/breakdown.txt``.

The same run on revision 4 and the speed grade (their build folders hold no
views, so ``flow/power.tcl`` extracts their typical parasitics with the
kit's rules, as the sign-off does; on the compact derivative that extraction
gives 58.50 mW):

.. list-table:: Released parts by window (mW)
   :header-rows: 1

   * - Part, window
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
     - Sign-off, released
   * - revision 4, whole run
     - 9.84
     - 26.81
     - 9.82
     - 12.14
     - 58.60
     - 59.06
   * - revision 4, before alignment (47.5 %)
     - 5.82
     - 10.00
     - 1.20
     - 0.12
     - 17.14
     -
   * - revision 4, streaming
     - 13.47
     - 40.33
     - 17.57
     - 41.30
     - 112.67
     -
   * - grade F160 (6.25 ns), whole run
     - 12.02
     - 30.79
     - 10.31
     - 12.28
     - 65.39
     - 65.73
   * - grade F160, before alignment (51.2 %)
     - 7.15
     - 12.16
     - 0.67
     - 0.11
     - 20.09
     -
   * - grade F160, streaming
     - 17.12
     - 48.60
     - 20.38
     - 48.06
     - 134.15
     -

Revision 4 takes its first marker at the same edge as the derivative. The
grade takes it at edge 7,788 (48,671.875 ns of 95,134 ns), because the
register accesses before it keep their time on the 40 ns register clock.
Glitch power is left out, as in the sign-off, because the activity comes from
a run without delays.

The budget before any RTL change
--------------------------------

The candidates of the plan are the banks whose readers sample them in few
cycles, or that stay idle for long stretches. Each bank's enable is derived
from revision 4's assignments and its readers' cycles (specification,
Low-power derivative). A probe bound into revision 4's RTL
(``lowpower/budget_probe.sv``) counts, in the same workload run, the cycles
in which each enable would be high, before alignment and while streaming,
and the register count of each bank comes from the derivative's synthesized
netlist (``scripts/gated_banks.py``)::

    make power-budget

A register clocked in every cycle with its data at rest draws 5.9 uW here
(every 48-bit BIST bank reads 0.284 mW in each window above), twice the
plan's estimate of the clock pin alone, because the cell's internal power on
the clock pin is most of it. The saving of a bank in a phase is its registers
times 5.9 uW times the share of the phase's cycles in which revision 4
clocked it and the derivative does not; for E2's and E3's datapath banks
revision 4 clocked them only while ``datapath_on`` was high, and E1's only
while ``running`` was high. Macro reads, the clock tree, the hold buffers,
the gates themselves and the load multiplexers count as zero. Sizing is
budgeted separately.

.. list-table:: Planned saving by group (mW, whole run at the workload)
   :header-rows: 1

   * - Group
     - Registers
     - Before alignment
     - Streaming
     - Whole run
   * - E1: coefficient write staging, captures, history address, branch sum and chains, rescale
     - 592
     - 1.69
     - 2.22
     - 1.97
   * - E2: samples, history write staging, addresses, coefficient staging, context, captures,
       butterflies, bins, serializer, rescale
     - 649
     - 1.69
     - 2.43
     - 2.08
   * - E3: as E2
     - 641
     - 1.64
     - 2.40
     - 2.04
   * - BIST: port staging, band registers, read select and read return
     - 394
     - 2.33
     - 2.33
     - 2.33
   * - capture port registers, register file's coefficient port and response, request bundle
     - 98
     - 0.36
     - 0.44
     - 0.40
   * - total
     - 2,374
     - 7.70
     - 9.81
     - 8.81

The plan needs 7.1 mW (58.9 to 51.8 mW), so the budget holds 1.7 mW in hand
before sizing. The densest plan is the workload's own: every engine reads its
macros in 99 to 100 % of the streaming cycles, so the history and active
coefficient captures and the addresses save only before alignment, and the
standby set's captures (set 1 is never read in this run, as in any run with
one active set) save in both phases. E2's and E3's transform stages load once
a vector (one cycle in six), the serializer and rescale twice. The per-bank
table is ``build/power-budget/budget.txt``; its sums by group are above.

What else was looked at: the lanes (1,728 registers, 9 mW) load in every
cycle in which their engine runs and already stop with it; E1's transform
ring (288 registers) works in every cycle; the plans and scales are already
gated; E1's coefficient addresses (16 registers, 45 uW planned) stay as in
revision 4, because their enable would draw E1's read sequencer across the
middle stack; the output selector and ``car_*`` registers are not gated, so
that no gate stands on a path to the ports.

Every released part, and the low-power derivative
-------------------------------------------------

The same target on the base's, revision 2's and revision 3's released
layouts (their DEFs are release 1.2's, ``runs/rebuild-1.3.txt``), with their
own extraction as for revision 4, and on the low-power derivative's final
layout (commit 40a3481, DEF sha256 a06bc29d..., the views' SPEF)::

    make REVISION=base power-phases
    make -o build/newent_dmx_ab/source.mk REVISION=ab power-phases
    make -o build/newent_dmx_abs/source.mk REVISION=abs power-phases
    make -o build/newent_dmx_lp/source.mk REVISION=lp power-phases

.. list-table:: Whole run, before alignment and streaming (mW, project's run)
   :header-rows: 1

   * - Part
     - Whole run
     - Before alignment
     - Streaming
     - Sign-off, whole run
   * - base
     - 57.73
     - 16.55
     - 111.51
     - 58.2 (route-6)
   * - revision 2
     - 58.14
     - 16.59
     - 111.96
     - 58.6 (revision2-1)
   * - revision 3
     - 58.72
     - 17.14
     - 112.57
     - 59.2 (release-abs)
   * - low-power derivative
     - 47.41
     - 7.78
     - 99.86
     - 47.51 (record-lp)

Every run aligned at the same edge, 6,694, and the bench passed in each.
