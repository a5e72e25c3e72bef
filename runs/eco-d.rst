ECO D: restart and BIST hold in every part
==========================================

Every delivered part shared two faults that input allowed by the interface
specification reaches. A restart taken while ready left ``port_ready`` high
for one more cycle, so a frame marker at ``smp_*`` in the cycle after the take
aligned the schedule while the history sweep ran beside it. A COEF write
refused during BIST and followed by a one-cycle core reset reached its macro
beside a BIST_EN that was still high or had just fallen, because the reset
cleared the functional hold at once while the write in flight, which has no
reset, moved on. The low-power derivative's lockstep of release 1.4 met the
second fault in seed 3.

Cause and mend
--------------

``port_ready`` is now loaded with ``ready & ~restart``. For the hold, letting
``func_hold`` also cover ``macro_bist_en`` mended the takes from t0 + 2 to
t1 + 1, but the restart and reset bench then found the refused writes taken in
t0 and t0 + 1 landing after the reset on the base, revision 4, the grade and
the low-power derivative, since no flag that survives the reset knew of
``bist_en`` yet. The hold is therefore taken from a copy of the mode sequence
without a reset (``hold_mode``, ``hold_delayed``), which covers every take
from t0 to t1 + 1 whatever the reset does and equals the old hold in every
cycle without a reset. ``eco/d_restart_bist.patch`` holds the change against
the released RTL.

::

    make REVISION=base-1.4 sim-restart-reset
    marker_after_restart: FAIL (BENCH FAIL car_* differ between the instances (-257 cycles from the alignment):
      valid 1/0 i 00/00 q 00/00 index 1a/00, exit 1, ERROR: .../dmx_capture.sv:152: [ProcAssertFail] ...)
    coef_write_reset: FAIL (BENCH FAIL COEF write to E1 set 0 tap 4 with its take in t0 + 0: the word read through
      the BIST port after the reset is 0xb53407601e0a, expected 0xb53407601093 (known 0x093, written 0xe0a),
      exit 1, ERROR: .../dmx_coef_ram.sv:38: [ProcAssertFail] ...)
    bist_entry_running: PASS

On the mended RTL all three tests pass for the base, revision 4, the grade
(6.25 ns) and the low-power derivative. The sign-off's function checks on the
base's mended RTL passed (lock, design, bench, coverage, mutants), with one
new surviving control mutant: ``mode_delayed`` stuck at 1, which the locked
bench reached only through the old hold. No port shows it; the bench's
``bist_entry_running`` test kills it at every offset through the macro
wrappers' assertions. The low-power derivative's lockstep against revision 4,
both mended, passed all four seeds of 12 million core cycles with exit 0
(687, 739, 685 and 635 core resets).

Layout round
------------

The base, the grade and the two derivatives take ECO D on their routed
layouts as released in 1.4 (``base-1.4``, ``f160-1.4``, ``compact-1.4``,
``lp-1.4``, which rebuild to the released DEFs, 0f5b68e896965df9,
523cf690f4a4c28f, ce7c60953208e485 and a06bc29dcc083ab0 by the DEF's sha256
without comment lines). The ECO stage of revision 2
(``scripts/eco_cones.py``, ``flow/eco_change.tcl``) takes the cones of the
registers that ``eco/d_restart_bist.registers`` names from the mended
netlist. A register whose input keeps its function is left as it is, and a
clock gate is taken as a register with its enable as its input (the
low-power derivative's sample port gate loads on ``ready``). The two new
flops join existing ``clk_core`` leaves and chains beside the mode flops.
Revisions 2 to 4 start from the changed base, so their stages ran again:
ECO A and ECO B on it, the spare cells, and ECO C in the metal and via
layers alone.

The stage met four faults of its own on the way, each mended in it: a
delay cell was taken for a latch at a cone's edge, so an unchanged register
input behind a hold buffer looked changed; a new flop fed only by a port had
no register of its unit to be placed by (the registers file now names one
with ``near``); a port boundary took the port's own net, past its input
buffer, which gave ``bist_en`` a second load and left the low-power
derivative's input buffers without a load, where the layout keeps them (the
cones now take the net after the port's buffers and delay cells); and the
first registers file left out STATUS ``ready`` (``u_regs.resp_data[4]``),
whose input reaches the hold only through the read multiplexer's address
decode, which the stage's random patterns did not reach. The equivalence
check of that base layout against its RTL found the difference
(``_2957_[4]:data``, INCONCLUSIVE with no relation between the registers).
With the bit listed, the final netlists of the base, the ECO A step, the
grade and the low-power derivative were proved EQUIVALENT to their RTL.

.. list-table::
   :header-rows: 1

   * - Part
     - Stage
     - Cells
     - Placed cells moved
   * - base
     - ECO D on base-1.4 (34 inputs changed)
     - 2 flops and 96 cells added, 75 removed
     - 0 of 42,751
   * - ECO A (step)
     - on the changed base
     - 460 added, 13 removed
     - 6 of 42,807
   * - revision 2
     - ECO B
     - 3 flops and 306 cells added, 209 removed
     - 4 of 43,378
   * - revision 3
     - spare cells, flag paths
     - 1,776 spare cells, 37 resized
     - 35 of 43,578 (0.08 %)
   * - revision 4
     - ECO C, metal and vias only
     - 117 spare cells used, 6 pins rewired, 276 nets routed again
     - none
   * - grade F160
     - ECO D on f160-1.4 (36 inputs changed)
     - 2 flops and 138 cells added, 103 removed
     - 2 of 45,542
   * - compact derivative
     - ECO D on compact-1.4 (36 inputs changed)
     - 2 flops and 158 cells added, 117 removed
     - 1 of 45,582
   * - low-power derivative
     - ECO D on lp-1.4 (53 inputs changed, the sample port's gate among
       them)
     - 2 flops and 220 cells added, 174 removed
     - 0 of 49,748

Revision 3's stage resizes and moves the cells on the flags' paths that
miss its 0.45 ns margin, and that set follows the timing of the layout
below it: the trial layouts of this round moved 35, 91 and 35 cells. Its
frozen exceptions are therefore the names that its final stage lists
(``eco/changes.txt``).

Sign-off
--------

On a clean clone of e877bb4, moved forward to dda332e before its sign-offs,
``make signoff SIGNOFF_FLAGS=--release`` built every layout equal to the
working build (``runs/rebuild-1.5.txt``) and gave SIGNOFF PASS for all seven
parts with every project check after each, in 60.7 minutes
(``runs/signoff-make-1.5.txt``). Each part's record check passed against
the figures of its earlier release.

.. list-table::
   :header-rows: 1

   * - Part
     - Setup, before and after ECO D
     - Hold, before and after
     - Power at the workload, before and after
   * - base
     - +0.691, +0.687 ns
     - +0.075, +0.076 ns
     - 58.2, 58.2 mW
   * - revision 2
     - +0.129, +0.228 ns
     - +0.075, +0.076 ns
     - 58.6, 58.7 mW
   * - revision 3
     - +0.299, +0.290 ns
     - +0.076, +0.077 ns
     - 59.2, 59.2 mW
   * - revision 4
     - +0.297, +0.283 ns
     - +0.076, +0.077 ns
     - 59.1, 59.1 mW
   * - grade F160 (6.25 ns)
     - +0.145, +0.140 ns
     - +0.079, +0.079 ns
     - 65.7, 65.8 mW
   * - compact derivative
     - +0.676, +0.673 ns
     - +0.086, +0.086 ns
     - 58.9, 59.0 mW
   * - low-power derivative
     - +0.641, +0.676 ns
     - +0.077, +0.084 ns
     - 47.51, 47.56 mW

The control mutants of every part fell from 19 to 18 of 20, with
``mode_delayed`` stuck at 1 the new survivor, as above. The kit's extra DRC
rules were not run on these layouts, and the latency runs were made at the
slow corner alone.
