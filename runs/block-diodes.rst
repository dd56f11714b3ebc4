Antennas at hardened blocks
===========================

Sign-off's antenna check and the flow's ``check_antennas`` see a memory or a partition only through its
LEF. ``make check-antennas-<level>`` (``scripts/antenna_strict.sh``) reads the level's GDS, memories and
partitions included, with the kit's antenna deck edited so that diffusion protects a gate only from the
metal that joins it; an item of Ant.b up to a ratio of 220 against the limit of 200 stands and is
listed, any other item fails. The deck ran at 2 threads beside the other runs in each row below.

The layout before the block diodes
----------------------------------

The build of c59e987 (the flow of 4002e77, the layout that main held before), from an empty build
folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Items
     - Failing (ratio on Metal4, limit 200)
     - Standing (up to 220)
     - Deck
   * - ``dsi_bus``
     - 0
     - none
     - none
     - 403 s
   * - ``upa_core``
     - 44
     - ``output5374/A`` 277.1, ``output5377/A`` 277.1, ``output5383/A`` 275.1, ``output5380/A`` 275.0
     - ``place5314/A`` 200.4
     - 776 s

The four failing gates are the top's output buffers on the four partitions' ``trx_rx_enable`` outputs.
By the deck's reading, no diffusion joins each gate's wire through Metal4 or below, so the partition's
driver joins its pin only from a higher layer. ``check_antennas`` counts the partition's driver whatever
layer joins it, and passed them.

The layout with the block diodes
--------------------------------

Every signal input of a memory or partition, and every cell input that one drives, has a diode of its
own within 40 um (doc/plan.rst, section Antennas at hardened blocks). The build of 56fcb8d, from the
synthesis and floorplan of the build of 9ced575 (neither stage changed between the two), gave at each
call of the flow's procedure:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``dsi_bus``: targets, diodes added, cells displaced, targets left without a diode in reach
     - ``upa_core``
   * - placement, block inputs before global placement
     - 308, 308, -, -
     - 636, 636, -, -
   * - placement, loads before detailed placement
     - 372, 64 (308 diodes followed their pins to new nets; 189 tie cells left without a load removed)
     - 980, 344 (349 followed their pins; 261 tie cells removed)
   * - global route, after repair (clock pins now included)
     - 374, 56, 40, 2
     - 986, 103, 48, 11
   * - routed repair
     - 374, 3, 1, 0
     - 986, 19, 0, 0
   * - ECO stage
     - 374, 0, 0, 0
     - (no ECO stage at the top)

Final databases: 431 block diodes in the partition (56,463 instances) and 1,102 at the top (66,262
instances); every target has a diode within 40 um at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Items
     - Failing
     - Standing (up to 220)
     - Deck
   * - ``dsi_bus``
     - 16
     - none
     - ``hold8681/A`` (``trx_rx_strobe``) 201.1 and ``hold8174/A`` (``dn_data[45]``) 200.6, on Metal4
     - 334 s
   * - ``upa_core``
     - 0
     - none
     - none
     - 763 s

The two standing gates are hold buffers on partition input ports, read in the partition's GDS alone,
where no driver is on the port's wire; they stand 0.6% and 0.3% over the limit of 200. The top's GDS,
which holds the four partitions with their drivers, has no item.

An earlier build, of 9ced575, had the same diodes without the tie-cell removal: 189 tie cells in the
partition and 261 at the top drove nothing, and one target at the top (``_14792_/A1`` on
``u_host_fifo.u_fifo_ram.macro_dout[5]``) had its nearest diode 46.7 um away. Its strict check found no
item at the partition and two standing gates at the top (200.3 and 200.1 on Metal3), none failing; its
sign-off passed the partition and failed the top only on parasitics (three spare tie nets extracted in
parts, each one piece by ``make check-wire-pieces-upa_core``).

Sign-off of the build of 56fcb8d
--------------------------------

Both runs below were made after the pending rows for the partition's split tie net were written; the
first run of the partition, before them, gave the same figures and FAIL on parasitics alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Cell area (um2)
     - Power (mW)
   * - ``dsi_bus``
     - SIGNOFF OPEN: 28 checks pass; parasitics open (``spare_4_low`` extracted in parts, a tool row;
       ``make check-wire-pieces-dsi_bus`` finds it one piece, 45 pins)
     - +0.472 / +0.097
     - 478,590
     - 23.26
   * - ``upa_core``
     - SIGNOFF OPEN: 29 checks pass; levels open (follows the partition)
     - +0.454 / +0.042
     - 480,800
     - 113.5

The layout before the block diodes had +0.289 / +0.070 ns in the partition and +0.184 / +0.050 ns at the
top. Flat timing on the build of 56fcb8d: +0.454 ns setup and +0.037 ns hold.
