Partition port budgets
======================

The partition ``head_channel`` is hardened once and placed four times: P0
and P1 as placed (R0), P2 and P3 mirrored about the vertical axis (MY), so
that every ``inner_*`` port faces the spine. One set of input and output
delays must therefore hold for whatever sits at the far end of a port in any
of the four placements, and the constraints of both levels carry it for the
modes ``func`` and ``shift``.

Every stream port of the partition is the edge of a registered station. An
output port is driven by a skid buffer's output register or by its
registered ready, through the flow's port buffer, and an input port feeds a
skid buffer's push logic, its data registers and its clock gates through
another. The far end is one of three things:

- a station of the neighbouring partition, across a plain channel of at most
  40 um,
- a station of the spine, across a channel and part of the spine,
- a die pin, across the 40 um band along the die edge, with the top's budget
  for that pin.

Each level counts its port delays from the mean clock arrival of its own
registers. The partitions and the spine are joined by the top's clock trunk,
so a budget must also allow for the offset between the mean arrivals of two
levels.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - figure
     - value
     - source
   * - period ``T``, ``func`` / ``shift``
     - 8.333 / 40 ns
     - specification
   * - setup uncertainty ``Us``, hold uncertainty ``Uh``
     - 0.25 / 0.05 ns
     - specification
   * - offset ``D`` between the mean arrivals of two levels
     - 0.3 ns
     - top clock plan
   * - channel or edge band wire ``W``
     - 0.05 ns
     - 40 um straight on Metal3 or Metal5
   * - spine wire to a spine station
     - 0.5 ns
     - up to 500 um with repeaters, estimate
   * - scan flop clock to output, slow / fast (derated)
     - 0.35 / 0.13 ns
     - ``sg13g2_sdfrbpq_1``, light load
   * - scan flop setup, slow
     - 0.33 ns
     - ``sg13g2_sdfrbpq_1``
   * - top port buffer at a die pin ``P``, slow (derated), in / out / ``out_*``
     - 0.14 / 0.16 / 0.21 ns
     - ``sg13g2_buf_1`` into 10 fF, 10 fF and 20 fF
   * - wire capacitance, Metal3 / Metal5, slow
     - 0.205 / 0.096 fF/um
     - platform values with sign-off's 12% at slow
   * - port buffer input
     - 2.1 fF
     - ``sg13g2_buf_1``

Both flows buffer every port at global placement, with ``sg13g2_buf_1``
unless repair sizes it up. A die pin therefore reaches its partition pin
through a buffer of the top and the edge band, and ``P`` was computed with
OpenSTA on the slow Liberty for that cell, its input edge and its load.

The offset ``D`` is a target of the top's clock tree: the four partition
clock pins and the spine's registers are balanced so that their mean
arrivals lie within 0.3 ns of each other. The specification's skew limit of
0.8 ns over all registers leaves room for that and for the spread inside
each level. Flat timing across both levels checks the result.

Rules
-----

Between two stations on different levels the launch is in the sender and
the capture in the receiver. The sender's check leaves it ``T - Us - OD``
from its clock to its pin, and the receiver's check leaves it
``T - Us - ID`` from its pin to the capturing register. The flat path adds
the wire and the offset between the two levels and is checked against one
uncertainty only, so it closes at setup when

    ``ID + OD >= T - Us + W + D``

which is 8.433 ns in ``func`` and 40.1 ns in ``shift``. For hold, the two
checks of the levels together cover the flat path when

    ``IDmin + ODmin <= Uh + W - D``

where the wire may be taken as zero, which gives -0.25 ns. We split this
between the two ends. An input that is fed by a station register gets
``IDmin = -0.2`` ns (the fast clock to output of 0.13 ns, less the offset),
so the sender's output needs only ``ODmin = -0.05`` ns and no hold buffer.

Where the far end is a die pin, the top's budget ``B`` and minimum ``Bmin``
apply there, and the top's port buffer stands between. The partition then
needs ``ID, OD >= B + W + P + D`` and ``IDmin, ODmin <= Bmin - D``. The top's
minimum is 0, which gives -0.3 ns, and the buffer only adds to the minimum
arrival.

A station of the spine is timed at the top against the partition's timing
view, so the partition's budget at a spine-facing port only has to leave the
spine its share. An input fed by a spine station arrives at most 0.35 + 0.5
+ 0.3 = 1.15 ns after the mean, and an output to a spine station needs the
wire, the station's push logic and clock gate enable (about 1.0 ns), setup
and the offset, about 2.1 ns. The link budget of 4.25 ns covers both.

In ``shift`` the scan enable selects the scan input of every flop, so the
stream paths are cut at their capture registers and only the ready paths
into clock gates and the scan and reset paths are timed. Every port then
takes half the period plus half the margin, 20.1 ns, which also covers the
top's quarter period (10 ns) at every die pin.

Head lanes
----------

``outer_head_in0..3`` carry data, valid and last inward and ready outward.
``inner_head_out0..2`` and ``outer_head_out0`` are the passing lanes'
station outputs, and ``inner_head_in0..1`` are the lanes from the spine side.

.. list-table:: ``outer_head_in*``
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, in / out
     - budget, in / out
   * - P0
     - die pins ``head0..3`` (top: 3.3 ns, min 0)
     - 3.79 / 3.81
     - 4.25 / 4.25
   * - P1
     - P0 ``inner_head_out0..2`` stations; lane 3 tied
     - link
     - 4.25 / 4.25
   * - P2, P3
     - tied at the top
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.3 / -0.3
     - -0.3 / -0.3

.. list-table:: ``inner_head_out*``
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, out / in
     - budget, out / in
   * - P0
     - P1 ``outer_head_in0..2`` stations
     - link
     - 4.25 / 4.25
   * - P1
     - spine stations of heads 2 and 3; lane 2 unused
     - 2.1 / 1.15
     - 4.25 / 4.25
   * - P2, P3
     - left open (ready tied high)
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.05 / -0.2
     - -0.05 / -0.2

.. list-table:: ``inner_head_in*``
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, in / out
     - budget, in / out
   * - P0, P1
     - tied at the top
     - none
     - 4.25 / 4.25
   * - P2
     - spine stations of heads 2 and 3
     - 1.15 / 2.1
     - 4.25 / 4.25
   * - P3
     - P2 ``outer_head_out0`` station; lane 1 tied
     - link
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.2 / -0.05
     - -0.2 / -0.05

.. list-table:: ``outer_head_out0``
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, out / in
     - budget, out / in
   * - P2
     - P3 ``inner_head_in0`` station
     - link
     - 4.25 / 4.25
   * - P0, P1, P3
     - left open (ready tied high)
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.05 / -0.2
     - -0.05 / -0.2

Requests
--------

.. list-table:: ``inner_req_*`` (own requests, in) and ``inner_reqft_*`` (passed on, in)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, in / out
     - budget, in / out
   * - P1, P2
     - spine request stations (both groups)
     - 1.15 / 2.1
     - 4.25 / 4.25
   * - P0, P3
     - ``inner_req``: the neighbour's ``outer_req`` station; ``inner_reqft``: tied
     - link
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.2 / -0.05
     - -0.2 / -0.05

.. list-table:: ``outer_req_*`` (out)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, out / in
     - budget, out / in
   * - P1, P2
     - the outer neighbour's ``inner_req`` station
     - link
     - 4.25 / 4.25
   * - P0, P3
     - left open (ready tied high)
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.05 / -0.2
     - -0.05 / -0.2

Columns
-------

.. list-table:: ``inner_col_*`` and ``inner_colft_*`` (out)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, out / in
     - budget, out / in
   * - P1, P2
     - spine landing stations (both groups)
     - 2.1 / 1.15
     - 4.25 / 4.25
   * - P0, P3
     - ``inner_col``: the neighbour's ``outer_colft`` station; ``inner_colft``: open
     - link
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.05 / -0.2
     - -0.05 / -0.2

.. list-table:: ``outer_colft_*`` (in)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, in / out
     - budget, in / out
   * - P1, P2
     - the outer neighbour's ``inner_col`` station
     - link
     - 4.25 / 4.25
   * - P0, P3
     - tied at the top
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.2 / -0.05
     - -0.2 / -0.05

Output and command streams
--------------------------

The output stream enters P2 from the spine and leaves the die from P3. Its
outer end carries the top's 4.2 ns through the top's port buffer and the
edge band: the outputs need 4.2 + 0.05 + 0.21 + 0.3 = 4.76 ns and
``out_ready`` needs 4.2 + 0.05 + 0.14 + 0.3 = 4.69 ns. The budget of
``outer_out_*`` is therefore 4.8 ns, which leaves the link from P2 to P3
4.8 + 4.25 = 9.05 ns against the 8.433 ns it needs.

.. list-table:: ``inner_out_*`` (in)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, in / out
     - budget, in / out
   * - P2
     - spine output station
     - 1.15 / 2.1
     - 4.25 / 4.25
   * - P3
     - P2 ``outer_out`` station
     - link with 4.8
     - 4.25 / 4.25
   * - P0, P1
     - tied at the top
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.2 / -0.05
     - -0.2 / -0.05

.. list-table:: ``outer_out_*`` (out)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, out / in
     - budget, out / in
   * - P2
     - P3 ``inner_out`` station
     - link with 4.25
     - 4.8 / 4.8
   * - P3
     - die pins ``out_*`` (top: 4.2 ns, min 0)
     - 4.76 / 4.69
     - 4.8 / 4.8
   * - P0, P1
     - left open (ready tied high)
     - none
     - 4.8 / 4.8
   * - all
     - minimum
     - -0.3 / -0.3
     - -0.3 / -0.3

.. list-table:: ``outer_cmd_*`` (in)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, in / out
     - budget, in / out
   * - P3
     - die pins ``cmd_*`` (top: 3.7 ns, min 0)
     - 4.19 / 4.21
     - 4.25 / 4.25
   * - P2
     - P3 ``inner_cmd`` station
     - link
     - 4.25 / 4.25
   * - P0, P1
     - tied at the top
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.3 / -0.3
     - -0.3 / -0.3

.. list-table:: ``inner_cmd_*`` (out)
   :header-rows: 1
   :widths: 14 46 20 20

   * - place
     - far end
     - need, out / in
     - budget, out / in
   * - P3
     - P2 ``outer_cmd`` station
     - link
     - 4.25 / 4.25
   * - P2
     - command parser in the spine
     - about 3.5 / 1.5
     - 4.25 / 4.25
   * - P0, P1
     - left open (ready tied high)
     - none
     - 4.25 / 4.25
   * - all
     - minimum
     - -0.05 / -0.2
     - -0.05 / -0.2

The command parser decodes straight from the P2 station's output register,
so its share is the largest of the spine-facing ports. It still has
4.25 - 0.3 - 0.5 = 3.45 ns for its decode and setup.

Reset, test and strap
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - port
     - far end
     - budget
   * - ``rst_n``
     - ``func``: the top's synchronizer and reset tree, up to 1.9 mm to the
       outer partitions (about 2.4 ns with the offset); ``shift``: the die pin
       ``rst_n`` through the test mux (top: 10 ns)
     - in 4.25, min -0.3
   * - ``scan_in``, ``scan_out``
     - die pins ``scan_in``, ``scan_out`` (top: 25% of the period, 2.08 ns
       in ``func``, min 0), through the top's port buffer
     - 4.25, min -0.3
   * - ``scan_en``, ``test_mode``
     - die pins; held by case analysis in both modes
     - in 4.25, min -0.3
   * - ``place_east``
     - tied to 0 in P0 and P1 and to 1 in P2 and P3
     - 4.25, min -0.2

``place_east`` never changes while the block runs. It enters one register
(``place_east_q``), which feeds the lane pick and the merge logic, so the
port takes the ordinary boundary budget and no exception. It is not held by
case analysis, since either value would hide the other placements' own-lane
path from timing. Before the register, run p5 timed the strap's twenty
levels from its 4.25 ns budget under a one-cycle bound and missed by
0.415 ns.

Die pins
--------

Every partition port that faces a die pin in some placement, by the rule
``ID, OD >= B + W + P + D`` with ``W`` 0.05 ns and ``D`` 0.3 ns, in ``func``.
``P`` is the top's port buffer (0.14 ns into an input, 0.16 ns out, 0.21 ns
for ``out_*`` at 20 fF). The minimum of every such port is -0.3 ns against
``Bmin - D = -0.3`` ns.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 16 16 16

   * - partition port
     - place
     - die pins, top budget ``B``
     - need, in / out
     - budget
     - spare
   * - ``outer_head_in*``
     - P0
     - ``head0..3_*``, 3.3 ns
     - 3.79 / 3.81
     - 4.25
     - 0.44
   * - ``outer_cmd_*``
     - P3
     - ``cmd_*``, 3.7 ns
     - 4.19 / 4.21
     - 4.25
     - 0.04
   * - ``outer_out_*``
     - P3
     - ``out_*``, 4.2 ns
     - 4.69 / 4.76
     - 4.8
     - 0.04
   * - ``scan_in``, ``scan_out``
     - all
     - ``scan_in``, ``scan_out``, 25% of the period (2.08 ns)
     - 2.57 / 2.59
     - 4.25
     - 1.66
   * - ``rst_n``
     - all
     - ``rst_n`` in ``shift`` only, through the test mux; in ``func`` the
       top's synchronizer drives it
     - see Reset, test and strap
     - 4.25
     - none needed
   * - ``scan_en``, ``test_mode``
     - all
     - held by case analysis in both modes
     - none
     - 4.25
     - none needed

In ``shift`` the top gives every die pin 25% of the period, 10 ns, so a die
pin needs about 10.5 ns there, and every port has 20.1 ns.

Drivers and loads
-----------------

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF, in
both modes and for every port group. What stands at the far end in the four
placements:

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - far end
     - driver of a partition input
     - load on a partition output
     - where
   * - die pin
     - the top's port buffer across the 40.32 um edge band
     - the band (8.2 fF on Metal3 at slow) and the top's port buffer (2.1 fF)
     - P0 heads, P3 output and command streams, scan pins
   * - neighbour's station
     - the neighbour's output port buffer across the 39.84 um channel
     - the channel (8.2 fF on Metal3, 3.8 fF on Metal5, at slow) and the
       neighbour's input port buffer (2.1 fF)
     - P0 to P1, P2 to P3
   * - spine station
     - a spine register or a repeater of the top
     - the wire to the top's first repeater, sized by the top's repair
     - P1 and P2, spine side
   * - tie or nothing
     - a tie cell
     - none
     - unused ports

The load comes to at most 10.3 fF at slow against the 10 fF budgeted, which
adds under 2 ps on a ``sg13g2_buf_1``. The driver is weaker than budgeted
wherever a port buffer drives, since a ``sg13g2_buf_1`` gives a 0.08 to
0.09 ns edge into 10 fF where ``sg13g2_buf_4`` gives 0.05 ns. The receiving
port buffer is then about 0.02 ns slower than the receiver's own check
assumed. A link has 8.5 - 8.433 = 0.067 ns to spare, which covers it. The
die-pin cases have the spare shown in the table of die pins, 0.04 ns at
least. On the spine side
the top times every path through the partition's timing view with its own
drivers and loads, so the budget's driver and load serve only the
partition's own check there.

The channel and band widths are those of run t7 (``make utilization``), and
the wire capacitances are the platform's with sign-off's scale at slow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 11 11 12 10

   * - ports
     - max, ``func``
     - max, ``shift``
     - min, in
     - min, out
     - driver
     - load
   * - ``outer_out_*``
     - 4.8
     - 20.1
     - -0.3
     - -0.3
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``outer_head_in*``, ``outer_cmd_*``, ``rst_n``, ``scan_*``, ``test_mode``
     - 4.25
     - 20.1
     - -0.3
     - -0.3
     - ``sg13g2_buf_4``
     - 10 fF
   * - every other stream port, ``place_east``
     - 4.25
     - 20.1
     - -0.2
     - -0.05
     - ``sg13g2_buf_4``
     - 10 fF

Each delay applies to the inputs and the outputs of its group, and counts
from the partition's mean clock arrival. The partition is left
``T - Us - 4.25 = 3.83`` ns on each side of a station in ``func`` (3.28 ns
behind ``outer_out_*``). A lane that crosses the 805 um partition needs
about 0.35 ns of clock to output and 0.5 ns of buffered wire, so a station
may stand anywhere along its corridor.

Boundary slack
--------------

The budgets are checked by flat timing across both levels. The table holds
the worst slack of the flat paths that cross the boundary of each copy, in
ns, from ``make flat-timing`` in clean run ms9 (partition p26 in each copy of
the top t13h, each copy with its own SPEF). A path crosses a
copy's boundary when it starts or ends outside the copy and passes one of
its pins. Every copy meets the budgets in both modes at both corners, and
flat timing has no miss. The rows are printed by
``python3 scripts/budget_table.py build/checks`` from the four flat timing
logs. The worst boundary path of each copy in ``func`` at slow (setup) and
fast (hold), from the same logs:

- ``u_channel0``: setup +0.874 ns, ``head1_valid`` to
  ``u_head_lanes.u_outer1_station.out_valid``; hold +0.381 ns.
- ``u_channel1``: setup +2.270 ns, ``u_outer2_station.in_ready`` to
  ``u_channel0``'s ``u_outer3_station`` clock gate; hold +0.096 ns.
- ``u_channel2``: setup +0.810 ns, ``u_command_station.out_valid`` to
  ``g_request[2].u_station.spare_valid``; hold +0.046 ns.
- ``u_channel3``: setup +0.365 ns, ``out_ready`` to the clock gate of
  ``u_output_station``; hold +0.391 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - copy
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``u_channel0`` (P0, R0)
     - ``func``
     - +0.874
     - +1.097
     - +3.249
     - +0.381
   * - ``u_channel0`` (P0, R0)
     - ``shift``
     - +23.525
     - +1.097
     - +27.374
     - +0.381
   * - ``u_channel1`` (P1, R0)
     - ``func``
     - +2.270
     - +0.404
     - +4.983
     - +0.096
   * - ``u_channel1`` (P1, R0)
     - ``shift``
     - +22.752
     - +0.404
     - +27.122
     - +0.096
   * - ``u_channel2`` (P2, MY)
     - ``func``
     - +0.810
     - +0.229
     - +4.991
     - +0.046
   * - ``u_channel2`` (P2, MY)
     - ``shift``
     - +23.241
     - +0.230
     - +27.270
     - +0.046
   * - ``u_channel3`` (P3, MY)
     - ``func``
     - +0.365
     - +1.048
     - +2.539
     - +0.391
   * - ``u_channel3`` (P3, MY)
     - ``shift``
     - +23.245
     - +1.048
     - +27.272
     - +0.391
