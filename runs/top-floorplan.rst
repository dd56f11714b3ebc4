Top floorplan from the data flow
================================

The committed top places its logic as one mound in the middle of the band over the partitions. We
measured the band with ``scripts/band_utilization.tcl`` (standard cells over the free row area that the
partitions and memories leave, fillers and decaps counted apart):

.. list-table::
   :header-rows: 1

   * - Layout
     - Free row area (um2)
     - Cells
     - Cell area (um2)
     - Band utilization
   * - release build of 669ba2e, placed
     - 1,492,244
     - 16,910
     - 358,008
     - 24.0%
   * - release build of 669ba2e, routed
     - 1,492,244
     - 19,093
     - 419,816
     - 28.1%

At 1399.44 um the band is 424 um tall and three quarters empty, so a lower die is worth trying if the
wiring allows it.

What we tried
-------------

Each bus's link receiver (``u_event_merger.gen_receiver[N]``), command queue
(``u_command_router.gen_bus[N]``), slot timer (``u_slot_scheduler.gen_bus[N]``) and the registers wired
straight to the partition's link pins were guided into a box over the partition's ``dn_*`` and ``up_*``
pins (pins ±60 um, full band height), about 790 registers a bus. The memories stayed at the middle of the
north edge beside the SPI pins. Runs went from the release netlist through global routing on 3 threads at
three heights, the partition views of the release build, no detailed routing.

The placer's own regions (``dbRegion`` with a group) diverge in this OpenROAD: each region counts every
fixed cell of the core against its own area, reports -0.196% utilization and stops with GPL-0304. The
guide was then applied by hand: after a first global placement the guided registers were moved into
their box, keeping their arrangement, held, and the rest placed again.

.. list-table::
   :header-rows: 1

   * - Height (um)
     - Band utilization, placed
     - Setup WNS at placement (ns)
     - Global route
     - Wire (m)
   * - 1199.52
     - 53.5%
     - -4.022
     - overflow left after 27 of 50 extra passes, when the run was stopped
     - -
   * - 1300.32
     - 32.9%
     - -1.425
     - failed, GRT-0116: 159,312 overflow, Metal2 100.6%, Metal3 109.8%
     - 7.82
   * - 1399.44
     - 24.3%
     - -0.672
     - failed, GRT-0116: 138,798 overflow, Metal2 86.5%, Metal3 94.0%
     - 8.23
   * - 1399.44, release (no guide)
     - 24.0%
     - +0.060
     - 2 extra passes, no overflow, Metal3 27.5%
     - 1.95

The worst placed paths with the guides all start at a receiver's ``read_pointer`` and end in the
merger's writer (``envelope_count``, ``credit_outstanding``) or the host FIFO's ``commit_pointer``, and
come back to the read pointer. The writer's source select reads every receiver's state in the same
cycle, so moving the receivers to their partitions puts a crossing of the band into a path of about 30
cells. The comb logic of the receivers stayed near the writer after the registers moved, which is why the
wire grew fourfold. A second attempt placed everything else again from the start around the held
registers; global placement then diverged at 1300.32 and 1399.44 um (GPL-0305).

At 1199.52 um the band is 224 um tall. The host FIFO's SRAM (191.34 um tall, with a 15 um pin keep-out)
fills the band's height where the merged streams and the readout meet the writer, and there is no other
place for it within reach of the writer and the SPI pins.

Result
------

No lower height routed, so the top stays at 3847.20 by 1399.44 um (design review F4). The guide script
is not in the flow. A data-flow band needs the merger's source select split per receiver first (each
receiver presenting a registered head record), and a placer whose regions work; both are open.

Not run: detailed routing of any guided layout; a guide for the writer beside the host FIFO on its own;
the memories at the band's ends.
