Event merger source select
==========================

The top's worst setup path ran from a receiver's ``read_pointer`` through about 30 cells to the writer's
``writer_source``: -0.071 ns in the top's release sign-off of 669ba2e, and -0.166 ns from
``envelope_count`` to ``credit_outstanding`` in flat timing (the latter was later traced to a Liberty
revision, see the flat-timing record, but the path had no margin in any report). The writer chose its next
source only after the current record's last word, from the receivers' head state through the round-robin
and the credit logic in one cycle.

Fix
---

The writer now picks its next source from registers alone, beside the current record's finish rather than
after it, and copies that record's type and header fields into registers. The rest of the record is copied
while the header waits. Receiver heads are selected one-hot (``read_select`` replaces ``read_pointer``), and
the record type, header and last-word flags are registers. Records are written in the same cycles as
before, whole and round-robin, and the credit counts are unchanged. Three assertions in the merger check
that the writer's copies match the head of their source for the whole record.

Results
-------

Top placement at the slow corner, same flow and floorplan, 2 threads:

.. list-table::
   :header-rows: 1

   * - Path
     - Frozen RTL (ns)
     - New RTL (ns)
   * - top worst
     - +0.060 (``writer_source`` to ``writer_source``)
     - +1.201 (FIFO SRAM to ``read_data``)
   * - merger worst
     - +0.060
     - +1.96 (``serving`` to ``record_upper``)
   * - ``writer_source``
     - +0.060
     - +2.93
   * - ``envelope_count``
     - +0.25
     - +2.47
   * - ``credit_outstanding``
     - +1.63
     - +2.21
   * - placed cells, cell area
     - 16,997, 358,798 um2
     - 17,194, 366,391 um2

The target was 10% of the period (0.87 ns) at placement. Function sign-off of the top (lock, design,
bench, coverage, mutants) passed: 99.69% lines and 98.37% branches, mutants 96.7% (29 of 30), control
85%. The three mutants drawn in the merger were caught. ``make check-latency`` passes (8 cycles).

Equivalence with the frozen merger
----------------------------------

``make check-merger`` proves that the new merger and the frozen one (669ba2e) drive the same outputs in
every cycle after reset, for any input sequence, by k-induction (SymbiYosys, ``smtbmc z3``). The two
mergers are read from ``rtl/event_merger.sv`` and from a generated copy of the frozen file in
``tests/cases``, with the clock gates from ``rtl/`` and the kit's gate modelled as a latch and an AND
gate. The gated receiver entries need ``multiclock on``, so every clock cycle is two solver steps.

The inputs are shared and set as follows:

- Every input comes from a register of the top and changes only at a rising edge.
- The core reset is low in the first cycle, can be asserted at any step and is released at a rising edge.
- The TOP_REG record keeps its address and value until the merger takes it, as the command router does.
- ``scan_en`` is held low.

Every output is compared at every rising edge, ``write_data`` only while ``write_valid`` is high. Outside a
record the frozen merger shows the header of whatever stands at the head of bus 0, and the host FIFO never
takes it.

Invariants
~~~~~~~~~~

The outputs alone are not inductive, so the proof carries assertions that tie the two copies' state
together. They are proved in the same run, with the new merger's three assertions on its copies.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Relation
   * - ``state_links``
     - link input registers, ``ready_before`` and ``stamp_time`` equal
   * - ``state_credits``
     - ``credit_turn``, ``credit_outstanding`` and ``envelope_count`` equal
   * - ``state_drops``
     - the summed drop increments equal (the counts themselves are outputs)
   * - ``state_writer``
     - ``writer_active``, ``writer_source`` and ``writer_index`` equal, source at most 4, ``serving`` zero
       while idle, a TOP_REG record only while ``top_record_valid`` is high, and a two-word record never
       past index 1
   * - ``state_queue`` (per bus)
     - ``receive_count`` equal and at most 4, write pointers equal and one count ahead of the read
       pointer, ``read_select`` one-hot at the frozen ``read_pointer``, and the bus being written holds at
       least one entry
   * - ``state_entry`` (per bus and entry)
     - every entry inside the queue equal

Entries outside the queue are never read. They have no reset and differ between the copies, so the entry
invariant covers only the queue. With these, induction closes at 4 steps (two rising edges). At 2 steps,
with one rising edge in the window, it fails on the entry and queue invariants. At 3 steps it closes
too, but took 8.4 minutes against about 6.

Two covers show that records pass through both copies: an event record from a receiver written to its
last word (step 19) and a record from the bus whose record ended in the cycle before (step 15), which
takes the new following-entry select.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - equivalence with the frozen merger
     - bounded, 8 cycles from reset, outside the project's files
     - unbounded, k-induction at 4 steps (2 cycles), base case from reset
   * - run time (2 threads, machine load 13 to 16)
     - stopped after 8 cycles
     - 329 and 398 s for the proof in two runs, 15 s for the covers in parallel
   * - bad case (two-word records need 4 free words)
     - none
     - ``make check-case-merger_equivalence_room`` fails as it must, BMC on ``output_ports`` at step 7
       and induction likewise, in 39 s

From the last run of ``make check-merger``::

  [merger_equivalence_prove] summary: engine_0 (smtbmc z3) returned pass for basecase
  [merger_equivalence_prove] summary: engine_0 (smtbmc z3) returned pass for induction
  [merger_equivalence_prove] summary: successful proof by k-induction.
  PASS merger_equivalence: the ports agree in every cycle after reset (write_data while write_valid), proved by k-induction at 4 steps (2 cycles) in 398 s, 2 covers reached

The bad case drops the ``free_words[1]`` term from ``record_room``, so a two-word record with 2 or 3 free
words is dropped by the new copy and written by the frozen one. The bad case runs the 16-step BMC task
next to the proof so that it also fails on a trace from reset. A second change, with the
following-entry select left unrotated, was run once outside the cases and failed at induction on the new
merger's copy assertion.

Not checked
-----------

The equivalence holds only under the input rules above. Scan shift was not compared, and in a shift the
receiver entries change under the new merger's copies, so the two are not expected to agree there. That
the command router holds its TOP_REG record is taken from its design and not proved. The proof is on the
RTL with a latch model of the kit's clock gate, not on the netlist. The four-state reset check and
gate-level simulation were left to the sign-off run of the whole design.
