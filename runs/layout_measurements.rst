Measurements of the clock tree and routed levels
================================================

The measurement scripts of commit 7b22338 were run on copies of the layout work's databases, taken
while its flow was still changing them: the clock tree databases of the slice (17:21), the dispatch
(17:24) and the engine (17:35), and the routed databases of the slice (17:39), the dispatch (17:42) and
the engine (17:53). All of them come from the RTL of 2466dc2, which adds the north lanes, splits the
hash add over two stages and keeps 48 scan chains. The record Clock trees, routing and GDS reports the
same routed levels from the layout of commit 54bd90a, and some of these copies were built shortly
before that commit. The copies were kept in ``build/layout_snapshot/``, so that every figure here comes
from the same files. At the clock tree stage the parasitics are estimated from the placement, and the
routed levels bring their own extracted parasitics.

That RTL starts the probe stream two cycles later than the RTL of the placed levels, so the power
windows came from a Verilator build of the same testbench on that RTL (``POWER_BENCH``). Both
gate-level runs of each stage printed the same window starts as that build and ended with BENCH PASS.

.. list-table:: Figures of each level
   :header-rows: 1

   * - figure
     - stage
     - slice
     - dispatch
     - engine's own
     - whole engine
   * - flops behind a clock gate (at least 90%)
     - clock tree and routed
     - 94.4%
     - 94.4%
     - 89.3% (open)
     - 93.2%
   * - SLVT share (at most 28%)
     - clock tree
     - 7.0%
     - 6.4%
     - 5.5%
     - 6.5%
   * - SLVT share (at most 28%)
     - routed
     - 7.1%
     - 10.0%
     - 12.5%
     - 9.4%
   * - idle against full-load power (at most 15%)
     - clock tree
     - 5.5%
     - 4.0%
     - 12.1%
     - 6.3%
   * - idle against full-load power (at most 15%)
     - routed
     - 5.5%
     - 4.0%
     - 11.4%
     - 6.3%

Clock tree
----------

Every partition's skew is well inside 60 ps, and the skew across the levels meets 120 ps. The insertion
delay does not meet 645 ps at the slow corner, at either stage, and both the engine's tree and each
partition's own tree take more than their 300 ps.

.. list-table:: Clock tree of the whole engine (ps)
   :header-rows: 1

   * - item (limit)
     - clock tree, slow
     - clock tree, fast
     - routed, slow
     - routed, fast
   * - insertion (645)
     - 793.2
     - 538.6
     - 746.2
     - 500.0
   * - skew across levels (120)
     - 117.3
     - 90.6
     - 108.2
     - 80.3
   * - engine's tree to the latest slice's clock pin (300)
     - 387.7
     - 265.1
     - 356.1
     - 241.7
   * - engine's tree to the dispatch's clock pin (300)
     - 319.1
     - 219.8
     - 288.1
     - 197.0
   * - longest tree inside a slice (300)
     - 338.2
     - 213.6
     - 330.7
     - 209.5
   * - tree inside the dispatch (300)
     - 385.2
     - 265.9
     - 392.1
     - 268.3
   * - largest skew inside a partition (60)
     - 34.3
     - 24.7
     - 36.6
     - 26.9
   * - insertion through the divider (765)
     - 699.0
     - 456.0
     - 651.6
     - 422.8

The latest registers are the north stage's lane registers at the far north of the engine
(``u_result_packer.u_north_stage.g_lane[1].u_lane.data[48]`` when routed). Timed alone from their own
routed files, the slice's tree takes 333.9 ps and the dispatch's 399.6 ps at the slow corner, with 36.6
and 20.7 ps of skew. The limits hold at the fast corner throughout, so the slow corner sets the work
that is left: about 100 ps off the insertion delay, shared between the engine's tree and the
partitions' trees.

Flat timing
-----------

.. list-table:: Worst slack across the levels (ps)
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - clock tree
     - -129.05
     - -76.73
     - -17.97
     - -61.26
   * - routed
     - -105.00
     - -67.90
     - -24.44
     - -54.92

On the routed levels the worst slack of each side belongs to the reset synchronizers' recovery and
removal checks, whose asynchronous inputs come from ``rst_n`` and ``s_axil_aresetn``:

.. code-block:: text

    u_divider_reset.stage_1$_DFF_PP0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1336.87 1441.86 -105.00 (VIOLATED)
    u_core_reset.stage_1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  692.50  624.60  -67.90 (VIOLATED)

On ``clk`` the routed engine misses setup by 18.55 ps at the slow corner at ``m_axis_tdata[4]``, and
hold by 5.76 ps at the slow corner and 17.40 ps at the fast one at the north stage's ``beat_sent``
register. The routed partitions timed alone meet both sides at both corners: the slice with 11.65 ps of
setup slack at the slow corner and 10.26 ps of hold slack at the fast one, the dispatch with 12.01 and
7.36 ps. None of the 20 worst endpoints of either side ends a path between levels.

Idle power
----------

At both stages every pin of every level was annotated from the simulation. The engine's own
idle power is 7.712 mW against 63.563 mW at full load, and 58% of it is its clock tree, which keeps
running to the partitions' clock pins, whose root gates stand inside the partitions. The whole engine
stays at 6.3%. The routed levels, with their extracted parasitics, give the same picture: 6.513 against
119.206 mW for the four slices, 4.628 against 115.310 mW for the dispatch, 7.925 against 69.468 mW for
the engine's own cells, and 19.066 against 303.984 mW, 6.3%, for the whole engine. The macros have
typical models only, so these figures remain estimates.

Not checked
-----------

The engine's routed database of 17:38 had six shorts, and the extraction refused it, so its routed
figures come from the next one (17:53). The layout work rebuilt the slice again after the copies were
taken, so these figures belong to the copies and not to the databases that stand there now.

Routed build of 1355c74
-----------------------

The gated flop and SLVT share checks were run again with ``MEASURE_STAGE=final`` on the local routed
build of 1355c74 (52 scan chains, the flow with the clock tree and routing stages), before d9e0589
put the engine's 1,088 port registers behind clock gates:

.. code-block:: text

    PASS gated_flops: 94.4% of 8207 flops behind a clock gate (slice)
    PASS gated_flops: 94.4% of 21349 flops behind a clock gate (dispatch)
    OPEN gated_flops: 88.2% of 15910 flops behind a clock gate, target at least 90.0% (engine)
    PASS gated_flops_all: 93.0% of 70087 flops in the whole engine (5 partitions)
    PASS slvt_share: 8.5% of 38686 cells SLVT (slice)
    PASS slvt_share: 8.8% of 150201 cells SLVT (dispatch)
    PASS slvt_share: 15.6% of 93877 cells SLVT (engine)
    PASS slvt_share_all: 10.3% of 398822 cells in the whole engine (5 partitions) SLVT

The 1,088 registers are 6.8% of the engine's own flops, so the RTL of d9e0589 should reach about 95%;
that has not been measured on a routed layout yet.
