SEARCH_BUILD = build/tcm_search
SEARCH_ORFS = $(SEARCH_BUILD)/orfs
SEARCH_RESULTS = $(SEARCH_ORFS)/results/asap7/tcm_search/base
SEARCH_RTL = $(sort $(wildcard rtl/search/*.sv)) $(wildcard rtl/common/*.sv)
SEARCH_OPENROAD = openroad -exit -no_init -threads 8

# One OpenROAD session for a stage, logged; the log's tail shows on a failure. A third
# argument goes in front of the command, for variables of the session's own.
define search_stage
	mkdir -p $(SEARCH_BUILD)/logs
	rm -f $@
	$(3) /usr/bin/time -f '$(1) %e s' -o $(SEARCH_BUILD)/logs/$(1).time $(SEARCH_OPENROAD) $(2) \
	  > $(SEARCH_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(SEARCH_BUILD)/logs/$(1).log; exit 1; }
	cat $(SEARCH_BUILD)/logs/$(1).time
endef

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# Without DFFHQx4 every flop maps to DFFHQN, which has a scan twin.
SEARCH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: search-synth search-floorplan search-place search-cts search-route search-final search-check \
        search-abstract search-early

search-synth: $(SEARCH_BUILD)/1_synth.v
search-floorplan: $(SEARCH_BUILD)/2_floorplan.odb
search-place: $(SEARCH_BUILD)/3_place.odb
search-cts: $(SEARCH_BUILD)/4_cts.odb
search-route: $(SEARCH_BUILD)/5_route.odb
search-final: $(SEARCH_BUILD)/6_final.gds $(SEARCH_BUILD)/tcm_search_slow.lib $(SEARCH_BUILD)/tcm_search_fast.lib \
              $(SEARCH_BUILD)/tcm_search_typical.lib
search-abstract: $(SEARCH_BUILD)/tcm_search.lef

# SYNTHESIS
$(SEARCH_BUILD)/1_synth.v: $(SEARCH_RTL) flow/search/config.mk flow/search/synth_canonicalize.tcl \
                           flow/search/clock_gate_map.v constraints/tcm_search.func.sdc
	rm -rf $(SEARCH_ORFS)
	mkdir -p $(SEARCH_BUILD)/logs
	/usr/bin/time -f '1_synth %e s' -o $(SEARCH_BUILD)/logs/1_synth.time $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/search/config.mk WORK_HOME=$(SEARCH_ORFS) NUM_CORES=4 \
	  DONT_USE_CELLS='$(SEARCH_DONT_USE)' $(SEARCH_RESULTS)/1_2_yosys.v
	cp $(SEARCH_ORFS)/logs/asap7/tcm_search/base/1_2_yosys.log $(SEARCH_BUILD)/logs/1_synth.log
	cp $(SEARCH_ORFS)/reports/asap7/tcm_search/base/synth_stat.txt $(SEARCH_BUILD)/synth_stat.txt
	cp $(SEARCH_RESULTS)/1_2_yosys.sdc $(SEARCH_BUILD)/1_synth.sdc
	cp $(SEARCH_RESULTS)/1_2_yosys.v $@
	cat $(SEARCH_BUILD)/logs/1_synth.time

# FLOORPLAN
$(SEARCH_BUILD)/2_floorplan.odb: $(SEARCH_BUILD)/1_synth.v flow/search/load.tcl flow/search/floorplan.tcl \
                                 flow/search/scan.tcl flow/search/pins.tcl flow/search/pdn.tcl
	$(call search_stage,2_floorplan,flow/search/floorplan.tcl)

# PLACEMENT
$(SEARCH_BUILD)/3_place.odb: $(SEARCH_BUILD)/2_floorplan.odb flow/search/place.tcl flow/search/scan.tcl \
                             constraints/tcm_search.func.sdc
	$(call search_stage,3_place,flow/search/place.tcl)

# CLOCK TREE
$(SEARCH_BUILD)/4_cts.odb: $(SEARCH_BUILD)/3_place.odb flow/search/cts.tcl flow/search/corners.tcl \
                           constraints/tcm_search.func.sdc
	$(call search_stage,4_cts,flow/search/cts.tcl)

# ROUTING
$(SEARCH_BUILD)/5_1_route.odb: $(SEARCH_BUILD)/4_cts.odb flow/search/route.tcl flow/search/corners.tcl \
                               constraints/tcm_search.func.sdc
	$(call search_stage,5_1_route,flow/search/route.tcl)

$(SEARCH_BUILD)/5_1_route.spef: $(SEARCH_BUILD)/5_1_route.odb flow/search/extract.tcl
	$(call search_stage,5_1_extract,flow/search/extract.tcl)

$(SEARCH_BUILD)/5_2_eco.odb: $(SEARCH_BUILD)/5_1_route.odb $(SEARCH_BUILD)/5_1_route.spef flow/search/eco.tcl \
                             flow/search/swap.tcl flow/search/corners.tcl constraints/tcm_search.func.sdc
	$(call search_stage,5_2_eco,flow/search/eco.tcl)
	$(call search_stage,5_2_swap,flow/search/swap.tcl)

$(SEARCH_BUILD)/5_route.odb: $(SEARCH_BUILD)/5_2_eco.odb flow/search/fill.tcl flow/search/corners.tcl
	$(call search_stage,5_3_fill,flow/search/fill.tcl)

# FINAL DATABASE, NETLIST, SPEF AND ABSTRACT
$(SEARCH_BUILD)/6_final.odb: $(SEARCH_BUILD)/5_route.odb flow/search/final.tcl flow/search/corners.tcl
	$(call search_stage,6_final,flow/search/final.tcl)

# TIMING VIEWS
$(SEARCH_BUILD)/tcm_search_%.lib: $(SEARCH_BUILD)/6_final.odb flow/search/views.tcl constraints/tcm_search.func.sdc
	$(call search_stage,views_$*,flow/search/views.tcl,SEARCH_CORNER=$*)

# GDS
# The generated .lyt names its LEFs relative to the DEF's folder.
SEARCH_PLATFORM = $(FLOW_HOME)/platforms/asap7
SEARCH_LEFS = $(SEARCH_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SEARCH_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(SEARCH_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(SEARCH_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(SEARCH_PLATFORM)/lef/fakeram_256x128.lef $(SEARCH_PLATFORM)/lef/fakeram7_64x256.lef
SEARCH_GDS = $(SEARCH_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(SEARCH_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
             $(SEARCH_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(SEARCH_BUILD)/6_final.gds: $(SEARCH_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SEARCH_PLATFORM)/KLayout/asap7.lyt \
	  --output $(SEARCH_BUILD)/klayout.lyt --lef-files $(SEARCH_LEFS) --reference-dir $(SEARCH_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f '6_gds %e s' -o $(SEARCH_BUILD)/logs/6_gds.time \
	  klayout -zz -rd design_name=tcm_search -rd in_def=$(SEARCH_BUILD)/6_final.def -rd in_files="$(SEARCH_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(SEARCH_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SEARCH_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(SEARCH_BUILD)/logs/6_gds.log; exit 1; }
	cat $(SEARCH_BUILD)/logs/6_gds.time

# CHECKS
# The check must also turn down a known bad floorplan.
search-check: $(SEARCH_BUILD)/3_place.odb flow/search/floorplan_facts.tcl scripts/check_search_floorplan.py
	$(call search_stage,floorplan_facts,flow/search/floorplan_facts.tcl)
	python3 scripts/check_search_floorplan.py $(SEARCH_BUILD)/floorplan_facts.txt
	! python3 scripts/check_search_floorplan.py tests/cases/search_floorplan_bad.txt > /dev/null

$(SEARCH_BUILD)/tcm_search.lef: $(SEARCH_BUILD)/3_place.odb flow/search/abstract.tcl
	$(call search_stage,abstract,flow/search/abstract.tcl)

search-early: $(SEARCH_BUILD)/3_place.odb
	signoff run signoff/tcm_search.toml --early $(SEARCH_BUILD)/3_place.odb
