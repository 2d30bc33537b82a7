# Pyrrhotite-SIB build: models, flow stages, checks and sign-off

THREADS ?= 4
# Layout threads per level: the thread count enters each stage's key (runs repeat exactly only at the same count),
# so these stay pinned, and a stage built at them is found again by a later run.
PART_THREADS ?= 12
TOP_THREADS ?= 8
PART_BUILD ?= build/flow/sib_part
TOP_BUILD ?= build/flow/sib_top
CI_BUILD ?= build/ci
PLACE_STAGES = synth scan floorplan tapcell pdn global_place detail_place check
PART_STAGES = $(PLACE_STAGES) abstract cts global_route detail_route eco final views
TOP_STAGES = $(PLACE_STAGES) cts global_route detail_route eco final views
HANDOFF ?= build/handoff
PART_BUILD_B ?= build/flow/sib_part_b
TOP_BUILD_B ?= build/flow/sib_top_b
ECO_STAGES = eco final views
PART_BUILD_C ?= build/flow/sib_part_c
TOP_BUILD_C ?= build/flow/sib_top_c
C_STAGES = ceco eco final views

export FLOW_THREADS = $(THREADS)

.PHONY: all place part top layout eco stepping-b stepping-c handoff handoff-c handoff-check handoff-check-c release release-c part0-workload model check-model cases reset-x floorplan-check early bench signoff picture ci

all: place

# Reference model and protocol models
check-model:
	python3 model/sib_model.py --selftest

cases:
	python3 model/gen_cases.py

# Partition 0's inputs in the system workload run, for the partition bench's workload run
part0-workload:
	THREADS=$(THREADS) bash tests/replay/gen_part0_workload.sh

model:
	MODEL_THREADS=$(THREADS) bash model/murphi/run.sh

# Layout, each stage skipped while its inputs are unchanged
# place stops after detailed placement; layout goes on to GDS and the views.
part:
	FLOW_THREADS=$(PART_THREADS) flow/run.sh sib_part $(PART_BUILD) $(PLACE_STAGES) abstract

top: part
	FLOW_THREADS=$(TOP_THREADS) PART_BUILD=$(abspath $(PART_BUILD)) flow/run.sh sib_top $(TOP_BUILD) $(PLACE_STAGES)

place: part top

layout:
	FLOW_THREADS=$(PART_THREADS) flow/run.sh sib_part $(PART_BUILD) $(PART_STAGES)
	FLOW_THREADS=$(TOP_THREADS) PART_BUILD=$(abspath $(PART_BUILD)) flow/run.sh sib_top $(TOP_BUILD) $(TOP_STAGES)

# Post-route ECO of both levels alone, on their routed databases (also part of layout)
eco:
	FLOW_THREADS=$(PART_THREADS) flow/run.sh sib_part $(PART_BUILD) eco
	FLOW_THREADS=$(TOP_THREADS) PART_BUILD=$(abspath $(PART_BUILD)) flow/run.sh sib_top $(TOP_BUILD) eco

# B stepping: the post-route ECO on a copy of each level's A-stepping routed database, partitions first
# The detailed route's stamp is copied too, since the ECO stage's key counts from it.
stepping-b: layout
	mkdir -p $(PART_BUILD_B)/stamps $(TOP_BUILD_B)/stamps
	cp $(PART_BUILD)/5_2_route.odb $(PART_BUILD)/5_2_route.spef $(PART_BUILD_B)/
	cp $(PART_BUILD)/stamps/detail_route.key $(PART_BUILD_B)/stamps/
	FLOW_THREADS=$(PART_THREADS) SIB_STEPPING=B flow/run.sh sib_part $(PART_BUILD_B) $(ECO_STAGES)
	cp $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef $(TOP_BUILD_B)/
	cp $(TOP_BUILD)/stamps/detail_route.key $(TOP_BUILD_B)/stamps/
	FLOW_THREADS=$(TOP_THREADS) SIB_STEPPING=B PART_BUILD=$(abspath $(PART_BUILD_B)) flow/run.sh sib_top $(TOP_BUILD_B) $(ECO_STAGES)

# C stepping: the NODATA register and spare cells as an ECO on a copy of each level's B database before fill, then
# the B stepping's repair rounds, fill and views (SIB_STEPPING=B), partitions first. The C stage counts from the B
# views' key, which is copied with the database as ceco_start.key.
stepping-c: stepping-b
	mkdir -p $(PART_BUILD_C)/stamps $(TOP_BUILD_C)/stamps
	cp $(PART_BUILD_B)/5_3_eco.odb $(PART_BUILD_C)/ceco_start.odb
	cp $(PART_BUILD_B)/5_3_eco.spef $(PART_BUILD_C)/ceco_start.spef
	cp $(PART_BUILD_B)/stamps/views.key $(PART_BUILD_C)/stamps/ceco_start.key
	FLOW_THREADS=$(PART_THREADS) SIB_STEPPING=B flow/run.sh sib_part $(PART_BUILD_C) $(C_STAGES)
	cp $(TOP_BUILD_B)/5_3_eco.odb $(TOP_BUILD_C)/ceco_start.odb
	cp $(TOP_BUILD_B)/5_3_eco.spef $(TOP_BUILD_C)/ceco_start.spef
	cp $(TOP_BUILD_B)/stamps/views.key $(TOP_BUILD_C)/stamps/ceco_start.key
	FLOW_THREADS=$(TOP_THREADS) SIB_STEPPING=B PART_BUILD=$(abspath $(PART_BUILD_C)) flow/run.sh sib_top $(TOP_BUILD_C) $(C_STAGES)

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF per corner, netlist and SDC, one folder a stepping
# The kit has one set of extraction rules, so the three corners' SPEF files hold the same extraction.
# The SDC files stand alone: one a level, mode and corner, written by scripts/handoff_sdc.sh from a timing session
# of the hand-off's own views that has read flow/sdc with the mode and stepping set.
# make handoff writes the A and B steppings and needs no C stage; make handoff-c writes the C stepping.
define copy_views
	set -e; out=$(HANDOFF)/$(1); mkdir -p $$out; \
	for level in sib_part sib_top; do \
	    build=$(2); [ $$level = sib_top ] && build=$(3); \
	    cp $$build/6_final.gds $$out/$$level.gds; \
	    cp $$build/6_final.v $$out/$$level.v; \
	    for corner in slow typical fast; do cp $$build/6_final.spef $$out/$${level}_$$corner.spef; done; \
	    cp $$build/$$level.lef $$build/$${level}_slow.lib $$build/$${level}_typical.lib $$build/$${level}_fast.lib $$out/; \
	done
endef

handoff: layout stepping-b
	$(call copy_views,a,$(PART_BUILD),$(TOP_BUILD))
	$(call copy_views,b,$(PART_BUILD_B),$(TOP_BUILD_B))
	HANDOFF_STEPPINGS="a b" HANDOFF_JOBS=$(THREADS) bash scripts/handoff_sdc.sh write $(HANDOFF)

handoff-c: stepping-c
	$(call copy_views,c,$(PART_BUILD_C),$(TOP_BUILD_C))
	HANDOFF_STEPPINGS=c HANDOFF_JOBS=$(THREADS) bash scripts/handoff_sdc.sh write $(HANDOFF)

# The hand-off's SDC files read back at SS and FF against the sign-off's figures (after make signoff)
handoff-check:
	HANDOFF_STEPPINGS="a b" HANDOFF_JOBS=$(THREADS) bash scripts/handoff_sdc.sh check $(HANDOFF)

handoff-check-c:
	HANDOFF_STEPPINGS=c HANDOFF_JOBS=$(THREADS) bash scripts/handoff_sdc.sh check $(HANDOFF)

picture: place
	FLOW_THREADS=$(PART_THREADS) flow/run.sh sib_part $(PART_BUILD) picture
	FLOW_THREADS=$(TOP_THREADS) PART_BUILD=$(abspath $(PART_BUILD)) flow/run.sh sib_top $(TOP_BUILD) picture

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

# Every level and stepping to GDS, the sign-off command and the own checks; runs for hours, outside CI
signoff:
	PART_STAGES="$(PART_STAGES)" TOP_STAGES="$(TOP_STAGES)" PART_BUILD=$(PART_BUILD) TOP_BUILD=$(TOP_BUILD) \
	    THREADS=$(THREADS) PART_THREADS=$(PART_THREADS) TOP_THREADS=$(TOP_THREADS) bash scripts/signoff.sh

# Release bars: signoff run --release on the databases that make signoff built, partitions before tops;
# make release judges the A and B steppings, make release-c the C stepping
RELEASE_OUT ?= build/release
release:
	bash scripts/release.sh $(RELEASE_OUT) $(THREADS) "sib_part sib_part_eco" "sib_top sib_top_eco"

release-c:
	bash scripts/release.sh $(RELEASE_OUT) $(THREADS) sib_part_c sib_top_c

# Continuous integration
ci:
	bash scripts/ci.sh
