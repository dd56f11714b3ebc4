Interface of the DSI3 master core
================================

This document gives what is seen at the ports and registers of ``upa_core`` and of its partition
``dsi_bus``: pins, SPI frames, host registers, the link messages between the top and the partitions,
the host FIFO records and the DSI3 frames on each bus. It is written to verify from. Where two requests
can meet on one address or resource, the outcome is stated here.

All multi-bit fields are unsigned and most significant bit first unless a field is called signed. A
cycle is one period of ``clk`` (8.695 ns). Reserved bits read as 0 and are ignored on write.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. See Resets.
   * - ``spi_sck``
     - in
     - 1
     -
     - SPI clock, at most 10 MHz, asynchronous to ``clk``.
   * - ``spi_cs_n``
     - in
     - 1
     - async
     - SPI chip select, active low. Frames the SPI transfer.
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sck`` rise
     - Host to core data.
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sck`` fall
     - Core to host data.
   * - ``host_irq``
     - out
     - 1
     - ``clk``
     - Level interrupt, active high.
   * - ``sync_start``
     - in
     - 1
     - ``clk``
     - Rising edge starts the slot schedule of every enabled bus.
   * - ``sync_stop``
     - in
     - 1
     - ``clk``
     - Rising edge stops every bus's slot schedule.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: resets driven from ``rst_n``, transceiver outputs held low. Outside scan only the
       held transceiver outputs are specified, and the SPI slave's behaviour is free.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Also the clock gates' test enable.
   * - ``scan_in``
     - in
     - 12
     -
     - Scan chain inputs. Bits 2b+c feed chain c of partition b; bits 10:8 the top's ``clk`` chains;
       bit 11 the ``spi_sck`` chain.
   * - ``scan_out``
     - out
     - 12
     -
     - Scan chain outputs, numbered as ``scan_in``.
   * - ``dsiB_rx_sample``
     - in
     - 10
     - ``clk``
     - Bus B current sample, unsigned, from the transceiver's ADC (B = 0 to 3).
   * - ``dsiB_rx_strobe``
     - in
     - 1
     - ``clk``
     - ``dsiB_rx_sample`` is new in this cycle. At most once every 8 cycles.
   * - ``dsiB_tx_level``
     - out
     - 1
     - ``clk``
     - Voltage-modulation level to bus B's transmitter.
   * - ``dsiB_tx_enable``
     - out
     - 1
     - ``clk``
     - Bus B transmitter active.
   * - ``dsiB_rx_enable``
     - out
     - 1
     - ``clk``
     - Bus B receiver window open.

Every port except the clocks, the resets and the scan and test inputs is registered inside the level that
owns it.

Partition ports
---------------

``dsi_bus`` has ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]``
as above, the transceiver group ``trx_rx_sample[9:0]``, ``trx_rx_strobe``, ``trx_tx_level``,
``trx_tx_enable`` and ``trx_rx_enable`` (the top's ``dsiB_`` ports of its bus), and two links to the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``dn_data``
     - in
     - 64
     - Down-link message, top to partition.
   * - ``dn_valid``
     - in
     - 1
     - ``dn_data`` holds a message in this cycle.
   * - ``dn_ready``
     - out
     - 1
     - The partition can take the whole round trip of messages (see Down link).
   * - ``up_data``
     - out
     - 64
     - Up-link message, partition to top.
   * - ``up_valid``
     - out
     - 1
     - ``up_data`` holds a message in this cycle.
   * - ``up_ready``
     - in
     - 1
     - The top takes a message in every cycle in which ``up_valid`` and ``up_ready`` are both high.

The partition's ``rst_n`` is driven by the top's reset control, synchronous to ``clk``. ``dn_ready``
rises in the cycle after ``rst_n`` rises.

SPI
---

The SPI slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and
``spi_miso`` changes after the falling edge. Words are 32 bits, most significant bit first. A frame is
the time ``spi_cs_n`` is low, and it holds whole words. The host keeps ``spi_cs_n`` low for at least
100 ns before the first rising edge of ``spi_sck``, and high for at least 100 ns between frames.

MOSI carries the command stream. A trailing part-word at the end of a frame is discarded.

MISO carries one status word and then the host FIFO:

- Word 0 of every frame is the status word. Bit 31 is always 1. The rest is taken from the core when
  the frame starts.
- Every later word is the oldest FIFO word not yet delivered, or the idle word ``0x00000000`` if no
  committed word is waiting. An idle word never appears inside a record, because records are
  committed whole.
- A FIFO word is delivered only when all 32 of its bits have been shifted out with ``spi_cs_n`` still
  low at the rising edge of its last bit. A word cut off by ``spi_cs_n`` is sent again in full in the
  next frame, right after the status word.
- Outside a frame, and while ``rst_n`` is low, ``spi_miso`` is 0.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30:21
     - FIFO committed words not yet delivered (0 to 512)
   * - 20:14
     - ``ERROR_FLAGS`` bits 6:0
   * - 13:0
     - 0

Command stream
~~~~~~~~~~~~~~

The MOSI words form packets. The first word of a packet is its header, and bits 31:28 give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Words
     - Header fields
     - Effect
   * - 0
     - ``NOP``
     - 1
     -
     - None. Used to clock out FIFO words.
   * - 1
     - ``TOP_WRITE``
     - 2
     - 15:0 address
     - Writes the second word to the top register.
   * - 2
     - ``TOP_READ``
     - 1
     - 15:0 address
     - Writes a ``TOP_REG`` record with the register's value into the host FIFO.
   * - 3
     - ``BUS_MESSAGE``
     - 3
     - 25:24 bus
     - Words 2 and 3 are bits 63:32 and 31:0 of a down-link message, queued for that bus.
   * - other
     -
     - 1
     -
     - Packet error.

Rules:

- A packet lies within one frame. When the first word of a frame arrives while a packet is open, the
  open packet is dropped and ``PACKET_ERRORS`` counts it. A ``TOP_READ`` in that first word reads
  ``PACKET_ERRORS`` and ``ERROR_FLAGS`` from before the drop.
- A packet takes effect only when its last word has arrived, and then within 4 cycles. A word arrives
  within 4 cycles of the rising ``spi_sck`` edge of its last bit.
- A ``BUS_MESSAGE`` whose message op is not 1 to 6 is a packet error and is dropped.
- A ``BUS_MESSAGE`` that finds its bus's queue full is dropped, the bus's overrun flag is set in
  ``ERROR_FLAGS`` and its ``QUEUE_STATUS`` overrun count rises by one. No other bus is affected.
- The router never waits on a partition. Words arrive at most once every 32 SPI clocks, and each is
  handled before the next can arrive.

Top registers
-------------

Addresses are in words. An unmapped address reads 0 and ignores writes. Writes to read-only registers
are ignored. Counters saturate at their maximum.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44534D31
     - Fixed value.
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - 3:0 schedule enable per bus, 8 FIFO-level interrupt enable, 9 error interrupt enable. The
       schedule enables are read only at a ``sync_start`` edge, and clearing one does not stop a
       running bus.
   * - 0x002
     - ``IRQ_LEVEL``
     - RW
     - 0
     - 9:0 FIFO level for the interrupt. 0 disables the level interrupt.
   * - 0x003
     - ``ERROR_FLAGS``
     - RO, W1C
     - 0
     - 3:0 queue overrun of bus 3:0, 4 packet dropped by the router (every count of
       ``PACKET_ERRORS``), 5 record dropped at the FIFO, 6 message dropped at a link receiver. Sticky;
       writing 1 clears a bit.
   * - 0x004
     - ``BUS_RESET``
     - RW
     - 0
     - 3:0 writing 1 starts the soft reset of that bus. Reads 1 while it runs. Writing 0 has no effect.
   * - 0x005
     - ``TIME``
     - RO
     - 0
     - Free-running cycle counter, wraps. Timestamps use it.
   * - 0x006
     - ``SCHED_GUARD``
     - RW
     - 0x01C200
     - 21:0 cycles before each scheduled slot at which host commands on that bus are held back, 2 or
       more.
   * - 0x008 + b
     - ``QUEUE_STATUS``
     - RO
     - 4
     - 2:0 free entries in bus b's command queue (0 to 4), 23:8 overrun count of bus b.
   * - 0x00C
     - ``DROP_EVENTS``
     - RO
     - 0
     - EVENT records dropped at the FIFO or at a receiver, 16 bits.
   * - 0x00D
     - ``DROP_ENVELOPE``
     - RO
     - 0
     - ENVELOPE records dropped, 16 bits.
   * - 0x00E
     - ``DROP_OTHER``
     - RO
     - 0
     - Other records dropped, 16 bits.
   * - 0x00F
     - ``PACKET_ERRORS``
     - RO
     - 0
     - Packets dropped by the router, 16 bits.
   * - 0x100 + i
     - ``SLOT_TABLE``
     - RW
     - unknown
     - Slot-table word i (0 to 255), held in the slot-table SRAM.

``host_irq`` is high when (``CTRL[8]`` and ``IRQ_LEVEL`` is not 0 and the committed FIFO words not yet
delivered, the status word's count, are at least ``IRQ_LEVEL``) or (``CTRL[9]`` and any ``ERROR_FLAGS``
bit is set). It follows its inputs one cycle later.

Metal revision
~~~~~~~~~~~~~~

The metal revision of the top, made on the spare cells of the base layout, changes two registers. Software
tells the two layouts apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44534D32
     - Fixed value. The base layout reads 0x44534D31.
   * - 0x007
     - ``ERROR_IRQ_MASK``
     - RW
     - 0
     - 6:0 a set bit keeps the ``ERROR_FLAGS`` bit of the same number out of the error interrupt. The
       flag is still set, read and cleared as before. The base layout leaves 0x007 unmapped (reads 0,
       ignores writes).

In the metal revision, ``host_irq`` is high when (``CTRL[8]`` and ``IRQ_LEVEL`` is not 0 and the committed
FIFO words not yet delivered are at least ``IRQ_LEVEL``) or (``CTRL[9]`` and any ``ERROR_FLAGS`` bit is
set whose ``ERROR_IRQ_MASK`` bit is clear). ``ERROR_IRQ_MASK`` resets to 0, so software written for the
base layout, which never writes 0x007, gets every error interrupt as before, whatever it writes to the
unused ``CTRL`` bits.

Slot table
~~~~~~~~~~

Bus b owns entries 64b to 64b+63. Each entry is one word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Valid. A word with bit 31 clear stops the bus's schedule.
   * - 30:28
     - Window-start mask: sensors 2:0 that start a measurement window at this slot.
   * - 27:22
     - Index (0 to 63) of the bus's next entry.
   * - 21:0
     - Interval in cycles from this slot to the next entry, at least 16.

A rising edge of ``sync_start`` starts every bus whose ``CTRL`` enable bit is set at its entry 0, in the
same cycle for all of them, whatever they were doing. A rising edge of ``sync_stop`` stops every bus.
If both rise in the same cycle, every bus stops.
Each valid entry sends one ``SLOT`` message with its mask to the bus, then waits its interval. An ``ARM``
message (arm) goes to the bus ``SCHED_GUARD`` cycles before each next slot, or right after the slot when
the interval is not larger than ``SCHED_GUARD``. When a bus stops while armed, it gets ``ARM``
(disarm). A host write to the slot table that meets a scheduler read waits one cycle.

Link messages
-------------

Each message is one 64-bit word. Bits 63:60 are the op. Unused bits are 0.

Down link (top to partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Source
     - Fields
   * - 1
     - ``REG_WRITE``
     - host
     - 47:32 register address, 31:0 data
   * - 2
     - ``REG_READ``
     - host
     - 47:32 register address; answered by ``REG_VALUE``
   * - 3
     - ``THR_WRITE``
     - host
     - 57:56 sensor, 36:32 breakpoint index, 31:0 breakpoint word; writes the sensor's inactive bank
   * - 4
     - ``THR_APPLY``
     - host
     - 2:0 sensor mask; the inactive bank becomes active at the sensor's next window start
   * - 5
     - ``ENV_READ``
     - host
     - 57:56 sensor, 15:8 first word index (0 to 159), 7:0 word count; starts a readout block
   * - 6
     - ``TX_CMD``
     - host
     - 23:0 command frame bits 31:8; the partition adds the CRC and sends it
   * - 8
     - ``SLOT``
     - scheduler
     - 2:0 window-start mask; sends a broadcast read and opens the periodic-slot period
   * - 9
     - ``ARM``
     - scheduler
     - 0: 1 arm, 0 disarm
   * - 10
     - ``CREDIT``
     - merger
     - 1:0 readout credits granted (1 to 3)

Sensor numbers are 0 to 2. A message with another op, or sensor 3, is ignored and counted in the
partition's ``MESSAGE_ERRORS``.

Each bus's sender at the top sends, in order of priority: scheduler messages, then ``CREDIT``, then the
head of the host queue. It holds a ``TX_CMD`` at the queue head (and everything behind it) while two
``TX_CMD`` messages to that bus have no ``RESPONSE`` yet. Scheduler and credit messages pass it.

``dn_valid`` and ``dn_ready`` are registered at both ends. ``dn_ready`` high means the partition can
take every message that the top can send before it sees ``dn_ready`` fall. The partition never loses a
message it has made room for. It lowers ``dn_ready`` while a message waits in its skid buffer, and
raises it once the buffer is empty. A message waits there behind a register read in flight (4 cycles
with the up link free), a threshold-RAM write behind breakpoint fetches, a register read behind a full
up-link response queue, or any message behind a ``SLOT`` until that ``SLOT``'s window starts have been
applied. A message waits at most 16 cycles at the head of the buffer, or 20 cycles right behind a
``SLOT`` (18 for the window starts and 2 for the last start's breakpoint fetches).

Up link (partition to top)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Fields
   * - 1
     - ``EVENT``
     - 59:58 sensor, 57:49 start index, 48:40 end index, 39:24 peak, 23:0 area
   * - 2
     - ``RESPONSE``
     - 35:32 status, 31:0 response frame
   * - 3
     - ``REG_VALUE``
     - 47:32 register address, 31:0 data
   * - 4
     - ``ENVELOPE``
     - 59:58 sensor, 39:32 word index, 31:0 envelope word

The partition sends ``EVENT`` first, then ``RESPONSE`` and ``REG_VALUE`` in their order, then
``ENVELOPE``. An event is sent in the cycle it is due (see the echo path in the plan). If the up-link
output register still holds a message that the top has not taken, the event is dropped and counted in
``EVENT_DROPS``.

``up_ready`` is registered at both ends, so both sides judge a transfer by ``up_ready`` one cycle
earlier: a message is taken in each cycle in which ``up_valid`` is high and ``up_ready`` was high in the
cycle before. The top holds ``up_ready`` high except in reset and during that bus's soft reset.

``RESPONSE`` status: 0 frame received with good CRC, 1 CRC error, 2 symbol error, 3 no response before
the time-out (the frame field is then 0). With status 1 or 2 the frame field holds the symbols as
decoded, and the bits of an invalid symbol are undefined. Every ``TX_CMD`` gives exactly one
``RESPONSE``, unless the partition is reset first.

Partition registers
-------------------

Reached by ``REG_WRITE`` and ``REG_READ``. An unmapped or write-only address reads 0. Registers read back
the value written; the clamps in the table apply where the value is used. Counters are 16 bits and
saturate; the 32-bit ones wrap. A ``REG_READ`` returns the value after every earlier message and before
any message that follows it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DB5\ ``TAPS``\ 01
     - 31:16 0x0DB5, 15:8 ``TAPS``, 7:0 0x01.
   * - 0x001
     - ``CHIP_SAMPLES``
     - RW
     - 11
     - 4:0 chip time in filter output samples (values below 4 act as 4).
   * - 0x002
     - ``BIT_CYCLES``
     - RW
     - 920
     - 11:0 command bit time in cycles (values below 16 act as 16).
   * - 0x003
     - ``LEVEL1``
     - RW
     - 0x0100
     - 15:0 chip level 1 threshold above the baseline.
   * - 0x004
     - ``LEVEL2``
     - RW
     - 0x0300
     - 15:0 chip level 2 threshold above the baseline.
   * - 0x005
     - ``CRM_TIMEOUT``
     - RW
     - 115000
     - 19:0 cycles after a command's last bit within which a response frame must start (0 acts as 1).
   * - 0x006
     - ``PDCM_CYCLES``
     - RW
     - 230000
     - 21:0 length of the periodic-slot receive period after the broadcast read's last bit
       (0 acts as 1).
   * - 0x007
     - ``PDCM_WORDS``
     - RW
     - 4
     - 2:0 compressed words per periodic-slot frame, 1 to 4 (0 acts as 1, above 4 as 4).
   * - 0x008 + s
     - ``GAIN0``
     - RW
     - 256
     - 11:0 gain at sample 0 of sensor s, 256 is unity.
   * - 0x00C + s
     - ``GAIN_STEP``
     - RW
     - 0
     - 7:0 gain rise per sample of sensor s, in sixteenths.
   * - 0x010 + s
     - ``WIN_WORDS``
     - RW
     - 80
     - 6:0 measurement window of sensor s in compressed words, 1 to 80 (0 acts as 1, above 80 as 80).
   * - 0x014
     - ``THR_STATUS``
     - RO
     - 0
     - 2:0 active threshold bank of sensors 2:0, 6:4 bank swap pending.
   * - 0x020
     - ``COEF_APPLY``
     - WO
     -
     - Any write copies the shadow coefficients to the filter at the next sample boundary.
   * - 0x040 + i
     - ``COEF``
     - RW
     - 32 for i < 8, else 0
     - 11:0 shadow coefficient i (i below ``TAPS``), signed.
   * - 0x080
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - 31:0 samples accepted. A read also latches ``SAMPLE_STAMP``.
   * - 0x081
     - ``SAMPLE_STAMP``
     - RO
     - 0
     - 31:0 the partition's cycle counter at the last accepted sample, as latched.
   * - 0x082
     - ``SAMPLE_OVERRUNS``
     - RO
     - 0
     - Strobes ignored because they came less than 8 cycles after the last accepted sample.
   * - 0x083
     - ``CRM_ERRORS``
     - RO
     - 0
     - Command responses with a CRC or symbol error or a time-out.
   * - 0x084
     - ``PDCM_ERRORS``
     - RO
     - 0
     - Periodic-slot frames with a CRC, symbol or sensor-number error.
   * - 0x085
     - ``EVENT_DROPS``
     - RO
     - 0
     - Events dropped at the up link.
   * - 0x086
     - ``ENV_REJECTS``
     - RO
     - 0
     - ``ENV_READ`` messages ignored because a block was running.
   * - 0x087
     - ``BASELINE``
     - RO
     - 0
     - 15:0 the slicer's baseline, signed.
   * - 0x088
     - ``MESSAGE_ERRORS``
     - RO
     - 0
     - Down-link messages ignored.

The coefficients of the active filter bank reset to the same values as the shadow bank. ``GAIN0``,
``GAIN_STEP`` and ``WIN_WORDS`` are taken by a sensor at its window start, so a write during a window
applies to the next one. ``CHIP_SAMPLES``, ``BIT_CYCLES``, ``LEVEL1``, ``LEVEL2``, ``CRM_TIMEOUT``,
``PDCM_CYCLES`` and ``PDCM_WORDS`` apply at once and are written while the bus is idle.

Threshold curves and memories
-----------------------------

Threshold RAM (256 x 32), one per partition: sensor s, bank k (0 or 1), breakpoint j (0 to 31) at
address 64s + 32k + j. Addresses 192 to 255 are not used. A breakpoint word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:23
     - start sample index
   * - 22:11
     - base; the threshold at the start index is 16 times this
   * - 10:0
     - slope in threshold units per sample, signed

``THR_WRITE`` writes the sensor's inactive bank. ``THR_APPLY`` marks the swap pending, and the
inactive bank becomes active at the sensor's next window start, if the swap is still pending then. A
``THR_WRITE`` after ``THR_APPLY`` and before that window start changes the curve that the window will
use. The active bank is never written, so a curve never changes within a window.

When a breakpoint fetch and a ``THR_WRITE`` meet at the threshold RAM, the fetch goes first and the
write waits in the down-link skid buffer.

Envelope RAM (512 x 32), one per partition: compensated sample t of sensor s is at address
160s + floor(t/2), bits 15:0 for even t and 31:16 for odd t. Addresses 480 to 511 are not used. The
RAM is not cleared at a window start, so samples past the current window keep older values. When a
sample write and a readout read meet, the write goes first and the read waits.

Readout
~~~~~~~

``ENV_READ`` reads words first to first+count-1 of a sensor's region, stopping at word 159, and sends
each as an ``ENVELOPE`` message, in order. One with a count of 0 or a first word above 159 does nothing. It spends one credit per message and waits while it has
none. One block runs at a time, and an ``ENV_READ`` that arrives while a block runs is ignored and
counted in ``ENV_REJECTS``. Credits come in ``CREDIT`` messages, and the partition holds at most 3.

Host FIFO records
-----------------

The host FIFO (512 x 32) holds records. A record is a header word and the number of words that its
length field gives.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - type: 1 ``EVENT``, 2 ``RESPONSE``, 3 ``BUS_REG``, 4 ``ENVELOPE``, 5 ``TOP_REG``
   * - 27:26
     - bus (0 for ``TOP_REG``)
   * - 25:24
     - sensor for ``EVENT`` and ``ENVELOPE``, else 0
   * - 23:20
     - words that follow
   * - 19:0
     - ``EVENT``: 17:9 start index, 8:0 end index. ``RESPONSE``: 3:0 status. ``BUS_REG`` and
       ``TOP_REG``: 15:0 address. ``ENVELOPE``: 7:0 word index.

.. list-table:: Records
   :header-rows: 1

   * - Type
     - Words after the header
   * - ``EVENT``
     - area (23:0), peak (15:0), timestamp
   * - ``RESPONSE``
     - response frame
   * - ``BUS_REG``, ``TOP_REG``
     - register value
   * - ``ENVELOPE``
     - envelope word

The timestamp is ``TIME`` in the cycle in which the event stood at the partition's ``up_data`` port.
Less 8, it is the cycle of the event's closing slot (see the echo path in the plan).

FIFO rules:

- A record is written whole or not at all. It is written only when the FIFO has room for all of its
  words; otherwise it is dropped and counted by type. The read side sees a record only when its last
  word is written.
- The FIFO takes one access per cycle. A read for the SPI read-ahead goes first; record writes take
  the other cycles, one word per cycle.
- Records come from the four link receivers and from the router (``TOP_REG``). The writer takes whole
  records round-robin among its sources, so records of one bus keep their order and records are never
  interleaved.

Link receivers and readout credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bus has a receiver of 4 entries, each a message and its timestamp. A message that finds the
receiver full is dropped and counted. The merger grants one credit at a time to bus b when:

- bus b has fewer than 2 credits outstanding (granted and not yet returned as an ``ENVELOPE``
  message),
- receiver b's free entries, less the credits outstanding to bus b, are at least 4 (three are kept for
  an event burst), and
- the FIFO's free words are at least 64 plus twice the number of envelope records that can still
  arrive (credits outstanding on all buses and envelope messages waiting in the receivers, plus the
  new one). The 64 words are kept for events, responses and register values of all four buses.

Sustained events above one every four cycles, over all buses together, exceed the FIFO's write rate;
the excess is dropped at the receivers and counted.

DSI3 frames on each bus
-----------------------

Command frames (master to sensor)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master sends bits by voltage modulation, Manchester coded at ``BIT_CYCLES`` per bit. A 1 is
``tx_level`` high for the first floor(``BIT_CYCLES``/2) cycles and low for the rest of the bit; a 0 is
low and then high. ``tx_enable`` is high from the first bit's start to the last bit's end, and
``tx_level`` is 0 while ``tx_enable`` is low.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits
     - Content
   * - command (``TX_CMD``)
     - 32
     - 31:28 sensor address, 27:24 command, 23:8 data, 7:0 CRC
   * - broadcast read (``SLOT``)
     - 16
     - 15:12 0xF, 11 0, 10:8 window-start mask, 7:0 CRC

The CRC is CRC-8 with polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x1D), initial value 0xFF, most significant
bit first, no reflection and no final inversion, over all bits of the frame above the CRC field.

Response frames (sensor to master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sensor answers by current modulation in three levels, chips 0, 1 and 2. A frame is a start pair of
chips (2, then 0) followed by symbols of three chips each, and the bus then returns to chip 0 for at
least one chip before the next frame starts. Symbol s (4 bits) is sent as the three base-3 digits of
s + 5, most significant first, so the values 5 to 20 are used and a chip triple outside them is a
symbol error. The chip time is ``CHIP_SAMPLES`` filter
output samples (32 cycles each).

.. list-table::
   :header-rows: 1

   * - Frame
     - Symbols after the start pair
     - Content, as a bit string
   * - command response
     - 8
     - 31:28 sensor address, 27:24 status, 23:8 data, 7:0 CRC over bits 31:8
   * - periodic-slot frame
     - 1 + 4W + 2
     - sensor number (1 to 3), W compressed words of 16 bits, CRC over the sensor number and the words

W is ``PDCM_WORDS``. The CRC is the same CRC-8.

The receive window (``rx_enable`` high) opens when the last bit of the command or broadcast read ends
(``rx_enable`` rises in the cycle in which ``tx_enable`` falls). After a command it closes when the
response frame ends, or after ``CRM_TIMEOUT`` cycles with no frame start, which gives a ``RESPONSE`` with
status 3. After a broadcast read it stays open for ``PDCM_CYCLES`` cycles. A periodic-slot frame whose
start pair reaches the slicer before the window closes, after the filter's delay, is decoded whole, and a
later one is ignored. A frame whose sensor number is 1 to 3 belongs to sensor number - 1. A periodic-slot frame with a CRC or symbol error is counted in ``PDCM_ERRORS`` and, if its
sensor number decoded to 1 to 3, its words are passed on as 0x0000 so that the sample indices stay in
step. A frame with another sensor number is dropped and counted.

Order at the encoder
~~~~~~~~~~~~~~~~~~~~

The encoder sends one frame at a time and opens its receive window after it. A broadcast read from a
``SLOT`` goes first. A host command waits while the bus is armed, while a receive window is open, or
while a frame is being sent. The partition holds two ``TX_CMD`` messages, one running and one waiting.
