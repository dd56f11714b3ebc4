Surviving mutants
=================

The function sign-off draws 30 mutants over all modules and 20 more in control logic, and a mutant is
caught when one of the bench's seven runs fails or hangs with it on. We ran it at both levels on the
release 1.0 bench, with ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 3``
(the top with ``-j 2``), and got the same survivors as the release:

.. code-block:: text

   dsi_bus   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   dsi_bus   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   upa_core  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   upa_core  control  85 % (at least 70), 17 of 20 caught (5 others proved equivalent)

Cause
-----

We read each survivor in the RTL as Yosys reads it (``mutated.v``, where a lost reset ties the flop's
reset pin inactive, so the flop keeps loading its input during reset) and looked for a stimulus that the
interface allows. None exists, so no run was added to kill them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no legal run shows it
     - Rule (interface section)
   * - ``chip_slicer`` ``~decided`` stuck at 1 (partition 10), ``decided`` never updated (top 95)
     - The chip count passes the decision point once per chip, from 1 or 2 up to the chip length less 1. It
       can meet the point a second time only if the chip length shrinks within a frame.
     - Partition registers: ``CHIP_SAMPLES`` is written while the bus is idle
   * - ``envelope_readout`` credit limit 3 read as 1 (partition 6)
     - The limit acts only when the partition holds two credits. The merger grants one only while none
       is outstanding and the receiver is empty, so the partition holds one at most. The branch is also
       the one branch of ``envelope_readout`` that coverage never reaches.
     - Link receivers and readout credits; Command stream (op 1 to 6 only)
   * - ``envelope_readout`` read issued while ``word_valid`` is high (partition 103)
     - A second read needs a credit while a word waits, and the next credit comes only after that word
       has reached the top's receiver.
     - Link receivers and readout credits
   * - ``bus_link`` envelope address plus 2 (partition 29)
     - Writes and reads move alike, the highest address used becomes 481, and no two sensors meet. Only a
       word never written reads differently, and it has no stated value.
     - Threshold curves and memories
   * - Lost reset of ``rx_filter`` ``partial_keep`` (partition 26), ``envelope_readout``
       ``read_pending`` (partition 110), ``symbol_decoder`` ``response_valid`` (top 90) and
       ``words_left`` (top 4), ``link_registers`` ``sample_seen`` (top 102)
     - Each input is held at the reset value by flops that do reset (``select_keep``, ``running`` and the
       credits, ``closing``, the receive strobe), or, for ``words_left``, counts down by one per cycle
       because the decompressor is ready in reset. All are clear within seven clock edges. These mutants
       already survive a start of all ones.
     - Partition ports: the partition's ``rst_n`` is a register on ``clk``, low for 8 cycles at least
       (Resets in the plan)

The bench now carries these notes beside its test list, and the README's known weaknesses give the same
reasons.

Random start and registers without reset
----------------------------------------

The bench itself starts from zeros. Sign-off's netlist runs start every run from three random states and
from all ones, and the mutant runs from all ones. We tried the RTL bench from a random start
(``+verilator+rand+reset+2``): seed 1 passes ``test=reset``, but seeds 2 and 3 stop at the first clock
edge on the ``bus_link`` assertion that a second response never meets a full slot (Verilator reports 4, 5
and 10 ns for clock periods of 8.695, 10 and 20 ns, so it is the first rising edge). Verilator resets a flop only on an edge of its reset or clock, so a
partition whose derived reset starts high runs that edge from its random state. We left the RTL runs at
zeros for that reason.

The four-state reset check (``make check-x``) already starts every register without a reset as X, but its
bench never drove a sample, so the filters, slicers and decoders never left that state. The bench now
sends a strobe every 8 cycles on every bus from the first cycle, sets bus 0 to 4 samples per chip and 32
cycles per bit, sends it a ``TX_CMD`` and answers with a good response frame, reads ``BASELINE``,
``SAMPLE_COUNT`` and ``CRM_ERRORS``, and requires the ``RESPONSE`` record to come back over MISO:

.. code-block:: text

   PASS x_check: 22 control outputs never X over 21984 cycles after reset (300 idle, then 41 SPI words,
   with samples on every bus and a response frame on bus 0)

The release 1.0 check covered 6,212 cycles and 14 SPI words, and the new one takes about 21 s in Icarus.
With the slicer's baseline reset removed, the old bench still passes and the new one fails:

.. code-block:: text

   X on u_bus0.up_valid at cycle 10583
   X on spi_miso at cycle 14635
   FAIL x_check: X on 7 of 22 control outputs, 91518 assertion failures, 0 unparsed lines, ID read back
   over SPI, bus 0 response not read back

The existing bad case (a message buffer count without reset) still fails with ``X on u_bus0.dn_ready``.
Note that a lost reset of the five registers above cannot show here either, for the reason in the table.

Figures
-------

Both levels were run again with the new bench notes in place, with ``-j 3``. The bench code did not
change, so the verdicts are the same. At the top, mutants 14 and 22 were caught in one run and hung in
the other, so both are still killed. The bench time is sign-off's ``rtl_simulation_s`` for the seven
runs, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsi_bus`` before
     - ``dsi_bus`` after
     - ``upa_core`` before
     - ``upa_core`` after
   * - Mutants, all
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants, control
     - 90% (18 of 20)
     - 90% (18 of 20)
     - 85% (17 of 20)
     - 85% (17 of 20)
   * - Coverage, lines / branches
     - 100% / 98.9%
     - 100% / 98.9%
     - 99.7% / 98.4%
     - 99.7% / 98.4%
   * - Bench, seven runs
     - 33.3 s
     - 30.0 s
     - 29.5 s
     - 31.4 s
   * - Four-state check
     - 6,212 cycles, 14 SPI words
     - 21,984 cycles, 41 SPI words
     -
     -

Not run
-------

- Gate-level runs were not repeated, since no run changed.
- No run kills a survivor, so no mutant ``.cmd`` file was rerun against a new bench.
- The four-state check and both of its bad cases were run from the script with ``WORK_DIR`` set, not
  through ``make check-x``. The new bad case is not yet a make target.
