# Physical flow of tag_partition and hbm_tag_ctrl, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
PLATFORM_RUN := $(FLOW_BUILD)/platform
THREADS ?= 4
VT_LIST ?= LVT RVT SLVT
PARTITION_JSON ?= designs/tag_partition.json
TOP_JSON ?= designs/hbm_tag_ctrl.json
PARTITION_CORE_UM ?=

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

# Each stage writes a stamp holding the sha256 of its inputs (scripts, constraints,
# the previous stage's database, the RTL). The stamp is rewritten only when that
# digest changes, and a stage runs again only when its stamp was rewritten, so dates
# alone never cause a rerun.
STAMP := $(PYTHON) flow/stamp.py

export FLOW_HOME PLATFORM_DIR PLATFORM_RUN THREADS VT_LIST PARTITION_CORE_UM

PARTITION := $(FLOW_BUILD)/tag_partition
TOP := $(FLOW_BUILD)/hbm_tag_ctrl
COMMON_TCL := flow/platform.tcl flow/common.tcl
PLATFORM_STAMP := $(PLATFORM_RUN)/libs.stamp

PARTITION_ENV := DESIGN=tag_partition STAGE_DIR=$(PARTITION) DESIGN_JSON=$(PARTITION_JSON)
TOP_ENV := DESIGN=hbm_tag_ctrl STAGE_DIR=$(TOP) DESIGN_JSON=$(TOP_JSON) PARTITION_DIR=$(PARTITION)

# A stage that fails leaves no output behind that make would take for finished.
.DELETE_ON_ERROR:

.PHONY: FORCE flow-platform flow-bumps flow-check flow-check-top flow-clean \
        partition-synth partition-floorplan partition-pdn partition-place partition-abstract \
        top-synth top-floorplan top-pdn top-place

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
partition-abstract: $(PARTITION)/tag_partition.lef

$(PARTITION)/1_synth.stamp: FORCE | $(PLATFORM_STAMP)
	$(STAMP) $@ flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl $(PLATFORM_STAMP) --design $(PARTITION_JSON)

$(PARTITION)/1_synth.v: $(PARTITION)/1_synth.stamp
	mkdir -p $(PARTITION)/logs $(PARTITION)/reports
	$(PARTITION_ENV) $(YOSYS) -q -l $(PARTITION)/logs/1_synth.log -c flow/synth.tcl

$(PARTITION)/2_floorplan.stamp: FORCE | $(PARTITION)/1_synth.v
	$(STAMP) $@ $(PARTITION)/1_synth.v flow/floorplan.tcl flow/partition_floorplan.tcl flow/partition_pins.tcl $(COMMON_TCL) \
	  constraints/tag_partition.sdc --value core=$(PARTITION_CORE_UM)

$(PARTITION)/2_floorplan.odb: $(PARTITION)/2_floorplan.stamp
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/2_floorplan.log flow/floorplan.tcl

$(PARTITION)/3_pdn.stamp: FORCE | $(PARTITION)/2_floorplan.odb
	$(STAMP) $@ $(PARTITION)/2_floorplan.odb flow/pdn.tcl flow/partition_pdn.tcl $(COMMON_TCL)

$(PARTITION)/3_pdn.odb: $(PARTITION)/3_pdn.stamp
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/3_pdn.log flow/pdn.tcl

$(PARTITION)/4_place.stamp: FORCE | $(PARTITION)/3_pdn.odb
	$(STAMP) $@ $(PARTITION)/3_pdn.odb flow/place.tcl flow/partition_pins.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION)/4_place.odb: $(PARTITION)/4_place.stamp
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/4_place.log flow/place.tcl

$(PARTITION)/abstract.stamp: FORCE | $(PARTITION)/4_place.odb
	$(STAMP) $@ $(PARTITION)/4_place.odb flow/abstract.tcl $(COMMON_TCL) constraints/tag_partition.sdc

$(PARTITION)/tag_partition.lef: $(PARTITION)/abstract.stamp
	$(PARTITION_ENV) $(OPENROAD) -exit -no_init -log $(PARTITION)/logs/abstract.log flow/abstract.tcl

# Top, with the partition as its placed abstract
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

$(TOP)/1_synth.stamp: FORCE | $(PLATFORM_STAMP) $(PARTITION)/tag_partition.lef
	$(STAMP) $@ flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl $(PLATFORM_STAMP) \
	  $(PARTITION)/tag_partition_slow.lib --design $(TOP_JSON)

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl

$(TOP)/2_floorplan.stamp: FORCE | $(TOP)/1_synth.v
	$(STAMP) $@ $(TOP)/1_synth.v $(PARTITION)/tag_partition.lef $(PARTITION)/tag_partition_slow.lib \
	  $(PARTITION)/tag_partition_fast.lib flow/floorplan.tcl flow/top_floorplan.tcl flow/top_pins.tcl $(COMMON_TCL) \
	  constraints/hbm_tag_ctrl.sdc

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(TOP_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/2_floorplan.log flow/floorplan.tcl

$(TOP)/3_pdn.stamp: FORCE | $(TOP)/2_floorplan.odb
	$(STAMP) $@ $(TOP)/2_floorplan.odb flow/pdn.tcl flow/top_pdn.tcl $(COMMON_TCL)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(TOP_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/3_pdn.log flow/pdn.tcl

$(TOP)/4_place.stamp: FORCE | $(TOP)/3_pdn.odb
	$(STAMP) $@ $(TOP)/3_pdn.odb flow/place.tcl flow/top_pins.tcl $(COMMON_TCL) constraints/hbm_tag_ctrl.sdc

$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(TOP_ENV) $(OPENROAD) -exit -no_init -log $(TOP)/logs/4_place.log flow/place.tcl

# Bump map from the top outline
flow-bumps: $(TOP)/2_floorplan.odb
	$(PYTHON) scripts/bumps.py $(TOP)/2_floorplan.def -o flow/bumps.csv

# Placed databases held to the floorplan and flow settings of their level
flow-check: $(PARTITION)/4_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(PARTITION)/4_place.odb

flow-check-top: $(TOP)/4_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(TOP)/4_place.odb

flow-clean:
	rm -rf $(PARTITION) $(TOP)
