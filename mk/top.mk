# Top level from synthesis through placement

TOP_BUILD := build/lamprey_ecc
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/lamprey_ecc/base
TOP_THREADS := 4
TOP_RTL := $(wildcard rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so its
# own list is repeated here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The partition's views at the top come from its placed database, or from a
# later one given on the command line
TOP_PARTITION_DB ?= build/lamprey_channel/placed.odb

# The partition's hand-off views, for the back end. Others can be given on
# the command line. On the routed partition the top takes the partition's
# own LEF, so that it is built on the abstract handed off with the layout.
TOP_CHANNEL_LEF ?= build/lamprey_channel/lamprey_channel.lef
TOP_CHANNEL_LIB_SLOW ?= build/lamprey_channel/lamprey_channel_slow.lib
TOP_CHANNEL_LIB_FAST ?= build/lamprey_channel/lamprey_channel_fast.lib
TOP_CHANNEL_GDS ?= build/lamprey_channel/final.gds
TOP_CHANNEL_CHAINS ?= build/lamprey_channel/chains.txt
TOP_PARTITION_LEF := $(if $(filter build/lamprey_channel/final.odb,$(TOP_PARTITION_DB)),$(TOP_CHANNEL_LEF))
# A partition database from the clock stage on has its clock trees, which
# the timing model then includes
TOP_PARTITION_CLOCKED := $(if $(filter %/placed.odb,$(TOP_PARTITION_DB)),0,1)

TOP_OPENROAD = FLOW_THREADS=$(TOP_THREADS) openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-abstract top-floorplan top-pdn top-scan top-place top

top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-abstract: $(TOP_BUILD)/lamprey_channel.lef
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/placed.odb
top: top-place

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) flow/lamprey_ecc/config.mk constraints/lamprey_ecc.func.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lamprey_ecc/config.mk \
	  CORNER=WC NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(CURDIR)/$@

$(TOP_BUILD)/lamprey_channel.lef $(TOP_BUILD)/lamprey_channel.lib &: $(TOP_PARTITION_DB) flow/lamprey_ecc/abstract.tcl \
  constraints/lamprey_channel.func.sdc constraints/scan_links.tcl $(TOP_PARTITION_LEF)
	mkdir -p $(TOP_BUILD)/logs
	PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_CLOCKED=$(TOP_PARTITION_CLOCKED) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/abstract.log flow/lamprey_ecc/abstract.tcl

$(TOP_BUILD)/floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/lamprey_channel.lef flow/lamprey_ecc/floorplan.tcl flow/common/outline.tcl \
  flow/lamprey_ecc/setup.tcl
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log flow/lamprey_ecc/floorplan.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb flow/lamprey_ecc/pdn.tcl flow/lamprey_ecc/setup.tcl \
  flow/lamprey_ecc/bumps.toml
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log flow/lamprey_ecc/pdn.tcl

# Write the bump file from the current floorplan's core
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/floorplan.odb
	TOP_BUMPS_WRITE=1 TOP_PDN_OUT=$(TOP_BUILD)/bumps.odb $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/bumps.log flow/lamprey_ecc/pdn.tcl

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb flow/lamprey_ecc/scan_swap.tcl flow/lamprey_ecc/setup.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/scan_swap.log flow/lamprey_ecc/scan_swap.tcl

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/scan.odb flow/lamprey_ecc/place.tcl flow/lamprey_ecc/setup.tcl \
  constraints/lamprey_ecc.func.sdc constraints/scan_links.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/place.log flow/lamprey_ecc/place.tcl

# Top back end from the placed database to GDS
# Placement depends on the thread count, so every stage has its own fixed
# count, the same in CI and in make signoff
TOP_BACKEND_THREADS := 8
TOP_BACKEND_OPENROAD = TOP_CHANNEL_LEF=$(TOP_CHANNEL_LEF) TOP_CHANNEL_LIB_SLOW=$(TOP_CHANNEL_LIB_SLOW) \
  TOP_CHANNEL_LIB_FAST=$(TOP_CHANNEL_LIB_FAST) TOP_CHANNEL_GDS=$(TOP_CHANNEL_GDS) \
  TOP_CHANNEL_CHAINS=$(TOP_CHANNEL_CHAINS) FLOW_THREADS=$(TOP_BACKEND_THREADS) \
  openroad -no_init -exit -threads $(TOP_BACKEND_THREADS)
TOP_CHANNEL_TIMING := $(TOP_CHANNEL_LIB_SLOW) $(TOP_CHANNEL_LIB_FAST)

# The clock nets keep their non-default rules in global routing (keep).
# Over a partition whose center-side pins are spread evenly, without the
# pin bands, the router gives them up one net at a time, and off takes
# them off ahead of it (flow/lamprey_ecc/route.tcl).
TOP_CLOCK_NDR ?= keep

.PHONY: top-stitch top-cts top-route top-eco top-finish

top-stitch: $(TOP_BUILD)/stitched.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/eco.odb
top-finish: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/stitched.odb $(TOP_BUILD)/chains.txt &: $(TOP_BUILD)/placed.odb flow/lamprey_ecc/scan_stitch.tcl \
  $(TOP_CHANNEL_CHAINS) $(TOP_CHANNEL_TIMING)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/scan_stitch.log flow/lamprey_ecc/scan_stitch.tcl

# Hold is repaired in a second session with the fast corner alone
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stitched.odb flow/lamprey_ecc/cts.tcl constraints/lamprey_ecc.func.sdc constraints/scan_links.tcl $(TOP_CHANNEL_TIMING)
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/cts.log flow/lamprey_ecc/cts.tcl
	TOP_HOLD_CORNER=fast $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/cts_hold.log flow/lamprey_ecc/cts.tcl

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/cts.odb flow/lamprey_ecc/route.tcl $(TOP_CHANNEL_TIMING)
	TOP_CLOCK_NDR=$(TOP_CLOCK_NDR) $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/route.log flow/lamprey_ecc/route.tcl
	TOP_ROUTE_DETAIL=1 QT_QPA_PLATFORM=offscreen $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/route_detail.log flow/lamprey_ecc/route.tcl

# Repair slew and setup at the slow corner on the routed top, then
# functional hold at the fast corner and shift hold at both, each step in a
# session of its own. The result is timed again with each corner alone. The hold
# repairs may add up to half as many buffers as there are cells, legalized
# among the earlier steps' unrouted cells left free (flow/common/eco.tcl).
# The shift mode has one clock and no generated one, so its step loads both
# corners and repairs hold at both.
# The repairs use buffers alone, each with a clear site on either side.
# With the kit's delay cells and no clear sites, 5,517 cells fitted in the
# strips beside the partitions, but the detailed route stopped converging
# on shorts there (top-eco-2), and the partition's route with delay cells
# stalled too (channel-eco-11). The clock stage now leaves a ninth of
# top-route-10's hold misses at global route (top-route-11).
TOP_ECO_HOLD := ECO_HOLD_BUFFER_PERCENT=50 ECO_FREE_UNROUTED=1
$(TOP_BUILD)/eco_setup.odb: $(TOP_BUILD)/routed.odb flow/common/eco.tcl flow/common/setup.tcl \
  constraints/lamprey_ecc.func.sdc constraints/scan_links.tcl $(TOP_CHANNEL_TIMING)
	ECO_LEVEL=lamprey_ecc FLOW_CORNERS=slow ECO_STEP=setup $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/eco_setup.log flow/common/eco.tcl

$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/eco_setup.odb flow/common/eco.tcl flow/common/setup.tcl \
  constraints/lamprey_ecc.func.sdc constraints/scan_links.tcl $(TOP_CHANNEL_TIMING)
	ECO_LEVEL=lamprey_ecc FLOW_CORNERS=fast ECO_STEP=hold $(TOP_ECO_HOLD) $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/eco_hold.log flow/common/eco.tcl

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco_hold.odb flow/common/eco.tcl flow/common/setup.tcl \
  constraints/lamprey_ecc.shift.sdc $(TOP_CHANNEL_TIMING)
	ECO_LEVEL=lamprey_ecc FLOW_CORNERS='slow fast' ECO_STEP=shift $(TOP_ECO_HOLD) $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/eco.log flow/common/eco.tcl
	TOP_TIMING_CORNER=slow $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/eco_slow.log flow/lamprey_ecc/route.tcl
	TOP_TIMING_CORNER=fast $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/eco_fast.log flow/lamprey_ecc/route.tcl

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds &: $(TOP_BUILD)/eco.odb flow/lamprey_ecc/finish.tcl $(TOP_CHANNEL_LEF) \
  $(TOP_CHANNEL_GDS)
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/finish.log flow/lamprey_ecc/finish.tcl

# Route the clock stage's clock nets alone, extract them, and compare each
# register's clock arrival with the stage's estimate, one corner a session
# (flow/lamprey_ecc/clock_probe.tcl, top-cts-17)
.PHONY: top-clock-probe
top-clock-probe: $(TOP_BUILD)/cts.odb $(TOP_CHANNEL_TIMING)
	TOP_PROBE_STEP=route $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/clock_probe_route.log flow/lamprey_ecc/clock_probe.tcl
	for corner in slow fast; do \
	  TOP_PROBE_STEP=time TOP_PROBE_CORNER=$$corner $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/logs/clock_probe_$$corner.log \
	    flow/lamprey_ecc/clock_probe.tcl || exit 1; \
	done
