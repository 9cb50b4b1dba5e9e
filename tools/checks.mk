# =============================================================================
# checks.mk : scan shift, four-state, flat timing and clock tree runs
# =============================================================================

BUILD   ?= build
THREADS ?= 4

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECKS_DIR = $(BUILD)/checks
SIM        = poppy sim --timescale 1ps/1ps --threads $(THREADS)
TIMER      = laypnr -no_init -no_splash -exit -threads $(THREADS)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Each level's final netlist once it is routed, else its placed one. The
# parasitics are read only when both levels are routed, since a flat run
# with wires on one level and none on the other times neither.
TOP_FINAL  = $(BUILD)/attn_array/final
TILE_FINAL = $(BUILD)/attn_tile/final

CHECK_TOP_NETLIST  ?= $(firstword $(wildcard $(TOP_FINAL)/attn_array.v) $(BUILD)/attn_array/6_place.v)
CHECK_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_FINAL)/attn_tile.v) $(BUILD)/attn_tile/6_place.v)

CHECK_ROUTED    = $(and $(wildcard $(TOP_FINAL)/attn_array.v),$(wildcard $(TILE_FINAL)/attn_tile.v))
CHECK_TOP_SPEF  ?= $(if $(CHECK_ROUTED),$(TOP_FINAL)/attn_array.spef)
CHECK_TILE_SPEF ?= $(if $(CHECK_ROUTED),$(TILE_FINAL)/attn_tile.spef)

CHECK_RTL   ?= $(sort $(wildcard rtl/*.sv))
SRAM_MODEL  ?= tb/fakeram_256x64.sv
CELL_MODELS  = $(CHECKS_DIR)/cells/cells.f

# Flip-flops of a netlist with their roles: "spare" for a spare flop still
# unused (SI and SE on a tie net of its own cluster, QN open), "used" for a
# spare flop wired otherwise, "off" for a plain flop (the layout's floorplan
# check holds these to the level's scan_off_chain list) and "chain" for the
# rest. Every other flop must sit on a chain. An instance may span several lines and
# is read up to its semicolon.
flop_roles = awk ' \
  function pin(text, name,   start) { \
    start = index(text, "." name "("); \
    if (!start) return ""; \
    text = substr(text, start + length(name) + 2); \
    text = substr(text, 1, index(text, ")") - 1); \
    gsub(/[ \t]/, "", text); \
    return text; \
  } \
  /^[ \t]*(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_/ { statement = ""; open = 1 } \
  open { statement = statement " " $$0 } \
  open && /;/ { \
    open = 0; \
    split(statement, words); \
    name = words[2]; \
    role = "chain"; \
    if (words[1] ~ /^DFF/) role = "off"; \
    if (match(name, /^spare_c[0-9]+_/)) { \
      tie = "^" substr(name, 1, RLENGTH) "low_[0-9]+$$"; \
      unused = pin(statement, "SI") ~ tie && pin(statement, "SE") ~ tie && pin(statement, "QN") == ""; \
      role = unused ? "spare" : "used"; \
    } \
    print role, name; \
  }' $(1)
list_flops  = $(call flop_roles,$(1)) > $(2) && \
  echo "unused spare flops left out of the chains (SI and SE tied, QN open): $$(grep -c '^spare ' $(2))," \
  "plain flops kept off the chains: $$(grep -c '^off ' $(2))," \
  "spare flops in use and counted: $$(grep -c '^used ' $(2)), all flops with their roles in $(2)"
count_flops = $$(grep -cvE '^(spare|off) ' $(1))

# A run passes on exit 0 and its own verdict line; a crash, a time-out or a
# missing line fails it.
verdict = grep -qx '$(2)' $(1) || (echo "FAIL no '$(2)' in $(1)"; exit 1)

need = @for file in $(1); do test -f $$file || { echo "FAIL missing input $$file"; exit 1; }; done

.PHONY: own-checks scan-shift scan-shift-tile scan-shift-top xcheck xcheck-rtl xcheck-netlist bench-850
.PHONY: flat-timing flat-timing-ss flat-timing-ff clock-tree clock-tree-ss clock-tree-tt clock-tree-ff
.PHONY: loop-clock-report

own-checks: scan-shift xcheck flat-timing clock-tree bench-850

# -----------------------------------------------------------------------------
# Cell models for netlist runs
# -----------------------------------------------------------------------------
$(CELL_MODELS): scripts/sim_cells.sh tests/seq_cells.sv
	scripts/sim_cells.sh $(CHECKS_DIR)/cells

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(CELL_MODELS)
	$(call need,$(CHECK_TILE_NETLIST))
	@mkdir -p $(CHECKS_DIR)/scan_tile
	@$(call list_flops,$(CHECK_TILE_NETLIST),$(CHECKS_DIR)/scan_tile/flops.txt)
	$(SIM) -nospecify -f $(CELL_MODELS) $(CHECK_TILE_NETLIST) tests/scan_chain.sv tests/scan_shift_tile_tb.sv \
	  --top scan_shift_tile_tb +flops=$(call count_flops,$(CHECKS_DIR)/scan_tile/flops.txt) \
	  > $(CHECKS_DIR)/scan_tile/sim.log 2>&1; status=$$?; \
	  sed -n '/chain  /,$$p' $(CHECKS_DIR)/scan_tile/sim.log; test $$status -eq 0
	@$(call verdict,$(CHECKS_DIR)/scan_tile/sim.log,SCAN PASS)

scan-shift-top: $(CELL_MODELS)
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(SRAM_MODEL))
	@mkdir -p $(CHECKS_DIR)/scan_top
	@$(call list_flops,$(CHECK_TOP_NETLIST),$(CHECKS_DIR)/scan_top/flops_top.txt)
	@$(call list_flops,$(CHECK_TILE_NETLIST),$(CHECKS_DIR)/scan_top/flops_tile.txt)
	$(SIM) -nospecify -f $(CELL_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(SRAM_MODEL) \
	  tests/scan_chain.sv tests/scan_shift_array_tb.sv --top scan_shift_array_tb \
	  +top_flops=$(call count_flops,$(CHECKS_DIR)/scan_top/flops_top.txt) \
	  +tile_flops=$(call count_flops,$(CHECKS_DIR)/scan_top/flops_tile.txt) \
	  > $(CHECKS_DIR)/scan_top/sim.log 2>&1; status=$$?; \
	  sed -n '/chain  /,$$p' $(CHECKS_DIR)/scan_top/sim.log; test $$status -eq 0
	@$(call verdict,$(CHECKS_DIR)/scan_top/sim.log,SCAN PASS)

# -----------------------------------------------------------------------------
# Four-state run after reset
# -----------------------------------------------------------------------------
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call need,$(CHECK_RTL) $(SRAM_MODEL))
	@mkdir -p $(CHECKS_DIR)/xcheck_rtl
	$(SIM) $(CHECK_RTL) $(SRAM_MODEL) tests/seq_cells.sv tests/xcheck_tb.sv --top xcheck_tb \
	  > $(CHECKS_DIR)/xcheck_rtl/sim.log 2>&1; status=$$?; \
	  sed -n '/ output /,$$p' $(CHECKS_DIR)/xcheck_rtl/sim.log; test $$status -eq 0
	@$(call verdict,$(CHECKS_DIR)/xcheck_rtl/sim.log,XCHECK PASS)

xcheck-netlist: $(CELL_MODELS)
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(SRAM_MODEL))
	@mkdir -p $(CHECKS_DIR)/xcheck_netlist
	$(SIM) -nospecify -f $(CELL_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(SRAM_MODEL) \
	  tests/xcheck_tb.sv --top xcheck_tb \
	  > $(CHECKS_DIR)/xcheck_netlist/sim.log 2>&1; status=$$?; \
	  sed -n '/ output /,$$p' $(CHECKS_DIR)/xcheck_netlist/sim.log; test $$status -eq 0
	@$(call verdict,$(CHECKS_DIR)/xcheck_netlist/sim.log,XCHECK PASS)

# -----------------------------------------------------------------------------
# Bench at 850 MHz, four-state
# -----------------------------------------------------------------------------
# The runs whose checks follow the ratio of clk to ring_clk, with sign-off's
# plusargs and clk at 1.176 ns. Sign-off's entries carry the 1.0 ns period
# first, and the bench takes the first match, so that period is taken out.
BENCH_PERIOD  ?= 1.176
BENCH_TIMEOUT ?= 300
BENCH_RTL     ?= $(CHECK_RTL)
BENCH_DIR      = $(CHECKS_DIR)/bench_$(BENCH_PERIOD)
BENCH_MAIN     = model/attn_model_pkg.sv tb/attn_array_tb.sv
BENCH_PROBE    = tests/attn_array_probe_tb.sv
BENCH_RESET    = tests/attn_array_reset_tb.sv

# First entry of a run list whose test is $(2), without its period
bench_args = $(shell grep -o '"+test=$(2) [^"]*"' $(1) | head -1 | tr -d '"' | sed 's/ *+period_ns=[^ ]*//g')

# One run: top, bench files, plusargs and log name
bench_run = { test -n '$(3)' || { echo "FAIL $(4): no plusargs found"; false; }; } && \
  { timeout $(BENCH_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 $(BENCH_RTL) $(SRAM_MODEL) tests/seq_cells.sv $(2) \
      --top $(1) $(3) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(4).log 2>&1; status=$$?; \
    echo "$(4) ($(3) +period_ns=$(BENCH_PERIOD)): exit $$status, $$(grep -xE 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$(4).log || echo 'no verdict')"; \
    test $$status -eq 0 && grep -qx 'BENCH PASS' $(BENCH_DIR)/$(4).log && ! grep -qx 'BENCH FAIL' $(BENCH_DIR)/$(4).log; }

bench-850:
	$(call need,$(BENCH_RTL) $(SRAM_MODEL) tests/seq_cells.sv $(BENCH_MAIN) $(BENCH_PROBE) $(BENCH_RESET))
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	  $(call bench_run,attn_array_tb,$(BENCH_MAIN),$(call bench_args,designs/attn_array.json,ring$(comma)stall),ring) || failed=$$((failed + 1)); \
	  $(call bench_run,attn_array_tb,$(BENCH_MAIN),$(call bench_args,designs/attn_array.json,held),held) || failed=$$((failed + 1)); \
	  $(call bench_run,attn_array_tb,$(BENCH_MAIN),$(call bench_args,designs/attn_array.json,held_resets$(comma)stall_resets),held_resets) || failed=$$((failed + 1)); \
	  $(call bench_run,attn_array_probe_tb,$(BENCH_PROBE),$(call bench_args,signoff/attn_array.toml,snapshot),probe_snapshot) || failed=$$((failed + 1)); \
	  $(call bench_run,attn_array_reset_tb,$(BENCH_RESET),$(call bench_args,signoff/attn_array.toml,hold_reset),reset_hold) || failed=$$((failed + 1)); \
	  test $$failed -eq 0 || { echo "FAIL $$failed of 5 runs at $(BENCH_PERIOD) ns, logs in $(BENCH_DIR)"; exit 1; }
	@echo "BENCH-850 PASS: 5 of 5 runs at $(BENCH_PERIOD) ns"

# -----------------------------------------------------------------------------
# Flat timing and clock tree, one session a corner
# -----------------------------------------------------------------------------
# The commit that the logs name, marked when the checks' own sources differ
# from it
FLAT_SOURCES = scripts/read_flat.tcl scripts/flat_timing.tcl scripts/clock_tree_check.tcl \
               constraints/attn_array.func.sdc tools/checks.mk
CHECK_SOURCE = $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(if \
               $(shell git status --porcelain -- $(FLAT_SOURCES) 2>/dev/null),+modified)

FLAT_ENV = TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
           TOP_SPEF=$(CHECK_TOP_SPEF) TILE_SPEF=$(CHECK_TILE_SPEF) SOURCE=$(CHECK_SOURCE) \
           SETUP_GOAL=$(FLAT_SETUP_GOAL)

flat-timing: flat-timing-ss flat-timing-ff
clock-tree: clock-tree-ss clock-tree-tt clock-tree-ff

flat-timing-ss flat-timing-ff:              CHECK_SCRIPT = scripts/flat_timing.tcl
clock-tree-ss clock-tree-tt clock-tree-ff:  CHECK_SCRIPT = scripts/clock_tree_check.tcl
flat-timing-ss clock-tree-ss:               CHECK_CORNER = ss
clock-tree-tt:                              CHECK_CORNER = tt
flat-timing-ff clock-tree-ff:               CHECK_CORNER = ff

flat-timing-ss flat-timing-ff clock-tree-ss clock-tree-tt clock-tree-ff:
	@mkdir -p $(CHECKS_DIR)/flat
	$(FLAT_ENV) CORNER=$(CHECK_CORNER) $(TIMER) $(CHECK_SCRIPT) > $(CHECKS_DIR)/flat/$@.log 2>&1; status=$$?; \
	  grep -vE '^(read |generated-by|figure |\[WARNING)' $(CHECKS_DIR)/flat/$@.log; test $$status -eq 0
	@grep -qE ': pass$$' $(CHECKS_DIR)/flat/$@.log || (echo "FAIL no verdict in $(CHECKS_DIR)/flat/$@.log"; exit 1)

# -----------------------------------------------------------------------------
# Loop and clock datasheet
# -----------------------------------------------------------------------------
# Written from the logs of the last flat runs, which must name the same
# commit. TILE_RUN and TOP_RUN name the layout runs that they read.
LOOP_CLOCK_LOGS = $(addprefix $(CHECKS_DIR)/flat/,flat-timing-ss.log flat-timing-ff.log \
                  clock-tree-ss.log clock-tree-tt.log clock-tree-ff.log)

# Inputs given on the command line are named in the datasheet's command
LOOP_CLOCK_INPUTS = CHECKS_DIR CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF
LOOP_CLOCK_GIVEN  = $(strip $(foreach name,$(LOOP_CLOCK_INPUTS),$(if \
                      $(filter command line,$(origin $(name))),$(name)=$($(name)))))

# Named with the checks on one command line, it runs after them.
loop-clock-report: $(filter flat-timing clock-tree,$(MAKECMDGOALS))
	$(call need,$(LOOP_CLOCK_LOGS))
	$(PYTHON) scripts/loop_clock_report.py --logs $(CHECKS_DIR)/flat \
	  --tile-run "$(TILE_RUN)" --top-run "$(TOP_RUN)" --limits signoff/attn_array.limits.toml \
	  --command "make flat-timing clock-tree loop-clock-report TILE_RUN=$(TILE_RUN) TOP_RUN=$(TOP_RUN)$(if $(LOOP_CLOCK_GIVEN), $(LOOP_CLOCK_GIVEN))" \
	  --out doc/loop_clock.rst
