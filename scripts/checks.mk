# the Makefile's default goal stays whatever the place of the include
dft_default_goal := $(.DEFAULT_GOAL)

DFT := build/dft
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

.DEFAULT_GOAL := $(dft_default_goal)
