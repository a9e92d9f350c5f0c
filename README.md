# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

Release 2.0, at the head, has the MASK command (opcode 0x4) and the first
group request after the solve in its RTL, and spare cells for metal-only
changes at both levels.

![The routed die, run ms9](doc/images/warbler_rru_die.png)

The routed die of release 2.0, drawn by `make die-picture` from run ms9 (top t13h, 3907.68 x 1595.16 um, routing layers only).

**Status: release 2.0 is not signed off.** Its clean `make signoff` (run
ms9, commit f14b561, brought to ace192c before the top's flow began) built
both levels to GDS, with the spine at the specification's 52%. The
partition gave SIGNOFF PASS, and SIGNOFF PASS with `--release` (runs p26,
p26r, 30 checks). The top gives SIGNOFF OPEN (run t13f, 28 checks
passing): its `mutants` row, and the spare flops of its station groups,
which break the clock slew limit (373 ps against 150) and two of them the
capacitance limit (321 fF against 300), are listed in `signoff/pending`
with their cause. Across the hierarchy the SRAM to capture skew of review
R9 misses at slow (0.235 ns against 0.2), and the partition starts at
54.09% against 54% because its die-area goal holds its width; both are
listed too. The first table below gives 2.0's figures from ms9; the second
keeps release 1.0's (clean build ms3, commit 08bac9a). Releases 1.0 and 1.1
miss the latency bound with three or more erased tracks (run el1), and 1.2
is not signed off (`mutants` 25 of 30). The run record gives the history.

## Releases

Each release is built in a clone or worktree at its commit.

| release | commit | command | runs | result |
| --- | --- | --- | --- | --- |
| 1.0 | 2075b09 or 9936b21 (ms3 at 08bac9a) | `make signoff` | ms3, ms4, ms5 | SIGNOFF PASS on both levels, latency bound missed with three or more erased tracks (el1) |
| 1.1, MASK command | d77f9d3 or 496b2b3 | `make signoff`, then `make release-1.1` | mr1, mr2 | top SIGNOFF PASS (mask2), partition 1.0's, latency bound missed as in 1.0 (el1) |
| 1.2, first group request after the solve | 496b2b3 | `make signoff`, `make release-1.1`, then `make release-1.2` | mr2 | latency bound met, not signed off (`mutants` 25 of 30, first2r, m4) |
| 2.0, both changes in the RTL, spare cells | f14b561 to ace192c | `make signoff` | ms9 (p26, p26r, t13, t13h, t13r, t13f) | partition SIGNOFF PASS (p26r); top SIGNOFF OPEN, not signed off (see below) |

## Targets and results

Release 2.0, run ms9 (commit f14b561 to ace192c):

| target | goal | measured | run |
| --- | --- | --- | --- |
| slice time, one pass | at most 600 cycles | 570 | `workload`, p26 |
| latency, group request to codeword | at most 20 cycles for every erased count | 16 (16 or 17 for 0 to 8 erased tracks) | t13h |
| close time | at most 24 cycles | 20 | `close_race`, p26 |
| coverage, mutants, partition | 90%, 85% caught | 100%, 100%, 27 of 30 | p26 |
| coverage, mutants, top | 90%, 85% caught | 99.40%, 99.09%, 25 of 30, pending | t13h, dv1 |
| starting utilization | 54% partition, 52% spine | 54.09% (die-area goal holds the width; pending), 51.96% | ms9, f1 |
| partition setup, hold | met | +0.025 ns slow, +0.056 ns fast | p26 |
| partition budgets | valid in all four placements | `outer_out_*` 4.8 ns covers P3's die pins (4.76 ns); every die-facing port in doc/budgets.rst | p26, ms9 |
| partition power, IR drop | none, 1.5% | 24.38 mW, 0.113% | p26 |
| partition placed cells, spares | about 2% spares | 21,493 with 357 spares in 17 groups | p26 |
| top setup, hold | met | +0.312 ns slow, +0.036 ns fast | t13h |
| top clock slew | at most 150 ps | 373 ps at 13 spare flop clock pins, pending | t13h |
| top capacitance | at most 300 fF | 321 and 318 fF at two spare flop outputs, pending | t13h |
| top power, IR drop | none, 1.5% | 113.27 mW, 0.130% | t13h |
| top placed cells, spares | about 2% spares | 29,746 with 609 spares in 29 groups | t13h |
| top cells synthesized, registers | none | 19,676 and 2,539 (1.2: 19,557 and 2,539) | t13h, sp1 |
| DRC, LVS, gate simulation | clean, every test from every start | clean and passing on both levels, the kit's extra DRC rules on the top too | p26, t13h, x6 |
| flat timing, both levels | met | +0.188 ns setup at slow, +0.043 ns hold at fast, both modes | ms9 |
| clock insertion, skew | at most 5.1 ns, 0.8 ns | 4.146 ns and 0.709 ns at slow | ms9 |
| SRAM to capture skew (review R9) | at most 0.2 ns | 0.235 ns at slow in `u_sram1`, pending | ms9 |
| scan flush, four-state | every chain, never unknown | 20 of 20 chains, 729 cycles none unknown | ms9 |
| stricter antenna deck | ratio at most 220 may stand | partition no marker, top worst 201.6 | ms9 |
| die | locked die-area goals | 805.44 x 1512.00 um and 3907.68 x 1595.16 um | p26, t13h |

Release 1.0, clean build ms3 (commit 08bac9a):

| target | goal | measured | run, commit |
| --- | --- | --- | --- |
| slice time, one pass | at most 600 cycles | 571 | `workload`, ms3, 08bac9a |
| latency, group request to codeword | at most 20 cycles, every slice | 1.0 and 1.1 miss it, with 17 for none or one erased track, 20 for two, 25, 34, 43 and 55 for three to six, 17 for seven or eight. 1.2 gives 16 for every count, 17 with two passes | el1 and b2 at d40516f, first2 at 13d95c1 |
| close time | at most 24 cycles | 13 (20 in 1.2) | `close_race`, ms3, 08bac9a (b2 at d40516f) |
| slice time, two passes | none | 1,091 | `two_pass`, ms3, 08bac9a |
| rate with `out_ready` high | 1 codeword per cycle | 511 cycles per one-pass slice | bench, ms3, 08bac9a |
| coverage, mutants, partition | 90% lines and branches, 85% caught | 100%, 100%, 27 of 30 | p24e, 08bac9a |
| coverage, mutants, top | 90% lines and branches, 85% caught | 99.65%, 99.64%, 26 of 30 (25 of 30 in 1.2 and on the 2.0 RTL) | t11h, 08bac9a (first2 at 13d95c1, dv1 at a129898) |
| partition setup, slow | 8.333 ns | +0.125 ns | p24e, 08bac9a |
| partition hold, fast | met | +0.051 ns, both modes | p24e, 08bac9a |
| partition slew, capacitance | within the kit's limits | no pin over | p24e, 08bac9a |
| partition equivalence, outline | proved, 805.44 x 1512.00 um | proved, 805.44 x 1512.00 um | p24e, 08bac9a |
| top setup, slow | 8.333 ns | +0.215 ns | t11h, 08bac9a |
| top hold, fast | met | +0.013 ns, both modes | t11h, 08bac9a |
| flat setup and hold, both levels | met | +0.215 ns at slow, +0.013 ns at fast, both modes | h7, 08bac9a |
| clock insertion, die pin to any flop or SRAM | at most 5.1 ns | 4.185 ns slow, 1.877 ns fast | h7, 08bac9a |
| clock insertion inside a partition | at most 3.0 ns | 2.261 to 2.286 ns slow, 1.023 to 1.044 ns fast | h7, 08bac9a |
| skew over all flops and SRAMs | at most 0.8 ns | 0.608 ns slow, 0.310 ns fast | h7, 08bac9a |
| SRAM to capture skew (review R9) | at most 0.2 ns | 0.094 to 0.179 ns slow, 0.056 to 0.075 ns fast | h7, 08bac9a |
| static IR drop | 1.5% per level | 0.14% at each level | p24e, t11h, 08bac9a |
| DRC, LVS, antennas | clean | clean, the kit's extra rules too | p24e, t11h, x2, 08bac9a |
| stricter antenna deck | ratio at most 220 may stand | no marker on either level | ms3, 08bac9a |
| gate simulation | every test from every start | every test from four starts, both levels | p24e, t11h, 08bac9a |
| scan shift, 20 chains | every chain flushes | 20 of 20, none wrong | ms3, 08bac9a |
| four-state, control outputs after reset | never unknown | 729 cycles, none unknown | ms3, 08bac9a |
| partition cells | about 14,000 | 10,539 synthesized | p24e, 08bac9a |
| top cells (`LANES` = 3) | about 16,000 | 19,076 synthesized | t11h, 08bac9a |
| utilization | 54% partition, 52% spine at the floorplan | routed 64.0% and 63.8% | ms3, 08bac9a |
| channels between partitions | at most 40 um | 39.84 um (bands 40.32 um) | ms3, 08bac9a |
| power, bench workload at typical | none | partition 23.25 mW, block 106.28 mW | p24e, t11h, 08bac9a |

## Building

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Rumur (`make model` only) and Python 3 with pytest.

    make ci                      # the landing checks, as CI runs them
    make signoff                 # every level to GDS, sign-off on each, the checks below (hours)
    make finish-head_channel     # one level's flow to GDS (finish-warbler_rru for the top)
    make hierarchy-checks        # flat timing, clock insertion and skew, SRAM skew, utilization
    make scan-shift four-state   # 20-chain scan flush, four-state simulation
    make drc-extra               # the kit's extra DRC rules on the top (hours, one core)
    make antenna-strict          # the stricter antenna deck on both levels' GDS
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make die-picture bus-routes  # the die picture, the routed layers of each crossing bus
    make model                   # Rumur check of the slice handoff (not in CI)
    python3 model/make_cases.py  # regenerate tests/cases from the model

`make ci` runs the model's tests, the lock check, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench`
on the partition. Beside them it places the partition with `signoff run
--early` on it, synthesizes the top with `--early` on its netlist, and checks
both floorplans. `make signoff` (`scripts/signoff.sh`) runs the partition's
flow, its ECO round (variant `eco1`) and views, the top's flow and its last
ECO round (variant `heco`), both sign-offs and the checks across the
hierarchy. Each ECO round works on sign-off's parasitics of the routed
level. Both commands end with `N passed, N failed`.

## Open items

- The partition starts at 54.09% against 54%, 0.02 points beyond one step
  of its outline's grid: the die-area goal holds its width at 805.44 um,
  where its synthesis asks for 806.40 um (run ms9, record f1). It is listed
  in `signoff/pending`, which the floorplan check reads.
- The top's spare flops in the edge bands and channels have no register
  near them, so the tree builder hung them on leaf nets up to 870 um long:
  clock slew 373 ps at typical against 150, and chain links of the same
  length that load two of them with 321 and 318 fF (run t13h). The planned
  fix is a station group without flops or clock gate, or its own leaf
  buffer, and a rebuild of the top (records ms8, ms9).
- The SRAM to capture skew of review R9 is 0.235 ns at `u_sram1` and
  0.202 ns at `u_sram2` at slow (ms9), against 0.2. The partition's tree
  step balances them on placement estimates (0.057 and 0.143 ns there), and
  on the routed partition the macro's clock comes about 0.2 ns earlier
  against its capture registers; nothing balances them again after routing
  (record ms9).
- `signoff/pending` also holds the top's `mutants` at 25 of 30 against
  26 on the 2.0 RTL (run dv1), with the survivors of release 1.2, where
  three attempts missed the bar (records b2 and m4). Like the partition's
  three (record m3), no survivor changes anything at the ports. While the
  row stands, the top of 2.0 cannot give SIGNOFF PASS.
- The partition's setup slack is +0.025 ns at slow (p26), on the input
  budget of `inner_cmd_ready` to the command station's clock gate, through
  a hold delay cell on that input that takes 1.09 ns at slow. Hold needs
  about 0.01 ns there at fast (record ms9); the cell sits ahead of the
  branch to the gate.
- The kit's extra DRC rules are left out of the top's full run (over 10,000
  cells) and run alone with `make drc-extra`, which took 2 h 24 min on one
  core for 2.0's top (x6, passed).
- The partition comes out smaller and the top larger than the plan's
  estimates. The locked limits of 28,000 and 32,000 cells are twice the
  specification's estimates.
- No drop counters are built (review F1).
