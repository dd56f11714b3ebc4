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

Not checked
-----------

A bounded equivalence check against the frozen merger (SymbiYosys with Z3, outside the project's files)
found no difference at the ports up to 8 cycles from reset and was stopped there. The four-state reset
check and gate-level simulation were left to the sign-off run of the whole design.
