SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

.PHONY: all test ci lint model cases bench mutants function early check vt-check vt-check-final place pictures \
        signoff signoff-search signoff-top own-checks own-checks-eco handoff clean

all: place

# FLOW
-include flow/search/search.mk
-include flow/top/top.mk
-include scripts/own_checks.mk
-include scripts/flat_timing.mk
-include eco/kit.mk
-include eco/eco.mk

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module tcm_top \
	  $$(python3 scripts/design_files.py designs/tcm_top.json) \
	  rtl/macros/fakeram7_64x256.sv $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/tcm_top.toml --only lock,design,bench --out build/signoff/tcm_top.bench -j $(THREADS)
	signoff run signoff/tcm_search.toml --only lock,design,bench --out build/signoff/tcm_search.bench -j $(THREADS)

mutants:
	signoff run signoff/tcm_top.toml --only mutants --out build/signoff/tcm_top.mutants -j $(THREADS)
	signoff run signoff/tcm_search.toml --only mutants --out build/signoff/tcm_search.mutants -j $(THREADS)

function:
	signoff run signoff/tcm_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/tcm_top.function -j $(THREADS)
	signoff run signoff/tcm_search.toml --only lock,design,bench,coverage,mutants --out build/signoff/tcm_search.function -j $(THREADS)

# PICTURES
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x128.lef \
               $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x64.lef

%/3_place.def: %/3_place.odb flow/common/write_def.tcl
	DATABASE=$< DEF=$@ openroad -exit -no_init flow/common/write_def.tcl > /dev/null

doc/images/tcm_search_place.png: build/tcm_search/3_place.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ 3 $(PICTURE_LEFS)

doc/images/tcm_top_place.png: build/tcm_top/3_place.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ 1 $(PICTURE_LEFS) build/tcm_search/tcm_search.lef

doc/images/tcm_search_final.png: build/tcm_search/6_final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ 3 $(PICTURE_LEFS)

doc/images/tcm_top_final.png: build/tcm_top/6_final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ 1 $(PICTURE_LEFS) build/tcm_search/tcm_search.lef

pictures: doc/images/tcm_search_place.png doc/images/tcm_top_place.png doc/images/tcm_search_final.png \
          doc/images/tcm_top_final.png

# PLACEMENT AND EARLY CHECKS
place: search-place top-place

check: search-check top-check vt-check

# SLVT share of each level, and the known bad case
vt-check: build/tcm_search/3_place.def build/tcm_top/3_place.def scripts/check_vt_share.py
	python3 scripts/check_vt_share.py build/tcm_search/3_place.def
	python3 scripts/check_vt_share.py build/tcm_top/3_place.def
	! python3 scripts/check_vt_share.py tests/cases/vt_share_bad.def > /dev/null

early: search-early top-early

# SIGN-OFF
# The partition is signed off first, since the top's run reads its report. Each step
# runs even after another has failed, and the target fails at the end.
signoff-search: search-final
	signoff run signoff/tcm_search.toml -j $(THREADS)

signoff-top: top-final
	signoff run signoff/tcm_top.toml -j $(THREADS)

build/%/6_final.def: build/%/6_final.odb ;

vt-check-final: build/tcm_search/6_final.def build/tcm_top/6_final.def scripts/check_vt_share.py
	python3 scripts/check_vt_share.py build/tcm_search/6_final.def
	python3 scripts/check_vt_share.py build/tcm_top/6_final.def
	! python3 scripts/check_vt_share.py tests/cases/vt_share_bad.def > /dev/null

# The checks that need only the databases, and the IR sum, which reads both levels'
# sign-off reports.
OWN_CHECKS_DESIGN = reset-sim bench-candidates scan-search scan-top search-check top-check vt-check-final gating-check \
  flat-timing-final
OWN_CHECKS = $(OWN_CHECKS_DESIGN) ir-sum

.PHONY: flat-timing-final

flat-timing-final:
	$(MAKE) flat-timing FLAT_STAGE=final

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

OWN_CHECKS_ECO_DESIGN = vt-check-eco gating-check-eco scan-eco flat-timing-eco
OWN_CHECKS_ECO = $(OWN_CHECKS_ECO_DESIGN) ir-sum-eco

own-checks-eco:
	failed=""; \
	for check in $(OWN_CHECKS_ECO); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "own checks on the ECO hierarchy failed:$$failed"; exit 1; }

# All four levels, their sign-off, the own checks on both hierarchies and the hand-off
# views. A level's sign-off reads the report of the partition below it, so the partition
# and the partition ECO are signed off before the top and the top ECO. The steps run in
# branches, so that the top's flow shares the machine with the partition's sign-off and
# the four last branches run side by side:
#   1. search-final, search-eco
#   2. partition: signoff-search, signoff-search-eco, handoff-search, handoff-search-eco
#      top:       top-final, top-eco
#   3. frozen:        signoff-top, ir-sum, handoff-top
#      frozen-checks: the own checks that need only the databases
#      eco:           signoff-top-eco, ir-sum-eco, eco-count, eco-banned, handoff-top-eco
#      eco-checks:    the same on the ECO hierarchy
# Each step runs even after another has failed, and the target fails at the end. Each
# branch writes its log, with a time stamp at each step, in build/signoff_logs.
SIGNOFF_LOGS = build/signoff_logs

# One branch in the background: name, steps. Its process id goes into the variable of
# its name.
define signoff_branch
( failed=""; for step in $(2); do echo "== $$step start $$(date -u +%FT%TZ)"; \
    $(MAKE) $$step || failed="$$failed $$step"; done; \
  echo "== $(1) end $$(date -u +%FT%TZ)"; test -z "$$failed" || { echo "== failed:$$failed"; exit 1; } ) \
  > $(SIGNOFF_LOGS)/$(1).log 2>&1 & $(subst -,_,$(1))=$$!
endef

# Waits for a branch and names its failed steps: name.
define signoff_wait
wait $$$(subst -,_,$(1)) || { failed="$$failed $$(sed -n 's/^== failed://p' $(SIGNOFF_LOGS)/$(1).log)"; \
  [ -n "$$(sed -n 's/^== failed://p' $(SIGNOFF_LOGS)/$(1).log)" ] || failed="$$failed $(1)"; }
endef

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	failed=""; \
	for step in search-final search-eco; do $(MAKE) $$step || failed="$$failed $$step"; done; \
	$(call signoff_branch,partition,signoff-search signoff-search-eco handoff-search handoff-search-eco); \
	$(call signoff_branch,top,top-final top-eco); \
	$(call signoff_wait,partition); $(call signoff_wait,top); \
	$(call signoff_branch,frozen,signoff-top ir-sum handoff-top); \
	$(call signoff_branch,frozen-checks,$(OWN_CHECKS_DESIGN)); \
	$(call signoff_branch,eco,signoff-top-eco ir-sum-eco eco-count eco-banned handoff-top-eco); \
	$(call signoff_branch,eco-checks,$(OWN_CHECKS_ECO_DESIGN)); \
	$(call signoff_wait,frozen); $(call signoff_wait,frozen-checks); \
	$(call signoff_wait,eco); $(call signoff_wait,eco-checks); \
	for log in $(SIGNOFF_LOGS)/*.log; do grep -h '^SIGNOFF \|^== failed' $$log | sed "s|^|$$(basename $$log .log): |"; done; \
	test -z "$$failed" || { echo "signoff steps failed:$$failed"; exit 1; }

# HAND-OFF VIEWS
# Layout, abstract, netlist, one Liberty view and one SPEF per corner, and the constraints of
# each mode, for the frozen levels and the ECO levels, each level in a folder of its own.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_ECO_PLATFORM ?= build/kit/asap7
HANDOFF_SEARCH_ECO ?= build/tcm_search_eco
HANDOFF_TOP_ECO ?= build/tcm_top_eco

.PHONY: handoff-search handoff-top handoff-search-eco handoff-top-eco

# TOP VIEWS
# One corner a session, since a second corner loaded beside it lends the fast view the
# slow clock-to-output.
build/tcm_top/tcm_top_%.lib: build/tcm_top/6_final.odb build/tcm_search/tcm_search_%.lib flow/top/views.tcl \
                             flow/top/corners.tcl constraints/tcm_top.func.sdc
	TOP_CORNER=$* TOP_PARTITION_LIB=build/tcm_search/tcm_search_slow.lib \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/top/views.tcl > build/tcm_top/views_$*.log 2>&1 \
	  || { tail -20 build/tcm_top/views_$*.log; exit 1; }

build/tcm_top/tcm_top.lef: build/tcm_top/6_final.odb
	echo 'read_db $<; write_abstract_lef -bloat_occupied_layers $@' \
	  | openroad -exit -no_init -threads $(HANDOFF_THREADS) > $@.log 2>&1
	test -s $@ || { cat $@.log; exit 1; }

# ONE LEVEL
# Arguments: level, build folder, cell, platform, corner script, variables of the timing
# sessions, and the chain list of a level that has one. Every corner has its own SPEF file, all from one extraction, because the kit
# has one set of extraction rules. Clock latencies are reported at SS and FF in functional
# mode only, since with scan_en held at 1 the gated registers show no rising clock arrival.
define handoff_level
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	for file in $(addprefix $(2)/,6_final.odb 6_final.gds 6_final.v $(3).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)_$(corner).lib)) \
	  $(4)/rcx_patterns.rules; do \
	  test -s $$file || { echo "handoff: $$file is missing, so $(1) has no views"; exit 1; }; \
	done

	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(3).gds
	cp $(2)/$(3).lef $(HANDOFF)/$(1)/$(3).lef
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(3).v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(3)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(foreach mode,$(HANDOFF_MODES),constraints/$(3).$(mode).sdc) $(HANDOFF)/$(1)/

	HANDOFF_DATABASE=$(2)/6_final.odb HANDOFF_RULES=$(4)/rcx_patterns.rules HANDOFF_SPEF=$(HANDOFF)/$(1)/$(3)_slow.spef \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/spef.tcl > $(HANDOFF)/logs/$(1)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)/spef.log; exit 1; }
	cp $(HANDOFF)/$(1)/$(3)_slow.spef $(HANDOFF)/$(1)/$(3)_typical.spef
	cp $(HANDOFF)/$(1)/$(3)_slow.spef $(HANDOFF)/$(1)/$(3)_fast.spef

	for corner in slow fast; do \
	  log=$(HANDOFF)/logs/$(1)/clocks_$$corner.log; \
	  $(6) HANDOFF_CORNER_SCRIPT=$(5) HANDOFF_PLATFORM=$(4) HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$(2)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(3)_$$corner.spef HANDOFF_SDC=constraints/$(3).func.sdc \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/clocks.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^latency .* registers' $$log > /dev/null || { echo "handoff: no register latency in $$log"; exit 1; }; \
	  grep '^latency' $$log >> $(HANDOFF)/$(1)/$(3).clocks.txt; \
	done

	$(if $(7),cp $(7) $(HANDOFF)/$(1)/scan_chains.txt)
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
endef

# LEVELS
# The ECO levels come from eco/eco.mk and are never left out. Without their rules or
# files the target fails.
handoff-search: search-final
	$(call handoff_level,tcm_search,build/tcm_search,tcm_search,$(HANDOFF_PLATFORM),flow/search/corners.tcl)

handoff-top: top-final build/tcm_top/tcm_top.lef $(foreach corner,$(HANDOFF_CORNERS),build/tcm_top/tcm_top_$(corner).lib)
	$(call handoff_level,tcm_top,build/tcm_top,tcm_top,$(HANDOFF_PLATFORM),flow/top/corners.tcl,\
	  TOP_PARTITION_LIB=build/tcm_search/tcm_search_slow.lib,build/tcm_top/scan_chains.txt)

handoff-search-eco: search-eco
	$(call handoff_level,tcm_search_eco,$(HANDOFF_SEARCH_ECO),tcm_search,$(HANDOFF_ECO_PLATFORM),flow/search/corners.tcl)

handoff-top-eco: top-eco
	$(call handoff_level,tcm_top_eco,$(HANDOFF_TOP_ECO),tcm_top,$(HANDOFF_ECO_PLATFORM),flow/top/corners.tcl,\
	  TOP_PARTITION_LIB=$(HANDOFF_SEARCH_ECO)/tcm_search_slow.lib,build/tcm_top/scan_chains.txt)

handoff: handoff-search handoff-top handoff-search-eco handoff-top-eco
	ls -l $(HANDOFF)/*

# CI
test: ci

ci: model function reset-sim bench-candidates search-place search-check search-early scan-search top-place top-check top-early scan-top vt-check \
    kit-check

clean:
	rm -rf build/tcm_search build/tcm_top build/signoff
