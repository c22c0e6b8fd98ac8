# Channel partition: scan stitching through hand-off views

CHANNEL_BACKEND_BUILD := build/lamprey_channel
CHANNEL_BACKEND_THREADS := 6
CHANNEL_BACKEND_OPENROAD = FLOW_THREADS=$(CHANNEL_BACKEND_THREADS) openroad -no_init -exit -threads $(CHANNEL_BACKEND_THREADS)
CHANNEL_VIEWS := $(foreach corner,slow typical fast,$(CHANNEL_BACKEND_BUILD)/lamprey_channel_$(corner).lib)

.PHONY: channel-stitch channel-cts channel-route channel-eco channel-finish channel-views channel-backend

channel-stitch: $(CHANNEL_BACKEND_BUILD)/stitched.odb
channel-cts: $(CHANNEL_BACKEND_BUILD)/cts.odb
channel-route: $(CHANNEL_BACKEND_BUILD)/routed.odb
channel-eco: $(CHANNEL_BACKEND_BUILD)/eco_vt.odb
channel-finish: $(CHANNEL_BACKEND_BUILD)/final.gds
channel-views: $(CHANNEL_VIEWS) $(CHANNEL_BACKEND_BUILD)/lamprey_channel.lef
channel-backend: channel-views

$(CHANNEL_BACKEND_BUILD)/stitched.odb: $(CHANNEL_BACKEND_BUILD)/placed.odb flow/lamprey_channel/scan_stitch.tcl
	mkdir -p $(CHANNEL_BACKEND_BUILD)/logs $(CHANNEL_BACKEND_BUILD)/reports
	$(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/scan_stitch.log flow/lamprey_channel/scan_stitch.tcl

$(CHANNEL_BACKEND_BUILD)/cts.odb: $(CHANNEL_BACKEND_BUILD)/stitched.odb flow/lamprey_channel/cts.tcl constraints/lamprey_channel.func.sdc constraints/scan_links.tcl
	$(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/cts.log flow/lamprey_channel/cts.tcl

$(CHANNEL_BACKEND_BUILD)/routed.odb: $(CHANNEL_BACKEND_BUILD)/cts.odb flow/lamprey_channel/route.tcl
	$(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/route.log flow/lamprey_channel/route.tcl

# Repair the last slew and setup misses at the slow corner on the routed
# database, then functional hold at the fast corner with the slow corner's
# setup in view, then shift hold at the fast corner, each step in a session
# of its own
$(CHANNEL_BACKEND_BUILD)/eco_setup.odb: $(CHANNEL_BACKEND_BUILD)/routed.odb flow/common/eco.tcl flow/common/setup.tcl \
  constraints/lamprey_channel.func.sdc constraints/scan_links.tcl
	ECO_LEVEL=lamprey_channel FLOW_CORNERS=slow ECO_STEP=setup $(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/eco_setup.log flow/common/eco.tcl

$(CHANNEL_BACKEND_BUILD)/eco_hold.odb: $(CHANNEL_BACKEND_BUILD)/eco_setup.odb flow/common/eco.tcl flow/common/setup.tcl \
  constraints/lamprey_channel.func.sdc constraints/scan_links.tcl
	ECO_LEVEL=lamprey_channel FLOW_CORNERS='slow fast' ECO_STEP=hold $(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/eco_hold.log flow/common/eco.tcl

# The nets on which channel-eco-12's shift step stopped at DRT-1231, one
# route round (20 to 40 minutes) each, untouched by the ECO
CHANNEL_SHIFT_STOPS := u_host_buffer.pin_data\[350\] u_rd_path.g_solve\[1\].next_position_match\[1\]
$(CHANNEL_BACKEND_BUILD)/eco.odb: $(CHANNEL_BACKEND_BUILD)/eco_hold.odb flow/common/eco.tcl flow/common/setup.tcl \
  constraints/lamprey_channel.shift.sdc
	ECO_LEVEL=lamprey_channel FLOW_CORNERS=fast ECO_STEP=shift ECO_DESTROY_NETS='$(CHANNEL_SHIFT_STOPS)' $(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/eco.log flow/common/eco.tcl

# Swap the cells of the last paths within 15 ps of setup at the slow
# corner for their SLVT twins, which changes no wire, then time the result
# in both modes, each in a session of its own (flow/common/eco_vt.tcl)
CHANNEL_ECO_VT = ECO_LEVEL=lamprey_channel FLOW_CORNERS='slow fast' $(CHANNEL_BACKEND_OPENROAD)
$(CHANNEL_BACKEND_BUILD)/eco_vt.odb: $(CHANNEL_BACKEND_BUILD)/eco.odb flow/common/eco_vt.tcl flow/common/setup.tcl \
  constraints/lamprey_channel.func.sdc constraints/lamprey_channel.shift.sdc constraints/scan_links.tcl
	rm -f $@
	$(CHANNEL_ECO_VT) -log $(CHANNEL_BACKEND_BUILD)/logs/eco_vt.log flow/common/eco_vt.tcl
	ECO_VT_CHECK=func $(CHANNEL_ECO_VT) -log $(CHANNEL_BACKEND_BUILD)/logs/eco_vt_func.log flow/common/eco_vt.tcl \
	  || { rm -f $@; exit 1; }
	ECO_VT_CHECK=shift $(CHANNEL_ECO_VT) -log $(CHANNEL_BACKEND_BUILD)/logs/eco_vt_shift.log flow/common/eco_vt.tcl \
	  || { rm -f $@; exit 1; }

$(CHANNEL_BACKEND_BUILD)/final.odb $(CHANNEL_BACKEND_BUILD)/final.gds &: $(CHANNEL_BACKEND_BUILD)/eco_vt.odb flow/lamprey_channel/finish.tcl flow/common/stream_gds.tcl
	$(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/finish.log flow/lamprey_channel/finish.tcl

# Each corner's timing view is written in a session of its own, because a
# session with several corners gives every view the slow clock-to-output
$(CHANNEL_BACKEND_BUILD)/lamprey_channel_%.lib: $(CHANNEL_BACKEND_BUILD)/final.odb flow/lamprey_channel/views.tcl constraints/lamprey_channel.func.sdc constraints/scan_links.tcl
	VIEW_CORNER=$* $(CHANNEL_BACKEND_OPENROAD) -log $(CHANNEL_BACKEND_BUILD)/logs/views_$*.log flow/lamprey_channel/views.tcl

$(CHANNEL_BACKEND_BUILD)/lamprey_channel.lef: $(CHANNEL_BACKEND_BUILD)/lamprey_channel_typical.lib
