Low-power derivative: proofs of the two RTL steps
=================================================

The derivative's RTL is revision 4's with two patches. Step one
(``lowpower/load_conditions.patch``, ``REVISION=lp1``) puts a load condition
on each bank that revision 4 loads in every cycle. Step two
(``lowpower/clock_gates.patch``, ``REVISION=lp``) clocks each bank through
``dmx_clock_gate`` on the same enable and keeps the load condition. Step two
is proved against step one unit by unit and for the whole block, with each
clock gate read as an enable. Step one is proved against revision 4 by each
unit's outputs in the cycles in which their readers sample them, because a
bank that holds outside its load cycles differs from revision 4's register
in the other cycles.

::

    make lowpower-proofs
    make lowpower-proofs-engines

The first target patches revision 4 and both steps into folders of
``build/proofs-lowpower/``, runs every proof that decides, then the planted
faults, and fails unless each proof answers equal and each planted fault is
found. The second runs the engine proofs against revision 4 that were not
decided. The checker takes a netlist as its second design, never RTL, so
each unit is synthesized from the later step and both sides' RTL are proved
against that netlist. Every proof runs from a reset of its domain, with the
test enable (``test_en``, at the top ``scan_en`` and ``scan_mode``) held low,
a wall-time budget of 600 s and 4 threads, one proof at a time. The runs
below are of the patches of commit a5bfa91 (SHA-1 591dda2c of
``load_conditions.patch`` and d331a12a of ``clock_gates.patch``, which the
target writes to ``build/proofs-lowpower/patches.sha1``).
``make lowpower-proofs`` took 15 min and passed, and
``make lowpower-proofs-engines`` took 32 min and failed, as it must while
those proofs stay open. The
checker's own lines are in the log excerpts under ``tools/logs/``.

Step two against step one
-------------------------

Each gate is the kit's ``sg13g2_slgcp_1`` behind ``dmx_clock_gate``, and no
model replaces it. The checker is told to read each such cell as the enable
of the flip-flops that it clocks, its own handling of library clock gates:
with ``test_en`` low, a flip-flop behind a gate loads where both its gate's
enable and its own load condition hold. Step two's RTL is first proved
against its own netlist with the gates as cells, then step one's RTL against
the same netlist with the gates as enables. Macros are compared at their
pins in every cycle, as the project's ``equivalence`` target does.

Every register keeps its name in both steps, but this checker pairs no
register one to one through a gate read as an enable (the gate's latch is
left without a partner), so the proofs run with registers free from the
reset, which claims every output and every macro pin equal in every cycle.
Where step two adds a ``test_en`` port to a unit, step one's copy of the unit
gets the same port, unread.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit
     - Step two RTL to netlist
     - Step one RTL to netlist
   * - ``gates_capture``
     - ``dmx_capture``
     - equal, 1 s
     - equal, 1 s
   * - ``gates_bist``
     - ``dmx_bist``
     - equal, 1 s
     - equal, 1 s
   * - ``gates_e1_seq``
     - ``dmx_e1_seq``
     - equal, 1 s
     - equal, 3 s
   * - ``gates_e1``
     - ``dmx_e1`` with its sequencer, lanes and transform
     - equal, 7 s
     - equal, 47 s
   * - ``gates_e2``
     - ``dmx_e4``, 6 contexts, with ``dmx_idft4``
     - equal, 6 s
     - equal, 36 s
   * - ``gates_e3``
     - ``dmx_e4``, 12 contexts
     - equal, 6 s
     - equal, 29 s
   * - ``gates_regs``
     - ``dmx_regs``
     - equal, 5 s
     - equal, 10 s
   * - ``gates_regport``
     - ``dmx_regport``
     - equal, 1 s
     - equal, 1 s
   * - ``gates_top``
     - ``newent_dmx``, both domains from their resets
     - equal, 23 s
     - equal, 404 s

``dmx_idft4`` takes two gated clocks in step two and one clock in step one, so
it is proved inside both engines rather than alone. The block proof uses
two thirds of its budget. An undecided answer there is a failure of the
target, and the unit proofs then still cover every changed module.

Step one against revision 4
---------------------------

The wrappers in ``lowpower/proofs/`` surround the same unit of either side.
Each masked output reads zero outside the cycles in which its reader takes
it, so two wrapped units are equal exactly where the readers look.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Output
     - Compared
   * - ``proof_capture``
     - ``x_i``, ``x_q``
     - on ``x_strobe``, where E1 takes the sample
   * - ``proof_capture``
     - every other output
     - every cycle
   * - ``proof_bist``
     - ``bist_rdata``, the strobes, ``bist_mode``, ``func_hold``,
       ``macro_bist_en``
     - every cycle
   * - ``proof_bist``
     - ``hist_addr``, ``coef_addr``
     - with any write or read strobe of their band
   * - ``proof_bist``
     - ``hist_data``, ``hist_mask``, ``coef_data``, ``coef_mask``
     - with any write strobe of their band
   * - ``proof_e4``, ``proof_e1``
     - ``y_i``, ``y_q``
     - on ``y_strobe``, where the output selector takes them
   * - ``proof_e4``, ``proof_e1``
     - ``hist0_q`` to ``coef1_q``
     - two cycles after that macro's BIST read strobe, where the BIST's
       read multiplexer takes them
   * - ``proof_e4``, ``proof_e1``
     - ``y_strobe``, ``y_tag``, ``y_context``, ``y_index``, ``saturated``
     - every cycle

In the engine proofs each macro wrapper is replaced by a model
(``held_hist_ram.sv``, ``held_coef_ram.sv``): the macro's pins are held at
zero while their port is idle, and its read data changes only at an edge that
enables the port, to any word. The kit's behavioural models change ``DOUT``
only at such an edge, and step one's capture registers load only after one.
The engine wrappers also drive ``func_hold`` from a BIST mode input as the
BIST does, and hold ``running`` low where the mode was high in the previous
cycle, as the capture does. Without this an engine could run with every
macro read held off, and its lanes would sum capture registers that no read
has loaded since power-up.

The front proofs replace each lane by ``free_lane.sv``: its sums are free and
the same in both designs in every cycle, and its inputs are not compared.
They leave ``y_i`` and ``y_q`` out and claim all else, the saturation flag
included, which reads the rescale's clip of the serializer at steps 15 and 18.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit and claim
     - Step one RTL to netlist
     - Revision 4 RTL to netlist
   * - ``loads_capture``
     - ``proof_capture``
     - equal, 1 s
     - equal, 1 s
   * - ``loads_bist``
     - ``proof_bist``
     - equal, 1 s
     - equal, 25 s
   * - ``loads_e2_front``
     - ``proof_e4``, 6 contexts, lane sums free, ``y_i`` and ``y_q`` left out
     - equal, 4 s
     - equal, 93 s
   * - ``loads_e3_front``
     - ``proof_e4``, 12 contexts, as E2
     - equal, 4 s
     - equal, 75 s

Planted faults
--------------

``lowpower-proofs-planted`` changes one enable in a copy of each step: in step
two E2's serializer gate loses ``step[17]``, and in step one the BIST's read
return loads only while ``func_hold`` is high, which loses a read in the last
cycles before ``bist_en`` falls (finding P3). Each copy still matches its
own netlist, and the proof across the steps finds the difference:

.. list-table::
   :header-rows: 1

   * - Planted copy
     - Proof
     - Copy to its netlist
     - Other step to that netlist
   * - step two, ``u_serial_gate`` enabled on ``datapath_on & step[14]``
     - ``gates_e2``
     - equal, 5 s
     - differs at ``saturated`` in frame 46, exit 1, 20 s
   * - step one, ``return_load`` anded with ``func_hold``
     - ``loads_bist``
     - equal, 1 s
     - differs at ``bist_rdata[10]`` in frame 22, exit 1, 2 s

What was not decided
--------------------

The engine proofs with the lanes in place, and the E1 front proof, gave no
equality within 600 s:

.. list-table::
   :header-rows: 1

   * - Proof
     - Claim
     - Answer for revision 4
   * - ``loads_e2``
     - ``proof_e4``, 6 contexts, lanes and macro models in place, every output
     - undecided after 561 s, no relation found between the registers
   * - ``loads_e3``
     - as E2, 12 contexts
     - undecided after 566 s
   * - ``loads_e1``
     - ``proof_e1``, every output
     - differs at ``y_i[2]`` in frame 126, without a complete trace (84 s)
   * - ``loads_e1_front``
     - ``proof_e1``, lane sums free, ``y_i`` and ``y_q`` left out
     - differs at ``saturated`` in frame 253, without a complete trace (34 s)
   * - ``loads_e1_capture``
     - ``proof_e1_front``: E1 behind its own side's ``dmx_capture``, lane sums
       free, ``y_i`` and ``y_q`` left out
     - undecided after 522 s; runs made paired registers differ, but no port
       showed it

On the previous version of the patches, E2 was also tried with every output
and free lane sums (undecided after 559 s), with ``y_i`` and ``y_q`` alone
and both lanes and macros free (undecided after 489 s), and with registers
that no reset sets chosen after the reset (undecided after 513 s and, with
the lanes in place, 563 s).

The E1 wrapper leaves ``x_strobe`` and ``x_first`` free, where the capture
starts a vector every 18 cycles from the alignment on. Step one's branch sum
loads only in the cycle before a chain shift, so after a stop of the datapath
clock the chains can take a sum that differs from revision 4's. With the
capture's order the next vector's sums push that value out before the
transform copies it, and with free starts they need not. A side-by-side
simulation of both wrapped units in a scratch folder agrees with this. With
random samples and stops it gave differences in ``y_i`` and ``y_q`` only
where samples came off the six-cycle grid after a stop, and none without
stops. With the
capture's order it gave none in six runs of 2 million cycles, each with
2,059 to 2,875 stops (four with a pause as long as the sweep after each
stop, two with a pause of a few cycles) and 459,668 to 634,579 output
strobes. That simulation is not a proof, and behind the capture the checker
found no answer.

So the following rest on the lockstep simulation alone: ``y_i`` and ``y_q`` of
all three engines under ``y_strobe``, which take the rescale's held result
and, in E2 and E3, the bins and serializer of steps 13 to 18; the capture
registers in the cycles in which the lanes read them; and every E1 output
against revision 4. The proofs in the tables hold for the macro models only,
which take as given that a macro ignores its idle pins and changes its read
data only at an enabled edge.

With ECO D
----------

ECO D changes the capture and the BIST of revision 4 and of both steps
alike, and leaves both patches as they were (the same SHA-1). ``make
lowpower-proofs`` ran again on the RTL of commit dda332e, on a machine that
three sign-off runs shared: every proof of the tables answered EQUIVALENT
and both planted faults were found, in 740 s. The whole-block proof of step
two against step one took 563 s of its 600 s budget, against 404 s alone
before. The engine proofs (``make lowpower-proofs-engines``) were not run
again; the lockstep of the mended RTL covers those outputs as before.
