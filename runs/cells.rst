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
