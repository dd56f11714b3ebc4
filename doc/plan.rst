Plan of the park-assist DSI3 master core
========================================

The core is the whole digital function of a park-assist chip. It masters four DSI3 buses with three
ultrasonic sensors each, turns the sensors' compressed echo envelopes into compensated envelopes and echo
events, and hands both to a host over SPI. It is built in IHP SG13G2 at 115 MHz as one top level,
``upa_core``, with four copies of one hardened partition, ``dsi_bus``, one per bus. The ports, registers,
messages and frames are in the interface document; this plan gives the function of each unit, the echo
path, the resets, the floorplan and clocking, and the sizes and margins behind them.

Data flow
---------

On each bus the transceiver delivers a 10-bit current sample every 8 cycles. The partition filters and
decimates it, slices it into chips and symbols, and decodes the sensors' frames. Command responses go up
to the top as ``RESPONSE`` messages. Periodic-slot frames carry compressed envelope words, which the echo
path expands, compensates, writes to the envelope RAM and compares with the sensor's threshold curve.
Every above-threshold run becomes an ``EVENT`` message. At the top, the link receivers stamp each message
with ``TIME`` and the merger writes it as a record into the host FIFO, from which the host reads over
SPI. In the other direction the host's packets become top register accesses or down-link messages, and
the slot scheduler starts the periodic-slot periods from the slot table.

Partition ``dsi_bus``
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rx_filter``
     - FIR filter of ``TAPS`` taps on the 10-bit samples, decimating by 4.
   * - ``chip_slicer``
     - Baseline, three-level chip decisions and chip timing recovery.
   * - ``symbol_decoder``
     - Chips to symbols, frame assembly, CRC check, sensor number, word delivery.
   * - ``command_encoder``
     - Command and broadcast-read frames with CRC, Manchester coded, and the receive windows.
   * - ``echo_decompressor``
     - Expands compressed words and applies the time-gain compensation.
   * - ``threshold_tracker``
     - Threshold curves, comparison and the run state of three sensors; builds events.
   * - ``bus_link``
     - Link ports, skid buffer, message decode, registers, SRAM arbitration, readout.

Receive filter
~~~~~~~~~~~~~~

The filter computes y[n] = sum over i of coef[i] x[n-i] for i = 0 to ``TAPS``-1, where x is the unsigned
sample and coef the signed 12-bit active coefficient. Samples before the first one after reset count as
0. The output is the sum shifted right by 8 (arithmetic), saturated to signed 16 bits, and is kept for
n = 3, 7, 11 and so on, counting accepted samples from 0 after reset: the decimation factor is 4, so the
output rate is 115 MHz / 32 = 3.594 MHz.

Because a new sample comes every 8 cycles, the filter has ceil(``TAPS``/8) multiply-accumulate units and
each steps through eight taps in the eight cycles of a sample slot. Coefficients are written to a shadow
bank and copied to the active bank by ``COEF_APPLY`` at the next sample boundary, so the filter never runs
on a mixed set. An apply in the cycle of an accepted strobe takes effect at the boundary after it. A strobe less than 8 cycles after the last accepted one is ignored and counted. The
strobe also advances ``SAMPLE_COUNT`` and stamps ``SAMPLE_STAMP``, which the throughput measurement reads.

``TAPS`` is 32 by default and may be set from 16 to 48 to size the partition.

Chip slicer and symbol decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slicer keeps a baseline b of the filter output, b := b + ((y - b) >> 4) (arithmetic) at each output
sample while no receive window is open. It holds the baseline through a window, so that the tail of one
frame does not move the levels of the next. The baseline is also held while a frame runs, to the end of
its last chip. With d = y - b, a sample is chip level 2 when d >= ``LEVEL2``, 1 when d >= ``LEVEL1``,
else 0. In a receive window with no frame running, the first sample at level 2 after a sample below it
starts a frame. The slicer then takes one decision per chip, (``CHIP_SAMPLES`` - 2)/2 samples (rounded
down) after the chip's edge. Every level change restarts the chip count at its last changing sample, so
the decision point follows the sensor's chip clock. That sample lies one or two samples into the chip,
so the decision comes one sample ahead of the middle of the count. A sample still counts as changing while
its level differs from that of the previous sample or the filter output has moved by ``LEVEL1``/2 or
more since then. The reset filter averages eight transceiver samples, so up to two of its outputs lie
inside an edge, and on an edge between levels 0 and 2 both can be at level 1. The second rule keeps that
middle step from being taken for a chip, and the reset filter decodes at every ``CHIP_SAMPLES`` from 4.
At ``CHIP_SAMPLES`` 4 and 5 the decision falls on the first sample after the edge. There an edge that
changed on three samples or more advances the count by one sample, so the next decision comes one
sample early. With the reset filter such an edge ends about one sample later in its chip than a shorter
one, and without the correction a long run of equal chips 2% fast can lose its last decision.
The slicer decodes clean frames whose chip time is within 2% of ``CHIP_SAMPLES``, at every
``CHIP_SAMPLES`` from 4 to 31, provided no more than 12 equal chips follow each other. At exactly the
stated chip time the run length does not matter. The exact decision point is the implementation's
choice, and the bench checks decoded frames, not chip timing.

The decoder checks the start pair, turns chip triples into symbols and assembles the frame that the
window expects: a command response of 8 symbols, or periodic-slot frames of 1 + 4W + 2 symbols. It
checks the CRC and passes the result on: a ``RESPONSE`` message for a command response, and the frame's
compressed words, with the sensor number, to the echo decompressor. A frame ends with its last chip,
and the slicer then waits for the next start in the same window. A frame runs to its full length
whatever errors it holds, and one that is still running when its window closes is decoded to its end.
A bad start pair or an invalid chip triple is a symbol error, which takes precedence over a CRC error.
A periodic-slot frame whose sensor number is not a valid symbol is dropped whole.

Command encoder
~~~~~~~~~~~~~~~

The encoder builds the 32-bit command frame from a ``TX_CMD`` and the 16-bit broadcast read from a
``SLOT``, adds the CRC and sends the bits Manchester coded. It opens the receive window after the last
bit (``rx_enable``), for a command response or for the periodic-slot period. A ``SLOT`` goes first,
but waits for an open receive window to close; a second ``SLOT`` that arrives while one waits replaces
its mask. After an ``ARM`` (arm) the encoder starts no host command until the next broadcast read has
started, so the slot is never late because of a host command. In ``test_mode`` the transceiver outputs
are held at 0.

Echo path
~~~~~~~~~

A compressed word holds N = 4 samples as 4-bit codes, the first in bits 15:12. Code c expands to the
amplitude A(c) = 0 for c = 0, else (2 + c[0]) shifted left by (c[3:1] + 3), from 24 to 3072.

The time-gain compensation of sample t (counted from 0 at the sensor's window start) is
gain(t) = min(4095, ``GAIN0`` + floor(``GAIN_STEP`` x t / 16)) and the compensated sample is
x(t) = floor(A x gain(t) / 256), at most 49,140, so it fits 16 bits without saturation.

The threshold of sample t comes from the active bank's breakpoints. Breakpoint 0 applies from sample 0
(its start index is taken as 0). Breakpoint j >= 1 is in the curve when breakpoint j-1 is and its start
index is at least 4 above that of breakpoint j-1; the first that is not ends the curve, and the last
segment then runs to the window end. The segment for t is the last breakpoint k of the curve whose start
t_k <= t, and thr(t) = base_k x 16 + slope_k x (t - t_k), clamped to 0 to 65535. Four samples is the
minimum segment length because each sensor keeps the next two breakpoints in flops and fetches the one
after them when a segment starts: the fetch takes three cycles, and samples of one sensor can come on
consecutive cycles.

A sample is above threshold when x(t) > thr(t). Each sensor has its own run state: open, start, peak and
area. An above-threshold sample opens a run (start = t, peak = area = x) or extends the open one (peak =
max, area = area + x). The first sample below threshold closes the run, and so does the end of the
window. The event carries start, end (the last above-threshold sample), peak and area. The area of a
whole window is at most 320 x 49,140, which fits 24 bits.

Every expanded sample has a slot: sample j of a word that enters the decompressor in cycle c has slot
c + j. The window end enters the decompressor as a marker in a slot of its own, right after the
window's last word. The event of a run is at the partition's up-link port exactly 8 cycles after the
slot of the sample or marker that closed it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle after the slot
   * - expand (sample j of the word)
     - 1
   * - gain multiply, two stages
     - 2, 3
   * - compensated sample register, envelope RAM write, threshold ready
     - 4
   * - threshold compare
     - 5
   * - run update
     - 6
   * - event build
     - 7
   * - up-link output register
     - 8

The latency from the decompressor input is therefore 8 cycles for the first sample of a word and 11 for
the last, within the specification's 13. Because each slot closes at most one run, and the marker has
a slot of its own, no two events are ever due in one cycle, and each timestamp needs only the constant
correction of 8. The run update is a one-cycle loop on each sensor's state: samples of one sensor come
on consecutive cycles.

The threshold does not depend on the sample, so it is computed during the gain multiply. A word is taken
every 4 cycles at most. A window start is applied between words, after every word of that sensor
already taken. If a sensor's window is still open at its window start, its end marker goes first.

Window handling
~~~~~~~~~~~~~~~

A ``SLOT`` whose mask has bit s set starts a window of sensor s: its sample index returns to 0, it takes
``GAIN0``, ``GAIN_STEP`` and ``WIN_WORDS``, a pending bank swap is made, the first three breakpoints are
fetched and its run state is cleared. Words of sensor s are expanded while the window has taken fewer
than ``WIN_WORDS`` words; later words are ignored until the next window start. After the last word, the
end marker closes any open run.

A ``SLOT`` starts its windows when it reaches the partition, even while its broadcast read waits, so each
slot's interval must cover its broadcast read and ``PDCM_CYCLES``.

Bus link
~~~~~~~~

The bus link registers both link ports, keeps the down-link skid buffer, decodes messages and holds the
registers. It arbitrates the threshold RAM (breakpoint fetches before ``THR_WRITE``) and the envelope RAM
(sample writes before readout reads), and runs the readout engine and the up-link priority. The skid
buffer is sized for the round trip of four registers (``dn_ready`` out, the top's input register, the
top's output register, ``dn_valid`` in).

A message behind a ``SLOT`` stays at the head of the buffer until every window start of that ``SLOT`` has
been applied (gain and window length taken, banks swapped), so that it acts after them. A start takes
four slots and applies its swap in the third, and it waits for the slots of a word already in the echo
path and for the end markers that go first. With three sensors this is at most 3 + 1 + 3 x 4 + 2 = 18
cycles after the ``SLOT`` is taken, and a ``THR_WRITE`` then waits 2 more cycles for the last start's
breakpoint fetches.

Top ``upa_core``
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``spi_slave``
     - SPI mode 0 in the ``spi_sck`` domain: bit counter, shift registers, status word.
   * - ``spi_bridge``
     - Word handshake between ``spi_sck`` and ``clk`` both ways, MISO read-ahead.
   * - ``command_router``
     - Packets, top registers, per-bus command queues and senders.
   * - ``slot_scheduler``
     - Slot tables in the slot-table SRAM, ``sync_`` inputs, ``SLOT`` and ``ARM`` messages.
   * - ``event_merger``
     - Four link receivers with timestamps, readout credits, record writer.
   * - ``host_fifo``
     - FIFO control around the host FIFO SRAM, commit pointer, read-ahead, interrupt level.
   * - ``reset_control``
     - Reset synchronizer, partition soft resets, test-mode bypass.

SPI slave and bridge
~~~~~~~~~~~~~~~~~~~~

``spi_cs_n`` high resets only the slave's bit counter and shift registers. The bridge's toggles, hold
registers and synchronizers are reset by ``rst_n`` alone, so a frame of any number of words leaves the
handshake in step.

Toward the core, the slave writes each complete word with its first-word-of-frame flag into a hold
register and flips a toggle. The core synchronizes the toggle with two flops and takes the word. The hold
register is stable for 32 SPI clocks after the toggle.

Toward the host, the core keeps the status word in a register that it updates only while the
synchronized ``spi_cs_n`` is high, so it is stable when a frame starts. Bit 31 of the status word is a
constant, so the first bit needs no register; bits 30:0 are taken at the first rising edge of
``spi_sck``. The core also keeps two FIFO words ahead of the host in hold registers: the word being
shifted and the next. The slave reports each word that it has shifted out completely by a toggle, and
only then does the FIFO read pointer advance. At the start of a frame the core reloads the hold
registers from the oldest undelivered word.

Command router
~~~~~~~~~~~~~~

The router parses the packets of the command stream and never waits on a partition. Each bus has a
command queue of 4 messages. The bus's sender takes scheduler messages first, then credits from the
merger, then the queue head, and holds a ``TX_CMD`` while two commands to that bus are unanswered. Top
register reads become ``TOP_REG`` records.

Slot scheduler
~~~~~~~~~~~~~~

Each bus has its own pointer and interval counter into its quarter of the slot table. The scheduler
reads the next entry right after each slot, so one read per bus per slot is needed, and a host write
waits at most one cycle.

Event merger and host FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger's receivers hold ``up_ready`` high except in reset and during that bus's soft reset, so an
event is taken in the cycle it appears and stamped then. The record writer turns each message into a
record and writes it word by word; the FIFO's commit pointer moves past a record only when its last word
is written. Readout credits follow the rule in the interface document, so a readout never takes the room
kept for events.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_n`` low
     - Everything, both clock domains. Asserted asynchronously; ``clk`` logic is released through a
       two-flop synchronizer, the ``spi_sck`` logic at once.
     - 8 cycles of ``clk``
   * - ``spi_cs_n`` high
     - The SPI slave's bit counter and shift registers only.
     - 100 ns
   * - partition soft reset (``BUS_RESET`` bit b)
     - Partition b, and the top's receiver state, credits and command count for bus b. The bus's queued
       host messages stay.
     - 16 cycles, made by the top

There is no other soft reset. The soft reset of bus b runs as follows, counting from the cycle T0 in
which the write takes effect:

- at T0 the receiver for bus b lowers ``up_ready`` and the sender for bus b stops; messages already in
  the receiver are complete and are written to the FIFO as usual;
- from T0 + 2 to T0 + 17 the partition's ``rst_n`` is low;
- at T0 + 18 the partition leaves reset, with every register at its reset value;
- at T0 + 20 ``up_ready`` rises, the outstanding credits and unanswered command count for bus b are 0,
  and the sender starts again once it sees ``dn_ready``; ``BUS_RESET`` bit b reads 0 from then on.

A partition in reset holds ``dn_ready`` and ``up_valid`` low, and accepts nothing. After ``rst_n`` rises,
the core takes packets from the first complete SPI word. Down-link messages sent before a soft reset and
not yet taken are lost; the host reconfigures the bus after a soft reset.

A reset leaves the envelope RAM and the threshold RAM as they were, and after power-up their contents
are unknown.

In ``test_mode`` every asynchronous reset, the ``spi_cs_n`` reset included, is driven from ``rst_n``
directly.

Clocks and test
---------------

``clk`` (115 MHz, 8.695 ns) clocks everything but the SPI slave, which runs on ``spi_sck`` (at most
10 MHz). Data crosses between them only in the bridge, by the toggle handshakes above. MISO is launched
on the falling edge of ``spi_sck``; with 45 ns of output delay in a 100 ns period it leaves 5 ns inside the
core, so the ``spi_sck`` tree is kept small (under 1.5 ns).

Clock gates (``clock_gate``, the kit's gate with a test enable on ``scan_en``) gate each unit's enable:
the filter on the sample strobe, the tracker per sample, registers on write. Scan is full scan with at
least one chain per clock domain: two in each partition, three ``clk`` chains and one ``spi_sck`` chain
at the top. Each chain holds one clock domain, so there is no lock-up latch. No chain ends on a
synchronizer's first stage. Shift runs at 25 MHz.

The clock nets above the leaves run on Metal4 and Metal5, and reach their pins by via stacks. They are
routed in a stage of their own, after global routing and before every other net, because the detailed
router keeps no per-net layer range. Their cells are placed at least 25 um apart on each such net and
outside the columns of the Metal4 straps, where a via stack straight up from a pin would meet the strap.

Floorplan
---------

Partition ``dsi_bus``
~~~~~~~~~~~~~~~~~~~~~

The partition is 940.80 by 934.08 um, with core margins of 4.80 um at the sides and 7.56 um at the top
and bottom. Its outline holds the measured area at 56% utilization (standard cells and memories over the
core area): 349,519 um2 of cells after scan replacement and 129,208 um2 of memories, measured on the
frozen RTL, give a core of 854,870 um2. The width is fixed by the top's strap pitch (below), and the
height is rounded up to the reserved-track period of 1.68 um. The die area of 878,782 um2 is a sign-off
goal from RTL freeze on.

The envelope RAM sits flush in the south-west corner and the threshold RAM in the south-east corner, both
mirrored so that their pin edges face north into the logic. The 97.9 um channel between them takes the
``trx_`` pins on the south edge, with the receive front end just north of it. Every other pin is on the
north edge, grouped west to east as down link, clock, reset and test, and up link. The memories keep a
10 um halo, and 15 um on their pin edge for pin access and the capture registers.

Top ``upa_core``
~~~~~~~~~~~~~~~~

The top is 3847.20 by 1249.92 um (4,808,692 um2). The band between the partitions' keep-out and the core
edge is 274.68 um tall and about 40% used after placement. The host FIFO SRAM stands at the east end of the
north edge and the slot-table SRAM at the west end, pin edges south. A memory in the middle of the band
walls it off except for the channel under it (91.74 um at this height), and global routing overflowed at
1249.92, 1300.32 and 1349.04 um with the FIFO there, since every net between the two halves of the band
had to pass under it. At the ends no net has to pass a memory. The FIFO's write side is register to
register from the receivers (up to about 3.3 mm from bus 0's receiver, buffered), and so is its read side
into the SPI bridge's hold registers, about 1.7 mm away. The slot table is read once per slot entry and by host register
accesses, on no link's path. The top's logic is placed without a guide; a guide that held each bus's
receiver, command queue and slot timer over its own link pins did not place (runs/top-floorplan.rst).
The four partitions sit in a row along the south edge, ``u_bus0`` to
``u_bus3`` west to east, unflipped, 16.8 um apart, at y = 25.20 um. That offset is fifteen reserved-track
periods, so the partitions' reserved Metal5 tracks fall on the top's, and it leaves two cell rows under
each partition for the transceiver port buffers. The partitions' TopMetal1 straps are extended down
over those rows so that their supply joins the top's grid. Their x positions put their
TopMetal1 straps on the top's straps. Each ``dsiB_`` pin is placed straight below its partition's
``trx_`` pin. The SPI, interrupt, sync, clock, reset and test pins stay between 1833.6 and 2013.6 um on the
north edge, where release 1.1 put them and the integration notes give them; the settings fix that span.

Power grid
~~~~~~~~~~

Both levels have the same grid:

- Metal1 rails along the cell rows;
- Metal4 straps, 2.2 um wide at a 50.4 um pitch, each under a TopMetal1 strap and tied to every rail by
  Metal1-to-Metal4 stacks;
- Metal5 straps at most 1.00 um wide at a 20.16 um pitch, centred between reserved tracks, which join
  the Metal4 and TopMetal1 straps;
- TopMetal1 straps, 2.2 um wide at a 50.4 um pitch, as the block's supply pins;
- over each memory, Metal5 stripes at a 10.08 um pitch crossing its Metal4 supply pins.

The Metal1 rails (3.78 um apart) fall at four offsets against the reserved tracks (1.68 um apart), so a
stack from a rail straight to TopMetal1 would fit on one net only. That is why the rails reach TopMetal1
through the Metal4 straps and the Metal5 straps between reserved tracks. TopMetal2 is not used. The
static drop is shared out as 1.5% inside a partition and 1.5% at the top.

Timing budgets
--------------

A register-to-register path inside a partition has about 7.2 ns of logic and wire at the slow corner:
8.695 ns less 0.26 ns of setup uncertainty, the scan flop's clock-to-output and setup (about 0.7 ns) and
the 5% derate on the rest. Across levels the link registers at both ends leave 7.0 ns. A multiplier
takes two stages. The SRAM read path has about 1.3 ns after the macro's clock-to-output, so its read
data goes straight into the capture register.

.. list-table:: Top port budgets (from the specification)
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Reference
   * - ``dsiB_``
     - 3.1 ns
     - mean ``clk`` arrival
   * - ``sync_start``, ``sync_stop``, ``host_irq``
     - 3.9 ns
     - mean ``clk`` arrival
   * - ``spi_``
     - 45 ns
     - ``spi_sck`` pin


Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port delays are derived from the top's budgets and from the way each link is built.
Every figure is counted from the mean ``clk`` arrival at the registers, with the specification's 0.26 ns
setup uncertainty and 5% derates on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top budget
     - Between top pin and partition pin
     - Partition budget (in and out)
   * - ``trx_*``
     - ``dsiB_*``, 3.1 ns
     - port buffer and about 10 um of Metal4, 0.2 ns
     - 3.3 ns
   * - ``dn_data``, ``dn_valid``, ``up_ready``, ``rst_n``
     - registered in the top
     - top register and up to 2 mm of buffered wire
     - 4.3 ns
   * - ``dn_ready``, ``up_data``, ``up_valid``
     - registered in the top
     - up to 2 mm of buffered wire and the top register's setup
     - 4.3 ns
   * - ``test_mode``, ``scan_en``
     - 10 ns in the flow and in shift, with a 40 ns maximum delay
     - straight through the top
     - 10 ns in the flow and in shift, with a 40 ns maximum delay
   * - ``scan_in``, ``scan_out``
     - 2.0 ns in the flow, 10 ns in shift
     - straight through the top
     - 2.0 ns in the flow, 10 ns in shift

Transceiver pins are not registered in the top. Each ``dsiB_`` pin is placed straight below the
partition's ``trx_`` pin, 25.20 um away, with its port buffer in the rows between, so the top adds
only that buffer and a short wire. We allow
0.2 ns for both at the slow corner and give the partition 3.1 + 0.2 = 3.3 ns.

The link is registered at both ends, so the period is shared between the two levels. We split it at
4.3 ns outside the partition:

- inside the partition, a port-to-register or register-to-port path keeps 8.695 - 0.26 - 4.3 = 4.1 ns,
  which is an input buffer, a short wire and the register's setup, or clock-to-output and an output
  buffer;
- in the top, the same 4.3 ns holds a scan flop's clock-to-output or setup (about 0.6 ns at the slow
  corner) and 3.7 ns of wire, against about 1.5 ns for 2 mm of buffered Metal3 and Metal4.

``rst_n`` of a partition is driven by the top's reset control, which releases it synchronously, so it
takes the link's budget.

Test inputs are constant in functional operation, where the functional mode holds them by case
analysis. ``test_mode`` and ``scan_en`` change only between shift cycles, which the tester runs at
40 ns, so their setup in the flow is bounded by the shift period and their hold is timed at the clock.

SRAMs
-----

All ten are single-port kit macros behind ``sram_512x32`` and ``sram_256x32``. Read data is captured in a
register at the macro's output pins with no logic between, because the clock-to-output is about 6.5 ns
at the slow corner against the 8.695 ns period. A read is answered two cycles after its request.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Where
     - Use
   * - envelope RAM
     - 512 x 32
     - each partition
     - compensated envelopes of the last window of three sensors
   * - threshold RAM
     - 256 x 32
     - each partition
     - two banks of 32 breakpoints for each of three sensors
   * - slot table
     - 256 x 32
     - top
     - 64 slot entries for each of four buses
   * - host FIFO
     - 512 x 32
     - top
     - records for the host

Antennas at hardened blocks
---------------------------

The flow's antenna check and repair see a memory or a partition only through its LEF, which gives no
metal inside the block and counts a driver's diffusion whatever layer joins it to the pin. In the GDS, a
gate whose wire reaches a block's output pin is unprotected on each layer below the one through which
the driver inside joins that pin, and an input pin adds the block's own wire to the net. So every signal
input pin of a memory or partition, and every cell input that a memory or partition drives, has an
``sg13g2_antennanp`` of its own on its net, within 40 um (``flow/scripts/block_diodes.tcl``): the pins'
diodes are locked beside the pins before global placement, the loads' diodes beside the loads before
detailed placement, and global route, the routed repair and the ECO stage add one wherever a repair has
put a buffer after a block's output. Clock pins get theirs from global route on, once the clock tree is
built, and a tied pin's diode shares the pin's tie cell. ``make check-antennas-<level>`` runs the kit's antenna deck on the
level's GDS, edited so that diffusion protects a gate only from the metal that joins it; an item up to a
ratio of 220 against the limit of 200 stands and is listed, any other fails.

Spare cells and the metal revision
----------------------------------

Both levels carry spare cells, so that a late functional change can be made in the metal and via masks
alone. They are placed in clusters of 26 cells, named ``spare_<cluster>_<cell>``:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kit cell
     - Count
   * - scan flops with reset (``flop0`` to ``flop3``)
     - ``sg13g2_sdfrbpq_1``
     - 4
   * - hold multiplexers (``mux0`` to ``mux3``)
     - ``sg13g2_mux2_2``
     - 4
   * - NAND, NOR, inverter
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``
     - 2 each
   * - AND, OR, XOR, AOI21, OAI21, AOI22
     - ``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_a22oi_1``
     - 1 each
   * - repeaters
     - ``sg13g2_buf_4``
     - 2
   * - antenna diodes, unconnected
     - ``sg13g2_antennanp``
     - 2
   * - tie cells, one of each level
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each

Clusters are created right after global placement. The covering clusters start on a checkerboard of
140 um, on which diamonds of that Manhattan radius tile the core, one for each diamond that holds a
register, each moved onto its nearest register. Registers then left out of reach get clusters of their
own. Half again as many clusters are spread by k-means over the host-visible registers: the command
router, slot scheduler and SPI bridge at the top, and the link register file in the partition. Every
register then lies within 150 um of a cluster's centre after legalization. The clusters are legalized with
everything else and carry the padding rule.

Gate inputs and flop data inputs are tied low, and flop resets tied high, through the cluster's own tie
cells, which are kept out of the tie repair. The kit has no cell with both levels, so a cluster has two
tie cells. Gates, diodes and tie cells are dont_touch, so that repair and the removal of dead buffers
leave them alone, and gate outputs are left open. Spare flops are clocked by the ungated core clock
before the tree is built, balanced by the tree builder with every other sink, and stitched into the scan
chains, so that a change that uses one keeps full scan. A change that needs a gated register holds its
data with a spare multiplexer.

Every stage that synthesizes, places or routes runs at eight threads, whatever the build's core count,
because global placement and routing differ from one thread count to another. The released base of each
level is fixed by a manifest of its base layers (every instance's master, place and orientation, fillers,
diodes and spares included, with the rows and outline), and a rebuilt base that differs stops the metal
revision.

The first metal revision adds ``ERROR_IRQ_MASK`` at 0x007 and sets ``ID`` to 0x44534D32 (see the
interface specification). It is made as follows, on its own level folder, so that the base's database,
sign-off and views stay as they are:

- The RTL, model and bench changes are patches that the build applies to a copy of the base's sources.
  The patched RTL is synthesized with the base's synthesis, and that netlist is the equivalence reference.
- The logic that differs is found by comparing the patched synthesis with the base's final netlist, and
  mapped onto the spare cells' types.
- Each patch cell takes the nearest free spare of its type. No cell is added, moved or resized, and the
  fill is untouched. A net longer than about 400 um gets a spare ``buf_4``.
- Only the changed nets are routed, with the reserved-track obstructions in place and every other net held
  (its wires, vias and the router's patches stand as fixed shapes while the router runs).
  Antennas on the new nets are met by layer changes and the spare diodes. The trunk repair, the antenna
  check and the rule report then run on the revision's database.
- The revision has its own sign-off configuration with the same limits, a frozen comparison with the base's
  final database, the patched bench and equivalence with the patched synthesis. The hand-off views are
  those of the revised top.
