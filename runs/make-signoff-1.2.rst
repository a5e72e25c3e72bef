make signoff over the four revisions and the grade
==================================================

Release 1.2 changed scripts that every revision's layout and views use (the
clock tree stage's settings, the floorplan's pin source, the spare plan, the
view scripts' constraint files), each with the earlier revisions' behaviour
as its default. ``make signoff SIGNOFF_FLAGS=--release`` builds and signs off
every revision in turn, so it shows whether they still pass as released.

Attempt a (47e6336)
-------------------

On a clean clone of 47e6336 with ``build/`` a link to an empty folder, the
base's build and sign-off ran first. Every check passed but the record:

::

    PASS  rebuilt      6 of 6 items passed, 2 s
    ...
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_clock_to_car_min_ns, bench_clock_to_car_ns
    SIGNOFF FAIL newent_dmx (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The testbench of release 1.1.1 prints two new figures, and release 1.1.1 ran
the function checks alone, without the record check. The base's views were
rebuilt to the committed ones, so the changed view scripts give the base's
views unchanged. The run stopped there (make exit 2 after 1,145 s).

Fix: ``signoff run --only bench --record`` on each revision's configuration
added the two figures to the record and changed no other row
(``record-bench-1.2.txt``, commit 9abf2be).

Attempt b (9abf2be)
-------------------

On a clean clone of 9abf2be, placed where the locked limits compare and
with ``build/`` a link to an empty folder, ``make signoff
SIGNOFF_FLAGS=--release`` ran all five in one command and ended with make's
exit 0 after 7,730 s (``signoff-make-1.2.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Project checks after it
   * - base
     - SIGNOFF PASS, 31 checks (frozen not applicable)
     - views, floorplan targets, scan shift, four-state run, macro pins,
       latency
   * - revision 2
     - SIGNOFF PASS, 32 checks
     - views, equivalence of ECO A and of ECO B, scan shift, four-state
       run, macro pins, latency
   * - revision 3
     - SIGNOFF PASS, 32 checks
     - views, equivalence, spare report, scan shift, four-state run, macro
       pins, latency
   * - revision 4
     - SIGNOFF PASS, 32 checks
     - the same as revision 3
   * - speed grade F160
     - SIGNOFF PASS, 32 checks
     - views, floorplan targets, equivalence, spare report, scan shift,
       four-state run, macro pins, latency, lockstep and its planted failure

Every check of every level passed, the lock was compared, each revision's
committed views were rebuilt to the byte, and each revision's figures lay
within the record. The release bars leave out the kit's extra DRC rules;
the grade's layout ran them on its own (``drc-f160.txt``), and the earlier
revisions' layouts are those that make-signoff-1.1 ran them on.
