SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

PYTHON ?= python3
CI_OUT ?= build/ci
SIGNOFF_OUT ?= build/signoff
LEVELS := svd_partition loughor_svd

include flow/flow.mk

.PHONY: test test-source-track test-flow-track test-summary signoff signoff-checks \
        flat-timing clock-report top-ir-estimate bench vectors model clean check-reset check-reset-rtl check-slvt check-scan \
        check-own-selftest

# Steps are not phony, because most come from pattern rules, which make does not search for phony
# targets. Each step runs its RUN command with the output in logs/NAME.log, and adds one PASS or FAIL line to
# results.txt. A step whose prerequisite steps failed is failed without running, so that make -k
# goes on with the independent ones and every step still has its line. The steps are marked + for
# the jobserver, so make -n runs them: try the order with RUN=true instead.
STEP_OUT ?= $(CI_OUT)
step = +@mkdir -p $(STEP_OUT)/logs $(STEP_OUT)/stamps; rm -f $(STEP_OUT)/stamps/$(@:ci-%=%); \
  for need in $(^:ci-%=%); do \
    test -f $(STEP_OUT)/stamps/$$need || { echo "FAIL $(@:ci-%=%) (not run: $$need failed)" >> $(STEP_OUT)/results.txt; exit 0; }; \
  done; \
  start=$$(date +%s); \
  if ( $(RUN) ) > $(STEP_OUT)/logs/$(@:ci-%=%).log 2>&1; then \
    echo "PASS $(@:ci-%=%)" >> $(STEP_OUT)/results.txt; touch $(STEP_OUT)/stamps/$(@:ci-%=%); \
  else \
    echo "FAIL $(@:ci-%=%)" >> $(STEP_OUT)/results.txt; \
  fi; \
  echo "$(@:ci-%=%) $$start $$(date +%s)" >> $(STEP_OUT)/times.txt

# every step of a track has passed
track_passed = @for step in $(^:ci-%=%); do test -f $(STEP_OUT)/stamps/$$step || exit 1; done

# the test command
# The flow track is the longer, so the source track runs beside it at a lower priority. The flow
# track works in its own folders, because it writes views of an unplaced partition.
CI_FLOW = FLOW_WORK=$(CURDIR)/$(CI_OUT)/flow/orfs FLOW_KIT=$(CURDIR)/$(CI_OUT)/flow/kit
test:
	@rm -rf $(CI_OUT)/results.txt $(CI_OUT)/times.txt $(CI_OUT)/stamps $(CI_OUT)/logs
	@mkdir -p $(CI_OUT)
	@date +%s > $(CI_OUT)/start.txt
	@$(MAKE) --no-print-directory -k -j 8 test-flow-track $(CI_FLOW) > $(CI_OUT)/flow-track.log 2>&1 & flow=$$!; \
	  nice -n 10 $(MAKE) --no-print-directory -k -j 3 test-source-track > $(CI_OUT)/source-track.log 2>&1; source=$$?; \
	  wait $$flow; flow_status=$$?; \
	  $(MAKE) --no-print-directory test-summary; \
	  test $$source -eq 0 -a $$flow_status -eq 0

test-summary:
	@for failed in $$(awk '/^FAIL/ {print $$2}' $(STEP_OUT)/results.txt 2>/dev/null); do \
	  test -f $(STEP_OUT)/logs/$$failed.log || continue; \
	  echo "--- $$failed: $(STEP_OUT)/logs/$$failed.log"; tail -n 15 $(STEP_OUT)/logs/$$failed.log; \
	done
	@start=$$(cat $(STEP_OUT)/start.txt 2>/dev/null || echo 0); \
	  sort -k2n $(STEP_OUT)/times.txt 2>/dev/null | \
	  awk -v start=$$start '{printf "%-34s %6.1f %6.1f %6.1f min\n", $$1, ($$2 - start) / 60, ($$3 - start) / 60, ($$3 - $$2) / 60}'
	@cat $(STEP_OUT)/results.txt 2>/dev/null || true
	@awk '/^PASS/ {passed++} /^FAIL/ {failed++} END {printf "%d passed, %d failed\n", passed, failed}' $(STEP_OUT)/results.txt

# source track, in three lanes led by the longest sign-off runs
SOURCE_STEPS := ci-model ci-vectors ci-units ci-core ci-lint ci-yosys-read ci-signoff-lock \
                $(foreach level,$(LEVELS),ci-function-$(level) ci-mutants-$(level) ci-coverage-$(level))
test-source-track: $(SOURCE_STEPS)
	$(track_passed)

ci-model: RUN = $(PYTHON) -m pytest -q model
ci-model:
	$(step)

ci-vectors: RUN = $(PYTHON) -m model.gen_cases --check
ci-vectors: | ci-model
	$(step)

ci-units: RUN = bash tb/shell/run.sh && bash tb/part/run.sh --negative
ci-units: | ci-vectors
	$(step)

# the protocol core's unit tests, each also on its corrupted input
ci-core: RUN = bash tb/core/run.sh
ci-core: | ci-vectors
	$(step)

ci-lint: RUN = verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Irtl --top-module loughor_svd \
  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') models/*.sv tb/cells/*.sv
ci-lint: | ci-units
	$(step)

# the RTL as Yosys reads it against the RTL as Verilator reads it
ci-yosys-read: RUN = $(PYTHON) scripts/yosys_sim_check.py
ci-yosys-read: | ci-lint
	$(step)

# sign-off of the sources: lock, design and bench, mutants and coverage at both levels
ci-signoff-lock: RUN = signoff lock
ci-signoff-lock:
	$(step)

ci-function-svd_partition: | ci-yosys-read
ci-function-loughor_svd: | ci-function-svd_partition
ci-coverage-svd_partition: | ci-mutants-loughor_svd
ci-mutants-svd_partition: | ci-signoff-lock
ci-coverage-loughor_svd: | ci-mutants-svd_partition

ci-function-%: RUN = signoff run signoff/$*.toml --only lock,design,bench --out $(CI_OUT)/$*.function
ci-function-%:
	$(step)

ci-mutants-%: RUN = signoff run signoff/$*.toml --only mutants --out $(CI_OUT)/$*.mutants
ci-mutants-%:
	$(step)

ci-coverage-%: RUN = signoff run signoff/$*.toml --only coverage --out $(CI_OUT)/$*.coverage
ci-coverage-%:
	$(step)

# flow track: the partition through global placement with its checks, and beside it the top's
# synthesis on views of the floorplanned partition
CI_VIEWS = $(CI_OUT)/flow/views
# CI reads no stage report, so the flow writes none; the databases are the same.
CI_ORFS = SKIP_REPORT_METRICS=1
PART_GP = $(PART_RESULTS)/3_3_place_gp.odb
PART_LEGAL = $(CI_OUT)/flow/3_3_place_gp_legal.odb
FLOW_STEPS := ci-flow-scripts ci-kit ci-part-synth ci-part-floorplan ci-part-gp ci-part-legal ci-part-check \
              ci-part-withdrawn ci-part-slvt ci-part-scan ci-part-early ci-flow-selftest ci-own-selftest ci-reset \
              ci-part-views ci-top-synth ci-top-early
test-flow-track: $(FLOW_STEPS)
	$(track_passed)

ci-flow-scripts: RUN = $(MAKE) --no-print-directory flow-check-scripts
ci-flow-scripts:
	$(step)

ci-kit: RUN = $(MAKE) --no-print-directory flow-kit
ci-kit:
	$(step)

ci-part-synth: RUN = $(MAKE) --no-print-directory flow-part-synth
ci-part-synth: ci-kit
	$(step)

ci-part-floorplan: RUN = $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) $(CI_ORFS) floorplan
ci-part-floorplan: ci-part-synth
	$(step)

ci-part-gp: RUN = $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) $(CI_ORFS) 3_3_place_gp
ci-part-gp: ci-part-floorplan
	$(step)

ci-part-legal: RUN = LEVEL_ODB=$(PART_GP) LEGAL_ODB=$(CURDIR)/$(PART_LEGAL) RUN_LOG_NAME_STEM=legal_copy \
  $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/legal_copy.tcl
ci-part-legal: ci-part-gp
	$(step)

ci-part-check: RUN = $(PYTHON) scripts/check_floorplan.py --level svd_partition --config $(PART_CONFIG) \
  --odb $(PART_LEGAL) --synth-stat $(PART_REPORTS)/synth_stat.txt
ci-part-check: ci-part-legal
	$(step)

ci-part-withdrawn: RUN = scripts/check_no_withdrawn.sh $(FLOW_KIT)/memories.mk $(PART_RESULTS)/1_2_yosys.v $(PART_GP)
ci-part-withdrawn: ci-part-gp
	$(step)

ci-part-slvt: RUN = $(PYTHON) scripts/slvt_share.py $(PART_LEGAL)
ci-part-slvt: ci-part-legal
	$(step)

# The scan shift ends the flow track, so it shifts 256 random bits rather than a chain's length; the
# walking one and the zeros around it still pass through every flop.
ci-part-scan: RUN = $(PYTHON) scripts/scan_shift.py --odb $(PART_GP) --chains $(PART_REPORTS)/scan_chains.rpt \
  --random 256 --out $(CI_OUT)/scan
ci-part-scan: ci-part-gp
	$(step)

ci-part-early: RUN = signoff run signoff/svd_partition.toml --early $(PART_GP) --out $(CI_OUT)/svd_partition.early
ci-part-early: ci-part-gp
	$(step)

ci-flow-selftest: RUN = $(MAKE) --no-print-directory flow-check-selftest CHECK_ODB=$(PART_LEGAL) \
  SELFTEST_DIR=$(CI_OUT)/flow/selftest
ci-flow-selftest: ci-part-legal
	$(step)

ci-own-selftest: RUN = $(PYTHON) scripts/reset_xcheck.py --selftest --translate svd_partition --translate svd_sched_turn \
  --out $(CI_OUT)/xcheck-selftest && $(PYTHON) scripts/slvt_share.py --selftest && $(PYTHON) scripts/ir_inputs.py --selftest \
  && $(PYTHON) scripts/bank_record.py --selftest && $(PYTHON) scripts/views_manifest.py --selftest
ci-own-selftest:
	$(step)

ci-reset: RUN = $(PYTHON) scripts/reset_xcheck.py --translate svd_partition --translate svd_sched_turn --out $(STEP_OUT)/xcheck
ci-reset:
	$(step)

ci-part-views: RUN = for corner in slow fast typ; do \
    VIEW_CORNER=$$corner VIEW_ODB=$(PART_RESULTS)/2_floorplan.odb VIEW_DIR=$(CURDIR)/$(CI_VIEWS) \
    RUN_LOG_NAME_STEM=early_views_$$corner $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/early_views.tcl || exit 1; \
  done
ci-part-views: ci-part-floorplan
	$(step)

# flow-top-synth, with the early views in place of the real ones
ci-top-synth: RUN = $(MAKE) --no-print-directory flow-top-synth PART_VIEWS=$(CURDIR)/$(CI_VIEWS) PART_RESULTS=$(CURDIR)/$(CI_VIEWS)
ci-top-synth: ci-kit ci-part-views
	$(step)

# The top's sign-off configuration names the real views, so a copy names the early ones.
EARLY_TOP_CONFIG = $(CI_OUT)/early/loughor_svd.toml
ci-top-early: RUN = mkdir -p $(dir $(EARLY_TOP_CONFIG)) && \
  sed 's|build/flow/orfs/results/asap7/svd_partition/base/svd_partition|$(CI_VIEWS)/svd_partition|g' \
    signoff/loughor_svd.toml > $(EARLY_TOP_CONFIG) && \
  test $$(grep -o '$(CI_VIEWS)/svd_partition' $(EARLY_TOP_CONFIG) | wc -l) -eq 4 && \
  ls $(CI_VIEWS)/svd_partition.lef $(CI_VIEWS)/svd_partition_{slow,typ,fast}.lib && \
  set -o pipefail && \
  signoff run $(EARLY_TOP_CONFIG) --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/loughor_svd.early \
    | tee $(CI_OUT)/loughor_svd.early.txt && \
  ! grep "no Liberty yet" $(CI_OUT)/loughor_svd.early.txt
ci-top-early: ci-top-synth
	$(step)

# make signoff: every level from its sources to GDS, sign-off at both levels, then the own checks
signoff:
	@rm -rf $(SIGNOFF_OUT)/own
	@mkdir -p $(SIGNOFF_OUT)/own
	@date +%s > $(SIGNOFF_OUT)/own/start.txt
	@$(MAKE) --no-print-directory -k -j 4 signoff-checks STEP_OUT=$(SIGNOFF_OUT)/own > $(SIGNOFF_OUT)/own/make.log 2>&1; \
	  status=$$?; \
	  $(MAKE) --no-print-directory test-summary STEP_OUT=$(SIGNOFF_OUT)/own | tee $(SIGNOFF_OUT)/own/summary.log; \
	  echo "make signoff: $$(git rev-parse --short HEAD), $$(( ($$(date +%s) - $$(cat $(SIGNOFF_OUT)/own/start.txt)) / 60 )) min," \
	    "exit $$status" | tee -a $(SIGNOFF_OUT)/own/summary.log; \
	  exit $$status

# The own checks need the layout, not a passing sign-off, and run after it because they read its files.
SIGNOFF_STEPS := ci-build ci-signoff-svd_partition ci-signoff-loughor_svd ci-flat-timing ci-clock-svd_partition \
                 ci-clock-loughor_svd ci-scan-svd_partition ci-scan-loughor_svd ci-reset ci-slvt-svd_partition \
                 ci-slvt-loughor_svd ci-withdrawn ci-floorplan-svd_partition ci-floorplan-loughor_svd \
                 ci-ir-estimate ci-views
signoff-checks: $(SIGNOFF_STEPS)
	$(track_passed)

# The partition's later stages start from the database before them, so they are called in order.
# SIGNOFF_PART_FROM names the commit at which this checkout's partition was built to its views; the
# build then writes the partition's views again from its routed database and starts at the top. It
# stops if any of the partition's inputs differ from that commit's, or if the views' Liberty and
# insertion files come out other than they were, since the top was built against them. The scripts
# that write the views are no inputs of the layout; a LEF that changed is checked at the top
# (flow-top-abstract-refresh).
SIGNOFF_PART_FROM ?=
# trunk_probe.tcl is read by the top's flow only, and the drop estimate by no flow stage
VIEW_SCRIPTS := flow/common/abstract.tcl flow/common/supply_pieces.tcl
PART_INPUTS := rtl/svd_pkg.sv rtl/svd_partition.sv rtl/part_*.sv rtl/sram_256x64.sv rtl/clock_gate.sv \
               flow/svd_partition flow/common flow/flow.mk flow/partition.mk scripts models \
               ':!flow/common/trunk_probe.tcl' ':!scripts/top_ir_estimate.tcl' $(VIEW_SCRIPTS:%=':!%')
PART_TIMING_VIEWS := $(foreach corner,slow fast typ,svd_partition_$(corner).lib svd_partition_$(corner).insertion)
PART_VIEWS_AGAIN := rm -rf $(STEP_OUT)/views_before && mkdir -p $(STEP_OUT)/views_before && \
  cp $(PART_TIMING_VIEWS:%=$(PART_RESULTS)/%) $(STEP_OUT)/views_before/ && \
  $(MAKE) --no-print-directory flow-part-views VIEW_SOURCE=6_final && \
  for view in $(PART_TIMING_VIEWS); do cmp $(STEP_OUT)/views_before/$$view $(PART_RESULTS)/$$view || exit 1; done
# SIGNOFF_ROUTE_FROM names the commit at which this checkout's top was routed (5_3_fillcell.odb),
# with SIGNOFF_PART_FROM; the build then starts after routing, and stops if the top's inputs differ
# from that commit's, apart from the stages after routing: the clock leaf repair, the abstract
# refresh and the part of top.mk after flow-top-route. The partition's view scripts are left out
# too, since the partition's step checks their Liberty and the abstract refresh their LEF, and so
# is the drop estimate, which no stage reads.
SIGNOFF_ROUTE_FROM ?=
ROUTE_INPUTS := rtl models scripts design.json flow/common flow/svd_partition flow/loughor_svd flow/flow.mk \
                flow/partition.mk ':!flow/loughor_svd/clock_leaf_eco.tcl' ':!flow/loughor_svd/abstract_refresh.tcl' \
                ':!scripts/top_ir_estimate.tcl' $(VIEW_SCRIPTS:%=':!%')
top_to_route = sed -n '/^\# The top reads/,/do-route/p'
TOP_BUILD := $(MAKE) --no-print-directory flow-top-final
ifneq ($(SIGNOFF_ROUTE_FROM),)
TOP_BUILD := git diff --quiet $(SIGNOFF_ROUTE_FROM) HEAD -- $(ROUTE_INPUTS) && \
  git show $(SIGNOFF_ROUTE_FROM):flow/top.mk | $(top_to_route) > $(STEP_OUT)/top_to_route.mk && \
  $(top_to_route) flow/top.mk | cmp - $(STEP_OUT)/top_to_route.mk && \
  ls $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.sdc && \
  $(MAKE) --no-print-directory flow-top-after-route
endif
ifeq ($(SIGNOFF_PART_FROM),)
ci-build: RUN = for stage in place cts route final; do $(MAKE) --no-print-directory flow-part-$$stage || exit 1; done && \
  $(MAKE) --no-print-directory flow-part-views VIEW_SOURCE=6_final && \
  $(TOP_BUILD)
else
ci-build: RUN = git diff --quiet $(SIGNOFF_PART_FROM) HEAD -- $(PART_INPUTS) && \
  ls $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/svd_partition.lef $(PART_RESULTS)/svd_partition_{slow,fast,typ}.lib && \
  $(PART_VIEWS_AGAIN) && \
  $(TOP_BUILD)
endif
ci-build:
	$(step)

# A release run records its figures in runs/signoff.csv, which is then committed from its clone.
SIGNOFF_RECORD ?= --record

# the top's levels check reads the partition's run at its default place
ci-signoff-svd_partition: RUN = signoff run signoff/svd_partition.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/svd_partition
ci-signoff-svd_partition: ci-build
	$(step)

ci-signoff-loughor_svd: RUN = signoff run signoff/loughor_svd.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/loughor_svd
ci-signoff-loughor_svd: ci-build | ci-signoff-svd_partition
	$(step)

ci-flat-timing: RUN = $(MAKE) --no-print-directory flat-timing
ci-flat-timing: ci-build | ci-signoff-loughor_svd
	$(step)

ci-clock-%: RUN = $(MAKE) --no-print-directory clock-report CLOCK_LEVEL=$* CLOCK_ODB=$(SIGNOFF_OUT)/$*/layout/final.odb \
  CLOCK_SPEF='$(SIGNOFF_OUT)/$*/parasitics/{corner}.spef'
ci-clock-svd_partition: | ci-signoff-svd_partition
ci-clock-loughor_svd: | ci-signoff-loughor_svd
ci-clock-%: ci-build
	$(step)

ci-scan-%: RUN = $(PYTHON) scripts/scan_shift.py --odb $(FLOW_WORK)/results/asap7/$*/base/6_final.odb \
  --chains $(FLOW_WORK)/reports/asap7/$*/base/scan_chains.rpt --out $(SIGNOFF_OUT)/own/scan_$*
ci-scan-%: ci-build
	$(step)

ci-slvt-%: RUN = $(PYTHON) scripts/slvt_share.py $(FLOW_WORK)/results/asap7/$*/base/6_final.odb
ci-slvt-%: ci-build
	$(step)

# the top's static drop by the project's estimate, the stand-in for sign-off's ir check
ci-ir-estimate: RUN = $(MAKE) --no-print-directory top-ir-estimate
ci-ir-estimate: ci-build | ci-signoff-loughor_svd
	$(step)

ci-withdrawn: RUN = scripts/check_no_withdrawn.sh $(FLOW_KIT)/memories.mk \
  $(foreach results,$(PART_RESULTS) $(TOP_RESULTS),$(results)/1_2_yosys.v $(results)/6_final.odb $(results)/6_final.gds)
ci-withdrawn: ci-build
	$(step)

ci-floorplan-%: RUN = $(PYTHON) scripts/check_floorplan.py --level $* --config flow/$*/config.mk \
  --odb $(FLOW_WORK)/results/asap7/$*/base/3_place.odb --synth-stat $(FLOW_WORK)/reports/asap7/$*/base/synth_stat.txt
ci-floorplan-%: ci-build
	$(step)

# flat timing across the hierarchy from the sign-off runs' netlists and parasitics, a corner and a mode a session
FLAT_TOP ?= $(SIGNOFF_OUT)/loughor_svd
FLAT_PART ?= $(SIGNOFF_OUT)/svd_partition
FLAT_OUT ?= $(SIGNOFF_OUT)/flat
flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      FLAT_REPORT=$(FLAT_OUT)/$$corner-$$mode.rpt sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	      > $(FLAT_OUT)/$$corner-$$mode.log 2>&1 & \
	  done; \
	  wait; \
	  for mode in func shift; do \
	    grep -E "^(PASS|FAIL) flat_timing" $(FLAT_OUT)/$$corner-$$mode.log || echo "FAIL flat_timing: $$corner $$mode stopped"; \
	    grep -q "^PASS flat_timing" $(FLAT_OUT)/$$corner-$$mode.log || status=1; \
	  done; \
	done; \
	exit $$status

# clock arrival at the port registers, skew and insertion delay, on a database after the clock tree
CLOCK_LEVEL ?= svd_partition
CLOCK_ODB ?= $(FLOW_WORK)/results/asap7/$(CLOCK_LEVEL)/base/4_cts.odb
CLOCK_SPEF ?=
clock-report:
	$(PYTHON) scripts/clock_report.py --odb $(CLOCK_ODB) --sdc flow/$(CLOCK_LEVEL)/func.sdc --lib '$(FLOW_KIT)/lib/*.lib' \
	  $(if $(filter loughor_svd,$(CLOCK_LEVEL)),--lib '$(or $(PART_VIEWS),$(PART_RESULTS))/svd_partition_{corner}.lib' --block svd_partition) \
	  $(if $(wildcard flow/common/set_rc.tcl),--rc flow/common/set_rc.tcl) $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)') \
	  --out $(SIGNOFF_OUT)/clock/$(CLOCK_LEVEL)

# the project's own checks, by hand: four-state reset, SLVT share, scan shift
PLACED_ODB ?= $(PART_RESULTS)/3_place.odb
check-reset:
	$(PYTHON) scripts/reset_xcheck.py --translate svd_partition --translate svd_sched_turn

check-reset-rtl:
	$(PYTHON) scripts/reset_xcheck.py

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(PLACED_ODB)

check-scan:
	$(PYTHON) scripts/scan_shift.py --odb $(PLACED_ODB) --chains $(PART_REPORTS)/scan_chains.rpt

check-own-selftest:
	$(PYTHON) scripts/reset_xcheck.py --selftest --translate svd_partition --translate svd_sched_turn
	$(PYTHON) scripts/slvt_share.py --selftest
	$(PYTHON) scripts/ir_inputs.py --selftest
	$(PYTHON) scripts/bank_record.py --selftest
	$(PYTHON) scripts/views_manifest.py --selftest
	$(PYTHON) scripts/scan_shift.py --selftest --odb $(PLACED_ODB) --chains $(PART_REPORTS)/scan_chains.rpt

# local testbench runs and the protocol models (outside CI)
bench:
	tb/run_bench.sh

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	bash protocol/run_models.sh

clean:
	rm -rf build/ci build/flow build/bench

# Static drop by the project's estimate, a second view beside sign-off's ir check. It reads
# sign-off's database, feed points and instance power of the level, with hardened blocks at their
# own run's figure, and draws each block's current at the vias under its pins in the shares of
# the block's own ir run (IR_PINS=profile). IR_PINS=whole solves exactly sign-off's problem.
IR_SIGNOFF ?= $(SIGNOFF_OUT)
IR_OUT ?= $(SIGNOFF_OUT)/ir_estimate
IR_PINS ?= profile
IR_GRID ?=
IR_THREADS ?= 4
IR_BLOCKS_loughor_svd = svd_partition
ir-estimate-%:
	rm -rf $(IR_OUT)/$*
	$(PYTHON) scripts/ir_inputs.py --config signoff/$*.toml --power $(IR_SIGNOFF)/$*/power/instances.tsv \
	  $(foreach block,$(IR_BLOCKS_$*),--block $(block)=$(IR_SIGNOFF)/$(block)/report.json) --out $(IR_OUT)/$*
	status=0; \
	for net in VDD VSS; do \
	  IR_ODB=$(IR_SIGNOFF)/$*/layout/final.odb IR_NET=$$net IR_INPUTS=$(IR_OUT)/$* IR_STEM=$(IR_OUT)/$*/$$net \
	    IR_PINS=$(if $(IR_BLOCKS_$*),$(IR_PINS),whole) IR_GRID=$(IR_GRID) \
	    openroad -no_init -no_splash -threads $(IR_THREADS) -exit scripts/top_ir_estimate.tcl > $(IR_OUT)/$*/$$net.log 2>&1; \
	  grep -E "^(PASS|FAIL) top_ir_estimate" $(IR_OUT)/$*/$$net.log || echo "FAIL top_ir_estimate: $* $$net stopped"; \
	  grep -q "^PASS top_ir_estimate" $(IR_OUT)/$*/$$net.log || status=1; \
	done; \
	exit $$status

top-ir-estimate: ir-estimate-loughor_svd

# Hand-off views of both levels, written into build/views from the routed databases of the flow
# folder VIEWS_WORK, which may be another build's and is only read. The partition's views come
# first, because the top's Liberty is written against them.
VIEWS_WORK ?= $(FLOW_WORK)
VIEWS_OUT ?= $(CURDIR)/build/views
.PHONY: views
views:
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)
	$(MAKE) --no-print-directory views-svd_partition
	$(MAKE) --no-print-directory views-loughor_svd
	$(PYTHON) scripts/views_manifest.py $(VIEWS_OUT)

# the hand-off views beside the sign-off runs of make signoff, from the same routed databases
ci-views: RUN = $(MAKE) --no-print-directory views
ci-views: ci-build
	$(step)

# The top's GDS from the flow already holds the partitions' layout.
views-%:
	cp $(VIEWS_WORK)/results/asap7/$*/base/6_final.gds $(VIEWS_OUT)/$*.gds
	VIEW_ODB=$(VIEWS_WORK)/results/asap7/$*/base/6_final.odb VIEW_DIR=$(VIEWS_OUT) RUN_LOG_NAME_STEM=handoff_netlists \
	  $(ORFS) DESIGN_CONFIG=flow/$*/config.mk PART_VIEWS=$(VIEWS_OUT) run RUN_SCRIPT=$(CURDIR)/flow/common/view_netlists.tcl
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_ODB=$(VIEWS_WORK)/results/asap7/$*/base/6_final.odb \
	    VIEW_SPEF=$(VIEWS_OUT)/$*_$$corner.spef VIEW_DIR=$(VIEWS_OUT) RUN_LOG_NAME_STEM=handoff_views_$$corner \
	    $(ORFS) DESIGN_CONFIG=flow/$*/config.mk PART_VIEWS=$(VIEWS_OUT) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl || exit 1; \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEW_MODE_SDC=$(CURDIR)/flow/$*/$$mode.sdc VIEW_ODB=$(VIEWS_WORK)/results/asap7/$*/base/6_final.odb \
	    VIEW_DIR=$(VIEWS_OUT) RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    $(ORFS) DESIGN_CONFIG=flow/$*/config.mk PART_VIEWS=$(VIEWS_OUT) run RUN_SCRIPT=$(CURDIR)/flow/common/view_sdc.tcl || exit 1; \
	done

# The bank-to-macro record from the routed databases of both levels, committed as doc/bank_record.rst
# with the macro dumps that it was made from, which the self-test reads again.
.PHONY: bank-record
bank-record:
	$(PYTHON) scripts/bank_record.py --part-odb $(VIEWS_WORK)/results/asap7/svd_partition/base/6_final.odb \
	  --top-odb $(VIEWS_WORK)/results/asap7/loughor_svd/base/6_final.odb --dumps tests/cases/bank_record \
	  --out doc/bank_record.rst
