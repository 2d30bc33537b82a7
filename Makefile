# Pyrrhotite-SIB build: models, flow stages, checks and sign-off

THREADS ?= 4
PART_BUILD ?= build/flow/sib_part
TOP_BUILD ?= build/flow/sib_top
CI_BUILD ?= build/ci
PART_STAGES = synth scan floorplan tapcell pdn global_place detail_place check abstract
TOP_STAGES = synth scan floorplan tapcell pdn global_place detail_place check

export FLOW_THREADS = $(THREADS)

.PHONY: all place part top model check-model cases reset-x floorplan-check early bench signoff picture ci

all: place

# Reference model and protocol models
check-model:
	python3 model/sib_model.py --selftest

cases:
	python3 model/gen_cases.py

model:
	MODEL_THREADS=$(THREADS) bash model/murphi/run.sh

# Layout, each stage skipped while its inputs are unchanged
part:
	flow/run.sh sib_part $(PART_BUILD) $(PART_STAGES)

top: part
	PART_BUILD=$(abspath $(PART_BUILD)) flow/run.sh sib_top $(TOP_BUILD) $(TOP_STAGES)

place: part top

picture: place
	flow/run.sh sib_part $(PART_BUILD) picture
	PART_BUILD=$(abspath $(PART_BUILD)) flow/run.sh sib_top $(TOP_BUILD) picture

# Own checks
reset-x:
	bash scripts/reset_x_check.sh

floorplan-check: place
	FLOW_LEVEL=sib_part FLOW_BUILD=$(PART_BUILD) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	FLOW_LEVEL=sib_top FLOW_BUILD=$(TOP_BUILD) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Sign-off command
bench:
	signoff run signoff/sib_part.toml --only lock,design,bench
	signoff run signoff/sib_top.toml --only lock,design,bench

early: place
	signoff run signoff/sib_part.toml --early $(PART_BUILD)/3_2_detail_place.odb -D part_views=$(PART_BUILD)
	signoff run signoff/sib_top.toml --early $(TOP_BUILD)/3_2_detail_place.odb -D part_views=$(PART_BUILD)

signoff: place reset-x floorplan-check
	signoff run signoff/sib_part.toml -D part_views=$(PART_BUILD)
	signoff run signoff/sib_top.toml -D part_views=$(PART_BUILD)

# Continuous integration
ci:
	bash scripts/ci.sh
