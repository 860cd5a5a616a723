.PHONY: flow-top-synth flow-top-floorplan flow-top-place flow-top-cts flow-top-route flow-top-clock-eco flow-top-eco flow-top-hold-eco flow-top-supply flow-top-final flow-top-after-route \
        flow-top-timing flow-top-trunk-probe flow-top-groups flow-top-picture flow-top-routed-picture flow-top-check flow-top-clean

# The top reads the partition's views (flow-part-views); PART_VIEWS names a frozen copy of them.
PART_VIEWS ?= $(PART_RESULTS)
export PART_VIEWS

# the outline frozen at RTL freeze, which the specification's die goal holds; the top region takes what is left
TOP_OUTLINE = 862.72 148.36

flow-top-synth: flow-kit
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) synth
	python3 flow/common/die_size.py --level loughor_svd --synth-stat $(TOP_REPORTS)/synth_stat.txt \
	  --kit $(FLOW_KIT) --partition-lef $(PART_VIEWS)/svd_partition.lef \
	  --partition-lib $(PART_VIEWS)/svd_partition_slow.lib --out $(TOP_RESULTS)/die_area.derived
	python3 flow/loughor_svd/outline.py --derived $(TOP_RESULTS)/die_area.derived --outline $(TOP_OUTLINE) \
	  --out $(TOP_RESULTS)/die_area.new
	cmp -s $(TOP_RESULTS)/die_area.new $(TOP_RESULTS)/die_area.mk || mv $(TOP_RESULTS)/die_area.new $(TOP_RESULTS)/die_area.mk
	rm -f $(TOP_RESULTS)/die_area.new
	# ORFS does not know the die as a prerequisite, so a new size must start the floorplan again
	if [ $(TOP_RESULTS)/die_area.mk -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then rm -f $(TOP_RESULTS)/2_1_floorplan.odb; fi

flow-top-floorplan: flow-top-synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) floorplan

flow-top-place: flow-top-synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) place

# later stages, each from the database that the stage before it wrote
flow-top-cts: flow-top-place
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) do-cts

flow-top-route: flow-top-cts
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) do-route

# Clock leaves far from their registers move to them on the routed database
# (flow/loughor_svd/clock_leaf_eco.tcl). The partition's repair (part_clock_eco.tcl) is not used
# here: it repairs hold on placement parasitics, which at the top read 17 ps of false hold misses
# and gave 87 buffers, and it moves the SRAM and partition clock buffers that the top's trunks
# were tuned to.
# A pin that stops the router without an access point (DRT-1231) has its net's wires taken up too
# in the next attempt, up to five, as in the hold ECO.
CLOCK_ECO_RUN = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/loughor_svd/clock_leaf_eco.tcl
flow-top-clock-eco:
	CLOCK_ECO_STEP=find RUN_LOG_NAME_STEM=5_4_clock_leaf_eco_find $(CLOCK_ECO_RUN) CORNERS=typ
	rm -f $(TOP_RESULTS)/5_4_clock_leaf_eco_blocked.txt
	routed=0; \
	for attempt in 1 2 3 4 5; do \
	  if CLOCK_ECO_STEP=apply RUN_LOG_NAME_STEM=5_4_clock_leaf_eco_apply_$$attempt $(CLOCK_ECO_RUN); then \
	    routed=1; break; \
	  fi; \
	  python3 flow/common/blocked_pins.py $(TOP_LOGS)/5_4_clock_leaf_eco_apply_$$attempt.log \
	    >> $(TOP_RESULTS)/5_4_clock_leaf_eco_blocked.txt || exit 1; \
	done; \
	test $$routed = 1
	CLOCK_ECO_STEP=check RUN_LOG_NAME_STEM=5_4_clock_leaf_eco_check $(CLOCK_ECO_RUN) CORNERS=typ

# Threshold swaps on the routed database, which change no wire (flow/common/vt_eco.tcl): cells
# on up to eight paths an endpoint within 10 ps of a setup miss go to SLVT, then cells on hold
# misses to RVT where their setup slack keeps 30 ps. Each pass lists in one session and swaps in
# the next.
VT_ECO_STEPS ?= setup apply setup apply hold apply hold apply
flow-top-eco:
	pass=0; for step in $(VT_ECO_STEPS); do \
	  pass=$$((pass + 1)); \
	  VT_ECO_STEP=$$step VT_ECO_SETUP_MARGIN=10 VT_ECO_KEEP=30 VT_ECO_PATHS=8 RUN_LOG_NAME_STEM=5_5_vt_eco_$${pass}_$$step \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl || exit 1; \
	done

# Hold misses left after the swaps get a delay cell each, and only their nets are routed again
# (flow/common/hold_eco.tcl): endpoints under 8 ps of hold whose setup keeps 40 ps, or 32 ps where
# hold is missed, else the inputs on up to eight of their hold paths that do. A pin that
# stops the router without an access point (DRT-1231) has its net's wires taken up too in the
# next attempt, up to five attempts; none routes the whole top again (flow/common/hold_eco.tcl
# says why). A second round times the result again and mends what the first left under the
# margin: in hold-eco-trial-3 one BUFx2 at a decoder input gave 1.0 to 11.5 ps of hold, and two
# of its three word_kind endpoints stayed at -6.2 and -5.2 ps at FF. A round whose find step
# lists nothing routes nothing. An attempt that fails leaves 5_route.odb as it was, so a failed
# ECO is reported and the final stages go on; sign-off's slack check then shows the misses.
# The margin was 5 ps until signoff-7, whose flat timing read a path from u_part1 6.3 ps worse
# than the top's sign-off on the partition's views did (-0.9 against +5.4 ps at FF).
HOLD_ECO_ROUNDS ?= 2
HOLD_ECO_RUN = HOLD_ECO_MARGIN=8 HOLD_ECO_KEEP=40 HOLD_ECO_KEEP_MISS=32 HOLD_ECO_PATHS=8 $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run \
  RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl
flow-top-hold-eco:
	for round in $$(seq 1 $(HOLD_ECO_ROUNDS)); do \
	  HOLD_ECO_STEP=find RUN_LOG_NAME_STEM=5_6_hold_eco_$${round}_find $(HOLD_ECO_RUN) || exit 1; \
	  test -s $(TOP_RESULTS)/5_6_hold_eco.txt || { echo "hold_eco: round $$round lists nothing"; exit 0; }; \
	  rm -f $(TOP_RESULTS)/5_6_hold_eco_blocked.txt; \
	  routed=0; \
	  for attempt in 1 2 3 4 5; do \
	    if HOLD_ECO_STEP=apply RUN_LOG_NAME_STEM=5_6_hold_eco_$${round}_apply_$$attempt $(HOLD_ECO_RUN); then \
	      routed=1; break; \
	    fi; \
	    python3 flow/common/blocked_pins.py $(TOP_LOGS)/5_6_hold_eco_$${round}_apply_$$attempt.log \
	      >> $(TOP_RESULTS)/5_6_hold_eco_blocked.txt || exit 1; \
	  done; \
	  test $$routed = 1 || exit 1; \
	done

flow-top-final: flow-top-route
	$(MAKE) --no-print-directory flow-top-after-route

# the stages after routing, from the router's database again, so that they can be repeated alone
flow-top-after-route:
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory flow-top-clock-eco
	$(MAKE) --no-print-directory flow-top-eco
	rm -f $(TOP_RESULTS)/5_6_hold_eco.failed
	$(MAKE) --no-print-directory flow-top-hold-eco || \
	  { echo "FAIL flow-top-hold-eco: 5_route.odb left as the last routed round wrote it"; touch $(TOP_RESULTS)/5_6_hold_eco.failed; }
	$(MAKE) --no-print-directory flow-top-supply
	$(MAKE) --no-print-directory flow-top-abstract-refresh
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) do-finish do-gds

# Arrival of the own trunks' registers against the registers' mean at slow and fast
# (flow/common/trunk_probe.tcl): on PROBE_ODB with placement parasitics, or with the SS.spef and
# FF.spef of PROBE_SPEF_DIR (sign-off's parasitics folder). CLOCK_TRUNK_SHIFT comes from it.
PROBE_ODB ?= $(TOP_RESULTS)/4_cts.odb
PROBE_SPEF_DIR ?=
flow-top-trunk-probe:
	for corner in slow fast; do \
	  spef=; test -z "$(PROBE_SPEF_DIR)" || spef=$(PROBE_SPEF_DIR)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	  env $${spef:+PROBE_SPEF=$$spef} PROBE_CORNER=$$corner PROBE_ODB=$(PROBE_ODB) RUN_LOG_NAME_STEM=trunk_probe_$$corner \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/trunk_probe.tcl || exit 1; \
	done

# supply nets for the held clock buffers, which global_connect skips (flow/common/supply_connect.tcl)
flow-top-supply:
	RUN_LOG_NAME_STEM=5_7_supply_connect $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/supply_connect.tcl

flow-top-timing:
	for mode in func shift; do \
	  LEVEL_ODB=$(TOP_RESULTS)/3_place.odb LEVEL_SDC=$(CURDIR)/flow/loughor_svd/$$mode.sdc \
	  REPORT=$(TOP_REPORTS)/placed_$$mode.rpt RUN_LOG_NAME_STEM=placed_$$mode \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl || exit 1; \
	done

# failing endpoints by unit, at the stage named by TOP_STAGE
TOP_STAGE ?= 3_place
flow-top-groups:
	LEVEL_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb LEVEL_SDC=$(CURDIR)/flow/loughor_svd/func.sdc \
	  REPORT=$(TOP_REPORTS)/groups_$(TOP_STAGE).rpt RUN_LOG_NAME_STEM=groups_$(TOP_STAGE) \
	  PROPAGATED=$(if $(filter 3_%,$(TOP_STAGE)),0,1) \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/common/endpoint_groups.tcl

flow-top-picture:
	LEVEL_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_DATA=$(TOP_REPORTS)/placed_outlines.txt \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl
	python3 flow/common/picture.py $(TOP_REPORTS)/placed_outlines.txt $(TOP_REPORTS)/placed.png 4000

# The routed top from its GDS, M2 to M5 only (scripts/layout_picture.py), for the README; needs
# the klayout module, which the machine's $$PYTHON_EXE has.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
flow-top-routed-picture:
	$(LAYOUT_PYTHON) scripts/layout_picture.py $(TOP_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(TOP_REPORTS)/routed.png 1400

flow-top-check:
	python3 scripts/check_floorplan.py --level loughor_svd --config $(TOP_CONFIG) --odb $(TOP_RESULTS)/3_place.odb \
	  --synth-stat $(TOP_REPORTS)/synth_stat.txt --partition-lib $(PART_VIEWS)/svd_partition_slow.lib --kit $(FLOW_KIT)
	scripts/check_no_withdrawn.sh $(FLOW_KIT)/memories.mk $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/3_place.odb

flow-top-clean:
	rm -rf $(FLOW_WORK)/*/asap7/loughor_svd

# The partition's abstract in the routed top, from the LEF that the partition's views wrote last
# (flow/loughor_svd/abstract_refresh.tcl). The top's database keeps the master that its floorplan
# read; a LEF written since may cut the same shapes into other boxes, and nothing else, or the
# stage fails. It runs after the last routing, so that no router works with the new boxes.
.PHONY: flow-top-abstract-refresh
flow-top-abstract-refresh:
	REFRESH_LEF=$(PART_VIEWS)/svd_partition.lef REFRESH_MASTER=svd_partition RUN_LOG_NAME_STEM=5_8_abstract_refresh \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/loughor_svd/abstract_refresh.tcl
