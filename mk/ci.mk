# Continuous integration

CI_BUILD := build/ci
CI_THREADS := 4
CI_LEVELS := lamprey_channel lamprey_ecc

# Function checks on every landing. Coverage is held from the RTL freeze on.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

CI_OPENROAD = FLOW_THREADS=$(CI_THREADS) openroad -no_init -exit -threads $(CI_THREADS)
CI_PYTHON = openroad -python -no_init -exit -threads $(CI_THREADS)

# Each level's placed database is build/LEVEL/placed.odb. The top's checks
# read the partition's timing model too.
CI_LIBS_lamprey_ecc := build/lamprey_ecc/lamprey_channel.lib

.PHONY: ci ci-function ci-flow ci-early ci-floorplan check-cases bench-cases

ci: ci-function ci-flow ci-early ci-floorplan check-cases bench-cases snapshot-cases
	@echo "ci: every check passed"

# signoff's function checks, each level in its own folder
CI_FUNCTION := $(addprefix ci-function-,$(CI_LEVELS))
.PHONY: $(CI_FUNCTION)
ci-function: $(CI_FUNCTION)
$(CI_FUNCTION): ci-function-%:
	mkdir -p $(CI_BUILD)
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_BUILD)/$*.function

# Each level through placement, held to constraints that name only what
# exists, no unconstrained endpoint, legal macros and connected supplies.
# The shift mode's constraints are held to their names alone, because its
# endpoints are signoff's to judge in ci-early.
CI_FLOW := $(addprefix ci-flow-,$(CI_LEVELS))
.PHONY: $(CI_FLOW)
ci-flow: $(CI_FLOW)
$(CI_FLOW): ci-flow-%: build/%/placed.odb
	mkdir -p $(CI_BUILD)
	LEVEL=$* DATABASE=$< SDC=constraints/$*.func.sdc EXTRA_LIBS='$(CI_LIBS_$*)' \
	  $(CI_OPENROAD) -log $(CI_BUILD)/check_flow.$*.func.log scripts/check_flow.tcl
	LEVEL=$* DATABASE=$< SDC=constraints/$*.shift.sdc EXTRA_LIBS='$(CI_LIBS_$*)' NAMES_ONLY=1 \
	  $(CI_OPENROAD) -log $(CI_BUILD)/check_flow.$*.shift.log scripts/check_flow.tcl

# signoff's constraint and tap checks on each level's placed database
CI_EARLY := $(addprefix ci-early-,$(CI_LEVELS))
.PHONY: $(CI_EARLY)
ci-early: $(CI_EARLY)
$(CI_EARLY): ci-early-%: build/%/placed.odb
	mkdir -p $(CI_BUILD)
	signoff run signoff/$*.toml --early $< -j $(CI_THREADS) --out $(CI_BUILD)/$*.early

# Floorplan and scan targets on each level's placed database
CI_FLOORPLAN := $(addprefix ci-floorplan-,$(CI_LEVELS))
.PHONY: $(CI_FLOORPLAN)
ci-floorplan: $(CI_FLOORPLAN)
$(CI_FLOORPLAN): ci-floorplan-%: build/%/placed.odb
	LEVEL=$* DATABASE=$< $(CI_PYTHON) scripts/check_floorplan.py

# Show each check failing on its bad input. A case passes when the check
# exits with an error and prints the text on the case's Expect line. The
# flow cases plant their faults in the partition, and each floorplan case in
# the level that its name begins with.
check-cases: build/lamprey_channel/placed.odb build/lamprey_ecc/placed.odb
	mkdir -p $(CI_BUILD)/cases
	@for file in $(sort $(wildcard tests/cases/check_flow/*.tcl tests/cases/check_floorplan/*.py tests/cases/top_pdn/*.toml)); do \
	  name=$$(basename $$(dirname $$file))/$$(basename $$file); \
	  log=$(CI_BUILD)/cases/$$(echo $$name | tr / .).log; \
	  expect=$$(sed -n 's/^# Expect: //p' $$file); \
	  case $$name in \
	    check_flow/*) command="env LEVEL=lamprey_channel DATABASE=build/lamprey_channel/placed.odb \
	      SDC=constraints/lamprey_channel.func.sdc $(CI_OPENROAD) scripts/check_flow.tcl" ;; \
	    check_floorplan/top_*) command="env LEVEL=lamprey_ecc DATABASE=build/lamprey_ecc/placed.odb \
	      $(CI_PYTHON) scripts/check_floorplan.py" ;; \
	    check_floorplan/channel_*) command="env LEVEL=lamprey_channel DATABASE=build/lamprey_channel/placed.odb \
	      $(CI_PYTHON) scripts/check_floorplan.py" ;; \
	    top_pdn/*) command="env TOP_BUMPS=$$file TOP_PDN_OUT=$(CI_BUILD)/cases/pdn.odb \
	      $(CI_OPENROAD) flow/lamprey_ecc/pdn.tcl" ;; \
	    *) echo "check-cases: $$name names no level"; exit 1 ;; \
	  esac; \
	  echo "check-cases: $$name"; \
	  if CASE=$$file $$command > $$log 2>&1; then \
	    echo "check-cases: $$name passed the check, but must fail it (see $$log)"; exit 1; \
	  fi; \
	  if ! grep -qF -- "$$expect" $$log; then \
	    echo "check-cases: $$name failed without printing '$$expect' (see $$log)"; exit 1; \
	  fi; \
	  echo "check-cases: $$name fails as it must: $$(grep -F -m1 -- "$$expect" $$log | sed 's/^ *//')"; \
	done

# Show the benches' phase checks failing on a planted fault. Each case runs
# the bench that it names, with its plusargs, through signoff's bench or
# coverage check, and passes when that run fails and a log holds the case's
# Expect text.
bench-cases:
	@cases="$(sort $(wildcard tests/cases/bench/*.txt))"; \
	if [ -z "$$cases" ]; then echo "bench-cases: tests/cases/bench holds no case"; exit 1; fi; \
	for file in $$cases; do \
	  name=$$(basename $$file .txt); \
	  dir=$(CI_BUILD)/bench_cases/$$name; \
	  python3 scripts/bench_case.py $$file $$dir || exit 1; \
	  if signoff run $$dir/case.toml --only $$(cat $$dir/check.txt) -j $(CI_THREADS) --out $$dir/run > $$dir/run.log 2>&1; then \
	    echo "bench-cases: $$name passed the bench, but must fail it (see $$dir/run.log)"; exit 1; \
	  fi; \
	  expect=$$(cat $$dir/expect.txt); \
	  if ! grep -rqF -- "$$expect" $$dir/run $$dir/run.log; then \
	    echo "bench-cases: $$name failed without printing '$$expect' (see $$dir/run.log)"; exit 1; \
	  fi; \
	  echo "bench-cases: $$name fails as it must: $$(grep -rhF -m1 -- "$$expect" $$dir/run $$dir/run.log | head -1 | cut -c1-160)"; \
	done
