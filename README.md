# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

![The routed die, run t11h](doc/images/warbler_rru_die.png)

The routed die of run t11h (3894.72 x 1595.16 um, routing layers only): the
four copies of `head_channel` in one row, each with its four SRAMs on the
side away from the spine and its register band along the north edge, and the
spine's logic in the middle. `make die-picture` draws it from the top's
merged GDS. The routed partition alone is in
`doc/images/head_channel_6_final.png` (run p24e, cells and SRAMs).

**Status: signed off.** The third clean `make signoff` from a fresh clone
(run ms3, commit 08bac9a, started 2026-12-23 03:16 UTC, 2 h 50 min) built both levels
to GDS and ended `15 passed, 0 failed`. The partition `head_channel` gave
SIGNOFF PASS (run p24e, 29 checks), and so did the top `warbler_rru` (run
t11h, 30 checks). `signoff run --release` gave SIGNOFF PASS on both
databases. Every project script passed in that run: flat timing across both
levels, the clock report, the SRAM skew of review R9, utilization, the
20-chain scan flush and the four-state run (run h7). The stricter antenna
deck passed on both GDS files. The clone was made at commit af57a85 and
brought forward to 08bac9a before any step had read the files that changed
(the top's ECO edits and the pending list); `runs/README.rst` gives the
details. The earlier clean runs (ms1, ms2) are there too.

## Releases

Releases 1.0 and 1.1 are signed off, and both miss the latency bound on
slices with three or more erased tracks (run el1). Release 1.2 corrects
that and is built and checked, but is not signed off: its `mutants` check
stands open by one mutant that no port shows. Three attempts have missed
that bar (runs b2 and m4), so it stays listed with its figure and cause, and
the release goes on from first2's databases unsigned.

| release | design built from | recorded in | clean run | partition | top |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 08bac9a (run ms3, cloned at af57a85), 2075b09 (run ms4) and 9936b21 (run ms5) | 2075b09 | ms3, ms4, ms5: `make signoff`, 15 passed, 0 failed | SIGNOFF PASS (p24e) | SIGNOFF PASS (t11h) |
| 1.1, track mask | d77f9d3 (run mr1, in ms4's clone of 2075b09 after 1.0 was built) | e93b14e | mr1: `make release-1.1`, 11 passed, 0 failed in 1 h 25 min | 1.0's (p24e), unchanged | SIGNOFF PASS (mask2; mr1 on the same DEF; mask3 on ms5's rebuilt 1.0 top), `--release` SIGNOFF PASS; extra DRC rules pass (x4) |
| 1.2, first group request after the solve | 13d95c1 (run first2, in the working tree on mask3's databases); 496b2b3 (run mr2, in ms6's clone) | bac6daa and the commit after it | mr2: `make release-1.2`, 11 passed, 0 failed in 1 h 4 min, the ECO top's DEF byte for byte first2's | 1.0's (p24e), unchanged | SIGNOFF OPEN (first2): 30 checks pass, `mutants` open at 25 of 30 (pending); `--release` SIGNOFF FAIL on `mutants` alone (first2r); extra DRC rules pass (x5) |

Release 1.0 is closed. A fresh clone of 2075b09 rebuilt it with ms3's
figures (run ms4, 2 h 24 min), and so did commit 9936b21, with the release
1.1 files in the tree, from an empty build folder (run ms5, 2 h 45 min).
The kit's extra DRC rules passed on its final top (run x2, 0 violations).
Still open: the latency bound of 20 cycles holds only for slices with at
most two erased tracks. Release 1.0 sends a slice's first group request in
the cycle after its close, and the first column then waits in the syndrome
register for the solve. Measured from that request, the first codeword
leaves after 17 cycles with no or one erased track, 20 with two, 25 with
three, 34 with four, 43 with five and 55 with six, and after 17 when the
slice fails with seven or more (run el1, `erased_heads` on 1.0's RTL). The
1.0 bench timed latency only on a slice with no erased track, so its
sign-off passed the latency goal with 17. Release 1.2 fixes this. The small
margins and mutant survivors listed under open items also stand.

Release 1.1 adds the MASK command (opcode 0x4, `doc/interface.rst`) as an
ECO on 1.0's final top, with 1.0's partitions. The RTL, bench, model and case
changes are the patches in `eco/`, which `make eco-source` applies to a copy
under `build/eco/src`; the 1.0 files are unchanged, and `make signoff` still
builds 1.0. `make release-1.1` builds it from 1.0's databases: the patched
synthesis, the ECO stage (`make eco-mask`: an edit round that adds the
patch's 96 registers, 12 clock gates with a leaf buffer each, 3 clock
buffers at taps of the 1.0 tree, the cones and the 32 map gates, and a hold
round on the edited top's own parasitics), the ECO top's sign-off and the
checks across the hierarchy. In the clean run mr1 (commit d77f9d3, 1 h 25
min) it ended `11 passed, 0 failed`: SIGNOFF PASS of the ECO top (31
checks, among them equivalence and rtl against the patched RTL, gate
simulation of `track_mask` and every 1.0 bench run on both netlists, frozen
with no 1.0 cell moved, removed or resized, DRC, LVS and goals), flat
timing at slow and fast in `func` and `shift`, the clock report, the SRAM
skew, utilization, the 20-chain scan flush and the four-state run.
`signoff run --release` also gave SIGNOFF PASS (record mask2). Figures of
1.0 (run ms4) and 1.1 (run mr1), from `scripts/eco_table.py`:

| figure | 1.0 | 1.1 |
| --- | --- | --- |
| placed cells (top) | 28,448 | 28,742 |
| registers (top netlist) | 2,436 | 2,532 |
| setup slack, sign-off, func slow (ns) | +0.215 | +0.158 |
| hold slack, sign-off, worst corner and mode (ns) | +0.013 | +0.012 |
| flat setup WNS, func slow (ns) | +0.215 | +0.158 |
| flat setup WNS, shift slow (ns) | +22.153 | +22.211 |
| flat hold WNS, func fast (ns) | +0.013 | +0.012 |
| flat hold WNS, shift fast (ns) | +0.013 | +0.012 |
| clock skew, all flops and SRAMs, slow (ns) | 0.608 | 0.621 |
| clock insertion, slow (ns) | 4.185 | 4.197 |
| clock skew, sign-off (ns) | 0.461 | 0.525 |
| worst clock slew, sign-off (ps) | 67 | 71 |
| power (mW) | 106.28 | 106.43 |
| wire length (um) | 1,335,152 | 1,382,559 |
| scan chains changed (flops) |  | 18: 609 to 641; 19: 609 to 673 |
| cells added (sign-off) |  | 240 |
| cells moved (sign-off) |  | 0 |
| cells removed (sign-off) |  | 0 |
| cells resized (sign-off) |  | 0 |
| nets rerouted (sign-off) |  | 596 |

The ECO's region before and after (new cells highlighted; `make
eco-picture`, run mask2): `doc/images/mask_region_before.png`,
`doc/images/mask_region_after.png`.

Open in release 1.1: as in 1.0, the latency bound holds only for slices
with at most two erased tracks, counting forced tracks. Run el1 measures
the same figures as on 1.0 (25, 34, 43 and 55 cycles with three to six
erased tracks from the heads, and 25 with three forced data tracks, as run
b1 had printed as `forced_latency_cycles`). Release 1.1's sign-off passed
the locked latency goal only because that forced-track figure was printed
under its own name and the goal reads `latency_cycles`, which was timed on
a slice without erased tracks. Release 1.2 fixes this. Hold has +0.012
ns at fast, and the hold round's three delay cells stand on 1.0 scan links
(record mask2). The kit's extra DRC rules pass on the ECO top's GDS with 0
violations (run x4, on mask3's GDS; 14,970 s on one core). The mutant
survivors of record b1 stand.
`make signoff` on commit 9936b21 rebuilt release 1.0 with ms3's figures
(run ms5), and `make eco-mask` on those databases gave an ECO top whose
sign-off passed with mask2's recorded figures (run mask3), and the checks
across the hierarchy of `make release-1.1` passed again on that top with
mr1's figures (run mc1). The ECO stage's edit procedures are now a library
(`flow/warbler_rru/eco_library.tcl`) that the edit scripts of 1.1 and 1.2
source; 1.1's two rounds rerun on it wrote DEFs and databases byte for byte
equal to those of mask3 (record lib1).

Release 1.2 corrects the latency miss of 1.0 and 1.1 as an ECO on 1.1's
final top (variant `mask`), with 1.0's partitions. The patches in `eco/1.2`
apply after 1.1's (`make first-source`, into `build/eco/first/src`). The
solver gains `solve_near`, high once its results will be final within the
13 cycles that a group request takes to bring its first column to the
syndrome register: a 6-bit counter loaded at the end of extraction from the
track count, and a flag that the DECODE take clears and the map's landing
sets (review L1). The sequencer holds the first group request until then.
The request cycle that the interface states for 1.2 depends on the erased
track count, and the bench measures from it: the latency is 16 cycles for
every slice, 17 with two passes, and `close_cycles` is 20 (run b2). The
workload's six-track slice is a latency probe, so the locked goal judges
the slowest solve (review L3). `make release-1.2` builds the release from
1.1's databases: the patched synthesis (7 new registers), the ECO stage
(`make eco-first`: 145 cone cells, the 7 registers with a leaf buffer and
a clock buffer at a branch of the tree, and two gates behind the cells
that form the sequencer's room, then a hold round that added nothing), the
sign-off and the checks across the hierarchy. The plan estimated about ten
registers and fewer than 150 cells; the stage adds 7 registers and 164
cells in all (first2). In run first2 the ECO top's full sign-off passed 30
checks, among them equivalence and rtl against the 1.2 RTL, gate
simulation of every run on both netlists, frozen (no 1.0 or 1.1 cell
moved, removed or resized), DRC, LVS and goals. `mutants` stays open at 25
of 30 against 26: the fifth survivor is the term `group == 0` of
`group_wait`, which no port shows, and the RTL is not changed to remove a
mutant (record b2). `signoff run --release` fails on that check alone
(first2r). Two more attempts gave the same 25 of 30 (record m4): the
tool's proof at `patience = 6`, whose proofs keep their 20 s CPU limit and
decided no survivor, and 40 more seeds of every bench entry on each of the
five survivors built by hand, all passing. The 1.2 release is therefore
not signed off.
Figures of 1.1 (mask3 and run mc1) and 1.2 (first2 and run fc1), from
`scripts/eco_table.py --releases 1.1 1.2`:

| figure | 1.1 | 1.2 |
| --- | --- | --- |
| placed cells (top) | 28,742 | 28,906 |
| registers (top netlist) | 2,532 | 2,539 |
| setup slack, sign-off, func slow (ns) | +0.158 | +0.134 |
| hold slack, sign-off, worst corner and mode (ns) | +0.012 | +0.012 |
| flat setup WNS, func slow (ns) | +0.158 | +0.134 |
| flat setup WNS, shift slow (ns) | +22.211 | +22.211 |
| flat hold WNS, func fast (ns) | +0.012 | +0.012 |
| flat hold WNS, shift fast (ns) | +0.012 | +0.012 |
| clock skew, all flops and SRAMs, slow (ns) | 0.621 | 0.622 |
| clock insertion, slow (ns) | 4.197 | 4.198 |
| clock skew, sign-off (ns) | 0.525 | 0.525 |
| worst clock slew, sign-off (ps) | 71 | 73 |
| power (mW) | 106.43 | 106.46 |
| wire length (um) | 1,382,559 | 1,393,454 |
| bench slice_cycles (cycles) | 571 | 570 |
| bench latency_cycles (cycles) | 17 | 16 |
| bench close_cycles (cycles) | 13 | 20 |
| bench latency_cycles by erased tracks, e 0 to 8 (cycles) | 17 17 20 25 34 44 56 17 17 | 16 16 16 16 17 17 17 16 16 |
| scan chains changed (flops) |  | 17: 609 to 616 |
| cells added (sign-off) |  | 164 |
| cells moved (sign-off) |  | 0 |
| cells removed (sign-off) |  | 0 |
| cells resized (sign-off) |  | 0 |
| nets rerouted (sign-off) |  | 377 |

The bench figures of 1.1 are timed from 1.1's request cycle (four cycles
after DECODE) and those of 1.2 from 1.2's, so `close_cycles` rises by the
seven cycles that the first group request now waits for the map, within
the bound of 24. The per-count row is the worst of `erased_latency` (1.1:
run el1), two-pass slices included.

The ECO's region before and after (`make eco-picture PICTURE_FROM=mask
PICTURE_TO=first PICTURE_NAME=first`): `doc/images/first_region_before.png`,
`doc/images/first_region_after.png`.

**RTL freeze.** The RTL is frozen as of commit 492d6f9. Since then one
change had a reason from the reports of runs p9, p13 and p14: commit
4104944 sorts the commit port's words by bank and gives each macro pair its
own bank select (review F12), with no change at the ports or in latency.
Any further RTL change needs a reason from a report, a review or a failing
test. The outlines that the 54% and 52% utilizations give are:

| level | outline (um) | from |
| --- | --- | --- |
| partition `head_channel` | 805.44 x 1512.00 | 54% of the synthesized cells and macros, run p5 |
| die `warbler_rru` | 3894.72 x 1595.16 (2.44:1) | the partitions and a 432.96 um spine at 52%, run t4 |

| target | goal | measured | run |
| --- | --- | --- | --- |
| slice time, one pass | at most 600 cycles | 571 | bench `workload`, ms3 |
| latency, group request to codeword | at most 20 cycles, every slice | not met in 1.0 and 1.1: 17 with no erased track (bench `workload`, ms3), 17, 17 and 20 with one or two, 25, 34, 43 and 55 with three to six (56 with two passes), 17 with seven or eight (`erased_heads` from 1.0's request cycle, el1). Met in 1.2: 16 for every count from 0 to 8, 17 with two passes (`erased_latency` and `workload`) | el1, b2, first2 |
| close time | at most 24 cycles | 13 | bench `close_race`, ms3 |
| slice time, two passes | none | 1,091 | bench `two_pass`, ms3 |
| rate with `out_ready` high | 1 codeword per cycle | 511 cycles per one-pass slice | bench, every timed run |
| coverage, mutants (partition run) | 90% lines and branches; 85% caught | 100%, 100%; 27 of 30 (90%), 20 of 20 in control logic | sign-off p24e |
| coverage, mutants (top run) | 90% lines and branches; 85% caught | 99.65%, 99.64%; 26 of 30 (86.7%), 17 of 20 (85%) in control logic | sign-off t11h |
| partition setup, slow | 8.333 ns | +0.125 ns after one ECO round (-0.116 ns, 1 endpoint, out of the flow) | sign-off p24e (p24) |
| partition hold, fast | met | +0.051 ns, both modes | sign-off p24e |
| partition slew, capacitance | within the kit's limits | no pin over (3 slew pins out of the flow, buffered by the ECO) | sign-off p24e (p24) |
| partition equivalence, outline | proved; 805.44 x 1512.00 um | proved; 805.44 x 1512.00 um | sign-off p24e |
| top setup, slow | 8.333 ns | +0.215 ns | sign-off t11h |
| top hold, fast | met | +0.013 ns, both modes (-0.014 ns before the hold ECO, t11) | sign-off t11h |
| flat setup / hold across both levels | met | setup +0.215 ns at slow, hold +0.013 ns at fast, both modes; every copy's boundary paths met | `make flat-timing`, h7 |
| clock insertion, die pin to any flop or SRAM | at most 5.1 ns | 4.185 ns at slow, 1.877 ns at fast | `make clock-report`, h7 |
| clock insertion inside a partition | at most 3.0 ns | 2.261 to 2.286 ns at slow, 1.023 to 1.044 ns at fast | `make clock-report`, h7 |
| skew over all flops and SRAMs | at most 0.8 ns | 0.608 ns at slow, 0.310 ns at fast | `make clock-report`, h7 |
| SRAM to capture skew (review R9) | at most 0.2 ns at slow and fast | 0.094 to 0.179 ns at slow, 0.056 to 0.075 ns at fast | `make macro-skew`, h7 |
| static IR drop | 1.5% per level | partition 0.14%, top 0.14% | sign-off p24e, t11h |
| DRC, LVS, antennas | clean | both levels clean with the kit's main rules; extra rules clean on both (the top's run alone) | sign-off p24e, t11h; `make drc-extra`, x2 |
| stricter antenna deck | ratio at most 220 may stand | no marker on either level (t10 had 247.7 before the partition's input diodes) | `scripts/antenna_strict.sh` (what `make antenna-strict` runs), p24e, t11h |
| gate simulation | every test from every start | every test from seed1, seed2, seed3 and ones, both levels | sign-off p24e, t11h |
| scan shift, 20 chains | every chain flushes | 20 of 20, 2,844 bits each, none wrong | `make scan-shift`, ms3 |
| four-state, control outputs after reset | never unknown | 729 cycles, none unknown | `make four-state`, ms3 |
| partition cells | about 14,000 | 10,539 synthesized | sign-off p24e |
| top cells (`LANES` = 3) | about 16,000 | 19,076 synthesized | sign-off t11h |
| utilization | 54% partition, 52% spine at the floorplan | routed 64.0% partition, 63.8% spine | `make utilization`, ms3 |
| channels between partitions and bands | at most 40 um | 39.84 um channels, 40.32 um bands | `make utilization`, ms3 |
| power, bench workload at typical | none | partition 23.25 mW, whole block 106.28 mW | sign-off p24e, t11h |

## Hand-off views

`make handoff` writes the views of both levels into `build/handoff`, each
from the final database of its level; `make handoff RELEASE=1.1` writes
release 1.1's into `build/handoff_1.1` (the top from variant `mask`, the
partition's views those of 1.0, which release 1.1 leaves unchanged; built
after run mask2). The partition's LEF and Liberty are
copied from the views that the top was built and signed off with. None of
them is committed. They were last built from the databases of run ms3
(partition p24e, top t11h).

| view | partition `head_channel` | top `warbler_rru` |
| --- | --- | --- |
| GDS | `make handoff-head_channel`, from `eco1/6_final.gds` | `make handoff-warbler_rru`, from `heco/6_final.gds` (partitions merged) |
| LEF | the top's input view (`make partition-views`) | written from the final database |
| Liberty, slow, typ and fast | the top's input views, one session a corner | written from the final database and its SPEF, one session a corner |
| netlist | written from the final database, with antenna diodes | the same |
| SPEF, slow, typ and fast | extracted from the final database | the same |
| SDC, `func` and `shift` | resolved from `constraints/head_channel.sdc` | resolved from `constraints/warbler_rru.sdc` |

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Rumur (`make model` only) and Python 3 with pytest.

    make ci                      # the landing checks, as CI runs them (.ci/run)
    make signoff                 # every level to GDS, sign-off on each, the checks below (hours)
    make finish-head_channel     # partition to GDS (variant base)
    make eco-head_channel        # ECO round on the routed partition (variant eco1, the final one)
    make partition-views         # LEF and Liberty (slow, typ, fast) of the final partition
    make finish-warbler_rru      # top to GDS on those views (variant base)
    make hold-eco-warbler_rru TOP_SPEF=...  # clock balance and hold ECO on the routed top (variant heco, the final one)
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff
    make release-1.1             # release 1.1 from 1.0's databases (after make signoff): ECO stage, sign-off, checks
    make handoff RELEASE=1.1     # release 1.1's views into build/handoff_1.1
    make drc-extra-mask          # the kit's extra DRC rules on release 1.1's top (hours, one core)
    make release-1.2             # release 1.2 from 1.1's databases (after make release-1.1)
    make handoff RELEASE=1.2     # release 1.2's views into build/handoff_1.2
    make drc-extra-first         # the kit's extra DRC rules on release 1.2's top (hours, one core)
    make erased-latency          # the 1.2 bench's latency runs on 1.0's and 1.1's RTL (fails: the miss of those releases)
    make eco-picture             # picture of the ECO's region before and after (1.1; PICTURE_* for 1.2)
    make hierarchy-checks        # flat timing, clock insertion and skew, SRAM to capture skew, utilization
    make antenna-strict          # the stricter antenna deck on both levels' GDS
    make die-picture bus-routes  # the README's die picture, the routed layers of each crossing bus
    make scan-shift four-state   # 20-chain scan flush, four-state simulation
    make model                   # Rumur check of the slice handoff (not in CI)
    python3 model/make_cases.py  # regenerate tests/cases from the model

`make ci` runs the model's tests, `signoff run --only lock,design,bench,
coverage,mutants` on the top and `--only lock,design,bench` on the partition,
and beside them the partition's flow through global placement with `signoff
run --early` on it, the floorplan check, and the top's synthesis with
`signoff run --early` on its netlist. It ends with a line `N passed, N
failed`. `make signoff` (`scripts/signoff.sh`) runs each step in turn, with
the partition's sign-off beside the top's flow, and ends the same way. The
partition's ECO round reads the parasitics of a sign-off timing run on the
routed database, which that script makes first. The top's flow is followed
the same way by a sign-off timing run on its routed database and one ECO
round without repair (`make hold-eco-warbler_rru`, variant `heco`): on
sign-off's parasitics it delays any clock gate whose registers arrive 0.4 ns
or more before the spine's mean, re-chooses the delay cell ahead of each
partition's clock pin for the least skew, and puts a delay cell ahead of each
pin within 10 ps of a hold miss. `make clock-eco-warbler_rru` (the early
gates alone) remains, but `make signoff` does not run it.

The checks across the hierarchy (`scripts/checks.mk`) read both levels'
final netlists and sign-off's extracted parasitics, one SPEF for each
partition copy (`read_spef -path`). The sign-off command judges each level
alone and does not measure them. Each is seen to fail on a bad input in
`tests/cases/` (see `runs/README.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model, case generator, model tests, Rumur model |
| `tests/cases/` | generated test inputs (by `model/make_cases.py`) |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Tcl library and per-level setup, floorplan, power, clock and ECO files |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface, budgets, bus plan, design review |
| `runs/` | run table and records |

## Open items

`signoff/pending` holds one row: release 1.2's `mutants` at 25 of 30,
with the survivor that no port shows (records b2 and m4, three attempts). Releases 1.0 and 1.1 have
no open sign-off item. What stays open:

- Release 1.2 is not signed off while its mutants row stands. Its figures
  come from the ECO stage and sign-off in the working tree on mask3's
  databases (records first2, fc1), and the clean run mr2 in a fresh clone
  gave the same DEF.

- The kit's extra DRC rules are left out of the top's full and release runs
  (a design of over 10,000 cells) and run alone with `make drc-extra` and
  `make drc-extra-mask`, for hours on one core. They passed with 0
  violations on 1.0's final top t11h (record x2) and on release 1.1's top
  (record x4). The partition's full run includes them.
- Small margins: the top's hold slack is +0.013 ns at fast after its ECO
  round (t11h), and the partition's setup slack +0.125 ns at slow (p24e).
- In release 1.0 the top's ECO round with repair stops (RSZ-0074,
  GRT-0703), so its timing is met in its flow and its last round only
  balances the clock and adds hold delay cells. The cause is found and the
  round of release 1.1 repairs (record rcheck).
- The clean run ms3 was cloned at commit af57a85 and brought forward to
  08bac9a 32 minutes in, during the partition's detailed routing; the two
  commits touch only files that no step had read by then (record ms3).
- The partition comes out smaller (10,539 cells) and the top larger (19,076
  cells with three lanes) than the plan's estimates. The locked limits of
  28,000 and 32,000 cells are twice the requirements' estimates.
- Three of the partition's 30 mutants and four of the top's 30 survive.
  None changes anything that a test at the ports can see (record m3).
- No drop counters are built (review F1).
