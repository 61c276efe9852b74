.PHONY: reset-sim bench-candidates bench-candidates-design bench-candidates-bad scan-search scan-top gating-check ir-sum

# RESET SIMULATION
# The bad cases are a register port reset that is never asserted and an RTL copy with
# one ready flop left out of its reset. Each must show an X on an output.
reset-sim: scripts/reset_sim.py tests/reset_sim/tcm_reset_tb.sv tests/cases/reset_sim_awready_no_reset.patch
	python3 scripts/reset_sim.py --out build/own_checks/reset_sim/design
	python3 scripts/reset_sim.py --out build/own_checks/reset_sim/no_ctrl_reset --plusarg +no_ctrl_reset --expect-x
	python3 scripts/reset_sim.py --out build/own_checks/reset_sim/awready_no_reset \
	  --patch tests/cases/reset_sim_awready_no_reset.patch --expect-x

# OTHER PARTITION WIDTHS
# The design is built at CANDIDATES = 8, and the sign-off bench runs the RTL only as
# written. This builds the twelve bench runs on a copy whose four partitions take
# CANDIDATES = 10, where the row passes leave three columns for the column passes.
# The bad case reverses the column-pass dx step, which no run at 8 can show.
# The design and the bad case build side by side, each on half the threads.
BENCH_CANDIDATES_OUT = build/own_checks/bench_candidates
BENCH_CANDIDATES_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

bench-candidates:
	$(MAKE) -j 2 --output-sync=target bench-candidates-design bench-candidates-bad

bench-candidates-design: scripts/bench_candidates.py
	python3 scripts/bench_candidates.py --candidates 10 --out $(BENCH_CANDIDATES_OUT)/p10 \
	  -j $(BENCH_CANDIDATES_THREADS)

bench-candidates-bad: scripts/bench_candidates.py tests/cases/search_next_dx_decrement.patch
	python3 scripts/bench_candidates.py --candidates 10 --out $(BENCH_CANDIDATES_OUT)/p10_dx_decrement \
	  --patch tests/cases/search_next_dx_decrement.patch --expect-fail -j $(BENCH_CANDIDATES_THREADS)

# SCAN SHIFT
# Each bad netlist has one chain cut and two flops of another chain swapped, and
# exactly those two chains must fail.
scan-search: scripts/scan_shift.py tests/cases/scan_shift_search_bad.txt build/tcm_search/3_place.odb
	python3 scripts/scan_shift.py search --out build/own_checks/scan/search
	python3 scripts/scan_shift.py search --out build/own_checks/scan/search_bad \
	  --recipe tests/cases/scan_shift_search_bad.txt --expect-fail

scan-top: scripts/scan_shift.py tests/cases/scan_shift_top_bad.txt build/tcm_top/3_place.odb
	python3 scripts/scan_shift.py top --out build/own_checks/scan/top
	python3 scripts/scan_shift.py top --out build/own_checks/scan/top_bad \
	  --recipe tests/cases/scan_shift_top_bad.txt --expect-fail

# CLOCK GATING
# The top is counted on its placed database until its final one exists, and the log
# names the database read. The partitions are macros at the top and count at their
# own level. The bad case moves the loads of the gates in u_sad (partition) and
# u_dist (top) onto the gates' clock inputs, and each level must then fall below 80 %.
GATING_SEARCH_DB ?= build/tcm_search/6_final.odb
GATING_TOP_DB ?= $(firstword $(wildcard build/tcm_top/6_final.odb) build/tcm_top/3_place.odb)
GATING_OUT = build/own_checks/clock_gating

# One count: log name, database, patch.
define gating_count
	GATING_DB=$(2) GATING_PATCH=$(3) timeout 600 openroad -no_init -exit -threads 2 \
	  scripts/check_clock_gating.tcl > $(GATING_OUT)/$(1).log 2>&1
endef

gating-check: scripts/check_clock_gating.tcl tests/cases/clock_gating_bypass.tcl
	mkdir -p $(GATING_OUT)
	! $(call gating_count,search_bad,$(GATING_SEARCH_DB),tests/cases/clock_gating_bypass.tcl)
	grep '^FAIL: tcm_search: .* below 80 %$$' $(GATING_OUT)/search_bad.log
	! $(call gating_count,top_bad,$(GATING_TOP_DB),tests/cases/clock_gating_bypass.tcl)
	grep '^FAIL: tcm_top: .* below 80 %$$' $(GATING_OUT)/top_bad.log
	$(call gating_count,search,$(GATING_SEARCH_DB),) || { cat $(GATING_OUT)/search.log; exit 1; }
	sed -n '/^database /,$$p' $(GATING_OUT)/search.log
	$(call gating_count,top,$(GATING_TOP_DB),) || { cat $(GATING_OUT)/top.log; exit 1; }
	sed -n '/^database /,$$p' $(GATING_OUT)/top.log

# IR DROP OVER BOTH LEVELS
# The bad reports add up to more than 2.5 % on VSS alone.
IR_SEARCH_REPORT ?= build/signoff/tcm_search/report.json
IR_TOP_REPORT ?= build/signoff/tcm_top/report.json
IR_OUT = build/own_checks/ir_sum

ir-sum: scripts/ir_sum.py tests/cases/ir_sum_bad/tcm_search/report.json tests/cases/ir_sum_bad/tcm_top/report.json
	mkdir -p $(IR_OUT)
	! python3 scripts/ir_sum.py tests/cases/ir_sum_bad/tcm_search/report.json \
	  tests/cases/ir_sum_bad/tcm_top/report.json > $(IR_OUT)/bad.log 2>&1
	grep '^FAIL: VSS: .* over the limit' $(IR_OUT)/bad.log
	! grep '^FAIL: VDD' $(IR_OUT)/bad.log
	python3 scripts/ir_sum.py $(IR_SEARCH_REPORT) $(IR_TOP_REPORT)

# ECO HIERARCHY
# The same checks on the ECO databases and their sign-off reports, each with its own
# output folder. The bad cases are those of the frozen hierarchy.
ECO_SEARCH_DB ?= build/tcm_search_eco/6_final.odb
ECO_TOP_DB ?= build/tcm_top_eco/6_final.odb

.PHONY: vt-check-eco gating-check-eco ir-sum-eco

vt-check-eco: build/tcm_search_eco/6_final.def build/tcm_top_eco/6_final.def scripts/check_vt_share.py
	python3 scripts/check_vt_share.py build/tcm_search_eco/6_final.def
	python3 scripts/check_vt_share.py build/tcm_top_eco/6_final.def
	! python3 scripts/check_vt_share.py tests/cases/vt_share_bad.def > /dev/null

gating-check-eco:
	$(MAKE) gating-check GATING_SEARCH_DB=$(ECO_SEARCH_DB) GATING_TOP_DB=$(ECO_TOP_DB) \
	  GATING_OUT=build/own_checks/clock_gating_eco

ir-sum-eco:
	$(MAKE) ir-sum IR_SEARCH_REPORT=build/signoff/tcm_search_eco/report.json \
	  IR_TOP_REPORT=build/signoff/tcm_top_eco/report.json IR_OUT=build/own_checks/ir_sum_eco

# The ECO hierarchy's scan chains are shifted through its final netlists, with their hold
# buffers and swapped cells. The ECO keeps every flop and chain, so the chain lists are
# the frozen levels'.
.PHONY: scan-eco

scan-eco: scripts/scan_shift.py $(ECO_SEARCH_DB) $(ECO_TOP_DB)
	python3 scripts/scan_shift.py search --database $(ECO_SEARCH_DB) --out build/own_checks/scan_eco/search
	python3 scripts/scan_shift.py top --database $(ECO_TOP_DB) --partition-database $(ECO_SEARCH_DB) \
	  --out build/own_checks/scan_eco/top
