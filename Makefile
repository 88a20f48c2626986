SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# FLOW SETTINGS
VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/$(VARIANT)
KIT := build/kit
OPENROAD := openroad -threads 4 -no_init -exit
# The detailed router and the stages that route again run on twelve threads, the rest on four.
# Results repeat at a fixed thread count, so it is pinned here.
ROUTE_THREADS := 12
YOSYS := yosys
KLAYOUT := klayout -zz
PYTHON_EXE ?= python3

# Timing-driven global placement spends 10 to 30 minutes in the resizer at this size. The CI run
# only checks constraints, macros, supplies and scan after global placement, so it turns it off.
TIMING_DRIVEN ?= 1

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

export VARIANT FLOW_HOME RTL_FILES TIMING_DRIVEN
export KIT_DIR := $(KIT)
export BUILD_DIR := $(BUILD)

ifeq ($(filter $(VARIANT),base revb),)
$(error VARIANT must be base or revb)
endif

# A stage is redone when the hash of its inputs changes. The stamp file is rewritten only then,
# so its date moves with the content and not with the files' dates.
define stamp
	@mkdir -p $(dir $@)
	@{ echo $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn gplace place cts grt route eco eco-vt eco-skew eco-fix eco-setup final picture check ci-flow clean-flow FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
gplace: $(BUILD)/3_gplace.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
eco-vt: $(BUILD)/5_eco_vt.odb
eco-skew: $(BUILD)/5_eco_skew.odb
eco-fix: $(BUILD)/5_eco_fix.odb
eco-setup: $(BUILD)/5_eco_setup.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.png
picture: $(BUILD)/3_place.png

# KIT
# Yosys and ABC read plain Liberty, so the kit's compressed files are unpacked here.
KIT_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*))))

$(KIT)/stamp:
	@mkdir -p $(KIT)
	for lib in $(KIT_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(KIT)/$$name ;; *) cp $$lib $(KIT)/$$name ;; esac; \
	done
	touch $@

# SYNTHESIS
# The netlist is frozen across revisions, so revision B takes the base netlist.
build/base/stamps/synth.hash: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),synth)

build/base/1_synth.v: build/base/stamps/synth.hash $(KIT)/stamp
	@mkdir -p build/base/logs
	BUILD_DIR=build/base $(YOSYS) -c flow/synth.tcl 2>&1 | tee build/base/logs/1_synth.log | (grep -E '^(cells|ERROR)' || true)

ifeq ($(VARIANT),revb)
build/revb/1_synth.v: build/base/1_synth.v
	@mkdir -p build/revb
	cp $< $@
endif

# FLOORPLAN
$(BUILD)/stamps/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl flow/scan_swap.tcl flow/settings.tcl flow/libraries.tcl,$(VARIANT))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log | (grep -E '^(floorplan|scan|Error)' || true)

# POWER GRID
$(BUILD)/stamps/pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/pdn.tcl flow/check_supplies.tcl flow/settings.tcl,$(VARIANT))

$(BUILD)/2_pdn.odb: $(BUILD)/stamps/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_pdn.log | (grep -E 'TAP-|PSM-|Error' || true)

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/stamps/gplace.hash: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/gplace.tcl flow/scan_stitch.tcl flow/test_tree.tcl flow/groups.tcl flow/check_supplies.tcl flow/settings.tcl flow/libraries.tcl constraints/func.sdc,$(VARIANT) $(TIMING_DRIVEN))

$(BUILD)/3_gplace.odb: $(BUILD)/stamps/gplace.hash
	$(OPENROAD) flow/gplace.tcl 2>&1 | tee $(BUILD)/logs/3_gplace.log | (grep -E 'GPL-1014|^scan|Error' || true)

# PLACEMENT
$(BUILD)/stamps/place.hash: $(BUILD)/3_gplace.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/place.tcl flow/check_supplies.tcl flow/settings.tcl flow/libraries.tcl constraints/func.sdc,$(VARIANT))

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log | (grep -E '^(place|worst|tns)|Error' || true)

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.py
	$(KLAYOUT) -rd def_file=$(BUILD)/3_place.def -rd png_file=$@ -rd width=1600 -rd height=860 -r flow/picture.py

# CLOCK TREE
ROUTE_INPUTS := flow/settings.tcl flow/settings_route.tcl flow/corners.tcl flow/check_supplies.tcl constraints/func.sdc

$(BUILD)/stamps/cts.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/cts.tcl flow/groups.tcl flow/clock_balance.tcl flow/clock_recentre.tcl flow/scan_reorder.tcl $(ROUTE_INPUTS),$(VARIANT))

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log | (grep -E '^cts|Error' || true)

# GLOBAL ROUTE
$(BUILD)/stamps/grt.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/grt.tcl $(ROUTE_INPUTS),$(VARIANT))

# The stage fails on overflow after writing its database (flow/grt.tcl).
$(BUILD)/5_grt.odb: $(BUILD)/stamps/grt.hash
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/5_grt.log | (grep -E '^grt|Error' || true)

# DETAILED ROUTE
# The router runs on ROUTE_THREADS threads, the other stages on four.
$(BUILD)/stamps/route.hash: $(BUILD)/5_grt.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/route.tcl $(ROUTE_INPUTS),$(VARIANT))

$(BUILD)/5_route.odb: $(BUILD)/stamps/route.hash
	openroad -threads $(ROUTE_THREADS) -no_init -exit flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log | (grep -E '^route|Error' || true)

# ECO
# Repair on extracted parasitics, with only the changed nets routed again.
$(BUILD)/stamps/eco.hash: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco.tcl flow/eco_extract.tcl flow/eco_clock_estimate.tcl flow/spef_merge.py flow/clock_skew_eco.tcl flow/clock_slew_eco.tcl flow/long_wire_eco.tcl $(ROUTE_INPUTS),$(VARIANT))

$(BUILD)/5_eco.odb: $(BUILD)/stamps/eco.hash
	$(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/5_eco_extract.log | (grep -E '^eco|Error' || true)
	openroad -threads $(ROUTE_THREADS) -no_init -exit flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_eco.log | (grep -E '^eco|Error' || true)

# Setup misses left by the ECO round's route, closed by threshold swaps that keep every wire.
$(BUILD)/stamps/eco_vt.hash: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BUILD)/5_eco.spef flow/eco_vt.tcl $(ROUTE_INPUTS),$(VARIANT))

$(BUILD)/5_eco_vt.odb: $(BUILD)/stamps/eco_vt.hash
	$(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BUILD)/logs/5_eco_vt.log | (grep -E '^eco_vt|^swap|Error' || true)

# The clock skew and last-repairs stages keep the wires that their edits do not touch. When the
# detailed router stops there on a pin without an access point (DRT-1231), flow/access_retry.py
# lists the pin and runs the stage again, and the stage routes that cell's nets again too
# (flow/access_nets.tcl), up to six runs in all.
ACCESS_RETRY := python3 flow/access_retry.py --tries 6
ACCESS_INPUTS := flow/access_retry.py flow/access_nets.tcl

# Clock skew within each lane, on the extracted wires of the ECO round, with only the touched nets
# routed again (flow/eco_skew.tcl); its runs are recorded in runs/eco-skew.rst. With nothing to
# mend it copies its database and extraction, and the copy is touched.
$(BUILD)/stamps/eco_skew.hash: $(BUILD)/5_eco_vt.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BUILD)/5_eco.spef flow/eco_skew.tcl flow/eco_fix_reroute.txt flow/eco_clock_estimate.tcl flow/spef_merge.py $(ACCESS_INPUTS) $(ROUTE_INPUTS),$(VARIANT))

$(BUILD)/5_eco_skew.odb: $(BUILD)/stamps/eco_skew.hash
	ECO_SKEW_PASS=1 ECO_SKEW_IN=$(BUILD)/5_eco_vt.odb ECO_SKEW_IN_SPEF=$(BUILD)/5_eco.spef ECO_SKEW_OUT=$(BUILD)/5_eco_skew \
	  $(ACCESS_RETRY) --list $(BUILD)/eco_skew_access.txt --log $(BUILD)/logs/5_eco_skew.log --show '^eco_skew|Error' -- \
	  openroad -threads $(ROUTE_THREADS) -no_init -exit flow/eco_skew.tcl
	touch $@

# Last repairs on the extracted wires of the ECO round (hold, slew, clock-pin slew, listed nets),
# with only the touched nets routed again, on the clock skew stage's database and extraction. With
# nothing to mend it copies its input, and the copy keeps its input's date, so it is touched. Its
# database is the input of the final stage.
$(BUILD)/stamps/eco_fix.hash: $(BUILD)/5_eco_skew.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BUILD)/5_eco_vt.odb $(BUILD)/5_eco_skew.spef flow/eco_fix.tcl flow/eco_fix_reroute.txt $(ACCESS_INPUTS) $(ROUTE_INPUTS),$(VARIANT))

$(BUILD)/5_eco_fix.odb: $(BUILD)/stamps/eco_fix.hash
	$(ACCESS_RETRY) --list $(BUILD)/eco_fix_access.txt --log $(BUILD)/logs/5_eco_fix.log --show '^eco_fix|Error' -- \
	  openroad -threads $(ROUTE_THREADS) -no_init -exit flow/eco_fix.tcl
	touch $@

# Last setup misses, timed as sign-off times them (one corner per session, the extraction read
# before the constraints), closed by threshold swaps that keep every wire (flow/eco_setup.tcl). Its
# database is the input of the final stage.
$(BUILD)/stamps/eco_setup.hash: $(BUILD)/5_eco_fix.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BUILD)/5_eco_fix.spef flow/eco_setup.tcl $(ROUTE_INPUTS),$(VARIANT))

$(BUILD)/5_eco_setup.odb: $(BUILD)/stamps/eco_setup.hash
	ECO_SETUP_STEP=setup $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(BUILD)/logs/5_eco_setup.log | (grep -E '^eco_setup|Error' || true)
	ECO_SETUP_STEP=hold ECO_SETUP_CORNER=FF $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee -a $(BUILD)/logs/5_eco_setup.log | (grep -E '^eco_setup|Error' || true)
	ECO_SETUP_STEP=hold ECO_SETUP_CORNER=TT $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee -a $(BUILD)/logs/5_eco_setup.log | (grep -E '^eco_setup|Error' || true)
	ECO_SETUP_STEP=report $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee -a $(BUILD)/logs/5_eco_setup.log | (grep -E '^eco_setup|Error' || true)
	touch $@

# FILL, FINAL DATABASE AND GDS
# ECO=0 takes the routed database as it stands, to judge a route without the ECO round.
ECO ?= 1
FINAL_INPUT := $(if $(filter 0,$(ECO)),$(BUILD)/5_route.odb,$(BUILD)/5_eco_setup.odb)

$(BUILD)/stamps/final.hash: $(FINAL_INPUT) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/final.tcl $(ROUTE_INPUTS),$(VARIANT) $(ECO))

$(BUILD)/6_final.odb: $(BUILD)/stamps/final.hash
	FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log | (grep -E '^final|Error' || true)

# The layer technology names its LEFs relative to the DEF's folder, or the GDS loses its vias.
ASAP7 := $(FLOW_HOME)/platforms/asap7
$(BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt Makefile
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(ASAP7)/lef/fakeram_256x64.lef \
	  $(ASAP7)/lef/fakeram_256x128.lef --reference-dir $(BUILD) --map-files

# The SRAMs have no layout, so their cells stay empty in the GDS.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -rd design_name=fmm_engine -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/picture.py
	$(KLAYOUT) -rd def_file=$(BUILD)/6_final.def -rd png_file=$@ -rd width=1600 -rd height=860 -r flow/picture.py

# CHECKS
# Each mode's constraints are read on the placed design, and the floorplan and scan rules are
# checked on it.
check: $(BUILD)/3_gplace.odb
	MODE=func $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(BUILD)/logs/check_func.log | (grep -E '^constraints|Error' || true)
	MODE=shift $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(BUILD)/logs/check_shift.log | (grep -E '^constraints|Error' || true)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | (grep -E '^(floorplan|FAIL|PASS)|Error' || true)

ci-flow:
	$(MAKE) check TIMING_DRIVEN=0

clean-flow:
	rm -rf $(BUILD)

include flow/sim.mk
include flow/checks.mk
include flow/views.mk

# SIGN-OFF
# Every result from synthesis to GDS, then the sign-off command, the own scripts and the hand-off
# views. It takes hours, so it stays out of CI. Every step runs, and the target fails if any of
# them failed.
SIGNOFF_CONFIG := $(if $(filter revb,$(VARIANT)),signoff/fmm_engine_revb.toml,signoff/fmm_engine.toml)
# Cores for the sign-off command (its -j), so that both revisions' runs fit beside each other.
SIGNOFF_JOBS ?= $(shell nproc)

.PHONY: signoff
signoff:
	$(MAKE) final VARIANT=$(VARIANT)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/$(VARIANT) \
	  2>&1 | tee $(BUILD)/logs/signoff.log || status=1; \
	$(MAKE) own-checks VARIANT=$(VARIANT) || status=1; \
	$(MAKE) scan-sim VARIANT=$(VARIANT) || status=1; \
	$(MAKE) four-state VARIANT=$(VARIANT) || status=1; \
	$(MAKE) views VARIANT=$(VARIANT) || status=1; \
	exit $$status

# RELEASE
# The release bars count the bench alone for mutants and fail on any open item of the sign-off
# command. Its figures are compared with runs/signoff.csv, not written.
.PHONY: release
release:
	$(MAKE) final VARIANT=$(VARIANT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/$(VARIANT)-release \
	  2>&1 | tee $(BUILD)/logs/release.log

# CI
# The test command: model checks, the bench and mutants through signoff, the flow through
# global placement with its checks, and the early sign-off run on the placed database.
.PHONY: ci model-check cdc-test
ci:
	bash scripts/ci.sh

model-check:
	python3 model/gen_constants.py --check
	python3 tests/gen_cases.py --check
	python3 model/check_model.py

# The crossing testbench reads internal signals of the two crossings, so it is built on them
# alone. CDC_RTL can name other copies of them, for example those of an earlier commit.
# Verilator prints a line of its own after the finish, so the verdict is the last BENCH line.
CDC_RTL ?= rtl/fmm_config_cdc.sv rtl/fmm_status_cdc.sv
CDC_WORK ?= build/cdc

cdc-test:
	@mkdir -p $(CDC_WORK)
	verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ps/1ps --top-module fmm_cdc_tb \
	  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(CDC_WORK)/verilator -o fmm_cdc_sim tests/cdc/fmm_cdc_tb.sv tests/scan/icg_cells.v \
	  rtl/fmm_sync.sv rtl/fmm_clock_gate.sv $(CDC_RTL) > $(CDC_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(CDC_WORK)/build.log; exit 1; }
	$(CDC_WORK)/verilator/fmm_cdc_sim +verilator+quiet > $(CDC_WORK)/run.log 2>&1 || true
	@grep -E '^(BENCH|cdc: [0-9]+ sweep|cdc: resets|cdc: failures)' $(CDC_WORK)/run.log || true
	@grep '^BENCH' $(CDC_WORK)/run.log | tail -n 1 | grep -qx 'BENCH PASS'
