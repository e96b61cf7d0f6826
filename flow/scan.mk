SCAN         := $(BUILD)/scan
SCAN_THREADS ?= 2
SCAN_LIBERTY := $(foreach vt,RVT LVT,$(LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib $(LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
                  $(LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib $(LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib) \
                $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39,$(LIBS)/$(macro).lib)

.PHONY: scan-shift-slice scan-shift-top

# NETLISTS
# Written on every run from the placed database of the level. The database is only read
# here, and make does not rebuild it for this target.
$(SCAN)/%.v: FORCE
	@test -f $(BUILD)/$*/5_place.odb || { echo "FAIL: $(BUILD)/$*/5_place.odb is missing"; exit 1; }
	@mkdir -p $(SCAN)
	INPUT_DB=$(BUILD)/$*/5_place.odb OUTPUT=$@.tmp $(OPENROAD) -threads $(SCAN_THREADS) -no_init -exit \
	  -log $(SCAN)/$*_netlist.log scripts/scan/write_netlist.tcl
	mv $@.tmp $@

# SHIFT SIMULATION
scan-shift-slice: $(SCAN)/qpe_slice.v
	$(PYTHON) scripts/scan/scan_shift.py --top qpe_slice --netlist $(SCAN)/qpe_slice.v --liberty $(SCAN_LIBERTY) \
	  --clocks core_clk --resets core_rst_n --jobs $(SCAN_THREADS) --out $(SCAN)/qpe_slice

scan-shift-top: $(SCAN)/qpe_top.v $(SCAN)/qpe_slice.v
	$(PYTHON) scripts/scan/scan_shift.py --top qpe_top --netlist $(SCAN)/qpe_top.v $(SCAN)/qpe_slice.v \
	  --liberty $(SCAN_LIBERTY) --clocks core_clk db_clk --resets core_rst_n db_rst_n \
	  --async-inputs core_rst_n db_rst_n --jobs $(SCAN_THREADS) --out $(SCAN)/qpe_top
