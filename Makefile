# =============================================================================
# Makefile : synthesis, layout stages, views, pictures and checks
# =============================================================================

BUILD   ?= build
THREADS ?= 4

# Detailed routing may take 8 threads when the machine is quiet.
ROUTE_THREADS ?= $(THREADS)

include tools/tools.mk
include tools/checks.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD
OPENROAD ?= openroad
PYTHON   ?= $(or $(PYTHON_EXE),python3)

# The command that runs a layout script comes with the tools.
PNR ?= $(error PNR, the command that runs a layout script, is not set by tools/tools.mk)

.PHONY: place tile-place top-place tile tile-views tile-gds images doc-images checks FORCE
.DELETE_ON_ERROR:

place: tile-place top-place

# =============================================================================
# Layout stages
# =============================================================================

STAGES = 1_floorplan 2_grid 3_scan_swap 4_global_place 5_scan_stitch 5_spares \
         6_place 7_cts 8_route 8_hold 9_finish
COMMON = flow/scripts/load.tcl constraints/port_reference.tcl tools/hold_repair.tcl

sum     = $(addprefix $(BUILD)/$(1)/sums/,$(addsuffix .sum,$(2)))
section = $(addprefix $(BUILD)/$(1)/sections/,$(addsuffix .sum,$(2)))

# Each stage reads the previous stage's checkpoint, its own script and the
# sections of the settings that it uses. A stamp is rewritten only when the
# content behind it changes, so a file saved again unchanged restarts no
# stage, and each ruled section of the settings has a stamp of its own.
define level_rules
$(BUILD)/$(1)/sums/%.sum: % FORCE
	@mkdir -p $$(@D)
	@sha256sum $$* | cmp -s - $$@ || sha256sum $$* > $$@

$(BUILD)/$(1)/sections/%.sum: FORCE
	@mkdir -p $$(@D)
	@awk -v want="$$*" '/^# [A-Z]/ && rule { section = substr($$$$0, 3) } { rule = /^# =+$$$$/ } section == want' \
	  flow/$(1)/settings.tcl | sha256sum | cmp -s - $$@ || \
	  awk -v want="$$*" '/^# [A-Z]/ && rule { section = substr($$$$0, 3) } { rule = /^# =+$$$$/ } section == want' \
	  flow/$(1)/settings.tcl | sha256sum > $$@

NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
SDC_$(1)     ?= $(BUILD)/$(1)/synth/$(1).sdc
$(1)_RUN = LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$$(NETLIST_$(1)) SDC=$$(SDC_$(1)) \
  ROUTED_SPEF=$(BUILD)/$(1)/8_route.spef $$(PNR)

$(BUILD)/$(1)/1_floorplan.odb: $$(call sum,$(1),$$(NETLIST_$(1)) $$(SDC_$(1)) $(COMMON) \
    flow/scripts/1_floorplan.tcl flow/scripts/floorplan_$(1).tcl flow/scripts/pins.tcl) \
  $(call section,$(1),Libraries Floorplan Pins Scan) $(2)
$(BUILD)/$(1)/2_grid.odb: $(BUILD)/$(1)/1_floorplan.odb \
  $(call sum,$(1),flow/scripts/2_grid.tcl) $(call section,$(1),Grid)
$(BUILD)/$(1)/3_scan_swap.odb: $(BUILD)/$(1)/2_grid.odb \
  $(call sum,$(1),flow/scripts/3_scan_swap.tcl) $(call section,$(1),Scan)
$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/3_scan_swap.odb \
  $(call sum,$(1),flow/scripts/4_global_place.tcl) $(call section,$(1),Placement)
$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/4_global_place.odb \
  $(call sum,$(1),flow/scripts/5_scan_stitch.tcl) $(call section,$(1),Scan)
$(BUILD)/$(1)/5_spares.odb: $(BUILD)/$(1)/5_scan_stitch.odb \
  $(call sum,$(1),flow/scripts/5_spares.tcl flow/scripts/spares.tcl) $(call section,$(1),Spares)
$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/5_spares.odb \
  $(call sum,$(1),flow/scripts/6_place.tcl) $(call section,$(1),Placement)
$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/6_place.odb \
  $(call sum,$(1),flow/scripts/7_cts.tcl flow/scripts/cts_$(1).tcl flow/scripts/spares.tcl) $(call section,$(1),Clock)
$(BUILD)/$(1)/8_route.odb: $(BUILD)/$(1)/7_cts.odb \
  $(call sum,$(1),flow/scripts/8_route.tcl) $(call section,$(1),Clock Routing)
$(BUILD)/$(1)/8_hold.odb: $(BUILD)/$(1)/8_route.spef \
  $(call sum,$(1),flow/scripts/8_hold.tcl) $(call section,$(1),Clock Routing)
$(BUILD)/$(1)/9_finish.odb: $(BUILD)/$(1)/8_hold.odb \
  $(call sum,$(1),flow/scripts/9_finish.tcl) $(call section,$(1),Finish)

# The final parasitics come from the same extractor, and the figures of the
# final layout are read on them.
$(BUILD)/$(1)/reports/9_finish.rpt: $(BUILD)/$(1)/9_finish.odb \
  $(call sum,$(1),flow/scripts/extract.tcl flow/scripts/9_report.tcl)
	LEVEL=$(1) DEF=$(BUILD)/$(1)/final/$(1).def SPEF=$(BUILD)/$(1)/final/$(1).spef $(OPENROAD) -no_init -exit \
	  -threads $(THREADS) flow/scripts/extract.tcl > $(BUILD)/$(1)/logs/final_extract.log 2>&1 || \
	  (tail -20 $(BUILD)/$(1)/logs/final_extract.log; exit 1)
	$$($(1)_RUN) flow/scripts/9_report.tcl > $(BUILD)/$(1)/logs/9_report.log 2>&1 || \
	  (tail -20 $(BUILD)/$(1)/logs/9_report.log; exit 1)

# The hold stage reads the routed layout's parasitics from the open
# extractor, as sign-off extracts them (flow/scripts/extract.tcl).
$(BUILD)/$(1)/8_route.spef: $(BUILD)/$(1)/8_route.odb $(call sum,$(1),flow/scripts/extract.tcl)
	LEVEL=$(1) DEF=$(BUILD)/$(1)/8_route.def SPEF=$$@ $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/scripts/extract.tcl > $(BUILD)/$(1)/logs/extract.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/extract.log; exit 1)

$(BUILD)/$(1)/8_route.odb: override THREADS = $(ROUTE_THREADS)

$(addprefix $(BUILD)/$(1)/,$(addsuffix .odb,$(STAGES))):
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_RUN) flow/scripts/$$(basename $$(@F)).tcl > $(BUILD)/$(1)/logs/$$(basename $$(@F)).log 2>&1 || \
	  (tail -20 $(BUILD)/$(1)/logs/$$(basename $$(@F)).log; exit 1)

# The final DEF of the finish stage, merged with the layouts of its cells.
# The merge resolves a relative LEF path from the DEF's folder, where the
# tile's abstract is not found: the tile then stays empty and the west tiles
# shift. Every view is therefore passed with an absolute path.
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/reports/9_finish.rpt $(call sum,$(1),flow/scripts/gds_merge.py) \
  $(GDS_MACROS_$(1))
	$(PYTHON) flow/scripts/gds_merge.py --def $(BUILD)/$(1)/final/$(1).def --top $(1) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(abspath $(CELL_LEFS) $(MACRO_LEFS_$(1)))) \
	  $$(addprefix --gds ,$$(abspath $(CELL_GDS) $(GDS_MACROS_$(1)))) \
	  $(if $(GDS_EMPTY_$(1)),--allow-empty '$(GDS_EMPTY_$(1))') \
	  --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1)
endef

# Cell views of the kit for the GDS merge, and each level's macros. The SRAM
# has no layout and stays an empty cell, which sign-off takes as a black box.
VT_TAGS   = L SL R
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

MACRO_LEFS_attn_array = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/attn_tile/views/attn_tile.lef
GDS_MACROS_attn_array = $(BUILD)/attn_tile/final/attn_tile.gds
GDS_EMPTY_attn_array  = fakeram_256x64

# The top reads the tile through its abstract and timing views.
TILE_VIEWS = $(BUILD)/attn_tile/views/attn_tile.lef \
             $(BUILD)/attn_tile/views/attn_tile_slow.lib \
             $(BUILD)/attn_tile/views/attn_tile_typical.lib \
             $(BUILD)/attn_tile/views/attn_tile_fast.lib

$(eval $(call level_rules,attn_tile,))
$(eval $(call level_rules,attn_array,$(TILE_VIEWS)))

# The routing stage of each level times the shift mode beside the functional one.
$(BUILD)/attn_array/8_route.odb: $(call sum,attn_array,constraints/attn_array.shift.sdc)
$(BUILD)/attn_tile/8_route.odb: $(call sum,attn_tile,constraints/attn_tile.shift.sdc)

tile_stage = $(BUILD)/attn_tile/$(1).odb
top_stage  = $(BUILD)/attn_array/$(1).odb

.PHONY: tile-floorplan tile-grid tile-scan-swap tile-global-place tile-scan-stitch tile-spares
.PHONY: tile-cts tile-route tile-finish
.PHONY: top-floorplan top-grid top-scan-swap top-global-place top-scan-stitch top-spares

tile-floorplan:    $(call tile_stage,1_floorplan)
tile-grid:         $(call tile_stage,2_grid)
tile-scan-swap:    $(call tile_stage,3_scan_swap)
tile-global-place: $(call tile_stage,4_global_place)
tile-scan-stitch:  $(call tile_stage,5_scan_stitch)
tile-spares:       $(call tile_stage,5_spares)
tile-place:        $(call tile_stage,6_place)
tile-cts:          $(call tile_stage,7_cts)
tile-route:        $(call tile_stage,8_route)
tile-finish:       $(BUILD)/attn_tile/reports/9_finish.rpt
tile-gds:          $(BUILD)/attn_tile/final/attn_tile.gds

tile: tile-gds tile-views

top-floorplan:     $(call top_stage,1_floorplan)
top-grid:          $(call top_stage,2_grid)
top-scan-swap:     $(call top_stage,3_scan_swap)
top-global-place:  $(call top_stage,4_global_place)
top-scan-stitch:   $(call top_stage,5_scan_stitch)
top-spares:        $(call top_stage,5_spares)
top-place:         $(call top_stage,6_place)
top-cts:           $(call top_stage,7_cts)
top-route:         $(call top_stage,8_route)
top-finish:        $(BUILD)/attn_array/reports/9_finish.rpt
top-gds:           $(BUILD)/attn_array/final/attn_array.gds

top: tile top-gds

# =============================================================================
# Tile views for the top
# =============================================================================

# Each view is written in a session of its own, so that a corner's timing
# model holds that corner's delays alone.
tile-views: $(TILE_VIEWS)

$(BUILD)/attn_tile/views/attn_tile.lef:         VIEW = lef
$(BUILD)/attn_tile/views/attn_tile_slow.lib:    VIEW = slow
$(BUILD)/attn_tile/views/attn_tile_typical.lib: VIEW = typical
$(BUILD)/attn_tile/views/attn_tile_fast.lib:    VIEW = fast

$(TILE_VIEWS): $(BUILD)/attn_tile/reports/9_finish.rpt $(call sum,attn_tile,flow/scripts/views.tcl)
	@mkdir -p $(@D) $(BUILD)/attn_tile/logs
	VIEW=$(VIEW) $(attn_tile_RUN) flow/scripts/views.tcl > $(BUILD)/attn_tile/logs/views_$(VIEW).log 2>&1 || \
	  (tail -20 $(BUILD)/attn_tile/logs/views_$(VIEW).log; exit 1)

# =============================================================================
# Hand-off views of the top
# =============================================================================

# The hand-off carries release 2.0: the tile and the top built from the
# sources of this commit. Releases 1.0 to 1.4 are rebuilt from their own
# commits (README).
TOP_RESULTS        = $(BUILD)/attn_array
results_attn_tile  = $(BUILD)/attn_tile
results_attn_array = $(TOP_RESULTS)

# The top's abstract and timing views for chip integration, one session a
# corner as for the tile.
TOP_VIEWS = $(TOP_RESULTS)/views/attn_array.lef \
            $(TOP_RESULTS)/views/attn_array_slow.lib \
            $(TOP_RESULTS)/views/attn_array_typical.lib \
            $(TOP_RESULTS)/views/attn_array_fast.lib

.PHONY: top-views handoff

top-views: $(TOP_VIEWS)

$(TOP_RESULTS)/views/attn_array.lef:         VIEW = lef
$(TOP_RESULTS)/views/attn_array_slow.lib:    VIEW = slow
$(TOP_RESULTS)/views/attn_array_typical.lib: VIEW = typical
$(TOP_RESULTS)/views/attn_array_fast.lib:    VIEW = fast

$(TOP_VIEWS): $(TOP_RESULTS)/reports/9_finish.rpt $(call sum,attn_array,flow/scripts/views.tcl)
	@mkdir -p $(@D) $(TOP_RESULTS)/logs
	VIEW=$(VIEW) LEVEL=attn_array RESULTS=$(TOP_RESULTS) $(PNR) flow/scripts/views.tcl > $(TOP_RESULTS)/logs/views_$(VIEW).log 2>&1 || \
	  (tail -20 $(TOP_RESULTS)/logs/views_$(VIEW).log; exit 1)

# Constraints of each level and mode for chip integration. The port budgets
# of constraints/ refer to the register nearest the mean clock arrival, which
# only a session on the final database can find, so one session per level and
# mode writes them with that register's clock pin named (LEVEL.MODE.sdc) and,
# for a timer without reference pins, with its arrival as a number at each
# corner (LEVEL.MODE.CORNER.sdc), and the figures of the original constraints
# beside them.
HANDOFF_SDC     ?= $(BUILD)/handoff_sdc_2.0
HANDOFF_MODES    = func shift
HANDOFF_CORNERS  = ss tt ff

handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SDC)/$(1).$(mode).$(corner).pin.sdc $(HANDOFF_SDC)/$(1).$(mode).$(corner).sdc))

define handoff_sdc_rule
$(HANDOFF_SDC)/$(1).%.ss.pin.sdc $(HANDOFF_SDC)/$(1).%.tt.pin.sdc $(HANDOFF_SDC)/$(1).%.ff.pin.sdc \
  $(HANDOFF_SDC)/$(1).%.ss.sdc $(HANDOFF_SDC)/$(1).%.tt.sdc $(HANDOFF_SDC)/$(1).%.ff.sdc $(HANDOFF_SDC)/$(1).%.slack: \
  $(results_$(1))/reports/9_finish.rpt constraints/$(1).%.sdc flow/scripts/handoff_sdc.tcl $(COMMON) $(2)
	@mkdir -p $$(@D)
	LEVEL=$(1) RESULTS=$(results_$(1)) MODE=$$* SDC=constraints/$(1).$$*.sdc OUT=$$(@D) \
	  $$(PNR) flow/scripts/handoff_sdc.tcl > $$(@D)/$(1).$$*.log 2>&1 || (tail -20 $$(@D)/$(1).$$*.log; exit 1)
endef

$(eval $(call handoff_sdc_rule,attn_tile,))
$(eval $(call handoff_sdc_rule,attn_array,$(TILE_VIEWS)))

# Everything that chip integration takes, in one folder with a list of
# checksums: the top's GDS (the tile inside), abstract, timing views at the
# three corners, routed netlist, parasitics and the constraints of each mode
# and corner, and the tile's views for a flat look inside.
HANDOFF ?= $(BUILD)/handoff

handoff_list = find . -type f ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort

handoff: $(TOP_RESULTS)/final/attn_array.gds $(TOP_VIEWS) $(TILE_VIEWS) $(call handoff_sdcs,attn_array) \
  $(call handoff_sdcs,attn_tile)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/attn_array $(HANDOFF)/attn_tile
	cp $(TOP_RESULTS)/final/attn_array.gds $(TOP_RESULTS)/final/attn_array.v \
	  $(TOP_RESULTS)/final/attn_array.spef $(TOP_VIEWS) \
	  $(call handoff_sdcs,attn_array) $(HANDOFF)/attn_array/
	cp $(BUILD)/attn_tile/final/attn_tile.gds $(BUILD)/attn_tile/final/attn_tile.v \
	  $(BUILD)/attn_tile/final/attn_tile.spef $(TILE_VIEWS) \
	  $(call handoff_sdcs,attn_tile) $(HANDOFF)/attn_tile/
	cd $(HANDOFF) && $(handoff_list) | xargs sha256sum > SHA256SUMS

# The hand-off read back as integration would, from its own files and the
# kit alone: the checksums, each level's slack in every mode and corner, from
# both forms of its constraints, in the router's timer against the figures of
# the flow, the numeric form in the open timer too, and the top's abstract
# and timing views against each other in a wrapper. The open timer captures
# an output budget at another arrival of its reference pin than the flow, so
# it reads the numeric form. It passes no rising edge through a clock gate
# whose test enable is held at 1, so in shift mode it leaves the registers
# behind the gates untimed: those sessions are shown and not judged. Where
# the open timer reads a figure better than the flow, it passes only if it
# equals the level's sign-off figure, since the two compute some cells' arcs
# alike and otherwise than the flow.
HANDOFF_CHECK     ?= $(BUILD)/handoff_check_2.0
HANDOFF_TOLERANCE  = 1.0
STA               ?= sta

.PHONY: handoff-check

handoff_check_env = LEVEL=$$level MODE=$$mode CORNER=$$corner FORM=$$form HANDOFF=$(HANDOFF) \
  REFERENCE=$(HANDOFF_SDC)/$$level.$$mode.slack FLOW_REPORT=$$results/reports/9_finish.rpt \
  TOLERANCE=$(HANDOFF_TOLERANCE) SIGNOFF_REPORT=$(BUILD)/signoff/$$level/report.json

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	cd $(HANDOFF) && sha256sum --quiet --strict -c SHA256SUMS
	cd $(HANDOFF) && $(handoff_list) > $(abspath $(HANDOFF_CHECK))/files.txt
	cut -c67- $(HANDOFF)/SHA256SUMS | LC_ALL=C sort | diff - $(HANDOFF_CHECK)/files.txt
	@status=0; \
	for level in attn_tile attn_array; do \
	  if [ $$level = attn_tile ]; then results=$(results_attn_tile); else results=$(results_attn_array); fi; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  for form in pin number; do \
	    log=$(HANDOFF_CHECK)/$$level.$$mode.$$corner.$$form.router.log; \
	    $(handoff_check_env) $(PNR) scripts/check_handoff.tcl > $$log 2>&1 || status=1; \
	    grep -q '^PASS: ' $$log || status=1; \
	    if grep -q '^Hand-off read-back' $$log; then sed -n '/^Hand-off read-back/,$$p' $$log; else tail -5 $$log; fi; \
	  done; \
	  form=number; log=$(HANDOFF_CHECK)/$$level.$$mode.$$corner.$$form.open.log; \
	  $(handoff_check_env) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff.tcl > $$log 2>&1 || status=1; \
	  if [ $$mode = shift ]; then grep -Eq '^(PASS|NOT JUDGED): ' $$log || status=1; else grep -q '^PASS: ' $$log || status=1; fi; \
	  if grep -q '^Hand-off read-back' $$log; then sed -n '/^Hand-off read-back/,$$p' $$log; else tail -5 $$log; fi; \
	done; done; done; \
	log=$(HANDOFF_CHECK)/views.log; \
	HANDOFF=$(HANDOFF) WORK=$(HANDOFF_CHECK) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/check_views.tcl > $$log 2>&1 || status=1; \
	grep -q '^PASS: ' $$log || status=1; \
	grep -v '^\[INFO' $$log; echo "warnings: $$(grep -c WARNING $$log)"; \
	exit $$status

# The hand-off's abstracts against those of an earlier release, rebuilt at
# that release's commit (README): outline, pin names, and the layer and place
# of every pin shape.
LEF_REFERENCE ?= $(error LEF_REFERENCE names the folder with the earlier attn_tile.lef and attn_array.lef)

.PHONY: lef-compare

lef-compare:
	@status=0; for level in attn_tile attn_array; do \
	  $(PYTHON) scripts/compare_lef.py --reference $(LEF_REFERENCE)/$$level.lef \
	    --candidate $(HANDOFF)/$$level/$$level.lef --macro $$level || status=1; \
	done; exit $$status

# =============================================================================
# Pictures
# =============================================================================

# The place-and-route tool draws none, so the pictures come from the DEF.
IMAGES = $(BUILD)/attn_tile/images/6_place.png $(BUILD)/attn_array/images/6_place.png \
         $(BUILD)/attn_tile/images/8_route.png $(BUILD)/attn_array/images/8_route.png

images: $(IMAGES)

$(BUILD)/%/images/6_place.png: $(BUILD)/%/6_place.odb flow/scripts/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* DEF=$(BUILD)/$*/6_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl > $(@D)/image.log 2>&1 || (tail -20 $(@D)/image.log; exit 1)

$(BUILD)/%/images/8_route.png: $(BUILD)/%/8_route.odb flow/scripts/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* DEF=$(BUILD)/$*/8_route.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl > $(@D)/route_image.log 2>&1 || (tail -20 $(@D)/route_image.log; exit 1)

doc-images: $(IMAGES)
	cp $(BUILD)/attn_tile/images/6_place.png doc/img/attn_tile_place.png
	cp $(BUILD)/attn_array/images/6_place.png doc/img/attn_array_place.png
	cp $(BUILD)/attn_tile/images/8_route.png doc/img/attn_tile_route.png
	cp $(BUILD)/attn_array/images/8_route.png doc/img/attn_array_route.png

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: signoff signoff-tile signoff-top tile-run-current top top-cts top-route top-finish top-gds

# Extra sign-off options, such as --record to write the runs' figures into
# runs/signoff.csv
SIGNOFF_FLAGS ?=

# Sign-off's own parallel jobs, which change none of its figures
SIGNOFF_JOBS ?= $(THREADS)

# Every check of the tile, on its synthesized netlist, final DEF and GDS
signoff-tile: tile
	signoff run signoff/attn_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/attn_tile

# The top's power and IR drop give each tile the power of the tile's own run,
# but only while that run read the tile's present GDS; else they fall back to
# Liberty power with a note alone. This own check stops the top's run first.
tile-run-current:
	$(PYTHON) scripts/check_tile_run.py --report $(BUILD)/signoff/attn_tile/report.json \
	  --gds $(BUILD)/attn_tile/final/attn_tile.gds --key build/attn_tile/final/attn_tile.gds

# Every check of the top, once the tile has run whole on the same GDS and RTL
signoff-top: top signoff-tile
	$(MAKE) tile-run-current
	signoff run signoff/attn_array.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/attn_array

# Every level from its sources, then the project's own checks of the top
signoff: signoff-tile signoff-top
	$(MAKE) -k own-checks checks hold-buffers spares final-utilization final-vt-share

# =============================================================================
# Own checks
# =============================================================================

CHECK = $(OPENROAD) -no_init -exit

.PHONY: check-tile check-top hold-buffers

checks: check-tile check-top

check-tile: $(call tile_stage,6_place)
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/6_place.def $(CHECK) scripts/check_floorplan.tcl
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/1_floorplan.def $(CHECK) scripts/check_utilization.tcl
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/6_place.def $(CHECK) scripts/check_vt_share.tcl

# Hold buffers of each level by the pins that their chains feed, against
# the level's goal
hold-buffers: $(BUILD)/attn_tile/reports/9_finish.rpt $(BUILD)/attn_array/reports/9_finish.rpt
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/final/attn_tile.def $(CHECK) scripts/count_hold_buffers.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/final/attn_array.def $(CHECK) scripts/count_hold_buffers.tcl

# Spare cells of each final layout: the list of each level, written to its
# reports, and the reach and area against the level's goals
.PHONY: spares final-utilization

spares: $(BUILD)/attn_tile/reports/9_finish.rpt $(BUILD)/attn_array/reports/9_finish.rpt
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/final/attn_tile.def OUT=$(BUILD)/attn_tile/reports/spares.csv \
	  $(CHECK) scripts/spare_list.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/final/attn_array.def OUT=$(BUILD)/attn_array/reports/spares.csv \
	  $(CHECK) scripts/spare_list.tcl
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/final/attn_tile.def $(CHECK) scripts/spare_reach.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/final/attn_array.def $(CHECK) scripts/spare_reach.tcl

# SLVT share of each final layout, after the hold and ECO stages' cells
.PHONY: final-vt-share

final-vt-share: $(BUILD)/attn_tile/reports/9_finish.rpt $(BUILD)/attn_array/reports/9_finish.rpt
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/final/attn_tile.def $(CHECK) scripts/check_vt_share.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/final/attn_array.def $(CHECK) scripts/check_vt_share.tcl

# Utilization of each final layout, with and without the spares
final-utilization: $(BUILD)/attn_tile/reports/9_finish.rpt $(BUILD)/attn_array/reports/9_finish.rpt
	LEVEL=attn_tile DEF=$(BUILD)/attn_tile/final/attn_tile.def STAGE=final $(CHECK) scripts/check_utilization.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/final/attn_array.def STAGE=final $(CHECK) scripts/check_utilization.tcl

check-top: $(call top_stage,6_place)
	LEVEL=attn_array DEF=$(BUILD)/attn_array/6_place.def $(CHECK) scripts/check_floorplan.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/1_floorplan.def TILE_REPORT=$(BUILD)/attn_tile/reports/6_place.rpt \
	  $(CHECK) scripts/check_utilization.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/6_place.def $(CHECK) scripts/check_channels.tcl
	LEVEL=attn_array DEF=$(BUILD)/attn_array/6_place.def $(CHECK) scripts/check_vt_share.tcl

FORCE:
