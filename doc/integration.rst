Chip integration
================

Warbler-RRU is one hard block for the chip, ``warbler_rru``, with one clock,
one reset, four head streams on its west edge, the output and command
streams on its east edge, and its clock, reset and test pins on its north
edge. It holds four copies of the partition ``head_channel`` (``u_channel0``
to ``u_channel3``, 16 SRAMs in all) beside the spine logic, and brings its supplies
up on TopMetal2. Nothing of the chip may be placed or routed inside its
outline.

Release 2.0 keeps the partition's outline, the pin order, the clock
structure and the constraints of release 1.0, adds groups of spare cells at
both levels, and widens the spine to 445.92 um, so that the top starts at
52% (the die is 12.96 um wider than 1.0's, and P2, P3 and every pin east of
the spine's centre move east by that much or about half of it). Its clean build
is run ms9. The partition is signed off there (p26, p26r), and the top is
not (t13h, t13r; see the open items). Where this note gives 2.0's figures
it names ms9's runs; the others are release 1.0's, from the clean run ms3
with the partition p24e, the top t11h and the checks across the hierarchy
on both (h7), and are yet to be measured on 2.0. Figures that follow from the committed
floorplan scripts are marked as derived.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - figure
     - value
     - source
   * - outline
     - 3907.68 x 1595.16 um (2.45:1)
     - run ms9
   * - margin between outline and rows, east and west / north and south
     - 3.84 / 3.78 um
     - derived
   * - edge bands, east and west / north and south
     - 40.32 / 41.58 um
     - run ms3 / derived
   * - partition outline
     - 805.44 x 1512.00 um
     - run p24e

The partitions stand in one row at 41.58 um from the south edge, with
channels of 39.84 um between them (run ms3, ``make utilization``):

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - instance
     - orientation
     - x, west edge (um)
     - holds
   * - ``u_channel0``
     - R0
     - 40.32
     - head 0, tracks 0 to 7
   * - ``u_channel1``
     - R0
     - 885.60
     - head 1, tracks 8 to 15
   * - spine
     - none
     - 1730.88 to 2176.80
     - the top's own cells
   * - ``u_channel2``
     - MY
     - 2216.64
     - head 2, tracks 16 to 23
   * - ``u_channel3``
     - MY
     - 3061.92
     - head 3, tracks 24 to 31

The x positions are derived from the floorplan script and the outline of run
t11h. Each die pin of a stream sits at the height and on the layer of the
partition pin on its net, so that a straight wire crosses the edge band.
The heights below are the pin centres in the routed top's database (run
t11h), 0.84 um apart within a stream.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - edge
     - pins
     - layer
     - position
   * - west
     - ``head0_*`` to ``head3_*`` (35 each: data, valid, last, ready)
     - Metal3
     - y from 1541.4 down to 1412.0 um, head 0 highest
   * - east
     - ``out_*`` (212: data, valid, last, fail, ready)
     - Metal3
     - y from 1407.0 down to 1229.8 um
   * - east
     - ``cmd_*`` (34: data, valid, ready)
     - Metal5
     - y from 1224.7 down to 1197.0 um
   * - north
     - ``clk``
     - Metal4
     - x 1954.08 um, the centre
   * - north
     - ``rst_n``, ``scan_in[19:16]``, ``scan_out[19:16]``, ``test_mode``
     - Metal4
     - from x 1973.28 um eastward, 9.6 um apart, in that order
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Metal4
     - straight above each partition's own scan pins
   * - north
     - ``scan_en``
     - Metal4
     - straight above the ``scan_en`` pin of one partition
   * - south
     - none
     -
     -

Clock
-----

``clk`` enters at the centre of the north edge from the formatter's clock
block. The constraints drive it with a ``sg13g2_buf_4``. The top's tree
runs from the pin to the spine's registers and to the four partition clock
pins, which sit at the centre of each partition's north edge. A
``sg13g2_buf_8`` beside each partition pin sharpens the edge, and the tree
hook adds a delay cell ahead of it where that evens out the arrivals. On the
routed top, the last ECO round chooses that delay cell again with sign-off's
extracted wires. No useful skew is used.

The chip's root sees the following insertion, nominal delays from the die
pin to every flop and SRAM clock pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - fast
     - run
   * - earliest sink
     - 3.437 ns
     - 1.521 ns
     - ms9
   * - latest sink (limit 5.1 ns)
     - 4.146 ns
     - 1.899 ns
     - ms9
   * - skew over all flops and SRAMs (limit 0.8 ns)
     - 0.709 ns
     - 0.378 ns
     - ms9
   * - inside a partition, its pin to its latest sink (limit 3.0 ns)
     - 2.320 to 2.353 ns
     - 1.012 to 1.040 ns
     - ms9

The earliest sink is the latest less the skew. The buffer manager and the
servo hang on the same root and are planned for up to 5.1 ns. If the root is
balanced for 5.1 ns at those blocks, this branch needs about 0.95 ns more
ahead of its pin at slow (5.1 less 4.146). The pin has no other clock, and
shift runs on the same pin at 25 MHz.

Power
-----

The block's supply pins are its TopMetal2 straps. They run east to west over
the whole outline, 5.0 um wide, with VDD and VSS 5.0 um apart and a pair
every 60 um, and they reach the west and east edges. The chip joins them on TopMetal2 at those edges. Below them the
top's TopMetal1 straps (2.2 um at a 75.6 um pitch) take the rails of the
spine, the channels and the bands, and drop onto each partition's TopMetal1
straps, which are the partitions' supply pins.

The specification allows a static drop of 3% per rail from the chip's supply
to any cell. Each level is held to 1.5%, so by budget the two levels take it
all and leave nothing to the chip's own grid. The measured drops leave more:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - limit
     - measured
     - run
   * - partition, with ideal supplies on its TopMetal1 pins
     - 1.5%
     - 0.113%
     - p26
   * - top, with ideal supplies on its TopMetal2 pins
     - 1.5%
     - 0.130%
     - t13h
   * - left to the chip
     - none by budget
     - 2.76% as measured
     - p26, t13h

The measured 2.76% is what the two levels leave of the 3% today. By budget
each level may use its whole 1.5%, so the chip can count on the difference
only if the levels' limits are lowered to what they use. Sign-off's power on
the bench workload is 24.38 mW for the partition (run p26) and 113.27 mW
for the whole block (run t13h), which counts the four partition copies at
97.53 mW through their views.

Halos and keep-outs
-------------------

For the chip, the block is one macro, with every layer from Metal1 to
TopMetal1 in use and TopMetal2 carrying its supply straps. The chip may route
nothing over it. Its rows stop 3.84 um (east and west) and 3.78 um (north
and south) inside the outline. We have not checked the well and spacing
rules against chip cells that abut the outline, so we ask for a keep-out of
one row height (3.78 um) around it until the chip's DRC has run.

Inside the block the keep-outs are the block's own, listed here so that a
chip-level check is not surprised by them:

- The top's rows stop 1.92 um east and west of each partition and one row
  (3.78 um) above and below it.
- In each partition the rows stop 1.92 um from each SRAM and one row above
  and below it. The ECO rounds move them to 2.40 um along the SRAMs' east
  edges (from run p11 on).
- A routing corridor 67.2 um wide between the partition's outer edge and its
  SRAMs, from the core's south edge to the corridor band, takes no cells.
- The middle of each SRAM pair's pin channel, between the two rows of
  interface registers, takes no cells.

Spare cells
-----------

Every level carries groups of spare cells for metal-only changes. The groups
are placed and fixed after the power grid, before the logic is placed, so
that no later step moves or removes them. Each cell is named
``spare_NN_KIND_K``, with ``NN`` the group number, ``KIND`` the cell name
without its ``sg13g2_`` prefix and ``K`` its index among the cells of that
kind in the group, from 0 (``spare_04_nand2_1_1``). The partition has 17
groups and the top 29, so the die holds 97. The plan gives the regions and
the pitch of each level.

Each group holds 21 cells:

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - cell
     - count
     - connection
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - clock from a leaf of the clock tree, reset tied high, data tied low,
       scan pins stitched into the chains
   * - ``sg13g2_slgcp_1``
     - 1
     - every input tied low
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inputs tied low
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_xnor2_1``, ``sg13g2_buf_4``,
       ``sg13g2_dlygate4sd1_1``
     - 1 each
     - inputs tied low
   * - ``sg13g2_tielo``
     - 4
     - the low inputs of the group
   * - ``sg13g2_tiehi``
     - 1
     - the two resets

Each tie cell drives at most 8 inputs, and every output is open. Each group's place is
printed by the floorplan (``Spare group`` lines of the power-grid step) and
marked in ``doc/images/head_channel_6_final.png`` and
``doc/images/warbler_rru_6_final.png`` (run ms9). The plan says how a
metal-only change uses each kind. The
chain lengths of 2.0 are given in Scan chains.

Reset and test mode
-------------------

``rst_n`` is active low and asserted asynchronously. The top synchronizes
its release in ``u_reset_sync`` (two flops), and each partition retimes it
once more in ``reset_retime_q``, so the partitions leave reset one cycle
after the spine. While any logic behind a port is in reset, its ready is low
and ``out_valid`` is low. The interface note allows 8 cycles from the rise
of ``rst_n`` to ready, and the testbench sees every input ready 4 cycles
after the release (``workload`` test on the frozen RTL). In the functional
constraints ``rst_n`` has a one-cycle bound and no hold check, since it
only clears the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - pin
     - functional
     - scan shift
   * - ``test_mode``
     - 0
     - 1. Every block's reset then comes straight from ``rst_n``, past the
       synchronizer and the retiming registers, which are scan flops.
   * - ``scan_en``
     - 0
     - 1. Every flop takes its scan input, and every clock gate is forced on.

A reset must follow a shift before traffic. A chip-level simulation must
give ``rst_n`` a falling edge after time zero, with ``test_mode`` high while
it falls, as the testbench does (record g1). The RTL and the gate models
take each asynchronous clear from the fall of its input, so a clear that is
low from time zero leaves a register in its random state until its own
clock's first edge, which a register behind a clock gate may not get during
the reset.

Slice timing
------------

A slice's first group request waits until the solve of its erasure map is
near, so the first codeword follows the request after 16 cycles for every
slice (17 with two passes). The interface note (Timing of a slice) gives the
cycle of that request by erased-track count. A slice with two or fewer
erased tracks takes about 538 cycles from DECODE to its last codeword, and
the slowest one-pass slice of the workload, with six, 570, as measured on
the RTL of release 1.2 (run b2). A buffer manager that times its retry from
the acceptance of DECODE must allow for the later first codeword of a slice
with many erased tracks.

Scan chains
-----------

Every flop is a scan flop, and the chains are stitched by location after
global placement, so their order is only in the final netlists. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 25 MHz (40 ns),
and the constraints give every port a quarter of the period in shift.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - chains
     - instance
     - flops per chain, release 1.0 (ms3)
     - flops per chain, release 2.0
   * - 0 to 3
     - ``u_channel0``, its ``scan_in[3:0]``
     - 944, 945, 944, 945
     - 953 each (34 spare flops)
   * - 4 to 7
     - ``u_channel1``
     - 944, 945, 944, 945
     - 953 each (34 spare flops)
   * - 8 to 11
     - ``u_channel2``
     - 944, 945, 944, 945
     - 953 each (34 spare flops)
   * - 12 to 15
     - ``u_channel3``
     - 944, 945, 944, 945
     - 953 each (34 spare flops)
   * - 16 to 19
     - spine
     - 609 each
     - 649, 649, 649, 650 (58 spare flops)

In release 1.0 each partition has 3,778 flops in its chains, and the
stitching gives the two odd ones to its second and fourth chains. The
partition's reset retiming register is flop 3 of chains 1, 5, 9 and 13, and
the top's reset synchronizer output is flop 600 of chain 17 (run ms3, ``make
scan-shift``). ``make scan-shift`` flushed all 20 chains through the routed
netlists of both levels, 2,844 bits a chain with none wrong (run ms3). In
release 2.0 the spine's chains also hold the registers of the MASK command
and of the first group request, and the chains of both levels hold the two
flops of every spare group, so a tester's pattern sets of earlier releases
must be generated again for every chain.

SRAM test pins
--------------

Each of the 16 SRAMs (``RM_IHPSG13_1P_512x32_c2_bm_bist``) has its BIST port
tied off inside ``sram_512x32``, with tie cells beside the macro's pins. No
memory test reaches the die pins. The SRAMs can only be tested through the
functional path, by writing blocks on the head streams and reading the slice
out on DECODE. The scan chains cover the address, data and capture registers
around each SRAM but not the array.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - pin
     - tied to
     - note
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
     - BIST port disabled
   * - ``A_BIST_ADDR[8:0]``, ``A_BIST_DIN[31:0]``, ``A_BIST_BM[31:0]``
     - 0
     -
   * - ``A_BM[31:0]``
     - 1
     - every bit is written
   * - ``A_DLY``
     - 1
     - as the macro's datasheet asks

Constraints and timing views
----------------------------

Both modes use ``constraints/warbler_rru.sdc``, which takes the mode from
``MODE``. Left unset, the file gives the flow's own mode, which is not for
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mode
     - constraints
     - port budgets
   * - ``func``
     - ``MODE = func``: 8.333 ns, ``scan_en`` and ``test_mode`` held at 0
     - 3.3 ns on the head streams, 3.7 ns on the command stream and 4.2 ns
       on the output stream, in and out, 2.08 ns on the test pins, and a
       one-cycle bound on ``rst_n``
   * - ``shift``
     - ``MODE = shift``: 40 ns, ``scan_en`` and ``test_mode`` held at 1
     - 10 ns on every port

In both modes every input is driven by ``sg13g2_buf_4``, the output stream
drives 20 fF and every other output 10 fF. Every delay counts from the
block's mean clock arrival, which the file gets from the sign-off command's
SDC helper. Outside that installation the mean
arrival must be given another way. The same Liberty serves both modes:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - cells and SRAM
     - partition view
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAM ``slow_1p08V_125C``
     - ``head_channel_slow.lib``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``, SRAM ``typ_1p20V_25C``
     - ``head_channel_typ.lib``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAM ``fast_1p32V_m55C``
     - ``head_channel_fast.lib``

The partition views are timing models of the routed partition, one per
corner, written with ``test_mode`` free so that the top sees both reset
paths. The kit has no SRAM model at -40 C, so the fast corner pairs the
cells at -40 C with the SRAM at -55 C. For flat timing of the whole block,
the partition's netlist is read once for each copy with its own SPEF
(``read_spef -path``), as ``make flat-timing`` does.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, 11
files for each, from the final database of its level. The partition's LEF
and Liberty are copied from the views that the top was built and signed off
with. None of them is committed. They were last built from the databases of
run ms9 (partition p26, top t13h), each corner's Liberty in a session of its
own. The SDCs need no project or tool file,
since the port budgets are numbers counted from one named register's clock
pin.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - partition ``head_channel``
     - top ``warbler_rru``
   * - GDS
     - ``make handoff-head_channel``, from ``eco1/6_final.gds``
     - ``make handoff-warbler_rru``, from ``heco/6_final.gds``, partitions
       merged
   * - LEF
     - the top's input view (``make partition-views``)
     - written from the final database
   * - Liberty, slow, typ and fast
     - the top's input views, one session a corner
     - written from the final database and its SPEF, one session a corner
   * - netlist
     - written from the final database, with antenna diodes
     - the same
   * - SPEF, slow, typ and fast
     - extracted from the final database
     - the same
   * - SDC, ``func`` and ``shift``
     - resolved from ``constraints/head_channel.sdc``
     - resolved from ``constraints/warbler_rru.sdc``

Release history
~~~~~~~~~~~~~~~

Release 1.0 is the design as frozen, and its views are those above. In the
clean run ms3 both of its levels gave SIGNOFF PASS, and so did ``signoff run
--release`` on each. Flat timing, the clock limits, review R9, the scan
flush and the four-state run passed (h7), and the stricter antenna deck
found no marker on either level's GDS. Its bench timed latency only on a
slice with no erased track, and the release misses the latency bound with
three or more (run el1). Releases 1.1 and 1.2 were ECOs on release 1.0's
routed top, with 1.0's partitions, and each is built at its own commit
(README, Releases). Release 2.0 writes both changes into the RTL, adds the
spare cells and rebuilds both levels, so its views are again those of the
table above.

Release 1.1 added the MASK command (opcode 0x4), which release 1.0 ignored
as an unknown opcode. Its pins, pin order, outline, partitions and partition
views are those of 1.0, and its SDC is resolved from the same constraint
file. ``make handoff RELEASE=1.1`` wrote its views into
``build/handoff_1.1``, once, from the databases of run mask2:

.. list-table::
   :header-rows: 1

   * - view
     - release of the partition ``head_channel``
     - release of the top ``warbler_rru``
   * - GDS
     - 1.0 (``eco1/6_final.gds``)
     - 1.1 (``mask/6_final.gds``, partitions merged)
   * - LEF
     - 1.0 (the top's input view)
     - 1.1, written from ``mask/6_final.odb``, with pins and outline equal
       to 1.0's (sign-off's ``frozen`` check, run mask2)
   * - Liberty, slow, typ and fast
     - 1.0
     - 1.1, from the ECO top and its SPEF
   * - netlist, SPEF
     - 1.0
     - 1.1
   * - SDC, ``func`` and ``shift``
     - 1.0
     - 1.1, resolved from the same ``constraints/warbler_rru.sdc``

Its ECO added 96 scan registers to the spine, so chain 18 had 641 flops and
chain 19 673 (609 each in 1.0), and a tester's pattern set for 1.0 had to be
generated again for those two chains. Its worst setup and hold slack were
+0.158 ns at slow and +0.012 ns at fast (run mr1).

Release 1.2 moved the first group request after the solve. In 1.0 and 1.1 it
left in the cycle after the close, four cycles after DECODE was accepted,
and the first codeword then waited for the solve, so the latency bound of 20
cycles held only for slices with at most two erased tracks. A slice with two
or fewer erased tracks took 532 to 535 cycles from DECODE to its last
codeword in 1.0. Commands, pins, pin order, outline, partitions and
partition views were those of 1.0 and 1.1. ``make handoff RELEASE=1.2``
wrote its views into ``build/handoff_1.2``, with the partition's views of
1.0 and the top's from variant ``first`` (the databases of run first2, not
signed off), written as for 1.1. Its ECO added 7 scan registers to chain 17,
which had 616 flops (run fc1), and the reset synchronizer's output became
flop 607 of that chain. Chains 18 and 19 kept 1.1's lengths, so a pattern
set for 1.1 had to be generated again for chain 17. Its worst setup and hold
slack were +0.134 ns at slow and +0.012 ns at fast (run first2).

In release 1.0 the top's ECO round with repair did not run on its routed
database (RSZ-0074, GRT-0703), so the top's timing was met in its flow and
its last round only balanced the clock and added hold delay cells. Run
rcheck found the cause, and in release 2.0 the top's last round repairs.

Known limits and open items
---------------------------

- The top of 2.0 is not signed off (run ms9, t13h). The spare flops of its
  station groups have no register near them, so their clock leaves are up
  to 870 um long (373 ps of slew at typical against 150) and two of their
  chain links carry over 300 fF. A rebuild of the top with station groups
  without flops, or with a leaf buffer of their own, is the fix.
- The SRAM to capture skew of review R9 is 0.235 ns at ``u_sram1`` and
  0.202 ns at ``u_sram2`` at slow (run ms9), against 0.2.
- The partition starts at 54.09% against 54%: its die-area goal holds its
  width at 805.44 um, where its synthesis asks for 806.40 um.
- The top's ``mutants`` check stands at 25 of 30 against 26 on the 2.0 RTL
  (run dv1), with the draw and survivors of release 1.2, where three
  attempts missed the bar. No survivor changes anything at the ports. The
  row stands in the pending list, so release 2.0 will not be signed off
  while it stands.
- The kit's extra DRC rules are left out of the top's full run (a design of
  over 10,000 cells) and take hours on one core. They passed with 0
  violations on the tops of releases 1.0, 1.1, 1.2 and 2.0 (runs x2, x4, x5
  and x6). The partition's full run includes them.
- Small margins in 2.0 (ms9): the top's hold slack is +0.036 ns at fast
  after its ECO round, and the partition's setup slack +0.025 ns at slow,
  on the input budget of ``inner_cmd_ready`` through a 1.09 ns hold delay
  cell.
- The block has no status port. Dropped blocks show only as erased tracks.
- The SRAMs have no test access from the die pins.
