Layout timing against sign-off timing
=====================================

The engine's whole sign-off runs failed hold from ``m_axis_tready`` into the north lanes where the
layout flow read it as met: -6.36 ps against +3.32 ps in A0 (release build of 7961049) and -17.34
ps against -6.11 ps in revision B0 (build of 9f8fcf6). This record gives the two causes that were
found, the changes to the flow, and their figures.

Extraction
----------

Revision B0's routed layout of 9f8fcf6 was timed at the fast corner in a session of one corner and
one mode, once with the flow's own SPEF and once with the SPEF of its stopped sign-off run; only the
parasitics differed (``tools/logs/extraction.txt`` has the figures and the options tried).

.. list-table:: Fast corner, func mode, m_axis_tready into north lane 2's skid_valid[3]
   :header-rows: 1

   * - parasitics
     - mean clock arrival (ps)
     - clock at the lane register (ps)
     - hold slack (ps)
   * - the flow's extraction
     - 403.0
     - 433.0
     - -5.72
   * - the sign-off run's extraction
     - 422.9
     - 461.0
     - -16.35

Both files give each net about the same resistance and capacitance (clock net
``clknet_1_0_0_clk``: 1,881 ohm and 20.96 fF against 1,887 ohm and 21.96 fF), but the flow's in 40
pieces where the sign-off's has 8, and the timer reads more wire delay from the coarser network: the
stages that drive the trunk's long nets took 1.4 to 8.6 ps more each on this path, and the lane's
clock arrived 28.0 ps later in all. No option of the layout program's extraction moved the figures
by more than 1.3 ps. OpenROAD's extractor, with the platform's rules and the kit's via resistances,
wrote a SPEF equal to the sign-off run's after the header, so every routed stage now extracts with
it (``flow/extract.tcl``; Coriander-HJE layout flow, section Extraction), and the measurements read
the same files.

Port reference at each corner
-----------------------------

The port delays count from the register at the mean clock arrival. The layout sessions hold the
slow and the fast corner together and take one register for both, the one nearest the mean over the
two; the sign-off timing takes, at each corner, the register nearest that corner's mean. On the
engine of the build of bb5b698 (new extraction), the routed repair's session read hold at +2.47 ps
before its repair, and the sessions of one corner read -0.63 ps at the fast corner and -9.07 ps at
the typical corner in the test modes, on 7 and 45 ends of the north lanes. The stage ``eco_hold``
now pads the ends that those sessions list (section Hold at one corner of the flow guide).

The north lanes' margin
-----------------------

At the fast corner the hold check of a port path sets the reference register's early clock against
the lane register's late clock, each with the constraints' 5% derate. On the engine of the build of
e5bc2b7 the worst path ran from the reference, ``u_east_stage.keep_error``, clocked at 360.42 ps
(early), through 72.4 ps of the north stage's ready logic into ``u_lane_0.skid_valid[0]``, clocked at
432.12 ps (late), and missed by 12.62 ps with 8 ps of uncertainty and 5.31 ps of hold time. The same
logic carries the setup paths from the 357 ps input budget, so padding costs setup: a ``BUFx2`` in
RVT took 11.6 to 12.9 ps at the fast corner and 24.4 to 27.5 ps at the slow corner in revision B0's
sign-off run, 2.1 to 2.4 times as much.

Figures
-------

.. list-table:: Hold ends at one corner and mode, before and after padding
   :header-rows: 1

   * - layout
     - routed repair's session: setup, hold (ps)
     - one-corner sessions before padding
     - padding
     - final database
   * - A0, e5bc2b7 (partitions' root gates held at the pin)
     - +4.42, +4.24
     - FF -12.61 (80 ends)
     - B: 118 buffers, 33 ends short
     - not timed
   * - B0, e5bc2b7
     - +4.28, -36.63
     - FF -64.16 in shift and capture, -32.47 in func (108 ends); TT -18.05
     - B: 181 buffers, 79 ends short
     - not timed
   * - A0, e5bc2b7 with the engine's skew bound at 30 ps
     - -0.95, +1.16
     - FF -2.41 (4 ends)
     - B: 5 buffers, none short
     - setup -1.37 ps (both corners)
   * - B0, e5bc2b7 with the engine's skew bound at 30 ps
     - -58.87, +1.18
     - FF -10.86 (68 ends)
     - B: 13 buffers, 63 ends short
     - setup -58.87 ps (both corners)
   * - A0, c21315d (partitions as before)
     - +13.18, +3.29
     - FF -0.63 (7 ends); TT -9.07 in shift and capture (45 ends)
     - B: 54 buffers, 4 ends short
     - one corner: FF +4.87; TT -0.51 in shift and capture
   * - B0, c21315d
     - +3.69, -6.04
     - FF -10.61 (36 ends); TT +6.41
     - B: 39 buffers, 3 ends short
     - one corner: FF +1.90; TT +13.98
   * - A0, c21315d
     - as above
     - as above
     - C: 55 buffers, 3 ends short
     - setup -5.41 ps (both corners)
   * - B0, c21315d
     - as above
     - as above
     - C: 39 buffers, 3 ends short
     - setup -4.09 ps (both corners)
   * - A0, 9d443c9
     - as above
     - as above
     - D: 58 buffers, 1 end short
     - one corner: FF +9.43, TT +2.58 (shift and capture), SS setup +19.91 (func)
   * - B0, 9d443c9
     - as above
     - as above
     - D: 39 buffers, 3 ends short
     - one corner: FF +1.99 (shift and capture), TT +13.98, SS setup +0.64 (func)

The versions of the padding: A put the buffers at the end's data pin (first build of e5bc2b7: 65
buffers and 43 ends short in A0, 101 buffers and 92 ends short in B0); B in front of the input of the end's
shortest path with most setup slack, with the trial buffer's setup read from the timer; C the same,
with the setup cost bounded by 2.5 times the trial's hold gain at the fast corner in place of the
timer's reading, which the timer read too high on split nets, but the routed result then missed
setup; D as B, trying the path's other inputs, from most setup slack down, where no buffer fits the
first. D is the flow's stage. Rows of the same layout differ only in the padding stage and after it.
The ends still short under D are north-lane registers whose padding the setup margin of 5 ps stops;
the final database keeps at least 1.99 ps of hold at each corner and mode that the sessions time.

Sign-off result
---------------

The make signoff of b29e35d (flow D) judged both engines (Whole sign-off runs, sixth round). The
sign-off timing read A0 at +19.85 ps of setup and +2.04 ps of hold at the fast corner in every mode,
and B0 at +6.41 and +3.69 ps with every corner met; the flow's sessions of one corner had read
+9.43 ps (A0) and +1.99 ps (B0) at the fast corner. A0 missed hold at the typical corner in shift and
capture mode by 11.26 ps, where the flow's session of that corner read +3.59 ps on the same end. Both
timings put the mean arrival at 489.74 ps, but the sign-off run counted the port delays from
``u_axil_regs.s_axil_rdata[5]``, whose clock passes the clock mux (an ``OA222``) and the register
file's gate, and whose early clock arrives at 432.1 ps, while the layout session chose north lane 6's
``data[53]`` (447.1 ps). The constraints' helper chooses the register by its own reading of each
register's arrival, in one way under the sign-off timer and in another under the layout program, and
the two readings likely differ for a register whose clock reaches it by more than one input of the
mux (not yet confirmed).
Next: hold that mux's unused clock input out of the test modes in the constraints, or pad from the
reference that the sign-off timer chooses.

The clock mux in the test modes
-------------------------------

Synthesis built the clock mux as ``OA222x2``: (not test_mode or clk) and (test_mode or divided) and
(clk or divided). With ``test_mode`` at 1 the first term passes clk, the second is held at 1, and the
third, which the timer can't see to be redundant, passes both clk and the divided clock, whose gate
the divider drives from clk. In the test modes the register file's registers thus took clk by three
routes, one of them through the divider's clock gate, and their early and late arrivals lay far
apart around the mean, which made one of them the sign-off timer's port reference with an early
arrival 57.6 ps before the mean. The mux's output doesn't depend on the divided clock while
``test_mode`` is 1 (the mux's RTL, which the equivalence checks prove the netlists equal to), so the
constraints now stop clk at the divider's gate output in shift and capture mode
(``set_sense -type clock -stop_propagation``).

A sign-off timing run (``--only slack,sdc,exceptions,clocks``, own output folder) of the routed
layouts of b29e35d with only that line added then chose ``u_result_packer.g_queue[1].u_queue.entries[4][15]``
as the reference in the test modes and read hold at the typical corner at +13.7 ps in shift and
capture (from -11.26 ps), at the fast corner +2.0 ps in every test mode as before, and +17.2 ps
(typical) and +11.6 ps (fast) in func mode.

Reading order and gated clocks
------------------------------

With the mux's line in place, the engine built from ee2723e to 8066379 still came out of the hold
padding with two ends of north lane 4 short at the fast corner, and a sign-off timing run
(``--only slack``) read -3.95 ps on them in every mode. Three differences between the flow's sessions
and the sign-off timing were found on that build:

#. The sign-off timing reads the parasitics before the constraints; the flow's sessions read them
   after. The constraints' helper picks each port's reference register by the clock arrivals that the
   session holds when it runs, so the flow chose registers by their unextracted arrivals. At the fast
   corner in shift mode the session so counted from ``u_overflow_table.dropped`` (early clock
   385.5 ps) where, with the SPEF read first, it counts from ``g_queue[4].entries[7][40]`` (401.0 ps).
#. The kit's clock gates pass ``CLK`` to ``GCLK`` under the condition ``ENA`` or ``SE``, which the
   timer reads as no arc once ``scan_en`` holds ``SE`` at 1, so in shift mode the flow's sessions
   clocked 791 of 15,910 registers and averaged the port reference over those. The sign-off timing
   clocks them all.
#. The helper's branch for the place-and-route program ranks the memories' clock pins among the
   registers, where the branch of OpenROAD's timer, which the sign-off timing takes, leaves them out.

The flow now reads each routed stage's SPEF before the constraints (the routed repair, the hold
padding and the finishing stage, which hold both corners, and the sessions of one corner), and the
sessions of one corner read a copy of the sequential library without the gates' condition and run
in OpenROAD (flow guide, section Hold at one corner). Figures of the engine from the same routed
databases, the flow's sessions against the sign-off timing run on the final layout (``--only slack``,
own output folder):

.. list-table:: Engine timing with the new reading order (ps)
   :header-rows: 1

   * - item
     - A0
     - B0
   * - routed repair's session before the repair, old order: setup, hold
     - +5.92, -6.25 or +10.97, -12.04 (the log does not say which revision)
     - the other pair
   * - the same, new order
     - +19.44, -15.75
     - +13.51, -15.09
   * - routed repair after, new order: setup, hold
     - +5.24, -3.36
     - +1.63, +3.59
   * - hold padding (sessions of one corner)
     - 11 ends, 12 buffers, none short
     - none listed
   * - one-corner sessions on the final database: fast, typical hold (worst mode)
     - +3.13, +14.28
     - +3.78, +13.16
   * - sign-off timing: setup, hold
     - +4.54, +3.14
     - +1.79, +3.78

The flow's sessions and the sign-off timing now agree to 0.7 ps of setup and 0.01 ps of hold.

Not checked
-----------

The one-corner sessions time the database before fill; the final database's check shows what fill
and the finishing stage's extraction changed. The clock tree stage's hold repair of the test modes,
on the paths from the reset ports, still reads the constraints before any parasitics and the stock
sequential library, in the place-and-route program; it works on placement estimates, before any
extraction, and the sign-off timing of 54afaa5 met hold on every path of the test modes. The slow corner's hold is not listed by the stage,
since every run so far kept more than 20 ps there.
