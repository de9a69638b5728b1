Whole sign-off runs
===================

Each level's whole sign-off run (``signoff run signoff/LEVEL.toml --record``) covers every mode (func,
shift and capture) at the slow, typical and fast corners. Its figures go to ``runs/signoff.csv``. This
record gives the verdict lines of each run, the diagnosis and the fix that followed. No level is
signed off yet.

Slice
-----

The first whole run of the slice read the layout that the flow of 1355c74, the first merge of the
clock tree and routing stages, built on eight threads. Its RTL differs from the frozen RTL only in the
simulation-only guard of the assertions. It took 41 minutes:

.. code-block:: text

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        54 of 54 items passed
    PASS  routing      5 of 5 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: hje_overflow_table.sv:87:
            Assertion failed in hje_tb.dut.u_overflow_table.g_queue[0].queue_bound
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (71.90, 142.43) in hje_slice, (66.39, 10.12) in hje_slice
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL slice (not signed off): 25 passed; failed: gatesim, drc

The slice met setup and hold in every mode and corner, with 14.67 ps of setup and 10.38 ps of hold
to spare, and its static drop was 0.97% against the 1% that the partition's share of the limit
allows. Its power in the workload was 175.9 mW, 147.5 mW of it the macros' figures.

The gate-level runs start from random and all-ones states. The overflow table's credit bound, an
assertion in the engine's RTL around the slice under test, fired at time 0, before any reset: its
reset is a pipelined copy that starts arbitrary, so the assertion judged a state that no reset had
set. Each assertion now waits for its module's first reset (77ff949, 62ef350), in simulation only.
The two DRC markers are vias on M1 that the router placed and no stock block has. They stand open;
no ECO has been written for them yet.

Dispatch
--------

The whole run of the dispatch, on the layout of a30df38 at four cores, was stopped after 13 minutes
because the machine's memory ran out with the CI run beside it. Until then:

.. code-block:: text

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_salt[0]
    PASS  placement    4 of 4 items passed
    PASS  equiv        5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed

Bit 0 of the salt is always taken as 1, so the port's bit 0 is never read. It is now allowed in the
dispatch's configuration with that reason (1ce813f). The rest of the dispatch's checks have not run
whole; the slack and electrical checks ran on the layout work's earlier routed dispatch
(Clock trees, routing and GDS).

Engine
------

The whole run of the engine read the layout of the CI run of ed7046d, copied into the build folder,
with the configuration and RTL of 62ef350, on six cores. The verdict lines up to the point at which
this record was written, 31 minutes in:

.. code-block:: text

    FAIL  structure    4 of 6 items passed
            fail constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  crossings    4 of 6 items passed
            fail unlisted/func: 40 crossings with no [[crossing]] entry: scan_in[23] (asynchronous) to
            u_slice_3.scan_in[5] (clk)
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 52 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        57 of 72 items passed
            fail recovery/func/SS: -0.023721 ns, rst_n to u_divider_reset.stage_2$_DFF_PP0_/RESETN
            fail removal/func/SS: -0.11323 ns, rst_n to u_core_reset.stage_1$_DFF_PN0_/RESETN
    PASS  bench        15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 4 cells differ between the GDS and the database: u_slice_2 (hje_slice) is
            not at its place in the GDS, u_slice_3 (hje_slice) is not at its place in the GDS, ...
    PASS  macros       15 of 15 items passed

The register file's two low address bits and its OKAY responses are by design: every register is a
word at a word-aligned address, and the interface guide gives OKAY for every access. Both are now
allowed with their reasons (a1dc301). The scan inputs became asynchronous in the crossing check once
the constraints cut their setup outside shift mode; they are now listed as a crossing of test mode
(the commit after a1dc301). The 52 scan outputs leave their gates with no port buffer, since the
clock tree stage buffers only ports that switch in func mode; that is not mended yet. Every slack
miss is the recovery or removal of a reset synchronizer, at every corner, as in the flow's own
reports. The two mirrored slices stand elsewhere in the merged GDS than in the database, so the GDS
merge misplaces blocks in MX and LVS could not trace the connections; the cause has not been found.
The checks after ``macros`` had not reported when this was written.
