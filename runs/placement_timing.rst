Placed timing of the trial netlist
==================================

Each level was synthesized at full size and placed on its floorplan (``make place-LEVEL``), and
timing was read at the slow corner (SS, 714 ps, 21 ps of uncertainty, 5% OCV, 10% on the fake macros)
with placement parasitics and ideal clocks. The target for this stage was a worst slack no worse than
-36 ps at every level. In rounds 1 to 5 and the first six engine runs the placement stages ran no
timing repair, so those figures show what the RTL allows, and the long paths were fixed in the RTL.
From commit f9463d7 on, detailed placement also sizes and buffers the paths that are still short,
without changing any cell's threshold voltage. Five rounds decided the partitions' RTL, and the
engine's runs are listed in their own section. The CI run of the submitted commit repeats every level;
its figures are in the runs table.

Round 1
-------

The first netlists (RTL of commit c520909) placed with these worst paths:

.. code-block:: text

    slice     -64.10  u_dense.g_macro[7].u_sram.u_macro/rd_out[54] -> u_dense.write_address[7]
    dispatch -126.85  u_beat_queue.read_pointer[1] -> beat_triple[31]
    engine   -962.64  u_result_packer.skid_valid -> u_result_packer.m_axis_tdata[395]

In the slice, a dense macro's read data went through the empty test, a rotation by the base rank, a
priority pick and an 8:1 mux of the candidates' addresses before the place write register. The pick
now finds the lowest set bit of the unrotated vector at or above the base, and the write register
keeps all eight addresses with a one-hot select, so no mux follows the pick. In the dispatch, the key
triple of the radix-8 multiplier was added behind the beat queue's read mux, and the final add of the
product and the sub-bank counts shared one stage. The triple moved into the hash lane and the decoded
sub-bank and slot got a register of their own. The engine's path is round 2's.

Round 2
-------

The netlists of commits 14ba624 and b349eee:

.. code-block:: text

    slice     -47.71  u_match_queue.read_pointer[2] -> res_data[8]
    dispatch  -98.40  out_credit[7] (input) -> root_enable
    dispatch  -50.61  g_bank[4].u_queue.space[1] -> beat[60]
    dispatch  -49.94  beat[320] -> g_lane[5].u_hash_lane.product_rows[22]
    engine   -824     m_axis_tready (input) -> u_result_packer.m_axis_tdata[469]

The slice selected each result straight from the match queue's read mux. Results now come from a
head register that the compare stage loads directly while the queue is empty, which keeps the
latency at six cycles. In the dispatch the eight credit inputs reached the gate enables through an OR
without a register, the stall steered the load muxes of 2,000 pipeline flops, and the triple adder
still stood before the partial products. The credits now pass a register first, the stall closes a
clock gate of the hash pipeline instead, and the salt is recoded in radix 4, which needs no adder
for its multiples. At the engine, ``m_axis_tready`` arrived 357 ps into the cycle and steered the
load muxes of the 520 north output registers, buffered as a chain of 17 buffers. The output register
is now clocked through a gate whose enable takes ``m_axis_tready``, so the late input meets one latch.

Round 3
-------

The netlists of commit a9f08c5:

.. code-block:: text

    slice       0.00  (worst path +21.09: u_bitmap.bitmap_word[0] -> overflow_request)
    dispatch  -54.87  g_lane[0].u_hash_lane.product_rows[10] -> u_route.lane_bank[3]

The slice met the clock. Its R6 paths, from the bitmap macros' read data and through the rank
stage, had these slacks:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - bitmap macro read data to the window register
     - +62.05
   * - bitmap macro read data to the first count levels
     - +104.86
   * - bitmap macro read data to the prefix register
     - +236.59
   * - rank stage to the rank register (``u_rank.dense_base``)
     - +76.31
   * - mark update with forwarding to the write-back register
     - +30.55

The dispatch's one remaining path ran through the final add and the decode of the sub-bank into the
one-hot routing register. The sub-bank index is now registered and decoded after the register.

Round 4
-------

The netlist of commit 2dba770 placed the dispatch at -34.20 ps (``u_route.route_offset[15]`` to a
sub-bank queue entry), within the target.

Round 5
-------

The CI run of 20657da placed the dispatch at -104.89 ps (TNS -233.22 ps): the final add of a hash
lane, a 32-bit carry chain that synthesis built from full adders, into the sub-bank register. Each fix
below was placed before the next, with the local runs' figures (THREADS = 8, as in CI):

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS / TNS (ps)
     - worst path and cause
     - fix that followed
   * - the add split over two stages (16-bit carry, then the top half)
     - -71.68 / -842.98
     - ``g_bank[5].u_queue.free[0]`` to ``space[4]``: the queue's count update was a ripple of full
       adders behind the late send decision
     - counts plus 0, 1 and 2 formed from the registers, send and the extra entry only select
   * - with four product rows registered
     - -49.97 / -1,560.49
     - ``high_sum[0]`` to ``u_route.lane_bank[40]``: the 16-bit top half, again a ripple
     - each byte added for either carry in, the next stage selects by the carries
   * - byte-wise carry select
     - -43.30 / -913.78
     - ``u_route.route_offset[13]`` to a queue entry and ``read_select[14]`` to ``out_row[243]``: the
       offsets reach 128 compare sites, and one read pointer bit selects 77 bits of the head
     - a copy of the offsets for each sub-bank queue, one read pointer for each 16 bits of the head
   * - 74fc0fb
     - -10.53 / -17.26
     - ``free[2]`` to ``space[3]`` of sub-bank 4, within the target
     - none needed
   * - 74fc0fb with placement repair (f9463d7)
     - 0.00 / 0.00
     -
     -

The hash lane now takes three stages (partial products to four rows, byte sums for either carry in,
carry select and sub-bank decode), one more than before, so a tuple reaches its sub-bank queue a cycle
later. The workload still gives 7.301 probe tuples a cycle.

Engine rounds
-------------

The engine places the partitions as blocks with their slow timing views. Its runs, in order:

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - WNS / TNS (ps)
     - worst path and cause
     - fix that followed
   * - c520909
     - -962.64 / -393,238.87
     - ``m_axis_tready`` steering the load muxes of the 520 north output registers
     - output register clocked through a gate that ``m_axis_tready`` opens
   * - a9f08c5 with the handshakes gated by the asynchronous resets
     - -1,044.52 / -587,434.46
     - ``rst_n`` through the synchronizer's clear arc to ``m_axis_tvalid``
     - gating taken out; ports follow the reset pipeline (c6efe1c)
   * - c6efe1c with the sequencer's inputs registered
     - -404.85 / -54,932.39
     - ``m_axis_tready`` to the skid pointers, and the output registers 300 um from the north pins
     - north output stage fenced to the north strip (f1d91c9)
   * - f1d91c9
     - -901.81 / -96,496.83
     - the packer's reset copy in the spine feeding the north stage's synchronous resets through a
       chain of length buffers
     - local reset copy in the north stage (fdfa652)
   * - fdfa652, 65f2110
     - -580.79 / -58,889.05
     - the north stage still placed in the spine: the scan swap recreated its flops outside the fence
     - swapped flops keep their group; fences exclusive (aafaf9f)
   * - aafaf9f
     - -515.85 / -242,810.05
     - transit register in the spine to the north stage's skid, 300 um of wire buffered for slew and
       length only
     - open

The runs that followed, with the RTL of 4dcbb9f on (each result lane of the north stage with its own
landing register, skid slots, pointers and output register), and from 5223e92 the north stage's
reports relayed through the spine:

.. list-table::
   :header-rows: 1

   * - flow
     - WNS / TNS (ps)
     - worst path and cause
     - fix that followed
   * - reset synchronizers held at their pins, north strip one fence
     - -694.27 / -125,896.78
     - inside lane 4: its cells spread over 100 um of the strip, east of its pins, because the pin
       placer had scattered the lanes' pins along the edge
     - each lane's pins on a stretch of their own
   * - lanes' pins grouped
     - -568.36 / -245,537.35
     - still inside lane 4: the lanes' cells stayed mixed along the strip
     - one exclusive fence for each lane under its pins
   * - lane fences, exclusive
     - -963.96 / -234,933.14
     - repair buffers of lane nets legalized outside the strip, in the channel 130 um below
     - fences inclusive
   * - lane fences, inclusive
     - -871.40 / -221,104.38
     - the lanes' logic cells were in no fence: synthesis names only registers after their unit
     - logic whose every load lies in one fence joins that fence
   * - logic joins its registers' fences
     - -462.29 / -24,692.23
     - ``m_axis_tready`` from its pin at the east end of the strip to lanes 200 um away
     - handshake pins in the middle of the north edge
   * - handshake pins in the middle
     - -211.73 / -8,169.48
     - the north stage's reports to the sequencer, 630 um south
     - reports relayed through a register in the spine (5223e92)
   * - relay, packer unfenced
     - -298.11 / -15,006.66
     - the packer's queues to its staged and transit registers, spread between the spine and the
       channel above it
     - packer, overflow table and sequencer fenced to the spine
   * - spine fence
     - -728.71 / -47,459.82
     - a slice's overflow request through 14 repair buffers that legalization had pushed out of the
       fences
     - fences released after global placement, and placement repair (f9463d7)
   * - fences released, placement repair
     - -44.78 / -210.13
     - the overflow table's credit to slice 1, whose port edge faces the dispatch, 100 um from the
       spine
     - the slice's result and overflow pins on the west part of its port edge
   * - slice pins moved
     - -101.10 / -567.98
     - the packer's reset copy to the north lanes' reset copies, 300 um; the counters to the register
       file's read mux, 250 um
     - counter copies beside the register file and a reset copy of the north stage's own (bf0f722)
   * - bf0f722, f9463d7
     - -121.51 / -999.27
     - the relay registers placed beside the sequencer at the spine's south end, 500 um from the north
       strip
     - relay registers and the north reset copy fenced to the spine's top edge (84eaa95)
   * - 84eaa95
     - -109.27 / -933.61
     - the north stage's credit return to the packer's credit count and the sequencer's phase copies
       to slices 0 and 1: single wires of about 250 um over a slice, where no buffer can stand
     - open

Every path that is left is a single wire from one register to the next across a slice. The
placement estimate gives every wire the platform's mean resistance (32 ohm/um), while the router
takes long nets of the engine to M6 and M7 (12 to 13 ohm/um) over the slices. The same database read
with the resistance and capacitance of one layer gives:

.. list-table::
   :header-rows: 1

   * - wire estimate
     - WNS / TNS (ps)
   * - platform mean (the flow's)
     - -109.27 / -933.61
   * - M3
     - -105.50 / -635.28
   * - M5
     - -63.91 / -360.50
   * - M7
     - -18.42 / -61.46

With the scan chains stitched after global placement, which take the stitch stage's own repair of
the scan-enable tree and change every level's placement, and with 16 chains in the dispatch and 12 in
the engine, the same RTL and flow placed the engine at -33.96 ps (TNS -77.93 ps), the reset copy of
slice 0 its worst path, and the dispatch at -2.25 ps (TNS -2.25 ps), within the target at every
level. The two negative figures stand in ``signoff/pending`` until the clock tree stage's repair.

The routing stages then changed the slice's outline (wider dense columns, so that abutting macros
keep their spacing), and d9e0589 put the engine's port registers behind clock gates. A local run in
between placed the engine at -74.29 ps, on single wires such as a counter to its copy beside the
register file, which shows how far the figure moves with placement. The CI run of ed7046d, with the
frozen RTL and the whole flow, placed the slice at 0.00 ps, the dispatch at 0.00 ps and the engine
at -33.86 ps (a counter to its copy, 250 um), within the target at every level. The clock tree and
global route stages repair these paths, and the routed engine misses only at its reset
synchronizers (Whole sign-off runs, and the runs table).

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - round 1 WNS / TNS (ps)
     - last round WNS / TNS (ps)
   * - slice
     - -64.10 / -1,087.73
     - 0.00 / 0.00 (CI run of ed7046d)
   * - dispatch
     - -126.85 / -11,868.13
     - 0.00 / 0.00 (CI run of ed7046d); -10.53 / -17.26 without placement repair (74fc0fb)
   * - engine
     - -962.64 / -393,238.87
     - -33.86 (CI run of ed7046d); -109.27 / -933.61 before the scan chains (84eaa95)

Not checked here
----------------

These runs have no clock tree, no hold analysis, no routing and no extracted parasitics. Port
budgets at the partitions' pins count on the port registers standing near their pins, which the
placement does not force. The runs of this record after 20657da are local runs at eight threads, as
in CI; the CI run of the submitted commit gives the runs table's figures.
