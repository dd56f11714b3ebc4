First metal revision
====================

The revision adds ``ERROR_IRQ_MASK`` at 0x007 and sets ``ID`` to 0x44534D32 (interface specification,
section Metal revision). It is made on the base's spare cells alone, in the level folder
``build/upa_core_eco``.

Patched copy and bench
----------------------

``make eco-sources`` copies rtl/, model/, tb/ and the design file into the revision's folder and applies
eco/rtl.patch, eco/model.patch and eco/bench.patch with no fuzz. The patched bench adds ``test=irq_mask``:
software written for the base (``CTRL`` with ones in every unused bit) still gets its error interrupt,
then the new ``ID``, the mask's reset value and read-back, each flag raised alone by a real cause (queue
overruns for bits 0 to 3, a bad packet, a full FIFO, a receiver overflow) against each mask bit, flags
0 to 4 together under four masks, and a reset after a write. The spi run gained one line that writes the
mask back to 0 after it writes ones to every top address.

Function checks on the patched copy (``signoff run signoff/upa_core_eco.toml --only
lock,design,bench,coverage,mutants -j 4``)::

    PASS  bench        12 of 12 items passed, 617 s
    PASS  coverage     3 of 3 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 1626 s

Coverage was 99.69% of lines and 98.38% of branches; mutants 29 of 30 over all modules (one set aside)
and 17 of 20 in control logic (five proved equivalent). No mutant of the draw fell in the new code, so 74
mutants of it were made by hand in a scratch copy (decode, write data, stuck flop bits, lost reset,
masking term, read-back, ``ID`` bits): ``test=irq_mask`` caught all 74. The base's bench still passes on
the base (11 of 11 items).

Logic patch
-----------

No tool computes a functional patch, so ``scripts/eco_patch.py`` does. It pairs registers by name between
the base's final netlist and the patched synthesis, finds the registers whose next state differs by a
Yosys equivalence run, and for each one takes the cheapest of three forms (the patched logic walked back
to nets the base has, the base's D with set and clear terms, or the base's D switched by a multiplexer).
ABC maps the result onto the spare kinds only. The patched base is then proved equal to the patched
synthesis (``equiv_make``, ``equiv_simple``, ``equiv_induct``) before patch.json is written. Its bad case
leaves out the ``host_irq`` rewire and fails with two unproven points.

On the fourth base build::

    patched base against patched synthesis: 4709 points compared, 0 unproven
    PASS eco_patch: 7 flops and 38 gates, every register and output proven

Changed registers: the seven ``error_irq_mask`` flops (new), ``host_irq`` and ``top_record_value[6:0]``
(bits 0 and 1 carry the ``ID`` change as well as the read-back). Gates: 13 mux2 (seven hold multiplexers,
six read-back switches), 7 nor2, 5 nand2, 4 inv, 3 a21oi, 3 o21ai, 2 and2 and 1 a22oi; the longest chain
is five gates, and the multiplexers alone need four clusters.

Layout step
-----------

``make final-upa_core_eco`` runs flow/eco.sh after the manifest check. It copies the base's final database
to ``start.odb`` (the frozen start), maps each patch cell onto the nearest free spare of its kind, and
routes only the changed nets with the reserved-track obstructions in place. The detailed router rewrites
every wire that is not fixed, so the held nets' wires are detached around each route round and put back
after it, their guides cleared and restored, and each round runs in a session of its own. A spare whose
open output lies under a held wire changes places with the nearest free spare of its kind.

Trial on the fourth base build with the real patch (45 cells, 8 rewires), 7 minutes at 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Nets changed by the patch, nets rerouted
     - 105, 105 (no held net's wires changed, by checksum and against the base's DEF)
   * - Router violations by round
     - 11, 2, 0
   * - Antenna violations
     - 0 (one net with a jumper, one spare diode used)
   * - Placement
     - unchanged (every instance's master, place and orientation)
   * - Rule report
     - clean
   * - Spares used
     - 7 flops and 38 gates in clusters 0, 1, 3, 33, 39, 51 to 55, and 9 ``buf_4`` (6 repeaters, 3 fanout
       buffers)
   * - Longest new net
     - ``eco_g15_x``, 357 um half-perimeter, 443 um routed
   * - Worst transition, fanout
     - 1.177 ns at ``spare_33_mux0/A1``; no net over 8
   * - Setup (slow), hold (fast)
     - -0.589 ns (TNS -0.680; the base +0.541), +0.177 ns on the revision's paths

The setup miss runs through the base net ``net4510``, which gained loads, and a ``nor4_1`` (1.36 ns), then
two spare gates (0.79 ns). The logic step picks base nets by function, not by drive or distance, and the
layout step can only add a spare repeater where a free ``buf_4`` lies within 50 um of a weak net's pins.
Review row H5 asks for the recipe or spread to change, for every cluster, where a revision does not fit.
This is the first of the three attempts that the sign-off rules allow before the item stays open.

Second trial: on the fifth base build
-------------------------------------

``make final-upa_core_eco`` at 91dbede, eight threads, on the base of the committed manifests. The
manifest check passed at both levels (55,713 and 65,523 instances), the logic step gave the same 7 flops
and 38 gates (4709 points proved), and the layout step took 526 s::

    nets_changed_by_patch 108
    nets_rerouted 108
    held_nets_rerouted 0
    placement_kept yes
    route_rounds 6
    router_violations 0
    antenna_violations_all 0
    longest_eco_net_um 1668.0 net4520
    eco_slow_max_slack_ns -1.036 u_command_router.top_record_value[1]$_DFFE_PN0P_/D
    eco_fast_min_slack_ns 0.184 u_command_router.interrupt_enable[1]$_DFFE_PN0P_/SCD
    eco_worst_transition_ns 1.104 _09860_/A1

Spares used: 7 flops and 38 gates (13 mux2, 7 nor2, 5 nand2, 4 inv, 3 a21oi, 3 o21ai, 2 and2, 1 a22oi),
9 ``buf_4`` (repeaters and fanout buffers) and one diode, in clusters 0, 1, 3, 30, 33, 34, 39, 51 to 55
and 63; 15 spares changed places with a free one of their kind because a held wire covered an open output.

The revision's sign-off configuration (all groups but coverage, mutants, faults and record), to
``build/upa_core_eco/levels/upa_core``; DRC had not ended when this was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - frozen (base layers, pins, pin order, outline, ports, clock tree; layers TopVia1 to TopMetal2)
     - PASS, 10 of 10
   * - equiv (against the patched synthesis)
     - PASS, 6 of 6
   * - bench (patched)
     - PASS, 12 of 12 (coverage and mutants passed in the copy's function run above)
   * - gatesim (patched bench on the revised netlist), rtl (revised netlist against the patched RTL)
     - PASS, 16 of 16; PASS, 6 of 6
   * - structure, crossings, antenna, grid, power, ir, electrical, corners, clocks, sdc, constrained,
       exceptions, macros, placement
     - PASS
   * - routing
     - FAIL: the same two shorts, on Metal3
   * - slack
     - FAIL: setup -1.036 ns, ``u_spi_bridge.word_data[7]`` to ``u_command_router.top_record_value[1]``, 6
       endpoints, -2.226 ns in all
   * - lvs
     - FAIL: two shorts, ``net4539`` with ``delaynet_44_clk`` and ``_07015_`` with
       ``clknet_5_27_2_clk_regs``; and the partition's GDS had no passing run of its own
   * - parasitics
     - FAIL: three spare tie nets, as in the base

The shorts were first put down to the layout step taking held wires off while the router runs; the third
trial below found the cause: the copies of the held wires that the router sees left out the router's
patches. Both shorts join a
rerouted net to a clock net. The setup miss is worse than in the first trial (-0.589 ns): the word-data
bus nets that the patch taps were already long, and a tap far from the clusters beside the command router
adds its wire to the whole net.

Three items stay open for the next attempts: hold the other nets in a way that the router sees (special
nets, or the router's own obstructions on their shapes), let the logic step prefer nets near the clusters
and with strong drivers, and sign the partition off on its own so that the top's LVS takes its GDS.

Own checks on the revision's folder: scan shift passes (12 chains, 19,950 flops, through
``build/upa_core_eco/6_final.odb``), the four-state reset check passes on the patched RTL (with the new
``ID`` as its expected value), and the TopMetal2 check passes. Flat timing reads the revision's sign-off
netlist and parasitics and fails as sign-off does: setup -1.036 ns, hold +0.048 ns.

Not run on the revision: the strict antenna deck, the boundary check and the hand-off.

Third trial: held patches, and setup in four attempts
-----------------------------------------------------

On the same fifth base build, at commits d7e6f53 and its working states before it, ``make
final-upa_core_eco`` at eight threads.

Shorts. Both shorts of the second trial lie on a patch of a held clock net: Metal3 metal that the router
added beside a via stack for the minimum area (a RECT record of the wire, 0.58 by 0.2 um, at
1172.64, 1128.12 um on ``delaynet_44_clk``). The layout step copies each held wire into special wires
through OpenROAD's path iterator, which does not return patches, so the router saw the via stack but not
the patch and drew ``net4539`` through it. OpenROAD's Tcl interface gives no access to these records, so
the layout step now writes a DEF before each round, lists its patches (flow/scripts/def_patches.py:
31,560 on the top) and makes each an obstruction until the round ends. With it, sign-off's routing check
on the revision passes (7 of 7 items; a ``--only routing,frozen`` run on the fourth attempt's database),
and frozen still passes, 10 of 10.

Setup. Each attempt below is one layout of the whole patch; slack is the flow's, at the slow corner, on
paths through a net that the patch changed (it equalled sign-off's in the second trial).

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Patch
     - Worst setup, TNS
     - Cause found
   * - 1 (second trial above)
     - the logic step as first written
     - 7 flops, 38 gates
     - -1.036 ns, -2.226 ns
     - read-back bits 0 and 1 pass the base's D through an ``a21oi`` and an ``o21ai`` placed 130 and 160 um
       from their register
   * - 2
     - the base's D through one kept ``mux2_2`` only; its select and value built from the rest; the
       mapping weighs the distance to a rewired register four times
     - 7 flops, 47 gates
     - -1.889 ns, -11.038 ns
     - the select now covers the ``ID`` bits too and taps nets deep in the base's read multiplexer
       (``_13662_``, 10.67 ns), five spare stages after it
   * - 3
     - as 2, and no tap on a base logic net that arrives after 8.695 ns in the base (one period after the
       clock edge; flow/scripts/eco_arrivals.tcl gives the arrivals)
     - 7 flops, 48 gates
     - -1.509 ns, -6.268 ns
     - the earlier taps need a five-gate select, which lands in four clusters (33, 41, 53, 54) 100 to 300
       um apart: 0.5 to 1.1 ns a stage
   * - 4
     - the logic of attempt 1, the mapping of attempt 2, the held patches
     - 7 flops, 38 gates
     - -0.864 ns, -1.726 ns
     - read-back bit 1 still passes the base's D through two gates (``spare_33_a21oi0`` 0.49 ns,
       ``spare_54_o21ai0`` 0.45 ns); bit 5's one ``mux2`` costs 0.37 ns (-0.447 ns); two base paths
       through a tapped net, from ``u_spi_bridge.word_first``, end at -0.150 ns

Fourth attempt, the flow's record: 45 patch cells and 8 rewires (13 mux2, 7 nor2, 5 nand2, 4 inv, 3
a21oi, 3 o21ai, 2 and2, 1 a22oi, 7 flops), 9 ``buf_4`` repeaters and fanout buffers, one diode, 11 spare
swaps, 106 nets rerouted and none of them held, placement kept, 4 route rounds (506 s of detailed
routing), no router violation and no antenna violation, longest revision net 1670.9 um (``net4520``),
worst transition 1.290 ns, hold +0.191 ns at the fast corner.

What limits setup: the read-back of the new register joins the base's read multiplexer, whose data
arrives at its registers with 0.1 to 0.3 ns to spare, because its address decode runs from the SPI
bridge's word register across the band (4 to 5 ns of the base's own logic and wire). Any patch stage
after the base's D costs 0.35 to 0.5 ns, and any select built from earlier nets needs more stages than
the clusters beside the command router hold within 100 um: one cluster lies within 40 um of the read
registers, and the next three 88 to 150 um away. Closing it needs more spare logic beside the host-visible
registers (a base change, so a new base build and manifest), not another mapping; the timing options of
attempts 2 and 3 stay in the logic step (``--final-mux``, ``--latest``) and are off.

Own checks on the fourth attempt's folder: the rule report is clean (clock trunks, reserved tracks,
padding), scan shift passes (12 chains, 19,950 flops), the TopMetal2 check and the four-state reset
check pass. Not run in this trial: the revision's full sign-off, flat timing, the boundary check, the
hand-off.

Fifth attempt: on the base that rebuilds exactly
------------------------------------------------

The base of commit f48d6d9 (no optimize_mirroring; two clean builds identical, runs/spare-cells.rst),
``make final-upa_core_eco`` at eight threads in the first of the two builds, with the logic and layout of
the fourth attempt. The logic step gave the same 7 flops and 38 gates (proved). The layout step's record:
4 ``buf_4`` repeaters, no diode, 10 spare swaps, 98 nets rerouted and none of them held, placement kept,
2 route rounds, longest revision net 1257.5 um (``net5473``), worst transition 1.150 ns, setup -0.822 ns
at ``u_command_router.top_record_value[1]`` (TNS -1.607 ns), hold +0.183 ns. Sign-off, ``--only
routing,frozen,equiv``: frozen passes (10 of 10), equivalence with the patched synthesis passes; routing fails on two Metal2 shorts, ``net4500`` and
``_06917_`` with the tie net ``spare_53_low``, all three of them rerouted nets. The router ended its last
round with these two violations, and the layout step stopped because no spare stood beside them and no
net broke the antenna ratio; its record says ``router_violations 2``. A round that leaves router violations
should route again or fail, which the layout step does not do yet. Setup stays where the fourth attempt left it: the cause is the base's read
multiplexer and the spare logic beside it, not the base build.
