# scan shift simulation of the gate-level netlists
SCAN_SHIFT_DIR       ?= build/scan_shift
FOREST_SCAN_NETLIST  ?= $(FOREST_RESULTS)/$(FOREST_FINAL).v
CLUSTER_SCAN_NETLIST ?= $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v

SCAN_LIBERTY := $(wildcard $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(SCAN_LIBERTY) --jobs 2

.PHONY: scan-shift-forest scan-shift-cluster scan-shift-cases

scan-shift-forest:
	$(SCAN_SHIFT) $(FOREST_SCAN_NETLIST) --top rse_forest --work $(SCAN_SHIFT_DIR)/rse_forest

# The top netlist is written from a database when it is named after one, for
# example CLUSTER_SCAN_NETLIST=$(SCAN_SHIFT_DIR)/rse_cluster_3_place.v. The
# database is read as it stands and never made here, so that this target does
# not start the top's flow.
scan-shift-cluster: $(filter $(SCAN_SHIFT_DIR)/rse_cluster_%.v,$(CLUSTER_SCAN_NETLIST))
	$(SCAN_SHIFT) $(CLUSTER_SCAN_NETLIST) $(FOREST_SCAN_NETLIST) --top rse_cluster \
	  --work $(SCAN_SHIFT_DIR)/rse_cluster

$(SCAN_SHIFT_DIR)/rse_cluster_%.v: FORCE
	@test -f $(CLUSTER_RESULTS)/$*.odb || (echo "FAIL missing database $(CLUSTER_RESULTS)/$*.odb"; false)
	@mkdir -p $(@D)
	SCAN_ODB=$(CLUSTER_RESULTS)/$*.odb SCAN_NETLIST=$@ openroad -no_init -exit scripts/scan_netlist.tcl \
	  > $@.log 2>&1 || (cat $@.log; false)

# each broken copy of the partition netlist must fail with its own message
SCAN_CASES := break:'stops at' skip:'on no chain' falling:'shifted'

scan-shift-cases:
	@mkdir -p $(SCAN_SHIFT_DIR)/cases
	@for entry in $(SCAN_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; log=$(SCAN_SHIFT_DIR)/cases/$$case.log; \
	  tclsh tests/cases/scan_mutate.tcl $$case $(FOREST_SCAN_NETLIST) $(SCAN_SHIFT_DIR)/cases/$$case.v; \
	  if $(SCAN_SHIFT) $(SCAN_SHIFT_DIR)/cases/$$case.v --top rse_forest \
	      --work $(SCAN_SHIFT_DIR)/cases/$$case > $$log 2>&1; then \
	    cat $$log; echo "case $$case: FAIL, the broken netlist passed"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log; \
	  if ! grep -q "^FAIL.*$$expected" $$log; then \
	    echo "case $$case: FAIL, no error '$$expected'"; exit 1; \
	  fi; \
	  echo "case $$case: failed as expected"; \
	done
