Speed grade F160, first placement
=================================

Before any change for the grade, revision 4's RTL (the base RTL with the
patches of ECO A, B and C) was synthesized with the grade's functional
constraints (``clk_core`` at 6.25 ns, setup uncertainty 0.1875 ns) and laid
out on the base's floorplan, with every pin at its place in revision 4's
final layout and revision 3's 67 spare clusters (1,776 cells) added after
global placement, ahead of the reset buffering and the clock tree. Run
f160-first, commit 5a9b448::

    make REVISION=f160 GRADE_PATCHES_f160= BUILD=build/newent_dmx_f160_first cts

The failing endpoints were listed with ``scripts/failing_endpoints.tcl``
and grouped by cause with ``scripts/endpoint_groups.py``, at the slow
corner with scan, the clock gates, 5 % OCV and the uncertainties in. The
grouping stops with an error on a line that it cannot read and on an empty
list (both seen, on a malformed list and an empty file).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 4 (release-absc, 137.5 MHz)
     - f160-first, placed
     - f160-first, after the tree
   * - logic cells, flops (synthesis)
     - 33,092, 5,416
     - 33,570, 5,416
     - 
   * - utilization with scan and spares
     - 
     - 51 %
     - 52 %
   * - setup WNS, TNS (ns)
     - +0.297 (recovery), +0.460 (functional)
     - -0.632, -10.615
     - -0.343, -12.369
   * - failing endpoints
     - 0
     - 92
     - 149
   * - recovery slack (ns)
     - +0.297 (a spare flop's reset)
     - +1.171
     - +0.797
   * - global-route edges over capacity
     - 0
     - 6
     - 

Placed timing has ideal clocks. After the tree, clocks are propagated and
the stage's own repairs have run.

Failing endpoint groups
-----------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Placed: endpoints, worst (ns)
     - After the tree
     - Cause
   * - SRAM read
     - 55, -0.251
     - 125, -0.343
     - clock to DOUT of 5.3 to 5.5 ns, with the capture flop beside the pin;
       E3's coefficient set 0 was clocked only 0.05 ns ahead of the flops
       (0.21 to 0.36 ns for the others)
   * - transform
     - 1, -0.041
     - 9, -0.169
     - the E3 transform's difference register to its bin register
       (``u_e3.u_idft.diff13_q`` to ``bin1_i``), an adder and a rounding
       in one stage
   * - frequency shift
     - 23, -0.205
     - 12, -0.080
     - the sample index selects the rotation and the sums in the same
       cycle (``u_e2.sample_index`` and ``u_e3.sample_index`` to
       ``u_shift.out_i``)
   * - saturation flag
     - 0
     - 1, -0.077
     - E1's flag from its serial shift register (``u_e1.serial_shift`` to
       ``u_e1.saturated``)
   * - history to lane
     - 8, -0.415
     - 2, -0.018
     - a history capture register beside its macro drives lane multipliers
       across band N (``u_e3.hist0_q`` to ``g_lane[0].u_lane.low_i``)
   * - lane accumulator
     - 4, -0.632
     - 0
     - an unrepaired long wire from ``u_e2.g_lane[2].u_lane.product_i``
       (an inverter with 0.23 pF and 1.4 ns of slew); gone after the
       tree stage's repair
   * - other
     - 1, -0.040
     - 0
     - a coefficient capture register to a lane's upper product
   * - BIST read multiplexer, recovery, ports
     - 0
     - 0
     - worst ``bist_*`` input +0.888 ns after the tree, ``car_*`` +1.204,
       ``smp_*`` +1.354, recovery +0.797

Below 0.3 ns of slack after the tree stood 235 more SRAM reads, 62 transform
endpoints, 30 history-to-lane endpoints and 57 others.

The plan expected the recovery at the spare flops (-0.69 ns scaled from
revision 4) and the E2 flag (-0.53 ns) to fail. Neither does, because the
spare flops now hang on the reset tree and the clock tree that the flow
builds over them, and the flags are synthesized with the rest: the recovery
is +0.797 ns and E2's flag has more than 0.3 ns.

What followed
-------------

The SRAM read is left to the clock tree. Trials of the tree stage on this
placement, with larger sink clusters and the macro branches aimed ahead of
the flops, were not kept as runs, so no figure of theirs is given here. The
whole runs that followed set clusters of up to 150 um and a target of
0.55 ns for the macro branches (``f160-1.rst``). The transform, the
frequency shift, the E1 flag and the history-to-lane paths are the RTL's
share.
