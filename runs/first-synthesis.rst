First synthesis and the lane count
==================================

Run synth-1 synthesized the full RTL at four lanes per engine (commit
1c9fe4d) at the slow corner. The netlist held 39,142 cells: 38,119 logic
cells (without the 12 macros, 958 buffers, 2 ties and 5 clock gates) and
6,056 flops, against a plan of about 31,000 cells and 4,300 flops.
Synthesis estimated the clock met with 0.10 ns to spare.

Unit synthesis showed where the cells went:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - E1 (4 lanes, transform, rescale, sequencer)
     - 15,331
     - 8,700 (lanes, share of sequencing, transform, rescale)
   * - E2, E3 (each)
     - about 8,700
     - 5,100
   * - register block (both plans, density, coefficient writes)
     - 3,228
     - 2,100, plus the plans under the output selector
   * - BIST interface
     - 957
     - 1,200
   * - output selector, capture, register front end
     - about 1,030
     - 3,000

The E1 transform alone was 7,684 cells, computing all six bins in
parallel although the serializer takes one bin every three cycles. It was
rewritten to compute one bin at a time (``shared-transform.rst``), which
brought the block to 32,468 logic cells and 5,407 flops (synth-2).

Lane count
----------

Only four lanes were built. The other accepted counts were estimated from
the measured lane size (1,240 cells in E1, 1,195 in E2 and E3) at the
synth-2 netlist:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Logic cells
     - Against 31,000
     - Basis
   * - 3
     - about 29,500
     - -4.9 %
     - estimate: one lane less in each engine (-3,630), a result register,
       a select and one adder for the split branch in E2 and E3 (+700)
   * - 4
     - 32,468
     - +4.7 %
     - synth-2, measured
   * - 5
     - about 37,600
     - +21 %
     - estimate: one lane more in each engine, the fifth-lane coefficient
       files and the port-A sample prefetch

Four lanes come nearest to the planned size, although three lie about as
far on the other side within the accuracy of the estimate. Four lanes are
kept: they are the plan, they come nearest, and three lanes would cut the E2 and E3 prototypes from 24 to 16 taps (the
sample cadence fixes six reads a vector), which lowers their stopband from
48.8 dB to roughly 35 dB. The three-lane sequencer was not built, so the
three-lane figure is an estimate only.
