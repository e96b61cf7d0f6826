ORFS_UTIL        ?= /opt/orfs/flow/util
TOP_THREADS      ?= 12
SLICE_CLOCK      ?= $(SLICE)/reports/9_final_clock.txt
TOP_BACKEND      := flow/corners_top.tcl flow/qpe_top.tcl constraints/qpe_top.func.sdc $(SLICE)/views/.done
TOP_TOOLS        := $(TOOLS) backend threads $(TOP_THREADS) $(shell klayout -v)
TOP_RUN          := DESIGN=qpe_top OUT_DIR=$(TOP) SLICE_CLOCK=$(SLICE_CLOCK) $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit

.PHONY: top-cts top-grt top-route top-eco top-fix top-final top-image

# CLOCK TREE
# The trunk is balanced against the slice's own insertion, so the figure file that the
# slice flow writes with its views is an input here.
$(TOP)/6_cts.key: FORCE $(TOP)/5_place.odb
	@$(STAMP) $@ $(TOP)/5_place.odb $(SLICE_CLOCK) flow/cts_top.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/6_cts.odb: $(TOP)/6_cts.key $(TOP)/5_place.odb
	INPUT_DB=$(TOP)/5_place.odb $(TOP_RUN) -log $(TOP)/6_cts.log flow/cts_top.tcl
	mv $@.tmp $@

# GLOBAL ROUTE
$(TOP)/7_grt.key: FORCE $(TOP)/6_cts.odb
	@$(STAMP) $@ $(TOP)/6_cts.odb flow/grt_top.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/7_grt.odb: $(TOP)/7_grt.key $(TOP)/6_cts.odb
	INPUT_DB=$(TOP)/6_cts.odb $(TOP_RUN) -log $(TOP)/7_grt.log flow/grt_top.tcl
	mv $@.tmp $@

# DETAILED ROUTE AND ANTENNAS
$(TOP)/8_route.key: FORCE $(TOP)/7_grt.odb
	@$(STAMP) $@ $(TOP)/7_grt.odb flow/route_top.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/8_route.odb: $(TOP)/8_route.key $(TOP)/7_grt.odb
	INPUT_DB=$(TOP)/7_grt.odb $(TOP_RUN) -log $(TOP)/8_route.log flow/route_top.tcl
	mv $@.tmp $@

# ECO
# The routed top is extracted in a session of its own, with the vias' resistance, and
# repaired on those wires. The nets of new and resized cells are routed again.
$(TOP)/8_eco.key: FORCE $(TOP)/8_route.odb
	@$(STAMP) $@ $(TOP)/8_route.odb flow/eco_top.tcl flow/eco_route.tcl flow/balance_top.tcl flow/extract.tcl flow/corners.tcl \
	  $(PLATFORM)/rcx_patterns.rules $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/8_eco.odb: $(TOP)/8_eco.key $(TOP)/8_route.odb
	INPUT_DB=$(TOP)/8_route.odb SPEF_OUT=$(TOP)/8_route_rc.spef $(TOP_RUN) -log $(TOP)/8_extract.log flow/extract.tcl
	INPUT_DB=$(TOP)/8_route.odb SPEF=$(TOP)/8_route_rc.spef $(TOP_RUN) -log $(TOP)/8_eco.log flow/eco_top.tcl
	mv $@.tmp $@

# FIX
# The last misses of the sign-off run on the ECO's layout: setup by LVT swaps, far clock
# pins over the slew limit at TT (read in a TT session of its own), data nets at the slew
# limit and hold endpoints. Every signal net is routed again, as in the ECO.
$(TOP)/8_fix.key: FORCE $(TOP)/8_eco.odb
	@$(STAMP) $@ $(TOP)/8_eco.odb $(TOP)/8_eco.spef flow/fix_top.tcl flow/eco_route.tcl flow/fix_clock_slew.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/8_fix.odb: $(TOP)/8_fix.key $(TOP)/8_eco.odb
	INPUT_DB=$(TOP)/8_eco.odb SPEF=$(TOP)/8_eco.spef $(TOP_RUN) -log $(TOP)/8_fix_clock.log flow/fix_clock_slew.tcl
	INPUT_DB=$(TOP)/8_eco.odb SPEF=$(TOP)/8_eco.spef $(TOP_RUN) -log $(TOP)/8_fix.log flow/fix_top.tcl
	mv $@.tmp $@

# The second pass of the same script takes what the first pass's route moved over the
# bars, with wider hold margins (flow/fix_top.tcl).
$(TOP)/8_fix2.key: FORCE $(TOP)/8_fix.odb
	@$(STAMP) $@ $(TOP)/8_fix.odb $(TOP)/8_fix.spef flow/fix_top.tcl flow/eco_route.tcl flow/fix_clock_slew.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/8_fix2.odb: $(TOP)/8_fix2.key $(TOP)/8_fix.odb
	STAGE=8_fix2 INPUT_DB=$(TOP)/8_fix.odb SPEF=$(TOP)/8_fix.spef $(TOP_RUN) -log $(TOP)/8_fix2_clock.log flow/fix_clock_slew.tcl
	STAGE=8_fix2 INPUT_DB=$(TOP)/8_fix.odb SPEF=$(TOP)/8_fix.spef $(TOP_RUN) -log $(TOP)/8_fix2.log flow/fix_top.tcl
	mv $@.tmp $@

# THIRD FIX PASS
# What flat timing sees and the views hide: hold through slice outputs, read here from
# the views' min twins, and setup from the early registers into the slices behind hold
# buffers that the top no longer needs (flow/fix3_top.tcl). Only the changed nets are
# routed again.
$(TOP)/8_fix3.key: FORCE $(TOP)/8_fix2.odb
	@$(STAMP) $@ $(TOP)/8_fix2.odb $(TOP)/8_fix2.spef flow/fix3_top.tcl flow/eco_route.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/8_fix3.odb: $(TOP)/8_fix3.key $(TOP)/8_fix2.odb
	SLICE_MIN_VIEWS=$(SLICE_VIEWS) INPUT_DB=$(TOP)/8_fix2.odb SPEF=$(TOP)/8_fix2.spef $(TOP_RUN) -log $(TOP)/8_fix3.log flow/fix3_top.tcl
	mv $@.tmp $@

# LVT SWAPS
# The slice's second fix pass on the top: drivers of nets over 290 ps at SS, and cells on
# paths into the slices that the setup twins of the views put under 10 ps, move to their
# LVT twin, with no wire changed (flow/fix2.tcl).
$(TOP)/8_fix4.key: FORCE $(TOP)/8_fix3.odb
	@$(STAMP) $@ $(TOP)/8_fix3.odb $(TOP)/8_fix3.spef flow/fix2.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/8_fix4.odb: $(TOP)/8_fix4.key $(TOP)/8_fix3.odb
	STAGE=8_fix4 SLICE_MIN_VIEWS=$(SLICE_VIEWS) SLICE_SETUP_VIEWS=$(SLICE_VIEWS) INPUT_DB=$(TOP)/8_fix3.odb SPEF=$(TOP)/8_fix3.spef $(TOP_RUN) -log $(TOP)/8_fix4.log flow/fix2.tcl
	mv $@.tmp $@

# INPUT SLEW SWAPS
# A net still over the slew bar whose driver is LVT already: the drivers of that driver's
# inputs move to LVT, with no wire changed (flow/fix5_top.tcl).
$(TOP)/8_fix5.key: FORCE $(TOP)/8_fix4.odb
	@$(STAMP) $@ $(TOP)/8_fix4.odb $(TOP)/8_fix3.spef flow/fix5_top.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/8_fix5.odb: $(TOP)/8_fix5.key $(TOP)/8_fix4.odb
	SLICE_MIN_VIEWS=$(SLICE_VIEWS) SLICE_SETUP_VIEWS=$(SLICE_VIEWS) INPUT_DB=$(TOP)/8_fix4.odb SPEF=$(TOP)/8_fix3.spef $(TOP_RUN) -log $(TOP)/8_fix5.log flow/fix5_top.tcl
	mv $@.tmp $@

# FILL AND GDS
# The slice's own GDS is merged as a cell. The kit ships no layout for the SRAMs, so the
# merge is told to leave them empty, the slice's fakeram_256x64 among them.
$(TOP)/9_final.key: FORCE $(TOP)/8_fix5.odb
	@$(STAMP) $@ $(TOP)/8_fix5.odb flow/final_top.tcl $(TOP_BACKEND) --text "$(TOP_TOOLS)"

$(TOP)/9_final.odb: $(TOP)/9_final.key $(TOP)/8_fix5.odb
	INPUT_DB=$(TOP)/8_fix5.odb $(TOP_RUN) -log $(TOP)/9_final.log flow/final_top.tcl
	mv $@.tmp $@

$(TOP)/klayout.lyt: $(PLATFORM)/.done $(SLICE)/views/.done
	$(PYTHON) $(ORFS_UTIL)/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
	  $(PLATFORM)/lef/fakeram7_2048x39.lef $(SLICE)/views/qpe_slice.lef \
	  --reference-dir $(TOP)

$(TOP)/9_final.gds: $(TOP)/9_final.odb $(TOP)/klayout.lyt $(SLICE)/9_final.gds
	GDS_ALLOW_EMPTY='(fakeram_256x64|fakeregfile_128x64|fakeram7_2048x39)$$' klayout -zz -rd design_name=qpe_top \
	  -rd in_def=$(TOP)/9_final.def \
	  -rd "in_files=$(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(SLICE)/9_final.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$(TOP)/9_final.tmp.gds \
	  -r $(ORFS_UTIL)/def2stream.py > $(TOP)/9_final_gds.log 2>&1 || { tail -20 $(TOP)/9_final_gds.log; exit 1; }
	mv $(TOP)/9_final.tmp.gds $@

# PICTURE
$(TOP)/9_final.png: $(TOP)/9_final.odb flow/image.py
	klayout -zz -r flow/image.py -rd def_file=$(TOP)/9_final.def \
	  -rd "lef_files=$(IMAGE_LEFS) $(abspath $(SLICE)/views/qpe_slice.lef)" -rd png=$@

top-cts: $(TOP)/6_cts.odb
top-grt: $(TOP)/7_grt.odb
top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/8_eco.odb
top-fix: $(TOP)/8_fix5.odb
top-final: $(TOP)/9_final.gds
top-image: $(TOP)/9_final.png
	cp $< doc/images/qpe_top_route.png
