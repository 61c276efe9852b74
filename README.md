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
run 083 (402 x 268 um): the four partitions (blue), the distributor
(orange) in the west strip, the predictor (green) and formatter in the north
strip, and the two 256x64 buffers in the east strip. Both are drawn by
`scripts/layout_picture.py` (`make pictures`).

## Status

**Release 1.0 (commit cfda62c, tag `release-1.0`) is the last release
signed off by one `make signoff` in a clean clone (run 057).** Its pixel
distributor can hang after a core reset that meets the partitions a frame
apart, and after a dropped frame sent with fewer block rows than its
captured height.

Main mends the pixel distributor's frame rules (record 019). After a core
reset every partition holds its first start-of-frame beat, and all start
at a common frame once partition 0 and the partitions below an enabled
next frame's height hold one. Frames are captured strictly in order, and
only the copy of an enabled frame holds a frame start back, so a dropped
frame's copy waits for no partition (interface note, section "Pixel
input", paragraphs "Frame start and configuration" and
"Resynchronization after a core reset"). The top was laid out again with
release 1.0's flow (run 080); its routed repair now keeps the port
registers within the port skew at every corner, upsizes clock gates whose
registers' slew is over the limit, repeats the synchronizer's long path to
`pix_in_ready` and a clock riser over 300 ps, and buffers gate enables
again after the hold repair (record 020). The partition, its ECO and the
kit update are unchanged.

Main's figures come from runs 083 to 086 (record 020) on commit 8136ec4's
flow, from record 019 for the function, and from run 087 (record 021,
commit 2661f0a) for the bench at `CANDIDATES` = 10. Run 086 is one `make signoff`
of main on this build (commit 32ffb8a, the layouts of runs 074, 083 and
084), with the record compared at every level:

| item | result | run |
|---|---|---|
| bench, twelve runs and five extra runs | all pass, cycles per block 1,217 | sign-off of run 083 |
| distributor runs on the previous RTL | `resync_lead`, `resync_lag` and `dropped_short` fail, `short_frames` passes | record 019 |
| seeds 20 to 59 of twelve tests | 480 of 480 pass | record 019 |
| bench at `CANDIDATES` = 10 (own check, `make bench-candidates`) | twelve runs pass, cycles per block 1,024; the copy with the column-pass dx step reversed fails 10 of 12 | run 087 (record 021) |
| line and branch coverage, top | 99.9% and 98.9% | sign-off of run 083 |
| mutants, top | 29 of 30 and 17 of 20 (limits 26 and 14) | sign-off of run 083 |
| partition and partition ECO | **SIGNOFF PASS**, 29 and 30 checks, record compared | runs 085 and 086 (layouts of run 074) |
| top | **SIGNOFF PASS**, 30 checks with the record compared (run 086; 29 while recording in run 083): setup +2.27 ps (SS), hold +1.50 ps (FF, shift) and +5.17 ps (FF, func), port skew 28.6 ps (limit 45.45), clock slew 53.8 ps at TT (limit 60), slew 0.283 ns, IR drop VDD 1.18% and VSS 1.34% (estimates), cell area 3,097.5 um2 | runs 083 and 086 |
| top ECO | **SIGNOFF PASS**, 31 checks with the record compared (run 086; 30 while recording in run 084): no clock cell changed, setup +18.7 ps (SS), hold +5.7 ps (FF, shift), port skew 34.2 ps, clock slew 56.9 ps, slew 0.319 ns, 76 cells changed | runs 084 and 086 |
| own checks, frozen hierarchy | all pass: reset simulation, scan shift of 16 chains, both floorplans, SLVT share 12.1% and 6.1%, gated share 94.15% and 93.68%, flat timing (func SS +2.3 ps, into the predictor +25.4 ps, FF hold +1.9 ps, loop 6 cycles), IR sum VDD 1.63% and VSS 1.86% (estimate) | run 086 |
| own checks, ECO hierarchy | all pass: scan shift of the ECO netlists, SLVT share 12.4% and 6.3%, gated share, flat timing (func SS +0.7 ps, FF hold +9.6 ps, loop 6 cycles), IR sum VDD 1.66% and VSS 1.88% (estimate), change count 181 of 42,321 and 100 of 20,488 cells (0.43% and 0.49%), no banned instance | run 086 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of all four levels | run 086 |
| CI (`.ci/run` in a clean clone, empty home) | pass in 22 min 46 s and 23 min 24 s; with `make bench-candidates` (about 2 min 20 s of it), 39 min 35 s | commits 3fa3ea4 and e3ad7f1 (record 020), ef0d61b (record 021) |

The ECO of run 084 changes no clock cell, so the sign-off configuration
of the top ECO no longer lists release 1.0's clock changes under
`[frozen]`. That list, and the ECO step that made those changes (far
clock sinks of `u_fmt`), run at commit cfda62c. That step and the riser
repeater of run 081 stay in `eco/repair.tcl` and act only where a clock
net misses its limit. The hold-recovery flow of record 018 (runs 065 to 073) did not
reach a clean routed top and is not on main; its scripts, with
`make hold-classes`, run at commit d407e66.

Open: the top's scan-chain balance (pending, three attempts); the early
clock of row buffer `u_mfrow1` (review finding C1); frames narrower than
11 blocks take over 1,300 cycles a block counted over whole rows (review
S9); the release runs (`signoff run --release`) of main; the bench at
`CANDIDATES` = 9, which no check runs. The `held_results`
run and the four distributor runs are extra benches, since the design
already has the sign-off tool's twelve runs, and a release check does not
count extra benches.

The check counts in this file include the lock check, which compares the
project's locked files with the lock beside the clone. Without the lock
beside it the check is not applicable, which takes one from each count.

**RTL freeze: commit cfa79ea.** From here on an RTL change needs a reason
from a report, a review finding or a failing test. The distributor's
change in 0ba795a and 4ad2bfe answers the failing bench runs of record
019. The outlines, fixed at freeze, are 82.08 x 224.64 um (18,438 um2) for
the partition and 401.76 x 267.84 um (107,607 um2) for the top.

## Release 1.0

The table gives release 1.0's figures (commit cfda62c).

| target | limit | measured | where |
|---|---|---|---|
| cycles per block per partition | at most 1,300 | 1,217 inside a row; whole rows 1,319 at 8 blocks wide, 1,274 at 16 (review S9) | bench workload; narrow-frame runs in doc/design_review.rst |
| bench runs on RTL, both levels | all pass | top 17 of 17, partition 15 of 15, and the extra `held_results` run | runs 041 and 039 sign-off |
| line and branch coverage | 90% | top 99.9% and 98.9%, partition 99.8% and 99.3% | runs 041 and 039 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20, partition 30 of 30 and 19 of 20; survivors in doc/verification.rst | runs 041 and 039 sign-off |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; 29 with its record compared in each clean clone and in the release run | runs 039, 045, 051 and 057 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; 30 with its record compared in each clean clone | runs 041, 045, 051 and 057 |
| partition setup and hold, SS and FF, OCV 5% | met | setup +10.4 ps (SS), hold +2.0 ps (FF), both modes | run 039 |
| top setup and hold, SS and FF, OCV 5% | met | setup +3.3 ps (SS), hold +7.0 ps (FF, func), +4.7 ps (FF, shift) | run 041 |
| slew | 0.32 ns | partition 0.318 ns at SS; top 0.288 ns at SS | runs 039 and 041 |
| clock slew | 60 ps at TT | partition 47 ps, top 56.4 ps | runs 039 and 041 |
| DRC, routing, LVS | clean | deck (258 rules) and router clean, LVS as signoff traces it, at both levels | runs 039 and 041 |
| static IR drop, each level's share | 0.8% and 1.7% | partition VDD 0.45%, VSS 0.52%; top VDD 1.18%, VSS 1.34% (estimates: SRAM power from typical views) | runs 039 and 041 |
| IR drop of both levels added | 2.5% per rail | VDD 1.63%, VSS 1.86% (estimate) | `make ir-sum` on runs 039 and 041 |
| flat timing across the hierarchy | met | func SS +10.8 ps (into the predictor +32.0 ps, broadcast +34.5 ps, result path +88.2 ps); func FF hold +1.9 ps; shift hold +13.8 ps (SS) and +1.9 ps (FF); prediction loop 6 cycles (limit 7) | `make flat-timing` on runs 039 and 041 |
| partition starting utilization | 56% | 55.8% at the floorplan, 56.4% placed | run 039, `make search-check` |
| scan chains | 8 a level, within 10% | partition 709 to 710 flops; top 7 of 500 to 501 (core) and 1 of 97 (ctrl); each shifted through | `make scan-search scan-top`; top balance open after three attempts (runs 055 to 064 reach 449 to 450, record 017) |
| flops behind a clock gate | at least 80% | partition 94.15%, top 93.78% | `make gating-check` on runs 039 and 041 |
| SLVT share | at most 25% | partition 12.1%, top 6.4%; no SLVT flop or clock gate | `make vt-check-final` on runs 039 and 041 |
| partition cells | about 24,000 (estimate) | 37,464 synthesized, 42,321 placed | run 039, estimate corrected |
| top outline | about 1.5:1 | 401.76 x 267.84 um, 1.50 | fixed at freeze |
| channels between partitions | at most 10 um | 4.32 um | `make top-check` |
| kit update | bans and +12% wire capacitance, checked | 33 SLVT sequential cells and 3 multi-bit SLVT flops a corner, FAx1, XOR2xp5 and XNOR2xp5 removed; M2 to M5 capacitance x1.12 in layer RC and rules | `make kit-check` (in CI) |
| ECO change count | at most 10% per level | partition 181 of 42,321 (0.43%: 28 added, 128 flavour swaps, 25 rewired); top 217 of 20,673 (1.05%: 67 added, 1 resized, 70 flavour swaps, 79 rewired); none moved or removed, no banned instance at either level | runs 053, 054 and 057, `make eco-count` |
| ECO sign-off | SIGNOFF PASS | **partition ECO SIGNOFF PASS**, 29 checks; 30 with its record compared (setup +0.29 ps, hold +9.7 ps, slew 0.319 ns); **top ECO SIGNOFF PASS**, 30 checks; 31 with its record compared (setup +0.45 ps, hold +5.1 ps, clock slew 55.0 ps, frozen items within `except`) | runs 053 and 054; again in run 057 |
| own checks on the ECO hierarchy | all pass | flat timing (func SS +0.5 ps, FF hold +7.0 ps, loop 6 cycles), 40 chains shifted, SLVT, gated share 94.15% and 93.78%, IR sum VDD 1.66% and VSS 1.88% (estimate) | runs 053 and 054; again in run 057 |


Run 057 is `make signoff` on commit cfda62c in a clean clone,
with an empty build folder and an empty home (5 h 2 min; it shared the
machine with two trial runs of the top and with the release runs). It
rebuilt the partition `tcm_search`, the top `tcm_top`, the updated kit, the partition
ECO `tcm_search_eco` and the top ECO `tcm_top_eco`, ran the sign-off
command on each, and gave:

- `tcm_search`: SIGNOFF PASS, 29 checks, record compared: setup +10.4 ps
  at SS, hold +2.0 ps at FF.
- `tcm_search_eco`: SIGNOFF PASS, 30 checks, record compared: setup
  +0.29 ps, hold +9.7 ps, 156 cells changed by the sign-off's count.
- `tcm_top`: SIGNOFF PASS, 30 checks, record compared: setup +3.3 ps at
  SS, hold +4.7 ps at FF.
- `tcm_top_eco`: SIGNOFF PASS, 31 checks, record compared, on the
  partition ECO's views: setup +0.45 ps, hold +5.1 ps, 138 cells changed
  by the sign-off's count, frozen items within `except`.

Every own check passed on both hierarchies in the same run: flat timing in
both modes at SS and FF (frozen: func SS +10.8 ps, into the predictor
+32.0 ps, FF hold +1.9 ps; ECO: func SS +0.5 ps, FF hold +7.0 ps; loop 6
cycles), scan shift through all 40 chains, the four-state reset
simulation, both floorplan checks, SLVT share (12.1% and 6.4%; ECO 12.4%
and 6.8%), gated share (94.15% and 93.78%), the IR drop of both levels
added, the ECO's change count and its banned-cell count, each with its
bad case failing. The hand-off views of all four levels were built in it.
The figures equal those of runs 039, 041, 053 and 054, which were built
stage by stage, so the tables keep those run numbers.

`signoff run
--release` then judged each level in the same clone, each in a folder of
its own:

| level | `signoff run --release` |
|---|---|
| `tcm_search` | SIGNOFF PASS, 29 checks passed, record compared |
| `tcm_search_eco` | SIGNOFF PASS, 30 checks passed, record compared |
| `tcm_top` | SIGNOFF PASS, 30 checks passed, record compared, levels reading the partition's PASS |
| `tcm_top_eco` | SIGNOFF PASS, 31 checks passed, record compared, frozen items within `except`, levels reading the partition ECO's PASS |

The release bars fail on any open item. The only pending row,
`scan-balance-top`, is the project's own target, not one of the command's
checks, and the release runs passed with it listed. The ECO changed 181 of
42,321 partition cells (0.43%) and 217 of 20,673 top cells (1.05%) against
the 10% limit. The hand-off
views of all four levels (GDS, LEF, Liberty per corner, netlist, SPEF per
corner, SDC per mode, clock latencies) were built in run 057. The commits
after it up to 102f75d add run records, documents and the wording of the
pending row only.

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
