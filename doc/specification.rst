Coriander-HJE specification
===========================

Coriander-HJE joins a build relation of at most 16,384 tuples (refused tuples and dropped lanes do not
count against it) with a probe relation of any length. A tuple is a 32-bit key and a 32-bit row ID. The
build relation is held in a concise hash table: an occupancy bitmap with prefix counts, a dense array
of tuples indexed by rank, and a small chained overflow table. Tuples arrive from the east as 512-bit
AXI4-Stream beats of eight tuples, and every match leaves to the north as one 64-bit result in 512-bit
beats. The engine runs at 1.4 GHz in ASAP7 and is built as two hardened partition types, the dispatch
and the slice, under the top level, the engine. Ports and registers are given in the interface guide
(Coriander-HJE interface).

Join procedure
--------------

You start a job by writing ``START``. The sequencer then runs five phases in order.

.. list-table::
   :header-rows: 1

   * - phase
     - input
     - what happens
   * - clear
     - none
     - Every bitmap word is written to zero and every dense entry to the empty marker (row ID
       0xFFFF_FFFF, key 0). The overflow table's bucket heads are cleared. 256 cycles; no beat is taken.
   * - mark
     - build stream, first pass
     - Each tuple sets the first free bit of its window. A tuple that finds no free bit, or whose
       sub-bank already holds 2,048 keys, is inserted into the overflow table and sets the spill flag of
       its home slot pair.
   * - sweep
     - none
     - Each bitmap word gets the number of set bits in all lower words of its sub-bank, its prefix
       count. 128 reads and 4 cycles of pipeline. Bits and spill flags are kept.
   * - place
     - build stream, second pass
     - You send the same tuples in the same order. Each tuple is written to the first empty candidate
       of its window. A tuple with no empty candidate went to the overflow table in the mark pass and is
       skipped.
   * - probe
     - probe stream
     - Each tuple reads its candidates and gives one result for every candidate with an equal key. A
       probe whose home slot pair has its spill flag set is also looked up in the overflow table.

Each stream phase ends with the beat that carries ``tlast``. ``s_axis_tready`` then stays low until
every tuple of the phase has retired, and only then does the next phase begin. The sequencer keeps an
in-flight count for this. It adds the tuples that the east input stage takes, adds one for each probe
that a slice also sends to the overflow table, and subtracts one for each branch that retires. A
tuple's slice branch retires once the slice has written its bitmap word (mark), written or skipped its
dense entry (place), or handed its last result to the packer (probe). A mark tuple that spills is not
retired by the slice; the overflow table retires it once it is inserted or dropped. A probe that is
also sent to the overflow table is counted again when the slice sends it, two cycles before its slice
branch can retire, and the overflow table retires that branch once its last result has been handed to
the packer. The count therefore cannot reach zero while any result of the stream is still on its way.

After a probe stream's last results are sent, the engine enters the ready phase. The table stays
valid, and ``PROBE`` starts another probe stream without a rebuild. ``s_axis_tready`` stays low in the
ready phase, so beats of a next job are never taken as probes.

The place pass repeats the mark pass exactly only if each sub-bank sees the build tuples in the same
order in both passes. The dispatch therefore delivers tuples to each sub-bank in stream order (beat
order, then lane order) whatever the stalls, and the salt is latched at ``START``. A tuple with no free
bit in the mark pass finds all its window's candidates filled in the place pass, and a tuple refused
for a full sub-bank finds no candidate that a later tuple could fill, so both are skipped there.

Hashing
-------

With ``S`` = 4 x ``SUB_BANKS`` = 8 sub-banks and h = (key x salt) mod 2^32, where bit 0 of the salt is
forced to 1:

.. list-table::
   :header-rows: 1

   * - field
     - bits of h
     - range
   * - sub-bank (slice = sub-bank / 2, sub-bank in slice = sub-bank mod 2)
     - [31:29]
     - 0 to 7
   * - home slot s
     - [28:16]
     - 0 to 8191

The window of home slot s is slots s to min(s + 7, 8191); windows do not wrap, so the set slots of a
window always have consecutive ranks. Slot s is bit s mod 32 of bitmap word s / 32, and its home slot
pair is s / 2.

Bitmap word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - occupancy, bit i for slot 32w + i
   * - [47:32]
     - prefix count: set bits in words 0 to w - 1 of the sub-bank (at most 2,048)
   * - [63:48]
     - spill flags, bit j for home slot pair 16w + j

The rank of a set slot is its word's prefix count plus the set bits below it in the word. Rank r is
stored in dense macro r mod 8 at address r / 8, as {row ID, key} with the key in the low half. A
window's candidates therefore lie in eight different macros and are read in one cycle. A capacity
spill leaves no trace in the occupancy bits, so the spill flag is what sends such a key's probes to
the overflow table. With 16,384 uniform keys about 1.5% of probes of stored keys and about 0.5% of
probes of absent keys read the overflow table (1.09% to 2.12% and 0.22% to 0.84% over the twelve
builds of the testbench's uniform run of a71b77f).

Units and levels
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - engine
     - ``hje_engine``
     - 1
     - east input stage, sequencer, overflow table, result packer, AXI4-Lite register file, clock divider,
       clock mux, reset synchronizers
   * - dispatch
     - ``hje_dispatch``
     - 1 (``u_dispatch``)
     - beat queue, eight multiply-shift lanes, 8 x S crossbar with one queue for each sub-bank
   * - slice
     - ``hje_slice``
     - 4 (``u_slice_0`` to ``u_slice_3``)
     - ``SUB_BANKS`` sub-banks, each with bitmap, rank, dense and match stages

``SUB_BANKS`` is a parameter of ``hje_slice`` with no override at the top. It is 2, which the first
synthesis chose (see the runs record). At 1 the engine holds 8,192 dense tuples and takes four probes a
cycle, and a 16,384-row build overflows.

East input stage
~~~~~~~~~~~~~~~~

The east beat is registered within reach of the east pins, decoded into eight lane valids, filtered
(empty lanes, unequal ``tkeep``, the reserved row ID in build passes), counted, registered again and
sent to the dispatch. The east stage holds one credit for each of the dispatch's eight beat slots.
``s_axis_tready`` is a register, raised for the next cycle only while a credit remains after the
current cycle's transfer, so every beat taken has a slot. It falls in the cycle after a beat with
``tlast`` is taken. In the discard phase beats are taken and dropped.

Dispatch
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - input register and beat queue
     - eight beat slots, bypassed while empty, one credit back to the east stage for each beat taken
   * - beat register
     - the beat that enters the hash lanes
   * - hash 1
     - key x salt from the radix-4 recoded salt, reduced to four rows in carry-save form
   * - hash 2
     - the rows reduced to two; each byte of the top half added for either carry in, and the carries
       out of the two low bytes
   * - hash 3
     - the top bytes selected by their carries; one-hot sub-bank and home slot registered
   * - route
     - the tuples of the beat for each sub-bank, and each lane's offset among them
   * - crossbar
     - the beat is written into the sub-bank queues, up to eight tuples a queue a cycle, in lane order
   * - queue read and output register
     - one tuple a sub-bank a cycle while the sub-bank has a credit

The salt is static during a job, so it is recoded once into radix-4 digits in each lane, and the
partial products need no adder. Only the top 16 bits of h are used, and no carry ripples through more
than a byte in one stage. Each sub-bank queue takes its own copy of the lane offsets and keeps one read
pointer for each 16 bits of its head, which keeps every select near the bits it steers. A stall holds the hash pipeline through a clock gate of its own, so
the late stall decision meets one latch instead of the load muxes of every pipeline register.

Each sub-bank queue holds 16 tuples. A beat is written only when every queue has room for all of its
tuples for that queue, so the beat is never split and order is kept. A queue at the lanes instead of
at the sub-banks was rejected, because head-of-line blocking caps it near five tuples a cycle. The
dispatch holds one credit for each slot of a slice's input queue (8) and sends a tuple only with a
credit in hand, so the slice never overflows however far apart the partitions are placed.

Sub-bank pipeline
~~~~~~~~~~~~~~~~~

A sub-bank takes one tuple a cycle in mark and probe, and two tuples every four cycles in place. The
stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P
     - port register
   * - Q
     - input queue, 8 tuples, bypassed while empty; its head (or P) drives both bitmap read addresses
       (words w and w + 1)
   * - B
     - bitmap data; mark: merge the two most recent writes, find the first free bit of the window, set it
       or the spill flag, register the word for writing; probe and place: window extract and the first
       levels of the masked count
   * - R
     - finish the count and add the prefix count, giving the rank register
   * - A
     - the rank register drives the eight dense addresses (rank / 8, plus 1 for macros below rank
       mod 8) without another register
   * - D
     - dense data; probe: compare eight keys; place: empty test with the previous tuple's chosen rank
       treated as filled, then the write register
   * - M
     - match queue; one result a cycle
   * - O
     - result port register

A probe that finds the queue empty issues from P, so from P to the result port register it takes 6
cycles without contention (7 is the limit). An assertion in the slice checks this figure. Mark reads
and writes the bitmap in one pass through B, and a tuple's write lands two cycles after its read
data, so the next two tuples take the word from the two write-back registers instead of the macro.
Place issues tuples in two cycles out of four, so the dense macros are read in two cycles and written
in the other two (a tuple issued in cycle t reads in t + 3 and writes in t + 5). The second tuple of a
pair reads before the first one's write lands, so the first one's chosen rank is forwarded into its
empty test. An assertion checks that the word that every place write replaces is empty.

A probe enters the pipeline only when the match queue (6 entries) has room for every tuple in flight,
so nothing stalls behind the macros. A probe with several matches leaves one result a cycle. A tuple
that spills or whose spill flag is set goes to the overflow queue (4 entries), which also holds back
the issue when full.

Overflow table
~~~~~~~~~~~~~~

The table is a chained hash table of 256 entries in one 256x128 single-port macro. Word i holds bucket
head i in [8:0] (index and valid bit) and entry i in [127:64] as key, row ID and the next index with its
valid bit in [62:54]. The bucket is home slot bits [7:0]. Entries are taken in order from 0, so all 256
are usable. An insert reads the bucket word and the new entry's word and writes both (4 cycles). A
lookup reads the bucket head and then one entry every two cycles along the chain, and hands every
matching entry to the packer as a result. Requests of the eight sub-banks queue in 4-entry queues (one
credit each back to the slice) and are served round-robin. A mark tuple that finds the table full sets
``ERROR.OVERFLOW_FULL`` and is counted in ``DROPPED``.

Result packer
~~~~~~~~~~~~~

Each sub-bank's results land in an 8-entry queue at the packer, which returns one credit to the slice
for each result it takes. Each cycle the packer takes the head of every queue and the overflow result,
up to nine, reserves their slots in a 24-entry buffer, and writes them in the next cycle. When eight
results are stored, a beat leaves through a transit register to the north output stage, which stands
in the north strip beside the ``m_axis`` pins, a cycle of wire away. The output stage is built as
eight lanes, one for each 64-bit result and its keep bit, and each lane has its own landing register,
four-beat skid, pointers and output register, so no select crosses the strip. The beat is registered in
the landing register before any logic, and the packer holds one credit for each of the five slots,
which covers the five-cycle credit loop at a beat a cycle. ``m_axis_tready`` only opens each lane's
output clock gate and moves its pointers, so it never steers the data registers. The output stage's
reports (beats sent, results, end of stream) pass a register in the spine on their way to the
sequencer. When the
stream has ended the packer sends the rest with ``tlast``.

Memories
--------

Every memory is behind a wrapper. The behavioural models of the kit macros are the project's own,
written from their LEF and Liberty pins.

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit macro
     - size (um)
     - per sub-bank
     - total
     - use
   * - ``regfile_128x64``
     - ``fakeregfile_128x64`` (1R1W, ``rclk`` and ``wclk`` on one clock)
     - 8.36 x 33.6
     - 2
     - 16
     - bitmap words, even and odd
   * - ``sram_256x64``
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.0
     - 8
     - 64
     - dense tuples, by rank
   * - ``sram_256x128``
     - ``fakeram_256x128`` (1RW)
     - 16.72 x 84.0
     -
     - 1
     - overflow table

That is 81 macros. Read data is valid in the cycle after the address is sampled. Every macro pin is on
M4 at the macro's west edge (R0). The fake macros have typical timing only, so their arcs are derated
by 10%, which leaves about 380 ps after a read at the slow corner.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 0.714 ns
     - everything but the register file
   * - ``axil_clk``
     - ``clock_divider``, ``clk`` / 2, through ``clock_mux``
     - 1.428 ns
     - AXI4-Lite slave and register file
   * - ``s_axil_aclk``
     - generated clock on the output port
     - 1.428 ns
     - forwarded copy of ``axil_clk`` for the master

``axil_clk`` is synchronous to ``clk``, so paths between the two are timed and need no synchronizer.
The divider passes every second pulse of ``clk`` through a clock gate, whose enable toggles each
cycle, so ``axil_clk`` rises with ``clk`` and is high for a quarter of its own period. Registers on
both clocks then see one edge, in simulation as in the gates, where a clock taken from the divider's
register would follow ``clk`` by the register's delay.
A command goes from the register file to the core as a one-cycle ``axil_clk`` pulse, which the core
turns into a one-cycle ``clk`` pulse on its rising edge. Core events that set W1C bits are held for two
``clk`` cycles, so every event spans exactly one ``axil_clk`` edge.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - ``clk`` period
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - 0.714 ns
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - 5.0 ns
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - 5.0 ns

In ``test_mode`` the clock mux feeds ``clk`` to the register-file domain, so every flop shifts on one
clock, and each reset synchronizer passes its raw reset. Each ``scan_out`` is ANDed with ``test_mode``
before its port, so in func mode it is constant and carries no path. ASAP7's scan flops have no
asynchronous reset, so every flop but the reset synchronizers' has a synchronous reset or none.

``rst_n`` resets the ``clk`` domain and ``s_axil_aresetn`` the ``axil_clk`` domain. Each is asserted
asynchronously and released through its own ``reset_sync``. The core reset is then pipelined through
one register at the top and one at each partition's port as a synchronous reset. The clock divider is
reset only while both resets are asserted, through a third ``reset_sync``, so a reset of either domain
alone never stops or shortens an ``axil_clk`` or ``s_axil_aclk`` pulse, and the divider still starts
from a known state in a four-state simulation.

Because both resets are asynchronous inputs, the constraints give their release no recovery or
removal check at the synchronizers' two stages. A release near a clock edge can leave the first
stage unsettled for one cycle, and the second stage then releases one cycle later. In place of those
checks the release must reach both stages within one ``clk`` period after the south budget (1,357 ps
from the clock edge in func mode), counted without the synchronizers' clock latency. Recovery and
removal cannot both be met as synchronous checks: with the port budget counted from the mean clock
arrival, the 5% derates on about 600 ps of latency exceed the 71 ps that the 643 ps budget leaves.

Scan chains
~~~~~~~~~~~

Every flop but those of the reset synchronizers is a scan flop. Chains hold at most 1,500 flops and
stay within one level, and each chain has its own ``scan_in`` and ``scan_out`` port at the engine's
south edge. The counts below leave room for 9% more flops in the slice, 12% in the dispatch and 13% in
the engine's own logic.

.. list-table::
   :header-rows: 1

   * - level
     - chains per instance
     - instances
     - ``scan_in`` bits
   * - slice
     - 6
     - 4
     - 0 to 23
   * - dispatch
     - 16
     - 1
     - 24 to 39
   * - engine
     - 12
     - 1
     - 40 to 51

``SCAN_CHAINS`` is 52. A chain starts at its ``scan_in`` bit and ends at the ``scan_out`` bit of the
same number.

The chains shift on each rising edge of ``clk`` while ``test_mode`` and ``scan_en`` are high. Every scan
flop has ``QN`` only, and each ``SI`` takes the previous flop's ``QN``, so a ``scan_out`` bit is the bit
that entered its ``scan_in`` a chain length earlier, inverted where the length is odd. The layout
shares each level's flops out evenly among its chains by location, so the lengths follow from the
flop counts. In the placement of the RTL with 52 chains (local run at eight threads) they are:

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - lengths
     - odd chains
   * - slice
     - 8,207
     - 1,368, but 1,367 on chain 5
     - chain 5 of each slice (``scan_in`` bits 5, 11, 17 and 23)
   * - dispatch
     - 21,349
     - 1,335 on chains 0 and 10 to 13, 1,334 on the others
     - chains 0 and 10 to 13 (bits 24 and 34 to 37)
   * - engine
     - 15,902
     - 1,326 on bits 40 and 41, 1,325 on bits 42 to 51
     - bits 42 to 51

The longest chain holds 1,368 flops, so a full load or unload takes 1,368 shift cycles.

Clock gating
~~~~~~~~~~~~

Gating is hierarchical. Each partition has a root gate at its clock pin, and below it each sub-bank,
the dispatch's hash lanes and crossbar, and each top unit (east stage, overflow table, packer, register
file) has its own gate. Each gate's enable is a register beside the gate, fed from the unit's inputs a
cycle ahead, so a unit wakes one cycle before its first valid input reaches its first gated register.
Port registers and gate enables run on the free clock. Every enable is forced high while its domain's
reset is asserted, because flops behind a closed gate would never see a synchronous reset. Every gate's
test enable is ``scan_en``. At idle the root gates close, so the trunk below them stops, not only the
leaves.

Clock tree
~~~~~~~~~~

The engine's tree runs from the ``clk`` pin at the south edge through the channels to the
partitions' clock pins, the top's registers and the divider. Each partition's tree starts at its
clock pin, where its root gate stands. The top tree is balanced with the insertion delay that each
partition's timing view gives.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - insertion delay from the ``clk`` pin to a register
     - 645 ps, or 765 ps through the divider
   * - top tree, ``clk`` pin to a partition's clock pin
     - 300 ps
   * - inside a partition, its clock pin to a register
     - 300 ps
   * - skew between registers of one partition
     - 60 ps
   * - skew between registers of different levels
     - 120 ps

Clock tree budget
~~~~~~~~~~~~~~~~~

The limits hold at the slow corner with the constraints' 5% late derate on every cell and wire
delay of the clock path, so 645 ps is 614 ps of delay before the derate. When you give the tree
builder a target, which it meets without a derate, divide the budget by 1.05.

A partition's latest register is reached through the top tree and then the partition's own tree,
so the two shares of 300 ps bring it to 600 ps. The 45 ps that remain of 645 ps are what the
engine's own registers and memory may arrive after the partitions' latest registers, with which
the top tree balances them. The divided clock passes three more stages (the divider's gate, the
clock mux and the register file's gate) and has the 120 ps between 645 and 765 ps for them.

The skew limits bound how early a register may be. Inside a partition no register may arrive more
than 60 ps before the latest, so with the latest at 300 ps none may arrive before 240 ps. The
free-running port and enable registers, which branch off ahead of the root gate, need that much
delay on their branch.
Across the levels, the other 60 ps of the 120 ps limit is the window in which the top tree must
land the latest register of every partition and of the engine's own logic. A partition whose own
tree is longer takes its clock that much earlier at its pin.

The budget is counted in stages, a stage being a buffer or gate with the wire that it drives. In
the release build of 6893d9d a stage whose input slew was at most 30 ps took 31 ps at the slow
corner with the derate (the median of 37 such stages on the latest paths that ``make clock-stages``
traced, runs record Clock trees of the release build of 6893d9d). A stage is budgeted at 32 ps, so
each share of 300 ps holds nine. An input slew of 40 to 70 ps adds 7 to 12 ps to a stage.

.. list-table:: Top tree, from the ``clk`` pin to the first cell inside a partition's pin (ps)
   :header-rows: 1

   * - stage group
     - stages
     - budget
     - before the derate
     - release build of 6893d9d, to slice 1
     - same build, to the dispatch
   * - ``clk`` pin, root buffer and its net
     - 1
     - 40
     - 38
     - 45.3
     - 45.3
   * - trunk to the partition's pin
     - 8
     - 260
     - 248
     - 278.9 in 6 stages
     - 216.1 in 5 stages
   * - total
     - 9
     - 300
     - 286
     - 324.2
     - 261.5

.. list-table:: Partition tree, from the clock pin to a register (ps)
   :header-rows: 1

   * - stage group
     - stages
     - budget
     - before the derate
     - release build of 6893d9d, slice 1
     - same build, dispatch
   * - pin to the root gate
     - 1
     - 32
     - 30
     - 60.9 in 2 stages
     - 77.5 in 2 stages
   * - gates, from the root gate to the output of a sub-bank's or unit's gate
     - 3
     - 96
     - 91
     - 85.5 in 3 stages
     - 111.9 in 4 stages
   * - leaves, the buffers below that gate and the register's net
     - 5
     - 172
     - 164
     - 192.8 in 5 stages
     - 199.3 in 6 stages
   * - total
     - 9
     - 300
     - 286
     - 339.1
     - 388.7

The engine's own registers share the root and the trunk, then pass their unit's gate and its
leaves. Their latest must arrive by 645 ps and within the window above.

In the release build of 6893d9d the tree would have to give up 42.5 ps at the overflow table's
memory (687.5 ps), 27.0 ps at the engine's latest flop, 18.4 ps in slice 1 and 5.2 ps in the
dispatch to meet 645 ps. Against the split, the top tree must give up 24.2 ps to slice 1's pin
(5.3 ps at the root and 18.9 ps in the trunk, whose stages average 46 ps). The slice's tree must
give up 39.1 ps, about 29 ps between the pin and the root gate and 21 ps in the leaves, less the
10 ps that its gates leave. The dispatch's tree must give up 88.7 ps: about 45 ps between the pin
and the root gate, 16 ps in its gates, where two buffers stand between the root gate and the
crossbar gate, and 27 ps in its leaves, which have a sixth stage. The divided clock arrives at
688.0 ps and keeps 77 ps.

Floorplan
---------

The data flow sets the floorplan. Tuples enter at the east edge, the dispatch in the middle of the east
side spreads them to the slices above and below, and the packed results leave north.

.. code-block:: text

    north edge: m_axis pins above slice 0 and slice 1
    +------------------------------------------------+-------+
    | north strip: result output registers           |       |
    +-------------+----+-------------+---------------+ east  |
    |  slice 0    | ch |  slice 1    |               | region|
    |  (R0)       |    |  (R0)       |               | (A0   |
    +-------------+----+-------------+               | only) |
    | spine: packer, overflow, sequencer | dispatch   | <- s_axis pins
    +-------------+----+-------------+               |       |
    |  slice 2    | ch |  slice 3    |               |       |
    |  (MX)       |    |  (MX)       |               |       |
    +-------------+----+-------------+---------------+       |
    | south strip: AXI4-Lite registers, clocking, reset      |
    +--------------------------------------------------------+
    south edge: s_axil, clk, rst_n, scan pins

The slice's port edge is its south edge in R0. The upper slices stand in R0 and the lower ones in MX,
so every slice's ports and clock pin face the spine, and the result bus runs north over the upper
slices on M6 and M7. Inside a slice the sub-banks stand side by side. Each sub-bank is two columns of
four dense macros, the west column mirrored (MY), so both columns' pins face a logic channel between
them, where the compare lanes sit. The two bitmap macros and the rank logic sit at the port end of the
channel. Channels between blocks at the top are at most 12 um wide.

Units are fenced to their part of the floorplan during global placement: each lane of the north
output stage to the stretch of the north strip under its pins, the east input stage to the east
region, the register file, clocking, reset synchronizers and the counter copies to the south strip,
and the packer, overflow table and sequencer to the spine west of the dispatch, with the registers
that relay to the north strip along the spine's top edge. The register file reads copies of the
counters made in the south strip, a cycle behind the counters in the spine. Every signal that crosses the
floorplan leaves a register at one end and enters one at the other. The sequencer registers every
input from another unit or partition, and the partitions and top units each take their own register
copy of the core reset and the phase.

Revision B0 removes the east 10% of the width for the HBM controller. The A0 floorplan is drawn so that
B0 is a cut: the partitions, the north and south pins and every top unit but the east input registers
lie in the west 90%. North and south pins stay in the west 90% of the width.

Utilization is standard-cell area, taps included, over core area less macro area, on the placed
database before the clock tree. The targets are 62% in the slice and 60% in the dispatch. The
outlines were fixed at RTL freeze from these targets, the partitions' at the width that their macro
columns and the spine set, and the engine's from its floorplan:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
     - placed utilization
   * - slice
     - 97.2 x 233.28
     - 22,674.8
     - 95.04 x 228.96
     - 21,760.4
     - 61.1%
   * - dispatch
     - 142.56 x 250.56
     - 35,719.8
     - 140.4 x 246.24
     - 34,572.1
     - 60.1%
   * - engine
     - 249.156 x 775.44
     - 193,205.5
     - 244.836 x 771.12
     - 188,797.9
     - 20.0% of the area that the partitions and the overflow table leave

The engine's channels between blocks are 10.8 um wide, and its north and south pins lie within
0.02 to 0.88 of its width, inside the west 90%.

Power and routing
-----------------

Partitions route signals on M1 to M5, the engine on M1 to M7. M1 holds the cells' pins and the rails,
and the router reaches the pins from M2 with vias and lays no wire of its own on M1, since its M1
beside a cell's V0 cut breaks the deck's V0.M1.AUX.3. A partition's grid has M1 and M2 rails
and vertical M5 straps, which are its supply pins, so M6 and M7 stay free for the engine's routing over
it. The engine's grid is a mesh of M8 and M9 straps with stacked vias down to the partitions' M5 straps
and its own rails, fed at the bump pitch (50 um). Static IR drop is at most 3% per rail, shared as 2%
for the engine and 1% within a partition. Macros draw 3 mW per 256x64, 2 mW per 128x64 and 5 mW per
256x128. In the engine's drop analysis each slice and the dispatch draws its full power (macros at
those figures plus its standard cells at the workload's activity), spread over its M5 straps.

The accelerator card's idle budget sets three more limits. The standard cells of an idle engine, with
its clocks running and no traffic, draw at most 15% of their power at full load. At least 90% of the
flops sit behind a clock gate, and at most 28% of the standard cells are SLVT, at each level and over
the whole engine.

Timing budget
-------------

At the slow corner a flop-to-flop path has about 600 ps for logic and wire after clock-to-output,
setup, 21 ps of uncertainty and 5% OCV. A macro read leaves about 380 ps after the derated 240 ps
clock-to-output, so a macro output goes through one compare, or one window extract and the first levels
of a count, before a register. East inputs keep about 400 ps inside the engine and are registered near
their pins. North outputs keep about 330 ps and leave from registers in the north strip. Every path
between partitions runs from a flop in one to a flop in the other, through at most about 300 um of wire
at the top.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so each path between levels runs from a flop
to a flop across one boundary. The 714 ps period is split at the boundary. The side outside the
partition takes 400 ps: clock-to-output of about 50 ps, up to 300 um of buffered wire at about 1 ps/um,
and the skew allowance between levels. The partition keeps 714 - 400 - 21 = 293 ps for its own input
buffer, wire to the port register and setup. The same 400 ps is the output delay of a partition output,
whose register sits next to its pin. Partition inputs are timed with 400 ps of input delay and outputs
with 400 ps of output delay against ``clk``; the partition's hold budget is 0 ps on both.
