# the Makefile's default goal stays whatever the place of the include
dft_default_goal := $(.DEFAULT_GOAL)

DFT ?= build/dft
DFT_CHAN_ODB ?= build/chan/3_place.odb
DFT_TOP_ODB ?= build/top/3_place.odb
DFT_CHAN_CHAINS ?= build/chan/scan_chains.txt
DFT_TOP_CHAINS ?= build/top/scan_chains.txt

# Each database gets a netlist of its own name, so that a later stage never
# reuses an older stage's netlist. A netlist given on the command line is
# used as it is.
dft_chan_written := $(DFT)/netlist/rlt_chan_$(basename $(notdir $(DFT_CHAN_ODB))).v
dft_top_written := $(DFT)/netlist/rlt_top_$(basename $(notdir $(DFT_TOP_ODB))).v
DFT_CHAN_NETLIST ?= $(dft_chan_written)
DFT_TOP_NETLIST ?= $(dft_top_written)

SCAN_FLUSH := python3 scripts/scan_flush.py --build $(DFT) --jobs 4
XCHECK := python3 scripts/xcheck.py

.PHONY: scan-flush-chan scan-flush-top scan-flush-cases xcheck xcheck-netlist xcheck-cases

# netlists
define write_netlist
	@mkdir -p $(dir $(2))
	ODB=$(1) NETLIST=$(2) openroad -exit -threads 1 scripts/scan_flush.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
endef

$(dft_chan_written): $(DFT_CHAN_ODB) scripts/scan_flush.tcl
	$(call write_netlist,$<,$@)

$(dft_top_written): $(DFT_TOP_ODB) scripts/scan_flush.tcl
	$(call write_netlist,$<,$@)

# scan shift through every chain
scan-flush-chan: $(DFT_CHAN_NETLIST)
	$(SCAN_FLUSH) --level chan --netlist $(DFT_CHAN_NETLIST) --chains $(DFT_CHAN_CHAINS) \
	  --out $(DFT)/scan_chan

scan-flush-top: $(DFT_TOP_NETLIST) $(DFT_CHAN_NETLIST)
	$(SCAN_FLUSH) --level top --netlist $(DFT_TOP_NETLIST) --partition $(DFT_CHAN_NETLIST) \
	  --chains $(DFT_TOP_CHAINS) --partition-chains $(DFT_CHAN_CHAINS) --out $(DFT)/scan_top

# four-state reset check
xcheck:
	$(XCHECK) --out $(DFT)/xcheck_rtl

xcheck-netlist: $(DFT_TOP_NETLIST) $(DFT_CHAN_NETLIST)
	$(XCHECK) --netlist $(DFT_TOP_NETLIST) --partition $(DFT_CHAN_NETLIST) --out $(DFT)/xcheck_netlist

# bad inputs, each of which must fail with the message that it expects
scan-flush-cases: $(DFT_CHAN_ODB) $(DFT_TOP_ODB) $(DFT_CHAN_NETLIST)
	@for case in tests/cases/scan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  out=$(DFT)/cases/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  mkdir -p $$out; \
	  if grep -q '^# design: rlt_top' $$case; then \
	    ODB=$(DFT_TOP_ODB) NETLIST=$$out/rlt_top.v CASE=$$case openroad -exit -threads 1 scripts/scan_flush.tcl \
	      > $$out/netlist.log 2>&1 || { tail -20 $$out/netlist.log; exit 1; }; \
	    flush="--level top --netlist $$out/rlt_top.v --partition $(DFT_CHAN_NETLIST) \
	      --chains $(DFT_TOP_CHAINS) --partition-chains $(DFT_CHAN_CHAINS)"; \
	  else \
	    ODB=$(DFT_CHAN_ODB) NETLIST=$$out/rlt_chan.v CASE=$$case openroad -exit -threads 1 scripts/scan_flush.tcl \
	      > $$out/netlist.log 2>&1 || { tail -20 $$out/netlist.log; exit 1; }; \
	    flush="--level chan --netlist $$out/rlt_chan.v --chains $(DFT_CHAN_CHAINS)"; \
	  fi; \
	  if $(SCAN_FLUSH) $$flush --out $$out > $$out/flush.log 2>&1; then \
	    echo "$$case: the scan flush passed a bad input"; exit 1; \
	  fi; \
	  grep -Eq "$$expect" $$out/flush.log || { echo "$$case: no '$$expect', see $$out/flush.log"; exit 1; }; \
	  echo "$$case: scan flush fails with '$$expect', as expected"; \
	done

xcheck-cases:
	@for case in tests/cases/xcheck_*.sed; do \
	  name=$$(basename $$case .sed); \
	  out=$(DFT)/cases/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  mkdir -p $$out; \
	  if $(XCHECK) --case $$case --out $$out > $$out/xcheck.log 2>&1; then \
	    echo "$$case: the reset check passed a bad input"; exit 1; \
	  fi; \
	  grep -Eq "$$expect" $$out/xcheck.log || { echo "$$case: no '$$expect', see $$out/xcheck.log"; exit 1; }; \
	  echo "$$case: reset check fails with '$$expect', as expected"; \
	done


# Own checks of both levels, each ending on a PASS or FAIL line: the reset
# structure of the synthesized netlists, flat timing and the level figures
# of the final databases. Their sources are built first only where they
# come from this build folder.
CHECKS ?= build/checks
STA := sta -no_init -no_splash -exit

RESET_CHAN_NETLIST ?= $(CHAN)/1_synth.v
RESET_TOP_NETLIST ?= $(TOP)/1_synth.v
FLAT_CHAN ?= $(CHAN)
FLAT_TOP ?= $(TOP)
FLAT_CELL_LIB ?=
FIGURES_CHAN ?= $(CHAN)
FIGURES_TOP ?= $(TOP)
FIGURES_CHAN_FROZEN ?=
FIGURES_TOP_FROZEN ?=
RESET_CASES ?= $(wildcard tests/cases/reset_*.v)
FLAT_CASES ?= $(wildcard tests/cases/flat_timing_*.tcl)
FIGURES_CASES ?= $(wildcard tests/cases/figures_*.tcl)

.PHONY: check-reset check-reset-cases flat-timing flat-timing-cases level-figures level-figures-cases clock-reading \
  clock-reading-chan

check-reset: $(if $(filter $(CHAN)/1_synth.v,$(RESET_CHAN_NETLIST)),synth-chan) \
             $(if $(filter $(TOP)/1_synth.v,$(RESET_TOP_NETLIST)),synth-top)
	@mkdir -p $(CHECKS)
	@CHAN_NETLIST=$(RESET_CHAN_NETLIST) TOP_NETLIST=$(RESET_TOP_NETLIST) $(STA) scripts/check_reset.tcl \
	  > $(CHECKS)/check_reset.log 2>&1; status=$$?; cat $(CHECKS)/check_reset.log; exit $$status

flat-timing: $(if $(filter $(CHAN),$(FLAT_CHAN)),final-chan) $(if $(filter $(TOP),$(FLAT_TOP)),final-top)
	@mkdir -p $(CHECKS)
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner CELL_LIB=$(FLAT_CELL_LIB) CHAN_BUILD=$(FLAT_CHAN) TOP_BUILD=$(FLAT_TOP) $(STA) scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|corner|port budgets|clk_core arrival)' $(CHECKS)/flat_timing_$$corner.log; \
	done; exit $$status

# Readings of a level's clock tree, not checks: the branches, SRAM taps and
# hold buffers' paths (runs/clock-tree-top.rst, runs/clock-tree-chan.rst).
# The top is read on the flat netlist of both levels, the partition alone.
# The first argument is the level, the second its database folder.
# With the ECO's folders:
#   make CHECKS=build/checks_eco FLAT_CHAN=build/chan_eco FLAT_TOP=build/top_eco \
#     FLAT_CELL_LIB=build/kit_update/sg13g2_stdcell_CORNER.lib clock-reading
#   make CHECKS=build/checks_eco FLAT_CHAN=build/chan_eco \
#     FLAT_CELL_LIB=build/kit_update/sg13g2_stdcell_CORNER.lib clock-reading-chan
define clock_reading
	@mkdir -p $(CHECKS)
	@ODB=$(2)/final.odb OUT=$(CHECKS)/$(1)_positions.txt openroad -exit -threads 4 scripts/clock_positions.tcl \
	  > $(CHECKS)/clock_positions_$(1).log 2>&1 || { cat $(CHECKS)/clock_positions_$(1).log; exit 1; }
	@status=0; for corner in slow fast; do \
	  LEVEL=$(1) CORNER=$$corner CELL_LIB=$(FLAT_CELL_LIB) CHAN_BUILD=$(FLAT_CHAN) TOP_BUILD=$(FLAT_TOP) \
	    POSITIONS=$(CHECKS)/$(1)_positions.txt $(STA) scripts/clock_reading.tcl \
	    > $(CHECKS)/clock_reading_$(1)_$$corner.log 2>&1 || status=1; \
	  grep -q '^DONE' $(CHECKS)/clock_reading_$(1)_$$corner.log || status=1; \
	  grep '^ERROR' $(CHECKS)/clock_reading_$(1)_$$corner.log; \
	  echo "$(CHECKS)/clock_reading_$(1)_$$corner.log"; \
	done; exit $$status
endef

clock-reading:
	$(call clock_reading,top,$(FLAT_TOP))

clock-reading-chan:
	$(call clock_reading,chan,$(FLAT_CHAN))

level-figures: $(if $(filter $(CHAN),$(FIGURES_CHAN)),final-chan) $(if $(filter $(TOP),$(FIGURES_TOP)),final-top)
	@mkdir -p $(CHECKS)
	@status=0; for level in chan top; do \
	  folder=$$([ $$level = chan ] && echo $(FIGURES_CHAN) || echo $(FIGURES_TOP)); \
	  frozen=$$([ $$level = chan ] && echo "$(FIGURES_CHAN_FROZEN)" || echo "$(FIGURES_TOP_FROZEN)"); \
	  DESIGN=rlt_$$level BUILD_DIR=$$folder FROZEN_BUILD=$$frozen CHAN_BUILD=$(FIGURES_CHAN) openroad -exit -threads 4 scripts/level_figures.tcl \
	    > $(CHECKS)/level_figures_$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|rlt_)' $(CHECKS)/level_figures_$$level.log; \
	done; exit $$status

# Each bad input must fail its check with the message that its 'expect:'
# line gives. The first argument lists the cases, the second is the command
# that runs one, given as 'case', with 'design' from its 'design:' line.
define own_cases
	@mkdir -p $(CHECKS)/cases
	@if [ -z "$(strip $(1))" ]; then echo "no bad cases"; exit 1; fi
	@for case in $(1); do \
	  expect=$$(sed -n 's,^\(#\|//\) expect: ,,p' $$case); \
	  design=$$(sed -n 's,^\(#\|//\) design: ,,p' $$case); \
	  log=$(CHECKS)/cases/$$(basename $$case).log; \
	  if [ -z "$$expect" ]; then echo "$$case: no '# expect:' line"; exit 1; fi; \
	  if $(2) > $$log 2>&1; then echo "$$case: the check passed a bad input, see $$log"; exit 1; fi; \
	  grep -Eq "$$expect" $$log || { echo "$$case: no '$$expect', see $$log"; exit 1; }; \
	  echo "$$case: fails with '$$expect', as expected"; \
	done
endef

check-reset-cases:
	$(call own_cases,$(RESET_CASES),LEVELS=$$design CHAN_NETLIST=$$case TOP_NETLIST=$$case $(STA) scripts/check_reset.tcl)

flat-timing-cases: $(if $(filter $(CHAN),$(FLAT_CHAN)),final-chan) $(if $(filter $(TOP),$(FLAT_TOP)),final-top)
	$(call own_cases,$(FLAT_CASES),CASE=$$case CHAN_BUILD=$(FLAT_CHAN) TOP_BUILD=$(FLAT_TOP) $(STA) scripts/flat_timing.tcl)

level-figures-cases: $(if $(filter $(CHAN),$(FIGURES_CHAN)),final-chan) $(if $(filter $(TOP),$(FIGURES_TOP)),final-top)
	$(call own_cases,$(FIGURES_CASES),CASE=$$case DESIGN=$$design \
	  BUILD_DIR=$$([ $$design = rlt_top ] && echo $(FIGURES_TOP) || echo $(FIGURES_CHAN)) CHAN_BUILD=$(FIGURES_CHAN) \
	  openroad -exit -threads 4 scripts/level_figures.tcl)

.DEFAULT_GOAL := $(dft_default_goal)

# Power by group, unit, register bank, SRAM and bus: the workload run of the
# bench on the RTL of POWER_SRC, traced, against sign-off's power tables of
# the released configurations (runs/power.rst)
POWER ?= build/power
POWER_SRC ?= .
POWER_CHAN ?= build/signoff/rlt_chan_eco
POWER_TOP ?= build/signoff/rlt_top_eco

.PHONY: power-report
power-report:
	python3 scripts/power_trace.py build $(POWER_SRC) $(POWER)
	python3 scripts/power_trace.py report $(POWER)/workload.vcd $(POWER_CHAN) rlt_chan > $(POWER)/rlt_chan.rst
	python3 scripts/power_trace.py report $(POWER)/workload.vcd $(POWER_TOP) rlt_top > $(POWER)/rlt_top.rst
	@echo "power tables in $(POWER)/rlt_chan.rst and $(POWER)/rlt_top.rst"

# Global placement, placement and the tree built twice from one supply-grid
# database of LEVEL (chan or top), in two folders of their own, with the
# DEFs of each stage compared. The database comes from 'make pdn-chan' or
# 'make pdn-top'; the check does not build it, because the top's would
# route the partition first. The top's runs read the partition's views in
# build/chan, like the flow's.
LEVEL ?= chan
REPEAT ?= build/repeat_$(LEVEL)
REPEAT_STAGES := flow/global_place.tcl flow/place.tcl flow/mirror.tcl flow/cts.tcl flow/cts_balance.tcl
REPEAT_CASES ?= $(wildcard tests/cases/repeat_*.sed)

.PHONY: repeat-check repeat-check-cases

repeat-check:
	@case "$(LEVEL)" in chan|top) ;; *) echo "FAIL LEVEL is '$(LEVEL)', not chan or top"; exit 1 ;; esac
	@test -f build/$(LEVEL)/2_2_pdn.odb || { echo "FAIL build/$(LEVEL)/2_2_pdn.odb is missing"; exit 1; }
	@for run in first second; do \
	  folder=$(REPEAT)/$$run; \
	  rm -rf $$folder; mkdir -p $$folder/logs; cp build/$(LEVEL)/2_2_pdn.odb $$folder/; \
	  start=$$(date +%s); \
	  for script in $(REPEAT_STAGES); do \
	    log=$$folder/logs/$$(basename $$script .tcl).log; \
	    DESIGN=rlt_$(LEVEL) BUILD_DIR=$$folder openroad -exit $$script > $$log 2>&1 \
	      || { tail -20 $$log; echo "FAIL $$script failed, see $$log"; exit 1; }; \
	  done; \
	  for stage in 3_1_global_place 3_place 4_cts; do \
	    ODB=$$folder/$$stage.odb DEF=$$folder/$$stage.def openroad -exit -threads 1 scripts/layout_def.tcl \
	      > $$folder/logs/$${stage}_def.log 2>&1 || { echo "FAIL no DEF of $$folder/$$stage.odb"; exit 1; }; \
	  done; \
	  echo "$(LEVEL) $$run run done in $$(( $$(date +%s) - start )) s"; \
	done
	@status=0; for stage in 3_1_global_place 3_place 4_cts; do \
	  python3 scripts/def_same.py $(REPEAT)/first/$$stage.def $(REPEAT)/second/$$stage.def || status=1; \
	done; exit $$status

# Each case edits a copy of a small placed DEF, which must then differ.
repeat-check-cases:
	$(call own_cases,$(REPEAT_CASES),sed -f $$case tests/cases/repeat_placed.def > $(CHECKS)/cases/$$(basename $$case .sed).def \
	  && python3 scripts/def_same.py tests/cases/repeat_placed.def $(CHECKS)/cases/$$(basename $$case .sed).def)
