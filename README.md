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
compensated unit (green) in the central column. Right, the routed top of
run 025 (402 x 268 um): the four partitions (blue), the distributor
(orange) in the west strip, the predictor (green) and formatter in the north
strip, and the two 256x64 buffers in the east strip. Both are drawn by
`scripts/layout_picture.py` (`make pictures`).

## Status

The partition `tcm_search` is signed off: `signoff run` gives SIGNOFF PASS
on its routed database and GDS (run 012), and the same result again from a
clean checkout through `make search-final`, which rebuilds an identical
netlist; its database gave SIGNOFF PASS again with the head's RTL and
bench. The top `tcm_top` has had five passes to GDS (runs 016, 018, 019,
020 and 025) and still misses timing, so **the design as a whole is not
signed off**. The top figures below are from run 025 (RTL of commit
cfa79ea, scripts of bef81c2, the head's RTL and flow) unless a row names
another run, and `runs/runs.csv` gives each run's commit.

**RTL freeze: commit cfa79ea.** From here on an RTL change needs a reason
from a report, a review finding or a failing test. The outlines at freeze
are 82.08 x 224.64 um (18,438 um2) for the partition and 401.76 x 267.84 um
(107,607 um2) for the top.

| target | limit | measured | where |
|---|---|---|---|
| cycles per block per partition | at most 1,300 | 1,217 inside a row; whole rows 1,319 at 8 blocks wide, 1,274 at 16 (review S9) | bench workload; narrow-frame runs in doc/design_review.rst |
| bench runs on RTL, both levels | all pass | top 17 of 17, partition pass | run 025 sign-off (top) |
| line and branch coverage | 90% | top 99.9% and 98.6%, partition 99.8% and 99.4% | run 025 sign-off (top), commit 87fc8c0 (partition) |
| mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20, partition pass; survivors in doc/verification.rst | commit cfa79ea |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | database of run 012 (3ef99fe), checked again with the head's RTL and bench |
| partition setup and hold, SS and FF, OCV 5% | met | setup +10.1 ps (SS), hold +0.17 ps (FF) | run 012 |
| partition DRC, routing, LVS | clean | DRC deck on 42 of 207 windows: no marker outside the 14 rules a stock block breaks; 0 router violations; LVS as signoff traces it (no ASAP7 deck) | run 012 |
| partition static IR drop | 0.8% (its share) | VDD 0.47%, VSS 0.54% (estimate: SRAM power from typical views) | run 012 |
| partition starting utilization | 56% | 55.8% at the floorplan, 72.8% routed | runs 003 and 012 |
| scan chains in the partition | 8, within 10% | 709 to 710 flops | run 003, `make search-check` |
| flops behind a clock gate | at least 80% | partition 94.15%, top 93.78% (final databases) | `make gating-check` on runs 012 and 025 |
| SLVT share | at most 25% | partition 12.7%, top 7.3% (final); **2 SLVT scan flops in the partition**, none at the top | `make vt-check-final` on runs 012 and 025, open |
| partition cells | about 24,000 (estimate) | 37,464 synthesized, 40,513 placed | run 012, estimate corrected |
| top cells | about 14,000 (estimate) | 19,369 placed and routed | run 025 |
| top setup and hold, SS and FF, routed | met | setup -260 ps at SS (80 endpoints), hold -5.5 ps at FF (func), -231 ps at SS (shift) | run 025, open |
| top logic checks | pass | gatesim, equiv, rtl, structure, crossings and LVS pass | run 025 |
| top routing and DRC | clean | 0 router violations, no global-route overflow; DRC deck on 222 of 1,107 windows: no marker outside the 16 rules a stock block breaks | run 025 |
| top outline | about 1.5:1 | 401.76 x 267.84 um, 1.50 | run 008 |
| channels between partitions | at most 10 um | 4.32 um | `make top-check` |
| scan chains at the top | 8, within 10% | 7 of 500 to 501 (core), 1 of 97 (ctrl) | run 025, open |
| flat timing across the hierarchy | met | func SS: partitions to predictor -4.7 ps, broadcast +53 ps, result path +89 ps; prediction loop 6 cycles (limit 7); FF hold -18 ps into the partitions; shift hold -269 ps | `make flat-timing` on run 025, open |
| top static IR drop | 1.7% (its share) | VDD 1.18%, VSS 1.34% (estimate) | run 025 |
| IR drop of both levels added | 2.5% per rail | VDD 1.65%, VSS 1.87% (estimate) | `make ir-sum` on runs 012 and 025 |
| ECO change count | at most 10% per level | not started | |

Closed: the partition (every sign-off check), the function at both levels,
the top's logic, crossing, LVS, DRC, grid and IR checks, the IR drop of both
levels added, and the own checks of scan shift, reset simulation,
clock-gated share and floorplan. Open, each in `signoff/pending` with its
figure:

- The top's timing (run 025, runs/008_top_reset_and_tree.rst). The reset
  stage is now copied per unit and the skid buffers' gate enables read only
  their own registers (review S10), and the tree is balanced by measured
  groups, which took the worst setup from -503 to -260 ps and the endpoints
  that miss from 794 to 80. What is left starts at the pixel ports and the
  partitions' `pix_ready` and ends at the distributor's registers, which
  the tree clocks up to 180 ps before the mean.
- Hold in shift mode (-231 ps): the scan clock reaches the predictor's and
  the formatter's registers through a second copy of the root mux 380 ps
  later than the partitions. Hold after routing has no repair stage.
- Port skew, clock slew and signal slew at the top (the scan_en net to the
  `pix_valid` registers under the partitions).
- Two SLVT scan flops in the signed-off partition: its flow bars SLVT
  plain flops but not SLVT scan flops. A fix changes the partition's
  database, so it waits for the partition's next pass.
- Frames narrower than 11 blocks take over 1,300 cycles a block counted
  over whole rows (review S9).
- `make signoff` has not yet run to its end on a clean checkout: the
  partition's routing alone takes over two hours at four threads, and
  the top's runs here were built from the head's scripts on the partition
  of run 012.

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
