# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

![The routed die, run t9](doc/images/warbler_rru_die.png)

The routed die of run t9 (3894.72 x 1595.16 um, routing layers only): the
four copies of `head_channel` in one row, each with its four SRAMs on the
side away from the spine and its register band along the north edge, and the
spine's logic in the middle. `make die-picture` draws it from the top's
merged GDS. The routed partition alone is in
`doc/images/head_channel_6_final.png` (run p21e).

**Status: not signed off.** The first clean `make signoff` from a fresh
clone (run ms1, commit fce8ed4, 2 h 19 min) built both levels to GDS. The
top passed every check of its own (run t9); its `levels` check failed
because the partition's run did. The partition (run p22e) passed every
check but two: 3 pins over the slew limit (2.628 ns against 2.507, one
`o21ai_1` driving 300 um of wire), and the record check, because its setup
slack rose from +0.024 to +0.277 ns, whose figures are now renewed. The
checks across the hierarchy could not read the partition's parasitics
(names under the pair select held a `/` again). Commit e15c602 fixes both
in the ECO stage: on p22's database the same stage gives no electrical miss
(run p22f), and with p22f in t9 every check across the hierarchy passes
(run h5b). A second clean run on e15c602 (ms2) was under way when this
state was recorded, and no result of it is in this README. Release 1.0 is
not marked: no clean run has yet given SIGNOFF PASS at both levels. The
records are in `runs/README.rst`.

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
| slice time, one pass | at most 600 cycles | 571 | bench `workload`, ms1 |
| latency, group request to codeword | at most 20 cycles | 17 | bench `workload`, ms1 |
| close time | at most 24 cycles | 13 | bench `close_race`, ms1 |
| slice time, two passes | none | 1,091 | bench `two_pass`, ms1 |
| rate with `out_ready` high | 1 codeword per cycle | 511 cycles per one-pass slice | bench, every timed run |
| coverage, mutants (partition run) | 90% lines and branches; 85% caught | 100%, 100%; 27 of 30 (90%), 20 of 20 in control logic | sign-off p22e |
| coverage, mutants (top run) | 90% lines and branches; 85% caught | 99.65%, 99.64%; 26 of 30 (86.7%), 17 of 20 (85%) in control logic | sign-off t9 |
| partition setup, slow | 8.333 ns | +0.277 ns after one ECO round (-0.505 ns, 2 endpoints, out of the flow) | sign-off p22e (p22) |
| partition hold, fast | met | +0.054 ns, both modes | sign-off p22e |
| partition slew, capacitance | within the kit's limits | 3 slew pins over (2.628 ns against 2.507) in p22e; none in p22f; no capacitance pin over | sign-off p22e, p22f |
| partition equivalence, outline | proved; 805.44 x 1512.00 um | proved; 805.44 x 1512.00 um | sign-off p22e |
| top setup, slow | 8.333 ns | +0.218 ns | sign-off t9 |
| top hold, fast | met | +0.010 ns, both modes | sign-off t9 |
| flat setup / hold across both levels | met | setup +0.218 ns at slow; hold +0.010 ns at fast, both modes | `make flat-timing`, h5b (p22f + t9) |
| clock insertion, die pin to any flop or SRAM | at most 5.1 ns | 3.930 ns at slow, 1.736 ns at fast | `make clock-report`, h5b |
| clock insertion inside a partition | at most 3.0 ns | 2.120 to 2.143 ns at slow | `make clock-report`, h5b |
| skew over all flops and SRAMs | at most 0.8 ns | 0.681 ns at slow, 0.315 ns at fast | `make clock-report`, h5b |
| SRAM to capture skew (review R9) | at most 0.2 ns at slow and fast | 0.125 to 0.171 ns at slow, 0.094 to 0.105 ns at fast | `make macro-skew`, h5b |
| static IR drop | 1.5% per level | partition 0.14%, top 0.12% | sign-off p22e, t9 |
| DRC, LVS, antennas | clean | both levels clean (main rule decks; the extra rules last ran on t7, 0 violations) | sign-off p22e, t9 |
| gate simulation | every test from every start | partition 24 of 24, top 24 of 24 | sign-off p22e, t9 |
| scan shift, 20 chains | every chain flushes | 16 chains of 944 or 945 flops and 4 of 609, all pass | `make scan-shift`, ms1 |
| four-state, control outputs after reset | never unknown | 729 cycles, none unknown | `make four-state`, ms1 |
| partition cells | about 14,000 | 10,539 synthesized | sign-off p22e |
| top cells (`LANES` = 3) | about 16,000 | 19,076 synthesized | sign-off t9 |
| utilization | 54% partition, 52% spine at the floorplan | routed 63.9% partition, 63.7% spine | `make utilization`, ms1 |
| channels between partitions and bands | at most 40 um | 39.84 um channels, 40.32 um bands | `make utilization`, ms1 |

## Hand-off views

`make handoff` writes the views of both levels into `build/handoff`, each
from the final database of its level. The partition's LEF and Liberty are
copied from the views that the top was built and signed off with. None of
them is committed. They were last built from the databases of run ms1
(partition p22e, top t9).

| view | partition `head_channel` | top `warbler_rru` |
| --- | --- | --- |
| GDS | `make handoff-head_channel`, from `eco1/6_final.gds` | `make handoff-warbler_rru`, from `base/6_final.gds` (partitions merged) |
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
    make finish-warbler_rru      # top to GDS on those views (variant base, the final one)
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff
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
routed database, which that script makes first. `make clock-eco-warbler_rru`
remains for a routed top whose clock gates arrive early, but the top's clock
hook now places those delay cells, so `make signoff` does not run it.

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

Every sign-off miss is listed in `signoff/pending`. In short:

- No clean run has given SIGNOFF PASS at both levels yet. ms1 left the
  partition's 3 slew pins and its record check; the fix (commit e15c602)
  passed on p22's database (p22f) but not yet in a clean run.
- The top's ECO round with repair still stops (RSZ-0074, GRT-0703). The top
  meets timing in its flow (t9), so `make signoff` runs no top ECO.
- The stricter antenna deck (`make antenna-strict`) has not run on the
  final GDS of either level; its last runs were on p17 (959.3, before
  antenna repair) and on the top of t5 (201.1, record a1).
- The kit's extra DRC rules last ran on t6 and t7 (0 violations). They take
  nearly three hours on one core and are left out of the full run.
- The partition comes out smaller (10,539 cells) and the top larger (19,076
  cells with three lanes) than the plan's estimates. The locked limits of
  28,000 and 32,000 cells are twice the requirements' estimates.
- Three of the partition's 30 mutants and four of the top's 30 survive.
  None changes anything that a test at the ports can see (record m3 gives
  the reason for each).
- No drop counters are built (review F1).
