ORFS_UTIL        ?= /opt/orfs/flow/util
BACKEND_THREADS  ?= 8
BACKEND          := flow/corners.tcl flow/qpe_slice.tcl constraints/qpe_slice.func.sdc
BACKEND_TOOLS    := $(TOOLS) backend threads $(BACKEND_THREADS) $(shell klayout -v)

.PHONY: slice-cts slice-grt slice-route slice-eco slice-fix slice-final slice-image

# CLOCK TREE
$(SLICE)/6_cts.key: FORCE $(SLICE)/5_place.odb
	@$(STAMP) $@ $(SLICE)/5_place.odb flow/cts.tcl $(BACKEND) --text "$(BACKEND_TOOLS)"

$(SLICE)/6_cts.odb: $(SLICE)/6_cts.key $(SLICE)/5_place.odb
	INPUT_DB=$(SLICE)/5_place.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit \
	  -log $(SLICE)/6_cts.log flow/cts.tcl
	mv $@.tmp $@

# GLOBAL ROUTE
$(SLICE)/7_grt.key: FORCE $(SLICE)/6_cts.odb
	@$(STAMP) $@ $(SLICE)/6_cts.odb flow/grt.tcl $(BACKEND) --text "$(BACKEND_TOOLS)"

$(SLICE)/7_grt.odb: $(SLICE)/7_grt.key $(SLICE)/6_cts.odb
	INPUT_DB=$(SLICE)/6_cts.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit \
	  -log $(SLICE)/7_grt.log flow/grt.tcl
	mv $@.tmp $@

# DETAILED ROUTE
$(SLICE)/8_route.key: FORCE $(SLICE)/7_grt.odb
	@$(STAMP) $@ $(SLICE)/7_grt.odb flow/route.tcl $(BACKEND) --text "$(BACKEND_TOOLS)"

$(SLICE)/8_route.odb: $(SLICE)/8_route.key $(SLICE)/7_grt.odb
	INPUT_DB=$(SLICE)/7_grt.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit \
	  -log $(SLICE)/8_route.log flow/route.tcl
	mv $@.tmp $@

# ECO
# Setup and hold are repaired once more on extracted wires, and only the touched nets
# are routed again.
$(SLICE)/8_eco.key: FORCE $(SLICE)/8_route.odb
	@$(STAMP) $@ $(SLICE)/8_route.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl $(BACKEND) --text "$(BACKEND_TOOLS)"

$(SLICE)/8_eco.odb: $(SLICE)/8_eco.key $(SLICE)/8_route.odb
	INPUT_DB=$(SLICE)/8_route.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) SPEF_OUT=$(SLICE)/8_route_rc.spef \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit -log $(SLICE)/8_extract.log flow/extract.tcl
	INPUT_DB=$(SLICE)/8_route.odb SPEF=$(SLICE)/8_route_rc.spef DESIGN=qpe_slice OUT_DIR=$(SLICE) \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit -log $(SLICE)/8_eco.log flow/eco.tcl
	mv $@.tmp $@

# FIX
# The last misses on the ECO's extracted layout: LVT swaps on setup, slew buffers and hold
# cells. Every signal net is routed again, as in the ECO.
$(SLICE)/8_fix.key: FORCE $(SLICE)/8_eco.odb
	@$(STAMP) $@ $(SLICE)/8_eco.odb $(SLICE)/8_eco.spef flow/fix.tcl flow/eco_route.tcl $(BACKEND) --text "$(BACKEND_TOOLS)"

$(SLICE)/8_fix.odb: $(SLICE)/8_fix.key $(SLICE)/8_eco.odb
	INPUT_DB=$(SLICE)/8_eco.odb SPEF=$(SLICE)/8_eco.spef DESIGN=qpe_slice OUT_DIR=$(SLICE) \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit -log $(SLICE)/8_fix.log flow/fix.tcl
	mv $@.tmp $@

# SECOND FIX PASS
# The first pass's route moves nets that it did not touch. The drivers of nets that read
# over 290 ps at SS on its extracted layout move to their LVT twins; no wire changes.
$(SLICE)/8_fix2.key: FORCE $(SLICE)/8_fix.odb
	@$(STAMP) $@ $(SLICE)/8_fix.odb $(SLICE)/8_fix.spef flow/fix2.tcl $(BACKEND) --text "$(BACKEND_TOOLS)"

$(SLICE)/8_fix2.odb: $(SLICE)/8_fix2.key $(SLICE)/8_fix.odb
	INPUT_DB=$(SLICE)/8_fix.odb SPEF=$(SLICE)/8_fix.spef DESIGN=qpe_slice OUT_DIR=$(SLICE) \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit -log $(SLICE)/8_fix2.log flow/fix2.tcl
	mv $@.tmp $@

# FILL AND GDS
# KLayout reads the LEF paths of its technology file relative to the DEF's folder, so the
# file is generated beside the DEF. The kit ships no layout for fakeram_256x64, and the
# merge is told to leave that cell empty.
$(SLICE)/9_final.key: FORCE $(SLICE)/8_fix2.odb
	@$(STAMP) $@ $(SLICE)/8_fix2.odb flow/final.tcl $(BACKEND) --text "$(BACKEND_TOOLS)"

$(SLICE)/9_final.odb: $(SLICE)/9_final.key $(SLICE)/8_fix2.odb
	INPUT_DB=$(SLICE)/8_fix2.odb DESIGN=qpe_slice OUT_DIR=$(SLICE) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -exit \
	  -log $(SLICE)/9_final.log flow/final.tcl
	mv $@.tmp $@

$(SLICE)/klayout.lyt: $(PLATFORM)/.done
	$(PYTHON) $(ORFS_UTIL)/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	  --reference-dir $(SLICE)

$(SLICE)/9_final.gds: $(SLICE)/9_final.odb $(SLICE)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=qpe_slice -rd in_def=$(SLICE)/9_final.def \
	  -rd "in_files=$(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(SLICE)/klayout.lyt -rd out_file=$(SLICE)/9_final.tmp.gds \
	  -r $(ORFS_UTIL)/def2stream.py > $(SLICE)/9_final_gds.log 2>&1 || { tail -20 $(SLICE)/9_final_gds.log; exit 1; }
	mv $(SLICE)/9_final.tmp.gds $@

# PICTURE
$(SLICE)/9_final.png: $(SLICE)/9_final.odb flow/image.py
	klayout -zz -r flow/image.py -rd def_file=$(SLICE)/9_final.def -rd "lef_files=$(IMAGE_LEFS)" -rd png=$@

slice-image: $(SLICE)/9_final.png
	cp $< doc/images/qpe_slice_route.png

slice-cts: $(SLICE)/6_cts.odb
slice-grt: $(SLICE)/7_grt.odb
slice-route: $(SLICE)/8_route.odb
slice-eco: $(SLICE)/8_eco.odb
slice-fix: $(SLICE)/8_fix2.odb
slice-final: $(SLICE)/9_final.gds

# Supply feed points of the top for the IR check, from its M9 straps. The output is kept in
# signoff/ and is rewritten only by this target.
bumps: $(TOP)/3_pdn.odb
	INPUT_DB=$(TOP)/3_pdn.odb OUT=signoff/qpe_top.bumps.toml $(OPENROAD) -threads 1 -no_init -exit scripts/bump_sources.tcl
