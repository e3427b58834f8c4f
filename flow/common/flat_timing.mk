FLAT_DIR            ?= build/flat_timing
FLAT_TOP_RESULTS    ?= $(CLUSTER_RESULTS)
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_RESULTS)/$(CLUSTER_FINAL).v
FLAT_TOP_SPEF       ?= $(FLAT_TOP_RESULTS)/$(CLUSTER_FINAL).spef
FLAT_FOREST_NETLIST ?= $(FOREST_RESULTS)/$(FOREST_FINAL).v
FLAT_FOREST_SPEF    ?= $(FOREST_RESULTS)/$(FOREST_FINAL).spef
# per-corner parasitics, where FF has its own
FLAT_TOP_SPEF_FF    ?=
FLAT_FOREST_SPEF_FF ?=
FLAT_MODES          ?= func shift
FLAT_CORNERS        ?= ss ff
# Set to 1 only while the top has no SPEF. Every figure is then labelled.
FLAT_NO_TOP_PARASITICS ?= 0

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
  --forest-netlist $(FLAT_FOREST_NETLIST) --forest-spef $(FLAT_FOREST_SPEF) \
  $(if $(FLAT_FOREST_SPEF_FF),--forest-spef-ff $(FLAT_FOREST_SPEF_FF)) --jobs 2

.PHONY: flat-timing flat-timing-cases flat-timing-placed-top

flat-timing:
	$(FLAT_TIMING) --out $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  $(if $(filter 1,$(FLAT_NO_TOP_PARASITICS)),--no-top-parasitics,--top-spef $(FLAT_TOP_SPEF) \
	  $(if $(FLAT_TOP_SPEF_FF),--top-spef-ff $(FLAT_TOP_SPEF_FF)))

# Bad inputs, each of which must stop the run with its own message. Until the
# top is routed, FLAT_TOP_NETLIST can name the netlist from
# flat-timing-placed-top.
FLAT_CASES = $(FLAT_DIR)/cases
FLAT_CASE_TOP = $(if $(wildcard $(FLAT_TOP_SPEF)),--top-spef $(FLAT_TOP_SPEF),--no-top-parasitics)

flat-timing-cases:
	rm -rf $(FLAT_CASES)
	mkdir -p $(FLAT_CASES)
	tclsh tests/cases/flat_bad_inputs.tcl $(FLAT_FOREST_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_CASES)
	! $(FLAT_TIMING) --out $(FLAT_CASES)/no_top_spef > $(FLAT_CASES)/no_top_spef.log
	grep -H "FAILED: the top parasitics are missing" $(FLAT_CASES)/no_top_spef.log
	! $(FLAT_TIMING) --out $(FLAT_CASES)/renamed --top-netlist $(FLAT_CASES)/renamed.v \
	  --modes func --corners ss $(FLAT_CASE_TOP) > $(FLAT_CASES)/renamed.log
	grep -H "FAILED: Error: rse_forest instances are" $(FLAT_CASES)/renamed.log
	! $(FLAT_TIMING) --out $(FLAT_CASES)/truncated --forest-spef $(FLAT_CASES)/truncated.spef \
	  --modes func --corners ss $(FLAT_CASE_TOP) > $(FLAT_CASES)/truncated.log
	grep -H "FAILED: Error: the SPEF leaves .* of u_forest0 without parasitics" $(FLAT_CASES)/truncated.log
	@echo "flat-timing-cases: 3 bad inputs refused"

# A netlist of the placed top and placement-estimated parasitics, to try the
# run before the top is routed. The estimate has no clock tree, so the top's
# slack from it means nothing. The database is not a prerequisite, so that
# this target never starts the top's flow.
FLAT_PLACED_ODB ?= $(FLAT_TOP_RESULTS)/3_place.odb
FLAT_ORFS_PRINT = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rse_cluster/config.mk print-$(1) | sed 's/^[^:]*: //')

flat-timing-placed-top:
	test -f $(FLAT_PLACED_ODB) || (echo "no placed top $(FLAT_PLACED_ODB)" >&2; false)
	mkdir -p $(FLAT_DIR)/placed
	FLAT_ODB=$(FLAT_PLACED_ODB) FLAT_VERILOG=$(FLAT_DIR)/placed/3_place.v \
	  FLAT_ESTIMATED_SPEF=$(FLAT_DIR)/placed/3_place_estimated.spef \
	  FLAT_LIBS="$(call FLAT_ORFS_PRINT,WC_NLDM_LIB_FILES) $(call FLAT_ORFS_PRINT,SRAM_LIBS)" \
	  openroad -threads 1 -no_init -no_splash -exit scripts/flat_timing.netlist.tcl \
	  > $(FLAT_DIR)/placed/netlist.log 2>&1 || (tail -20 $(FLAT_DIR)/placed/netlist.log; false)
