Clock trees, routing and GDS
============================

Each level was taken from its placed database through the clock tree, global and detailed route,
fill and extraction to its GDS (``make route-LEVEL gds-LEVEL``), the partitions first, then their
views (``make views``) and the engine. Timing is read in every stage at the slow (SS) and the fast
(FF) corner: 714 ps, 21 ps of setup and 8 ps of hold uncertainty, 5% OCV and 10% on the fake macros.
The figures below come from the flow and RTL of commit 926022c, with the scan chains stitched, on 8
threads, unless a table names an earlier run. The sign-off figures come from ``signoff run
signoff/LEVEL.toml --only slack,electrical`` on the same databases.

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
slew to about 37 ps, and the trees came out shallower. These runs had the RTL of 2466dc2, before the
scan chains were stitched:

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
registers with the partitions' insertion, so the top's registers are clocked about as late as the
partitions' own. In the run of 2466dc2 the north stage's registers hung below the packer's clock gate
in the spine, their clock ran about 800 um, north to the spine and on to the north strip, and they
were the latest sinks. Lowering ``CTS_MAX_SKEW`` from 100 to 40 ps, a buffer distance of 100 or
150 um, and letting the tree wait for late inputs changed nothing in the tree. Its final figures with the scan chains, from the extracted parasitics at the slow corner with
derates:

.. code-block:: text

    250.74  network latency u_dispatch/clk
            718.54 network latency u_overflow_table.u_memory.u_macro/clk

Neither the insertion delay nor the split of the specification's clock tree limits is met. With the
scan chains stitched, the partitions' own trees take 302 to 373 ps of the 300 ps, and the engine's
latest sink, the overflow table's memory, is clocked 719 ps after the pin (slow corner, derated),
against the 645 ps.

Timing
------

The partitions meet setup and hold at both corners on the flow's extraction, but for the dispatch's
input ports: the global route left 10.47 ps of setup slack, and the routed wires from the east pins
to ``in_data_q`` took 13 ps of it (-2.79 ps at ``in_data[195]``). The sign-off's own
extraction and timing pass both partitions, all modes and corners, on slack and electrical:

.. list-table:: Sign-off slack and electrical checks, flow of 926022c
   :header-rows: 1

   * - level
     - setup, func SS (ps)
     - hold, func FF (ps)
     - electrical
     - run time
   * - slice
     - +14.67
     - +10.38
     - 19 of 19 items pass
     - about 7 minutes
   * - dispatch
     - +2.44
     - +1.28
     - 19 of 19 items pass
     - 40 minutes, on a loaded machine
   * - engine
     - ENGINE_SETUP
     - ENGINE_HOLD
     - ENGINE_ELECTRICAL
     - ENGINE_TIME

The dispatch keeps 1.28 ps of hold at the fast corner, less than the 4 to 6 ps that hold inside a
partition loses in flat timing.

The engine misses at 18 endpoints of two kinds:

.. code-block:: text

    rst_n (input)           u_divider_reset.stage_2$_DFF_PP0_/RESETN    -60.70  (recovery, SS)
    s_axil_aresetn (input)  u_counter_reset.stage_1$_DFF_PN0_/RESETN   -165.52  (removal, SS)
    m_axis_tready (input)   u_result_packer.u_north_stage.g_lane[4].u_lane.skid_write[1]$_DFFE_PP_/D  -55.36

The 12 checks of the reset synchronizers' flops against ``rst_n`` and ``s_axil_aresetn`` fail on
recovery and removal at once, so no shift of their clock can mend both. The south budget of 643 ps
leaves 71 ps of the cycle, or 48 ps once the uncertainties (29 ps) and the flop's recovery (-28.8 ps)
and removal (22.5 ps) times are counted. The 5% derates on about 600 ps of clock latency at both
ends of the check take more than that. The checks need a shorter tree at the engine, or constraints
that bound the reset inputs as asynchronous, which the sign-off's rules allow
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``). Neither was changed here.

``m_axis_tready`` reaches the skid registers of north lane 4 through two hold buffers (82 ps) and five
gates. Those registers are clocked 100 ps before the register that its input delay counts from (580
against 681 ps at the slow corner), so the 357 ps that the port keeps are 100 ps short. The tree
builder's option to wait for late inputs changed nothing here.

The engine's first detailed route, on the RTL of 2466dc2, left 13 violations at the channel junction
west of the dispatch's north corner, where the congestion map shows the spine's wires to the north
strip crowding together. A second call from the standing wires closed them, and the stage now makes
that call whenever violations are left.

Figures
-------

.. list-table:: Routed levels, extracted parasitics, flow of 926022c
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
     - 301.7 to 321.2
     - 8
     - 0
     - +22.43
     - +11.00
     - 43,052
     - 6,150.9
   * - dispatch
     - 351.1 to 373.4
     - 329
     - 0
     - -2.79
     - +6.83
     - 154,994
     - 22,170.2
   * - engine
     - 287.6 to 677.7
     - 928
     - 0
     - -60.70
     - -125.82
     - 92,344
     - 12,906.8

Setup and hold are the worst slack of each check. Insertion is the tree builder's range over the
registers, slow corner, without derates, and at the engine it includes the partitions' own insertion.
Every edge over the adjusted capacity still had free tracks, so no route overflowed its layers.
Cells and area exclude fill, and the engine's figures exclude the partitions and the memory.

The stages ran on 8 threads while other jobs shared the machine, so the times are a guide only.

.. list-table:: Run time and peak memory of each stage, flow of 926022c
   :header-rows: 1

   * - level
     - clock tree
     - global route
     - detailed route
     - fill and extraction
   * - slice
     - 26 s, 1.0 GB
     - 24 s, 1.0 GB
     - 34 s, 1.6 GB
     - 8 s, 1.0 GB
   * - dispatch
     - 131 s, 2.2 GB
     - 130 s, 2.4 GB
     - 168 s, 4.6 GB
     - 34 s, 2.4 GB
   * - engine
     - 122 s, 1.6 GB
     - 81 s, 2.0 GB
     - 298 s, 3.1 GB
     - 30 s, 1.8 GB

From the netlist to GDS the slice took about 4 minutes, the dispatch about 12 and the engine about
14, synthesis and placement included; the GDS merge and the picture add a minute or two per level.

Not checked here
----------------

Only the slack and electrical checks of the sign-off ran on these layouts. Routing, DRC, LVS,
antennas, IR drop, power and the clock checks of the sign-off, equivalence of the routed netlists and
flat timing across the levels have not run. The scan chains are not stitched in these databases.
