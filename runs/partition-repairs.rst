Partition repairs after release 1.2
===================================

Directed tests at the partition's ports found three defects of ``dsi_bus``, and a reading of the shift
constraints found one exception whose reason held only in function. We repaired all four in the RTL and
constraints and laid out both levels again from a clean build folder. Each repair has a bench run that
fails on the RTL before it and passes after it. The two port-level harnesses (``tb/slicer_port_tests.sv``,
``tb/slot_order_tests.sv``) hold their own ``dsi_bus``, which is clocked only while its run is active.

Response window and baseline
----------------------------

The decoder raised ``frame_done`` at the decision of the last chip, the encoder closed the command window
on it, and the slicer let its baseline move as soon as neither a frame nor a window was open. The rest of
the last chip then moved the baseline: after a response ending on chip 2, at ``CHIP_SAMPLES`` 20 and
``BIT_CYCLES`` 16, the next response was lost. The slicer now keeps the frame running after ``frame_done``
until its chip count or an edge ends the last chip, and only then raises ``frame_end``, which closes the
command window. A periodic-slot frame that runs on past its window ends in the same way.

``test=window_end`` before the repair::

    MISMATCH [21067] rx_enable falls at the response end: rx_enable falls -268 cycles after the last chip of A's response
    MISMATCH [21404] baseline held to the end of the last chip: baseline 0x020e after A's response, 0x0091 before it
    MISMATCH [25581] response behind a frame ending on chip 2: command B: status 3 frame 00000000, expected status 0 frame 205a07f1
    MISMATCH [25587] no response errors behind a frame ending on chip 2: CRM_ERRORS 1
    MISMATCH [79523] baseline held to the end of a frame past its window: baseline 0x0217 after the frame, 0x00a0 before it

After it the run passes.

Messages behind a SLOT
----------------------

``bus_link`` handed a ``SLOT`` to the echo decompressor, which only marked the window start pending, and
took the next message at once. A ``THR_WRITE`` then went to the bank that the start made active, and a
``GAIN0`` write, a ``THR_APPLY`` or a ``THR_STATUS`` read acted before the start. The decompressor now
reports ``start_busy`` while a start is pending or its item waits in the input slot, and ``bus_link`` holds
the head of its buffer while it is high: at most 18 cycles after the ``SLOT`` (a word in the echo path,
its end marker, three starts of four slots and two more markers), and 2 more for a ``THR_WRITE`` behind
the last start's fetches. ``test=slot_order`` sends each message kind 1 to 4 cycles behind a ``SLOT``, on
an idle bus, behind a word in the echo path and with all three sensors in the mask.

.. list-table::
   :header-rows: 1

   * - Message behind the ``SLOT``
     - Acted before the window start, before the repair
   * - ``THR_WRITE``
     - 1 to 3 cycles behind, and 12 cycles with three sensors
   * - ``REG_WRITE`` of ``GAIN0``
     - 1 cycle, and 12 with three sensors
   * - ``REG_WRITE`` of ``GAIN_STEP``
     - 1 cycle
   * - ``THR_APPLY``
     - 1 to 3 cycles, and 12 with three sensors
   * - ``REG_READ`` of ``THR_STATUS``
     - 1 cycle, and 12 with three sensors

The run had 43 mismatches before the repair and none after it. Its longest ``dn_ready`` low time after the
repair is 26 cycles (five messages right behind a window's last word with three sensors), since the
ready flag is registered at both ends.

Slicer tolerance at short chip times
------------------------------------

Within a run of equal chips the slicer decided (``CHIP_SAMPLES`` - 1)/2 samples after the last changing
sample of the run's first edge, and that sample already lies one or two filter outputs into its chip. At
``CHIP_SAMPLES`` 5, twelve chips 2% short put the run's last decision past its chip. We made three
attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Frames lost 2% fast, runs of 10 / 11 / 12 (120 frames each)
   * - before
     - none
     - ``CHIP_SAMPLES`` 4: 5 / 7 / 6; 5: 9 / 20 / 10
   * - 1, kept
     - decision at (``CHIP_SAMPLES`` - 2)/2
     - 4: unchanged, since its decision point is 1 either way; 5 to 7: none
   * - 2, not kept
     - chip count anchored on the first settled sample
     - 4 to 6: none at the ports, but the workload run lost responses of the short filters
   * - 3, kept
     - an edge of three changing samples starts the count one position later where the decision falls on
       the first settled sample
     - 4: none; 5 to 8, 12 and 20: none, fast or slow

With the reset filter an edge has three changing samples when its first changing output holds only a
small share of the new level, and such an edge ends about one output later in its chip. ``test=slicer_drift``
lost 1 of 8 frames at 4 and up to 2 of 8 at 5 before the repairs, and none after them. At
``CHIP_SAMPLES`` 31 the port runs lose 5 of 20 frames with runs of 10 chips 2% slow, with and without
the repairs; the cause has not been found. Only the reset filter was swept at 4. Values from 9 to 11,
13 to 19 and 21 to 30 were not swept.

Reset in shift mode
-------------------

Both levels' shift constraints dropped the hold check of ``rst_n`` and bounded it to 40 ns because its
release "is resynchronized". In test mode the reset control drives every asynchronous reset straight from
the pin, so nothing resynchronizes it, and the partition's shift constraints timed ``rst_n`` as a top
register's output. The integration notes now give the test program its rule (``rst_n`` changes in test
mode only while ``clk`` and ``spi_sck`` are stopped, and they start again no sooner than 40 ns later),
and both levels' shift constraints give that rule as the exception's reason. The partition's shift mode
bounds ``rst_n`` as the top does.

Flow changes for the new layout
-------------------------------

The first build of the repaired RTL, and a rebuild of f48d6d9, showed two faults of the flow:

- The routed repair never took a clock gate's enable as an endpoint: the timer infers that check from the
  integrated gate's attributes, and the pin has no check of its own. The partition of f48d6d9 missed setup
  by 0.169 ns at ``u_tracker.g_segment[1].u_next_gate``, already after the main detailed route, and both
  repair rounds left it. The routed repair now upsizes, one step at a time, the combinational cell with the
  longest stage on every enable path short of the setup margin. On that database one ``buf_1`` of 1.01 ns
  became a ``buf_2``, and the path went from -0.170 to +0.178 ns.
- The trunk stage left one clock net per build with a lower-layer piece that is not pin access. Every
  stack-pass violation was a short to a Metal4 strap at a clock pin under it; the access pass then opened
  Metal3 to the whole net. 18 to 27 clock cells per build had stayed under a strap for want of a free place
  beside it. Such a cell now takes the nearest place outside the strap columns that only movable logic
  cells occupy, and those are legalized around it: on the clock tree database of f48d6d9, 19 cells went
  to none, with 23 logic cells displaced by at most 9.1 um.

The first full build of the repaired RTL (273e85b) showed two more:

- The partition's second routed repair round stopped in the resizer's first estimate::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_17531_/Y' and net '_13400_' at grid (644400, 262800): found route to 1 pins, expected 2

  and ``make signoff`` then failed every later step. The first round had passed, and the failed round had
  changed nothing. A later round now runs under ``catch``: if it stops with the placement and every net's
  pins as before, it is dropped and recorded in route_summary.rpt (``timing_repair_rounds 1``,
  ``timing_repair_stop``); if it stops after changing the layout, the stage fails.
- Sign-off's antenna check failed the partition on one net, ``trx_rx_sample[3]`` at the hold buffer
  ``hold8027/A`` (Metal4 cumulative ratio 430 against 200). The route stage's antenna rounds had put
  their diodes 85 um from that gate, where their wires joined the net above Metal4. The ECO stage, which
  works on the routed database, now also runs on an antenna violation. It reads the violating gate of each
  net from the checker's report, puts each new diode at the nearest free place to that gate (or at the
  nearest place that only movable logic cells occupy, which are then legalized) and routes the touched
  nets. On the routed database of 273e85b one round with one diode cleared it.

Sign-off then failed two checks of the partition on the bench's port harnesses, and both harnesses were
mended:

- gatesim: the slicer harness released ``rst_n`` with a nonblocking assignment at the clock edge. On the
  netlist the flops' clock comes through the tree later than ``clk``, so they took their start state on
  that edge (no ``REG_VALUE`` for register 0x087 from random start states). It now changes ``rst_n`` at
  the falling edge, as the ``slot_order`` harness does.
- power: ``no clock of the mode func runs in the workload test=workload``. Sign-off's clock probe is bound
  to every copy of the partition in the bench and keeps the line of the last copy that reports, here a
  harness copy whose clock had not run (period 0). Both harness clocks now also run for the first 16
  cycles of every run. Sign-off's power check then passed on the same layout (23.43 mW).

Layout and sign-off
-------------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=7`` ran in a fresh checkout with an empty build folder, started
at 273e85b. It was stopped and resumed three times, each time after the fix above had landed: at the
route stage (273e85b, dropped repair round), at the ECO stage (0cbb41f, antenna diode) and at the
sign-off (2fe280f, harnesses). Every stage reruns only when the content of its inputs changes, so the
resumed run built what a clean run of 2fe280f builds. On the partition's new views the top's clock tree and
global route stages reran and wrote the same databases, so its routing stages were kept, and its ECO and
final stages reran. The run was made without ``--record``, so
sign-off's record check compares with the figures of release 1.2.

Partition ``dsi_bus``, sign-off of 2fe280f: 28 checks pass, and it fails two.

- gatesim: the ``window_end`` run fails on both netlists from random and all-ones start states and passes
  from zeros. Command A's response times out (status 3) and ``rx_enable`` falls about 8,200 cycles before
  the response ends. RTL simulation passes. The cause has not been found, and the run stays in as a
  listed miss (signoff/pending).
- record: the figures differ from release 1.2's record (cell area, power, exceptions and others), since
  the run did not renew them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This layout
   * - Setup, slow corner (ns)
     - +0.118
     - +0.289
   * - Hold, fast corner (ns)
     - +0.065
     - +0.070
   * - Synthesized cells
     - 17,768
     - 18,309
   * - Cell area (um2)
     - 439,710
     - 476,944 (spare cells included)
   * - Power (mW)
     - 21.15
     - 23.43
   * - Static IR drop
     - 0.051%
     - 0.074%
   * - Spare clusters, cells
     - none
     - 60, 1,560

The flow's own figures: the routed repair upsized no clock gate enable (none was short of the margin),
its second round was dropped (RSZ-0074), the trunk stage's stack pass had no violation and left no
lower-layer trunk piece, the ECO stage added one diode beside ``hold8027``, and the rule report is clean.

Top ``upa_core``, sign-off of 2fe280f: 27 checks pass (setup +0.428 ns, hold +0.047 ns, IR 0.204%, power
114.3 mW, LVS, DRC, antenna), and it fails four.

- electrical: the slot table's ``A_DOUT[19]`` drives 201 um of wire to one ``mux2_1``, 64.66 fF against
  64 at the slow corner. The routed database that the ECO stage reads had no capacitance violation, and a
  trial of that stage on it buffered nothing, so the pin went over in the stage's own routing. Listed.
- gatesim: every run failed, because the harness copy of the partition is RTL in the top's gate-level
  bench, and with random start states its assertions fired in the clock cycles that every run now gives
  it before its reset. Both harnesses now pull ``rst_n`` low 1 ns into the run; from random start states
  the RTL bench then passes ``workload`` and ``window_end``.
- levels: the partition is not PASS.
- record: as at the partition.

The sign-off of each level was then run again with ``--record`` on the same layout. The partition at
440f0de is OPEN (28 checks pass, gatesim open on its listed ``window_end`` run). The top at 787fe82 passes
gatesim (20 of 20) and is OPEN, with 28 checks passing and its electrical and levels checks open on their
listed rows. The figure record in runs/signoff.csv comes from these two runs.

The own checks of ``make signoff`` ran on this layout. They pass, except:

- the top's spare check: ``spare_33_flop0 is sg13g2_sdfrbpq_2, the recipe gives sg13g2_sdfrbpq_1``. The
  spare flops are stitched into the chains and are not dont_touch, so a repair upsized one. Not mended.
- the bad case of flat timing, which stopped with ``unsupported object type Port`` since 5e4d553 (a port
  among the unannotated drivers). Mended at 32027e3; the case then fails as intended (setup WNS -0.951 ns).

Not run on this layout: a clean ``make signoff`` from start to end, and ``signoff run --release``.

Second layout: both levels signed off
-------------------------------------

Three causes were found and mended after the sign-offs above.

- The ``window_end`` miss on the netlists came from the slicer harness. It cleared its lists of
  ``rx_enable`` and ``tx_enable`` falls before it reset the partition, and from a random or all-ones start
  state ``tx_enable`` was high and fell at that reset. The harness took that fall for the end of command A
  and sent A's response about 4,000 cycles before A: a probe of the netlist's registers in sign-off's own
  gate-level build of the final netlist of 2fe280f showed ``u_link.sample`` at ``LEVEL_ONE`` and the
  baseline rising while the bus was meant to be idle (cycle 4,114, seed 1). RTL runs from random states
  had started with ``tx_enable`` low. On that netlist, the harness of 440f0de fails (6 mismatches, seed 1);
  with the lists cleared after the reset, and without the reset from 1 ns of 787fe82, seeds 1 to 3 and
  all-ones pass, as they do with the harness of 787fe82. The harness now does both.
- The top's spare flop ``spare_33_flop0`` feeds the next register of its scan chain 1.1 mm away, at the
  end of a row past a memory, and the clock-tree stage's repair upsized it. Spare flops can't be
  dont_touch, since the tree builder connects their clocks. After ``repair_design`` and after hold repair
  in the clock-tree, global-route and routed repairs, a resized spare flop now goes back to the recipe's
  master, and a buffer beside it drives its scan link; ``repair_design`` runs again if one was found.
- The ECO stage's own detailed route reroutes neighbours of the nets it changes, and took the slot
  table's ``A_DOUT[19]`` over its capacitance limit. The stage now runs in rounds, each in a session of its
  own that extracts the round's input. A round buffers the nets over a transition or a capacitance limit
  (before, transition only) and the nets over the antenna ratio, and the stage ends with a round that finds
  nothing, or after three rounds with a round that only checks; ``reports/eco_rounds.rpt`` lists them.

``make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` then ran once from start to end, in a
fresh checkout with an empty build folder, started at 4002e77. Before its sign-off began, the checkout
was brought to f0dac4b, which changes only the slicer harness and signoff/pending, neither of them an
input of a flow stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow
     - Sign-off
   * - ``dsi_bus``
     - ECO round 0: one antenna diode; round 1: nothing left. No spare flop resized.
     - SIGNOFF PASS, 29 checks: setup +0.289 ns, hold +0.070 ns, power 23.43 mW, IR 0.074%, gatesim 20
       of 20. The same figures as the layout of 2fe280f.
   * - ``upa_core``
     - ``spare_33_flop0`` went back from ``sdfrbpq_2`` at the clock-tree stage. ECO round 0: one slew
       buffer; round 1: nothing left.
     - SIGNOFF PASS, 30 checks, the partition's verdict included: setup +0.184 ns (the host FIFO
       memory's ``A_MEN``, from ``u_host_fifo.free_words[2]``), hold +0.050 ns, power 114.26 mW, IR
       0.204%, electrical 19 of 19, gatesim 20 of 20.

The top's setup slack fell from +0.428 ns on the layout of 2fe280f to +0.184 ns. Its clock-tree stage
differed from that layout's only by the spare flop's master and buffer, and every later stage started
from that result; the paths of the two layouts were not compared further. runs/signoff.csv holds the
record of this run.

The own checks of ``make signoff`` all passed in that run (both spare checks among them, and flat timing
at +0.184 ns setup and +0.027 ns hold), except the boundary check, on one pin: ``hold fast
u_bus1/up_valid +0.138 ns``. The check took a view's output slack from the timer's slack property at the
pin, 0.394 ns (fall; 0.417 rise), while ``report_checks -through`` that pin finds one path, through the
top's hold buffer ``hold9391`` to ``u_event_merger.link_valid[1]``, at 0.260 ns with the views and 0.255 ns
flat. The other three copies' ``up_valid``, with no hold buffer on them, read the same by property and by
path. The check now searches the paths through every output at both levels (4ec0268). Run again on the
same build it passes, the views at most 0.014 ns above flat on any pin (input setup at the slow corner),
and its bad case (the views of release 1.0) still fails.

Not run on this layout: ``signoff run --release``.

Slicer drift at CHIP_SAMPLES 31: the harness's window
-----------------------------------------------------

The loss at ``CHIP_SAMPLES`` 31 (5 of 20 frames, runs of 10, 2% slow) came from the drift harness. It
set ``PDCM_CYCLES`` to the frame's length at the stated chip time plus 1,000 cycles, while a frame 2% slow
that starts up to 320 cycles after the broadcast ends up to 490 cycles later than that at 31. The window
then closed inside the frame, the harness read ``PDCM_ERRORS`` and sent the next ``SLOT``, and the
partition's broadcast started while the sensor's frame was still on the bus. A probe of the harness
showed each frame of that batch ending 250 to 490 cycles after ``rx_enable`` fell and the next
``tx_enable`` rising about 75 cycles after it; from frame 15 on, ``PDCM_ERRORS`` rose once per frame. The
window now covers the frame at the batch's chip time from its latest start, with 1,000 cycles to spare.
At ``CHIP_SAMPLES`` 8 and below the old window already covered it, so the sweep of 4 to 8 stands.

With that harness the RTL bench swept ``CHIP_SAMPLES`` 9 to 31, runs of 10, 11 and 12, 2% fast and slow,
20 frames each (``+test=slicer_drift +drift_first=N +drift_last=N +drift_frames=20 +watchdog=20000000``,
one run per value): no frame lost, and every run ends BENCH PASS. The bench's own ``slicer_drift`` and
``window_end`` runs pass with it. This harness came after the sign-offs above, which ran the one of
f0dac4b; only the drift runs' window differs. On the same layout at 153ebfe, ``signoff run --only
lock,design,bench,rtl,coverage,gatesim,mutants,power`` (each level with its own ``--out``) passed those
eight checks at both levels, gatesim 20 of 20 and mutants 2 of 2 at each; the run is SIGNOFF PARTIAL, as
every run with ``--only`` is.
