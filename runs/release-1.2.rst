Release 1.2
===========

Release 1.2 is commit bbdc864. It brings the top to 3847.20 by 1249.92 um with both memories at the ends
of the band, holds every net of both levels to 1.5 ns of transition, and times the top's port budgets
against both the sign-off mean and the flat mean clock arrival. The repository was cloned at bbdc864 into
an empty folder, an empty build folder was linked, and this ran once, from start to end::

    make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record

It started at 12:43 UTC and ended at 14:42 UTC (119 minutes), with exit status 0. A CI dry run of
``.ci/run`` (6 threads, empty HOME) ran beside it for its first 33 minutes, and the ``--release`` runs
afterwards, both levels side by side with 7 threads each (14:43 to 15:09 UTC).

The first build of 546b4c1 gave the same sign-off verdicts but failed the boundary check; bbdc864 changes
only the project's flat timing and boundary checks, which now read both sides of each net across a
partition's edge as one network (flat-timing.rst, section Both sides of a net across the partition's edge),
and empties signoff/pending. The two builds are the same where the flow is concerned: the partition's
Liberty views, the top's final DEF and the integration trial's reports are equal byte for byte, and
``--record`` left runs/signoff.csv unchanged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``dsi_bus``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``upa_core``
     - SIGNOFF PASS, 30 checks (the partition's verdict included)
     - SIGNOFF PASS, 31 checks

Own checks: every one passes: flat timing (setup +0.518, hold +0.046 ns), the boundary check of the
partition views against it (worst +0.016 ns of optimism, input setup at slow, tolerance 0.030 ns), hand-off views (379 figures a corner, no optimism), integration trial, merger
equivalence (k-induction, 465 s), scan shift through all 14 chains, four-state reset check, echo latency,
TM2.bR spacing, floorplan checks of both levels (the 35 north pins included), the rule report at both
levels, and every bad case.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (e660897)
     - Release 1.2 (bbdc864)
   * - Top outline
     - 3847.20 by 1399.44 um, 5,383,926 um2
     - 3847.20 by 1249.92 um, 4,808,692 um2
   * - Band utilization, placed / routed
     - 24.0% / 28.1%
     - 40.5% / 47.6%
   * - Top wire (sign-off)
     - 1.608 m
     - 1.747 m
   * - Partition setup / hold (sign-off)
     - +0.336 / +0.103 ns
     - +0.118 / +0.065 ns (setup on the reset's recovery; register to register +0.501 ns)
   * - Top setup / hold (sign-off)
     - +0.142 / +0.043 ns
     - +0.567 / +0.049 ns
   * - Flat timing setup / hold
     - +0.142 / +0.040 ns
     - +0.518 / +0.046 ns
   * - Worst data transition, partition / top
     - 2.138 / 2.203 ns (no limit of our own)
     - 1.496 / 1.344 ns (limit 1.5 ns)
   * - Static IR drop, partition / top
     - 0.055% / 0.18%
     - 0.051% / 0.184%
   * - Placed instances, whole design
     - 109,422
     - 110,546 (19,458 at the top, 22,772 in each partition)
   * - Clock trunk below Metal4, partition / top
     - 41 / 117 um
     - 53 / 62 um

Top outline
-----------

The trials that led to the floorplan are in top-floorplan.rst. In the release build the band is 40.5%
used after placement (915,390 um2 of free rows, 371,134 um2 of cells) and 47.6% after routing (435,458
um2). Global routing converged with no overflow; ``scripts/region_usage.tcl`` on its database gives:

.. list-table::
   :header-rows: 1

   * - Region
     - Metal3 usage
     - Metal5 usage
   * - channel under the slot table (x 7 to 425 um)
     - 20.9%
     - 1.7%
   * - channel under the host FIFO (x 3427 to 3847 um)
     - 32.7%
     - 12.5%
   * - band
     - 47.7%
     - 18.2%

The north pins stand where release 1.1 had them: the floorplan check compares the 35 north pins with
release 1.1's pin table and passes, and fails on the case with ``sync_stop`` moved 0.96 um. The clock
tree stage held each partition's clock pin back to the top's mean register arrival less the partition's
own insertion (1.432 ns at slow, on the placement's estimates): the pins arrived at 1.412, 1.402, 1.497
and 1.418 ns for ``u_bus0`` to ``u_bus3``, each behind one ``buf_8``. Release 1.1 needed no buffer there
(1.271 to 1.299 ns against 1.314 ns), since its trunk to the partitions was longer.

Data transition
---------------

Every SDC of both levels sets a maximum transition of 1.5 ns, with its reason in the constraints, and
sign-off's electrical check holds it. The flow repairs to it at every stage. Two nets in the partition
still came out of the route stage over the limit in the first release build (an ``o21ai_1`` driving
0.1 pF at 1.53 ns), so the ECO stage now extracts the routed layout and puts a ``sg13g2_buf_4`` at the
driver of every net over the limit; in this build it put in one, and the worst partition net is at
1.496 ns. A limit of 1.2 ns was tried first on the partition and cost 0.49 ns of setup in the flow's final
timing through the weak buffers that repair added.

The top's ten worst setup paths at slow (flow's final timing on the extracted wires, func mode) all run
from the SPI bridge's word registers into the command router:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start to end
     - Cells
     - Largest stage
   * - +0.567
     - ``u_spi_bridge.word_first`` to ``u_command_router.dn_valid[2]``
     - 16
     - 0.720 ns, ``buf_1`` on 0.110 pF (slew 0.697 ns)
   * - +0.609, +0.623
     - ``word_first`` to ``gen_bus[2].unanswered[1]``, ``[0]``
     - 21
     - 0.688 ns, ``o21ai_1``
   * - +0.702 to +0.725
     - ``u_spi_bridge.word_data[30]`` to ``packet_errors[0..7]`` (seven paths)
     - 30
     - 1.124 ns, the register's own output on 0.183 pF (slew 1.148 ns)

The release 1.1 top's worst path (``word_first`` to ``queue_count[2]``, +0.142 ns behind two weak drivers
at 1.20 and 1.41 ns) is gone from the list. The largest stages left are a ``sdfrbpq_1`` and a ``buf_1``
driving 0.1 to 0.2 pF; they meet the limit and the clock with over 0.5 ns to spare.

Port budgets
------------

The top's flow now picks the reference pins of its port budgets itself: the flat mean counts each
partition's 3,682 registers at the arrival on its clock pin plus its own mean insertion, which the
partition's views stage writes per corner. Inputs are timed from the earlier of the flat and the
sign-off reference, outputs from the later, and the setup budgets are widened by the gap between them.
The reference is read on the extracted wires: in the first release build it was picked before the
parasitics were read, landed 0.18 ns early at the fast corner, and ``sync_start`` then missed hold by
0.035 ns in flat timing while the flow saw it met. In this build the flow's reference lies within 0.001 ns
of the flat mean (2.841 ns at slow, 1.260 ns at fast), flat timing passes with +0.046 ns of hold, and no
port is listed by hand.

What failed or went unchecked
-----------------------------

- The build of 546b4c1 (09:08 to 11:08 UTC, 119 minutes, same verdicts and figures as this one) failed the
  partition-to-top boundary check: at the slow corner the views made the hold of ``up_data[39]`` 0.030 to
  0.035 ns more optimistic than flat timing (tolerance 0.030 ns). Flat timing had left out the top's wire
  on every net driven from inside a partition (0.0092 pF on that net's driver against 0.0136 pF in the
  views and in the top's own extraction). With both sides read as one network the same build passes the
  check (worst +0.016 ns), and flat timing's worst figures are unchanged.
- Three earlier ``make signoff`` runs were stopped or superseded: 546b4c1 (above), e560b8c (partition electrical failed at
  1.53 ns, one clock net of the top broke the trunk rule, flat hold -0.035 ns on ``sync_start``,
  boundary check as above) and 29e3b1a (stopped after the partition's flow to make room for this run).
  Their fixes are commits d0e483f, 29e3b1a, 546b4c1 and 6fb0418. No figure here comes from them unless it says so.
- 1233.12 um was taken through routing after this build, as a trial (top-floorplan.rst, section 1233.12 um
  in detail): it routes clean and meets timing in the flow, but fails sign-off's electrical check on one
  memory output; the full sign-off and own checks were not run on it.
- Commits after bbdc864 change documents, records and comments in the stitcher's two scripts; no figure
  or check depends on them.
- The strict antenna deck was not run on the top's GDS.
