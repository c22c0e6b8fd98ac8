# Channel partition: synthesis through placement

CHANNEL_BUILD := build/lamprey_channel
CHANNEL_RESULTS := $(CHANNEL_BUILD)/orfs/results/asap7/lamprey_channel/base
CHANNEL_THREADS := 6
CHANNEL_RTL := $(wildcard rtl/common/*.sv rtl/channel/*.sv)

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. The platform
# sets DONT_USE_CELLS itself, so its own list is repeated here.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

CHANNEL_OPENROAD = FLOW_THREADS=$(CHANNEL_THREADS) openroad -no_init -exit -threads $(CHANNEL_THREADS)

.PHONY: channel-synth channel-floorplan channel-pdn channel-scan channel-place channel-sdc channel-early

channel-synth: $(CHANNEL_RESULTS)/1_2_yosys.v
channel-floorplan: $(CHANNEL_BUILD)/floorplan.odb
channel-pdn: $(CHANNEL_BUILD)/pdn.odb
channel-scan: $(CHANNEL_BUILD)/scan.odb
channel-place: $(CHANNEL_BUILD)/placed.odb

$(CHANNEL_RESULTS)/1_2_yosys.v: $(CHANNEL_RTL) flow/lamprey_channel/config.mk constraints/lamprey_channel.func.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lamprey_channel/config.mk \
	  CORNER=WC NUM_CORES=$(CHANNEL_THREADS) DONT_USE_CELLS='$(CHANNEL_DONT_USE)' synth

# The partition's height is solved for the whole strip, from its own cells
# and the top's fixed areas in the floorplan script
$(CHANNEL_BUILD)/floorplan.odb: $(CHANNEL_RESULTS)/1_2_yosys.v flow/common/outline.tcl \
  flow/lamprey_channel/floorplan.tcl flow/common/setup.tcl constraints/lamprey_channel.func.sdc constraints/scan_links.tcl
	mkdir -p $(CHANNEL_BUILD)/logs $(CHANNEL_BUILD)/reports
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/floorplan.log flow/lamprey_channel/floorplan.tcl

$(CHANNEL_BUILD)/pdn.odb: $(CHANNEL_BUILD)/floorplan.odb flow/lamprey_channel/pdn.tcl
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/pdn.log flow/lamprey_channel/pdn.tcl

$(CHANNEL_BUILD)/scan.odb: $(CHANNEL_BUILD)/pdn.odb flow/lamprey_channel/scan_swap.tcl
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/scan_swap.log flow/lamprey_channel/scan_swap.tcl

$(CHANNEL_BUILD)/placed.odb: $(CHANNEL_BUILD)/scan.odb flow/lamprey_channel/place.tcl constraints/lamprey_channel.func.sdc constraints/scan_links.tcl
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/place.log flow/lamprey_channel/place.tcl
	klayout -zz -rd def_file=$(CHANNEL_BUILD)/placed.def -rd image=$(CHANNEL_BUILD)/placed.png \
	  -r flow/common/layout_image.py

# Check both modes' SDC on the synthesized netlist
channel-sdc: $(CHANNEL_RESULTS)/1_2_yosys.v
	mkdir -p $(CHANNEL_BUILD)/logs $(CHANNEL_BUILD)/reports
	for mode in func shift; do \
	  LEVEL=lamprey_channel MODE=$$mode NETLIST=$(CHANNEL_RESULTS)/1_2_yosys.v REPORTS=$(CHANNEL_BUILD)/reports \
	    $(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/sdc_$$mode.log flow/common/check_sdc.tcl || exit 1; \
	done

# Hold the placed partition's constraints and taps to the limits
channel-early: $(CHANNEL_BUILD)/placed.odb
	signoff run signoff/lamprey_channel.toml -j $(CHANNEL_THREADS) --early $(CHANNEL_BUILD)/placed.odb
