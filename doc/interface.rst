Coriander-HJE interface
=======================

This guide gives every port and register of Coriander-HJE, and what you see at them. The engine
(``hje_engine``) joins a build relation of at most 16,384 tuples with a probe relation of any length;
refused tuples and dropped lanes do not count against that limit. A build of 16,384 uniform keys
overflows the table in about 0.26% of builds; ``ERROR.OVERFLOW_FULL`` then marks that tuples were
dropped, and you rebuild with another ``SALT``.
Tuples come in on the east stream, results leave on the north stream, and software drives the job
through AXI4-Lite registers. The join procedure, hashing and table format are described in the
specification (Coriander-HJE specification). Numbers that verification needs are given here once.

Engine ports
------------

All ports are synchronous to ``clk`` except the AXI4-Lite group, which is synchronous to the forwarded
clock ``s_axil_aclk``: every second pulse of ``clk``, so it rises with every second rising edge of ``clk``
and stays high for half a ``clk`` period.

.. list-table:: East: column stream in (AXI4-Stream slave, ``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_axis_tdata``
     - in
     - 512
     - eight tuples; tuple k in bytes 8k to 8k+7, key in bits [64k+31:64k], row ID in [64k+63:64k+32]
   * - ``s_axis_tkeep``
     - in
     - 64
     - byte enables; the eight bits of a tuple must be equal, all ones for a tuple, all zeros for none
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a build pass or of a probe stream
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both high on a rising edge of ``clk``

.. list-table:: North: results out (AXI4-Stream master, ``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``m_axis_tdata``
     - out
     - 512
     - up to eight results; result k in bytes 8k to 8k+7, build row ID in [64k+31:64k], probe row ID in
       [64k+63:64k+32]
   * - ``m_axis_tkeep``
     - out
     - 64
     - all ones for each result lane; results fill lanes from lane 0 upward with no gap
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of the results of one probe stream
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid; once high it stays high with stable data until accepted
   * - ``m_axis_tready``
     - in
     - 1
     - beat accepted when ``m_axis_tvalid`` and ``m_axis_tready`` are both high

.. list-table:: South: AXI4-Lite slave (``s_axil_aclk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_axil_aclk``
     - out
     - 1
     - forwarded register-file clock, 700 MHz; the master clocks its side of the interface with it
   * - ``s_axil_aresetn``
     - in
     - 1
     - register-file reset, active low, asserted asynchronously
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - write address channel; byte address, bits [1:0] are ignored
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - write data channel; a byte whose strobe is low is left unchanged
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - write response; always OKAY (0)
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data; always OKAY (0); an unmapped address reads zero
   * - ``irq``
     - out
     - 1
     - level interrupt: high while any bit of ``STATUS[9:8]`` or ``ERROR`` is set whose bit in ``IRQ_ENABLE``
       is set

.. list-table:: South: clock, reset and test (``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.4 GHz (0.714 ns); 200 MHz in the test modes
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - 0 in operation; 1 selects ``clk`` for the register-file domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, and test enable of every clock gate; 0 in operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs, one for each chain
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs, gated by ``test_mode``; constant 0 in operation

``SCAN_CHAINS`` is the sum of the chains of every level and is given in the specification's table of scan
chains. In operation (``test_mode`` = 0, ``scan_en`` = 0) the scan ports have no effect.

Stream rules
------------

A tuple lane whose eight ``s_axis_tkeep`` bits are all zero carries no tuple and is skipped. A lane whose
bits are neither all ones nor all zeros is dropped and sets ``ERROR.KEEP``. A beat may hold any mix of
tuples and empty lanes, including none. ``s_axis_tready`` is low outside a stream phase, from the cycle
after a beat with ``s_axis_tlast`` is accepted until the next stream phase begins, and while the core
reset is asserted.

In the mark and place passes a tuple whose row ID is 0xFFFF_FFFF (the empty marker) is refused. In the
mark pass it is counted in ``REFUSED``; in the place pass it is dropped without a count. Probe tuples may
carry any row ID.

Each probe stream gives one result stream. A result is sent for every pair of a build tuple and a probe
tuple with equal keys, including duplicates on either side, wherever the build tuple is stored (dense
table or overflow table). Results of one probe stream are in no defined order. A result beat is sent
when eight results are ready. When the probe stream has ended (its ``tlast`` beat is accepted and every
one of its tuples has retired), the remaining zero to seven results are sent in one beat with
``m_axis_tlast`` high. With no result pending that beat has ``m_axis_tkeep`` all zero.
``m_axis_tvalid`` is low while the core reset is asserted.

Registers
---------

The registers lie in the register-file domain (``s_axil_aclk``). Addresses are byte offsets. Reserved
bits read zero and ignore writes. W1C bits are cleared by writing 1, and a write of 0 leaves them set.
Counters are 32 bits wide, clear when a ``START`` command is taken, and saturate at 0xFFFF_FFFF.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x484A_4501
     - block identifier and revision
   * - 0x004
     - ``CAPACITY``
     - RO
     - 16,384
     - dense tuples the engine holds, 2,048 x 4 x ``SUB_BANKS``
   * - 0x008
     - ``OVERFLOW_CAPACITY``
     - RO
     - 256
     - entries of the overflow table
   * - 0x010
     - ``CONTROL``
     - WO
     - 0
     - [1:0] command: 1 ``START``, 2 ``PROBE``, 3 ``DISCARD``; 0 does nothing; reads zero
   * - 0x014
     - ``SALT``
     - RW
     - 0x9E37_79B1
     - hash salt; bit 0 is used as 1 whatever is written. The job takes ``SALT`` as it stood when the
       ``START`` write was accepted; a later write acts at the next ``START``
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [9:8] enables for ``STATUS.DONE`` and ``STATUS.ABORTED``, [18:16] enables for ``ERROR[2:0]``
   * - 0x01C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY``, [3:1] ``PHASE``, [4] ``TABLE_VALID``, [8] ``DONE`` (W1C), [9] ``ABORTED`` (W1C)
   * - 0x020
     - ``ERROR``
     - W1C
     - 0
     - [0] ``OVERFLOW_FULL``, [1] ``KEEP``, [2] ``COMMAND``
   * - 0x030
     - ``BUILD_TUPLES``
     - RO
     - 0
     - tuples taken in mark passes, spilled and dropped ones included; neither refused tuples nor lanes
       dropped for unequal ``s_axis_tkeep``
   * - 0x034
     - ``REFUSED``
     - RO
     - 0
     - mark-pass tuples refused for the reserved row ID
   * - 0x038
     - ``SPILLED``
     - RO
     - 0
     - tuples inserted into the overflow table
   * - 0x03C
     - ``DROPPED``
     - RO
     - 0
     - tuples dropped because the overflow table was full
   * - 0x040
     - ``PROBE_TUPLES``
     - RO
     - 0
     - probe tuples taken, over every probe stream since ``START``; lanes dropped for unequal
       ``s_axis_tkeep`` are not counted
   * - 0x044
     - ``RESULTS``
     - RO
     - 0
     - results sent on the north stream since ``START``

``PHASE`` codes: 0 idle, 1 clear, 2 mark, 3 sweep, 4 place, 5 probe, 6 ready, 7 discard. ``BUSY`` is
high in phases 1 to 5 and 7. ``TABLE_VALID`` is high from the end of a job's place pass until the next
``START`` or core reset.

``STATUS``, ``ERROR`` and the counters show an event at most 8 cycles of ``clk`` after the edge at which
it happens at the ports, and ``irq`` changes at the same rising edge of ``s_axil_aclk`` as the bit that
it reflects.

``DONE`` is set when the ``m_axis_tlast`` beat of a probe stream is accepted. ``ABORTED`` is set when the
core reset is asserted while ``BUSY`` is high. ``OVERFLOW_FULL`` is set when a mark-pass tuple is
dropped because all 256 entries of the overflow table are in use. ``KEEP`` is set when a lane is dropped
for unequal ``s_axis_tkeep`` bits. ``COMMAND`` is set when a command is ignored.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - taken in phase
     - what follows
   * - ``START``
     - idle, ready
     - clears the counters and the table, latches ``SALT`` and runs clear, mark, sweep, place and probe
   * - ``PROBE``
     - ready
     - runs another probe stream on the table that is held
   * - ``DISCARD``
     - idle, ready
     - accepts and drops east beats up to and including the next beat with ``s_axis_tlast``, then returns
       to the phase it was given in; beats are dropped whole, and a lane with unequal ``s_axis_tkeep``
       sets no ``ERROR.KEEP``

A command written in any other phase is ignored and sets ``ERROR.COMMAND``. After a probe stream ends
the engine enters the ready phase and holds ``s_axis_tready`` low until a ``START``, ``PROBE`` or
``DISCARD`` command, so beats of the next job are never taken as probes. A command takes effect in the
core at most eight ``clk`` cycles after the write response. A command is judged in the phase that the
core is in when it takes effect. A core reset in the eight cycles after a command's response may or
may not set ``ABORTED``. A command whose write is accepted while ``rst_n`` is asserted, or at the first
rising edge of ``s_axil_aclk`` after its release, can be dropped without ``ERROR.COMMAND``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more tuples of one beat for one sub-bank
     - taken in lane order, as if they came in successive beats
   * - consecutive mark tuples on one bitmap word
     - each sees the bits that the earlier ones set; one insert per sub-bank per cycle
   * - consecutive place tuples on overlapping windows
     - each treats the ranks that earlier tuples chose as filled, so a tuple lands exactly where its mark
       pass put it
   * - overflow requests from several sub-banks in one cycle
     - served one at a time in an order that is free; requests of one sub-bank keep their order
   * - results of several sub-banks and the overflow table in one cycle
     - all are taken; their order in the result stream is free
   * - AXI4-Lite write and read of one register in one cycle
     - the read returns the value from before the write
   * - write address and write data in different cycles
     - the write takes place when both have arrived
   * - a command written while a job runs
     - ignored, ``ERROR.COMMAND`` set
   * - a core event that sets a W1C bit in the cycle of a write that clears it
     - the bit stays set

Resets
------

Each domain can be reset alone. A reset is asserted asynchronously and acts on the logic at the
following rising edges, through its synchronizer and the reset pipeline, so a transfer can still
complete at the first edges after the reset falls, as the table gives. None completes after them
until the reset has ended.

Assert ``rst_n`` and ``s_axil_aresetn`` for at least 16 cycles of ``clk`` (8 of ``s_axil_aclk``). That
covers the reset synchronizer (2 cycles), the reset pipeline to the partitions (3 cycles), the clock
gates, which are held open during reset (2 cycles), and 2 cycles of margin, with room to spare.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Aborts the job. Every pipeline and queue of the core and the in-flight count are emptied, the
       phase returns to idle and the table is no longer valid. ``s_axis_tready`` falls at the third
       rising edge of ``clk`` after ``rst_n`` falls, so a beat can still be taken at that edge and none
       after it, and ``m_axis_tvalid`` falls at the fourth, so a beat can still be sent at that edge
       and none after it, since the reset reaches each through the synchronizer, the top's reset copy
       and the unit's own copies. Both stay low until the reset has ended.
       Every register value is kept, counters included, while ``BUSY``, ``PHASE`` and ``TABLE_VALID``
       read zero. ``STATUS.ABORTED`` is set if a job was running. The registers can be read and
       written throughout, and ``s_axil_aclk`` keeps running.
   * - ``s_axil_aresetn`` alone
     - Returns every register to its reset value, counters included, and drops an AXI4-Lite access in
       progress. Every ready and valid output of the interface and ``irq`` fall as soon as
       ``s_axil_aresetn`` falls, asynchronously through the clear of its synchronizer, so no handshake
       completes at an edge after the fall. They stay low through the third rising edge of
       ``s_axil_aclk`` after the release, and no response to a dropped access follows. A running job
       goes on with the salt it latched at ``START``, and its counters count again from zero.
       ``s_axil_aclk`` keeps running.
   * - both
     - Everything above, and the clock divider restarts: ``s_axil_aclk`` is low from the fourth rising
       edge of ``clk`` after both resets are asserted until the divider restarts after a release. Every
       register then holds its reset value, so ``ABORTED`` is clear after the reset. The AXI4-Lite
       ready and valid outputs and ``irq`` are low from the fall of ``s_axil_aresetn`` while
       ``s_axil_aclk`` is stopped too, and through the third rising edge of ``s_axil_aclk`` after the
       release of ``s_axil_aresetn``, whatever the order of the two releases.

After ``rst_n`` alone the stream source may still hold beats of the aborted pass. Write ``DISCARD`` to
drop them up to their ``tlast`` before the next ``START``, unless the source was reset too.

The release of either reset is asynchronous to the clocks. The synchronizer takes it at the first or
the second rising edge after the release, depending on where the release falls, so every count of
edges after a release in this guide can be one larger.

A master may raise a valid at the first rising edge of ``s_axil_aclk`` after ``s_axil_aresetn`` is
released. The engine raises a ready one edge after it sees the valid and no earlier than the third
edge, so an access offered at the first edge completes its first handshake at the fourth.
The first rising edge of ``clk`` after the core reset is released can carry an east or north handshake
only once the engine raises the ready or valid signal, which it does no earlier than that edge.

Hardened partitions
-------------------

Every partition port is registered inside the partition. Partition resets are synchronous, active low.
``SB`` is ``SUB_BANKS`` (2), ``S`` is 4 x ``SB`` (8).

.. list-table:: ``hje_dispatch``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``cfg_salt``
     - in
     - 32
     - latched salt; static during a job
   * - ``in_valid``, ``in_data``, ``in_lane``
     - in
     - 1, 512, 8
     - one beat and its valid lanes from the east input stage
   * - ``in_credit``
     - out
     - 1
     - one beat slot freed; the engine starts with 8 credits
   * - ``out_valid``, ``out_key``, ``out_row``, ``out_slot``
     - out
     - S, 32S, 32S, 13S
     - one tuple for each sub-bank, with its home slot
   * - ``out_credit``
     - in
     - S
     - one tuple slot freed in that sub-bank; the dispatch starts with 8 credits each
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, chains, chains
     - scan

.. list-table:: ``hje_slice``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``cfg_phase``
     - in
     - 3
     - phase code as in ``STATUS.PHASE``; clear and sweep start when it changes to 1 or 3
   * - ``in_valid``, ``in_key``, ``in_row``, ``in_slot``
     - in
     - SB, 32SB, 32SB, 13SB
     - one tuple for each sub-bank
   * - ``in_credit``
     - out
     - SB
     - one input slot freed
   * - ``res_valid``, ``res_data``
     - out
     - SB, 64SB
     - one result for each sub-bank, build row ID in the low half
   * - ``res_retire``, ``res_fork``
     - out
     - SB, SB
     - a tuple's slice branch has retired; a probe was also sent to the overflow table
   * - ``res_credit``
     - in
     - SB
     - one result slot freed at the packer; the slice starts with 8 credits each
   * - ``ovf_valid``, ``ovf_key``, ``ovf_row``, ``ovf_slot``
     - out
     - SB, 32SB, 32SB, 13SB
     - an overflow insert (mark) or lookup (probe)
   * - ``ovf_credit``
     - in
     - SB
     - one overflow request slot freed; the slice starts with 4 credits each
   * - ``status_busy``
     - out
     - 1
     - clear or sweep in progress
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, chains, chains
     - scan
