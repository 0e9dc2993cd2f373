# Timer slice: RTL checks, layout flow and sign-off

SHELL := /bin/bash
THREADS ?= 4
RECORD ?= 0
SIGNOFF_CONFIG := signoff/timer_slice.toml
BUILD := build

.PHONY: all test ci bench mutants early macro-views macro-views-fails check-floorplan bank-latency table-stress table-stress-fails cases \
	model-test signoff clean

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
signoff: gds macro-views
	THREADS=$(THREADS) RECORD=$(RECORD) bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/views
