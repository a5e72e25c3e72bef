Design review
=============

The architecture plan was reviewed against the requirements before design
work began, by readers who had no part in it, each hunting one kind of fault
with a concrete failing case (DR-1 to DR-12). The specification and interface
specification that turned the plan into exact rules were reviewed the same
way once written (DR-13 to DR-26), and again after the first full layout
(DR-27 to DR-29). The review of revision 2, with its rounding change and
saturation flags, found DR-30 to DR-37. The plan of revisions 3 and 4 (spare
cells, then the shift's clip in SATURATION as a metal-only change) was
reviewed before its work began (DR-38 to DR-42), and the interface
specification of revision 4 once written (DR-43 to DR-50). The plan of the
speed grade F160 and its draft limits were reviewed before its work began
(S1 to S4, four serious faults and one group of minor ones), and the plan of
the compact derivative likewise (C1 to C5), and the plan of the low-power
derivative (P1 to P8, seven serious faults and one minor). The table keeps each finding, the fix
that the plan and the specifications carry, and the testbench run or layout
run that covers it. Runs named ``test=...`` are runs of the top-level
testbench, and runs of the revision 2 testbench are named by what they check.
Records under ``runs/`` are layout and synthesis runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A swap in one cycle let E1's vector in flight read coefficients of
       both sets, and about 25 old-frame samples left under the new plan.
     - serious
     - A set tag travels with every sample; each vector uses the set of its
       newest sample and the selector the plan of each sample's tag
       (specification, Sets and swap).
     - ``test=swap``
   * - DR-2
     - Without the odd-vector rotation a tone at the centre of an odd bin
       alternates in sign (+A, -A, +A).
     - serious
     - Branch p feeds transform input (p + M/2) mod M on odd vectors; the
       reference model is the plain channelizer (specification, Reference
       channelizer).
     - ``test=tones``, every run's bit-exact comparison
   * - DR-3
     - BIST_EN changed under live accesses, which the macros forbid and the
       timing views cannot show.
     - serious
     - ``bist_en`` is a mode; functional enables are held low from one cycle
       before BIST_EN rises to one cycle after it falls; BIST is destructive
       and the schedule restarts.
     - ``test=bist``, assertions in both memory wrappers
   * - DR-4
     - A reset of one domain cleared the request bundle or the response while
       the other domain sampled it.
     - serious
     - Bundle and response registers have no reset, each domain sees the
       other's reset through a synchronized bit, and a cut transfer completes
       once or not at all as the interface specification states.
     - ``test=reset_core``, ``test=reset_reg``
   * - DR-5
     - Writes after an arm went into the pending set, a swap was invisible to
       software, and a 42-channel plan asserted ``car_valid`` 72 times a round.
     - serious
     - ``swap_pending``, refused and flagged standby writes, a disarm, and an
       arm refused above 18 channel samples a round.
     - ``test=pending``
   * - DR-6
     - With leaves of 8 sinks the frozen clock tree had no slot for the
       revision's three new flops.
     - serious
     - Every ``clk_core`` leaf holds at most 7 sinks, and a script lists the
       free slots beside each rescale unit after the tree is built.
     - the clock-tree stage's leaf-slot report, first routed run (route-1)
   * - DR-7
     - Five lanes lacked a coefficient and sample feed, and three lanes did
       not divide an E2 or E3 vector.
     - serious
     - The lane count is set from the first synthesis; the five-lane feed is
       built only if that count calls for it.
     - first synthesis record in ``runs/``
   * - DR-8
     - Latency differs by channel, so a single largest figure hides a drifting
       channel.
     - minor
     - A 42-entry latency table, checked on every carrier sample
       (interface specification, Carriers).
     - every run
   * - DR-9
     - The fixed interleave asserts ``car_valid`` in consecutive cycles, which
       a peak reading of one sample in four cycles forbids.
     - minor
     - The rate is an average over the round; the interface specification
       allows consecutive cycles, at most 18 a round.
     - ``test=workload`` (``cycles_per_carrier_sample``)
   * - DR-10
     - A 3:2:2 tree has no node for a 3Rs carrier.
     - minor
     - Legal plans hold Rs, 2Rs and 4Rs carriers only.
     - ``test=pending`` (refused plan), ``test=random``
   * - DR-11
     - Port budgets left out the 3% setup uncertainty.
     - minor
     - Budgets corrected to 4.15, 3.45, 3.75 and 20.8 ns.
     - placement timing in ``runs/``, sign-off
   * - DR-12
     - Flop and hold-cell counts were low.
     - minor
     - Estimates raised; the BIST input stage is shared by each band.
     - first synthesis record in ``runs/``
   * - DR-13
     - Plans written while the schedule is stopped never met the density
       check: a 42-channel active plan made ``car_valid`` high in all 72
       cycles of a round after alignment.
     - serious
     - An aligning marker is ignored, and ``plan_refused`` set, while the
       active set's DENSITY is over 18.
     - ``test=pending``
   * - DR-14
     - A COEF write taken in the cycle of the aligning marker reached E1's
       coefficient macro in the cycle of its first read and was lost without a
       flag; writes taken at the edges of ``bist_en`` met the macros in
       cycles that the datasheet forbids.
     - serious
     - The marker is ignored while a COEF write is on its way to a macro;
       COEF writes whose take falls in the BIST window are refused and set
       ``write_refused``.
     - ``test=pending``, ``test=bist``
   * - DR-15
     - A swap pending when BIST began stayed pending after it, so every
       later arm and standby write was refused until a core reset.
     - serious
     - BIST and the restart command cancel a swap and keep ``active_set``.
     - ``test=bist``
   * - DR-16
     - A row of the table of requests that meet was indented wrongly, so the
       whole table was lost from the built document.
     - minor
     - Row fixed; the documents are parsed without a warning.
     - document build
   * - DR-17
     - Flags were said to rise only while the schedule runs, which
       contradicted ``arm_refused`` and ``write_refused`` while stopped.
     - minor
     - The rule is limited to the three sample flags.
     - ``test=framing``, ``test=pending``
   * - DR-18
     - ``car_valid`` during BIST was stated two ways.
     - minor
     - One rule: low from the second cycle after ``bist_en`` rises.
     - ``test=bist``
   * - DR-19
     - The end of ``swap_pending`` had two values (cycle 61 or 63 after the
       marker).
     - minor
     - Low from cycle 63 after the marker, stated once.
     - ``test=swap``
   * - DR-20
     - The frequency shift is a second rounding and saturation point, which
       the wordlength section denied.
     - minor
     - Stated as such; the shift keeps round half up, as the later rounding
       change concerns the rescales.
     - model, every run
   * - DR-21
     - With the default h1 the five newest taps are zero, so "the newest
       contributing sample" would move every latency by 30 cycles.
     - minor
     - Latency is counted from the window's tap-0 sample.
     - every run
   * - DR-22
     - A minimum-width core reset right after the acknowledge was captured
       seemed to let the core take the request again.
     - minor
     - The register domain withdraws the request within 80 ns of the
       capture, inside the 120 ns minimum reset; stated. Replaced by the fix
       of DR-29, which needs no minimum width.
     - ``test=reset_core``
   * - DR-23
     - After the upstream frame timing moved, only a reset or BIST could
       realign, and both lose configuration.
     - minor
     - A restart command stops the schedule, zeroes the histories and waits
       for a new marker, keeping plans, scales and coefficients.
     - ``test=framing``
   * - DR-24
     - "``clk_core`` faster than ``clk_reg`` in both modes" is false in the
       shift mode.
     - minor
     - Limited to the functional mode.
     - none needed
   * - DR-25
     - The die height did not follow from the core and the stated margin.
     - minor
     - Margins stated as laid out (11.5 um north and south).
     - first placement record (place-2)
   * - DR-26
     - No clipped value in 23,872 was read as a probability of 4e-5.
     - minor
     - Bound corrected to 1.3e-4 at 95 % confidence.
     - model histograms
   * - DR-27
     - ``rst_core_n`` asserted in mid-traffic cleared the address and enable
       flops of the coefficient macros at once, between clock edges, inside
       a macro's setup or hold window. Stored words could be disturbed while
       timing analysis and RTL simulation showed nothing, and the
       specification said that the coefficients survive a core reset.
     - serious
     - Flops at macro pins, and the coefficient write from its take to the
       macro, have no asynchronous reset; a write in flight takes its
       macro's address and blocks its read (specification, Memories).
     - ``make sim-pins`` (every bench run with a checker on each macro's
       pins; ``test=reset_core`` and ``test=registers`` failed it before
       the fix)
   * - DR-28
     - BIST destroyed both coefficient sets, but the block aligned on the
       next marker after BIST with its plans kept, so ``car_valid`` marked
       carriers computed from BIST patterns before software could reload
       (about 120 register writes against 262 cycles to ready).
     - serious
     - The block stays halted after BIST (STATUS ``halted``) until a
       restart command taken after BIST; COEF writes are refused and flagged
       from ``bist_en`` rising until one cycle after it falls.
     - ``test=bist``
   * - DR-29
     - A core reset of one ``clk_core`` cycle, between the register
       domain's capture of the acknowledge and the withdrawal of its
       request, let the core take the finished request a second time after
       the reset.
     - minor
     - The core's reset status stays low until the core has seen the
       request low, the core takes nothing before then, and the register
       domain withdraws an unacknowledged request while the status is low
       (specification, Clocks, resets and modes).
     - ``test=reset_core``, ``test=reset_reg``
   * - DR-30
     - In the model's second scenario (carriers 1 and 4 at 4Rs, 26 at Rs),
       a legal plan, at the default scale and 32 LSB rms, E2 channel 9
       saturates 361 of 24,000 samples with at most 411 samples (about
       108 us) between saturations. E3 channels 23, 24, 35 and 36 saturate
       1,471 to 1,668 of 12,000 each, at most 64 samples (about 34 us)
       apart. No carrier is clipped, yet bits 1 and 2 are set again within
       about 0.1 ms of every clear.
     - serious
     - None in revision 2. Counting only the samples that feed a marked
       carrier needs each sample's channel and its descendants looked up in
       the plan of its set, far beyond the change's three flops and about
       30 gates. The interface specification (Saturation flags) states that
       bit 1 carries information only in plans that mark no E1 channel and
       bit 2 only in plans that mark no E1 or E2 channel, and that a set
       flag does not mean a clipped carrier.
     - ``python3 implementation_loss.py`` in ``model/`` (E2 and E3 counts),
       ``test=saturate`` of revision 2 (its flag
       tests)
   * - DR-31
     - The shift was said to clip only E1 outputs, under f1. Ahead of E3 it
       clips E2 outputs, under f2: output 291 of E2 channel 9 in the second
       scenario, (125, 79) at m mod 8 = 3, gives a - b = -204, rounded to
       -144 and clipped to -128. An E1 output of (100, 100) at m mod 8 = 1
       gives (0, 141), clipped to (0, 127) with all flags clear.
     - minor
     - Both specifications say E1 or E2 outputs, under f1 or f2, and the
       interface specification gives the bound (I - Q or I + Q of 181 or
       more in magnitude), so a carrier can be clipped while SATURATION
       reads 0. The shift still sets no flag, because a further flag lies
       outside the change's budget and the change names only the three
       rescales.
     - ``python3 check_model.py`` (the shift over every pair in -127 to
       127), ``test=rounding`` and ``test=saturate``
       of revision 2
   * - DR-32
     - The prototype filter figures (no clipped value at any rescale in the
       second scenario, 3 in 574,464 at E2 in the first) contradicted
       Implementation loss (361 E2 and 6,285 E3 saturations in the second,
       4 at E2 in the first under revision 2).
     - minor
     - Both counting rules stated. The histograms count the carriers and the
       channels that feed them from output 64 under the base rule, and the
       flags count every channel from the first output under the rule of
       revision 2 (specification, Prototype filters and Implementation
       loss).
     - ``python3 histograms.py`` and ``python3 implementation_loss.py`` in
       ``model/``
   * - DR-33
     - The saturation counts included the first 64 outputs of each channel,
       which the error figures of the same run leave out, without saying
       so. Without them the second scenario gives 360 and 6,254.
     - minor
     - The counts are stated as all outputs, as the flags see them.
     - specification, Implementation loss
   * - DR-34
     - The error rms (0.7586 and 0.4581 LSB) was that of the complex error,
       sqrt(mean(eI^2 + eQ^2)), while the signal levels are per component,
       so the error-to-signal ratio could not be recomputed.
     - minor
     - The column gives the rms per component (0.536 and 0.324 LSB) beside
       the signal rms of 37.5 and 47.5 LSB.
     - ``python3 implementation_loss.py`` in ``model/``
   * - DR-35
     - The implementation loss was given as an error-to-signal ratio only,
       with no loss at an operating point.
     - minor
     - 10 log10(1 + r Es/N0) at Es/N0 = 10 dB gives 0.009 and 0.002 dB at
       32 LSB rms input and the default scale. No budget is approved.
     - specification, Implementation loss
   * - DR-36
     - The rule that a flag set in the take cycle of its clearing write
       stays set was stated twice in the interface specification.
     - minor
     - One row, for FLAGS and SATURATION (Where requests meet).
     - ``test=saturate`` of revision 2 (its flag
       tests)
   * - DR-37
     - The Revision 2 section said nothing about scan for the three flag
       flops.
     - minor
     - Each flag flop joins the ``clk_core`` chain of the nearest scan
       flop, ahead of it. In the layout the E1 flag joins chain 2, which
       grows to 761 flops, and the E2 and E3 flags join chain 5, which grows
       to 762. The ECO stage traces the revision's chain lists
       into ``eco/newent_dmx.chains`` of its build folder, and the scan
       shift simulation flushes them.
     - scan shift simulation of revision 2 on the ECO stage's chain lists
   * - DR-38
     - A flag set from the shift's plain clip would be set on the partial
       sums between strobes, while halted against the rule that no flag is
       set while halted, and would read X after a core reset in the
       four-state run, because the shift's output register loads every
       cycle and is never reset.
     - serious
     - A shift clip counts only in the cycle in which the engine writes that
       sample to its history while running, never in the sweep, through a
       new register with an asynchronous reset (the interface specification,
       Saturation flags).
     - ``test=rounding`` of revision 4 (clipping pairs held through a
       restart and through BIST, reads in the sweep), ``test=saturate``
       (clips around a clear), ``test=workload`` in four states (SATURATION
       read right after the core reset)
   * - DR-39
     - In the second scenario a channel 1 sample of (100, 100) at m mod 8 =
       1 leaves ``car_*`` unclipped and enters E2 as (0, 127). Charged to
       bit 0, the clip would set the E1 flag though no carrier was clipped.
     - serious
     - A shift clip sets the flag of the engine that contains the shift: bit
       1 ahead of E2, bit 2 ahead of E3.
     - ``test=saturate`` of revision 4 (case ``shift_e2``, bit 1 alone),
       ``test=rounding`` (case ``shift_e3``, bit 2 alone), the model's own
       check
   * - DR-40
     - Revision 2's worst path ends at ``u_e2.saturated`` at +0.129 ns. A
       metal-only change cannot resize the flag's input gate, and a spare
       OR2 in series with its detour turns the slack negative.
     - serious
     - Revision 3 brings every path into the three flags to at least
       +0.30 ns, and ECO C enters each flag through the inputs of its hold
       gate, off the critical input.
     - sign-off timing of revisions 3 and 4 (runs revision3-1,
       revision4-1, release-abs and release-absc)
   * - DR-41
     - A spare scan flop with its clock, data and scan pins tied is on no
       chain, against full scan, and clocking it later adds a sink that the
       frozen clock tree counts, on leaves already at the kit's fanout
       limit.
     - serious
     - Each spare flop sits on an ungated ``clk_core`` leaf with a free
       slot, in the chain of its nearest scan flop, with scan enable from
       ``scan_en``, the flags' core reset and its data tied low, and is
       listed under revision 3's frozen exceptions.
     - scan shift simulation of revision 3 through every chain, revision
       3's frozen and electrical checks
   * - DR-42
     - A spare input allows about 180 um of wire on one layer under the
       kit's cumulative antenna ratio, and a metal-only change cannot add the
       diodes that the router's repair inserts.
     - serious
     - Spare diodes in every cluster, no cell farther than 150 um from a
       cluster, and the antenna check inside the change's stage, which ties
       a free spare diode to a net that breaks the rule.
     - revision 4's antenna check and its frozen ``base_layers`` check
   * - DR-43
     - The revision 4 RTL came without a testbench change: the bench still
       expected ID 0x4E440002, and no case made a shift clip.
     - serious
     - The ECO's patch carries the testbench hunks, and the case writer
       gives each case's shift clips and six cases for them.
     - the twelve runs of revision 4
   * - DR-44
     - The specification named two revisions only: its table of rounding
       rules by ID had no row for 0x4E440003, and no section placed the new
       flops or spare cells.
     - serious
     - Rows for revisions 3 and 4 in the Rescale table, and the Revision 3
       and Revision 4 sections of the specification.
     - specification, Rescale, Revision 3 and Revision 4
   * - DR-45
     - In revision 4 an E2 output of (0, -141) clips ahead of E3 and sets
       bit 2 with no E3 sample saturated, while the text said that a set flag
       means a saturated sample of the stage.
     - minor
     - The text gives both causes of bits 1 and 2 and the fields behind
       them, and that software cannot tell them apart.
     - interface specification, Saturation flags; ``test=rounding`` of
       revision 4 (case ``shift_e3``)
   * - DR-46
     - A table row covered a rescale saturation and a shift clip of one
       engine in one cycle, which cannot happen: the two set bit 1 at the
       end of cycles congruent to 0 and 2 modulo 3, and bit 2 at 1 and 0.
     - minor
     - The row is replaced by that statement.
     - interface specification, Saturation flags
   * - DR-47
     - The rule for a set in the take cycle of a clearing write was stated
       twice again, which DR-36 had merged, and the core reset row suggested
       that a clip whose write the reset does not cut might survive.
     - minor
     - One general row, with the shift clip named in it, and the extra
       sentence removed.
     - ``test=saturate`` and ``test=rounding`` of revision 4 (clears taken
       -1, 0 and +1 cycles from the last clip)
   * - DR-48
     - "Software tells the revisions apart by the ID register" is false for
       revisions 2 and 3, and their scan chains differ in length.
     - minor
     - The ID tells the functions apart; each revision's chains are those of
       its own layout.
     - ``test=registers`` of revision 4 (ID), scan shift simulations of
       revisions 3 and 4 on their own chain lists
   * - DR-49
     - The text said that the plan cannot mark the channels below a 4Rs
       carrier, but the hardware does not check overlap.
     - minor
     - "which a legal plan does not mark (the hardware does not check
       overlap)".
     - interface specification, Saturation flags
   * - DR-50
     - The requirements ask for two functional ECOs and the release of the
       base and the revision with both, while revisions 3 and 4 add a third
       change.
     - minor
     - The base and revision 2 stay as released, rebuilt and signed off on
       their own; revisions 3 and 4 are a later release beside them.
     - ``make signoff``, one run per revision
   * - S1
     - Revision 4's testbench could not judge the grade: it placed register
       accesses by the ratio of the clocks at 7.2727 ns (11 core cycles to
       two ``clk_reg`` periods), so at 6.25 ns placed restarts and reads
       waited forever or landed off (2 to 12 cycles in the runs of release
       1.1's testbench).
     - serious
     - Release 1.1.1: the testbench places accesses from the measured
       relation of the clocks, every revision passes at 7.2727 ns, and the
       old testbench is shown failing at 6.25 ns. The testbench, its cases
       and the ECO patches were then locked.
     - the twelve runs of revision 4's testbench at 5.5 to 8.0 ns
       (``runs/bench-periods-1.1.1.rst``), and on the grade's RTL and
       netlists at 6.25 ns in its sign-off
   * - S2
     - Nothing held the drop-in pins: the floorplan derived the pin regions
       from the band split that the grade may move, and the limits hold only
       the die area.
     - serious
     - The grade's floorplan creates every pin at its place and layer in
       revision 4's final DEF, and its configuration freezes outline,
       ports, pins and pin order against that DEF.
     - the frozen check of the grade's sign-off
   * - S3
     - The reset and crossing bounds follow the core period, so the chip's
       share of the reset path shrinks unannounced.
     - serious
     - The integration notes give the grade's reset budget (5.18 ns for the
       chip, measured, against 6.17 ns) and crossing bound (6.25 ns) as
       differences from revision 4.
     - the grade's sign-off timing, and the integration notes, Speed grade
       F160
   * - S4
     - The budget table started from the base, not from revision 4's worst
       checks (a spare flop's recovery and the E2 flag, both from cells
       added to a routed layout).
     - serious
     - The spare cells are placed before the reset buffering and the clock
       tree, the flags are synthesized with the rest, and the table starts
       from revision 4.
     - the first placement record (``runs/f160-first.rst``) and the
       grade's sign-off
   * - S-minor
     - The timed latency run sampled ``car_*`` at the falling edge, 3.125 ns
       after the clock pin, too close to the slow corner's clock to output;
       the ID was not stated; retimed registers defeat register matching.
     - minor
     - The latency run samples at the output delay from the clock arrival
       and records the clock-to-``car_*`` time, the ID stays 0x4E440003 as a
       stated decision, and retimed registers are listed under
       ``[[retimed]]`` (none in the grade).
     - ``make REVISION=f160 sim-latency`` at the slow and fast corners;
       interface specification, Speed grades
   * - C1
     - The crossing bar was set on raw tracks (about 440 a layer beside the
       stack), where the route stage's reserves (0.65 on Metal2, 0.15 on
       Metal4) and the TopMetal1 via stacks leave the router about 470 in
       all, so a crossing that passed the bar would overflow.
     - serious
     - The bar is 80 % of each channel's usable tracks, after the via stacks
       and the router's reserve, buffers included; the count is made by
       group and channel on revision 4's layout and on the derivative's own
       global routes.
     - ``scripts/crossing_count.py``, ``runs/crossing-revision4.rst``,
       ``runs/compact-first.rst``, ``runs/compact-trials.rst``
   * - C2
     - Band N lost 22 % of its rows with the base's band split, so band N's
       cells would spill into band S and the channels, and a count taken on
       revision 4's layout contains none of those crossings.
     - serious
     - Band N keeps 486.73 um and band S takes 168.50 um; the density target
       is 0.55, and the count is measured on the derivative's first global
       route (806 nets, lanes spilled into band S), then held by band
       regions.
     - ``runs/compact-first.rst`` (density by band, failing endpoints,
       crossing), ``runs/compact-trials.rst``
   * - C3
     - The two 252-bit output plans from the register file to the output
       selector were not counted.
     - serious
     - Plans and scales are a group of the count, and both plans stand in
       band N with the selector and the register port (3 plan nets cross).
     - the crossing count of ``runs/compact-first.rst`` and ``compact-2.rst``
   * - C4
     - The north pins did not fit the channel that the flow derived, copying
       revision 4's pins put ``car_*`` and ``reg_*`` outside the die, and
       placing by wire length reorders every edge.
     - serious
     - A pin step reads each edge's order and layers from revision 4's final
       DEF and lays each group out at 0.96 um (Metal4) or 0.84 um (Metal3),
       centred in its span; the outer columns at the core's edges give the
       north pins 115.27 um between the halos.
     - the frozen check (ports, pin order) of the derivative's sign-off, and
       the pin table of the integration notes
   * - C5
     - The stated core (311 rows, ratio 2.024) failed the floorplan check's
       2:1 tolerance, and its 55 % starting utilization the base's 46 %
       target.
     - minor
     - 312 rows (ratio 2.02); the floorplan check takes ``--targets
       compact`` (55 +- 1 %), reports density by band, and still fails the
       base's layout with the derivative's targets and the derivative's with
       the base's.
     - ``make REVISION=compact check-floorplan``
       (``runs/floorplan-check-compact.txt``)
   * - P1
     - The planned candidates (banks that revision 4 already held, macro
       reads, the tree, hold buffers) gave about 3 to 5 mW against the
       7.1 mW needed.
     - serious
     - Banks are chosen by the cycles in which their value is read: the
       banks loaded in every cycle but read in few, the idle banks and the
       macro captures, enabled from the registered access, join them; the
       budget by bank and phase came before any change, with macro reads,
       tree and hold buffers at zero.
     - the breakdown and budget of ``runs/power-compact.rst`` (8.81 mW
       planned), and the sign-off's power check on each routed trial
       (``runs/lowpower-trials.rst``): 47.51 mW, the registers 8.90 mW and
       the trees 2.42 mW below the compact derivative's
   * - P2
     - About 47 % of the workload run lies before alignment, and the notes
       called the whole-run figure sustained.
     - serious
     - The project's own run of the same analysis splits the activity at
       the first marker; every bank is budgeted by phase; the target stays
       the whole-run figure; the streaming power of every released part is
       in the integration notes.
     - ``make power-phases`` on each released layout and the derivative
       (``runs/power-compact.rst``, integration notes, Power)
   * - P3
     - Gating the BIST's registers on its mode loses the read taken in the
       last cycle before ``bist_en`` falls, which shows on ``bist_rdata``
       six cycles later.
     - serious
     - The read return is enabled from its own pipeline (``read_pipe``,
       ``sel_pipe``) and the staging from ``access_open`` one cycle ahead;
       the lockstep adds accesses in each of the last six cycles before
       ``bist_en`` falls, in the first after it rises, and a core reset in
       the drain.
     - ``make REVISION=lp sim-lockstep`` (those episodes counted in each
       seed, ``runs/lockstep-lp.txt``), and the planted fault that reads the
       return on ``func_hold``, which it catches
   * - P4
     - A gate in place of the hold multiplexer makes ``scan_en`` visible at
       the ports.
     - serious
     - Every bank keeps its load condition in the RTL and gets a gate on the
       same enable.
     - the lockstep's scan episodes on the new RTL (217 runs of ``scan_en``
       in traffic in seed 1)
   * - P5
     - Enables built from the stated rates miss loads of the serializer
       (bin 1 at step 17), the history write staging (the sweep) and the
       capture (an alignment in any of six phases).
     - serious
     - Every enable is derived from all of revision 4's assignments to its
       bank and listed in the specification with its readers; the lockstep
       adds a restart in traffic, the first marker at each phase and
       carriers on odd bins.
     - the specification's bank table, the lockstep's episodes and bank
       compares, and the locked bench's twelve runs on both steps
   * - P6
     - A register compare rejects every bank that revision 4 loads in every
       cycle, since the gated bank holds where revision 4's moves.
     - serious
     - Two steps: the load conditions, proved by each unit's outputs in
       their readers' cycles and by the lockstep, then the gates, proved
       register for register with the gate modelled as an enable.
     - ``runs/lowpower-proofs.rst`` and ``runs/lockstep-lp.txt``
   * - P7
     - A tree with a separate band S tap left 1.56 ns between registers in
       the compact derivative's trials, and a root in the E1/E2 channel
       would break that channel's bar.
     - serious
     - One tree whose band S branch runs through the E2/E3 channel in the
       builder's view, no clock cell in the E1/E2 channel, the macros ahead
       of their own band, kept only with 0.15 ns of spread on global
       routes; otherwise the compact derivative's tree.
     - ``runs/lp-clock-tree.rst``: 0.312 ns at best, so the compact
       derivative's tree stays (0.211 ns of skew after extraction,
       ``runs/clock-reset-lp.txt``)
   * - P8
     - The gate of the BIST's band N staging takes its enable across the
       middle stack, and two candidates were already gated or busy.
     - minor
     - The band N enable is made in band N from ``bist_en``, so only that
       port's net crosses, and is counted; the plans, scales and E1's
       transform are out of the candidates. The plan put the crossing in
       the E2/E3 channel; the router takes ``bist_en`` up the E1/E2 channel,
       beside the BIST pins, and the net was not steered, because that
       channel stays within its bar with it.
     - the crossing count of the final layout (E1/E2 273 nets, 78 %, of
       them ``bist_en`` and ``macro_bist_en``; E2/E3 190, 54 %) in
       ``runs/lowpower-trials.rst``

