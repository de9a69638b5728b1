Placed timing of the trial netlist
==================================

Each level was synthesized at full size and placed on its floorplan (``make place-LEVEL``), and
timing was read at the slow corner (SS, 714 ps, 21 ps of uncertainty, 5% OCV, 10% on the fake macros)
with placement parasitics and ideal clocks. The placement stages run no timing repair, so the figures
show what the RTL allows. The target for this stage was a worst slack no worse than -36 ps at every
level. The long paths were fixed in the RTL, never by the flow's settings. Four rounds decided the
partitions' RTL, and six the engine's. The CI run of the submitted commit repeats every level; its
figures are in the runs table.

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

The north stage now stands in the north strip (760 um2 of its cells in the region), and each path to
it starts at a register in the spine. What is left is wire: about 300 um from the spine to the north
strip, which the placement stages buffer with chains of BUFx2 and BUFx3 cells for slew and length,
at 60 to 100 ps a buffer. No timing repair runs before the clock tree, so the engine's placed slack
stays open in ``signoff/pending`` as ``engine_placed_slack``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - round 1 WNS / TNS (ps)
     - last round WNS / TNS (ps)
   * - slice
     - -64.10 / -1,087.73
     - 0.00 / 0.00 (round 3)
   * - dispatch
     - -126.85 / -11,868.13
     - -34.20 / -745.08 (round 4)
   * - engine
     - -962.64 / -393,238.87
     - -515.85 / -242,810.05 (aafaf9f)

Not checked here
----------------

These runs have no clock tree, no hold analysis, no routing and no extracted parasitics. Port
budgets at the partitions' pins count on the port registers standing near their pins, which the
placement does not force yet.
