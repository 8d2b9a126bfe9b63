# Physical flow of tag_partition and hbm_tag_ctrl, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
PLATFORM_RUN := $(FLOW_BUILD)/platform
THREADS ?= 4
VT_LIST ?= LVT RVT SLVT
PARTITION_JSON ?= designs/tag_partition.json
TOP_JSON ?= designs/hbm_tag_ctrl.json
# Fixed at RTL freeze from the measured area (52% utilization, see the specification's Floorplan)
PARTITION_CORE_UM ?= 146.88
# ECO_REPAIR=0 lets the routed database through the ECO stage unrepaired;
# TOP_ECO_REPAIR sets it for the top alone.
ECO_REPAIR ?= 1
TOP_ECO_REPAIR ?= $(ECO_REPAIR)
# Repair rounds of the ECO, each followed by routing and extraction
ECO_ROUNDS ?= 3

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

# Each stage writes a stamp holding the sha256 of its inputs (scripts, constraints,
# the previous stage's database, the RTL). The stamp is rewritten only when that
# digest changes, and a stage runs again only when its stamp was rewritten, so dates
# alone never cause a rerun.
STAMP := $(PYTHON) flow/stamp.py

export FLOW_HOME PLATFORM_DIR PLATFORM_RUN THREADS VT_LIST PARTITION_CORE_UM ECO_REPAIR

PARTITION := $(FLOW_BUILD)/tag_partition
TOP := $(FLOW_BUILD)/hbm_tag_ctrl
COMMON_TCL := flow/platform.tcl flow/common.tcl
PLATFORM_STAMP := $(PLATFORM_RUN)/libs.stamp

PARTITION_ENV := DESIGN=tag_partition STAGE_DIR=$(PARTITION) DESIGN_JSON=$(PARTITION_JSON)
TOP_ENV := DESIGN=hbm_tag_ctrl STAGE_DIR=$(TOP) DESIGN_JSON=$(TOP_JSON) PARTITION_DIR=$(PARTITION)
TOP_EARLY_ENV := DESIGN=hbm_tag_ctrl STAGE_DIR=$(TOP) DESIGN_JSON=$(TOP_JSON) PARTITION_DIR=$(PARTITION)/early

# A stage that fails leaves no output behind that make would take for finished.
.DELETE_ON_ERROR:

.PHONY: FORCE flow-platform flow-bumps flow-sources flow-check flow-check-top flow-clean \
        partition-synth partition-floorplan partition-pdn partition-place partition-cts partition-grt \
        partition-route partition-eco partition-final partition-gds partition-abstract \
        top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-gds handoff

# Platform run-time copy
# The kit ships most Liberty files gzipped, which Yosys and ABC can't read.
LIB_DATES := AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123

$(PLATFORM_STAMP): FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(VT_LIST)" ]; then \
	  mkdir -p $(PLATFORM_RUN)/lib && \
	  for vt in $(VT_LIST); do \
	    for corner in SS TT FF; do \
	      for entry in $(LIB_DATES); do \
	        group=$${entry%%:*}; date=$${entry##*:}; \
	        name=asap7sc7p5t_$${group}_$${vt}_$${corner}_nldm_$${date}.lib; \
	        zcat -f $$(ls $(PLATFORM_DIR)/lib/NLDM/$$name*) > $(PLATFORM_RUN)/lib/$$name || exit 1; \
	      done; \
	    done; \
	  done && \
	  echo "$(VT_LIST)" > $@; \
	fi

flow-platform: $(PLATFORM_STAMP)

# Partition
partition-synth: $(PARTITION)/1_synth.v
partition-floorplan: $(PARTITION)/2_floorplan.odb
partition-pdn: $(PARTITION)/3_pdn.odb
partition-place: $(PARTITION)/4_place.odb
partition-cts: $(PARTITION)/5_cts.odb
partition-grt: $(PARTITION)/6_grt.odb
partition-route: $(PARTITION)/7_route.odb
partition-eco: $(PARTITION)/7_eco.odb
partition-final: $(PARTITION)/8_final.odb
partition-gds: $(PARTITION)/8_final.gds
partition-abstract: $(PARTITION)/tag_partition.lef

$(PARTITION)/1_synth.stamp: FORCE | $(PLATFORM_STAMP)
	$(STAMP) $@ flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl $(PLATFORM_STAMP) --design $(PARTITION_JSON)

$(PARTITION)/1_synth.v: $(PARTITION)/1_synth.stamp
	@date +%s > $@.start
	mkdir -p $(PARTITION)/logs $(PARTITION)/reports
	$(PARTITION_ENV) $(YOSYS) -q -l $(PARTITION)/logs/1_synth.log -c flow/synth.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/2_floorplan.stamp: FORCE | $(PARTITION)/1_synth.v
	$(STAMP) $@ $(PARTITION)/1_synth.v flow/floorplan.tcl flow/partition_floorplan.tcl flow/partition_pins.tcl flow/scan.tcl $(COMMON_TCL) \
	  constraints/tag_partition.sdc --value core=$(PARTITION_CORE_UM)

$(PARTITION)/2_floorplan.odb: $(PARTITION)/2_floorplan.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/2_floorplan.log flow/floorplan.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/3_pdn.stamp: FORCE | $(PARTITION)/2_floorplan.odb
	$(STAMP) $@ $(PARTITION)/2_floorplan.odb flow/pdn.tcl flow/partition_pdn.tcl $(COMMON_TCL)

$(PARTITION)/3_pdn.odb: $(PARTITION)/3_pdn.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/3_pdn.log flow/pdn.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/4_place.stamp: FORCE | $(PARTITION)/3_pdn.odb
	$(STAMP) $@ $(PARTITION)/3_pdn.odb flow/place.tcl flow/partition_pins.tcl flow/scan.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION)/4_place.odb: $(PARTITION)/4_place.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/4_place.log flow/place.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/5_cts.stamp: FORCE | $(PARTITION)/4_place.odb
	$(STAMP) $@ $(PARTITION)/4_place.odb flow/cts.tcl flow/load_groups.tcl flow/clock_balance.tcl flow/scan.tcl flow/port_balance.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION)/5_cts.odb: $(PARTITION)/5_cts.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/5_cts.log flow/cts.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/6_grt.stamp: FORCE | $(PARTITION)/5_cts.odb
	$(STAMP) $@ $(PARTITION)/5_cts.odb flow/grt.tcl flow/load_groups.tcl flow/clock_balance.tcl flow/port_balance.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION)/6_grt.odb: $(PARTITION)/6_grt.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/6_grt.log flow/grt.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/7_route.stamp: FORCE | $(PARTITION)/6_grt.odb
	$(STAMP) $@ $(PARTITION)/6_grt.odb flow/route.tcl $(COMMON_TCL)

$(PARTITION)/7_route.odb: $(PARTITION)/7_route.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/7_route.log flow/route.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/7_eco.stamp: FORCE | $(PARTITION)/7_route.odb
	$(STAMP) $@ $(PARTITION)/7_route.odb flow/eco.tcl flow/eco_scan.tcl flow/eco_hold.tcl flow/eco_electrical.tcl flow/port_balance.tcl flow/load_groups.tcl $(COMMON_TCL) constraints/tag_partition.sdc --value eco_repair=$(ECO_REPAIR) \
	  --value eco_rounds=$(ECO_ROUNDS)

$(PARTITION)/7_eco.odb: $(PARTITION)/7_eco.stamp
	@date +%s > $@.start
	$(call eco_rounds,$(PARTITION_ENV),$(PARTITION))
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/8_final.stamp: FORCE | $(PARTITION)/7_eco.odb
	$(STAMP) $@ $(PARTITION)/7_eco.odb flow/final.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION)/8_final.odb: $(PARTITION)/8_final.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/8_final.log flow/final.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(PARTITION)/8_final.gds: $(PARTITION)/8_final.odb flow/gds.py
	@date +%s > $@.start
	$(call stream_gds,tag_partition,$(PARTITION),)
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

# The abstract comes from the final database. ABSTRACT_SOURCE=4_place gives an early
# one from placement, with the clock tree's insertion left out, for work on the top.
ABSTRACT_SOURCE ?= 8_final
export ABSTRACT_SOURCE

$(PARTITION)/abstract.stamp: FORCE | $(PARTITION)/$(ABSTRACT_SOURCE).odb
	$(STAMP) $@ $(PARTITION)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION)/tag_partition.lef: $(PARTITION)/abstract.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/abstract.log flow/abstract.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

# Early views, for the top's stages up to routing
# The top is placed, clocked and routed against the partition's views from its clock
# tree stage, so that it need not wait for the partition's routing. Its ECO and final
# stages read the final views. EARLY_SOURCE=4_place gives views from placement.
EARLY_SOURCE ?= 5_cts
PARTITION_EARLY := $(PARTITION)/early
EARLY_VIEWS = $(PARTITION_EARLY)/tag_partition_slow.lib $(PARTITION_EARLY)/tag_partition_fast.lib

$(PARTITION_EARLY)/abstract.stamp: FORCE | $(PARTITION)/$(EARLY_SOURCE).odb
	mkdir -p $(PARTITION_EARLY)/logs
	$(STAMP) $@ $(PARTITION)/$(EARLY_SOURCE).odb flow/abstract.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION_EARLY)/tag_partition.lef: $(PARTITION_EARLY)/abstract.stamp
	@date +%s > $@.start
	$(PARTITION_ENV) ABSTRACT_SOURCE=$(EARLY_SOURCE) VIEW_DIR=$(PARTITION_EARLY) $(OPENROAD) -exit -no_init \
	  -log $(PARTITION_EARLY)/logs/abstract.log flow/abstract.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

# Top, with the partition as its abstract
# Every top stage that times the design reads the partition's timing views: the early
# ones up to routing, the final ones from the ECO on.
PARTITION_VIEWS = $(PARTITION)/tag_partition_slow.lib $(PARTITION)/tag_partition_fast.lib
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/6_grt.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/7_eco.odb
top-final: $(TOP)/8_final.odb
top-gds: $(TOP)/8_final.gds

$(TOP)/1_synth.stamp: FORCE | $(PLATFORM_STAMP) $(PARTITION_EARLY)/tag_partition.lef
	$(STAMP) $@ flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl $(PLATFORM_STAMP) \
	  $(PARTITION_EARLY)/tag_partition_slow.lib --design $(TOP_JSON)

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@date +%s > $@.start
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_EARLY_ENV) $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/2_floorplan.stamp: FORCE | $(TOP)/1_synth.v
	$(STAMP) $@ $(TOP)/1_synth.v $(PARTITION_EARLY)/tag_partition.lef $(EARLY_VIEWS) flow/floorplan.tcl flow/top_floorplan.tcl flow/top_pins.tcl flow/scan.tcl $(COMMON_TCL) \
	  constraints/hbm_tag_ctrl.sdc

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	@date +%s > $@.start
	$(TOP_EARLY_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/2_floorplan.log flow/floorplan.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/3_pdn.stamp: FORCE | $(TOP)/2_floorplan.odb
	$(STAMP) $@ $(TOP)/2_floorplan.odb flow/pdn.tcl flow/top_pdn.tcl $(COMMON_TCL)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	@date +%s > $@.start
	$(TOP_EARLY_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/3_pdn.log flow/pdn.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/4_place.stamp: FORCE | $(TOP)/3_pdn.odb
	$(STAMP) $@ $(TOP)/3_pdn.odb flow/place.tcl flow/top_pins.tcl flow/top_port_stages.tcl flow/scan.tcl $(COMMON_TCL) constraints/hbm_tag_ctrl.sdc \
	  $(EARLY_VIEWS)

$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	@date +%s > $@.start
	$(TOP_EARLY_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/4_place.log flow/place.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/5_cts.stamp: FORCE | $(TOP)/4_place.odb
	$(STAMP) $@ $(TOP)/4_place.odb flow/cts.tcl flow/load_groups.tcl flow/clock_balance.tcl flow/scan.tcl $(COMMON_TCL) constraints/hbm_tag_ctrl.sdc $(EARLY_VIEWS)

$(TOP)/5_cts.odb: $(TOP)/5_cts.stamp
	@date +%s > $@.start
	$(TOP_EARLY_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/5_cts.log flow/cts.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/6_grt.stamp: FORCE | $(TOP)/5_cts.odb
	$(STAMP) $@ $(TOP)/5_cts.odb flow/grt.tcl flow/load_groups.tcl flow/clock_balance.tcl $(COMMON_TCL) constraints/hbm_tag_ctrl.sdc $(EARLY_VIEWS)

$(TOP)/6_grt.odb: $(TOP)/6_grt.stamp
	@date +%s > $@.start
	$(TOP_EARLY_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/6_grt.log flow/grt.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/7_route.stamp: FORCE | $(TOP)/6_grt.odb
	$(STAMP) $@ $(TOP)/6_grt.odb flow/route.tcl $(COMMON_TCL)

$(TOP)/7_route.odb: $(TOP)/7_route.stamp
	@date +%s > $@.start
	$(TOP_EARLY_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/7_route.log flow/route.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/7_eco.stamp: FORCE | $(TOP)/7_route.odb $(PARTITION)/tag_partition.lef
	$(STAMP) $@ $(TOP)/7_route.odb flow/eco.tcl flow/eco_scan.tcl flow/eco_hold.tcl flow/eco_electrical.tcl flow/port_balance.tcl flow/load_groups.tcl $(COMMON_TCL) constraints/hbm_tag_ctrl.sdc $(PARTITION_VIEWS) --value eco_repair=$(TOP_ECO_REPAIR) \
	  --value eco_rounds=$(ECO_ROUNDS)

$(TOP)/7_eco.odb: $(TOP)/7_eco.stamp
	@date +%s > $@.start
	$(call eco_rounds,$(TOP_ENV) ECO_REPAIR=$(TOP_ECO_REPAIR),$(TOP))
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/8_final.stamp: FORCE | $(TOP)/7_eco.odb
	$(STAMP) $@ $(TOP)/7_eco.odb flow/final.tcl $(COMMON_TCL) constraints/hbm_tag_ctrl.sdc $(PARTITION_VIEWS)

$(TOP)/8_final.odb: $(TOP)/8_final.stamp
	@date +%s > $@.start
	$(TOP_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/8_final.log flow/final.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/8_final.gds: $(TOP)/8_final.odb $(PARTITION)/8_final.gds flow/gds.py
	@date +%s > $@.start
	$(call stream_gds,hbm_tag_ctrl,$(TOP),$(PARTITION)/tag_partition.lef $(PARTITION)/8_final.gds)
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

$(TOP)/abstract.stamp: FORCE | $(TOP)/8_final.odb
	$(STAMP) $@ $(TOP)/8_final.odb $(PARTITION)/tag_partition.lef $(PARTITION)/tag_partition_slow.lib flow/abstract.tcl \
	  $(COMMON_TCL) constraints/hbm_tag_ctrl.sdc

$(TOP)/hbm_tag_ctrl.lef: $(TOP)/abstract.stamp
	@date +%s > $@.start
	$(TOP_ENV) ABSTRACT_SOURCE=8_final $(OPENROAD) -exit -no_init -log $(TOP)/logs/abstract.log flow/abstract.tcl
	@echo "$$(cat $@.start) $$(date +%s)" > $@.time && rm -f $@.start

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
HANDOFF := build/handoff
handoff: $(PARTITION)/8_final.gds $(PARTITION)/tag_partition.lef $(TOP)/8_final.gds $(TOP)/hbm_tag_ctrl.lef
	@test "$(ABSTRACT_SOURCE)" = 8_final || (echo "handoff: the views must come from the final database"; exit 1)
	for level in tag_partition hbm_tag_ctrl; do \
	  dir=$(FLOW_BUILD)/$$level; out=$(HANDOFF)/$$level; \
	  mkdir -p $$out && \
	  cp $$dir/8_final.gds $$out/$$level.gds && \
	  cp $$dir/$$level.lef $$dir/$${level}_slow.lib $$dir/$${level}_typical.lib $$dir/$${level}_fast.lib $$out/ && \
	  cp $$dir/8_final.v $$out/$$level.v && \
	  cp $$dir/8_final.spef $$out/$$level.spef && \
	  cp constraints/$$level.sdc $$out/$$level.sdc || exit 1; \
	done
	ls -l $(HANDOFF)/*

# ECO rounds, each in a session of its own, until the round's script leaves its marker
# The rounds work on a database of their own, which becomes the stage's output only at
# the end, so that a run cut off between rounds is not taken for finished.
# Arguments: environment, stage folder.
define eco_rounds
	rm -f $(2)/7_eco.done $(2)/7_eco_work.odb
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(1) ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) -exit -no_init -log $(2)/logs/7_eco_$$round.log flow/eco.tcl || exit 1; \
	  if [ -f $(2)/7_eco.done ]; then break; fi; \
	done; \
	test -f $(2)/7_eco.done && mv $(2)/7_eco_work.odb $(2)/7_eco.odb
endef

# GDS from the final DEF, with the cells' layouts of every Vt
# Arguments: design, stage folder, extra LEF and GDS files of hardened blocks.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(name).lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	klayout -zz -rd design=$(1) -rd def_file=$(2)/8_final.def -rd out_file=$(2)/8_final.gds \
	  -rd lef_files="$(abspath $(CELL_LEFS) $(filter %.lef,$(3)))" -rd gds_files="$(abspath $(CELL_GDS) $(filter %.gds,$(3)))" \
	  -r flow/gds.py > $(2)/logs/8_gds.log 2>&1 || (tail -20 $(2)/logs/8_gds.log; rm -f $(2)/8_final.gds; exit 1)
endef

# Bump map from the top outline, and sign-off's power sources on the M9 straps under it
flow-bumps: $(TOP)/2_floorplan.odb
	$(PYTHON) scripts/bumps.py $(TOP)/2_floorplan.def -o flow/bumps.csv

flow-sources: $(TOP)/8_final.odb
	$(PYTHON) scripts/power_sources.py $(TOP)/8_final.def --bumps flow/bumps.csv -o signoff/hbm_tag_ctrl.sources.toml

# Placed databases held to the floorplan and flow settings of their level
flow-check: $(PARTITION)/4_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(PARTITION)/4_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_scan.py $(PARTITION)/4_place.odb

flow-check-top: $(TOP)/4_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(TOP)/4_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_scan.py $(TOP)/4_place.odb

flow-clean:
	rm -rf $(PARTITION) $(TOP)
