Speed grade F160, first full layouts
====================================

The flow runs from synthesis to the GDS in about two minutes on four
threads, so the clock tree settings were judged on whole runs of revision
4's RTL before the RTL changed, and then the grade's RTL ran through the
same flow.

Runs f160-t1 and f160-t2 (revision 4's RTL)
-------------------------------------------

f160-t1 took the tree settings of the first placement's follow-up (clusters
of up to 150 um, macro branches aimed 0.42 ns ahead) on revision 4's RTL at
6.25 ns. The sign-off command's timing checks (``--only slack, electrical,
clocks, sdc, constrained, exceptions, frozen``) passed with 0.021 ns of setup
margin. The worst path was an SRAM read:

::

    PASS  slack  setup/func/slow_1p08V_125C: 0.021257 ns (at least 0),
          u_e1.u_hist1.u_macro/B_DOUT[20] to u_e1.hist1_q[20]$_DFF_P_/D

The branch of ``u_e1.u_hist1`` stood 0.41 ns ahead of the mean of all flops
on the tree stage's estimate, but its own capture flops sit early on the
tree. f160-t2 aimed the branches 0.55 ns ahead (0.43 to 0.65 ns) and gave
+0.121 ns of setup and +0.081 ns of hold in a whole sign-off run, with DRC
(with the kit's extra rules, 4,104 s), LVS, antennas and the frozen pins
passed. Its function checks passed with revision 4's design description,
whose clocks are 7.2727 ns. It failed the power check, because that
description gives the workload a 7.2727 ns clock, and with it the IR check,
and the record check, which had no row for the grade yet.

Run f160-1 (the grade's RTL)
----------------------------

With ``grade/f160_timing.patch`` (commit 6432d63) and the branches aimed
0.55 ns ahead, the grade's first full build (the files of commit dee575e;
a clone of 31a8fa1 later built the same DEF) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow corner
     - Note
   * - synthesis
     - 
     - 33,122 logic cells, 5,557 flops
   * - placement (ideal clocks)
     - -0.851 ns, TNS -1.600 ns
     - an E2 history capture to a BIST read register, far apart in the
       first placement; repaired in the tree stage
   * - after the tree and its repairs
     - -0.051 ns, TNS -0.263 ns
     - within 1 % of the period
   * - global routes
     - +0.255 ns
     - 
   * - routed, the flow's extraction after the hold ECO
     - +0.259 ns (hold +0.099 ns at the fast corner)
     - 56 cells added, 118 nets routed again, no router violation

The E1 coefficient set 1 macro came out 0.26 ns ahead on the tree stage's
estimate and 0.48 ns ahead on the extraction of the final database, where
``scripts/clock_tree_report.tcl`` gives ``clk_core`` an insertion of 1.596
to 1.858 ns (mean 1.758 ns, skew 0.262 ns) and the macros 0.476 to 0.618 ns
ahead of the mean, and ``clk_reg`` 0.514 to 0.519 ns. Revision 4 by the
same script: ``clk_core`` 1.010 to 2.031 ns (mean 1.979 ns), with the macros
0.241 to 0.392 ns ahead, and ``clk_reg`` 0.404 to 0.410 ns. The grade's
``clk_core`` tree is 0.22 ns earlier on the mean and 0.17 ns earlier at its
latest flop, but its skew is larger. Revision 4's earliest flop is a spare
flop that joined a leaf after routing (``spare_c26_11``, 1.010 ns); without
the spare flops its skew is 0.137 ns (1.894 to 2.031 ns), against 0.262 ns
in the grade, where the spare flops sit in the tree like any other flop.
The wider clusters that even out the macro branches cost that skew. The
tree builder's own figure, before the macro branches and the repairs, is
131 ps, within the 0.15 ns that the tree stage asks of it; the 0.262 ns is
measured on the final database, after the hold buffers and on extracted
wires, and no check bounds it.

The sign-off figures of this layout are in ``signoff-f160-1.txt``, and the
clock and reset figures in ``clock-reset-f160.txt``.

Of the project checks after it, two failed at first. The floorplan check
failed the starting utilization, 46.51 % against the 46.0 +- 0.5 % that
sized the base's outline, which the grade cannot change because its outline
is revision 4's. The make file now runs the check with ``--outline-given``
for the grade, which prints the figure without judging it, and the miss is
listed in the release note. The spare report did not run, because the make
file gave the cell views only to the ECO revisions; it now gives them to
every revision, and the report passed. Every other check passed at once.
