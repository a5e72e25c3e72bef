Revision 4: ECO C in the metal layers of revision 3
===================================================

Revision 4 adds the shift's clip to SATURATION (the interface specification,
Saturation flags) and reads ID 0x4E440003. It is revision 3's final layout
with spare cells and seven of its own pins connected anew: no cell, fill cell
or place differs. The stage ran from the revision build folder at commit
39a7eaa, and the release run rebuilt it from a clean clone of b3a25e6:

::

    make REVISION=absc gds

which applies ``eco/c_shift_clip.patch`` after the two earlier patches,
synthesizes the revision, plans the change on the netlists
(``scripts/eco_spares.py``) and makes it on revision 3's final database
(``flow/eco_metal.tcl``).

The plan
--------

The rules are in ``eco/c_shift_clip.registers``. The two new
``shift_clipped`` registers take their cones from the revision's netlist
back to nets that revision 3 is proved to have. The cones read the shift's
diagonal sums and turned values, which revision 3 holds as nets, and
synthesis maps the rest onto the spare gates' masters for delay. Each flag
takes ``shift_clipped & running`` into the flag and clear inputs of its
hold gate (``eco_b__57121_`` and ``eco_b__57123_``, O21AI), never into its
critical input. ID bit 0 takes the ID decode that bit 1 uses (``_27303_``)
through an OR at the read multiplexer's data input, found by proof among the
nets of bit 1's cone.

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Nets of revision 3 read
   * - E2 ``shift_clipped`` (49 cells in the revision's cone)
     - 57 gates and a flop
     - 49
   * - E3 ``shift_clipped`` (54 cells)
     - 62 gates and a flop
     - 61
   * - two flags
     - 6 (AND2 and two OR2 each)
     - 
   * - ID bit 0
     - 1 (OR2)
     - 
   * - nets that the change would load past 8 pins
     - 3 buffers (two of them take one old load each); two nets gave their new loads to proved copies
     - 
   * - all
     - 131 (129 gates, 2 flops), against the plan's estimate of about 130
     - 

Most gates came from the compare clusters at the two shifts (50 from the
one ahead of E2 and 51 from the one ahead of E3), the rest from ten
standard clusters beside the flags, the register port and the shifts. By
master: 34 NAND2, 23 A21OI, 20 O21AI, 14 NOR2, 12 OR2, 9 INV, 7 AND2, 6
NAND2B, 3 BUF_2, 1 MUX2 and the 2 flops. The patched netlist was proved
equal to the revision's at all five changed register inputs before the
layout changed. The same proof fails on a wrong plan: with E2's flag given
E3's ``shift_clipped``, the plan stops with "the patched database differs at
u_e2.saturated$_DFF_PP0_ in simulation".

Two earlier plans did not close timing. Taken from the scaled values (the
shift's own saturation), the clip came some 4 ns later in the cycle and
missed by 1.79 ns; taken from the diagonal sums with gates drawn from the
150 um grid alone, the wires missed by 2.2 ns. The compare clusters of
revision 3 came from that second plan.

The layout
----------

The stage rewired the spares and the start's pins, checked that every cell
kept its master, place and orientation, and routed the 305 nets that
changed. The router's antenna check found no violation, so no spare diode
was needed and the step that ties one was not exercised. In the stage's
timing (the sign-off extraction) the new registers have +1.297 ns (E2) and
+2.267 ns (E3) of setup slack at the slow corner and +0.526 and +0.445 ns
of hold. The stage reads +0.396 ns on the E2 flag where sign-off reads
+0.460 ns, 64 ps on the safe side, with the same extraction, cut
resistances and capacitance scaling; revision 2's stage, which extracted
with nominal capacitance and the technology's own cut resistances, read
+0.394 ns where sign-off read +0.129 ns. The remaining gap was not traced
further.

Sign-off
--------

A first partial run found five nets at 9 and 10 loads, which the plan's
taps now avoid, and the views' read-back found a new net named after its
register, with brackets that the SPEF view escapes; new nets are now named
in plain characters. After both fixes a partial run (frozen with
``base_layers``, equivalence, structure, electrical, slack, placement,
routing, antenna) passed every check: no cell added, removed, resized or
moved, 312 nets routed again, the functional setup +0.460 ns on
``u_e2.saturated`` (the same path and figure as in revision 3, so the new
term kept off the critical input), hold +0.076 ns. The record run is in
``runs/signoff-revision4-1.txt`` and the release run in
``runs/signoff-release-absc.txt``.
