FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow/orfs
FLOW_KIT ?= $(CURDIR)/build/flow/kit
FLOW_CORES ?= 4

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
# DFFHQx4 has no scan twin, and the *xp* cells are the platform's own bar.
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) KIT_DIR=$(FLOW_KIT) DONT_USE_CELLS="$(FLOW_DONT_USE)"

PART_CONFIG = flow/svd_partition/config.mk
PART_RESULTS = $(FLOW_WORK)/results/asap7/svd_partition/base
PART_REPORTS = $(FLOW_WORK)/reports/asap7/svd_partition/base
TOP_CONFIG = flow/loughor_svd/config.mk
TOP_RESULTS = $(FLOW_WORK)/results/asap7/loughor_svd/base
TOP_REPORTS = $(FLOW_WORK)/reports/asap7/loughor_svd/base

.PHONY: flow-kit flow-part-synth flow-part-floorplan flow-part-place flow-part-timing flow-part-picture flow-part-views \
        flow-part-check flow-part-clean flow-top-synth flow-top-floorplan flow-top-place flow-top-timing \
        flow-top-picture flow-top-check flow-top-clean flow-check-scripts flow-check-selftest

# kit
flow-kit:
	python3 scripts/kit_setup.py --rtl rtl --out $(FLOW_KIT)

# partition
flow-part-synth: flow-kit
	$(ORFS) DESIGN_CONFIG=$(PART_CONFIG) synth
	python3 flow/common/die_size.py --level svd_partition --synth-stat $(PART_REPORTS)/synth_stat.txt \
	  --kit $(FLOW_KIT) --out $(PART_RESULTS)/die_area.mk

flow-part-floorplan: flow-part-synth
	$(ORFS) DESIGN_CONFIG=$(PART_CONFIG) floorplan

flow-part-place: flow-part-synth
	$(ORFS) DESIGN_CONFIG=$(PART_CONFIG) place

flow-part-timing:
	for mode in func shift; do \
	  LEVEL_ODB=$(PART_RESULTS)/3_place.odb LEVEL_SDC=$(CURDIR)/flow/svd_partition/$$mode.sdc \
	  REPORT=$(PART_REPORTS)/placed_$$mode.rpt RUN_LOG_NAME_STEM=placed_$$mode \
	  $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl || exit 1; \
	done

flow-part-picture:
	LEVEL_ODB=$(PART_RESULTS)/3_place.odb PICTURE_DATA=$(PART_REPORTS)/placed_outlines.txt \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl
	python3 flow/common/picture.py $(PART_REPORTS)/placed_outlines.txt $(PART_REPORTS)/placed.png 2400

# views for the top, one session a corner; VIEW_SOURCE is the stage they are written from
VIEW_SOURCE ?= 3_place
flow-part-views:
	for corner in slow fast typ; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) RUN_LOG_NAME_STEM=views_$$corner \
	  $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl || exit 1; \
	done

flow-part-check:
	python3 scripts/check_floorplan.py --level svd_partition --config $(PART_CONFIG) --odb $(PART_RESULTS)/3_place.odb \
	  --synth-stat $(PART_REPORTS)/synth_stat.txt
	scripts/check_no_withdrawn.sh $(FLOW_KIT)/memories.mk $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/3_place.odb

flow-part-clean:
	rm -rf $(FLOW_WORK)/*/asap7/svd_partition

# top
# the top reads the partition's views (flow-part-views)
flow-top-synth: flow-kit
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) synth
	python3 flow/common/die_size.py --level loughor_svd --synth-stat $(TOP_REPORTS)/synth_stat.txt \
	  --kit $(FLOW_KIT) --partition-lef $(PART_RESULTS)/svd_partition.lef --out $(TOP_RESULTS)/die_area.mk

flow-top-floorplan: flow-top-synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) floorplan

flow-top-place: flow-top-synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) place

flow-top-timing:
	for mode in func shift; do \
	  LEVEL_ODB=$(TOP_RESULTS)/3_place.odb LEVEL_SDC=$(CURDIR)/flow/loughor_svd/$$mode.sdc \
	  REPORT=$(TOP_REPORTS)/placed_$$mode.rpt RUN_LOG_NAME_STEM=placed_$$mode \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl || exit 1; \
	done

flow-top-picture:
	LEVEL_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_DATA=$(TOP_REPORTS)/placed_outlines.txt \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl
	python3 flow/common/picture.py $(TOP_REPORTS)/placed_outlines.txt $(TOP_REPORTS)/placed.png 4000

flow-top-check:
	python3 scripts/check_floorplan.py --level loughor_svd --config $(TOP_CONFIG) --odb $(TOP_RESULTS)/3_place.odb \
	  --synth-stat $(TOP_REPORTS)/synth_stat.txt
	scripts/check_no_withdrawn.sh $(FLOW_KIT)/memories.mk $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/3_place.odb

flow-top-clean:
	rm -rf $(FLOW_WORK)/*/asap7/loughor_svd

# checks of the flow's own scripts, and of the checks on inputs that must fail
flow-check-scripts:
	tclint --ignore line-length flow/*/*.tcl flow/*/*.sdc
	python3 -c 'import ast, sys; [ast.parse(open(f).read(), f) for f in sys.argv[1:]]' \
	  scripts/kit_setup.py scripts/check_floorplan.py flow/common/picture.py flow/common/die_size.py
	bash -n scripts/check_no_withdrawn.sh

flow-check-selftest:
	mkdir -p build/flow/selftest
	printf 'include $(CURDIR)/$(PART_CONFIG)\nexport MAX_ROUTING_LAYER = M7\n' > build/flow/selftest/wrong_layer.mk
	status=0; python3 scripts/check_floorplan.py --level svd_partition --config build/flow/selftest/wrong_layer.mk \
	    --synth-stat $(PART_REPORTS)/synth_stat.txt --odb $(PART_RESULTS)/3_place.odb \
	    > build/flow/selftest/wrong_layer.log || status=$$?; test $$status -eq 1
	grep -q "^FAIL  MAX_ROUTING_LAYER M7, wanted M6" build/flow/selftest/wrong_layer.log
	status=0; python3 scripts/check_floorplan.py --level svd_partition --config $(PART_CONFIG) \
	    --synth-stat $(PART_REPORTS)/synth_stat.txt --odb build/flow/selftest/missing.odb 2> build/flow/selftest/missing_odb.log || status=$$?; test $$status -ne 0
	grep -q "missing.odb is missing" build/flow/selftest/missing_odb.log
	WITHDRAWN_ODB=build/flow/selftest/withdrawn.odb openroad -no_init -no_splash -exit flow/common/withdrawn_odb.tcl
	status=0; scripts/check_no_withdrawn.sh build/flow/selftest/withdrawn.odb 2> build/flow/selftest/withdrawn.log \
	    || status=$$?; test $$status -eq 1
	grep -q "holds fakeram_256x128" build/flow/selftest/withdrawn.log
	status=0; scripts/check_no_withdrawn.sh build/flow/selftest/missing.v 2> build/flow/selftest/missing_v.log \
	    || status=$$?; test $$status -eq 1
	grep -q "missing or empty" build/flow/selftest/missing_v.log
	@echo "flow-check-selftest: every bad input was refused"
