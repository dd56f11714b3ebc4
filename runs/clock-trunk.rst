Clock trunks below Metal4
=========================

The rule report failed the clock-trunk rule on 53 partition nets and 121 top nets. Nearly every miss was
a piece of Metal1 to Metal3 that joined two pins of one clock net above the leaves, a buffer and the
buffer or clock gate beside it, or two clock gates of one cluster.

Cause
-----

The global route of these nets was clean. In ``6_1_grt.odb`` of the partition, ``clknet_leaf_9_clk``
and ``delaynet_9_clk`` have lower-layer guides only as the via stack in each pin's routing cell, and
their trunk runs on Metal4 and Metal5. The detailed router left those guides anyway:

::

  delaynet_9_clk, guides Metal3 only in (633.6 230.4)-(640.8 237.6) and the two other pin cells
    wire Metal3 636.86 235.94 662.5 236.14     (26 um through four cells with no Metal3 guide)
  clknet_leaf_9_clk, clock gates 9 um apart, Metal5 guide straight between their cells
    wire Metal3 353.66 829.82 362.98 830.02

In the detailed router a guide is a cost and not a bound: an edge outside the net's guides costs twice
its length, and every via costs four layer pitches. Climbing from a Metal1 pin to Metal4 and back at
the far pin costs about 15 um of wire, so a link shorter than about 15 um, or a little longer where part
of it lies in the pin cells, is cheaper below Metal4 whatever the guides say. Moving guides (the route
stage's trunk guides) can not change that. On the committed partition, 32 of the 43 spanning-tree links
under 15 um between trunk pins belong to failing nets, against 27 of 274 links over 60 um.

Fix
---

The clock tree stage now moves clock cells apart after the tree is legalized, until every pair of pins
on a clock net above the leaves is 25 um apart or more (Manhattan). The load moves, not the driver, to
the nearest free legal place found from a row map that holds padding, memory halos and blockages. Only
the moved cells are then legalized, with the rest locked. Letting the legalizer find the place instead
put almost every moved cell back into the hole that it had left (201 close pairs before, 123 after).

::

  clock pin pairs under 25.0 um: 201 before, 16 after 303 moves

Results
-------

Partition, from the committed ``4_place.odb``: clock tree, global route and the final stage from the
working tree's scripts, route from the committed ``route.tcl`` with the new clock tree stage, 3 threads.
Figures from the rule report and from the flow's own reports of each ``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Committed ``build/dsi_bus``
     - Clock cells apart
   * - clock-trunk misses
     - 53
     - 14
   * - trunk wire below Metal4 (pin access included)
     - 2061 um of 47211 um
     - 1588 um of 50767 um
   * - clock pin pairs under 25 um in ``6_final.odb``
     - 201 (at the clock tree)
     - 29
   * - setup / hold, flow estimate after final
     - +0.393 / +0.083 ns
     - +0.379 / +0.084 ns
   * - router violations, antenna nets (route stage)
     - 0, 1
     - 0, 2
   * - reserved tracks, padding
     - clean
     - clean

Of the 14 misses left, 11 still join two pins (most of them pairs under 25 um again, or 20 to 35 um
apart), two are short Metal3 jogs inside a trunk with no pin, and one runs 14.2 um from its only pin.
The pairs under 25 um grew from 16 to 29 between the clock tree and the final layout, because the
global route stage resizes clock buffers and legalizes without locks, and moved some of them back
together.

The top was run from the committed ``build/upa_core/4_place.odb`` through the clock tree, global route,
route and final stages (committed ``route.tcl``, 3 threads). Its first global route stopped on a padding
check after the committed antenna repair put a diode beside ``u_event_merger.link_message[95]``, so the
global route was run again with the antenna section then in the working tree, which puts displaced
cells back. The clock tree stage reported:

::

  clock pin pairs under 25.0 um: 304 before, 7 after 349 moves

.. list-table::
   :header-rows: 1

   * - Top
     - Committed ``build/upa_core``
     - Post-route round of commit 7516f14
     - Clock cells apart
   * - clock-trunk misses
     - 121
     - 119
     - 5
   * - trunk wire below Metal4 (pin access included)
     - 2579 um of 66513 um
     - 2426 um of 66478 um
     - 1591 um of 74652 um
   * - setup / hold, flow estimate after final
     - -0.071 / +0.015 ns
     - +0.004 / +0.035 ns
     - -0.034 / +0.048 ns
   * - router violations
     - 0
     - 0
     - 0

Of the five misses left at the top, three join two pins 10 to 20 um apart and two run 17 and 19.5 um
from their only pin. The setup figure is the event merger path, which the post-route round in
the layout of commit 7516f14 met and this run did not.

With the partitions read in place, the reserved-track rule judged 277,883 um of each partition's Metal5
wire in top coordinates, and 1,530,073 um of the top's own, with no miss.

Not checked
-----------

- Sign-off was not run on either level. The partition's views were not rewritten, so the top's tree and
  timing used the committed partition views, while its GDS and the rule report used the new partition.
- The spacing of 25 um was the only value tried. The 14 misses left were not fixed.
- The second antenna net of the partition's route stage was not looked at.
- The top's setup of -0.034 ns was not analysed, and no run separates the effect of the moved clock
  cells from that of the working tree's antenna section.
- The reserved-track rule with partitions in place was not seen to fail on a bad case of its own.

Spacing again after global route, and release 1.0
--------------------------------------------------

The global route stage's repair legalizes every cell, which pulled some spaced pairs back together (26 pairs
under 25 um at the partition's global route, 27 at the top's). The spacing procedures now live in one file
that both stages source, and the global route stage spaces the clock cells again after its repair, inside
its incremental route (26 to 10 pairs at the partition, 27 to 10 at the top).

In the release 1.0 build (8 threads) the rule still fails:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``dsi_bus`` nets
     - ``upa_core`` nets
   * - trunk guides moved to Metal4 and Metal5 (release of 669ba2e)
     - 53
     - 121
   * - clock cells spaced after the tree (trial builds, 3 threads)
     - 14
     - 5
   * - spaced again after global route (release 1.0, 8 threads)
     - 21 (1,698 um below Metal4)
     - 13 (2,220 um below Metal4)

The two spacing runs differ in thread count and in the antenna and memory-driver changes around them, so
the rise from the trial to the release is not put down to the second spacing. The misses are again pin to
pin links between clock pins a little over 25 um apart, or pieces up to 27 um from their only pin. Three
different attempts have missed the rule; it stays in signoff/pending. Not tried: routing the trunk nets on
their own, ahead of the rest, with Metal4 as their lowest layer.

Fourth attempt: trunks routed first, on their own
-------------------------------------------------

The detailed router's layer range applies to every net at once, and a guide is only a cost to it, so no
setting of the main route keeps a trunk off Metal1 to Metal3. The flow now has a trunk stage between
global and detailed routing (``flow/scripts/trunks.tcl``, ``6_1_trunks.odb``) that routes the clock nets
above the leaves alone, with the trunk layers as the whole range:

- Every other signal and clock net is made a special net and loses its guides for the run, so the router
  leaves it alone. The router checks every guide against the layer range, and a held net's guides stopped
  it (DRT-0218) until they were taken off and put back afterwards with their flags.
- A pin below Metal4 is then reached by a via stack straight up (Via1 to Via3), with no planar wire on
  Metal1 to Metal3.
- The router keeps its view of the design from one run to the next within a session, so a second
  ``detailed_route`` in the same session still saw the held nets as special. Each pass runs in a session
  of its own.

The first run on the release 1.0 partition left 158 violations that no iteration removed, all of them
Metal4 shorts or spacing against a power strap: a via stack straight up from a clock pin under one of the
Metal4 straps (2.2 um every 25.2 um) lands in the strap. Allowing Metal3 for all trunks removed them but
left 13 pieces, most of them Metal3 jogs of 3 to 15 um under a strap between two Metal4 runs, with no pin.

So the cause was fixed where it lies, in placement, and the rest is kept narrow:

- The clock tree and global route stages now move every clock cell whose pin on a trunk net lies under a
  Metal4 strap column (the strap widened by 0.6 um) to the nearest free place outside it, in its own row
  first. A pin counts as free when 0.5 um of it, or all of it if narrower, lies outside the columns, so
  wide pins such as ``sg13g2_buf_16`` outputs keep their place. The spacing moves of the third attempt
  no longer land in a column.
- The trunk stage routes on Metal4 and Metal5 alone for eight iterations ("stack" pass), then routes
  again, in a new session, only the trunk nets named in that pass's violations, with Metal3 added for a
  jog out from under a strap ("access" pass).
- The main route keeps the trunks. Its search and repair still rips up a few of them beside changed
  nets, and routes them again on the lower layers. After the route stage, a third session finds every
  trunk net with a piece below Metal4 longer than 2 um and routes just those again with Metal3 to Metal5
  among the routed nets ("repair" pass). A trunk that this pass leaves with a lower-layer piece that is
  not pin access (one that touches no pin or two) is routed once more on Metal4 and Metal5 alone, for
  three iterations, and that result is kept only if it has no violation ("repair_stack" pass). A first
  form of the repair on Metal4 and Metal5 for all such trunks did not converge at the top (66 violations
  after five iterations, the sixth still running after eight minutes) and was dropped.
- The antenna repair at the route stage now puts back the cells that ``repair_antennas`` shifts beside
  its diodes, as the global route stage already did, so no clock cell moves after the trunks are routed.

The rule report is unchanged.

Partition, from the release 1.0 ``4_place.odb`` through the clock tree, global route, trunk and route
stages (8 threads, route 7), rule report on each database:

.. list-table::
   :header-rows: 1

   * - ``dsi_bus``
     - Release 1.0
     - Trunk stage
     - Route, before the repair pass
     - Route, after the repair pass
   * - clock-trunk misses
     - 21
     - 0
     - 3
     - 0
   * - trunk wire below Metal4
     - 1,698 um of 50,836 um
     - 29 um of 50,817 um
     - 116 um of 50,819 um
     - 41 um of 50,814 um
   * - farthest pin access piece
     - 9.63 um
     - 3.21 um
     - 3.21 um
     - 3.83 um

::

  clock cells moved out of strap columns: 101, 10 without a free place, 12 left under a strap   (clock tree)
  clock cells moved out of strap columns: 42, 11 without a free place, 11 left under a strap    (global route)
  clock nets routed alone on Metal4-Metal5 (stack pass): 334, 18 violations, 63 s
  clock nets routed again with Metal3-Metal5: 9
  clock nets routed alone on Metal3-Metal5 (access pass): 334, 0 violations, 13 s
  clock nets routed again after the main route: 8

The three nets that the main route took down again (``clknet_2_1_0_u_filter.active_clk``,
``clknet_leaf_0_clk`` and ``u_filter.g_coef[6].shadow_clk``) kept their cells and pins, so the router's
own repair moved them, not the flow's. One net of the release's misses, before and after (wire by layer):

::

  clknet_2_2_0_u_filter.delay_clk, release 1.0: Metal2 22.7, Metal3 4.0, Metal4 11.1, Metal5 106.8 um
    Via1 3, Via2 5, Via3 2, Via4 2
  clknet_2_2_0_u_filter.delay_clk, trunk stage: Metal4 49.3, Metal5 107.0 um
    Via1 3, Via2 3, Via3 3, Via4 4

The flow's figures after the final stage of the partition moved little: setup +0.355 ns against +0.362,
hold +0.103 ns against +0.086 (flow estimates), router violations 0, antenna nets 0. The trunk stage took
84 s.

The top was run the same way from the release 1.0 ``4_place.odb``, against the release 1.0 partition
views and layout (5 threads to global route and the trunk stage, 8 for the route, 7 for the repair
passes):

.. list-table::
   :header-rows: 1

   * - ``upa_core``
     - Release 1.0
     - Trunk stage
     - Route, repair pass
     - Route, repair_stack pass
   * - clock-trunk misses
     - 13
     - 0
     - 1
     - 0
   * - trunk wire below Metal4
     - 2,220 um
     - 124 um of 88,358 um
     - 146 um of 88,360 um
     - 142 um of 88,360 um

::

  clock cells moved out of strap columns: 113, 38 without a free place, 44 left under a strap   (clock tree)
  clock cells moved out of strap columns: 46, 47 without a free place, 47 left under a strap    (global route)
  clock nets routed alone on Metal4-Metal5 (stack pass): 585, 58 violations, 167 s
  clock nets routed again with Metal3-Metal5: 29
  nets for the repair pass on Metal3-Metal5: 26
  repair pass: 0 violations, 60 s
  nets for the repair_stack pass on Metal4-Metal5: 1 (delaynet_44_clk)
  repair_stack pass: 0 violations, 60 s

The one miss after the repair pass was a 4.7 um piece of Metal3 under a Metal4 strap between two Metal4
runs of ``delaynet_44_clk``, touching no pin. On Metal4 and Metal5 alone it crosses on Metal5 (Metal4
111.7 um, Metal5 32.6 um, no wire below Metal4 but the four pins' via stacks). The top's route stage
reported no router violation and no antenna net. After the final stage the flow estimated setup +0.265 ns
and hold +0.027 ns, against +0.477 ns and +0.046 ns in release 1.0; this trial used the release 1.0
partition views, and the difference was not analysed.

Not checked in the trials: sign-off at either level, and the typical corner. The via stacks were not
read against the kit's rules beyond the router's own check; sign-off's DRC on the release build is that
check.

The hold ECO stage that follows the route stage (release 1.1) routes its changed nets among the others in
the same way and then runs the repair pass again on its result.
