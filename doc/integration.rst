Coriander-HJE integration
=========================

Coriander-HJE is the hash-join engine of a columnar database accelerator. It takes build and probe
tuples as 512-bit AXI4-Stream beats on its east edge, sends the matches north as 512-bit beats, and
is driven by software through an AXI4-Lite slave on its south edge, where the clock, the resets and
the scan ports also enter. The engine (``hje_engine``) is built in ASAP7 for 1.4 GHz as one hard
block. It contains four hardened slices (``hje_slice``), the hardened dispatch (``hje_dispatch``),
81 SRAM macros and its own logic between them, and you place it as a single macro. Its ports and
registers are described in the interface guide (Coriander-HJE interface), and its design in the
specification (Coriander-HJE specification).

Revisions
---------

Two revisions share the RTL and the layout flow. A0 has a die of 249.156 x 775.44 um. In B0 the
HBM controller takes the east 10% of the engine's width. The A0 floorplan is drawn so that B0 is a
cut: the partitions, the north and south pins and every top unit but the east input registers lie
in the west 90% of A0. B0 is held to the outline and pin rules below.

.. list-table::
   :header-rows: 1

   * - item
     - B0
   * - height
     - 775.44 um, as A0
   * - width
     - at most 224.2404 um (90% of A0)
   * - area
     - at most 173,884.9 um2
   * - north and south pins
     - at their A0 distance from the west edge
   * - east pins
     - in their A0 order and at their A0 heights, on the new east edge
   * - west pins
     - none

B0 is laid out with the same flow, from A0's netlist and placed pins; in the build of 9f8fcf6 its die
is 224.208 x 775.44 um (173,860 um2) and its east pins stand 24.948 um west of A0's. Its pins are
compared one by one with A0's in the generated table Pins of revision B0 against A0, in which all
1,375 pins keep the rule; use it in place of the A0 figures of this guide when you place B0. Its port budgets, clocks, resets and scan chains are those of A0.

Outline and pins
----------------

The figures in this section are read from the routed DEF of the make signoff of ad364ff. The die
is 249.156 x 775.44 um (193,205.5 um2), and the core lies 2.16 um inside it on every side
(244.836 x 771.12 um). Each signal pin is a 24 x 84 nm shape at the die edge, placed on a 96 nm
grid. No pin is on the west edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
   * - east
     - M4
     - 579
     - 261.708 to 431.340 from the south edge
   * - north
     - M5
     - 579
     - 5.004 to 211.692 from the west edge
   * - south
     - M5
     - 217
     - 5.004 to 219.180 from the west edge
   * - west
     -
     - 0
     -

The groups below give the first and last pin of each group, measured from the west edge on the north
and south edges and from the south edge on the east edge. A result lane is the 64 data bits of one
result and its eight keep bits (lane k holds ``m_axis_tdata[64k+63:64k]`` and
``m_axis_tkeep[8k+7:8k]``). The south groups are interleaved, so their spans overlap.

.. list-table:: Pin groups of A0
   :header-rows: 1

   * - group
     - edge
     - layer
     - first (um)
     - last (um)
     - pins
   * - ``s_axis_tdata``
     - east
     - M4
     - 263.724
     - 431.340
     - 512
   * - ``s_axis_tkeep``
     - east
     - M4
     - 297.324
     - 315.852
     - 64
   * - ``s_axis_tlast``, ``tvalid``, ``tready``
     - east
     - M4
     - 261.708
     - 262.188
     - 3
   * - ``m_axis`` lane 0
     - north
     - M5
     - 5.004
     - 11.820
     - 72
   * - ``m_axis`` lane 1
     - north
     - M5
     - 29.964
     - 54.732
     - 72
   * - ``m_axis`` lane 2
     - north
     - M5
     - 72.876
     - 79.692
     - 72
   * - ``m_axis`` lane 3
     - north
     - M5
     - 97.740
     - 104.556
     - 72
   * - ``m_axis_tlast``, ``tvalid``, ``tready``
     - north
     - M5
     - 104.652
     - 110.124
     - 3
   * - ``m_axis`` lane 4
     - north
     - M5
     - 112.140
     - 118.956
     - 72
   * - ``m_axis`` lane 5
     - north
     - M5
     - 137.100
     - 145.548
     - 72
   * - ``m_axis`` lane 6
     - north
     - M5
     - 161.964
     - 186.828
     - 72
   * - ``m_axis`` lane 7
     - north
     - M5
     - 204.876
     - 211.692
     - 72
   * - AXI4-Lite channels and ``irq``
     - south
     - M5
     - 5.004
     - 218.028
     - 107
   * - ``s_axil_aclk``
     - south
     - M5
     - 106.284
     - 106.284
     - 1
   * - ``clk``
     - south
     - M5
     - 79.596
     - 79.596
     - 1
   * - ``rst_n``
     - south
     - M5
     - 112.812
     - 112.812
     - 1
   * - ``s_axil_aresetn``
     - south
     - M5
     - 112.620
     - 112.620
     - 1
   * - ``test_mode``
     - south
     - M5
     - 88.524
     - 88.524
     - 1
   * - ``scan_en``
     - south
     - M5
     - 86.604
     - 86.604
     - 1
   * - ``scan_in``
     - south
     - M5
     - 8.268
     - 219.180
     - 52
   * - ``scan_out``
     - south
     - M5
     - 5.388
     - 214.956
     - 52

The pin placer orders the bits within each group's span from the netlist, so a layout of another
netlist can reorder them (the layout of c979d5d moved 414 east pins by more than 1 um against that of
e9969aa). Take the pins from the DEF of the layout you integrate. To get every pin with its
coordinates, run the pin table script on a routed DEF:

.. code-block:: sh

    python3 scripts/pin_table.py build/engine/final.def --csv pins.csv

It prints the group and supply tables of this guide and writes one row a pin to the CSV file, with
its direction, edge, layer, center and distance from the west or south edge. The LEF abstract of
the engine carries the same pins.

The engine routes signals on M1 to M7, where M1 holds only the cells' pins and rails, and M8 and M9
carry nothing but the power mesh, which spans the whole die. Treat the outline as blocked on every
layer up to M9, and route no chip wire across it. The rows and the power grid stay at least 2.1 um
inside the die edge, and only the signal pins and their wires reach it.

Abutment and port budgets
-------------------------

The engine abuts three neighbours. The HBM controller on the east edge drives the ``s_axis_``
stream, the NoC router on the north edge takes the ``m_axis_`` results, and the south edge faces the
AXI4-Lite master and the chip's clock, reset and scan sources. Each of them gets a share of the
cycle outside the engine. An input budget is the latest arrival of the data at the engine's pin, and
an output budget is the time that your side needs after the pin, wire and setup included. Both count
from the mean arrival of the clock at the engine's registers, or from the edge at the
``s_axil_aclk`` pin for the AXI4-Lite group. The minimum is 0 ps on every port, so the engine keeps
its outputs stable until that reference edge, and your inputs to it may change right at it.

.. list-table:: Port budgets outside the engine, func mode
   :header-rows: 1

   * - edge
     - neighbour
     - ports
     - clock
     - input (ps)
     - output (ps)
   * - east
     - HBM controller
     - ``s_axis_*``
     - ``clk``, 714 ps
     - 285
     - 285
   * - north
     - NoC router
     - ``m_axis_*``
     - ``clk``, 714 ps
     - 357
     - 357
   * - south
     - AXI4-Lite master
     - ``s_axil_*`` but ``s_axil_aclk``, and ``irq``
     - ``s_axil_aclk``, 1,428 ps
     - 643
     - 643
   * - south
     - reset, test and scan sources
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, 714 ps
     - 643
     - 643

In shift and capture mode every port has 643 ps against ``clk`` at 5 ns. The budgets assume that
each input is driven by a ``BUFx4_ASAP7_75t_R`` and that each output sees 5 fF, so your drivers must
be at least that strong and your loads no larger. The engine's timing keeps 21 ps of setup and 8 ps
of hold uncertainty on every clock, which must cover the jitter of ``clk``.

Because the budgets count from the mean register arrival inside the engine, balance the
neighbours' clocks to that arrival and not to the ``clk`` pin. The engine's timing views are written
from its routed database with the clock tree built, so the chip's timing with those views sees the
engine's own clock latency.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - where
     - period
   * - ``clk``
     - input at the south edge, 80.364 um from the west edge
     - 714 ps (1.4 GHz), and 5 ns (200 MHz) in shift and capture
   * - ``axil_clk``
     - inside, from ``clock_divider`` through ``clock_mux``, clocks the register file
     - 1,428 ps
   * - ``s_axil_aclk``
     - output at the south edge, 98.700 um from the west edge, a copy of ``axil_clk``
     - 1,428 ps, and that of ``clk`` in shift and capture

The divider passes every second pulse of ``clk`` through a clock gate, so ``s_axil_aclk`` rises with
every second rising edge of ``clk`` and falls with the falling edge that follows. It is high for
357 ps, a quarter of its own period. Which of two rising edges of ``clk`` it rises with is set when
the divider restarts after a reset of both domains, and is not fixed at the ports. In test mode the
clock mux passes ``clk`` itself to the register file and to ``s_axil_aclk``.

Clock the master's side of the AXI4-Lite interface on the rising edge of ``s_axil_aclk`` as it
arrives there. The engine times the AXI4-Lite group from the edge at its own ``s_axil_aclk`` pin,
which leaves 643 ps of the 1,428 ps period to your side in each direction. The wire that carries
``s_axil_aclk`` to the master counts against both. It delays the master's outputs within their
643 ps, and it takes hold margin from the engine's outputs at the master, since their minimum output
delay is 0 ps. Keep that clock wire no longer than the data wires of the interface, or give the
master's inputs hold margin of their own.

The engine's tree runs from the ``clk`` pin to the partitions' clock pins and the top's registers,
and each partition's tree starts at its clock pin. The figures below were measured on the routed
engines of the make signoff of ad364ff with ``make MEASURE_STAGE=final check-clocks``, on parasitics
extracted as the sign-off run extracts them. Both engines' trees are built of ``BUFx12`` and
``BUFx12f``; B0's under a clock slew limit of 70 ps (runs record Clock tree, sections Trunk buffers
and Slew limit in B0).

.. list-table:: Clock tree of A0, and of B0 in brackets
   :header-rows: 1

   * - figure
     - limit (ps)
     - slow corner (ps)
     - fast corner (ps)
   * - insertion delay, ``clk`` pin to a register
     - 645
     - 643.4 (633.4)
     - 451.1 (433.4)
   * - insertion delay through the divider
     - 765
     - 680.5 (637.9)
     - 450.8 (429.9)
   * - engine's tree, ``clk`` pin to a partition's clock pin
     - 300
     - 273.3 to 296.7 to the slices, 203.7 to the dispatch (274.2 to 284.2, and 230.9)
     - 194.9 to 221.4, and 148.0 (194.7 to 206.3, and 165.7)
   * - inside a partition, clock pin to a register
     - 300
     - up to 339.0 in a slice and 391.2 in the dispatch (343.3 and 388.5); open
     - up to 221.3 and 268.2 (224.2 and 266.7)
   * - skew within a partition
     - 60
     - 34.9 (34.9)
     - 29.6 (29.6)
   * - skew across levels
     - 120
     - 70.5 (55.2)
     - 64.6 (47.0)

Resets
------

``rst_n`` resets the ``clk`` domain and ``s_axil_aresetn`` the register-file domain. Both are active
low. Each is asserted asynchronously and released through a two-stage synchronizer of its own, so
you can release it at any time and from any clock. The release is taken at the first or second
rising edge after it, depending on where it falls. Inside, the core reset is synchronous, so
``clk`` must run while a reset is asserted.

Assert each reset for at least 16 cycles of ``clk`` (8 of ``s_axil_aclk``), as the interface guide
requires (Coriander-HJE interface, section Resets). At power-up, assert both together for at least
that long with ``clk`` running. The guide sets no order for their release. The clock divider is
reset only while both resets are asserted. ``s_axil_aclk`` therefore stops low under a reset of both
domains. The register file's ready and valid outputs and ``irq`` are held low by its reset
synchronizer from the fall of ``s_axil_aresetn``, also while the clock is stopped, as the interface
guide gives (Coriander-HJE interface, section Resets). In the reset simulation of the routed
netlists of the make signoff of ad364ff (``make sim-reset-netlist``, both resets released together
and ``s_axil_aresetn`` first) every control output was known from cycle 4 of ``clk`` on, and the
AXI4-Lite outputs and ``irq`` from cycle 1.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Aborts the job and empties the core. ``s_axis_tready`` falls at the third rising edge of
       ``clk`` after ``rst_n`` falls, and ``m_axis_tvalid`` at the fourth. The registers keep
       their values and stay accessible, ``STATUS.ABORTED`` is set if a job was running, and
       ``s_axil_aclk`` keeps running.
   * - ``s_axil_aresetn`` alone
     - Returns every register to its reset value and drops an AXI4-Lite access in progress. A
       running job goes on with the salt it latched. ``s_axil_aclk`` keeps running.
   * - both
     - Every register returns to its reset value (``ABORTED`` clear), and the clock divider
       restarts.

After ``rst_n`` alone the east source may still hold beats of the aborted pass. Write ``DISCARD``
to drop them up to their ``tlast`` before the next ``START``, unless you reset the source too. A
reset of both domains in a stream phase has not been simulated: the bench applies both resets with
AXI4-Lite responses waiting, but only while the core is idle or ready.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - func
     - 0
     - 0
     - 714 ps
   * - shift
     - 1
     - 1
     - 5 ns
   * - capture
     - 1
     - 0
     - 5 ns

In test mode the register file runs on ``clk``, so every flop shifts on one clock, and the reset
synchronizers pass the raw resets, which the tester then drives as data. Every flop but those of
the reset synchronizers is on one of 52 chains. Chain n starts at ``scan_in[n]`` and ends at
``scan_out[n]``, and the chains shift on each rising edge of ``clk`` while ``test_mode`` and
``scan_en`` are high. Every scan flop feeds the next one's scan input from its inverted output, so a
``scan_out`` bit returns the bit that entered its ``scan_in`` a chain length earlier, inverted on a
chain of odd length. Each ``scan_out`` is ANDed with ``test_mode`` and is 0 in func mode.

.. list-table:: Scan chains, release build of 6893d9d
   :header-rows: 1

   * - level
     - ``scan_in`` and ``scan_out`` bits
     - length (flops)
     - inverting bits
   * - ``u_slice_0`` to ``u_slice_3``
     - 0 to 23, six a slice
     - 1,368, and 1,367 on the sixth chain of each slice
     - 5, 11, 17, 23
   * - ``u_dispatch``
     - 24 to 39
     - 1,335 on bits 24 and 34 to 37, 1,334 on the others
     - 24, 34 to 37
   * - engine's own logic
     - 40 to 51
     - 1,326 on bits 40 and 41, 1,325 on bits 42 to 51
     - 42 to 51

A full load or unload takes 1,368 shift cycles, 6.84 us at 200 MHz. The shift through all 52
chains of the routed netlists passed in ``make scan-shift-engine`` (build of fcf110d). ``scan_en``
is held constant in every mode of the constraints, so its own switching is not timed. Its tree
reaches the latest enable pin 2,041 ps after the port (slow corner, estimated at placement, release
build of 6893d9d), and the tester must change ``scan_en`` at least that long before the next rising
edge of ``clk``.

Power
-----

The supplies are ``VDD`` and ``VSS`` at the kit's 0.7 V. Their pins are the vertical M9 straps of the
engine's mesh. The mesh is given in the table below, with the strap counts and first centers read from
the routed DEF of the release build of 7961049. ``VDD`` and ``VSS`` straps alternate 3.24 um apart on
M8 and M9. Stacked vias join the mesh to the engine's own M5 straps and to the partitions' M5 straps,
which the partitions use as their supply pins.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - straps
   * - M9 (supply pins)
     - vertical
     - 2.0
     - 6.48
     - ``VDD`` 37 from 7.40 um, ``VSS`` 38 from 4.16 um off the west edge
   * - M8
     - horizontal
     - 2.0
     - 6.48
     - 119 of each net
   * - M5, engine's own cells
     - vertical
     - 0.12
     - 5.4
     -
   * - M5, inside the partitions
     - vertical
     - 0.12
     - 2.7
     -

Feed both nets onto the M9 straps from the chip's bumps at their 50 um pitch over the whole die.
Every point of the die lies within 3.24 um of a strap of each net, so a bump's pad lands on straps of
its own net wherever it stands. Static drop is at most 3% of the supply per rail, split as 2% for
the engine's mesh and 1% within a partition. The sign-off runs take the feed points of a bump grid
from the die's south-west corner, VDD at 25 um plus multiples of 50 um and VSS half a pitch off,
each bump on a 16 um pad. If your bump grid sits elsewhere, regenerate the points with ``make
bump-sources`` after moving the grid in ``scripts/bump_sources.py``, and run the drop again.

.. list-table:: Static drop, make signoff of ad364ff
   :header-rows: 1

   * - level
     - share
     - measured
   * - engine's mesh
     - 2% (14 mV)
     - A0 0.99% (VDD) and 1.86% (VSS), B0 1.52% and 1.88%, on the M8 and M9 mesh (``make
       mesh-drop``, without the via stacks and rails below M8); the sign-off analysis reads 11.0%
       (B0 11.15%), because it draws each partition's current at one node (open)
   * - slice
     - 1% (7 mV)
     - 0.45% (3.15 mV)
   * - dispatch
     - 1% (7 mV)
     - 0.34% (2.36 mV)

The same runs give each level's power in the testbench's workload at the typical corner, on
extracted parasitics. The memories have typical models only, so these figures are estimates.

.. list-table:: Power in the workload, make signoff of ad364ff
   :header-rows: 1

   * - level
     - power (mW)
   * - slice, each of four
     - 176.6
   * - dispatch
     - 100.2
   * - engine's own logic and the overflow table's memory
     - 38.5
   * - whole engine
     - 845.2 (B0 844.4), about 1.21 A at 0.7 V

At idle, with the clocks running and no traffic, the standard cells of the whole engine draw
17.141 mW against 308.666 mW at full load (``make MEASURE_STAGE=final check-power``, make signoff
of ad364ff, macros aside; B0 16.464 against 307.745 mW).

Views
-----

``make handoff`` builds the views that you place and time the engine with, for each of the levels
``slice``, ``dispatch`` and ``engine``, under ``build/handoff/LEVEL/``, from the routed databases,
in about two minutes; the layout flow guide (Coriander-HJE layout flow, section Hand-off views) lists
how each view is made. ``make handoff HANDOFF_LEVELS=engine_b0`` builds B0's, which no run has
checked yet. Each mode's SDC is written from the routed netlist and gives the project's own slack at
the slow corner; at the fast corner it differs by up to 3.3 ps, because the project's constraints
choose the register that port delays count from at each corner and one SDC holds one choice. The
engine's Liberty relates every arc to ``clk``, so you declare the divided clock at the chip level.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout, partitions included
   * - LEF abstract
     - outline, pins and blockages
   * - Liberty
     - timing at the slow, typical and fast corners
   * - netlist
     - the routed netlist
   * - SPEF
     - extracted parasitics, one file a corner
   * - SDC
     - standalone constraints for each mode (func, shift and capture)

The kit's fake memories ship no layout, so the GDS holds them as empty cells, and the chip's merge
must supply their layouts or keep them empty in the same way. The kit's extraction rules hold a
single model, so the three SPEF files are equal. The memories' timing models are typical only, and
the constraints derate them by 10% where the cells take 5%.

Open items
----------

The engine is not signed off. That takes SIGNOFF PASS at every level from one ``make signoff``, with
the project's own checks passing. The open items are these:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - engines' drop in the sign-off model of a hardened block
     - A0 11.0% (VDD) and 7.7% (VSS) at the partitions' centres, B0 11.15% and 7.70%; on the mesh
       A0 0.99% and 1.86%, B0 1.52% and 1.88%
     - make signoff of ad364ff
   * - probe rate on uniform keys
     - 4.863 tuples a cycle against 7.0, with every key of a build of 16,384 uniform keys probed
       once in build order; 5.900 in random order and 6.281 with the workload's mix (seven in eight
       probes hit) on the same build; the overflow table serves one probe at a time
     - make signoff of ad364ff (bench run ``uniform``)
   * - trees inside the partitions
     - 391.2 ps in the dispatch and up to 339.0 ps in a slice under A0's tree (388.5 and 343.3 ps
       under B0's), against 300 ps
     - make signoff of ad364ff
   * - flat hold across the levels at the fast corner
     - A0 -5.42 ps on the north lanes' ``m_axis_tready`` paths (A0's sign-off timing meets hold,
       +5.22 ps); B0 meets it (+5.50 ps)
     - make signoff of ad364ff
   * - engine's placed slack, ideal clocks
     - A0 -46.87 ps against -36 ps (B0 -24.77 ps); routed +7.67 and +5.04 ps in the layout flow
     - make signoff of ad364ff
   * - flat timing of the placed levels, ideal clocks
     - -54.46 ps setup at the slow corner and -3.43 ps hold at the fast corner
     - make signoff of c979d5d
   * - both resets together in a stream phase
     - not simulated (simulated with AXI4-Lite responses waiting and the core idle)
     -
