SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

PYTHON ?= python3
CI_OUT ?= build/ci
LEVELS := svd_partition loughor_svd

include flow/flow.mk

.PHONY: test test-source-track test-flow-track test-yosys-read test-coverage test-model test-vectors test-units test-lint test-signoff test-mutants test-flow test-early \
        test-own test-summary bench vectors model signoff clean check-reset check-reset-rtl check-slvt check-scan \
        check-own-selftest

# the test command: everything CI runs, as two tracks side by side
test:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt
	@$(MAKE) --no-print-directory -k test-flow-track > $(CI_OUT)/flow-track.log 2>&1 & flow=$$!; \
	  $(MAKE) --no-print-directory -k test-source-track; source=$$?; \
	  wait $$flow; flow_status=$$?; tail -n 40 $(CI_OUT)/flow-track.log; \
	  $(MAKE) --no-print-directory test-summary; \
	  test $$source -eq 0 -a $$flow_status -eq 0

test-source-track: test-model test-vectors test-units test-lint test-yosys-read test-signoff test-mutants test-coverage

test-flow-track: test-flow test-own test-early

# reference model
test-model:
	$(PYTHON) -m pytest -q model && echo "PASS model" >> $(CI_OUT)/results.txt || { echo "FAIL model" >> $(CI_OUT)/results.txt; exit 1; }

test-vectors:
	$(PYTHON) -m model.gen_cases --check && echo "PASS vectors" >> $(CI_OUT)/results.txt || { echo "FAIL vectors" >> $(CI_OUT)/results.txt; exit 1; }

vectors:
	$(PYTHON) -m model.gen_cases

# unit tests of the RTL
test-units:
	bash tb/shell/run.sh && bash tb/part/run.sh --negative && echo "PASS units" >> $(CI_OUT)/results.txt || { echo "FAIL units" >> $(CI_OUT)/results.txt; exit 1; }

test-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Irtl --top-module loughor_svd \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') models/*.sv tb/cells/*.sv \
	  && echo "PASS lint" >> $(CI_OUT)/results.txt || { echo "FAIL lint" >> $(CI_OUT)/results.txt; exit 1; }

# the RTL as Yosys reads it against the RTL as Verilator reads it
test-yosys-read:
	$(PYTHON) scripts/yosys_sim_check.py && echo "PASS yosys-read" >> $(CI_OUT)/results.txt || { echo "FAIL yosys-read" >> $(CI_OUT)/results.txt; exit 1; }

# sign-off of the sources: lock, design and bench at both levels
test-signoff:
	signoff lock
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(CI_OUT)/$$level.function \
	    && echo "PASS signoff-function $$level" >> $(CI_OUT)/results.txt \
	    || { echo "FAIL signoff-function $$level" >> $(CI_OUT)/results.txt; exit 1; }; \
	done

test-mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants --out $(CI_OUT)/$$level.mutants \
	    && echo "PASS signoff-mutants $$level" >> $(CI_OUT)/results.txt \
	    || { echo "FAIL signoff-mutants $$level" >> $(CI_OUT)/results.txt; exit 1; }; \
	done

test-coverage:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage --out $(CI_OUT)/$$level.coverage \
	    && echo "PASS signoff-coverage $$level" >> $(CI_OUT)/results.txt \
	    || { echo "FAIL signoff-coverage $$level" >> $(CI_OUT)/results.txt; exit 1; }; \
	done

# the partition through global placement, with the flow's own checks
test-flow:
	$(MAKE) --no-print-directory flow-check-scripts flow-part-place flow-part-check flow-check-selftest \
	  && echo "PASS flow" >> $(CI_OUT)/results.txt || { echo "FAIL flow" >> $(CI_OUT)/results.txt; exit 1; }

test-early:
	signoff run signoff/svd_partition.toml --early $(PART_RESULTS)/3_place.odb --out $(CI_OUT)/svd_partition.early \
	  && echo "PASS early svd_partition" >> $(CI_OUT)/results.txt || { echo "FAIL early svd_partition" >> $(CI_OUT)/results.txt; exit 1; }
	$(MAKE) --no-print-directory flow-part-views flow-top-synth
	signoff run signoff/loughor_svd.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/loughor_svd.early \
	  && echo "PASS early loughor_svd" >> $(CI_OUT)/results.txt || { echo "FAIL early loughor_svd" >> $(CI_OUT)/results.txt; exit 1; }

test-summary:
	@cat $(CI_OUT)/results.txt 2>/dev/null || true
	@awk '/^PASS/ {passed++} /^FAIL/ {failed++} END {printf "%d passed, %d failed\n", passed, failed}' $(CI_OUT)/results.txt

# the project's own checks: four-state reset, SLVT share, scan shift
check-reset:
	$(PYTHON) scripts/reset_xcheck.py --translate svd_partition --translate svd_sched_turn

check-reset-rtl:
	$(PYTHON) scripts/reset_xcheck.py

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(PART_RESULTS)/3_place.odb

check-scan:
	$(PYTHON) scripts/scan_shift.py --odb $(PART_RESULTS)/3_place.odb --chains $(PART_REPORTS)/scan_chains.rpt

check-own-selftest:
	$(PYTHON) scripts/reset_xcheck.py --selftest --translate svd_partition --translate svd_sched_turn
	$(PYTHON) scripts/slvt_share.py --selftest
	$(PYTHON) scripts/scan_shift.py --selftest --odb $(PART_RESULTS)/3_place.odb --chains $(PART_REPORTS)/scan_chains.rpt

# the scan check's own self-test takes minutes and runs by hand (make check-own-selftest)
test-own:
	$(PYTHON) scripts/reset_xcheck.py --selftest --translate svd_partition --translate svd_sched_turn
	$(PYTHON) scripts/slvt_share.py --selftest
	$(MAKE) --no-print-directory -k check-reset check-slvt check-scan \
	  && echo "PASS own" >> $(CI_OUT)/results.txt || { echo "FAIL own" >> $(CI_OUT)/results.txt; exit 1; }

# local testbench runs and the protocol models (outside CI)
bench:
	tb/run_bench.sh

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	bash protocol/run_models.sh

clean:
	rm -rf build/ci build/flow build/bench
