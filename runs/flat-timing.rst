Flat timing against the top's sign-off
======================================

On the post-route repaired top (sign-off run ``upa_core.eco``, partition run ``dsi_bus``), flat timing
read setup -0.166 ns at the slow corner and hold -0.001 ns at the fast corner, while the top's sign-off of
the same layout read +0.004 ns and +0.035 ns on the same two paths. Both paths lie wholly in the top's
logic, so the netlist, parasitics and constraints should give the same figures in both.

Cause
-----

We timed both paths pin by pin in both set-ups. Every cell, net and slew index is the same, and every
delay is a little larger in flat timing, on the clock and the data alike. The netlists, the SPEF (flat
timing reads each level's sign-off extraction) and the SDC are the same. What differs is the
standard-cell Liberty. Flat timing read ``sg13g2_stdcell_*.lib`` from the kit's ``libs.ref`` folder,
which is revision 0.1.4. The flow and sign-off read the copy in the ORFS platform, revision 0.1.3. The
SRAM models are the same file in both.

Merger setup path at the slow corner (``envelope_count[6]`` to ``credit_outstanding[6]``), time in ns:

.. list-table::
   :header-rows: 1

   * - Point
     - Revision 0.1.4 (flat before)
     - Revision 0.1.3 (flat after, and sign-off)
   * - launch clock at ``envelope_count[6]/CLK``
     - 2.9978
     - 2.9710
   * - ``_09071_/Y`` (xnor2_1, 2.0 ns slew)
     - 5.4653
     - 5.3966
   * - ``_11808_/Y``
     - 10.8436
     - 10.6590
   * - data arrival at ``credit_outstanding[6]/D``
     - 11.1913
     - 11.0024
   * - capture clock at ``credit_outstanding[6]/CLK``
     - 11.3492
     - 11.3791
   * - clock reconvergence pessimism
     - 0.3160
     - 0.2653
   * - library setup time
     - 0.3797
     - 0.3784
   * - slack
     - -0.1657
     - 0.0036

The data path (8.19 against 8.03 ns) is 2% slower with the newer revision, which is 0.162 ns of the
0.169 ns. The rest comes from the clock tree, where the launch branch is 0.027 ns later and the capture
branch 0.030 ns earlier. On the command-router hold path at the fast corner the launch clock is 0.021 ns
earlier and the capture clock 0.020 ns later with revision 0.1.4, which gives -0.0010 against +0.0437 ns.
With revision 0.1.3 both paths match the top's sign-off report to the last digit.

Fix
---

Flat timing now reads the standard cells from ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, as the flow and
sign-off do, and fails if ``FLOW_HOME`` or ``PDK_ROOT`` is not set. Nothing in the flow or the views was
changed.

Results
-------

Flat timing on the sign-off runs ``dsi_bus`` and ``upa_core.eco`` (``LEVELS_DIR`` linking both), worst
slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat before
     - Flat after
     - Top sign-off
   * - func slow setup
     - -0.166
     - 0.004
     - 0.0037
   * - func slow hold
     - 0.129
     - 0.200
     - 0.2002
   * - func fast setup
     - 3.682
     - 3.691
     - 3.6913
   * - func fast hold
     - -0.001
     - 0.035
     - 0.0347
   * - shift slow setup
     - 7.579
     - 7.585
     - 7.5850
   * - shift slow hold
     - 0.129
     - 0.200
     - 0.2004
   * - shift fast setup
     - 8.989
     - 8.993
     - 8.9927
   * - shift fast hold
     - -0.001
     - 0.035
     - 0.0348

::

    before: FAIL flat_timing (with parasitics): hold WNS -0.001 ns in func at fast; hold WNS -0.001 ns in
            shift at fast; setup WNS -0.166 ns in func at slow
    after:  PASS flat_timing (with parasitics): setup func slow 0.004, hold func slow 0.200, setup func fast
            3.691, hold func fast 0.035, setup shift slow 7.585, hold shift slow 0.200, setup shift fast
            8.993, hold shift fast 0.035 ns
    case:   ok   flat_timing_late: FAIL flat_timing (trial with ideal clocks, no parasitics): setup WNS
            -0.196 ns in func at fast; ... setup WNS -0.951 ns in func at slow; ...

Endpoint by endpoint
--------------------

We compared the flat slack at every endpoint of the top's sign-off in the functional mode (19,132 at the
slow corner). Register-to-register endpoints in the top agree within 1 ps (8,931 setup and 8,900 hold at
slow, and the same at fast). Sign-off's other settings (gated-clock checks, SPEF read again after the SDC)
changed no flat figure. Two differences remain, and neither comes from the Liberty.

Port paths differ by a constant: ±0.204 ns at slow and ±0.095 ns at fast. The SDC counts port budgets from
the register nearest the mean ``clk`` arrival. Sign-off sees each partition as a macro and takes the mean
over the top's 3,864 registers (2.794 ns at slow). Flat timing also counts the 14,736 partition
registers, which arrive earlier (2.549 ns), so the mean is 2.600 ns. Flat output setup and input hold
are tighter by that amount. The worst is input hold at the fast corner on ``sync_start``, 0.050 ns flat
against 0.136 ns in sign-off.

Paths across the partition boundary differ by more, because the partition views are approximate:

.. list-table::
   :header-rows: 1

   * - Paths (register to register)
     - Setup, flat less sign-off
     - Hold, flat less sign-off
     - Worst flat slack
   * - partition to top, slow
     - -0.064 to -0.041
     - +0.040 to +0.056
     - setup 5.650, hold 0.492
   * - partition to top, fast
     - -0.019 to -0.010
     - +0.009 to +0.016
     - setup 7.443, hold 0.102
   * - top to partition, slow
     - -0.398 to -0.077
     - -0.224 to +0.182
     - setup 1.699, hold 1.233
   * - top to partition, fast
     - -0.130 to -0.040
     - -0.084 to +0.045
     - setup 5.920, hold 0.478

On the partition-to-top side the view is written with no driver on ``clk``, so its arcs assume a zero
slew at the clock pin. In the top, ``clkbuf_partition_0_u_bus08054`` delivers 0.129 ns of slew (slow), and
the partition's first clock buffer ``clkbuf_regs_0_clk`` then takes 0.1587 ns (late) in flat timing
against 0.1117 ns in the view's own session. Flat timing is about 0.05 ns later at the partition's
output. On the top-to-partition side the view's setup and hold arcs are single values, found with the
SDC's ``sg13g2_buf_4`` at each input. Their real value depends on the slew that the top delivers. The
worst case is ``up_ready``, driven by ``u_event_merger.up_ready[0]`` (``sdfrbpq_1``, 1.14 ns slew at
0.18 pF). Inside the partition, ``hold6783`` (``dlygate4sd3_1``) takes 0.950 ns with that slew, and the
setup slack is 5.265 ns flat against 5.663 ns with the view.

Every boundary path passes in flat timing with 0.10 ns or more, so the top flow needs no change of its
clock arrivals at the partition pins for these paths. Sign-off with the views must not be taken as the
measure of boundary margin, though. A view written with the top's clock-pin slew (for example
``set_input_transition`` on ``clk`` in the view session, 0.13 ns at slow) would remove about 0.05 ns of
the partition-to-top error. The top-to-partition error needs either lower slew at the partition inputs or
flat timing as the judge.

Not checked
-----------

- The typical corner, and the shift mode endpoint by endpoint. Only the worst shift figures were compared.
- The release layout. Its sign-off folder was being replaced during this work, so flat timing was run on
  the post-route repaired layout alone.
- The scan-shift and four-state reset checks also read ``libs.ref`` Liberty, at the typical corner. They
  use cell functions only, so they were left as they are.
