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
