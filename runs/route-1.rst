First route
===========

The first routed layout was built from the placed database of place-2 by the
clock-tree, routing and final stages, and went through a whole sign-off run.

The clock tree has 884 leaves on ``clk_core``, none with more than 7 sinks, so
that a flop added later can join any leaf. The twelve macros are taken off
their leaves once the tree stands and hang on buffers fed from a higher net of
their own branch, which clocks them 0.16 to 0.37 ns ahead of the flops (mean
arrival 1.43 ns at the slow corner). Without that, the SRAM inputs missed hold
by up to 0.63 ns at the slow corner before repair. Hold repair then added
about 1,030 delay cells and buffers at the clock-tree stage and 90 more on the
global routes.

Global routing ran with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above, and ended without overflow. Detailed routing reached 0 violations
in eleven iterations, and ``check_antennas`` found nothing after 34 diodes at
global route and bridges in detailed routing.

Sign-off passed every check that had reported when the failure below was
found, slack included. The electrical check failed on the ports:

::

    FAIL  electrical   18 of 19 items passed, 278 s
            fail port_buffers: 59 ports meet logic with no buffer or pad between: bist_rdata[0], bist_rdata[11], bist_rdata[15], bist_rdata[20], bist_rdata[4] and 54 more

The placement stage buffers a port only where slew asks for it, so the output
registers of ``bist_rdata``, ``reg_rdata``, ``reg_ack``, ``car_*`` and
``scan_out`` drove their ports directly, and ``smp_valid``, ``smp_frame``,
``scan_in`` and ``rst_reg_n`` fed flops or the reset bypass mux directly. The
clock-tree stage now starts by buffering every switching port (clock inputs
and the case-analysis ports ``scan_en`` and ``scan_mode`` aside) and marks the
port buffers so that no later repair removes them. The flag is needed because
timing repair had taken out the slew buffer that stood on ``rst_reg_n``.

A trial before this run timed the routing and final stages on ideal clocks,
because those sessions read the constraints without the clock tree's flag.
Both stages now set it before the constraints are read.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - func
     - shift
   * - setup WNS, slow corner (ns)
     - +0.819
     - +20.072
   * - hold WNS, slow / typical / fast corner (ns)
     - +0.141 / +0.075 / +0.036
     - +0.141 / +0.075 / +0.036

DRC and LVS of this run read a GDS that had been streamed again from the next
layout while the run went on, so their results are not kept for it.
