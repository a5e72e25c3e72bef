Newent-DMX interface
====================

Newent-DMX has five port groups, one on each edge of the block and the scan
and BIST group on the south edge. The functional ports are registered at the
edge. The exceptions are the clocks, the asynchronous resets and the test
ports: ``scan_en`` and ``scan_mode`` are static controls that reach every
scan flop and the reset bypass, and ``scan_in`` and ``scan_out`` connect to
the first and last flop of a chain wherever the layout placed them. Inputs
are sampled at the rising edge of the clock named below, and outputs change
only after it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - west
     - core clock, 137.5 MHz (160 MHz in the speed grade F160)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - input sample valid, one cycle in six
   * - ``smp_frame``
     - in
     - 1
     - ``clk_core``
     - west
     - frame marker, with the first sample of a frame
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - ``clk_core``
     - west
     - input sample, two's complement
   * - ``car_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - carrier sample valid
   * - ``car_i``, ``car_q``
     - out
     - 8 each
     - ``clk_core``
     - east
     - carrier sample, two's complement, zero while ``car_valid`` is low
   * - ``car_index``
     - out
     - 5
     - ``clk_core``
     - east
     - carrier index from the plan, zero while ``car_valid`` is low
   * - ``clk_reg``
     - in
     - 1
     - 
     - north
     - register clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - write data (bits 31:12 are not read)
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - read data, zero except while ``reg_ack`` is high for a read
   * - ``bist_en``
     - in
     - 1
     - ``clk_core``
     - south
     - BIST mode
   * - ``bist_sel``
     - in
     - 4
     - ``clk_core``
     - south
     - macro select
   * - ``bist_addr``
     - in
     - 8
     - ``clk_core``
     - south
     - word address
   * - ``bist_we``, ``bist_re``
     - in
     - 1 each
     - ``clk_core``
     - south
     - write and read strobes
   * - ``bist_wdata``, ``bist_wmask``
     - in
     - 48 each
     - ``clk_core``
     - south
     - write data and bit mask (a history macro uses bits 31:0)
   * - ``bist_rdata``
     - out
     - 48
     - ``clk_core``
     - south
     - read data (bits 47:32 are zero for a history macro)
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk_core`` (chain 7 on ``clk_reg``)
     - south
     - scan chain input and output

``scan_en`` and ``scan_mode`` are held low in the functional mode and high
while shifting. They have no timing arcs.

Speed grades
------------

Revision 4 comes in two speed grades with the same function, register map,
ports, pins and latency in cycles. Everything in this specification that is
counted in core cycles holds for both, so the grades differ in the rates
that follow from the core clock alone.

.. list-table::
   :header-rows: 1

   * - Part
     - ``clk_core``
     - Input samples (one in six cycles)
     - Carrier samples, at most one in four cycles
     - Register clock
   * - ``newent_dmx``, revision 4
     - 137.5 MHz (7.2727 ns)
     - 22.9 MS/s
     - 34.4 MS/s
     - 25 MHz
   * - ``newent_dmx_f160``, speed grade F160
     - 160 MHz (6.25 ns)
     - 26.7 MS/s
     - 40.0 MS/s
     - 25 MHz

Both grades return the ID 0x4E440003. The register map and the function are
revision 4's, so software needs no means to tell the grades apart, and a
chip that must know its grade takes it from the part and the clock that it
was built with.

Compact derivative
------------------

The compact derivative (``newent_dmx_compact``) is revision 4 in an outline
of 2400 by 1200 um, for a chip that gives each slice that slot. Its
``clk_core`` runs at 137.5 MHz, and its ports, their edges and layers, the
order of the pins along each edge, the register map, the latency of every
channel and every port budget are revision 4's. It returns revision 4's ID,
0x4E440003, because nothing that software sees differs. Only the pin
positions differ, because the die is smaller, and the integration notes
list them.

Low-power derivative
--------------------

The low-power derivative (``newent_dmx_lp``) is the compact derivative with
the clocks of its register banks stopped in the cycles in which no reader
takes them. Its outline, pins and their places, ``clk_core`` at 137.5 MHz,
register map, latency and port budgets are the compact derivative's, and
every output is the same in every cycle. It returns revision 4's ID,
0x4E440003, as a stated decision: nothing that software sees differs, and
the chip takes the part from its netlist. ``scan_en`` raised in function
clocks every bank without changing what it holds, as in revision 4, so the
ports never see it. Its power at the workload is in the integration notes.

Samples
-------

Samples arrive at ``smp_*`` in one cycle of every six. The block is ready
(STATUS ``ready``) at most 262 cycles after ``rst_core_n`` rises or after the
take of a restart command, once its histories are zeroed. After BIST it is
ready only after a restart command (see BIST port).
The first cycle with ``smp_valid`` and ``smp_frame`` high while it is ready
aligns the schedule (the specification, Input capture and frame alignment),
unless one of two holds applies: a marker is ignored, and ``plan_refused`` is
set, while the active set's DENSITY is over 18 (DENSITY as it reads in the
cycle in which the marker counts; a PLAN write taken in the marker's own cycle
is carried out and not checked), and a marker is ignored without a flag while a COEF write is on its way to a
macro (a marker at ``smp_*`` in the cycle before the write's take or in the
take cycle, since a marker counts in the cycle after it is at the port). That cycle is cycle 0, ``running`` is high from cycle 1,
and sample x[n] is expected in cycle 6n. A missing sample counts as zero and
sets ``sample_missing``. ``smp_valid`` in any other cycle is ignored and sets
``sample_extra``, and ``smp_frame`` in that cycle is ignored with it.
``smp_frame`` with ``smp_valid`` low is ignored. A sample counts in the cycle
after it is at ``smp_*``, as a marker does, and raises one of these flags
only if ``running`` is high in that cycle.

Only the aligning marker sets the schedule. Frames are expected to be a
whole number of rounds (12 samples) long. A later marker on a sample x[12j]
is in phase and can flip the set (see Sets and swap). Any other marker is
ignored and sets ``frame_slip``: the schedule runs on, and the carrier
samples are unchanged.

Carriers
--------

The block presents one channel sample in every cycle of the round, and raises
``car_valid`` where the plan of that sample's set marks the channel as a
carrier, with the plan's ``car_index``. ``car_valid`` may therefore be high in
consecutive cycles. At the densest legal plan it is high 18 times in each
round of 72 cycles, one carrier sample every 4 cycles on average, and each
carrier has at most one sample in 18 cycles.

Processing latency is counted from the cycle in which the newest input sample
in a carrier sample's filter window is at ``smp_*`` (the sample at tap 0,
whatever its coefficient) to the cycle in which that carrier sample is at
``car_*``. It is fixed for each channel, whatever
the plan or the data. The newest input sample of output number i of a channel
(counted from 0 after alignment) is x[3V + 2] where

* E1 channel k: V = i;
* E2 context k: V = 2i + (k mod 2);
* E3 context c: V = 2J + (c div 2 mod 2) with J = 2i + (c mod 2).

Outputs with V such that 3V + 2 would precede the aligning sample do not
exist: every channel's output 0 is the first that is presented. Because the
rules repeat every 12 samples, they hold unchanged with the samples counted
from any in-phase marker and the outputs counted from the first one whose
newest sample is at or after it, so every carrier sample keeps its place
relative to each frame's marker.

.. list-table:: Processing latency by channel
   :header-rows: 1

   * - Channel
     - Source
     - Latency (cycles)
   * - 0
     - E1 bin 0
     - 19
   * - 1
     - E1 bin 1
     - 22
   * - 2
     - E1 bin 2
     - 25
   * - 3
     - E1 bin 3
     - 28
   * - 4
     - E1 bin 4
     - 31
   * - 5
     - E1 bin 5
     - 34
   * - 6
     - E2 context 0, bin 0
     - 35
   * - 7
     - E2 context 0, bin 1
     - 38
   * - 8
     - E2 context 1, bin 0
     - 35
   * - 9
     - E2 context 1, bin 1
     - 38
   * - 10
     - E2 context 2, bin 0
     - 41
   * - 11
     - E2 context 2, bin 1
     - 44
   * - 12
     - E2 context 3, bin 0
     - 41
   * - 13
     - E2 context 3, bin 1
     - 44
   * - 14
     - E2 context 4, bin 0
     - 47
   * - 15
     - E2 context 4, bin 1
     - 50
   * - 16
     - E2 context 5, bin 0
     - 47
   * - 17
     - E2 context 5, bin 1
     - 50
   * - 18
     - E3 context 0, bin 0
     - 51
   * - 19
     - E3 context 0, bin 1
     - 54
   * - 20
     - E3 context 1, bin 0
     - 51
   * - 21
     - E3 context 1, bin 1
     - 54
   * - 22
     - E3 context 2, bin 0
     - 51
   * - 23
     - E3 context 2, bin 1
     - 54
   * - 24
     - E3 context 3, bin 0
     - 51
   * - 25
     - E3 context 3, bin 1
     - 54
   * - 26
     - E3 context 4, bin 0
     - 57
   * - 27
     - E3 context 4, bin 1
     - 60
   * - 28
     - E3 context 5, bin 0
     - 57
   * - 29
     - E3 context 5, bin 1
     - 60
   * - 30
     - E3 context 6, bin 0
     - 57
   * - 31
     - E3 context 6, bin 1
     - 60
   * - 32
     - E3 context 7, bin 0
     - 57
   * - 33
     - E3 context 7, bin 1
     - 60
   * - 34
     - E3 context 8, bin 0
     - 63
   * - 35
     - E3 context 8, bin 1
     - 66
   * - 36
     - E3 context 9, bin 0
     - 63
   * - 37
     - E3 context 9, bin 1
     - 66
   * - 38
     - E3 context 10, bin 0
     - 63
   * - 39
     - E3 context 10, bin 1
     - 66
   * - 40
     - E3 context 11, bin 0
     - 63
   * - 41
     - E3 context 11, bin 1
     - 66

The filters' own group delay comes on top and follows from the coefficients.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until it sees ``reg_ack`` high. It then lowers ``reg_req``, and the block
lowers ``reg_ack``. A new request may start in the cycle after ``reg_ack`` is
seen low. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.

Every access is carried out in the core domain, once, in the ``clk_core``
cycle in which the synchronized request is first seen (the take cycle). The
take cycle begins at the second ``clk_core`` edge after the second ``clk_reg``
edge after the one that samples ``reg_req`` high, or one cycle later where a
synchronizer resolves late. A read returns the register as it was in that
cycle. ``reg_ack`` rises at the fifth ``clk_reg`` edge after the one that
samples ``reg_req`` high.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unmapped addresses read zero and ignore
writes, as do read-only registers. Reserved bits read zero.

The map holds for every revision of the block. Revision 2 differs from the
base revision in the rounding rule of the three rescale units (the
specification, Rescale) and in the SATURATION register. Revision 3 is
revision 2 with spare cells added in the layout, and its function is that of
revision 2. Revision 4 differs from revision 3 in two places only: bits 1
and 2 of SATURATION also record clips of the frequency shift (see Saturation
flags), and the ID register reads a new value. The ID register tells the
functions apart, not the layouts, and revisions 2 and 3 read the same ID.
The scan chain lengths of each revision are those of its own layout, and
revision 3 adds spare scan flops to the chains.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - R
     - see content
     - block identifier and revision: 0x4E440001 in the base revision,
       0x4E440002 in revisions 2 and 3, 0x4E440003 in revision 4 and in
       the speed grade F160
   * - 0x001
     - STATUS
     - R
     - 0
     - bit 0 ``swap_pending``, bit 1 ``armed``, bit 2 ``active_set``, bit 3
       ``running``, bit 4 ``ready``, bit 5 ``bist``, bit 6 ``halted``
   * - 0x002
     - COMMAND
     - W
     - 
     - bit 0 arm, bit 1 disarm, bit 2 restart; reads zero
   * - 0x003
     - FLAGS
     - R, write 1 to clear
     - 0
     - bit 0 ``write_refused``, bit 1 ``arm_refused``, bit 2 ``plan_refused``,
       bit 3 ``frame_slip``, bit 4 ``sample_missing``, bit 5 ``sample_extra``
   * - 0x004
     - SATURATION
     - R, write 1 to clear
     - 0
     - revision 2 and later: bit 0 ``e1_saturated``, bit 1
       ``e2_saturated``, bit 2 ``e3_saturated``. The base revision reads
       zero and ignores writes.
   * - 0x008 + s
     - SCALE of set s
     - R/W
     - 0xBBB
     - bits 3:0 f1, 7:4 f2, 11:8 f3 (rescale shifts)
   * - 0x00A + s
     - DENSITY of set s
     - R
     - 0
     - bits 6:0, channel samples a round that plan s marks
   * - 0x100 + 0x40 s + ch
     - PLAN of set s, channel ch (0 to 41)
     - R/W
     - 0
     - bit 5 carrier, bits 4:0 carrier index
   * - 0x800 + 0x200 s + 0x80 e + n
     - COEF of set s, engine e (0 to 2), tap n
     - W
     - 
     - bits 11:0 coefficient h[n]; taps 0 to 71 for E1, 0 to 23 for E2 and
       E3; reads zero

STATUS bits: ``running`` is high from the aligning marker until a core reset,
BIST or a restart; ``ready`` is high while the block waits for an aligning marker,
and low while ``bist`` is high;
``active_set`` is the set tag given to incoming samples; ``armed`` is high
from an accepted arm until the flip; ``swap_pending`` is high from an
accepted arm to the end of the swap (see below); ``bist`` is high from the
cycle after ``bist_en`` is first high to the cycle after it is last high;
``halted`` is high from the second cycle after ``bist_en`` is first high until the
take of a restart command while ``bist`` is low.

Sets and swap
~~~~~~~~~~~~~

While the schedule is stopped (``running`` low), the register port may write
both sets. While it runs, a write to SCALE, PLAN or COEF of set s is carried
out only if s is not the active set and no swap is pending. Otherwise it is refused: nothing changes and ``write_refused`` is set. A
COEF write reaches its macro two cycles after its take, and the macros allow
no functional access from one cycle before BIST_EN rises to one cycle after
it falls. A COEF write whose take falls between the cycle in which
``bist_en`` is first high at the port and the cycle after it is last high is
therefore refused too, and sets ``write_refused``.

An arm is accepted when the schedule runs, no swap is pending and the other
set's DENSITY is at most 18. It sets ``armed`` and ``swap_pending``. An arm
while a swap is pending or the schedule is stopped sets ``arm_refused``, and
one over 18 sets ``plan_refused`` (an arm that is both sets only
``arm_refused``). In both cases nothing else changes.

A frame marker counts in the cycle after it is at ``smp_*``, when the
block has registered it. The first in-phase frame marker that counts after
the take cycle of an accepted arm flips
``active_set`` for its own sample and clears ``armed``. ``swap_pending`` is low from cycle 63 after the marker, the cycle in which
the first E3 sample of the new set is at ``car_*``; the last sample of the
old set left in cycle 60. An access taken in cycle 63 sees the swap ended.

A disarm while ``armed`` is high cancels the swap: ``armed`` and
``swap_pending`` clear. A disarm at any other time does nothing. When arm and disarm are written together, only the disarm is performed.

BIST and the restart command cancel a swap: ``armed`` and ``swap_pending``
read zero from the second cycle after ``bist_en`` is first high, or after the
take of the restart; an in-phase marker that counts in the take cycle or the
cycle after it (t0 or t0 + 1 for BIST) still flips the set, and
``active_set`` keeps its value from then on. A restart stops the schedule as
BIST does, without touching the memories: samples in flight are lost,
carrier samples due at ``car_*`` up to the second cycle after the take of the
restart are still presented, ``car_valid`` is low from the third cycle, the
histories are zeroed, and the block waits for an aligning marker with its
plans, scales and coefficients kept. A marker at ``smp_*`` in the take cycle
of a restart aligns the schedule, which the restart stops in the next cycle,
so nothing is presented. A marker at ``smp_*`` in the cycle after the take is
ignored without a flag. The restart serves to realign after the frame
timing upstream has moved. When the restart bit is written, arm and disarm
are ignored.

Saturation flags
~~~~~~~~~~~~~~~~

From revision 2 on each engine has a sticky flag in SATURATION that records
a saturated rescale. In revision 4 the flags of E2 and E3 also record a clip
of the frequency shift ahead of their engine. A stage's flag is set when its
rescale unit, in a cycle in which it loads an output sample, rounds the I or
the Q value to a number outside -127 to 127 and therefore saturates it. The
rounded value is that of the revision 2 rule before saturation (the
specification, Rescale), which is Z itself when the shift is 0. The samples
that count are:

* E1 (bit 0): the six bins of every vector, channels 0 to 5;
* E2 (bit 1): bins 0 and 1 of every context, channels 6 to 17;
* E3 (bit 2): bins 0 and 1 of every context, channels 18 to 41.

Every channel counts, whether or not a plan marks it as a carrier, so a set
flag means that a channel sample of the stage saturated, not that a carrier
sample was clipped. In revision 4 this holds for bit 0, while bits 1 and 2
have a second cause (see below). An E2 channel whose E1 parent is marked (a
4Rs carrier), and an E3 channel whose E2 parent or E1 grandparent is marked
(a 2Rs or 4Rs carrier), sees that carrier across its whole band and can
saturate often at a scale that suits the carrier. Bit 1 therefore carries
information only in plans that mark no E1 channel, and bit 2 only in plans
that mark no E1 or E2 channel. The specification (Implementation loss) gives
the counts of a legal plan with two 4Rs carriers at the default scale.

In revisions 2 and 3 the frequency shift ahead of E2 and E3 sets no flag,
although it can clip. Ahead of E2 it clips E1 outputs, whose level f1 sets,
and ahead of E3 it clips E2 outputs, whose level f2 sets. An E1 or E2 output
(I, Q) is clipped at some phases of the shift when I - Q or I + Q is 181 or
more in magnitude, and at every odd phase (m mod 8 odd) when either is 182
or more. For example, an E1 output of (100, 100) at m mod 8 = 1 leaves the
shift as (0, 141) and enters E2 as (0, 127), with all three flags clear. In
these revisions a carrier can therefore be clipped while SATURATION reads 0.
To avoid it, f1 and f2 must keep I - Q and I + Q of every E1 and E2 output
within 180 in magnitude.

In revision 4 a shift clip sets the flag of the engine that contains the
shift. A shift clips a sample when it limits the I or the Q value to -128 to
127 (the specification, Frequency shift), at any phase. With the rescales of
revision 2 only the odd phases can clip, by the bounds above. The samples
that count are those that the engine writes to its history while running:

* E2 (bit 1): every output of E1 channels 0 to 5, at the shift ahead of E2;
* E3 (bit 2): every output of E2 channels 6 to 17, at the shift ahead of E3.

Every channel counts here too, carrier or not. The example above sets bit 1
and leaves bit 0 clear. A clip ahead of E2 is charged to E2, not to E1,
because the E1 sample itself leaves ``car_*`` unclipped. In revision 4 a set
bit 1 therefore means that an E2 rescale saturated or that an input of E2 was
clipped at the shift, so f2 or f1 may be the cause. A set bit 2 means that an
E3 rescale saturated or that an input of E3 was clipped at the shift, so f3
or f2 may be the cause. Software cannot tell the two causes apart. In a
plan that marks E1 channel 1 as a 4Rs carrier, bit 0 stays clear as long as
no E1 sample saturates, and the clipped value reaches only the E2 and E3
channels below that carrier, which a legal plan does not mark (the hardware
does not check overlap). Bits 1 and 2 thus carry information in the same
plans as in revision 2, and bit 0 keeps its meaning.

A rescale unit loads a channel sample two cycles before the cycle in which
the sample is at ``car_*``, or would be if its channel were a carrier. A
saturated sample that belongs at ``car_*`` in cycle c therefore sets its flag
at the end of cycle c - 2, and a read taken in cycle c - 1 or later returns
the flag set. Every sample loaded while ``running`` is high counts, including
those that a restart or BIST drops before they reach ``car_*``. The last
cycle that can set a flag is the last one in which ``running`` is high: the
cycle after the take of a restart, or cycle t0 + 1 for BIST entered with
``bist_en`` first high at the port in cycle t0.

In revision 4 the shift of the next engine takes the same sample in cycle c,
and that engine writes the shifted sample to its history in cycle c + 1. A
shift clip sets its flag at the end of cycle c + 1, provided ``running`` is
high in that cycle, and a read taken in cycle c + 2 or later returns the flag
set. An E1 sample at ``car_*`` in cycle c thus sets bit 0 at the end of
cycle c - 2 if its rescale saturated, and bit 1 at the end of cycle c + 1 if
the shift clipped it. The last shift clip that counts is that of a sample at
``car_*`` in the take cycle of a restart, or in cycle t0 for BIST. Samples
presented after it do not count at the shift. No shift clip counts while
``running`` is low: the sweep that zeroes the histories passes zeros through
the shift, and nothing is written to a history while halted.

E1, E2 and E3 samples are at ``car_*`` in cycles congruent to 1, 2 and 0
modulo 3, counted from cycle 0 of the alignment (see Samples). In revision 4
bit 1 is therefore set by an E2 rescale at the end of a cycle congruent to 0
and by a shift clip at the end of a cycle congruent to 2. Bit 2 is set by an
E3 rescale at the end of a cycle congruent to 1 and by a shift clip at the
end of a cycle congruent to 0. The two causes of one flag never fall in one
cycle.

A flag stays set until a write to SATURATION with its bit at 1, or a core
reset, clears it. A 0 bit leaves its flag as it is, and bits 31:3 of the
write data are ignored. Writes to SATURATION are never refused, since the set
rules of SCALE, PLAN and COEF do not apply to it, and they never set
``write_refused``. In normal use software reads SATURATION and writes the
value read back, which clears exactly the flags it has seen. A flag that was
clear in the read and is set before the write then stays set.

In the table below a set is a rescale saturation, or in revision 4 a shift
clip, that sets a flag at the end of the cycle given above.

.. list-table:: Where requests meet on SATURATION
   :header-rows: 1

   * - Case
     - Outcome
   * - a set in the take cycle of a read
     - the read returns the flag as it was before that cycle, and the next
       read returns it set
   * - a clear and a read
     - the port carries one request at a time, so they never meet in one
       cycle. A read taken after the clear's take returns the cleared bits
       at 0 unless a set has occurred since.
   * - a core reset alone, in mid-traffic
     - all three flags read 0 from the reset on, and a set due at the end of
       the cycle in which ``rst_core_n`` falls is lost. The port takes no
       request until the core's reset status is up again.
   * - an access in the first cycle after a core reset ends
     - it is carried out once the core's reset status is up. A read returns 0
       in bits 2:0, because no sample is loaded or written to a history
       before the histories are zeroed and a marker aligns the schedule. A
       clear cut by the reset and carried out again after it therefore finds
       the flags at 0 and has no effect.
   * - a register reset alone, in mid-traffic
     - the flags keep their values and go on being set, because they belong
       to the core domain. A clear cut by the reset is carried out once or
       not at all, as for any register.
   * - an access in the first cycle after a register reset ends
     - carried out normally. A read returns the flags as they stand in its
       take cycle.
   * - BIST
     - no flag is set after the last running cycle (above). The flags keep
       their values, and reads and clears are carried out as usual, since
       BIST does not reach the register.
   * - the halt after BIST, and the restart command
     - the flags keep their values and no flag is set while halted or while
       the histories are zeroed. The restart does not clear them. Flags are
       set again only after a marker has aligned the schedule.
   * - a swap of sets
     - the flags belong to no set. A sample counts under the scale of its
       own set, and the shift is the same in both sets.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to the standby set while a swap is pending
     - refused, ``write_refused`` set
   * - write to the active set while running
     - refused, ``write_refused`` set
   * - arm while armed or pending
     - refused, ``arm_refused`` set, the pending swap continues
   * - arm taken in the cycle in which an in-phase marker counts
     - the arm is accepted, that marker does not flip; the next in-phase
       marker does
   * - disarm taken in the cycle in which an in-phase marker counts
     - the marker flips the set, the disarm does nothing
   * - disarm taken after the flip, while ``swap_pending`` is high
     - does nothing; writes to either set stay refused until
       ``swap_pending`` clears
   * - a flag of FLAGS or SATURATION set by the hardware in the take cycle
       of a write that clears it
     - the flag stays set. In revision 4 this holds for a shift clip too,
       which sets its flag in the cycle of the history write (see Saturation
       flags).
   * - register writes during BIST
     - SCALE and PLAN of either set are written, COEF is refused
   * - COEF write and an aligning marker
     - the marker is ignored while the write is on its way to the macro, and
       a later marker aligns
   * - BIST entered while running
     - the schedule stops, samples in flight are lost, ``car_valid`` is low
       from the second cycle after ``bist_en`` is first high
   * - a frame marker while the block is not ready
     - ignored, no flag
   * - samples while the schedule is stopped
     - ignored, no flag (a sample counts in the cycle after it is at
       ``smp_*``, see Samples)
   * - BIST and the sets
     - ``active_set`` and both sets' plans and scales are kept, the swap is
       cancelled; ``ready`` stays low after BIST until a restart command
   * - restart command while ``bist`` is high
     - has no effect beyond BIST's own; ``halted`` stays set until a restart
       after BIST
   * - core reset while ``halted`` is high
     - clears ``halted``, and with it both plans, so no channel is a carrier
       until software has loaded a plan and its coefficients
   * - a core reset while ``bist_en`` is high
     - the BIST mode ends with the reset and starts again after it, as on a
       rising ``bist_en``; accesses during the reset are ignored, and a COEF
       write refused before the reset stays refused

Resets
~~~~~~

A core reset (``rst_core_n`` low) stops the schedule, clears ``car_*``,
returns every core register to its reset value (both plans, both scales,
STATUS, FLAGS and SATURATION, the swap state), and after its release zeroes the histories
for 256 cycles and waits for an aligning marker. Coefficient memories keep
their contents, since no macro pin changes between clock edges, and a COEF
write taken before the reset still reaches its macro. While the core is in
reset the register port acknowledges no request: the request waits and is
carried out after the core leaves reset.

The core's reset status stays low after the reset until the core has seen
the register domain's request low. The register domain withdraws a request
whose acknowledge it has not captured while that status is low, and raises
it again when the status returns, and the core takes no request before then.
A core reset that cuts an access after its take cycle finds it carried out
already. If the register domain has not yet captured the acknowledge, the
access is carried out again after the reset, so a write leaves the written
value and a read returns the value after the reset. Otherwise the access is
complete and never carried out a second time: the reset then returns the
written register to its reset value (COEF keeps the word), and a read returns
the value before the reset. The master cannot tell the two apart and must
expect either outcome. The acknowledge counts as captured once the first
flop of the register domain's synchronizer holds it, about one ``clk_reg``
cycle before ``reg_ack`` rises, so a completed access shows ``reg_ack``
within two ``clk_reg`` cycles of the reset, and an access carried out again
shows it only after the handshake has run again. A core reset asserted in
the take cycle cuts the access before it is carried out.

A register reset (``rst_reg_n`` low) returns the front end to idle and clears
``reg_ack`` and ``reg_rdata``. The core keeps running and keeps its
registers. An access cut by a register reset is carried out once if the core
had taken it before the request was withdrawn, and not at all otherwise; the
master cannot tell which and must read the register back. After either reset
ends, a request raised in the first cycle is carried out normally. After a
register reset the block first samples ``reg_req`` at the third ``clk_reg``
edge after ``rst_reg_n`` rises.

These rules hold for a core reset as short as one ``clk_core`` cycle and a
register reset as short as one ``clk_reg`` cycle. The crossing assumes that
``clk_core`` is faster than ``clk_reg``, as it is in the functional mode
(the shift mode makes no register transfer).

BIST port
---------

BIST reaches one macro at a time through its BIST pins:

.. list-table::
   :header-rows: 1

   * - ``bist_sel``
     - Macro
   * - 0, 1
     - E1 history 0, 1
   * - 2, 3
     - E2 history 0, 1
   * - 4, 5
     - E3 history 0, 1
   * - 6, 7
     - E1 coefficients, set 0, 1
   * - 8, 9
     - E2 coefficients, set 0, 1
   * - 10, 11
     - E3 coefficients, set 0, 1
   * - 12 to 15
     - none: writes are ignored, reads return zero

With ``bist_en`` first high in cycle t0, the engines stop, and accesses may
be given from cycle t0 + 1 on, one in every cycle if need be. A write given
in cycle t (``bist_we`` high) stores ``bist_wdata`` in the bits where
``bist_wmask`` is 1 at
``bist_addr`` of the selected macro. A read given in cycle t (``bist_re``
high) shows the word on ``bist_rdata`` in cycle t + 6, and ``bist_rdata``
holds it until the next read's word arrives. A read given after a write
returns the written word. If ``bist_we`` and ``bist_re`` are both high, only
the write is carried out. The last access must be given while ``bist_en`` is
still high.

BIST overwrites both coefficient sets, so after ``bist_en`` falls the block
stays stopped with ``halted`` high: it zeroes the histories and ignores
markers. Software loads both sets' coefficients again (COEF writes are
carried out from the second cycle after ``bist_en`` is last high) and then
writes the restart command, after which the block zeroes the histories and
waits for an aligning marker as after any restart.

Scan
----

In the ``shift`` mode both clocks run at 25 MHz from the tester, with
``scan_en`` and ``scan_mode`` high. Chains 0 to 6 shift on ``clk_core`` and
chain 7 on ``clk_reg``. Scan data enters at ``scan_in[i]`` and leaves at
``scan_out[i]`` after the chain's length in cycles. Both resets must be held
released while shifting, because ``scan_mode`` bypasses the reset
synchronizers. A capture cycle (``scan_en`` low) is clocked by ``clk_core``,
and by ``clk_reg`` for chain 7. In the functional mode ``scan_out`` follows
the last flop of each chain and carries no function.
