Port buffers
============

The second routed layout differs from route-1 only in the clock-tree stage,
which now starts by buffering the ports. ``buffer_ports`` added 163 input and
111 output buffers (``sg13g2_buf_4``). The existing slew buffer on
``rst_reg_n`` now stays, as do the others at the ports. The tree, the macro
branches and the later stages are unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree, ``clk_core``
     - 1,097 buffers, 884 leaves of at most 7 sinks, latency 1.30 to 1.39 ns, skew 89 ps
   * - clock tree, ``clk_reg``
     - 22 buffers, latency 0.38 ns, skew 4 ps
   * - macro clocks
     - 0.16 to 0.37 ns ahead of the mean flop arrival
   * - hold repair
     - 1,019 cells after the tree, 99 more on the global routes
   * - global routing
     - no overflow
   * - detailed routing
     - 0 violations after eleven iterations
   * - antennas
     - 1 diode at global route, bridges on 198 nets in detailed routing, 0 violations left
   * - utilization
     - 51 %, macros included

The electrical check now passes, and every timing item passed in both modes
at the three corners. DRC (main and extra rules) and LVS passed. The whole
run took 64 minutes, most of it in DRC. Two checks failed
(``signoff-route-2.txt`` has the check lines):

::

    FAIL  antenna      0 of 1 items passed, 146 s
            fail nets: 1 nets break an antenna rule: net8127 on Metal2 at u_e3.u_coef1.u_macro/A_BIST_ADDR[3] (ratio 257.88, at most 200.00)
    PASS  electrical   19 of 19 items passed, 261 s
    PASS  slack        39 of 39 items passed, 266 s
    PASS  lvs          11 of 11 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 3840 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for newent_dmx: run once with --record, and commit it

The antenna net is the BIST address bit that joins the two E3 coefficient
macros. It runs on Metal2 down band S to the lower macro, and the router's
own antenna check passed it after detailed routing. ``route-3.rst`` has the
fix. The record check fails until a run with ``--record`` writes
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-1
     - route-2
   * - port_buffers
     - 59 ports without a buffer
     - passed
   * - setup WNS, func, slow corner (ns)
     - +0.819
     - +1.038
   * - hold WNS, func, slow / typical / fast corner (ns)
     - +0.141 / +0.075 / +0.036
     - +0.121 / +0.084 / +0.038
   * - hold WNS, shift, fast corner (ns)
     - +0.036
     - +0.038

The whole flow from the floorplan to the GDS ran again in a separate build
folder from ``make`` and gave the same DEF at every stage, in 2 minutes 9
seconds on four threads (eight in detailed routing).

.. image:: route-2.png
