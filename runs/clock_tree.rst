Clock trees of the release build of 6893d9d
===========================================

The engine's clock enters at the ``clk`` pin on the south edge (80.4, 0 um). A root buffer beside
it drives a trunk of ``BUFx12`` buffers on M6 and M7 up through the channels to the partitions'
clock pins and to the branches of the engine's own units, each of which passes its unit's gate. In
each partition the tree starts at its clock pin, reaches the root gate, then the gate of a sub-bank
(slice) or of the crossbar, hash lanes or pipeline (dispatch), and below that the leaves. All tree
buffers are SLVT and the gates RVT.

The layouts are those of commit 6893d9d, built to GDS at every level by its ``make signoff`` run on
8 threads. They were copied and measured in a clone of 31e8c1c with ``MEASURE_STAGE=final``:
``make flat-inputs check-clocks clock-stages power-activity check-power clock-power``. The slow
corner's figures include the constraints' 5% late derate, as the clock check applies it. The
``make signoff`` run itself measured nothing, because each of its measurement steps ran ``make``
without its target and so synthesized the engine again after its layout.

Figures
-------

``make check-clocks`` gives the same figures as on the build of fcf110d:

.. list-table:: Clock tree at the slow corner (ps)
   :header-rows: 1

   * - item
     - limit
     - measured
   * - insertion, at the overflow table's memory
     - 645
     - 687.5
   * - insertion through the divider
     - 765
     - 688.0
   * - top tree to the slices' pins
     - 300
     - 306.4 to 324.2
   * - top tree to the dispatch's pin
     - 300
     - 261.5
   * - inside a slice
     - 300
     - 337.1 to 339.1
   * - inside the dispatch
     - 300
     - 388.7
   * - skew inside a partition
     - 60
     - 33.4 (slice), 22.1 (dispatch)
   * - skew across levels
     - 120
     - 75.3

Latest paths
------------

``make clock-stages`` traces the latest register of each group. Each row below is a stage with the
slew and arrival at its input, its cell delay, the wire delay to the next stage's input, and the
fanout and routed length of the net that it drives, by layer, from the database of the level that
holds the net. A partition's pin has a row of its own for the part of the net inside it, and the
wire delay in the row above it covers the whole net.

.. list-table:: Latest register of each group (ps)
   :header-rows: 1

   * - group
     - register
     - arrival
   * - engine's memory, latest of all
     - ``u_overflow_table.u_memory.u_macro/clk``
     - 687.5
   * - engine's flops
     - ``u_result_packer.g_port[2].data[21]$_DFF_P_/CLK``
     - 672.0
   * - slices
     - ``u_slice_1/g_bank[0].u_sub_bank.u_bitmap.u_even.u_macro/rclk``
     - 663.4
   * - dispatch
     - ``u_dispatch/g_bank[1].u_queue.entries[898]$_DFFE_PP_/CLK``
     - 650.2
   * - divided clock
     - ``u_axil_regs.s_axil_rdata[20]$_DFFE_PP_/CLK``
     - 688.0

The latest path of all, to the overflow table's memory:

.. csv-table::
   :header: "stage", "cell", "slew in (ps)", "cell (ps)", "wire (ps)", "arrival (ps)", "fanout", "routed wire (um)"
   :widths: 34, 10, 7, 7, 7, 8, 6, 21

   "clk", "port", "19.2", , "5.6", "0.0", "1", "11.5 (M5 2.2, M6 9.3)"
   "clkbuf_0_clk", "BUFx12", "19.3", "26.4", "13.3", "5.6", "1", "129.9 (M6 33.0, M7 96.8)"
   "clkbuf_1_0_0_clk", "BUFx12", "46.5", "33.6", "21.7", "45.3", "1", "146.9 (M6 2.1, M7 144.8)"
   "clkbuf_2_0_0_clk", "BUFx12", "72.3", "36.3", "12.7", "100.7", "1", "113.9 (M6 38.7, M7 75.1)"
   "clkbuf_3_0_0_clk", "BUFx12", "46.5", "37.4", "17.0", "149.6", "3", "230.7 (M6 52.3, M7 178.0)"
   "clkbuf_4_0_0_clk", "BUFx12", "66.0", "35.4", "8.9", "204.1", "1", "78.8 (M6 2.5, M7 76.1)"
   "clkbuf_5_0__f_clk", "BUFx12", "35.9", "32.7", "7.4", "248.3", "4", "114.8 (M5 2.4, M6 91.7, M7 20.5)"
   "clkbuf_6_0_0_clk", "BUFx12", "36.7", "26.4", "0.0", "288.4", "1", "0.1"
   "clkbuf_7_0_0_clk", "BUFx12", "12.5", "20.9", "0.4", "314.8", "1", "6.1 (M4 4.9, M5 1.2)"
   "clkbuf_8_0_0_clk", "BUFx12", "11.2", "23.2", "4.0", "336.1", "1", "52.1 (M6 1.0, M7 51.1)"
   "clkbuf_9_0_0_clk", "BUFx12", "20.4", "25.5", "3.3", "363.3", "1", "44.8 (M6 5.7, M7 38.9)"
   "clkbuf_10_0_0_clk", "BUFx12", "18.9", "24.5", "2.5", "392.1", "2", "26.0 (M4 1.7, M5 24.1)"
   "clkbuf_11_0_0_clk", "BUFx12", "16.5", "23.5", "1.6", "419.1", "1", "19.8 (M4 0.8, M5 6.1, M7 12.6)"
   "clkbuf_12_0__f_clk", "BUFx12", "14.6", "23.0", "1.5", "444.2", "1", "20.7 (M4 0.6, M5 2.6, M6 1.1, M7 16.4)"
   "clkbuf_leaf_9_clk", "BUFx12", "14.5", "31.2", "11.5", "468.7", "3", "211.3 (M5 3.6, M6 17.7, M7 189.8)"
   "u_overflow_table.u_clock_gate.u_icg", "ICGx2", "57.1", "35.9", "0.2", "511.4", "1", "1.8 (M2 1.1, M3 0.7)"
   "clkbuf_0__017882_", "BUFx12", "17.6", "30.0", "3.7", "547.5", "7", "90.6 (M5 1.2, M6 23.5, M7 65.5)"
   "clkbuf_3_3__f__017882_", "BUFx12", "31.0", "33.0", "8.6", "581.2", "10", "81.8 (M4 1.2, M5 9.8, M6 32.5, M7 38.0)"
   "clkbuf_leaf_46__017882_", "BUFx24", "39.1", "34.3", "30.4", "622.8", "32", "91.2 (M2 1.3, M3 2.7, M4 17.8, M5 11.7, M6 4.0, M7 53.6)"
   "u_overflow_table.u_memory.u_macro/clk", "fakeram_256x128", "73.8", , , "687.5", , 

The slice's path leaves this trunk at ``clkbuf_5_0__f_clk``, whose wire to ``clkbuf_leaf_2_clk``
takes 8.7 ps:

.. csv-table::
   :header: "stage", "cell", "slew in (ps)", "cell (ps)", "wire (ps)", "arrival (ps)", "fanout", "routed wire (um)"
   :widths: 34, 10, 7, 7, 7, 8, 6, 21

   "clkbuf_leaf_2_clk", "BUFx12", "38.9", "30.0", "4.6", "289.7", "1", "31.5 (M6 17.2, M7 14.3)"
   "u_slice_1/clk", "hje_slice", , , , , "1", "20.2 (M4 14.5, M5 5.7)"
   "u_slice_1/clkbuf_0_clk", "BUFx12", "22.8", "26.4", "8.1", "324.2", "1", "70.0 (M4 19.3, M5 50.5)"
   "u_slice_1/clkbuf_leaf_0_clk", "BUFx12", "30.8", "26.1", "0.2", "358.8", "2", "1.1 (M2 0.5, M3 0.6)"
   "u_slice_1/u_root_gate.u_icg", "ICGx2", "13.5", "24.6", "0.1", "385.1", "1", "0.7 (M2 0.5)"
   "u_slice_1/clkbuf_0__09490_", "BUFx12", "14.9", "26.5", "5.1", "409.9", "2", "81.4 (M4 46.2, M5 34.9)"
   "u_slice_1/g_bank[0].u_gate.u_icg", "ICGx2", "27.3", "29.0", "0.1", "441.5", "1", "0.7 (M2 0.6)"
   "u_slice_1/clkbuf_0__09488_", "BUFx12", "15.7", "26.6", "4.7", "470.6", "2", "87.2 (M4 4.2, M5 82.9)"
   "u_slice_1/clkbuf_2_1_0__09488_", "BUFx12", "25.4", "28.2", "10.9", "501.9", "3", "98.6 (M4 40.2, M5 58.3)"
   "u_slice_1/clkbuf_3_2_0__09488_", "BUFx12", "40.7", "29.9", "2.3", "541.0", "2", "32.5 (M4 1.6, M5 30.9)"
   "u_slice_1/clkbuf_4_6__f__09488_", "BUFx12", "18.3", "34.4", "6.1", "573.3", "17", "82.3 (M4 34.8, M5 46.9)"
   "u_slice_1/clkbuf_leaf_127__09488_", "BUFx24", "43.0", "40.9", "8.8", "613.7", "26", "25.5 (M2 0.5, M3 1.9, M4 13.1, M5 10.0)"
   "u_slice_1/g_bank[0].u_sub_bank.u_bitmap.u_even.u_macro/rclk", "fakeregfile_128x64", "41.0", , , "663.4", , 

The dispatch's path leaves the trunk at ``clkbuf_3_0_0_clk``, whose wire to ``clkbuf_4_1__f_clk``
takes 15.9 ps:

.. csv-table::
   :header: "stage", "cell", "slew in (ps)", "cell (ps)", "wire (ps)", "arrival (ps)", "fanout", "routed wire (um)"
   :widths: 34, 10, 7, 7, 7, 8, 6, 21

   "clkbuf_4_1__f_clk", "BUFx12", "63.7", "32.5", "1.8", "202.9", "1", "30.6 (M6 30.1)"
   "clkbuf_leaf_0_clk", "BUFx12", "18.3", "23.3", "1.0", "237.2", "1", "1.5 (M5 1.0)"
   "u_dispatch/clk", "hje_dispatch", , , , , "1", "7.8 (M4 4.4, M5 3.4)"
   "u_dispatch/clkbuf_0_clk", "BUFx24", "12.9", "23.2", "26.5", "261.5", "1", "122.0 (M4 12.3, M5 109.7)"
   "u_dispatch/clkbuf_leaf_0_clk", "BUFx16f", "81.4", "27.5", "0.3", "311.2", "2", "1.9 (M3 1.5)"
   "u_dispatch/u_root_gate.u_icg", "ICGx2", "14.6", "29.8", "0.3", "338.9", "1", "1.1 (M2 0.8)"
   "u_dispatch/clkbuf_0__021351_", "BUFx24", "24.2", "25.7", "0.7", "369.0", "2", "13.6 (M2 1.4, M3 0.8, M4 8.4, M5 3.0)"
   "u_dispatch/clkbuf_leaf_0__021351_", "BUFx16f", "14.4", "20.4", "3.5", "395.4", "2", "38.6 (M3 0.8, M4 6.9, M5 30.8)"
   "u_dispatch/u_crossbar_gate.u_icg", "ICGx2", "18.1", "31.2", "0.3", "419.3", "1", "1.7 (M2 1.6)"
   "u_dispatch/clkbuf_0__021352_", "BUFx24", "24.7", "28.6", "7.0", "450.9", "4", "81.8 (M4 36.2, M5 45.5)"
   "u_dispatch/clkbuf_2_3_0__021352_", "BUFx16f", "30.6", "24.4", "3.5", "486.4", "2", "62.1 (M4 14.4, M5 47.6)"
   "u_dispatch/clkbuf_3_4_0__021352_", "BUFx12", "20.6", "28.4", "2.2", "514.3", "2", "51.4 (M4 41.7, M5 9.6)"
   "u_dispatch/clkbuf_4_8_0__021352_", "BUFx16f", "23.4", "26.5", "8.4", "544.9", "5", "90.4 (M4 35.4, M5 54.9)"
   "u_dispatch/clkbuf_5_37__f__021352_", "BUFx16f", "37.8", "29.7", "6.0", "579.9", "12", "69.8 (M4 38.1, M5 31.5)"
   "u_dispatch/clkbuf_leaf_463__021352_", "BUFx12", "33.5", "32.2", "2.5", "615.6", "24", "24.7 (M2 14.1, M3 9.7, M4 0.9)"
   "u_dispatch/g_bank[1].u_queue.entries[898]$_DFFE_PP_/CLK", "SDFHx1", "24.6", , , "650.2", , 

Where the time goes
-------------------

.. list-table:: Stage groups of the latest paths (ps)
   :header-rows: 1

   * - path
     - group
     - stages
     - delay
   * - overflow table's memory
     - ``clk`` pin to the root buffer
     - wire
     - 5.6
   * -
     - root buffer and trunk to the spine's top edge (``clkbuf_0_clk`` to ``clkbuf_5_0__f_clk``)
     - 6
     - 282.8
   * -
     - descent to the overflow table (``clkbuf_6_0_0_clk`` to ``clkbuf_12_0__f_clk``)
     - 7
     - 180.3
   * -
     - leaf buffer to the overflow table's gate
     - 1
     - 42.7
   * -
     - the gate
     - 1
     - 36.1
   * -
     - below the gate to the memory
     - 3
     - 140.0
   * - slice 1's bitmap memory
     - ``clk`` pin, root buffer and trunk, as above
     - 6
     - 289.7
   * -
     - leaf buffer into the slice's pin
     - 1
     - 34.5
   * -
     - pin to the root gate
     - 2
     - 60.9
   * -
     - root gate, buffer and sub-bank gate
     - 3
     - 85.5
   * -
     - leaves
     - 5
     - 192.8
   * - dispatch register
     - ``clk`` pin, root buffer and trunk to ``clkbuf_3_0_0_clk``
     - 4
     - 202.9
   * -
     - branch to the dispatch's pin
     - 2
     - 58.6
   * -
     - pin to the root gate
     - 2
     - 77.5
   * -
     - root gate, two buffers and crossbar gate
     - 4
     - 111.9
   * -
     - leaves
     - 6
     - 199.3

On the latest path 533.2 ps are cell delay and 154.3 ps wire delay. The root buffer and the trunk
take 282.8 ps over 815 um of wire, all but 3 um of it on M6 and M7, so the layer is right and the
drive is not. Each trunk buffer is a ``BUFx12`` that drives 79 to 231 um with up to 40 vias, and
the next one sees 36 to 72 ps of slew. Those stages take 32.7 to 37.4 ps where the same buffer
takes 20.9 to 25.5 ps at 11 to 20 ps of slew, which is 45 ps more than 26 ps a stage over the five
slowest. The heaviest net is that of ``clkbuf_3_0_0_clk``, 230.7 um to three loads with 17.0 ps of
wire delay.

From the channel above the spine (514 to 521 um) the branch to the overflow table comes back down
226 um to its gate at 295 um. Seven buffers on nets of 0.1 to 52 um take 180.3 ps of it, of which
13.3 ps are wire. They hold the engine's own registers back to the partitions' latency, because the
top tree is balanced with the insertion that each partition's timing view gives. The engine's
registers arrive at 620.2 to 687.5 ps and the partitions' at 612.2 to 663.4 ps, so the engine's own
logic waits for the partitions. The memory ends 15.5 ps after the engine's latest flop because it
hangs on a leaf after the tree is built. Its leaf net is 91 um long with 32 loads, takes 30.4 ps of
wire delay and gives 73.8 ps of slew at the pin. The leaf buffer above its gate drives 211 um to
three loads, which leaves 57.1 ps of slew at the gate (35.9 ps) and 76.7 ps at the branch to the
packer's ports.

Inside the partitions the root gate does not stand at the clock pin. The layout flow places it
there, but the tree builder moves it to the middle of its loads. The slice's gate stands at (48.5,
56.8 um), 57 um north of its pin, and the dispatch's at (65.1, 111.9 um), 112 um from its pin. The
pin then reaches the gate through two buffers (60.9 and 77.5 ps). In the dispatch the first is a
``BUFx24`` that drives 122 um of M5 with 26.5 ps of wire delay and leaves 81.4 ps of slew at the
second. The dispatch's root gate is an ``ICGx2``, and two buffers (46.1 ps) stand between it and
the crossbar gate, 31 um away.

Below the sub-gates the leaves are five stages deep in the slice and six in the dispatch, the same
depth for every register behind the gate. Slice 1's bitmap memory lies 50 um from the pin, yet its
clock passes ten stages whose nets hold 500 um of wire, from the sub-bank gate at 74 um back down
to 27 and 18 um. Its leaf is a ``BUFx24`` with 43.0 ps of input slew and the slowest stage in the
slice (40.9 ps).

The divided clock shares the trunk to ``clkbuf_3_0_0_clk`` and reaches the divider's gate at 478.7
ps through eight more buffers. The gate (40.0 ps), the clock mux, which is an ``OA222x2`` cell
(57.3 ps), and the register file's gate follow, and the latest register arrives at 688.0 ps. The
engine's latest flop shares the overflow table's path to ``clkbuf_leaf_9_clk`` (468.7 ps) and
passes two buffers, the packer port's gate and two more buffers to arrive at 672.0 ps.

Clock power
-----------

``make power-activity`` recorded the workload on the three final netlists in the simulator from
the first probe beat to the end of the run (3,296 ns), and over 1,000 idle cycles in the ready
phase. Both runs ended with BENCH PASS at the window starts of the Verilator build of the
testbench. ``make clock-power`` reads each level's database at the typical corner with its
extracted wires. Tree cells and gates take their internal and leakage power and the switching of
their loads' pins, the wires take the rest of the switching, and flops and memories take the
internal power of their clock pins, which is what is left when their data pins are held still.

.. list-table:: Clock network power, memories aside (mW)
   :header-rows: 1

   * - level
     - full load
     - idle
     - stops at idle
   * - one slice (``u_slice_0``)
     - 21.704
     - 1.555
     - 92.8%
   * - four slices
     - 86.746
     - 6.219
     - 92.8%
   * - dispatch
     - 55.369
     - 4.294
     - 92.2%
   * - engine's own logic
     - 30.988
     - 4.191
     - 86.5%
   * - whole engine
     - 173.103
     - 14.704
     - 91.5%

.. list-table:: Parts of the clock network (mW)
   :header-rows: 1

   * - part
     - whole engine, full load
     - whole engine, idle
     - engine's own, full load
     - engine's own, idle
   * - tree cells
     - 61.918
     - 6.706
     - 10.615
     - 2.090
   * - trunk cells on the way to the partitions' pins
     - 0.195
     - 0.195
     - 0.195
     - 0.195
   * - clock gates
     - 0.137
     - 0.026
     - 0.093
     - 0.024
   * - wire
     - 11.504
     - 1.692
     - 2.174
     - 0.543
   * - trunk wire on the way to the partitions' pins
     - 0.110
     - 0.110
     - 0.110
     - 0.110
   * - flop clock pins
     - 99.238
     - 5.974
     - 17.799
     - 1.228
   * - memory clock pins
     - 353.500
     - 0
     - 0.007
     - 0

What keeps running at idle is the free clock. In each slice 43 of 404 tree cells still switch, in
the dispatch 114 of 1,095 and in the engine's own tree 158 of 792. They feed the gates' clock
inputs and the flops that no gate covers, 460 in each slice, 1,196 in the dispatch and 795 in the
engine's own logic (``make check-gating``: 94.4%, 94.4% and 95.0% gated).

The engine's own tree (cells, gates and wires) draws 2.962 mW at idle, which is 58% of the engine's
own standard-cell power at idle (5.064 mW). Only 0.305 mW of it lies on the way to the partitions'
pins, in 14 trunk cells that also feed the engine's own branches. The rest drives the engine's 45
gates and its ungated flops across the spine and the strips. Over the whole engine the clock
network is 56% of the standard cells' power at full load (173.1 of 306.6 mW) and 88% at idle (14.7
of 16.7 mW).

The memory clock pins come from the fake memories' typical Liberty, which charges 1.345 pJ on each
edge of each clock pin. That is far above the specification's 2 to 5 mW for a whole memory, so they
are kept apart.

``make check-power`` without ``POWER_SPEF_LEVEL`` gives standard-cell power without wires, because
the timer sees none of the extraction until it is written and read back, as the clock power script
does. For the whole engine it gave 14.560 mW idle against 249.350 mW at full load (5.8%). With each
level's ``final_typical.spef`` named it gives 16.681 against 306.554 mW (5.4%), the figures used
above.

Changes to try
--------------

Nothing in the layout was changed. The gains below are estimates from the tables above.

.. list-table::
   :header-rows: 1

   * - change
     - expected gain (ps)
     - grounds
   * - ``BUFx16f`` and ``BUFx24`` beside ``BUFx12`` in the engine's tree, as in the dispatch, so
       that the trunk's stages see 20 to 30 ps of slew
     - about 45 at every register of the engine (36 in the dispatch, whose path passes four of
       the slow stages)
     - the five slow trunk stages take 45.4 ps more than 26 ps each
   * - a leaf of its own at the overflow table's memory, and at each slice's bitmap memories
     - about 25 at the overflow table's memory
     - 30.4 ps of wire and 73.8 ps of slew on the leaf net of 32 loads that it hangs on
   * - the root gate held at the pin and fed from the pin's buffer
     - one stage, 26 to 28 ps, in each partition, with the next row's larger gate
     - the second buffer ahead of each root gate
   * - an ``ICGx4`` or ``ICGx5`` root gate that drives the sub-bank or unit gates itself
     - about 25 in the slice and 40 in the dispatch
     - the buffer (31.6 ps) and the two buffers (46.1 ps) between the root gate and the next gate
   * - one level less below the sub-gates, with larger leaf buffers and clusters
     - about 30 in each partition
     - leaf stages of 27 to 41 ps

The first two together should bring every register within 645 ps: the memory to about 618 ps, the
engine's flops to about 627 ps, slice 1 to about 618 ps and the dispatch to about 614 ps, with the
top tree to slice 1 at about 279 ps. The partitions' own trees need the last three to come within
300 ps, the slice's to about 258 ps and the dispatch's to about 291 ps. The root gate was tried
alone, held at the slice's pin through the tree stage on a copy of the placed database: it stayed
there, but the builder's own estimate of the latency rose by 12 to 16 ps, because the gate's output
then has to cross the partition. It needs the larger gate or a buffer on its output with it.

A gate on the engine's trunk at each partition's pin would stop little of the trunk itself, at
most 0.305 mW at idle, since those trunk cells also feed the engine's own registers. It would also
stop the partitions' free clocks, though, which draw 10.513 mW of the 14.704 mW that the clock
network draws at idle (6.219 mW in the slices, 4.294 mW in the dispatch). The partitions' port and
enable registers would then need the engine to open the gate a cycle before any of their inputs
changes.

Trials of the partitions' trees
-------------------------------

The tree stage of each partition was run alone on the placed database of a build of 0c55dfd with the
flow of bb5b698, one setting changed at a time (4 threads, one placement each). The figures are the
builder's own estimates at the slow corner (its summary line of latency and skew), and the slack is the stage's repair
result at placement parasitics.

.. list-table:: Tree stage trials
   :header-rows: 1

   * - level and setting
     - latency (ps)
     - setup, hold (ps)
   * - slice as built (``ICGx2`` root gate that the repairs move 57 um north, ``BUFx12`` tree)
     - 308.9 to 321.6
     - +4.43, +9.67
   * - slice, ``BUFx12`` to ``BUFx24`` with a ``BUFx24`` root
     - 302.7 to 313.0
     - -0.18, +8.45
   * - slice, the same with an ``ICGx4`` in SLVT held at the pin
     - 287.5 to 296.6
     - +4.37, +10.01
   * - slice, the same with clusters of 32
     - 277.5 to 293.3
     - +0.37, +8.33
   * - slice, clusters of 32 and the slew aim raised to 56 ps (``-load_ratio 0.9``)
     - 281.7 to 294.8
     - +5.23, +10.02
   * - slice, clusters of 48 and the slew aim raised to 75 ps
     - 295.6 to 313.1
     - +2.76, +9.04
   * - dispatch as built (``ICGx2`` root gate that the repairs move 112 um)
     - 358.6 to 370.8
     - +2.34, +19.91
   * - dispatch, ``ICGx4`` in SLVT held at the pin
     - 344.9 to 357.1
     - +11.57, +22.24
   * - dispatch, the same with clusters of 32
     - 354.2 to 365.5
     - -39.88, +2.04

The larger root gate held at the pin gained 25 ps in the slice and 14 ps in the dispatch; larger
clusters and a higher slew aim gained no more, because the trees stay ten to twelve stages deep
below the gate. The build of e5bc2b7 laid out both partitions with the gate and the slice's larger
buffers, and the engine over their views. With the extraction of bb5b698 the flat clock check then
read the partitions' trees at 317.0 to 319.3 ps (slices) and 373.2 ps (dispatch), the engine's tree
at 302.0 to 315.2 ps to the slices' pins and 246.4 ps to the dispatch's, and the insertion at 632.3
ps, because the engine's tree balances its own registers, 584.8 to 629.5 ps from the pin, with the
partitions' latency and took up what the partitions gave back. The engine's tree built over those
views clocked the north lanes 11 to 35 ps after the mean arrival at the fast corner, and hold from
``m_axis_tready`` into them missed by up to 12.61 ps in A0 and 64.16 ps in revision B0 (80 and 108
ends), more than the setup slack of those paths leaves room to pad. The partitions were laid out
again without the change (flow comments in each level's settings).

Root gates held at the pin, again, with hold read as the sign-off reads it
--------------------------------------------------------------------------

The trial of e5bc2b7 was judged on hold from sessions that read the constraints before the
parasitics and left the gated registers unclocked in shift mode (record Layout timing against sign-off
timing, section Reading order and gated clocks). With those sessions mended, both partitions were laid
out again with the ``ICGx4`` root gates held at the pin and the slice's larger trunk buffers, in a
clone of 04699b9 with that change alone, and both engines over their views; the hold padding also
had the threshold-voltage swaps of the next commit. Figures from ``make flat-inputs check-clocks
MEASURE_STAGE=final`` and ``make hold-final-LEVEL`` on that build:

.. list-table:: Partitions' root gates at the pin (slow corner for the tree, fast corner for hold; ps)
   :header-rows: 1

   * - item
     - A0
     - B0
   * - insertion
     - 633.1, at a result packer flop
     - 650.9, at slice 0's dense memory
   * - top tree to the slices' pins, to the dispatch's
     - 300.0 to 311.0, 242.8
     - 293.0 to 333.6, 228.6
   * - inside the partitions: dispatch, slices
     - 373.2, 316.9 to 319.2
     - the same views
   * - skew across levels
     - 46.7
     - 74.1
   * - hold after padding, sessions of one corner on the final database
     - -0.18 ps on one end in shift and capture, +4.26 ps in func
     - -1.56 ps on 6 north-lane ends in shift and capture, -1.51 ps in func, where no buffer fits
       within the setup margin
   * - setup after padding, the stage's session
     - +6.77
     - +0.88

The padding made one threshold-voltage swap, on B0's ``u_lane_0.skid_valid[0]``, which with two
buffers gained 15.98 ps of the 22.33 ps that the end lacked. A0 then meets 645 ps and misses hold by
0.18 ps, but B0's tree over the same views put slices 0 and
1 35 ps later than A0's and B0 missed both the insertion and hold, where the partitions as they are give B0 637.7 ps and
met hold. Since both revisions take the same partitions, the partitions stay as they are (flow
comment in each level's settings), and A0's insertion stays open.

Trunk wires at double width and spacing
---------------------------------------

The engine's trunk nets run 50 to 180 um on M6 and M7 between buffers, and on the build of b29e35d
the root buffer's net left 54.7 ps of slew at the next buffer and that buffer's net 92.2 ps. The
global route stage can lay every clock net that drives no register (the trunk, 185 nets at the
engine) at twice the width and spacing on M4 to M7 (``CLOCK_TRUNK_NDR``). It was tried on a build of
4b2c991 with that setting at the engine alone, from the engine's global route on (the tree itself
unchanged), and measured with ``make flat-inputs check-clocks clock-stages MEASURE_STAGE=final``:

.. list-table:: Trunk at double width (slow corner, ps)
   :header-rows: 1

   * - item
     - build of b29e35d
     - double width and spacing
   * - insertion, at slice 1's bitmap memory
     - 666.4
     - 665.1
   * - top tree to slice 1's pin, to the dispatch's pin
     - 327.6, 247.7
     - 326.1, 241.9
   * - the engine's own registers
     - 621.6 to 665.8
     - 617.7 to 663.9
   * - wire delay of the root buffer's net, of the next buffer's net
     - 17.1, 29.5
     - 21.1, 22.0
   * - slew at the second trunk buffer's input
     - 92.2
     - 70.2

The slew fell, but the wider wire's capacitance took back most of what its lower resistance gave,
and the insertion moved by 1.3 ps. The routed repair then left setup at -0.83 ps with 9 hold ends
still short, so the engine leaves the setting off (flow comment in its settings). With the
dispatch's pin at 242 to 248 ps, as early as the trunk reaches it, and 391 ps inside the dispatch,
the dispatch's registers end at about 633 to 639 ps; the engine's tree balances its own registers
and the slices with them, within its skew bound of 50 ps, so the latest sink lands 20 to 30 ps
later. Only a shorter tree inside the dispatch, or a tighter bound, lowers that floor, and both were
tried (above, and the engine's bound of 30 ps in the record Layout timing against sign-off timing).

Trials on the build of c979d5d
------------------------------

The register file's reset mask (630ea96) changed the engine's netlist, and the layouts of the make
signoff of c979d5d came out worse on the tree than those of 54afaa5: B0's insertion 657.2 ps at slice
1's bitmap memory (638.3 ps before) and its tree 315.4 ps to slice 0's pin (299.0 ps before). A0 gave
654.3 and 311.1 ps. ``make clock-stages FLAT_LEVEL=engine_b0 MEASURE_STAGE=final`` traced B0's
latest path. The trunk runs from the ``clk`` pin (79.6 um) up the channel between the lower slices,
west along the channel above them into the spine, up the spine to its top edge and east to the upper
slices' pins, 647 um of wire through seven buffers that arrive at slice 1's pin at 315.0 ps. That is
the shortest way around the lower slices and the dispatch for a wire that needs a buffer every 100
to 130 um. The stages take 0.44 ps a micron on average, and the tree stage's own estimate of them,
289.7 ps without the 5% late derate, is 10 ps under the routed figure. The engine's own registers
are balanced to the partitions' latency and end at 601.4 to 652.5 ps. Both the slices' sinks and the
engine's latest registers therefore lie past 645 ps.

Each trial below laid out both engines again from the tree stage or from the floorplan, on the
partitions of c979d5d, and was measured with ``make MEASURE_STAGE=final flat-inputs check-clocks``
(slow corner, with the derate). The tree-stage figures are the builder's estimates without the
derate.

.. list-table:: Trials on the build of c979d5d (slow corner, ps)
   :header-rows: 1

   * - trial
     - B0 insertion
     - B0 tree to the slices' pins
     - A0 insertion
   * - layout of c979d5d
     - 657.2
     - 294.8 to 315.4
     - 654.3
   * - ``clk`` pin at the foot of the channel between the lower slices (105.9 um), which takes 26 um
       of jog off every branch north
     - 660.5
     - 286.0 to 315.1
     - 672.2
   * - the same, and a buffer of its own beside each partition's clock pin, fed from the net that
       fed the pin's leaf
     - 676.4
     - 285.1 to 321.1
     - not measured
   * - a hand-placed feed of twelve buffers from the ``clk`` pin along the same channels to the
       partitions' pins, laid before the tree
     - 386.5 at slice 1's pin (tree stage)
     - 363.6 to 386.5 (tree stage)
     - 399.0 at slice 1's pin (tree stage)
   * - the moved pin, and leaf clusters of at most 40 or 25 um across
       (``-sink_clustering_max_diameter``)
     - not routed
     - 280.5 to 298.0 and 275.6 to 283.6 (tree stage)
     - not routed

Moving the pin took 11 ps off the trunk to the spine's top edge at the tree stage, but the builder
then hung slice 1's pin on a leaf 37 um above the pin level among registers of the channel, and the
routed tree reached the upper slices no earlier. The buffers beside the pins took that leaf out, but
slice 0's pin kept an extra stage, and the engine's registers, which the builder had balanced to the
earlier tree, ended 15 to 24 ps later than before. The hand-placed feed took 0.46 ps a micron, no
faster than the builder's trunk, and the builder hung its first buffer on a leaf 92 um away, so the
partitions' pins came about 95 ps later. The smaller clusters brought the slices' pins forward at the tree
stage but clocked the north lanes so that setup from ``m_axis_tready`` and from the packer's
``transit_data`` into the lanes missed by up to 192 ps at the same stage, so they were not routed.
None of the trials was kept, and B0's insertion and its tree to the upper slices stayed open. With
the slices' own trees at 342 ps and the trunk at its length and buffers, the upper slices' sinks
reached 645 ps only where the builder's leaves happened to fall near their pins, as in the layout of
54afaa5. The next section changes the trunk's buffers.

Trunk buffers
-------------

On B0's routed layout of the make signoff of 3c5b4f4 the trunk stages to the upper slices took 38
to 59 ps each on nets of 108 to 251 um, mostly on M7, and two ``BUFx16f`` left 90 and 97 ps of slew
at the next buffer. A flat session of that build's netlists and extracted parasitics (slow corner,
with the derate) changed the cells of the engine's tree one at a time and
kept each change that lowered the latest sink. ``BUFx12f`` was the fastest cell at every stage on the
path to slice 1's pin: with it on seven of the path's eight cells (the eighth took ``BUFx10``) the
pin came 18 ps earlier (297.2 ps) and the latest sink 18 ps earlier (639.0 ps). The three cells
have the same input capacitance (2.34 fF). Sizing every trunk cell up to ``BUFx24`` instead made the latest sink 39 ps later.

Both engines were then laid out again from their placed databases of that build (placement
unchanged), stage by stage as the make rules run them on 8 threads, and measured with
``flat-inputs``, ``check-clocks`` and ``flat-timing`` at ``MEASURE_STAGE=final``:

.. list-table:: Trunk buffer trials (slow corner for the tree, fast corner for flat hold; ps)
   :header-rows: 1

   * - trial
     - A0 insertion, tree to the slices' pins, skew across levels
     - B0 insertion, tree to the slices' pins, skew across levels
     - flat hold A0, B0
   * - layout of 3c5b4f4 (``BUFx12``, ``BUFx16f``, ``BUFx24``)
     - 654.3, 283.9 to 311.1, 65.6
     - 657.2, 294.8 to 315.4, 56.6
     - -6.93, -1.56
   * - every tree buffer that clocks no register swapped to ``BUFx12f`` after the tree was built
     - 636.3, 253.3 to 292.5, 129.1 (missed)
     - 635.5, 265.3 to 293.0, 121.5 (missed)
     - not run
   * - the same for nets of 20 um and more, so that the builder's delay chains keep their cells
     - setup -168.12 at the tree stage, stopped
     - setup -40.54 at the tree stage, stopped
     - not run
   * - the builder takes ``BUFx12``, ``BUFx12f`` and ``BUFx24``, ``BUFx24`` root
     - not run
     - setup -4.26 after the routed repair, stopped
     - not run
   * - the builder takes ``BUFx12`` and ``BUFx12f``, ``BUFx12f`` root (kept)
     - 643.4, 273.3 to 296.7, 70.5
     - 650.2, 273.9 to 289.5, 72.1
     - -5.42, -8.89
   * - the same, hold padding at 13 ps
     - 643.4, the same tree; routed setup +4.43 against +7.67
     - 650.2, the same tree
     - -2.80, -3.65
   * - the same, B0's hold padding at 17 ps
     - not run
     - 650.2, the same tree; 32 ends out of setup slack to pad
     - B0 -3.14

The swap after the tree sped the trunk up after the builder had balanced it, and the builder's delay
chains on the engine's own branches were swapped too, so the engine's earliest registers came 87 ps
earlier and skew across levels went past 120 ps; keeping the delay chains' cells broke setup instead. With
the cells in the builder's list the tree is balanced with them. A0 then meets the insertion (643.4
ps, at ``core_reset_n``) and its tree's share (296.7 ps), and B0 its tree's share (289.5 ps). B0's
latest sink is now an engine register (``u_result_packer.g_port[2].data[39]``, 650.2 ps), since the
builder balances the engine's registers, 601.6 to 650.2 ps, to the latency that the partitions'
timing views give, while the slices' sinks end near 630 ps. The routed setup and hold of the layout
flow stay met: A0 +7.67 and +5.98 ps with the padding at 6 ps, B0 +3.00 and +11.28 ps at 13 ps.

With this tree, flat hold on the north lanes' ``m_axis_tready`` ends fell to -8.89 ps in B0. A padding margin of 13 ps in B0 brought it to -3.65
ps, 17 ps to -3.14 ps, where the ends ran out of setup slack. A0 keeps 6 ps, which gives -5.42 ps and
keeps its routed setup slack (+7.67 ps, +4.43 ps at 13 ps). The flow takes the builder's list of
``BUFx12`` and ``BUFx12f`` with a ``BUFx12f`` root at the engine, and B0's padding at 13 ps. B0's
insertion (650.2 ps) and both flat hold figures stayed open there (``engine_b0_insertion``,
``engine_b0_flat_hold_fast``, ``engine_flat_hold_fast``). The sign-off command was not run on these
layouts. The next section closes B0's two.

Slew limit in B0
----------------

B0 laid out with the tree of ``BUFx12`` and ``BUFx12f`` (the build of 7754a43 in the main checkout,
which gave the trunk buffer trial's figures again) ended 64 registers past 645 ps, all behind the
result packer's port 2 gate (``u_result_packer.g_port[2].u_port_gate``), at up to 650.2 ps; the next
register ended at 640.5 ps. A session of the engine's routed database at the slow corner (final
extraction, with the derates) and one of its tree stage (placement estimates) timed the same clock
path cell by cell. The trunk came 6 ps later than the estimate by ``clkbuf_6_0__f_clk``. Further on,
the net ``clknet_16_1__f_clk``, one ``BUFx12f`` at (35.9, 401.6) that drives two leaf buffers 100 um
to the south and to the north over 211 um of wire, 199 um of it on M7, took 26.1 ps of wire delay to
the northern one, where the estimate gave 15.2 ps, and left 88.1 ps of slew there. That leaf buffer
drives the gates of ports 0 to 2. Behind it the registers came 22.5 ps later than the estimate
(627.7 to 650.2 ps), while the latest registers elsewhere, up to 637.3 ps in the estimate, ended
within 640.5 ps.

The tree builder aims its leaves at 37.5 ps at the registers, from the libraries' pace, unless the
constraints set a clock slew limit (``set_max_transition -clock_path``, the flow's ``CTS_MAX_SLEW``).
Each trial below laid B0 out again from the same placed database, stage by stage as the make rules
run them on 8 threads; the engine session gives the latest engine register and the slices' pins, and
the last trial was also measured with ``flat-inputs``, ``check-clocks`` and ``flat-timing`` at
``MEASURE_STAGE=final``:

.. list-table:: Slew limit trials in B0 (slow corner for the tree, ps)
   :header-rows: 1

   * - trial
     - leaves' aim, builder's buffers and levels
     - latest engine register, slices' pins (engine session)
     - routed setup and hold in the flow's session
   * - no limit (the layout above)
     - 37.5; 776 in 22 levels
     - 650.2, 272.9 to 288.5
     - +3.00, +11.28
   * - the router's own repair of a standing clock tree on that routed database, with a skew bound
       of 50 ps and judged by skew
     - the same tree, 1,209 cells and connections changed
     - 659.6, 289.4 to 304.2
     - not run; not kept
   * - ``CTS_MAX_SLEW`` 60
     - 46.2; 782 in 22 levels
     - 637.6, 284.2 to 297.3
     - +4.62, +12.98
   * - ``CTS_MAX_SLEW`` 70 (kept)
     - 53.9; 752 in 21 levels
     - 632.3, 273.2 to 283.3
     - +5.04, +13.06

The routed repair of the tree made the sinks later: the latest register by 9.4 ps and the slices'
pins by 15.6 to 16.6 ps. A limit of 60 ps brought the latest register to 637.6 ps but the slices'
pins to 297.3 ps, 2.7 ps inside their share. Under 70 ps the builder took 24 buffers and one level
fewer than without a limit. The flat run of that layout gave 633.4 ps of insertion (at the overflow
table's memory), 55.2 ps of skew across levels, 274.2 to 284.2 ps to the slices' pins and 230.9 ps
to the dispatch's, 637.9 ps through the divider, and in flat timing +11.92 ps of setup at the slow
corner and +5.50 ps of hold at the fast one; the layout without a limit read 650.2, 72.1, 273.9 to
289.5 and 217.7 ps, and +20.05 and -3.65 ps. Registers' clock slew at the typical corner is at most
32.3 ps in the engine's own session (the sign-off limit is 60 ps); the clock pin of the result
packer's port 3 gate sees 75.5 ps there, which no limit covers, since the sign-off check counts the
registers' clock pins. In the same session the engine's registers on port paths, the register file's
aside, keep within 22.5 ps of their mean at the slow corner (the sign-off limit is 5% of the period,
35.7 ps).

A0 on the same limit (757 buffers, latency 228.4 to 614.0 ps by the builder) left the tree stage at
-151.93 ps of setup and global route at -63.67 ps, and was stopped; A0 keeps the libraries' aim. The
flow sets ``CTS_MAX_SLEW`` to 70 ps in B0 alone, and the make signoff of ad364ff gives the result
(record Whole sign-off runs, eleventh round).

Not checked
-----------

The paths were traced at the slow corner only. The clock check meets every limit at the fast
corner. The power figures are estimates at the typical corner, from activity that the simulator
recorded without the cells' timing, with memories that have typical models only. The changes above
have not been tried on a layout, and the trial of the root gate ran the tree stage alone, so its
figures are the builder's estimates and not extracted timing. Of the slew limit trials in B0, those
of 60 ps and of the routed tree repair were read in the engine's own session only, not flat.
