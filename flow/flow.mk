# Physical flow of the timer slice through placement

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Floorplan settings
# The outline holds this standard-cell area after scan swap (um2) at the target utilization. It is the
# planned figure until RTL freeze, when the measured one replaces it.
FLOORPLAN_CELL_AREA ?= 7700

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
	$(addprefix $(PROJECT_DIR)/flow/,common.tcl place.tcl)

# A stamp holds the hash of its stage's inputs and settings, and is rewritten only when that hash
# changes, so a stage is redone when the content of its inputs changes and not their dates.
define write_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

OPENROAD_STAGE = @mkdir -p $(FLOW_LOGS) && cd $(PROJECT_DIR) && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) \
	openroad -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl

.PHONY: synth floorplan global_place place flow-clean FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb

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
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_CELL_AREA))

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

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_BUILD)/reports
	rm -f $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.png $(FLOW_BUILD)/synth.v \
		$(FLOW_BUILD)/synth_stat.txt $(FLOW_BUILD)/scan_chains.txt
