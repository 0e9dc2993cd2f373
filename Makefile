# Timer slice: RTL checks, layout flow and sign-off

SHELL := /bin/bash
THREADS ?= 4
RECORD ?= 0
SIGNOFF_CONFIG := signoff/timer_slice.toml
BUILD := build

.PHONY: all test ci bench mutants early macro-views macro-views-fails check-floorplan bank-latency table-stress \
	table-stress-fails cases model-test signoff clean views-commit timing-model-check timing-model-check-fails \
	abstract-check-fails pin-table

all: gds views

-include flow/flow.mk

# Directed cases from the reference model
cases:
	python3 model/cases.py

model-test:
	python3 -m pytest -q model

# Power views of the fake SRAMs, named in the sign-off configuration
MACRO_VIEWS := $(BUILD)/macros
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

macro-views:
	python3 scripts/macro_power_view.py --out $(MACRO_VIEWS)

macro-views-fails: macro-views
	mkdir -p $(MACRO_VIEWS)_bad
	sed -f tests/cases/macro_view_bad.sed $(MACRO_VIEWS)/fakeregfile_128x64.lib > $(MACRO_VIEWS)_bad/fakeregfile_128x64.lib
	! cmp -s $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)_bad/fakeregfile_128x64.lib
	! python3 scripts/macro_power_view.py --check $(KIT_LIBERTY)/fakeregfile_128x64.lib $(MACRO_VIEWS)_bad/fakeregfile_128x64.lib

# Bench on the RTL (and mutants once the bench passes)
bench: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: macro-views
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

bank-latency:
	python3 scripts/bank_latency.py

# Handle table alone, and a copy forced only after 8 cycles, whose scanner updates can wait 14
TABLE_STRESS_OUT ?= $(BUILD)/tb/table_stress

table-stress:
	python3 scripts/table_stress.py --out $(TABLE_STRESS_OUT)

table-stress-fails:
	mkdir -p $(TABLE_STRESS_OUT)_bad
	sed 's/localparam int FORCE_WAIT = 5;/localparam int FORCE_WAIT = 8;/' rtl/handle_table.sv > $(TABLE_STRESS_OUT)_bad/handle_table.sv
	grep -q 'FORCE_WAIT = 8;' $(TABLE_STRESS_OUT)_bad/handle_table.sv
	python3 scripts/table_stress.py --rtl $(TABLE_STRESS_OUT)_bad/handle_table.sv --expect-fail --out $(TABLE_STRESS_OUT)_bad

# Hand-off views
# The abstract and the timing models are committed under views/ and regenerated from the final
# database in one step. The check of the timing models runs at sign-off only, since it needs the
# routed block.
COMMITTED_VIEWS := timer_slice.lef $(foreach corner,ss tt ff,timer_slice_$(corner).lib timer_slice_$(corner)_early.lib)

views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

TIMING_MODEL_OUT ?= $(BUILD)/timing_model

timing-model-check: views
	python3 scripts/check_timing_model.py --build $(FLOW_BUILD) --out $(TIMING_MODEL_OUT)

# A copy of the SS model whose setup arc at arm_valid (rising) is 20 ps later, which the check must fail
timing-model-check-fails: views
	mkdir -p $(TIMING_MODEL_OUT)_bad
	awk '/pin\("arm_valid"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 } \
		setup && /values\("/ && !done { match($$0, /[-0-9.]+/); \
		$$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 20) substr($$0, RSTART + RLENGTH); done = 1 } \
		{ print }' $(VIEWS_DIR)/timer_slice_ss.lib > $(TIMING_MODEL_OUT)_bad/timer_slice_ss.lib
	! cmp -s $(VIEWS_DIR)/timer_slice_ss.lib $(TIMING_MODEL_OUT)_bad/timer_slice_ss.lib
	python3 scripts/check_timing_model.py --build $(FLOW_BUILD) --corners ss \
		--model $(TIMING_MODEL_OUT)_bad/timer_slice_ss.lib --out $(TIMING_MODEL_OUT)_bad --expect-fail arm_valid

# The abstract check on an abstract with planted faults, and the pin order on a DEF with a misplaced pin.
# Its M1 to M3 and M6 open exactly the keep-out, which the check must accept.
abstract-check-fails:
	mkdir -p $(BUILD)
	! python3 scripts/check_abstract.py --lef tests/cases/abstract_bad.lef --def tests/cases/floorplan_bad.def \
		--tech-lef $(TECH_LEF) > $(BUILD)/abstract_bad.txt
	grep -q 'supply pin VDD is on .*M8' $(BUILD)/abstract_bad.txt
	grep -q 'VSS .* covered by an M9 obstruction' $(BUILD)/abstract_bad.txt
	grep -q 'obstructions on M8 leave .* of the keep-out open' $(BUILD)/abstract_bad.txt
	grep -q 'obstructions on M4 close .* of the keep-out' $(BUILD)/abstract_bad.txt
	grep -q 'obstructions on M5 close .* of the keep-out' $(BUILD)/abstract_bad.txt
	grep -q 'obstructions on M5 leave .* outside the pin cut-outs and the keep-out' $(BUILD)/abstract_bad.txt
	grep -q 'obstructions on M7 leave .* outside the pin cut-outs and the keep-out' $(BUILD)/abstract_bad.txt
	! grep -q 'obstructions on M[1236] ' $(BUILD)/abstract_bad.txt
	grep -q 'pin arm_valid .* covered by an M4 obstruction' $(BUILD)/abstract_bad.txt
	grep -q 'pin scan_in\[0\] .* M5 obstruction within its clearance' $(BUILD)/abstract_bad.txt
	! python3 scripts/pin_table.py --def tests/cases/floorplan_bad.def --doc /dev/null

# Pin table of the integration notes from the final DEF
pin-table:
	python3 scripts/pin_table.py --def $(FLOW_BUILD)/final.def

# Constraints and taps on the placed database
early: place macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/flow/place.def --config flow/config.mk

# What CI runs on every landing
ci: test
test:
	bash scripts/ci_checks.sh

# The whole sign-off from a clean checkout: the block to GDS, then every check
signoff: gds views macro-views
	THREADS=$(THREADS) RECORD=$(RECORD) bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/views
