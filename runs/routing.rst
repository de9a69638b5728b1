Clock trees, routing and GDS
============================

Each level was taken from its placed database through the clock tree, global and detailed route,
fill and extraction to its GDS (``make route-LEVEL gds-LEVEL``), the partitions first, then their
views (``make views``) and the engine. Timing is read in every stage at the slow (SS) and the fast
(FF) corner: 714 ps, 21 ps of setup and 8 ps of hold uncertainty, 5% OCV and 10% on the fake macros.
The figures come from the flow of commit 54bd90a, with the RTL of 2466dc2, on 8 threads.
The sign-off figures come from ``signoff run signoff/LEVEL.toml --only slack,electrical`` on the same
databases.

Slice
-----

The first detailed route of the slice ended with 5 violations, and the router's checker listed 880
more among the macros:

.. code-block:: text

    [WARNING DRT-9916] 880 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on M4)
    [WARNING DRT-9910] 5 violations are left after 18 rounds; this layout does not close.
    Metal Spacing  inst:g_bank[0].u_sub_bank.u_dense.g_macro[4].u_sram.u_macro inst:g_bank[1].u_sub_bank.u_dense.g_macro[0].u_sram.u_macro
        bbox = (48.5800, 58.3200) - (48.6000, 100.3200) on Layer M4

The middle dense columns of the two sub-banks abutted with 0.02 um between the macros. Each macro's
M4 obstruction covers it whole and counts as wide metal, which needs 0.072 um to the next shape, so
every supply pin along the neighbour's edge broke the rule. The dense column is now 311 sites
(16.794 um) and the channels 258 sites, which keeps the core width and leaves 0.074 um. The route
then closed with no violation.

The first sign-off slack run passed slack and failed the electrical check on seven ports that met
logic with no buffer (``cfg_phase[0]``, ``in_row[17]`` and ``ovf_credit[1]`` among them). The clock
tree stage now buffers every port before timing repair.

Clock trees
-----------

The first trees had a clock slew limit of 50 ps (``set_max_transition -clock_path``), which the
builder met by spacing the trunk buffers closely. Without it the builder still held the registers'
slew to about 37 ps, and the trees came out shallower:

.. list-table:: Insertion delay in the tree builder's report, slow corner, no derates
   :header-rows: 1

   * - level
     - with the 50 ps limit
     - without it
   * - slice
     - 309.5 to 324.1 ps (32 sinks a leaf)
     - 292.4 to 306.2 ps (24 sinks a leaf)
   * - dispatch
     - 373.6 to 384.7 ps (32 sinks a leaf)
     - 363.3 to 373.9 ps (24 sinks a leaf)
   * - engine, latest register
     - 792.0 ps
     - 736.1 ps

The dispatch's tree is 12 to 13 cells deep: three tree buffers before the root gate, which the
free-running registers share with it, three clock gates in a row (root, hash, pipeline) and six
levels below the last gate. With ``BUFx12`` alone and no slew limit it reached 385.2 to 401.2 ps.
Letting the builder size up to ``BUFx24``, with a ``BUFx24`` root, gave the 363.3 to 373.9 ps above.
A buffer of its own for the free-running registers, so that the root gate hangs on the clock port,
did not shorten the slice's tree: the builder rebuilt the port's net and put the gate behind two
buffers again.

The engine's tree runs from the south pin to the partitions' clock pins and balances the top's
registers with the partitions' insertion, so the top's registers are clocked 500 to 750 ps after the
pin. The north stage's registers hang below the packer's clock gate in the spine, so their clock runs
about 800 um, north to the spine and on to the north strip, and they are the latest sinks. Lowering
``CTS_MAX_SKEW`` from 100 to 40 ps, and a buffer distance of 100 or 150 um, changed nothing in the
tree. Its final figures, from the extracted parasitics at the slow corner with derates:

.. code-block:: text

    255.63  network latency u_dispatch/clk
            746.24 network latency u_result_packer.u_north_stage.g_lane[1].u_lane.data[48]$_DFF_P_/CLK

Neither the insertion delay nor the split of the specification's clock tree limits is met: the
partitions' own trees take 292 to 374 ps of the 300 ps, and the engine's registers reach 746 ps of
the 645 ps.

Timing
------

The partitions meet setup and hold at both corners. The engine does not:

.. code-block:: text

    rst_n (input)           u_divider_reset.stage_2$_DFF_PP0_/RESETN  -104.17  (recovery, SS)
    rst_n (input)           u_core_reset.stage_1$_DFF_PN0_/RESETN      -38.90  (removal, FF)
    m_axis_tready (input)   u_result_packer.u_north_stage.u_lane_0.skid_valid[3]$_DFFE_PP_/D  -16.29

Every other endpoint meets setup and hold at both corners on the extracted parasitics, but for two
clock gate enables of the north stage from ``m_axis_tready`` (-7.71 and -0.03 ps at the slow corner).
The 12 failing checks are the recovery and removal checks of the reset synchronizers' flops against
``rst_n`` and ``s_axil_aresetn``. At the slow corner one synchronizer misses recovery by 105.00 ps
and removal by 32.76 ps at once, so no shift of its clock can mend both. The south budget of 643 ps
leaves 71 ps of the cycle, or 48 ps once the uncertainties (29 ps) and the flop's recovery (-28.8 ps)
and removal (22.5 ps) times are counted. The 5% derates on about 700 ps of clock latency at both ends
of the check take more than that. The
checks need a shorter tree at the engine, or constraints that bound the reset inputs as
asynchronous, which the sign-off's rules allow (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``). Neither was changed here.

The engine's first detailed route left 13 violations at the channel junction west of the dispatch's
north corner, where the congestion map shows the spine's wires to the north strip crowding together.
A second call from the standing wires closed them.

Figures
-------

.. list-table:: Routed levels, extracted parasitics
   :header-rows: 1

   * - level
     - tree insertion (ps)
     - global-route edges over the adjusted capacity
     - router violations
     - setup, SS (ps)
     - hold, FF (ps)
     - cells
     - cell area (um2)
   * - slice
     - 292.4 to 306.2
     - 1
     - 0
     - +11.65
     - +10.26
     - 41,714
     - 6,025.5
   * - dispatch
     - 363.3 to 373.9
     - 3,357
     - 0
     - +6.37
     - +8.03
     - 149,727
     - 21,416.1
   * - engine
     - 302.5 to 753.3
     - 1,477
     - 0
     - -105.00
     - -29.31
     - 92,794
     - 12,859.5

Setup and hold are the worst slack of each check. Insertion is the tree builder's range over the
registers, slow corner, without derates, and at the engine it includes the partitions' own insertion.
Every edge over the adjusted capacity still had free tracks, so no route overflowed its layers.
Cells and area exclude fill, and the engine's figures exclude the partitions and the memory.

The stages ran on 8 threads while other jobs shared the machine, so the times are a guide only.

.. list-table:: Run time and peak memory of each stage
   :header-rows: 1

   * - level
     - clock tree
     - global route
     - detailed route
     - fill and extraction
   * - slice
     - 26 s, 1.1 GB
     - 16 s, 1.0 GB
     - 36 s, 1.5 GB
     - 8 s, 0.9 GB
   * - dispatch
     - 94 s, 2.6 GB
     - 60 s, 2.4 GB
     - 162 s, 4.6 GB
     - 26 s, 2.4 GB
   * - engine
     - 137 s, 1.7 GB
     - 53 s, 2.0 GB
     - 283 s, 3.3 GB
     - 19 s, 1.8 GB

Not checked here
----------------

Only the slack and electrical checks of the sign-off ran on these layouts. Routing, DRC, LVS,
antennas, IR drop, power and the clock checks of the sign-off, equivalence of the routed netlists and
flat timing across the levels have not run. The scan chains are not stitched in these databases.
