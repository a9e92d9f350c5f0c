# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

![head_channel routed, run p13](doc/images/head_channel_6_final.png)

The routed partition of run p13: the routing corridor and the four macros on
the west, the two pin channels between the macro pairs, the band along the
north edge and the strip to the east. The routed top of run t7 (variant
`ceco`) is in `doc/images/warbler_rru_6_final.png`.

**Status: both levels routed to GDS; not signed off.** The partition's full
sign-off run p13 ends `SIGNOFF OPEN` with 26 checks passed and setup and
electrical rules open. The top's full run on t7 ends `SIGNOFF OPEN`: every
check passes, DRC and LVS included, and the only open item is `levels`, which
stays open while the partition's own run is open. Every miss stands in
`signoff/pending` with its figure. The figures come from the runs named in the table (records in
`runs/README.rst`), made on the RTL of commit 492d6f9 and the scripts as
committed here, except where the table says otherwise.

**RTL freeze.** The RTL is frozen as of commit 492d6f9 (the registered
placement strap was its last change). From here an RTL change needs a reason
from a report, a review or a failing test. The outlines that the 54% and 52%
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
| coverage, mutants (partition run) | 90% lines and branches; 85% caught | 100%, 100%; 26 of 30 (86.7%), 20 of 20 in control logic | sign-off p13 |
| coverage, mutants (top run) | 90% lines and branches; 85% caught | 99.6%, 99.6%; 26 of 30 (86.7%), 17 of 20 (85%) in control logic | sign-off t7 |
| partition setup, slow | 8.333 ns | WNS -0.194 ns, 3 endpoints (open) | sign-off p13 |
| partition hold, fast | met | +0.022 ns, both modes | sign-off p13 |
| top setup, slow | 8.333 ns | +0.259 ns (was -0.144 ns in t5) | sign-off t7 |
| top hold, fast | met | +0.007 ns (was -0.008 ns in t5) | sign-off t7 |
| top removal in shift | met | met | sign-off t7 |
| flat setup / hold across both levels | met | setup -0.194 ns at slow, 8 endpoints, the partition's own in its copies (open); hold +0.002 ns at fast, both modes | `make flat-timing`, p13 + t7 |
| clock insertion, die pin to any flop or SRAM | at most 5.1 ns | 3.982 ns | `make clock-report`, p13 + t7, slow |
| clock insertion inside a partition | at most 3.0 ns | 2.018 to 2.417 ns | `make macro-skew`, p13, slow |
| skew over all flops and SRAMs | at most 0.8 ns | 0.739 ns at slow, 0.319 ns at fast (0.852 ns in t6, before the clock ECO) | `make clock-report`, p13 + t7 |
| SRAM to capture skew (review R9) | at most 0.2 ns | 0.102 to 0.132 ns, but no shared leaf branch (open) | `make macro-skew`, p13 |
| static IR drop | 1.5% per level | 0.11% partition (ideal supplies on its pins); top passed | sign-off p13, t7 |
| DRC, LVS, antennas | clean | both levels clean (top: 862 rules, 0 violations) | sign-off p13, t7 |
| gate simulation | every test from every start | partition 24 of 24, top 24 of 24 | sign-off p13-bench, t7 |
| scan shift, 20 chains | every chain flushes | 16 chains of 944 or 945 flops and 4 of 609, all pass | `make scan-shift`, p13 + t7 |
| four-state, control outputs after reset | never unknown | 729 cycles, none unknown | `make four-state` |
| partition cells | about 14,000 | 10,475 synthesized | sign-off p13 |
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
    make eco-head_channel        # ECO round on the routed partition (eco1; ECO_FROM=eco1 ECO_TO=eco2 the final one)
    make partition-views         # LEF and Liberty (slow, typ, fast) of the final partition
    make finish-warbler_rru      # top to GDS on those views (variant base)
    make clock-eco-warbler_rru   # clock ECO on the routed top (variant ceco, the final one)
    make handoff                 # GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff
    make hierarchy-checks        # flat timing, clock insertion and skew, SRAM to capture skew, utilization
    make scan-shift four-state   # 20-chain scan flush, four-state simulation
    make model                   # Rumur check of the slice handoff (not in CI)
    python3 model/make_cases.py  # regenerate tests/cases from the model

`make ci` runs the model's tests, `signoff run --only lock,design,bench,
coverage,mutants` on the top and `--only lock,design,bench` on the partition,
the partition's flow through global placement with `signoff run --early` on
it, the floorplan check, and the top's synthesis with `signoff run --early`
on its netlist. It ends with a line `N passed, N failed`. `make signoff`
(`scripts/signoff.sh`) runs each step in turn and ends the same way. The
partition's ECO rounds and the top's clock ECO read the parasitics of a
sign-off timing run on the routed database, which that script makes first.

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

- Partition setup misses by 0.194 ns on 3 endpoints after two ECO rounds
  (p13), and flat timing shows the same miss in each copy. The paths run
  about 800 um between the band and the channels: from the merge control's
  commit register to a data register beside the macros, and from the
  capture-select registers to the column port. 57 pins break the slew limit
  and 16 the capacitance limit on such nets. Repair in the ECO round has no
  parasitics for the nets it makes, so each round leaves some of them
  under-driven. The partition's flow still estimates wire capacitance as
  nominal at every corner, where sign-off extracts 12% more at slow (the
  top's flow now models it, record c1).
- The top's ECO round with repair still cannot run (RSZ-0074 from the
  stored routes, GRT-0703 after a fresh global route); the clock ECO, which
  repairs nothing, completes.
- The stricter antenna deck of 'signoff help closing' flags one net inside
  `u_channel2` at a ratio of 201.1 against 200 (up to 220 may stand with
  that deck); it ran on t5's GDS only (record a1).
- Review R9 asks for each SRAM and its capture registers on one leaf branch.
  The tree builder puts the SRAMs on a tree of their own, so they share only
  the root with their capture registers. The skew between them is within the
  0.2 ns budget (see the table).
- The partition comes out smaller (10,475 cells) and the top larger (19,080
  cells with three lanes) than the plan's estimates. The locked limits of
  28,000 and 32,000 cells are twice the requirements' estimates.
- The latency is one cycle over the plan's table (17 against 16, within 20).
- Four of the partition's 30 mutants survive. Each was studied and found to
  change nothing that the interface specification constrains at the top's
  ports (record m1 in `runs/README.rst`).
