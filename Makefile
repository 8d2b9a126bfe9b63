# Danangor-TAG: simulation, checks, physical flow and sign-off, run from the repository root

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
export PYTHONDONTWRITEBYTECODE := 1

include flow/flow.mk

.PHONY: test ci check-model check-leaf bench bench-partition bench-top early early-partition early-top \
        model signoff signoff-partition signoff-top throughput-depths clean

# The test command that CI runs
test: ci

ci: check-model check-leaf bench partition-gpl early flow-check

# Reference model and leaf units
check-model:
	$(PYTHON) -m unittest discover -s model

check-leaf:
	bash tests/leaf/run.sh

# Bench on the RTL at both levels (the partition is tested where it stands)
bench: bench-partition bench-top

bench-partition:
	$(SIGNOFF) run signoff/tag_partition.toml --only lock,design,bench --out build/signoff/tag_partition.bench -j $(JOBS)

bench-top:
	$(SIGNOFF) run signoff/hbm_tag_ctrl.toml --only lock,design,bench --out build/signoff/hbm_tag_ctrl.bench -j $(JOBS)

# Constraints and taps before routing
early: early-partition early-top

early-partition: $(PARTITION)/3_gpl.odb
	$(SIGNOFF) run signoff/tag_partition.toml --early $(PARTITION)/3_gpl.odb --out build/signoff/tag_partition.early -j $(JOBS)

early-top: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/hbm_tag_ctrl.toml --early $(TOP)/1_synth.v --out build/signoff/hbm_tag_ctrl.early -j $(JOBS)

# Protocol models (outside CI)
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y --no-install-recommends rumur)
	bash model/run_models.sh

# Throughput at merge-buffer depths 16 and 32 (outside CI)
throughput-depths:
	$(PYTHON) scripts/throughput_depths.py

# Full sign-off of every level
signoff: signoff-partition signoff-top

signoff-partition:
	$(SIGNOFF) run signoff/tag_partition.toml -j $(JOBS)

signoff-top: signoff-partition
	$(SIGNOFF) run signoff/hbm_tag_ctrl.toml -j $(JOBS)

clean:
	rm -rf build/*
