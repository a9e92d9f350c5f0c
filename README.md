# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

![The routed die, run t10](doc/images/warbler_rru_die.png)

The routed die of run t10 (3894.72 x 1595.16 um, routing layers only): the
four copies of `head_channel` in one row, each with its four SRAMs on the
side away from the spine and its register band along the north edge, and the
spine's logic in the middle. `make die-picture` draws it from the top's
merged GDS. The routed partition alone is in
`doc/images/head_channel_6_final.png` (run p21e).

**Status: not signed off.** The second clean `make signoff` from a fresh
clone (run ms2, commit e15c602, started 23:38 UTC) built both levels to
GDS. The partition `head_channel` is signed off: its full run gave SIGNOFF
PASS (run p23e, 29 checks), and so did `signoff run --release` on it. The
top `warbler_rru` passed 29 of its 30 checks (run t10) and failed on hold
by 2.5 ps at one scan input at the fast corner, so the block as a whole is
not signed off. `make hold-eco-warbler_rru` places a delay cell there
(variant `heco`, see the open items), but it is not yet a step of the clean
run. The first clean run (ms1, commit fce8ed4) and the runs between the two
are in `runs/README.rst`.

**Release 1.0 is not marked.** It waits for a clean run that gives SIGNOFF
PASS at both levels. What stands today: the partition is signed off at
commit e15c602 (full and release runs); the top misses only the hold path
above; the top's release run and the kit's extra DRC rules on the top were
not run on this build.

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
| slice time, one pass | at most 600 cycles | 571 | bench `workload`, ms2 |
| latency, group request to codeword | at most 20 cycles | 17 | bench `workload`, ms2 |
| close time | at most 24 cycles | 13 | bench `close_race`, ms2 |
| slice time, two passes | none | 1,091 | bench `two_pass`, ms2 |
| rate with `out_ready` high | 1 codeword per cycle | 511 cycles per one-pass slice | bench, every timed run |
| coverage, mutants (partition run) | 90% lines and branches; 85% caught | 100%, 100%; 27 of 30 (90%), 20 of 20 in control logic | sign-off p23e |
| coverage, mutants (top run) | 90% lines and branches; 85% caught | 99.65%, 99.64%; 26 of 30 (86.7%), 17 of 20 (85%) in control logic | sign-off t10 |
| partition setup, slow | 8.333 ns | +0.248 ns after one ECO round (-0.262 ns, 1 endpoint, out of the flow) | sign-off p23e (p23) |
| partition hold, fast | met | +0.050 ns, both modes | sign-off p23e |
| partition slew, capacitance | within the kit's limits | no pin over (2 slew pins out of the flow, buffered by the ECO) | sign-off p23e (p23) |
| partition equivalence, outline | proved; 805.44 x 1512.00 um | proved; 805.44 x 1512.00 um | sign-off p23e |
| top setup, slow | 8.333 ns | +0.221 ns | sign-off t10 |
| top hold, fast | met | -0.0025 ns at one scan input, both modes (open); +0.031 ns after the hold ECO (t10h, timing only) | sign-off t10 |
| flat setup / hold across both levels | met | setup +0.221 ns at slow; hold -0.003 ns at fast at the top's own scan path (open, see t10); every copy's boundary paths met | `make flat-timing`, h6 |
| clock insertion, die pin to any flop or SRAM | at most 5.1 ns | 4.141 ns at slow, 1.821 ns at fast | `make clock-report`, h6 |
| clock insertion inside a partition | at most 3.0 ns | 2.260 to 2.286 ns at slow, 1.023 to 1.044 ns at fast | `make clock-report`, h6 |
| skew over all flops and SRAMs | at most 0.8 ns | 0.796 ns at slow (4 ps margin), 0.350 ns at fast | `make clock-report`, h6 |
| SRAM to capture skew (review R9) | at most 0.2 ns at slow and fast | 0.103 to 0.192 ns at slow, 0.061 to 0.074 ns at fast | `make macro-skew`, h6 |
| static IR drop | 1.5% per level | partition 0.14%, top 0.13% | sign-off p23e, t10 |
| DRC, LVS, antennas | clean | both levels clean; the partition with the kit's main and extra rules, the top with its main rules (extra rules last ran on t7, 0 violations) | sign-off p23e, t10 |
| stricter antenna deck | ratio at most 220 may stand | partition 203.2 (32 markers), top not finished when this state was recorded | `make antenna-strict`, p23e, t10 |
| gate simulation | every test from every start | partition 24 of 24, top 24 of 24 | sign-off p23e, t10 |
| scan shift, 20 chains | every chain flushes | not finished in ms2 when this state was recorded; all 20 chains passed in ms1 | `make scan-shift`, ms2 |
| four-state, control outputs after reset | never unknown | not finished in ms2 when this state was recorded; 729 cycles, none unknown, in ms1 | `make four-state`, ms2 |
| partition cells | about 14,000 | 10,539 synthesized | sign-off p23e |
| top cells (`LANES` = 3) | about 16,000 | 19,076 synthesized | sign-off t10 |
| utilization | 54% partition, 52% spine at the floorplan | routed 63.9% partition, 63.7% spine (ms1; not finished in ms2) | `make utilization`, ms1 |
| channels between partitions and bands | at most 40 um | 39.84 um channels, 40.32 um bands | `make utilization`, ms1 |

## Hand-off views

`make handoff` writes the views of both levels into `build/handoff`, each
from the final database of its level. The partition's LEF and Liberty are
copied from the views that the top was built and signed off with. None of
them is committed. They were last built from the databases of run ms2
(partition p23e, top t10).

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
    make finish-warbler_rru      # top to GDS on those views (variant base)
    make hold-eco-warbler_rru TOP_SPEF=...  # clock balance and hold ECO on the routed top (variant heco, the final one)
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

Every sign-off miss is listed in `signoff/pending`. In short:

- The top misses hold by 2.5 ps at one scan input at fast (t10). The hold
  ECO (`make hold-eco-warbler_rru`, t10h) fixes it in sign-off's timing,
  but is not yet a step of `make signoff`, and its full sign-off has not run.
- The skew over all flops and SRAMs is 0.796 ns at slow against 0.8 (h6):
  the capture-clock buffers lengthened the partitions' insertion, and the
  top's tree has 4 ps to spare.
- The top's release run, the stricter antenna deck on the top's GDS, the
  scan flush, the four-state run and the utilization check of ms2 had not
  finished when this state was recorded. `doc/integration.rst` still gives
  the figures of ms1 and h5b.
- The kit's extra DRC rules last ran on the tops of t6 and t7 (0 violations).
- The top's ECO round with repair still stops (RSZ-0074, GRT-0703).
- The partition comes out smaller (10,539 cells) and the top larger (19,076
  cells with three lanes) than the plan's estimates. The locked limits of
  28,000 and 32,000 cells are twice the requirements' estimates.
- Three of the partition's 30 mutants and four of the top's 30 survive.
  None changes anything that a test at the ports can see (record m3).
- No drop counters are built (review F1).
