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

Partition views with slew tables
--------------------------------

The top's flow and sign-off time each copy of ``dsi_bus`` by the routed partition's views. We read what
``write_timing_model`` (OpenSTA 3.1.0 in OpenROAD 26Q2) writes into them:

- Input setup and hold are one value for each edge, found at the slew and arrival that the session's SDC
  gives the input. That is the ``sg13g2_buf_4`` driver, whose own delay is counted in as well.
- Clock-to-output arcs are tables over load only, at the slew that the session gives ``clk`` (none).
- The SDC's derates are set aside while the model is made. The top derates cell and net delays but no
  check, so the view's setup and hold values carry no derate at all.
- There is no option for tables over input slew.

So the release 1.0 views were wrong in three ways. At the slow corner the input checks lack the 5% on
the partition's data path and clock latency, about 0.10 ns on ``up_ready`` (setup -0.231 ns without
derates, -0.132 ns with them, at the same slew). The input slew of ``sg13g2_buf_4`` is 0.03 ns, while the
top delivers up to 1.1 ns (``up_ready`` from ``u_event_merger.up_ready[0]``). The clock pins of the four
copies see 0.096 to 0.237 ns of slew in the top instead of none.

Fix
~~~

The routed view session now reads the flow SDC with ``set_driving_cell`` turned off and sets every slew
with ``set_input_transition``:

- Clock to output. ``write_timing_model`` runs once for each clock slew (0, 0.05, 0.1, 0.2 and 0.4 ns),
  and each arc becomes a table over clock slew and load.
- Input checks. Each input gets ``set_input_delay 0`` against ``clk``, and the worst path from each edge
  gives the setup margin (data arrival less capture latency plus the register's setup time) and the hold
  margin (the reverse), with the derates in. This is done at six data slews (0.02 to 1.6 ns) and the five
  clock slews, and written as tables over ``constrained_pin_transition`` and ``related_pin_transition``.
- The clock-tree arcs stay as written at zero clock slew, so the top's tree is balanced to the same
  insertion delay as before. The placement views are unchanged.

The top looks up its own slews in the tables, so the views hold for whatever tree and drivers a rebuilt
top has, and neither a slew budget at the partition pins nor a change to ``upa_core.flow.sdc`` is needed.
Beyond the tables' range (0.4 ns of clock slew, 1.6 ns of data slew) the timer extrapolates. A routed
corner now takes about 4 minutes instead of 4 seconds (30 timing updates, each with a path search from
every input edge).

Check
~~~~~

``scripts/boundary_paths.tcl`` (``make check-boundary-paths``) times the top in the functional mode at the
slow and fast corners twice: with the views, as sign-off does (the partition as a Liberty cell), and flat
with both netlists, as ``flat_timing.tcl`` does. For every pin of every copy it takes the worst
register-to-register slack through the pin, for setup and for hold. Port paths (``trx_*`` to ``dsi*``) and
paths from one copy to another are left out. The check fails if the view's slack exceeds the flat slack by
more than 0.03 ns on any pin, or if a pin with a flat path has none with the views. Its report
(``checks/boundary_paths/boundary_paths.rpt``) lists the ten worst pins of each group in each timing. The
bad case is the release 1.0 slow and fast views in ``tests/cases/check_boundary_paths_release``
(``make check-case-boundary_paths_release``).

The tolerance is 0.03 ns. What remains after the fix comes from splitting the clock net at the pin. The
top sees the partition's ``clk`` as a lumped 0.134 pF where flat timing sees the wire behind it, so the
top's clock buffer is about 0.01 ns slower with the views, and the view session drives the pin with an
ideal ramp, which adds about another 0.01 ns. Both make the partition's clock late with the views, so
partition-to-top hold and top-to-partition setup are optimistic by up to 0.027 and 0.017 ns at the slow
corner.

Results
~~~~~~~

We wrote new views from the release partition (``6_final.odb`` and ``6_final_*.spef``) into a build folder
of our own, at the slow, typical and fast corners. The old script, run the same way, wrote views identical
to the release's. Both sets were timed against the release top (sign-off runs ``dsi_bus`` and
``upa_core``), whose netlist and SPEF do not depend on the views. View slack less flat slack over every
boundary pin, in ns:

.. list-table::
   :header-rows: 1

   * - Paths, check, corner
     - Release views
     - New views
   * - partition to top, setup, slow
     - +0.026 to +0.119
     - -0.030 to +0.006
   * - partition to top, setup, fast
     - +0.010 to +0.056
     - -0.012 to +0.005
   * - partition to top, hold, slow
     - -0.107 to -0.026
     - -0.005 to +0.027
   * - partition to top, hold, fast
     - -0.050 to -0.009
     - -0.004 to +0.010
   * - top to partition, setup, slow
     - +0.080 to +0.407
     - -0.004 to +0.017
   * - top to partition, setup, fast
     - +0.022 to +0.123
     - -0.006 to +0.009
   * - top to partition, hold, slow
     - -0.188 to +0.175
     - -0.018 to +0.004
   * - top to partition, hold, fast
     - -0.026 to +0.083
     - -0.009 to +0.005

::

    new views: PASS boundary_paths (tolerance 0.030 ns): worst view less flat out setup slow +0.006, out hold
               slow +0.027, in setup slow +0.017, in hold slow +0.004, out setup fast +0.005, out hold fast
               +0.010, in setup fast +0.009, in hold fast +0.005 ns
    case:      ok   boundary_paths_release: FAIL boundary_paths (views optimistic by more than 0.030 ns):
               setup slow u_bus0/dn_ready +0.116 ns; setup slow u_bus0/up_valid +0.116 ns; ... and 1170 more

The ten worst boundary pins of each group by flat slack follow, with the slack through each pin (ns) and,
in parentheses, the view's slack less the flat slack. The flat figures are the same before and after.

Partition to top, setup, slow corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus3/up_data[35]``    6.160   6.245 (+0.085)   6.166 (+0.006)
``u_bus3/up_data[16]``    6.348   6.430 (+0.082)   6.351 (+0.002)
``u_bus3/up_data[20]``    6.414   6.487 (+0.072)   6.407 (-0.007)
``u_bus3/up_data[48]``    6.416   6.499 (+0.083)   6.419 (+0.003)
``u_bus3/up_data[26]``    6.428   6.512 (+0.084)   6.433 (+0.005)
``u_bus3/up_data[2]``     6.438   6.519 (+0.081)   6.439 (+0.001)
``u_bus3/up_data[47]``    6.447   6.531 (+0.084)   6.452 (+0.005)
``u_bus3/up_data[7]``     6.450   6.531 (+0.081)   6.452 (+0.002)
``u_bus0/up_data[16]``    6.465   6.584 (+0.119)   6.471 (+0.006)
``u_bus3/up_data[21]``    6.471   6.539 (+0.068)   6.460 (-0.011)
========================  ======  ===============  ===============

Partition to top, setup, fast corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus3/up_data[35]``    7.617   7.656 (+0.039)   7.620 (+0.003)
``u_bus3/up_data[16]``    7.642   7.679 (+0.038)   7.643 (+0.002)
``u_bus3/up_data[20]``    7.662   7.697 (+0.035)   7.661 (-0.001)
``u_bus3/up_data[2]``     7.668   7.705 (+0.038)   7.669 (+0.002)
``u_bus3/up_data[7]``     7.671   7.709 (+0.038)   7.673 (+0.002)
``u_bus3/up_data[21]``    7.674   7.708 (+0.034)   7.672 (-0.002)
``u_bus0/up_data[56]``    7.676   7.730 (+0.054)   7.679 (+0.003)
``u_bus0/up_data[32]``    7.678   7.728 (+0.050)   7.677 (-0.001)
``u_bus3/up_data[13]``    7.685   7.723 (+0.038)   7.686 (+0.002)
``u_bus3/up_data[18]``    7.685   7.723 (+0.038)   7.687 (+0.002)
========================  ======  ===============  ===============

Partition to top, hold, slow corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus2/up_data[32]``    0.376   0.331 (-0.045)   0.394 (+0.018)
``u_bus2/up_data[37]``    0.389   0.339 (-0.049)   0.403 (+0.014)
``u_bus2/up_data[36]``    0.395   0.346 (-0.049)   0.410 (+0.014)
``u_bus1/up_data[26]``    0.397   0.357 (-0.040)   0.407 (+0.010)
``u_bus1/up_data[9]``     0.408   0.369 (-0.040)   0.419 (+0.011)
``u_bus1/up_data[27]``    0.411   0.371 (-0.040)   0.421 (+0.010)
``u_bus1/up_data[10]``    0.415   0.390 (-0.026)   0.440 (+0.025)
``u_bus0/up_data[38]``    0.417   0.313 (-0.104)   0.415 (-0.002)
``u_bus2/up_data[61]``    0.418   0.365 (-0.053)   0.428 (+0.010)
``u_bus2/up_data[27]``    0.425   0.372 (-0.053)   0.435 (+0.010)
========================  ======  ===============  ===============

Partition to top, hold, fast corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus1/up_data[26]``    0.070   0.055 (-0.015)   0.072 (+0.002)
``u_bus1/up_data[27]``    0.072   0.057 (-0.015)   0.074 (+0.002)
``u_bus2/up_data[32]``    0.073   0.060 (-0.013)   0.080 (+0.007)
``u_bus1/up_data[9]``     0.073   0.058 (-0.015)   0.075 (+0.002)
``u_bus1/up_data[10]``    0.074   0.063 (-0.011)   0.080 (+0.005)
``u_bus1/up_data[15]``    0.077   0.062 (-0.015)   0.079 (+0.002)
``u_bus1/up_data[37]``    0.081   0.067 (-0.014)   0.084 (+0.003)
``u_bus2/up_data[36]``    0.081   0.067 (-0.014)   0.087 (+0.006)
``u_bus2/up_data[37]``    0.082   0.068 (-0.013)   0.088 (+0.006)
``u_bus1/up_data[7]``     0.082   0.067 (-0.015)   0.084 (+0.002)
========================  ======  ===============  ===============

Top to partition, setup, slow corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus2/rst_n``          1.566   1.911 (+0.346)   1.568 (+0.002)
``u_bus0/rst_n``          2.544   2.746 (+0.203)   2.539 (-0.004)
``u_bus3/rst_n``          2.689   2.874 (+0.185)   2.689 (-0.000)
``u_bus1/rst_n``          3.137   3.337 (+0.200)   3.141 (+0.004)
``u_bus0/dn_data[61]``    4.621   5.028 (+0.407)   4.625 (+0.003)
``u_bus0/dn_data[2]``     4.801   5.170 (+0.370)   4.808 (+0.008)
``u_bus3/up_ready``       4.869   5.236 (+0.367)   4.872 (+0.003)
``u_bus0/dn_data[1]``     5.053   5.398 (+0.345)   5.055 (+0.002)
``u_bus0/dn_data[30]``    5.095   5.411 (+0.316)   5.092 (-0.003)
``u_bus0/dn_data[0]``     5.107   5.446 (+0.339)   5.112 (+0.005)
========================  ======  ===============  ===============

Top to partition, setup, fast corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus2/rst_n``          5.920   6.043 (+0.123)   5.918 (-0.002)
``u_bus0/rst_n``          6.220   6.288 (+0.068)   6.218 (-0.002)
``u_bus3/rst_n``          6.272   6.337 (+0.066)   6.267 (-0.004)
``u_bus1/rst_n``          6.416   6.488 (+0.072)   6.409 (-0.006)
``u_bus0/dn_data[61]``    7.015   7.127 (+0.112)   7.013 (-0.002)
``u_bus3/up_ready``       7.090   7.199 (+0.109)   7.093 (+0.002)
``u_bus0/dn_data[2]``     7.102   7.203 (+0.101)   7.101 (-0.001)
``u_bus0/dn_data[1]``     7.176   7.272 (+0.096)   7.176 (+0.001)
``u_bus0/dn_data[0]``     7.180   7.274 (+0.094)   7.180 (+0.000)
``u_bus0/dn_data[30]``    7.188   7.278 (+0.090)   7.190 (+0.002)
========================  ======  ===============  ===============

Top to partition, hold, slow corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus1/dn_data[62]``    1.261   1.359 (+0.097)   1.247 (-0.014)
``u_bus1/dn_data[60]``    1.316   1.437 (+0.121)   1.303 (-0.013)
``u_bus1/dn_data[17]``    1.350   1.433 (+0.082)   1.337 (-0.014)
``u_bus1/dn_data[20]``    1.366   1.448 (+0.082)   1.351 (-0.015)
``u_bus1/dn_data[28]``    1.368   1.457 (+0.090)   1.353 (-0.015)
``u_bus1/dn_data[23]``    1.379   1.464 (+0.085)   1.365 (-0.014)
``u_bus1/dn_data[41]``    1.381   1.453 (+0.073)   1.368 (-0.013)
``u_bus1/dn_data[27]``    1.386   1.470 (+0.084)   1.371 (-0.015)
``u_bus1/dn_data[7]``     1.395   1.495 (+0.100)   1.381 (-0.014)
``u_bus2/dn_data[60]``    1.401   1.531 (+0.129)   1.389 (-0.012)
========================  ======  ===============  ===============

Top to partition, hold, fast corner:

========================  ======  ===============  ===============
Pin                       Flat    Release views    New views
========================  ======  ===============  ===============
``u_bus1/dn_data[62]``    0.496   0.544 (+0.048)   0.493 (-0.003)
``u_bus1/dn_data[60]``    0.517   0.570 (+0.053)   0.515 (-0.002)
``u_bus1/dn_data[17]``    0.518   0.561 (+0.043)   0.515 (-0.003)
``u_bus1/dn_data[28]``    0.522   0.568 (+0.046)   0.519 (-0.002)
``u_bus2/dn_data[60]``    0.528   0.579 (+0.051)   0.522 (-0.006)
``u_bus1/dn_data[23]``    0.529   0.573 (+0.044)   0.526 (-0.003)
``u_bus1/dn_data[41]``    0.529   0.569 (+0.040)   0.527 (-0.003)
``u_bus2/dn_data[28]``    0.529   0.577 (+0.048)   0.523 (-0.006)
``u_bus1/dn_data[20]``    0.532   0.575 (+0.042)   0.530 (-0.003)
``u_bus1/dn_data[27]``    0.534   0.578 (+0.043)   0.532 (-0.002)
========================  ======  ===============  ===============

Not checked
~~~~~~~~~~~

- The top was not rebuilt on the new views. The figures above are the release top timed against them. A
  rebuilt top will have other clock buffers and slews at the partition pins, which the tables cover, and
  its tree is balanced to the same clock-tree arcs as before.
- The shift mode and the typical corner. The typical view was written but not compared.
- ``test_mode`` and ``scan_en`` are constant in the functional mode, so no boundary path compares their
  checks. Their tables come from the same worst-path margin under the SDC's 40 ns ``set_max_delay``,
  where ``write_timing_model`` took the largest margin over all endpoints (``scan_en`` setup was 3.97 ns
  in the release view, 2.61 ns by the worst path at the same slews, without derates).
- Port paths through the partition pins and the scan paths between copies.
- The other checks of sign-off with the new views. Its ``timing`` group alone was run on the release top
  with them (``signoff run signoff/upa_core.toml --only timing``). Every check of the group passed, with
  the same worst slack as the release run (setup 0.477 ns, hold 0.046 ns), which lies inside the top.

Both sides of a net across the partition's edge (release 1.2)
-------------------------------------------------------------

The release 1.2 build of 546b4c1 failed the boundary check: the views made the hold of ``up_data[39]``
0.030 to 0.035 ns more optimistic than flat timing at the slow corner in three copies (tolerance 0.030 ns)
and its setup up to 0.043 ns more pessimistic. The partition views were not the cause; flat timing was.

Cause
~~~~~

Hold of ``u_bus0/up_data[39]`` to ``u_event_merger.link_message[39]`` at the slow corner, timed pin by
pin in both set-ups on that build (capacitance in pF, times in ns):

=========================================  ==========  ==========
Figure                                     Views       Flat
=========================================  ==========  ==========
Load on the partition's output buffer      0.0136      0.0092
Slew at the partition pin                  0.086       0.067
Partition clock pin to the pin             2.182       2.157
Slack                                      0.815       0.780
=========================================  ==========  ==========

The view's output pin carries the partition's inside net (0.0070 pF), and the top adds its own wire
(0.0041 pF) and the sink (0.0024 pF), which is the whole net. Flat timing had 0.0092 pF: the inside net and
the sink, but not the top's wire. Flat timing reads the top's SPEF and then, for each copy, the partition's
SPEF under the copy's path. Each file describes a net across the edge only up to the edge, and the timer
keeps one parasitic network per net, so on a net driven from inside the partition only the partition's side
was used. With the top's file read last instead, the same net had no wire at all (0.0024 pF). Nets driven
from the top were already whole: stitching them, below, changed no slack at any input pin (456 figures a
corner, equal to the fourth decimal), and a traced input path (``u_bus0/dn_valid``) kept 0.1062 pF at its
driver.

Fix
~~~

``scripts/stitch_spef.py`` writes, for every top net that reaches a copy's pin, one network in the top's
scope with both sides, joined at that pin (which becomes an inner node). The partition's coupling
capacitors on such a net become capacitors to ground at the partition's node, as the timer treats coupling
when it reads a SPEF without keeping it; the top's lines are copied unchanged. Both the flat timing check
and the boundary check read the stitched file after the others (``scripts/stitched_parasitics.tcl``), and
fail on a line the stitcher does not understand, a name without a map entry, unequal units, and any
warning or error while the file is read. On the release build each corner gives 570 nets with 572
partition pins joined; 40 pins (``dn_data[48]`` to ``[55]``, ``[58]`` and ``[59]`` of each copy) have no
net inside the partition and stay as they are. A bad case (a unit on a resistor line) fails the stitcher
in CI; a foreign pin put into a stitched net was seen to fail the read once (Warning 1651).

Results
~~~~~~~

On the same build of 546b4c1, view less flat slack in ns over all 260 partition-to-top and 228
top-to-partition pins (positive: the views optimistic):

====================================  =====================  =====================
Pins, check, corner                   Before                 Stitched
====================================  =====================  =====================
partition to top, setup, slow         -0.043 to -0.005       -0.009 to -0.005
partition to top, hold, slow          +0.005 to +0.035       +0.005 to +0.009
partition to top, setup, fast         -0.016 to -0.003       -0.007 to -0.003
partition to top, hold, fast          +0.004 to +0.013       +0.004 to +0.007
top to partition, setup, slow         +0.005 to +0.016       +0.005 to +0.016
top to partition, hold, slow          -0.017 to -0.005       -0.017 to -0.005
top to partition, setup, fast         +0.003 to +0.010       +0.003 to +0.010
top to partition, hold, fast          -0.010 to -0.005       -0.010 to -0.005
====================================  =====================  =====================

The boundary check passes (worst +0.016 ns, input setup at slow). Flat slack at partition outputs moved
by -0.035 to +0.028 ns at slow and -0.010 to +0.008 ns at fast; the flat timing check's worst figures are
unchanged (setup +0.518 ns, hold +0.046 ns, both inside the top). The figures of earlier releases' flat
timing were read without the top's wire on partition outputs; their worst paths lay inside the top.

Not checked: the shift mode and the typical corner in the boundary check, as before; the timer's own
handling of two networks for one net was measured as above, not read in its source.
