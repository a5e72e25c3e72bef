Review fixes and a hold ECO on extracted wires
==============================================

The RTL changed at 1b26b29 for the review findings DR-27 to DR-29: the flops
at macro pins and the coefficient write path lost their asynchronous reset,
the block gained the ``halted`` state after BIST, and the core's reset status
now waits for the request line. Synthesis gave 32,606 logic cells and 5,411
flops (32,382 and 5,408 at route-4). Flops without a reset take a tie cell
on their reset pin here, which accounts for most of the growth. The flow ran
from synthesis to the GDS with no change to its scripts, in about two
minutes.

A whole sign-off run of that layout (route-5a) missed hold at the slow
corner by 6 ps, on one path into an E3 history data pin:

::

    FAIL  slack        37 of 39 items passed, 270 s
            fail hold/func/slow_1p08V_125C: -0.006462 ns (at least 0),
            u_e3.u_shift.out_q[5]$_DFF_P_/Q to u_e3.u_hist0.u_macro/A_DIN[29]

The route stage repairs hold with 0.1 ns in hand on global-route estimates,
and the SRAM inputs want about 1.0 ns of hold at the slow corner, so a small
error in the estimate of one wire is enough. The flow's own extraction of
the routed wires read the same path at -0.038 ns. The ECO stage now
extracts the routed database, repairs hold with 0.05 ns in hand against that
extraction, legalizes only the cells it adds, and routes again the nets whose
pins changed. It added 127 hold buffers and resized 24 cells, and routed 250
nets again with no router violation. The run was stopped in its DRC step,
once the fix was known.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5a
     - route-5
   * - setup WNS, slow corner (ns)
     - +1.011
     - +0.454
     - +0.453
   * - hold WNS, worst corner (ns)
     - +0.027 (fast)
     - -0.006 (slow)
     - +0.074 (fast)
   * - hold WNS, slow corner (ns)
     - 
     - -0.006
     - +0.196
   * - logic cells after synthesis
     - 32,382
     - 32,606
     - 32,606

Setup is 0.56 ns worse than at route-4. The worst path now runs from the
BIST read select (``u_bist.sel_pipe[2]``) through the 12-to-1 read multiplexer
to ``u_bist.read_word_held``, which gathers a word from macros across the
whole die; the next paths, in the E2 transform, have 0.77 ns.

The whole sign-off run route-5, on commit 660cf3f (the RTL of 5b09f88, which
adds only assertion guards to 1b26b29, and the ECO stage of 537f54b), passed
28 checks, DRC in 63 minutes and LVS among them, and failed one of the
project's own goals (``signoff-route-5.txt``):

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 3.4191e+06 (at most 3.417e+06)

The floorplan still sized the core by utilization, so the larger netlist
(33,418 cells against 33,302 at route-4, ties and buffers included) widened
the core by one site, to 2584.32 um, and the die to 2604.930 um. The frozen
outline would have moved without any error from the flow. The floorplan now
gives the frozen die and core as numbers and reproduces them exactly, and the
layout was built again for route-6.
