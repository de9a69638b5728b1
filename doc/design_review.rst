Design review
=============

The plan of Coriander-HJE was reviewed against its requirements before design work, by working
concrete cases through it. Each finding below gives the failing case, its severity, the fix in the
plan and the test or run that covers it. Runs of the testbench are named by their ``+test=`` value.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A uniform 16,384-key build pushes some sub-bank past 2,048 keys. About 135 keys spill while their
       windows are mostly empty, and a probe that looks at the overflow table only for a full window
       never finds them.
     - serious
     - Bitmap words carry 16 spill flags, one for each home slot pair. A spill sets its flag and a
       probe whose flag is set also looks up the overflow table.
     - model check with the fix taken out; bench runs ``r1`` and ``uniform``
   * - R2
     - Two place tuples for one sub-bank with ranks r and r + 1 arrive back to back. The second reads
       before the first one's write lands, sees rank r empty and overwrites it.
     - serious
     - The previous tuple's chosen rank is forwarded into the empty test.
     - model check with the fix taken out; bench run ``r2_cases``; assertion ``place_lands_on_empty``
   * - R3
     - With a queue at each input lane, head-of-line blocking holds the crossbar near five tuples a
       cycle.
     - serious
     - One queue for each sub-bank, written up to eight times a cycle in lane order, 16 deep.
     - bench run ``uniform`` (``probe_tuples_per_cycle``); bench run ``r3``
   * - R4
     - The sweep starts at the mark stream's ``tlast`` while mark tuples are still in flight, and a
       second probe stream's results overtake the first stream's ``tlast``.
     - serious
     - After ``tlast`` ``s_axis_tready`` stays low until the in-flight count is zero.
     - bench run ``r4``
   * - R5
     - A root gate's enable comes up closed at power-up, so the flops behind it never see the
       synchronous reset.
     - serious
     - Every gate is held open during its domain's reset, and the interface guide states the
       minimum reset length.
     - gate-level runs of the sign-off command from random and all-ones starts; bench run ``resets``
   * - R6
     - Extract, a 31-bit masked count and a 12-bit add after the bitmap macro's read do not fit one
       cycle.
     - serious
     - Extract and the first count levels in one stage, the rest and the add in the next; the dense
       addresses come from the rank register.
     - slow-corner paths at synthesis and placement (runs record); assertion ``probe_latency``
   * - R7
     - In func mode a ``scan_out`` budget of 643 ps at 714 ps leaves less than a flop's clock-to-output.
     - serious
     - Each ``scan_out`` is ANDed with ``test_mode``, so it is constant in func mode.
     - func-mode timing and port budgets of the early and whole sign-off runs
   * - R8
     - MX on the upper slices turned their port edges away from the spine.
     - moderate
     - Upper slices in R0, lower slices in MX.
     - floorplan check
   * - R9
     - The first outlines put the dispatch at 71 to 82% and the slice at 71% utilization.
     - moderate
     - Outlines follow from the first synthesis at the targets.
     - floorplan check
   * - R10
     - At ``SUB_BANKS`` = 1 a 16,384-row build overflows.
     - moderate
     - The capacity is stated and readable in ``CAPACITY``; ``SUB_BANKS`` is 2.
     - bench run ``axil`` (``CAPACITY``); synthesis record

Cases from a second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The last probe of a stream has its spill flag set, one dense match and one overflow match. If
       one branch retires it, the in-flight count reaches zero while the other branch still has a
       result on its way, which then lands in the next stream.
     - serious
     - A probe sent to the overflow table is counted again when the slice sends it, before its slice
       branch can retire, and each branch retires only once its last result is in the packer.
     - bench run ``r2_cases``
   * - C2
     - ``rst_n`` alone reset the clock divider, which stopped ``s_axil_aclk`` for the register file and
       the master, whose domain was not in reset, and could cut a clock pulse short.
     - serious
     - The divider is reset only while both resets are asserted.
     - bench run ``resets``
   * - C3
     - After ``rst_n`` alone the stream source still offers the rest of the aborted pass, which the
       next job takes as its build data.
     - moderate
     - The ``DISCARD`` command drops beats up to and including ``tlast``.
     - bench run ``resets``
   * - C4
     - After a probe stream the next job's build beats are taken as a further probe stream before
       ``START`` arrives.
     - serious
     - The engine enters the ready phase with ``s_axis_tready`` low until ``START``, ``PROBE`` or
       ``DISCARD``.
     - bench run ``r2_cases``
   * - C5
     - The engine's drop analysis loads its mesh only with its own cells and one 256x128 macro, so the
       mesh over the partitions is checked almost unloaded.
     - moderate
     - Each slice and the dispatch draws its own run's full power in the engine's analysis. The
       sign-off analysis draws it at one node at each block's centre, so ``make mesh-drop`` also
       spreads it over the block's outline on the M8 and M9 mesh.
     - engine's whole run of the release build of 7961049 (each slice 176.6 mW, the dispatch
       100.2 mW, 844.8 mW in all; 11.0% at a slice's centre node, open) and ``make mesh-drop``
       (0.99% and 1.86%)
