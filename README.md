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

**Both frozen levels are signed off.** The partition `tcm_search` is run 039
(scripts of ef79ee4), SIGNOFF PASS with 28 checks. The top `tcm_top` is run
041 (scripts of d384ce3, on run 039's views), SIGNOFF PASS with 29 checks and
its record written. Every own check passes on this hierarchy except the
top's scan-chain balance: flat timing in
both modes at SS and FF, scan shift through all 40 chains, the four-state
reset simulation, both floorplan checks, SLVT share, gated share and the IR
drop of both levels added. Run 041 is run 040 with a repair on the routed
wires, a second detailed route and a flavour touch-up (`flow/top/repair.tcl`,
`reroute.tcl`, `touchup.tcl`).

**The kit-update ECO is open.** The partition ECO (run 042, flavour swaps
only) passes every check but one: three pins at 0.328 ns against the
0.32 ns slew limit at SS. The top ECO (run 044, scripts of fb8af0b) gives
SIGNOFF FAIL: setup -16.1 ps at SS on one endpoint, clock slew 61.3 ps at
TT, a gate-level simulation with one handshake error in every run, and two
frozen items (two moved cells, four clock buffers added). Flat timing on
the ECO hierarchy misses hold by 16.5 ps.

These runs were built stage by stage in this build folder, each stage
restarted from the one whose inputs changed. No `make signoff` has yet run
in a clean clone on these scripts; run 031 was the last. The records are
runs/011_clock_layers_and_views.rst and runs/013_routed_repair_and_eco.rst,
and `runs/runs.csv` gives each run's commit.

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
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | run 039 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | run 041 |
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
| ECO change count | at most 10% per level | partition 121 flavour swaps (0.29%); top 362 of 20,673 (1.75%: 61 added, 5 resized, 240 flavour swaps, 56 rewired); no banned instance at either level | runs 042 and 044, `make eco-count` |
| ECO sign-off | SIGNOFF PASS | partition ECO: SIGNOFF OPEN, slew 0.328 ns on 3 pins; top ECO: SIGNOFF FAIL, setup -16.1 ps, clock slew 61.3 ps, gate-level simulation and two frozen items fail | runs 042 and 044 |

Closed: both frozen levels (SIGNOFF PASS), the function at both levels,
flat timing, the IR drop of both levels added, the kit update and its
check, and the own checks of scan shift, reset simulation, clock-gated
share, SLVT share and floorplan. Open, each in `signoff/pending` with its
figure:

- The partition ECO's slew: three pins 8 ps over the limit behind the scan
  flop `u_aligner.window_source[21]`, which may not go to SLVT. A buffer
  there fixes it, but the ECO's second detailed route of the partition with
  new cells ended with 277 spacing violations (run 043).
- The top ECO (run 044): setup -16.1 ps from `u_search0/mv_valid` into the
  predictor's read index, clock slew 61.3 ps on five far result registers,
  flat hold -16.5 ps into `u_pred.g_part[2].left_saved`, the failing
  gate-level simulation (cause not found), and the frozen placement and
  clock tree. A second ECO round on the rerouted wires is the next step.
- The top's scan chains balance within each clock root only (97 flops on
  the ctrl root). A lockup-latch stitch balances them but cost placement
  220 ps and is held back.
- The top carries 5,818 hold buffers, more than the aim of well under half
  of run 035's 5,218 (review findings C1 and C2).
- Frames narrower than 11 blocks take over 1,300 cycles a block counted
  over whole rows (review S9).
- The `held_results` run, which catches the partition's control mutant on
  `mv_y`, is an extra bench, since the design already has the sign-off
  tool's twelve runs. A release check does not count extra benches.

## Release 1.0

Release 1.0 is not signed off. The frozen levels pass (runs 039 and 041),
but neither ECO level does, so `signoff run --release` was not run at any
level. The latest candidate is commit fb8af0b, whose scripts built runs 041
to 044. The hand-off views of the frozen levels were built (`make
handoff-search handoff-top`); those of the ECO levels were not built for
these runs. The
items that stop the release are the open rows above and in
`signoff/pending`.

## Running

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.11 with NumPy.

    make test          # what CI runs: model, bench, coverage, mutants, flow to placement, checks
    make function      # bench, coverage and mutants at both levels
    make search-final  # partition: synthesis to GDS and one timing view per corner
    make top-final     # top: synthesis to GDS
    make signoff       # both levels to GDS, the ECO levels, the sign-off command on each, the own checks, hand-off views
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
