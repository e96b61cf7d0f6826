BUILD       ?= build
THREADS     ?= 8
PYTHON      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
YOSYS       ?= yosys
OPENROAD    ?= openroad
KIT         ?= /opt/orfs/flow/platforms/asap7

PLATFORM    := $(BUILD)/platform
LIBS        := $(BUILD)/libs
SLICE       := $(BUILD)/qpe_slice
TOP         := $(BUILD)/qpe_top
STAMP       := $(PYTHON) scripts/stamp.py

SLICE_RTL   ?= $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL     ?= $(sort $(wildcard rtl/top/*.sv))
LIB_RTL     := $(sort $(wildcard rtl/lib/*.sv))

TOOLS       := $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null | tail -1) threads $(THREADS)
LOAD        := flow/load.tcl

export FLOW_DIR    := flow
export PLATFORM_DIR := $(PLATFORM)
export LIB_DIR     := $(LIBS)
export THREADS
export SLICE_VIEWS := $(SLICE)/views

.DELETE_ON_ERROR:
PHONY_CI := ci ci-checks ci-signoff ci-tests
.PHONY: $(PHONY_CI) all model platform slice slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-views \
        top top-synth top-floorplan top-pdn top-gpl top-place ci ci-flow images doc-images clean-flow FORCE

all: slice top

model:
	$(MAKE) -C model model

# PLATFORM
# The kit is copied without its SLVT views, and the Liberty files are unpacked beside it.
$(BUILD)/platform.key: FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ $(shell find $(KIT) -type f | sort) scripts/copy_platform.py

$(PLATFORM)/.done: $(BUILD)/platform.key
	$(PYTHON) scripts/copy_platform.py $(KIT) $(PLATFORM)
	rm -rf $(LIBS) && mkdir -p $(LIBS)
	for lib in $(PLATFORM)/lib/NLDM/*.lib.gz; do gunzip -c $$lib > $(LIBS)/$$(basename $$lib .gz); done
	cp $(PLATFORM)/lib/NLDM/*.lib $(LIBS)/
	cp $(BUILD)/platform.key $@

platform: $(PLATFORM)/.done

# SLICE
$(SLICE)/1_synth.key: FORCE $(PLATFORM)/.done
	@mkdir -p $(SLICE)/reports
	@$(STAMP) $@ $(PLATFORM)/.done flow/synth.tcl flow/qpe_slice.tcl $(SLICE_RTL) $(LIB_RTL) --text "$(TOOLS)"

$(SLICE)/1_synth.v: $(SLICE)/1_synth.key
	@test -n "$(SLICE_RTL)" || { echo "no slice RTL in rtl/slice"; exit 1; }
	DESIGN=qpe_slice OUT_DIR=$(SLICE) BLACK_BOXES="" RTL_FILES="$(LIB_RTL) $(SLICE_RTL)" \
	  $(YOSYS) -q -l $(SLICE)/1_synth.log -c flow/synth.tcl
	mv $@.tmp $@

$(SLICE)/2_floorplan.key: FORCE $(SLICE)/1_synth.v
	@$(STAMP) $@ $(SLICE)/1_synth.v flow/floorplan_slice.tcl flow/qpe_slice.tcl $(LOAD) flow/scan.tcl flow/pins.tcl \
	  --text "$(TOOLS)"

$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.key $(SLICE)/1_synth.v
	DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(SLICE)/2_floorplan.log flow/floorplan_slice.tcl
	mv $@.tmp $@

$(SLICE)/3_pdn.key: FORCE $(SLICE)/2_floorplan.odb
	@$(STAMP) $@ $(SLICE)/2_floorplan.odb flow/pdn_slice.tcl flow/qpe_slice.tcl $(LOAD) --text "$(TOOLS)"

$(SLICE)/3_pdn.odb: $(SLICE)/3_pdn.key $(SLICE)/2_floorplan.odb
	INPUT_DB=$(SLICE)/2_floorplan.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(SLICE)/3_pdn.log flow/pdn_slice.tcl
	mv $@.tmp $@

$(SLICE)/4_gpl.key: FORCE $(SLICE)/3_pdn.odb
	@$(STAMP) $@ $(SLICE)/3_pdn.odb flow/gpl.tcl flow/qpe_slice.tcl $(LOAD) flow/scan.tcl flow/pins.tcl \
	  constraints/qpe_slice.func.sdc --text "$(TOOLS)"

$(SLICE)/4_gpl.odb: $(SLICE)/4_gpl.key $(SLICE)/3_pdn.odb
	INPUT_DB=$(SLICE)/3_pdn.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(SLICE)/4_gpl.log flow/gpl.tcl
	mv $@.tmp $@

$(SLICE)/5_place.key: FORCE $(SLICE)/4_gpl.odb
	@$(STAMP) $@ $(SLICE)/4_gpl.odb flow/place.tcl flow/qpe_slice.tcl $(LOAD) \
	  constraints/qpe_slice.func.sdc --text "$(TOOLS)"

$(SLICE)/5_place.odb: $(SLICE)/5_place.key $(SLICE)/4_gpl.odb
	INPUT_DB=$(SLICE)/4_gpl.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(SLICE)/5_place.log flow/place.tcl
	mv $@.tmp $@

# The top reads the slice's hand-off abstract and timing views, written from the routed
# slice one session a corner.
$(SLICE_VIEWS)/.done: $(SLICE)/handoff/.done
	rm -rf $(SLICE_VIEWS) && mkdir -p $(SLICE_VIEWS)
	cp $(SLICE)/handoff/qpe_slice.lef $(SLICE)/handoff/qpe_slice_SS.lib $(SLICE)/handoff/qpe_slice_TT.lib \
	  $(SLICE)/handoff/qpe_slice_FF.lib $(SLICE)/handoff/qpe_slice_SS.min.lib $(SLICE)/handoff/qpe_slice_FF.min.lib \
	  $(SLICE)/handoff/qpe_slice_SS.setup.lib $(SLICE)/handoff/qpe_slice_FF.setup.lib $(SLICE_VIEWS)/
	sha256sum $(SLICE_VIEWS)/*.lib $(SLICE_VIEWS)/*.lef > $@

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-gpl: $(SLICE)/4_gpl.odb
slice-place: $(SLICE)/5_place.odb
slice-views: $(SLICE_VIEWS)/.done
slice: slice-place slice-views

# TOP
$(TOP)/1_synth.key: FORCE $(PLATFORM)/.done
	@mkdir -p $(TOP)/reports
	@$(STAMP) $@ $(PLATFORM)/.done flow/synth.tcl flow/qpe_top.tcl $(TOP_RTL) $(SLICE_RTL) $(LIB_RTL) --text "$(TOOLS)"

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	@test -n "$(TOP_RTL)" || { echo "no top RTL in rtl/top"; exit 1; }
	DESIGN=qpe_top OUT_DIR=$(TOP) BLACK_BOXES="qpe_slice" RTL_FILES="$(LIB_RTL) $(SLICE_RTL) $(TOP_RTL)" \
	  $(YOSYS) -q -l $(TOP)/1_synth.log -c flow/synth.tcl
	mv $@.tmp $@

$(TOP)/2_floorplan.key: FORCE $(TOP)/1_synth.v $(SLICE_VIEWS)/.done
	@$(STAMP) $@ $(TOP)/1_synth.v $(SLICE_VIEWS)/qpe_slice.lef flow/floorplan_top.tcl flow/qpe_top.tcl $(LOAD) flow/scan.tcl flow/pins.tcl \
	  --text "$(TOOLS)"

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key $(TOP)/1_synth.v $(SLICE_VIEWS)/.done
	DESIGN=qpe_top OUT_DIR=$(TOP) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(TOP)/2_floorplan.log flow/floorplan_top.tcl
	mv $@.tmp $@

$(TOP)/3_pdn.key: FORCE $(TOP)/2_floorplan.odb
	@$(STAMP) $@ $(TOP)/2_floorplan.odb flow/pdn_top.tcl flow/qpe_top.tcl $(LOAD) --text "$(TOOLS)"

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.key $(TOP)/2_floorplan.odb
	INPUT_DB=$(TOP)/2_floorplan.odb DESIGN=qpe_top OUT_DIR=$(TOP) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(TOP)/3_pdn.log flow/pdn_top.tcl
	mv $@.tmp $@

$(TOP)/4_gpl.key: FORCE $(TOP)/3_pdn.odb
	@$(STAMP) $@ $(TOP)/3_pdn.odb $(SLICE_VIEWS)/.done flow/gpl.tcl flow/qpe_top.tcl $(LOAD) flow/scan.tcl flow/pins.tcl \
	  constraints/qpe_top.func.sdc --text "$(TOOLS)"

$(TOP)/4_gpl.odb: $(TOP)/4_gpl.key $(TOP)/3_pdn.odb
	INPUT_DB=$(TOP)/3_pdn.odb DESIGN=qpe_top OUT_DIR=$(TOP) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(TOP)/4_gpl.log flow/gpl.tcl
	mv $@.tmp $@

$(TOP)/5_place.key: FORCE $(TOP)/4_gpl.odb
	@$(STAMP) $@ $(TOP)/4_gpl.odb $(SLICE_VIEWS)/.done flow/place.tcl flow/qpe_top.tcl $(LOAD) \
	  constraints/qpe_top.func.sdc --text "$(TOOLS)"

$(TOP)/5_place.odb: $(TOP)/5_place.key $(TOP)/4_gpl.odb
	INPUT_DB=$(TOP)/4_gpl.odb DESIGN=qpe_top OUT_DIR=$(TOP) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	  -log $(TOP)/5_place.log flow/place.tcl
	mv $@.tmp $@

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gpl: $(TOP)/4_gpl.odb
top-place: $(TOP)/5_place.odb
top: top-place

# CI
# The slice through global placement, then the gate on constraints, macros and supplies.
ci-flow: $(SLICE)/4_gpl.odb
	INPUT_DB=$(SLICE)/4_gpl.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) SDC=constraints/qpe_slice.func.sdc \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit -log $(SLICE)/ci_checks.log flow/ci_checks.tcl

# CI
# The slice through global placement with its checks, the testbench with coverage and
# mutants, the early sign-off of both levels and the reference model's tests.
SIGNOFF_CORES ?= 12

ci: ci-flow ci-checks ci-signoff ci-tests

ci-checks: $(SLICE)/4_gpl.odb $(TOP)/1_synth.v
	$(PYTHON) scripts/check_slvt.py $(SLICE)/1_synth.v $(SLICE)/4_gpl.odb $(TOP)/1_synth.v \
	  --platform $(PLATFORM) $(LIBS) --logs $(SLICE) $(TOP) flow Makefile
	$(PYTHON) scripts/check_floorplan.py $(SLICE)/4_gpl.odb --level slice --settings flow/qpe_slice.tcl \
	  --halo 1.08 0.54 --tolerance 2 --utilization-stage gpl
	$(PYTHON) scripts/vt_mix.py $(SLICE)/4_gpl.odb --out $(BUILD)/checks/vt_mix_gpl.txt
	$(PYTHON) scripts/xcheck --out $(BUILD)/checks/xcheck

ci-signoff: $(SLICE)/4_gpl.odb $(TOP)/1_synth.v
	signoff run signoff/qpe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci-top
	signoff run signoff/qpe_slice.toml --only lock,design --out $(BUILD)/signoff-ci-slice
	signoff run signoff/qpe_slice.toml --early $(SLICE)/4_gpl.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci-slice-early
	signoff run signoff/qpe_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci-top-early

ci-tests:
	python3 -m pytest -q tests


# Pictures of the placed levels, drawn by KLayout from a DEF of the database. KLayout
# reads relative LEF paths from the DEF's folder, so they are made absolute.
IMAGE_LEFS = $(abspath $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
             $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_2048x39.lef)

$(SLICE)/5_place.png: $(SLICE)/5_place.odb flow/image.tcl flow/image.py
	INPUT_DB=$< OUT_DIR=$(SLICE) $(OPENROAD) -threads 1 -no_init -exit flow/image.tcl
	klayout -zz -r flow/image.py -rd def_file=$(SLICE)/5_place.def -rd "lef_files=$(IMAGE_LEFS)" -rd png=$@

$(TOP)/5_place.png: $(TOP)/5_place.odb flow/image.tcl flow/image.py
	INPUT_DB=$< OUT_DIR=$(TOP) $(OPENROAD) -threads 1 -no_init -exit flow/image.tcl
	klayout -zz -r flow/image.py -rd def_file=$(TOP)/5_place.def \
	  -rd "lef_files=$(IMAGE_LEFS) $(abspath $(SLICE_VIEWS)/qpe_slice.lef)" -rd png=$@

images: $(SLICE)/5_place.png $(TOP)/5_place.png

# Unit maps of the placed levels for the documents, the top with the slice drawn into
# every instance. These pictures are generated and committed beside their generator.
doc-images: $(SLICE)/5_place.odb $(TOP)/5_place.odb flow/placement_map.py
	$(OPENROAD) -python -exit flow/placement_map.py $(SLICE)/5_place.odb doc/images/qpe_slice_place.png 1400
	$(OPENROAD) -python -exit flow/placement_map.py $(TOP)/5_place.odb doc/images/qpe_top_place.png 900 $(SLICE)/5_place.odb

clean-flow:
	rm -rf $(SLICE) $(TOP)


# Back end of the slice after placement
-include flow/backend.mk

# Scan shift simulation
-include flow/scan.mk

# Back end of the top
-include flow/backend_top.mk

# Clock insertion on the final layout
-include flow/integration.mk

# Hand-off views, flat timing and the full sign-off run
-include flow/handoff.mk
