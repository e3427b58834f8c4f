FOREST_DIR     ?= build/rse_forest
FOREST_RESULTS := $(FOREST_DIR)/results/asap7/rse_forest/base
FOREST_STAMPS  := $(FOREST_DIR)/stamps
FOREST_LOGS    := $(FOREST_DIR)/logs/asap7/rse_forest/base
FOREST_REPORTS := $(FOREST_DIR)/reports/asap7/rse_forest/base

FOREST_RTL := $(addprefix rtl/,rse_forest_pkg.sv rse_forest.sv rse_feature_buffer.sv rse_model_write.sv rse_lane.sv \
  rse_reduce.sv rse_clock_gate.sv rse_sram_256x32.sv rse_sram_128x64.sv)
FOREST_SDC := $(wildcard constraints/rse_forest.*.sdc)
FOREST_CONFIG := flow/rse_forest/config.mk

# a setting of config.mk, for recipes outside the flow
forest_setting = $(shell sed -nE 's/^export +$(1) *:?= *//p' $(FOREST_CONFIG))

FOREST_ORFS = $(ORFS) DESIGN_CONFIG=$(FOREST_CONFIG) WORK_HOME=$(FOREST_DIR) \
  FOREST_RTL="$(FOREST_RTL) $(FOREST_EXTRA_RTL)"

# openroad scripts of our own, in the flow's environment
FOREST_RUN = $(FOREST_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)
FOREST_CHECK = $(call FOREST_RUN,flow/common/flow_checks.tcl,$(2)_checks) FLOW_CHECK_ODB=$(1) \
  FLOW_CHECK_SDC="constraints/rse_forest.func.sdc constraints/rse_forest.shift.sdc" \
  FLOW_CHECK_REPORT=$(FOREST_DIR)/$(2)_checks.rpt

.PHONY: forest-synth forest-floorplan forest-gpl forest-place forest-check \
  forest-ir forest-early forest-clean forest-cts forest-route forest-final forest-abstract forest-eco forest-vt

forest-synth: $(FOREST_RESULTS)/1_synth.odb
forest-floorplan: $(FOREST_DIR)/floorplan.ok
forest-gpl: $(FOREST_DIR)/gpl.ok
forest-place: $(FOREST_DIR)/place.ok
forest-ir: $(FOREST_DIR)/ir.rpt
forest-cts: $(FOREST_DIR)/cts.ok
forest-route: $(FOREST_DIR)/route.ok
forest-final: $(FOREST_DIR)/final.ok
forest-abstract: $(FOREST_DIR)/abstract.ok
forest-eco: $(FOREST_DIR)/eco.ok
forest-vt: $(FOREST_DIR)/vt.ok

# content stamps
# The stages up to placement read config.mk only as far as its clock tree
# section, so that settings of later stages don't rebuild them.
FOREST_PLACE_CONFIG := $(FOREST_STAMPS)/config_place.mk

$(FOREST_PLACE_CONFIG): FORCE
	@mkdir -p $(@D)
	@sed '/^# clock tree$$/,$$d' $(FOREST_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FOREST_STAMPS)/synth: $(FOREST_PLACE_CONFIG) FORCE
	@$(STAMP) $@ $(FOREST_PLACE_CONFIG) constraints/rse_forest.func.sdc $(FOREST_RTL) $(FOREST_EXTRA_RTL) \
	  --text "$(ORFS_DONT_USE) $(THREADS)"

$(FOREST_STAMPS)/sdc: FORCE
	@$(STAMP) $@ $(FOREST_SDC)

$(FOREST_STAMPS)/floorplan: $(FOREST_PLACE_CONFIG) FORCE
	@$(STAMP) $@ $(FOREST_PLACE_CONFIG) $(addprefix flow/rse_forest/,core_size.tcl macro_bands.tcl floorplan.tcl \
	  pins.tcl pdn.tcl blockages.tcl) \
	  flow/common/scan_replace.tcl

$(FOREST_STAMPS)/place: $(FOREST_PLACE_CONFIG) FORCE
	@$(STAMP) $@ $(FOREST_PLACE_CONFIG) flow/common/scan_stitch.tcl \
	  flow/rse_forest/global_place.tcl flow/rse_forest/detail_place.tcl

$(FOREST_STAMPS)/checks: FORCE
	@$(STAMP) $@ flow/common/flow_checks.tcl flow/common/place_report.tcl flow/common/save_image.tcl \
	  scripts/check_floorplan.py $(FOREST_SDC)

# synthesis
$(FOREST_RESULTS)/1_2_yosys.v: $(FOREST_STAMPS)/synth
	$(call timed,synth,$(FOREST_DIR)) $(FOREST_ORFS) do-yosys-canonicalize do-yosys

$(FOREST_RESULTS)/1_synth.odb: $(FOREST_RESULTS)/1_2_yosys.v $(FOREST_STAMPS)/sdc
	cp constraints/rse_forest.flow.sdc $(FOREST_RESULTS)/1_2_yosys.sdc
	$(call timed,synth-odb,$(FOREST_DIR)) $(FOREST_ORFS) do-1_synth

# floorplan, macros, pins, taps and grid
$(FOREST_RESULTS)/2_floorplan.odb: $(FOREST_RESULTS)/1_synth.odb $(FOREST_STAMPS)/floorplan
	$(call timed,floorplan,$(FOREST_DIR)) $(FOREST_ORFS) do-floorplan

$(FOREST_DIR)/floorplan.ok: $(FOREST_RESULTS)/2_floorplan.odb $(FOREST_STAMPS)/checks
	$(PYTHON) scripts/check_floorplan.py --stage floorplan $(FOREST_RESULTS)/2_floorplan.odb \
	  | tee $(FOREST_DIR)/check_floorplan.rpt
	touch $@

$(FOREST_DIR)/ir.rpt: $(FOREST_RESULTS)/2_floorplan.odb flow/rse_forest/ir.tcl
	$(call timed,ir,$(FOREST_DIR)) $(call FOREST_RUN,flow/rse_forest/ir.tcl,ir) IR_REPORT=$@

# global placement, with the scan chains stitched once cells have places
$(FOREST_RESULTS)/3_3_place_gp.odb: $(FOREST_RESULTS)/2_floorplan.odb $(FOREST_STAMPS)/place
	$(call timed,gpl,$(FOREST_DIR)) $(FOREST_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FOREST_DIR)/gpl.ok: $(FOREST_RESULTS)/3_3_place_gp.odb $(FOREST_STAMPS)/checks
	$(call FOREST_CHECK,3_3_place_gp.odb,gpl)
	touch $@

# repair and detailed placement
$(FOREST_RESULTS)/3_place.odb: $(FOREST_DIR)/gpl.ok
	$(call timed,place,$(FOREST_DIR)) $(FOREST_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FOREST_DIR)/place.ok: $(FOREST_RESULTS)/3_place.odb $(FOREST_STAMPS)/checks
	$(call FOREST_CHECK,3_place.odb,place) FLOW_CHECK_LEGAL=1
	$(PYTHON) scripts/check_floorplan.py --stage place $(FOREST_RESULTS)/3_place.odb \
	  | tee $(FOREST_DIR)/check_place.rpt
	$(call FOREST_RUN,flow/common/place_report.tcl,place_report) PLACE_REPORT_ODB=3_place.odb \
	  PLACE_REPORT_SDC=constraints/rse_forest.func.sdc > $(FOREST_DIR)/place_report.rpt
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FOREST_RESULTS)/3_place.odb IMAGE_PNG=$(FOREST_DIR)/place.png \
	  openroad -no_init -no_splash -exit flow/common/save_image.tcl > /dev/null
	touch $@

# clock tree, with the SRAMs hung on their lanes' register trees
$(FOREST_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(FOREST_CONFIG) $(addprefix flow/rse_forest/,cts_prepare.tcl cts_finish.tcl clock_tree.tcl \
	  stage_report.tcl) flow/common/scan_stitch.tcl flow/common/stage_report.tcl

$(FOREST_RESULTS)/4_cts.odb: $(FOREST_DIR)/place.ok $(FOREST_STAMPS)/cts $(FOREST_STAMPS)/sdc
	$(call timed,cts,$(FOREST_DIR)) $(FOREST_ORFS) do-4_1_cts do-4_cts

$(FOREST_DIR)/cts.ok: $(FOREST_RESULTS)/4_cts.odb $(FOREST_STAMPS)/checks
	$(call FOREST_CHECK,4_cts.odb,cts) FLOW_CHECK_LEGAL=1
	cp $(FOREST_REPORTS)/forest_cts.rpt $(FOREST_DIR)/cts_report.rpt
	touch $@

# global route, judged before detailed routing starts
$(FOREST_STAMPS)/route: FORCE
	@$(STAMP) $@ $(FOREST_CONFIG) $(addprefix flow/rse_forest/,grt_review.tcl stage_report.tcl \
	  route_gate.py) flow/common/stage_report.tcl

$(FOREST_RESULTS)/5_1_grt.odb: $(FOREST_DIR)/cts.ok $(FOREST_STAMPS)/route
	$(call timed,grt,$(FOREST_DIR)) $(FOREST_ORFS) do-5_1_grt

$(FOREST_DIR)/grt.ok: $(FOREST_RESULTS)/5_1_grt.odb
	cp $(FOREST_REPORTS)/forest_grt.rpt $(FOREST_DIR)/grt_report.rpt
	cp $(FOREST_REPORTS)/forest_congestion.png $(FOREST_DIR)/grt_congestion.png
	$(PYTHON) flow/rse_forest/route_gate.py $(FOREST_LOGS)/5_1_grt.log $(FOREST_DIR)/grt_report.rpt \
	  --setup-floor $(call forest_setting,FOREST_GRT_SETUP_FLOOR) \
	  --hold-floor $(call forest_setting,FOREST_GRT_HOLD_FLOOR) | tee $(FOREST_DIR)/grt_gate.rpt
	touch $@

# detailed route and fill cells
$(FOREST_RESULTS)/5_route.odb: $(FOREST_DIR)/grt.ok
	$(call timed,route,$(FOREST_DIR)) $(FOREST_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FOREST_DIR)/route.ok: $(FOREST_RESULTS)/5_route.odb
	@markers=$$(grep -c "^violation type" $(FOREST_REPORTS)/5_route_drc.rpt || true); \
	  echo "detailed route: $$markers violations" | tee $(FOREST_DIR)/route_drc.rpt; \
	  test "$$markers" = 0
	touch $@

# final database, netlist and GDS
$(FOREST_STAMPS)/final: FORCE
	@$(STAMP) $@ $(FOREST_CONFIG) flow/rse_forest/final_review.tcl flow/rse_forest/stage_report.tcl \
	  flow/common/stage_report.tcl

$(FOREST_RESULTS)/6_final.odb: $(FOREST_DIR)/route.ok $(FOREST_STAMPS)/final
	$(call timed,final,$(FOREST_DIR)) $(FOREST_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FOREST_RESULTS)/6_final.gds: $(FOREST_RESULTS)/6_final.odb
	$(call timed,gds,$(FOREST_DIR)) $(FOREST_ORFS) do-gds

$(FOREST_DIR)/final.ok: $(FOREST_RESULTS)/6_final.gds $(FOREST_STAMPS)/checks
	$(call FOREST_CHECK,6_final.odb,final) FLOW_CHECK_LEGAL=1
	cp $(FOREST_REPORTS)/forest_final.rpt $(FOREST_DIR)/final_report.rpt
	ls -l $(FOREST_RESULTS)/6_final.odb $(FOREST_RESULTS)/6_final.gds $(FOREST_RESULTS)/6_final.v \
	  $(FOREST_RESULTS)/1_2_yosys.v
	touch $@

# ECO on the routed partition
# Slew, capacitance, setup and hold are repaired on the routed database with
# its extracted parasitics, after leaf nets that capture setup misses are
# delayed where their registers' launches allow it (eco_clock.tcl), and the
# stage's database is the input of the flavour swap below. ECO_SKEW_STEP is
# about the delay of one BUFx12f on a leaf net at SS. The settings stay out of
# config.mk, whose content stamps every stage from the clock tree on.
FOREST_ECO_SETTINGS := \
  ECO_SLEW_MARGIN=10 \
  ECO_CAP_MARGIN=10 \
  ECO_SETUP_MARGIN=15 \
  ECO_HOLD_MARGIN=10 \
  ECO_BUFFERED_PORTS="scan_out*" \
  ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R \
  ECO_EDIT_TCL=flow/rse_forest/eco_clock.tcl \
  ECO_SKEW_CELL=BUFx12f_ASAP7_75t_L \
  ECO_SKEW_STEP=20 \
  ECO_SKEW_MARGIN=40 \
  ECO_ROUTE_ITERATIONS=6

$(FOREST_STAMPS)/eco: FORCE
	@$(STAMP) $@ $(FOREST_CONFIG) flow/common/eco.tcl flow/rse_forest/eco_clock.tcl --text '$(FOREST_ECO_SETTINGS)'

$(FOREST_RESULTS)/7_eco.odb: $(FOREST_DIR)/final.ok $(FOREST_STAMPS)/eco
	$(call timed,eco,$(FOREST_DIR)) $(call FOREST_RUN,flow/common/eco.tcl,7_eco) $(FOREST_ECO_SETTINGS)

# streamed as the final stage streams, from a DEF in the same folder
define forest_stream
	$(FOREST_ORFS) do-klayout_tech do-klayout
	$(call FOREST_RUN,flow/common/eco_def.tcl,$(1)_def) ECO_DEF_STAGE=$(1)
	$(call timed,$(2),$(FOREST_DIR)) gds_files=$$($(FOREST_ORFS) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: //p'); \
	  GDS_ALLOW_EMPTY="$$($(FOREST_ORFS) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')" \
	  klayout -zz -rd design_name=rse_forest -rd in_def=$(FOREST_RESULTS)/$(1).def -rd in_files="$$gds_files" \
	  -rd seal_file= -rd out_file=$(basename $@).tmp.gds -rd tech_file=$(FOREST_DIR)/objects/asap7/rse_forest/base/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FOREST_LOGS)/$(1)_gds.log 2>&1 \
	  || { cat $(FOREST_LOGS)/$(1)_gds.log; false; }
	! grep "ERROR" $(FOREST_LOGS)/$(1)_gds.log
	mv $(basename $@).tmp.gds $@
endef

$(FOREST_RESULTS)/7_eco.gds: $(FOREST_RESULTS)/7_eco.odb
	$(call forest_stream,7_eco,eco-gds)

$(FOREST_DIR)/eco.ok: $(FOREST_RESULTS)/7_eco.gds
	@markers=$$(grep -c "^violation type" $(FOREST_REPORTS)/7_eco_drc.rpt || true); \
	  echo "ECO detailed route: $$markers violations" | tee $(FOREST_DIR)/eco_drc.rpt; \
	  test "$$markers" = 0
	grep "FLW-088[12]" $(FOREST_LOGS)/7_eco.log | tee $(FOREST_DIR)/eco_report.rpt
	ls -l $(FOREST_RESULTS)/7_eco.odb $(FOREST_RESULTS)/7_eco.gds $(FOREST_RESULTS)/7_eco.v
	touch $@

# flavour swap on the routed ECO database
# The slowest stages of the worst setup path are swapped to a faster flavour of
# the same footprint until setup has ECO_VT_SETUP_MARGIN ps, so no wire moves.
# Its database is the partition's final result. The first build of release 1.2
# needed it because the ECO stage's slew repair put a buffer on a lane's
# feature select fanout whose routed wire came 61 ps long.
FOREST_FINAL := 8_vt
FOREST_VT_SETTINGS := \
  ECO_VT_START=7_eco \
  ECO_VT_STAGE=8_vt \
  ECO_VT_SETUP_MARGIN=10 \
  ECO_VT_HOLD_FLOOR=5 \
  ECO_VT_MAX_SWAPS=200

$(FOREST_STAMPS)/vt: FORCE
	@$(STAMP) $@ $(FOREST_CONFIG) flow/common/eco_vt.tcl --text '$(FOREST_VT_SETTINGS)'

$(FOREST_RESULTS)/8_vt.odb: $(FOREST_DIR)/eco.ok $(FOREST_STAMPS)/vt
	$(call timed,vt,$(FOREST_DIR)) $(call FOREST_RUN,flow/common/eco_vt.tcl,8_vt) $(FOREST_VT_SETTINGS)

$(FOREST_RESULTS)/8_vt.gds: $(FOREST_RESULTS)/8_vt.odb
	$(call forest_stream,8_vt,vt-gds)

$(FOREST_DIR)/vt.ok: $(FOREST_RESULTS)/8_vt.gds
	grep "FLW-097[234]" $(FOREST_LOGS)/8_vt.log | tee $(FOREST_DIR)/vt_report.rpt
	ls -l $(FOREST_RESULTS)/8_vt.odb $(FOREST_RESULTS)/8_vt.gds $(FOREST_RESULTS)/8_vt.v
	touch $@

# abstract: LEF, Liberty in one session a corner, and the layout that the
# top's GDS takes in
FOREST_ABSTRACT := $(FOREST_DIR)/abstract
FOREST_VIEW_CORNERS := WC BC TC

$(FOREST_STAMPS)/abstract: FORCE
	@$(STAMP) $@ $(FOREST_CONFIG) flow/rse_forest/abstract_lef.tcl flow/common/abstract_lib.tcl

$(FOREST_DIR)/abstract.ok: $(FOREST_DIR)/vt.ok $(FOREST_STAMPS)/abstract $(FOREST_STAMPS)/sdc
	mkdir -p $(FOREST_ABSTRACT)
	$(call FOREST_RUN,flow/rse_forest/abstract_lef.tcl,abstract_lef) FOREST_ABSTRACT_DIR=$(FOREST_ABSTRACT) \
	  ABSTRACT_STAGE=$(FOREST_FINAL)
	$(foreach corner,$(FOREST_VIEW_CORNERS),$(call FOREST_RUN,flow/common/abstract_lib.tcl,abstract_$(corner)) \
	  CORNERS=$(corner) ABSTRACT_DIR=$(FOREST_ABSTRACT) ABSTRACT_STAGE=$(FOREST_FINAL) \
	  ABSTRACT_TRANSITION_MARGIN=$(BLOCK_CLOCK_SLEW_MARGIN) \
	  VIEW_SDC=$(call forest_setting,FOREST_VIEW_SDC) && ) true
	cp $(FOREST_RESULTS)/$(FOREST_FINAL).gds $(FOREST_ABSTRACT)/rse_forest.gds
	ls -l $(FOREST_ABSTRACT)
	touch $@

forest-check: $(FOREST_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --stage place $(FOREST_RESULTS)/3_place.odb

forest-early: $(FOREST_DIR)/place.ok
	signoff run signoff/rse_forest.toml --early $(FOREST_RESULTS)/3_place.odb --out build/signoff-early/rse_forest

forest-clean:
	rm -rf $(FOREST_DIR)/results $(FOREST_DIR)/logs $(FOREST_DIR)/reports $(FOREST_DIR)/objects \
	  $(FOREST_STAMPS) $(FOREST_DIR)/*.ok

# the checks must reject these cases
FOREST_CASES := $(FOREST_DIR)/cases
FOREST_MOVED := $(FOREST_CASES)/moved_macro.odb

$(FOREST_MOVED): $(FOREST_RESULTS)/3_place.odb tests/cases/move_macro.tcl
	mkdir -p $(FOREST_CASES)
	MOVE_SOURCE=$< MOVE_TARGET=$@ MOVE_MACRO='g_lane\[2\].u_lane/u_leaf_ram/u_ram' MOVE_DX=-14 MOVE_DY=0.01 \
	  openroad -no_init -no_splash -exit tests/cases/move_macro.tcl > $(FOREST_CASES)/move_macro.log

.PHONY: forest-check-cases
forest-check-cases: $(FOREST_MOVED)
	! $(PYTHON) scripts/check_floorplan.py $(FOREST_MOVED) > $(FOREST_CASES)/moved_floorplan.rpt
	grep -q "FAIL" $(FOREST_CASES)/moved_floorplan.rpt
	! $(PYTHON) scripts/check_floorplan.py --set FOREST_NODE_CHANNEL=8 $(FOREST_RESULTS)/3_place.odb \
	  > $(FOREST_CASES)/wrong_setting.rpt
	grep -q "FAIL" $(FOREST_CASES)/wrong_setting.rpt
	cp $(FOREST_MOVED) $(FOREST_RESULTS)/cases_moved_macro.odb
	! $(call FOREST_CHECK,cases_moved_macro.odb,cases_moved) FLOW_CHECK_LEGAL=1 > /dev/null
	grep -q "overlap" $(FOREST_DIR)/cases_moved_checks.rpt
	! $(call FOREST_CHECK,3_place.odb,cases_sdc) FLOW_CHECK_LEGAL=1 \
	  FLOW_CHECK_SDC="tests/cases/rse_forest.unmatched.sdc tests/cases/rse_forest.unconstrained.sdc" > /dev/null
	grep -q "score_ready" $(FOREST_DIR)/cases_sdc_checks.rpt
	grep "FAIL" $(FOREST_DIR)/cases_moved_checks.rpt $(FOREST_DIR)/cases_sdc_checks.rpt \
	  $(FOREST_CASES)/moved_floorplan.rpt $(FOREST_CASES)/wrong_setting.rpt | sort -u | head -40
	@echo "every case was rejected"
