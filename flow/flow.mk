FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK ?= $(CURDIR)/build/flow/orfs
FLOW_KIT ?= $(CURDIR)/build/flow/kit
FLOW_CORES ?= 4
# scripts that read a level's config.mk outside ORFS find the kit here
export KIT_DIR = $(FLOW_KIT)

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
# DFFHQx4 has no scan twin, and the *xp* cells are the platform's own bar.
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Some stages write files that no rule names, such as 2_1_floorplan.sdc, so ORFS runs serially even
# under make -j.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) KIT_DIR=$(FLOW_KIT) DONT_USE_CELLS="$(FLOW_DONT_USE)"

PART_CONFIG = flow/svd_partition/config.mk
PART_RESULTS = $(FLOW_WORK)/results/asap7/svd_partition/base
PART_REPORTS = $(FLOW_WORK)/reports/asap7/svd_partition/base
TOP_CONFIG = flow/loughor_svd/config.mk
TOP_RESULTS = $(FLOW_WORK)/results/asap7/loughor_svd/base
TOP_REPORTS = $(FLOW_WORK)/reports/asap7/loughor_svd/base
TOP_LOGS = $(FLOW_WORK)/logs/asap7/loughor_svd/base

include flow/partition.mk
include flow/top.mk

.PHONY: flow-kit flow-check-scripts flow-check-selftest

# kit
flow-kit:
	python3 scripts/kit_setup.py --rtl rtl --out $(FLOW_KIT)

# checks of the flow's own scripts, and of the checks on inputs that must fail
flow-check-scripts:
	tclint --ignore line-length flow/*/*.tcl flow/*/*.sdc scripts/*.tcl
	python3 -c 'import ast, sys; [ast.parse(open(f).read(), f) for f in sys.argv[1:]]' \
	  scripts/kit_setup.py scripts/check_floorplan.py scripts/clock_report.py flow/common/picture.py flow/common/die_size.py \
	  flow/common/blocked_pins.py scripts/ir_inputs.py
	bash -n scripts/check_no_withdrawn.sh

# CI gives the legalized copy of its global placement
CHECK_ODB ?= $(PART_RESULTS)/3_place.odb
SELFTEST_DIR ?= build/flow/selftest
flow-check-selftest:
	mkdir -p $(SELFTEST_DIR)
	printf 'include $(CURDIR)/$(PART_CONFIG)\nexport MAX_ROUTING_LAYER = M7\n' > $(SELFTEST_DIR)/wrong_layer.mk
	status=0; python3 scripts/check_floorplan.py --level svd_partition --config $(SELFTEST_DIR)/wrong_layer.mk \
	    --synth-stat $(PART_REPORTS)/synth_stat.txt --odb $(CHECK_ODB) \
	    > $(SELFTEST_DIR)/wrong_layer.log || status=$$?; test $$status -eq 1
	grep -q "^FAIL  MAX_ROUTING_LAYER M7, wanted M6" $(SELFTEST_DIR)/wrong_layer.log
	status=0; python3 scripts/check_floorplan.py --level svd_partition --config $(PART_CONFIG) \
	    --synth-stat $(PART_REPORTS)/synth_stat.txt --odb $(SELFTEST_DIR)/missing.odb 2> $(SELFTEST_DIR)/missing_odb.log || status=$$?; test $$status -ne 0
	grep -q "missing.odb is missing" $(SELFTEST_DIR)/missing_odb.log
	WITHDRAWN_ODB=$(SELFTEST_DIR)/withdrawn.odb openroad -no_init -no_splash -exit flow/common/withdrawn_odb.tcl
	status=0; scripts/check_no_withdrawn.sh $(SELFTEST_DIR)/withdrawn.odb 2> $(SELFTEST_DIR)/withdrawn.log \
	    || status=$$?; test $$status -eq 1
	grep -q "holds fakeram_256x128" $(SELFTEST_DIR)/withdrawn.log
	status=0; scripts/check_no_withdrawn.sh $(SELFTEST_DIR)/missing.v 2> $(SELFTEST_DIR)/missing_v.log \
	    || status=$$?; test $$status -eq 1
	grep -q "missing or empty" $(SELFTEST_DIR)/missing_v.log
	@echo "flow-check-selftest: every bad input was refused"
