Antennas ahead of detailed routing
==================================

The partition's sign-off kept one antenna net after two post-route rounds (``chip_samples[2]`` at
``_25632_/B``, Metal3, ratio 209.39 of 200), and the top kept 16 to 24. We moved the repair ahead of
detailed routing, made the remaining post-route repair reroute only the nets that it touches, and gave
the partition's abstract its pin antenna areas, so that the top repairs the nets across the partition
edge and the diodes placed beside every partition pin at the clock tree could go.

Cause
-----

The partition had no antenna repair at global route, so the first detailed route met 59 nets over the
limit. Each post-route round then destroyed every wire and routed the block again (about 7 minutes at 4
threads), and the new routes broke other nets (59, 3, 2, then 1 left).

We compared the ratios that ``check_antennas -verbose`` gives on the committed global route and on the
routed layout, net by net. Where nothing else changed, the routed cumulative ratio came up to 1.4 times
the global route's (``dn_data[63]`` 50.1 to 68.5, ``dn_data[16]`` 90.4 to 110.9). The larger jumps are
layer changes: the global route kept ``trx_rx_sample[0]`` on Metal5, with 4.6 on Metal3, and the detailed
router put the run on Metal3 at 187.0::

    Net: trx_rx_sample[0]   Pin: hold6906/A   Layer: Metal3   grt 4.6   routed 187.0
    Net: chip_samples\[2\]  Pin: _25632_/B    Layer: Metal3   grt 223.4 routed 209.4

At the top, the partition's LEF abstract had no antenna areas, so the gates behind the partition's
inputs were never judged, and a diode beside every partition pin and every gate that a partition output
drives (448 in all) stood in.

Fix
---

- Global route repairs antennas with a margin of 50% (``grt_antenna_margin``). The repair shifts
  neighbours while it places diodes (514 cells in the first pass), so those cells go back to their place
  and orientation, the diodes are legalized around them, and the moved nets are routed again
  incrementally. Up to three such passes run while violations remain.
- After detailed routing, timing and antenna repair reroute only the touched nets: nets whose pins
  changed and the nets on new, moved or resized cells. The router read its own wires back without
  DRT-1010 in every run below, SRAM and port pins included. On the committed layout, one diode for
  ``chip_samples[2]`` and its one net rerouted gave 0 violations in 195 s at 2 threads; rerouting the 493
  nets on SRAM and port pins as well broke ``net3143`` (``A_ADDR[4]``, Metal4) instead.
- The abstract's LEF carries ``ANTENNAGATEAREA`` (inputs on the pin's net inside the block) and
  ``ANTENNADIFFAREA`` (drivers and diodes) on each signal pin, on the pin's layer. 73 pins have a gate
  area and 76 a diffusion area. Ten ``dn_data`` inputs drive nothing inside the block and get neither.
- The top no longer places diodes beside the partition pins, and runs up to two post-route antenna
  rounds.

Partition results
-----------------

Runs from the committed clock tree. Run 1 (3 threads) restored cells without their orientation, run 2
(2 threads) is the final scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed
     - Run 1
     - Run 2
   * - Violations at global route, after repair
     - 59 (no repair)
     - 1 (87 diodes)
     - 2 (92 diodes)
   * - Violations after the first detailed route
     - 59
     - 9
     - 9
   * - Post-route diodes, nets rerouted
     - 82, every net three times
     - 15, 11 nets
     - 14, 21 nets
   * - Antenna nets in sign-off
     - 1 (ratio 209.39)
     - 0
     - 0
   * - Route stage (s)
     - 1528 at 4 threads
     - 642
     - 919
   * - Global route setup (ns)
     - +0.144
     - +0.143
     - -0.784
   * - Final setup / hold (ns)
     - +0.393 / +0.083
     - +0.389 / +0.074
     - +0.403 / +0.086

Sign-off on run 2 read ``Found 0 net violations`` for antennas, and routing (6 of 6), placement (3 of 3),
DRC (3 of 3) and LVS (11 of 11) pass. The rule report gives reserved tracks and padding clean, clock
trunk 53 as before. Run 1 had one VDD to VSS short on Metal1 at (569.280, 166.320) um, from a cell put
back in the orientation of the row that the repair had moved it to, which run 2 no longer has.

Run 2's global route lost 0.9 ns of setup on ``u_decompressor.slot_sensor[0]`` to
``u_tracker.g_segment[1].slope_q[3]``, through two weak gates with 1.4 ns each (``_18056_``,
``_18133_``). Their cells sit where they sat in the committed layout, so the loss is in the incremental
routes of the nets moved during the three passes. Repair after routing took it back (+0.403 ns). Ten
diodes ended 49 to 134 um from the gate they protect, where legalization found no room beside it.

Top
---

We judged the post-route repaired top layout (commit 7516f14) with the new abstract, then took out the 448
partition diodes and ran the post-route repair on that layout, with the routing of the touched nets
only, at 1 thread:

.. list-table::
   :header-rows: 1

   * - Layout
     - Antenna nets
   * - As built, old abstract
     - 16
   * - As built, new abstract
     - 16
   * - Partition diodes removed
     - 118 (one partition input, the rest gates behind partition outputs)
   * - After one round (133 diodes, 462 nets rerouted, 534 s)
     - 12 (``up_data`` links up to 745 on Metal3, ``u_bus0/dn_data[0]`` 208 on Metal4)
   * - After a second round (14 diodes, 12 nets rerouted, 432 s)
     - 0

We then ran the top's clock tree, global route, route and final stages with these scripts from the
committed placement (``build/upa_core/4_place.odb``) and run 2's abstract, without partition diodes.
The working tree then also held other changes to the clock-tree script and the top's settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Violations at global route, before and after repair
     - 191, then 0 (163 jumpers on 159 nets, 44 diodes, one pass)
   * - Violations after the first detailed route
     - 29 (50 diodes, 124 nets rerouted with the timing repair)
   * - Antenna nets in sign-off
     - 0
   * - Diodes in the layout
     - 94 (497 in the layout of commit 7516f14)
   * - Route stage (s, 2 threads)
     - 1205 (904 route, 290 repair, 9 antennas)
   * - Final setup / hold (ns)
     - -0.055 (one endpoint) / +0.048

Sign-off's routing item passes (6 of 6). Its antenna item notes ``not checked, for want of
ANTENNAGATEAREA in the LEF: the inputs of dsi_bus``, which we take to be the ten ``dn_data`` inputs
with no load inside the block.

Not done or not checked
-----------------------

- Per-net layer ranges: this OpenROAD has no per-net layer range (``set_routing_layers`` is global, and
  neither ``dbNet`` nor a non-default rule carries a layer limit). Long nets, the top's links among
  them, were not moved to Metal4 and Metal5. The repair's jumpers (9 in run 2, 163 at the top) are the only layer hops.
- Partial metal areas in the abstract: reading wire shapes per layer from Tcl crashed, so the LEF has no
  ``ANTENNAPARTIALMETALAREA``.
- The top run started from the committed placement, not from the floorplan now in change, and only its
  antenna and routing items were judged. Its setup miss was not analysed.
- The stricter KLayout antenna deck was not run on either GDS.
- Both antenna items fail only on their pending rows, which no longer match a failure.
