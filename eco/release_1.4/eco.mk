# =============================================================================
# eco.mk : ECO 2, STATUS.STALL on the routed top of release 1.3
# =============================================================================

.PHONY: eco-src eco-synth eco eco-report eco-image eco-doc-images eco-layers eco-paths signoff-eco
.PHONY: eco-own-checks eco-checks eco-hold-buffers eco-spares eco-loop-clock-report

# =============================================================================
# Patched sources
# =============================================================================

# The patch applies to a copy of the RTL, the model and the testbench, so the
# sources of release 1.3 stay as released.
ECO_SRC    = $(BUILD)/eco/src
ECO_PATCH  = eco/stall.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_RTL    = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_INPUTS)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -rL rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch -i $(abspath $(ECO_PATCH))
	cd $(ECO_SRC) && find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum > applied

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The script, libraries, constraints, loops and tile view of the top's own
# synthesis (tools/tools.mk), so the netlist differs from release 1.3's only
# where the RTL does. Keep the two rules alike.
ECO_SYNTH = $(BUILD)/attn_array_eco/synth

eco-synth: $(ECO_SYNTH)/attn_array.v

$(ECO_SYNTH)/attn_array.v: $(ECO_SRC)/applied constraints/attn_array.func.sdc tools/synth.tcl $(TILE_VIEW)
	@mkdir -p $(@D)
	$(SYNTH) top attn_array out $(@D) rtl "$(ECO_RTL)" sdc constraints/attn_array.func.sdc \
	  macros "$(LIB_SRAM) $(TILE_VIEW)" boxes "$(if $(TILE_VIEW),,attn_tile)" \
	  loops "$(TOP_LOOPS)" loop_ps $(LOOP_PS) keep "$(TOP_KEEP)" \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/summary.txt

# =============================================================================
# Layout stage
# =============================================================================

# The stage edits metal and vias of the final top of release 1.3 and writes
# the final DEF, netlist and database of the ECO top.
ECO_RESULTS = $(BUILD)/attn_array_eco
ECO_FINAL   = $(ECO_RESULTS)/final
ECO_START   = $(BUILD)/attn_array/final/attn_array.def
ECO_SCRIPT  = eco/stall.tcl
ECO_EDITS   = eco/stall_edits.tcl

# The sign-off of the ECO top compares its netlist with the patched RTL's.
eco: $(ECO_FINAL)/attn_array.gds $(ECO_SYNTH)/attn_array.v

# The start DEF is written by the finish stage of the top.
$(ECO_START): $(BUILD)/attn_array/9_finish.odb ;

# The stage reruns whenever the content of the start, the edits, the script
# or what they read changes, as the flow's stages do.
$(ECO_RESULTS)/sums/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

eco_sum = $(addprefix $(ECO_RESULTS)/sums/,$(addsuffix .sum,$(1)))

ECO_STAGE_INPUTS = $(ECO_START) $(ECO_SCRIPT) $(ECO_EDITS) $(COMMON) flow/attn_array/settings.tcl \
  constraints/attn_array.func.sdc constraints/attn_array.shift.sdc $(TILE_VIEWS)

# The final SDC is the functional mode's, as the finish stage copies it.
$(ECO_FINAL)/attn_array.def: $(call eco_sum,$(ECO_STAGE_INPUTS))
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_FINAL)
	rm -f $(ECO_FINAL)/attn_array.v $(ECO_FINAL)/attn_array.odb $(ECO_FINAL)/attn_array.sdc
	LEVEL=attn_array RESULTS=$(ECO_RESULTS) START_DEF=$(ECO_START) EDITS=$(ECO_EDITS) \
	  SDC=constraints/attn_array.func.sdc THREADS=$(THREADS) \
	  $(PNR) $(ECO_SCRIPT) > $(ECO_RESULTS)/logs/eco.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/eco.log; exit 1)
	@for file in $@ $(ECO_FINAL)/attn_array.v $(ECO_FINAL)/attn_array.odb; do \
	  test -s $$file || { echo "FAIL the stage wrote no $$file"; exit 1; }; \
	done
	cp constraints/attn_array.func.sdc $(ECO_FINAL)/attn_array.sdc
	@touch $@

$(ECO_FINAL)/attn_array.v $(ECO_FINAL)/attn_array.odb: $(ECO_FINAL)/attn_array.def ;

# Parasitics from the open extractor, as for the top's final layout, and the
# figures of the final layout on them
eco-report: $(ECO_RESULTS)/reports/9_finish.rpt

$(ECO_RESULTS)/reports/9_finish.rpt: $(ECO_FINAL)/attn_array.def $(call eco_sum,flow/scripts/extract.tcl flow/scripts/9_report.tcl)
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def SPEF=$(ECO_FINAL)/attn_array.spef $(OPENROAD) -no_init -exit \
	  -threads $(THREADS) flow/scripts/extract.tcl > $(ECO_RESULTS)/logs/final_extract.log 2>&1 || \
	  (tail -20 $(ECO_RESULTS)/logs/final_extract.log; exit 1)
	LEVEL=attn_array RESULTS=$(ECO_RESULTS) SDC=constraints/attn_array.func.sdc $(PNR) flow/scripts/9_report.tcl \
	  > $(ECO_RESULTS)/logs/9_report.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/9_report.log; exit 1)
	@cat $@

$(ECO_FINAL)/attn_array.spef: $(ECO_RESULTS)/reports/9_finish.rpt ;

# The tile's GDS of release 1.3 is streamed in unchanged.
$(ECO_FINAL)/attn_array.gds: $(ECO_RESULTS)/reports/9_finish.rpt $(call eco_sum,flow/scripts/gds_merge.py) \
  $(GDS_MACROS_attn_array)
	$(PYTHON) flow/scripts/gds_merge.py --def $(ECO_FINAL)/attn_array.def --top attn_array \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(abspath $(CELL_LEFS) $(MACRO_LEFS_attn_array))) \
	  $(addprefix --gds ,$(abspath $(CELL_GDS) $(GDS_MACROS_attn_array))) \
	  --allow-empty '$(GDS_EMPTY_attn_array)' \
	  --out $@ > $(ECO_RESULTS)/logs/gds.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/gds.log; exit 1)

# =============================================================================
# Picture and changed layers
# =============================================================================

# The used spares and the wires of the nets that the stage lists, over the
# top's macros
ECO_NETS  = $(ECO_RESULTS)/reports/eco_nets.txt
ECO_IMAGE = $(ECO_RESULTS)/images/eco.png

$(ECO_IMAGE): $(ECO_FINAL)/attn_array.def eco/image.tcl
	$(call need,$(ECO_NETS))
	@mkdir -p $(@D)
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def ITEMS=$(ECO_NETS) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit eco/image.tcl > $(@D)/image.log 2>&1 || (tail -20 $(@D)/image.log; exit 1)
	@grep -E '^(kept|FAIL)' $(@D)/image.log

# Close views of the north strip (clusters c15, c21 and c27) and of the ring
# slice (cluster c22)
ECO_ZOOMS = $(ECO_RESULTS)/images/eco_north.png $(ECO_RESULTS)/images/eco_south.png

$(ECO_RESULTS)/images/eco_north.png: ECO_AREA = 280 126 352 152
$(ECO_RESULTS)/images/eco_south.png: ECO_AREA = 336 0 362 18

$(ECO_ZOOMS): $(ECO_FINAL)/attn_array.def eco/image.tcl
	$(call need,$(ECO_NETS))
	@mkdir -p $(@D)
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def ITEMS=$(ECO_NETS) IMAGE=$@ AREA="$(ECO_AREA)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit eco/image.tcl > $(@D)/$(notdir $@).log 2>&1 || \
	  (tail -20 $(@D)/$(notdir $@).log; exit 1)

eco-image: $(ECO_IMAGE) $(ECO_ZOOMS)

# The pictures of the record, written by eco-image
eco-doc-images: eco-image
	cp $(ECO_IMAGE) doc/img/attn_array_eco2.png
	cp $(ECO_RESULTS)/images/eco_north.png doc/img/attn_array_eco2_north.png
	cp $(ECO_RESULTS)/images/eco_south.png doc/img/attn_array_eco2_south.png

# Slack of the paths that the ECO adds or loads, on the 1.3 top and the ECO
# top, at SS for setup and FF for hold in both modes
eco-paths: $(ECO_FINAL)/attn_array.def $(ECO_FINAL)/attn_array.spef eco/stall_paths.tcl
	@for results in $(BUILD)/attn_array $(ECO_RESULTS); do \
	  LEVEL=attn_array RESULTS=$$results SDC=constraints/attn_array.func.sdc \
	    $(PNR) eco/stall_paths.tcl > $$results/reports/eco_paths.log 2>&1 || \
	    { tail -20 $$results/reports/eco_paths.log; exit 1; }; \
	  echo "$$results"; sed -n '/^path /,/^worst/p' $$results/reports/eco_paths.log; \
	done

# Nets whose wiring differs between the start and the final DEF, counted on
# each layer, with the layers in the form of the frozen table
eco-layers: $(ECO_FINAL)/attn_array.def eco/layers.py
	$(PYTHON) eco/layers.py --start $(ECO_START) --final $(ECO_FINAL)/attn_array.def \
	  > $(ECO_RESULTS)/reports/layers.txt || (cat $(ECO_RESULTS)/reports/layers.txt; exit 1)
	@grep -vE '^  ' $(ECO_RESULTS)/reports/layers.txt

# =============================================================================
# Sign-off of the ECO top
# =============================================================================

# Sign-off compares the layout with the 1.3 top and needs the tile's whole
# run, as the 1.3 top does.
ECO_SIGNOFF = signoff run signoff/attn_array_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  --out $(BUILD)/signoff/attn_array_eco

signoff-eco: eco eco-src signoff-tile
	$(MAKE) tile-run-current
	$(ECO_SIGNOFF)

# =============================================================================
# Own checks of the ECO top
# =============================================================================

# Scan shift, four-state, flat timing and clock checks on the ECO's netlist,
# parasitics and patched RTL, with the tile of release 1.3
ECO_CHECKS     = $(BUILD)/checks_eco
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS) TOP_FINAL=$(ECO_FINAL) \
  CHECK_TOP_NETLIST=$(ECO_FINAL)/attn_array.v CHECK_TOP_SPEF=$(ECO_FINAL)/attn_array.spef \
  CHECK_RTL="$(ECO_RTL)" SRAM_MODEL=$(ECO_SRC)/tb/fakeram_256x64.sv FLAT_SETUP_GOAL=62.8

eco-own-checks: eco eco-src
	$(MAKE) -k scan-shift-top xcheck flat-timing clock-tree $(ECO_CHECK_VARS)

# A metal-only change keeps the cells of release 1.3, whose placed top holds
# the utilization ceiling (make checks), so the final DEF's utilization is
# reported alone.
eco-checks: eco
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def STAGE=final $(CHECK) scripts/check_floorplan.tcl
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def STAGE=final $(CHECK) scripts/check_utilization.tcl
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def $(CHECK) scripts/check_channels.tcl
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def $(CHECK) scripts/check_vt_share.tcl

eco-hold-buffers: eco
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def $(CHECK) scripts/count_hold_buffers.tcl

# The spare list with the used spares marked, and the reach of those left
# The reach goals of release 1.3 are for the spares as inserted: after ECO 2
# the reach of the unused spares is reported and not judged.
eco-spares: eco
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def OUT=$(ECO_RESULTS)/reports/spares.csv \
	  $(CHECK) scripts/spare_list.tcl
	LEVEL=attn_array DEF=$(ECO_FINAL)/attn_array.def REACH_JUDGED=0 $(CHECK) scripts/spare_reach.tcl

# The loop and clock datasheet from the logs of the last eco-own-checks
ECO_TILE_RUN ?= T15
ECO_TOP_RUN  ?= E2

eco-loop-clock-report:
	$(MAKE) loop-clock-report TILE_RUN=$(ECO_TILE_RUN) TOP_RUN=$(ECO_TOP_RUN) $(ECO_CHECK_VARS)
