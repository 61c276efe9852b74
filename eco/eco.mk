# INPUTS
# The frozen levels and the updated kit. Both frozen databases stay as they are, and each
# ECO writes a database of its own.
ECO_KIT ?= build/kit/asap7
ECO_SEARCH_FROZEN ?= build/tcm_search
ECO_TOP_FROZEN ?= build/tcm_top
ECO_SEARCH_BUILD = build/tcm_search_eco
ECO_TOP_BUILD = build/tcm_top_eco
ECO_CORNERS = slow typical fast
ECO_THREADS ?= 4
ECO_ROUTE_THREADS ?= 8

# 1 lets the repair add buffers and new sizes, whose nets are then routed again; 0 keeps
# it to flavour swaps, which keep every wire. On run 039 flavour swaps left three pins
# of the partition 8 ps over the slew limit behind a scan flop, which may not go to SLVT.
ECO_SEARCH_NEW_CELLS ?= 1
ECO_TOP_NEW_CELLS ?= 1

# Margin in percent of the slew and capacitance repair with new cells. With 5 % the
# partition's run buffered 13 nets where one was over the limit.
ECO_SEARCH_SLEW_MARGIN ?= 0
ECO_TOP_SLEW_MARGIN ?= 5

# The kit's own target rebuilds the default kit; another kit is taken as it is.
ECO_KIT_READY = $(if $(filter build/kit/asap7,$(ECO_KIT)),build/kit/asap7.stamp,$(ECO_KIT)/rcx_patterns.rules)

.PHONY: search-eco top-eco signoff-search-eco signoff-top-eco eco-count eco-banned

# One OpenROAD session of an ECO stage, logged; the log's tail shows on a failure.
# Arguments: build folder, stage, script, level, variables of the session's own, threads.
define eco_stage
	mkdir -p $(1)/logs $(1)/reports
	rm -f $@
	ECO_LEVEL=$(4) ECO_KIT=$(ECO_KIT) ECO_BUILD=$(1) ECO_LOG=$(1)/logs/$(2).log $(5) /usr/bin/time -f '$(2) %e s' -o $(1)/logs/$(2).time \
	  openroad -exit -no_init -threads $(or $(6),$(ECO_THREADS)) $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(1)/logs/$(2).log; exit 1; }
	cat $(1)/logs/$(2).time
endef

# GDS
# Arguments: build folder, design, LEF files, GDS files. The generated .lyt names its
# LEFs relative to the DEF's folder.
ECO_LEFS = $(ECO_KIT)/lef/asap7_tech_1x_201209.lef $(ECO_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(ECO_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ECO_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_GDS = $(ECO_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(ECO_KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
          $(ECO_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

define eco_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_KIT)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f '6_gds %e s' -o $(1)/logs/6_gds.time \
	  klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(4)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 || { tail -20 $(1)/logs/6_gds.log; exit 1; }
	cat $(1)/logs/6_gds.time
endef

ECO_SCRIPTS = eco/repair.tcl eco/banned.tcl

# PARTITION
search-eco: $(ECO_SEARCH_BUILD)/6_final.gds $(foreach corner,$(ECO_CORNERS),$(ECO_SEARCH_BUILD)/tcm_search_$(corner).lib)

$(ECO_SEARCH_BUILD)/1_frozen.spef: $(ECO_SEARCH_FROZEN)/6_final.odb eco/extract.tcl $(ECO_KIT_READY)
	$(call eco_stage,$(ECO_SEARCH_BUILD),1_extract,eco/extract.tcl,search,ECO_DATABASE=$< ECO_SPEF=$@)

$(ECO_SEARCH_BUILD)/2_repair.odb: $(ECO_SEARCH_BUILD)/1_frozen.spef $(ECO_SCRIPTS) flow/search/corners.tcl \
                                  constraints/tcm_search.func.sdc
	$(call eco_stage,$(ECO_SEARCH_BUILD),2_repair,eco/repair.tcl,search,ECO_FROZEN=$(ECO_SEARCH_FROZEN) \
	  ECO_NEW_CELLS=$(ECO_SEARCH_NEW_CELLS) ECO_SLEW_MARGIN=$(ECO_SEARCH_SLEW_MARGIN))

$(ECO_SEARCH_BUILD)/3_route.odb: $(ECO_SEARCH_BUILD)/2_repair.odb eco/route.tcl
	$(call eco_stage,$(ECO_SEARCH_BUILD),3_route,eco/route.tcl,search,,$(ECO_ROUTE_THREADS))

$(ECO_SEARCH_BUILD)/3_route.spef: $(ECO_SEARCH_BUILD)/3_route.odb eco/extract.tcl
	$(call eco_stage,$(ECO_SEARCH_BUILD),3_extract,eco/extract.tcl,search,ECO_DATABASE=$< ECO_SPEF=$@)

$(ECO_SEARCH_BUILD)/4_touchup.odb: $(ECO_SEARCH_BUILD)/3_route.spef eco/touchup.tcl
	$(call eco_stage,$(ECO_SEARCH_BUILD),4_touchup,eco/touchup.tcl,search)

$(ECO_SEARCH_BUILD)/6_final.odb: $(ECO_SEARCH_BUILD)/4_touchup.odb eco/final.tcl eco/banned.tcl
	$(call eco_stage,$(ECO_SEARCH_BUILD),6_final,eco/final.tcl,search)

$(ECO_SEARCH_BUILD)/6_final.def $(ECO_SEARCH_BUILD)/6_final.v $(ECO_SEARCH_BUILD)/6_final.spef \
$(ECO_SEARCH_BUILD)/tcm_search.lef: $(ECO_SEARCH_BUILD)/6_final.odb ;

$(ECO_SEARCH_BUILD)/tcm_search_%.lib: $(ECO_SEARCH_BUILD)/6_final.odb eco/views.tcl constraints/tcm_search.func.sdc
	$(call eco_stage,$(ECO_SEARCH_BUILD),views_$*,eco/views.tcl,search,ECO_CORNER=$*)

$(ECO_SEARCH_BUILD)/6_final.gds: $(ECO_SEARCH_BUILD)/6_final.odb
	$(call eco_gds,$(ECO_SEARCH_BUILD),tcm_search,$(ECO_LEFS) $(ECO_KIT)/lef/fakeram_256x128.lef \
	  $(ECO_KIT)/lef/fakeram7_64x256.lef,$(ECO_GDS))

# TOP
# The top is timed against the partition ECO's views, and its layout takes the
# partition ECO's abstract and GDS.
ECO_TOP_ENV = ECO_FROZEN=$(ECO_TOP_FROZEN) TOP_PARTITION_LEF=$(ECO_SEARCH_BUILD)/tcm_search.lef \
              TOP_PARTITION_LIB=$(ECO_SEARCH_BUILD)/tcm_search_slow.lib
ECO_PARTITION_VIEWS = $(foreach corner,$(ECO_CORNERS),$(ECO_SEARCH_BUILD)/tcm_search_$(corner).lib)

top-eco: $(ECO_TOP_BUILD)/6_final.gds $(foreach corner,$(ECO_CORNERS),$(ECO_TOP_BUILD)/tcm_top_$(corner).lib)

$(ECO_TOP_BUILD)/1_frozen.spef: $(ECO_TOP_FROZEN)/6_final.odb eco/extract.tcl $(ECO_KIT_READY)
	$(call eco_stage,$(ECO_TOP_BUILD),1_extract,eco/extract.tcl,top,ECO_DATABASE=$< ECO_SPEF=$@)

$(ECO_TOP_BUILD)/2_repair.odb: $(ECO_TOP_BUILD)/1_frozen.spef $(ECO_SCRIPTS) flow/top/corners.tcl \
                               constraints/tcm_top.func.sdc $(ECO_PARTITION_VIEWS)
	$(call eco_stage,$(ECO_TOP_BUILD),2_repair,eco/repair.tcl,top,$(ECO_TOP_ENV) ECO_NEW_CELLS=$(ECO_TOP_NEW_CELLS) \
	  ECO_SLEW_MARGIN=$(ECO_TOP_SLEW_MARGIN))

$(ECO_TOP_BUILD)/3_route.odb: $(ECO_TOP_BUILD)/2_repair.odb eco/route.tcl
	$(call eco_stage,$(ECO_TOP_BUILD),3_route,eco/route.tcl,top,,$(ECO_ROUTE_THREADS))

$(ECO_TOP_BUILD)/3_route.spef: $(ECO_TOP_BUILD)/3_route.odb eco/extract.tcl
	$(call eco_stage,$(ECO_TOP_BUILD),3_extract,eco/extract.tcl,top,ECO_DATABASE=$< ECO_SPEF=$@)

$(ECO_TOP_BUILD)/4_touchup.odb: $(ECO_TOP_BUILD)/3_route.spef eco/touchup.tcl $(ECO_PARTITION_VIEWS)
	$(call eco_stage,$(ECO_TOP_BUILD),4_touchup,eco/touchup.tcl,top,$(ECO_TOP_ENV))

$(ECO_TOP_BUILD)/6_final.odb: $(ECO_TOP_BUILD)/4_touchup.odb eco/final.tcl eco/banned.tcl
	$(call eco_stage,$(ECO_TOP_BUILD),6_final,eco/final.tcl,top,$(ECO_TOP_ENV))

$(ECO_TOP_BUILD)/6_final.def $(ECO_TOP_BUILD)/6_final.v $(ECO_TOP_BUILD)/6_final.spef \
$(ECO_TOP_BUILD)/tcm_top.lef: $(ECO_TOP_BUILD)/6_final.odb ;

$(ECO_TOP_BUILD)/tcm_top_%.lib: $(ECO_TOP_BUILD)/6_final.odb eco/views.tcl constraints/tcm_top.func.sdc
	$(call eco_stage,$(ECO_TOP_BUILD),views_$*,eco/views.tcl,top,$(ECO_TOP_ENV) ECO_CORNER=$*)

$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/6_final.odb $(ECO_SEARCH_BUILD)/6_final.gds
	$(call eco_gds,$(ECO_TOP_BUILD),tcm_top,$(ECO_LEFS) $(ECO_KIT)/lef/fakeram_256x64.lef \
	  $(ECO_SEARCH_BUILD)/tcm_search.lef,$(ECO_GDS) $(ECO_SEARCH_BUILD)/6_final.gds)

# SIGN-OFF
# The partition ECO is signed off first, since the top's run reads its report.
ECO_SIGNOFF_VARIABLES = -D kit=$(ECO_KIT)

signoff-search-eco: search-eco
	signoff run signoff/tcm_search_eco.toml $(ECO_SIGNOFF_VARIABLES) -D frozen=$(ECO_SEARCH_FROZEN) -j $(THREADS)

signoff-top-eco: top-eco
	signoff run signoff/tcm_top_eco.toml $(ECO_SIGNOFF_VARIABLES) -D frozen=$(ECO_TOP_FROZEN) -j $(THREADS)

# CHANGE COUNT
# Each level against its frozen start. The bad case swaps the flavour of 11% of the
# partition's cells, puts one banned XOR2xp5 back and moves a macro, and each of the
# three must fail.
ECO_COUNT_OUT = build/own_checks/eco_count

eco-count: scripts/eco_change_count.py tests/cases/eco_count_bad.txt $(ECO_SEARCH_BUILD)/6_final.def \
           $(ECO_TOP_BUILD)/6_final.def
	mkdir -p $(ECO_COUNT_OUT)
	! python3 scripts/eco_change_count.py $(ECO_SEARCH_FROZEN)/6_final.def $(ECO_SEARCH_BUILD)/6_final.def $(ECO_KIT) \
	  --recipe tests/cases/eco_count_bad.txt > $(ECO_COUNT_OUT)/search_bad.log 2>&1
	grep '^FAIL: .* over the 10 % limit$$' $(ECO_COUNT_OUT)/search_bad.log
	grep '^FAIL: 1 banned instances left' $(ECO_COUNT_OUT)/search_bad.log
	grep '^FAIL: macro .* moved' $(ECO_COUNT_OUT)/search_bad.log
	python3 scripts/eco_change_count.py $(ECO_SEARCH_FROZEN)/6_final.def $(ECO_SEARCH_BUILD)/6_final.def $(ECO_KIT) \
	  > $(ECO_COUNT_OUT)/search.log 2>&1; status=$$?; cat $(ECO_COUNT_OUT)/search.log; exit $$status
	python3 scripts/eco_change_count.py $(ECO_TOP_FROZEN)/6_final.def $(ECO_TOP_BUILD)/6_final.def $(ECO_KIT) \
	  > $(ECO_COUNT_OUT)/top.log 2>&1; status=$$?; cat $(ECO_COUNT_OUT)/top.log; exit $$status

# BANNED CELL REPLACEMENT
# The frozen netlists hold no banned cell, so the replacement is shown on a copy of the
# frozen partition with three planted: an XOR2xp5, an SLVT scan flop and a full adder.
# The count must see all three before the replacement and none after it.
ECO_BANNED_OUT = build/own_checks/eco_banned

eco-banned: eco/banned_check.tcl eco/banned.tcl tests/cases/eco_banned_bad.tcl scripts/eco_change_count.py \
            $(ECO_SEARCH_FROZEN)/6_final.odb $(ECO_KIT_READY)
	mkdir -p $(ECO_BANNED_OUT)
	ECO_KIT=$(ECO_KIT) ECO_DATABASE=$(ECO_SEARCH_FROZEN)/6_final.odb ECO_OUT=$(ECO_BANNED_OUT) \
	  ECO_PLANT=tests/cases/eco_banned_bad.tcl openroad -exit -no_init -threads $(ECO_THREADS) eco/banned_check.tcl \
	  > $(ECO_BANNED_OUT)/replace.log 2>&1 || { tail -20 $(ECO_BANNED_OUT)/replace.log; exit 1; }
	grep '^banned: \|^eco: ' $(ECO_BANNED_OUT)/replace.log
	! python3 scripts/eco_change_count.py $(ECO_SEARCH_FROZEN)/6_final.def $(ECO_BANNED_OUT)/planted.def $(ECO_KIT) \
	  > $(ECO_BANNED_OUT)/planted.log 2>&1
	grep '^FAIL: 3 banned instances left' $(ECO_BANNED_OUT)/planted.log
	python3 scripts/eco_change_count.py $(ECO_SEARCH_FROZEN)/6_final.def $(ECO_BANNED_OUT)/replaced.def $(ECO_KIT) \
	  > $(ECO_BANNED_OUT)/replaced.log 2>&1; status=$$?; cat $(ECO_BANNED_OUT)/replaced.log; exit $$status
