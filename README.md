# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

![head_channel routed, run p21e](doc/images/head_channel_6_final.png)

The routed partition of run p21e: the routing corridor and the four macros on
the west, the two channels between the macro pairs with their register rows
and a few cells of the pair selects between them, the band along the north
edge and the strip to the east. The routed top of run t7 (the previous build)
is in `doc/images/warbler_rru_6_final.png`.

**Status: not signed off.** This state was rebuilt from the committed scripts
on a new machine. The partition's flow now comes out of routing 0.345 ns
short on 2 endpoints with 3 capacitance misses and no slew miss (run p21,
where p13's flow needed two ECO rounds to reach -0.194 ns, 57 slew and 16
capacitance misses), and one ECO round meets setup and hold (run p21e).
The partition's full sign-off run on p21e passes every check except
`electrical` (3 pins over 300 fF, listed in `signoff/pending`) and
`equiv`, which compared against a stale synthesized netlist and passes
against p21's own (see the table). The top of run t8 was built on p21's
views; its routing had not ended when this state was recorded, and neither
its sign-off nor the checks across the hierarchy ran on it. The top's and
the hierarchy's figures below are still those of t7 and h4, built on the RTL
before commit 4104944 and the partition of p13. The figures come from the runs named in the table
(records in `runs/README.rst`).

**RTL freeze.** The RTL is frozen as of commit 492d6f9. Since then one
change had a reason from the reports of runs p9, p13 and p14: commit
4104944 sorts the commit port's words by bank and gives each macro pair its
own bank select (review F12), with no change at the ports or in latency.
Any further RTL change needs a reason from a report, a review or a failing
test. The outlines that the 54% and 52%
utilizations give are:

| level | outline (um) | from |
| --- | --- | --- |
| partition `head_channel` | 805.44 x 1512.00 | 54% of the synthesized cells and macros, run p5 |
| die `warbler_rru` | 3894.72 x 1595.16 (2.44:1) | the partitions and a 432.96 um spine at 52%, run t4 |

| target | goal | measured | run |
| --- | --- | --- | --- |
| slice time, one pass | at most 600 cycles | 571 | bench `workload` |
| latency, group request to codeword | at most 20 cycles | 17 | bench `workload` |
| close time | at most 24 cycles | 13 | bench `close_race` |
| slice time, two passes | none | 1,091 | bench `two_pass` |
| rate with `out_ready` high | 1 codeword per cycle | 511 cycles per one-pass slice | bench, every timed run |
| coverage, mutants (partition run) | 90% lines and branches; 85% caught | 100%, 100%; 27 of 30 (90%), 20 of 20 in control logic | sign-off p21e |
| coverage, mutants (top run) | 90% lines and branches; 85% caught | 99.6%, 99.6%; 26 of 30 (86.7%), 17 of 20 (85%) in control logic | sign-off t7 |
| partition setup, slow | 8.333 ns | +0.024 ns after one ECO round (-0.345 ns, 2 endpoints, out of the flow) | sign-off p21e (p21) |
| partition hold, fast | met | +0.049 ns, both modes | sign-off p21e |
| partition slew, capacitance | within the kit's limits | no slew miss; 3 pins over 300 fF, worst 332.1 fF (open) | sign-off p21e |
| partition equivalence, outline | proved; 805.44 x 1512.00 um | proved against p21's synthesis (the full run compared a stale netlist); die 806.40 um wide, over the goal (outline now held at 805.44 um) | sign-off p21e, `--only equiv` |
| top setup, slow | 8.333 ns | +0.259 ns (was -0.144 ns in t5) | sign-off t7 |
| top hold, fast | met | +0.007 ns (was -0.008 ns in t5) | sign-off t7 |
| top removal in shift | met | met | sign-off t7 |
| flat setup / hold across both levels | met | setup -0.194 ns at slow, 8 endpoints, the partition's own in its copies (open); hold +0.002 ns at fast, both modes | `make flat-timing`, p13 + t7 |
| clock insertion, die pin to any flop or SRAM | at most 5.1 ns | 3.982 ns | `make clock-report`, p13 + t7, slow |
| clock insertion inside a partition | at most 3.0 ns | 2.018 to 2.417 ns | `make macro-skew`, p13, slow |
| skew over all flops and SRAMs | at most 0.8 ns | 0.739 ns at slow, 0.319 ns at fast (0.852 ns in t6, before the clock ECO) | `make clock-report`, p13 + t7 |
| SRAM to capture skew (review R9) | at most 0.2 ns at slow and fast | 0.102 to 0.132 ns at slow (p13); not measured on p21e, whose parasitics the script cannot read (open) | `make macro-skew`, p13 |
| static IR drop | 1.5% per level | partition passed (p21e); top passed (t7) | sign-off p21e, t7 |
| DRC, LVS, antennas | clean | partition clean (p21e); top clean on the previous build (862 rules, 0 violations, t7) | sign-off p21e, t7 |
| gate simulation | every test from every start | partition 24 of 24 (p21e), top 24 of 24 (t7) | sign-off p21e, t7 |
| scan shift, 20 chains | every chain flushes | 16 chains of 944 or 945 flops and 4 of 609, all pass | `make scan-shift`, p13 + t7 |
| four-state, control outputs after reset | never unknown | 729 cycles, none unknown | `make four-state` |
| partition cells | about 14,000 | 10,475 synthesized | sign-off p21e |
| top cells (`LANES` = 3) | about 16,000 | 19,080 synthesized | run t1 |
| utilization | 54% partition, 52% spine at the floorplan | 54.1%, 52.0% (routed: 63.3%, 63.3%) | floorplan check, `make utilization` on p13 + t7 |
| channels between partitions and bands | at most 40 um | 39.84 um channels, 40.32 um bands | `make utilization`, t7 |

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

- The partition's 3 capacitance misses (worst 332.1 fF against 300) sit on
  the commit port's bank registers, whose nets now reach both channels. The
  ECO round's repair_design works from wire-load estimates on a routed
  database and left them (p21e).
- The worst partition path before the ECO round is the pair select's swap
  register, which the global placer puts between the band and the channel;
  its fanout tree takes 3.9 ns (p21).
- The checks across the hierarchy (flat timing, clock report, SRAM to
  capture skew) cannot read the current partition's parasitics, because the
  names under the kept module `pair_select` hold a `/`. They have not run
  on p21e, and review R9 is not measured at the fast corner yet.
- The top has not been signed off on the new partition. Its last full run
  (t7) was on the previous partition and RTL. The top's ECO round with
  repair still stops (RSZ-0074, GRT-0703); the top's flow meets timing
  without it in t6 and t7.
- A clean `make signoff` from a fresh clone has not run on this state. The
  top's full sign-off alone takes nearly three hours, most of it in two of
  the kit's extra DRC decks.
- The stricter antenna deck (`make antenna-strict`) ran only on an
  intermediate partition without antenna repair (p17, worst ratio 959.3);
  on the top it ran on t5 only (201.1, record a1).
- The partition comes out smaller (10,475 cells) and the top larger (19,076
  cells with three lanes) than the plan's estimates. The locked limits of
  28,000 and 32,000 cells are twice the requirements' estimates.
- Three of the partition's 30 mutants and four of the top's 30 survive;
  none changes anything at the ports (records m1 and m2).
- No drop counters are built (review F1).
