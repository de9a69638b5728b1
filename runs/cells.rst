First synthesis and the choice of SUB_BANKS
============================================

The engine was planned at about 300,000 placed cells, and ``SUB_BANKS`` was left at 1 or 2 until the first
synthesis. Each level was synthesized on its own at the slow corner, at 714 ps, with the same RTL at both
settings. Only the constant in ``hje_pkg`` differed, in a scratch copy of the RTL. The engine's own logic
was synthesized with the slice and the dispatch as black boxes. The counts are the synthesis cell report
(``synth.cells.rpt``), macros included.

You can repeat the ``SUB_BANKS = 2`` row with ``make synth``.

Cell and flop counts
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - cells at 2
     - flops at 2
     - cells at 1
     - flops at 1
   * - slice
     - 4
     - 32,866
     - 7,927
     - 16,633
     - 3,968
   * - dispatch
     - 1
     - 111,500
     - 18,635
     - 73,615
     - 13,255
   * - engine, own logic
     - 1
     - 43,044
     - 12,855
     - 27,490
     - 8,746
   * - total
     -
     - 286,008
     - 63,198
     - 167,637
     - 37,873

The flop counts include the six reset synchronizer flops of the engine and exclude the clock gates (three
in each slice and in the dispatch, four in the engine).

Choice
------

``SUB_BANKS`` stays 2. At 2 the four slices, the dispatch and the engine's own logic come to 286,008 cells
before layout, 5% under the plan, and placement adds taps, port buffers and repair buffers on top. At 1 the
total is 167,637, 44% under the plan, and the engine would also lose half its dense capacity and half its
probe rate.

Timing at synthesis
-------------------

Synthesis estimates the layout's wires and clock tree. At 2 its worst slack against 714 ps was:

.. list-table::
   :header-rows: 1

   * - level
     - worst slack (ps)
     - worst path
   * - slice
     - -37
     - match queue read pointer to the result port register
   * - dispatch
     - -35
     - beat register through a hash lane's partial products
   * - engine, own logic
     - +3
     - result packer output register to ``m_axis_tdata``

Both misses are about 5% of the period by the estimate, and placement will show whether they remain. The
synthesis log lines of the current runs are kept with the tool settings.

Not checked here
----------------

The counts are synthesis counts. The placed counts, with taps and buffers, come from the layout of each
level, and the scan swap changes flop cells but not their number.

Cells added by layout
---------------------

The four slices, the dispatch and the engine's own logic come to 299,144 cells in synthesis, or
299,230 with the 86 macros and partitions, and to 385,316 once placed. Placement therefore adds
86,172 cells, and the stages after it bring the routed levels to 432,339, fill and decap aside. The
figures of this section come from the release build of 6893d9d, whose placed and routed counts
equal those of the build of fcf110d, read by the scripts of a6da6b7 in a clone of the project.

You can count them yourself with ``make cell-origins``. It reads the database of every stage of each
level, from the synthesized netlist (``1_floorplan``) to ``final``, and classes each cell by the name
that the flow's step gives it, by its master and by the first stage that holds it. Each level's counts
go to ``build/LEVEL/reports/cell_origins.rpt``, and the whole engine's, with every slice counted four
times, to ``build/engine/reports/cell_origins_whole.rpt``. A cell of no known kind is listed by name
and fails the target. None was found in this build.

Where placement adds them
~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement's repair buffers are the ``rebuffer`` cells that the timing-driven passes of global
placement keep. The setup repair of detailed placement names its buffers the same way, so the first
stage that holds a buffer tells them apart.

.. list-table:: Cells added up to placement, release build of 6893d9d
   :header-rows: 1

   * - kind
     - stage that adds them
     - one slice
     - four slices
     - dispatch
     - engine
     - whole engine
   * - taps and end caps
     - taps
     - 4,161
     - 16,644
     - 4,109
     - 18,146
     - 38,899
   * - global placement repair buffers
     - global placement
     - 1,510
     - 6,040
     - 17,545
     - 10,048
     - 33,633
   * - setup buffers
     - detailed placement
     - 493
     - 1,972
     - 0
     - 4,134
     - 6,106
   * - ``scan_en`` tree
     - scan chains
     - 584
     - 2,336
     - 2,184
     - 974
     - 5,494
   * - slew, load and length buffers
     - global placement, scan chains
     - 17
     - 68
     - 401
     - 1,668
     - 2,137
   * - tie cells
     - global placement
     - 255
     - 1,020
     - 383
     - 53
     - 1,456
   * - hold buffers
     - detailed placement
     - 0
     - 0
     - 12
     - 0
     - 12
   * - synthesized cells taken out
     - global placement, detailed placement
     - -211
     - -844
     - -609
     - -112
     - -1,565
   * - cells added
     -
     - 6,809
     - 27,236
     - 24,025
     - 34,911
     - 86,172

Global placement added 2,510 buffers in the slice, 18,779 in the dispatch and 16,411 in the engine.
The scan chain stage took out the repeater strings that they had formed on ``scan_en`` (437, 1,234
and 1,098), and the setup repair of detailed placement took out more of them (563 in the slice,
5,265 in the engine). The engine's 18,146 taps and end caps stand on 7,600 row pieces, because the
rows are cut at every partition and macro.

The stages after placement add the port buffers, the clock trees, most of the hold buffers and more
setup repair:

.. list-table:: Cells of the routed levels, release build of 6893d9d
   :header-rows: 1

   * - kind
     - stages that add them
     - one slice
     - dispatch
     - engine
     - whole engine
   * - synthesized logic
     - synthesis
     - 31,479
     - 118,031
     - 50,136
     - 294,083
   * - taps and end caps
     - taps
     - 4,161
     - 4,109
     - 18,146
     - 38,899
   * - hold buffers
     - detailed placement, clock tree, global route, routed repair
     - 2,748
     - 16,829
     - 9,847
     - 37,668
   * - global placement repair buffers
     - global placement
     - 1,368
     - 14,879
     - 8,325
     - 28,676
   * - setup buffers
     - detailed placement, clock tree, global route
     - 937
     - 4,204
     - 4,092
     - 12,044
   * - ``scan_en`` tree
     - scan chains
     - 584
     - 2,184
     - 881
     - 5,401
   * - logic rebuilt by setup repair
     - clock tree, global route
     - 698
     - 1,065
     - 497
     - 4,354
   * - port buffers
     - clock tree
     - 467
     - 1,173
     - 1,288
     - 4,329
   * - clock tree buffers
     - clock tree
     - 404
     - 1,095
     - 790
     - 3,501
   * - slew, load and length buffers
     - global placement, scan chains, clock tree
     - 17
     - 293
     - 1,567
     - 1,928
   * - tie cells
     - global placement
     - 255
     - 383
     - 53
     - 1,456
   * - cells
     -
     - 43,118
     - 164,245
     - 95,622
     - 432,339

The engine's hold buffers include the 136 that the clock tree stage puts on the reset paths of the
test modes. Fill (188,324) and decap (274,051) come on top at the finishing stage.

Cells that the layout could do without
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cell-surplus`` measures, on each routed database, the kinds that a check can judge. It
counts taps in row pieces that hold no other cell, times the ``scan_en`` tree as a signal, and takes
the repair buffers of one kind out at once on a copy in memory. A buffer whose joined net then keeps
its slew and load limits, and whose driver keeps its setup slack (or loses no more than 1 ps where it
was already negative), is counted spare. That check runs at the slow corner in func mode on
placement estimates of the wires, before and after, and inverters of a kind are left in and untested.
``make hold-groups`` judges the hold buffers on the extracted wires at the fast corner in every mode
(record Hold repair of the engine). A hold buffer is spare when every end that it serves keeps the
margin without it and without the hold buffers of every later stage.

.. list-table:: Added cells that no check needs, release build of 6893d9d
   :header-rows: 1

   * - kind
     - level
     - cells
     - spare
     - evidence
   * - hold buffers
     - engine
     - 9,847
     - 4,696
     - no end needs them at 10 ps of hold in any mode: 1,808 of the routed repair's 1,837, 2,641 of
       global route's 2,875 and 247 of the clock tree stage's 5,135
   * - hold buffers
     - dispatch
     - 16,829
     - 1,189 at 25 ps, 9,283 at 10 ps
     - 13,633 of them stand on scan paths (``SI``), which the 25 ps margin pads as much as the input
       ports that it was set for
   * - hold buffers
     - slice
     - 2,748
     - 894
     - 750 of global route's 965 and 144 of the clock tree stage's 1,783, at 10 ps
   * - taps and end caps
     - engine
     - 18,146
     - 7,466
     - they stand in the 3,339 row pieces that hold nothing but fill, which are the 3.24 um strip of
       the west margin (1,263 pieces), the 8.64 um channel between the slices (512) and the 34.24 um
       east of the slices (1,564)
   * - global placement repair buffers
     - slice, dispatch, engine
     - 705, 7,058, 8,325
     - 141, 2,354, 3,692
     - their nets keep the limits and setup slack once they are out. The 663 and 7,821 inverters of
       the kind in the slice and the dispatch were not tested.
   * - setup buffers
     - slice, dispatch, engine
     - 535, 1,820, 4,092
     - 276, 1,465, 1,861
     - as above, with 402 and 2,384 inverters untested
   * - slew, load and length buffers
     - slice, dispatch, engine
     - 17, 293, 1,567
     - 12, 248, 645
     - as above

Over the whole engine, with each slice counted four times, that is 9,461 hold buffers at the levels'
own margins (17,555 with the dispatch judged at 10 ps), 7,466 taps, 6,610 global placement buffers,
4,430 setup buffers and 941 slew and length buffers. Each kind was measured alone, so the sum was
not measured. Taking every buffer of a kind out at once judges each net with its neighbours' buffers
gone as well, so the spare counts are low rather than high.

The ``scan_en`` trees stay well inside their load. At the slow corner on extracted wires, the slew at
the enable pins has a median of 74.9 ps in the slice, 52.9 ps in the dispatch and 79.0 ps in the
engine (90th percentile 78.2, 58.1 and 106.1 ps) against the library's 320 ps, and a ``BUFx4f`` may
drive 184 fF where its cluster takes 16 enable pins. The worst pins reach 145, 248 and 247 ps, so a
larger cluster would have to be checked at those. The tree's clusters hold 15.5 pins on average in
the slice, 17.5 in the engine and 10.4 in the dispatch, whose split by halves leaves clusters of at most
11 pins. The trees were not rebuilt with larger clusters.

The port buffers and the clock trees are kept by rule and by the tree builder, and were not judged.
Each short row piece still carries a tap at both ends. In 1,953 pieces of each slice and 3,808 of
the engine, one tap would leave every cell within the tap distance of 25 um, but whether the kit's
rules need both was not checked.

Changes to the flow
~~~~~~~~~~~~~~~~~~~

None of these changes has been made or built. The expected counts are the spare or needed counts
above, for this build.

#. The routed repair (``flow/eco.tcl``) repairs hold even when hold already meets
   ``ROUTED_HOLD_MARGIN``, and the repair then pads every end that meets hold narrowly. Run its hold
   repair only when the worst hold slack, timed again after the setup changes, is under the margin.
   In this build hold stood at +10.36 ps before the stage, and 1,808 of its 1,837 buffers are spare,
   so the stage would add 0 to 29.
#. At the engine, repair hold at global route only where hold misses 0 ps, and leave the margin to
   the routed repair, which times the routed clock tree and extracted wires. Global route would then
   keep 234 of its 2,875 hold buffers. The partitions have no routed repair, so they need that stage
   first, and the slice would then lose 750 of its 965 for each instance.
#. Keep the dispatch's 25 ps of hold (``HOLD_MARGIN``) for the paths from its input ports, in a second
   round from those ports as ``TEST_HOLD_PORTS`` does at the engine, and repair the rest at 10 ps.
   That takes out the 9,283 hold buffers that are spare at 10 ps.
#. Stitch each chain's flops in the order of their clock leaves, so that a scan path stays on one
   branch of the tree. With no skew between neighbours, the scan paths need 10 hold buffers at the
   engine, 10 in each slice and 29 in the dispatch at 10 ps, against 2,068, 908 and 13,633 today.
#. Give the engine's tree the partitions' skew bound of 50 ps (``CTS_MAX_SKEW``) and balance the gated
   branches of the overflow table and the packer. Their flop-to-flop ends need no hold buffer at
   10 ps with no skew, against 2,537 today.
#. Run global placement with ``-keep_resize_below_overflow 0``, so that its timing-driven repair
   stays virtual and the repair after it adds only what the placed netlist needs. The measured spare
   puts the gain at up to 6,610 buffers over the whole engine.
#. After global route, take out the setup and slew buffers whose nets keep their limits and slack
   without them, before the repair runs, which takes out up to 5,371 buffers over the whole engine.
#. Leave out the engine's rows where no cell is placed, that is the strip of the west margin, the
   channel between the slices and the empty rows east of the slices. Up to 7,466 taps and end caps go,
   with the fill and decap of those rows.
#. Cluster ``scan_en`` into groups of up to 32 pins, split by count rather than by halves. The leaf
   buffers would fall to about half, but the slew at the worst enable pins, today up to 248 ps, has to
   be measured first.

The record Hold repair of the engine gives the engine's hold changes, the clock arrival at the
overflow table's macro among them, with their expected counts.

Not checked
~~~~~~~~~~~

The spare counts of repair buffers rest on placement estimates at the slow corner. Hold, the fast
corner, the test modes and routing were not judged for them, and taking a buffer out shortens the
paths it served, which can cost hold. The ``scan_en`` tree and the taps were judged on the routed
databases only. No change above has been laid out, so none of its expected counts was measured.
