# Warbler-RRU

Warbler-RRU is the read-recovery and C3 erasure decoder of a helical-scan
tape formatter, in IHP SG13G2 at 120 MHz. Four head channels check the CRC of
each C2-corrected block, keep the best of up to four copies and mark erased
tracks. The spine solves the RS(32,26) erasure system once per slice and
corrects one 32-track codeword per cycle. The partition `head_channel` (four
512x32 SRAMs) is hardened once and placed four times beside the spine of the
top `warbler_rru`.

![head_channel placed, run p1](doc/images/head_channel_placed.png)

The picture is of the first placement (run p1), before the outline correction
of run p4; the placed top of run t2 is in `doc/images/warbler_rru_placed.png`.

**Status: trial netlist, placed at both levels; not signed off.** Nothing
has been through the clock tree, routing or the full sign-off yet. The
figures come from the runs named in the table, made on commit d8710db (RTL
as of 9004441); `runs/README.rst` has the run records.

| target | goal | measured | run |
| --- | --- | --- | --- |
| slice time, one pass | at most 600 cycles | 571 | bench `workload` |
| latency, group request to codeword | at most 20 cycles | 17 | bench `workload` |
| close time | at most 24 cycles | 13 | bench `close_race` |
| slice time, two passes | none | 1,091 | bench `two_pass` |
| rate with `out_ready` high | 1 codeword per cycle | 511 cycles per one-pass slice | bench, every timed run |
| partition setup at slow, placed | 8.333 ns, within 5% at placement | WNS -0.386 ns, TNS -32.5 ns | runs p4 |
| top setup at slow, placed | 8.333 ns, within 5% at placement | WNS -0.026 ns, TNS -0.05 ns | runs t3 |
| partition cells | about 14,000 | 10,478 synthesized, 16,874 placed | runs p4 |
| top cells (`LANES` = 3) | about 16,000 | 19,080 synthesized | runs t1 |
| partition utilization at floorplan | 54% | 54.1% (805.44 x 1512.00 um) | runs p4, floorplan check |
| top utilization at floorplan | 52% | 52.0%, die 3894.72 x 1595.16 um (2.44:1) | runs t3, floorplan check |
| global-route overflow, placed | none | 0 (partition, top) | runs p4, t3 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 550/552, 261/262; 26/30, 17/20 | `signoff --only coverage,mutants` |
| insertion delay, skew | 5.1 ns (3.0 ns in a partition), 0.8 ns | not measured: no clock tree yet | |
| static IR drop | 1.5% per level | not measured | |
| DRC, LVS, flat timing, hold | clean, closed | not run | |

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Rumur (`make model` only) and Python 3 with pytest.

    make ci                      # the landing checks, as CI runs them (.ci/run)
    make place-head_channel      # partition through placement
    make place-warbler_rru       # top through placement, on the partition's views
    make model                   # Rumur check of the slice handoff (not in CI)
    python3 model/make_cases.py  # regenerate tests/cases from the model

`make ci` runs the model's tests, `signoff run --only lock,design,bench,
coverage,mutants` on the top and `--only lock,design,bench` on the partition,
the partition's flow through global placement with `signoff run --early` on
it, the floorplan check, and the top's synthesis with `signoff run --early`
on its netlist. It ends with a line `N passed, N failed`.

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

- Clock trees, routing, GDS, hand-off views and the full `signoff run` of
  both levels have not been run, so no level is signed off.
- The top's 20-chain scan shift simulation waits for a scanned top netlist;
  the partition's four chains pass `scripts/scan_shift_sim.sh`.
- The macro-to-capture skew script (review R9), the insertion delay and skew
  script and flat timing are not written yet.
- The partition comes out smaller (10,478 cells) and the top larger (19,080
  cells with three lanes) than the plan's estimates.
- The latency is one cycle over the plan's table (17 against 16, within 20).
