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
