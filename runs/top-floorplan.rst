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

Release 1.2: the top at 1249.92 um
----------------------------------

The target is the top at 3847.20 by at most 1249.92 um, 10.7% less die. Every trial below ran from
release 1.1's top netlist (e660897) and partition views, on 3 or 4 threads through global routing. The
north pins are fixed to release 1.1's span (1833.6 to 2013.6 um) in all of them. The first trial held
every net to 1.2 ns of transition, the later ones to 1.5 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Height (um)
     - Memories (west to east)
     - Placed setup, slow (ns)
     - Global route
   * - plan, no guide
     - 1249.92
     - slot table at the west end, FIFO west of the pins (x 1407)
     - +1.118
     - failed: 23,731 overflow, Metal2 50.8%, Metal3 65.2%, 3.37 m
   * - plan, groups guided over their link pins
     - 1249.92
     - as above
     - -9.341 (no second placement), placer diverges with the groups held
     - not run
   * - plan, density capped at 35% beside the FIFO
     - 1249.92
     - as above
     - -3.086
     - not run
   * - plan, no guide
     - 1300.32
     - as above
     - +0.688
     - failed: 6,015 overflow, Metal3 50.0%
   * - plan, no guide
     - 1349.04
     - as above
     - +1.208
     - failed: 436 overflow, Metal3 41.1%
   * - release 1.1's memories
     - 1249.92 / 1300.32 / 1349.04
     - FIFO west of the pins, slot table east of them
     - +0.055 / +0.936 / +1.155
     - stopped at 18 of 50 extra passes / failed 19,801 / failed 52
   * - FIFO clear of the link pins
     - 1249.92
     - slot table at the west end, FIFO at x 784 between bus 0 and bus 1
     - +0.811
     - failed: 9,380 overflow, Metal3 57.1%
   * - memories at the ends
     - 1249.92
     - slot table at the west end, FIFO at the east end
     - +0.608
     - **no overflow** after 2 extra passes, Metal2 25.0%, Metal3 49.4%, Metal5 31.6%, 2.16 m

Without a guide, the placer puts the merger, the router's shared logic and the SPI side near the
pins and the FIFO, so the top's logic forms one mound over the middle partitions. A memory in the middle
of the band walls it off except for the channel under it, 91.74 um at 1249.92 um, and every net between
the two halves of the band must pass there. The overflow maps all show this: in the plan's trials it sits
over x 1400 to 2000, under and over the FIFO, and with the FIFO at x 784 it moved with the FIFO to x 800
to 1200. The nets in the overflowing cells are the merger's link and record registers, the receivers'
entries, repair buffers and the clock trunk from the north pins, more than the FIFO's own nets. Moving
the FIFO off bus 1's up link cut the overflow by 60%, but the wall remained. With both memories at the
ends of the band no net has to pass a memory, and global routing converged at the target height with
half of Metal3 left.

The data-flow guide of the plan was applied by the flow's own steps, since the placer's regions diverge
in this OpenROAD. Each bus's group (receiver, command queue, slot timer, the registers on its link pins,
and the combinational cells whose loads all lie in the group: about 1,400 cells and 780 registers a bus)
was spread by recursive bisection over the free rows of a box over its link pins at 55% utilization, and
beside the FIFO for bus 1. Every way of placing the rest again around the held groups diverged
(GPL-0305, with or without the initial placement, at densities 0.6 and 0.9): the placer's overflow stayed
at 0.58 to 0.93 and its penalty grew until the step length failed. Leaving the rest where the first
placement put it gave -9.341 ns, on paths such as ``u_spi_bridge.word_valid`` to
``u_command_router.packet_errors[5]`` whose cells stayed in the middle while their fan-outs moved 300 to
660 um. Letting the groups move in the second placement and returning them to their boxes afterwards
(2,812 cells returned) gave -21.7 ns before repair. The guide script is not in the flow.

The top therefore stands at 3847.20 by 1249.92 um with both memories at the band's ends. The host FIFO no
longer sits beside the SPI pins: its write side is register to register from the receivers, and so is
its read side into the SPI bridge's hold registers. Placed band utilization is 40.5% (915,390 um2 of free
rows, 371,137 um2 of cells), against 24.0% at 1399.44 um.

Lower heights
~~~~~~~~~~~~~

With the memories at the ends the channel under the FIFO still had room at 1249.92 um, so lower heights on
the 1.68 um period were tried the same way (release 1.2's top netlist and partition views, 2 or 3
threads). The usage under each memory comes from ``scripts/region_usage.tcl`` on the global-route
database (demand over the tracks left by obstructions).

.. list-table::
   :header-rows: 1

   * - Height (um)
     - Band utilization, placed
     - Placed setup (ns)
     - Global route
     - Metal3 / Metal5 under the FIFO
     - Metal3 over the band
   * - 1249.92
     - 40.5%
     - +0.608
     - no overflow, 2 extra passes
     - 31.1% / 15.8%
     - 48.7%
   * - 1233.12
     - 43.3%
     - +0.617
     - no overflow, 2 extra passes; +0.963 ns after repair
     - 36.9% / 18.9%
     - 49.9%
   * - 1216.32
     - -
     - +0.657
     - failed: 118 overflow
     - -
     - -
   * - 1199.52
     - 51.1%
     - +0.701
     - failed: 456 overflow, most of it under the FIFO
     - 52.9% / 17.2%
     - 62.3%

The floor lies between 1216.32 and 1233.12 um, and it is set by the channel under the FIFO, as the
review expected. Release 1.2 was built at the target height of 1249.92 um, whose runs had already started.

1233.12 um in detail
~~~~~~~~~~~~~~~~~~~~

After the release build of bbdc864, the 1233.12 um trial was taken on from its global-route database
through the trunk, route, ECO and final stages (8 threads, 20 minutes), with the flow of bbdc864 (only the
height differs in the settings), the partition's views and GDS from the release build, and the top netlist
of the trial above (the frozen RTL's synthesis from an earlier release build; only source paths differ
from the release's). Sign-off's physical and timing groups were run on it (``signoff run
signoff/upa_core.toml --only`` with the trial's folder as ``build``):

- Detailed routing: no violation; the trunk stage repaired 16 nets, none left.
- Flow's final timing on the extracted wires: setup +0.215 ns at slow (release: +0.567 ns), hold +0.129 ns
  at slow and +0.046 ns at fast (release: +0.168 and +0.049 ns).
- Sign-off: size, structure, antenna, placement, grid, parasitics, slack, corners, clocks, macros, routing
  and ir pass. Electrical fails on one pin: the slot table's ``A_DOUT[31]``
  (``u_slot_scheduler.u_slot_ram.u_sram``) drives 65.98 fF at slow against its 64 fF limit, in both modes.
  LVS stops on the partition, because the trial folder holds no sign-off record of it. DRC (75
  minutes, against 24 in the release) fails ``metal1_pin_Offgrid`` on Metal1 pin shapes off the 5 nm grid
  (over 4,096 markers, the first at y 117 to 190 um inside the partitions). KLayout counts the same 2,560
  such pin shapes in the release GDS, which passes DRC in the full sign-off, so the height does not explain
  this marker; that the trial's set-up without the partition's record makes the difference is likely but was
  not shown.
- Sign-off's figures: setup +0.215 ns, hold +0.046 ns, die 4,744,058 um2 (1.3% less than release 1.2),
  wire 1.763 m.

The cause of the capacitance miss is the slot table's read data: the memory-driver stage buffers every
memory input beside its pin, but memory outputs are left to repair, which did not buffer this one, and at
1233.12 um its wire to the scheduler is longer. A driver beside each memory output, placed as the input
drivers are, would be the next attempt; it is a flow change that was not made for release 1.2. So
1233.12 um does not close as built, and 1249.92 um stands.

Not run: detailed routing of any trial other than the chosen one and 1233.12 um; the full sign-off, the
own checks and the rule report at 1233.12 um; a guide with the memories at the ends.
