Clock trees, routing and GDS
============================

Each level was taken from its placed database through the clock tree, global and detailed route,
fill and extraction to its GDS (``make route-LEVEL gds-LEVEL``), the partitions first, then their
views (``make views``) and the engine. Timing is read in every stage at the slow (SS) and the fast
(FF) corner: 714 ps, 21 ps of setup and 8 ps of hold uncertainty, 5% OCV and 10% on the fake macros.
The figures below come from the flow and RTL of commit ce5b89a, with the scan chains stitched, on 8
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

    252.88  network latency u_dispatch/clk
            722.61 network latency u_overflow_table.u_memory.u_macro/clk

Neither the insertion delay nor the split of the specification's clock tree limits is met. With the
scan chains stitched, the partitions' own trees take 302 to 373 ps of the 300 ps, and the engine's
latest sink, the overflow table's memory, is clocked 723 ps after the pin (slow corner, derated),
against the 645 ps.

Timing
------

The partitions meet setup and hold at both corners on the flow's extraction, but for the dispatch's
input ports: the global route left 10.47 ps of setup slack, and the routed wires from the east pins
to ``in_data_q`` took 13 ps of it (-2.79 ps at ``in_data[195]``). The sign-off's own
extraction and timing pass both partitions, all modes and corners, on slack and electrical:

.. list-table:: Sign-off slack and electrical checks, flow of ce5b89a
   :header-rows: 1

   * - level
     - setup, func SS (ps)
     - hold, func FF (ps)
     - electrical
     - run time
   * - slice
     - +22.19
     - +10.50
     - 19 of 19 items pass
     - about 4 minutes
   * - dispatch
     - +2.44
     - +1.28
     - 19 of 19 items pass
     - 40 minutes, on a loaded machine
   * - engine
     - -52.90 (recovery), -36.75 (setup)
     - -155.30 (removal, SS), -119.72 (removal, FF)
     - 19 of 19 items pass
     - about 10 minutes

The dispatch keeps 1.28 ps of hold at the fast corner, less than the 4 to 6 ps that hold inside a
partition loses in flat timing.

The engine misses at 46 endpoints of three kinds, in the sign-off's words:

.. code-block:: text

    recovery/func/SS: -0.052901 ns, rst_n to u_divider_reset.stage_2$_DFF_PP0_/RESETN; 4 of 8 endpoints miss
    removal/func/SS: -0.1553 ns, s_axil_aresetn to u_counter_reset.stage_1$_DFF_PN0_/RESETN; 6 of 8 endpoints miss
    setup/func/SS: -0.036751 ns, m_axis_tready to u_result_packer.u_north_stage.g_lane[4].u_lane.skid_valid[2]$_DFFE_PP_/D; 35 of 33132 endpoints miss
    hold/shift/FF: -0.052534 ns, s_axil_aresetn to u_clock_divider.phase$_DFF_P_/D; 1 of 33184 endpoints miss

The 12 checks of the reset synchronizers' flops against ``rst_n`` and ``s_axil_aresetn`` fail on
recovery and removal at once, so no shift of their clock can mend both. The south budget of 643 ps
leaves 71 ps of the cycle, or 48 ps once the uncertainties (29 ps) and the flop's recovery (-28.8 ps)
and removal (22.5 ps) times are counted. The 5% derates on about 600 ps of clock latency at both
ends of the check take more than that. The checks need a shorter tree at the engine, or constraints
that bound the reset inputs as asynchronous, which the sign-off's rules allow
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``). Neither was changed here.

In the test modes ``s_axil_aresetn`` passes the reset bypass to the divider's phase register, a path
that func mode's case analysis holds still, so the flow, which repairs in func mode, leaves its hold
miss. A second hold repair with the constraints read in shift mode was tried at the clock tree
stage: it mended that path, but its 865 buffers went onto AXI4-Lite inputs that shift mode times
against ``clk``, and func setup fell to -697 ps. It was taken out again.

``m_axis_tready`` reaches the skid registers of north lane 4 through two hold buffers (62 ps) and
a few gates. Those registers are clocked 97 ps before the register that its input delay counts from
(584 against 681 ps at the slow corner), so the 357 ps that the port keeps are that much short. The
tree builder's option to wait for late inputs changed nothing here.

The engine's first detailed route, on the RTL of 2466dc2, left 13 violations at the channel junction
west of the dispatch's north corner, where the congestion map shows the spine's wires to the north
strip crowding together. A second call from the standing wires closed them, and the stage now makes
that call whenever violations are left. With the scan chains, the repair at global route once ended
by sizing every cell against the reset synchronizers' misses and added 21,384 buffers. The detailed
route then left 6,977 violations at the same junction, and extraction stopped on the shorts. At the
engine that repair now changes only the cells of failing paths, and it added no setup buffers.

The engine's first sign-off run found its 52 scan outputs meeting the gates that AND them with
``test_mode`` with no buffer, because ``buffer_ports`` leaves out the ports that func mode holds
constant. The clock tree stage buffers them now, and the next run found 328 ps of slew at one of
those buffers, at the end of a wire from its gate to the pin; the stage repairs slew and load after
adding them.

Figures
-------

.. list-table:: Routed levels, extracted parasitics, flow of ce5b89a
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
     - 993
     - 0
     - -56.19
     - -124.97
     - 91,858
     - 12,520.9

Setup and hold are the worst slack of each check. Insertion is the tree builder's range over the
registers, slow corner, without derates, and at the engine it includes the partitions' own insertion.
Every edge over the adjusted capacity still had free tracks, so no route overflowed its layers.
Cells and area exclude fill, and the engine's figures exclude the partitions and the memory.

The stages ran on 8 threads while other jobs shared the machine, so the times are a guide only.

.. list-table:: Run time and peak memory of each stage, flow of ce5b89a
   :header-rows: 1

   * - level
     - clock tree
     - global route
     - detailed route
     - fill and extraction
   * - slice
     - 28 s, 1.0 GB
     - 22 s, 1.0 GB
     - 38 s, 1.6 GB
     - 9 s, 1.0 GB
   * - dispatch
     - 57 s, 2.2 GB
     - 62 s, 2.4 GB
     - 67 s, 4.6 GB
     - 18 s, 2.5 GB
   * - engine
     - 60 s, 1.7 GB
     - 30 s, 1.9 GB
     - 163 s, 2.9 GB
     - 16 s, 1.8 GB

On a machine loaded by other jobs the same stages took up to twice as long (the dispatch's detailed
route 168 s, the engine's 298 s). From the netlist to GDS the slice took about 4 minutes, the dispatch about 12 and the engine about
14, synthesis and placement included; the GDS merge and the picture add a minute or two per level.

Not checked here
----------------

Only the slack and electrical checks of the sign-off ran on these layouts. Routing, DRC, LVS,
antennas, IR drop, power and the clock checks of the sign-off, equivalence of the routed netlists and
flat timing across the levels have not run. The scan chains are not stitched in these databases.
