# =============================================================================
# tools.mk : synthesis and equivalence rules for both levels
# =============================================================================

BUILD   ?= build
THREADS ?= 4

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

LIB_LVT    = $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
LIB_SLVT   = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
LIB_DRIVER = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
LIB_SRAM   = $(ASAP7_LIB)/fakeram_256x64.lib

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TILE_RTL  ?= rtl/attn_clock_gate.sv rtl/attn_pe.sv rtl/attn_tile.sv

# One-cycle loops and the delay that synthesis holds them to, 60% of 1,000 ps
TILE_LOOPS ?= *accumulator_q*
TOP_LOOPS  ?= *running_max* *running_sum*
LOOP_PS    ?= 600

# The top reads the tile's slow view, which is built first, so that a clean
# build and an incremental one synthesize the same top. TILE_VIEW= on the
# command line gives a top with the tile as a black box.
TILE_VIEW ?= $(BUILD)/attn_tile/views/attn_tile_slow.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH = gatesyn tools/synth.tcl threads $(THREADS) \
        lvt "$(LIB_LVT)" slvt "$(LIB_SLVT)" driver "$(LIB_DRIVER)"

.PHONY: synth synth-attn_tile synth-attn_array

synth: synth-attn_tile synth-attn_array
synth-attn_tile: $(BUILD)/attn_tile/synth/attn_tile.v $(BUILD)/attn_tile/synth/attn_tile.sdc
synth-attn_array: $(BUILD)/attn_array/synth/attn_array.v $(BUILD)/attn_array/synth/attn_array.sdc

$(BUILD)/attn_tile/synth/attn_tile.v: $(TILE_RTL) constraints/attn_tile.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH) top attn_tile out $(@D) rtl "$(TILE_RTL)" sdc constraints/attn_tile.func.sdc \
	  loops "$(TILE_LOOPS)" loop_ps $(LOOP_PS) keep "$(TILE_KEEP)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/summary.txt

$(BUILD)/attn_array/synth/attn_array.v: $(RTL_FILES) constraints/attn_array.func.sdc tools/synth.tcl $(TILE_VIEW)
	@mkdir -p $(@D)
	$(SYNTH) top attn_array out $(@D) rtl "$(RTL_FILES)" sdc constraints/attn_array.func.sdc \
	  macros "$(LIB_SRAM) $(TILE_VIEW)" boxes "$(if $(TILE_VIEW),,attn_tile)" \
	  loops "$(TOP_LOOPS)" loop_ps $(LOOP_PS) keep "$(TOP_KEEP)" \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/summary.txt

$(BUILD)/attn_tile/synth/attn_tile.sdc: constraints/attn_tile.func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/attn_array/synth/attn_array.sdc: constraints/attn_array.func.sdc
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# -----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# -----------------------------------------------------------------------------
# The netlist defaults to synthesis. The flow passes its last one, such as
# EQCHECK_NETLIST=build/attn_tile/6_place.v. Scan is held off and the scan
# outputs are taken off both sides, since the RTL has no chains.
EQCHECK_NETLIST ?= $(BUILD)/$(LEVEL)/synth/$(LEVEL).v
EQCHECK_LIBS     = $(realpath $(foreach vt,LVT SLVT RVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                             $(LIB_SRAM))

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eqcheck eqcheck-attn_tile eqcheck-attn_array

eqcheck: eqcheck-attn_tile eqcheck-attn_array

eqcheck-attn_tile:  LEVEL     = attn_tile
eqcheck-attn_tile:  LEVEL_RTL = $(TILE_RTL)
eqcheck-attn_tile:  CLOCKS    = 'clk'
eqcheck-attn_tile:  CONTROL   =
eqcheck-attn_tile:  $(BUILD)/attn_tile/synth/attn_tile.v

# With two clocks the checker leaves glitches at the crossings unjudged. The
# crossing check of sign-off covers them.
eqcheck-attn_array: LEVEL     = attn_array
eqcheck-attn_array: LEVEL_RTL = $(RTL_FILES)
eqcheck-attn_array: CLOCKS    = 'clk', 'ring_clk'
eqcheck-attn_array: CONTROL   = control_rule: off
eqcheck-attn_array: $(BUILD)/attn_array/synth/attn_array.v

# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below. Where the reference
# holds an unknown or undriven value, any value of the netlist may match it.
eqcheck-attn_tile eqcheck-attn_array:
	@set -e; \
	work=$$(readlink -f $(BUILD))/$(LEVEL)/eqcheck; \
	rm -rf $$work; mkdir -p $$work/in; \
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  $(if $(filter attn_array,$(LEVEL)),--blackbox attn_tile) --remove-port scan_out --hierarchical \
	  --findings $$work/in/findings.txt -o $$work/in/ref.v $(LEVEL_RTL) \
	  > $$work/ref.log 2>&1 || (tail -20 $$work/ref.log; exit 1); \
	tclsh tools/drop_ports.tcl $(LEVEL) scan_out < $(EQCHECK_NETLIST) > $$work/in/netlist.v; \
	cp -r $(BUILD)/$(LEVEL)/synth/stages $$work/in/stages; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(LEVEL)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CLOCKS@|$(CLOCKS)|" -e 's|@CONTROL@|$(CONTROL)|' \
	    -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(EQCHECK_LIBS)))'|" \
	    tools/eqcheck.yaml > $$work/job.yaml; \
	status=0; cd $$work && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	tail -5 eqcheck.out; exit $$status

# -----------------------------------------------------------------------------
# Tools that the project needs on the machine, and CI's shorthands
# -----------------------------------------------------------------------------
PROJECT_TOOLS = signoff gatesyn laypnr eqcheck poppy verilator openroad make python3 tclsh

.PHONY: tools-present equivalence-placed-tile

tools-present:
	@missing=0; for tool in $(PROJECT_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "found $$tool at $$(command -v $$tool)"; \
	  else echo "missing $$tool"; missing=1; fi; \
	done; \
	if [ -z "$(FLOW_HOME)" ] || [ ! -d "$(FLOW_HOME)/platforms/asap7" ]; then \
	  echo "missing the ASAP7 platform under FLOW_HOME"; missing=1; fi; \
	exit $$missing

# The placed tile's netlist against the RTL
equivalence-placed-tile:
	$(MAKE) eqcheck-attn_tile EQCHECK_NETLIST=$(BUILD)/attn_tile/6_place.v
