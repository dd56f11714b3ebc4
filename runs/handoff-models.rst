Hand-off timing models
======================

The Liberty models of ``upa_core`` in release 1.0 had no derate in their setup and hold arcs and only the
late clock-to-output, so a chip timed with them was optimistic against the block's own sign-off. We now
write a late and an early model per corner, with the block's 5% derates in every arc, and the view check
fails on any model figure that is optimistic against the block's derated timing.

Cause
-----

``write_timing_model`` moves the session's port delays, loads and derates aside while it runs, and puts
them back afterwards. Setting the derates in the model session therefore changes nothing in the model.
The tool also writes one clock-to-output and one input-to-output arc per pin, from the late arrivals
alone. The chip's own derate reaches the delay arcs but not the setup and hold arcs, which it derates only
with ``-cell_check``, and the early arrival was the late arc times 0.95.

The old view check compared the model with the netlist with the derates removed on both sides, so it
agreed to 0.000 ns with models that were optimistic by up to 0.358 ns.

Fix
---

- ``scripts/handoff.tcl`` keeps ``write_timing_model`` and post-processes its model. In the same session,
  with the constraints' derates in place, it measures every port's setup and hold (late data and early
  capture clock for setup, the reverse for hold), the late and early clock-to-output and the late and
  early input-to-output delay, and writes them into the tool's arcs. The delay tables keep the tool's
  load dependence, scaled by 1.05 or 0.95, and the clock tree paths are scaled the same way.
- The early delays go into ``upa_core_<corner>_early.lib``, read with ``read_liberty -min``. A single
  file with early arcs beside the late ones was tried first, and OpenSTA timed the early figures with the
  late arcs (every early figure equal to the late one, up to 0.43 ns optimistic at slow).
- The hand-off measures the same figures without derate and stops if a setup or hold differs from the
  tool's own by more than 1 ps. This caught two faults of the first version: hold against a falling
  capture edge came out one period off, and setup under a ``set_max_delay`` 50 ns off, when the input was
  launched on the other edge. Setup is now launched on the rising edge and hold on the capture edge.
- ``rst_n`` to ``spi_miso`` has no early figure, because the constraints false-path hold from ``rst_n``.
  Its early arc keeps the late values.
- ``scripts/check_views_timing.tcl`` keeps the derates on the netlist side, compares each figure per clock
  edge and transition (379 per corner, against 164 before), input-to-output delays included, and fails
  where a figure is optimistic by more than 0.005 ns, pessimistic by more than 0.020 ns, or on one side
  only.
- ``scripts/integration_trial.tcl`` reads both models and lifts the chip's cell derate from the block
  instance, since the arcs carry the block's derate already.
- A new case, ``handoff_model_release``, writes the slow model with ``MODEL_FORM=release-1.0`` (the tool's
  model as it stands) and checks it without an early model.

Results
-------

All runs are on the release 1.0 build (layout, parasitics and partition views), with
``make handoff check-views handoff-cases integration-trial BUILD_DIR=build/h-model HANDOFF_DEPS=
NUM_CORES=2``. The "before" column is the new check run on the release 1.0 hand-off directory with
``EARLY_LIB=`` empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.0 models)
     - After
   * - Figures per corner
     - 379
     - 379
   * - Optimistic figures, slow / typ / fast
     - 379 / 379 / 379
     - 0 / 0 / 0
   * - Worst optimism, slow / typ / fast (ns)
     - 0.358 / 0.212 / 0.128
     - 0.000 / 0.000 / 0.000
   * - Worst pessimism, slow / typ / fast (ns)
     - none (every figure optimistic)
     - 0.000 / 0.000 / 0.000
   * - Trial setup slack at slow, transceiver / sync (ns)
     - 2.165 / 3.310
     - 2.076 / 3.144
   * - Trial hold slack at slow, sync / SPI (ns)
     - 0.993 / 0.962
     - 0.830 / 0.868

The worst figures before, at slow::

    scan_en     setup          clk       rise rise   netlist  9.680   model  9.322   optimism 0.358
    spi_miso    through_early  test_mode -    rise   netlist  2.724   model  3.005   optimism 0.281
    test_mode   hold           clk       rise fall   netlist -0.044   model -0.310   optimism 0.266
    scan_out[2] clock_to_output clk      rise rise   netlist  5.146   model  4.901   optimism 0.245

and after::

    ok   379 model figures at slow: worst optimism 0.000 ns, worst pessimism 0.000 ns, within 0.005 ns
         optimism and 0.020 ns pessimism; 2 early figures not timed in the block

The trial's figures for the outputs (``host_irq``, ``spi_miso``, the transceiver hold) did not move,
since the chip's derate on the old arcs and the block's derate in the new ones give the same figure there.
Every case of ``make handoff-cases`` failed as expected, the new one and the driven model included::

    ok   handoff_model_driven: FAIL 375 of 379 model figures at slow differ from the netlist: 189
         optimistic by more than 0.005 ns, 186 pessimistic by more than 0.020 ns, ...
    ok   handoff_model_release: FAIL 379 of 379 model figures at slow differ from the netlist: 379
         optimistic by more than 0.005 ns, ...

Not checked
-----------

- The check compares figures at the block's own output load. The scaled load dependence away from it is
  not compared with the netlist.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` are scaled by the derates and not compared.
- The flow was not rerun: the models come from the release 1.0 layout. ``make signoff`` was not run.
- The check and the hand-off measure the figures in the same way. That they measure what the tool
  measures rests on the 1 ps agreement of the setup and hold without derate, and of the clock-to-output
  before this change.
