# Physical flow of the timer slice through placement

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
THREADS ?= 4
VIEWS_DIR := $(FLOW_BUILD)/views

# Floorplan settings
# The outline holds these standard-cell and macro areas (um2, cells after scan swap) at the target
# utilization, which gives a core of 212.71 x 163.62 um and a die of 217.03 x 167.94 um. They came
# from the trial synthesis with eight wheel banks and its 15 macros, and stay fixed from RTL freeze
# on, so the two stager queue macros added since then take room inside the same outline.
FLOORPLAN_CELL_AREA ?= 9775
FLOORPLAN_MACRO_AREA ?= 6741.5

# Synthesis settings
# The platform assigns DONT_USE_CELLS itself, so the whole list goes on make's command line. DFFHQx4
# has no scan twin and stays out of the netlist.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_SOURCES := $(or $(VERILOG_FILES),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
SYNTH_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/timer_slice/base
ORFS_MAKE = cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
	NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(SYNTH_DONT_USE)"

# Stage inputs
CONSTRAINTS := $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/clocks_ports.tcl
SYNTH_INPUTS := $(SYNTH_SOURCES) $(PROJECT_DIR)/flow/config.mk $(CONSTRAINTS)
FLOORPLAN_INPUTS := $(FLOW_BUILD)/synth.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,common.tcl floorplan.tcl pin_order.txt scan.tcl)
PDN_INPUTS := $(FLOW_BUILD)/floorplan.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,common.tcl pdn.tcl)
GLOBAL_PLACE_INPUTS := $(FLOW_BUILD)/pdn.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,common.tcl global_place.tcl scan.tcl)
PLACE_INPUTS := $(FLOW_BUILD)/global_place.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,common.tcl place.tcl scan_enable.tcl)
CTS_INPUTS := $(FLOW_BUILD)/place.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,corners.tcl scan_enable.tcl cts.tcl scan_order.tcl)
ROUTE_INPUTS := $(FLOW_BUILD)/cts.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,corners.tcl scan_enable.tcl route.tcl)
ECO_INPUTS := $(FLOW_BUILD)/route.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,corners.tcl scan_enable.tcl eco.tcl eco_route.tcl)
FINISH_INPUTS := $(FLOW_BUILD)/eco.odb $(CONSTRAINTS) \
	$(addprefix $(PROJECT_DIR)/flow/,corners.tcl rvt.tcl scan_enable.tcl finish.tcl finish_parasitics.tcl net_names.tcl)
GDS_INPUTS := $(FLOW_BUILD)/final.odb $(PROJECT_DIR)/flow/stream.py
VIEWS_INPUTS := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(CONSTRAINTS) $(PROJECT_DIR)/constraints/shift.sdc \
	$(addprefix $(PROJECT_DIR)/flow/,corners.tcl rvt.tcl scan_enable.tcl views.tcl) $(PROJECT_DIR)/scripts/check_abstract.py

# A stamp holds the hash of its stage's inputs and settings, and is rewritten only when that hash
# changes, so a stage is redone when the content of its inputs changes and not their dates. Paths
# count from the checkout's root, so that a checkout in another folder keeps its stamps.
define write_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sed 's|$(PROJECT_DIR)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

OPENROAD_STAGE = @mkdir -p $(FLOW_LOGS) && cd $(PROJECT_DIR) && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) FLOORPLAN_MACRO_AREA=$(FLOORPLAN_MACRO_AREA) \
	openroad -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl

.PHONY: synth floorplan global_place place cts route eco finish gds views flow-clean FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/final.gds $(foreach corner,ss tt ff,$(VIEWS_DIR)/timer_slice_$(corner).lib)

# Synthesis
$(FLOW_STAMPS)/synth: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(SYNTH_SOURCES))

$(FLOW_BUILD)/synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(SYNTH_RESULTS)/1_synth.odb $@
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_BUILD)/orfs/reports/asap7/timer_slice/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.odb ;

# Floorplan, scan flops and power grid
$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/synth.odb FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_CELL_AREA) $(FLOORPLAN_MACRO_AREA))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call OPENROAD_STAGE,floorplan)

$(FLOW_STAMPS)/pdn: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call write_stamp,$(PDN_INPUTS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_STAMPS)/pdn
	$(call OPENROAD_STAGE,pdn)

# Global placement and scan chains
$(FLOW_STAMPS)/global_place: $(FLOW_BUILD)/pdn.odb FORCE
	$(call write_stamp,$(GLOBAL_PLACE_INPUTS))

$(FLOW_BUILD)/global_place.odb: $(FLOW_STAMPS)/global_place
	$(call OPENROAD_STAGE,global_place)

# Port buffers, design repair and detailed placement
$(FLOW_STAMPS)/place: $(FLOW_BUILD)/global_place.odb FORCE
	$(call write_stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place
	$(call OPENROAD_STAGE,place)

# Clock trees and timing repair
$(FLOW_STAMPS)/cts: $(FLOW_BUILD)/place.odb FORCE
	$(call write_stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts
	$(call OPENROAD_STAGE,cts)

# Global and detailed routing
$(FLOW_STAMPS)/route: $(FLOW_BUILD)/cts.odb FORCE
	$(call write_stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/route
	$(call OPENROAD_STAGE,route)

# Timing ECO on the routed database, then routing of the edited block in a session of its own
$(FLOW_STAMPS)/eco: $(FLOW_BUILD)/route.odb FORCE
	$(call write_stamp,$(ECO_INPUTS))

$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco
	$(call OPENROAD_STAGE,eco)
	$(call OPENROAD_STAGE,eco_route)

# Fill, final database, netlist and picture
$(FLOW_STAMPS)/finish: $(FLOW_BUILD)/eco.odb FORCE
	$(call write_stamp,$(FINISH_INPUTS))

$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/finish
	$(call OPENROAD_STAGE,finish)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

# GDS
# The fakeram and fakeregfile macros have no layout, so their cells stay empty.
$(FLOW_STAMPS)/gds: $(FLOW_BUILD)/final.odb FORCE
	$(call write_stamp,$(GDS_INPUTS))

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds
	@mkdir -p $(FLOW_LOGS)
	cd $(PROJECT_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd platform_dir=$(FLOW_PLATFORM) \
		-rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -r flow/stream.py > $(FLOW_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

# Hand-off views
# Each corner's timing model, parasitics and top constraints come from a session of their own. The
# typical session also writes the abstract, which is checked against the final DEF, and the netlists.
$(FLOW_STAMPS)/views: $(FLOW_BUILD)/final.odb FORCE
	$(call write_stamp,$(VIEWS_INPUTS))

$(VIEWS_DIR)/timer_slice_%.lib: $(FLOW_STAMPS)/views
	@mkdir -p $(FLOW_LOGS) $(VIEWS_DIR)
	cd $(PROJECT_DIR) && FLOW_BUILD=$(FLOW_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) VIEW_CORNER=$* \
	openroad -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW_LOGS)/views_$*.log flow/views.tcl
	$(if $(filter tt,$*),python3 $(PROJECT_DIR)/scripts/check_abstract.py \
		--lef $(VIEWS_DIR)/timer_slice.lef --def $(FLOW_BUILD)/final.def --tech-lef $(TECH_LEF))

$(VIEWS_DIR)/timer_slice.lef $(VIEWS_DIR)/timer_slice.v $(VIEWS_DIR)/timer_slice_pg.v: $(VIEWS_DIR)/timer_slice_tt.lib ;

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/reports
	rm -rf $(VIEWS_DIR)
	rm -f $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.png $(FLOW_BUILD)/synth.v \
		$(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds \
		$(FLOW_BUILD)/synth_stat.txt $(FLOW_BUILD)/scan_chains.txt
