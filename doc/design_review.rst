Design review
=============

The architecture plan was reviewed against the requirements before design
work began, by readers who had no part in it, each hunting one kind of fault
with a concrete failing case (DR-1 to DR-12). The specification and interface
specification that turned the plan into exact rules were reviewed the same
way once written (DR-13 to DR-26), and again after the first full layout
(DR-27 to DR-29). The table keeps each finding, the fix that
the plan and the specifications carry, and the testbench run or layout run
that covers it. Runs named ``test=...`` are runs of the top-level testbench;
records under ``runs/`` are layout and synthesis runs.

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
