Whole sign-off runs
===================

Each level's whole sign-off run (``signoff run signoff/LEVEL.toml --record``) covers every mode (func,
shift and capture) at the slow, typical and fast corners. Its figures go to ``runs/signoff.csv``. This
record gives the verdict lines of each run, the diagnosis and the fix that followed, newest round
first.

Tenth round: make signoff of 3c5b4f4
------------------------------------

One ``make signoff`` of 3c5b4f4 in the working checkout, on 15 cores with ``THREADS`` at 8. Against
c979d5d the engine's hold padding also pads the ends that its own session of both corners reads
short, at a margin of 6 ps where it was 3 ps (b89cbf3), and the bench's ``uniform`` run probes each
build with every key once in random order besides the workload's mix, and the fixed first build
also in build order (ef22804, 8eccf89). The build step laid out both engines again from the
floorplan; it found the partitions' layouts of the ninth round, whose inputs no commit since has
changed, up to date and took them. The engines' layouts up to the routed repair repeat those of
c979d5d, so their placement, trees, pins and routing figures are the same.

The four figures that the layout of c979d5d had lost against that of 54afaa5:

.. list-table:: Against the make signoff of c979d5d (ps)
   :header-rows: 1

   * - figure
     - c979d5d
     - 3c5b4f4
   * - A0 hold in the layout flow's finishing session, fast corner
     - -0.28
     - +6.12
   * - B0 flat hold across the levels, fast corner
     - -3.33
     - -1.56
   * - B0 insertion delay, slow corner
     - 657.2
     - 657.2
   * - B0 tree to the slices' pins, slow corner
     - 294.8 to 315.4
     - 294.8 to 315.4

A0's flat hold at the fast corner rose from -13.33 to -6.93 ps, and B0's flow session reads +5.17 ps
of hold and +2.28 ps of setup (+3.40 and +2.09 ps before). The hold padding put in 72 buffers at
A0 (40 before) and 37 buffers and 10 swaps to a higher threshold voltage at B0, where 9 ends stayed
up to 0.99 ps under the 6 ps margin because no buffer fitted their setup. B0's insertion and tree
are unchanged; the trials of the record Clock tree, section Trials on the build of c979d5d, did not
improve them, and their rows stay pending.

The slice and the dispatch passed every check again (``SIGNOFF PASS``, 28 and 27 checks). The
engine:

.. code-block:: text

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 10.995 % (at most 2), 77 mV at u_slice_0 (55.302, 639.36)
            fail drop/VSS: 7.695 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    OPEN  goals        6 of 7 items passed
            fail bench_probe_tuples_per_cycle: 4.863 (at least 7)
    SIGNOFF OPEN engine (not signed off): 27 passed; open: ir, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

It meets setup by +1.43 ps at the slow corner, as in the ninth round, and hold by +6.31 ps at the
fast corner (+3.12 ps before; ``s_axil_aresetn`` into ``counter_reset_n`` in the test modes, +7.37
ps in func mode) and +15.96 ps at the typical corner, in every mode. The goal's figure is the
``uniform`` run's build-order stream of the fixed build (4.863 tuples a cycle; 5.900 in random order
and 6.281 with the workload's mix on that build). The mutant check caught 28 of 30 (20 of 20 in
control logic), coverage is 99.84% of lines and 99.79% of branches, and the gate-level runs passed
from every start (877 s). The bench took 36.9 s of simulation (``rtl_simulation_s``) with the
dispatch's run beside it, and 26.0 s in B0's run, which had the machine to itself.

Revision B0's run:

.. code-block:: text

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 11.151 % (at most 2), 78.1 mV at u_slice_1 (163.302, 639.36)
            fail drop/VSS: 7.6979 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    OPEN  goals
            fail bench_probe_tuples_per_cycle: 4.863 (at least 7)
    SIGNOFF OPEN engine_b0 (not signed off): 27 passed; open: ir, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

B0 meets setup by +2.19 ps and hold by +4.65 ps at the fast corner (``m_axis_tready`` into north lane
6's ``skid_valid[0]``; +3.10 ps before) and +17.16 ps at the typical corner, in every mode. Its
mutant check caught 28 of 30 and 20 of 20, and its gate-level runs passed (734 s). ``make
mesh-drop`` read 0.98% and 1.86% for A0 and 1.52% and 1.89% for B0, as before.

The project's measurements report as open, each under its pending row: the insertion delay (A0 654.3
ps, B0 657.2 ps), the split of the insertion (the engines' trees up to 311.1 and 315.4 ps to a
slice's pin, the partitions' trees up to 390.8 ps), flat hold at the fast corner on the north lanes
(A0 -6.93 ps, B0 -1.56 ps) and A0's placed slack (-46.87 ps). ``check-route`` passed A0's routed
hold and noted that ``engine_routed_hold_fast`` had nothing left to list, and the row is gone.

The steps (``build/signoff/steps.log``): the build laid out both engines (1,387 s); A0's
measurements with the two gate-level power runs, then B0's; the slice's run 2,051 s and the
dispatch's 4,360 s beside them; the engine's run 2,370 s and B0's 1,583 s, one after the other; 2 h
41 min in all, with the machine's memory at most 43.0 GB. Every step exited 0.

Ninth round: make signoff of c979d5d
------------------------------------

One ``make signoff`` of c979d5d in the working checkout, with an empty build folder, on 15 cores with
``THREADS`` at 8. Against e9969aa the register file holds its ready and valid outputs, ``irq`` and
``command_valid`` low with its reset synchronizer's output (697f75a, 630ea96), so the engine was
synthesized and laid out again, A0 and B0; the partitions' RTL and flow are unchanged, and their
layouts came out with the same figures as before. The bench has the ``uniform`` run, whose lowest
probe rate is now the throughput figure, and a reset of both domains with AXI4-Lite responses
waiting at the end of ``resets``.

Before this run, the first placement of the new netlist timed a path from ``s_axil_aresetn`` to five
AXI4-Lite outputs (-8.97 ps at placement): the mask was taken after the reset synchronizer's test-mode
bypass, and synthesis had mapped that mux with a consensus term. The mask now takes the
synchronizer's flop alone (630ea96), and the placed layout times no such path.

The slice and the dispatch passed every check (``SIGNOFF PASS``, 28 and 27 checks) with the figures
of the eighth round: the slice +17.27 ps of setup and +9.56 ps of hold, the dispatch +5.00 and
+17.29 ps, mutants 27 of 30 at each, and drops of 0.45% and 0.34%. The engine:

.. code-block:: text

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 10.995 % (at most 2), 77 mV at u_slice_0 (55.302, 639.36)
            fail drop/VSS: 7.695 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    OPEN  goals        6 of 7 items passed
            fail bench_probe_tuples_per_cycle: 6.281 (at least 7)
    SIGNOFF OPEN engine (not signed off): 27 passed; open: ir, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

It meets setup by +1.43 ps (func, SS, ``s_axis_tvalid`` into the east stage's ``last_taken``) and
hold by +3.12 ps at the fast corner (``m_axis_tready`` into north lane 5's ``skid_read[0]``) and
+15.08 ps at the typical corner, in every mode. The mutant check caught 28 of 30 (and 20 of 20 in
control logic), coverage is 99.84% of lines and 99.79% of branches (the counter's saturation alone
unreached), and the gate-level runs passed all twelve runs, ``uniform`` included, from every start
(697 s). The flow's finishing session, which holds both corners, had read +6.56 ps of setup and
-0.28 ps of hold on the same end; the one-corner hold sessions before it had padded every end they
found under 3 ps.

Revision B0's run read its layout of the same build:

.. code-block:: text

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 11.151 % (at most 2), 78.1 mV at u_slice_1 (163.302, 639.36)
            fail drop/VSS: 7.6979 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    OPEN  goals
            fail bench_probe_tuples_per_cycle: 6.281 (at least 7)
    SIGNOFF OPEN engine_b0 (not signed off): 27 passed; open: ir, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

B0 meets setup by +2.00 ps (``m_axis_tready`` into north lane 5's ``skid_write[0]``) and hold by
+3.10 ps at the fast corner (+16.00 ps at the typical), in every mode; the flow's sessions had read
+2.09 and +3.40 ps. Its mutant check caught 28 of 30 and 20 of 20. ``make mesh-drop`` read 0.98%
and 1.86% for A0 and 1.52% and 1.89% for B0, as before, since the partitions' power is unchanged.

The project's measurements report as open, each under its pending row: the insertion delay (A0 654.3
ps, B0 657.2 ps, both at slice 1's bitmap macro clock pin, against 645 ps), the split of the
insertion (the engines' trees up to 311.1 and 315.4 ps to a slice's pin, the partitions' trees up to
390.8 ps), flat hold at the fast corner on the north lanes (A0 -13.33 ps, B0 -3.33 ps), A0's routed
hold in the flow's session of both corners (-0.28 ps) and the placed figures (A0 placed slack -46.87
ps, placed flat setup -54.46 ps and hold -3.43 ps). B0's insertion met 645 ps in the earlier rounds
(638.3 ps) and misses it on this netlist's tree. ``check-route`` and B0's ``check-clocks`` failed in
the run, before their rows (``engine_routed_hold_fast``, ``engine_b0_insertion``,
``engine_b0_top_tree``) were written, and passed as open when run again on the same databases.

The steps (``build/signoff/steps.log``): the build found every level built (5 s); A0's measurements
with the two gate-level power runs, then B0's; the slice's run 1,740 s and the dispatch's 3,693 s
beside them; the engine's run 2,435 s and B0's 1,954 s, one after the other; 2 h 34 min in all, with
the machine's memory at most 41.5 GB. The command exited 2 for the two measurements named above.

Eighth round: make signoff of e9969aa
-------------------------------------

One ``make signoff`` in a clean clone of e9969aa, on 15 cores with ``THREADS`` at 8 and ``make -j
2``, after the sign-off command had been installed anew on the machine (it still reports version
1.6d). Between 54afaa5 and e9969aa only records and the flow guide changed, so the run repeats the
seventh round on the same layouts, to try the drop analysis's ``tool:`` rows again and to trace the
flat hold miss.

Every layout repeated exactly: the same cell counts, the same flow slack at every level (A0 +5.25
and +2.06 ps, B0 +1.63 and +3.59 ps) and the same measurements (A0 insertion 669.4 ps, B0 638.3 ps,
flat hold at the fast corner -14.33 and -2.68 ps, gated flops, SLVT share and idle power as in the
seventh round). The slice and the dispatch passed every check again (``SIGNOFF PASS``, 28 and 27
checks) with the same figures. The engine:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 2615 s
            fail drop/VDD: 10.995 % (at most 2), 77 mV at u_slice_0 (55.302, 639.36)
            fail drop/VSS: 7.6947 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    SIGNOFF OPEN engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

Its slack figures are the seventh round's (+4.54 ps of setup, +3.14 ps of hold at the fast corner,
+14.28 ps at the typical, in every mode). The drop analysis gave the same figure at the same node as
before, each slice's whole power (176.6 mW from its own run) drawn at its centre, so its rows stay
``tool:`` rows.

The flat hold miss, traced on this run's reports: on the worst end (north lane 3's
``skid_read[0]``), the flat run counts ``m_axis_tready`` from a reference clock arrival of 386.20 ps
at the fast corner, where the engine's sign-off timing counts it from 401.0 ps, at
``u_result_packer.g_queue[4].u_queue.entries[7][40]``, the engine's own register nearest the mean
of the engine's own registers. Both capture the end at 465.5 ps, and the flat data path reads 2.7 ps
shorter (78.2 against 80.9 ps), so the flat run reads -14.33 ps where the sign-off reads +3.1 ps.
The flat run takes the mean over the registers of every level, and the partitions' registers pull it
14.8 ps earlier. Which of the two sets of registers the port budgets count from is not settled by
this trace, and no layout change followed; the pending row says so.

Revision B0's run read its layout of the same build:

.. code-block:: text

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 11.15 % (at most 2), 78.1 mV at u_slice_1 (163.302, 639.36)
            fail drop/VSS: 7.6966 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    SIGNOFF OPEN engine_b0 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

B0 meets setup by +1.79 ps and hold by +3.78 ps at the fast corner, as in the seventh round.
``make mesh-drop`` read 0.98% and 1.86% for A0 and 1.52% and 1.89% for B0 again. Every step exited
0. The steps took longer on the machine than in the seventh round for the same work (build 1,468
s, the slice's run 2,497 s, the dispatch's 5,753 s, the engine's 4,140 s, B0's 4,721 s), and the
whole command took 4 h 28 min; the cause of the slower steps was not looked into.

Seventh round: make signoff of 54afaa5
--------------------------------------

One ``make signoff`` in a clean clone of 54afaa5, on 15 cores with ``THREADS`` at 8 and ``make -j
2``. Against the sixth round, the constraints stop clk at the divider's clock gate in the test modes,
and the engines' routed repair, hold padding and finishing stage read their parasitics before the
constraints, with the hold sessions of one corner timing the gated registers in shift mode and running
in OpenROAD's timer (record Layout timing against sign-off timing, sections The clock mux in the test
modes and Reading order and gated clocks). The partitions' layouts are the sixth round's.

The slice and the dispatch passed every check again (``SIGNOFF PASS``, 28 and 27 checks), with the
sixth round's figures: the slice +17.27 ps of setup, +9.56 ps of hold and a drop of 0.45%, the
dispatch +5.00 ps, +17.29 ps and 0.34%. The engine:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 1425 s
            fail drop/VDD: 10.995 % (at most 2), 77 mV at u_slice_0 (55.302, 639.36)
            fail drop/VSS: 7.6947 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    PASS  drc          3 of 3 items passed, 2185 s
    PASS  slack        63 of 63 items passed, 819 s
    PASS  clocks       18 of 18 items passed, 1872 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
    faults, record

Setup is met by +4.54 ps and hold by +3.14 ps at the fast corner and +14.28 ps at the typical
corner, in every mode; the typical-corner miss of the test modes (-11.26 ps) is gone with the clock
mux's line. The flow's sessions had read +5.24 ps of setup after the routed repair and +3.13 ps of
hold on the final database. The drop analysis read 11.00% with the command of version 1.6d, tried
again, the same figure for the same model of a hardened block, so its rows stay ``tool:`` rows, and
the engine's one open check is that one.

Revision B0's run read its layout of the same build:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 1136 s
            fail drop/VDD: 11.15 % (at most 2), 78.1 mV at u_slice_1 (163.302, 639.36)
            fail drop/VSS: 7.6966 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    PASS  drc          3 of 3 items passed, 1689 s
    PASS  slack        63 of 63 items passed, 281 s
    PASS  clocks       18 of 18 items passed, 1322 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN engine_b0 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

B0 meets setup by +1.79 ps and hold by +3.78 ps at the fast corner and +13.16 ps at the typical
corner, in every mode. The flow's sessions had read +1.63 ps and +3.78 ps. ``make mesh-drop`` read
0.98% (VDD) and 1.86% (VSS) for A0 and 1.52% and 1.89% for B0 from these runs' power.

The command took 2 h 18 min, rebuild included, and every step exited 0 (flow guide, section Whole
sign-off). The project's measurements report as open, each under its pending row: A0's insertion
(669.4 ps at a result packer flop against 645 ps; B0 638.3 ps), the split of the insertion (top tree
up to 330.1 ps, partitions' trees up to 390.8 ps), and flat hold at the fast corner on the north lanes
(A0 -14.33 ps, B0 -2.68 ps).
Sixth round: make signoff of b29e35d
------------------------------------

One ``make signoff`` in a clean clone of b29e35d, on 15 cores with ``THREADS`` at 8 and ``make -j
2``, built every level and revision to GDS, ran the project's measurements for A0 and B0 beside the
partitions' runs, then the engine's and B0's runs. The flow now extracts every routed layout as the
sign-off run does and pads the hold ends that sessions of one corner find (record Layout timing
against sign-off timing); the partitions' layouts are those of the flow before that round's trial of
their root gates.

The slice and the dispatch passed every check (``SIGNOFF PASS``, 28 and 27 checks): the slice with
+17.27 ps of setup and +9.56 ps of hold, a drop of 0.45%, the dispatch with +5.00 and +17.29 ps and
0.34%. The engine:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 1624 s
            fail drop/VDD: 10.995 % (at most 2), 77 mV at u_slice_0 (55.302, 639.36)
            fail drop/VSS: 7.6947 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    PASS  drc          3 of 3 items passed, 2278 s
    FAIL  slack        61 of 66 items passed, 799 s
            fail hold/shift/TT: -0.011255 ns (at least 0), m_axis_tready to
            u_result_packer.u_north_stage.g_lane[5].u_lane.skid_valid[2]$_DFFE_PP_/D; 69 of 33200 endpoints miss
            fail hold/capture/TT: the same
            fail pending/hold/func/FF, shift/FF, capture/FF: nothing fails under the pending row: remove the row
    PASS  clocks       18 of 18 items passed, 1867 s
    PASS  levels       2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL engine (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen,
    antenna, rebuilt, faults, record

Setup is met by +19.85 ps and hold at the fast corner by +2.04 ps in every mode, where the run of
7961049 missed it by 6.36 ps; the pending rows of those misses are removed. At the typical corner the
test modes miss hold by 11.26 ps on the same north-lane ends. There the run counts the port delays
from ``u_axil_regs.s_axil_rdata[5]``, whose clock passes the clock mux (an ``OA222``) and the register
file's gate and reaches it at 432.1 ps early, while the flow's session of that corner and mode counts
from north lane 6's ``data[53]`` (447.1 ps) and read +3.59 ps on the worst end; the mean arrival is
489.74 ps in both, so the two pick different registers near it. The drop analysis read 11.00% with the
command of version 1.6d, the same figure as before for the same model of a hardened block, so its
rows stay ``tool:`` rows.

Revision B0's run read its layout of the same build:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 1415 s
            fail drop/VDD: 11.151 % (at most 2), 78.1 mV at u_slice_1 (163.302, 639.36)
            fail drop/VSS: 7.6966 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)
    PASS  drc          3 of 3 items passed, 2109 s
    FAIL  slack        63 of 69 items passed, 372 s
            fail pending/hold/func/FF, func/TT, shift/FF, shift/TT, capture/FF, capture/TT: nothing fails
            under the pending row: remove the row
    PASS  clocks       18 of 18 items passed, 1551 s
    PASS  levels       2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF FAIL engine_b0 (not signed off): 27 passed; failed: slack; open: ir; not applicable:
    frozen, antenna, rebuilt, faults, record

B0 meets setup (+6.41 ps) and hold (+3.69 ps at the fast corner, +13.98 ps at the typical) in every
mode, where its run of 9f8fcf6 missed hold by 17.34 ps; its slack fails only on the six pending rows
of those misses, now removed. With them gone, its one open check is the drop in the command's model
of a hardened block. ``make mesh-drop`` read 0.98% (VDD) and 1.86% (VSS) for A0 and 1.52% and 1.89%
for B0 from these runs' power.

The command took 2 h 21 min, rebuild included (flow guide, section Whole sign-off). Besides the two
engines' runs, it reports failures of the measurements ``check-clocks`` (A0's insertion, 666.4 ps at
slice 1's bitmap memory against 645 ps) and B0's ``flat-timing`` (hold -2.44 ps at the fast corner
on the north lanes), both listed in ``signoff/pending`` with their causes.

Revision B0, build of 9f8fcf6, stopped
--------------------------------------

B0's whole run read the layout of the build of 9f8fcf6 in the main checkout's build folder, with the
partitions' passing runs of the make signoff of 7961049 copied under ``build/signoff`` (their GDS are
byte-equal), on 6 cores. It was killed by the kernel after 52 minutes, when the machine's memory ran
out: a second ``make signoff`` had been started by mistake beside it (``make -n`` runs a recipe line
that calls make, and the signoff rule's schedule is one such line), and its slice and dispatch runs
took the memory. The checks that had reported by then:

.. code-block:: text

    PASS  equiv, bench, coverage, gatesim, mutants, rtl, lvs, macros, power, routing, electrical,
          parasitics, corners, clocks, sdc, constrained, exceptions, design, size, structure, grid,
          crossings, placement, lock
    FAIL  slack        57 of 63 items passed, 846 s
            fail hold/func/FF: -0.01734 ns (at least 0), m_axis_tready to
            u_result_packer.u_north_stage.g_lane[2].u_lane.skid_valid[3]$_DFFE_PP_/D; 38 of 33200 endpoints miss
            fail hold/func/TT: -0.002523 ns, same path, 1 endpoint (and the same in shift and capture)
    FAIL  ir           0 of 2 items passed, 1452 s
            fail drop/VDD: 11.15 % (at most 2), 78.1 mV at u_slice_1 (163.302, 639.36)
            fail drop/VSS: 7.6969 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)

The deck, the checks of levels and goals and the record had not reported, so B0 has no verdict. Its
misses are A0's: hold on the ``m_axis_tready`` paths, here worse because the flow itself left them at
-6.11 ps, and the drop at the partitions' centre nodes. ``make mesh-drop MESH_LEVEL=engine_b0``, with
the power of A0's run (same netlists and workload), gives 10.63 mV (1.52%) on VDD and 13.20 mV
(1.89%) on VSS. B0's mutants left two survivors of the kinds listed in Testbench, section Mutants that
no run catches.

Fifth round: make signoff of 7961049
------------------------------------

``make signoff`` ran once in a clean clone of 7961049, with an empty build folder, on this machine's
15 cores and 47 GB. It rebuilt every level, ran the slice's and the dispatch's whole runs side by
side with the project's measurements, then the engine's run, each with ``--record``. The engine of
this commit has the wider M8 and M9 mesh (1c4cf09), is fed at the bump pitch (714abbf) and has the
new clock tree (e8b434d). Its step log (``build/signoff/steps.log``):

.. code-block:: text

    build: exit 0, 416 s, peak 3.2 GB in the step, 4.8 GB on the machine
    power-activity: exit 0, 827 s, peak 6.8 GB in the step, 42.9 GB on the machine
    signoff-slice: exit 0, 1508 s, peak 9.6 GB in the step, 43.0 GB on the machine
    signoff-dispatch: exit 0, 3126 s, peak 34.8 GB in the step, 43.0 GB on the machine
    signoff-engine: exit 1, 1968 s, peak 33.5 GB in the step, 34.1 GB on the machine

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL engine (not signed off): 24 passed; failed: ir, drc, slack, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The whole command took 1 hour 32 minutes. Every measurement passed; only the clock tree's split of
300 ps a side stays open (Status in the README). The engine's failures, by check:

.. code-block:: text

    drc     pending/rule/M6.W.2: nothing fails under the pending row engine:drc:rule/M6.W.2: remove the row
            (and the same for M6.W.3 and V6.S.1-2-3)
    levels  pending/hje_slice: nothing fails under the pending row engine:levels:hje_slice: remove the row
            (and the same for hje_dispatch)
    goals   pending/die_height_um/min: nothing fails under the pending row: remove the row
    slack   hold/func/FF: -0.006359 ns, m_axis_tready to u_result_packer.u_north_stage.g_lane[5].u_lane.skid_valid[3]$_DFFE_PP_/D;
            16 of 33200 endpoints miss, by 0.03806 ns in all (shift and capture -0.006431 ns)
    ir      drop/VDD: 10.996 % (at most 2), 77 mV at u_slice_0 (55.302, 639.36)
            drop/VSS: 7.6944 % (at most 2), 53.9 mV at u_slice_2 (55.11, 133.925)

The deck found no marker in a judged rule, the check of levels found both partitions' passing runs
and the die is the frozen 249.156 x 775.44 um, so the three checks that failed the third round now
fail only on their stale pending rows, which are removed. The 80 nm V6 cut pitch with at most six
rows, the taller north strip and the schedule of ``make signoff`` each mended their check.

The hold misses are the 16 north-lane registers behind ``m_axis_tready``, which the layout flow reads
at +3.32 ps. The flow's constraints count the port delays from one reference register chosen with
both corners loaded, while the sign-off timing counts them from the mean clock arrival at each corner
(420.5 ps at the fast corner), and the north lanes are reached through chains of lightly loaded
balancing buffers. Revision B0's layout misses the same paths in the flow itself (-6.11 ps). This is
the next fix, at the flow's timing of these port paths and at the north lanes' clock branch.

The drop figures are those of single nodes. The voltage report lists each partition instance as one
M1 node at its centre, which draws the partition's whole power (176.6 mW for a slice, 100.2 mW for the
dispatch, from their own runs) at that point; the engine's own cells read at most 18.2 mV (2.6%),
next to slice 0's node. A partition takes its current over its M5 straps, so the figure is that of
the command's model of a hardened block, not of the grid; it stands in ``signoff/pending`` under a
``tool:`` reason. ``make mesh-drop`` stands in for it: it solves the M8 and M9 mesh of each net, with
each partition's power from its run spread over the mesh nodes above its outline, the engine's own
38.1 mW over the rest, and the bump feed points of ``signoff/engine_bumps.toml``:

.. code-block:: text

    PASS mesh_drop_VDD: 6.90 mV (0.99%) at (52.76, 752.60), 559 fed nodes, 1206.8 mA, limit 2.0%
    PASS mesh_drop_VSS: 13.03 mV (1.86%) at (4.16, 127.28), 473 fed nodes, 1206.8 mA, limit 2.0%

The mesh drop leaves out the via stacks and the engine's M5 straps and rails below M8, so it is a
lower bound of the engine's share; the VSS figure leaves 0.14 points of the 2% for them. Its worst
node is at the west edge, 46 um from the nearest VSS bump column of the assumed bump grid.

The engine's other figures: setup +12.66 ps (func, SS), clock slew 31.6 ps, port skew 14.8 ps against
35.7, mutants 28 of 30 (93.3%) and 20 of 20 in control logic, coverage 99.84% of lines and 99.79% of
branches, power 844.8 mW in the workload with the partitions' own figures. The slice and the dispatch
repeat the fourth round's figures.

Two earlier attempts of the same command ended without verdicts. In the first, the measurements'
names were quoted away, so each measurement ran ``make`` with no target and re-synthesized every
level at another thread count (2dbb0c5 and d18839c mend it). The second ran out of disk while the
partitions' runs were writing, beside four other build folders, which were then removed.

Fourth round: build of fcf110d, partitions only
-----------------------------------------------

These runs read the partitions of the build of fcf110d (runs table), whose slice and dispatch repeat
those of the release build of 12ea662, and wrote their reports under ``build/signoff/LEVEL``, where
the engine's check of levels looks for them. The dispatch ran on 7 cores beside the engine's layout
and the project's measurements, in 60 minutes, and the slice on 14 cores alone, in 9 minutes:

.. code-block:: text

    SIGNOFF PASS dispatch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their figures equal the third round's (dispatch setup +5.00 ps and hold +17.29 ps, slice +17.27 and
+9.56 ps), so ``--record`` left ``runs/signoff.csv`` unchanged. The engine of that build, with the
north strip at 17.28 um, the grid's V6 cuts at an 80 nm pitch in arrays of at most six rows and the
routed setup repair, has not had a whole run: the session ended before one fitted. Its three failing
checks of the third round stay pending until one judges the new layout. By the via definitions in its
DEF, its M6 pads are 54 by 432 nm and its V6 cuts 48 nm apart, inside M6.W.2, M6.W.3 and V6.S.1-2-3,
and its die is 775.44 um tall; no sign-off run has read them yet.

Third round: release build of 12ea662
-------------------------------------

These runs read the layouts of the release build of 12ea662 (runs table) in that build's clone: the
slice on 12 cores, the dispatch on 6 beside the project's measurements and a local CI run, and the
engine on 8, started while the dispatch's run was in its last timing audit. Each wrote its report to
a folder outside the build folder. The router lays no M1 of its own in these
layouts (record Closing the first whole sign-off runs, section The router on M1). Each run wrote its
figures to ``runs/signoff.csv`` with ``--record``, and the table holds them.

Slice
~~~~~

The slice passed every check, in 23 minutes:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  clocks       15 of 15 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 1283 s
    PASS  ir           2 of 2 items passed, 1368 s
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst slack is +17.27 ps of setup (func, SS, ``in_slot[22]`` into the input register) and +9.56
ps of hold (FF, in every mode). The static drop is 0.45% (3.15 mV) against the partition's 1%, and
clock slew peaks at 50.24 ps against 60. The bench caught 26 of 30 mutants (86.7%, at least 85%) and
20 of 20 in control logic; the four survivors are of the kinds listed in Testbench, section Mutants
that no run catches (a wider window bound at ``issue_window_mask``, candidate 6's window bit read
from offset 4, a clock gate's test enable inverted and ``bank_enable`` stuck at 1). The local CI run
of 45a9bbf, on the same RTL and bench, drew the same mutants, proved the first survivor equivalent,
drew another in its place and caught it, for 27 of 30; the whole run, beside other jobs, counted it
as a survivor. Coverage is 100% of lines and branches. Power in the workload is 176.6 mW, 147.5 mW
of it the memories' figures (an estimate). The deck ran on 48 of the die's 240 windows and found no
marker in a judged rule; M1 holds no routed wire (``wire_length_M1_um`` 0).

Dispatch
~~~~~~~~

The dispatch passed every check, in 2 hours 42 minutes; its last 69 minutes went to the timing
audits behind the exception, clock and constraint checks, after every other check had reported:

.. code-block:: text

    PASS  slack        45 of 45 items passed, 3442 s
    PASS  ir           2 of 2 items passed, 4124 s
    PASS  gatesim      24 of 24 items passed, 4653 s
    PASS  drc          3 of 3 items passed, 5322 s
    PASS  mutants      2 of 2 items passed, 5579 s
    PASS  clocks       15 of 15 items passed, 9694 s
    SIGNOFF PASS dispatch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its worst slack is +5.00 ps of setup (func, SS, ``in_data[493]`` into the input register) and +17.29
ps of hold (FF). The static drop is 0.34% (2.36 mV) against the partition's 1%, and clock slew peaks
at 31.03 ps against 60. The bench caught 27 of 30 mutants (90%) and 18 of 20 in control logic; the
survivors, a clock gate's enable held open (``hash_enable``, twice), the sign term of a salt digit
stuck at 0 in two hash lanes and ``route_valid`` stuck at 1, are of the kinds listed in Testbench,
section Mutants that no run catches. Coverage is 100% of lines and branches, and power in the
workload 100.2 mW. The deck ran on 78 of the die's 390 windows and found no marker in a judged rule,
and M1 holds no routed wire.

Engine
~~~~~~

The engine's run started beside the last timing audit of the dispatch's run, to fit the session, and
took 1 hour 31 minutes on 8 cores. It passed 26 checks, slack, clocks, drop, LVS, equivalence and
the gate-level runs among them, and failed three:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1853 s
    PASS  ir           2 of 2 items passed, 2733 s
    PASS  clocks       18 of 18 items passed, 3496 s
    PASS  mutants      2 of 2 items passed, 4279 s
    FAIL  drc          3 of 6 items passed, 5425 s
            fail rule/M6.W.2: 1834 of 'Max. vertical width of M6 : 640nm' at (51.06, 446.96) in hje_engine, ...
            fail rule/M6.W.3: 42 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (67.32, 514.04) in hje_engine, ...
            fail rule/V6.S.1-2-3: 111635 of 'Min. spacing between V6 : 45nm' at (56.62, 452.89) in hje_engine, ...
    FAIL  levels       0 of 2 items passed, 0 s
            fail hje_slice: no run of its own has judged this GDS; see 'signoff help levels'
            fail hje_dispatch: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_height_um/min: 773.28 (at least 775.44)
    SIGNOFF FAIL engine (not signed off): 26 passed; failed: drc, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its worst slack is +2.43 ps of setup (func, SS, ``m_axis_tready`` into a north lane's skid register,
the path that flat timing misses by 1.57 ps) and +0.91 ps of hold (FF). The reset synchronizers'
bounded releases pass (+39.22 ps at the slow corner). The static drop is 0.69% (4.83 mV) against the
engine's 2%, and clock slew peaks at 44.06 ps. The bench caught 28 of 30 mutants (93.3%) and 20 of
20 in control logic; the survivors, the top bit of a dense clear walk's counter inverted and a scan
output gate's ``test_mode`` stuck at 1, are of the kinds listed in Testbench, section Mutants that
no run catches. Coverage is 99.84% of lines and 99.79% of branches.

The deck's three failing rules are all on M6 and V6, which only the engine uses among the levels:
the grid's stacked connections from the partitions' and the engine's M5 straps up to the M8 mesh
take pdngen's default V6 arrays (10,638 arrays of 24 by 2 cuts at a 66 nm pitch, with 0.12 by 1.6 um
M6 pads), closer than V6.S.1-2-3 allows, and the M6 width markers are those pads, 0.12 um wide and
1.572 um (1,775 of 1,834), 0.978 or 0.648 um tall, against the 640 nm that M6.W.2 allows (the deck's
list of violations). The check of levels looks for the partitions' own passing runs under
``build/signoff``, where ``make signoff`` writes them; these runs were written to other folders, and
the slice's GDS was merged again after its run, with the same content and a new time stamp. The goal
on the die's height holds the engine to the outline fixed at RTL freeze, 775.44 um, while the plan,
which stacks the partitions' frozen outlines on the 2.16 um grid, gives 773.28 um, one grid step
less. None of these is mended yet; each stands in ``signoff/pending`` with its figure. The run also
wrote the engine's row of ``runs/signoff.csv``.

After the engine's run, the dispatch's report was copied under ``build/signoff/dispatch`` in the
same clone, and the slice was run whole once more with ``--out build/signoff/slice`` on 14 cores,
without ``--record``: SIGNOFF PASS slice, 29 passed, in 10 minutes, its record check finding the 17
figures of the row that the first run wrote. ``signoff run signoff/engine.toml --only levels`` then
passed 2 of 2 items. That is no sign-off, and the engine's levels items stay pending until a whole
run of the engine finds the partitions' runs in place; the drc and goals misses need changes to the
layout.


Second round: release build of cc643d6
--------------------------------------

These runs read the layouts of the release build of cc643d6 (runs table), the slice's and the
engine's from that build's clone and the dispatch's from a build of the same commit whose DEF is
byte-equal to it, on four cores each. The record Closing the first whole sign-off runs gives the
changes between the rounds.

Slice
~~~~~

The slice passed every check, in 55 minutes beside the dispatch's run. The run's row in
``runs/signoff.csv`` was written in the build's clone, which was lost with the machine before it was
copied, so the table holds the next round's row instead:

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst slack is +18.26 ps of setup (func, SS) and +9.46 ps of hold (FF), in every mode. The
static drop is 0.45% (3.14 mV) against the partition's 1%, with the straps at 2.7 um, where the first
round read 0.97% and the layout of 09bf64a's flow 1.25%. Clock slew peaks at 48.95 ps against 60.
The bench caught 90% of the mutants and 100% of those in control logic, and covered every line and
branch. Power in the workload is 176.5 mW, 147.5 mW of it the memories' figures (an estimate). The
deck ran on 48 of the die's 240 windows, and 25,783 markers lie in the rules that stock blocks break
too.

Dispatch
~~~~~~~~

The dispatch's run, on four cores in the working tree beside the slice's, passed every check that
had reported when the machine was shut down, the slack (45 of 45 items), drop, routing, LVS,
equivalence, bench, coverage, power, electrical and gate-level checks among them, and failed the
deck on one marker: rule V0.M1.AUX.3 at (64.84, 4.46), where the router had laid M1 beside a cell's
V0 cut. The mutant, clock, constraint and exception checks had not reported, and the run wrote no
row. The record Closing the first whole sign-off runs, section The router on M1, gives the cause and
the fix (12ea662).

Engine
~~~~~~

The engine's run had passed its lock, size, placement, structure and design checks when the machine
was shut down, and it gave no verdict.

First round
-----------

First round: slice
~~~~~~~~~~~~~~~~~~

The first whole run of the slice read the layout that the flow of 1355c74, the first merge of the
clock tree and routing stages, built on eight threads. Its RTL differs from the frozen RTL only in the
simulation-only guard of the assertions. It took 41 minutes:

.. code-block:: text

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        54 of 54 items passed
    PASS  routing      5 of 5 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: hje_overflow_table.sv:87:
            Assertion failed in hje_tb.dut.u_overflow_table.g_queue[0].queue_bound
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (71.90, 142.43) in hje_slice, (66.39, 10.12) in hje_slice
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL slice (not signed off): 25 passed; failed: gatesim, drc

The slice met setup and hold in every mode and corner, with 14.67 ps of setup and 10.38 ps of hold
to spare, and its static drop was 0.97% against the 1% that the partition's share of the limit
allows. Its power in the workload was 175.9 mW, 147.5 mW of it the macros' figures.

The gate-level runs start from random and all-ones states. The overflow table's credit bound, an
assertion in the engine's RTL around the slice under test, fired at time 0, before any reset: its
reset is a pipelined copy that starts arbitrary, so the assertion judged a state that no reset had
set. Each assertion now waits for its module's first reset (77ff949, 62ef350), in simulation only.
The two DRC markers are vias on M1 that the router placed and no stock block has. They stand open;
no ECO has been written for them yet.

First round: dispatch
~~~~~~~~~~~~~~~~~~~~~

The whole run of the dispatch, on the layout of a30df38 at four cores, was stopped after 13 minutes
because the machine's memory ran out with the CI run beside it. Until then:

.. code-block:: text

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_salt[0]
    PASS  placement    4 of 4 items passed
    PASS  equiv        5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed

Bit 0 of the salt is always taken as 1, so the port's bit 0 is never read. It is now allowed in the
dispatch's configuration with that reason (1ce813f). The rest of the dispatch's checks have not run
whole; the slack and electrical checks ran on the layout work's earlier routed dispatch
(Clock trees, routing and GDS).

First round: engine
~~~~~~~~~~~~~~~~~~~

The whole run of the engine read the layout of the CI run of ed7046d, copied into the build folder,
with the configuration and RTL of 62ef350, on six cores. The verdict lines up to the point at which
this record was written, 31 minutes in:

.. code-block:: text

    FAIL  structure    4 of 6 items passed
            fail constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  crossings    4 of 6 items passed
            fail unlisted/func: 40 crossings with no [[crossing]] entry: scan_in[23] (asynchronous) to
            u_slice_3.scan_in[5] (clk)
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 52 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        57 of 72 items passed
            fail recovery/func/SS: -0.023721 ns, rst_n to u_divider_reset.stage_2$_DFF_PP0_/RESETN
            fail removal/func/SS: -0.11323 ns, rst_n to u_core_reset.stage_1$_DFF_PN0_/RESETN
    PASS  bench        15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 4 cells differ between the GDS and the database: u_slice_2 (hje_slice) is
            not at its place in the GDS, u_slice_3 (hje_slice) is not at its place in the GDS, ...
    PASS  macros       15 of 15 items passed

The register file's two low address bits and its OKAY responses are by design: every register is a
word at a word-aligned address, and the interface guide gives OKAY for every access. Both are now
allowed with their reasons (a1dc301). The scan inputs became asynchronous in the crossing check once
the constraints cut their setup outside shift mode; they are now listed as a crossing of test mode
(the commit after a1dc301). The 52 scan outputs leave their gates with no port buffer, since the
clock tree stage buffers only ports that switch in func mode; that is not mended yet. Every slack
miss is the recovery or removal of a reset synchronizer, at every corner, as in the flow's own
reports. The two mirrored slices stand elsewhere in the merged GDS than in the database, so the GDS
merge misplaces blocks in MX and LVS could not trace the connections; the cause has not been found.
The checks after ``macros`` had not reported when this was written.
