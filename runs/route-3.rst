Antenna ECO
===========

The only layout fault left in route-2 was one antenna ratio at a macro pin:

::

    Pin:   u_e3.u_coef1.u_macro/A_BIST_ADDR[3] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      Layer: Metal2
        Cumulative area ratio:  257.88
        Required ratio:  200.00 (Cumulative area) (VIOLATED)
      Layer: Metal3
        Cumulative area ratio:  300.49
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

The BIST address of the E3 coefficient pair is one net for both macros, and
its branch to the lower macro (set 1) is a Metal2 run of about 260 um down
band S. The router's own check passed the net after detailed routing, so a
change to the antenna repair of the routing stage would not have reached it.

The fix is a scripted ECO on the routed database (``flow/eco.tcl``), run
between routing and the final stage. It places an ``sg13g2_antennanp`` at the
pin (legalized 11.6 um away), joins it to the net, removes the net's wires
and routes it again incrementally. Detailed routing ended with 0 violations
in about a second, and the flow's other cells did not move. The sign-off
antenna check then passed on its own run (``--only antenna``, 70 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - antenna nets over the limit
     - 1 (ratio 257.88)
     - 0
   * - diodes
     - 1
     - 2
   * - router violations
     - 0
     - 0

The whole sign-off then passed, with ``--record`` writing the main figures to
``runs/signoff.csv`` (``signoff-route-3.txt`` has the check lines). It took 66
minutes, 60 of them in DRC.

::

    PASS  antenna      1 of 1 items passed, 111 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        39 of 39 items passed, 187 s
    PASS  lvs          11 of 11 items passed, 964 s
    PASS  drc          3 of 3 items passed, 3941 s
    SIGNOFF PASS newent_dmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - func
     - shift
   * - setup WNS, slow / typical / fast corner (ns)
     - +1.038 / +2.462 / +2.860
     - +19.881 / +20.247 / +20.451
   * - hold WNS, slow / typical / fast corner (ns)
     - +0.121 / +0.084 / +0.038
     - +0.121 / +0.084 / +0.038
   * - clock skew, clock slew
     - 0.135 ns, 51 ps
     -
   * - port skew
     - 0.070 ns
     -
   * - utilization, cell area
     - 51.3 %, 706,008 um2
     -
   * - power, static IR drop
     - 57.5 mW, 0.11 % (1.36 mV)
     -
   * - wire, vias
     - 3.12 m, 321,505
     -

The SRAM timing rests on the kit's slow and fast Liberty views of the macros.
The drop figure feeds each rail over all 34 TopMetal1 pin shapes, with ideal
supplies, so the chip's own share of the 3 % budget is not in it. Density
rules were not checked.

.. image:: route-2.png

