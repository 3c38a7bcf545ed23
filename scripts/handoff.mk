# the Makefile's default goal stays whatever the place of the include
handoff_default_goal := $(.DEFAULT_GOAL)

# Hand-off views of the released design, from the final folders of the ECO
# stage. The hand-off builds no stage itself: a missing source file stops
# it, unless a rule elsewhere makes that file.
HANDOFF := build/handoff
HANDOFF_CHAN ?= build/chan_eco
HANDOFF_TOP ?= build/top_eco
HANDOFF_CHECKS := build/checks/handoff
HANDOFF_CASES ?= $(wildcard tests/cases/handoff_*.sed)

handoff_corners := slow typ fast
handoff_modes := func shift
handoff_openroad := openroad -exit -no_init -threads 4
handoff_flow := flow/common.tcl flow/timing.tcl $(PLATFORM) $(wildcard flow/config/rlt_chan/*.tcl flow/config/rlt_top/*.tcl)

# an OpenROAD session with its log, the log's tail on a failure
define handoff_session
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/reports
	$(1) $(handoff_openroad) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

.PHONY: handoff handoff-check handoff-cases

# Every file depends on the record of its source folders, which changes
# when they do, so that a copy from an older file in another folder is
# still made again.
handoff_sources := $(HANDOFF)/logs/sources.txt
handoff_record := rlt_chan $(HANDOFF_CHAN), rlt_top $(HANDOFF_TOP)
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
$(shell mkdir -p $(HANDOFF)/logs; [ "$$(cat $(handoff_sources) 2>/dev/null)" = "$(handoff_record)" ] \
  || echo "$(handoff_record)" > $(handoff_sources))
endif

# copies of the released files
define handoff_copies
$(HANDOFF)/$(1).gds: $(2)/final.gds $(handoff_sources)
$(HANDOFF)/$(1).v: $(2)/final.v $(handoff_sources)
$(HANDOFF)/$(1).func.source.sdc: constraints/$(1).func.sdc
$(HANDOFF)/$(1).shift.source.sdc: constraints/$(1).shift.sdc
handoff_copied += $(foreach file,.gds .v .func.source.sdc .shift.source.sdc,$(HANDOFF)/$(1)$(file))
endef
$(eval $(call handoff_copies,rlt_chan,$(HANDOFF_CHAN)))
$(eval $(call handoff_copies,rlt_top,$(HANDOFF_TOP)))

# the partition's abstract and timing views, as its final stage wrote them
$(foreach corner,$(handoff_corners),$(eval $(HANDOFF)/rlt_chan_$(corner).lib: $(HANDOFF_CHAN)/rlt_chan_$(corner).lib $(handoff_sources)))
$(HANDOFF)/rlt_chan.lef: $(HANDOFF_CHAN)/rlt_chan.lef $(handoff_sources)
handoff_copied += $(HANDOFF)/rlt_chan.lef $(foreach corner,$(handoff_corners),$(HANDOFF)/rlt_chan_$(corner).lib)

$(handoff_copied):
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of each corner, extracted from the final database with the
# rules that the ECO's sign-off configurations give that corner
# (HANDOFF_RULES_CORNER.rules). The final stage's slow and fast files
# only scale the typical extraction's C_UNIT.
HANDOFF_RULES ?= build/kit_update/IHP_rcx_patterns_eco

define handoff_parasitics
$(HANDOFF)/$(1)_$(3).spef: $(2)/final.odb $(HANDOFF_RULES)_$(3).rules scripts/handoff_views.tcl $(handoff_flow) $(handoff_sources)
	$$(call handoff_session,DESIGN=$(1) BUILD_DIR=$(2) CHAN_VIEWS=$(HANDOFF_CHAN) HANDOFF_DIR=$(HANDOFF) CORNER=$(3) RULES=$(HANDOFF_RULES)_$(3).rules,scripts/handoff_views.tcl,$(HANDOFF)/logs/$(1)_spef_$(3).log)
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_parasitics,rlt_chan,$(HANDOFF_CHAN),$(corner))))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_parasitics,rlt_top,$(HANDOFF_TOP),$(corner))))

# The top's timing views, one corner a session, since with several
# corners loaded the fast view gets the slow delays, and its abstract.
handoff_top_env = DESIGN=rlt_top BUILD_DIR=$(HANDOFF_TOP) CHAN_VIEWS=$(HANDOFF_CHAN) HANDOFF_DIR=$(HANDOFF)

$(HANDOFF)/rlt_top_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF)/rlt_top_%.spef $(HANDOFF_CHAN)/rlt_chan_%.lib \
                          constraints/rlt_top.func.sdc scripts/handoff_views.tcl $(handoff_flow) $(handoff_sources)
	$(call handoff_session,$(handoff_top_env) CORNER=$*,scripts/handoff_views.tcl,$(HANDOFF)/logs/rlt_top_views_$*.log)

$(HANDOFF)/rlt_top.lef: $(HANDOFF_TOP)/final.odb scripts/handoff_views.tcl $(handoff_flow) $(handoff_sources)
	$(call handoff_session,$(handoff_top_env),scripts/handoff_views.tcl,$(HANDOFF)/logs/rlt_top_abstract.log)

# Constraints by mode with the port budgets resolved, read on the final
# database with every corner's parasitics, so that they read without the
# sign-off command's SDC helper.
define handoff_constraints
$(HANDOFF)/$(1).$(3).sdc: $(2)/final.odb $(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)_$(corner).spef) \
                          $(if $(filter rlt_top,$(1)),$(foreach corner,$(handoff_corners),$(HANDOFF_CHAN)/rlt_chan_$(corner).lib)) \
                          constraints/$(1).$(3).sdc scripts/handoff_sdc.tcl $(handoff_flow) $(handoff_sources)
	$$(call handoff_session,DESIGN=$(1) BUILD_DIR=$(2) CHAN_VIEWS=$(HANDOFF_CHAN) HANDOFF_DIR=$(HANDOFF) MODE=$(3),scripts/handoff_sdc.tcl,$(HANDOFF)/logs/$(1)_sdc_$(3).log)
endef
$(foreach mode,$(handoff_modes),$(eval $(call handoff_constraints,rlt_chan,$(HANDOFF_CHAN),$(mode))))
$(foreach mode,$(handoff_modes),$(eval $(call handoff_constraints,rlt_top,$(HANDOFF_TOP),$(mode))))

# pin order along each edge, one file an edge
define handoff_pins
$(HANDOFF)/logs/$(1)_pins.log: $(2)/final.odb scripts/pin_order.tcl $(handoff_sources)
	@rm -f $(HANDOFF)/$(1).pins.*.txt
	$$(call handoff_session,ODB=$(2)/final.odb PINS_PREFIX=$(HANDOFF)/$(1).pins,scripts/pin_order.tcl,$$@)
endef
$(eval $(call handoff_pins,rlt_chan,$(HANDOFF_CHAN)))
$(eval $(call handoff_pins,rlt_top,$(HANDOFF_TOP)))

handoff_files := $(handoff_copied) \
  $(foreach design,rlt_chan rlt_top,$(foreach corner,$(handoff_corners),$(HANDOFF)/$(design)_$(corner).spef)) \
  $(HANDOFF)/rlt_top.lef $(foreach corner,$(handoff_corners),$(HANDOFF)/rlt_top_$(corner).lib) \
  $(foreach design,rlt_chan rlt_top,$(foreach mode,$(handoff_modes),$(HANDOFF)/$(design).$(mode).sdc)) \
  $(HANDOFF)/logs/rlt_chan_pins.log $(HANDOFF)/logs/rlt_top_pins.log

handoff: $(handoff_files)
	@echo "hand-off views of rlt_chan ($(HANDOFF_CHAN)) and rlt_top ($(HANDOFF_TOP)) in $(HANDOFF)"

# every view read back in a fresh session
handoff-check: handoff
	python3 scripts/handoff_check.py --folder $(HANDOFF) --out $(HANDOFF_CHECKS)

handoff-cases: handoff
	$(call own_cases,$(HANDOFF_CASES),python3 scripts/handoff_check.py --folder $(HANDOFF) \
	  --out $(HANDOFF_CHECKS)/cases --case $$case)

.DEFAULT_GOAL := $(handoff_default_goal)
