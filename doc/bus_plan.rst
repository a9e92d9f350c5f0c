Bus plan
========

Every bus that crosses a partition runs east-west in the corridor band, the
northern third of the partition, and straight across the channels and the
spine. Each partition is one master, placed R0 (P0, P1) and MY (P2, P3), so
a pin's height is the same in all four placements and a bus keeps one height
from the die edge to its last station. The pin rows are written by
``flow/head_channel/floorplan.tcl`` from one table of lanes, north to south.

Pin rows
--------

A lane is a group of pins, one per bit, two Metal3 tracks (0.84 um) apart.
Lanes are 10 tracks apart. Heights are from the partition's south edge, as
the partition's LEF of run p22e gives them (outline 805.44 x 1512.00 um). The
same heights hold in all four placements.

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 32 32

   * - lane
     - bits
     - height (um)
     - outer edge (x = 0)
     - inner edge (x = 805.44)
   * - head0
     - 35
     - 1471.26 to 1499.82
     - ``outer_head_in0`` Metal3, ``outer_head_out0`` Metal5
     - ``inner_head_out0`` Metal3, ``inner_head_in0`` Metal5
   * - head1
     - 35
     - 1437.66 to 1466.22
     - ``outer_head_in1`` Metal3
     - ``inner_head_out1`` Metal3, ``inner_head_in1`` Metal5
   * - head2
     - 35
     - 1404.06 to 1432.62
     - ``outer_head_in2`` Metal3
     - ``inner_head_out2`` Metal3
   * - head3
     - 35
     - 1370.46 to 1399.02
     - ``outer_head_in3`` Metal3
     - none
   * - out
     - 212
     - 1188.18 to 1365.42
     - ``outer_out`` Metal3
     - ``inner_out`` Metal3
   * - cmd
     - 34
     - 1155.42 to 1183.14
     - ``outer_cmd`` Metal5
     - ``inner_cmd`` Metal5
   * - req
     - 14
     - 1139.46 to 1150.38
     - ``outer_req`` Metal3
     - ``inner_req`` Metal3, ``inner_reqft`` Metal5
   * - col
     - 67
     - 1078.98 to 1134.42
     - ``outer_colft`` Metal3
     - ``inner_col`` Metal3, ``inner_colft`` Metal5

Pins follow lanes, not data. ``inner_head_out k`` carries ``outer_head_in
k+1`` but sits at the height of ``outer_head_in k``, so the one-lane shift is
a jog inside the band and the next partition's ``outer_head_in k`` meets it
with a straight wire. ``clk`` sits at the centre of the north edge, with
``rst_n``, ``test_mode``, ``scan_en``, ``place_east`` and the scan pins beside
it on Metal4.

Crossing buses
--------------

The table gives each crossing bus as routed in run t13h (clean run ms9), read from the top's
final database by ``make bus-routes`` (``scripts/bus_routes.py``), which
follows each bus through the top's buffers and sums its wire by layer. A hop
is the top's wire between two blocks; inside a partition a bus runs in the
partition's own routing and is not shown. The share is that of the hop's
wire length, for the data bits of the bus.

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 8 28

   * - bus
     - route
     - stations
     - width
     - routed layers, by hop
   * - head 0
     - west pin to P0
     - P0 lane register
     - 35
     - pin to P0: Metal3 77%
   * - head 1
     - west pin, across P0, to P1
     - P0, P1 lane registers
     - 35
     - pin to P0: Metal3 75%; P0 to P1: Metal3 63%, Metal5 30%
   * - head 2
     - across P0, P1 and the spine, to P2
     - P0, P1, spine, P2 lane registers
     - 35
     - pin to P0: Metal3 83%; P0 to P1: Metal3 47%, Metal5 45%; P1 to the
       spine: Metal5 60%, Metal3 35%; spine to P2: Metal3 55%, Metal2 18%,
       Metal5 15%
   * - head 3
     - across P0, P1, the spine and P2, to P3
     - P0, P1, spine, P2, P3 lane registers
     - 35
     - pin to P0: Metal3 80%; P0 to P1: Metal3 89%; P1 to the
       spine: Metal3 38%, Metal5 31%, Metal2 18%; spine to P2: Metal5 88%;
       P2 to P3: Metal5 94%
   * - columns of P0
     - across P1 to the spine
     - P0 column queue, P1 column station, spine landing
     - 67
     - P0 to P1: Metal3 89%; P1 to the spine: Metal4 58%, Metal5 18%,
       Metal3 11%, TopMetal1 7%
   * - columns of P3
     - across P2 to the spine
     - P3 column queue, P2 column station, spine landing
     - 67
     - P3 to P2: Metal3 77%, Metal2 14%; P2 to the spine: Metal4 71%,
       Metal5 18%
   * - requests to P0
     - spine across P1
     - spine request station, P1 request station, P0 request register
     - 14
     - spine to P1: Metal4 53%, Metal3 20%, Metal5 15%; P1 to P0: Metal3 80%
   * - requests to P3
     - spine across P2
     - as P0's
     - 14
     - spine to P2: Metal5 42%, Metal3 33%, Metal4 20%; P2 to P3: Metal3
       71%, Metal4 13%, Metal5 11%
   * - output stream
     - spine across P2 and P3 to the east pins
     - spine output station, P2 and P3 stations
     - 212
     - spine to P2: Metal3 47%, Metal4 32%, Metal2 17%; P2 to P3: Metal3
       87%; P3 to the pins: Metal3 88%
   * - command stream
     - east pins across P3 and P2 to the spine
     - P3 and P2 stations, spine parser
     - 34
     - pins to P3: Metal3 46%, Metal5 41%; P3 to P2: Metal5 80%; P2 to the
       spine: Metal5 46%, Metal4 37% (18 of 32 data bits; the spine reads
       no more)

Where the plan and the routed top differ:

- The hops between neighbouring partitions and to the die pins stay on the
  pins' layer, as planned, except heads 1 and 2 between P0 and P1, whose
  Metal3 pins the router joined a third to a half on Metal5, and the
  command stream's die pins, which are on Metal5 and are joined nearly half
  on Metal3.
- Every hop into or out of the spine leaves its pin layer. The spine's
  landing and station registers sit up to 460 um below the pins (the
  columns of P0 span 1041 to 1499 um in height at the spine), so the router
  takes the vertical run on Metal4, and the horizontal one on Metal3 or
  Metal5.
- The requests to P0 were planned on Metal5 into P1 and run mostly on
  Metal4 in the spine, for the same reason.

Every station is a 2-entry skid buffer with registered ready. A station's
register drives the partition's output pin directly, so each crossing wire
runs from a register in one block to a register in the next, and the budgets
in the budget note cover the wire across the channel or the spine.
