Runs
====

One row per run that decided something. The RTL was frozen at commit 669ba2e, whose release build is
the first sign-off of both levels from a clean checkout; the event merger changed after it, with its
reason (event-merger.rst). Release 1.0 (cc7838f) is the first build in which both levels pass sign-off, release 1.1 (e660897) the
first in which every own check passes too, and release 1.2 (bbdc864) the first at the lower top outline.
A trial's commit is the one that landed the change it tried, since trials ran before their commit. The
release 1.2 floorplan trials give the placed WNS, since most did not pass global routing. Timing is at the slow corner with 5% OCV and 0.26 ns setup
uncertainty unless a record says otherwise; hold is at the fast corner. A dash is a figure the run did
not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis
     - 1ed701e
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 300,717 (``dsi_bus``)
     - trial-synthesis.rst
   * - trial placement
     - 1ed701e
     - ``dsi_bus``
     - placement
     - +0.909
     - 0
     - -
     - -
     - -
     - 371,752
     - trial-placement.rst
   * - trial placement
     - 1ed701e
     - ``upa_core``
     - placement
     - -5.289
     - -135.1
     - -
     - -
     - -
     - 368,445
     - trial-placement.rst
   * - density trial 0.68
     - b17d6e6
     - ``dsi_bus``
     - global route
     - -
     - -
     - -
     - 37
     - -
     - -
     - first-route.rst
   * - density trial 0.55
     - b17d6e6
     - ``dsi_bus``
     - global route
     - +0.293 (placed)
     - 0
     - -
     - 0
     - -
     - -
     - first-route.rst
   * - first route
     - 1ed701e
     - ``dsi_bus``
     - GDS
     - +0.519
     - 0
     - +0.015
     - 0
     - 0
     - -
     - first-route.rst
   * - first route
     - 1ed701e
     - ``upa_core``
     - GDS
     - -0.767
     - -3.47
     - -0.012
     - 0
     - 0
     - -
     - first-route.rst
   * - rebuild
     - 913f0ed
     - ``dsi_bus``
     - sign-off
     - -0.955
     - -0.955
     - -0.037
     - 0
     - 0
     - 412,090
     - first-route.rst
   * - rebuild
     - 913f0ed
     - ``upa_core``
     - GDS
     - -0.670
     - -3.886
     - -0.043
     - 0
     - 0
     - -
     - first-route.rst
   * - first top sign-off
     - 913f0ed
     - ``upa_core``
     - sign-off
     - -1.296
     - -18.79
     - -0.031
     - 0
     - 0
     - 415,882
     - top-signoff.rst
   * - closure trial 1
     - 2ba2103 + flow changes
     - ``dsi_bus``
     - sign-off (timing)
     - -0.539
     - -1.11
     - +0.038
     - 0
     - 0
     - -
     - closure.rst
   * - closure trial 2
     - 427bdbf + flow changes
     - ``dsi_bus``
     - sign-off (timing)
     - +0.653
     - 0
     - +0.063
     - 0
     - 0
     - -
     - closure.rst
   * - closure trial
     - 2ba2103 + flow changes
     - ``upa_core``
     - sign-off (timing)
     - +0.088
     - 0
     - -0.002
     - 0
     - 0
     - -
     - closure.rst
   * - release
     - 669ba2e
     - ``dsi_bus``
     - sign-off
     - +0.378
     - 0
     - +0.083
     - 0
     - 0
     - 435,128
     - release.rst
   * - release
     - 669ba2e
     - ``upa_core``
     - sign-off
     - -0.071
     - -0.071
     - +0.015
     - 0
     - 0
     - 419,816
     - release.rst
   * - post-route repair
     - 7516f14
     - ``upa_core``
     - sign-off
     - +0.004
     - 0
     - +0.035
     - 0
     - 0
     - 420,324
     - release.rst
   * - flat timing, Liberty revision
     - 20f2bab
     - both
     - flat timing
     - +0.004
     - 0
     - +0.035
     - -
     - -
     - -
     - flat-timing.rst
   * - data-flow band, 1199.52 um
     - 5b7c52f + guides
     - ``upa_core``
     - global route
     - -4.022
     - -151.288
     - -
     - not converged
     - -
     - -
     - top-floorplan.rst
   * - data-flow band, 1300.32 um
     - 5b7c52f + guides
     - ``upa_core``
     - global route
     - -1.425
     - -16.826
     - -
     - 159,312
     - -
     - -
     - top-floorplan.rst
   * - data-flow band, 1399.44 um
     - 5b7c52f + guides
     - ``upa_core``
     - global route
     - -0.672
     - -3.820
     - -
     - 138,798
     - -
     - -
     - top-floorplan.rst
   * - antennas at global route
     - c522a79
     - ``dsi_bus``
     - sign-off (antenna, routing, drc, lvs)
     - +0.403
     - 0
     - +0.086
     - 0
     - 0
     - -
     - antennas.rst
   * - clock cells spaced
     - 80d7621
     - both
     - final
     - +0.379 / -0.034
     - -
     - +0.084 / +0.048
     - 0
     - 0
     - -
     - clock-trunk.rst
   * - merger source select
     - 3ec52f6
     - ``upa_core``
     - placement
     - +1.201
     - 0
     - -
     - -
     - -
     - 366,391
     - event-merger.rst
   * - release 1.0
     - cc7838f
     - ``dsi_bus``
     - sign-off
     - +0.358
     - 0
     - +0.086
     - 0
     - 0
     - 436,329
     - release-1.0.rst
   * - release 1.0
     - cc7838f
     - ``upa_core``
     - sign-off
     - +0.477
     - 0
     - +0.046
     - 0
     - 0
     - 433,569
     - release-1.0.rst
   * - trunks routed first
     - 722f3c0
     - ``dsi_bus``
     - final
     - +0.355
     - 0
     - +0.103
     - 0
     - 0
     - -
     - clock-trunk.rst
   * - trunks routed first
     - 722f3c0
     - ``upa_core``
     - final
     - +0.265
     - 0
     - +0.027
     - 0
     - 0
     - -
     - clock-trunk.rst
   * - partition views with slew tables
     - 396f4c9
     - ``upa_core``
     - sign-off (timing)
     - +0.477
     - 0
     - +0.046
     - -
     - -
     - -
     - flat-timing.rst
   * - merger equivalence proof
     - 396f4c9
     - ``upa_core``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - event-merger.rst
   * - derated hand-off models
     - d16f0a8
     - ``upa_core``
     - hand-off
     - -
     - -
     - -
     - -
     - -
     - -
     - handoff-models.rst
   * - surviving mutants and reset check
     - fefbdbb
     - both
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - hold ECO at the top
     - e660897
     - ``upa_core``
     - final
     - +0.142
     - 0
     - +0.043
     - 0
     - 0
     - -
     - release-1.1.rst
   * - release 1.1
     - e660897
     - ``dsi_bus``
     - sign-off
     - +0.336
     - 0
     - +0.103
     - 0
     - 0
     - 436,302
     - release-1.1.rst
   * - release 1.1
     - e660897
     - ``upa_core``
     - sign-off
     - +0.142
     - 0
     - +0.043
     - 0
     - 0
     - 432,368
     - release-1.1.rst
   * - top, plan's memories, no guide, 1249.92 um
     - e560b8c
     - ``upa_core``
     - global route
     - +1.118
     - 0
     - -
     - 23,731
     - -
     - 372,707
     - top-floorplan.rst
   * - top, guided groups, 1249.92 um
     - e560b8c
     - ``upa_core``
     - placement
     - -9.341
     - -480.2
     - -
     - -
     - -
     - -
     - top-floorplan.rst
   * - top, plan's memories, 1300.32 um
     - e560b8c
     - ``upa_core``
     - global route
     - +0.688
     - 0
     - -
     - 6,015
     - -
     - -
     - top-floorplan.rst
   * - top, plan's memories, 1349.04 um
     - e560b8c
     - ``upa_core``
     - global route
     - +1.208
     - 0
     - -
     - 436
     - -
     - -
     - top-floorplan.rst
   * - top, FIFO clear of the links, 1249.92 um
     - e560b8c
     - ``upa_core``
     - global route
     - +0.811
     - 0
     - -
     - 9,380
     - -
     - -
     - top-floorplan.rst
   * - top, memories at the ends, 1249.92 um
     - e560b8c
     - ``upa_core``
     - global route
     - +0.608
     - 0
     - -
     - 0
     - -
     - 371,137
     - top-floorplan.rst
   * - top, memories at the ends, 1233.12 um
     - 546b4c1
     - ``upa_core``
     - global route
     - +0.617
     - 0
     - -
     - 0
     - -
     - -
     - top-floorplan.rst
   * - top, memories at the ends, 1216.32 um
     - 546b4c1
     - ``upa_core``
     - global route
     - +0.657
     - 0
     - -
     - 118
     - -
     - -
     - top-floorplan.rst
   * - top, memories at the ends, 1199.52 um
     - 546b4c1
     - ``upa_core``
     - global route
     - +0.701
     - 0
     - -
     - 456
     - -
     - -
     - top-floorplan.rst
   * - first release 1.2 build (electrical, trunk rule, flat hold failed)
     - e560b8c
     - ``dsi_bus``
     - sign-off
     - +0.118
     - 0
     - +0.065
     - 0
     - 0
     - 439,700
     - release-1.2.rst
   * - first release 1.2 build (electrical, trunk rule, flat hold failed)
     - e560b8c
     - ``upa_core``
     - sign-off
     - +0.561
     - 0
     - +0.047
     - 0
     - 0
     - 435,441
     - release-1.2.rst
   * - second release 1.2 build (boundary check failed)
     - 546b4c1
     - ``dsi_bus``
     - sign-off
     - +0.118
     - 0
     - +0.065
     - 0
     - 0
     - 439,714
     - release-1.2.rst
   * - second release 1.2 build (boundary check failed)
     - 546b4c1
     - ``upa_core``
     - sign-off
     - +0.567
     - 0
     - +0.049
     - 0
     - 0
     - 435,458
     - release-1.2.rst
   * - release 1.2
     - bbdc864
     - ``dsi_bus``
     - sign-off
     - +0.118
     - 0
     - +0.065
     - 0
     - 0
     - 439,714
     - release-1.2.rst
   * - release 1.2
     - bbdc864
     - ``upa_core``
     - sign-off
     - +0.567
     - 0
     - +0.049
     - 0
     - 0
     - 435,458
     - release-1.2.rst
   * - top at 1233.12 um taken through routing (electrical failed at sign-off)
     - bbdc864
     - ``upa_core``
     - final, sign-off groups
     - +0.215
     - 0
     - +0.046
     - 0
     - 0 in routing; sign-off: Metal1 pin grid (see record)
     - -
     - top-floorplan.rst
   * - spare base, fourth build
     - e0b96f3
     - both
     - final, rule report, sign-off groups but the bench's
     - +0.378 / +0.541 (flow)
     - 0
     - +0.074 / +0.048 (flow)
     - 0
     - 0 in routing
     - 411,949 / 405,096 placed
     - spare-cells.rst
   * - spare base, fifth build (manifests)
     - 91dbede
     - both
     - final, rule report, sign-off groups but the bench's
     - +0.281 (sign-off, partition) / +0.242 (flow, top)
     - 0
     - +0.078 (sign-off, partition) / +0.046 (flow, top)
     - 0
     - 0 (sign-off DRC, partition); parasitics fail on spare tie nets
     - 411,949 / 405,096 placed
     - spare-cells.rst
   * - metal revision, first trial (fourth base)
     - 91dbede
     - ``upa_core_eco``
     - layout, 4 threads
     - -0.589 (flow)
     - -0.680
     - +0.177 (revision's paths)
     - -
     - 0 in routing
     - base's
     - metal-revision.rst
   * - metal revision, second trial (fifth base)
     - 91dbede
     - ``upa_core_eco``
     - sign-off groups but mutants
     - -1.036 (sign-off)
     - -2.226
     - +0.046 (flow)
     - -
     - 0 in routing; LVS 2 shorts
     - base's
     - metal-revision.rst
   * - clean run of 2805f62 (release run, stopped)
     - 2805f62
     - both
     - sign-off of both bases; top manifest differs
     - +0.281 / +0.391 (sign-off)
     - 0
     - +0.078 / +0.038
     - -
     - 0 (sign-off DRC); top electrical A_DOUT[8] 66.48 fF
     - base's
     - spare-cells.rst
   * - metal revision, attempts 2 to 4 (fifth base)
     - d7e6f53
     - ``upa_core_eco``
     - layout; routing check on attempt 4
     - -1.889 / -1.509 / -0.864 (flow)
     - -11.038 / -6.268 / -1.726
     - +0.191 (flow, attempt 4)
     - -
     - 0 in routing (attempt 4)
     - base's
     - metal-revision.rst
   * - spare base, sixth build (two clean builds, identical)
     - f48d6d9
     - both
     - final
     - -0.169 / +0.368
     - -0.19 / 0
     - +0.059 / +0.045
     - -
     - partition rule report: 1 trunk piece
     - -
     - spare-cells.rst
   * - metal revision, attempt 5 (sixth base)
     - f48d6d9
     - ``upa_core_eco``
     - layout; routing, frozen, equiv
     - -0.822 (flow)
     - -1.607
     - +0.183 (flow)
     - -
     - 2 shorts in routing
     - base's
     - metal-revision.rst
   * - partition repairs, first build (273e85b)
     - 273e85b
     - ``dsi_bus``
     - route; second repair round stopped (RSZ-0074)
     - -
     - -
     - -
     - -
     - -
     - -
     - partition-repairs.rst
   * - partition repairs, build resumed at 0cbb41f and 2fe280f
     - 2fe280f
     - both
     - sign-off
     - +0.289 / +0.428
     - 0 / 0
     - +0.070 / +0.047
     - -
     - 0 / 0 in routing
     - 476,944 (``dsi_bus``)
     - partition-repairs.rst
   * - partition repairs, second layout, clean build from 4002e77
     - f0dac4b
     - both
     - sign-off, both SIGNOFF PASS
     - +0.289 / +0.184
     - 0 / 0
     - +0.070 / +0.050
     - -
     - 0 / 0 in routing
     - 476,944 (``dsi_bus``)
     - partition-repairs.rst
   * - antennas at hardened blocks, build of 9ced575
     - 9ced575
     - both
     - sign-off; ``dsi_bus`` PASS, ``upa_core`` FAIL on parasitics (split tie nets)
     - +0.315 / +0.144
     - 0 / 0
     - +0.071 / +0.048
     - -
     - 0 / 0 in routing
     - 480,070 (``dsi_bus``)
     - block-diodes.rst
   * - antennas at hardened blocks, build of 56fcb8d
     - 56fcb8d
     - both
     - sign-off, both SIGNOFF OPEN (a tool row and the levels row)
     - +0.472 / +0.454
     - 0 / 0
     - +0.097 / +0.042
     - -
     - 0 / 0 in routing
     - 478,590 (``dsi_bus``)
     - block-diodes.rst
