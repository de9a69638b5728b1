Measurements of the placed levels
=================================

The project's own measurement scripts (see Coriander-HJE layout flow, section Measurements) were first
run at commit 345da23 on the placed databases of every level. Those databases were built by ``make`` at
commit c360b8f, whose flow and netlists are those of the CI run of 20657da: the same placed cells, the
same utilization and the same placed slack (0.00, -104.89 and -515.85 ps). The activity for power comes
from ``make power-activity`` at commit 363ff93, on netlists written from the same databases. Placement
has no clock tree, so the clock tree check had nothing to measure, and the idle power leaves out the
tree.

You can repeat every figure with::

    make check-floorplan check-gating check-vt flat-inputs flat-timing check-clocks
    make power-activity check-power

.. list-table:: Figures of the placed levels
   :header-rows: 1

   * - figure
     - limit
     - slice
     - dispatch
     - engine's own
     - whole engine
   * - utilization
     - 62% and 60%
     - 60.8%
     - 59.0%
     - 20.0%
     -
   * - flops behind a clock gate
     - at least 90%
     - 94.4% of 8,207
     - 93.9% of 19,564
     - 89.0% of 14,549 (open)
     - 93.1% of 66,941
   * - SLVT share of the logic cells
     - at most 28%
     - 5.0% of 34,813
     - 6.2% of 136,818
     - 8.4% of 71,459
     - 6.2% of 347,529
   * - idle against full-load standard-cell power (estimate)
     - at most 15%
     - 3.5% (3.235 against 93.650 mW, four instances)
     - 2.5% (2.337 against 94.231 mW)
     - 5.2% (3.289 against 62.666 mW)
     - 3.5% (8.861 against 250.547 mW)

Gated flops
-----------

The partitions pass, and the whole engine has 93.1%. The engine's own logic has 1,600 free flops out of
14,549, most of them port registers that run on the free clock as the specification asks:

.. code-block:: text

       576 free flops in u_overflow_table.port_request
       512 free flops in u_result_packer.port_data
        32 free flops in dispatch_salt
        32 free flops in u_sequencer.job_salt
        32 free flops in u_sequencer.u_build_tuples.value

The overflow table's request registers and the packer's data registers take a slice's output in every
cycle, and the sequencer's counters count on the free clock. Gating either group behind its unit's gate
would lift the engine above 90%. That is a change of the RTL, and the row ``engine_gated_flops`` in
``signoff/pending`` holds the miss until then.

Idle power
----------

The workload ran twice on the netlists of all three levels, and both runs ended with BENCH PASS. The
full-load window runs from the first probe beat (5,082.252 ns) to the end of the run, 4,614 cycles of
which the probe stream takes 4,488. The idle window is 1,000 cycles after the job, from 8,376.648 ns,
in the ready phase. Every pin of each level was annotated from the simulation. Power is at the typical
corner with estimated parasitics and ideal clocks.

In each slice the idle power is almost all sequential internal power of the port registers, whose
clock runs, while the root gates stay closed. These figures are estimates for three reasons. A placed
database has no clock tree, so neither window counts the tree's buffers, and the clock net from a
level's own ``clk`` port is driven by no cell of the level, so its switching is counted in neither
window. The macros have typical models only. The check must run again on databases with a clock tree,
with ``MEASURE_STAGE`` set to their stage, before the figure is final.

Flat timing
-----------

The three placed netlists were linked under ``hje_engine`` with estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup (ps)
     - total setup (ps)
     - worst hold (ps)
     - total hold (ps)
   * - slow
     - -515.85
     - -243,020.50
     - 3.83
     - 0.00
   * - fast
     - -3.09
     - -6.18
     - -3.61
     - -71.15

At the slow corner the 20 worst endpoints of ``clk`` are the north output stage's registers, the miss
that ``engine_placed_slack`` already names. The recovery check of the divider's reset synchronizer,
whose asynchronous reset comes from ``rst_n``, is missed by 50.04 ps at the slow corner and 3.09 ps at
the fast one:

.. code-block:: text

    u_divider_reset.stage_1$_DFF_PP0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  711.30  761.33  -50.04 (VIOLATED)
    u_core_reset.stage_1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  714.51  728.58  -14.06 (VIOLATED)
    u_result_packer.u_north_stage.m_axis_tdata[247]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  647.89 1163.74 -515.85 (VIOLATED)

At the fast corner hold misses by up to 3.61 ps into the write data of the slices' bitmap macros, in
all four instances alike, before any hold repair. None of the 20 worst endpoints of either side ends
a path between levels. Each miss
has its row in ``signoff/pending`` (``engine_flat_setup_slow``, ``engine_flat_setup_fast``,
``engine_flat_hold_fast``).

Clock tree
----------

With ideal clocks the check reports the tree as missing (``engine_clock_tree``). The layout work's
trees are measured in Measurements of the clock tree and routed levels.

Not checked
-----------

The idle power check is not in CI, because its two gate-level runs take about 15 minutes on 4
threads. The clock tree, flat timing and idle power of databases with a tree and with extracted
parasitics are in Measurements of the clock tree and routed levels.
