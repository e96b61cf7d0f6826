HANDOFF_THREADS ?= $(THREADS)
FLAT_THREADS    ?= $(THREADS)
STA             ?= sta
TOP_FINAL       ?= $(TOP)/9_final

# Timing views can take setup at an input slew (ps) and hold at an ideal one, and can
# carry the sign-off's on-chip variation on their check arcs (VIEW_SLEW=120
# VIEW_DERATE=0.05). A trial top on such views stopped 112 ps short at global route on
# the slice reset, whose hold and setup window at the slice pin is narrower than the
# spread of its four branches between FF and SS. The views are therefore written plain,
# as sign-off's closure of the top was reached on them, and flat timing shows the gap.
VIEW_SLEW       := 0
VIEW_DERATE     := 0

# Beside each view go its min twin (scripts/min_view.py), with the earliest clock-to-output
# arcs, and its setup twin, whose checks carry the SDC's 5% derate, for the top's own
# repairs. Neither replaces the view.
SETUP_VIEW_DERATE := 0.05

# The sign-off runs stay in the command's own output folder, where the top's run looks for
# the slice's.
SIGNOFF_RUNS    := build/signoff
FLAT            := $(BUILD)/checks/flat_timing
CHECKS          := $(BUILD)/checks/signoff

.PHONY: slice-handoff top-handoff handoff flat-timing signoff

# HAND-OFF VIEWS
# One session a corner on the final database with its extracted SPEF. The SS session also
# writes the abstract and both netlists. The Vt-mix report is kept when a level misses its
# RVT share, since make signoff judges that share on its own.
define handoff
	rm -rf $(1)/handoff.tmp && mkdir -p $(1)/handoff.tmp
	for corner in SS TT FF; do \
	  INPUT_DB=$(3).odb SPEF=$(3).spef VIEWS_DIR=$(1)/handoff.tmp DESIGN=$(2) OUT_DIR=$(1) CORNER=$$corner INPUT_SLEW=$(VIEW_SLEW) \
	    $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -exit -log $(1)/handoff_$$corner.log flow/views.tcl || exit 1; \
	  $(PYTHON) scripts/view_margins.py $(1)/handoff.tmp/$(2)_$$corner.zero.lib $(1)/handoff.tmp/$(2)_$$corner.slew.lib \
	    $(1)/handoff.tmp/$(2)_$$corner.lib --derate $(VIEW_DERATE) || exit 1; \
	  $(PYTHON) scripts/min_view.py $(1)/handoff.tmp/$(2)_$$corner.lib $(1)/handoff.tmp/$(2)_$$corner.arrivals \
	    $(1)/handoff.tmp/$(2)_$$corner.min.lib || exit 1; \
	  $(PYTHON) scripts/view_margins.py $(1)/handoff.tmp/$(2)_$$corner.lib $(1)/handoff.tmp/$(2)_$$corner.lib \
	    $(1)/handoff.tmp/$(2)_$$corner.setup.lib --derate $(SETUP_VIEW_DERATE) || exit 1; \
	  rm $(1)/handoff.tmp/$(2)_$$corner.zero.lib $(1)/handoff.tmp/$(2)_$$corner.slew.lib $(1)/handoff.tmp/$(2)_$$corner.arrivals; \
	done
	cp $(3).gds $(1)/handoff.tmp/$(2).gds
	cp $(3).spef $(1)/handoff.tmp/$(2).spef
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(1)/handoff.tmp/
	$(PYTHON) scripts/vt_mix.py $(3).odb --out $(1)/handoff.tmp/$(2)_vt_mix.txt || test -s $(1)/handoff.tmp/$(2)_vt_mix.txt
	rm -rf $(1)/handoff && mv $(1)/handoff.tmp $(1)/handoff
	cd $(1)/handoff && sha256sum * > .done
endef

$(SLICE)/handoff.key: FORCE $(SLICE)/9_final.gds
	@$(STAMP) $@ $(SLICE)/9_final.odb $(SLICE)/9_final.spef $(SLICE)/9_final.gds flow/views.tcl $(LOAD) flow/qpe_slice.tcl \
	  constraints/qpe_slice.func.sdc constraints/qpe_slice.shift.sdc scripts/vt_mix.py scripts/view_margins.py scripts/min_view.py \
	  --text "$(TOOLS) slew $(VIEW_SLEW) derate $(VIEW_DERATE) $(SETUP_VIEW_DERATE)"

$(SLICE)/handoff/.done: $(SLICE)/handoff.key
	$(call handoff,$(SLICE),qpe_slice,$(SLICE)/9_final)

$(TOP)/handoff.key: FORCE $(TOP_FINAL).gds $(SLICE_VIEWS)/.done
	@$(STAMP) $@ $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_FINAL).gds $(SLICE_VIEWS)/.done flow/views.tcl $(LOAD) \
	  flow/qpe_top.tcl constraints/qpe_top.func.sdc constraints/qpe_top.shift.sdc scripts/vt_mix.py scripts/view_margins.py scripts/min_view.py \
	  --text "$(TOOLS) slew $(VIEW_SLEW) derate $(VIEW_DERATE) $(SETUP_VIEW_DERATE)"

$(TOP)/handoff/.done: $(TOP)/handoff.key
	$(call handoff,$(TOP),qpe_top,$(TOP_FINAL))

# MANIFEST
# Each file of a hand-off folder with its size and checksum, the commit of this checkout
# and the run's name (make handoff RUN_NAME=...). Written on every call, since the commit
# may move while the views stay as they are; the hand-off key ties them to their inputs.
RUN_NAME ?= unnamed

define manifest
	$(PYTHON) scripts/manifest.py $(1)/handoff --design $(2) --run $(RUN_NAME) --key $(1)/handoff.key
endef

slice-handoff: $(SLICE)/handoff/.done
	$(call manifest,$(SLICE),qpe_slice)
top-handoff: $(TOP)/handoff/.done
	$(call manifest,$(TOP),qpe_top)
handoff: slice-handoff top-handoff

# READ-BACK
# The top's abstract and Liberty read back as the chip reads them, in an OpenROAD session
# of their own: a one-instance wrapper linked and timed at SS, TT and FF.
VIEW_CLOCKS := core_clk 1197.6 db_clk 1600

top-views: $(TOP)/handoff/.done
	TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef VIEWS_DIR=$(TOP)/handoff DESIGN=qpe_top \
	  OUT_DIR=$(BUILD)/checks/top_views CLOCKS="$(VIEW_CLOCKS)" \
	  $(OPENROAD) -threads 1 -no_init -exit -log $(BUILD)/checks/top_views.log flow/views_readback.tcl

# FLAT TIMING
# Both levels' final netlists and parasitics as the sign-off runs wrote them, one sta
# session per mode and corner. Every session runs, and the last line names the failures.
flat-timing:
	@mkdir -p $(FLAT)
	@failed=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner LIB_DIR=$(LIBS) OUT_DIR=$(FLAT) TOP_RUN=$(SIGNOFF_RUNS)/qpe_top \
	      SLICE_RUN=$(SIGNOFF_RUNS)/qpe_slice $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	      scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 || failed="$$failed $${mode}_$$corner"; \
	    tail -n 1 $(FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat timing:$$failed"; exit 1; fi; \
	echo "PASS flat timing: func and shift at SS and FF"

# SIGN-OFF
# Builds both levels to GDS and their hand-off views, then runs the sign-off command on
# each level with the release bars, and the project's own checks. A check's output goes
# to its log, its exit status and wall time to files beside it, so every check runs
# whatever the others gave. A verdict of SIGNOFF OPEN counts as a failure here, and so
# does a missing status. A release run compares its figures with runs/signoff.csv, and
# the command writes that record only in a run without the release bars: RECORD=1 makes
# the two sign-off runs record runs instead.
#
# make signoff is the slice's half, the top's half and the summary, in that order. The
# slice's half needs no top database, so it can run beside the top's back end; the top's
# half reads the slice's run (levels, flat timing, the drop budget).
SIGNOFF_ARGS := $(if $(RECORD),--record,--release)

SLICE_CHECKS := signoff-slice scan-slice floorplan-slice-place floorplan-slice
TOP_CHECKS   := signoff-top top-views scan-top xcheck flat-timing clock-report slvt vt-mix floorplan-top ir-budget
SIGNOFF_CHECKS := $(SLICE_CHECKS) $(TOP_CHECKS)

define check
	@echo "running $(1)"
	@start=$$(date +%s); ( $(2) ) > $(CHECKS)/$(1).log 2>&1; echo $$? > $(CHECKS)/$(1).status; \
	  echo $$(( $$(date +%s) - start )) > $(CHECKS)/$(1).seconds
endef

.PHONY: signoff signoff-slice signoff-top signoff-report top-views

signoff-slice:
	$(MAKE) slice-handoff
	mkdir -p $(CHECKS) && rm -f $(foreach name,$(SLICE_CHECKS),$(CHECKS)/$(name).*)
	$(call check,signoff-slice,signoff run signoff/qpe_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) && \
	  grep -q '"verdict": "PASS"' $(SIGNOFF_RUNS)/qpe_slice/report.json)
	$(call check,scan-slice,$(PYTHON) scripts/scan/scan_shift.py --top qpe_slice --netlist $(SLICE)/handoff/qpe_slice.v \
	  --liberty $(SCAN_LIBERTY) --clocks core_clk --resets core_rst_n --jobs $(SCAN_THREADS) --out $(CHECKS)/scan_slice)
	$(call check,floorplan-slice-place,$(PYTHON) scripts/check_floorplan.py $(SLICE)/5_place.odb --level slice \
	  --settings flow/qpe_slice.tcl --halo 1.08 0.54 --require-stitched --tolerance 2)
	$(call check,floorplan-slice,$(PYTHON) scripts/check_floorplan.py $(SLICE)/9_final.odb --level slice \
	  --settings flow/qpe_slice.tcl --halo 1.08 0.54 --require-stitched)

signoff-top:
	$(MAKE) top-handoff
	mkdir -p $(CHECKS) && rm -f $(foreach name,$(TOP_CHECKS),$(CHECKS)/$(name).*)
	$(call check,signoff-top,signoff run signoff/qpe_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) && \
	  grep -q '"verdict": "PASS"' $(SIGNOFF_RUNS)/qpe_top/report.json)
	$(call check,top-views,$(MAKE) --no-print-directory top-views)
	$(call check,scan-top,$(PYTHON) scripts/scan/scan_shift.py --top qpe_top \
	  --netlist $(TOP)/handoff/qpe_top.v $(SLICE)/handoff/qpe_slice.v --liberty $(SCAN_LIBERTY) \
	  --clocks core_clk db_clk --resets core_rst_n db_rst_n --async-inputs core_rst_n db_rst_n \
	  --jobs $(SCAN_THREADS) --out $(CHECKS)/scan_top)
	$(call check,xcheck,$(PYTHON) scripts/xcheck --out $(CHECKS)/xcheck)
	$(call check,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call check,clock-report,$(MAKE) --no-print-directory clock-report)
	$(call check,slvt,$(PYTHON) scripts/check_slvt.py $(SLICE)/9_final.odb $(TOP_FINAL).odb \
	  $(SLICE)/handoff/qpe_slice.v $(TOP)/handoff/qpe_top.v --platform $(PLATFORM) $(LIBS) \
	  --logs $(SLICE) $(TOP) flow Makefile)
	$(call check,vt-mix,$(PYTHON) scripts/vt_mix.py $(SLICE)/9_final.odb $(TOP_FINAL).odb --out $(CHECKS)/vt_mix.txt)
	$(call check,floorplan-top,$(PYTHON) scripts/check_floorplan.py $(TOP_FINAL).odb --level top \
	  --settings flow/qpe_top.tcl --halo 1.08 0.54 --require-stitched)
	$(call check,ir-budget,$(PYTHON) scripts/ir_budget.py --slice $(SIGNOFF_RUNS)/qpe_slice/report.json \
	  --top $(SIGNOFF_RUNS)/qpe_top/report.json)

signoff-report:
	@failed=0; \
	for name in $(SIGNOFF_CHECKS); do \
	  if [ "$$(cat $(CHECKS)/$$name.status 2>/dev/null)" = 0 ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-5s %-22s %6ss  %s\n' $$result $$name "$$(cat $(CHECKS)/$$name.seconds 2>/dev/null || echo -)" \
	    "$$(tail -n 1 $(CHECKS)/$$name.log 2>/dev/null | cut -c1-150)"; \
	done; \
	exit $$failed

signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) --no-print-directory signoff-report
