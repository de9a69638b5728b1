Hold repair of the engine
=========================

The engine's hold checks run from its own registers, its input ports, the partitions' output pins
and the overflow table's memory to its registers, the memory's inputs and its output ports. Three
stages pad the short ones. The clock tree stage repairs hold at both corners with ``HOLD_MARGIN``
(10 ps) on placement estimates and adds the test modes' reset paths, global route repairs again on
its own estimates, and the routed repair (stage ``eco``) pads once more on extracted wires with
``ROUTED_HOLD_MARGIN`` (3 ps). In the release build of 6893d9d, whose counts equal those of the
build of fcf110d, the routed engine holds 9,847 hold buffers: 5,135 from the clock tree stage (136
of them on the test modes' reset paths), 2,875 from global route and 1,837 from the routed repair.
This record says why each group of ends needs them, which fix at the cause each group needs, and how
many buffers would be left.

Measuring
---------

``make hold-groups`` times the routed database (``final.odb`` with ``final_fast.spef``) at the fast
corner, once for each mode that sign-off judges (func, shift and capture, from ``HJE_MODE``). It
lists every end behind a hold buffer or missing hold. No database stands between the tree and its
repair, so the script takes each end's slack without the buffers as the lowest, over its ten worst
hold paths, of the path's slack less the delay of the hold buffers on it. It gives the clock arrival
at the launching and the capturing clock pin, the skew between them after the clock reconvergence
credit, the data delay without the buffers and the stage that added each buffer. A pass at the slow
corner in func mode then gives the setup slack of each padded path with the buffers and without
them. A buffer is spare when every end that it serves keeps the margin without it and without the
buffers of every later stage. The buffers needed at a margin are counted at 13.67 ps each, their
mean delay at the fast corner, one chain for each end. ``HOLD_AT`` judges another margin than the
level's own.

The figures below are those of the scripts of a6da6b7 on the release build of 6893d9d. All hold
buffers but five stand on a listed path, and no end misses hold with them in any mode.

Groups
------

In func mode, with the margin of 10 ps:

.. list-table:: Ends behind hold buffers, func mode, fast corner, release build of 6893d9d
   :header-rows: 1

   * - start, end
     - ends
     - short of 10 ps
     - buffers (tree, global route, routed)
     - spare
     - hold with, without (ps)
     - launch, capture (ps)
     - skew (ps)
     - data (ps)
   * - engine flop, engine flop ``D``
     - 3,190
     - 1,277
     - 2,537 (524, 342, 1,671)
     - 2,032
     - +17.99, -19.94
     - 375.03, 439.75
     - 50.77
     - 45.24
   * - engine flop, engine flop ``SI``
     - 840
     - 694
     - 2,068 (996, 945, 127)
     - 996
     - +13.91, -35.84
     - 376.82, 445.52
     - 54.75
     - 33.46
   * - engine flop, macro pin
     - 84
     - 69
     - 176 (176, 0, 0)
     - 22
     - +26.28, -9.36
     - 385.65, 468.69
     - 36.91
     - 85.56
   * - engine flop, output port
     - 24
     - 0
     - 42 (0, 0, 42)
     - 42
     - +45.23, +17.15
     - 380.95, 435.21
     - 40.31
     - 65.46
   * - input port, engine flop ``D``
     - 784
     - 679
     - 4,457 (3,446, 1,008, 3)
     - 1,028
     - +10.93, -46.71
     - 385.59, 428.63
     - 43.04
     - 9.30
   * - input port, engine flop ``SI``
     - 3
     - 2
     - 10 (4, 4, 2)
     - 3
     - +43.62, -21.12
     - 390.03, 418.74
     - 28.71
     - 24.64
   * - input port, clock gate enable
     - 8
     - 0
     - 2 (1, 1, 0)
     - 0
     - +55.78, +45.29
     - 386.24, 382.41
     - -3.83
     - 35.64
   * - partition output pin, engine flop ``D`` (crosses a boundary)
     - 175
     - 0
     - 609 (0, 609, 0)
     - 609
     - +64.70, +16.34
     - 187.67, 420.60
     - 212.55
     - 240.78

The launch, capture, skew and data columns belong to the group's worst end without its buffers. A
path from a partition starts at the partition's clock pin, so its data delay holds the timing view's
clock-to-output arc and the partition's own tree. No hold buffer stands in front of a partition's
input pin, and no path from the memory needs one. Shift and capture mode give the same groups, with
slightly other counts (3,181 flop ends where func has 3,190, and 793 port ends where it has 784),
and add the reset paths of the test modes below. Over all three modes 4,696 buffers are spare at 10
ps (247 from the tree stage, 2,641 from global route, 1,808 from the routed repair) and 5,406 at 3
ps.

Why each group misses
---------------------

Engine flop to engine flop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Of these ends 1,812 run from the overflow table's port request registers to its queue entries, and
300 from the packer's ports to its queues. On the paths examined, the request registers hang behind
the port gates (``g_port[N].u_port_gate``) two buffers deep, while the queue entries sit behind
``u_overflow_table.u_clock_gate`` three buffers deep on a gate that is itself clocked later. The
capture clock arrives up to 64.7 ps after the launch clock, 50.8 ps after the reconvergence credit,
which the engine's skew bound of 100 ps (``CTS_MAX_SKEW``) allows. The fix is at the tree: the
partitions' bound of 50 ps at the engine, and the gated branches of one unit balanced against each
other. With no skew these ends need no hold buffer at 10 ps.

The routed repair put 1,671 of this group's buffers on ends that met hold before it ran, and 1,663
of them are spare. The stage's log shows that hold already met its margin:

.. code-block:: text

    Routed repair: worst setup slack -14.73 ps, worst hold slack 10.36 ps before

The stage repairs hold whenever it runs for setup, and the repair then pads every end that meets
hold narrowly. The fix is to repair hold in that stage only when the hold slack, timed again after
the setup changes, is under ``ROUTED_HOLD_MARGIN``.

Scan paths
~~~~~~~~~~

A chain is stitched by location before the tree exists, so one flop's ``QN`` often feeds the ``SI``
of a neighbour on another branch. From the launching clock pin through the flop and the wire the
path takes about 33 ps, and the capture clock comes 55 ps after the launch clock. The same paths are
checked in func and capture mode, because the scan flops' hold check does not follow ``scan_en``,
and in shift mode they are real. The fix is to order each chain's flops by their clock leaf, which
leaves 10 ends short at 10 ps with no skew.

The overflow table's memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory's write data (``wd_in``) is captured 468.69 ps after the edge, 83 ps after the registers
that launch it. The clock tree stage hangs the memory's clock pin on the nearest leaf of its own
branch, which lies behind the table's gate for the queue entries
(``u_overflow_table.u_clock_gate``), and the wire from that leaf to the pin adds 29.5 ps. The fake
macro's model also asks for 50 ps of hold. The fix is to hang the macro's clock pin on a leaf no
later than the registers that write it, which leaves no end short at 10 ps.

Output ports
~~~~~~~~~~~~

All 42 buffers come from the routed repair's padding of narrow ends, and every end keeps +17.15 ps
or more without them. The fix is the routed repair's condition above.

Input ports
~~~~~~~~~~~

These paths are short by design. The input delay's minimum is 0 ps from the mean clock arrival of
the registers (385.6 ps at the fast corner), while the capturing registers are clocked up to 43 ps
later and the path from the pin is an input buffer of about 9 ps. The east stage's ``s_axis_tdata``,
``s_axis_tkeep`` and ``s_axis_tlast`` registers take 580 ends and 3,967 buffers, four to eight on
each bit's worst path, the AXI4-Lite registers about 120 ends and 450 buffers, and ``m_axis_tready``
79 ends of the north lanes. The fix is to clock the port registers no later than the mean arrival
that the budget counts from. With no skew the group needs 453 buffers at 10 ps and 22 at 0 ps,
against the 2,447 it needs today. A minimum input delay from the sending side's own clock-to-output
would remove more, but that changes the interface budget of the specification.

Partition outputs
~~~~~~~~~~~~~~~~~

The 175 ends run from ``u_slice_2``'s overflow and result pins to the overflow table's and the
packer's port registers, and all 609 buffers come from global route. That stage repairs hold on
clock arrivals that it estimates before the clock nets are routed, after a setup repair that resized
6,313 cells, 1,952 of them to a faster threshold. A session that timed ``global_route.odb`` with the
global routes at the fast corner (a one-off check, not kept as a script) put ``u_slice_2/clk`` at
203.59 ps and ``u_overflow_table.g_port[4].request[0]`` at 453.53 ps, where the routed tree gives
187.67 and 420.01 ps. That end then read +67.21 ps with its four buffers (62.62 ps there), 4.59 ps
without them, and reads +20.26 ps without them once routed. The fix is to repair hold at global
route only where it misses 0 ps and to leave the margin to the routed repair. No buffer of this
group is then needed.

Margins
~~~~~~~

The clock tree stage's 10 ps covers the 4 to 6 ps by which hold at a partition's registers reads
worse in flat timing than alone, a loss measured inside the partitions. At 3 ps, the routed repair's
margin, the func ends need 3,251 buffers where they need 5,042 at 10 ps and 2,712 at 0 ps.

Reset paths of the test modes
-----------------------------

In shift and capture mode ``test_mode`` passes the raw resets around their synchronizers. The clock
tree stage puts a buffer in front of every end under 5 ps from ``rst_n`` or ``s_axil_aresetn``, a
round at a time on placement estimates. Its 136 buffers stand in front of 55 registers, and each
serves every path into its register. Of the 14 ends whose worst path in these modes starts at a
reset port, three are short without their buffers (lines of the report's list of ends, shortened):

.. code-block:: text

    counter_reset_n$_DFF_P_/D          s_axil_aresetn  with 15.97  without -10.99  launch 319.10  capture 418.97
    core_reset_n$_DFF_P_/D             rst_n           with 25.95  without  -9.41  launch 386.25  capture 418.88
    u_clock_divider.phase$_DFF_P_/D    s_axil_aresetn  with 31.36  without  +8.61  launch 319.10  capture 419.48

The other eleven, in the register file, keep +27.15 ps or more without their buffers.
``s_axil_aresetn`` counts its input delay from the forwarded clock's reference, 100 ps before the
registers that capture it. Over all 55 registers, counted from the report's list by the same rule,
eight are short without these buffers in some mode (the three above, and five register file ends
from AXI4-Lite inputs at down to -25.04 ps), and they need 18 buffers at 10 ps. Only 16 of the 136
serve an end that needs them. The fix is to repair these paths in the routed repair, on extracted
wires, rather than round by round on estimates.

Setup that the buffers cost
---------------------------

.. list-table:: Worst func setup slack through the hold buffers, slow corner, release build of 6893d9d
   :header-rows: 1

   * - group
     - with (ps)
     - without (ps)
   * - engine flop, engine flop ``D``
     - +57.33
     - +109.78
   * - engine flop, macro pin
     - +113.02
     - +195.42
   * - engine flop, output port
     - +85.15
     - +143.17
   * - input port, engine flop ``D``
     - +2.17
     - +21.54
   * - input port, clock gate enable
     - +2.08
     - +18.48
   * - partition output pin, engine flop ``D``
     - +173.52
     - +311.80

The costly ones are the port paths. A single buffer of the clock tree stage (``hold31843``) stands
on the trunk of ``m_axis_tready`` before it fans out to all eight north lanes, and takes 16.4 ps
from lane 0's gate enable, the engine's worst padded setup path. It serves 87 ends of the north
lanes, 33 of which are short without their buffers (down to -17.43 ps at lane 4's ``valid``
register). Padded at those 33 registers' own pins, hold would leave the trunk, and with it lane 0's
enable, its 16.4 ps, which was not tried. The east stage's data bits lose 22 to 228 ps of setup to
their chains, and the worst of them keeps +4.16 ps.

Expected counts
---------------

.. list-table:: Hold buffers today and after each fix, release build of 6893d9d
   :header-rows: 1

   * - fix
     - group
     - today
     - after
   * - routed repair of hold only when hold misses its margin
     - routed repair's padding, all groups
     - 1,837
     - 0 to 29
   * - hold at global route only where it misses 0 ps
     - global route's padding, all groups
     - 2,875
     - 234
   * - skew bound of 50 ps, gated branches balanced
     - engine flop to engine flop
     - 2,537
     - 0
   * - chains ordered by clock leaf
     - scan paths
     - 2,068
     - 10
   * - memory clock pin on an early leaf
     - memory inputs
     - 176
     - 0
   * - port registers clocked at the mean arrival
     - input ports
     - 4,457
     - 453
   * - reset paths repaired on the routed database
     - test modes' reset paths
     - 136
     - 18
   * - clock tree stage margin of 3 ps
     - all groups
     - 5,042 needed
     - 3,251 needed

The rows overlap, since one buffer belongs to a stage and to a group, so they do not add up. With
no skew and a margin of 0 ps the engine's func ends would need 22 hold buffers.

Not checked
-----------

No fix above has been laid out, so the counts after them are estimates. Taking a buffer's delay off
a path keeps the routed wire as it is, and only the ten worst hold paths of each end were searched.
The counts of needed buffers give each end a chain of its own, where a buffer before a fanout can
serve several. A session with both corners, as the flow's stages hold them, read the same hold slack
at these ends within 1.12 ps, but up to 16 ps less at the output ports, whose reference register
differs (a one-off check on the routed database). Hold at the slow corner and flat timing across the
levels were not run here.
