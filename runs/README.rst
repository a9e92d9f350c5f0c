Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with the 5% derate and 0.25 ns setup uncertainty, from the
placement review (``make place-report``), which times the placed database
with placement parasitics and then routes it globally for congestion. Hold
is with ideal clocks and means little before the clock tree. Routed runs give
slack from the flow's final report, and their DRC count from the detailed
router.

.. list-table::
   :header-rows: 1
   :widths: 5 13 9 9 9 9 9 12 25

   * - run
     - level, stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - what it decided
   * - p1
     - partition, placed
     - -5.131
     - -1785.6
     - -0.574
     - 1053
     - not routed
     - 335,080
     - ``place_east`` had no budget; inside, the quality compare was 0.94 ns
       short (record p1)
   * - p2
     - partition, placed
     - -4.512
     - -304.2
     - -0.579
     - not read
     - not routed
     - 336,705
     - the staging-word select into the macros' data registers was 4.5 ns
       short across the partition (record p2)
   * - p3
     - partition, placed
     - -0.183
     - -5.2
     - -0.554
     - not read
     - not routed
     - 340,638
     - timing within 5% of the period, but global routing overflows (record
       p3)
   * - p4
     - partition, placed
     - -0.428
     - -28.7
     - -0.552
     - 1,265
     - not routed
     - 355,142
     - the tie cells of p3 were fixed at the core's corner; 27 nets still
       cross the macro column (record p4)
   * - p5
     - partition, placed
     - -0.415
     - -22.8
     - -0.557
     - 0
     - not routed
     - 355,258
     - outline counted with scan flops and ties, height 1512 um, macros on
       the row grid, and a routing corridor west of the macros: 54.1% at the
       floorplan, no overflow (record p5)
   * - p6
     - partition, placed
     - 0.059
     - 0.0
     - -0.553
     - 0
     - not routed
     - 352,464
     - ``place_east`` enters a register: the strap's paths start there and
       the block meets timing at placement (record p6)
   * - p6
     - partition, global route (failed)
     - 0.004
     - 0.0
     - 0.050
     - 1,534
     - not routed
     - not read
     - after the tree, 97 nets from the band cross the upper macro to its
       channel: the corridor is widened (record p6)
   * - p7
     - partition, global route (failed)
     - 0.004
     - 0.0
     - 0.050
     - 0
     - not routed
     - not read
     - the 67.2 um corridor routes with no overflow; antenna repair stopped
       on GRT-0183 after clock-net rules were dropped (record p7)
   * - p8
     - partition, detailed route (failed)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - detailed routing converged, but the stock antenna repair after it
       found no free site among the fill cells (record p8)
   * - p9
     - partition, routed
     - -3.739
     - -398.6
     - -0.028
     - 0
     - 0
     - not read
     - sign-off timing of the routed partition: long unbuffered wires from
       the channels to the band; one ECO round follows (record p9)
   * - p10
     - partition, ECO, routed
     - -0.776
     - -9.4
     - 0.021
     - 0
     - 123 (sign-off)
     - 442,167
     - one ECO round with sign-off's parasitics takes setup from -3.739 to
       -0.776 ns; six sized-up fixed registers overlap (record p10)
   * - p11
     - partition, ECO, routed
     - -1.598
     - -78.6
     - -0.007
     - 0
     - 0 (sign-off)
     - 442,365
     - the ECO round clears the macros' east edge, splits the gated clock
       root and releases sized-up fixed registers, one of which moves
       325 um (record p11)
   * - p12
     - partition, ECO, routed
     - -0.760
     - -4.3
     - 0.022
     - 0
     - 0 (sign-off)
     - 442,429
     - fixed registers keep their size: DRC, LVS, antennas, placement,
       clocks and mutants pass; setup, slew and capacitance stay open
       (record p12)
   * - p13
     - partition, second ECO, routed
     - -0.194
     - -0.3
     - 0.022
     - 0
     - 0 (sign-off)
     - 443,089
     - a second ECO round on p12's parasitics: 3 endpoints miss by up to
       0.194 ns; every other check as p12 (record p13)
   * - t1
     - top, placed
     - -7.329
     - -3529.2
     - 0.318
     - not read
     - not routed
     - 356,533
     - the top's placement had no setup repair (record t1)
   * - t2
     - top, placed
     - 0.017
     - 0.0
     - 0.318
     - 0
     - not routed
     - 360,197
     - with repair at placement the top meets 8.333 ns (record t1)
   * - t3
     - top, placed
     - -0.026
     - -0.05
     - 0.318
     - 0
     - not routed
     - 359,828
     - the top on views of p4: die 3894.72 x 1595.16 um, 2.44:1, spine
       432.96 um wide (record t1)
   * - t4
     - top, routed
     - -0.577
     - -25.6
     - -0.054
     - 0
     - 0
     - not read
     - the top routes clean on views of p9's global route; sign-off's timing
       group misses setup in the solver and hold by 54 ps (record t4)
   * - t4-eco
     - top, ECO (failed)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - setup repair on the routed top stopped on RSZ-0074 three times, so
       the top is left as routed (record t4)
   * - t5-eco
     - top, ECO (failed)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - after a fresh global route, or with the flow's rebuffer chains taken
       out, the incremental router stops (GRT-0703); the top's fixes move
       into its flow (record t5)
   * - t5
     - top, routed
     - -0.144
     - -3.2
     - -0.008
     - 0
     - 0
     - not read
     - the top's flow with setup and hold margins and the reset-removal
       delay cell, on views of p11 (record t5)
   * - t6
     - top, routed
     - +0.257
     - 0
     - +0.010
     - 0
     - 0
     - not read
     - with each corner's wire capacitance as sign-off extracts it, the top
       meets setup and hold at sign-off, but 128 registers behind two clock
       gates arrive early: skew 0.852 ns over all flops (record t6)
   * - t7
     - top, clock ECO
     - +0.259
     - 0
     - +0.007
     - 0
     - 0
     - not read
     - one delay cell ahead of those two gates (variant ceco): skew 0.739 ns;
       the top's result (record t7)

Records
-------

p1, the partition's first placement
  ``place_east -> u_merge_control.present_q[56]`` led at -5.131 ns because
  the strap had no input delay and so counted as arriving late. Inside the
  block ``u_receiver.header_q[7] -> quality_accept_q`` was -0.937 ns over 22
  levels: a 64-entry table select and a 6-bit compare in one cycle. The table
  entry is now read in the cycle after the header and compared in the next,
  and the table is written one cycle after the decision. The constraints
  give ``place_east`` a one-cycle bound, since it is a strap tied at the top.

p2, after the RTL changes of p1
  ``u_merge_control.commit_index_q[1] -> u_slice_memory.g_port[1].data_q[13]``
  was -4.512 ns over only 13 levels, so the loss was wire: the staging buffer
  sits near the corridor band and the data registers are fenced at the macro
  pins. The commit port is now a register stage beside the staging buffer.

p3, after p2
  Setup came to -0.183 ns (``place_east -> u_merge_control.written[54]``,
  26 levels), within the 0.42 ns allowed. The trial global route of the same
  database reported a total overflow of 340,638 with 5.8 m of wire, against
  1.5 m in p1, so this placement is not routable and the floorplan check also
  failed (62% at the floorplan against 54%, and three macros off the row
  grid). Records p4 and p5 give the causes and the fixes.

p4, after p3
  The 5.8 m of wire in p3 came from the 3,400 tie cells on the reset pins of
  flops that have no reset. The tapcell step, which fixes the registers that
  the floorplan places at the macro pins, fixed every placed standard cell,
  and at that stage each tie cell already had a place at the core's corner.
  The floorplan now marks the cells that it places, and only those are
  fixed. Wire fell to 1.64 m and setup to -0.428 ns on ``place_east``. The
  remaining overflow of 1,265 was on 27 nets (``next_data``, ``capture_q``,
  ``commit_data_odd``) that the global router drew straight across the macro
  column, where Metal2 and Metal4 have no tracks: their drivers sit at the
  band's west end, right above the macros.

p5, the corrected outline and the routing corridor
  The floorplan check had failed p3 with 62.0% at the floorplan and three
  macros off the row grid. The outline counted each flop at its plain area,
  but the floorplan swaps it for its scan twin (49.0 to 63.5 um2) and splits
  the shared reset tie into one tie cell per flop (7.3 um2). Counting both
  gives 54.1% at the floorplan. Each macro now takes a whole number of rows,
  so all four start on the row grid, and the partition is 1512 um tall (from
  1416) to keep the die near 2.5:1 with the wider partitions. The outline
  follows from the synthesis report at 54% over 400 rows::

    standard cells      329012 um2  9825 cells, without 5291 um2 of ABC buffers
    macros              318880 um2  4 instances
    core at 54%        1199800 um2  797.76 x 1504.44 um
    die                            805.44 x 1512.00 um

  The core is (329,012 + 318,880) / 0.54 = 1,199,800 um2, which over
  1,504.44 um of rows is 797.5 um, rounded up to two sites.

  In the same run the macros moved 19.2 um (40 sites) east of the core's west
  edge, and that strip became a routing corridor with a placement blockage,
  from the core's south edge to the band. The nets of p4 run down it to the
  channels, and the trial route has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           79058         34907           44.15%             0 /  0 /  0
    Metal3          136916         58298           42.58%             0 /  0 /  0
    Metal4          194872         31964           16.40%             0 /  0 /  0
    Metal5          232134         46546           20.05%             0 /  0 /  0
    Total wirelength: 1574748 um

  The two changes were not tried apart. The overflow of p4 lay wholly on
  edges over the macros, which have no upright capacity at any density. The
  corridor's short rows first had no VDD strap over them and failed
  check_power_grid, so the TopMetal1 straps now start inside the corridor;
  the figures are from that run, and both supplies are connected.

  Placed, the block holds 16,895 standard cells (355,258 um2). Each channel
  holds 517 fixed cells in six rows along each macro edge, and 64 drivers of
  the data registers were copied for the second channel. Every reg-to-reg
  path meets timing at the slow corner, and the capture registers have
  1.026 ns after the macros' clock-to-output::

    slack    depth  startpoint -> endpoint
     -0.415     20  place_east -> u_merge_control.written[48]$_DFF_PN0_/D
      0.231     20  u_slice_memory.capture_buffer_q$_DFF_PN0_/Q -> u_column_port.column_out_data[48]$_DFF_P_/D
      0.336     19  u_slice_memory.capture_buffer_q$_DFF_PN0_/Q -> u_column_port.column_out_data[55]$_DFF_P_/D

  The failing endpoints all start at ``place_east``, whose arrival still
  begins at its 4.25 ns port budget under the one-cycle bound, so the strap
  has 3.7 ns for 20 levels. TNS is -22.8 ns. The floorplan check passes, and
  so does the early sign-off (lock, exceptions, constrained, sdc). Hold
  (-0.556 ns) is with ideal clocks. Neither the clock tree nor routing was
  run.

p6, the placement strap behind a register
  Every failing endpoint of p5 started at ``place_east``, whose paths began
  at the port's 4.25 ns budget under a one-cycle bound. The strap now enters
  one register without reset (``place_east_q``) beside the port, and the
  constraints give the port the ordinary boundary budget and no exception.
  The same floorplan then meets timing at placement in the functional mode::

    flow slow  setup WNS  -0.006 ns  TNS    -0.042 ns  hold WNS  -0.553 ns
    func slow  setup WNS   0.059 ns  TNS     0.000 ns  hold WNS  -0.553 ns

    slack    depth  startpoint -> endpoint
      0.059     12  u_slice_memory.capture_buffer_q$_DFF_PN0_/Q -> u_column_port.column_out_data[54]$_DFF_P_/D
      0.106     24  place_east_q$_DFF_P_/Q -> u_merge_control.written[29]$_DFF_PN0_/D

  The flow mode leaves ``scan_en`` free and times the scan paths at the
  functional period, which neither sign-off mode does. The block holds 16,775
  standard cells (352,464 um2), and the trial route has no overflow with
  1.58 m of wire.

  The same run went on through the clock tree. After the tree, repair in the
  flow mode ended at +0.004 ns of setup with 177 hold buffers, and the tree
  step added 78 delay buffers to balance latency. Global routing then failed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           79058         39645           50.15%             0 /  2 / 167
    Metal4          194872         47384           24.32%             0 /  2 / 1362
    Total wirelength: 1991368 um
    [ERROR GRT-0116] Global routing finished with congestion.

  Of 1,514 overflowing edges, 1,424 have no upright capacity at all, and all
  lie over the upper macro (y 800 to 1000 um, x 0 to 440 um). They carry 97
  nets, each about 27 edges long, from drivers in the band just above that
  macro (buffers ``fanout5936``, ``fanout6426`` and the data selects) down to
  the address, data and capture registers in its channel. The 19.2 um
  corridor west of the macros holds about 48 upright tracks, and the tree,
  its delay buffers and the hold buffers took what the trial route had
  left. The corridor is now 67.2 um (140 sites), with the outline unchanged,
  so the top's floorplan stays as it is.

p7, the wider corridor
  With the corridor at 67.2 um and the outline unchanged, the same flow
  reached global routing with no overflow and 1.89 m of wire::

    Metal2           79482         41242           51.89%             0 /  0 /  0
    Metal4          195601         46696           23.87%             0 /  0 /  0
    Total wirelength: 1890957 um

  Repair at global route left +0.004 ns of setup in the flow mode and hold
  met with its 0.05 ns margin. Antenna repair found 262 violations, then 147,
  inserted 202 diodes, and the reroute stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_slice_memory.g_port\[2\].port_clk
    [ERROR GRT-0183] Net _03825_: heap underflow during 3D maze routing.

  The clock nets now take the default rule as soon as the tree is built.

p8, fill ahead of the router
  Fill cells now go in ahead of detailed routing. The router took 51 minutes
  on four threads and converged to no violation after 53 iterations, but the
  stock antenna repair that follows it found 16 violations and could not
  place its diodes::

    [INFO GRT-0012] Found 16 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

  No routed database was written. The flow now skips the repair after the
  router (``SKIP_ANTENNA_REPAIR_POST_DRT``), and the ECO stage repairs the
  antennas with the fill taken out.

p9, the routed partition
  The same flow, from p7's global route, routed with no DRC violation in 58
  minutes. Sign-off's timing group on it (``--only timing``) read::

    fail setup/func/slow_1p08V_125C: -3.7392 ns (at least 0), u_slice_memory.capture_swap_q$_DFF_PN0_/Q to u_column_port.column_out_data[53]$_DFF_P_/D; 277 of 7852 endpoints miss, by 398.6 ns in all
    fail hold/func/fast_1p32V_m40C: -0.027672 ns (at least 0), u_slice_memory.g_port[1].data_q[25]$_DFF_P_/Q to u_slice_memory.capture_q[1][24]$_DFF_P_/SCD; 17 of 7852 endpoints miss, by 0.2567 ns in all

  The failing paths run between the channels and the band, about 800 um,
  and end in single-drive gates on long wires (``_06435_`` a nand2_1 driving
  0.24 pF with a 2.23 ns edge). Repair at global route had left +0.005 ns,
  so the routed wires are far longer than that estimate. The ECO stage
  (``make eco-head_channel``) repairs slew, setup and hold on the routed
  database with sign-off's parasitics and routes the changed nets again.

p10, the partition's ECO round
  ``make eco-head_channel`` read p9's routed database with the parasitics
  of sign-off's timing run on it, and ran repair_design, setup repair with a
  0.05 ns margin and hold repair with 0.03 ns under incremental global
  routing, then routed the 312 changed nets, repaired 33 antenna violations
  with 39 diodes and routed again. Its own estimate after repair was +0.05 ns
  of setup and +0.03 ns of hold. Two earlier attempts stopped on a script
  fault (a deprecated router option, then a check that failed the whole
  run), and the second one lost its result. The third wrote its result and
  then stopped on a line of its script, which had been edited while it ran.
  The figures are from the third.
  The full sign-off run on the result read::

    fail setup/func/slow_1p08V_125C: -0.7755 ns (at least 0), u_slice_memory.capture_buffer_q$_DFF_PN0_/Q to u_column_port.column_out_data[59]$_DFF_P_/D; 59 of 7852 endpoints miss, by 9.423 ns in all
    fail slew/func/slow_1p08V_125C: 58 pins over; worst wire8189/A 3.585 ns (at most 2.507), _08208_/Y 3.577 ns (at most 2.507)
    fail legal: check_placement: overlap (6): u_slice_memory.capture_q[1][9]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps fanout6187 (sg13g2_buf_1), ...
    fail shorts: 1 shorts: VSS [output4441/VSS (188.16, 1154.79)] with the inside of u_slice_memory.u_sram0.u_macro_3727 (a_23_195#) ...
    fail nets: 3 nets break an antenna rule: ... net5216 on Metal3 at fanout5216/A (ratio 307.30, at most 200.00)

  Hold is met in both modes at every corner (+0.021 ns at fast). Sign-off's
  DRC found 123 violations: 106 of NW.b1, the p-well between the macros'
  n-well and the cells beside their east edge, which the 1.92 um halo leaves
  too narrow, and 17 at the overlapping registers below. Static IR drop is
  0.13% with ideal supplies on the partition's TopMetal1 pins. Coverage of
  the partition's own run is 98.1% of lines and 95.8% of branches, and 23 of
  30 mutants were caught (76.7%, against 85%). The survivors, none of them
  studied yet::

    rtl/sram_512x32.sv:16: '~write' stuck at 1, in the logic of u_slice_memory.u_sram3.read_data
    rtl/head_lanes.sv:96: u_head_lanes.inner0_ready stuck at 1
    rtl/merge_control.sv:208: '~header_stale_q' stuck at 0, in the logic of u_merge_control.close_wait
    rtl/merge_control.sv:120: u_merge_control.kept_good is never reset
    rtl/block_receiver.sv:91: u_merge_control.u_receiver.beat_taken stuck at 1 in 'beat_taken & (beat_index_q == 5'(word + 1))'
    rtl/clock_gate.sv:9: test_enable stuck at 1 at pin SCE of u_head_lanes.u_inner0_station.u_main_gate.u_cell
    rtl/skid_buffer.sv:51: u_command_station.spare_valid stuck at 0

  Repair sized up capture
  registers that the floorplan had fixed in the channels, and in place they
  overlap their fixed neighbours, among them tie cells, which gives the VSS
  short. The ECO script now marks fixed cells as not to be touched; it has
  not run since. The remaining setup misses are the capture-to-column paths
  of about 800 um, which the estimate after repair put at +0.05 ns.

t1, the top's first placement
  With ``LANES`` = 3 the top synthesized to 19,080 cells. The first
  placement read -7.329 ns on the solver's row update
  (``u_solver.target[2] -> g_row[3].row_value[2]``, 33 levels) because only
  the stock buffering ran after global placement. The placement repair that
  the partition already used was added to the top's flow; the same path then
  meets timing, and the worst is +0.017 ns
  (``lanes_active[2] -> g_slot[2].slot_value[5]``). The trial global route
  has no overflow (Metal2 33%, Metal3 32%). Run t3 repeats it on views
  written from the placed partition of p4: the die is 3894.72 x 1595.16 um
  (2.44:1) with a 432.96 um spine at 52.0%, setup is -0.026 ns on the same
  lanes path, and the global route has no overflow.

t4, the top to GDS
  The top ran from synthesis to GDS on views written from p9's global route
  (``PARTITION_STAGE=5_1_grt``), with the clock hook that balances each
  partition pin against the view's internal insertion. After the tree the
  hook printed, at slow::

    Clock at slow (arrival_max_rise): 2436 spine registers 3.746 to 4.338 ns, mean 4.152 ns
      partition internal insertion 1.785 to 2.256 ns from its view
      all registers 3.746 to 4.338 ns, skew 0.592 ns

  Detailed routing ended with no violation and no antenna violation. Sign-off's
  timing group on those views (``--only timing``) passed clocks, electrical,
  parasitics, constraints and exceptions, and missed slack::

    fail setup/func/slow_1p08V_125C: -0.57666 ns (at least 0), u_codeword_pipeline.u_solver.phase[3]$_DFF_PN0_/Q to u_codeword_pipeline.u_solver.g_row[1].row_value[43]$_DFF_P_/D; 247 of 5987 endpoints miss, by 25.64 ns in all
    fail hold/func/fast_1p32V_m40C: -0.053728 ns (at least 0), u_codeword_pipeline.u_output.spare_data[208]$_DFF_P_/Q to u_codeword_pipeline.u_output.out_valid$_DFFE_PN0P_/SCD; 13 of 5986 endpoints miss, by 0.2293 ns in all
    fail removal/shift/slow_1p08V_125C: -0.18396 ns (at least 0), rst_n to u_reset_sync.first_q$_DFF_PN0_/RESET_B; 2 of 102 endpoints miss, by 0.3675 ns in all

  The ECO stage that served the partition stopped on the top in its setup
  repair, also with ``-skip_buffering``, on a net left by the flow's own
  repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer5764/X' and net 'net5763' at grid (2091600, 471600): found route to 1 pins, expected 3

  The top is therefore left as routed, and its misses stand in the pending
  list. The removal miss in shift has a scripted fix in the ECO edits (a
  delay cell in front of the synchronizer's clear pins) that has not run.

h1, the checks across the hierarchy on p10 and t4
  ``make hierarchy-checks``, ``make scan-shift`` and ``make four-state`` ran
  on the routed partition of p10 and the routed top of t4, with the netlists
  and parasitics of the two full sign-off runs::

    flat timing func slow: setup WNS -0.740 TNS -55.331 failing 444, hold WNS -0.022 TNS -0.022 failing 1: FAIL
    flat timing func fast: setup WNS 2.556 TNS 0.000 failing 0, hold WNS -0.054 TNS -0.261 failing 19: FAIL
    flat timing shift slow: setup WNS 21.837 TNS 0.000 failing 0, hold WNS -0.378 TNS -0.777 failing 3: FAIL
    flat timing shift fast: setup WNS 26.733 TNS 0.000 failing 0, hold WNS -0.218 TNS -0.704 failing 22: FAIL
    clock report slow: insertion 4.045 ns, skew 0.807 ns: FAIL
    macro skew: 4 macros, budget 0.2 ns: PASS
    SCAN-SHIFT PASS
    FOUR-STATE PASS

  Inside the partition the clock reaches its 3,781 flops and SRAMs 1.989 to
  2.376 ns after its pin, within 3.0 ns. Each SRAM and its 32 capture
  registers are 0.097 to 0.140 ns apart, but their only common point is the
  clock pin, since the tree builder gives the SRAMs a tree of their own
  (review R9). The scan flush passed all 20 chains (16 of 944 flops through
  the partitions, 4 of 609 in the spine), with the reset retiming registers
  at flop 4 of chains 1, 5, 9 and 13.

  Each check was seen to fail on a bad input: a clock period cut to
  ``tests/cases/flat_timing_tight_clock`` (setup WNS -12.520 ns), a SPEF with
  nets dropped by ``tests/cases/spef_missing_nets`` (749 drivers without
  parasitics), a late macro clock in ``tests/cases/clock_late_macro`` (skew
  1.471 ns) and ``tests/cases/macro_late_clock`` (1.009 ns between a macro
  and its registers), a partition moved by ``tests/cases/wide_channel`` (a
  59.84 um channel), and for the scan flush a cut chain, two swapped scan
  inputs and a removed test-mode reset bypass (``scripts/scan_fault.py``:
  1,385 wrong bits on chain 0). These demonstrations ran on earlier
  databases (the placed top of t3 with a trial clock tree outside the flow,
  and the partitions of p5 and p9), not on p10 and t4.

p11, the ECO round with the layout fixes
  The ECO round now starts from the flow's routed database (p9) again and
  edits it before repair (``flow/head_channel/eco_edits.tcl``). The rows
  stop 2.40 um east of each macro instead of 1.92 um, and the 71 cells that
  stood in the cut are moved east of it. The root of the column station's
  gated clock, which drove 16 buffers, is copied so that each copy drives 8.
  Antenna repair and routing now repeat up to three times with a margin of
  10% on the ratio. Fixed channel registers that repair sized up were
  released to legalization. The log read::

    ECO: 71 cells moved out of the macros' east clearance
    ECO: clock net clknet_0_u_column_port.u_column_station.spare_clk: 16 loads shared among 2 copies of clkbuf_0_u_column_port.u_column_station.spare_clk
    ECO: 7 fixed cells sized up and released for legalization

  Sign-off's DRC, LVS, antenna and placement checks passed. Setup got worse,
  because legalization moved the released registers away from their macro
  pins (``capture_q[2][8]`` by 325 um)::

    fail setup/func/slow_1p08V_125C: -1.5982 ns (at least 0), u_slice_memory.capture_buffer_q$_DFF_PN0_/Q to u_column_port.column_out_data[59]$_DFF_P_/D; 162 of 7852 endpoints miss, by 78.56 ns in all
    fail slew/typ_1p20V_25C (clocks): 315.18 ps (at most 150), u_slice_memory.g_port[2].data_q[5]$_DFF_P_/CLK; 16 of 3777 pins over

  Marking the fixed cells as not to be touched was tried first, and repair
  then stopped (``RSZ-3006``, no buffer in front of a load that may not be
  touched). The ECO round now gives fixed cells back their size after setup
  repair and before hold repair.

  A fresh global route ahead of the incremental session was part of this
  round too, and changed nothing in repair. It was meant for the top (record
  t5) and was taken out again for p12.

p12, fixed registers keep their size
  The same round with the fixed registers given back their size. The full
  sign-off run (``--record``) ended ``SIGNOFF OPEN`` with 26 checks passed::

    fail setup/func/slow_1p08V_125C: -0.75991 ns (at least 0), u_merge_control.commit_track[0]$_DFF_P_/Q to u_slice_memory.g_port[0].data_q[0]$_DFF_P_/D; 23 of 7852 endpoints miss, by 4.253 ns in all
    fail slew/func/slow_1p08V_125C: 68 pins over; worst u_slice_memory.g_port[2].address_q[4]$_DFF_P_/D 3.388 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 15 pins over; worst u_slice_memory.capture_q[2][8]$_DFF_P_/Q 414.1 fF (at most 300)

  .. list-table::
     :header-rows: 1

     * - check
       - p10
       - p12
     * - setup, slow (ns)
       - -0.776, 59 endpoints
       - -0.760, 23 endpoints
     * - hold, fast (ns)
       - 0.021
       - 0.022
     * - DRC
       - 123
       - 0
     * - LVS
       - one VSS short
       - clean
     * - antenna nets
       - 3
       - 0
     * - overlaps
       - 6
       - 0
     * - clock fanout
       - one buffer with 16 loads
       - met
     * - slew, capacitance (pins)
       - 58, 10
       - 68, 15
     * - mutants
       - 23 of 30
       - 26 of 30
     * - coverage, lines and branches
       - 98.1%, 95.8%
       - 100%, 100%

  Static IR drop is 0.12%, the clock reaches the registers 2.253 ns after
  the pin at slow and the clock slew is 104 ps. The remaining misses are
  the long nets between the band and the channels. Repair in the ECO round
  has no parasitics for the nets that it makes (``EST-0027``, wire load
  models). That is the likely reason why its own estimate (+0.054 ns, then
  -0.21 ns after the fixed cells got their size back) reads better than
  sign-off, and why a buffer it adds can drive a long wire with too little
  strength (p11: a ``sg13g2_buf_1`` on 232 fF with a 1.46 ns edge). A
  second round reads the parasitics of those nets (run p13).

m1, the partition's bench and mutants
  The partition's sign-off ran only the ``workload`` test of the shared
  bench, with the mutants in ``u_channel0``. It now runs all twelve tests,
  which took its run from 23 to 25 of 30 mutants caught and its coverage to
  100% of lines and branches (run p11). Of the five survivors, four were
  studied and found not to change what the interface specification
  constrains at the top's ports:

  - ``rtl/sram_512x32.sv:16`` (read enable stuck high): the capture
    register is used only in the cycle after a read, and a buffer is never
    written and read in one cycle.
  - ``rtl/merge_control.sv:208`` (the close no longer waits for a packet in
    reception): it shows only with a late copy of a kept block, which the
    specification allows to be merged or dropped.
  - ``rtl/merge_control.sv:120`` (``kept_good`` not reset): the register is
    loaded from the quality table, which is held at zero in reset, in every
    cycle.
  - ``rtl/block_receiver.sv:91`` (staging load without the transfer
    condition): the last load before each commit is always a real beat.

  The fifth, ``rtl/skid_buffer.sv:51`` (the command station's spare
  register never used), can show only in the copy that receives the top's
  command port, where no test stalled the commands. The partition's mutants
  now go into ``u_channel3``, and the ``commands`` case offers 35 beats
  while the parser's DECODE place is full, so that they back up through both
  command stations (506 cycles with ``cmd_ready`` low). The case generator
  lays the train out so that a lost or swapped beat changes the decoded
  slices, and ``model/test_model.py`` checks that for every beat. The
  mutant now stops the run on the watchdog. Partition: 26 of 30 (86.7%),
  20 of 20 in control logic. Top: 26 of 30 and 17 of 20, as before. Both
  ran with ``--only bench,coverage,mutants`` on a clean clone, and the
  partition's full run p12 repeats the figure.

t5, the top's fixes in its flow
  The top's ECO round was tried again (t5-eco) and did not complete. After
  a fresh global route, setup repair stopped in the incremental router, and
  so did the removal of the flow's own rebuffer cells ahead of repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  The top's fixes therefore go into its flow. The clock tree hook places the
  reset-removal delay cell (``flow/warbler_rru/reset_removal.tcl``) ahead of
  repair, and repair after the tree and after global routing keeps 0.2 ns of
  setup margin and 0.1 ns of hold margin, where t4 had 0 and 0.05 ns. The
  top ran from synthesis to GDS (67 minutes of stage time on four threads) on views of
  p11's ECO round (the layout fixes of p12 without its sizes), and its GDS
  holds p12's. After the tree the hook printed::

    Clock at slow (arrival_max_rise): 2436 spine registers 3.744 to 4.347 ns, mean 4.148 ns
      partition internal insertion 1.640 to 2.213 ns from its view
      all registers 3.727 to 4.527 ns, skew 0.801 ns
    Reset removal: delay cell in front of 2 clear pins of the reset synchronizer

  Repair left +0.16 ns of setup and +0.10 ns of hold after the tree. The
  router ended with no violation, and the stock antenna repair after it
  placed 3 diodes. The flow's final report reads +0.17 ns of setup.

  Sign-off ran first on p12's views and GDS, and was stopped after 65
  minutes for p13. The full run on p13's views and GDS (``-D top=t5``, with
  ``--record``; the flow variant t5 has since become base, which the
  configuration reads by default) read::

    fail setup/func/slow_1p08V_125C: -0.1438 ns (at least 0), u_codeword_pipeline.u_solver.phase[1]$_DFF_PN0_/Q to u_codeword_pipeline.u_solver.coefficients[158]$_DFF_P_/D; 65 of 5987 endpoints miss, by 3.244 ns in all
    fail hold/func/fast_1p32V_m40C: -0.007689 ns (at least 0), u_codeword_pipeline.u_output.spare_data[209]$_DFF_P_/Q to u_codeword_pipeline.u_solver.fail$_DFFE_PN0P_/SCD; 1 of 5986 endpoints miss, by 0.007689 ns in all
    fail synth/test=workload: fails from seed1, seed2: BENCH FAIL: 1 errors, after: ERROR cycle 0: cmd_ready not low while rst_n is low

  .. list-table::
     :header-rows: 1

     * - check
       - t4
       - t5
     * - setup, slow (ns)
       - -0.577, 244 endpoints
       - -0.144, 65 endpoints
     * - hold, fast (ns)
       - -0.054, 11 endpoints
       - -0.008, 1 endpoint
     * - removal in shift, slow (ns)
       - -0.184
       - met

  LVS passed, now that the partition's own run has passed DRC and LVS on
  the GDS that the top holds, and so did IR drop, antennas, placement,
  routing, equivalence, crossings, clocks, electrical rules, coverage and
  mutants (26 of 30, 17 of 20 in control logic).

  Gate simulation, which the top had not reached before, passed 2 of 24
  runs. From a random start, a register whose clear pin is low from time
  zero sees no falling edge, so it clears only at the first clock edge, and
  the bench judged the outputs at that edge. The bench now leaves that one
  edge of the power-up reset unjudged (later resets are judged from their
  first edge). A rerun (``--only bench,gatesim``) then passed 13 of 24: the
  synthesized netlist passes from every start, and the final netlist fails
  from one of the three random starts, at the first clock edge, on an
  assertion inside a partition copy::

    fail final/test=workload: fails from seed3: %Error: slice_memory.sv:190: Assertion failed in warbler_rru_tb.dut.u_u_channel2.u_slice_memory: 'assert' failed.

  That is most likely the same effect on the partition's reset path, which
  the bench cannot reach, but it has not been traced. With the changed
  bench, reruns of the top's bench, coverage and mutants and of the
  partition's bench, coverage, gate simulation and mutants passed with the
  figures above (26 of 30 mutants at each level; the partition's gate
  simulation 24 of 24).

  Seven of the nine DRC decks ended. One of them found 7 minimum-area
  markers (M4.d 6, M3.d 1), all on shapes inside the partition copies
  beside their edge pins. One is the Metal4 of the via stack behind
  ``outer_head_in2_valid`` of ``u_channel1``, 0.2 x 0.675 um (0.135 um2
  against 0.144), which the partition's own DEF holds as a short wire, two
  vias and a patch of the router's. The partition's own DRC run (p13)
  reports none there, which is not yet explained. The two other decks had
  run for over an hour on one core each when this work landed, so the run
  wrote no report and no record.

  The full sign-off run on t4, started again at the beginning of this work
  with its DRC, was stopped after 2 hours 20 minutes. Its DRC decks had not
  finished, and its LVS had stopped on the partition, for which no clean run
  of p10's GDS existed::

    error inside/head_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

h2, the checks across the hierarchy on p12 and t5
  ``make hierarchy-checks CHECK_TOP_DIR=.../t5``, ``make scan-shift
  SCAN_TOP_V=.../t5/6_final.v`` and ``make four-state`` ran on the routed
  partition of p12 and the routed top of t5, with the netlists and
  parasitics of the two full sign-off runs::

    flat timing func slow: setup WNS -0.760 TNS -17.786 failing 129, hold WNS 0.147 TNS 0.000 failing 0: FAIL
    flat timing func fast: setup WNS 2.553 TNS 0.000 failing 0, hold WNS -0.008 TNS -0.008 failing 1: FAIL
    flat timing shift slow: setup WNS 21.310 TNS 0.000 failing 0, hold WNS 0.147 TNS 0.000 failing 0: PASS
    flat timing shift fast: setup WNS 26.644 TNS 0.000 failing 0, hold WNS -0.008 TNS -0.008 failing 1: FAIL
    clock report slow: insertion 4.077 ns, skew 0.712 ns: PASS
    clock report fast: insertion 1.802 ns, skew 0.328 ns: PASS
    macro skew: 4 macros, budget 0.2 ns: PASS
    utilization and channels of the partition and top: PASS
    SCAN-SHIFT PASS
    FOUR-STATE PASS

  The setup miss is the partition's own (p12) and the hold miss the top's
  (t5). Inside the partition the clock reaches its 3,781 flops and SRAMs
  2.008 to 2.433 ns after its pin. Each SRAM and its 32 capture registers
  are 0.109 to 0.169 ns apart and share only the clock pin (review R9). The
  scan flush passed all 20 chains (16 of 944 or 945 flops through the
  partitions, 4 of 609 in the spine). The demonstrations on bad inputs of
  record h1 were not repeated on these databases.

p13, the second ECO round
  The same round (``make eco-head_channel ECO_FROM=eco1 ECO_TO=eco2``) on
  p12's routed database, with the parasitics of p12's sign-off run. The
  layout edits found nothing to do, repair gave two fixed registers back
  their size, 35 cells were added and 69 nets routed again, and antenna
  repair took three rounds to reach no violation. The full sign-off run
  (``--record``) ended ``SIGNOFF OPEN`` with 26 checks passed::

    fail setup/func/slow_1p08V_125C: -0.19396 ns (at least 0), u_merge_control.commit_track[0]$_DFF_P_/Q to u_slice_memory.g_port[1].data_q[14]$_DFF_P_/D; 3 of 7852 endpoints miss, by 0.3069 ns in all
    fail slew/func/slow_1p08V_125C: 57 pins over; worst wire8189/A 3.694 ns (at most 2.507), _08208_/Y 3.686 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_slice_memory.capture_q[0][10]$_DFF_P_/Q 446.9 fF (at most 300)

  .. list-table::
     :header-rows: 1

     * - check
       - p12
       - p13
     * - setup, slow (ns)
       - -0.760, 23 endpoints
       - -0.194, 3 endpoints
     * - hold, fast (ns)
       - 0.022
       - 0.022
     * - slew, capacitance (pins)
       - 68, 15
       - 57, 16
     * - cell area (um2)
       - 442,429
       - 443,089

  DRC, LVS, antennas, placement, clocks, gate simulation, coverage and
  mutants passed as on p12, and static IR drop is 0.11%. p13 is the
  partition that the top's sign-off and the checks across the hierarchy
  read. A capture register's output still drives 447 fF, since the fixed
  registers keep the size the floorplan gave them.

h3, the checks across the hierarchy on p13 and t5
  The same targets as h2, on p13's database and sign-off files with the
  top of t5::

    flat timing func slow: setup WNS -0.194 TNS -4.171 failing 73, hold WNS 0.147 TNS 0.000 failing 0: FAIL
    flat timing func fast: setup WNS 2.550 TNS 0.000 failing 0, hold WNS -0.008 TNS -0.008 failing 1: FAIL
    flat timing shift slow: setup WNS 21.708 TNS 0.000 failing 0, hold WNS 0.147 TNS 0.000 failing 0: PASS
    flat timing shift fast: setup WNS 26.776 TNS 0.000 failing 0, hold WNS -0.008 TNS -0.008 failing 1: FAIL
    clock report slow: insertion 4.077 ns, skew 0.712 ns: PASS
    clock report fast: insertion 1.788 ns, skew 0.315 ns: PASS
    macro skew: 4 macros, budget 0.2 ns: PASS
    utilization and channels of the partition and top: PASS
    SCAN-SHIFT PASS
    FOUR-STATE PASS

  Inside the partition the clock reaches its flops and SRAMs 2.018 to
  2.417 ns after its pin, and each SRAM and its capture registers are 0.102
  to 0.132 ns apart. The 73 endpoints that miss flat setup include the
  top's own 65 and the partition's misses in its copies, and flat hold
  misses at the top's one register.

g1, the gate simulation's power-up from a random start
  The top's final netlist failed from one of the three random starts
  (seed 3) at the first clock edge, on an assertion inside a partition copy.
  A probe in a scratch build of the same simulation (the sign-off run's
  flattened netlist and command line, not committed) printed the reset
  nets before that edge::

    PROBE t=1000 die_rst_n=1 sync_q=0 part2_rst_n=0 part2_retime=1
    PROBE t=2000 die_rst_n=0 sync_q=0 part2_rst_n=0 part2_retime=1
    PROBE t=6000 die_rst_n=0 sync_q=0 part2_rst_n=0 part2_retime=1 internal=1
    [6000] %Error: slice_memory.sv:190: Assertion failed in warbler_rru_tb.dut.u_u_channel2.u_slice_memory

  From that start the top's reset synchronizer holds 0 from time zero, so
  the fall of ``rst_n`` at 1 ns changes nothing at the partitions. Their
  RTL models the asynchronous clear of the reset retiming register by the
  fall of its input, so that register keeps its random 1 until the first
  clock edge, and the partition comes out of reset for that one edge with
  random state. In silicon the clear is a level and holds the register at
  0. The bench now holds ``test_mode`` high while ``rst_n`` falls, so that
  the fall reaches every clear through the reset bypass, and gives
  ``test_mode`` the case's value at 2 ns, before the first clock edge at
  6.2 ns. Nothing else in the stimulus or the checks changed. In the
  scratch build all 12 tests then passed from seeds 1 and 3.

  The partition's run of the bench checks with this bench (``--only
  bench,gatesim,mutants,coverage``, record p13-bench) passed as p13 did:
  bench 15 of 15, coverage 100% of lines and branches, gate simulation 24
  of 24, mutants 26 of 30 (86.7%) and 20 of 20 in control logic.

d1, the minimum-area markers of the top's DRC
  The 7 markers of the top's DRC (M4.d 6, M3.d 1) are on partition shapes
  beside edge pins. The DRC reads ``drc/checked.gds``, which the sign-off
  command writes. It holds the top's own layout but only part of each
  partition copy: a 10 um window inside ``u_channel1`` holds no Metal1 to
  Metal5 there, while the band along its pins holds pieces of the
  partition's wiring ('signoff help decks': a macro is checked as a black
  box, for spacing and shorts to its metal). At the marker behind
  ``outer_head_in2_valid`` of ``u_channel1`` that file holds the Metal3 pin,
  the Via3 and the Metal4 landing (0.2 x 0.675 um, 0.135 um2) but not the
  Via4 below it, whose Metal4 pad widens the polygon to 0.1469 um2 in the
  partition's GDS and in the top's merged GDS alike. Each marker is such a
  clipped piece. The partition's own DRC (p13) reads the whole polygon and
  is clean. The row ``warbler_rru:drc`` is therefore a ``tool:`` row, and
  ``make drc-min-area`` (``scripts/drc_min_area.py``) stands in for these
  markers alone: it measures, in the full merged GDS, each polygon that a
  minimum-area marker lies on. On the markers of the earlier run on t5::

    ok   M3.d marker at (3853.775,1210.335;3854.065,1210.545) (0.0609 um2): the full Metal3 polygon (3848.495,1210.335;3854.065,1210.545) has 1.1169 um2 against 0.144
    ok   M4.d marker at (3008.06,1389.63;3008.26,1390.2) (0.1140 um2): the full Metal4 polygon (3008.055,1389.63;3008.265,1390.345) has 0.1459 um2 against 0.144
    ...
    ok   M4.d marker at (886.46,1446.8;886.66,1447.475) (0.1350 um2): the full Metal4 polygon (886.455,1446.755;886.665,1447.475) has 0.1469 um2 against 0.144
    7 markers, 0 under the minimum in the full layout
    drc-min-area: PASS

  On the bad input of ``tests/cases/drc_min_area/cut_via_pad.py`` (the same
  GDS with that one Via4 taken out of the partition) it failed::

    FAIL M4.d marker at (886.46,1446.8;886.66,1447.475) (0.1350 um2): the full Metal4 polygon (886.46,1446.8;886.66,1447.475) has 0.1350 um2 against 0.144
    7 markers, 1 under the minimum in the full layout
    drc-min-area: FAIL

  and with a missing GDS or no marker database it failed too. It judges no
  other rule.

c1, sign-off's corner capacitance
  The top of t5 read +0.17 ns of setup in its flow's final report and
  -0.144 ns at sign-off, on the same path (``u_solver.phase[1]`` to
  ``coefficients[158]``). Timed in OpenROAD on t5's database with the
  flow's SPEF, that path has +0.292 ns; with sign-off's slow SPEF, -0.144 ns,
  as sign-off reads it. The two SPEFs come from the same extraction rules;
  sign-off's carry ``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast
  (maximum and minimum RC), so every wire capacitance on the path is 12%
  higher (the ``phase[1]`` net 0.078 pF against 0.070). The platform's
  estimates, which every repair in the flow reads, are nominal at every
  corner. ``flow/common/layer_rc.tcl`` now gives each corner the platform's
  values with the capacitance scaled as sign-off scales it, and the top's
  flow reads it (``LAYER_PARASITICS_FILE``); run t6 is the top built so.
  The partition's flow still estimates nominal capacitance; its ECO rounds
  read sign-off's SPEFs, but not for the nets they make.

t6, the top with sign-off's corner capacitance
  The top's flow from synthesis to GDS (``FLOW_VARIANT=t6``, 63 minutes of
  stage time on four threads) with ``flow/common/layer_rc.tcl`` (record c1)
  and on p13's views. After the tree the hook printed::

    Clock at slow (arrival_max_rise): 2436 spine registers 3.627 to 4.341 ns, mean 4.103 ns
      all registers 3.627 to 4.341 ns, skew 0.715 ns

  Repair after the tree and after global routing ended at +0.201 ns of
  setup and +0.100 ns of hold, the global route had no overflow and the
  flow read +0.164 ns after it; the router ended with no violation and the
  stock antenna repair placed 8 diodes. The flow's final report reads
  +0.45 ns (its own extraction, nominal). Sign-off's timing group
  (``--only timing -D top=t6``) then read setup +0.257 ns and hold
  +0.010 ns, every slack item passing, where t5 read -0.144 ns and
  -0.008 ns.

  The checks across the hierarchy on p13 and t6 (``make hierarchy-checks``
  with t6's sign-off netlist and SPEFs) found the clock skew over all flops
  and SRAMs over its limit::

    flat timing func slow: setup WNS -0.194 TNS -0.927 failing 8, hold WNS 0.185 TNS 0.000 failing 0: FAIL
    flat timing func fast: setup WNS 2.464 TNS 0.000 failing 0, hold WNS 0.005 TNS 0.000 failing 0: PASS
    clock report slow: insertion 3.981 ns, skew 0.852 ns: FAIL
    clock report fast: insertion 1.744 ns, skew 0.380 ns: PASS
    macro skew: 4 macros, budget 0.2 ns: PASS
    utilization and channels of the partition and top: PASS

  The earliest 128 sinks were all the data registers of
  ``u_codeword_pipeline.u_landing3``, at 3.129 to 3.138 ns from the die pin
  (nominal, slow), against a spine mean of 3.742 ns; every other sink
  arrived from 3.4 ns. The clock path to them runs from the branch that
  feeds ``u_channel2``'s clock pin through the station's two clock gates,
  whose outputs arrive at 2.83 ns (the spine's other 38 gates at 3.15 to
  3.82 ns). In t5 the same registers were also the earliest (3.365 ns),
  within the limit. The hook's report after the tree did not show them
  (its earliest spine register was at 3.627 ns, derated); that was not
  traced further. ``make scan-shift`` on t6 passed all 20 chains and
  ``make four-state`` passed.

  Sign-off's full run on t6 (``-D top=t6``, ``--record``) ran alongside.

a1, the stricter antenna deck on the top
  The kit's antenna deck, changed as 'signoff help closing' gives it so
  that a diode only a higher metal joins no longer counts (a copy written
  under the scratch folder, not committed), on the merged GDS of t5 (the
  partition of p13 inside): 24 minutes on one core. It flagged one net,
  two gates at 2273.49, 1263.1 and 1265.1 um inside ``u_channel2``, with a
  cumulative ratio of 201.1 (Metal3 195.9) against 200. 'signoff help
  closing' notes that a ratio up to 220 may stand with this copy, so
  nothing was changed. It was not run on t6 or t7.
