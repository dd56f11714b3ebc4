Slicer chip-time tolerance
==========================

The plan states that the chip slicer tolerates 2% chip-time error for runs of up to 12 equal chips, and no
bench run covered it. ``test=slicer`` now runs one batch at the nominal chip time and one each at 2% fast
and 2% slow through the reset-default filter (4 samples per chip). Each tolerance answer holds exactly 12
chips at level 1, entered from level 0 or 2 and left to level 0 or 2, and every entry and exit is run on
all four decimation phases. ``test=workload`` runs the same two batches through the four configured short
filters after the workload. The sensor model takes a chip time that is not a whole number of samples and
a start phase per command; ``+fast=`` and ``+slow=`` set other errors.

The slicer met 2% with both filters, so the RTL is unchanged. Sweeping the error on the bench:

.. list-table::
   :header-rows: 1

   * - Filter
     - Fast, passes / fails
     - Slow, passes / fails
   * - reset default
     - 2.2% / 2.3%
     - 2.8% / 3.0%
   * - configured short filters
     - 2.2% / 2.3%
     - 2.2% / 2.3%

At 3% both runs fail (18 and 16 mismatches), which shows that the check can fail. The margin over the
specification is about 0.2%.

Bench time
----------

Runs were merged from nine to seven (``reset`` runs the soft and core resets in one set-up, ``workload``
carries the short-filter tolerance and the readout), and the drain before each counter check was dropped.
Sign-off measured 27.9 s (partition) and 27.6 s (top) for all runs, against 42 s before. Simulated cycles
fell only 5.1% (2,731,397 to 2,591,754); timed back to back at the same machine load the old runs took
37.2 s and the new 36.2 s, so most of the drop is load, and a loaded machine can take the total over 40 s
again. Coverage stays at 100% / 98.9% (partition) and 99.7% / 98.4% (top); the throughput figure is still
8.000 cycles per sample.

Not checked: chip times above 4 samples with the error; the two slicer ``decided`` mutants still survive
(they need ``CHIP_SAMPLES`` rewritten mid-frame, which the interface forbids).
