Runs
====

Each row is one run of the flow from a clean build folder at the commit
named, with the figures as the run's own reports give them. Slack is at the
slow corner (1.08 V, 125 C) with 5 % derates and the constraints'
uncertainties, on ideal clocks before the clock tree. For a routed run the
slack is the sign-off run's instead, with extracted parasitics and propagated
clocks, as the worst over both modes, and hold as the worst over the three
corners. Overflow is the number of global-routing cell edges over capacity,
in the placement stage's congestion estimate or, for a routed run, in its
global route. DRC counts the markers of the sign-off deck. Records of the
runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Logic cells
     - Core (um)
   * - synth-1
     - 1c9fe4d
     - synthesis
     - +0.10 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 38,119
     - 
   * - place-1
     - 1c9fe4d
     - detailed placement
     - -0.044
     - -0.088
     - -0.737
     - 0
     - not run
     - 38,119
     - 2652.48 x 1323.00
   * - synth-2
     - bc0b491
     - synthesis
     - +0.10 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 32,468
     - 
   * - place-2
     - bc0b491
     - detailed placement
     - -0.013
     - -0.025
     - -0.624
     - 1
     - not run
     - 32,468
     - 2583.84 x 1288.98
   * - route-1
     - 17e0c2d and the layout stages
     - GDS, sign-off
     - +0.819
     - 0
     - +0.036
     - 0
     - not kept
     - 32,468
     - 2583.84 x 1288.98
   * - route-2
     - 17e0c2d and the layout stages
     - GDS, sign-off
     - +1.038
     - 0
     - +0.038
     - 0
     - 0
     - 32,468
     - 2583.84 x 1288.98
   * - route-3
     - 17e0c2d and the layout stages
     - GDS, sign-off
     - +1.038
     - 0
     - +0.038
     - 0
     - 0
     - 32,468
     - 2583.84 x 1288.98
   * - route-4
     - e27e8b2 and the layout stages
     - GDS, whole sign-off (outline goal failed, corrected)
     - +1.011
     - 0
     - +0.027
     - 0
     - 0
     - 32,382
     - 2583.84 x 1288.98
   * - route-5a
     - 1b26b29 and the layout stages of f3e73a4
     - GDS, whole sign-off stopped in DRC (hold missed)
     - +0.454
     - 0
     - -0.006
     - 0
     - not run
     - 32,606
     - 2583.84 x 1288.98
   * - route-5
     - 660cf3f
     - GDS, whole sign-off (outline goal failed)
     - +0.453
     - 0
     - +0.074
     - 0
     - 0
     - 32,606
     - 2584.32 x 1288.98
   * - route-6
     - 4523ed6
     - GDS, whole sign-off
     - +0.691
     - 0
     - +0.075
     - 0
     - 0
     - 32,606
     - 2583.84 x 1288.98
   * - revision2-1
     - a95c9fb and the ECO stages of 0aaf87b (revision 2, both ECOs on route-6)
     - GDS, whole sign-off (all design checks passed, record not yet written)
     - +0.129
     - 0
     - +0.075
     - 0
     - 0
     - 32,905
     - 2583.84 x 1288.98
   * - release-base
     - b4221f3, clean checkout (release 1.0)
     - GDS, views, whole sign-off with the release bars, project checks
     - +0.691
     - 0
     - +0.075
     - 0
     - 0
     - 32,606
     - 2583.84 x 1288.98
   * - release-ab
     - b4221f3, clean checkout (release 1.0)
     - GDS, views, whole sign-off with the release bars, project checks
     - +0.129
     - 0
     - +0.075
     - 0
     - 0
     - 32,905
     - 2583.84 x 1288.98

   * - make-signoff-1.0.1
     - 4e383ba, clean clone (release 1.0.1), ``make signoff`` for the base and revision 2
     - GDS, views, whole sign-off of both revisions, project checks
     - +0.691 and +0.129
     - 0
     - +0.075
     - 0
     - 0
     - 32,606 and 32,905
     - 2583.84 x 1288.98
   * - revision3-1
     - 0afa89e (revision 3, spare cells on revision 2's layout), partial sign-off and record run
     - GDS, views, frozen, equivalence, structure, electrical, slack, placement, routing, antenna, and the record's checks
     - +0.299 (functional +0.460)
     - 0
     - +0.076
     - 0
     - 0
     - 32,905
     - 2583.84 x 1288.98
   * - revision4-1
     - 39a7eaa (revision 4, ECO C in metal on revision 3), partial sign-off and record run
     - GDS, views, frozen with base layers, equivalence, structure, electrical, slack, placement, routing, antenna, and the record's checks
     - +0.297 (functional +0.460)
     - 0
     - +0.076
     - 0
     - 0
     - 33,092
     - 2583.84 x 1288.98

   * - release-abs
     - b3a25e6, clean clone (release 1.1)
     - GDS, views, whole sign-off with the release bars, project checks
     - +0.299 (functional +0.460)
     - 0
     - +0.076
     - 0
     - 0
     - 32,905
     - 2583.84 x 1288.98
   * - release-absc
     - b3a25e6, clean clone (release 1.1)
     - GDS, views, whole sign-off with the release bars, project checks
     - +0.297 (functional +0.460)
     - 0
     - +0.076
     - 0
     - 0
     - 33,092
     - 2583.84 x 1288.98
   * - make-signoff-1.1
     - 6f0c272, clean clone, ``make signoff`` for all four revisions
     - GDS, views, whole sign-off of each revision, project checks
     - +0.691, +0.129, +0.299 and +0.297
     - 0
     - +0.075, +0.075, +0.076 and +0.076
     - 0
     - 0
     - 32,606, 32,905, 32,905 and 33,092
     - 2583.84 x 1288.98
   * - f160-first
     - 5a9b448 (revision 4's RTL at 6.25 ns, spare cells before the tree)
     - tree
     - -0.632 placed, -0.343 after the tree
     - -10.615, -12.369
     - -0.611 (ideal clocks, before repair)
     - 6
     - not run
     - 33,570
     - 2583.84 x 1288.98
   * - f160-t1
     - 2d8e82a (revision 4's RTL at 6.25 ns, macro branches at 0.42 ns)
     - GDS, sign-off timing checks
     - +0.021
     - 0
     - +0.077
     - 0 (27 edges over the adjusted capacity, with free tracks)
     - not run
     - 33,570
     - 2583.84 x 1288.98
   * - f160-t2
     - 2d8e82a (revision 4's RTL at 6.25 ns, macro branches at 0.55 ns)
     - GDS, whole sign-off (power, IR and record failed)
     - +0.121
     - 0
     - +0.081
     - 0 (14 edges over the adjusted capacity, with free tracks)
     - 0
     - 33,570
     - 2583.84 x 1288.98
   * - f160-1
     - dee575e (the grade's RTL, grade/f160_timing.patch of 6432d63), sign-off run record-f160 on the working tree of 31a8fa1
     - GDS, views, every sign-off check but DRC and LVS, with the record, project checks
     - +0.145
     - 0
     - +0.079
     - 0 (10 edges over the adjusted capacity, with free tracks)
     - not run
     - 33,122
     - 2583.84 x 1288.98
   * - release-f160
     - 81dbea8, clean clone (release 1.2)
     - GDS, views, whole sign-off with the release bars, project checks
     - +0.145
     - 0
     - +0.079
     - 0 (10 edges over the adjusted capacity, with free tracks)
     - 0
     - 33,122
     - 2583.84 x 1288.98
   * - make-signoff-1.2
     - 9abf2be, clean clone, ``make signoff`` with the release bars for all five
     - GDS, views, whole sign-off of each, project checks
     - +0.691, +0.129, +0.299, +0.297 and +0.145
     - 0
     - +0.075 to +0.079
     - 0
     - 0
     - 32,606, 32,905, 32,905, 33,092 and 33,122
     - 2583.84 x 1288.98
   * - compact-first
     - 78f2ebe (revision 4's RTL in 2400 x 1200 um, no band regions)
     - global route after the tree
     - -1.294 (global routes, propagated clocks)
     - -10.222
     - -0.081
     - 1,153 edges, 4,094 tracks over
     - not run
     - 33,092
     - 2379.36 x 1179.36
   * - compact-1
     - 78f2ebe (band regions, Metal2 0.2 in the channels)
     - GDS, sign-off up to LVS (DRC stopped)
     - passed (slack check)
     - 0
     - passed
     - 24 edges, 28 tracks over
     - not run
     - 33,092
     - 2379.36 x 1179.36
   * - compact-2
     - 0670278 (``compact-2.rst``), sign-off run compact-2 and record run record-compact
     - GDS, views, whole sign-off, record
     - +0.676
     - 0
     - +0.086
     - 19 edges, 20 tracks over
     - 0 (with the kit's extra rules)
     - 33,092
     - 2379.36 x 1179.36
   * - release-compact
     - b911bce, clean clone (release 1.3); the same on 23b31fa, whose revision 4 was placed with band regions
     - GDS, views, whole sign-off with the release bars, project checks
     - +0.676
     - 0
     - +0.086
     - 19 edges, 20 tracks over
     - 0
     - 33,092
     - 2379.36 x 1179.36
   * - release-1.5-base
     - dda332e, clean clone (release 1.5, ``make signoff``)
     - the part's layout with ECO D, views, whole sign-off with the release bars, project checks
     - +0.687
     - 0
     - +0.076
     - not reported by the ECO stage
     - 0
     - 32,672
     - 2583.84 x 1288.98
   * - release-1.5-ab
     - dda332e, clean clone (release 1.5, ``make signoff``)
     - the part's layout with ECO D, views, whole sign-off with the release bars, project checks
     - +0.228
     - 0
     - +0.076
     - not reported by the ECO stage
     - 0
     - 32,860
     - as the base
   * - release-1.5-abs
     - dda332e, clean clone (release 1.5, ``make signoff``)
     - the part's layout with ECO D, views, whole sign-off with the release bars, project checks
     - +0.290
     - 0
     - +0.077
     - not reported by the ECO stage
     - 0
     - 32,860
     - as the base
   * - release-1.5-absc
     - dda332e, clean clone (release 1.5, ``make signoff``)
     - the part's layout with ECO D, views, whole sign-off with the release bars, project checks
     - +0.283
     - 0
     - +0.077
     - not reported by the ECO stage
     - 0
     - 33,048
     - as the base
   * - release-1.5-f160
     - dda332e, clean clone (release 1.5, ``make signoff``)
     - the part's layout with ECO D, views, whole sign-off with the release bars, project checks
     - +0.140 (6.25 ns)
     - 0
     - +0.079
     - not reported by the ECO stage
     - 0
     - 33,095
     - as the base
   * - release-1.5-compact
     - dda332e, clean clone (release 1.5, ``make signoff``)
     - the part's layout with ECO D, views, whole sign-off with the release bars, project checks
     - +0.673
     - 0
     - +0.086
     - not reported by the ECO stage
     - 0
     - 33,048
     - 2379.36 x 1179.36
   * - release-1.5-lp
     - dda332e, clean clone (release 1.5, ``make signoff``)
     - the part's layout with ECO D, views, whole sign-off with the release bars, project checks
     - +0.676
     - 0
     - +0.084
     - not reported by the ECO stage
     - 0
     - 36,548
     - 2379.36 x 1179.36

Records:

* ``first-synthesis.rst``: size at four lanes, and the lane count.
* ``first-placement.rst``: the floorplan and the first placed timing.
* ``shared-transform.rst``: the E1 transform computing one bin at a time.
* ``route-1.rst``: the clock tree with early macro clocks, the first routed
  layout, and the ports that met logic without a buffer.
* ``route-2.rst``: port buffers, and the sign-off of the routed layout.
* ``route-3.rst``: an ECO diode for the one antenna ratio left.
* ``route-4.rst``: the same flow on the revised register block and capture.
* ``route-5.rst``: the RTL fixes of the second review, a hold ECO on
  extracted wires, and a core sized by utilization that moved the outline.
* ``route-6.rst``: the frozen outline given as numbers, and the sign-off of
  the base revision.
* ``eco-readiness.rst``: slack, density and free clock leaf slots at the
  rescale units of the route-6 database before the ECOs. Worst slack into
  the output registers is 1.554, 1.427 and 1.561 ns (E1, E2, E3, plan
  1.5 ns), density within 50 um is 50.3, 53.8 and 51.7 % (plan under 50 %),
  and the largest clock leaf has 7 sinks (plan at most 7).
* ``revision2.rst``: the ECO stages of revision 2 (how each finds and proves
  its change, places, clock leaves, scan chains, timing), the equivalence of
  each step, and revision 2's sign-off against the base's figures
  (``signoff-revision2-1.txt``).
* ``latency-base.txt``, ``latency-revision2.txt``: every channel's latency on
  each revision's final netlist with the slow and the fast corner's delays.
* ``revision3.rst``: the spare stage of revision 3 (the flags' margin,
  the clusters, the density at the rescale units) and its sign-off
  (``signoff-revision3-1.txt``, ``spares-revision3.txt``).
* ``bench-periods-1.1.rst``: revision 4's bench of release 1.1 at core
  periods of 6.25, 5.5 and 8.0 ns, where it failed or hung on placed
  register accesses.
* ``bench-periods-1.1.1.rst``: the bench of release 1.1.1 at 5.5 to 8.0 ns,
  the sign-off command's function and gate-level checks on every revision,
  and the layouts rebuilt to release 1.1's DEFs.
* ``latency-revision4.txt``: every channel's latency on revision 4's final
  netlist at the slow and fast corners, sampled at the output delay from the
  clock arrival at the port registers, with the clock-to-``car_*`` times.
* ``revision4.rst``: ECO C from the spare cells in metal alone (the plan,
  the spares used, the layout) and its sign-off
  (``signoff-revision4-1.txt``).
* ``signoff-make-1.0.1.txt``: ``make signoff`` on a clean clone of release
  1.0.1, both revisions, with the project checks that followed.
* ``signoff-make-1.1.txt``: ``make signoff`` on a clean clone of 6f0c272,
  all four revisions in one command, with the project checks that followed
  each.
* ``check-views-record.txt``: the views' read-back failing on another
  revision's sign-off record and on none.
* ``signoff-release-abs.txt``, ``signoff-release-absc.txt``: the release runs
  of revisions 3 and 4 (release 1.1), SIGNOFF PASS with the release bars,
  and the project checks that followed; ``lock-release-1.1.txt``: the lock
  check of both configurations on the same commit; ``revisions.rst``: the
  figures of revisions 2, 3 and 4 side by side.
* ``signoff-release-base.txt``, ``signoff-release-ab.txt``: the release runs
  of both revisions (``doc/release.rst``), SIGNOFF PASS with the release
  bars, and the project checks that followed.
* ``f160-first.rst``: revision 4's RTL synthesized at 6.25 ns and placed
  with the spare cells ahead of the tree, every failing endpoint group and
  its cause, the grade's starting point.
* ``f160-1.rst``: the grade's tree settings judged on whole runs of revision
  4's RTL (f160-t1, f160-t2), and the first full build of the grade's RTL;
  its sign-off figures in ``signoff-f160-1.txt``.
* ``lockstep-f160.txt``: the lockstep of the grade's RTL against revision
  4's, and the planted one-cycle difference that fails it.
* ``latency-f160.txt``: every channel's latency on the grade's final netlist
  at 6.25 ns with the slow and fast corners' delays, and the
  clock-to-``car_*`` times.
* ``clock-reset-f160.txt``: the clock trees of the grade and revision 4
  (insertion, skew, macro branches) and the reset budgets of both.
* ``make-signoff-1.2.rst``, ``signoff-make-1.2.txt``: ``make signoff`` over
  the four revisions and the grade, its first attempt failing on the record
  and its second passing at every level; ``record-bench-1.2.txt``: the
  testbench figures added to the record between them.
* ``drc-f160.txt``: DRC of the grade's layout with the kit's extra rules,
  which the release run leaves out, clean.
* ``signoff-release-f160.txt``: the release run of the grade (release 1.2),
  SIGNOFF PASS with the release bars, and the project checks that followed.
* ``f160-place.png``, ``f160-final.png``, ``f160.png``: the grade's placed
  and final layouts, and the final layout in colour.
* ``lock-release-1.3.txt``: the lock check of every configuration with the
  derivative's limits copied in.
* ``crossing-revision4.rst``: the crossing of the middle stack counted by
  group and channel on revision 4's routed layout, against the derivative's
  usable tracks.
* ``compact-first.rst``: revision 4's RTL placed and globally routed in the
  derivative's outline: overflow by layer and region, the crossing, failing
  endpoint groups; ``compact-first-place.png``, ``compact-first-congestion.png``.
* ``compact-trials.rst``: the steps that moved the crossing, each judged on
  global routes, and the clock tree trials that were not kept.
* ``compact-2.rst``: the derivative's whole run and sign-off figures;
  ``signoff-compact-2.txt``: its record run; ``signoff-compact-2-whole.txt``:
  its whole sign-off with the kit's extra DRC rules;
  ``signoff-release-compact.txt``: the release run (release 1.3) and the
  project checks that followed, and ``signoff-release-compact-23b31fa.txt``
  the first one, on a revision 4 placed with the derivative's settings; ``compact-place.png``,
  ``compact-congestion.png``, ``compact.png``: its placement, congestion map
  and final layout in colour.
* ``floorplan-check-compact.txt``: the floorplan check with the derivative's
  and the base's targets, each on both layouts.
* ``latency-compact.txt``, ``clock-reset-compact.txt``: the derivative's
  latency at both corners, clock trees and reset budgets.
* ``rebuild-1.3.txt``: the released layouts rebuilt in clean clones after
  the derivative's flow changes, equal to release 1.2's;
  ``signoff-make-1.3.txt``: ``make signoff`` with the release bars over the
  base, revisions 2 to 4 and the grade on a clean clone of 23b31fa.
* ``f160-proofs.rst``: the grade's changed units proved against revision
  4's, and what is not proved; ``f160-units.png``: the grade's final layout
  in colour.
* ``lp-clock-tree.rst``: the low-power derivative's clock tree with its band
  S branch through the E2/E3 channel, two trials judged on global routes
  against the compact derivative's tree, which stays.
* ``lock-release-1.4.txt``: the lock check with the low-power derivative's
  limits copied in, on every configuration.
* ``power-compact.rst``: where the compact derivative's power goes, by
  category, unit, kind of cell, bank and phase, the streaming power of every
  released part, and the low-power derivative's budget before its RTL
  changed.
* ``lowpower-trials.rst``: the low-power derivative's layout trials lp-1 to
  lp-7r, the causes of their crossing and the fixes, sizing after routing,
  and lp-7 against the compact derivative; ``lowpower-units.png``: its final
  layout with the units in colour and the gated banks marked.
* ``lockstep-lp.txt``: the low-power derivative's RTL beside revision 4's,
  four seeds and the planted enable fault.
* ``lowpower-proofs.rst``: the low-power derivative's step two proved
  against step one and step one against revision 4 by each unit's outputs
  under their readers' strobes, the planted faults, and what was not
  decided.
* ``signoff-lp.txt``: the low-power derivative's record run;
  ``latency-lp.txt``, ``clock-reset-lp.txt``: its latency at both corners,
  clock trees and reset budgets.
* ``ir-lp.txt``: the low-power derivative's static drop at the whole run's
  and the streaming window's power, by the project's own run.
* ``rebuild-1.4.txt``: every part's layout rebuilt in the release 1.4 clone,
  equal to its released DEF; ``signoff-make-1.4.txt``: ``make signoff`` with
  the release bars over all seven parts; ``signoff-release-lp.txt``: the low-power
  derivative's part of it and the project checks that followed;
  ``ci-1.4.txt``: CI with the derivative's steps, each step timed.
* ``eco-d.rst``: ECO D in every part, its cause, the bench that fails before
  it, the layout round of each part and the stage's own fixes;
  ``revision4.png`` and ``lowpower-units.png`` now show the layouts with
  ECO D. ``rebuild-1.5.txt``: every layout of the release 1.5 clone against
  the working build and the 1.4 layouts against release 1.4's DEFs;
  ``signoff-make-1.5.txt``: ``make signoff`` with the release bars over all
  seven parts, with the figures of each report; ``ci-1.5.txt``: CI with the
  restart and reset bench.
