# The kit's late update applied to the frozen routed databases, the
# partition first and then the top on the partition's new views. The
# frozen databases are those of the build unless FROZEN_CHAN or
# FROZEN_TOP name another folder with the same files.
FROZEN_CHAN ?= $(CHAN)
FROZEN_TOP ?= $(TOP)
KIT_UPDATE ?= build/kit_update
CHAN_ECO := build/chan_eco
TOP_ECO := build/top_eco

UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,banned.txt sg13g2_stdcell_slow.lib sg13g2_stdcell_typ.lib \
  sg13g2_stdcell_fast.lib sg13g2_stdcell.lef IHP_rcx_patterns_eco.rules layer_rc.tcl)
ECO_COMMON := eco/update.tcl flow/timing.tcl $(OPENROAD_COMMON) $(UPDATE_FILES)
CHAN_ECO_SETTINGS := eco/config/rlt_chan.tcl $(wildcard flow/config/rlt_chan/*.tcl) constraints/rlt_chan.func.sdc
TOP_ECO_SETTINGS := eco/config/rlt_top.tcl $(wildcard flow/config/rlt_top/*.tcl) constraints/rlt_top.func.sdc
CHAN_ECO_VIEWS := $(CHAN_ECO)/rlt_chan.lef $(CHAN_ECO)/rlt_chan_slow.lib $(CHAN_ECO)/rlt_chan_typ.lib $(CHAN_ECO)/rlt_chan_fast.lib

chan_eco_env := DESIGN=rlt_chan BUILD_DIR=$(CHAN_ECO) KIT_UPDATE=$(KIT_UPDATE)
top_eco_env := DESIGN=rlt_top BUILD_DIR=$(TOP_ECO) KIT_UPDATE=$(KIT_UPDATE) CHAN_VIEWS=$(CHAN_ECO)

# the frozen databases are rebuilt first only when they are the build's own
frozen_chan_target := $(if $(filter $(CHAN),$(FROZEN_CHAN)),gds-chan)
frozen_top_target := $(if $(filter $(TOP),$(FROZEN_TOP)),gds-top)

.PHONY: update-eco-chan update-final-chan update-views-chan update-gds-chan update-eco-top update-final-top update-gds-top \
        update-signoff-chan update-signoff-top update-replace update-replace-cases decks-extra-top gds-same gds-same-cases

# An ECO round extracts its start with the update's rules in one session,
# then repairs and reroutes it in another. The second round takes what
# the first round's own reroute left.
define eco_round
ECO_FROM=$(1) ECO_SPEF=$(2)/$(3).spef openroad -exit eco/extract.tcl \
	  && ECO_FROM=$(1) ECO_SPEF=$(2)/$(3).spef ECO_NAME=$(3) openroad -exit eco/eco.tcl
endef

update-eco-chan: $(frozen_chan_target) $(KIT_UPDATE)/banned.txt
	@mkdir -p $(CHAN_ECO)
	@$(chan_eco_env) $(STAGE) $(CHAN_ECO)/1_eco.stamp $(CHAN_ECO)/logs/1_eco.log \
	  $(FROZEN_CHAN)/final.odb eco/extract.tcl eco/eco.tcl flow/checks.tcl $(ECO_COMMON) $(CHAN_ECO_SETTINGS) \
	  -- sh -c '$(call eco_round,$(FROZEN_CHAN)/final.odb,$(CHAN_ECO),1_eco)'
	@$(chan_eco_env) $(STAGE) $(CHAN_ECO)/2_round.stamp $(CHAN_ECO)/logs/2_round.log \
	  $(CHAN_ECO)/1_eco.odb eco/extract.tcl eco/eco.tcl flow/checks.tcl $(ECO_COMMON) $(CHAN_ECO_SETTINGS) \
	  -- sh -c '$(call eco_round,$(CHAN_ECO)/1_eco.odb,$(CHAN_ECO),2_round)'

update-final-chan: update-eco-chan
	@$(chan_eco_env) ECO_START=$(FROZEN_CHAN)/final.odb ECO_FROM=$(CHAN_ECO)/2_round.odb \
	  $(STAGE) $(CHAN_ECO)/3_final.stamp $(CHAN_ECO)/logs/3_final.log \
	  $(FROZEN_CHAN)/final.odb $(CHAN_ECO)/2_round.odb eco/finish.tcl flow/checks.tcl $(ECO_COMMON) $(CHAN_ECO_SETTINGS) \
	  -- openroad -exit eco/finish.tcl

update-views-chan: update-final-chan
	@for corner in slow typ fast; do \
	  $(chan_eco_env) CORNER=$$corner $(STAGE) $(CHAN_ECO)/views_$$corner.stamp $(CHAN_ECO)/logs/views_$$corner.log \
	    $(CHAN_ECO)/final.odb eco/views.tcl $(ECO_COMMON) $(CHAN_ECO_SETTINGS) \
	    -- openroad -exit eco/views.tcl || exit 1; \
	done

# streamed with the updated LEF, which has no banned cell
UPDATE_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_UPDATE)/sg13g2_stdcell.lef

update-gds-chan: update-final-chan
	@$(chan_eco_env) $(STAGE) $(CHAN_ECO)/4_gds.stamp $(CHAN_ECO)/logs/4_gds.log \
	  $(CHAN_ECO)/final.def $(KIT_UPDATE)/sg13g2_stdcell.lef flow/gds.py \
	  -- klayout -zz -r flow/gds.py -rd design=rlt_chan -rd def_path=$(CHAN_ECO)/final.def -rd out=$(CHAN_ECO)/final.gds \
	  -rd lefs="$(UPDATE_LEFS) $(foreach sram,$(CHAN_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)" \
	  -rd gds="$(CELL_GDS) $(foreach sram,$(CHAN_SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)"

update-eco-top: $(frozen_top_target) update-views-chan $(KIT_UPDATE)/banned.txt
	@mkdir -p $(TOP_ECO)
	@$(top_eco_env) $(STAGE) $(TOP_ECO)/1_eco.stamp $(TOP_ECO)/logs/1_eco.log \
	  $(FROZEN_TOP)/final.odb $(CHAN_ECO_VIEWS) eco/extract.tcl eco/eco.tcl flow/checks.tcl $(ECO_COMMON) $(TOP_ECO_SETTINGS) \
	  -- sh -c '$(call eco_round,$(FROZEN_TOP)/final.odb,$(TOP_ECO),1_eco)'
	@$(top_eco_env) ECO_FROM=$(TOP_ECO)/1_eco.odb $(STAGE) $(TOP_ECO)/1_taps.stamp $(TOP_ECO)/logs/1_taps.log \
	  $(TOP_ECO)/1_eco.odb $(CHAN_ECO_VIEWS) eco/clock_taps.tcl flow/checks.tcl $(ECO_COMMON) $(TOP_ECO_SETTINGS) \
	  -- openroad -exit eco/clock_taps.tcl
	@$(top_eco_env) $(STAGE) $(TOP_ECO)/2_round.stamp $(TOP_ECO)/logs/2_round.log \
	  $(TOP_ECO)/1_taps.odb $(CHAN_ECO_VIEWS) eco/extract.tcl eco/eco.tcl flow/checks.tcl $(ECO_COMMON) $(TOP_ECO_SETTINGS) \
	  -- sh -c '$(call eco_round,$(TOP_ECO)/1_taps.odb,$(TOP_ECO),2_round)'

update-final-top: update-eco-top
	@$(top_eco_env) ECO_START=$(FROZEN_TOP)/final.odb ECO_FROM=$(TOP_ECO)/2_round.odb \
	  $(STAGE) $(TOP_ECO)/3_final.stamp $(TOP_ECO)/logs/3_final.log \
	  $(FROZEN_TOP)/final.odb $(TOP_ECO)/2_round.odb $(CHAN_ECO_VIEWS) eco/finish.tcl flow/checks.tcl $(ECO_COMMON) $(TOP_ECO_SETTINGS) \
	  -- openroad -exit eco/finish.tcl

update-gds-top: update-final-top update-gds-chan
	@$(top_eco_env) $(STAGE) $(TOP_ECO)/4_gds.stamp $(TOP_ECO)/logs/4_gds.log \
	  $(TOP_ECO)/final.def $(CHAN_ECO)/final.gds $(CHAN_ECO)/rlt_chan.lef $(KIT_UPDATE)/sg13g2_stdcell.lef flow/gds.py \
	  -- klayout -zz -r flow/gds.py -rd design=rlt_top -rd def_path=$(TOP_ECO)/final.def -rd out=$(TOP_ECO)/final.gds \
	  -rd lefs="$(UPDATE_LEFS) $(foreach sram,$(CHAN_SRAMS) $(TOP_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) $(CHAN_ECO)/rlt_chan.lef" \
	  -rd gds="$(CELL_GDS) $(foreach sram,$(CHAN_SRAMS) $(TOP_SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds) $(CHAN_ECO)/final.gds"

update-signoff-chan: update-gds-chan
	signoff run signoff/rlt_chan_eco.toml -D frozen=$(FROZEN_CHAN) --out build/signoff/rlt_chan_eco

update-signoff-top: update-gds-top
	signoff run signoff/rlt_top_eco.toml -D frozen=$(FROZEN_TOP) --out build/signoff/rlt_top_eco

# Banned cells planted in the frozen partition are replaced as in the ECO,
# and each bad case must stop the replacement with its expected message.
REPLACE_CASES ?= $(wildcard tests/cases/replace_*.tcl)

update-replace: $(frozen_chan_target)
	@mkdir -p $(CHECKS)
	@$(chan_eco_env) ECO_FROM=$(FROZEN_CHAN)/final.odb CASE=tests/cases/planted_banned.tcl \
	  openroad -exit eco/check_replace.tcl > $(CHECKS)/replace.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/replace.log || status=1; exit $$status

update-replace-cases: $(frozen_chan_target)
	$(call own_cases,$(REPLACE_CASES),$(chan_eco_env) ECO_FROM=$(FROZEN_CHAN)/final.odb CASE=$$case \
	  openroad -exit eco/check_replace.tcl)

# The top's decks once with the kit's extra rules on the ECO's GDS (or
# another folder's, named as ECO_TOP). The configuration is the top ECO's
# with the extra rules on, written here from it. DECKS_EXTRA_CORES sets
# the deck's threads: on one core the flat deck had not ended after
# 2 h 50 min, at 30 GB (runs/closure.rst, "Decks with the kit's extra rules").
ECO_TOP ?= $(TOP_ECO)
DECKS_EXTRA := build/decks_extra
DECKS_EXTRA_CORES ?= 1
# The flat deck with the extra rules runs for hours on this die, so every
# time-out of the run is multiplied by this.
DECKS_EXTRA_PATIENCE ?= 6

decks-extra-top:
	@mkdir -p $(DECKS_EXTRA)
	@{ echo "# generated by 'make decks-extra-top' from signoff/rlt_top_eco.toml, with the kit's extra rules on"; \
	  sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	    -e 's/^name = "rlt_top_eco"$$/name = "rlt_top_eco_extra"\npatience = $(DECKS_EXTRA_PATIENCE)/' \
	  signoff/rlt_top_eco.toml; } > $(DECKS_EXTRA)/rlt_top_eco_extra.toml
	@grep -q '^extra_rules = true$$' $(DECKS_EXTRA)/rlt_top_eco_extra.toml \
	  && grep -q '^name = "rlt_top_eco_extra"$$' $(DECKS_EXTRA)/rlt_top_eco_extra.toml \
	  && grep -q '^patience = ' $(DECKS_EXTRA)/rlt_top_eco_extra.toml \
	  || { echo "signoff/rlt_top_eco.toml: no 'extra_rules = false' or no name line to change"; exit 1; }
	signoff run $(DECKS_EXTRA)/rlt_top_eco_extra.toml --only drc -j $(DECKS_EXTRA_CORES) -D frozen=$(FROZEN_TOP) -D eco=$(ECO_TOP) \
	  --out build/signoff/rlt_top_eco_extra

# Two GDS files with the same layout, time stamps aside (GDS_A, GDS_B), so
# that a deck run on one copy stands for the other. Its bad case is the
# frozen partition against its ECO, which differ by the ECO's cells.
GDS_A ?= $(TOP_ECO)/final.gds
GDS_B ?=

gds-same:
	$(PYTHON_EXE) scripts/gds_same.py $(GDS_A) $(GDS_B)

gds-same-cases:
	@mkdir -p $(CHECKS)
	@$(PYTHON_EXE) scripts/gds_same.py $(CHAN)/final.gds $(CHAN_ECO)/final.gds > $(CHECKS)/gds_same_case.log 2>&1; \
	  status=$$?; cat $(CHECKS)/gds_same_case.log; \
	  if [ $$status = 0 ]; then echo "the frozen and ECO partitions read the same: the check passed a bad input"; exit 1; fi; \
	  grep -q '^FAIL different' $(CHECKS)/gds_same_case.log || { echo "no 'FAIL different'"; exit 1; }; \
	  echo "frozen against ECO partition: fails with 'FAIL different', as expected"
