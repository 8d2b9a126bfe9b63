# Danangor-TAG: simulation, checks, physical flow and sign-off, run from the repository root

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 7
export PYTHONDONTWRITEBYTECODE := 1

include flow/flow.mk

.PHONY: test ci ci-function ci-physical check-model check-leaf bench bench-partition bench-top early early-partition early-top \
        flat-timing ir-check flow-check-final four-state-reset bist-netlist scan-shift stage-equiv \
        model signoff signoff-partition signoff-top own-checks throughput-depths handoff-readback clean

# The test command that CI runs
test: ci

ci:
	$(MAKE) -j2 ci-function ci-physical

# Reference model, unit benches, then the bench and its mutants at both levels
ci-function: check-model check-leaf
	$(MAKE) bench MUTANTS=1

# The partition through placement, then the early constraint checks and the floorplan check side by side
# The top is synthesized against the partition's early views, here from placement.
ci-physical: partition-place
	$(MAKE) -j3 flow-check early-partition early-top EARLY_SOURCE=4_place

# Reference model and leaf units
check-model:
	$(PYTHON) -m unittest discover -s model

check-leaf:
	bash tests/leaf/run.sh

# Bench on the RTL at both levels (the partition is tested where it stands),
# with the mutant check when MUTANTS=1
comma := ,
BENCH_CHECKS = lock,design,bench$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

bench: bench-partition bench-top

bench-partition:
	$(SIGNOFF) run signoff/tag_partition.toml --only $(BENCH_CHECKS) --out build/signoff/tag_partition.bench -j $(JOBS)

bench-top:
	$(SIGNOFF) run signoff/hbm_tag_ctrl.toml --only $(BENCH_CHECKS) --out build/signoff/hbm_tag_ctrl.bench -j $(JOBS)

# Constraints and taps before routing
early: early-partition early-top

early-partition: $(PARTITION)/4_place.odb
	$(SIGNOFF) run signoff/tag_partition.toml --early $(PARTITION)/4_place.odb --out build/signoff/tag_partition.early -j $(JOBS)

# The top's netlist is judged against the partition's early views, from which it was synthesized
early-top: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/hbm_tag_ctrl.toml --early $(TOP)/1_synth.v -D partition=$(PARTITION_EARLY) \
	  --out build/signoff/hbm_tag_ctrl.early -j $(JOBS)

# Protocol models (outside CI)
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y --no-install-recommends rumur)
	bash model/run_models.sh

# Throughput at merge-buffer depths 16 and 32 (outside CI)
throughput-depths:
	$(PYTHON) scripts/throughput_depths.py

# The project's own sign-off scripts on the final databases and sign-off's extracted views
flat-timing:
	$(PYTHON) scripts/flat_timing.py

ir-check:
	$(PYTHON) scripts/ir_check.py

four-state-reset:
	$(PYTHON) scripts/four_state_reset.py

bist-netlist:
	$(PYTHON) scripts/bist_netlist.py

scan-shift:
	$(PYTHON) scripts/scan_shift.py

flow-check-final: $(PARTITION)/8_final.odb $(TOP)/8_final.odb
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(PARTITION)/8_final.odb --routed
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(TOP)/8_final.odb --routed
	$(OPENROAD) -exit -no_init -python scripts/check_scan.py $(PARTITION)/8_final.odb
	$(OPENROAD) -exit -no_init -python scripts/check_scan.py $(TOP)/8_final.odb

# Full sign-off of every level: both levels to GDS, sign-off's runs, the hand-off views
# and the project's own scripts. Once the partition's clock tree is built, the top is
# taken to routing on the partition's early views beside the partition's own routing.
# The partition's sign-off runs beside the top's ECO and final stages. A sign-off
# verdict other than PASS does not stop the other steps; the target fails at the end
# if any step failed. Thread counts are pinned per level, so that a run repeats: the
# partition's stages take 10 of the 15 cores and the top's stages up to routing 4
# beside them; the top's ECO and final stages take the partition's 10 once it is done.
PARTITION_THREADS ?= 10
TOP_THREADS ?= 4
# A step whose inputs failed is left out: the partition's sign-off and the top's ECO
# both depend on the partition's GDS, and run side by side they would each start the
# failed stage again, on the same files.
signoff:
	$(MAKE) THREADS=$(PARTITION_THREADS) $(PARTITION)/5_cts.odb
	$(MAKE) stage-equiv STAGE=5_cts
	status=0; partition_signoff=; \
	$(MAKE) THREADS=$(TOP_THREADS) $(TOP)/7_route.odb & top_route=$$!; \
	if $(MAKE) THREADS=$(PARTITION_THREADS) $(PARTITION)/8_final.gds $(PARTITION)/tag_partition.lef; then \
	  $(MAKE) signoff-partition & partition_signoff=$$!; \
	else status=1; fi; \
	wait $$top_route || status=1; \
	top_built=0; \
	if [ $$status = 0 ] && $(MAKE) THREADS=$(PARTITION_THREADS) $(TOP)/8_final.gds; then top_built=1; else status=1; fi; \
	if [ -n "$$partition_signoff" ]; then wait $$partition_signoff || status=1; fi; \
	if [ $$top_built = 1 ]; then \
	  $(MAKE) flow-sources || status=1; \
	  $(MAKE) signoff-top || status=1; \
	  $(MAKE) handoff || status=1; \
	  $(MAKE) -k -j 3 own-checks || status=1; \
	fi; \
	exit $$status

# Sign-off's equivalence check on one of the partition's stage databases
# The tree stage stitches the scan chains again and moves clock pins, and the run stops
# there if the netlist no longer matches the synthesized one: in the fault-fix run a
# re-stitch that changed 40 registers' function went unseen until the final sign-off.
STAGE ?= 5_cts
stage-equiv: $(PARTITION)/$(STAGE).odb
	$(SIGNOFF) run signoff/tag_partition.toml --only equiv -D stage=$(STAGE) --out build/signoff/tag_partition.equiv-$(STAGE) -j $(JOBS)

# RECORD=1 renews runs/signoff.csv with the run's figures (sign-off's record check)
signoff-partition: $(PARTITION)/8_final.gds
	$(SIGNOFF) run signoff/tag_partition.toml -j $(JOBS) $(if $(RECORD),--record)

signoff-top: $(TOP)/8_final.gds
	$(SIGNOFF) run signoff/hbm_tag_ctrl.toml -j $(JOBS) $(if $(RECORD),--record)

own-checks: flow-check-final flat-timing ir-check four-state-reset bist-netlist scan-shift

# The hand-off views read back by KLayout, OpenROAD and sta, corners and modes three at a time
handoff-readback:
	$(PYTHON) scripts/handoff_readback.py $(HANDOFF) --jobs 3

clean:
	rm -rf build/*
