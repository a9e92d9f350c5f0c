# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

![head_channel routed, run p10](doc/images/head_channel_6_final.png)

The routed partition of run p10: the routing corridor and the four macros on
the west, the two pin channels between the macro pairs, the band along the
north edge and the strip to the east. The routed top of run t4 is in
`doc/images/warbler_rru_6_final.png`.

**Status: first full pass, routed to GDS at both levels; not signed off.**
`make signoff` ran once in parts, and every miss stands in `signoff/pending`
with its figure. The figures come from the runs named in the table (records in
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
| coverage, mutants (partition run) | 90% lines and branches; 85% caught | 98.1%, 95.8%; 23 of 30 (open) | sign-off p10 |
| coverage, mutants (top run) | 90% lines and branches; 85% caught | 99.6%, 99.6%; 86.7% (85.0% of control mutants) | CI on a clean clone of 821c9f6 |
| partition setup, slow | 8.333 ns | WNS -0.776 ns, 59 endpoints (open) | sign-off p10 |
| partition hold, fast | met | met in both modes | sign-off p10 |
| top setup, slow | 8.333 ns | WNS -0.577 ns, 244 endpoints (open) | sign-off t4 |
| top hold, fast | met | -0.054 ns, 11 endpoints (open) | sign-off t4 |
| flat setup / hold across both levels | met | setup -0.740 ns at slow, hold -0.054 ns at fast in func and -0.378 ns at slow in shift (open) | `make flat-timing`, p10 + t4 |
| clock insertion, die pin to any flop or SRAM | at most 5.1 ns | 4.045 ns | `make clock-report`, slow |
| clock insertion inside a partition | at most 3.0 ns | 1.989 to 2.376 ns | `make macro-skew`, p10, slow |
| skew over all flops and SRAMs | at most 0.8 ns | 0.807 ns at slow (open), 0.344 ns at fast | `make clock-report`, slow |
| SRAM to capture skew (review R9) | at most 0.2 ns | 0.097 to 0.140 ns, but no shared leaf branch (open) | `make macro-skew`, p10 |
| static IR drop | 1.5% per level | 0.13% partition (ideal supplies on its pins); top not measured (its run had not reached the IR check) | sign-off p10, t4 |
| DRC, LVS | clean | partition: 123 DRC, one LVS short (open); top not measured (its DRC had run 45 minutes without a result) | sign-off p10, t4 |
| scan shift, 20 chains | every chain flushes | 16 x 944 and 4 x 609 flops, all pass | `make scan-shift`, p10 + t4 |
| four-state, control outputs after reset | never unknown | 729 cycles, none unknown | `make four-state` |
| partition cells | about 14,000 | 10,478 synthesized | run p5 |
| top cells (`LANES` = 3) | about 16,000 | 19,080 synthesized | run t1 |
| utilization | 54% partition, 52% spine at the floorplan | 54.1%, 52.0% (routed: 63.3%, 62.3%) | floorplan check, `make utilization` |
| channels between partitions and bands | at most 40 um | 39.84 um channels, 40.32 um bands | `make utilization`, t4 |

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Rumur (`make model` only) and Python 3 with pytest.

    make ci                      # the landing checks, as CI runs them (.ci/run)
    make signoff                 # every level to GDS, sign-off on each, the checks below (hours)
    make finish-head_channel     # partition to GDS (variant base)
    make eco-head_channel        # ECO round on the routed partition (variant eco, the final one)
    make partition-views         # LEF and Liberty (slow, typ, fast) of the final partition
    make finish-warbler_rru      # top to GDS on those views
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
partition's ECO round reads the parasitics of a sign-off timing run on the
routed database, which that script makes first.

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

- Partition setup misses by 0.776 ns on the paths from the capture registers
  to the column port, and 58 pins break the slew limit (p10). The partition's
  ECO round sized up six fixed channel registers in place, which overlap
  their neighbours and short VSS in LVS. `flow/common/eco.tcl` now leaves
  fixed cells alone, but that fix has not run.
- The top misses setup by 0.577 ns in the solver and hold by 54 ps, and in
  shift the reset release misses removal by 0.18 ns (t4). Its ECO round
  stopped on RSZ-0074 and has not completed. The delay cell for the removal
  miss is scripted in `flow/warbler_rru/eco_edits.tcl` and has not run.
- The top was placed and its tree built on views of the partition's global
  route (p9), not of the final partition. Its sign-off reads the final views.
- The top's full sign-off run had not finished its DRC, LVS, IR drop, gate
  simulation and mutant checks when this work landed, so those stand
  unmeasured for the top. Its other checks are in `runs/README.rst` (t4).
- Review R9 asks for each SRAM and its capture registers on one leaf branch.
  The tree builder puts the SRAMs on a tree of their own, so they share only
  the root with their capture registers. The skew between them is within the
  0.2 ns budget (see the table).
- The equivalence, crossing and RTL checks of the full runs failed on scan
  that the synthesized netlist lacks and on the top's reset synchronizer. The
  configurations now list the scan as inserted and the reset crossing, and
  reruns of those checks alone (`--only equiv`, `rtl`, `crossings`) pass at
  both levels on the same databases.
- Partition DRC: 106 NW.b1 violations along the macros' east edge, where
  the 1.92 um halo leaves too little p-well between the macros' n-well and
  the cells, and 17 at the overlapping registers.
- The partition's own mutant run catches 23 of 30 (76.7%, against 85%);
  its survivors need better tests (`signoff/pending`).
- The partition comes out smaller (10,478 cells) and the top larger (19,080
  cells with three lanes) than the plan's estimates. The locked limits of
  28,000 and 32,000 cells are twice the requirements' estimates.
- The latency is one cycle over the plan's table (17 against 16, within 20).
- The clock-gate fanout split that the top's tree hook makes is not in the
  partition's, and one partition clock buffer drives 16 loads.
