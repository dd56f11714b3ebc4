Release 1.1
===========

Release 1.1 is commit e660897. We cloned the repository at 722f3c0 into an empty folder with an empty
build folder and built the partition with::

    make final-dsi_bus views-dsi_bus rules-dsi_bus NUM_CORES=8

The clone was then moved to 87d8573, whose later commits changed no flow input, and we ran::

    make signoff NUM_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record

It found every partition stage up to date by its inputs' content and gave SIGNOFF PASS at both levels,
with every own check passing but flat timing: ``scan_in[9]`` missed hold by 0.064 ns at the fast corner
(the first section below). The hold ECO stage of e660897 mends it. The clone was moved to e660897 and
``make signoff`` was run again in the same build folder. Its stage digests reran the partition from its
trunk stage on, because the trunk script, which the route stage also reads, had changed, and the top from
its floorplan on, because its settings gained the ECO's list. They ran at the same thread counts as
before, and every figure that both runs report came out the same. Every figure below comes from this second run
unless it says otherwise. The first ``make signoff`` ran from 02:49 to 04:23
UTC (94 minutes, the partition's flow having taken 14 minutes before it). Its own checks after flat timing
were still running when the second run started at 04:16, in the same build folder, so no result of the
first run after its flat-timing step is used here. The second ran from 04:16 to 06:03 UTC (107 minutes),
with both ``--release`` runs and a CI dry run of ``.ci/run`` (5 threads) beside it for most of that time.

Flat timing miss and the hold ECO
---------------------------------

::

    FAIL flat_timing (with parasitics): hold WNS -0.064 ns in func at fast; hold WNS -0.064 ns in shift at fast

    Startpoint: scan_in[9] (input port clocked by clk)
    Endpoint: u_event_merger.gen_receiver[2].gen_entry[3].stored[52]$_DFF_P_
       1.107   input external delay (from u_bus3/u_filter.g_coef[5].shadow_word[1], the register
               nearest the mean clk arrival over all registers)
       1.292   data arrival time (input4454, sg13g2_buf_1, straight to SCD)
       1.436   capture clock behind 13 delay buffers and the entry's clock gate
      -0.064   slack (VIOLATED)

The SDC counts the port budgets from the register nearest the mean ``clk`` arrival. The top's flow and
sign-off see only the top's registers; flat timing also counts the partitions' registers, which arrive
earlier at the fast corner, so flat input hold is tighter by about 0.1 ns (runs/flat-timing.rst). This
input reaches a register at the far end of the top's tree, so it had no margin left. It was the only
violating endpoint.

Since the top's flow can not see the flat reference, we mended the port on the routed layout. A new
stage between route and final (``eco-LEVEL``, ``flow/scripts/eco_hold.tcl``) puts the delay cell that the
level's settings name in front of the loads of each listed input's port buffer (diodes stay on the
port's wire), legalizes it with every other cell locked, routes only the changed nets and runs the trunk
repair pass of the route stage again. At the top it lists ``scan_in[9]`` with ``sg13g2_dlygate4sd3_1``.
On the first run's routed top the stage took 171 s, the router left no violation, the trunk repair found
nothing to do, and flat timing with the flow's parasitics then read +0.039 ns of hold at the fast corner.
The stage writes the routed layout unchanged at a level with no list.

Verdicts
--------

Results of the second ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run`` on ``dsi_bus``
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run`` on ``upa_core``
     - SIGNOFF PASS, 30 checks passed (levels: the partition's report says PASS)
   * - hand-off views, view checks (379 model figures per corner, none optimistic), integration trial and
       their seven bad cases
     - pass
   * - flat timing, boundary paths, merger equivalence, scan shift (both levels), four-state reset, echo
       latency, TM2.bR, floorplan checks, each with its bad case
     - pass
   * - rule report, ``dsi_bus`` and ``upa_core``
     - pass, every rule
   * - ``make signoff``
     - exit status 0

::

    SIGNOFF PASS dsi_bus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS upa_core: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS flat_timing (with parasitics): setup func slow 0.142, hold func slow 0.206, setup func fast 3.595,
         hold func fast 0.040, setup shift slow 7.338, hold shift slow 0.206, setup shift fast 8.939,
         hold shift fast 0.040 ns
    PASS boundary_paths (tolerance 0.030 ns): worst view less flat out setup slow +0.007, out hold slow
         +0.028, in setup slow +0.017, in hold slow +0.007, out setup fast +0.005, out hold fast +0.008,
         in setup fast +0.006, in hold fast +0.008 ns
    PASS merger_equivalence: the ports agree in every cycle after reset (write_data while write_valid),
         proved by k-induction at 4 steps (2 cycles) in 427 s, 2 covers reached
    ok   379 model figures at slow: worst optimism 0.000 ns, worst pessimism 0.000 ns, within 0.005 ns
         optimism and 0.020 ns pessimism
    ok   integration trial of upa_core: abstract, chip straps, routing and budgets at slow, typ and fast

The worst flat hold is now a partition-to-top path (``u_bus1/u_link.up_data[22]`` to
``u_event_merger.link_message[85]``), and ``scan_in[9]`` passes behind its delay cell. The first
``make signoff`` had passed every step but flat timing, with the same sign-off figures at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsi_bus``
     - ``upa_core``
   * - setup slack, slow (ns)
     - +0.336 (1.0: +0.358)
     - +0.142 (1.0: +0.477)
   * - hold slack, fast (ns)
     - +0.103 (1.0: +0.086)
     - +0.043 (1.0: +0.046)
   * - router violations, DRC, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - electrical
     - 0 pins over
     - 0 pins over (worst slew 2.203 of 2.507 ns)
   * - static IR drop
     - 0.055%
     - 0.18%
   * - cells, buffers and ties aside (sign-off)
     - 16,436
     - 11,905 (77,649 over all levels)
   * - placed cell area (um2)
     - 436,302
     - 432,368
   * - coverage, lines / branches
     - 100% / 98.9%
     - 99.7% / 98.4%
   * - mutants, all / control
     - 86.7% / 90%
     - 96.7% / 85%
   * - power (mW, sign-off's corner)
     - 20.98
     - 101.00
   * - trunk, route and ECO stages (s, 8 threads, second run)
     - 93, 350, 0
     - 249, 849, 179

The top's worst setup path is new: ``u_spi_bridge.word_first`` to ``u_command_router.queue_count[2]``, with
two weak drivers on long nets (``sg13g2_nor3_1`` at 61 fF with 1.20 ns of slew, ``sg13g2_nand2_1`` at
152 fF with 1.41 ns). Release 1.0 had +0.477 ns on another path. The top's placement inputs did not
change (the partition's placement views are the same), so the difference comes from the clock tree stage
on, where the clock cells now keep out of the strap columns and the top times the partition by the new
views; the path was not analysed further.

Rule report excerpt
-------------------

::

    dsi_bus  ok   clock_trunk 0 (334 nets above the leaves judged, 50814 um of their wire, 41 um of it below
             Metal4; 1248 pin access pieces, the farthest 3.83 um from its pin; 618 leaf nets not judged)
    dsi_bus  ok   reserved    0 (13581 shapes on Metal5 checked against 557 reserved tracks every 1.68 um)
    dsi_bus  ok   padding     0 (4702 cells of 23 padded masters checked, 9200 neighbour gaps)
    upa_core ok   clock_trunk 0 (585 nets above the leaves judged, 87815 um of their wire, 117 um of it below
             Metal4; 1801 pin access pieces, the farthest 8.38 um from its pin; 644 leaf nets not judged)
    upa_core ok   reserved    0 (71020 shapes on Metal5 checked against 3062 reserved tracks every 1.68 um,
             wire by owner of the tracks: upa_core 1596423 um, each partition 287189 um)
    upa_core ok   padding     0 (5034 cells of 23 padded masters checked, 9962 neighbour gaps)

Trunk stages of this build (second run)::

    dsi_bus  stack pass: 18 violations, 67 s; access pass (9 nets): 0 violations, 17 s
             repair pass after the route (8 nets): 0 violations, 64 s
    upa_core stack pass: 52 violations, 209 s; access pass (26 nets): 0 violations, 29 s
             repair pass after the route (19 nets): 0 violations, 77 s; after the ECO (19 nets): 0, 81 s
    every pass: clock nets with a lower-layer piece that is not pin access: 0

Release runs
------------

Both levels passed, so ``signoff run --release`` ran at each level on the same build, each with its own
output folder and 7 threads: the partition's beside the top's sign-off, the top's beside the hand-off and
own checks.

::

    SIGNOFF PASS dsi_bus: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS upa_core: 31 passed; not applicable: frozen, rebuilt, faults

Not run or not checked
----------------------

- The run time range in the README (80 to 150 minutes) rests on release 1.0 here and on another machine of
  this kind; this run's time is given above.
- The top's new worst setup path was not analysed.
- The integration-trial figures in doc/integration.rst come from the release 1.0 layout with the new
  models; this build's trial passed, and its figures were not copied there.
- No run of ``make signoff`` went from an empty build folder to the end at one commit: the partition's
  flow was started at 722f3c0, and the two ``make signoff`` runs at 87d8573 and e660897 continued in the
  same folder, as described above.
