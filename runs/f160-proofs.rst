Speed grade F160: proofs of the changed units against revision 4
================================================================

The grade's timing patch changes eight RTL files. Until this run the only
evidence that it keeps revision 4's function was the lockstep simulation
(``runs/lockstep-f160.txt``), in which a wrong low bit of a lane product
could be rounded away before it reached a port. Each changed unit is now
compared with revision 4's own unit by the equivalence checker, and the lane
product is also simulated for every sample and coefficient pair:

::

    make REVISION=f160 grade-proofs

The target patches both revisions into ``build/proofs-f160/`` and proves
each unit in two steps. The grade's unit is synthesized alone and proved
equal to its own RTL, then revision 4's RTL is proved equal to the same
netlist, so that the two RTL descriptions are equal. The checker takes a
netlist as its second design, never RTL, which is why the netlist stands
between them. Every proof has a wall-time budget of 600 s, runs on three
threads, and fails the target unless the answer is equal. The whole target
took 2 min 51 s at commit dd2938b with the grade's patch of that commit.
The checker's own lines are in the log excerpts under ``tools/logs/``.

How each unit is compared
-------------------------

The wrappers are in ``grade/proofs/``: ``reference_units.sv`` around
revision 4's units and ``grade_units.sv`` around the grade's, with one
module name and port list for each pair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Revision 4 side
     - Grade side
     - Claim
   * - ``dmx_rescale``, E1 (37 bits, base 10) and E2/E3 (25 bits, base 0)
     - two instances, one for each half, each with its own shift and the
       other half at 0
     - ``shift_i`` and ``shift_q`` free and independent
     - registers paired one to one, from the first cycle
   * - ``dmx_shift``
     - the engine's capture register (sample and phase) in front of the
       shift
     - the shift takes the sample and phase itself
     - equal from the fourth cycle after any power-up, registers free
   * - ``dmx_idft4``
     - a second instance gives the Q half of bin 1 from ``rotate_q``
     - ``rotate`` and ``rotate_q`` free and independent
     - as for the shift
   * - ``dmx_idft6``
     - pair, copy and term selects through a register
     - the next slot's selects as given, the current ones the same held a
       cycle, ``first_q`` tied to ``first``
     - equal once ``load`` and ``first`` have been held high for four
       cycles, which fills the ring and clears the accumulators
   * - ``dmx_lane``, 21 and 23 bits
     - the unit as it is
     - the unit as it is
     - as for the shift

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Grade RTL to netlist
     - Revision 4 RTL to netlist
   * - rescale E1
     - equal, 1 s
     - equal, 1 s
   * - rescale E2/E3
     - equal, 1 s
     - equal, 1 s
   * - shift
     - equal, 1 s
     - equal, 5 s
   * - 6-point transform
     - equal, 3 s
     - equal, 75 s
   * - 4-point transform
     - equal, 3 s
     - equal, 21 s
   * - lane, E1
     - equal, 1 s
     - equal, 19 s
   * - lane, E2/E3
     - equal, 1 s
     - equal, 15 s

The lane simulation (``grade/proofs/lane_exhaustive_tb.sv``) drives all
2^20 pairs of I sample and coefficient once, with a clear on every tap, so
that each accumulator holds one product, and a Q sample that also runs
through all 256 values for each coefficient. It then adds 65,536 random
cycles with random clears. Both revisions' lanes of both widths are compared
with each other and with the product computed by the testbench:

::

    LANE PASS 1061636 products, 1114112 cycles compared

Planted faults
--------------

``grade-proofs-planted`` changes one bit in a copy of the grade's RTL in the
build folder: the shift's upper diagonal bound for ``out_i`` from 180 to 181,
and bit 0 of the lane's sign constant. The grade's copies still match their
own netlists, and revision 4's RTL does not: the shift differs at ``clip``
in frame 2 of the checker's trace and the E1 lane at ``acc_i[0]`` in frame
6, found in 3 s and 1 s. The lane simulation fails on the planted lane:

::

    LANE FAIL 1111516 differences in 1114112 cycles, 1061636 products

What is not proved
------------------

The sequencer ``dmx_e1_seq`` and the engine files ``dmx_e1.sv`` and
``dmx_e4.sv`` are not proved. The grade's sequencer gives the transform the
next slot's selects and copies each pair a slot early, so its outputs have
no counterpart in revision 4's that a wrapper could form, and these files
were compared at the engine level instead, with the lanes as black boxes
and the macro wrappers replaced by ``grade/proofs/quiet_*_ram.sv``, which
hold address, data and mask at zero while a port is idle. None of these runs
decided, each within 600 s:

.. list-table::
   :header-rows: 1

   * - Engine run
     - Answer
   * - E1, free inputs, ``test_en`` low
     - differs at ``y_i[3]`` in frame 44, in a trace whose samples arrive
       while the core reset is asserted, which the capture never presents
   * - E1 behind the sample capture (``grade/proofs/e1_front.sv``)
     - undecided after 564 s, no relation found between the registers
   * - E2 and E3, ``test_en`` free
     - undecided after 557 s and 564 s
   * - E2 with the grade's engine around revision 4's units behind the
       wrappers of their proofs
     - undecided after 551 s, and after 558 s with unset registers chosen
       after the reset; the shift wrapper's phase register, which revision
       4 clears at reset, stayed without a partner

So the following rest on the lockstep simulation alone: the sequencer's
next-slot selects and early copy, the four copies of the lane set select,
the copies of the shift for the Q half of each rescale and of the parity
for the Q half of bin 1, the second clear of the 6-point transform's Q
accumulator, and the shift's connection to the engine's sample and index
inputs. The unit proofs hold for any value of the shift and rotation
copies, but do not show that each copy equals its original. The 6-point
transform is proved only under the conditions of its wrapper.

Two whole-block runs were made by hand with the lanes as black boxes and
the block's own equivalence settings (both domains from reset, budget
900 s). The first differed at the E2 history's ``A_DIN`` in the first cycle
after a core reset, while that port's write was off. This fits the grade's
shift, which loads the phase from its input during reset, where revision 4's
phase register is cleared. No port shows it, but the checker compares macro pins in every
cycle, so the second run and the engine runs use the quiet wrappers, which
take as given that a macro ignores address, data and mask while its port is
idle. The second run stopped undecided after 748 s.

Each unit proof is equal only after its first cycles, as the table says,
because a moved register holds a value at power-up that the other revision
has no register for. The rescale proofs are equal from the first cycle.
