.DEFAULT_GOAL := forest-place

include flow/common/common.mk
include flow/rse_forest/rules.mk
include flow/rse_cluster/rules.mk
include flow/common/own_checks.mk
include flow/common/scan_shift.mk
include flow/common/flat_timing.mk

# checks run by CI (make test); each step's log is in build/test
TEST_STEPS := test-model test-cases test-xcheck test-function test-bench forest-place forest-check test-forest-early \
  cluster-ports-early

.PHONY: test test-model test-cases test-xcheck test-function test-bench test-forest-function test-cluster-function \
  test-forest-early

test:
	scripts/run_tests.sh $(TEST_STEPS)

test-model:
	python3 -m pytest -q tests

# the committed cases must be what the generator writes now
test-cases:
	rm -rf build/test/cases
	$(PYTHON) model/gen_cases.py --out build/test/cases
	diff -r -q --exclude=README.md --exclude='*.tcl' --exclude='*.sdc' --exclude='budgets_*.csv' --exclude=xcheck* \
	  build/test/cases tests/cases

test-xcheck:
	scripts/xcheck.sh

# both levels' function checks side by side
test-function:
	$(MAKE) --no-print-directory -j 2 test-forest-function test-cluster-function

test-forest-function:
	signoff run signoff/rse_forest.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/rse_forest \
	  > build/test/forest-function.log 2>&1 || (cat build/test/forest-function.log; false)
	cat build/test/forest-function.log

test-cluster-function:
	signoff run signoff/rse_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/rse_cluster \
	  > build/test/cluster-function.log 2>&1 || (cat build/test/cluster-function.log; false)
	cat build/test/cluster-function.log

# every testbench run, the lane-count builds and the power-up seeds included
test-bench:
	mkdir -p build/test
	tb/run.sh > build/test/bench.log 2>&1 || (cat build/test/bench.log; false)
	cat build/test/bench.log

test-forest-early: $(FOREST_DIR)/place.ok
	signoff run signoff/rse_forest.toml --early $(FOREST_RESULTS)/3_place.odb \
	  --out build/signoff-ci/rse_forest.early

# hand-off views of both levels, with the flat timing reports
# The partition's views are those that the top was built on.
HANDOFF := build/handoff

.PHONY: handoff
handoff: $(FOREST_DIR)/abstract.ok $(CLUSTER_OUT)/abstract.ok
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rse_forest $(HANDOFF)/rse_cluster
	cp $(FOREST_RESULTS)/$(FOREST_FINAL).gds $(HANDOFF)/rse_forest/rse_forest.gds
	cp $(FOREST_RESULTS)/$(FOREST_FINAL).v $(HANDOFF)/rse_forest/rse_forest.v
	cp $(FOREST_RESULTS)/$(FOREST_FINAL).spef $(HANDOFF)/rse_forest/rse_forest.spef
	cp $(FOREST_ABSTRACT)/rse_forest.lef $(FOREST_ABSTRACT)/rse_forest_*.lib $(FOREST_ABSTRACT)/rse_forest_*.reference \
	  $(HANDOFF)/rse_forest/
	cp $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).gds $(HANDOFF)/rse_cluster/rse_cluster.gds
	cp $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v $(HANDOFF)/rse_cluster/rse_cluster.v
	cp $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef $(HANDOFF)/rse_cluster/rse_cluster.spef
	cp $(CLUSTER_ABSTRACT)/rse_cluster.lef $(CLUSTER_ABSTRACT)/rse_cluster_*.lib $(CLUSTER_ABSTRACT)/rse_cluster_*.reference \
	  $(HANDOFF)/rse_cluster/
	$(MAKE) --no-print-directory handoff-sdc
	@test -f $(FLAT_DIR)/flat_timing.csv || { echo "handoff: no flat timing in $(FLAT_DIR): run make flat-timing first"; false; }
	mkdir -p $(HANDOFF)/flat_timing
	cp $(FLAT_DIR)/flat_timing.csv $(HANDOFF)/flat_timing/
	for session in $(FLAT_DIR)/*_*/; do \
	  name=$$(basename $$session); mkdir -p $(HANDOFF)/flat_timing/$$name; \
	  cp $$session/*.rpt $$session/figures.tsv $(HANDOFF)/flat_timing/$$name/ || exit 1; \
	done
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	ls -lR $(HANDOFF)

# hand-off constraints
# at_mean_arrival picks the reference register from the corners loaded. Each
# mode is written in a session of SS and FF, so that the register lies near
# the mean at both. Written at SS alone, release 1.1's top named a register
# 5.5 ps before the FF mean, which would have made the chip's hold check at
# the document port 5.5 ps stricter than sign-off's.
HANDOFF_MODES    := func shift
HANDOFF_SDC_LOGS ?= build/handoff_sdc

# $(1) make command of the level's flow, $(2) level, $(3) mode, $(4) database
# and SPEF without extension
handoff_sdc_write = $(1) NUM_CORES=1 run RUN_SCRIPT=flow/common/handoff_sdc.tcl \
  LOG_DIR=$(abspath $(HANDOFF_SDC_LOGS)) RUN_LOG_NAME_STEM=$(2).$(3) CORNERS="WC BC" \
  HANDOFF_ODB=$(4).odb HANDOFF_SPEF=$(4).spef HANDOFF_SDC=constraints/$(2).$(3).sdc \
  HANDOFF_SDC_OUT=$(HANDOFF)/$(2)/$(2).$(3).sdc > /dev/null \
  || { grep -h "FAIL\|Error\|ERROR" $(HANDOFF_SDC_LOGS)/$(2).$(3).log; false; }

# $(1) make command of the level's flow, $(2) level, $(3) netlist and SPEF
# without extension, $(4) SDC, $(5) name of the writing session's log, and
# of this one's with .check
handoff_sdc_check = HANDOFF_LIBERTY="$$($(1) print-WC_LIB_FILES | sed -n 's/^WC_LIB_FILES: //p')" \
  HANDOFF_SLACK="$$(sed -n 's/^handoff sdc: worst setup slack //p' $(HANDOFF_SDC_LOGS)/$(5).log 2> /dev/null)" \
  HANDOFF_DESIGN=$(2) HANDOFF_NETLIST=$(3).v HANDOFF_SPEF=$(3).spef HANDOFF_SDC=$(4) \
  sta -threads 1 -no_init -no_splash -exit flow/common/handoff_sdc.tcl > $(HANDOFF_SDC_LOGS)/$(5).check.log 2>&1 \
  || { grep -h "FAIL\|Error" $(HANDOFF_SDC_LOGS)/$(5).check.log; false; }

forest_sdc_check = $(call handoff_sdc_check,$(FOREST_ORFS),rse_forest,$(FOREST_RESULTS)/$(FOREST_FINAL),$(1),$(2))
cluster_sdc_check = $(call handoff_sdc_check,$(CLUSTER_ORFS),rse_cluster,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL),$(1),$(2))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-cases
handoff-sdc:
	mkdir -p $(HANDOFF_SDC_LOGS) $(HANDOFF)/rse_forest $(HANDOFF)/rse_cluster
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc_write,$(FOREST_ORFS),rse_forest,$(mode),$(FOREST_RESULTS)/$(FOREST_FINAL)) && ) true
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc_write,$(CLUSTER_ORFS),rse_cluster,$(mode),$(CLUSTER_RESULTS)/$(CLUSTER_FINAL)) && ) true
	$(MAKE) --no-print-directory handoff-sdc-check

# each written SDC alone in sta, with the netlist, Liberty and SPEF of its level
handoff-sdc-check:
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call forest_sdc_check,$(HANDOFF)/rse_forest/rse_forest.$(mode).sdc,rse_forest.$(mode)) && ) true
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call cluster_sdc_check,$(HANDOFF)/rse_cluster/rse_cluster.$(mode).sdc,rse_cluster.$(mode)) && ) true
	grep -h "^handoff sdc: " $(foreach level,rse_forest rse_cluster,\
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_LOGS)/$(level).$(mode).check.log))

# a written SDC with a stray source line, which the read-back must refuse
# before sta reads it
handoff-sdc-cases:
	mkdir -p $(HANDOFF_SDC_LOGS)
	! { $(call forest_sdc_check,tests/cases/handoff_sdc_bad.sdc,bad); }
	grep -q "FAIL: tests/cases/handoff_sdc_bad.sdc line .*: source /opt/signoff/sdc.tcl" \
	  $(HANDOFF_SDC_LOGS)/bad.check.log
	@echo "handoff-sdc-cases: the stray source line was refused"

# full build and sign-off of both levels from a clean checkout
# The top is built by a second make once the partition's abstract exists,
# because the top's rules pick the partition views when they are read. The
# lanes run side by side as scripts/signoff_all.sh says, and both sign-off
# runs apply the release bars there.
SIGNOFF_LANE1 := signoff-build-forest
SIGNOFF_LANE2 := signoff-forest test-xcheck forest-check scan-shift-forest clock-report-forest vt-share-forest
SIGNOFF_LANE3 := signoff-build-cluster
SIGNOFF_LANE4 := signoff-cluster
SIGNOFF_LANE5 := scan-shift-cluster flat-timing cluster-budgets cluster-loads clock-report-cluster vt-share-cluster handoff
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-build-forest signoff-build-cluster signoff-forest signoff-cluster
signoff:
	TEST_LOG_DIR=build/signoff-all SIGNOFF_FLAGS=--release SIGNOFF_LANE1="$(SIGNOFF_LANE1)" \
	  SIGNOFF_LANE2="$(SIGNOFF_LANE2)" SIGNOFF_LANE3="$(SIGNOFF_LANE3)" SIGNOFF_LANE4="$(SIGNOFF_LANE4)" \
	  SIGNOFF_LANE5="$(SIGNOFF_LANE5)" scripts/signoff_all.sh

signoff-build-forest:
	$(MAKE) --no-print-directory forest-final forest-abstract

signoff-build-cluster:
	$(MAKE) --no-print-directory cluster-final cluster-eco cluster-vt cluster-abstract FOREST_VIEWS=$(FOREST_DIR)/abstract

signoff-forest:
	signoff run signoff/rse_forest.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/rse_forest

signoff-cluster:
	signoff run signoff/rse_cluster.toml -j $(THREADS) $(SIGNOFF_FLAGS) -D variant=$(CLUSTER_VARIANT) --out build/signoff/rse_cluster
