# Olathe-TCM

Olathe-TCM is the temporal-consistency metric engine of a cloud transcoder's
encode pipe. For every 16x16 block it finds the integer motion vector of the
current source against the previous source by full search (+/-16 x +/-8
around a median-predicted centre), and measures the energy of
(rec - MC(prev rec)) - (src - MC(prev src)) at that vector. The rate
controller reads one 64-bit result word per block. The block runs at 1.1 GHz
(SS, 0.63 V, 100 C) on ASAP7 and is built as four hardened search partitions
(`tcm_search`, five SRAMs each) under a top level (`tcm_top`, two SRAMs).

![routed partition](doc/images/tcm_search_final.png) ![routed top](doc/images/tcm_top_final.png)

Left, the routed partition of run 032 (82 x 225 um): window banks in two
columns, the current-row SRAM at the south-west corner, the writer (purple)
at the south end, the SAD lanes (orange), the aligner (red) and the
compensated unit (green) in the central column. Right, the routed top of
run 035 (402 x 268 um): the four partitions (blue), the distributor
(orange) in the west strip, the predictor (green) and formatter in the north
strip, and the two 256x64 buffers in the east strip. Both are drawn by
`scripts/layout_picture.py` (`make pictures`).

## Status

The latest builds are run 032 of the partition (partition scripts of
7953102, equal to those of the head) and run 035 of the top (top scripts
of d22aea6, built on run 032's views), each taken to GDS by the
Makefile's stages and judged by `signoff run`. **Neither level is signed
off.** The partition passes 26 checks, timing at every corner and mode
among them, and stays open on slew (one 116-load select, 13 ps over the
limit at FF) and on its record row. The top passes 25 checks and stays open
on timing, clock slew and signal slew. It now has a clock trunk of its own
(doc/specification.rst), which took setup from -206 to -76 ps, shift hold
from -243 to -49 ps and port skew within its limit. Figures below are from
those runs unless a row names another. Run 031 was the last full
`make signoff` in a clean clone, and run 012 remains the partition's last
SIGNOFF PASS. `runs/runs.csv` gives each run's commit.

**RTL freeze: commit cfa79ea.** From here on an RTL change needs a reason
from a report, a review finding or a failing test. The outlines at freeze
are 82.08 x 224.64 um (18,438 um2) for the partition and 401.76 x 267.84 um
(107,607 um2) for the top.

| target | limit | measured | where |
|---|---|---|---|
| cycles per block per partition | at most 1,300 | 1,217 inside a row; whole rows 1,319 at 8 blocks wide, 1,274 at 16 (review S9) | bench workload; narrow-frame runs in doc/design_review.rst |
| bench runs on RTL, both levels | all pass | top 17 of 17, partition 15 of 15, and the extra `held_results` run | runs 032 and 035 sign-off |
| line and branch coverage | 90% | top 99.9% and 98.9%, partition 99.8% and 99.3% | runs 032 and 035 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20, partition 30 of 30 and 19 of 20; survivors in doc/verification.rst | runs 032 and 035 sign-off |
| partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 26 checks pass; electrical (64 pins up to 13 ps over the slew limit at FF) and record open | run 032; run 012 gave SIGNOFF PASS |
| partition setup and hold, SS and FF, OCV 5% | met | setup +10.3 ps (SS), hold +1.6 ps (FF), both modes | run 032 |
| partition DRC, routing, LVS | clean | DRC deck on 42 of 207 windows: no marker outside the 14 rules a stock block breaks; 0 router violations; LVS as signoff traces it (no ASAP7 deck) | run 031 |
| partition static IR drop | 0.8% (its share) | 0.52% (estimate: SRAM power from typical views) | run 032 |
| partition starting utilization | 56% | 55.8% at the floorplan, 73.5% routed | runs 003 and 031 |
| scan chains in the partition | 8, within 10% | 709 to 710 flops, each shifted through | run 031, `make search-check`, `make scan-search` |
| flops behind a clock gate | at least 80% | partition 94.15%, top 93.78% (final databases) | `make gating-check` on runs 032 and 035 |
| SLVT share | at most 25% | partition 12.2%, top 6.6% (final); no SLVT flop or clock gate at either level | `make vt-check-final` on runs 032 and 035 |
| partition cells | about 24,000 (estimate) | 37,464 synthesized, 42,353 placed | run 031, estimate corrected |
| top cells | about 14,000 (estimate) | 20,056 placed and routed | run 035 |
| top setup and hold, SS and FF, routed | met | setup -76 ps at SS (235 endpoints, -7.48 ns in all); hold -4 ps at SS and -8 ps at FF (func), -49 ps at SS (shift) | run 035, open |
| top logic checks | pass | gatesim, equiv, rtl, structure, crossings and LVS pass | run 031 |
| top routing and DRC | clean | 0 router violations, no global-route overflow; DRC deck passes (258 rules) | run 035 |
| top outline | about 1.5:1 | 401.76 x 267.84 um, 1.50 | run 008 |
| channels between partitions | at most 10 um | 4.32 um | `make top-check` |
| scan chains at the top | 8, within 10% | 7 of 500 to 501 (core), 1 of 97 (ctrl), each shifted through | run 035, open |
| flat timing across the hierarchy | met | func SS: partitions to predictor -49.2 ps, broadcast +71.0 ps, result path +168.8 ps; prediction loop 6 cycles (limit 7); func FF hold -18.5 ps, +74.6 ps into the partitions; shift hold -62.3 ps | `make flat-timing` on run 035, open |
| top static IR drop | 1.7% (its share) | VDD 1.18%, VSS 1.34% (estimate) | run 035 |
| IR drop of both levels added | 2.5% per rail | VDD 1.64%, VSS 1.86% (estimate) | `make ir-sum` on runs 032 and 035 |
| ECO change count | at most 10% per level | not started | |

Closed: the function at both levels, the top's logic, crossing, LVS, DRC,
grid and IR checks and its port skew, the IR drop of both levels added, the
partition's timing at every corner and mode, and the own checks of scan
shift, reset simulation, clock-gated share, SLVT share and floorplan. Open,
each in `signoff/pending` with its figure:

- The partition's slew (run 032): the 116 loads of the aligner's byte-shift
  select see up to 0.333 ns at FF against 0.32 ns. A slew margin at global
  route did not see it, and a fanout limit of 32 on every net cleared it
  but cost 21 ps of setup (run 034). Its record row follows a pass.
- The top's timing (run 035, runs/010_top_trunk.rst): setup -76 ps at SS,
  from the partitions' `mv_valid` into the predictor's registers in the
  north strip. The trunk's channel risers are balanced as M5 wires and
  come out up to 115 ps early once routed. The next step is to balance the
  taps again after global route. Hold misses by 8 ps in func mode and by
  49 ps in shift mode.
- Clock slew (99 ps at TT on two predictor pins) and signal slew (0.39 ns)
  at the top.
- The top's scan chains balance within each clock root only (97 flops on
  the ctrl root).
- Frames narrower than 11 blocks take over 1,300 cycles a block counted
  over whole rows (review S9).
- The `held_results` run, which catches the partition's control mutant on
  `mv_y`, is an extra bench, since the design already has the sign-off
  tool's twelve runs. A release check does not count extra benches.

## Running

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.11 with NumPy.

    make test          # what CI runs: model, bench, coverage, mutants, flow to placement, checks
    make function      # bench, coverage and mutants at both levels
    make search-final  # partition: synthesis to GDS and one timing view per corner
    make top-final     # top: synthesis to GDS
    make signoff       # both levels to GDS, the sign-off command on each, the own checks, hand-off views
    make handoff       # GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in build/handoff
    make pictures      # layout pictures in doc/images

Each stage writes its database under `build/`, and make restarts from the
stage whose inputs changed. `build/` may be a link to a cache folder. Every
result is rebuilt from the committed files.

## Layout

| folder | contents |
|---|---|
| `doc/` | specification, interface note, integration notes, review table, verification note |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros` holds the 64x256 model |
| `model/` | Python reference model and the bench's case generator |
| `tb/` | top-level testbench |
| `tests/cases/` | generated bench cases and the check scripts' bad inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages of each level |
| `scripts/` | own checks and the picture script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, sign-off figures and the records of deciding runs |
