# Hand-off to chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600

# A recipe that fails takes its half-written targets with it, so a failed
# session leaves nothing that make would accept on the next run
.DELETE_ON_ERROR:

# The layouts to hand off, and the partition's views that the top was
# closed on. They are named by absolute path, so that make takes them as
# they are and never starts to rebuild a level from here.
HANDOFF_CHANNEL_DB ?= build/lamprey_channel/final.odb
HANDOFF_CHANNEL_GDS ?= build/lamprey_channel/final.gds
HANDOFF_CHANNEL_VIEWS ?= build/lamprey_channel
HANDOFF_TOP_DB ?= build/lamprey_ecc/final.odb
HANDOFF_TOP_GDS ?= build/lamprey_ecc/final.gds
HANDOFF_TOP_DEF ?= build/lamprey_ecc/final.def
HANDOFF_CHANNEL_SIGNOFF ?= build/signoff/lamprey_channel
HANDOFF_TOP_SIGNOFF ?= build/signoff/lamprey_ecc

HANDOFF_CHANNEL_DB_PATH := $(abspath $(HANDOFF_CHANNEL_DB))
HANDOFF_CHANNEL_VIEWS_PATH := $(abspath $(HANDOFF_CHANNEL_VIEWS))
HANDOFF_TOP_DB_PATH := $(abspath $(HANDOFF_TOP_DB))
HANDOFF_TOP_DEF_PATH := $(abspath $(HANDOFF_TOP_DEF))

HANDOFF_OPENROAD = FLOW_THREADS=$(HANDOFF_THREADS) timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_SRAM_LIBS := $(foreach sram,fakeram_256x128 fakeram7_256x34 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
HANDOFF_CORNERS := slow typical fast
HANDOFF_LEVELS := lamprey_channel lamprey_ecc
PIN_ORDER = $(or $(PYTHON_EXE),python3) -u scripts/pin_order.py

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v .physical.v .func.sdc .shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).lib $(HANDOFF_DIR)/$(level)_$(corner).spef))
HANDOFF_PINS := $(patsubst doc/pins/%,$(HANDOFF_DIR)/pins/%,$(wildcard doc/pins/*.csv))
HANDOFF_CROSSINGS := $(HANDOFF_DIR)/lamprey_ecc.crossing_skew.txt
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_PINS) $(HANDOFF_CROSSINGS)

# Report how long a recipe took: $(call handoff_begin,NAME) ahead of its
# commands and $(call handoff_end,NAME) after them
define handoff_begin
	@mkdir -p $(HANDOFF_WORK) $(@D)
	@echo "handoff: $(1)"
	@date +%s > $(HANDOFF_WORK)/$(notdir $@).start
endef

define handoff_end
	@echo "handoff: $(1) took $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/$(notdir $@).start) )) s"
	@rm -f $(HANDOFF_WORK)/$(notdir $@).start
endef

# Write one level's views of one corner in a session of its own, into the
# work folder: $(call handoff_views,LEVEL,CORNER,DATABASE,MACRO_LIBS)
define handoff_views
	$(call handoff_begin,$(1) views at $(2))
	@rm -rf $(HANDOFF_WORK)/$(1)_$(2) && mkdir -p $(HANDOFF_WORK)/$(1)_$(2)
	@VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_DB=$(3) VIEW_SDC=constraints/$(1).func.sdc \
	  VIEW_DERIVED_SDC=$(HANDOFF_WORK)/$(1)_$(2)/$(1).views.sdc VIEW_SPEF=$(HANDOFF_WORK)/$(1)_$(2)/$(1)_$(2).spef \
	  VIEW_LIB=$(HANDOFF_WORK)/$(1)_$(2)/$(1)_$(2).lib VIEW_LIBERTY_COPIES=$(HANDOFF_WORK)/$(1)_$(2)/liberty \
	  VIEW_MACRO_LIBS='$(4)' $(if $(filter typical,$(2)),VIEW_LEF=$(HANDOFF_WORK)/$(1)_$(2)/$(1).lef \
	  VIEW_NETLIST=$(HANDOFF_WORK)/$(1)_$(2)/$(1).v VIEW_PHYSICAL_NETLIST=$(HANDOFF_WORK)/$(1)_$(2)/$(1).physical.v) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)_$(2)/views.log flow/common/views.tcl > /dev/null \
	  || { echo "handoff: the $(1) views session at $(2) failed (see $(HANDOFF_WORK)/$(1)_$(2)/views.log)"; exit 1; }
	$(call handoff_end,$(1) views at $(2))
endef

# Copy a file in under a temporary name, so that it appears whole
define handoff_copy
	@mkdir -p $(@D)
	@cp $(1) $@.partial && mv $@.partial $@
	@echo "handoff: $@ from $(1)"
endef

.PHONY: handoff handoff-views pin-orders pin-orders-check pin-order-cases

handoff: $(HANDOFF_DIR)/manifest.csv
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $<"

handoff-views: $(HANDOFF_VIEWS)

# Layouts
$(HANDOFF_DIR)/lamprey_channel.gds: $(abspath $(HANDOFF_CHANNEL_GDS))
	$(call handoff_copy,$<)

$(HANDOFF_DIR)/lamprey_ecc.gds: $(abspath $(HANDOFF_TOP_GDS))
	$(call handoff_copy,$<)

# The partition's abstract, timing views and their parasitics are the ones
# that the top was closed on, copied once the session below has shown that
# they belong to the partition's final layout
$(HANDOFF_DIR)/lamprey_channel.lef: $(HANDOFF_CHANNEL_VIEWS_PATH)/lamprey_channel.lef | $(HANDOFF_DIR)/lamprey_channel.v
	$(call handoff_copy,$<)

$(HANDOFF_DIR)/lamprey_channel_%.lib: $(HANDOFF_CHANNEL_VIEWS_PATH)/lamprey_channel_%.lib | $(HANDOFF_DIR)/lamprey_channel.v
	$(call handoff_copy,$<)

$(HANDOFF_DIR)/lamprey_channel_%.spef: $(HANDOFF_CHANNEL_VIEWS_PATH)/views/lamprey_channel_%.spef | $(HANDOFF_DIR)/lamprey_channel.v
	$(call handoff_copy,$<)

# Write the partition's typical views again from its final layout, keep
# the netlists, and hold the rest to the views that the top was closed on.
# The abstract and the netlist must match. The timing view must match too
# unless the functional constraints have changed since it was written,
# which is reported and leaves the closed-on view in the hand-off.
HANDOFF_CHANNEL_CHECK := $(HANDOFF_WORK)/lamprey_channel_typical
$(HANDOFF_DIR)/lamprey_channel.v $(HANDOFF_DIR)/lamprey_channel.physical.v &: $(HANDOFF_CHANNEL_DB_PATH) \
  $(addprefix $(HANDOFF_CHANNEL_VIEWS_PATH)/,lamprey_channel.lef lamprey_channel_typical.lib views/lamprey_channel.v \
  views/lamprey_channel.views.sdc) flow/common/views.tcl constraints/lamprey_channel.func.sdc constraints/scan_links.tcl
	$(call handoff_views,lamprey_channel,typical,$(HANDOFF_CHANNEL_DB_PATH),)
	@for file in lamprey_channel.lef views/lamprey_channel.v; do \
	  if ! cmp -s $(HANDOFF_CHANNEL_CHECK)/$$(basename $$file) $(HANDOFF_CHANNEL_VIEWS_PATH)/$$file; then \
	    echo "handoff: $(HANDOFF_CHANNEL_VIEWS_PATH)/$$file does not belong to $(HANDOFF_CHANNEL_DB_PATH)"; exit 1; \
	  fi; \
	  echo "handoff: $(HANDOFF_CHANNEL_VIEWS_PATH)/$$file matches the final layout"; \
	done
	@if cmp -s $(HANDOFF_CHANNEL_CHECK)/lamprey_channel_typical.lib $(HANDOFF_CHANNEL_VIEWS_PATH)/lamprey_channel_typical.lib; then \
	  echo "handoff: $(HANDOFF_CHANNEL_VIEWS_PATH)/lamprey_channel_typical.lib matches the final layout"; \
	elif ! cmp -s $(HANDOFF_CHANNEL_CHECK)/lamprey_channel.views.sdc $(HANDOFF_CHANNEL_VIEWS_PATH)/views/lamprey_channel.views.sdc; then \
	  echo "handoff: note: constraints/lamprey_channel.func.sdc has changed since the partition's views were written;" \
	    "the hand-off keeps the views that the top was closed on"; \
	else \
	  echo "handoff: $(HANDOFF_CHANNEL_VIEWS_PATH)/lamprey_channel_typical.lib differs from a view written again from the same layout and constraints"; \
	  exit 1; \
	fi
	@mv $(HANDOFF_CHANNEL_CHECK)/lamprey_channel.physical.v $(HANDOFF_DIR)/lamprey_channel.physical.v
	@mv $(HANDOFF_CHANNEL_CHECK)/lamprey_channel.v $(HANDOFF_DIR)/lamprey_channel.v

# The top's views, each corner in a session of its own with the
# partition's view of that corner. The typical session also writes the
# abstract and the netlists.
HANDOFF_TOP_INPUTS := $(HANDOFF_TOP_DB_PATH) flow/common/views.tcl constraints/lamprey_ecc.func.sdc constraints/scan_links.tcl

# Move a top session's files in, the timing view last: $(call handoff_top_move,CORNER,FILES)
define handoff_top_move
	@for file in $(2) lamprey_ecc_$(1).spef lamprey_ecc_$(1).lib; do \
	  mv $(HANDOFF_WORK)/lamprey_ecc_$(1)/$$file $(HANDOFF_DIR)/$$file || exit 1; \
	done
endef

$(HANDOFF_DIR)/lamprey_ecc_slow.lib $(HANDOFF_DIR)/lamprey_ecc_slow.spef &: $(HANDOFF_TOP_INPUTS) $(HANDOFF_DIR)/lamprey_channel_slow.lib
	$(call handoff_views,lamprey_ecc,slow,$(HANDOFF_TOP_DB_PATH),$(HANDOFF_SRAM_LIBS) $(HANDOFF_DIR)/lamprey_channel_slow.lib)
	$(call handoff_top_move,slow,)

$(HANDOFF_DIR)/lamprey_ecc_fast.lib $(HANDOFF_DIR)/lamprey_ecc_fast.spef &: $(HANDOFF_TOP_INPUTS) $(HANDOFF_DIR)/lamprey_channel_fast.lib
	$(call handoff_views,lamprey_ecc,fast,$(HANDOFF_TOP_DB_PATH),$(HANDOFF_SRAM_LIBS) $(HANDOFF_DIR)/lamprey_channel_fast.lib)
	$(call handoff_top_move,fast,)

$(HANDOFF_DIR)/lamprey_ecc_typical.lib $(HANDOFF_DIR)/lamprey_ecc_typical.spef \
  $(addprefix $(HANDOFF_DIR)/lamprey_ecc,.lef .v .physical.v) &: $(HANDOFF_TOP_INPUTS) $(HANDOFF_DIR)/lamprey_channel_typical.lib
	$(call handoff_views,lamprey_ecc,typical,$(HANDOFF_TOP_DB_PATH),$(HANDOFF_SRAM_LIBS) $(HANDOFF_DIR)/lamprey_channel_typical.lib)
	$(call handoff_top_move,typical,lamprey_ecc.lef lamprey_ecc.v lamprey_ecc.physical.v)

# Constraints as the integrator reads them: each mode's SDC with the
# reference pin of every port budget taken on the final layout at SS and
# FF, and without the sign-off helper that chose it
$(HANDOFF_DIR)/lamprey_channel.%.sdc: constraints/lamprey_channel.%.sdc constraints/scan_links.tcl scripts/handoff_sdc.tcl scripts/signoff/cell_views.tcl \
  $(HANDOFF_CHANNEL_DB_PATH) $(HANDOFF_DIR)/lamprey_channel_slow.spef $(HANDOFF_DIR)/lamprey_channel_fast.spef
	$(call handoff_begin,lamprey_channel $* constraints)
	@mkdir -p $(HANDOFF_WORK)/lamprey_channel_$*
	@set -o pipefail; LEVEL=lamprey_channel MODE=$* DATABASE=$(HANDOFF_CHANNEL_DB_PATH) OUT=$@ \
	  WORK=$(HANDOFF_WORK)/lamprey_channel_$* SPEF_SLOW=$(HANDOFF_DIR)/lamprey_channel_slow.spef \
	  SPEF_FAST=$(HANDOFF_DIR)/lamprey_channel_fast.spef \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/lamprey_channel_$*/sdc.log scripts/handoff_sdc.tcl | grep '^handoff_sdc\|^FAIL'
	$(call handoff_end,lamprey_channel $* constraints)

$(HANDOFF_DIR)/lamprey_ecc.%.sdc: constraints/lamprey_ecc.%.sdc constraints/scan_links.tcl scripts/handoff_sdc.tcl scripts/signoff/cell_views.tcl \
  $(HANDOFF_TOP_DB_PATH) $(HANDOFF_DIR)/lamprey_ecc_slow.spef $(HANDOFF_DIR)/lamprey_ecc_fast.spef \
  $(HANDOFF_DIR)/lamprey_channel_slow.lib $(HANDOFF_DIR)/lamprey_channel_fast.lib
	$(call handoff_begin,lamprey_ecc $* constraints)
	@mkdir -p $(HANDOFF_WORK)/lamprey_ecc_$*
	@set -o pipefail; LEVEL=lamprey_ecc MODE=$* DATABASE=$(HANDOFF_TOP_DB_PATH) OUT=$@ \
	  WORK=$(HANDOFF_WORK)/lamprey_ecc_$* SPEF_SLOW=$(HANDOFF_DIR)/lamprey_ecc_slow.spef \
	  SPEF_FAST=$(HANDOFF_DIR)/lamprey_ecc_fast.spef MACRO_LIBS_SLOW=$(HANDOFF_DIR)/lamprey_channel_slow.lib \
	  MACRO_LIBS_FAST=$(HANDOFF_DIR)/lamprey_channel_fast.lib \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/lamprey_ecc_$*/sdc.log scripts/handoff_sdc.tcl | grep '^handoff_sdc\|^FAIL'
	$(call handoff_end,lamprey_ecc $* constraints)

# Pin orders, written from the top's final layout into doc/pins, where
# they are committed, and checked against it before every hand-off
pin-orders:
	$(PIN_ORDER) write $(HANDOFF_TOP_DEF) doc/pins

pin-orders-check:
	$(PIN_ORDER) check $(HANDOFF_TOP_DEF) doc/pins

ifneq ($(HANDOFF_PINS),)
$(HANDOFF_PINS) &: $(wildcard doc/pins/*.csv) $(HANDOFF_TOP_DEF_PATH) scripts/pin_order.py
	$(call handoff_begin,pin orders)
	$(PIN_ORDER) check $(HANDOFF_TOP_DEF_PATH) doc/pins
	@rm -rf $(HANDOFF_DIR)/pins.partial && mkdir -p $(HANDOFF_DIR)/pins.partial
	@cp doc/pins/*.csv $(HANDOFF_DIR)/pins.partial/
	@rm -rf $(HANDOFF_DIR)/pins && mv $(HANDOFF_DIR)/pins.partial $(HANDOFF_DIR)/pins
	$(call handoff_end,pin orders)
endif

# Show the pin order check failing on its bad inputs. A case passes when
# the check exits with an error and prints the text on its Expect line.
pin-order-cases:
	@mkdir -p $(HANDOFF_WORK)/cases
	@cases="$(sort $(wildcard tests/cases/pin_order/*.py))"; \
	if [ -z "$$cases" ]; then echo "pin-order-cases: tests/cases/pin_order holds no case"; exit 1; fi; \
	for file in $$cases; do \
	  name=$$(basename $$file); \
	  log=$(HANDOFF_WORK)/cases/$$name.log; \
	  expect=$$(sed -n 's/^# Expect: //p' $$file); \
	  if [ -z "$$expect" ]; then echo "pin-order-cases: $$name has no Expect line"; exit 1; fi; \
	  echo "pin-order-cases: $$name"; \
	  if CASE=$$file $(PIN_ORDER) check $(HANDOFF_TOP_DEF) doc/pins > $$log 2>&1; then \
	    echo "pin-order-cases: $$name passed the check, but must fail it (see $$log)"; exit 1; \
	  fi; \
	  if ! grep -qF -- "$$expect" $$log; then \
	    echo "pin-order-cases: $$name failed without printing '$$expect' (see $$log)"; exit 1; \
	  fi; \
	  echo "pin-order-cases: $$name fails as it must: $$(grep -F -m1 -- "$$expect" $$log)"; \
	done

# Crossing skew of every ck_mem and divided-clock flop pair, from flat
# timing sessions on the final layouts as sign-off exported them. Pairs
# over the limit are listed as misses in the report, which is built even
# so; a session that fails or a line that can't be read fails it.
HANDOFF_FLAT := $(HANDOFF_WORK)/flat
HANDOFF_FLAT_INPUTS := scripts/signoff/flat_timing.tcl scripts/signoff/cell_views.tcl constraints/lamprey_ecc.func.sdc \
  constraints/lamprey_channel.func.sdc constraints/scan_links.tcl $(abspath $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_CHANNEL_SIGNOFF)/layout/final.v)

$(HANDOFF_FLAT)/func_%/summary.txt: OWN_TOP_NETLIST = $(HANDOFF_TOP_SIGNOFF)/layout/final.v
$(HANDOFF_FLAT)/func_%/summary.txt: OWN_CHANNEL_NETLIST = $(HANDOFF_CHANNEL_SIGNOFF)/layout/final.v
$(HANDOFF_FLAT)/func_%/summary.txt: OWN_TOP_PARASITICS = $(HANDOFF_TOP_SIGNOFF)/parasitics
$(HANDOFF_FLAT)/func_%/summary.txt: OWN_CHANNEL_PARASITICS = $(HANDOFF_CHANNEL_SIGNOFF)/parasitics
$(HANDOFF_FLAT)/func_%/summary.txt: OWN_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_FLAT)/func_%/summary.txt: $(HANDOFF_FLAT_INPUTS) \
  $(abspath $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef $(HANDOFF_CHANNEL_SIGNOFF)/parasitics/%.spef)
	$(call handoff_begin,flat timing at $*)
	$(call own_flat_session,func,$*,$(@D),)
	$(call handoff_end,flat timing at $*)

$(HANDOFF_CROSSINGS): $(HANDOFF_FLAT)/func_SS/summary.txt $(HANDOFF_FLAT)/func_FF/summary.txt scripts/signoff/crossing_skew.py
	$(call handoff_begin,crossing skew report)
	python3 -u scripts/signoff/crossing_skew.py --report-only $@ $(HANDOFF_FLAT)/func_SS $(HANDOFF_FLAT)/func_FF
	$(call handoff_end,crossing skew report)

# List every file of the hand-off with its level, kind, corner, size and
# checksum
$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES)
	@if [ -z "$(HANDOFF_PINS)" ]; then echo "handoff: doc/pins holds no pin order; run 'make pin-orders'"; exit 1; fi
	@cd $(HANDOFF_DIR) && { \
	  echo "# Generated by 'make handoff'. Sizes are in bytes."; \
	  echo "file,level,kind,corner,bytes,sha256"; \
	  for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); do \
	    case $$file in \
	      lamprey_channel*) level=lamprey_channel ;; \
	      *) level=lamprey_ecc ;; \
	    esac; \
	    case $$file in \
	      *_slow.*) corner=SS ;; \
	      *_typical.*) corner=TT ;; \
	      *_fast.*) corner=FF ;; \
	      *.crossing_skew.txt) corner="SS FF" ;; \
	      *) corner= ;; \
	    esac; \
	    case $$file in \
	      *.gds) kind=GDS ;; \
	      *.lef) kind=LEF ;; \
	      *.lib) kind=Liberty ;; \
	      *.spef) kind=SPEF ;; \
	      *.physical.v) kind="netlist with physical cells" ;; \
	      *.v) kind=netlist ;; \
	      *.func.sdc) kind="SDC func mode" ;; \
	      *.shift.sdc) kind="SDC shift mode" ;; \
	      pins/*.csv) kind="pin order" ;; \
	      *.crossing_skew.txt) kind="crossing skew" ;; \
	      *) echo "handoff: no kind for $$file" >&2; exit 1 ;; \
	    esac; \
	    echo "$$file,$$level,$$kind,$$corner,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d ' ' -f 1)"; \
	  done; \
	} > manifest.csv.partial && mv manifest.csv.partial manifest.csv
	@echo "handoff: wrote $@"
