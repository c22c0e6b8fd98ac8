# Snapshots of the hardened partition and of the top's global route,
# committed so that a machine whose build folder starts empty can go on
# from them
#
# make channel-snapshot writes snapshot/lamprey_channel from a finished or
# routed partition: its database as DEF with what DEF doesn't carry
# (flow/common/snapshot.tcl) and the scan chain list, with the checksums
# of the hand-off views, or with the router's report and the checksum of
# each net's extracted capacitance (scripts/spef_net_caps.py). make
# channel-restore rebuilds the database from it (and the GDS of a final
# one), stops unless the views or capacitances come out the same again,
# and goes on with the partition's own rules from there. make top-snapshot
# and make top-restore do the same for the top's globally routed database
# (grouted.odb), on the restored partition. A plain make rebuilds every
# level from its sources and never reads a snapshot.

SNAPSHOT_CHANNEL := snapshot/lamprey_channel
SNAPSHOT_CHANNEL_BUILD := build/lamprey_channel
SNAPSHOT_CHANNEL_VIEWS := lamprey_channel.lef lamprey_channel_slow.lib lamprey_channel_typical.lib lamprey_channel_fast.lib
SNAPSHOT_TOP := snapshot/lamprey_ecc
SNAPSHOT_TOP_BUILD := build/lamprey_ecc
SNAPSHOT_SRAM_LEFS := $(foreach sram,fakeram_256x128 fakeram7_256x34 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
SNAPSHOT_OPENROAD = FLOW_THREADS=$(CHANNEL_BACKEND_THREADS) openroad -no_init -exit -threads $(CHANNEL_BACKEND_THREADS)

.PHONY: channel-snapshot channel-restore top-snapshot top-restore snapshot-cases

# The partition's snapshot is of its final database, or of its routed one
# (CHANNEL_SNAPSHOT_STAGE=routed, with the router's report and a checksum of
# the parasitics), from which make goes on through the ECO
CHANNEL_SNAPSHOT_STAGE ?= final
channel-snapshot: $(addprefix $(SNAPSHOT_CHANNEL_BUILD)/,$(CHANNEL_SNAPSHOT_STAGE).odb chains.txt)
	rm -rf $(SNAPSHOT_CHANNEL)
	SNAPSHOT_STEP=write SNAPSHOT_DB=$(SNAPSHOT_CHANNEL_BUILD)/$(CHANNEL_SNAPSHOT_STAGE).odb SNAPSHOT_DIR=$(SNAPSHOT_CHANNEL) \
	  $(SNAPSHOT_OPENROAD) -log $(SNAPSHOT_CHANNEL_BUILD)/logs/snapshot.log flow/common/snapshot.tcl
	echo $(CHANNEL_SNAPSHOT_STAGE) > $(SNAPSHOT_CHANNEL)/stage.txt
	cp $(SNAPSHOT_CHANNEL_BUILD)/chains.txt $(SNAPSHOT_CHANNEL)/chains.txt
	if [ $(CHANNEL_SNAPSHOT_STAGE) = final ]; then \
	  cd $(SNAPSHOT_CHANNEL_BUILD) && sha256sum $(SNAPSHOT_CHANNEL_VIEWS) > $(CURDIR)/$(SNAPSHOT_CHANNEL)/views.sha256; \
	else \
	  cp $(SNAPSHOT_CHANNEL_BUILD)/reports/route_drc.rpt $(SNAPSHOT_CHANNEL)/route_drc.rpt && \
	  python3 scripts/spef_net_caps.py $(SNAPSHOT_CHANNEL_BUILD)/routed.spef | sha256sum > $(SNAPSHOT_CHANNEL)/spef.sha256; \
	fi

# Views, or the ECO and views, are made by the partition's own rules; -o
# keeps make from rebuilding the stages behind the restored database
channel-restore:
	mkdir -p $(SNAPSHOT_CHANNEL_BUILD)/logs $(SNAPSHOT_CHANNEL_BUILD)/reports
	set -e; stage=$$(cat $(SNAPSHOT_CHANNEL)/stage.txt); build=$(SNAPSHOT_CHANNEL_BUILD); \
	cp $(SNAPSHOT_CHANNEL)/chains.txt $$build/chains.txt; \
	case $$stage in \
	  final) rm -f $(addprefix $$build/,final.odb final.gds $(SNAPSHOT_CHANNEL_VIEWS)); \
	    SNAPSHOT_STEP=read SNAPSHOT_DB=$$build/final.odb SNAPSHOT_DIR=$(SNAPSHOT_CHANNEL) SNAPSHOT_GDS=$$build/final.gds \
	      $(SNAPSHOT_OPENROAD) -log $$build/logs/restore.log flow/common/snapshot.tcl; \
	    $(MAKE) -o $$build/final.odb -o $$build/final.gds channel-views; \
	    (cd $$build && sha256sum --check $(CURDIR)/$(SNAPSHOT_CHANNEL)/views.sha256) ;; \
	  routed) rm -f $$build/routed.odb $$build/routed.spef; \
	    SNAPSHOT_STEP=read SNAPSHOT_DB=$$build/routed.odb SNAPSHOT_DIR=$(SNAPSHOT_CHANNEL) SNAPSHOT_SPEF=$$build/routed.spef \
	      $(SNAPSHOT_OPENROAD) -log $$build/logs/restore.log flow/common/snapshot.tcl; \
	    python3 scripts/spef_net_caps.py $$build/routed.spef | sha256sum --check --status $(SNAPSHOT_CHANNEL)/spef.sha256 \
	      || { echo "channel-restore: the restored parasitics differ from the routed stage's"; exit 1; }; \
	    cp $(SNAPSHOT_CHANNEL)/route_drc.rpt $$build/reports/route_drc.rpt; \
	    $(MAKE) -o $$build/routed.odb channel-views ;; \
	  *) echo "channel-restore: $(SNAPSHOT_CHANNEL)/stage.txt names no stage"; exit 1 ;; \
	esac
	@echo "channel-restore: $(SNAPSHOT_CHANNEL_BUILD) holds the snapshot's layout and views"

top-snapshot: $(addprefix $(SNAPSHOT_TOP_BUILD)/,grouted.odb chains.txt)
	rm -rf $(SNAPSHOT_TOP)
	SNAPSHOT_STEP=write SNAPSHOT_DB=$(SNAPSHOT_TOP_BUILD)/grouted.odb SNAPSHOT_DIR=$(SNAPSHOT_TOP) \
	  $(SNAPSHOT_OPENROAD) -log $(SNAPSHOT_TOP_BUILD)/logs/snapshot.log flow/common/snapshot.tcl
	cp $(SNAPSHOT_TOP_BUILD)/chains.txt $(SNAPSHOT_TOP)/chains.txt

# On the partition that channel-restore gave back. The detailed route then
# runs as the second session of the routed.odb rule in mk/top.mk.
top-restore: $(SNAPSHOT_CHANNEL_BUILD)/lamprey_channel.lef
	mkdir -p $(SNAPSHOT_TOP_BUILD)/logs $(SNAPSHOT_TOP_BUILD)/reports
	SNAPSHOT_STEP=read SNAPSHOT_DB=$(SNAPSHOT_TOP_BUILD)/grouted.odb SNAPSHOT_DIR=$(SNAPSHOT_TOP) \
	  SNAPSHOT_LEFS='$(SNAPSHOT_SRAM_LEFS) $(SNAPSHOT_CHANNEL_BUILD)/lamprey_channel.lef' \
	  $(SNAPSHOT_OPENROAD) -log $(SNAPSHOT_TOP_BUILD)/logs/restore.log flow/common/snapshot.tcl
	cp $(SNAPSHOT_TOP)/chains.txt $(SNAPSHOT_TOP_BUILD)/chains.txt

# Show the snapshot's read step failing on bad inputs, on the placed
# partition: a DEF line that the database drops, a status left out, and an
# attribute naming no instance
SNAPSHOT_CASES := build/ci/snapshot_cases
snapshot-cases: build/lamprey_channel/placed.odb
	rm -rf $(SNAPSHOT_CASES)
	mkdir -p $(SNAPSHOT_CASES)
	SNAPSHOT_STEP=write SNAPSHOT_DB=$< SNAPSHOT_DIR=$(SNAPSHOT_CASES)/good \
	  $(CI_OPENROAD) -log $(SNAPSHOT_CASES)/write.log flow/common/snapshot.tcl > /dev/null
	@set -e; for name in comment status instance; do \
	  dir=$(SNAPSHOT_CASES)/$$name; cp -r $(SNAPSHOT_CASES)/good $$dir; \
	  case $$name in \
	    comment) gzip -dc $$dir/layout.def.gz | sed '2i # a line that the database drops' | gzip -n > $$dir/layout.def.gz.new; \
	      mv $$dir/layout.def.gz.new $$dir/layout.def.gz; expect="writes a different DEF" ;; \
	    status) sed -i '0,/^instance .* status /{//d}' $$dir/attributes.txt; expect="differ from" ;; \
	    instance) echo "instance no_such_cell status LOCKED" >> $$dir/attributes.txt; expect="which the DEF lacks" ;; \
	  esac; \
	  if SNAPSHOT_STEP=read SNAPSHOT_DB=$$dir/restored/placed.odb SNAPSHOT_DIR=$$dir \
	    $(CI_OPENROAD) flow/common/snapshot.tcl > $$dir/read.log 2>&1; then \
	    echo "snapshot-cases: $$name passed the read step, but must fail it (see $$dir/read.log)"; exit 1; \
	  fi; \
	  if ! grep -qF -- "$$expect" $$dir/read.log; then \
	    echo "snapshot-cases: $$name failed without printing '$$expect' (see $$dir/read.log)"; exit 1; \
	  fi; \
	  echo "snapshot-cases: $$name fails as it must: $$(grep -F -m1 -- "$$expect" $$dir/read.log | cut -c1-160)"; \
	done
	SNAPSHOT_STEP=read SNAPSHOT_DB=$(SNAPSHOT_CASES)/good/restored/placed.odb SNAPSHOT_DIR=$(SNAPSHOT_CASES)/good \
	  $(CI_OPENROAD) -log $(SNAPSHOT_CASES)/read.log flow/common/snapshot.tcl > /dev/null
	@echo "snapshot-cases: the untouched snapshot reads back"
