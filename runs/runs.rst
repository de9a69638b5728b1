Runs
====

One row for each run of a level that decided something. Slack is at the slow corner (SS, 714 ps).
Up to placement it is read with placement parasitics and ideal clocks, and in the routed rows with
the clock tree and extracted parasitics, where hold is the worst slack at the fast corner (FF).
Overflow counts the global-route edges over the adjusted capacity, all of which kept free tracks,
and DRC counts the router's violations. Area is standard-cell area, fill, macros and partitions
aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first placement (c520909)
     - slice
     - placement
     - -64.10
     - -1,087.73
     - not run
     - not run
     - not run
     - 39,678
     - 5,680.1
   * - first placement (c520909)
     - dispatch
     - placement
     - -126.85
     - -11,868.13
     - not run
     - not run
     - not run
     - 135,586
     - 19,323.2
   * - first placement (c520909)
     - engine
     - placement
     - -962.64
     - -393,238.87
     - not run
     - not run
     - not run
     - 78,363
     - 10,336.8
   * - round 3 (a9f08c5)
     - slice
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 38,974
     - 5,711.7
   * - round 4 (2dba770)
     - dispatch
     - placement
     - -34.20
     - -745.08
     - not run
     - not run
     - not run
     - 139,680
     - 19,831.5
   * - CI run of 6354dae
     - slice
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 38,974
     - 5,711.7
   * - CI run of 6354dae
     - dispatch
     - placement
     - -104.89
     - -233.22
     - not run
     - not run
     - not run
     - 140,819
     - 19,873.3
   * - CI run of 6354dae
     - engine
     - placement
     - -515.85
     - -242,810.05
     - not run
     - not run
     - not run
     - 89,421
     - 11,951.0
   * - scan chains (8e460f2, 4 threads)
     - slice
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 39,121
     - 5,743.5
   * - scan chains (8e460f2, 4 threads)
     - dispatch
     - placement
     - -105.78
     - -766.13
     - not run
     - not run
     - not run
     - 141,885
     - 20,042.3
   * - scan chains (8e460f2, 4 threads)
     - engine
     - placement
     - -586.98
     - -255,824.16
     - not run
     - not run
     - not run
     - 87,990
     - 11,827.6
   * - routed (54bd90a)
     - slice
     - GDS
     - 0.00
     - 0.00
     - +10.26
     - 1
     - 0
     - 41,714
     - 6,025.5
   * - routed (54bd90a)
     - dispatch
     - GDS
     - 0.00
     - 0.00
     - +8.03
     - 3,357
     - 0
     - 149,727
     - 21,416.1
   * - routed (54bd90a)
     - engine
     - GDS
     - -105.00
     - -625.21
     - -29.31
     - 1,477
     - 0
     - 92,794
     - 12,859.5
   * - routed with scan chains (ce5b89a)
     - slice
     - GDS
     - 0.00
     - 0.00
     - +11.00
     - 8
     - 0
     - 43,052
     - 6,150.9
   * - routed with scan chains (ce5b89a)
     - dispatch
     - GDS
     - -2.79
     - -10.74
     - +6.83
     - 329
     - 0
     - 154,994
     - 22,170.2
   * - routed with scan chains (ce5b89a)
     - engine
     - GDS
     - -56.19
     - -1,014.90
     - -124.97
     - 993
     - 0
     - 91,858
     - 12,520.9
   * - CI run of ed7046d
     - slice
     - GDS
     - 0.00
     - 0.00
     - +10.72
     - 8
     - 0
     - 38,998
     - 5,746.2
   * - CI run of ed7046d
     - dispatch
     - GDS
     - 0.00
     - 0.00
     - +1.15
     - 3,225
     - 1
     - 144,517
     - 21,061.3
   * - CI run of ed7046d
     - engine
     - GDS
     - -39.95
     - -165.31
     - -77.12
     - 733
     - 0
     - 84,817
     - 12,087.2

   * - release build of cc643d6
     - slice
     - GDS
     - +18.44
     - 0.00
     - +9.93
     - 7
     - 0
     - 39,003
     - 5,749.6
   * - release build of cc643d6
     - dispatch
     - GDS
     - +2.86
     - 0.00
     - +16.21
     - 5,959
     - 0
     - 143,734
     - 21,148.7
   * - release build of cc643d6
     - engine
     - GDS
     - +0.79
     - 0.00
     - +2.91
     - 551
     - 0
     - 84,526
     - 12,091.1
   * - release build of 12ea662
     - slice
     - GDS
     - +20.19
     - 0.00
     - +9.95
     - 7
     - 0
     - 39,003
     - 5,749.6
   * - release build of 12ea662
     - dispatch
     - GDS
     - +0.73
     - 0.00
     - +12.73
     - 5,959
     - 0
     - 143,734
     - 21,148.7
   * - release build of 12ea662
     - engine
     - GDS
     - +4.89
     - 0.00
     - +3.68
     - 800
     - 0
     - 85,455
     - 12,119.2
   * - build of fcf110d
     - engine
     - GDS
     - +7.96
     - 0.00
     - +9.81
     - 261
     - 0
     - 85,570
     - 12,065.2
   * - build of 514a5de
     - engine_b0
     - GDS
     - +4.73
     - 0.00
     - +2.73
     - 179
     - 0
     - 84,085
     - 12,100.5
   * - build of 1c4cf09
     - engine
     - GDS
     - +5.48
     - 0.00
     - +3.43
     - 573
     - 0
     - 85,968
     - 12,164.5
   * - release build of 7961049
     - engine
     - GDS
     - +9.15
     - 0.00
     - +3.32
     - 547
     - 0
     - 85,968
     - 12,164.5
   * - build of 9f8fcf6
     - engine_b0
     - GDS
     - +3.99
     - 0.00
     - -6.11
     - 240
     - 0
     - 84,199
     - 12,062.8
   * - make signoff of b29e35d
     - slice
     - GDS
     - +23.21
     - 0.00
     - +9.56
     - 39
     - 0
     - 39,003
     - 5,749.6
   * - make signoff of b29e35d
     - dispatch
     - GDS
     - +2.16
     - 0.00
     - +16.87
     - 1,236
     - 0
     - 143,734
     - 21,148.7
   * - make signoff of b29e35d
     - engine
     - GDS
     - +4.09
     - 0.00
     - +10.15
     - 655
     - 0
     - 84,537
     - 12,082.2
   * - make signoff of b29e35d
     - engine_b0
     - GDS
     - +2.61
     - 0.00
     - +6.56
     - 176
     - 0
     - 83,472
     - 12,063.7
   * - make signoff of 54afaa5
     - slice
     - GDS
     - +23.21
     - 0.00
     - +9.56
     - 39
     - 0
     - 39,003
     - 5,749.6
   * - make signoff of 54afaa5
     - dispatch
     - GDS
     - +2.16
     - 0.00
     - +16.87
     - 1,236
     - 0
     - 143,734
     - 21,148.7
   * - make signoff of 54afaa5
     - engine
     - GDS
     - +5.25
     - 0.00
     - +2.06
     - 655
     - 0
     - 84,537
     - 12,082.2
   * - make signoff of 54afaa5
     - engine_b0
     - GDS
     - +1.63
     - 0.00
     - +3.59
     - 176
     - 0
     - 83,472
     - 12,063.7
   * - make signoff of c979d5d
     - engine
     - GDS
     - +6.56
     - 0.00
     - -0.28
     - 721
     - 0
     - 84,972
     - 12,139.6
   * - make signoff of c979d5d
     - engine_b0
     - GDS
     - +2.09
     - 0.00
     - +3.40
     - 208
     - 0
     - 82,976
     - 11,991.9
   * - make signoff of 3c5b4f4
     - engine
     - GDS
     - +6.56
     - 0.00
     - +6.12
     - 721
     - 0
     - 84,972
     - 12,139.6
   * - make signoff of 3c5b4f4
     - engine_b0
     - GDS
     - +2.28
     - 0.00
     - +5.17
     - 208
     - 0
     - 82,976
     - 11,991.9
   * - trunk buffer trial (tree of BUFx12 and BUFx12f)
     - engine
     - routed, final database
     - +7.67
     - 0.00
     - +5.98
     - 905
     - 0
     - 84,972
     - 12,139.6
   * - trunk buffer trial (tree of BUFx12 and BUFx12f, padding at 13 ps)
     - engine_b0
     - routed, final database
     - +3.00
     - 0.00
     - +11.28
     - 236
     - 0
     - 82,976
     - 11,991.9
   * - slew limit trial (B0's tree under a clock slew limit of 70 ps)
     - engine_b0
     - routed, final database
     - +5.04
     - 0.00
     - +13.06
     - 236
     - 0
     - 82,976
     - 11,991.9
   * - make signoff of ad364ff
     - engine
     - GDS
     - +7.67
     - 0.00
     - +5.98
     - 905
     - 0
     - 84,972
     - 12,139.6
   * - make signoff of ad364ff
     - engine_b0
     - GDS
     - +5.04
     - 0.00
     - +13.06
     - 236
     - 0
     - 82,976
     - 11,991.9

The rows of the make signoff of 54afaa5 come from a clean clone on 8 threads; the make signoff of
e9969aa, in another clean clone, repeated every one of them exactly. The partitions' layouts
equal those of b29e35d. The engines' routed repair, hold padding and finishing stage read their
parasitics before the constraints, and the hold sessions of one corner run as the sign-off timing
times (record Layout timing against sign-off timing, sections The clock mux in the test modes and
Reading order and gated clocks): the repair's session read A0 at +19.44 ps of setup and -15.75 ps of
hold before it, and the padding put 12 buffers into A0 and none into B0. The engines' slack here is
the flow's session of both corners; the sign-off timing of the same layouts is in the record Whole
sign-off runs, seventh round.

The rows of the make signoff of b29e35d come from a clean clone on 8 threads, with every routed
layout extracted as the sign-off run extracts it and the engines' hold padded from sessions of one
corner (records Layout timing against sign-off timing and Whole sign-off runs, sixth round). The
routed repair of the engine read +13.14 ps of setup and +2.47 ps of hold before it, and the hold
padding put 58 buffers into A0 and 39 into B0. The trial layouts of e5bc2b7 (partitions' root gates
held at the pin) and of the engine's skew bound at 30 ps are in the same record, with their figures;
none of them was kept.

The row of the build of 514a5de is revision B0, laid out on 8 threads in a clone's build folder
from the engine's netlist, views and pin stage of the release build of 6893d9d, whose A0 layouts it
copied; all three A0 levels, laid out again there with B0's flow, gave the same final DEF and
netlist. B0's die is 224.208 x 775.44 um and its placed slack -48.52 ps (Coriander-HJE layout
flow, section Revision B0). The sign-off command's slack check on this layout fails hold at FF by
7.78 ps on 31 ends from ``m_axis_tready`` into the north lanes, which the flow reads at +2.73 ps, and
its worst setup is +9.76 ps; the same check on A0's layout of that build reads +1.70 ps of hold.

The row of the build of 1c4cf09 gives the engine with the M8 and M9 mesh widened to 2.0 um straps
every 6.48 um (Coriander-HJE layout flow, section Power grid); the clone of c79f6af laid it out the
same. The mesh's stacked vias moved the placement (placed slack -76.52 ps from -42.80), and the
routed tree reached the overflow table's memory 712.6 ps after the clk pin (from 687.5), while flat
hold missed by 15.81 ps at the fast corner. The release build of 7961049 (``make signoff``, Whole
sign-off runs, fifth round) adds e8b434d's tree: BUFx12 to BUFx24 with a BUFx24 root in place of
BUFx12 alone, whose trunk stages had taken 33 to 37 ps at 36 to 72 ps of input slew, a leaf buffer of
its own for the overflow table's clock pin, and a skew bound of 50 ps. Insertion fell to 637.0 ps,
skew across levels to 46.4 ps, and flat timing met setup (+13.30 ps) and hold (+1.25 ps); the routed
repair had nothing left to mend. Its partitions are those of fcf110d's build. The row of the build of
9f8fcf6 is revision B0 on the same flow, in a build folder of the main checkout: 641.9 ps of
insertion, placed slack -9.26 ps, and a hold miss of 6.11 ps from ``m_axis_tready`` into the north
lanes that the routed repair could not close within setup (+3.99 ps); signoff/pending gives the
cause.

The row of the build of fcf110d comes from a build folder of the main checkout, laid out on 8 threads
from a clean folder with the same steps as the release build of 12ea662; the slice and the dispatch
came out with the same slack, overflow, cells and area as in that build, so they have no new row.
The engine's north strip is 17.28 um tall (the die 775.44 um, the outline fixed at RTL freeze), and
its grid's stacked vias from M5 to M8 keep 80 nm cut pitches with at most six rows. The engine's
placed slack is -42.80 ps. After detailed routing it missed setup by 14.73 ps from ``m_axis_tready``
into the north lanes, on paths that the repair after the clock tree had padded for hold, and into
the enable of lane 0's clock gate. The routed repair stage (Coriander-HJE layout flow, stage eco)
took out five hold buffers with 24 to 48 ps of hold through them, gave two of the north lanes' clock
gates their SLVT twins and padded the endpoints that met hold narrowly with 1,837 buffers; the router
then left no violation. Between 3a2dced, which brought the taller strip and the vias, and fcf110d,
the engine read -14.79 ps after routing (-10.85 ps with a repair that only sized cells).

The rows of the release build of 12ea662 come from a clone of that commit, laid out on 8 threads
from a clean build folder with ``make gds-slice gds-dispatch views`` and then ``make gds-engine``; it
took 13 minutes. Its synthesis gave 32,214 cells for the slice, 119,709 for the dispatch and 50,665
for the engine's own logic, 299,230 in all, and its placement 385,201 cells, four slices included.
The detailed router no longer takes M1 (record Closing the first whole sign-off runs, section The
router on M1); the slice and the dispatch keep the global route, cell counts and areas of
cc643d6's build, and their slack moved by up to 2 ps (slice) and 3.5 ps (dispatch). The engine was
synthesized against the partitions' new views and placed 929 more cells. Its placed slack is -79.05
ps, from ``beat_credit`` in the north strip to the credit counters ``north_credits`` in the spine,
320 um away, over 540 ps of buffered wire; the clock tree stage's repair closes that path, and the
routed hold repair added 395 hold buffers (-8.87 to +3.67 ps). The three layouts are the ones that
the whole sign-off runs of the third round read (Whole sign-off runs). A second clone of the same
commit, built the same way up to the partitions, gave byte-equal DEFs for the slice and the
dispatch.

The rows of the release build of cc643d6 come from a clone of that commit, laid out on 8 threads
with ``make gds-slice gds-dispatch views gds-engine`` from netlists that its synthesis stamps found
unchanged, and the record Closing the first
whole sign-off runs gives the changes that led to them. Its synthesis gave 32,214 cells for the
slice, 119,709 for the dispatch and 49,982 for the engine's own logic, 298,547 in all, and its
placement 384,272 cells, four slices included. Its routed slack is positive at every level and
corner, and no level has a router violation.

The rows of the make signoff of ad364ff are the engines with the tree of ``BUFx12`` and ``BUFx12f``,
and B0's under a clock slew limit of 70 ps. A0's layout was built from its placed database of
c979d5d in the same build folder, and the run placed B0 again from its floorplan, with the same cells
and area as before; they repeat the trunk buffer trial's A0 and the slew limit trial's B0 exactly
(record Whole sign-off runs, eleventh round). The
slew limit trial laid B0 out again from its placed database with ``CTS_MAX_SLEW`` at 70 ps, stage by
stage as the make rules run them on 8 threads (record Clock tree, section Slew limit in B0).

The rows of the trunk buffer trials are the engines of the make signoff of 3c5b4f4 laid out again
from its placed databases with the tree built of ``BUFx12`` and ``BUFx12f`` and, in B0, the hold
padding at 13 ps, stage by stage as the make rules run them on 8 threads; placement, cells and area
are those of 3c5b4f4 (record Clock tree, section Trunk buffers). No GDS was written and the sign-off
command was not run on them.

The rows of the make signoff of 3c5b4f4 are the engines of c979d5d laid out again with the hold
padding at 6 ps and at the ends that its own session of both corners reads short (b89cbf3); the
layouts up to the routed repair, the placed figures and the trees are those of c979d5d. Their hold
figures are the flow's finishing session, which A0 now meets (record Whole sign-off runs, tenth
round).

The rows of the make signoff of c979d5d are the engines laid out again after the register file's
reset mask (697f75a, 630ea96) changed the engine's netlist; the partitions' layouts there are those
of 54afaa5, built again with the same figures. The engine's hold figure is the flow's finishing
session, which holds both corners; the sign-off timing reads +3.12 ps on the same end (record Whole
sign-off runs, ninth round).

The rows of the CI run of ed7046d count cells and area at placement, before the clock tree, with the
52 stitched scan chains and the RTL frozen at 62ef350 (the commits between change only simulation
code, sign-off settings and documents). Its synthesis gave 32,214 cells for the slice, 119,709 for
the dispatch and 50,416 for the engine's own logic, 298,981 in all, and its placement 385,326 cells,
four slices included. The engine's misses are all the recovery and removal of its reset
synchronizers, and the dispatch's one violation is a corner spacing on M1; the record Whole sign-off
runs gives the sign-off runs that followed.

In the CI run of 6354dae synthesis gave 32,214 cells for the slice, 116,882 for the dispatch and
45,864 for the engine's own logic, 291,602 in all. Placement added taps, port buffers and the
buffers that repair inserts for slew and wire length: 386,136 placed cells in all, four slices
included. That run first synthesized and placed the engine before the partitions' timing views
existed (-813.87 ps), and then again with them, which gave the figures above; CI now places the
partitions and writes their views before it synthesizes the engine. The engine's own logic nearly doubled at placement, almost all of it buffers on the long
wires between the spine and the strips.

The CI run of 20657da, with the same RTL and flow and a longer testbench, placed every level with
the same figures.

The records behind the rows are Placed timing of the trial netlist (every placement round), First
synthesis and the choice of SUB_BANKS, Reference model check, and Clock trees, routing and GDS (the
routed rows).

The scan chain rows come from the first run with the stitch stage, on 4 threads where CI takes 8.
The stage added the ``scan_en`` tree and some repair buffers (147 cells in the slice, 1,066 in the
dispatch), and the engine was synthesized anew from the partitions' stitched views (45,893 cells of
its own). Stitching first made the engine's worst path ``scan_in[0]`` into ``u_slice_0`` at -801.11
ps, a path that is false while ``scan_en`` is low but that the timer still timed. 8e460f2 cuts it in
func and capture mode, and the worst paths are then the known ones of the dispatch's hash lanes and
the engine's north stage.

Measurements of the placed levels gives the figures of the project's own measurement scripts (gated
flops, SLVT share, idle power, flat timing and the clock tree) on the placed databases, and
Measurements of the clock tree and routed levels gives them on copies of earlier routed databases.

The dispatch's worst path is the same in rounds 4 and the CI run (the final add of a hash lane into
the routing register), but its slack moved from -34.20 to -104.89 ps between two placements of the
same RTL with two more scan ports. One lane's adder drove a 6.4 fF wire from an FAx1 (226 ps of
slew), so the figure follows placement more than logic depth.
