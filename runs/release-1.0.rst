Release 1.0
===========

Release 1.0 is commit cc7838f. We cloned the repository at f19bcd2 into an empty folder with an empty
build folder and ran::

    make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record

Before the partition's flow had finished, the clone was moved to cc7838f, which changes only
signoff/pending (the rows for antennas, top slews, levels and flat timing came off, since a row under
which nothing fails must go). No flow or check input differs between the two commits. The run took
4,800 s on this machine, with a CI dry run of ``.ci/run`` beside it on 4 threads for part of the time.
Both levels were rebuilt from RTL to GDS; the top took its tree and routing from the routed partition's
views.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run`` on ``dsi_bus``
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run`` on ``upa_core``
     - SIGNOFF PASS, 30 checks passed (levels: the partition's report says PASS)
   * - hand-off views, view checks, integration trial and their six bad cases
     - pass
   * - flat timing, scan shift (both levels), four-state reset, echo latency, TM2.bR, floorplan checks,
       each with its bad case
     - pass
   * - rule report, ``dsi_bus`` and ``upa_core``
     - FAIL on the clock-trunk rule (21 and 13 nets); reserved tracks and padding clean
   * - ``make signoff``
     - exit status 2, from the two rule reports alone

::

    SIGNOFF PASS dsi_bus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS upa_core: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS flat_timing (with parasitics): setup func slow 0.375, hold func slow 0.203, setup func fast 3.649,
         hold func fast 0.005, setup shift slow 7.461, hold shift slow 0.203, setup shift fast 8.971,
         hold shift fast 0.005 ns
    PASS scan_shift upa_core: 12 chains, 18774 flops, each shifted out after exactly its length
    PASS x_check: 22 control outputs never X over 6212 cycles after reset (300 idle, then 14 SPI words)
    PASS echo_latency: events leave up_data exactly 8 cycles after their closing slot, proved by k-induction
    PASS tm2_spacing: 2 GDS, 0 TopMetal2 shapes, 0 TM2.bR violations
    ok   integration trial of upa_core: abstract, chip straps, routing and budgets at slow, typ and fast

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsi_bus``
     - ``upa_core``
   * - setup slack, slow (ns)
     - +0.358
     - +0.477
   * - hold slack, fast (ns)
     - +0.086
     - +0.046
   * - antenna nets
     - 0
     - 0
   * - electrical
     - 0 pins over
     - 0 pins over (worst slew 2.253 of 2.507 ns)
   * - static IR drop
     - 0.055%
     - 0.18%
   * - cells, buffers and ties aside (sign-off)
     - 16,436
     - 11,905
   * - placed cell area (um2)
     - 436,329
     - 433,569 (band 29.1%)
   * - coverage, lines / branches
     - 100% / 98.9%
     - 99.7% / 98.4%
   * - mutants, all / control
     - 86.7% / 90%
     - 96.7% / 85%
   * - power (mW, sign-off's corner)
     - 20.98
     - 100.97
   * - route stage (s, 8 threads)
     - 366
     - 598

Rule report excerpt
-------------------

::

    dsi_bus  FAIL clock_trunk 21 (334 nets above the leaves judged, 50836 um of their wire, 1698 um of it
             below Metal4; 1220 pin access pieces, the farthest 9.63 um from its pin; 618 leaf nets not judged)
    dsi_bus  ok   reserved    0 (13322 shapes on Metal5 checked against 557 reserved tracks every 1.68 um)
    dsi_bus  ok   padding     0 (4702 cells of 23 padded masters checked, 9200 neighbour gaps)
    upa_core FAIL clock_trunk 13 (585 nets above the leaves judged, 87624 um of their wire, 2220 um of it
             below Metal4; 1785 pin access pieces, the farthest 8.38 um from its pin; 644 leaf nets not judged)
    upa_core ok   reserved    0 (70288 shapes on Metal5 checked against 3062 reserved tracks every 1.68 um,
             wire by owner of the tracks: upa_core 1585491 um, each partition 284679 um)
    upa_core ok   padding     0 (5034 cells of 23 padded masters checked, 9968 neighbour gaps)
           clknet_1_0_0_clk_regs: Metal1/Metal2/Metal3 from (1821.45 1183.84) to (1848.62 1184.12), 1 pins
           clknet_leaf_2_clk: Metal1/Metal2/Metal3 from (1532.49 1085.97) to (1533.74 1098.03), 2 pins

Release runs
------------

Both levels passed, so ``signoff run --release`` ran at each level on the same build, each with its own
output folder and 7 threads, after ``make signoff``:

::

    SIGNOFF PASS dsi_bus: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS upa_core: 31 passed; not applicable: frozen, rebuilt, faults

The release runs also compared the figures in runs/signoff.csv that ``--record`` had written (record: 15
of 15 and 16 of 16 items passed).

What failed or went unchecked
-----------------------------

- The clock-trunk rule, which stays in signoff/pending with these figures.
- Flat hold at the fast corner has 0.005 ns left on the input port ``scan_in[9]`` (next worst +0.046 ns,
  inside the top), because flat timing counts the partitions' registers into the mean clock arrival that
  port budgets count from, which the top's sign-off does not.
- The stricter antenna deck was not run on the top's GDS.
- The hand-off's Liberty model carries no OCV derate on its setup and hold arcs.
