E1 transform one bin at a time
==============================

The first E1 transform computed all six bins of a vector in three stages
and held them for the serializer, which takes one bin every three cycles.
It cost 7,684 cells and 1,048 flops, about half of E1.

The transform now keeps its own copy of the six branch sums (the bank of
branch sums is overwritten by the next vector from cycle 18m + 28), adds the
pairs (p, p + 3) in one stage and accumulates each bin in three cycles with
the constants 512 and 887 as shift-and-add terms. The accumulator doubles as
the serializer register, so bin k is still held in cycle 18m + 29 + 3k and
every cycle of the E1 contract is unchanged. The odd-vector rotation became a
sign change of the odd bins, which is exact because W(q + 3) = -W(q) holds
for the integer table.

.. list-table::
   :header-rows: 1

   * - E1 alone, slow corner
     - Before
     - After
   * - cells
     - 15,331
     - 10,538
   * - flops
     - 2,248
     - 1,646
   * - transform cells
     - 7,684
     - 2,647
   * - standard-cell area (um2)
     - 239,656
     - 167,275

The E1 unit test (five seeds, every output and its cycle against the plain
channelizer) and all twelve runs of the top-level testbench gave the same
results before and after, output for output. The whole block went from
38,119 to 32,468 logic cells (synth-1 to synth-2).
