Spare cells in the base
=======================

Release 1.3 puts spare clusters into the base at both levels (recipe and siting in the plan, section
"Spare cells and the metal revision"). Five base builds at eight threads were made; each was stopped or
judged at the stage named below. The fifth is the build of the committed manifests.

First build: supplies
---------------------

The partition's final stage printed a thousand warnings of one kind::

    [WARNING ODB-0383] spare_45_nor0 is marked do not touch and will be skipped in global connections.

``global_connect`` leaves dont_touch cells alone, and the clusters are created after the power grid stage,
so their supply pins were never joined. The clusters are now joined to the supplies before their cells and
tie nets are made dont_touch, and ``scripts/spare_check.tcl`` fails on any spare supply pin that is not on
a supply net (seen on the first build's database: every spare of every cluster).

Second build: reach after legalization
--------------------------------------

Clusters were sited on the global placement at 140 um. The partition routed and met timing, but the reach
check failed at the final stage::

    farthest_register_um 155.6 (u_envelope_ram.read_data\[18\]$_DFFE_PP_)
    FAIL spare_check dsi_bus: 1 misses

The register was already 155.9 um from its nearest cluster once placed: legalization beside the envelope
RAM had moved it, or the cluster, by more than the 10 um margin. A partial sign-off of this build also
failed two checks. The clock pins of four registers of one gated tree in the threshold tracker had a typical
slew of up to 291 ps (at most 150). One net broke the antenna ratio (225 against 200).

Third build: an early legalization
----------------------------------

A first try legalized the level right after the clusters went in, sited them at 130 um and checked the
reach at 140 um before scan. It perturbed placement more than the clusters themselves. At global route the
partition's setup fell to -3.538 ns (from +0.162 ns after the tree), on an ``a221oi_1`` that had moved 42 um
and drove 230 um of wire. The routed repair then crashed in buffer removal::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.461 | -61.4 | -1.6 | 15 | u_tracker.g_segment\[1\].u_next_gate.u_icg/GATE
    Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)

The early legalization was taken out. Clusters are sited at 140 um on the global placement as in the second
build. After the level's own detailed placement, each register still beyond 145 um gets a cluster at its
place. Only the new cells are legalized, and each new flop joins the scan chain just ahead of its nearest
register on the same, uninverted clock. The routed repair now skips buffer removal
(``repair_timing -skip_buffer_removal``), so the crash cannot recur.

Fourth build: diodes on the tie net
-----------------------------------

The fourth build placed, routed and met timing at both levels, with the rule report clean. Sign-off's
parasitics check then failed on a few tie nets::

    fail slow_1p08V_125C: 3 of 23330 loaded nets have no or partial parasitics (unrouted or open?): spare_4_low, spare_29_low, spare_47_low

The kit's diode has a single pin named ``A``, not ``DIODE``, so the cluster script tied both spare diodes
of every cluster to the low net. On three tie nets the extracted network fell into two parts, one holding
the diodes. The diodes are now left unconnected, and the spare check now fails where a spare diode has a
net. On the fourth build's database it named 114 such pins.

.. list-table:: Fourth build (flow's own final figures; sign-off's where named)
   :header-rows: 1

   * - Figure
     - ``dsi_bus`` release 1.2
     - ``dsi_bus`` fourth build
     - ``upa_core`` release 1.2
     - ``upa_core`` fourth build
   * - Clusters, spare cells
     - none
     - 57, 1,482
     - none
     - 66, 1,716
   * - Spare area (um2), share of cells and of cell area
     - -
     - 29,165, 6.1%, 6.2%
     - -
     - 33,770, 8.0%, 7.1%
   * - Farthest register from a cluster (um)
     - -
     - 137.5
     - -
     - 144.2
   * - Utilization placed, routed
     - 59.8%, 67%
     - 63.3%, 70%
     - 84.9%, 87%
     - 85.6%, 87%
   * - Setup, hold at the final stage (ns)
     - +0.121, +0.065
     - +0.378, +0.074
     - see release record
     - +0.541, +0.048
   * - Rule report
     - clean
     - clean
     - clean
     - clean

Partial sign-off of the fourth build (all groups but the bench, coverage and mutants): the partition passed
every check it finished except parasitics (the diodes above) and clocks::

    fail slew/func/typ_1p20V_25C: 155.33 ps (at most 150), u_tracker.g_segment[2].next_q[11]$_DFF_P_/CLK; 4 of 3910 pins over

The four registers belong to one gated tree of the threshold tracker. Their leaf buffer (``buf_16``) stands
100 to 150 um from them, where legalization after the tree put it, and the routed leaf net carries 0.16 pF.
The same tree gave the second build's 291 ps. The top passed every check it finished but parasitics (one
tie net), and LVS stopped on the partition, which had no passing run of its own in this trial. DRC was
stopped before it ended.

Fifth build: the base of the manifests
--------------------------------------

Flow of commit 91dbede, eight threads, from the partition's placement on. The clusters are those of the
fourth build: 57 in the partition (one added once placed) and 66 at the top (three added once placed),
1,482 and 1,716 spare cells, farthest registers 137.5 and 144.2 um. The flow met timing at both levels:
setup +0.281 and +0.242 ns, hold +0.078 and +0.046 ns at the final stage. The rule report is clean at both
levels. ``make manifest`` wrote the committed manifests from this build (55,713 and 65,523 instances).

Sign-off, all groups but the bench, coverage, mutants, faults and record:

- ``dsi_bus``: 24 checks passed, the clock-pin slew among them (the fourth build's 155 ps did not recur),
  LVS and DRC too. Failed: parasitics, on one tie net (``spare_29_low``), and goals, since the bench did not
  run. The extracted network of ``spare_29_low`` is in two parts: the wire from ``spare_29_xor0/B`` ends
  at a node that no other resistor reaches. LVS of the same GDS puts every pin of the net on it, so the
  wires are joined in the layout. We have not found which shape the extraction misses.
- ``upa_core``: parasitics failed on two tie nets (``spare_23_low``, ``spare_50_low``), and LVS stopped on
  the partition, which had no passing run of its own. The other checks that finished passed, gatesim and
  rtl among them; DRC had not ended when this was written.

Flat timing on this build (``make check-flat-timing``) first failed on 5,292 drivers without parasitics:
the open outputs of the spare gates, 18 a cluster, which have no wire. The check now passes over drivers
with no load and still fails on a loaded one. It then passed: setup +0.242 ns, hold +0.048 ns. Scan shift,
the four-state reset check and the TopMetal2 check were run on the revision (runs/metal-revision.rst), not
on this base on its own.

The tie-net parasitics are open. Every net that fails joins several pins of one spare gate, which no other
net in the design does.

Split tie nets: the extraction, not the layout
----------------------------------------------

Read on the fifth build's databases (no new build). Sign-off's extraction is OpenRCX with the kit's
pattern rules. Run on ``dsi_bus``'s final database in an OpenROAD session of its own (the same rules and
via resistances as sign-off's script, 7 s), it gives the same split of ``spare_29_low``: one resistor
(21.9 ohm, a Via1 and a stub) from ``spare_29_xor0/B`` to a node that nothing else reaches.

The net's wire, decoded record by record, is 75 Metal1 to Metal3 segments and 70 vias in separate paths,
with no junction records and no patches. Joined by geometry alone, they form one tree without loops, every
one of the 45 pins has exactly one Via1 on its shape, and no via lands on two pins. The segment that the
extraction leaves out runs on Metal2 from the via over ``B`` down to a point that five other segments and a
Via2 share.

The same shapes were then written back into the database in another order (decoded, the wire destroyed,
and encoded again path by path): in the original order the extraction splits the net again; in reverse
order, and with the vias first, it extracts one network with every pin on it. The extracted result
therefore follows the order of the wire's records, not the layout, and LVS of the GDS joins every pin.
On the top the failing nets (``spare_23_low``, ``spare_50_low``) split the same way, in each case between
the two inputs of the cluster's ``xor2``.

The rows ``dsi_bus:parasitics``, ``upa_core:parasitics`` and ``upa_core_eco:parasitics`` in
signoff/pending now start with ``tool:``. The own check ``make check-wire-pieces-<level>`` (and
``check-wire-pieces-eco``) stands in: it reads the nets that sign-off's parasitics item names from its
report, and joins each net's segments, vias and pin shapes by geometry in the database that the extraction
read; it fails on a net in several pieces, on an item it cannot read and on a list that names only some
nets. Its bad case (``check-case-wire_pieces_cut_pin``: the vias on one spare input of ``spare_0_low``
removed) fails as it should. On the fifth build's partition run it passes: ``spare_29_low`` is one piece,
45 pins, 75 segments, 70 vias. The top's base run of this build has no report (its DRC was stopped), so
the top's check was not run on it.

Rewriting the routed wires in another order would make the extraction pass without changing the layout.
It was not done: the flow would then be shaped to one extractor's reading order.

A clean rebuild differed from the manifests
-------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` from a clean checkout of 2805f62 with
an empty build folder (started 01:46, stopped at 03:20 once the manifest check had failed):

- ``dsi_bus``: SIGNOFF OPEN, 28 checks passed, parasitics open on its ``tool:`` row alone (the same net,
  ``spare_29_low``); setup +0.281 ns, hold +0.078 ns. Its manifest check passed: 55,713 instances equal
  to the committed manifest.
- ``upa_core``: SIGNOFF FAIL, 26 checks passed. Failed: electrical, ``u_slot_scheduler.u_slot_ram.u_sram/
  A_DOUT[8]`` drives 66.48 fF against 64 fF at the slow corner, both modes; and LVS only through its pending
  row, under which nothing failed: LVS passes with the partition's run OPEN (it reads the partition's own
  LVS item). Open: parasitics (``spare_3_low``, ``spare_50_low``) and levels. Setup +0.391 ns, hold
  +0.038 ns.
- The top's manifest check failed: 999 differences (114 moved, 58 other orientation, 368 missing, 105
  other master, 354 extra), so the metal revision was not made and the run was stopped.

The two tops were compared stage by stage. Synthesis (apart from source paths), floorplan, power grid and
placement are identical, instance for instance. After the clock tree stage one instance differs: the flop
``u_command_router.gen_bus[3].gen_entry[2].stored[16]`` is R0 in the fifth build and MY in the clean one;
that stage's log is identical up to ``optimize_mirroring`` (9,129 instances mirrored against 9,130), and
from there every later stage differs. Run three times on a database read from disk, optimize_mirroring
gave the same result each time, so the difference depends on the state of the session, not on the input
alone. The flow no longer calls optimize_mirroring, in placement or in the clock tree stage (commit
f48d6d9). That changes the base, so its manifests have to be written again, from a build that a second
clean build repeats.

Sixth build: two clean builds, identical
----------------------------------------

Flow of f48d6d9 (no optimize_mirroring), ``make final-upa_core NUM_CORES=8`` in two clean checkouts side by
side, each with an empty build folder (03:15 to 04:25). The two builds are identical: placement after
each stage from placement to the trunks was compared instance for instance, the final DEFs have no
difference, KLayout's layout comparison finds the final GDS of each level equal in geometry, and the
manifests written from the first (``make manifest``) pass ``check-manifest`` on the second: 55,726 and
65,646 instances. These manifests are now the committed ones.

Figures of the first build (the flow's, and sign-off's where named):

- ``dsi_bus``: 57 clusters, 1,482 spare cells (6.0% of cells, 29,165 um2), farthest register 138.2 um.
  Setup -0.169 ns at the slow corner (sign-off's slack check, ``--only parasitics,slack,electrical,clocks``,
  gives the same -0.16866 ns): ``u_tracker.return_sensor[0]`` to the enable of the clock gate
  ``u_tracker.g_segment[1].u_next_gate``, through three ``buf_1`` repeaters of 0.65 to 1.01 ns; the routed
  repair reported +0.051 ns and does not treat the gate's enable check as an endpoint. Hold +0.059 ns.
  Electrical and clocks pass; parasitics open on its tool row (``spare_4_low``, ``spare_29_low``). The
  rule report fails on one clock trunk piece: ``clknet_leaf_10_clk`` on Metal1 to Metal3 12.97 um from its
  pin. Both were met in the fifth build; without mirroring they are not, and they are open.
- ``upa_core``: 66 clusters, 1,716 spare cells (7.9%, 33,770 um2), farthest register 141.6 um. Setup
  +0.368 ns, hold +0.045 ns (flow). Sign-off's parasitics check passes (no split tie net in this build)
  and electrical passes (the slot table's ``A_DOUT[8]`` of the run of 2805f62 is not over its limit here).
  The rule report is clean.

Not run on this build: the rest of sign-off at either level, the own checks but the spare check and the
rule report.
