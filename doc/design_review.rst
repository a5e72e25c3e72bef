Design review
=============

The architecture plan was reviewed against the requirements before design
work began, by readers who had no part in it, each hunting one kind of fault
with a concrete failing case. The table keeps each finding, the fix that the
plan and this specification carry, and the testbench run or layout run that
covers it. Runs named ``test=...`` are runs of the top-level testbench;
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
     - clock tree run (first full layout pass, not yet run)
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
