Memory input slew
=================

In the top's sign-off after the post-route repair round, two SRAM address pins broke the memories' slew
limit at the slow corner (``A_ADDR`` 0.653 and 0.645 ns against 0.595). Their nets came from logic in the
middle of the band, and repair buffered them somewhere along the way, so the last stretch of wire into
the pin was long. Repair after routing did not fix them.

Every memory address, data, mask and enable pin now gets a ``sg13g2_buf_2`` of its own at placement,
inserted by query at the pin and placed across the pin keep-out from it (``memory_drivers.tcl``). Pins
tied to a constant and the clock are left alone. The top gets 87 drivers (44 on the host FIFO RAM, 43 on
the slot RAM), at most 33 um from their pins after legalization; the partition gets 119 (76 on the
envelope RAM, whose mask is used, and 43 on the threshold RAM). The pin sees a few microns of wire and
about 7 fF.

A first version marked the drivers and their output nets dont_touch. Hold repair at the clock tree then
stopped with RSZ-3009 on the partition's envelope RAM mask pins, since it could not add delay on a net
whose only load was a kept cell. The drivers are now left free; the memories' inputs have setup slack that
no repair removes them for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Release 1.0 build
   * - top electrical, slew pins over
     - 2 (SRAM ``A_ADDR``, 0.653 ns)
     - 0 at every corner and mode
   * - top worst SRAM pin slew, typical corner
     - -
     - 0.066 ns (limit 0.476)
   * - placed setup slack, top / partition
     - +0.060 / +0.056 ns
     - +0.060 / +0.056 ns (trial placements)
   * - partition hold, sign-off
     - +0.083 ns
     - +0.086 ns

Not checked: the slack at each memory pin before and after in sign-off; only the worst figures were read.
