TOP_BUILD := build/tcm_top
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_SOURCES := $(wildcard rtl/top/*.sv rtl/common/*.sv rtl/search/*.sv)
TOP_SDC := constraints/tcm_top.func.sdc constraints/tcm_top.shift.sdc

# Yosys maps every flop to DFFHQx4 unless it is barred here, and that cell has
# no scan twin. The platform sets DONT_USE_CELLS itself, so it goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The partition's views come from its own flow, and TOP_PARTITION_LEF and
# TOP_PARTITION_LIB can point elsewhere.
TOP_PARTITION_LEF ?= build/tcm_search/tcm_search.lef
TOP_PARTITION_LIB ?= $(wildcard build/tcm_search/tcm_search_slow.lib)

TOP_ENV = TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) TOP_PARTITION_LIB="$(TOP_PARTITION_LIB)"
TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -threads 4

.PHONY: top-synth top-floorplan top-place top-check top-early

# SYNTHESIS
top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_SOURCES) flow/top/config.mk flow/top/synth_canonicalize.tcl \
  flow/top/clock_mux_map.v flow/search/synth_canonicalize.tcl flow/search/clock_gate_map.v constraints/tcm_top.func.sdc
	rm -rf $(TOP_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=4 'DONT_USE_CELLS=$(TOP_DONT_USE)' $(TOP_ORFS)/results/asap7/tcm_top/base/1_2_yosys.v
	cp $(TOP_ORFS)/results/asap7/tcm_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/tcm_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# FLOORPLAN AND POWER GRID
top-floorplan: $(TOP_BUILD)/2_2_pdn.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl flow/top/setup.tcl $(TOP_PARTITION_LEF)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_1_floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/top/pdn.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_2_pdn.log flow/top/pdn.tcl

# SCAN AND PLACEMENT
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_1_scan.odb: $(TOP_BUILD)/2_2_pdn.odb flow/top/scan.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_1_scan.log flow/top/scan.tcl

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_1_scan.odb flow/top/place.tcl $(TOP_SDC) $(TOP_PARTITION_LIB)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl

# CHECKS
# The check must also refuse the deliberately bad layout under tests/cases.
top-check: $(TOP_BUILD)/3_place.odb scripts/check_top_floorplan.py tests/cases/top_layout_bad.txt
	python3 scripts/check_top_floorplan.py --layout $(TOP_BUILD)/3_place.layout.txt \
	  --chains $(TOP_BUILD)/scan_chains.txt --config flow/top/config.mk
	! python3 scripts/check_top_floorplan.py --layout tests/cases/top_layout_bad.txt > $(TOP_BUILD)/check_bad_case.txt
	grep -q 'FAIL: channel west of u_search2' $(TOP_BUILD)/check_bad_case.txt

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/tcm_top.toml --early $(TOP_BUILD)/3_place.odb

# STAGES AFTER PLACEMENT
# One OpenROAD session for a stage, logged; the log's tail shows on a failure. A third
# argument goes in front of the command, and a fourth sets the threads (4 unless given).
TOP_VIEWS := $(wildcard build/tcm_search/tcm_search_slow.lib build/tcm_search/tcm_search_fast.lib)

define top_stage
	mkdir -p $(TOP_BUILD)/logs
	rm -f $@
	$(TOP_ENV) $(3) /usr/bin/time -f '$(1) %e s' -o $(TOP_BUILD)/logs/$(1).time \
	  openroad -exit -no_init -threads $(or $(4),4) $(2) \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	cat $(TOP_BUILD)/logs/$(1).time
endef

.PHONY: top-cts top-route top-final top-bumps

# CLOCK TREE
# Hold is judged again in a session with the fast corner alone, as sign-off does.
top-cts: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/logs/4_cts_fast.log

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/top/cts.tcl flow/top/clock_groups.tcl flow/top/corners.tcl $(TOP_SDC) \
                        $(TOP_VIEWS)
	$(call top_stage,4_cts,flow/top/cts.tcl)

$(TOP_BUILD)/logs/4_cts_fast.log: $(TOP_BUILD)/4_cts.odb flow/top/corner.tcl
	$(call top_stage,4_cts_fast,flow/top/corner.tcl,TOP_DATABASE=$< TOP_CORNER=fast TOP_PARASITICS=placement)

# ROUTING
top-route: $(TOP_BUILD)/5_3_fill.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/top/global_route.tcl flow/top/corners.tcl $(TOP_SDC)
	$(call top_stage,5_1_grt,flow/top/global_route.tcl)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/top/detail_route.tcl
	$(call top_stage,5_2_route,flow/top/detail_route.tcl,,8)

$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb flow/top/extract.tcl
	$(call top_stage,5_2_extract,flow/top/extract.tcl,TOP_EXTRACT_DB=$< TOP_EXTRACT_SPEF=$@)

$(TOP_BUILD)/5_2_trim.odb: $(TOP_BUILD)/5_2_route.spef flow/top/trim.tcl flow/top/clock_groups.tcl flow/top/corners.tcl $(TOP_SDC)
	$(call top_stage,5_2_trim,flow/top/trim.tcl)

$(TOP_BUILD)/5_2_repair.odb: $(TOP_BUILD)/5_2_trim.odb flow/top/repair.tcl flow/top/corners.tcl $(TOP_SDC)
	$(call top_stage,5_2_repair,flow/top/repair.tcl)

$(TOP_BUILD)/5_2_reroute.odb: $(TOP_BUILD)/5_2_repair.odb flow/top/reroute.tcl
	$(call top_stage,5_2_reroute,flow/top/reroute.tcl,TOP_LOG=$(TOP_BUILD)/logs/5_2_reroute.log,8)

$(TOP_BUILD)/5_2_reroute.spef: $(TOP_BUILD)/5_2_reroute.odb flow/top/extract.tcl
	$(call top_stage,5_2_reextract,flow/top/extract.tcl,TOP_EXTRACT_DB=$< TOP_EXTRACT_SPEF=$@)

$(TOP_BUILD)/5_2_touchup.odb: $(TOP_BUILD)/5_2_reroute.spef flow/top/touchup.tcl flow/top/corners.tcl $(TOP_SDC)
	$(call top_stage,5_2_touchup,flow/top/touchup.tcl)

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/5_2_touchup.odb flow/top/fill.tcl
	$(call top_stage,5_3_fill,flow/top/fill.tcl)

# FINAL DATABASE, NETLIST, SPEF AND GDS
top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/logs/6_final_fast.log

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_fill.odb flow/top/final.tcl flow/top/corners.tcl $(TOP_SDC)
	$(call top_stage,6_final,flow/top/final.tcl)

$(TOP_BUILD)/logs/6_final_fast.log: $(TOP_BUILD)/6_final.odb flow/top/corner.tcl
	$(call top_stage,6_final_fast,flow/top/corner.tcl,TOP_DATABASE=$< TOP_CORNER=fast TOP_PARASITICS=$(TOP_BUILD)/6_final.spef)

# The generated .lyt names its LEFs relative to the DEF's folder.
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PARTITION_LEF)
TOP_GDS = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
          $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds build/tcm_search/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb build/tcm_search/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f '6_gds %e s' -o $(TOP_BUILD)/logs/6_gds.time \
	  klayout -zz -rd design_name=tcm_top -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	cat $(TOP_BUILD)/logs/6_gds.time

# SUPPLY BUMPS
# Writes the [power] table for sign-off from the M9 straps of the grid.
top-bumps: $(TOP_BUILD)/2_2_pdn.odb flow/top/bumps.tcl
	$(call top_stage,bumps,flow/top/bumps.tcl)
