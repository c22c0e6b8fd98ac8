# Sign-off checks beyond the signoff command

OWN_BUILD := build/own
OWN_THREADS := 2
OWN_TIMEOUT := 3600
OWN_PYTHON = timeout $(OWN_TIMEOUT) openroad -python -no_init -exit -threads $(OWN_THREADS)

# Each level's final layout as signoff exports it, with its parasitics
OWN_CHANNEL_SIGNOFF ?= build/signoff/lamprey_channel
OWN_TOP_SIGNOFF ?= build/signoff/lamprey_ecc
OWN_CHANNEL_NETLIST ?= $(OWN_CHANNEL_SIGNOFF)/layout/final.v
OWN_CHANNEL_PARASITICS ?= $(OWN_CHANNEL_SIGNOFF)/parasitics
OWN_TOP_NETLIST ?= $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_TOP_PARASITICS ?= $(OWN_TOP_SIGNOFF)/parasitics

# The back ends' databases, chain descriptions and partition views. The
# start is the floorplan with every flop swapped for its scan twin, which
# is the cell area that the floorplan was sized for.
OWN_CHANNEL_DB ?= build/lamprey_channel
OWN_TOP_DB ?= build/lamprey_ecc
OWN_CHANNEL_STAGES ?= $(OWN_CHANNEL_DB)/scan.odb $(OWN_CHANNEL_DB)/placed.odb $(OWN_CHANNEL_DB)/final.odb
OWN_TOP_STAGES ?= $(OWN_TOP_DB)/scan.odb $(OWN_TOP_DB)/placed.odb $(OWN_TOP_DB)/final.odb
OWN_CHANNEL_CHAINS ?= $(OWN_CHANNEL_DB)/chains.txt
OWN_TOP_CHAINS ?= $(OWN_TOP_DB)/chains.txt
OWN_CHANNEL_VIEWS ?= $(OWN_CHANNEL_DB)

OWN_FLAT := $(OWN_BUILD)/flat
OWN_SESSIONS := func_SS func_FF shift_SS shift_FF
OWN_CHECKS := own-flat-timing own-crossing-skew own-clock-skew-insertion own-utilization own-vt-mix \
  own-clock-slew own-fourstate own-scan-shift
OWN_FLAT_INPUTS := scripts/signoff/flat_timing.tcl scripts/signoff/cell_views.tcl \
  $(wildcard constraints/*.sdc $(OWN_TOP_NETLIST) $(OWN_CHANNEL_NETLIST) $(OWN_TOP_PARASITICS)/*.spef $(OWN_CHANNEL_PARASITICS)/*.spef)

# Run one flat timing session: $(call own_flat_session,MODE,CORNER,FOLDER,CASE)
define own_flat_session
	@echo "own: flat timing session $(1) $(2), log $(3).log"
	@mkdir -p $(3)
	@set -o pipefail; MODE=$(1) CORNER=$(2) OUT=$(3) CASE=$(4) OWN_THREADS=$(OWN_THREADS) \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) CHANNEL_NETLIST=$(OWN_CHANNEL_NETLIST) \
	  TOP_SPEF=$(OWN_TOP_PARASITICS)/$(2).spef CHANNEL_SPEF=$(OWN_CHANNEL_PARASITICS)/$(2).spef \
	  timeout $(OWN_TIMEOUT) sta -no_init -no_splash -exit scripts/signoff/flat_timing.tcl 2>&1 \
	  | tee $(3).log | grep --line-buffered -v '^Warning' \
	  || { echo "FAIL flat_timing: the $(1) $(2) session failed or ran past $(OWN_TIMEOUT) s"; rm -f $(3)/summary.txt; exit 1; }
endef

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# Run every check, going on past a failure, and fail if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAILED$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

# Time the flat block, one corner and mode per session
$(OWN_FLAT)/%/summary.txt: $(OWN_FLAT_INPUTS)
	$(call own_flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),)

own-flat-timing: $(foreach session,$(OWN_SESSIONS),$(OWN_FLAT)/$(session)/summary.txt)
	python3 -u scripts/signoff/flat_timing.py $(addprefix $(OWN_FLAT)/,$(OWN_SESSIONS))

# Judge the clock arrivals that the functional sessions wrote
own-crossing-skew: $(OWN_FLAT)/func_SS/summary.txt $(OWN_FLAT)/func_FF/summary.txt
	python3 -u scripts/signoff/crossing_skew.py $(OWN_BUILD)/crossing_skew.txt $(OWN_FLAT)/func_SS $(OWN_FLAT)/func_FF

own-clock-skew-insertion: $(OWN_FLAT)/func_SS/summary.txt $(OWN_FLAT)/func_FF/summary.txt
	python3 -u scripts/signoff/clock_skew.py $(OWN_FLAT)/func_SS $(OWN_FLAT)/func_FF

# Measure the databases of both levels
own-utilization:
	@status=0; \
	LEVEL=lamprey_channel START_DB=$(word 1,$(OWN_CHANNEL_STAGES)) PLACED_DB=$(word 2,$(OWN_CHANNEL_STAGES)) \
	  FINAL_DB=$(word 3,$(OWN_CHANNEL_STAGES)) $(OWN_PYTHON) scripts/signoff/utilization.py || status=1; \
	LEVEL=lamprey_ecc START_DB=$(word 1,$(OWN_TOP_STAGES)) PLACED_DB=$(word 2,$(OWN_TOP_STAGES)) \
	  FINAL_DB=$(word 3,$(OWN_TOP_STAGES)) $(OWN_PYTHON) scripts/signoff/utilization.py || status=1; \
	exit $$status

own-vt-mix:
	CHANNEL_DB=$(word 3,$(OWN_CHANNEL_STAGES)) TOP_DB=$(word 3,$(OWN_TOP_STAGES)) $(OWN_PYTHON) scripts/signoff/vt_mix.py

OWN_SLEW_LEVELS ?= lamprey_channel lamprey_ecc

own-clock-slew:
	LEVELS="$(OWN_SLEW_LEVELS)" CHANNEL_NETLIST=$(OWN_CHANNEL_NETLIST) CHANNEL_PARASITICS=$(OWN_CHANNEL_PARASITICS) \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_PARASITICS=$(OWN_TOP_PARASITICS) CHANNEL_VIEWS=$(OWN_CHANNEL_VIEWS) \
	  OWN_THREADS=$(OWN_THREADS) OWN_TIMEOUT=$(OWN_TIMEOUT) python3 -u scripts/signoff/clock_slew.py

# Simulate the RTL in four states, and flush the chains of each level
own-fourstate:
	OWN_TIMEOUT=$(OWN_TIMEOUT) python3 -u scripts/signoff/fourstate.py

own-scan-shift:
	@status=0; \
	for level in lamprey_channel lamprey_ecc; do \
	  LEVEL=$$level CHANNEL_NETLIST=$(OWN_CHANNEL_NETLIST) CHANNEL_CHAINS=$(OWN_CHANNEL_CHAINS) \
	    TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_CHAINS=$(OWN_TOP_CHAINS) OWN_THREADS=$(OWN_THREADS) \
	    OWN_TIMEOUT=$(OWN_TIMEOUT) python3 -u scripts/signoff/scan_shift.py || status=1; \
	done; \
	exit $$status

# Show each check failing on its bad input. A case passes when its check
# exits with an error and prints the text on the case's Expect line. The
# flat timing cases each plant their fault in a functional session at the
# slow corner of their own.
OWN_SELFTEST := $(OWN_BUILD)/selftest

own-checks-selftest:
	@mkdir -p $(OWN_SELFTEST)
	@cases="$(sort $(wildcard tests/cases/signoff/*))"; \
	if [ -z "$$cases" ]; then echo "own-checks-selftest: tests/cases/signoff holds no case"; exit 1; fi; \
	for file in $$cases; do \
	  name=$$(basename $$file); \
	  log=$(OWN_SELFTEST)/$$name.log; \
	  expect=$$(sed -n 's/^# Expect: //p' $$file); \
	  case $$name in \
	    flat_timing_*) target=own-selftest-flat-timing ;; \
	    crossing_skew_*) target=own-selftest-crossing-skew ;; \
	    clock_skew_*) target=own-selftest-clock-skew-insertion ;; \
	    utilization_*) target=own-utilization ;; \
	    vt_mix_*) target=own-vt-mix ;; \
	    clock_slew_*) target="own-clock-slew OWN_SLEW_LEVELS=lamprey_channel" ;; \
	    fourstate_*) target=own-fourstate ;; \
	    scan_shift_*) target="own-scan-shift-channel" ;; \
	    *) echo "own-checks-selftest: $$name names no check"; exit 1 ;; \
	  esac; \
	  if [ -z "$$expect" ]; then echo "own-checks-selftest: $$name has no Expect line"; exit 1; fi; \
	  echo "own-checks-selftest: $$name, log $$log"; \
	  if $(MAKE) --no-print-directory $$target CASE=$$file > $$log 2>&1; then \
	    echo "own-checks-selftest: $$name passed its check, but must fail it"; exit 1; \
	  fi; \
	  if ! grep -qF -- "$$expect" $$log; then \
	    echo "own-checks-selftest: $$name failed without printing '$$expect'"; tail -n 5 $$log; exit 1; \
	  fi; \
	  echo "own-checks-selftest: $$name fails as it must: $$(grep -F -m1 -- "$$expect" $$log)"; \
	done; \
	echo "own-checks-selftest: every check fails on its bad input"

.PHONY: own-selftest-flat-timing own-selftest-crossing-skew own-selftest-clock-skew-insertion own-scan-shift-channel

own-selftest-flat-timing:
	$(call own_flat_session,func,SS,$(OWN_SELFTEST)/flat_timing/func_SS,$(CASE))
	python3 -u scripts/signoff/flat_timing.py $(OWN_SELFTEST)/flat_timing/func_SS

own-selftest-crossing-skew:
	$(call own_flat_session,func,SS,$(OWN_SELFTEST)/crossing_skew/func_SS,$(CASE))
	python3 -u scripts/signoff/crossing_skew.py $(OWN_SELFTEST)/crossing_skew.txt $(OWN_SELFTEST)/crossing_skew/func_SS

own-selftest-clock-skew-insertion:
	$(call own_flat_session,func,SS,$(OWN_SELFTEST)/clock_skew/func_SS,$(CASE))
	python3 -u scripts/signoff/clock_skew.py $(OWN_SELFTEST)/clock_skew/func_SS

own-scan-shift-channel:
	LEVEL=lamprey_channel CHANNEL_NETLIST=$(OWN_CHANNEL_NETLIST) CHANNEL_CHAINS=$(OWN_CHANNEL_CHAINS) \
	  OWN_THREADS=$(OWN_THREADS) OWN_TIMEOUT=$(OWN_TIMEOUT) python3 -u scripts/signoff/scan_shift.py
