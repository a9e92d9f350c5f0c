Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came later from reading the plan and the requirements. Each row
gives the failing case, its severity, the fix (or why there is none) and the
testbench run or script that covers it. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``out_ready`` low for 3 to 8 cycles mid-sweep. Ready reached the
       sequencer late through three stations while about 14 codewords were in
       a column path that could not stall.
     - high
     - Every station and partition port register is a 2-entry skid with
       registered ready. SRAM reads issue only against free room in the
       corner turn and column queue. The spine pipeline advances on one local
       enable.
     - ``backpressure`` (low for 1, 3 and 20 cycles at every offset in a
       column group, and random ``out_ready``), with every codeword checked
       against the model
   * - R2
     - Slice 6's first block reaches a head before DECODE 5 while the other
       buffer is free. One quality table served two slices and either erased
       slice 5 or mixed slice 4 bytes into slice 6.
     - high
     - Opening a slice seals the open one and latches its erasure bits per
       buffer before the table is cleared. Close of a sealed slice completes
       at once.
     - ``early_next_slice``, and early blocks in ``workload``
   * - R3
     - A flagged or corrupt block with a stray slice id opened an orphan
       slice, and a second one took the other buffer, so the next real slice
       waited for ever.
     - high
     - The CRC covers the header beat. A CRC-failed block is dropped. A slice
       opens only on a CRC-good block with a newer id or on its close request.
       Stale ids are dropped.
     - ``stray_blocks``
   * - R4
     - In shift, every zero passing through a partition's reset retiming
       register reset that partition and corrupted 16 of 20 chains.
     - high
     - In ``test_mode`` every block's reset comes straight from ``rst_n``
       through a mux after the top's synchronizer and after each partition's
       retiming register.
     - ``scripts/scan_shift_sim.sh`` (``make scan-shift``) through all 20
       chains of the die with zeros through the reset registers; it fails on
       a netlist whose test-mode reset bypass is removed (``scripts/
       scan_fault.py bypass``)
   * - R5
     - Counted from DECODE the slice took 608 cycles, and a header of the
       slice racing the close request stretched the close without bound.
     - high
     - The ordering rule for DECODE is specified. A header of the slice
       accepted in the cycle of DECODE or later may be dropped (see F9).
       ``slice_cycles`` counts from DECODE.
       Column requests follow the close request at once and wait in the
       partitions, and codewords wait at the lanes for the coefficients.
     - ``workload`` (``slice_cycles`` and ``close_cycles``), ``close_race``
       with the last 0, 1 and 2 blocks of the slice on head 3
   * - R6
     - The rule "an output pin at the height of the input it continues" put
       ``inner_head_out0`` opposite ``outer_head_in1``, which no straight wire
       to the neighbour could meet.
     - medium
     - Pins follow lanes. Ports that share a height on one edge use Metal3 and
       Metal5.
     - floorplan check in CI (joined pins at one height in both
       orientations), bus plan
   * - R7
     - The latency table left out the macro's sampling cycle and the output
       skid.
     - medium
     - Table recounted. The bench then measured 17 cycles against the
       table's 16; the missing cycle is the first group request waiting one
       cycle behind its slice's close in the column port's request register,
       since the merge control answers a close through a register. The
       table now shows 17 cycles, 3 to spare.
     - ``workload`` (``latency_cycles``, first column of a group)
   * - R8
     - The first floorplan gave 52.6% and 45.9% utilization and a 2.65:1 die.
     - medium
     - Outline recomputed from the first synthesis.
     - floorplan check in CI (utilization of both levels within one step of
       the outline's grid, aspect ratio); the partition's 54.09% is listed
       (record f1)
   * - R9
     - The SRAM read path has about 1.0 ns of slack at slow. A macro and its
       capture registers on separate branches, one behind a clock gate, could
       take 0.8 ns of skew and fail.
     - medium
     - No clock gate stands between the root and either a macro or its
       capture registers. The tree builder gives the macros a tree of their
       own, so a macro and its capture registers share only the root. After
       the tree, the capture registers' earliest leaves are delayed by one
       buffer each, and each SRAM's clock is then brought to the middle of
       its registers' arrivals by the buffer or delay cell that comes nearest
       (``flow/head_channel/macro_clock.tcl``). That is accepted as built
       where the skew between each macro and its capture registers stays
       within 0.2 ns at slow and at fast in every build.
     - ``make macro-skew`` (slow and fast) on the routed partition of every
       clean run. Run h7 (p24e, the final partition of clean run ms3):
       0.094 to 0.179 ns at slow and 0.056 to 0.075 ns at fast. Run h6
       (p23e): 0.103 to 0.192 ns at slow and 0.061 to 0.074 ns at fast. Run
       h5b (p22f, centring only): 0.125 to 0.171 ns at slow and 0.094 to
       0.105 ns at fast

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A head loses every block of slice 5 to CRC errors. Slice 6 then arrived
       as a non-successor id and its good blocks were dropped, so slice 6 was
       lost as well.
     - high
     - A CRC-good block up to 7 ids ahead opens and seals each missing slice
       with all tracks erased (waiting for a buffer if needed), then opens its
       own slice. Only older ids are dropped.
     - ``lost_slice``
   * - S2
     - With DECODE 6 queued and ``out_ready`` low at the end of slice 5, the
       next solve could overwrite the coefficients of codewords still in the
       lanes.
     - high
     - The sequencer starts the next slice only when the last codeword of the
       previous one has entered the correction register, and the datapath
       holds map, coefficients, pass count and fail flag until then.
     - ``boundary_stall``
   * - S3
     - After reset, one head lost slice 0 and its first good block carried id
       1. No rule then let close 0 complete, and decoding hung.
     - high
     - Every head starts at slice 0 after reset (newest id 15). A later id
       first opens the missing slices as erased.
     - ``lost_slice``
   * - S4
     - CONFIG lanes in use contradicted the pass rule, and the bad-block
       threshold contradicted the erasure rule.
     - medium
     - Lanes in use range from 3 to ``LANES``, are latched with each DECODE
       and set the pass rule. The threshold field is removed, since one block
       without a good copy erases its track.
     - ``lanes_config``, ``commands``

Further findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan counts dropped blocks, but the block has no status port, so a
       counter would have no reader and synthesis would remove it.
     - low
     - No drop counter is built. Drops show as erased tracks. A status path
       would need a port that the plan does not have.
     - none (listed as open)
   * - F2
     - The latency and close figures start at an event inside the spine, which
       a testbench that sees only the ports cannot observe.
     - medium
     - The interface fixes when the close and the first group request leave
       the sequencer on an idle decoder, and an assertion in the RTL checks it,
       so the bench derives both figures from port events.
     - ``workload``, and the assertion in every run
   * - F3
     - The protocol model found a late copy of an old slice taken for a newer
       id once the ids wrap, and a packet judged stale only at its CRC beat
       after a close had moved the newest id.
     - high
     - The buffer manager's bound on early and late copies is specified, and
       the stale test is latched at the header beat.
     - ``make model``, ``stray_blocks`` (a copy exactly 8 slices old while
       the close of an empty slice moves the newest id)
   * - F4
     - An 11-entry column queue left the inner partitions without room while
       their columns waited for the outer ones, so slices took up to 595
       cycles from first to last codeword with ``out_ready`` high.
     - medium
     - The queue holds 13 columns.
     - every run with ``out_ready`` held high times each slice: 511 cycles
       for one pass
   * - F5
     - ``out_last`` and ``out_fail`` come from station data registers without
       reset, so they are unknown until the first codeword in a four-state
       simulation.
     - low
     - Both flags are gated with ``out_valid`` at the partition's output
       station.
     - ``scripts/four_state_sim.sh``
   * - F6
     - The placement strap ``place_east`` fed twenty levels of lane and merge
       logic straight from its port, whose arrival starts at the 4.25 ns
       boundary budget, so placement missed by 0.415 ns (run p5).
     - medium
     - The strap enters one register without reset, and the port takes the
       ordinary budget with no exception.
     - every bench run in both placements (``place_east`` tied 0 and 1),
       placement timing of run p6
   * - F7
     - After the clock tree, 97 nets from the band to the upper channel
       crossed the upper macro, which has no upright tracks, and global
       routing failed with 1,534 overflow (run p6).
     - medium
     - The routing corridor west of the macros is 67.2 um, with the outline
       unchanged.
     - global route of runs p7 and later (no overflow)
   * - F8
     - A copy of slice s whose header is accepted one cycle before DECODE s
       reaches partition 3 a cycle ahead of the close request and is merged.
       The reference model dropped it, since it judged the copy at its CRC
       beat, and a close that ignored the copy in progress survived as a
       mutant.
     - medium
     - The interface judges such a copy by the copy rules, and the close
       waits for its CRC beat. The model judges a copy by the DECODEs taken
       at its header.
     - ``close_race`` (slices 12, 13 and 17); the mutant at
       ``merge_control.sv:208`` is caught (record m2)
   * - F9
     - R5's fix said that a header accepted after DECODE is dropped. A header
       accepted in the cycle of DECODE reaches partitions 0 and 1 four and
       two cycles before the close request and is merged there.
     - low
     - None in the RTL. The interface keeps the case free, merged whole or
       dropped whole, and gives the outcome by head.
     - ``close_race`` (slices 9, 10, 11 and 16, whose copies carry the true
       data, so that both outcomes give the same codewords)
   * - F10
     - The reset run reset with the heads in mid-packet only. A lost first
       command beat after the release, or a codeword that outlived the reset,
       could pass.
     - medium
     - The run resets when every head is in mid-packet, a command beat waits
       behind a full DECODE place and a codeword waits at ``out_*``. After
       the release every input port takes a beat in its first cycle of
       ready.
     - ``reset``
   * - F11
     - The interface set no minimum reset width. A reset pulse with no clock
       edge leaves ``written`` and ``kept_good``, which are cleared at an
       edge, at their old values.
     - low
     - The interface asks for ``rst_n`` low for at least two rising edges.
     - none at the ports (the bench holds reset for 12 cycles)
   * - F12
     - The partition's two slowest paths ran about 800 um between the band
       and the far macro pair in one cycle: the commit track's bank select
       into the data registers (64 mux selects from one register) and the
       read swap into the column port (one swap register for both pairs,
       with the fixed capture registers driving the long wires). Two ECO
       rounds left -0.194 ns, 57 slew and 16 capacitance misses (run p13).
     - medium
     - The commit port registers its words already sorted by bank. Each
       macro pair selects its banks beside its capture registers with a swap
       register of its own (``pair_select``, kept as a module in synthesis).
       No latency changes.
     - partition runs p15 to p21 (records p15 to p21), every bench run
   * - E1
     - Release 1.1's first plan carried the mask in a payload beat. A reset
       while that payload waits behind a full DECODE place leaves the beat
       to be taken as the first header after the release (0x20000000 reads
       as DECODE 0), and the host's own DECODE 0 is then ignored.
     - high
     - MASK carries one head's byte in its header (operands 9:8 head, 7:0
       tracks) with length 0, so no legal command has a payload.
     - ``track_mask`` resets with a MASK header held behind a full place and
       sends a MASK in the first cycle after the release; the chained
       ``many_erasures`` behind a second reset catches a mask byte that
       survives it (record b1)
   * - E2
     - The first plan repaired setup, hold, slew and capacitance on the
       signed-off top with the flow's margins, which edits 1.0 nets first
       and releases resized cells to legalization.
     - high
     - Repair works on new cells and new or changed nets (1.0 cells and
       nets held), a 1.0 driver keeps a new size only in place, and hold is
       fixed with delay cells at new pins.
     - rcheck, rtest, mask1 and mask2 (records): no 1.0 cell resized,
       moved or removed; the ECO top's ``frozen`` check passes (mask2, and
       the clean run mr1). Three hold delay cells stand on 1.0 scan links
       that the ECO's taps and reroutes moved under zero (mask2).
   * - E3
     - The first plan hung the new flops on one spine clock gate with no
       tree, about 0.45 ns later than a gate with eight, against 0.19 ns of
       skew margin.
     - high
     - Twelve new gates of eight registers each, one new clock buffer per
       unit at a free-running branch net near the spine's mean arrival, no
       new sink on a 1.0 leaf.
     - sign-off's ``clocks`` check on the ECO top (mask2), and
       ``make clock-report`` and flat hold at fast across the hierarchy in
       the clean run mr1; mtest showed that the gates' registers must be
       placed together and mtest2 that each gate needs a leaf buffer
       (records mtest, mask1)
   * - E4
     - Opcode 0x3, which the 1.0 ``commands`` run sends with a payload,
       would have forced tracks on 1.0 traffic.
     - medium
     - MASK uses 0x4, which no 1.0 run sends; the interface states that 0x4
       is no longer ignored.
     - every 1.0 bench run on the patched RTL (record b1), and gate
       simulation of every 1.0 run and ``track_mask`` on the ECO top's
       synthesized and final netlists, 24 of 24 (mask2)
   * - E5
     - A register added at layout breaks equivalence with the patched RTL.
     - medium
     - Every register is in the RTL patch (96), and the ECO stage adds only
       those and combinational cells.
     - the ECO top's ``equiv`` and ``rtl`` checks against the patched
       synthesis and RTL pass (mask2)
   * - L1
     - Release 1.2's first plan loaded the solver's counter at the end of
       extraction but raised the flag at the map's landing, so during the
       six extraction cycles the counter still held 0 from the slice before
       and group 0 left too early (48 cycles from request to codeword with
       six erased tracks).
     - high
     - ``solve_near`` stays low during extraction unless the map is used up
       with at most three tracks taken. From the end of extraction a counter
       loaded per track count gives it, and the solver's assertions check
       that the counter reaches zero in the cycle that ``solved`` rises.
     - ``erased_latency`` with ``e`` from 0 to 8 and the workload's slice 3
       as a latency probe, 16 cycles for every one-pass slice on the 1.2 RTL
       (record b2) and on its synthesized and final netlists (gate
       simulation, first2); the assertion seen to fail on a wrong counter
       table (record a1)
   * - L2
     - The top's 1.0 assertion requires group 0 at the request stations
       four cycles after an idle DECODE, which 1.2 no longer does.
     - medium
     - The patch replaces it with an assertion on the cycle that the
       interface states for 1.2, and the interface's timing section gives
       that cycle and measures ``close_cycles`` from it.
     - every 1.0 and 1.1 bench run on the 1.2 RTL (record b2) and on both
       1.2 netlists (gate simulation, 24 of 24, first2), and
       ``close_race`` with ``close_cycles`` 20 (bound 24); the new assertion
       seen to fail on a request one cycle early (record a1)
   * - L3
     - The locked latency goal read ``latency_cycles`` from the workload,
       whose only latency probe had no erased track.
     - medium
     - Slice 3 of the workload (six erased tracks) is a latency probe with
       the heads paused before its DECODE, and the workload prints the
       worst probe. An assertion checks that the first column of every
       slice waits at most one cycle in the syndrome register for
       ``solved`` while the pipeline advances, and another that the first
       codeword follows the first group request within 20 cycles.
     - the workload's ``latency_cycles`` 16 against the locked goal (record
       b2); both assertions seen to fail with the request released on the
       map's landing (record a1)
