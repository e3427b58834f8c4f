CLUSTER_DIR     := build/rse_cluster
CLUSTER_VARIANT ?= base
CLUSTER_RESULTS := $(CLUSTER_DIR)/results/asap7/rse_cluster/$(CLUSTER_VARIANT)
CLUSTER_OUT     := $(CLUSTER_DIR)/$(CLUSTER_VARIANT)
CLUSTER_STAMPS  := $(CLUSTER_OUT)/stamps
CLUSTER_CONFIG  := flow/rse_cluster/config.mk
CLUSTER_THREADS ?= $(THREADS)
# Detailed routing, fill, the final report and the ECO stage run at their own
# count. The router's result follows its thread count, and the signed-off
# top was routed at 12 (cluster-route-6, cluster-eco-3).
CLUSTER_ROUTE_THREADS ?= 12
CLUSTER_LOGS    := $(CLUSTER_DIR)/logs/asap7/rse_cluster/$(CLUSTER_VARIANT)
CLUSTER_REPORTS := $(CLUSTER_DIR)/reports/asap7/rse_cluster/$(CLUSTER_VARIANT)

# a setting of config.mk, for recipes outside the flow
cluster_setting = $(shell sed -nE 's/^export +$(1) *:?= *//p' $(CLUSTER_CONFIG))

# rse_forest is read from its abstract. Its own RTL stays out, because its
# SRAM wrappers name macros that the top does not load.
FOREST_ONLY_RTL := rtl/rse_forest.sv rtl/rse_feature_buffer.sv rtl/rse_lane.sv rtl/rse_reduce.sv \
  rtl/rse_model_write.sv rtl/rse_sram_256x32.sv rtl/rse_sram_128x64.sv
CLUSTER_RTL := $(filter-out $(FOREST_ONLY_RTL),$(wildcard rtl/*.sv))
CLUSTER_SDC := $(wildcard constraints/rse_cluster.*.sdc) flow/rse_cluster/flow.sdc

# partition abstract
# FOREST_VIEWS names the folder that holds rse_forest.lef and
# rse_forest_{WC,BC}.lib. Until the partition flow has written its abstract,
# a provisional one is taken from the top's own build folder.
ifneq ($(wildcard build/rse_forest/abstract/rse_forest.lef),)
FOREST_VIEWS ?= build/rse_forest/abstract
else
FOREST_VIEWS ?= $(CLUSTER_DIR)/standin
endif
CLUSTER_VIEWS := $(FOREST_VIEWS)/rse_forest.lef $(FOREST_VIEWS)/rse_forest_WC.lib \
  $(FOREST_VIEWS)/rse_forest_BC.lib

# CLUSTER_SETTINGS carries floorplan settings of a variant, such as
# CLUSTER_SPINE=56, to every stage.
# The partition's layout goes into the top's GDS from beside its abstract.
FOREST_GDS ?= $(FOREST_VIEWS)/rse_forest.gds
CLUSTER_ORFS = $(ORFS) NUM_CORES=$(CLUSTER_THREADS) DESIGN_CONFIG=$(CLUSTER_CONFIG) \
  WORK_HOME=$(CLUSTER_DIR) FLOW_VARIANT=$(CLUSTER_VARIANT) CLUSTER_RTL="$(CLUSTER_RTL)" \
  FOREST_VIEWS=$(FOREST_VIEWS) ADDITIONAL_GDS=$(FOREST_GDS) $(CLUSTER_SETTINGS)
CLUSTER_RUN = $(CLUSTER_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)
CLUSTER_ROUTE_ORFS = $(CLUSTER_ORFS) NUM_CORES=$(CLUSTER_ROUTE_THREADS)

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-ir cluster-early cluster-clean

cluster-synth: $(CLUSTER_RESULTS)/1_synth.odb
cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb
cluster-place: $(CLUSTER_OUT)/place_timing.rpt
cluster-ir: $(CLUSTER_OUT)/ir.rpt

# content stamps
# The stages up to placement read config.mk only as far as its clock tree
# section, so that settings of later stages don't rebuild them.
CLUSTER_PLACE_CONFIG := $(CLUSTER_STAMPS)/config_place.mk

$(CLUSTER_PLACE_CONFIG): FORCE
	@mkdir -p $(@D)
	@sed '/^# clock tree$$/,$$d' $(CLUSTER_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLUSTER_STAMPS)/synth: $(CLUSTER_PLACE_CONFIG) FORCE
	@$(STAMP) $@ $(CLUSTER_PLACE_CONFIG) $(CLUSTER_RTL) $(addprefix --data ,$(CLUSTER_VIEWS)) \
	  --text "$(ORFS_DONT_USE)"

$(CLUSTER_STAMPS)/sdc: FORCE
	@$(STAMP) $@ $(CLUSTER_SDC)

$(CLUSTER_STAMPS)/floorplan: $(CLUSTER_PLACE_CONFIG) FORCE
	@$(STAMP) $@ $(CLUSTER_PLACE_CONFIG) flow/rse_cluster/outline.tcl flow/rse_cluster/io.tcl \
	  flow/rse_cluster/floorplan.tcl flow/rse_cluster/channel.tcl flow/rse_cluster/pdn.tcl \
	  flow/rse_cluster/pdn_finish.tcl \
	  flow/common/scan_replace.tcl \
	  --text "$(CLUSTER_SETTINGS)"

$(CLUSTER_STAMPS)/place: $(CLUSTER_PLACE_CONFIG) FORCE
	@$(STAMP) $@ $(CLUSTER_PLACE_CONFIG) $(addprefix flow/rse_cluster/,global_place_finish.tcl scan_chains.tcl \
	  partition_inputs.tcl partition_outputs.tcl)

$(CLUSTER_VIEWS):
	@echo "missing partition view $@: set FOREST_VIEWS to the folder of the rse_forest abstract" >&2
	@false

# synthesis
$(CLUSTER_RESULTS)/1_2_yosys.v: $(CLUSTER_STAMPS)/synth
	@mkdir -p $(CLUSTER_OUT)
	$(call timed,synth,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-yosys-canonicalize do-yosys

$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_STAMPS)/sdc
	cp flow/rse_cluster/flow.sdc $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(call timed,synth-odb,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-1_synth

# floorplan, partitions and SRAMs, ports, taps and grid
$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_STAMPS)/floorplan
	$(call timed,floorplan,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-floorplan

# IR drop at the floorplan
# The partition's logic is put at 56.5 mW beside its 48 mW of SRAMs, which
# makes the 104.5 mW that the partition's own sign-off run gives it
# (forest-route-3).
IR_FOREST_LOGIC_MW := 56.5
IR_PAD             := 12
IR_PITCHES         := 54 48 43.2 36 32.4 28.8
IR_SOURCE_PITCH    := 36

$(CLUSTER_OUT)/ir.rpt: $(CLUSTER_RESULTS)/2_floorplan.odb flow/rse_cluster/ir.tcl
	$(call timed,ir,$(CLUSTER_OUT)) $(call CLUSTER_RUN,flow/rse_cluster/ir.tcl,ir) IR_ODB=2_floorplan.odb \
	  IR_REPORT=$@ IR_DIR=$(CLUSTER_OUT)/ir IR_FOREST_LOGIC_MW=$(IR_FOREST_LOGIC_MW) \
	  IR_PAD=$(IR_PAD) IR_PITCHES="$(IR_PITCHES)" IR_SOURCE_PITCH=$(IR_SOURCE_PITCH)

# placement, with the scan chains stitched after global placement
$(CLUSTER_RESULTS)/3_5_place_dp.odb: $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_STAMPS)/place
	$(call timed,place,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop \
	  do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

# Setup is repaired once more at placement, and the clock tree starts from
# the repaired database, which saves repair passes after the tree.
$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_RESULTS)/3_5_place_dp.odb
	$(call timed,place-repair,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-3_6_place_repair_timing
	cp $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb $@

$(CLUSTER_OUT)/place_timing.rpt: $(CLUSTER_RESULTS)/3_place.odb flow/rse_cluster/report.tcl
	$(call CLUSTER_RUN,flow/rse_cluster/report.tcl,place_report) REPORT_ODB=3_5_place_dp.odb \
	  REPORT_SDC=3_place.sdc REPORT_FILE=$(CLUSTER_OUT)/place_unrepaired_timing.rpt
	$(call CLUSTER_RUN,flow/rse_cluster/report.tcl,place_repaired_report) \
	  REPORT_ODB=3_place.odb REPORT_FILE=$@

# clock tree, with the partitions balanced on their reference register at
# SS and FF and the SRAMs hung on the register tree
FOREST_REFERENCES := $(FOREST_VIEWS)/rse_forest_WC.reference $(FOREST_VIEWS)/rse_forest_BC.reference

$(CLUSTER_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(CLUSTER_CONFIG) $(addprefix flow/rse_cluster/,cts_prepare.tcl cts_finish.tcl clock_tree.tcl) \
	  flow/common/stage_report.tcl flow/common/block_ports.tcl $(addprefix --data ,$(FOREST_REFERENCES))

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_STAMPS)/cts $(CLUSTER_STAMPS)/sdc
	$(call timed,cts,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-4_1_cts do-4_cts

$(CLUSTER_OUT)/cts.ok: $(CLUSTER_RESULTS)/4_cts.odb
	cp $(CLUSTER_REPORTS)/cluster_cts.rpt $(CLUSTER_OUT)/cts_report.rpt
	grep -E "FLW-087[2469]|FLW-0885|FLW-095[89]" $(CLUSTER_LOGS)/4_1_cts.log | tee $(CLUSTER_OUT)/sram_clocks.rpt
	touch $@

# global route, judged before detailed routing starts
# A floor given on the command line stands for a run that must reach GDS
# with a known miss, and its record says so. The own clock report then reads
# the router's layer-aware estimate (the stage's SPEF, the same RC at SS and
# FF) and stops the build when a partition lies outside its window there.
$(CLUSTER_STAMPS)/route: FORCE
	@$(STAMP) $@ $(CLUSTER_CONFIG) flow/rse_cluster/grt_review.tcl flow/rse_cluster/grt_clock.tcl flow/rse_cluster/grt_load.tcl \
	  flow/rse_cluster/clock_tree.tcl flow/common/block_ports.tcl flow/common/stage_report.tcl \
	  flow/rse_forest/route_gate.py

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_OUT)/cts.ok $(CLUSTER_STAMPS)/route
	$(call timed,grt,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-5_1_grt
	mv $@ $(CLUSTER_RESULTS)/5_1_grt_stock.odb
	$(call timed,grt-clock,$(CLUSTER_OUT)) $(call CLUSTER_RUN,flow/rse_cluster/grt_clock.tcl,5_1_grt_clock)
	$(call timed,grt-review,$(CLUSTER_OUT)) $(call CLUSTER_RUN,flow/rse_cluster/grt_review.tcl,5_1_grt_review)

$(CLUSTER_OUT)/grt.ok: $(CLUSTER_RESULTS)/5_1_grt.odb
	cp $(CLUSTER_REPORTS)/cluster_grt.rpt $(CLUSTER_OUT)/grt_report.rpt
	cp $(CLUSTER_REPORTS)/cluster_congestion.png $(CLUSTER_OUT)/grt_congestion.png
	cp $(CLUSTER_REPORTS)/cluster_grt_endpoints.tsv $(CLUSTER_OUT)/grt_endpoints.tsv
	$(PYTHON) flow/rse_forest/route_gate.py $(CLUSTER_LOGS)/5_1_grt.log $(CLUSTER_OUT)/grt_report.rpt \
	  --setup-floor $(or $(CLUSTER_GRT_SETUP_FLOOR),$(call cluster_setting,CLUSTER_GRT_SETUP_FLOOR)) \
	  --hold-floor $(or $(CLUSTER_GRT_HOLD_FLOOR),$(call cluster_setting,CLUSTER_GRT_HOLD_FLOOR)) \
	  | tee $(CLUSTER_OUT)/grt_gate.rpt
	$(MAKE) --no-print-directory clock-report-cluster OWN_CHECKS_DIR=$(CLUSTER_OUT)/grt_clock \
	  CLUSTER_CLOCK_ODB=$(CLUSTER_RESULTS)/5_1_grt.odb CLUSTER_CLOCK_SDC=$(CLUSTER_RESULTS)/5_1_grt.sdc \
	  CLUSTER_CLOCK_SPEF=$(CLUSTER_REPORTS)/cluster_grt_WC.spef
	touch $@

# detailed route and fill cells
$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_OUT)/grt.ok
	$(call timed,route,$(CLUSTER_OUT)) $(CLUSTER_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A count of markers given on the command line stands for a run that must
# reach GDS with known router markers, and its record says so.
CLUSTER_ROUTE_MARKERS ?= 0

$(CLUSTER_OUT)/route.ok: $(CLUSTER_RESULTS)/5_route.odb
	@markers=$$(grep -c "^violation type" $(CLUSTER_REPORTS)/5_route_drc.rpt || true); \
	  echo "detailed route: $$markers violations, $(CLUSTER_ROUTE_MARKERS) allowed" | tee $(CLUSTER_OUT)/route_drc.rpt; \
	  test "$$markers" -le $(CLUSTER_ROUTE_MARKERS)
	touch $@

# final database, netlist and GDS
$(CLUSTER_STAMPS)/final: FORCE
	@$(STAMP) $@ $(CLUSTER_CONFIG) flow/rse_cluster/final_prepare.tcl flow/rse_cluster/final_review.tcl \
	  flow/common/stage_report.tcl

$(CLUSTER_RESULTS)/6_final.odb: $(CLUSTER_OUT)/route.ok $(CLUSTER_STAMPS)/final
	$(call timed,final,$(CLUSTER_OUT)) $(CLUSTER_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.odb $(FOREST_GDS)
	$(call timed,gds,$(CLUSTER_OUT)) $(CLUSTER_ORFS) do-gds

$(CLUSTER_OUT)/final.ok: $(CLUSTER_RESULTS)/6_final.gds
	cp $(CLUSTER_REPORTS)/cluster_final.rpt $(CLUSTER_OUT)/final_report.rpt
	ls -l $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_RESULTS)/6_final.v
	touch $@

# ECO on the routed top
# Slew, capacitance, setup and hold are repaired on the routed database with
# its extracted parasitics, and only the nets that changed, with their
# neighbours, are routed again. The clock edits come first: far registers of
# slow leaves get a buffer of their own (eco_clock.tcl); once those are
# estimated, late port registers are brought back, setup misses are taken up
# by leaf delay, slow partition inputs are isolated from their drivers'
# other loads, and the top cells of partition ports near or beyond their
# budgets are spread along their run (eco_late.tcl). The partition clocks and outputs are handled by
# the tree and placement stages, and the routed top of cluster-route-9 met
# their window and loads before this stage. The settings stay out of
# config.mk, whose content stamps every stage from the clock tree on.
CLUSTER_ECO_SETTINGS := \
  ECO_SDC=flow/rse_cluster/eco.sdc \
  ECO_SLEW_MARGIN=10 \
  ECO_CAP_MARGIN=10 \
  ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=10 \
  ECO_BUFFERED_PORTS="scan_out*" \
  ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R \
  ECO_EDIT_TCL=flow/rse_cluster/eco_clock.tcl \
  ECO_LATE_EDIT_TCL=flow/rse_cluster/eco_late.tcl \
  ECO_CLOCK_SLEW=60 \
  ECO_CLOCK_NEAR=15 \
  ECO_PORT_LATE=40 \
  ECO_SKEW_STEP=20 \
  ECO_SKEW_MARGIN=40 \
  ECO_BUDGET_SDC=constraints/rse_forest.common.sdc \
  ECO_BUDGET_MARGIN=10 \
  ECO_BUDGET_SPAN=60 \
  ECO_BUDGET_BUFFER=BUFx12f_ASAP7_75t_L \
  ECO_ROUTE_ITERATIONS=10

$(CLUSTER_STAMPS)/eco: FORCE
	@$(STAMP) $@ $(CLUSTER_CONFIG) flow/common/eco.tcl flow/rse_cluster/eco_clock.tcl flow/rse_cluster/eco_late.tcl \
	  flow/rse_cluster/clock_tree.tcl flow/common/block_ports.tcl flow/rse_cluster/eco.sdc \
	  constraints/rse_forest.common.sdc \
	  --text '$(CLUSTER_ECO_SETTINGS)'

$(CLUSTER_RESULTS)/7_eco.odb: $(CLUSTER_OUT)/final.ok $(CLUSTER_STAMPS)/eco
	$(call timed,eco,$(CLUSTER_OUT)) $(CLUSTER_ROUTE_ORFS) run RUN_SCRIPT=flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=7_eco $(CLUSTER_ECO_SETTINGS)

# streamed as the final stage streams, from a DEF in the same folder, since
# the technology file finds its LEFs from there
define cluster_stream
	$(call CLUSTER_RUN,flow/common/eco_def.tcl,$(1)_def) ECO_DEF_STAGE=$(1)
	$(call timed,$(2),$(CLUSTER_OUT)) gds_files="$$($(CLUSTER_ORFS) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: //p')"; \
	  GDS_ALLOW_EMPTY="$$($(CLUSTER_ORFS) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')" \
	  klayout -zz -rd design_name=rse_cluster -rd in_def=$(CLUSTER_RESULTS)/$(1).def -rd in_files="$$gds_files" \
	  -rd seal_file= -rd out_file=$(basename $@).tmp.gds -rd tech_file=$(CLUSTER_DIR)/objects/asap7/rse_cluster/$(CLUSTER_VARIANT)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_LOGS)/$(1)_gds.log 2>&1 \
	  || { cat $(CLUSTER_LOGS)/$(1)_gds.log; false; }
	! grep "ERROR" $(CLUSTER_LOGS)/$(1)_gds.log
	mv $(basename $@).tmp.gds $@
endef

$(CLUSTER_RESULTS)/7_eco.gds: $(CLUSTER_RESULTS)/7_eco.odb $(FOREST_GDS)
	$(call cluster_stream,7_eco,eco-gds)

$(CLUSTER_OUT)/eco.ok: $(CLUSTER_RESULTS)/7_eco.gds
	@markers=$$(grep -c "^violation type" $(CLUSTER_REPORTS)/7_eco_drc.rpt || true); \
	  echo "ECO detailed route: $$markers violations, $(CLUSTER_ROUTE_MARKERS) allowed" | tee $(CLUSTER_OUT)/eco_drc.rpt; \
	  test "$$markers" -le $(CLUSTER_ROUTE_MARKERS)
	grep -E "FLW-088[12]|worst slack" $(CLUSTER_LOGS)/7_eco.log | tee $(CLUSTER_OUT)/eco_report.rpt
	ls -l $(CLUSTER_RESULTS)/7_eco.odb $(CLUSTER_RESULTS)/7_eco.gds $(CLUSTER_RESULTS)/7_eco.v \
	  $(CLUSTER_RESULTS)/7_eco.spef
	touch $@

# flavour swap on the routed ECO database
# The cells of the worst setup path are swapped to a faster flavour of the
# same footprint, as in the partition's flow, so that no wire moves. The ECO
# stage of release-1.2-rc1 repaired u_model_loader's load paths on placement
# estimates of its new nets, and they read -19.1 ps once routed. Its database
# is the top's final result. A swap is undone where the worst hold slack
# falls below the floor, so a floor above the routed ECO database's own worst
# hold undoes every swap: release-1.3-rc1's ECO stage read hold +4.64 ps and
# the floor of 5 ps left its -19.8 ps setup miss with no swap. The floor is 4 ps.
CLUSTER_FINAL := 8_vt
CLUSTER_VT_SETTINGS := \
  ECO_VT_START=7_eco \
  ECO_VT_STAGE=8_vt \
  ECO_VT_SETUP_MARGIN=10 \
  ECO_VT_HOLD_FLOOR=4 \
  ECO_VT_MAX_SWAPS=300

$(CLUSTER_STAMPS)/vt: FORCE
	@$(STAMP) $@ $(CLUSTER_CONFIG) flow/common/eco_vt.tcl --text '$(CLUSTER_VT_SETTINGS)'

$(CLUSTER_RESULTS)/8_vt.odb: $(CLUSTER_OUT)/eco.ok $(CLUSTER_STAMPS)/vt
	$(call timed,vt,$(CLUSTER_OUT)) $(call CLUSTER_RUN,flow/common/eco_vt.tcl,8_vt) $(CLUSTER_VT_SETTINGS)

$(CLUSTER_RESULTS)/8_vt.gds: $(CLUSTER_RESULTS)/8_vt.odb $(FOREST_GDS)
	$(call cluster_stream,8_vt,vt-gds)

$(CLUSTER_OUT)/vt.ok: $(CLUSTER_RESULTS)/8_vt.gds
	grep -E "FLW-097[234]|worst slack" $(CLUSTER_LOGS)/8_vt.log | tee $(CLUSTER_OUT)/vt_report.rpt
	ls -l $(CLUSTER_RESULTS)/8_vt.odb $(CLUSTER_RESULTS)/8_vt.gds $(CLUSTER_RESULTS)/8_vt.v \
	  $(CLUSTER_RESULTS)/8_vt.spef
	touch $@

.PHONY: cluster-cts cluster-grt cluster-route cluster-final cluster-eco cluster-vt
cluster-cts: $(CLUSTER_OUT)/cts.ok
cluster-grt: $(CLUSTER_OUT)/grt.ok
cluster-route: $(CLUSTER_OUT)/route.ok
cluster-final: $(CLUSTER_OUT)/final.ok
cluster-eco: $(CLUSTER_OUT)/eco.ok
cluster-vt: $(CLUSTER_OUT)/vt.ok

cluster-early: $(CLUSTER_RESULTS)/1_synth.odb
	signoff run signoff/rse_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v --out $(CLUSTER_OUT)/early

cluster-clean:
	rm -rf $(CLUSTER_DIR)/results/asap7/rse_cluster/$(CLUSTER_VARIANT) \
	  $(CLUSTER_DIR)/logs/asap7/rse_cluster/$(CLUSTER_VARIANT) \
	  $(CLUSTER_DIR)/reports/asap7/rse_cluster/$(CLUSTER_VARIANT) \
	  $(CLUSTER_DIR)/objects/asap7/rse_cluster/$(CLUSTER_VARIANT) $(CLUSTER_OUT)

# a netlist of the top with the partition as a black box of its RTL ports, for
# an early sign-off run where the partition has not been routed (CI)
CLUSTER_PORTS_RESULTS := $(CLUSTER_DIR)/results/asap7/rse_cluster/ports
CLUSTER_PORTS_ORFS = $(ORFS) NUM_CORES=$(CLUSTER_THREADS) DESIGN_CONFIG=$(CLUSTER_CONFIG) \
  WORK_HOME=$(CLUSTER_DIR) FLOW_VARIANT=ports CLUSTER_RTL="$(CLUSTER_RTL) $(FOREST_ONLY_RTL)" \
  SYNTH_BLACKBOXES=rse_forest FOREST_LEF= FOREST_LIB_SLOW="$(PORTS_SRAM_LIBS)" FOREST_LIB_FAST=

# the partition's SRAM views, because the front end resolves every module
# below the black box
PORTS_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

$(CLUSTER_DIR)/ports/stamps/synth: FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(CLUSTER_CONFIG) $(CLUSTER_RTL) $(FOREST_ONLY_RTL) --text "$(ORFS_DONT_USE)"

# The black box keeps its parameters in the netlist, which the timer cannot
# read on a cell, so they are dropped from the four instances.
$(CLUSTER_PORTS_RESULTS)/1_2_yosys.v: $(CLUSTER_DIR)/ports/stamps/synth flow/rse_cluster/drop_parameters.py
	$(CLUSTER_PORTS_ORFS) do-yosys-canonicalize do-yosys
	$(PYTHON) flow/rse_cluster/drop_parameters.py $@ rse_forest 4

.PHONY: cluster-ports-synth cluster-ports-early
cluster-ports-synth: $(CLUSTER_PORTS_RESULTS)/1_2_yosys.v

cluster-ports-early: $(CLUSTER_PORTS_RESULTS)/1_2_yosys.v
	signoff run signoff/rse_cluster.toml --early $< -D forest=$(CLUSTER_DIR)/ports/none \
	  --out build/signoff-ci/rse_cluster.early

# partition port budgets against flat timing of both levels, at each instance
# The partition's sign-off drives each input with a BUFx4_ASAP7_75t_R, whose
# edge at its clock port is 58.3 ps at SS and 28.0 ps at FF. Each input pin
# in the top may be 10% slower, as its clock pin may.
PARTITION_INPUT_TRANSITION := 64.1 30.8
PARTITION_BUDGETS = $(PYTHON) scripts/partition_budgets.py --transition $(PARTITION_INPUT_TRANSITION)

.PHONY: cluster-budgets cluster-budgets-cases
cluster-budgets:
	@test -f $(FLAT_DIR)/budgets.csv || { echo "cluster-budgets: no $(FLAT_DIR)/budgets.csv: run make flat-timing first"; false; }
	$(PARTITION_BUDGETS) --figures $(FLAT_DIR)/budgets.csv | tee $(FLAT_DIR)/budgets.rpt

# The cases are copies of the budgets.csv of release 1.0's flat timing, one
# with a figure raised over its budget and a transition over its limit, the
# other with a row removed. Each must be refused.
cluster-budgets-cases:
	! $(PARTITION_BUDGETS) --figures tests/cases/budgets_over.csv > build/budgets_over.rpt
	grep "FAIL: func u_forest1 features latest 331.0 ps above 320.0 ps" build/budgets_over.rpt
	grep "FAIL: u_forest2/rst_n transition 70.0 ps above 64.1 ps at SS" build/budgets_over.rpt
	! $(PARTITION_BUDGETS) --figures tests/cases/budgets_missing.csv > build/budgets_missing.rpt
	grep "FAIL: .* has no figure for shift ff u_forest3 scan_out" build/budgets_missing.rpt

# load on every partition output in the routed top, against the set_load of
# the partition's constraints, which its sign-off times its outputs with
PARTITION_LOAD = $(shell sed -nE 's/^set_load +([0-9.]+) +\[all_outputs\].*/\1/p' constraints/rse_forest.common.sdc)
LOADS_DIR ?= $(OWN_CLUSTER)
# $(1) netlist, $(2) SPEF, $(3) limit, $(4) report
partition_loads = LOADS_LIBERTY="$$($(CLUSTER_ORFS) print-WC_LIB_FILES | sed -n 's/^WC_LIB_FILES: //p')" \
  LOADS_NETLIST=$(1) LOADS_SPEF=$(2) LOADS_DESIGN=rse_cluster LOADS_BLOCK=rse_forest LOADS_LIMIT=$(3) \
  sta -threads 1 -no_init -no_splash -exit scripts/partition_loads.tcl > $(4) 2>&1

.PHONY: cluster-loads cluster-loads-cases
cluster-loads:
	@mkdir -p $(LOADS_DIR)
	@test -n "$(PARTITION_LOAD)" || { echo "cluster-loads: no set_load on all outputs in constraints/rse_forest.common.sdc"; false; }
	$(call partition_loads,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef,$(PARTITION_LOAD),$(LOADS_DIR)/partition_loads.rpt) \
	  || { grep -v "^Warning" $(LOADS_DIR)/partition_loads.rpt | tail -20; false; }
	grep -v "^Warning" $(LOADS_DIR)/partition_loads.rpt

# a limit below every routed load, and parasitics that are not there, must
# each be refused
cluster-loads-cases:
	@mkdir -p $(LOADS_DIR)/cases
	! { $(call partition_loads,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef,0.1,$(LOADS_DIR)/cases/low_limit.rpt); }
	grep -q "^FAIL: u_forest0/.* load .* above 0.10 fF" $(LOADS_DIR)/cases/low_limit.rpt
	grep -q "^partition loads: FAIL, .* pins above 0.1 fF" $(LOADS_DIR)/cases/low_limit.rpt
	! { $(call partition_loads,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v,$(LOADS_DIR)/cases/missing.spef,$(PARTITION_LOAD),$(LOADS_DIR)/cases/no_spef.rpt); }
	grep -q "^partition loads: FAIL: cannot read .*missing.spef (LOADS_SPEF)" $(LOADS_DIR)/cases/no_spef.rpt
	@echo "cluster-loads-cases: a low limit and missing parasitics were refused"

# abstract for the chip: LEF, and Liberty in one session a corner
CLUSTER_ABSTRACT := $(CLUSTER_OUT)/abstract

$(CLUSTER_STAMPS)/abstract: FORCE
	@$(STAMP) $@ $(CLUSTER_CONFIG) flow/rse_cluster/abstract_lef.tcl flow/common/abstract_lib.tcl \
	  constraints/rse_cluster.abstract.sdc

$(CLUSTER_OUT)/abstract.ok: $(CLUSTER_OUT)/vt.ok $(CLUSTER_STAMPS)/abstract $(CLUSTER_STAMPS)/sdc
	mkdir -p $(CLUSTER_ABSTRACT)
	$(call CLUSTER_RUN,flow/rse_cluster/abstract_lef.tcl,abstract_lef) CLUSTER_ABSTRACT_DIR=$(CLUSTER_ABSTRACT) \
	  ABSTRACT_STAGE=$(CLUSTER_FINAL)
	$(foreach corner,WC BC TC,$(call CLUSTER_RUN,flow/common/abstract_lib.tcl,abstract_$(corner)) \
	  CORNERS=$(corner) ABSTRACT_DIR=$(CLUSTER_ABSTRACT) ABSTRACT_STAGE=$(CLUSTER_FINAL) \
	  ABSTRACT_TRANSITION_MARGIN=$(BLOCK_CLOCK_SLEW_MARGIN) \
	  VIEW_SDC=$(call cluster_setting,CLUSTER_VIEW_SDC) && ) true
	ls -l $(CLUSTER_ABSTRACT)
	touch $@

.PHONY: cluster-abstract
cluster-abstract: $(CLUSTER_OUT)/abstract.ok
