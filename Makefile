DESIGN      ?= wcp
BUILD_DIR   ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
FLOW_DIR    ?= flow
SDC_DIR     ?= constraints
OPENROAD    ?= openroad -no_init -exit
YOSYS       ?= yosys
PYTHON      ?= python3
PYTHON_EXE  ?= python3

export BUILD_DIR DESIGN_JSON FLOW_DIR SDC_DIR
export TMPDIR = /tmp

RTL = $(wildcard rtl/*.sv) $(wildcard $(DESIGN_JSON))
FLOW_COMMON = $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/libraries.tcl
LAYOUT_COMMON = $(FLOW_COMMON) $(FLOW_DIR)/settings_layout.tcl

.PHONY: FORCE all synth floorplan pdn place_global place scan cts repair repair_shift route_global route eco final gds views signoff reports scan-sim reset-x floorplan-final ci-flow vectors model-test bench function early ci constraints floorplan-check picture layout-picture metal-picture clean-flow area-account excerpts

all: place

# stage targets
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place_global: $(BUILD_DIR)/place_global.odb
place: $(BUILD_DIR)/place.odb
scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
repair: $(BUILD_DIR)/repair.odb
repair_shift: $(BUILD_DIR)/repair_shift.odb
route_global: $(BUILD_DIR)/route_global.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/wcp_SS.lib

$(BUILD_DIR):
	mkdir -p $@

# each stage waits on a stamp of its own inputs' content
STAMP = scripts/stamp.sh

$(BUILD_DIR)/synth.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.tcl

$(BUILD_DIR)/floorplan.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON)

$(BUILD_DIR)/pdn.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON)

$(BUILD_DIR)/place_global.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/place_global.tcl $(SDC_DIR)/wcp_func.sdc $(FLOW_COMMON)

$(BUILD_DIR)/place.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/place.tcl $(FLOW_DIR)/report.tcl $(SDC_DIR)/wcp_func.sdc $(FLOW_COMMON)

$(BUILD_DIR)/scan.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/scan.tcl $(SDC_DIR)/wcp_func.sdc $(SDC_DIR)/wcp_func_scan.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/cts.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report.tcl $(SDC_DIR)/wcp_func.sdc $(SDC_DIR)/wcp_func_scan.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/repair.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/report.tcl $(SDC_DIR)/wcp_func.sdc $(SDC_DIR)/wcp_func_scan.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/repair_shift.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/repair_shift.tcl $(SDC_DIR)/wcp_shift.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/route_global.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/route_global.tcl $(FLOW_DIR)/report.tcl $(SDC_DIR)/wcp_func.sdc $(SDC_DIR)/wcp_func_scan.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/route.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/route_detail.tcl $(SDC_DIR)/wcp_func.sdc $(SDC_DIR)/wcp_func_scan.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/eco.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/report.tcl $(SDC_DIR)/wcp_shift.sdc $(SDC_DIR)/wcp_func.sdc $(SDC_DIR)/wcp_func_scan.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/final.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/report.tcl $(SDC_DIR)/wcp_func.sdc $(SDC_DIR)/wcp_func_scan.sdc $(LAYOUT_COMMON)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	@grep "^synth:" $(BUILD_DIR)/synth.log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; exit 1)
	@grep "^floorplan:" $(BUILD_DIR)/floorplan.log | grep -v "not scanned"

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 || (tail -20 $(BUILD_DIR)/pdn.log; exit 1)
	@grep "PSM-0040\|^pdn:" $(BUILD_DIR)/pdn.log

$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/place_global.stamp
	$(OPENROAD) $(FLOW_DIR)/place_global.tcl > $(BUILD_DIR)/place_global.log 2>&1 || (tail -20 $(BUILD_DIR)/place_global.log; exit 1)
	@grep "GPL-1014" $(BUILD_DIR)/place_global.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place_global.odb $(BUILD_DIR)/place.stamp
	$(OPENROAD) $(FLOW_DIR)/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; exit 1)
	@cat $(BUILD_DIR)/place_timing.rpt; grep "^place:" $(BUILD_DIR)/place.log

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/place.odb $(BUILD_DIR)/scan.stamp
	$(OPENROAD) $(FLOW_DIR)/scan.tcl > $(BUILD_DIR)/scan.log 2>&1 || (tail -20 $(BUILD_DIR)/scan.log; exit 1)
	@grep "^scan: [0-9]" $(BUILD_DIR)/scan.log; tail -1 $(BUILD_DIR)/scan_chains.rpt

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/scan.odb $(BUILD_DIR)/cts.stamp
	$(OPENROAD) $(FLOW_DIR)/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || (tail -20 $(BUILD_DIR)/cts.log; exit 1)
	@cat $(BUILD_DIR)/cts_timing.rpt; grep "^cts:" $(BUILD_DIR)/cts.log | grep -v "takes the leaf"

$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/repair.stamp
	$(OPENROAD) $(FLOW_DIR)/repair.tcl > $(BUILD_DIR)/repair.log 2>&1 || (tail -20 $(BUILD_DIR)/repair.log; exit 1)
	@cat $(BUILD_DIR)/repair_timing.rpt; grep "^repair:" $(BUILD_DIR)/repair.log

$(BUILD_DIR)/repair_shift.odb: $(BUILD_DIR)/repair.odb $(BUILD_DIR)/repair_shift.stamp
	$(OPENROAD) $(FLOW_DIR)/repair_shift.tcl > $(BUILD_DIR)/repair_shift.log 2>&1 || (tail -20 $(BUILD_DIR)/repair_shift.log; exit 1)
	@grep "^worst slack\|^tns" $(BUILD_DIR)/repair_shift.log

$(BUILD_DIR)/route_global.odb: $(BUILD_DIR)/repair_shift.odb $(BUILD_DIR)/route_global.stamp
	$(OPENROAD) $(FLOW_DIR)/route_global.tcl > $(BUILD_DIR)/route_global.log 2>&1 || (tail -20 $(BUILD_DIR)/route_global.log; exit 1)
	@cat $(BUILD_DIR)/route_global_timing.rpt; grep "GRT-0096\|^route_global:" $(BUILD_DIR)/route_global.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route_global.odb $(BUILD_DIR)/route.stamp
	$(OPENROAD) $(FLOW_DIR)/route_detail.tcl > $(BUILD_DIR)/route_detail.log 2>&1 || (tail -20 $(BUILD_DIR)/route_detail.log; exit 1)
	@grep "DRT-0199\|Number of violations" $(BUILD_DIR)/route_detail.log | tail -2

# the last hold misses mended on the routed block, with the router redrawing only the changed nets;
# the finish stage takes its database
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/eco.stamp
	$(OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(BUILD_DIR)/eco_extract.log 2>&1 || (tail -20 $(BUILD_DIR)/eco_extract.log; exit 1)
	$(OPENROAD) $(FLOW_DIR)/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || (tail -20 $(BUILD_DIR)/eco.log; exit 1)
	$(OPENROAD) $(FLOW_DIR)/eco_route.tcl > $(BUILD_DIR)/eco_route.log 2>&1 || (tail -20 $(BUILD_DIR)/eco_route.log; exit 1)
	@cat $(BUILD_DIR)/eco_timing.rpt; grep "^eco:" $(BUILD_DIR)/eco.log; grep "Number of violations" $(BUILD_DIR)/eco_route.log | tail -1

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/final.stamp
	$(OPENROAD) $(FLOW_DIR)/finish.tcl > $(BUILD_DIR)/final.log 2>&1 || (tail -20 $(BUILD_DIR)/final.log; exit 1)
	@cat $(BUILD_DIR)/final_timing.rpt; grep "^final:" $(BUILD_DIR)/final.log

# the layout tool reads the LEF views relative to the DEF's folder
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(BUILD_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD_DIR) > $(BUILD_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/gds.log; rm -f $@; exit 1)

$(BUILD_DIR)/views/wcp_SS.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	for corner in FF TT SS; do \
		CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl > $(BUILD_DIR)/views_$$corner.log 2>&1 || (tail -20 $(BUILD_DIR)/views_$$corner.log; exit 1); \
	done
	$(PYTHON) scripts/sort_liberty_arcs.py $(BUILD_DIR)/views/wcp_FF.lib $(BUILD_DIR)/views/wcp_TT.lib $(BUILD_DIR)/views/wcp_SS.lib
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.gds $(SDC_DIR)/wcp_shift.sdc $(BUILD_DIR)/views/

# checks
constraints: $(BUILD_DIR)/place_global.odb
	CHECK_DB=$(BUILD_DIR)/place_global.odb MODE=func $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl > $(BUILD_DIR)/check_func.log 2>&1 || (tail -5 $(BUILD_DIR)/check_func.log; exit 1)
	CHECK_DB=$(BUILD_DIR)/place_global.odb MODE=shift $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl > $(BUILD_DIR)/check_shift.log 2>&1 || (tail -5 $(BUILD_DIR)/check_shift.log; exit 1)
	@grep -h "^constraints:" $(BUILD_DIR)/check_func.log $(BUILD_DIR)/check_shift.log

floorplan-check: $(BUILD_DIR)/place_global.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/place_global.def --settings $(FLOW_DIR)/settings.tcl --stage global --pending signoff/pending

ci-flow: constraints floorplan-check

picture: $(BUILD_DIR)/place.odb
	$(PYTHON) $(FLOW_DIR)/picture.py $(BUILD_DIR)/place.def $(BUILD_DIR)/place.png

# the routed block by unit, as the README shows it
layout-picture: $(BUILD_DIR)/final.odb
	$(PYTHON) $(FLOW_DIR)/picture.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.png

# the routed block's metal from its GDS, M3 to M7
metal-picture: $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) $(FLOW_DIR)/layout_picture.py $(BUILD_DIR)/final.gds $(BUILD_DIR)/final_metal.png

clean-flow:
	rm -rf $(BUILD_DIR)

# verification
SIGNOFF_CORES ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES)

vectors:
	$(PYTHON) model/gen_vectors.py --taps 3

model-test:
	$(PYTHON) -m pytest -q tests/model

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD_DIR)/place_global.odb
	$(SIGNOFF) --early $(BUILD_DIR)/place_global.odb --out build/signoff/early

# own checks of the routed block
reports: $(BUILD_DIR)/final.odb
	$(PYTHON) scripts/block_reports.py --db $(BUILD_DIR)/final.odb --spef $(BUILD_DIR)/final.spef --out $(BUILD_DIR) \
		--doc doc/reports.rst $(if $(RUN),--run $(RUN))

scan-sim: $(BUILD_DIR)/final.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.json --out build/sim/scan_shift --threads 3

reset-x:
	$(PYTHON) scripts/reset_x.py --out build/sim/reset_x
	$(PYTHON) scripts/reset_x.py --self-test --out build/sim/reset_x_self_test

# short excerpts of the final setup, hold and clock reports for runs/, after make reports
excerpts:
	@test -n "$(RUN)" || (echo "excerpts: RUN must name the run that built $(BUILD_DIR)"; exit 1)
	$(PYTHON) scripts/run_excerpts.py --build $(BUILD_DIR) --run $(RUN) $(if $(COMMIT),--commit $(COMMIT)) --out runs/excerpts_$(RUN).rst

floorplan-final: $(BUILD_DIR)/final.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/final.def --settings $(FLOW_DIR)/settings.tcl --stage final --chains $(BUILD_DIR)/scan_chains.json

# the whole level from a clean checkout to GDS, the sign-off command and the own checks; every step runs, and any failure fails the target
signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/wcp_SS.lib
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/wcp || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory floorplan-final || status=1; \
	exit $$status

# the test command of the README
ci: model-test function ci-flow early

FORCE:

# generated sections of the specification and the integration notes, after make reports on the final database
area-account:
	@test -n "$(RUN)" || (echo "area-account: RUN must name the run that built $(BUILD_DIR)"; exit 1)
	$(PYTHON) scripts/area_account.py --netlist $(BUILD_DIR)/final.v --run $(RUN) --expect $(BUILD_DIR)/reports.json \
		--out $(BUILD_DIR)/area_account.rst --insert doc/specification.rst $(if $(COMMIT),--commit $(COMMIT)) \
		--clock-report $(BUILD_DIR)/reports.json --chains $(BUILD_DIR)/scan_chains.json --integration doc/integration.rst
