# =============================================================================
# eco.mk : ECO 1, STATUS.HELD on the routed top of release 1.0
# =============================================================================

# =============================================================================
# Patched sources
# =============================================================================

# The patch applies to a copy of the RTL, the model and the testbench, so the
# sources of release 1.0 stay as released.
ECO_SRC    = $(BUILD)/eco/src
ECO_PATCH  = eco/held.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_RTL    = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco-src eco-synth eco eco-image eco-layers eco-port-slack eco-loop-clock-report signoff-eco eco-checks eco-own-checks eco-hold-buffers

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_INPUTS)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	cd $(ECO_SRC) && find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum > applied

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The same script, libraries, constraints and tile view as release 1.0, so the
# netlist differs from 1.0's only where the RTL does.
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
# Cones and the layout stage
# =============================================================================

# The registers that the plan changes or adds. The cone script stops if the
# two netlists differ in any other register.
ECO_REGISTERS = u_ring.snapshot_data[66]* u_ring.status_copy[2]* u_ring.held_*
ECO_START     = $(BUILD)/attn_array/final/attn_array.odb
ECO_RESULTS   = $(BUILD)/attn_array_eco
ECO_LIBERTY   = $(foreach vt,LVT SLVT RVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

eco: $(ECO_RESULTS)/final/attn_array.gds

$(ECO_RESULTS)/edits/edits.tcl: $(ECO_SYNTH)/attn_array.v $(BUILD)/attn_array/final/attn_array.v eco/cone.py
	@mkdir -p $(@D)
	$(PYTHON) eco/cone.py --liberty $(ECO_LIBERTY) --patched $(ECO_SYNTH)/attn_array.v \
	  --layout $(BUILD)/attn_array/final/attn_array.v --registers $(foreach register,$(ECO_REGISTERS),'$(register)') \
	  --tcl $@ --report $(@D)/cone.rpt
	@grep -E '^(changed|cells copied|layout nets)' $(@D)/cone.rpt

# The stage starts from the final database of release 1.0, so it reruns
# whenever the content of that database, the edits, the script or what they
# read changes, as the flow's stages do.
$(ECO_RESULTS)/sums/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

ECO_STAGE_INPUTS = $(ECO_START) $(ECO_RESULTS)/edits/edits.tcl eco/eco.tcl $(COMMON) flow/attn_array/settings.tcl \
  constraints/attn_array.func.sdc constraints/attn_array.shift.sdc $(TILE_VIEWS)

$(ECO_RESULTS)/final/attn_array.odb: $(addprefix $(ECO_RESULTS)/sums/,$(addsuffix .sum,$(ECO_STAGE_INPUTS)))
	@mkdir -p $(ECO_RESULTS)/logs
	LEVEL=attn_array RESULTS=$(ECO_RESULTS) NETLIST=$(ECO_SYNTH)/attn_array.v SDC=constraints/attn_array.func.sdc \
	  START_DB=$(ECO_START) EDITS=$(ECO_RESULTS)/edits/edits.tcl \
	  $(PNR) eco/eco.tcl > $(ECO_RESULTS)/logs/eco.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/eco.log; exit 1)
	@grep -vE '^  ' $(ECO_RESULTS)/reports/eco.rpt

$(ECO_RESULTS)/final/attn_array.gds: $(ECO_RESULTS)/final/attn_array.odb flow/scripts/gds_merge.py $(GDS_MACROS_attn_array)
	$(PYTHON) flow/scripts/gds_merge.py --def $(ECO_RESULTS)/final/attn_array.def --top attn_array \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(abspath $(CELL_LEFS) $(MACRO_LEFS_attn_array))) \
	  $(addprefix --gds ,$(abspath $(CELL_GDS) $(GDS_MACROS_attn_array))) \
	  --allow-empty '$(GDS_EMPTY_attn_array)' \
	  --out $@ > $(ECO_RESULTS)/logs/gds.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/gds.log; exit 1)

# The new cells and their wires over the top's macros
ECO_IMAGE = $(ECO_RESULTS)/images/eco.png

$(ECO_IMAGE): $(ECO_RESULTS)/final/attn_array.odb eco/image.tcl
	@mkdir -p $(@D)
	LEVEL=attn_array DEF=$(ECO_RESULTS)/final/attn_array.def CELLS=$(ECO_RESULTS)/reports/eco_cells.txt \
	  IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit eco/image.tcl > $(@D)/image.log 2>&1 || \
	  (tail -20 $(@D)/image.log; exit 1)

eco-image: $(ECO_IMAGE)
	cp $(ECO_IMAGE) doc/img/attn_array_eco.png

# =============================================================================
# Sign-off and own checks of the ECO top
# =============================================================================

# Sign-off of the ECO compares the layout with the 1.0 top and needs the
# tile's whole run, as the 1.0 top does.
ECO_SIGNOFF = signoff run signoff/attn_array_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/attn_array_eco

signoff-eco: eco top signoff-tile
	$(MAKE) tile-run-current
	$(ECO_SIGNOFF)

# Slack of the sequencer ports and the new snapshot bit, on 1.0 and the ECO
eco-port-slack: eco
	@for results in $(BUILD)/attn_array $(ECO_RESULTS); do \
	  echo "$$results"; \
	  LEVEL=attn_array RESULTS=$$results/port_slack SDC=constraints/attn_array.func.sdc \
	    FINAL_DB=$$results/final/attn_array.odb FINAL_SPEF=$$results/final/attn_array.spef \
	    $(PNR) eco/port_slack.tcl > $(ECO_RESULTS)/logs/port_slack.log 2>&1 || \
	    (tail -20 $(ECO_RESULTS)/logs/port_slack.log; exit 1); \
	  grep -E '^(port|pin) ' $(ECO_RESULTS)/logs/port_slack.log || exit 1; \
	done

# The nets and layers that the ECO changed, against the 1.0 top
eco-layers: eco
	$(PYTHON) eco/layers.py --start $(BUILD)/attn_array/final/attn_array.def \
	  --final $(ECO_RESULTS)/final/attn_array.def > $(ECO_RESULTS)/reports/layers.txt
	@grep -vE '^  [^ ]+$$' $(ECO_RESULTS)/reports/layers.txt

# The own checks of the top, on the ECO's netlist, parasitics and RTL
ECO_CHECKS = $(BUILD)/checks_eco
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS) TOP_FINAL=$(ECO_RESULTS)/final \
  CHECK_TOP_NETLIST=$(ECO_RESULTS)/final/attn_array.v CHECK_TOP_SPEF=$(ECO_RESULTS)/final/attn_array.spef \
  CHECK_RTL="$(ECO_RTL)"

eco-own-checks: eco eco-src
	$(MAKE) -k scan-shift-top xcheck flat-timing clock-tree $(ECO_CHECK_VARS)

# Floorplan, utilization, channels and threshold voltages on the ECO's final
# DEF. Utilization is judged at placement, from the placed 1.0 top and the
# cells that the ECO adds and removes.
ECO_PLACED_VARS = ECO_PLACED_DEF=$(BUILD)/attn_array/6_place.def ECO_START_DEF=$(BUILD)/attn_array/final/attn_array.def

eco-checks: eco
	LEVEL=attn_array DEF=$(ECO_RESULTS)/final/attn_array.def $(ECO_PLACED_VARS) $(CHECK) scripts/check_floorplan.tcl
	LEVEL=attn_array DEF=$(ECO_RESULTS)/final/attn_array.def STAGE=placed $(ECO_PLACED_VARS) \
	  TILE_REPORT=$(BUILD)/attn_tile/reports/6_place.rpt $(CHECK) scripts/check_utilization.tcl
	LEVEL=attn_array DEF=$(ECO_RESULTS)/final/attn_array.def $(CHECK) scripts/check_channels.tcl
	LEVEL=attn_array DEF=$(ECO_RESULTS)/final/attn_array.def $(CHECK) scripts/check_vt_share.tcl

eco-hold-buffers: eco
	LEVEL=attn_array DEF=$(ECO_RESULTS)/final/attn_array.def $(CHECK) scripts/count_hold_buffers.tcl

# The loop and clock datasheet from the ECO's flat checks
eco-loop-clock-report:
	$(MAKE) loop-clock-report TILE_RUN=T6 TOP_RUN=E1 $(ECO_CHECK_VARS)
