Newent-DMX specification
========================

Newent-DMX is the demultiplexer slice of one uplink beam in a regenerative
satellite payload. It takes the beam's complex samples (8-bit I and Q, one
every six cycles of the 137.5 MHz core clock) and splits the band into QPSK
carriers at Rs, 2Rs and 4Rs through a 3:2:2 tree of oversampled polyphase
processors, following Tree no. 2 of *Bit-level design of an on-board
multicarrier demultiplexer* (Section 2). Carrier samples leave at three
samples per symbol with a 5-bit carrier index. A register port on a 25 MHz
clock loads the frequency plan, the scale settings and the filter
coefficients.

The block is one level, ``newent_dmx``, implemented flat in IHP SG13G2 with
twelve SRAM macros. Ports, registers and the latency of every channel are
given in the interface specification.

Tree and channels
-----------------

The input rate is fs = 137.5 MHz / 6 = 22.92 MHz, which is 36 Rs. Three
processors form the tree:

.. list-table::
   :header-rows: 1

   * - Engine
     - Branches M
     - Decimation D
     - Contexts
     - Vectors a round
     - Cycles a vector
     - Output rate a channel
     - Kept bins
   * - E1
     - 6
     - 3
     - 1
     - 4
     - 18
     - 12 Rs (4Rs carriers)
     - all 6
   * - E2
     - 4
     - 2
     - 6 (E1 channels)
     - 12
     - 6
     - 6 Rs (2Rs carriers)
     - 0 and 1
   * - E3
     - 4
     - 2
     - 12 (E2 channels)
     - 12
     - 6
     - 3 Rs (Rs carriers)
     - 0 and 1

The schedule repeats every round of 72 core cycles, which holds 12 input
samples. Each engine is busy in every cycle of the round.

An E1 channel is 12 Rs wide at its output and useful over 6 Rs. E2 and E3
therefore see each input at twice its useful bandwidth, and only two of the
four bins of their transforms are useful. To line the useful halves up with
bins 0 and 1, every E2 and E3 input stream is shifted up by a quarter of its
useful bandwidth (1.5 Rs ahead of E2, 0.75 Rs ahead of E3), which is a
rotation by exp(j pi m / 4) of sample m.

Channels are numbered 0 to 41:

.. list-table::
   :header-rows: 1

   * - Channels
     - Source
     - Number
     - Centre frequency (Rs)
     - Samples a round
   * - 0 to 5
     - E1 bin k
     - k
     - 6 k
     - 4
   * - 6 to 17
     - E2 context k, bin b
     - 6 + 2 k + b
     - 6 k + 3 b - 1.5
     - 2
   * - 18 to 41
     - E3 context c = 2 k + b', bin b
     - 18 + 2 c + b
     - 6 k + 3 b' - 1.5 + 1.5 b - 0.75
     - 1

Frequencies are taken modulo 36 Rs (E1 channel 3 lies at the band edge,
+-18 Rs). The E2 channel 6 + 2k + b is E3 context 2k + b.

Arithmetic
----------

All arithmetic up to a rescale unit is exact integer arithmetic. Samples are
two's complement 8-bit integers, coefficients two's complement 12-bit
integers. Exact means that the hardware keeps every bit that the worst case
of any sample and coefficient values can produce, so the order of additions
does not matter.

Reference channelizer
~~~~~~~~~~~~~~~~~~~~~

Each context of an engine sees one complex stream ``u[i]``, indexed from the
frame alignment (i = 0 is the first sample after alignment, and ``u[i] = 0``
for i < 0). A context completes a vector on every D-th sample, starting at
its phase ``p0``: vector ``m`` has newest sample ``u[m D + p0]``. Write
``u'[i] = u[i + p0]``. With prototype ``h[n]`` of length N, bin k of vector
m is

.. math::

   Z_k[m] = \sum_{n=0}^{N-1} h[n] \, u'[mD - n] \, W(k (n - mD))

where ``W(q)`` is the integer form of exp(j 2 pi q / M):

* M = 6: ``W(q) = C(q mod 6) + j S(q mod 6)`` with C = (1024, 512, -512,
  -1024, -512, 512) and S = (0, 887, 887, 0, -887, -887) for q mod 6 = 0 to
  5. The factor 1024 is removed by the rescale shift, and 887/1024 stands for
  sqrt(3)/2.
* M = 4: ``W(q) = j^(q mod 4)``.

A tone at the centre of bin k gives a constant ``Z_k``. This is the plain
downconverting channelizer, and the reference model computes it in that form.

The engines compute it in polyphase form. Branch p of vector m sums the taps
n = p, p + M, p + 2M, and so on:

.. math::

   v_p[m] = \sum_r h[p + rM] \, u'[mD - p - rM]

and the transform gives ``Z_k = sum_p v_p W(k p)``. Because D = M/2,
``W(-k m D)`` is (-1)^(k m), so on odd vectors (odd m, counted per context
from alignment) branch p feeds transform input (p + M/2) mod M. Without that
rotation every odd bin changes sign on alternate vectors.

.. list-table:: Engine parameters
   :header-rows: 1

   * - Engine
     - Stream u
     - Phase p0
     - Prototype
   * - E1
     - the input samples x
     - 2
     - h1, 72 taps
   * - E2 context k
     - E1 bin k, shifted
     - k mod 2
     - h2, 24 taps
   * - E3 context c
     - E2 channel c, shifted
     - c mod 2
     - h3, 24 taps

The E1 vector m therefore has newest sample x[3m + 2]. E2 context k uses the
E1 outputs of vectors m' = 2m + (k mod 2), and E3 context c uses the outputs
of E2 context c/2 (rounded down) with index 2m + (c mod 2).

Frequency shift
~~~~~~~~~~~~~~~

Sample ``y[m]`` of E1 bin k (or of E2 channel c) enters E2 (or E3) as
``u[m] = rot(y[m], m mod 8)``. With ``(a, b)`` the sample turned first by
j^(q div 2), which is exact (a 9-bit range):

* q even: ``u = sat(a) + j sat(b)``.
* q odd: ``u = sat(floor(((a - b) * 181 + 128) / 256)) + j sat(floor(((a +
  b) * 181 + 128) / 256))``, with 181/256 for 1/sqrt(2).

``sat`` limits to -128 to 127. Here ``m`` is the stream's own index from
alignment: the E1 vector number for E2 inputs, the E2 context's vector number
for E3 inputs. The shifted values are the same in every revision (see
Rescale), and revision 4 adds an output that marks a clip.

Rescale
~~~~~~~

Each engine's rescale unit returns a bin to 8-bit I and Q by dividing Z by
2^S, rounding and saturating, on I and Q separately. S is ``10 + f1`` for E1
and ``f2`` or ``f3`` for E2 and E3, where f is a 4-bit field of the scale
register of the vector's set. For S = 0 nothing is rounded. The rule changed
in revision 2 and is kept in revisions 3 and 4. The ID register gives the
rule (the interface specification, Register map):

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - Rounding
     - Saturation
   * - base
     - 0x4E440001
     - round half up: ``floor((Z + 2^(S-1)) / 2^S)``
     - -128 to 127
   * - 2
     - 0x4E440002
     - round half to even: the nearest integer to Z / 2^S, and of two
       equally near the even one, for negative Z too
     - -127 to 127
   * - 3
     - 0x4E440002
     - as in revision 2
     - -127 to 127
   * - 4
     - 0x4E440003
     - as in revision 2
     - -127 to 127

In revision 2, for example, 2.5 rounds to 2, 3.5 to 4, -2.5 to -2 and -1.5
to -2, and -127.5 rounds to -128 and saturates to -127. The same rule holds
at all three rescales. Round half to even removes the bias of the ties, and
the symmetric range keeps negation exact, so a carrier's constellation has
no preferred direction. Revision 2 also records every saturated rescale in a
sticky flag per stage (the interface specification, Saturation flags).

The frequency shift ahead of E2 and E3 keeps its own rounding in every
revision (181/256 for 1/sqrt(2), round half up, saturation to -128 to 127).
It is not a rescale, and the change of revision 2 is limited to the three
rescales, so revision 2 leaves the shift's logic unchanged. Revision 4 adds
a clip output to the shift for the saturation flags, and the shifted values
stay as they were. With E1 and E2 outputs in -127 to 127 the quarter turns
are exact and never clip. An eighth turn still clips when a - b or a + b is
181 or more, or -182 or less, and gives -128 whenever it is -181 or less. E2
and E3 can therefore still see clipped values and -128 at their inputs in
revision 2 and later. Ahead of E2 they come from large E1 outputs, whose
level f1 sets, and ahead of E3 from large E2 outputs, whose level f2 sets.
The model checks these bounds over every pair of values in -127 to 127,
which covers the outputs of both stages.

Implementation loss
^^^^^^^^^^^^^^^^^^^

The loss of each rule is measured against an unrounded channelizer: the same
tree with the same coefficients, scale (0xBBB) and structure, including the
shift's 181/256, computed in floating point with no rounding and no
saturation anywhere. Both take the same integer input, so the figures hold
the error of the three rescales and of the shift alone. The inputs are those
of the histograms below (144,000 samples at 32 LSB rms on I and Q). The error
of a carrier sample is the rounded output less the unrounded one, in LSB of
the 8-bit output. The error figures and the saturated carrier samples leave
out the first 64 outputs of each channel.

The error rms is given per component, sqrt(mean(eI^2 + eQ^2) / 2), like the
signal levels, which are 37.5 LSB rms on I and Q for the carriers of the
first scenario and 47.5 LSB for those of the second. The script prints the
rms of the complex error, which is sqrt(2) times larger. The error power is
given relative to the power of the unrounded carrier samples, so it is the
square of the ratio of the two rms values.

.. list-table:: Error of the carrier samples (``python3 implementation_loss.py`` in ``model/``, commit e9eb03c)
   :header-rows: 1

   * - Scenario
     - Rule
     - Mean error I, Q (LSB)
     - Error rms per component (LSB)
     - Error over signal power
     - Saturated carrier samples
   * - 18 carriers at Rs (214,848 samples, 37.5 LSB rms)
     - round half up, -128 to 127
     - +0.0011, +0.0010
     - 0.536
     - -36.89 dB
     - 0
   * - 
     - round half to even, -127 to 127
     - +0.0008, +0.0008
     - 0.536
     - -36.89 dB
     - 0
   * - two carriers at 4Rs, one at Rs (107,808 samples, 47.5 LSB rms)
     - round half up, -128 to 127
     - -0.0003, +0.0008
     - 0.324
     - -43.32 dB
     - 0
   * - 
     - round half to even, -127 to 127
     - -0.0004, +0.0008
     - 0.324
     - -43.32 dB
     - 0

At the default scale the two rules differ by less than 0.001 LSB in mean
error and by less than 0.01 dB in error power, because ties are rare at
shifts of 21 and 11 bits.

Counted as noise added to the carrier, an error-to-signal power ratio r
lowers the carrier's Es/N0 by 10 log10(1 + r Es/N0). At Es/N0 = 10 dB this
is 0.009 dB for the 18 carriers at Rs (r = 2.05e-4) and 0.002 dB for the
carriers of the second scenario (r = 4.66e-5), under either rule. These
figures hold for an input at 32 LSB rms on I and Q and the default scale.
The rounding error does not scale with the signal, so r and the loss grow as
the input level falls. These are the figures that the approval of the
implementation-loss budget for revision 2 rests on. No budget is stated or
approved here.

The same run counts the saturated samples of every channel as the flags of
revision 2 see them: all outputs from the first, carrier or not. No E1 sample
and no carrier sample saturates in either scenario. In the first scenario
4 E2 samples saturate (3 under round half up), in channels that feed E3
carriers. In the second, which is a legal plan, 361 of the 24,000 outputs of
E2 channel 9 saturate, and 6,285 outputs of E3 channels 22 to 25 and 34 to
37 (343 and 6,140 under round half up). Most of the E3 saturations fall in
channels 23, 24, 35 and 36. These channels lie under the 4Rs carriers and see
them across their whole band, so at the default scale the E2 and E3 flags
are set although no carrier is clipped (the interface specification,
Saturation flags).

Wordlengths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Node
     - Bits
     - Reason
   * - sample, coefficient
     - 8, 12
     - interface and register format
   * - product (each of I and Q)
     - 20
     - 8 x 12 bits, exact
   * - E1 branch sum v_p
     - 24
     - 12 products
   * - E1 transform Z
     - 37
     - 6 inputs times 1024 plus 887, exact
   * - E2, E3 branch sum v_p
     - 23
     - 6 products
   * - E2, E3 transform Z
     - 25
     - 4 inputs
   * - rescaled output
     - 8
     - passed between processors, as in the reference paper (Section 4)

The reference paper (Section 3) trims the most significant bits of inner
nodes to what the data statistics reach. Here the inner nodes are kept exact
and the rounding points are the rescale of each stage, whose shift is
chosen from histograms of the node before it. The model prints those
histograms for the two scenarios of the paper (all narrow carriers, and two
4Rs carriers with one Rs carrier) and the share of clipped values at each
rescale. The second scenario gives 23,872 E3 values of its Rs carrier, so
its result of no clipped value bounds the clipping probability there only to
about 1.3e-4 (at 95 % confidence). The frequency shift ahead of E2 and E3 is
a second, smaller rounding and saturation point (see Rescale).

Prototype filters
~~~~~~~~~~~~~~~~~

The prototypes are real, even-symmetric low-pass filters designed by a
Kaiser window on an ideal low-pass and quantised to 12 bits. Their lengths
follow the lane count (four lanes: 72, 24 and 24 taps, each a whole multiple
of the branch count).

.. list-table::
   :header-rows: 1

   * - Prototype
     - Input rate
     - Passband edge
     - Stopband edge
   * - h1
     - 36 Rs
     - 3 Rs
     - 6 Rs
   * - h2
     - 12 Rs
     - 1.5 Rs
     - 3 Rs
   * - h3
     - 6 Rs
     - 0.75 Rs
     - 1.5 Rs

With the Kaiser parameters below and a passband gain above 2 for h1 (so
that its largest tap uses the top coefficient bit), the quantized defaults
give:

.. list-table::
   :header-rows: 1

   * - Prototype
     - Taps
     - Kaiser beta
     - Largest tap
     - Passband gain
     - Ripple
     - Stopband
   * - h1
     - 72
     - 9.3
     - 1047
     - 2.10
     - 0.012 dB
     - 59.8 dB
   * - h2, h3
     - 24
     - 4.4
     - 1084
     - 1.50
     - 0.064 dB
     - 48.8 dB

The h1 stopband is set by the 12-bit coefficients, not by the length: the
five outermost taps at each end round to zero. The default scale fields are
f1 = f2 = f3 = 11 (SCALE = 0xBBB, the reset value).

The histograms (``python3 histograms.py`` in ``model/``, commit e9eb03c)
count the I and Q values of the carriers and of the channels that feed them,
from output 64 on, under the base revision's rule. With the input at 32 LSB
rms they show 3 clipped values in 574,464 at the E2 rescale for 18 Rs
carriers, and no clipped value at any rescale for two 4Rs carriers with one
Rs carrier. The flags of revision 2 count every channel of a stage under that
revision's rule, including channels that feed no carrier, so the same inputs
give the higher counts of Implementation loss.

The coefficients are register contents, so a ground plan may load others.
The model (``model/``) writes the defaults into ``tests/cases/``.

Frequency plans
---------------

A plan gives each of the 42 channels a carrier bit and a 5-bit carrier index.
A legal plan marks channels whose bands do not overlap, holds only Rs, 2Rs and
4Rs carriers (a 3:2:2 tree has no node at 24 cycles a sample, so no 3Rs
carrier), and marks at most 18 channel samples a round, counted as 4 for each
E1 channel, 2 for each E2 channel and 1 for each E3 channel. The hardware
refuses to arm a plan over 18 samples a round. Overlap is not checked by the
hardware. At 18 samples a round a carrier sample leaves every 4 cycles on
average, which is the reference paper's frequency plan No. 2 for this tree.

Schedule
--------

Cycle numbers below count from the cycle in which the aligning frame marker
is at ``smp_*`` (cycle 0), so input sample x[n] is at the port in cycle 6n.
An operation "in cycle t" uses the values that registers hold during t and
takes effect at the clock edge that ends t. An SRAM access in cycle t has its
address, data and enables at the macro pins during t.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - history and coefficient read
     - t
   * - SRAM output captured at the macro
     - t + 1
   * - partial products
     - t + 2
   * - product
     - t + 3
   * - accumulate (``acc <= clear ? product : acc + product``)
     - t + 4
   * - E1 lane adder tree
     - t + 5 for the last read t of a branch
   * - E1 transform, one bin every 3 cycles
     - bin k held in 18m + 29 + 3k
   * - E2 or E3 transform, 2 stages
     - A + 5 and A + 6
   * - E2 and E3 serializer, rescale
     - one cycle each
   * - E1 rescale
     - one cycle

Here A is the last read cycle of an E2 or E3 vector.

Input and E1
~~~~~~~~~~~~

The input capture registers x[n] in cycle 6n and holds it in cycle 6n + 1. It
is written to both E1 history macros twice: in cycle 6n + 2 into the low half
of word n, and in cycle 6n + 3 into the high half of word n + 6.

E1 vector m starts when x[3m] is held and reads in cycles 18m + 2 to 18m + 19.
In read i (0 to 17) it works on branch p = 5 - (i div 3) and tap group c = i
mod 3, so branch 0, which holds the newest sample, is read last (cycles 18m +
17 to 18m + 19). Branch sums are held in cycle 18m + 25 - 3p. The transform
then works on one bin at a time: it keeps its own copy of the six sums, adds
the pairs (p, p + 3) in one stage, and accumulates a bin in three cycles, so
bin k is held in cycle 18m + 29 + 3k, where it also serves as the serializer.
The rescale runs in the same cycle, and the rescaled sample is held in cycle
T = 18m + 30 + 3k. A swap flips the set tag only at a round boundary, so
the tag of x[3m], known when the vector starts, is the tag of its newest
sample.

E2 and E3
~~~~~~~~~

An engine's rescaled samples come in pairs, contexts 2q and 2q + 1 of the next
engine, three cycles apart: E1 bins 2q and 2q + 1 of one vector, or bins 0 and
1 of one E2 vector. Each sample of a pair is shifted in cycle T + 1 and written
in cycle T + 2, where T is the cycle in which it is held.

Of each pair exactly one context completes a vector: context 2q + (s mod 2),
where s is the stream index of the pair. That vector reads in cycles T + 2 to
T + 7, where T is the cycle in which the first sample of the pair is held,
with tap r = 5 in the first read and r = 0 in the last (A = T + 7). Its set is
the tag of that pair. The completing sample is written in cycle T + 2 or T +
5, before the last read, which is the only one that needs it. Accumulators are
final in A + 5, the transform output is held in A + 7, and bins 0 and 1 are
rescaled and held in cycles A + 9 and A + 12.

Pairs arrive every 6 cycles from each engine, so E2 and E3 start a vector
every 6 cycles and read in every cycle.

Output
~~~~~~

Each rescaled sample reaches ``car_*`` one cycle after it is held, so E1, E2
and E3 samples take round cycles congruent to 1, 2 and 0 modulo 3. Every
channel therefore has fixed cycles in the round, and its latency (the
interface specification's table) is constant. The largest latency is 66
cycles (E3 channels 35, 37, 39 and 41), against the limit of 110.

The engines run only the vectors that complete after alignment, from the
zeroed histories, so the first output of every channel is its output 0. When
the schedule stops (reset or BIST), vectors in flight are dropped.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
   * - E1, E2, E3 history 0 and 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - samples; port A writes with a half-word mask, port B reads
   * - E1, E2, E3 coefficients, set 0 and set 1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - four 12-bit coefficients a word, one for each lane

A history word holds two samples: bits 7:0 I and 15:8 Q of the low sample,
bits 23:16 I and 31:24 Q of the high sample. Both macros of a pair hold the
same words, so that each cycle reads two words.

.. list-table:: History words
   :header-rows: 1

   * - Engine
     - Word
     - Address
     - Macro 0 reads
     - Macro 1 reads
   * - E1
     - word n = (x[n], x[n - 6])
     - n mod 256
     - word 3m + 2 - p - 24c
     - word 3m + 2 - p - 24c - 12
   * - E2 context k, E3 context c
     - word j = (u[2j + p0], u[2j + p0 - 1])
     - 16 k or 16 c, plus j mod 16
     - word m - 2r
     - word m - 2r - 1

In E1, lane l of read (p, c) takes tap r = 4c + l of branch p: lanes 0 and 1
the low and high samples of macro 0, lanes 2 and 3 those of macro 1. In E2
and E3, lane l is branch l: lanes 0 and 1 from macro 0, lanes 2 and 3 from
macro 1, low sample first.

A stream sample u[i] goes into the low half of word (i - p0)/2 when i - p0 is
even and into the high half of word (i - p0 + 1)/2 otherwise, once into each
macro. E2 and E3 histories use 96 and 192 words.

.. list-table:: Coefficient words
   :header-rows: 1

   * - Engine
     - Words
     - Word address
     - Field l (bits 12l + 11 to 12l)
   * - E1
     - 18
     - 3p + c
     - h1[p + 6(4c + l)]
   * - E2, E3
     - 6
     - r
     - h[l + 4r]

The E1 vector reads word 3p + c of the coefficient macro of its set in read
(p, c), and an E2 or E3 vector reads word r with tap r.

After a core reset and after BIST, every history word of the six macros is
written to zero in 256 cycles, and the block accepts an aligning marker only
after that. Coefficient memories are never cleared by the block.

The flops that drive macro pins, and the coefficient write from its take to
the macro, have no asynchronous reset, so the pins change only just after a
clock edge. A core reset asserted in mid-traffic would otherwise move an
address or enable inside a macro's setup or hold window and could disturb
stored words, which neither timing analysis nor RTL simulation shows. Each
such flop takes its reset value from the cycle after the reset is asserted,
because its input follows reset registers, and the write enables that a
COEF write has already set are kept, so the write completes.

Sets and swap
-------------

Coefficients, scale settings and plan exist twice, as set 0 and set 1. Each
sample carries a one-bit set tag from the input capture on. Each vector uses
the coefficients and scale of the set that its newest sample names, and the
output selector uses the plan that each channel sample names, so no vector or
carrier sample mixes sets. The tag of incoming samples is the active set.

An arm command prepares a swap to the other set, and the tag flips at the
first frame marker in phase after it. The flip takes effect for the marker's
own sample. The first E1, E2 and E3 samples of the new set reach ``car_*``
31, 47 and 63 cycles after that marker, and ``swap_pending`` clears in cycle
63, when the last sample of the old set has left. The register rules for arm,
disarm and writes during a pending swap are in the interface specification.

Input capture and frame alignment
---------------------------------

While the schedule is stopped (after a reset or BIST, once the histories are
zeroed), a cycle with ``smp_valid`` and ``smp_frame`` both high aligns the
schedule: that cycle is cycle 0 and its sample is x[0]. From then on a sample
is expected in every sixth cycle. A frame marker with an expected sample in a
round cycle that is a multiple of 72 is in phase, and frames are expected to
be a whole number of rounds long. Later markers never move the schedule: one in phase
can only flip the set, so every carrier sample keeps its place relative to
each frame's marker, which a downstream burst time plan relies on. The capture keeps the schedule whatever the port does:

* an expected cycle without ``smp_valid`` enters a zero sample and sets
  ``sample_missing``;
* ``smp_valid`` in any other cycle is ignored and sets ``sample_extra``;
* a marker out of phase is ignored (no realignment, no swap) and sets
  ``frame_slip``.

BIST
----

``bist_en`` is a mode input. While it is high the engines are stopped,
``car_valid`` is low (from the second cycle after ``bist_en`` rises) and the
BIST port reaches each macro through its own
BIST pins. The block holds every functional MEN, REN and WEN low from one
cycle before the macros' BIST_EN rises until one cycle after it falls, a
core reset included,
because the macros allow no access in those cycles and their timing views
give BIST_EN no arc. BIST writes a history macro through port A and reads it
through port B. BIST writes overwrite the histories and the coefficient sets.
The block therefore stays halted after BIST, ignoring markers, until software
has loaded both sets again and written the restart command, which zeroes the
histories and waits for a new aligning marker.
The port timing is in the interface specification.

Revision 2
----------

Revision 2 is the frozen design with two changes: round half to even with
symmetric saturation at the three rescales (see Rescale), and the SATURATION
register, which holds a sticky flag per stage (the interface specification,
Saturation flags). Its ID register reads 0x4E440002. The macros, pins, clock
tree, outline and the latency of every channel are those of the base
revision, and the frequency shift is unchanged.

The new rounding stays within the rescale unit's own cycle. Each flag is a
flop in the core domain on an ungated leaf of the ``clk_core`` tree beside
its rescale unit, set from the rounded value of the cycle in which the unit
loads an output sample and cleared in the take cycle of a write to
SATURATION. It must not be on the engines' gated clock, because the flags
keep their values and can be read and cleared while the schedule is stopped
(after a reset, in BIST and in the halt after it).

Each flag flop is a scan flop. It joins the existing ``clk_core`` chain of
the nearest scan flop and is placed ahead of that flop in the chain. In the
layout of revision 2 the E1 flag joins chain 2 (761 flops) and the E2 and E3
flags join chain 5 (762 flops). The chain lists of a revision are those of
its own layout. The ECO stage traces them into ``eco/newent_dmx.chains`` in
the revision's build folder, and the scan shift simulation of the revision
flushes every chain in that list.

Revision 3: spare cells
-----------------------

Revision 3 is revision 2's layout with spare cells added, so that a later
change can be made in the metal and via layers alone. Its RTL, function and
ID are those of revision 2. Spare cells serve such a change and are no logic
of the design: every input is tied low and no output is read.

The mix follows the late changes that this block has had and those it is
likely to have. ECO A changed rounding and compare logic in the rescale units,
ECO B added a sticky flag flop with OR and AND terms into its hold and clear
and a leg of the register read multiplexer, and the shift's clip (DR-31)
stands open as a flag of compare logic on the shift's sums. Repairs after such
a change need buffers for long wires and delay cells for hold, and long new
nets need antenna diodes (DR-42).

.. list-table:: Cluster mix
   :header-rows: 1

   * - Use
     - Cells
   * - rounding and compare logic
     - XOR2, 2 NAND2, 2 NOR2, A21OI, O21AI
   * - OR and AND terms into a flag's hold and clear
     - 2 OR2, AND2, NAND2B
   * - sticky flag (scan flop with asynchronous reset)
     - SDFRBPQ
   * - a leg of the read multiplexer
     - MUX2
   * - inversion, long wires, hold
     - 2 INV, BUF_2, DLYGATE4SD3
   * - antenna
     - 2 ANTENNANP
   * - ties
     - TIELO for every 8 spare inputs (4), one TIEHI as a constant for a
       changed register value

No standard cell may lie farther than 150 um from the centre of a cluster.
A spare input wired to a cell at that distance runs at most about 150 um on
each of Metal2 and Metal3, within the 180 um that one layer allows a spare
input under the kit's cumulative antenna ratio, and 150 um of wire adds about
0.1 ns at the slow corner. The clusters stand on a grid in each logic band:
two rows of 11 at a 234.9 um pitch in the lower band (278 um deep, farthest
point 136.5 um) and two rows of 17 at a 152.0 um pitch in the upper band
(487 um deep, 143.5 um). The channels between the macro columns hold one
cluster level with the lower coefficient macros and one level with the upper
history macros, and two beside the middle stack's coefficient macros, a
quarter of the way from either side, because the channel's centre and its
part beside the history macro are full of the buffers of the north-south
wiring. One more stands in the strip west of E1's middle stack. This gives 65
clusters of 24 cells. The grid follows no engine column, because each engine
spreads over both bands, but every rescale unit has a cluster within 66 um
of its centre.

The frequency shifts ahead of E2 and E3 each get a compare cluster at the
centre of the shift's registers, with the standard mix and 65 more gates (16
NAND2, 8 NOR2, 5 INV, 12 A21OI, 11 O21AI, 5 AND2, 3 OR2, 2 NAND2B, MUX2 and
2 XOR2). A clip flag there compares the shift's diagonal sums with the
saturation bounds, about 60 gates an engine, which the standard clusters 150
um apart could give only over long wires. In all the layout holds 1,776
spare cells in 67 clusters, 3.9 % of its standard cells and 2.6 % of their
area.

Each spare flop sits on the nearest ungated ``clk_core`` leaf with a free
slot under the fanout limit of 8, takes the flags' core reset from the
nearest reset net with a free slot, and joins the ``clk_core`` chain of the
nearest scan flop whose scan enable net has a free slot, ahead of that flop
and with its enable. Its data input is tied low. A later change that uses a
spare flop therefore adds no clock sink and keeps full scan (DR-41).

The spare stage places the clusters in free sites and moves no placed logic
cell. It removes only the fill under the new cells and puts the rest back as
it was. Before the spares, the cells on the paths into the three flags are
sized and buffered to a setup target of 0.45 ns in the stage's timing, which
uses the sign-off extraction, with every other cell held (DR-40). Resized
cells that no longer fit their place move to the nearest free site, within
the late-change rule of at most 1 % of the cells.

Revision 4
----------

Revision 4 is revision 3 with ECO C: a clip of the frequency shift sets the
SATURATION flag of the engine that contains the shift (the interface
specification, Saturation flags), and the ID register reads 0x4E440003. The
change is made from revision 3's spare and tie cells in the metal and via
layers alone: no cell, fill cell or place differs from revision 3.

The shift's clip is taken from the diagonal sums and the turned values
rather than from the scaled ones: a scaled value leaves -128 to 127 exactly
when its diagonal leaves -181 to 180, and the diagonal settles some 4 ns
earlier in the cycle. Each engine's ``shift_clipped`` register is a spare flop
of the compare cluster. Each flag takes ``shift_clipped & running`` through
its hold gate, which computes the flag's hold term: the term is ORed into the
gate's flag input and into one input of its clear term, so that the flag's
critical input (the rescale's set term) keeps its path (DR-40). The ID bit
that changes takes the ID decode of the read multiplexer, which bit 1 already
uses, through an OR at its data input. A net of revision 3 that the change
would load past 8 pins gives the new gates to a proved copy of itself with
room, or feeds them through a spare buffer. The change is estimated at about
130 spare cells: some 60 compare gates and a flop for each engine, three
gates for each flag and one for the ID bit.

ECO D
-----

ECO D (``eco/d_restart_bist.patch``) is in the RTL of every part and
changes two controls that a reset or a stop cleared at once while a
registered access moved on.

* The capture clears ``port_ready`` with the registered restart. ``ready``
  falls only in the cycle after the restart's take, when the sweep request
  follows it, so before the change a marker at ``smp_*`` in that cycle
  aligned the schedule while the histories were being zeroed.
* The functional hold that keeps the engines' MEN, REN and WEN low around
  BIST is taken from a copy of the mode sequence without a reset
  (``hold_mode``, ``hold_delayed``). Before the change it was the mode
  sequence itself, which a core reset clears at once, while a COEF write in
  flight (``cw_en`` and its data, which have no reset so that a core reset
  lets an accepted write finish) moved on to the macro beside a BIST_EN
  that was still high or had just fallen. A write whose take fell between
  ``bist_en`` first high and the cycle after it was last high, followed by
  a core reset in the next cycle, then reached its macro. The hold now
  covers the cycle after the port's ``bist_en`` and the one after that
  whatever the core reset does; in a cycle without a reset it is the same
  as before.

ECO D keeps every part's ID, since the register map and every behaviour
that the interface specification gave before it are unchanged. The base,
the grade and both derivatives take it as a change of their routed layouts
as released in 1.4, made by the ECO stage of revision 2 (the changed
registers' cones from the mended netlist, two new flops on existing clock
leaves and in existing chains, no routed cell moved). Revisions 2 to 4 take
it from the base's layout, so their own ECO stages run on the changed base.

Floorplan
---------

The RTL was frozen at commit e27e8b2, and with it the outline: die 2604.145
by 1312.155 um (3,417,042 um2) and core 2583.84 by 1288.98 um
(3,330,518 um2). After freeze an RTL change needs a reason from a report, a
review or a failing test. One such change followed, at commit 1b26b29 (with
assertion guards at 5b09f88), for the review findings DR-27 to DR-29 (macro
pins under a core reset, the halt after BIST, the core reset status), with
the outline, pins and latency unchanged; the frozen RTL is now that of
5b09f88.

The outline is 2:1 with the long side west to east, sized for 46 %
utilization of standard cells and macros over the core. At the first
synthesis with the shared E1 transform (32,468 logic cells, 532,837 um2) and
the twelve macros (1,002,699 um2), the core is 1,535,536 / 0.46 =
3,338,000 um2, which on the 3.78 um rows gives 2583.84 by 1288.98 um. The die
adds 10.08 um on the west side and 10.225 um on the east side, and
11.34 um on the south side and 11.835 um on the north side, where the rows
and tracks snap to their grids: 2604.145 by 1312.155 um. The outline
freezes with the RTL, and from then on the floorplan gives the die and core
as these numbers rather than sizing them by utilization.

Each engine owns a column of 861.28 um, one third of the core. From north to
south a column holds its history macro 0 (pins facing south), band N, its
history macro 1 (mirrored, pins facing north), its coefficient macro of set 0
(pins facing south), band S and its coefficient macro of set 1 (mirrored,
pins facing north). Every macro therefore faces a logic band, and the
history pair and the lanes that read it share band N. The channels between
columns are 158.45 um between history macros and 264.80 um between
coefficient macros, and carry the north-south wiring: the coefficient words
up to the lanes, BIST and the register port.

The 764.85 um between the macro rows are split 64 to 36 between band N
(486.73 um: lanes, transforms, rescale and output selection) and band S
(278.12 um: coefficient capture, registers and BIST). The middle stack
(history 1 against coefficient set 0) leaves 7.56 um. Macros have halos of
10.08 um to the sides and two rows (7.56 um) above and below, and the
channels beside the middle stack carry a placement blockage that admits at
most 30 % cells, so that their routing is not filled with logic.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and place
   * - west
     - ``smp_*``, ``clk_core``, ``rst_core_n``
     - Metal3, within band N
   * - east
     - ``car_*``
     - Metal3, within band N
   * - north
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - Metal4, over the E2 to E3 history channel
   * - south
     - ``bist_*``
     - Metal4, below the E1 to E2 coefficient channel
   * - south
     - ``scan_*``
     - Metal4, below the E2 to E3 coefficient channel

Power grid
----------

Signals use Metal1 to Metal5. The grid has Metal1 rails on every row
(0.44 um), Metal5 stripes of 2.0 um running west to east at a pitch of 37.8 um
(ten rows, so that each stripe lies over a rail of its own net) across the
rows and over the macros, where they join the macros' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!), and TopMetal1 straps of 4.0 um running north to
south at a pitch of 75.6 um. The straps are the block's supply pins.
TopMetal2 is left to the chip.

At the workload's activity (the densest legal plan) the block draws
58.4 mW at the typical corner (12.2 mW of it in the macros and 9.6 mW in the
clock trees), about 49 mA at 1.2 V, or 15 mA/mm2 over the core. A TopMetal1 strap pair then feeds a strip of 75.6 um, about 1.1 mA,
each Metal5 stripe carries a strip's current at most 18.9 um across, and a
Metal1 rail carries a row segment's current at most 18.9 um to the nearest
stripe. The sign-off run measures a worst static drop of 0.04 % on VDD and
0.09 % on VSS (1.05 mV), fed from every strap, against the limit of 3 %. The pitches
are therefore set by the structure rather than by the drop: ten rows a
stripe puts every stripe over a rail of its own net, and the strap pitch is
twice the stripe pitch. The chip's own drop comes on top of this block's.

Clock trees
-----------

The ``clk_core`` tree is built with at most 7 sinks on every leaf, so that a
flop added after the tree is frozen can join a leaf of an ungated branch
without breaking the kit's fanout limit of 8. After the tree is built, a
script lists the leaf sizes and the leaves with free slots within 150 um of
each rescale unit.

The SRAM read path is the tightest of the block: clock to DOUT is 5.25 to
5.50 ns at the slow corner, up to about 5.8 ns with the derate, against a
period of 7.27 ns less 0.22 ns of uncertainty. Each macro's clock pins are
therefore moved, after the tree is built, to a buffer fed from a higher net
of their own branch, so that the macros are clocked 0.24 to 0.36 ns before
the mean arrival at the flops (1.86 ns at the slow corner). The capture
registers stand beside the macro pins. The early macro clock costs hold time
on the SRAM inputs, which hold repair restores at both corners.

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaves
     - Latency (slow corner)
     - Skew
   * - ``clk_core``
     - 825, at most 7 sinks
     - 1.67 to 1.82 ns
     - 147 ps at the tree, 322 ps over all paths with derates
   * - ``clk_reg``
     - about 20 buffers for 93 flops
     - 0.43 ns
     - 4 ps


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Holds
   * - ``clk_core``
     - 7.2727 ns
     - all but the register port front end, and the macros' CLK and BIST_CLK
   * - ``clk_reg``
     - 40 ns
     - the register port front end

The clocks are asynchronous. The only crossing is the register port's
four-phase request and acknowledge, through two-flop synchronizers, with the
request bundle and the response held stable while the other side samples
them. Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer that ``scan_mode`` bypasses.

A core reset can be shorter than a ``clk_reg`` period, so the register
domain could miss it and the core could take a request that was already
complete. The core's reset status therefore stays low until the core has seen
the request line low, the core takes nothing before then, and the register
domain withdraws an unacknowledged request while the status is low.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk_core`` 7.2727 ns, ``clk_reg`` 40 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``shift``
     - both 40 ns from the tester
     - ``scan_en`` 1, ``scan_mode`` 1

Every flop is on one of eight scan chains, ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_reg``, so no chain mixes
clocks. Clock gates (``sg13g2_slgcp_1`` behind a wrapper, test enable from
``scan_en``) stop the plan and scale registers between writes, and the
engines while the schedule is stopped.

Speed grade F160
----------------

The speed grade F160 (level ``newent_dmx_f160``) is revision 4 with
``clk_core`` at 6.25 ns (160 MHz) instead of 7.2727 ns. Everything counted
in core cycles stays as it is: one input sample every six cycles, the round
of 72 cycles, at most 18 carrier samples a round and the latency table of
the 42 channels. Its function, register map and ID are revision 4's, and it
is a drop-in for revision 4: the same die, core, pins, pin layers and pin
order. It is a new layout from RTL, not a change of a released layout, and
the base and revisions 2 to 4 keep their RTL, patches and layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 4
     - Speed grade F160
   * - ``clk_core``
     - 7.2727 ns, setup uncertainty 0.2182 ns
     - 6.25 ns, setup uncertainty 0.1875 ns
   * - RTL
     - base RTL with ECO A, B and C
     - the same, with the grade's timing patch after ECO C
   * - spare cells
     - added to revision 2's routed layout
     - added after global placement, before the reset buffering and the tree
   * - constraints
     - ``constraints/newent_dmx.func.sdc``
     - ``constraints/newent_dmx_f160.func.sdc``
   * - pins
     - placed by edge
     - read from revision 4's final layout

Both functional constraint files set the period and source one shared body,
so the grade's constraints differ from revision 4's in the core period and
in what follows from it (the uncertainty, the crossing bounds and the
bound on ``rst_core_n``) and cannot drift apart otherwise. The chip's delays
outside the block do not shrink with its clock, so the port delays stay in
nanoseconds: ``smp_*`` 2.9, ``car_*`` 3.6, ``bist_*`` and ``scan_*`` 3.3 and
``reg_*`` 18. The shift mode runs both clocks at 40 ns in both parts.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

The budgets start from revision 4's worst checks: a recovery at a spare
flop's reset (+0.297 ns at 7.2727 ns) and the E2 flag (+0.460 ns), which
would be about -0.69 and -0.53 ns at 6.25 ns. Both came from cells added to
a routed layout. In the grade the spare flops are placed before the reset
buffering and the clock tree are built over them, and the flags are
synthesized with the rest.

.. list-table::
   :header-rows: 1

   * - Path
     - Revision 4 at 7.2727 ns
     - Budget at 6.25 ns
   * - SRAM read, clock to DOUT 5.3 to 5.5 ns (5.8 with the derate)
     - about 1.2 ns of slack
     - about 0.16 ns at zero skew, about 0.45 ns with the macro clocked
       0.25 to 0.35 ns early
   * - ``smp_*`` in, after the 2.9 ns input delay and the uncertainty
     - 4.15 ns
     - 3.16 ns
   * - ``car_*`` out, before the 3.6 ns output delay
     - 3.45 ns
     - 2.46 ns
   * - ``bist_*``, ``scan_*`` in ``func``
     - 3.75 ns
     - 2.76 ns
   * - ``reg_*``
     - 20.8 ns
     - 20.8 ns
   * - recovery at the flops
     - +0.297 ns (a spare flop added after routing)
     - the trees built over every flop
   * - ``rst_core_n`` and the register port crossing
     - bounded by 7.2727 ns, the chip's share of the reset path 6.17 ns
     - bounded by 6.25 ns, the chip's share about 5.15 ns with revision
       4's part of the path (5.18 ns measured in the grade)

The period is 1.02 ns shorter and the setup uncertainty 0.03 ns smaller, so
a path with less than about 1 ns of setup slack at 7.2727 ns needs work at
6.25 ns. The first placement of revision 4's RTL at 6.25 ns
(``runs/f160-first.rst``) grouped the failing endpoints by cause: the SRAM
reads, the E3 transform, the frequency shifts ahead of E2 and E3, E1's
saturation flag and the history-to-lane paths across band N.

Pipeline changes
~~~~~~~~~~~~~~~~

The grade's RTL is revision 4's with the changes of
``grade/f160_timing.patch``, which the make file applies after ECO C. They
move logic between existing stages and copy registers. No stage is added on
a path from ``smp_*`` to ``car_*``, and every accumulator keeps its one-cycle
loop with its clear term. The changed registers hold other words than
revision 4's (sums and carries, terms formed a slot early), so the proof
that nothing changed is made at the ports, as below.

.. list-table::
   :header-rows: 1

   * - Path group
     - Change
   * - frequency shift
     - The quarter turn and the diagonal sums move into the capture cycle,
       which had slack to spare, and saturation and the clip are decided
       from the held values.
   * - transform (E2, E3)
     - The first stage adds the low 12 bits of the four branch sums and the
       second the upper bits with the carry. The odd vector's rotation only
       changes the sign of bin 1, so it picks which terms are inverted
       instead of a multiplexer ahead of the adders.
   * - transform (E1)
     - Each pair enters the ring one slot early as its sum and difference,
       and the controls of the next stage are decoded a slot early, so the
       accumulator adds ready terms.
   * - history to lane
     - Each lane's partial products use radix-4 digits of the coefficient
       and are held as a sum and a carry word. The carry chain moves to the
       final add, which had slack to spare.
   * - saturation flag, others
     - The rescale decides rounding and saturation without the wide
       rounding add. Its shift register, the coefficient set select (one
       copy for each lane) and the Q accumulator's clear are copied for
       fanout.

The locked testbench's twelve runs pass on the grade's RTL at 6.25 ns, and a
lockstep simulation runs revision 4's RTL beside the grade's
(``grade/lockstep_tb.sv``, ``make REVISION=f160 sim-lockstep``). Both take
the same clocks and inputs: every case of ``tests/cases``, random plans and
streams with missing and extra samples and slipped markers, arms, disarms
and restarts, register sweeps, core and register resets alone and in
traffic with an access in the first cycle after each, BIST on every select
and scan mode. Every output is compared in every cycle of its clock, and
the first difference fails the run. A copy with one output delayed by one
cycle fails it (``make REVISION=f160 sim-lockstep-planted``).

Synthesis keeps every register's name, so the grade's new registers are new
names rather than moved ones, and no register is retimed by synthesis.

Floorplan, clock tree and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is the base's: the macros, halos, band split and channel
blockages are unchanged, and no run called for a move. Every signal pin is
created at its place and on its layer in revision 4's final DEF, and the
sign-off's frozen check holds outline, ports, pins and pin order against
that DEF. Revision 3's 67 spare clusters (1,776 cells) are added after
global placement, where the plan of revision 3 puts them. Their flops take
``clk_core``, the flags' reset and the scan enable, and join the chains by
place, so that the reset buffering, the clock tree and the scan stitching
are built over them.

The clock tree keeps at most 7 sinks a leaf. Its clusters span up to
150 um, and each macro's clock pins are moved to a branch aimed 0.55 ns
ahead of the mean arrival at the flops. With the base's settings (0.35 ns,
default clusters) one macro came out only 0.05 ns ahead, and the SRAM read
failed by 0.34 ns after the tree. The power grid is the base's.

Compact derivative
------------------

The compact derivative (level ``newent_dmx_compact``) is revision 4 in the
chip's slot of 2400 by 1200 um, where eight slices take 4.3 mm2 less than
with revision 4's 2604.145 by 1312.155 um. It keeps revision 4's function
(ECO A, B and C, the register map and the ID 0x4E440003), ``clk_core`` at
137.5 MHz, the latency table of the 42 channels, the port names, pin edges,
pin layers and the order of the pins along each edge. It is laid out from
RTL, as the grade is, and the base, revisions 2 to 4 and the grade keep
their layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 4
     - Compact derivative
   * - die
     - 2604.145 x 1312.155 um, 3.417 mm2
     - 2400 x 1200 um, 2.880 mm2
   * - core
     - 5383 sites by 341 rows, 2583.84 x 1288.98 um
     - 4957 sites by 312 rows, 2379.36 x 1179.36 um, ratio 2.02
   * - starting utilization, cells as synthesized and macros
     - 46 %
     - 54.9 %
   * - macro columns
     - centred in thirds of the core
     - outer columns at the core's edges, the middle one centred
   * - channel beside the middle stack (history 1)
     - 158.45 um
     - 135.43 um, 115.27 um between the halos
   * - band N, band S
     - 486.73 um, 278.12 um
     - 486.73 um, 168.50 um
   * - placement density target
     - 0.5
     - 0.55, with band regions
   * - RTL, constraints
     - base RTL with ECO A, B and C, ``constraints/newent_dmx.func.sdc``
     - the same
   * - spare cells
     - added to revision 2's routed layout
     - revision 3's 67 clusters, added after global placement
   * - pins
     - placed by edge
     - revision 4's order and layers, at a fixed pitch

Outline
~~~~~~~

The core keeps the cell grid: 4957 sites of 0.48 um and 312 rows of 3.78 um
give 2379.36 by 1179.36 um (2.806 mm2), a ratio of 2.02 within the 2:1
tolerance of the floorplan check. It starts 10.08 um from the west edge of
the die and 11.34 um from the south edge, on the track grid. The twelve
macros take 1,002,699 um2 and the cells as synthesized 537,409 um2, 54.9 % of
the core against the base's 46 %.

Band N holds about 87 % of the cells, so it keeps the base's 486.73 um and
band S takes the remaining 168.50 um. The macros stay in three columns in
data-flow order, each facing its band, but the outer columns stand at the
core's edges, which need no halo, so that the two inner channels take the
width: 135.43 um between history macros instead of 90.29 um with the columns
centred. The die margins beside the middle stack, between core and die, are
blocked on Metal2 and Metal4, because a wire there would run at the slot's
edge.

The outline is set by wiring, not by cells. Every north-south signal between
the bands crosses the middle stack on Metal2 and Metal4 in the two channels
beside it, since Metal5 runs east-west and TopMetal1 carries the straps, and
revision 4's layout already filled its E1/E2 channel to 102 % of what the
router can use there (``runs/crossing-revision4.rst``). The crossing is
counted by group and channel (``scripts/crossing_count.py``), and each
channel's crossing must stay within 80 % of its usable tracks, buffers
included. Usable tracks are the tracks between the halos, less those beside
the TopMetal1 via stacks (9 or 10 at each strap), less the router's reserve
on the layer.

Placement
~~~~~~~~~

Without constraints, band N's lanes spilled into band S and the channels,
and the first placement crossed the stack with 806 nets, 151 % and 167 % of
the two bars (``runs/compact-first.rst``). Global placement therefore takes
two regions, the rows of band N and those of band S, and every cell a band:
band S holds the coefficient capture and select, the coefficient writes,
BIST control and the configuration that they read, and band N everything
else, the BIST's history bus among it, so that the bus crosses once and
runs east-west in band N. A gate goes to band S where band S registers drive
all its inputs or where its loads lie there and its fan-in is not band N's
alone, so that the coefficient select sends one 48-bit word an engine across
the stack. The register file's band S part stands in a strip below the E2/E3
channel and the register port, so that the port's request crosses once. The
regions steer global placement alone and are removed after it. Constants get
tie cells of their own, one for each group of loads within 30 um, because
the one tie net of synthesis crossed the stack up to 43 times. Both output
plans and the scales are band N's, with the output selector and the
register port that writes them, so that their 504 bits do not cross.

The channels beside the stack hold no cell after global placement, so their
Metal2 needs little reserve for pin access: the route stage gives Metal2 an
adjustment of 0.2 there and keeps 0.65 elsewhere. The bar of each channel is
taken against that. The steps and their figures are in
``runs/compact-trials.rst``.

.. list-table:: Crossing of the middle stack, compact-2, nets at the cut through history 1
   :header-rows: 1

   * - Channel
     - Usable tracks, Metal2 and Metal4
     - Bar
     - Global route
     - Routed
   * - E1/E2
     - 169 + 179
     - 279
     - 275 (79 %)
     - 277 (80 %)
   * - E2/E3
     - 170 + 180
     - 280
     - 200 (57 %)
     - 202 (58 %)

Pins
~~~~

The pin step reads every signal pin's edge, layer and place from revision
4's final DEF, sorts each edge's pins by place and lays each group out in
that order at a fixed pitch, centred in its span: 0.96 um (two tracks) on
Metal4 at the north and south edges and 0.84 um on Metal3 at the west and
east edges. The north pins (81, 77.76 um) take the channel between the E2
and E3 history macros, 115.27 um between the halos, and the ``bist_*`` and
``scan_*`` pins stand below the coefficient channels, ``bist_*`` west of
``scan_*`` as in revision 4. Placing the pins by wire length would reorder
them, and copying their places would put ``car_*`` and ``reg_*`` outside the
die. The frozen check of sign-off holds the ports and the order of each edge
against revision 4's DEF. The integration notes give the positions.

Clock tree, power and the rest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree, the macro branches, the reset buffering, scan, the power
grid and the repairs are revision 4's, with at most 7 sinks a leaf.
Revision 3's 67 spare clusters are placed by its plan in the new bands,
except the one that stood in the strip west of the middle stack, which the
outer columns at the core's edges take away: it stands at the west end of
band S. The tree is built on placement estimates, which run straight across the stack
where its routes go round by a channel, so on global routes its skew read
about 0.9 to 1.2 ns before repair. The route stage's repairs and the repair
after extraction take it up. With 312 rows one Metal5 stripe would fall on
the core's top edge, so the stripes start two rows higher there (15.12 um
instead of 7.56 um from the core's bottom), and every stripe still lies over
a rail of its own net. The grid's pitches are the base's.

Low-power derivative
--------------------

The low-power derivative (level ``newent_dmx_lp``) is the compact
derivative with its banks' clocks stopped in the cycles in which no reader
needs them. It keeps revision 4's function (ECO A, B and C, the register map
and the ID 0x4E440003), ``clk_core`` at 137.5 MHz, the latency table of the
42 channels, the ports, pin edges, layers, order and places of the compact
derivative, and its slot of 2400 by 1200 um. Its target is at most 51.8 mW
at the workload as the sign-off's power check measures the released parts
(the locked bench's workload run, whole, at the typical corner with
extracted parasitics), 12 % below the compact derivative's 58.9 mW. The
base, revisions 2 to 4, the grade and the compact derivative keep their
layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
     - Low-power derivative
   * - RTL
     - revision 4's (base with ECO A, B and C)
     - revision 4's with the load conditions of its banks
       (``lowpower/load_conditions.patch``) and a clock gate on each bank
       (``lowpower/clock_gates.patch``), applied by make to a copy
   * - clock gates
     - 5 (the datapath gates of the three engines, the two sets' plans)
     - 57: the same 5 and 52 bank gates over 2,374 registers
   * - registers
     - 5,416
     - 5,431: the 15 more carry the access and read-return pipelines
   * - cells as synthesized
     - 33,092 logic cells
     - 36,469 logic cells: each bank that revision 4 loaded in every cycle
       keeps its value through a multiplexer
   * - outline, bands, regions, channels, pins
     - as described under Compact derivative
     - the same; clock gates and hold multiplexers take the band of the
       registers that they serve, and the repairs keep the netlist's logic
   * - clock tree
     - one tree, macro branches 0.35 ns ahead, at most 7 sinks a leaf
     - the same, with the bank gates as branch points

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The workload run is not all streaming. It aligns to its first frame marker
at cycle 6,694 of 14,105, after the register port has loaded the plan and
coefficients, so 47.5 % of the measured window has the engines stopped and
the macros idle. The project's own run of the same analysis on the same
activity, split at the marker, gives the compact derivative 17.3 mW before
alignment and 112.7 mW while streaming, against 58.7 mW for the whole run
(``runs/power-compact.rst``). The whole-run figure is not the time-weighted
mean of the two: the macros' read power depends on the joint state of their
enable pins, which an analysis from toggle rates reads as independent. The
whole-run figure stays the target, because it compares with 58.9 mW.

Of the compact derivative's 58.95 mW, 26.85 mW are in the registers, 10.05 mW
in the clock trees, 12.20 mW in the macros and 9.84 mW in the other cells. A
register clocked in every cycle with its data at rest draws 5.9 uW, so a
stopped register saves about that, and its leaf of the tree saves more. The
lanes already stop with their engine. The saving is therefore in registers
that are clocked in every cycle but read in few, and in registers that stay
idle for long stretches: 7.1 mW are about 1,200 registers stopped in every
cycle.

Banks and their enables
~~~~~~~~~~~~~~~~~~~~~~~

Each bank's enable is derived from every assignment that revision 4 makes
to it, and from the cycles in which its readers sample it. A register is
needed only at the clock edge at which a reader takes it, so a bank may hold
in every other cycle. The enable of a bank that revision 4 already holds is
its own load condition. Registers per bank are those of the synthesized
netlist, where constant bits are gone. ``step[k]`` is high k cycles after a
vector's start in E2 and E3, and ``datapath_on`` is ``running`` one cycle
later, which clocks their lanes.

.. list-table:: Gated banks of the low-power derivative
   :header-rows: 1
   :widths: 18 6 30 30 16

   * - Bank (gate)
     - Registers
     - Enable, from revision 4's assignments
     - Readers and the cycles in which they sample it
     - Band
   * - E1 ``hist_wr_sample`` (``u_sample_gate``)
     - 16
     - ``sweep_active | x_strobe``, revision 4's own condition
     - history macros, in a write (``hist_wr_en``)
     - N
   * - E1 ``coef_wr_data``, ``coef_wr_mask`` (``u_write_gate``)
     - 96
     - ``cw_en``: revision 4 loads them in every cycle, and a coefficient
       write takes them one cycle later
     - coefficient macros, in a write (``coef_wr_en``)
     - S
   * - E1, E2, E3 ``hist0_q``, ``hist1_q`` (``u_hist*_capture_gate``)
     - 32 each
     - the port B access of the macro one cycle before (``hist_rd_en`` or
       the BIST read), in ``hist_accessed``, which has no reset, like the
       flops at the macro pins: a macro's output changes only at an edge
       that accesses it
     - lanes and the BIST's read return, in every cycle
     - N
   * - E1, E2, E3 ``coef0_q``, ``coef1_q`` (``u_coef*_capture_gate``)
     - 48 each
     - any access of the macro one cycle before (functional or BIST, read
       or write), in ``coef_accessed``; the standby set is not read, so its
       capture stops
     - lane select and the BIST's read return, in every cycle
     - S
   * - E1 ``u_seq.hist_rd_addr0``, ``hist_rd_addr1`` (``u_hist_address_gate``)
     - 16
     - ``read_next``, revision 4's own condition
     - history macros, in a read (``hist_rd_en``)
     - N
   * - E1 ``sum_i``, ``sum_q`` (``u_sum_gate``)
     - 48
     - ``running`` and the sequencer's decode one cycle ahead of a chain
       shift (slots 0, 3, 6, 7, 9, 12 and 15 of 18)
     - the chains, at ``upper_shift`` or ``lower_shift``
     - N
   * - E1 ``upper_*`` (``u_upper_gate``), ``lower_*`` (``u_lower_gate``)
     - 144, 96
     - ``running`` and ``upper_shift`` or ``lower_shift``, revision 4's own
       conditions
     - the next chain stage and the transform's copy (``copy_load``)
     - N
   * - E1 rescale ``y_i``, ``y_q`` (``u_rescale_gate``)
     - 16
     - ``bin_load``, the cycle before each output strobe
     - the output selector, at ``y_strobe``
     - N
   * - E2, E3 ``sample_*`` (``u_sample_gate``)
     - 25
     - ``u_strobe & running``, the input of ``sample_strobe``
     - the history write staging and the shift's clip, at
       ``sample_strobe & running``
     - N
   * - E2, E3 history write staging ``hist_wr_addr``, ``hist_wr_halves``,
       ``u_shift.out_*`` (``u_stage_gate``)
     - 26
     - ``sweep_active | sample_strobe & running``: the sweep writes 256
       consecutive cycles after reset, restart and BIST
     - history macros, in a write (``hist_wr_en``)
     - N
   * - E2, E3 ``hist_rd_addr0``, ``hist_rd_addr1`` (``u_hist_address_gate``)
     - 16
     - ``step[1] | tap != 0``, where revision 4's next value differs
     - history macros, in a read
     - N
   * - E2, E3 ``coef_addr0``, ``coef_addr1`` (``u_coef_address_gate``)
     - 16
     - ``step[1] | tap != 0 | cw_en``: every read and every coefficient
       write
     - coefficient macros, in a read or write
     - S
   * - E2, E3 ``coef_word``, ``coef_fields`` (``u_write_gate``)
     - 16
     - ``cw_en``
     - coefficient macros, in a write
     - S
   * - E2, E3 ``vector_*``, ``transform_*``, ``output_*``
       (``u_vector_gate``, ``u_transform_gate``, ``u_output_gate``)
     - 5 to 10 each
     - ``start``, ``step[6]``, ``step[12]``, revision 4's own conditions
     - the read sequencer and the next stage; the output registers in every
       cycle
     - N
   * - E2, E3 butterflies ``sum02_*`` to ``diff13_*`` (``u_butterfly_gate``)
     - 192
     - ``datapath_on & step[12]``
     - bin 0 and bin 1, at ``step[13]``
     - N
   * - E2, E3 ``bin0_*``, ``bin1_*`` (``u_bin_gate``)
     - 100
     - ``datapath_on & step[13]``; bin 1 already held
     - the serializer, bin 0 at ``step[14]`` and bin 1 at ``step[17]``
     - N
   * - E2, E3 serializer ``serial_*`` (``u_serial_gate``)
     - 54
     - ``datapath_on & (step[14] | step[17])``: two bins a vector
     - the rescale and the saturation flag, at ``step[15] | step[18]``
     - N
   * - E2, E3 rescale ``y_i``, ``y_q`` (``u_rescale_gate``)
     - 16
     - ``datapath_on & (step[15] | step[18])``
     - the output selector, at ``y_strobe``
     - N
   * - BIST port registers ``sel_in``, ``we_in``, ``re_in``, ``addr_in``,
       ``wdata_in``, ``wmask_in`` (``u_stage_gate``)
     - 110
     - ``bist_en & mode``, which is ``access_open`` one cycle ahead; never
       ``mode`` or ``func_hold`` alone
     - the access decode and the band registers, while ``access_open``
     - S
   * - BIST band N ``hist_addr``, ``hist_data``, ``hist_mask``
       (``u_band_n_gate``)
     - 72
     - ``hist_open``, a band N copy of ``access_open`` made from ``bist_en``
       by two registers of its own
     - history macros, in a BIST access
     - N
   * - BIST band S ``coef_addr``, ``coef_data``, ``coef_mask``
       (``u_band_s_gate``)
     - 104
     - ``access_open``
     - coefficient macros, in a BIST access
     - S
   * - BIST ``sel_pipe`` (``u_select_gate``)
     - 12
     - ``read | read_pipe[0] | read_pipe[1]``, the read's own pipeline
     - the next stage and the read multiplexer, one cycle after each load
     - S
   * - BIST ``read_word_held``, ``bist_rdata`` (``u_return_gate``)
     - 96
     - ``read_pipe[2] | read_pipe[3]``, the read's own pipeline: the return
       drains for up to six cycles after ``bist_en`` falls
     - ``bist_rdata``, in every cycle
     - S
   * - capture ``port_i``, ``port_q`` (``u_port_gate``)
     - 16
     - ``ready | running & slot == 5``: an alignment takes the sample in
       whichever slot the marker comes, and an expected sample follows slot 5
     - E1, at ``x_strobe``
     - N
   * - register file ``cw_set``, ``cw_addr``, ``lane_select``,
       ``coef_value`` (``u_coef_port_gate``); ``resp_data``
       (``u_response_gate``)
     - 25, 32
     - ``coef_write``, ``read``, revision 4's own conditions
     - the engines in a coefficient write; the register port after the take
     - S (strip), N
   * - register port request ``req_we``, ``req_addr``, ``req_wdata``
       (``u_request_gate``, ``clk_reg``)
     - 25
     - ``take``, revision 4's own condition
     - the core domain, qualified by the synchronized request level
     - N

Each bank keeps its load condition in the RTL, and the gate
(``dmx_clock_gate``, ``sg13g2_slgcp_1``) opens on the same enable, with
``scan_en`` as its test enable. A raised ``scan_en`` therefore clocks a bank
without changing what it holds, and no port sees ``scan_en`` in function.
E1's coefficient addresses stay as in revision 4: their enable would have
drawn the read sequencer's decode across the middle stack for 16 registers.
The lanes, E1's transform and sequencer, the select and the output
registers, the synchronizers and the mode registers are not gated: they load
in every cycle in which they run, or feed ``car_*``.

Budget
~~~~~~

The budget was made before the RTL changed, from a probe bound into
revision 4's RTL that counts the cycles in which each bank would load in the
workload run, with 5.9 uW for each register that stops and nothing for the
tree, the hold buffers, the gates and the multiplexers
(``runs/power-compact.rst``).

.. list-table:: Planned saving (mW)
   :header-rows: 1

   * - Group
     - Registers
     - Before alignment
     - Streaming
     - Whole run
   * - E1
     - 592
     - 1.69
     - 2.22
     - 1.97
   * - E2 and E3
     - 1,290
     - 3.33
     - 4.83
     - 4.12
   * - BIST
     - 394
     - 2.33
     - 2.33
     - 2.33
   * - capture, register file and port
     - 98
     - 0.36
     - 0.44
     - 0.40
   * - total
     - 2,374
     - 7.70
     - 9.81
     - 8.81

The plan needs 7.1 mW. At the densest plan, which the workload runs, every
engine reads its macros in every streaming cycle, so the history and active
coefficient captures and the addresses save only before alignment.

Timing and placement
~~~~~~~~~~~~~~~~~~~~

A gate stands above its bank in the tree, so its edge comes up to about
0.6 ns early. With 3 % uncertainty, 5 % OCV and the gate's setup, about
5.3 ns remain for an enable, which therefore comes from registers, or from a
decode of the sequencer one cycle ahead (E1's branch sum, from the next
slot). No gate stands on a path from ``smp_*`` to ``car_*`` other than the
capture's port registers, whose gate only clocks them. Each gate takes the
band of the registers that it clocks, and its hold multiplexers with it.

Two enables would otherwise cross the middle stack more than once. The BIST's
band N staging opens on ``hist_open``, made in band N from ``bist_en`` by two
registers of its own, so only the port's net crosses, in whichever channel
the router takes (the E1/E2 channel in the final layout). E1's coefficient
addresses keep revision 4's form, because their enable would draw the read
sequencer's decode across. The repairs keep the netlist's logic, since
rebuilt cones of the lane select drew raw coefficient bits across the stack.
The trials that found these are in ``runs/lowpower-trials.rst``.

The plan's tree with a band S branch through the E2/E3 channel, no clock cell
in the E1/E2 channel and the macros clocked ahead of their own band was tried
and read 0.312 ns of spread on global routes at best, against its bar of
0.15 ns (``runs/lp-clock-tree.rst``), so the compact derivative's tree stays:
one tree over all registers and bank gates, at most 7 sinks a leaf, macro
branches about 0.35 ns ahead, and the spare flops and each rescale unit's
free leaf slots on ungated leaves.

Proof
~~~~~

The RTL changes in two steps, each a patch applied by make. Step one
(``lp1``) adds the load conditions, and step two adds the gates, each on its
bank's own enable with the load condition kept. Step two is proved register
for register against step one with the gate modelled as an enable, and each
unit of step one against revision 4 by its outputs in its readers' cycles,
where the equivalence checker decides it (``runs/lowpower-proofs.rst``). A
lockstep simulation of the derivative's RTL beside revision 4's compares
every port in every cycle and 137 banks in their readers' cycles, over four
seeds with episodes for each case that a rate alone would miss
(``runs/lockstep-lp.txt``). The final netlist is proved equal to the
derivative's RTL.
