Warbler-RRU interface
=====================

Warbler-RRU takes four head streams of C2-corrected blocks, keeps the best
copy of every block of a slice, and on a DECODE command sends the slice out
as 512 RS(32,26) codewords with the erased tracks filled in. Everything in
this note is seen at the ports of ``warbler_rru`` and is what the testbench
checks. The partition ports and the inner pipeline are in the plan.

There is one clock, ``clk``. Every port is sampled or driven on its rising
edge. A stream transfer happens in a cycle in which ``valid`` and ``ready``
are both high. A sender must hold ``valid`` and its data until the transfer,
and may not withdraw them. A receiver may drop ``ready`` in any cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 120 MHz (8.333 ns), 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``headP_data``
     - in
     - 32
     - head ``P`` (0 to 3) beat
   * - ``headP_valid``
     - in
     - 1
     - head ``P`` beat valid
   * - ``headP_last``
     - in
     - 1
     - last beat of a packet (the CRC beat)
   * - ``headP_ready``
     - out
     - 1
     - head ``P`` beat accepted
   * - ``cmd_data``
     - in
     - 32
     - command beat
   * - ``cmd_valid``
     - in
     - 1
     - command beat valid
   * - ``cmd_ready``
     - out
     - 1
     - command beat accepted
   * - ``out_data``
     - out
     - 208
     - codeword data bytes, track ``k`` (0 to 25) in bits ``8k+7:8k``
   * - ``out_valid``
     - out
     - 1
     - codeword valid
   * - ``out_last``
     - out
     - 1
     - codeword of column 511, the last of its slice
   * - ``out_fail``
     - out
     - 1
     - the slice has more erased tracks than the code can fill
   * - ``out_ready``
     - in
     - 1
     - codeword accepted
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Tracks and slices
-----------------

A slice is 32 tracks of 512 bytes. Head ``P`` carries tracks ``8P`` to
``8P+7``. Byte ``c`` of every track forms column ``c`` (0 to 511), which is
one codeword of RS(32,26) over GF(256) with the field polynomial
x^8+x^4+x^3+x^2+1. Track ``t`` holds the symbol at locator alpha^(31-t), with
alpha = 0x02. Tracks 0 to 25 are data and tracks 26 to 31 parity. The
generator roots are alpha^0 to alpha^5, so a column ``c_t`` satisfies
``sum over t of c_t * alpha^(j(31-t)) = 0`` for ``j`` = 0 to 5.

Each track is sent as 8 blocks of 64 bytes. Block ``b`` of a track holds
its bytes ``64b`` to ``64b+63``. Slice ids are 4 bits and count up by one per
slice, modulo 16. After reset the first slice is slice 0.

Head packets
------------

A block travels as one packet of 18 beats on its head's stream.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - beat
     - bits
     - content
   * - 0
     - ``3:0``
     - slice id
   * - 0
     - ``6:4``
     - track within the head (0 to 7)
   * - 0
     - ``9:7``
     - block within the track (0 to 7)
   * - 0
     - ``15:10``
     - corrected-symbol count from the C2 decoder
   * - 0
     - ``16``
     - uncorrectable flag
   * - 0
     - ``31:17``
     - reserved, covered by the CRC and otherwise ignored
   * - 1 to 16
     - ``31:0``
     - data bytes ``4(i-1)`` to ``4(i-1)+3`` of the block in beat ``i``, lowest byte in bits ``7:0``
   * - 17
     - ``31:0``
     - CRC, with ``last`` high

The CRC is CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7, initial
value and final XOR 0xFFFFFFFF) over 68 bytes: the four bytes of the header
beat, lowest first, then the 64 data bytes. It equals zlib's ``crc32`` of
those bytes.

A packet is the run of beats up to and including one with ``last`` high. A
packet of other than 18 beats, or whose CRC does not match, is dropped. A
dropped packet has no other effect, since its header cannot be trusted.

Copies and slices
-----------------

Each head keeps, for the slice being merged, the best copy of each of its 64
blocks. A copy is good when its uncorrectable flag is clear. A copy replaces
the kept one when there is none yet, when it is good and the kept one is not,
or when both are good and it has fewer corrected symbols. Otherwise the kept
copy stays, so a tie or a second flagged copy changes nothing.

A track of a slice is erased when one or more of its 8 blocks has no good
copy kept.

For every head, ``n`` is the newest slice id seen. It is 15 after reset, so
that slice 0 comes next. A packet whose CRC matches, with slice id ``s``, is
taken by ``d = (s - n) mod 16``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``d``
     - outcome
   * - 0
     - merged into slice ``n`` if that slice is still open, else dropped
   * - 1 to 7
     - slice ``n`` is sealed, slices ``n+1`` to ``s-1`` are opened and sealed
       with all 8 tracks erased, slice ``s`` is opened and the copy merged
   * - 8 to 15
     - dropped as stale

A close can move ``n`` while a packet is received. A packet is judged stale
by ``n`` at its header beat, and other packets by ``n`` at their CRC beat.

Sealing fixes the erased tracks of a slice. A sealed slice takes no more
copies. Each head holds at most two slices in its buffers, open or sealed or
in decode. A packet that needs a third waits, with ``headP_ready`` low, until
the last group of columns of that head's oldest slice has been read. Other
heads go on.

Commands
--------

Commands are packets on the command stream. The first beat is a header, and
a payload of ``length`` beats follows it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``31:28``
     - opcode
   * - ``27:24``
     - length, the number of payload beats that follow
   * - ``23:0``
     - operands

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - command
     - opcode
     - operands
   * - CONFIG
     - 0x1
     - ``2:0`` lanes in use, 3 to ``LANES``. Other operand bits are ignored.
   * - DECODE
     - 0x2
     - ``3:0`` slice id. Other operand bits are ignored.
   * - MASK
     - 0x4
     - ``9:8`` head ``h``, ``7:0`` forced tracks of head ``h``. Bit ``i`` forces
       track ``8h+i``. Other operand bits are ignored.

All three commands have length 0, so no legal command has a payload.
Packets are taken in order:

- A packet with any other opcode is unknown. Its header and payload are
  consumed and ignored.
- A CONFIG, DECODE or MASK with a nonzero length is malformed, and is
  consumed and ignored with its payload.
- A CONFIG whose lanes in use lie outside 3 to ``LANES`` is ignored.
- A DECODE whose slice id is not the expected one is ignored. The expected id
  is 0 after reset and advances by one with each DECODE that is taken.
- A DECODE that is taken uses the lanes in use set by the last CONFIG taken
  before it (``LANES`` after reset).
- A MASK replaces head ``h``'s byte of the 32-bit mask and leaves the other
  three bytes as they are. The mask is zero after reset, so a full mask takes
  four MASKs.
- A DECODE that is taken uses the mask as it stands after the last MASK taken
  before it. A MASK never changes the slice in decode or a DECODE in the
  place.

The block holds one taken DECODE ahead of the slice in decode. While that
place is full, the next command header waits, and ``cmd_ready`` drops once the
stations in front of the parser are full. With the place empty and no header
waiting in the stations, every command beat is taken in the cycle it is
offered.

Ordering rules. The buffer manager follows two rules:

- DECODE for slice ``s`` is sent only after the last beat of slice ``s`` was
  accepted on all four heads. A copy of ``s`` that a head is sent after a
  block of a later slice is not waited for, since that block can wait for
  ``s`` to leave. Its outcome is free, as for a copy whose header follows
  DECODE ``s``.
- A block of slice ``s`` is sent only after the last codeword of slice
  ``s-6`` (modulo 16) was accepted, and no copy is sent of a slice more than 8
  slices older than the newest slice sent on any head or named by a DECODE
  sent. A head then never takes a new id for an old one or the reverse.

A copy of slice ``s`` whose header beat was accepted before DECODE ``s`` was
accepted is always judged by the rules above, even when its later beats follow
DECODE ``s``, because the close of ``s`` waits for a packet of ``s`` in
progress that is not stale at its header. Its sender must then finish the
packet, or the slice is never sent
out. A copy of slice ``s`` whose header is accepted in the cycle of DECODE
``s`` or later breaks the first rule. It is merged if its header reaches its
partition before the close request of ``s`` and dropped otherwise, so for it
the outcome is free. It is never merged in part. Either it counts as a kept
copy with all of its bytes stored, or the kept copies stay as they were. A
copy of a slice whose codewords have begun to leave is always dropped.

Decoding
--------

For each DECODE taken, the block sends exactly 512 codewords on the output
stream, columns 0 to 511 in order, with ``out_last`` high on column 511.
Slices come out in the order of their DECODEs.

The erasure map of a slice is the OR of the tracks that its heads report
erased and the mask that its DECODE took. A forced track is handled as an
erased one everywhere below, and a track that is both erased and forced
counts once. Let ``e`` be the number of tracks set in the map.

- For ``e`` at most 6, the block computes the syndromes ``S_j`` for ``j`` = 0
  to ``e-1`` of each column as it is stored, solves the ``e`` erased values, and
  adds each value to its erased data track. ``out_fail`` is low. When the kept
  copies are those of a codeword, the output is that codeword's data.
- For ``e`` above 6, ``out_fail`` is high on all 512 codewords. The bytes of
  tracks that are not erased are the kept copies, and the bytes of erased
  tracks are undefined.

The bytes of a track that is not erased are always the kept copy, and every
erased data track of a slice with ``e`` at most 6 is filled. The number of
lanes in use only sets the rate. With ``d`` erased data tracks and ``d`` above
the lanes in use, each codeword takes two cycles in the lanes, so the slice
runs at half rate. A slice with more than six erased tracks is not corrected
and runs at full rate.

Forcing a track lets the firmware drop a track whose blocks passed C2 and the
CRC but carry the wrong data, for example one read off-track. When the kept
copies of the tracks that are not erased belong to a codeword, a forced track
whose kept bytes are correct gets a solved value of zero and comes out
unchanged, and one whose kept bytes are wrong is rebuilt. With a mask of zero
the map holds only the tracks that the heads report erased.

Timing of a slice
-----------------

A slice is sent at one codeword per cycle while ``out_ready`` is high, after
the close, the solve and the first codeword's latency. The following are
bounds of the design and are measured by the testbench:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - figure
     - bound
     - measured
   * - ``slice_cycles``
     - 600
     - from the acceptance of DECODE to the acceptance of the slice's last
       codeword, with ``out_ready`` high, the decoder idle when DECODE is
       accepted, and one pass
   * - ``latency_cycles``
     - 20
     - from the request for a slice's first group of columns leaving the
       sequencer, in the cycle stated below, to the first codeword of the
       slice on the output, without contention, for every slice
   * - ``close_cycles``
     - 24
     - from the acceptance of DECODE to the time from which the first column
       request can be served
   * - ``two_pass_cycles``
     - none
     - as ``slice_cycles``, for a slice with more erased data tracks than
       lanes in use

A request leaves the sequencer in the cycle in which it stands at the
outputs of the four request stations. The sequencer sends the close request
of a slice three cycles after its DECODE is accepted on an idle decoder.

The request for the first group of four columns waits until the solve of
the slice's erasure map is near, so that its first column reaches the
syndrome register no earlier than the solve's results. With the
decoder idle when DECODE is accepted in cycle ``A`` (no head packet in
progress at ``A``, and no head beat accepted after cycle ``A-10``), the map
lands in the spine in cycle ``A+9`` and the first group
request leaves in the cycle that the slice's erased track count ``e`` gives.
``e`` counts the tracks erased by the heads and the forced tracks, each once.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - erased tracks ``e``
     - first group request
     - first codeword
   * - 0 to 3
     - ``A+11+e``
     - ``A+27+e``
   * - 4, 5, 6
     - ``A+e*e+e+1`` (``A+21``, ``A+31``, ``A+43``)
     - ``A+e*e+e+17``, one later with two passes
   * - more than 6 (failed slice)
     - ``A+17``
     - ``A+33``

The testbench measures ``latency_cycles`` from that cycle. It is 16 cycles
for every ``e``, and 17 for a slice that takes two passes, whose first
codeword leaves after its second pass. The later groups follow one per
cycle. The solve of a slice with ``e`` of 3 or more ends, with the map
landed at ``A+9``, in cycle ``A+e*e+e+13``, and the first column
follows the request into the syndrome register after 13 cycles, so it does
not wait there. For ``e`` of 3 the first codeword leaves one cycle after the
solve allows it, and for ``e`` of 4 to 6 in the cycle it allows.
``close_cycles`` is 11 with the heads quiet, and for a slice with no erased
track it equals the cycles from DECODE acceptance to the first codeword, less
``latency_cycles``.
With a block in progress on a head the close and the map are later, and the
first group request follows the map by the same number of cycles.

The bench prints the worst latency for each ``e`` from 0 to 8 as
``latency_cycles_e0`` to ``latency_cycles_e8`` (``erased_latency``), and fails
any probe over the bound.

Forced tracks
~~~~~~~~~~~~~

The last slice of the ``track_mask`` case (slice id 7) has no erased tracks
other than the forced data tracks 3, 12 and 25. Its DECODE is accepted with
the decoder idle and the heads and the command stream quiet, as for
``latency_cycles``. For this slice the ``track_mask`` run prints
``forced_latency_cycles``, measured as ``latency_cycles``, and
``forced_slice_cycles``, measured as ``slice_cycles``, and the bench holds
them to the same bounds.

Requests that meet
------------------

Where two requests can meet on one slice, buffer, table entry or command
place, the outcome is as follows. Each case has a testbench run, named by its
``+test`` argument, in which the requests meet in the cycles given.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - run
   * - Two or more copies of one block on one head in one slice, down to back
       to back with no idle cycle
     - Each copy is judged against the copy kept when its CRC beat arrives, by
       the rules in Copies and slices. The stored bytes are those of the kept
       copy.
     - ``early_next_slice`` (slice 2: trains of up to five copies on every
       head, with ties, flagged and corrupt copies)
   * - The header of a copy of slice ``s`` accepted before DECODE ``s``, with
       its later beats after it
     - Judged by the copy rules. The close of ``s`` waits for the CRC beat of
       a copy that is not stale at its header.
     - ``close_race`` (slices 12, 13 and 17: header 1 and 2 cycles ahead of
       DECODE, on heads 3 and 2)
   * - The header of a copy of slice ``s`` accepted in the cycle of DECODE
       ``s`` or after it
     - Free. It is merged whole if its header reaches its partition before
       the close request and dropped whole otherwise. With the decoder idle, a
       header accepted in the cycle of DECODE is merged on heads 0 and 1 and
       dropped on heads 2 and 3.
     - ``close_race`` (slices 9, 10, 11 and 16: header 2, 1 and 0 cycles
       behind DECODE; the copies carry the true data, so both outcomes give
       the same codewords)
   * - A block of slice ``s+1`` while the close of ``s`` waits for a commit
     - The close of ``s`` takes the copies of ``s`` only. Slice ``s+1`` opens in
       the other buffer, or waits for it.
     - ``close_race`` (slices 4 to 8), ``early_next_slice``
   * - DECODE ``s+1`` accepted while the close of slice ``s`` still waits in a
       partition
     - Taken into the DECODE place. Its close request is sent once the last
       codeword of ``s`` has entered the correction register. Slices come out
       in DECODE order.
     - ``close_race`` (slice 15: its DECODE is accepted 2 cycles after the
       close of slice 14 reaches partition 3, and 7 cycles before that close
       completes)
   * - A command beat while the DECODE place is full
     - Waits in the command stations. ``cmd_ready`` drops once they are full.
     - ``commands``, ``reset``, ``track_mask``
   * - CONFIG while a slice decodes, or behind a full DECODE place
     - Taken in command order when it reaches the parser. It applies to the
       DECODEs taken after it, and never to the slice in decode or the DECODE
       in the place.
     - ``lanes_config`` (slices 0, 1, 3 and 4)
   * - MASK in the cycle before a DECODE
     - Taken first, so the DECODE uses the new mask.
     - ``track_mask`` (slice 2 after the reset: MASKs for heads 0 and 2 in
       the two cycles before DECODE 2)
   * - MASK and DECODE in the same cycle
     - Cannot occur. The command stream carries one beat per cycle, and the
       parser takes packets in their order on it.
     - none
   * - MASK in the cycle after a DECODE, or while a slice decodes
     - Applies from the next DECODE taken. The slice in decode and a DECODE in
       the place keep the mask they took.
     - ``track_mask`` (slices 3 and 4 after the reset: a MASK in the cycle
       after DECODE 3 and one about 200 cycles later, while slice 3 is sent.
       Slice 3 sends its wrong track 22 as kept, slice 4 rebuilds it.)
   * - MASK behind a full DECODE place
     - Waits in the command stations with the other headers. It is taken once
       the DECODE in the place has left it, and applies from the next DECODE
       taken.
     - ``track_mask`` (slices 5 to 7 after the reset: 30 headers, 24 of them
       MASKs, behind DECODE 6)
   * - MASK while the next slice has started early
     - The slice that has started keeps the mask of its own DECODE.
     - ``track_mask`` (slice 6 after the reset: the MASKs behind DECODE 6 are
       taken from the start of slice 6, before slice 5 has left, until the
       first codeword of slice 6)
   * - MASK for a head whose tracks are already erased
     - Each track counts once, so forcing an erased track changes nothing.
     - ``track_mask`` (slice 12 after the reset: tracks 9, 12 and 14 erased
       and forced, six tracks in all and two passes. Slice 13: head 2 lost
       and all its tracks forced.)
   * - DECODE ``s+1`` while the first group request of slice ``s`` waits for
       the solve
     - Taken into the DECODE place at ``cmd_*`` in the cycle offered. Slice
       ``s+1`` starts once ``s`` has drained, and its own first group request
       waits for its own map and solve, even though the results of ``s`` are
       still held when its map lands. Its codewords are corrected with its
       own solve.
     - ``first_collisions`` (slices 0 and 1: DECODE 1 20 cycles after DECODE
       0, which has six erased tracks; slices 4 and 5: 43 cycles after, in
       the cycle the request leaves; slices 6 and 7: 10 cycles after, in the
       first cycle of the wait. Slices 1, 5 and 7 carry a wrong track, so a
       column corrected with the solve held from the slice before shows.)
   * - CONFIG or MASK while the first group request waits
     - Taken in command order. It applies from the next DECODE taken, and
       never to the slice whose request waits.
     - ``first_collisions`` (slices 2 and 3: MASKs 10, 42 and 43 cycles and
       CONFIGs 11 and 25 cycles after DECODE 2, one CONFIG out of range)
   * - Reset while the first group request waits
     - The block returns to its reset state, as for any reset. The waiting
       request, the slice and the solve are lost.
     - ``first_collisions`` (slice 8: reset 25 cycles after its DECODE, with
       four tracks forced)
   * - A command or head beat in the first cycle after that reset
     - Taken as after any reset. The first command is a MASK of head 1, so a
       byte of the mask that outlived the reset would show.
     - ``first_collisions`` (the phase after the reset)
   * - MASK with length 1, 2 or 15
     - Malformed. Its header and payload are consumed and ignored, and the
       mask keeps its value.
     - ``track_mask`` (slice 14 after the reset: the payloads carry MASK and
       DECODE 14 headers)
   * - Reset while a MASK header waits behind a full DECODE place
     - The held header, the headers in the stations and the DECODE in the
       place are lost. After the release the mask is zero, no DECODE is taken
       that the host has not sent since, and the host's DECODE 0 is taken as
       usual.
     - ``track_mask`` (before its reset: DECODE 1 in the place, MASK headers
       in the stations and at ``cmd_*``, and a nonzero byte for every head)
   * - MASK in the first cycle after the release
     - Taken as the first command, like any header.
     - ``track_mask`` (slice 0 after the reset: the MASK is offered from before
       the release and sets head 1's byte only, so the bytes of heads 0, 2
       and 3 must read zero)
   * - The close of a slice that a head has never opened
     - The head opens the slice and closes it with all 8 tracks erased.
     - ``lost_slice``, ``close_race`` (slice 15 on head 3)
   * - A block that needs a third slice on its head
     - Waits with ``headP_ready`` low until the last group of columns of that
       head's oldest slice has been read.
     - ``early_next_slice``, ``reset``
   * - A beat offered on any input stream during reset, or in the cycle in
       which ``rst_n`` rises
     - Not taken until the port's ready rises, then taken as the first beat.
     - ``reset``, ``track_mask`` (every head and ``cmd_*`` offer a beat from
       1 cycle before the release)

With ``LANES`` at 3, a CONFIG can only set the lanes in use to 3, so whether a
CONFIG reaches a DECODE before or after it cannot be seen at the ports of this
build. The run shows that CONFIGs during a decode or behind the place change
nothing, including those with values out of range.

Reset
-----

There is one clock domain, so a reset always resets the whole block.
``rst_n`` low resets every slice, buffer state, the expected DECODE id, the
lanes in use, the mask and every stream station at once. ``rst_n`` must stay
low for at least two rising edges of ``clk``, with the clock running, because
some registers take their reset value from reset logic at a clock edge. The
release is synchronized, so ready rises within 8 cycles of ``rst_n`` rising
(4 cycles in functional operation, 1 in ``test_mode``).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - while in reset
     - after the release
   * - ``headP_ready``, ``cmd_ready``
     - low, from the fall of ``rst_n`` without a clock edge
     - high within 8 cycles of the rise of ``rst_n``
   * - ``headP_data``, ``_valid``, ``_last``, ``cmd_data``, ``cmd_valid``
     - ignored. A beat may be offered and held, and is not taken.
     - taken from the first cycle in which ready is high
   * - ``out_valid``, ``out_last``, ``out_fail``
     - low
     - low until the first codeword of the first DECODE taken after the reset
   * - ``out_data``
     - undefined
     - valid with ``out_valid``
   * - ``out_ready``
     - ignored
     - as in normal operation, and may be high from the first cycle
   * - ``scan_out``
     - no meaning outside scan shift
     - no meaning outside scan shift

A reset loses everything the block holds apart from its memory: the codewords
in flight and the one waiting at ``out_*``, the packets partly received, the
command beats accepted and not yet parsed, a DECODE in the place and the slice
in decode. Memory contents are not cleared and are undefined, which never
shows, since a track is read only where a copy was stored or is erased. After
a reset a sender starts a new packet with its header beat. The rest of a
packet begun before the reset would be taken as a new packet. On a head it is
dropped by the length rule. On the command stream a payload beat would be taken
as a header. A beat that a sender of legal commands holds at ``cmd_*`` during a
reset is always a header.

The ``reset`` run resets in mid-traffic, in a cycle in which every head is in
mid-packet, a command beat waits with ``cmd_ready`` low behind a full DECODE
place and a codeword waits with ``out_ready`` low. After the release every
head and the command stream take their first beat in the first cycle in which
their ready is high, and ``out_ready`` is high from the first cycle. The
``track_mask`` run resets in the same way with MASK headers waiting, and its
first command after the release is a MASK. It ends with all 32 tracks forced,
and its testbench entry (``+test=track_mask +then=many_erasures``) then resets
the block and runs the ``many_erasures`` case, which forces no track, so a
byte of the mask that outlived the reset would fail that case.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift
both are 1, and every register lies on one of the 20 chains from
``scan_in[i]`` to ``scan_out[i]``. In ``test_mode`` every reset comes straight
from ``rst_n``, so shifting a zero through a reset register resets nothing. A
reset must follow a shift before traffic.
