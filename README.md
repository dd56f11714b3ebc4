# Achinsk-DSM: park-assist DSI3 master core

`upa_core` is the digital core of a four-bus DSI3 master with echo-envelope processing for ultrasonic
park assist, in IHP SG13G2 at 115 MHz. Each bus has its own hardened partition, `dsi_bus` (receive
filter, chip slicer, symbol decoder, command encoder, echo decompressor and threshold tracker, with an
envelope RAM and a threshold RAM). The top holds the SPI slave, command router, slot scheduler, event
merger and host FIFO, with two more SRAMs: ten in all. The plan and specification are in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst); integration notes in
[doc/integration.rst](doc/integration.rst).

![routed top](doc/images/upa_core_route.png)

## Status

Main holds antenna diodes at every hardened block (doc/plan.rst, section Antennas at hardened blocks) on
top of the partition repairs below, and a new layout of both levels made with them. That layout is **not
signed off**: in the build of 56fcb8d (`make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`
in a fresh checkout, reusing the synthesis and floorplan of the build of 9ced575, which neither commit
changed), `signoff run` gives SIGNOFF OPEN on `dsi_bus` (28 checks pass; open: parasitics) and on
`upa_core` (29 pass; open: levels). The partition's one open item is a pending row that starts with
'tool:': sign-off's extraction leaves the spare tie net `spare_4_low` in parts, while its LVS joins every
pin and `make check-wire-pieces-dsi_bus`, which stands in, finds the net one piece (45 pins, 79
segments, 72 vias). The top's levels check takes only PASS from the partition, and the top's own
parasitics check passes. Both sign-off runs were made again on the same build after the pending rows
were written, since sign-off reads them at its start; their figures are the ones given here, and
runs/signoff.csv holds them.

The project's strict antenna check of the GDS (`make check-antennas-<level>`, the kit's antenna deck with
diffusion counted only from the metal that joins it) passes at both levels on that build: the top's GDS,
with the four partitions and the memories, has no item, and the partition's GDS alone has two hold
buffers on input ports at ratios 201.1 and 200.6 against 200, which stand as the check allows up to 220.
On the layout that main held before (the build of c59e987) the same check fails the top on four output
buffers behind the partitions' `trx_rx_enable` at 275.0 to 277.1 on Metal4, which sign-off's antenna
check, reading the partitions through their LEF, passed (runs/block-diodes.rst). That earlier layout,
of 4002e77 with sign-off at f0dac4b, is the last one with SIGNOFF PASS at both levels.

`make signoff`'s own checks on the build of 56fcb8d all pass: hand-off views and integration trial, flat
timing (+0.454 ns setup, +0.037 ns hold), boundary paths (views at most 0.022 ns above flat), merger
equivalence, scan shift through every chain, the four-state reset check, the echo latency proof, TM2
spacing, the spare checks, wire pieces at both levels, floorplans, rule reports, strict antennas and
every bad case, with two bad cases mended after that run. `scan_shift_cut_enable` passed instead of
failing: its victim flop's scan predecessor is also its data source in this stitch, so the flop shifts
alike with its enable low; the case now takes the first flop from the same place whose scan and data
inputs differ. `x_check_slicer_no_reset` stopped because its patch no longer applied to the repaired
slicer (a failure, but not the one it expects); the patch now removes the same reset line of the
current source. Both fail as they should on the same build, and every other bad case was run again
there and fails as it should.

The released product is still release 1.2 (bbdc864), described below; no release was made from main,
and `signoff run --release` was not run on it. What stands on main (runs/partition-repairs.rst):

- Three partition defects are mended, each with a bench run that fails on the RTL before the mend and
  passes after it. The command window closes, and the slicer's baseline moves again, only at the end of a
  response's last chip (`test=window_end`). A message behind a `SLOT` waits until the `SLOT`'s window
  starts are applied (`test=slot_order`). The slicer decodes clean frames 2% fast and slow with runs of 10
  to 12 equal chips at every `CHIP_SAMPLES` from 4 to 31 (`test=slicer_drift`).
- In test mode `rst_n` changes only while both clocks are stopped (doc/integration.rst, Resets), and the
  shift constraints of both levels give that rule as the reason for its exception.
- The interface, the plan and the integration notes were corrected where they said what the design does
  not do, and now state the rules that a reader had to guess.
- Flow changes for this layout: clock gate enables are repaired on the routed wires, clock cells leave the
  columns under Metal4 straps, a routed repair round that stops before changing anything is dropped,
  antenna diodes go beside the violating gate, a resized spare flop goes back to the recipe's master with
  a buffer on its scan link, and the ECO stage repeats its round, buffering transition, capacitance and
  antenna violations on extracted wires, until a round finds nothing.
- Release 1.3 is deferred. Its spare cells stay in the base flow at both levels, but its metal revision
  (eco/) was made on the base of f48d6d9 and is outside `make signoff` and CI; at 0245fce `make signoff`
  runs it (see Building and testing). signoff/pending lists what is known to fail: the partition's
  tool row, the top's levels row that follows it, the metal revision's rows and the deferred release.

Both levels are **signed off by the sign-off command** in release 1.2: `signoff run` gives SIGNOFF PASS on
`dsi_bus` (29 checks) and on `upa_core` (30 checks, the partition's verdict included). The top is now
3847.20 by 1249.92 um, 10.7% less die than release 1.1, with both memories at the ends of the band, every
net is held to 1.5 ns of transition at both levels, and the top's port budgets are timed against both the
sign-off mean and the flat mean clock arrival, so no port is listed by hand.

Every own check passed, the rule report was clean at both levels and signoff/pending was empty at bbdc864,
so the design is **signed off as a whole** in release 1.2. `signoff run --release` at the release commit gives
SIGNOFF PASS on `dsi_bus` (30 checks) and on `upa_core` (31 checks). The earlier release build of 546b4c1
failed the boundary check of the partition views against flat timing; the cause was flat timing, which
left out the top's wire on every net driven from inside a partition, and flat timing now reads both sides
of such nets as one network (runs/flat-timing.rst, section Both sides of a net across the partition's
edge).

Release 1.2 is commit bbdc864. `make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record` ran once,
from start to end, in a clean checkout of that commit with an empty build folder. The figures below come
from the build of 56fcb8d described under Status unless the row names another. Release 1.2's record is in [runs/release-1.2.rst](runs/release-1.2.rst)
(earlier releases in runs/release-1.1.rst and runs/release-1.0.rst), and the run records in
[runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, partition | 115 MHz, slow and fast corners, 5% OCV | setup +0.472 ns, hold +0.097 ns, both modes (layout of 4002e77: +0.289 ns and +0.070 ns; release 1.2: +0.118 ns and +0.065 ns) | `signoff run` on `dsi_bus` |
| Clock, top | 115 MHz, slow and fast corners, 5% OCV | setup +0.454 ns, hold +0.042 ns, both modes (layout of 4002e77: +0.184 ns and +0.050 ns; release 1.2: +0.567 ns and +0.049 ns) | `signoff run` on `upa_core` |
| Transceiver ports | 3.1 ns in and out | met (port items pass); partition side 3.3 ns met | `signoff run` (slack, sdc) |
| Sync and interrupt ports | 3.9 ns | met | `signoff run` (slack, sdc) |
| SPI ports | 45 ns against `spi_sck` | met | `signoff run` (slack, sdc) |
| Flat timing across the hierarchy | setup and hold met, both modes, slow and fast | setup +0.454 ns, hold +0.037 ns (fast corner, both modes), both sides of each net across a partition's edge read as one network; met. Partition views at most 0.022 ns above it on every register-to-register boundary pin (tolerance 0.030 ns); met | `make check-flat-timing check-boundary-paths` |
| Data transition | at most 1.5 ns on every net, every mode | set in every SDC of both levels and met (19 of 19 electrical items at each level); worst 1.188 ns in the partition (`fanout5511/A`) and 1.304 ns at the top (`_13126_/C`) | `signoff run` (electrical) |
| Echo path | at most 13 cycles | 8 to 11 cycles; proved by k-induction | `make check-latency` |
| Run update | one cycle per sample | one-cycle loop on each sensor's state, by design; bench `test=latency` | doc/plan.rst |
| Throughput | 8 cycles per sample | 8.000 on every bus | `bench_cycles_per_sample` |
| Slicer tolerance | 2% chip-time error, runs of 12 equal chips | reset filter, runs of 10 to 12: no frame lost at 2% fast or slow at any `CHIP_SAMPLES` from 4 to 31; 120 frames per run length and side at 4 to 8 (harness of f0dac4b), 20 at 9 to 31 (harness of 7cb74b9) | bench `test=slicer`, `test=slicer_drift` (`+drift_first=9 +drift_last=31 +drift_frames=20 +watchdog=20000000` for the sweep) |
| Static IR drop | 1.5% per level (3% per rail) | partition 0.055%, top 0.202% | `signoff run` (ir) |
| Partition size | about 16,000 cells | 16,897 logic cells, 18,309 synthesized (release 1.2: 16,436 and 17,768; the spare cells and the repairs add the rest) | `signoff run` on `dsi_bus` |
| Whole design | about 77,000 placed cells | 79,493 by sign-off's count, buffers and ties aside (11,905 at the top and 16,897 in each partition); 121,038 placed instances with the clock trees, buffers, diodes and spares (21,454 at the top, 24,896 in each partition) | `signoff run` (size) at both levels; placed instances in the build of 4002e77, before the block diodes (431 more in each partition and 1,102 more at the top in the build of 56fcb8d) |
| Partition outline | 56% utilization at RTL freeze, locked | 940.80 by 934.08 um (878,782 um2), goal passes | `signoff run` on `dsi_bus` (goals) |
| Top outline | 3847.20 by at most 1249.92 um; locked ceiling 5,383,926 um2 | 3847.20 by 1249.92 um (4,808,692 um2); band 40.5% used placed, 47.6% routed (release 1.1: 24.0% and 28.1%); 1233.12 um routed as a trial, but the slot table's `A_DOUT[31]` drives 65.98 fF against 64 fF there | runs/top-floorplan.rst, `scripts/band_utilization.tcl` |
| Manufacturability rules | rule report clean | clean at both levels: clock trunks (14 um of trunk wire below Metal4 in the partition, 19 um at the top, all pin access), reserved tracks and padding | `make rules-dsi_bus rules-upa_core` |
| DRC and LVS | no marker | clean at both levels | `signoff run` |
| Antennas | no violation | none at either level by sign-off, which reads partitions and memories through their LEF. In the GDS, by the strict deck: none at the top; in the partition alone two hold buffers on input ports at 201.1 and 200.6 against 200, standing (up to 220 stands); not met in full at the partition's own level | `signoff run` (antenna), `make check-antennas-dsi_bus check-antennas-upa_core` |
| Coverage | 90% lines and branches | partition 100% / 98.9%; top 99.7% / 98.4%; in CI | `signoff run` (coverage) |
| Spare cells (release 1.3) | every register within 150 um of a cluster, about 3% of cells | partition 60 clusters, 1,560 cells (30,700 um2); top 65 clusters, 1,690 cells (33,258 um2); not met: the 3% share (see weaknesses) | flow's spare report and `make check-spares-<level>` |
| Base rebuilt exactly (release 1.3) | the manifest of the base layers | two clean builds of f48d6d9 identical (55,726 and 65,646 instances, DEF and GDS geometry); met for that flow. The clean run of 2805f62 differed at the top (999 instances) | `make check-manifest`, runs/spare-cells.rst |
| Metal revision (release 1.3, trial) | spare cells only, placement and base layers frozen, sign-off at the same limits | 7 flops and 38 gates plus 4 repeaters, 98 nets rerouted and no held net; frozen and equivalence pass; setup -0.822 ns and 2 shorts on the exact base (best setup of four attempts on the fifth base -0.864 ns, no short): not met | `signoff run signoff/upa_core_eco.toml --only routing,frozen,equiv`, runs/metal-revision.rst |

## RTL freeze

The RTL was frozen at commit 669ba2e. The last changes before the freeze came from the runs: the chip
slicer no longer decides on the middle step of an edge with the reset-default filter, and the receive
filter recodes its Booth digits ahead of the tap register, which took the partition's worst path off the
multiply. The partition's measured area on the frozen RTL is 349,519 um2 of standard cells after scan
replacement and 129,208 um2 of memories; at 56% utilization that gives a core of 854,870 um2 and an
outline of 940.80 by 934.08 um (878,782 um2), which is now a locked limit.

One change came after the freeze. The event merger's record writer was restructured, because the top's
worst setup path ran from a receiver's read pointer through about 30 cells to the writer's source select
(-0.071 ns in the top's release sign-off of 669ba2e). The writer now chooses its next source from
registers alone, beside the current record's finish rather than after it, and copies that record's type
and header fields; the receivers' heads are selected one-hot. Records are written in the same cycles as
before, whole and round-robin, and the credit counts are unchanged. At placement the source select went
from +0.060 ns to +2.93 ns (runs/event-merger.rst).

## Known weaknesses

These were found by reasoning, probes or the runs, and are not covered by a failing check:

- The port harnesses hold their own copies of the partition in the bench. Sign-off's clock probe keeps the
  line of the last copy that it reports, so both harness clocks run for the first 16 cycles of every run;
  without that, a harness copy whose clock never ran hid the period of the others and the power check
  failed. The bench's runs took 65 to 78 s in all in the sign-off and CI runs of f0dac4b, against the 40 s
  that sign-off notes, and 93 s in the partition's sign-off of 56fcb8d, which makes gatesim and mutants
  slower: `make ci` took 37 minutes at 12 cores in a clean clone of a43d81c on this machine with nothing
  else running, against about 20 minutes aimed at (a CI run at 6 cores beside a layout run took 49
  minutes).
- The scan chains are stitched row by row, so a chain's link from the end of one row to the next can be
  long: at the top, spare flop `spare_33_flop0` feeds `spare_21_flop0` 1.1 mm away, past a memory. Spare
  flops can't be dont_touch (the tree builder connects their clocks), so a repair resized that one; the
  flow now returns a resized spare flop to the recipe's master and buffers its link. The stitch itself
  is unchanged.
- The routed repair's second round stopped once in the resizer's first estimate (RSZ-0074) and is now
  dropped when it stops before changing anything; in the build of 4002e77 the partition's second round
  stopped so again and was dropped.
- The memories' outputs have no driver of their own. In the build of 2fe280f the slot table's `A_DOUT[19]`
  (201 um of wire to one `mux2_1`) went over its 64 fF limit in the ECO stage's own routing, which
  reroutes the neighbours of the nets it changes. The ECO stage now repeats its round, with capacitance
  among what it buffers, until a round finds nothing; in the build of 4002e77 the top's second round
  found nothing, and no memory output was over its limit.

- The plan's spare share of about 3% does not hold with every register within 150 um of a cluster: the
  partition needs 57 clusters (6.1% of its cells) and the top 66 (8.0%), since registers fill the whole
  partition and the top's band (runs/spare-cells.rst). A cluster has two tie cells, one of each level,
  where the plan has one, because the flops' resets are tied high and the kit has no cell with both.
- The metal revision misses setup after four attempts (best -0.864 ns at `top_record_value[1]`): its
  read-back joins the base's read multiplexer, whose data reaches its registers with 0.1 to 0.3 ns to
  spare, and only one spare cluster lies within 40 um of those registers. The logic step's two timing
  options (a kept final mux, no late taps) made it worse on this base and are off; closing it needs more
  spare logic beside the host-visible registers, which is a base change (runs/metal-revision.rst).
- The metal revision's layout step ends its routing rounds once no spare swap or diode is left to try, even
  when the router still reports violations (two shorts on the exact base); it records them but does not
  fail or route again.
- In the builds of release 1.3's base, sign-off's extraction gave one to three spare tie nets per level as
  a network in two parts, though LVS joined every pin; the same shapes written in another order
  extracted as one network, so the split follows the order of the wire records (runs/spare-cells.rst,
  section Split tie nets: the extraction, not the layout). In the build of 4002e77 the parasitics check
  passed at both levels; in the build of 9ced575 it split three tie nets at the top, and in the build of
  56fcb8d one in the partition (`spare_4_low`), a pending 'tool:' row. `make check-wire-pieces-<level>`
  (geometric connectivity of the nets that the parasitics check names) stands in and passes.
- The metal revision's layout script repeats the base's final stage for streaming and timing rather than
  sharing it, since changing the base's final script would change the base.
- At `CHIP_SAMPLES` 4 the slicer meets the 2% chip-time tolerance only because an edge of three changing
  samples advances the chip count by one, and that edge shape comes from the reset filter. Other filters
  at 4 have not been swept. An earlier mend, anchoring the count on the first settled sample (the last
  changing one when the next stays within `LEVEL1`/8), lost responses of the short filters in the
  workload run and was not kept.
- The slicer sweep at `CHIP_SAMPLES` 9 to 31 ran 20 frames per run length and side, against 120 at 4 to
  8, and only with the reset filter.
- Surviving mutants, which no legal stimulus can tell from the design: partition four of 30 and two control
  mutants (86.7% and 90%), top one of 30 and three control mutants (96.7% and 85%). The slicer's `decided`
  term needs `CHIP_SAMPLES` rewritten within a frame (interface, Partition registers). The readout's
  credit limit and a read issued while a word waits need a second credit, which the merger never grants
  (Link receivers and readout credits). An envelope address moved by two moves every write and read alike
  (Threshold curves and memories). Five registers with their reset lost (`partial_keep`, `read_pending`,
  `response_valid`, `words_left`, `sample_seen`) are cleared through their inputs before the partition's
  reset ends, which lasts 8 cycles at least (Partition ports). The bench lists them beside its tests
  (runs/mutants.rst).
- The slicer's first filter sample after reset has no reset value; no frame can be running then.
- The partition's timing views hold tables over clock and data slew with the derates in, and agree with
  flat timing within 0.016 ns on every register-to-register boundary pin (`make check-boundary-paths`).
  Port paths through partition pins, scan paths between copies, the shift mode and the typical corner
  were not compared. How the timer keeps two networks for one net was measured, not read in its source
  (runs/flat-timing.rst).
- The new event merger is proved equivalent to the frozen one at its ports by induction (`make check-merger`)
  only in functional mode: scan shift, the command router's hold of the TOP_REG record and the netlist are
  outside the proof (Event merger source select, section Equivalence with the frozen merger).
- Long nets cannot be held to Metal4 and Metal5 in this OpenROAD (no per-net layer range); antennas are met
  by diodes and jumpers alone. The partition's abstract has no partial metal areas.
- Sign-off's antenna check reads partitions and memories through their LEF, which counts a driver's
  diffusion whatever layer joins it; the project's strict check of the GDS stands beside it. In the
  build of 56fcb8d the partition's GDS alone keeps two gates over the ratio of 200 (201.1 and 200.6, hold
  buffers on input ports, where the top's driver is not in that GDS); the top's GDS has none. The
  hand-off LEF's antenna figures of the top's outputs have the same blind spot for the chip
  (doc/integration.rst).
- A block diode's target is the cell input or the point outside the block's halo, and its reach is 40
  um; global route left 2 targets in the partition and 11 at the top beyond reach, and the routed repair
  placed them (none left in the final databases of 56fcb8d). Each diode put in after placement can
  displace logic cells (40 and 48 at global route in that build).
- The top's port budgets are timed in its flow with the setup budgets widened by the gap between the
  flat and the sign-off reference at its largest corner, so setup at the fast corner is about 0.2 ns
  pessimistic there. The reference pins are picked on the extracted wires in the repair, ECO and final
  stages only; the clock tree and global route stages pick them on estimates.
- The host FIFO stands at the east end of the band, not beside the SPI pins as first planned, and no
  data-flow guide places the receivers over their link pins: every guided placement failed in this
  OpenROAD (runs/top-floorplan.rst). At 1233.12 um the top routes clean and meets timing in the flow
  (+0.215 ns), but sign-off's electrical check fails on the slot table's `A_DOUT[31]` (65.98 fF against
  64 fF): memory outputs get no driver of their own, and that is the next change for a lower outline.
- Global routing's Metal5 figures count each reserved-track obstruction as a full track, so its Metal5
  percentages read about a third high; `scripts/region_usage.tcl` counts the tracks that are left.
- The hand-off models are compared with the block at its own output loads only; their load dependence
  away from those loads and their clock-tree arcs are scaled by the derate but not compared. The view
  check measures the block's figures with the same procedure that writes the models, so an error common to
  both would pass it (runs/handoff-models.rst).

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command, which judges every level),
OpenROAD, OpenSTA, Yosys with `read_slang`, ORFS at `$FLOW_HOME`, Verilator, Icarus Verilog, SymbiYosys
with Z3, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs `signoff lock`, the function checks of both levels (design, bench, coverage and mutants), the
partition's flow through placement with the floorplan check, the SPEF stitcher's bad case, and
`signoff run --early` on the placed partition and on the top's synthesized netlist.

`make signoff` rebuilds every level to GDS, runs `signoff run` on `dsi_bus` (while the top is built) and
then on `upa_core`, builds the hand-off views with their checks and the integration trial, and runs the
project's own checks: flat timing across the hierarchy, the boundary paths of the partition views against
flat timing, the equivalence proof of the event merger, scan shift through every chain, the four-state
reset check, the echo-latency proof, the TM2.bR spacing check, the floorplan checks, the spare check, the
geometric connectivity of the nets that sign-off's extraction splits (`check-wire-pieces-*`) and the rule report,
each with its bad case. `NUM_CORES` sets the flow's threads and `SIGNOFF_CORES` the sign-off's;
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. From a clean checkout, with 8 flow threads and 7 sign-off
threads, release 1.0 took 80 minutes on this machine and 148 minutes on another machine of this kind,
release 1.1 94 and 107 minutes here, and release 1.2 119 minutes from an empty build folder (at 546b4c1
and again at bbdc864), beside a CI dry run for part of the time, and the build of 4002e77 on main 154
minutes, beside a CI dry run and other simulations, so expect 80 to 160 minutes. The SDC's 1.5 ns
transition limit covers every net, clock nets included, and sign-off's electrical check measures it at every corner and mode; the SDC
sets no separate clock-path limit (`-clock_path`), and sign-off's clock check holds clock pins to 150 ps
at the typical corner.

Every stage that synthesizes, places or routes runs at **eight threads** (`FLOW_THREADS` in
flow/Makefile.flow), whatever `NUM_CORES` says, since placement and routing differ between thread counts
and a metal revision needs the released base rebuilt exactly. For the same reason neither placement nor
the clock tree stage calls `optimize_mirroring`, which once flipped one flop differently between two
builds of the same flow. `make manifest` writes the base manifests
in signoff/manifest from the final databases, and `make check-manifest` compares a rebuilt base with them.

The metal revision of release 1.3 (eco/, scripts/Makefile.eco) is outside `make signoff` and CI. It was
made on the base that signoff/manifest describes, and at commit 0245fce `make signoff` runs it: the
manifest check, the patches in eco/ on a copy of the sources, the mapping onto spare cells, the
revision's sign-off, the hand-off of the revised top and the own checks on it. On main the same steps are
`make signoff-metal-revision`, after `make signoff`, but the base has been laid out again from changed
partition RTL, so its manifest check stops them.

`make handoff` builds the views that chip integration receives into `build/handoff` (GDS with the
partitions and fill, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode, rule
report); `make check-views integration-trial` checks them (doc/integration.rst).

Flow stages, each rerun only when the content of its inputs changes:

    make synth-dsi_bus floorplan-dsi_bus pdn-dsi_bus place-dsi_bus cts-dsi_bus grt-dsi_bus trunks-dsi_bus \
         route-dsi_bus eco-dsi_bus final-dsi_bus views-dsi_bus rules-dsi_bus
    make final-upa_core rules-upa_core

`make pictures` makes the layout pictures in doc/images from the flow's own.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model |
| tb/ | top-level testbench |
| flow/ | technology set-up, synthesis configuration, OpenROAD stages, constraints by mode |
| signoff/ | sign-off configuration, locked limits and open items |
| designs/ | design descriptions for sign-off |
| doc/ | plan, interface, integration notes, design review |
| runs/ | run table and records |
| scripts/ | the project's own checks |
| tests/ | cases for the project's own checks |
