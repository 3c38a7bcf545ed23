.NOTPARALLEL:
SHELL := /bin/bash
STAGE := flow/stage.sh
CHAN := build/chan
TOP := build/top

PLATFORM := flow/config/platform.tcl
OPENROAD_COMMON := flow/common.tcl $(PLATFORM)
CHAN_FILES = $(shell python3 flow/design_files.py rlt_chan)
TOP_FILES = $(shell python3 flow/design_files.py rlt_top)

chan_env := DESIGN=rlt_chan BUILD_DIR=$(CHAN)
top_env := DESIGN=rlt_top BUILD_DIR=$(TOP)

.PHONY: all pictures synth-chan floorplan-chan pdn-chan global-place-chan place-chan views-chan views-chan-placed \
        cts-chan global-route-chan route-chan eco-chan final-chan gds-chan \
        cts-top chain-top global-route-top route-top eco-top final-top gds-top congestion-top \
        synth-top floorplan-top pdn-top global-place-top place-top \
        check-floorplan check-floorplan-top check-cases check-cases-top \
        early-chan early-top signoff-sources test clean signoff release

all: place-top

# partition

synth-chan:
	@mkdir -p $(CHAN)
	@$(chan_env) OUT_DIR=$(CHAN) SYNTH_FILES="$(CHAN_FILES)" $(STAGE) $(CHAN)/1_synth.stamp $(CHAN)/logs/1_synth.log \
	  $(CHAN_FILES) flow/synth.tcl flow/abc.script $(PLATFORM) flow/config/rlt_chan/synth.tcl \
	  -- yosys -c flow/synth.tcl

floorplan-chan: synth-chan
	@$(chan_env) $(STAGE) $(CHAN)/2_1_floorplan.stamp $(CHAN)/logs/2_1_floorplan.log \
	  $(CHAN)/1_synth.v flow/chan/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/floorplan.tcl constraints/rlt_chan.func.sdc \
	  -- openroad -exit flow/chan/floorplan.tcl

pdn-chan: floorplan-chan
	@$(chan_env) $(STAGE) $(CHAN)/2_2_pdn.stamp $(CHAN)/logs/2_2_pdn.log \
	  $(CHAN)/2_1_floorplan.odb flow/chan/pdn.tcl flow/checks.tcl $(OPENROAD_COMMON) flow/config/rlt_chan/pdn.tcl \
	  -- openroad -exit flow/chan/pdn.tcl

global-place-chan: pdn-chan
	@$(chan_env) $(STAGE) $(CHAN)/3_1_global_place.stamp $(CHAN)/logs/3_1_global_place.log \
	  $(CHAN)/2_2_pdn.odb flow/global_place.tcl flow/scan.tcl flow/pins.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/place.tcl constraints/rlt_chan.func.sdc \
	  -- openroad -exit flow/global_place.tcl

place-chan: global-place-chan
	@$(chan_env) $(STAGE) $(CHAN)/3_place.stamp $(CHAN)/logs/3_place.log \
	  $(CHAN)/3_1_global_place.odb flow/place.tcl flow/mirror.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/place.tcl constraints/rlt_chan.func.sdc \
	  -- sh -c 'openroad -exit flow/place.tcl && openroad -exit flow/mirror.tcl'

# Abstract and one timing view a corner, each in a session of its own, from
# the routed partition. The placed partition gives the same files for the
# checks of the top's netlist in 'make test', which would otherwise route
# the partition first; both share the stamps, so the files are always those
# of the last source.
define views
	@for corner in slow typ fast; do \
	  $(chan_env) CORNER=$$corner VIEWS_FROM=$(1) $(STAGE) $(CHAN)/views_$$corner.stamp $(CHAN)/logs/views_$$corner.log \
	    $(CHAN)/$(1).odb flow/chan/views.tcl flow/timing.tcl $(OPENROAD_COMMON) constraints/rlt_chan.func.sdc \
	    -- openroad -exit flow/chan/views.tcl || exit 1; \
	done
endef

views-chan: final-chan
	$(call views,final)

views-chan-placed: place-chan
	$(call views,3_place)

# top level

synth-top:
	@mkdir -p $(TOP)
	@$(top_env) OUT_DIR=$(TOP) SYNTH_FILES="$(TOP_FILES)" $(STAGE) $(TOP)/1_synth.stamp $(TOP)/logs/1_synth.log \
	  $(TOP_FILES) flow/synth.tcl flow/abc.script $(PLATFORM) flow/config/rlt_top/synth.tcl \
	  -- yosys -c flow/synth.tcl

floorplan-top: synth-top views-chan
	@$(top_env) $(STAGE) $(TOP)/2_1_floorplan.stamp $(TOP)/logs/2_1_floorplan.log \
	  $(TOP)/1_synth.v $(CHAN)/rlt_chan.lef $(CHAN)/rlt_chan_slow.lib \
	  flow/top/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_top/floorplan.tcl constraints/rlt_top.func.sdc \
	  -- openroad -exit flow/top/floorplan.tcl

pdn-top: floorplan-top
	@$(top_env) $(STAGE) $(TOP)/2_2_pdn.stamp $(TOP)/logs/2_2_pdn.log \
	  $(TOP)/2_1_floorplan.odb flow/top/pdn.tcl flow/checks.tcl $(OPENROAD_COMMON) flow/config/rlt_top/pdn.tcl \
	  -- openroad -exit flow/top/pdn.tcl

global-place-top: pdn-top
	@$(top_env) $(STAGE) $(TOP)/3_1_global_place.stamp $(TOP)/logs/3_1_global_place.log \
	  $(TOP)/2_2_pdn.odb $(CHAN)/rlt_chan_slow.lib flow/global_place.tcl flow/scan.tcl flow/pins.tcl flow/checks.tcl \
	  $(OPENROAD_COMMON) flow/config/rlt_top/place.tcl constraints/rlt_top.func.sdc \
	  -- openroad -exit flow/global_place.tcl

place-top: global-place-top
	@$(top_env) $(STAGE) $(TOP)/3_place.stamp $(TOP)/logs/3_place.log \
	  $(TOP)/3_1_global_place.odb $(CHAN)/rlt_chan_slow.lib flow/place.tcl flow/mirror.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_top/place.tcl constraints/rlt_top.func.sdc \
	  -- sh -c 'openroad -exit flow/place.tcl && openroad -exit flow/mirror.tcl'

# checks of the floorplan and scan plan, on the placed databases
CHECK_FLOORPLAN := openroad -exit scripts/check_floorplan.tcl

check-floorplan: place-chan
	$(chan_env) STAGE=3_place $(CHECK_FLOORPLAN) > $(CHAN)/logs/check_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHAN)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|floorplan)' $(CHAN)/logs/check_floorplan.log

check-floorplan-top: place-top
	$(top_env) STAGE=3_place $(CHECK_FLOORPLAN) > $(TOP)/logs/check_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO' $(TOP)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|floorplan)' $(TOP)/logs/check_floorplan.log

# each bad case must fail its check with the message that it expects
define run_cases
	@for case in $(1); do \
	  check=$$(sed -n 's/^# check: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(2)/logs/$$(basename $$case .tcl).log; \
	  stage=$$([ "$$check" = flow ] && echo 3_1_global_place || echo 3_place); \
	  if $(3) STAGE=$$stage CASE=$$case openroad -exit scripts/check_$$check.tcl > $$log 2>&1; then \
	    echo "$$case: the $$check check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "$$expect" $$log || { echo "$$case: no '$$expect', see $$log"; exit 1; }; \
	  echo "$$case: $$check check fails with '$$expect', as expected"; \
	done
endef

CHAN_CASES = $(shell grep -L '^\# design: rlt_top' tests/cases/floorplan_*.tcl)
TOP_CASES = $(shell grep -l '^\# design: rlt_top' tests/cases/floorplan_*.tcl)

check-cases: place-chan
	$(call run_cases,$(CHAN_CASES),$(CHAN),$(chan_env))

check-cases-top: place-top
	$(call run_cases,$(TOP_CASES),$(TOP),$(top_env))

early-chan: place-chan
	signoff run signoff/rlt_chan.toml --early $(CHAN)/3_place.odb --out build/early_chan

# the top is not placed in CI: its constraints are judged on its netlist
early-top: synth-top views-chan-placed
	signoff run signoff/rlt_top.toml --early $(TOP)/1_synth.v --out build/early_top

signoff-sources:
	signoff run signoff/rlt_chan.toml --only lock,design,bench,coverage,mutants --out build/signoff/rlt_chan
	signoff run signoff/rlt_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/rlt_top

test: signoff-sources check-floorplan check-cases early-chan early-top xcheck xcheck-cases scan-flush-chan check-reset check-reset-cases

clean:
	rm -rf $(CHAN) $(TOP)

# Every level from its sources to GDS, the kit's late update by ECO on
# both frozen levels, the sign-off command on the four configurations and
# the project's own checks on the final netlists, side by side where they
# don't wait for each other (scripts/signoff_all.sh). It takes hours, so it
# runs outside CI. Every part runs even when another fails. The sign-off
# runs record their figures in runs/signoff.csv; 'make release' then runs
# the same with the release bars, comparing the figures with that record.
signoff:
	@bash scripts/signoff_all.sh

release:
	@SIGNOFF_FLAGS=--release bash scripts/signoff_all.sh

include scripts/handoff.mk

# A level's layout with its cells coloured by unit, the partitions and
# SRAMs grey and the clock tree white (scripts/layout_units.tcl lists the
# cells, scripts/layout_units.py draws them). The first picture of the
# README is the top after the update.
UNITS_ODB ?= build/top_eco/final.odb
UNITS_PNG ?= runs/rlt_top_units.png
.PHONY: picture-units
picture-units:
	@test -f $(UNITS_ODB) || { echo "FAIL $(UNITS_ODB) is missing"; exit 1; }
	ODB=$(UNITS_ODB) CSV=build/units.csv openroad -exit -threads 1 scripts/layout_units.tcl > build/units.log 2>&1
	$(PYTHON_EXE) scripts/layout_units.py build/units.csv $(UNITS_PNG) 900

# layout pictures of the placed levels, drawn by KLayout from a DEF
pictures: place-chan place-top
	@mkdir -p runs
	ODB=$(CHAN)/3_place.odb DEF=$(CHAN)/3_place.def openroad -exit scripts/layout_def.tcl > $(CHAN)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $(CHAN)/3_place.def runs/rlt_chan_placed.png 1200
	ODB=$(TOP)/3_place.odb DEF=$(TOP)/3_place.def openroad -exit scripts/layout_def.tcl > $(TOP)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $(TOP)/3_place.def runs/rlt_top_placed.png 900 $(CHAN)/rlt_chan.lef

# clock tree, routing and the final database of the partition

cts-chan: place-chan
	@$(chan_env) $(STAGE) $(CHAN)/4_cts.stamp $(CHAN)/logs/4_cts.log \
	  $(CHAN)/3_place.odb flow/cts.tcl flow/cts_balance.tcl flow/clock_taps.tcl flow/scan.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/place.tcl flow/config/rlt_chan/cts.tcl flow/config/rlt_chan/route.tcl \
	  constraints/rlt_chan.func.sdc \
	  -- sh -c 'openroad -exit flow/cts.tcl && openroad -exit flow/cts_balance.tcl'

global-route-chan: cts-chan
	@$(chan_env) $(STAGE) $(CHAN)/5_1_grt.stamp $(CHAN)/logs/5_1_grt.log \
	  $(CHAN)/4_cts.odb flow/global_route.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/place.tcl flow/config/rlt_chan/cts.tcl flow/config/rlt_chan/route.tcl \
	  constraints/rlt_chan.func.sdc \
	  -- openroad -exit flow/global_route.tcl

route-chan: global-route-chan
	@$(chan_env) $(STAGE) $(CHAN)/5_2_route.stamp $(CHAN)/logs/5_2_route.log \
	  $(CHAN)/5_1_grt.odb flow/route.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/place.tcl flow/config/rlt_chan/route.tcl constraints/rlt_chan.func.sdc \
	  -- openroad -exit flow/route.tcl

# setup and hold repaired on the extracted wires of the routed database
eco-chan: route-chan
	@$(chan_env) $(STAGE) $(CHAN)/5_3_eco.stamp $(CHAN)/logs/5_3_eco.log \
	  $(CHAN)/5_2_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_round.tcl flow/leaf_clusters.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/place.tcl flow/config/rlt_chan/cts.tcl flow/config/rlt_chan/route.tcl flow/config/rlt_chan/eco.tcl \
	  constraints/rlt_chan.func.sdc \
	  -- sh -c 'openroad -exit flow/eco_extract.tcl && openroad -exit flow/eco.tcl \
	            && ECO_EXTRACT=1 openroad -exit flow/eco_round.tcl && openroad -exit flow/eco_round.tcl'

final-chan: eco-chan
	@$(chan_env) $(STAGE) $(CHAN)/6_final.stamp $(CHAN)/logs/6_final.log \
	  $(CHAN)/5_3_eco.odb flow/finish.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_chan/cts.tcl flow/config/rlt_chan/route.tcl constraints/rlt_chan.func.sdc \
	  -- openroad -exit flow/finish.tcl

# views for streaming, from the kit in place
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CHAN_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist

gds-chan: final-chan
	@$(chan_env) $(STAGE) $(CHAN)/7_gds.stamp $(CHAN)/logs/7_gds.log \
	  $(CHAN)/final.def flow/gds.py \
	  -- klayout -zz -r flow/gds.py -rd design=rlt_chan -rd def_path=$(CHAN)/final.def -rd out=$(CHAN)/final.gds \
	  -rd lefs="$(CELL_LEFS) $(foreach sram,$(CHAN_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)" \
	  -rd gds="$(CELL_GDS) $(foreach sram,$(CHAN_SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)"

include scripts/checks.mk
include eco/kit.mk

# clock tree, routing and the final database of the top, on the routed
# partition's views

cts-top: place-top
	@$(top_env) $(STAGE) $(TOP)/4_cts.stamp $(TOP)/logs/4_cts.log \
	  $(TOP)/3_place.odb $(CHAN)/rlt_chan_slow.lib $(CHAN)/rlt_chan_fast.lib \
	  flow/cts.tcl flow/cts_balance.tcl flow/clock_taps.tcl flow/scan.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_top/place.tcl flow/config/rlt_top/cts.tcl flow/config/rlt_top/route.tcl \
	  constraints/rlt_top.func.sdc \
	  -- sh -c 'openroad -exit flow/cts.tcl && openroad -exit flow/cts_balance.tcl'

# The delay chain ahead of the top's tree, sized again on a global route
# of the tree, in a session of its own, against the partition's routed
# clock arrival.
chain-top: cts-top
	@$(top_env) $(STAGE) $(TOP)/4_cts_chain.stamp $(TOP)/logs/4_cts_chain.log \
	  $(TOP)/4_cts.odb $(CHAN)/rlt_chan_slow.lib $(CHAN)/rlt_chan_fast.lib $(CHAN)/reports/6_final.clock.txt \
	  flow/chain.tcl flow/timing.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_top/place.tcl flow/config/rlt_top/cts.tcl flow/config/rlt_top/route.tcl \
	  constraints/rlt_top.func.sdc \
	  -- openroad -exit flow/chain.tcl

global-route-top: chain-top
	@$(top_env) $(STAGE) $(TOP)/5_1_grt.stamp $(TOP)/logs/5_1_grt.log \
	  $(TOP)/4_cts_chain.odb $(CHAN)/rlt_chan_slow.lib $(CHAN)/rlt_chan_fast.lib flow/global_route.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_top/place.tcl flow/config/rlt_top/cts.tcl flow/config/rlt_top/route.tcl \
	  constraints/rlt_top.func.sdc \
	  -- openroad -exit flow/global_route.tcl

route-top: global-route-top
	@$(top_env) $(STAGE) $(TOP)/5_2_route.stamp $(TOP)/logs/5_2_route.log \
	  $(TOP)/5_1_grt.odb $(CHAN)/rlt_chan_slow.lib $(CHAN)/rlt_chan_fast.lib flow/route.tcl flow/timing.tcl flow/checks.tcl $(OPENROAD_COMMON) \
	  flow/config/rlt_top/place.tcl flow/config/rlt_top/route.tcl constraints/rlt_top.func.sdc \
	  -- openroad -exit flow/route.tcl

eco-top: route-top
	@$(top_env) $(STAGE) $(TOP)/5_3_eco.stamp $(TOP)/logs/5_3_eco.log \
	  $(TOP)/5_2_route.odb $(CHAN)/rlt_chan_slow.lib $(CHAN)/rlt_chan_fast.lib $(CHAN)/reports/6_final.clock.txt \
	  flow/eco_extract.tcl flow/eco.tcl flow/eco_round.tcl flow/clock_leaves.tcl flow/leaf_clusters.tcl flow/timing.tcl flow/checks.tcl \
	  $(OPENROAD_COMMON) flow/config/rlt_top/place.tcl flow/config/rlt_top/cts.tcl flow/config/rlt_top/route.tcl \
	  flow/config/rlt_top/eco.tcl constraints/rlt_top.func.sdc \
	  -- sh -c 'openroad -exit flow/eco_extract.tcl && openroad -exit flow/eco.tcl \
	            && ECO_EXTRACT=1 openroad -exit flow/eco_round.tcl && openroad -exit flow/eco_round.tcl \
	            && openroad -exit flow/clock_leaves.tcl'

final-top: eco-top
	@$(top_env) $(STAGE) $(TOP)/6_final.stamp $(TOP)/logs/6_final.log \
	  $(TOP)/5_3_eco.odb $(CHAN)/rlt_chan_slow.lib $(CHAN)/rlt_chan_fast.lib flow/finish.tcl flow/timing.tcl flow/checks.tcl \
	  $(OPENROAD_COMMON) flow/config/rlt_top/cts.tcl flow/config/rlt_top/route.tcl constraints/rlt_top.func.sdc \
	  -- openroad -exit flow/finish.tcl

gds-top: final-top gds-chan
	@$(top_env) $(STAGE) $(TOP)/7_gds.stamp $(TOP)/logs/7_gds.log \
	  $(TOP)/final.def $(CHAN)/final.gds $(CHAN)/rlt_chan.lef flow/gds.py \
	  -- klayout -zz -r flow/gds.py -rd design=rlt_top -rd def_path=$(TOP)/final.def -rd out=$(TOP)/final.gds \
	  -rd lefs="$(CELL_LEFS) $(foreach sram,$(CHAN_SRAMS) $(TOP_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) $(CHAN)/rlt_chan.lef" \
	  -rd gds="$(CELL_GDS) $(foreach sram,$(CHAN_SRAMS) $(TOP_SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds) $(CHAN)/final.gds"

# congestion map of the top's first global route, headless
congestion-top: cts-top
	$(top_env) QT_QPA_PLATFORM=offscreen WIDTH=900 ITERATIONS=10 PICTURE=runs/rlt_top_congestion.png \
	  openroad -exit flow/congestion.tcl > $(TOP)/logs/congestion.log 2>&1

include eco/eco.mk
