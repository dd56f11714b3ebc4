Integration notes
=================

These notes are for placing ``upa_core`` in the chip. The ports and registers are in the interface
document, and the floorplan, clocking and budgets in the plan (sections Floorplan, Clocks and test, and
Timing budgets). Every figure below comes from release 1.2's build, unless a section names another.

Outline and origin
------------------

``upa_core`` is a block of 3847.20 by 1249.92 um with its origin at the lower-left corner. It is placed
unflipped (R0), because its transceiver pins face the transceivers south of it and its host pins face
north. Its origin must lie on the chip's 1.68 um reserved-track period in y, so that the reserved Metal5
tracks continue across it. In x the block has no grid of its own to meet, since the chip joins it from
TopMetal2, which runs across the straps.

The four partitions sit in a row along the south edge at y = 25.20 um, 16.8 um apart. The slot-table SRAM
stands against the north edge at the west end and the host FIFO SRAM at the east end. The host pins keep
the places that release 1.1 gave them (north edge, 1833.6 to 2013.6 um), although the block is 149.52 um
lower, so their y is 1249.92 um now.

Pins
----

Every signal pin is a 0.20 um Metal4 pin on the north or south edge. The transceiver pins (``dsiB_``)
are on the south edge, each group straight below its partition, so each bus's transceiver should sit
south of the block under that group. The SPI, interrupt, supervisor sync, clock, reset and test pins are
together at the middle of the north edge.

The table was made from the hand-off LEF by ``scripts/handoff_pins.py``, which ``make handoff`` runs.
The x figure is the pin centre from the block origin, and a bus runs from its lowest to its highest bit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - x (um)
   * - north
     - ``host_irq``
     - output
     - Metal4
     - 1889.28
   * - north
     - ``spi_cs_n``
     - input
     - Metal4
     - 1890.24
   * - north
     - ``spi_miso``
     - output
     - Metal4
     - 1891.20
   * - north
     - ``spi_mosi``
     - input
     - Metal4
     - 1892.16
   * - north
     - ``spi_sck``
     - input
     - Metal4
     - 1893.12
   * - north
     - ``sync_start``
     - input
     - Metal4
     - 1921.92
   * - north
     - ``sync_stop``
     - input
     - Metal4
     - 1922.88
   * - north
     - ``clk``
     - input
     - Metal4
     - 1960.32
   * - north
     - ``rst_n``
     - input
     - Metal4
     - 1961.28
   * - north
     - ``scan_en``
     - input
     - Metal4
     - 1962.24
   * - north
     - ``scan_in[11:0]``
     - input
     - Metal4
     - 1963.20 to 1973.76
   * - north
     - ``scan_out[11:0]``
     - output
     - Metal4
     - 1974.72 to 1985.28
   * - north
     - ``test_mode``
     - input
     - Metal4
     - 1986.24
   * - south
     - ``dsi0_rx_enable``
     - output
     - Metal4
     - 489.12
   * - south
     - ``dsi0_rx_sample[9:0]``
     - input
     - Metal4
     - 490.08 to 498.72
   * - south
     - ``dsi0_rx_strobe``
     - input
     - Metal4
     - 499.68
   * - south
     - ``dsi0_tx_enable``
     - output
     - Metal4
     - 500.64
   * - south
     - ``dsi0_tx_level``
     - output
     - Metal4
     - 501.60
   * - south
     - ``dsi1_rx_enable``
     - output
     - Metal4
     - 1446.72
   * - south
     - ``dsi1_rx_sample[9:0]``
     - input
     - Metal4
     - 1447.68 to 1456.32
   * - south
     - ``dsi1_rx_strobe``
     - input
     - Metal4
     - 1457.28
   * - south
     - ``dsi1_tx_enable``
     - output
     - Metal4
     - 1458.24
   * - south
     - ``dsi1_tx_level``
     - output
     - Metal4
     - 1459.20
   * - south
     - ``dsi2_rx_enable``
     - output
     - Metal4
     - 2404.32
   * - south
     - ``dsi2_rx_sample[9:0]``
     - input
     - Metal4
     - 2405.28 to 2413.92
   * - south
     - ``dsi2_rx_strobe``
     - input
     - Metal4
     - 2414.88
   * - south
     - ``dsi2_tx_enable``
     - output
     - Metal4
     - 2415.84
   * - south
     - ``dsi2_tx_level``
     - output
     - Metal4
     - 2416.80
   * - south
     - ``dsi3_rx_enable``
     - output
     - Metal4
     - 3361.92
   * - south
     - ``dsi3_rx_sample[9:0]``
     - input
     - Metal4
     - 3362.88 to 3371.52
   * - south
     - ``dsi3_rx_strobe``
     - input
     - Metal4
     - 3372.48
   * - south
     - ``dsi3_tx_enable``
     - output
     - Metal4
     - 3373.44
   * - south
     - ``dsi3_tx_level``
     - output
     - Metal4
     - 3374.40

Every signal pin carries its antenna areas, summed over the cell pins that its net reaches inside the
block: ``ANTENNAGATEAREA`` on inputs (0.18 um2 for a port buffer, up to 2.90 um2 on ``clk``) and
``ANTENNADIFFAREA`` on outputs (0.71 um2, the output buffer). Each port has a buffer of its own next to
the pin, so no port net reaches a partition pin directly. The wire between pin and buffer is not given
as a partial metal area.

An output's ``ANTENNADIFFAREA`` is its buffer's drain, which an antenna checker that reads the LEF counts
on every layer, although inside the block it may join the pin only through a higher metal than the one
on which the chip's wire meets the pin. Inside the block, every input of a memory or partition and every
cell input that one drives has a diode of its own beside it for that reason (the plan, section Antennas at
hardened blocks); the chip can protect the wires into this block's inputs and the gates that its outputs
drive in the same way.

Supplies and straps
-------------------

- The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 2.2 um wide at a 50.4 um pitch:
  ``VSS`` from x = 28.30 um and ``VDD`` from x = 53.50 um. The LEF gives every TopMetal1 shape of the two
  nets as a pin, the partitions' straps and their joints with the top's included, so each of the 76
  straps of a net is a pin from y = 7.34 to 1240.06 um without a gap.
- The chip joins the straps from TopMetal2, which the block does not use at all. A TopVia2 can land
  anywhere on a strap.
- Between the straps, TopMetal1 is an obstruction, kept 1.64 um clear of every strap.
- The block's own static drop is held to 1.5% of the supply, and the chip's grid has the other 1.5% of
  the specification's 3%.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track is kept free for the chip's transceiver diagnostic lines and analog test bus.
The reserved tracks are horizontal, 0.20 um wide, at y = k x 1.68 um from the block origin (offset 0,
period 1.68 um) over the whole block width. Nothing of the block comes within 0.21 um of a track, which
the rule report checks at both levels. The partitions' origins are fifteen periods up, so their tracks
are the top's. The block's own Metal5 straps are 1.00 um wide at a 20.16 um pitch, centred between two
reserved tracks.

The LEF obstructs Metal1 to Metal4 over the whole block and Metal5 everywhere except a 0.62 um opening
on each reserved track, so a chip router can use those tracks across the block.

TopMetal2
---------

TopMetal2 and TopVia2 are left to the chip: the block has no shape, pin or obstruction on either, and the
hand-off checks the GDS for it. The chip's TopMetal2 straps may cross the block anywhere.

Clocks
------

``clk`` is the 115 MHz core clock and ``spi_sck`` (at most 10 MHz) comes from the host pins,
asynchronous to ``clk``. The insertion delay below runs from the block's clock pin to the clock pins of
the top's own registers, in release 1.2's hand-off. The port budgets count from the mean of it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Corner
     - Mean insertion (ns)
     - Earliest to latest (ns)
   * - ``clk``
     - 3973
     - slow
     - 2.818
     - 2.362 to 3.091
   * - ``clk``
     - 3973
     - typical
     - 1.819
     - 1.526 to 1.986
   * - ``clk``
     - 3973
     - fast
     - 1.279
     - 1.068 to 1.387
   * - ``spi_sck``
     - 73
     - slow
     - 0.538
     - 0.524 to 0.619
   * - ``spi_sck``
     - 73
     - typical
     - 0.368
     - 0.358 to 0.424
   * - ``spi_sck``
     - 73
     - fast
     - 0.269
     - 0.263 to 0.305

The partitions' registers are balanced to the top's tree through their own views and are not in these
counts. The Liberty model gives the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``, derated. Its minimum (0.89 ns at slow) lies below every register's arrival, so it comes from a
memory or partition clock pin, which the counts above leave out.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Behaviour
     - Minimum length
   * - ``rst_n`` low
     - Asserted asynchronously, released at any time; the block synchronizes the release into ``clk``.
     - 8 cycles of ``clk``
   * - ``spi_cs_n`` high
     - Resets only the SPI slave's bit counter and shift registers.
     - 100 ns

The partitions' soft resets are made inside the block. In test mode every asynchronous reset, the
``spi_cs_n`` reset included, is driven from ``rst_n`` directly, so nothing synchronizes its release. The
test program must therefore change ``rst_n`` in test mode only while ``clk`` and ``spi_sck`` are stopped,
and start them again no sooner than 40 ns after the edge.

Port budgets
------------

The budgets are the time outside the block, with the same 0.26 ns setup uncertainty and 5% derates on
both sides of the boundary. The hand-off SDC of each mode states them.

.. list-table:: Functional mode (``test_mode`` and ``scan_en`` held at 0)
   :header-rows: 1

   * - Ports
     - Budget outside the block, in and out
     - Reference
   * - ``dsiB_``
     - 3.1 ns
     - mean ``clk`` arrival at the block's registers
   * - ``sync_start``, ``sync_stop``, ``host_irq``
     - 3.9 ns
     - mean ``clk`` arrival
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 45 ns
     - the ``spi_sck`` pin, 100 ns period
   * - ``scan_in``, ``scan_out``
     - 2.0 ns (bit 11 against ``spi_sck``)
     - mean arrival of the chain's clock

.. list-table:: Shift mode (``test_mode`` and ``scan_en`` held at 1, both clocks at 25 MHz)
   :header-rows: 1

   * - Ports
     - Budget outside the block, in and out
     - Reference
   * - ``dsiB_``
     - 3.1 ns
     - mean ``clk`` arrival
   * - ``sync_start``, ``sync_stop``, ``host_irq``
     - 3.9 ns
     - mean ``clk`` arrival
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 10 ns
     - mean ``spi_sck`` arrival
   * - ``scan_in``, ``scan_out``
     - 10 ns (bit 11 against ``spi_sck``)
     - mean arrival of the chain's clock

``spi_cs_n`` is also synchronized into ``clk``. That crossing is bounded to its SPI budget plus one
period of ``clk`` (53.695 ns in function), and the chip's constraints need the same bound, not a false
path. ``rst_n`` paths are bounded to one ``clk`` period (8.695 ns in function, 40 ns in shift), with no
hold check. In function the reset synchronizer takes the release, and in test mode the rule above on
stopped clocks stands in for the recovery and removal checks.

Scan chains and test mode
-------------------------

In scan test ``test_mode`` is 1, ``scan_en`` selects shift, and every clock runs at 25 MHz. There are
twelve chains. ``scan_in[2b+c]`` to ``scan_out[2b+c]`` is chain c of partition b, bits 10:8 are the
top's ``clk`` chains and bit 11 its ``spi_sck`` chain. Each chain holds one clock domain, so there is no
lock-up latch. No chain ends on a synchronizer's first stage. In ``test_mode`` the transceiver outputs
are held at 0. Only scan and these held outputs are specified in test mode, and the SPI slave's behaviour
is free.

Hand-off views
--------------

``make handoff`` builds the views into ``$(BUILD_DIR)/handoff`` from the routed top, after the top's
final stage and the partition's views. None of them is committed. ``HANDOFF_DEPS=`` takes the layout that
``BUILD_DIR`` already holds, without running the flow.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``upa_core.gds``
     - the top's final stage, with the four partitions' GDS merged and filler cells at both levels;
       checked for both and for the absence of TopMetal2 before it is copied
   * - abstract
     - ``upa_core.lef``
     - written from the routed database by ``scripts/handoff.tcl``: outline, pins, antenna areas,
       obstructions as above
   * - timing models
     - ``upa_core_<corner>.lib`` (late) and ``upa_core_<corner>_early.lib`` (early)
     - ``write_timing_model``, one corner per session, on the netlist with that corner's parasitics, with
       the derated figures of the same session written into its arcs
   * - model constraints
     - ``upa_core_model.sdc``
     - the flow constraints without their driving cells, which the models were written from
   * - insertion delays
     - ``upa_core_<corner>_clocks.txt``
     - the same sessions, from the top's register clock pins
   * - netlist
     - ``upa_core.v``
     - the routed database, filler cells left out; the partitions are instances of ``dsi_bus``
   * - partition timing
     - ``dsi_bus_<corner>.lib``
     - the partition's own views, which the netlist needs for timing
   * - parasitics
     - ``upa_core_<corner>.spef``
     - the top's final stage
   * - constraints
     - ``upa_core.func.sdc``, ``upa_core.shift.sdc``
     - the constraints of each mode with the flow constraints written in
   * - rule report
     - ``upa_core_rules.rpt``
     - the top's rule report (``make rules-upa_core``), as it stands
   * - pin table
     - ``upa_core_pins.rst``
     - the table in the Pins section

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Each model is
written from the flow constraints without their driving cells, because the model would count a driving
cell's delay into every arc.

``write_timing_model`` sets the port delays, loads and derates of the session aside while it runs, so on
its own it gives arcs without derate and only the late clock-to-output. The hand-off therefore measures,
in the same session and with the constraints' 5% derates in place, the figures that the block's own
sign-off uses, and writes them into the tool's arcs:

- setup with late data and early capture clock, hold with early data and late capture clock, for each
  port, capture edge and data transition;
- the latest clock-to-output and input-to-output delay into the late model, and the earliest into the
  early model. Each table keeps the tool's load dependence around the block's own figure, scaled by 1.05
  (late) or 0.95 (early);
- ``min_clock_tree_path`` scaled by 0.95 and ``max_clock_tree_path`` by 1.05.

The two models of a corner carry the same pins and arcs, and only the delay values differ. The chip reads
both for each corner, the late one with ``read_liberty -max`` and the early one with ``read_liberty
-min``. A single file with the early arcs beside the late ones was tried first, and OpenSTA timed the
early figures with the late arcs, so the early arcs have a file of their own. The hand-off stops if its
own setup and hold without derate differ from the tool's by more than 1 ps, so that both are known to
measure the same thing.

Since the derate is already in the arcs, the chip must lift its own cell derate from the block's instance
(``set_timing_derate -early 1.0 -cell_delay`` and ``-late 1.0``, as the integration trial does), or it
counts the 5% twice on the clock-to-output arcs. The setup and hold arcs are not touched by a derate
without ``-cell_check``.

``rst_n`` to ``spi_miso`` is the one arc without an early figure, because the constraints give ``rst_n``
no hold check. Its early arc keeps the late values, and the chip must not time hold from ``rst_n`` either
(Port budgets).

The SDC files keep the sign-off helper's ``at_mean_arrival``, which finds the register nearest the mean
clock arrival. They serve timing of the netlist with its parasitics. With the Liberty model the chip
sets its budgets against the block's clock pin plus the mean insertion above, as the integration trial
does.

Checks of the views
-------------------

``make check-views`` runs two checks:

- The Liberty models against the block's own derated timing, at each corner. OpenSTA on the netlist with
  its parasitics and the model constraints, 5% derates included, computes every figure that the models
  carry: setup and hold of each input (arrival less capture latency plus the check, and the reverse),
  the late and early clock-to-output of each output, and the late and early delay of each input-to-output
  path, for each clock edge and transition. The two models placed alone in a wrapper give the same
  figures. A model figure is optimistic where its setup or hold is smaller, its late delay earlier or its
  early delay later than the block's. The check fails where a figure is optimistic by more than 0.005 ns,
  pessimistic by more than 0.020 ns, or present on one side only. The early ``rst_n`` to ``spi_miso``
  figure, which the block does not time, is listed without a verdict.
- The LEF against the GDS: every signal pin's name, layer and rectangle equals the labelled pin shape in
  the GDS, every supply pin shape lies on drawn TopMetal1 and covers the GDS's supply pin shapes, and all
  drawn Metal5 and TopMetal1 lies under the LEF's obstructions and pins, so the reserved-track openings
  are free in the layout. 91 signal pins and 300 supply pin shapes matched, with nothing drawn in the
  openings.

The present models on release 1.2's layout give 0.000 ns of optimism and of pessimism at every corner
(379 figures each). The models of release 1.0 and the present ones, both against release 1.1's layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures
     - Release 1.0 models, optimism (ns)
     - Present models, worst optimism (ns)
     - Present models, worst pessimism (ns)
   * - slow
     - 379
     - 0.048 to 0.358, every figure
     - 0.000
     - 0.000
   * - typical
     - 379
     - 0.030 to 0.212, every figure
     - 0.000
     - 0.000
   * - fast
     - 379
     - 0.021 to 0.128, every figure
     - 0.000
     - 0.000

The worst figures of release 1.0 at slow were setup (0.358 ns on ``scan_en``), the early input-to-output
delay (0.281 ns, ``test_mode`` to ``spi_miso``), hold (0.266 ns on ``test_mode``) and the clock-to-output,
late and early alike (0.245 ns on ``scan_out[2]``). Some figures of the present models at slow on
release 1.1's layout, with the block's own:

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - Release 1.0 model (ns)
     - Present model and block (ns)
   * - ``dsi0_rx_strobe`` setup, rising data
     - -0.133
     - -0.072
   * - ``dsi0_rx_strobe`` hold, falling data
     - 0.321
     - 0.381
   * - ``dsi0_rx_enable`` clock-to-output, rising, late
     - 3.285
     - 3.449
   * - ``dsi0_rx_enable`` clock-to-output, rising, early
     - 3.285
     - 3.120
   * - ``spi_miso`` clock-to-output from the falling ``spi_sck``, falling, late
     - 2.290
     - 2.404
   * - ``spi_miso`` clock-to-output from the falling ``spi_sck``, falling, early
     - 2.290
     - 2.139

Each check fails on its cases: a model written with the flow's driving cells, a model in the release 1.0
form (written by ``scripts/handoff.tcl`` with ``MODEL_FORM=release-1.0``, checked without an early
model), a LEF with one pin moved 1.92 um, and a LEF with one Metal5 obstruction left out (36 drawn shapes
uncovered).

Estimates
---------

These views rest on estimates or leave something out:

- The SRAMs' timing comes from the kit's Liberty views, whose fast corner is at -55 C, not -40 C.
- The partitions are timed at the top through their own extracted models, not their netlists.
- The per-corner parasitics are one nominal extraction with the capacitance scaled by 1.12 (slow) and
  0.88 (fast).
- The models carry the block's 5% derates, the same on every cell and net, as its sign-off applies them.
- Away from the block's own load, a delay table is the tool's load dependence scaled by the derate. The
  view check compares the figures at the block's own load only.
- The abstract gives no partial metal areas for the antenna rules.
- The GDS has no metal fill; the chip's fill covers the block.

Integration trial
-----------------

``make integration-trial`` places the block's LEF as a macro in a trial chip floorplan in OpenROAD. The
chip is 201.60 um wider than the block on its west, east and north sides and 100.80 um on its south side
(4250.40 by 1552.32 um for release 1.2), with the block at (201.60, 100.80). The analog neighbours are placement and
routing blockages on Metal1 to TopMetal1: two bands west and east of the block, and five pieces of the
transceiver band south of it, between the four transceiver pin groups. Every block pin is wired to a
chip pin across from it. The transceiver pins of bus 0 and the SPI, sync and interrupt pins pass a chip
buffer beside the block.

The trial fails if the abstract has anything on TopMetal2, if a supply pin is off TopMetal1, if a Metal5
obstruction covers a reserved track, or if a signal pin is on another edge or layer than the core's own
pin settings give. It also fails on a chip net left unrouted, a routing violation or a missed budget.
Its cases are an abstract with a TopMetal2 obstruction, one with ``clk`` moved to the south edge and one
with Metal5 obstructed over the whole block, and it failed on each.

On the hand-off of release 1.2 (``make signoff`` from a clean checkout of bbdc864, runs/release-1.2.rst;
the earlier build of 546b4c1 gave the same trial reports, byte for byte),
with the late and early model of each corner read and the chip's cell derate lifted from the block:

- 25 of the chip's TopMetal2 straps (4 um wide, each net at a 100.8 um pitch) crossed the block and
  joined its straps by 912 TopVia2 on ``VDD`` and 988 on ``VSS``.
- All 112 chip nets, those to the north and south pins included, were routed in detail with no violation.
- The models were timed against the chip-side budgets with the chip's wiring estimated from global
  routing, 0.26 ns setup uncertainty and 5% derates. The worst slack at each corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - ``dsiB_``
     - 3.1 ns
     - 2.739 / 3.788 / 4.348
     - 0.549 / 0.299 / 0.158
   * - ``sync_start``, ``sync_stop``
     - 3.9 ns
     - 2.909 / 3.553 / 3.903
     - 1.078 / 0.617 / 0.359
   * - ``host_irq``
     - 3.9 ns
     - 3.280 / 3.753 / 4.009
     - 0.767 / 0.452 / 0.289
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 45 ns
     - 1.529 / 2.797 / 3.493
     - 1.061 / 0.551 / 0.296

The tightest setup is ``spi_miso``, launched on the falling edge of ``spi_sck``. The release 1.1 figures
were taken on the release 1.0 layout and are not repeated here. The chip's own cells in the trial have no
supply rails, and the trial judges neither DRC nor LVS of the chip.

Metal revision
--------------

The first metal revision of the top changes the metal and via masks alone, on the spare cells of the base
layout, and reads ``ID`` 0x44534D32 (the base reads 0x44534D31); its register change is in the interface
document, section Metal revision. Its outline, pins, ports, supplies and base layers are those of the base,
so the chip's floorplan does not change. Once it is signed off, the hand-off views are built from its own
level folder (``make handoff HANDOFF_TOP_DIR=build/upa_core_eco``) and replace the base's. It is not
signed off yet, so the views to integrate remain release 1.2's.

Open items
----------

The open items of the design are listed with their figures in the README's status table and in the
sign-off configuration's pending list. Those that concern the chip:

- The abstract carries antenna gate and diffusion areas but no partial metal areas.
- The rule report goes over with its verdict. From release 1.1 all its rules pass, the clock-trunk rule included.
