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

Left, the routed partition of run 012 (82 x 225 um): window banks in two
columns, the current-row SRAM at the south-west corner, the writer (purple)
at the south end, the SAD lanes (orange), the aligner (red) and the
compensated unit (green) in the central column. Right, the first routed top
of run 016 (402 x 268 um): the four partitions (blue), the distributor
(orange) in the west strip, the predictor (green) and formatter in the north
strip, and the two 256x64 buffers in the east strip. Both are drawn by
`scripts/layout_picture.py` (`make pictures`).

## Status

The partition `tcm_search` is signed off: `signoff run` gives SIGNOFF PASS
on its routed database and GDS (run 012), and the same result again from a
clean checkout through `make search-final`, which rebuilds an identical
netlist. The top `tcm_top` has had two passes to GDS (runs 016 and 018) and is far
from closed, so **the design as a whole is not signed off**. Each figure
names its run, and `runs/runs.csv` gives the run's commit.

| target | limit | measured | where |
|---|---|---|---|
| cycles per block per partition | at most 1,300 | 1,217 | bench workload run |
| bench runs on RTL, both levels | all pass | 12 of 12 | `make function`, commit 87fc8c0 |
| line and branch coverage | 90% | top 99.9% and 98.6%, partition 99.8% and 99.4% | `make function`, commit 87fc8c0 |
| mutants caught | 26 of 30 and 14 of 20 | pass at both levels, survivors in doc/verification.rst | `make function`, commit 87fc8c0 |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | run 012, commit 24f9974 (database from 3ef99fe) |
| partition setup and hold, SS and FF, OCV 5% | met | setup +10.1 ps (SS), hold +0.17 ps (FF) | run 012 |
| partition DRC, routing, LVS | clean | DRC deck on 42 of 207 windows: no marker outside the 14 rules a stock block breaks; 0 router violations; LVS as signoff traces it (no ASAP7 deck) | run 012 |
| partition static IR drop | 0.8% (its share) | VDD 0.47%, VSS 0.54% (estimate: SRAM power from typical views) | run 012 |
| partition starting utilization | 56% | 55.8% at the floorplan, 72.8% routed | runs 003 and 012 |
| scan chains in the partition | 8, within 10% | 709 to 710 flops | run 003, `make search-check` |
| flops behind a clock gate | at least 80% | partition 94.15% (final), top 94.50% (placed) | `make gating-check` |
| SLVT share | at most 25% | partition 13.0%, top 13.4%, at placement, no SLVT flop | runs 003 and 014, `make vt-check` |
| partition cells | about 24,000 (estimate) | 37,464 synthesized, 40,513 placed | run 012, estimate corrected |
| top cells | about 14,000 (estimate) | 11,367 synthesized | run 007 |
| top placed setup WNS, SS | no worse than -45 ps at this stage | -21.29 ps | run 014 |
| top setup and hold, SS and FF, routed | met | setup -777 ps at SS, hold -13.2 ps at FF (func), -316 ps at SS (shift) | run 018, open |
| top routing | clean | 0 router violations, no global-route overflow; DRC not run | run 018 |
| top outline | about 1.5:1 | 401.76 x 267.84 um, 1.50 | run 008 |
| channels between partitions | at most 10 um | 4.32 um | run 008, `make top-check` |
| scan chains at the top | 8, within 10% | 7 of 458 to 459 (core), 1 of 97 (ctrl) | run 008, open |
| flat timing across the hierarchy | met | not run on final databases | open |
| top static IR drop | 1.7% (its share) | VDD 5.45%, VSS 70.1% (VSS rail under the partitions without vias) | run 018, open |
| IR drop of both levels added | 2.5% per rail | fails with the top's figures | `make ir-sum`, open |
| ECO change count | at most 10% per level | not started | |

Closed: the partition (every sign-off check), the function at both levels,
and the own checks of scan shift, reset simulation, clock-gated share,
floorplan and SLVT share. Open, each in `signoff/pending` with its figure:

- The top's timing. Its routed passes (runs 016 and 018) miss setup by
  about 780 to 805 ps at SS, worst on a partition's ready through the broadcast grant into the
  distributor's gate enables. Moving the ready to per-bit load selects
  (run 017) cost 4,300 cells and an SLVT share of 32%, and was taken back.
  The broadcast needs rebuilding, and the top's clock trees need their delay
  ahead of the clock gates.
- The top's power grid: VSS drops 70% because the rail of the row under
  each partition has no vias (run 018).
- The top's logic checks have not run on run 018 (on a renamed copy of run
  016, gate-level simulation, equivalence and the RTL check pass), and its
  DRC has not run.
- The core reset synchronizer's first stage feeds the port gating (review
  finding S6, from the sign-off crossing check). The fix moves the ports'
  closing one edge later, in the interface note, the bench and the RTL.
- Flat timing of the whole hierarchy and the two levels' IR drop added, both
  waiting for a final top database.

RTL freeze has not been declared, since the broadcast path and S6 call for
RTL changes, so the outline is not yet part of the limits. The outlines are
82.08 x 224.64 um (18,438 um2) for the partition and 401.76 x 267.84 um
(107,607 um2) for the top.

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
