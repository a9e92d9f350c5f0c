Warbler-RRU plan
================

Warbler-RRU recovers the read data of a helical-scan tape formatter and
decodes its C3 code. Each of four heads delivers C2-corrected blocks with a
CRC and a quality tag. The block keeps the best copy of every block of a
slice, marks a track erased when one of its blocks has no good copy, and then
sends the slice out as 512 RS(32,26) codewords with the erased data tracks
filled in. It is built in IHP SG13G2 for 120 MHz (8.333 ns) at the slow
corner, 1.08 V and 125 C.

The design has two levels. The partition ``head_channel`` (10,475 cells as
synthesized, and four 512x32 SRAMs) serves one head and is hardened once and
placed four times. The top ``warbler_rru`` (19,676 cells with three lanes, no
SRAM) holds the spine logic, the four partition instances and the die pins.
Both levels carry groups of spare cells for metal-only changes.
The port-level behaviour is in the interface note. This note covers the
structure, the floorplan, the clocking and the budgets.

Data flow
---------

Head ``P`` carries tracks ``8P`` to ``8P+7``. Its blocks arrive as 18-beat
packets on a 32-bit stream. The partition of that head checks the CRC,
compares each copy with the kept one, writes the better copy into the slice
memory and keeps one erasure bit per track. On DECODE the top sends a close
request to all four partitions, which answer with their 8 erasure bits. The
top solves the erasure system once per slice and then requests the 128
column groups of the slice. Each group read returns four columns, one byte of
every track per cycle. The spine lands a codeword when all four column
streams are valid, computes its syndromes, runs the erasure-value lanes,
corrects the erased data bytes and sends the 26 data bytes out.

Every station on a crossing bus and every partition port register is a
2-entry skid buffer with registered ready. Partitions issue SRAM reads only
against free room in their column queues, so no capture register or corner
turn stage ever holds, and back-pressure from ``out_ready`` walks back one
stage per cycle with no loss.

Partition ``head_channel``
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - job
   * - head lanes
     - one skid per input lane, own lane selected by ``place_east``
   * - block receiver
     - header decode, CRC-32 over 32-bit beats, one 64-byte staging buffer
   * - merge control
     - quality table of the open slice, write decision, commit, slice open,
       seal and close, erasure bits per buffer
   * - slice memory
     - four ``sram_512x32``, registered address and data, capture registers
       at the macro pins
   * - corner turn
     - turns two-track words into one byte of each track per cycle
   * - column port
     - request and close handling, column queue, one station each for the
       outer neighbour's requests and columns
   * - stations
     - output stream and command stream feedthroughs

Slice memory. Buffer A is macros 0 and 1, buffer B macros 2 and 3. One buffer
merges while the other decodes. Word ``w`` (0 to 127) of track ``t`` lies in
bank ``(t+w) mod 2`` at address ``64t + w/2``, the skewed conflict-free
mapping of "Design and Realization of High Performance Parallel FFT
Processor", section 4.2, cut down to two banks. A commit writes words ``w``
and ``w+1`` of one track in one cycle, and a group read fetches word ``g`` of
tracks ``2k`` and ``2k+1`` in cycle ``k``. Neither ever hits one bank twice.
A block commits in 8 cycles after its CRC beat, which frees the staging words
before the next block overwrites them, so a head never waits during a slice.

Corner turn. A group read delivers, over four cycles, four bytes of two
tracks per cycle. The corner turn is a delay commutator in the manner of
"Design and implementation of hyper-speed FFT processor", section 3.2,
figure 3: lane delays, a rotating switch and the mirrored delays turn the
4x4 array of two-track bytes so that column ``4g+j`` leaves in cycle ``j``.
Back-to-back groups stream without a gap, with 12 two-track byte registers
instead of a ping-pong array of 64.

Column queue. A group read is taken only when the queue has room for its
four columns, counting those in flight. Eleven entries cover the loop of
about eight cycles from admission to returned credit at one column per cycle.
Two more cover the inner partitions, whose columns wait two cycles at the
spine for those of the outer partitions, so the queue holds 13 columns. With
11 entries, slices took up to 595 cycles from first to last codeword.

Slice handoff. A head keeps at most two slices, one open and one sealed or in
decode. The rules for opening, sealing, closing and dropping are in the
interface note. A close request completes once no block of that slice is in
progress. A buffer is released when the top has issued the last group read of
its slice.

Top ``warbler_rru``
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - job
   * - reset synchronizer
     - ``reset_sync`` wrapper, then the ``test_mode`` bypass mux
   * - command parser
     - CONFIG, DECODE and MASK packets, unknown and malformed packets, one
       DECODE place, the track mask
   * - slice sequencer
     - close broadcast, group requests, one slice at a time; group 0 waits
       until the solve is near its end
   * - erasure solver
     - Gauss-Jordan on the e x e Vandermonde system with the identity, one row
       update per cycle, pivot inverse by table
   * - syndrome unit
     - six syndromes per codeword by constant-multiplier XOR trees
   * - lanes
     - ``LANES`` erasure-value lanes, six GF multipliers and a six-input sum
       each
   * - correction
     - adds each lane value to its erased data byte and registers the
       codeword as the first entry of the output station
   * - head stations
     - one skid for each of heads 2 and 3 between the inner partitions

The spine pipeline advances on one local enable. The lanes serve erased data
tracks only, and ``LANES`` is 3 (see Size). With more erased data tracks than
lanes in use, a codeword takes two cycles in the lanes. With more than six
erased tracks no correction is done and ``out_fail`` is set.

Size
----

The requirements estimate the partition at about 14,000 cells and the top at
about 16,000 with six lanes. Synthesis of the frozen RTL gives:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - level
     - estimate
     - synthesized
     - run
   * - partition ``head_channel``
     - 14,000
     - 10,475
     - p13
   * - top, ``LANES`` = 3
     - none
     - 19,076
     - t7
   * - top of 2.0, ``LANES`` = 3
     - none
     - 19,676
     - sp1
   * - top, ``LANES`` = 6
     - 16,000
     - 22,130
     - synthesis of the frozen RTL with ``LANES`` = 6, not in the run table
   * - die, four partitions and the top with three lanes
     - 72,000
     - 60,976
     - p13, t7

The counts are the standard cells of the synthesized netlist, without the
SRAMs and the partition instances. They include the buffers that ABC adds
and the floorplan removes (649 in the partition, 1,846 in the top with three
lanes). Run t1 gives 19,080 for the same top because it counts the four
partition instances. The first synthesis of the top gave about 22,100 cells
with six lanes and is not in the run table either. The cell mix below comes
from synthesis repeated on the frozen RTL, which gave exactly the counts of
runs p13 and t7.

The partition is mostly registers. Of its cells, 3,777 are flops, which take
73% of its cell area, 123 are clock gates and about 5,900 are gates. The
slice data lives in the SRAMs. The column queue, the stations and the
staging buffer are registers behind clock gates with little logic around
them, and the corner turn needs only 12 two-track byte registers.

Much of the top is GF(256) arithmetic. With three lanes it has 2,436 flops,
39 clock gates and about 14,750 gates, of which 5,332 are XOR or XNOR and
3,622 are NAND2, the mix of the solver's row update, the six syndrome trees
and the lanes' multipliers. A lane is six GF(256) multipliers of two
variables and a six-input sum, about 1,020 cells, since six lanes have 3,054
more cells than three and no more flops. Without its three lanes the top
would take about 16,000 cells, which is the estimate for the whole top, so
the estimate had no room for the lanes.

The top of 2.0 holds the MASK command and the first group request after the
solve. It has 2,539 flops, as the ECO top of release 1.2 did, and 19,676
cells against 19,557 (both without the partition instances, with the same
synthesis settings). The difference comes from the ``keep`` attribute that
release 1.2 put on ``group_wait`` for its ECO. With the attribute restored,
the 2.0 RTL gives exactly 19,557 cells (run sp1).

RTL freeze. The RTL of release 2.0 is frozen at commit a129898. It reopened
the 1.0 freeze for two reasons: release 1.0 misses the latency bound on
slices with three or more erased tracks (run el1), and release 1.1 added the
MASK command. Both changes had gone in as ECOs on the routed top, and 2.0
writes them into the RTL.

The outlines of both levels were derived from the synthesized area, not from
the estimates, so the floorplan does not change. Totalled over the die, the
smaller partitions outweigh the larger top.

The specification accepts 3 to 6 lanes and asks for the size nearest the
plan. Since every lane adds about 1,020 cells, three lanes come nearest to
16,000, and ``LANES`` is set to 3 (the parameter's default in
``warbler_rru``). CONFIG then accepts 3 lanes in use and no other value. Four
and five lanes were not synthesized. The cost is in slice time. A slice with
four to six erased data tracks takes two passes through the lanes, 1,091
cycles against 571 for one pass (testbench, runs p13 and t7), so the
600-cycle slice time holds for slices with at most three erased data
tracks.

Latency and slice time
----------------------

The latency runs from a group request leaving the sequencer, which the
interface note takes as the cycle in which it stands in the spine's request
stations, to the first codeword of that group at the output. The farthest
partitions are ``u_channel0`` and ``u_channel3``. The table follows
``u_channel0``, and ``u_channel3`` runs in step through ``u_channel2``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 0
     - spine request station ``g_request[0].u_station``
   * - 1
     - request station of the inner partition,
       ``u_channel1.u_column_port.u_request_station``
   * - 2
     - request register of the outer partition,
       ``u_channel0.u_column_port.u_request_register``, second entry, while
       the slice's close holds the first
   * - 3
     - same register, first entry: ``group_accept`` and ``read_valid``
   * - 4
     - SRAM port registers ``u_slice_memory.g_port[m].address_q`` and
       ``enable_q``
   * - 5
     - the buffer's two macros (``u_sram0`` and ``u_sram1``, or ``u_sram2``
       and ``u_sram3``) have sampled the address, and the words are at their
       pins (``macro_valid_q``)
   * - 6 to 9
     - capture registers ``capture_q``, one track pair per cycle
       (``capture_step_q`` 0 to 3), into the corner turn, whose first column
       leaves with the fourth row
   * - 10
     - head of the column queue ``u_column_port.head_data_q``
   * - 11
     - column station of the inner partition,
       ``u_channel1.u_column_port.u_column_station``
   * - 12
     - spine landing ``u_codeword_pipeline.u_landing0`` to ``u_landing3``
   * - 13
     - syndrome register (``syndrome_data``, ``syndrome_values``)
   * - 14
     - lanes register (``lanes_data``, ``g_slot[s].slot_value``)
   * - 15
     - correction register, the first entry of the output station
       ``u_codeword_pipeline.u_output``
   * - 16
     - output station of the east inner partition,
       ``u_channel2.u_output_station``
   * - 17
     - output station of the east outer partition,
       ``u_channel3.u_output_station``, ``out_valid`` at the port

Cycle 2 is the wait behind the close. The first group request of a slice
always follows the slice's close request, and the merge control answers a
close through a register (``close_done_q``), one cycle after
``close_valid``. The close therefore holds the first entry of
``u_request_register`` for two cycles, and the group request spends one
cycle in the second entry. Later groups of a slice wait for the four-cycle
group reads in any case.

The first group request of a slice waits until the solve is near its end
(``solve_near``), so the first column reaches the syndrome register no
earlier than the solve's results. Without that wait the first column would
stand in the syndrome register through the solve, and the latency would grow
with the erased count (25 cycles with three erased tracks and 55 with six,
run el1 on the RTL of release 1.0). The testbench measures 16 cycles
(``latency_cycles``) and, for 0 to 8 erased tracks, 16 or 17 cycles
(``latency_cycles_e0`` to ``_e8``, run dv1), which leaves at least 3 of the
20 cycles. We checked the table by printing the stage
valids of the first slice of the ``workload`` test on the frozen RTL. Each
stage is valid in the cycle that the table gives.

A slice takes the close (3 cycles to the spine's request station, a few
cycles in the partitions and 3 back), the solve (about ``e*e`` row updates
plus set-up, under 48 cycles for ``e`` = 6), three stages from the lanes to
the port and 511 more codewords, about 580 cycles against the 600 allowed.
The testbench measures 570 cycles (``slice_cycles``, run dv1).
Column requests follow the close at once and wait in the partitions' queues,
so the solve and the first group read overlap.

Floorplan
---------

The die is P0, P1, spine, P2 and P3 from west to east. P0 and P1 are placed
R0 and P2 and P3 are placed MY, so every partition's inner side faces the
spine and column, request and status traffic runs one way in every placement.
Head streams enter on the west die edge in head order, within P0's corridor
band. The output and command streams leave and enter on the east edge within
P3's band. ``clk``, ``rst_n`` and the test pins are on the north edge.

Partition. The four macros (416.64 x 191.34 um, R0 and MX only) stand in a
column along the outer edge as two facing pairs. Each pair shares one pin
channel for its address, data and capture registers. The pairs fill the
southern two thirds. The northern third is the corridor band, the full width
of the partition, for the head lanes and the stations. The merge and
corner-turn logic sit in the strip between the macros and the inner edge.
A routing corridor 67.2 um wide, with no cells, runs between the outer edge
and the macros, because the macros leave no upright tracks and the nets from
the band down to the channels would otherwise cross them or detour round the
inner strip.
The outline comes from the synthesized area at 54% utilization, counting
each flop as its scan twin with its own reset tie cell, since the floorplan
makes both. With 329,012 um2 of cells and 318,880 um2 of macros the core is
797.76 x 1504.44 um and the partition 805.44 x 1512.00 um. The height is
1512 um rather than the first estimate of 1416 um, so that the die stays near
2.5:1.

Pins follow lanes. ``inner_head_out k`` sits at the height of ``outer_head_in
k``, and ``outer_head_out0`` at the height of ``inner_head_in0``, so the
one-lane shift is a short jog inside the band and neighbours meet with
straight wires across the channel. Request, column and stream ports follow the
same rule. Two ports at one height on one edge use Metal3 and Metal5. The bus
plan gives each crossing bus.

Top. The spine lies between P1 and P2. Channels between partitions are at
most 40 um, and a 40 um band along the die edges carries the pins, the clock
trunk and the test routing. The top's outline comes from the partitions'
outline and the spine at 52% utilization: 350,330 um2 of spine cells give a
spine 445.92 um wide and a die of 3907.68 x 1595.16 um (2.45:1), and the
spine starts at 51.96% (run ms9). That outline is frozen (``SPINE_WIDTH``),
and the die-area goal holds it. The partition starts at 54.09%: its
die-area goal holds its die at 805.44 um, where its synthesis asks for
806.40 um, and that is 0.02 points more than one step of the outline's grid
allows. It is listed as a miss.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix can be made in
metal alone. The group follows what the edit rounds of releases 1.1 and 1.2
added to the routed top, leaving out the buffers that repair inserts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cell
     - added by 1.1 and 1.2
     - in a spare group
   * - ``sg13g2_sdfrbpq_1``
     - 103
     - 2
   * - ``sg13g2_slgcp_1``
     - 12
     - 1
   * - ``sg13g2_inv_1`` (and larger)
     - 58
     - 2
   * - ``sg13g2_nand2_1`` and ``nand2b``
     - 24
     - 2
   * - ``sg13g2_nor2_1`` and ``nor2b``
     - 48
     - 2
   * - ``sg13g2_nand3_1``, ``nand4``
     - 15
     - 1 (``nand3``)
   * - ``sg13g2_nor3_1``, ``nor4``
     - 14
     - 1 (``nor3``)
   * - ``sg13g2_a21oi_1``, ``o21ai_1`` and other AOI and OAI
     - 13
     - 1 each
   * - ``sg13g2_xnor2_1`` and ``xor2``
     - 12
     - 1 (``xnor2``)
   * - ``sg13g2_buf_4``
     - (repair buffers)
     - 1
   * - ``sg13g2_dlygate4sd1_1``
     - 4 (hold)
     - 1
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - none
     - 4 and 1

Release 1.1 added 96 registers in twelve groups of eight behind one clock
gate each, and release 1.2 added 7 registers and about 150 gates. A metal
fix is usually much smaller: a wrong condition, a missing enable or a hold
miss. Two flops, one clock gate and a dozen gates per group cover that, and
larger changes take cells from neighbouring groups.

Reach. A new cell joins nets that it may reach only in metal, so the wire
there and back sets the cost. In the 1.1 edits, cells up to 250 um from
their clock taps met setup with 0.16 ns to spare at 120 MHz (record mtest2).
We hold every placed logic cell within about 140 um of a group, so that the
wire there and back stays under 300 um. Groups therefore stand at an equal
pitch of at most 200 um in each region where a level's logic is placed, the
group at the centre of its cell of the grid:

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - level
     - regions (x0 y0 x1 y1, um)
     - groups
     - pitch (um)
   * - ``head_channel``
     - register band and north logic, 20 1000 785 1505
     - 12
     - 191 x 168
   * - ``head_channel``
     - logic rows east of the macros, 500 20 690 1000
     - 5
     - 196
   * - ``warbler_rru``
     - spine, 1700 320 2208 1580
     - 21
     - 169 x 180
   * - ``warbler_rru``
     - boundary stations in the four edge bands and channels, y 1180 to 1580
     - 8
     - 200

That gives 17 groups (357 cells, 1.75% of the partition's 20,370 placed
standard cells in release 1.0) and 29 at the top (609 cells, 2.4% of its
25,163), near the usual 2%. The empty rows west of the partition's macros
and south of the spine get none, since no net reaches them.

Each group is 21 cells in four rows of at most 28.8 um, so that it fits a
40 um channel. ``flow/common/spares.tcl`` places the groups after the power
grid, each at the nearest free sites to its grid point, and fixes them, so
that placement packs the logic around them and no later stage moves or
removes them. Instances are named ``spare_NN_KIND_K``. The floorplan keeps
54.09% (partition) and 51.96% (spine) for the functional cells, and the
spares add 0.44% and 1.35% beside them (run ms9).

Connections. Every input is held by a tie cell, at most eight inputs to a
tie (the library's fanout limit), and outputs are left open. The two flops
are scan flops of the design's kind with their reset tied high. They hang
on the clock net before the tree is built, so the tree builder puts them on
a leaf, and they are stitched into the chains with the design's flops. A
metal change that uses one rewires its data pin and its output only, and the
design stays full scan. The clock gate has all its inputs tied low.

A metal-only change uses the cells as follows:

- A gate replaces or adds logic: cut its input ties, connect the nets and
  take its output to the loads.
- A flop gets its new data on ``D`` and drives its loads from ``Q``, which
  also keeps its place in the chain.
- The clock gate takes ``CLK`` from the nearest leaf net of the tree,
  ``GATE`` from the enable and ``SCE`` from ``scan_en``, and drives the
  flops that it gates. Since its branch is not balanced, its flops are
  checked for hold at sign-off and given a delay cell where needed.
- The delay cell mends a hold miss, and the buffer drives a long new net.


Clocking
--------

There is one clock, ``clk``, from the formatter's clock block through the
north pin. A balanced trunk runs along the north band to the four partition
clock pins, each at the centre of its partition's north edge so that both
orientations share it, and to the spine tree. No useful skew is used, since
the insertion cap leaves none to borrow.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - budget
     - target
     - source
   * - insertion, die pin to any flop or SRAM
     - 5.1 ns
     - requirement
   * - insertion inside a partition
     - 3.0 ns
     - requirement
   * - die pin to a partition's ``clk`` pin
     - 2.1 ns
     - 5.1 less 3.0
   * - skew over all flops and SRAMs
     - 0.8 ns
     - requirement
   * - skew between a macro and its capture registers
     - 0.2 ns
     - read-path slack

The SRAM clock-to-output is 6.45 ns at slow, 6.76 ns with the 5% derate, and
a scan flop needs about 0.32 ns of setup, so the capture register has about
1.0 ns of slack after the 0.25 ns uncertainty. It sits at the macro pins with
no logic in front, and no clock gate stands between the clock root and
either the macro or its 32 capture registers. The tree builder gives the
macros a tree of their own, so a macro and its capture registers share only
the root. We accept that as built as long as the skew between each macro and
its capture registers stays within 0.2 ns at slow and at fast in every
build, which ``make macro-skew`` measures on the routed partition.

Power
-----

Partitions route Metal1 to Metal5 and carry their grid on Metal5 straps,
which cross the macros' Metal4 supply pins, and on TopMetal1 straps, which
are the partition's supply pins. The top routes signals up to TopMetal1 and
joins the partitions and its own grid with TopMetal2 straps. The static IR
drop limit of 3% per rail is shared out as 1.5% in the partition and 1.5% in
the top, since the drops add.

Test
----

Every register is a scan flop and every clock gate is a ``clock_gate``
wrapper on ``sg13g2_slgcp_1``, enabled by ``scan_en`` in shift. In
``test_mode`` the reset of every block comes straight from ``rst_n``, through
a mux after the top's synchronizer and after each partition's retiming
register, since those registers are scan flops and would otherwise pulse the
reset during shift. Each partition has four chains and the spine four, on
``scan_in[19:0]`` and ``scan_out[19:0]``. The spare flops are on these
chains too. Mode ``shift`` holds ``scan_en`` and
``test_mode`` at 1 by case analysis, and mode ``func`` holds them at 0. A
reset must follow a shift before traffic.

Protocol model
--------------

The slice handoff between the buffer manager, a head's merge control and the
sequencer is model-checked with Rumur (``make model``, outside CI). The model
``model/slice_handoff.m`` has one head, both buffers, the block receiver as
header, decision and commit steps, the one-place DECODE queue and the
sequencer's close, read and release. It checks that one buffer holds one
slice and at most one is open or in decode, that every commit lands in its
own open slice, that each closed slice's erasure bits equal the copies that
were sent, that slices close in DECODE order, and that no state deadlocks.
It runs at the smallest size at which requests collide: ids modulo 8 with 3
ahead (16 and 7 in the design), two tracks of one block and two buffers, in
94,532 states.

It leaves out the beats, the CRC, the corrected-symbol counts (a copy is
good, flagged or corrupt), the 128 group reads (one release stands for
them), the other heads and the output stream. A block enters the receiver as
soon as it is sent, which holds because the lane stations hold fewer beats
than one packet.

Two decisions came from its counterexamples and are now in the interface and
the RTL:

- A late copy of an old slice can alias as a newer id once the ids wrap. The
  buffer manager therefore sends no copy of a slice more than 8 older than
  the newest slice that it has sent or named in a DECODE, and no block of slice ``s`` before slice ``s-6`` has come out.
- A close can move a head's newest id while a packet is being received. The
  stale test is taken at the header beat and kept to the CRC beat, or an old
  id judged late looks ahead and opens slices.

The counterexamples are in the testbench as late copies in ``stray_blocks``.
Removing the close's wait for a block in progress, the header-beat stale
test or the free-buffer wait each makes the model fail.
