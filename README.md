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

Left, the routed partition of run 039 (82 x 225 um): window banks in two
columns, the current-row SRAM at the south-west corner, the writer (purple)
at the south end, the SAD lanes (orange), the aligner (red) and the
compensated unit (green) in the central column. Right, the routed top of
run 041 (402 x 268 um): the four partitions (blue), the distributor
(orange) in the west strip, the predictor (green) and formatter in the north
strip, and the two 256x64 buffers in the east strip. Both are drawn by
`scripts/layout_picture.py` (`make pictures`).

## Status

**Both frozen levels are signed off, and one `make signoff` in a clean
clone rebuilt and signed them off again.** The partition `tcm_search` is
run 039 (scripts of ef79ee4), SIGNOFF PASS with 28 checks. The top
`tcm_top` is run 041 (scripts of d384ce3, on run 039's views), SIGNOFF
PASS with 29 checks and its record written. Run 045 is `make signoff` in a
clean clone at commit 053c6c1, with an empty build folder and an empty
home (4 h 59 min). It gave SIGNOFF PASS for `tcm_search` (29 checks) and
`tcm_top` (30 checks), each with its record check comparing the committed
figures, and every own check of the frozen hierarchy passed on it with the
figures of runs 039 and 041. Its ECO levels, on that commit's scripts, were
those of runs 042 and 044, so its last step, flat timing on that ECO
hierarchy, failed as on run 044. Run 051, a second clean clone (of
0ef5e65, 4 h 15 min), gave the same two passes with their records
compared and every frozen own check passing. Its ECO levels were those of
runs 046 and 050, from before the router change below, and its top ECO
sign-off was killed by the out-of-memory handler while other runs shared
the machine. Every own check passes on runs 039 and 041
except the top's scan-chain balance: flat timing in both modes at SS and
FF, scan shift through all 40 chains, the four-state reset simulation,
both floorplan checks, SLVT share, gated share and the IR drop of both
levels added.

**Both ECO levels are signed off in runs built stage by stage, and no
clean `make signoff` has yet run on their scripts.** The partition ECO
(run 053, scripts of 854805c) adds nine slew buffers and two hold buffers
beside 128 flavour swaps (181 cells changed, 0.43%) and is SIGNOFF PASS
with 29 checks and its record written: setup +0.29 ps at SS, hold +9.7 ps
at FF, slew 0.319 ns. Its earlier runs with buffers had failed in the
detailed route, because the router read the frozen clock wires beside the
rails as spacing violations of the clock rule and routed the whole
partition again. The ECO's router now leaves the kept wires alone
(runs/015_eco_reroute_and_pass.rst). The top ECO (run 054, same scripts,
on run 053's views, 217 cells changed, 1.05%) is SIGNOFF PASS with 30
checks and its record written: setup +0.45 ps at SS, hold +5.1 ps at FF,
clock slew 55.0 ps at TT, DRC, LVS and routing clean, gate-level
simulation passing, frozen items within `except`, and its levels check
reading the partition ECO's PASS. The own checks pass on the ECO hierarchy
of runs 053 and 054: flat timing in both modes at SS and FF, scan shift
through all 40 chains, SLVT share, gated share, change count and IR sum.
Both ECO levels' hand-off views were built from these runs.

Runs 052 to 054 were built from snapshots, each with the frozen databases
of runs 039 and 041, and `runs/runs.csv` gives each run's commit.

**RTL freeze: commit cfa79ea.** From here on an RTL change needs a reason
from a report, a review finding or a failing test. The outlines, fixed at
freeze, are 82.08 x 224.64 um (18,438 um2) for the partition and
401.76 x 267.84 um (107,607 um2) for the top.

| target | limit | measured | where |
|---|---|---|---|
| cycles per block per partition | at most 1,300 | 1,217 inside a row; whole rows 1,319 at 8 blocks wide, 1,274 at 16 (review S9) | bench workload; narrow-frame runs in doc/design_review.rst |
| bench runs on RTL, both levels | all pass | top 17 of 17, partition 15 of 15, and the extra `held_results` run | runs 041 and 039 sign-off |
| line and branch coverage | 90% | top 99.9% and 98.9%, partition 99.8% and 99.3% | runs 041 and 039 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20, partition 30 of 30 and 19 of 20; survivors in doc/verification.rst | runs 041 and 039 sign-off |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; 29 with its record compared in each clean clone | runs 039, 045 and 051 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; 30 with its record compared in each clean clone | runs 041, 045 and 051 |
| partition setup and hold, SS and FF, OCV 5% | met | setup +10.4 ps (SS), hold +2.0 ps (FF), both modes | run 039 |
| top setup and hold, SS and FF, OCV 5% | met | setup +3.3 ps (SS), hold +7.0 ps (FF, func), +4.7 ps (FF, shift) | run 041 |
| slew | 0.32 ns | partition 0.318 ns at SS; top 0.288 ns at SS | runs 039 and 041 |
| clock slew | 60 ps at TT | partition 47 ps, top 56.4 ps | runs 039 and 041 |
| DRC, routing, LVS | clean | deck (258 rules) and router clean, LVS as signoff traces it, at both levels | runs 039 and 041 |
| static IR drop, each level's share | 0.8% and 1.7% | partition VDD 0.45%, VSS 0.52%; top VDD 1.18%, VSS 1.34% (estimates: SRAM power from typical views) | runs 039 and 041 |
| IR drop of both levels added | 2.5% per rail | VDD 1.63%, VSS 1.86% (estimate) | `make ir-sum` on runs 039 and 041 |
| flat timing across the hierarchy | met | func SS +10.8 ps (into the predictor +32.0 ps, broadcast +34.5 ps, result path +88.2 ps); func FF hold +1.9 ps; shift hold +13.8 ps (SS) and +1.9 ps (FF); prediction loop 6 cycles (limit 7) | `make flat-timing` on runs 039 and 041 |
| partition starting utilization | 56% | 55.8% at the floorplan, 56.4% placed | run 039, `make search-check` |
| scan chains | 8 a level, within 10% | partition 709 to 710 flops; top 7 of 500 to 501 (core) and 1 of 97 (ctrl); each shifted through | `make scan-search scan-top`; top balance open |
| flops behind a clock gate | at least 80% | partition 94.15%, top 93.78% | `make gating-check` on runs 039 and 041 |
| SLVT share | at most 25% | partition 12.1%, top 6.4%; no SLVT flop or clock gate | `make vt-check-final` on runs 039 and 041 |
| partition cells | about 24,000 (estimate) | 37,464 synthesized, 42,321 placed | run 039, estimate corrected |
| top outline | about 1.5:1 | 401.76 x 267.84 um, 1.50 | fixed at freeze |
| channels between partitions | at most 10 um | 4.32 um | `make top-check` |
| kit update | bans and +12% wire capacitance, checked | 33 SLVT sequential cells and 3 multi-bit SLVT flops a corner, FAx1, XOR2xp5 and XNOR2xp5 removed; M2 to M5 capacitance x1.12 in layer RC and rules | `make kit-check` (in CI) |
| ECO change count | at most 10% per level | partition 181 of 42,321 (0.43%: 28 added, 128 flavour swaps, 25 rewired); top 217 of 20,673 (1.05%: 67 added, 1 resized, 70 flavour swaps, 79 rewired); none moved or removed, no banned instance at either level | runs 053 and 054, `make eco-count` |
| ECO sign-off | SIGNOFF PASS | **partition ECO SIGNOFF PASS**, 29 checks (setup +0.29 ps, hold +9.7 ps, slew 0.319 ns); **top ECO SIGNOFF PASS**, 30 checks (setup +0.45 ps, hold +5.1 ps, clock slew 55.0 ps, frozen items within `except`); not yet from one clean `make signoff` | runs 053 and 054 |
| own checks on the ECO hierarchy | all pass | flat timing (func SS +0.5 ps, FF hold +7.0 ps, loop 6 cycles), 40 chains shifted, SLVT, gated share 94.15% and 93.78%, IR sum VDD 1.66% and VSS 1.88% (estimate) | runs 053 and 054 |

Closed: both frozen levels (SIGNOFF PASS, and again from one `make signoff`
in a clean clone), both ECO levels (SIGNOFF PASS in runs 053 and 054), the
function at both levels, flat timing on both hierarchies, the IR drop of
both levels added, the kit update and its check, the ECO's change count,
and the own checks of scan shift, reset simulation, clock-gated share, SLVT
share and floorplan on both hierarchies. Open:

- One `make signoff` in a clean clone on the ECO scripts of 854805c, which
  must give SIGNOFF PASS at all four levels before the release.
- The top's scan chains balance within each clock root only (97 flops on
  the ctrl root). A lockup-latch stitch balances them but cost placement
  220 ps and is held back. It stands in `signoff/pending`.
- The top carries 5,818 hold buffers, more than the aim of well under half
  of run 035's 5,218 (review findings C1 and C2).
- Frames narrower than 11 blocks take over 1,300 cycles a block counted
  over whole rows (review S9).
- The `held_results` run, which catches the partition's control mutant on
  `mv_y`, is an extra bench, since the design already has the sign-off
  tool's twelve runs. A release check does not count extra benches.

## Release 1.0

Release 1.0 is not signed off. Every level has passed sign-off: the frozen
levels in runs 039 and 041 and from clean clones (runs 045 and 051), the ECO levels
in runs 053 and 054, built from snapshots. The release needs the four
levels to pass in one `make signoff` in a clean clone of one commit, and
then `signoff run --release` at each level. Neither has run on the ECO
scripts of 854805c, so `signoff run --release` was not run. The candidate
is the commit of this README. The hand-off views of the frozen levels
build in `make signoff` (runs 045 and 051), and those of the ECO levels
were built from runs 053 and 054.

## Running

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.11 with NumPy.

    make test          # what CI runs: model, bench, coverage, mutants, flow to placement, checks
    make function      # bench, coverage and mutants at both levels
    make search-final  # partition: synthesis to GDS and one timing view per corner
    make top-final     # top: synthesis to GDS
    make signoff       # all four levels, the sign-off command on each, the own checks and hand-off views, in branches logged in build/signoff_logs
    make kit kit-check # the updated kit under build/kit and its check
    make search-eco top-eco  # the ECO of each level on the frozen databases and the updated kit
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
| `eco/` | kit-update script and its check, the ECO stages of both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, sign-off figures and the records of deciding runs |
