SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

.PHONY: all test ci lint model cases bench mutants function early check vt-check vt-check-final place pictures \
        signoff signoff-search signoff-top own-checks handoff clean

all: place

# FLOW
-include flow/search/search.mk
-include flow/top/top.mk
-include scripts/own_checks.mk
-include scripts/flat_timing.mk

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module tcm_top \
	  $$(python3 scripts/design_files.py designs/tcm_top.json) \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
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

OWN_CHECKS = reset-sim scan-search scan-top search-check top-check vt-check-final gating-check ir-sum

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	$(MAKE) flat-timing FLAT_STAGE=final || failed="$$failed flat-timing"; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# The top needs only the partition's views, so it is built while the partition's
# sign-off runs, with its output in build/top-final.log.
signoff:
	failed=""; \
	mkdir -p build; \
	$(MAKE) search-final || failed="$$failed search-final"; \
	$(MAKE) top-final > build/top-final.log 2>&1 & top=$$!; \
	$(MAKE) signoff-search || failed="$$failed signoff-search"; \
	wait $$top || { tail -40 build/top-final.log; failed="$$failed top-final"; }; \
	for step in signoff-top own-checks handoff; do $(MAKE) $$step || failed="$$failed $$step"; done; \
	test -z "$$failed" || { echo "signoff steps failed:$$failed"; exit 1; }

# HAND-OFF VIEWS
# Layout, abstract, one Liberty view per corner, netlist, parasitics and constraints of each level.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast

build/tcm_top/tcm_top_%.lib: build/tcm_top/6_final.odb flow/top/views.tcl flow/top/corners.tcl constraints/tcm_top.func.sdc
	TOP_CORNER=$* TOP_PARTITION_LIB=build/tcm_search/tcm_search_slow.lib \
	  openroad -exit -no_init -threads 4 flow/top/views.tcl > build/tcm_top/views_$*.log 2>&1 \
	  || { tail -20 build/tcm_top/views_$*.log; exit 1; }

build/tcm_top/tcm_top.lef: build/tcm_top/6_final.odb
	echo 'read_db $<; write_abstract_lef -bloat_occupied_layers $@' | openroad -exit -no_init -threads 4 > $@.log 2>&1
	test -s $@ || { cat $@.log; exit 1; }

handoff: search-final top-final build/tcm_top/tcm_top.lef \
         $(foreach corner,$(HANDOFF_CORNERS),build/tcm_top/tcm_top_$(corner).lib)
	rm -rf $(HANDOFF)
	for level in tcm_search tcm_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp build/$$level/$$level.lef build/$$level/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp build/$$level/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp build/$$level/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp constraints/$$level.*.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

# CI
test: ci

ci: model function reset-sim search-place search-check search-early scan-search top-place top-check top-early scan-top vt-check

clean:
	rm -rf build/tcm_search build/tcm_top build/signoff
