Closing the first whole sign-off runs
=====================================

The first whole sign-off runs (Whole sign-off runs, first round) and the CI run of ed7046d left a
list of misses at every level. This record takes them in the order in which they were mended, each
with the report's lines, the cause, the fix and the figures before and after. The layouts named here
were built on 8 threads by the flow of the commit given, from a clean clone where the record says so
and otherwise in the working build folder, and every stage repeats exactly at that thread count: two
builds of the same commit gave byte-equal DEF files for the slice and the dispatch.

Reset synchronizers
-------------------

The engine's whole run on the layout of the CI run of ed7046d failed slack on recovery and removal
at the reset synchronizers, in every mode and at every corner:

.. code-block:: text

    fail recovery/func/SS: -0.023721 ns (at least 0), rst_n to u_divider_reset.stage_2$_DFF_PP0_/RESETN
    fail removal/func/SS: -0.11323 ns (at least 0), rst_n to u_core_reset.stage_1$_DFF_PN0_/RESETN
    fail removal/func/FF: -0.092032 ns (at least 0), rst_n to u_core_reset.stage_1$_DFF_PN0_/RESETN

The synchronizers were not clocked early, as the earlier record assumed: at the fast corner their
clock arrived 74 ps after the port budget's reference register. Both checks count the port delay
from the reference register's late or early arrival and the synchronizer's clock from its own, so
the 5% derates on about 600 ps of latency (60 ps), the removal time and the uncertainty leave no
clock arrival at which recovery and removal can both pass. Both reset ports are asynchronous inputs,
so the constraints now bound their release at the synchronizer stages instead: ``set_max_delay
-ignore_clock_latency`` of the south budget plus one period (1,357 ps in func mode) and a hold cut
to those stages alone (98792f2). On the same routed engine the bound read +83.61 ps at the slow
corner, and the release tree of cc643d6 reads +42.79 ps. The specification gives the reason.

GDS merge of the mirrored slices
--------------------------------

The same run failed LVS before tracing any net:

.. code-block:: text

    fail gds/cells: 4 cells differ between the GDS and the database: u_slice_2 (hje_slice) is not
    at its place in the GDS, u_slice_3 (hje_slice) is not at its place in the GDS, ...

KLayout's DEF reader placed the two ``FS`` slices with transformation ``m0 *1 6.48,17.28``, without
the offset of their height, so each stood 233.28 um below its place. The merge now sets every block
instance's transformation from the DEF's location and orientation and the LEF's size, and prints
each one that it moves (15e6c52). ``signoff run --only lvs`` on the same layout then passed 7 of 7
items.

Hold in the test modes
----------------------

The same run failed hold in shift mode at two registers that ``test_mode`` feeds from the raw
resets:

.. code-block:: text

    fail hold/shift/FF: -0.025747 ns (at least 0), rst_n to u_clock_divider.phase$_DFF_P_/D

The clock tree stage repaired hold in func mode only. A full hold repair in shift and capture mode
(7e104a5) added 781 buffers in the CI run of that commit and left -222.65 ps of func setup at the
clock tree stage, because a session that holds both corners misjudges the derived clock's latency
and found 134 failing ends where sign-off had found 2. The stage now puts a buffer in front of each
end under 5 ps that starts at ``rst_n`` or ``s_axil_aresetn``, a round at a time (29e69d9). On the
clock tree database of ed7046d that took 36 buffers and left func setup as it was; in the release
tree it took 282.

Slew at the slices' memory leaves
---------------------------------

The slice's whole run on the layout of the CI run of 7e104a5 failed the clock check:

.. code-block:: text

    fail slew/func/TT: 62.478 ps (at most 60), g_bank[1].u_sub_bank.u_input_queue.entries[3][76]$_DFFE_PP_/CLK; 4 of 8207 pins over

The clock tree stage hangs each memory's clock pin on the nearest leaf of its own branch, and a
register file's ``rclk`` and ``wclk`` (25 fF each) had joined a leaf of 24 registers, 66.6 fF on one
``BUFx12``. Each leaf that takes memory clock pins is now driven by a ``BUFx24`` (253064c), 20
leaves in the slice and one in the engine.

Assertions after a random start
-------------------------------

The same run failed every gate-level test from one of the three random starts:

.. code-block:: text

    fail synth/test=workload: fails from seed3: %Error: hje_result_packer.sv:105: Assertion failed in
    hje_tb.dut.u_result_packer.g_queue[0].queue_bound

The packer's reset copy powers up at random, was low for one cycle at 1 ns and rose again before the
real reset reached it, which turned the check on while the queue behind its closed clock gate still
held its power-up count. The checks now wait for five consecutive reset cycles (aaa99dd), in
simulation-only code, so the netlists are unchanged. The slice's next whole run passed 24 of 24
gate-level items.

Hold at the dispatch's input ports
----------------------------------

A rebuild of the dispatch after the flow changes above ended at -2.48 ps of hold at the fast corner,
from ``in_data[100]`` to ``in_data_q[100]``, where global route had read +15.01 ps. Two layouts had
lost 12 and 17 ps of hold at these registers between global and detailed routing, so the dispatch
now repairs to 25 ps of hold (09bf64a). The release tree's dispatch ends at +16.21 ps of hold and
+2.86 ps of setup.

The engine's north lanes
------------------------

With the reset paths bounded, the engine's worst path was ``m_axis_tready`` into the north lanes,
which fans out to all eight lanes from the middle of the north edge. The global-route repair had
been held to the cells of failing paths while the reset synchronizers missed, and it left these
paths at -11.74 ps after routing with the flow of 29e69d9 and at -13.90 ps with that of 09bf64a. A
full repair from the same clock tree database routed with no violation and ended at +17.99 ps of
setup and +6.49 ps of hold (365844a).

A rebuild with the flow of c91eadc, with the partitions' new views, ended at +20.60 ps of setup but
-8.48 ps of hold at the fast corner on the same lanes: the clock tree stage's hold repair gave way
to setup at 34 ends, and the detailed route took 9 ps more. Both checks count the tree's derates
from the mean arrival, which leaves these port paths a narrow window. A hold repair on the routed
database now trades the setup slack that is left for hold (cc643d6, stage ``eco``). It added 280
hold buffers, routed 552 nets again with no violation, and ended at +0.79 ps of setup and +2.91 ps
of hold.

Static drop in the slice
------------------------

The slice's whole run on the layout of 09bf64a's flow failed the drop check:

.. code-block:: text

    fail drop/VDD: 1.2453 % (at most 1), 8.72 mV at hold9066 (66.663, 183.87)
    fail drop/VSS: 1.009 % (at most 1), 7.06 mV at hold5818 (66.663, 184.14)

The worst cells stood 0.23 um from an M5 strap, so the drop is in the climb from the M2 rails to M5
through single cuts of 11.8 to 17.2 ohms, each of which fed the rails for 2.7 um on either side. The
partitions' straps now stand every 2.7 um (c91eadc), which halves the current of each climb. The
slice then routed with no violation and +18.44 ps of setup.

DRC in the slice
----------------

The slice's whole run on the layout of 1355c74 found two markers of V0.M1.AUX.3, and the run on the
layout of 09bf64a's flow one, at (54.51, 55.22): a cell's V0 under M1 that two of the router's
access patches widen past the via. The deck runs on 48 of the die's 240 windows, drawn afresh for
each run, so a run can miss a marker that stands elsewhere. ``signoff run --only drc`` on the
release tree's slice passed 3 of 3 items. The dispatch's whole run on the release build of cc643d6
then found one more (next section).

The router on M1
----------------

The dispatch's whole run on the release build of cc643d6 passed every check up to the deck and
failed it on one marker of V0.M1.AUX.3, at (64.84, 4.46) (Whole sign-off runs, second round). Every
marker of this rule so far, in the slice and the dispatch, stood where the detailed router had laid
its own M1 beside a cell's V0 cut. Global route used M2 to M5 only, but the detailed route and the
routed hold repair named M1 as their bottom layer, so the router took M1 for short wires and access
patches: the dispatch's routed DEF held 28,125 M1 wire segments and 3,248 M1 patches. Both stages now
start at the flow's lowest routing layer, M2, as global route does (12ea662), and M1 keeps only the
cells' own shapes and the router's vias up to M2. The release build of 12ea662 routed every level
with no violation and no M1 wire or patch in its DEFs.

Figures
-------

.. list-table:: Routed levels of the release tree (flow of cc643d6), slack in ps
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
     - router violations
     - placed cells
   * - slice
     - +18.44
     - +9.93
     - 0
     - 39,003
   * - dispatch
     - +2.86
     - +16.21
     - 0
     - 143,734
   * - engine
     - +0.79
     - +2.91
     - 0
     - 84,526

Flat timing across the routed levels met setup (+6.44 ps, slow corner) and hold (+0.84 ps, fast
corner). The project's measurements on the same routed levels (``make MEASURE_STAGE=final``):

.. list-table:: Measurements of the release build of cc643d6, routed
   :header-rows: 1

   * - figure (limit)
     - slice
     - dispatch
     - engine's own
     - whole engine
   * - flops behind a clock gate (at least 90%)
     - 94.4%
     - 94.4%
     - 95.0%
     - 94.5%
   * - SLVT share (at most 28%)
     - 10.4%
     - 10.5%
     - 8.3%
     - 10.0%
   * - idle against full-load power (at most 15%)
     - 5.8% (four slices)
     - 4.7%
     - 8.7%
     - 5.9%

The power figures are estimates, since the memories have typical-only models: 14.722 mW idle
against 247.519 mW at full load for the whole engine's standard cells. The clock tree, at the slow
corner, reaches the engine's latest register (the overflow table's memory) 687.4 ps after the clk
pin, against 645 ps, and the register file 718.6 ps after it, against 765 ps. Skew is 54.8 ps
across the levels and at most 33.8 ps inside a partition. The split of 300 ps a side is missed
too: the engine's tree takes up to 347.9 ps to a slice's clock pin, and the trees inside the
dispatch and a slice take 390.5 and 340.6 ps. At the fast corner every clock figure is met. The
clock check counted the register file's registers against clk's limit until b5402ce, because the
timer traces clk through the divider's gate to them as well; before that it read 718.6 ps.


Measurements of the release build of 12ea662
--------------------------------------------

The project's scripts on the routed levels of the release build of 12ea662, in its clone, on 8
threads (``make MEASURE_STAGE=final`` with each target; the lines are the scripts' own):

.. code-block:: text

    PASS gated_flops_all: 94.5% of 70087 flops in the whole engine (5 partitions), target at least 90.0%
    PASS slvt_share_all: 10.5% of 391325 cells in the whole engine (5 partitions) SLVT, target at most 28.0%
    PASS idle_power_all: 14.830 mW idle against 250.941 mW at full load in the whole engine, 5.9%, target at most 15%
    OPEN flat_setup_slow: worst setup slack -1.57 ps, total -3.34 ps, slow corner, propagated clocks, pending as engine_flat_setup_slow
    PASS flat_hold_fast: worst hold slack 7.80 ps, total 0.00 ps, fast corner, propagated clocks
    OPEN insertion: 676.8 ps at u_slice_0/g_bank[0].u_sub_bank.u_bitmap.u_even.u_macro/rclk, limit 645 ps, pending as engine_insertion
    PASS skew: 61.0 ps across all registers of clk, from u_slice_3/in_row_q[0][21]$_DFFE_PP_/CLK, limit 120 ps
    OPEN partition_tree: 389.9 ps inside u_dispatch, limit 300 ps, pending as engine_partition_tree
    OPEN top_tree: 340.0 ps to the clock pin of u_slice_0, limit 300 ps, pending as engine_top_tree
    PASS divided_insertion: 677.3 ps at u_axil_regs.write_address[1]$_DFFE_PP_/CLK, limit 765 ps

The floorplan, scan chain, placed and routed slack checks, the equivalence of every routed netlist,
the shift through every chain and the reset simulations of the RTL and the routed netlists passed in
the same clone. Flat timing's worst paths on clk, at the slow corner for setup and the fast corner
for hold, are all in the north lanes, from ``m_axis_tready``:

.. code-block:: text

    u_result_packer.u_north_stage.g_lane[4].u_lane.skid_valid[1]$_DFFE_PP_/D  1224.19 1225.75   -1.57 (VIOLATED)
    u_result_packer.u_north_stage.g_lane[5].u_lane.skid_write[1]$_DFFE_PP_/D  1223.10 1224.56   -1.46 (VIOLATED)
    u_result_packer.u_north_stage.g_lane[4].u_lane.skid_valid[0]$_DFFE_PP_/D  1224.54 1224.85   -0.32 (VIOLATED)
    u_result_packer.u_north_stage.g_lane[3].u_lane.skid_read[1]$_DFFE_PP_/D    441.10  448.90    7.80 (MET)

The engine's own timing in the flow, with its partitions' timing views, meets setup at the slow
corner on every path (worst +4.89 ps), and the routed hold repair put a hold buffer on the worst of
these paths (``hold36533``, 34 ps at the slow corner). Where flat timing loses the difference on
these paths has not been traced; the miss is left open.

The insertion delay and the split of 300 ps a side stay as in the build of cc643d6 (record above);
nothing has been changed in the clock trees since.
