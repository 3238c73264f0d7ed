# ============================================================================
# checks.mk: the project's own checks
# ============================================================================
# Included at the end of the Makefile, after flow/flow.mk. Each check fails
# when its tool or its input is missing.

.PHONY: check-4k check-xprop check-internal check-scan cell-report eco-trial bump-check hold-margin power-report breakdown

VERILATOR   ?= verilator
IVERILOG    ?= iverilog
VVP         ?= vvp

SRAM_MODELS := sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv
ICG_MODEL   := tb/models/ICGx1_ASAP7_75t_L.sv

# ----------------------------------------------------------------------------
# 4K sequence on the RTL
# ----------------------------------------------------------------------------
# The bench runs the 4K frames of model/check_4k.py word for word against the
# model. It is built here with the project's clock-gate model and is not one
# of the sign-off runs. The expected results come from the rule of every
# other case, so cases-check covers them.
CHECK_4K_DIR := build/check_4k
CHECK_4K_BIN := $(CHECK_4K_DIR)/obj/Vscd_tb

tests/cases/frame_4k.scn: model/check_4k.py model/scenes.py
	$(PYTHON) model/check_4k.py --hist-bins $(HIST_BINS) --out tests/cases

$(CHECK_4K_BIN): $(ICG_MODEL) $(SRAM_MODELS) $(RTL_FILES) tb/scd_tb.sv
	@mkdir -p $(CHECK_4K_DIR)
	$(VERILATOR) --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --top-module scd_tb --Mdir $(CHECK_4K_DIR)/obj -o Vscd_tb \
	    $(ICG_MODEL) $(SRAM_MODELS) $(RTL_FILES) tb/scd_tb.sv > $(CHECK_4K_DIR)/build.log 2>&1 \
	    || (tail -30 $(CHECK_4K_DIR)/build.log; exit 1)

check-4k: $(CHECK_4K_BIN) tests/cases/frame_4k.scn tests/cases/frame_4k.exp
	$(CHECK_4K_BIN) +test=frame_4k +period_ns=1 > $(CHECK_4K_DIR)/frame_4k.log 2>&1; \
	status=$$?; \
	grep -E "matches|^ERROR|counters:|FIGURE|BENCH" $(CHECK_4K_DIR)/frame_4k.log | tail -n 16; \
	test $$status -eq 0 && grep -qx "BENCH PASS" $(CHECK_4K_DIR)/frame_4k.log \
	    && ! grep -qE "BENCH FAIL|^ERROR|%Error|Assertion failed" $(CHECK_4K_DIR)/frame_4k.log

# ----------------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------------
# Icarus starts every flop, latch and SRAM word unknown.
XPROP_DIR := build/check_xprop

check-xprop: $(ICG_MODEL) $(SRAM_MODELS) $(RTL_FILES) tests/xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	$(IVERILOG) -g2012 -s xprop_tb -o $(XPROP_DIR)/xprop.vvp \
	    $(ICG_MODEL) $(SRAM_MODELS) $(RTL_FILES) tests/xprop_tb.sv > $(XPROP_DIR)/compile.log 2>&1 \
	    || (cat $(XPROP_DIR)/compile.log; exit 1)
	$(VVP) -n $(XPROP_DIR)/xprop.vvp > $(XPROP_DIR)/xprop.log 2>&1; \
	status=$$?; \
	tail -n 16 $(XPROP_DIR)/xprop.log; \
	test $$status -eq 0 && grep -qx "XPROP PASS" $(XPROP_DIR)/xprop.log

# ----------------------------------------------------------------------------
# Internal state on one frame
# ----------------------------------------------------------------------------
# The testbench reads the detector's clock enable and divider count and the
# region pass signs by hierarchical names, so it cannot be a sign-off bench.
# INTERNAL_RTL runs it on another copy of rtl/.
INTERNAL_DIR ?= build/check_internal
INTERNAL_RTL ?= rtl
INTERNAL_SRC := $(patsubst rtl/%,$(INTERNAL_RTL)/%,$(RTL_FILES))

check-internal: $(ICG_MODEL) $(SRAM_MODELS) $(INTERNAL_SRC) tests/internal_tb.sv
	@mkdir -p $(INTERNAL_DIR)
	$(IVERILOG) -g2012 -s internal_tb -o $(INTERNAL_DIR)/internal.vvp \
	    $(ICG_MODEL) $(SRAM_MODELS) $(INTERNAL_SRC) tests/internal_tb.sv > $(INTERNAL_DIR)/compile.log 2>&1 \
	    || (cat $(INTERNAL_DIR)/compile.log; exit 1)
	$(VVP) -n $(INTERNAL_DIR)/internal.vvp > $(INTERNAL_DIR)/internal.log 2>&1; \
	status=$$?; \
	tail -n 16 $(INTERNAL_DIR)/internal.log; \
	test $$status -eq 0 && grep -qx "INTERNAL PASS" $(INTERNAL_DIR)/internal.log

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_DIR    := build/check_scan
SCAN_DB     ?= $(SCD_BUILD)/5_2_stitch.odb
SCAN_REPORT ?= $(SCD_BUILD)/reports/scan_chains.txt
KIT_MODELS  := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# Netlist, chain table and the testbench's chain functions
$(SCAN_DIR)/scd_scan.v: $(SCAN_DB) scripts/scan_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_OUT=$(SCAN_DIR) SCAN_REPORT=$(SCAN_REPORT) \
	    $(OPENROAD) -no_init -exit scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || (rm -f $@; tail -5 $(SCAN_DIR)/netlist.log; exit 1)
	@cat $(SCAN_DIR)/chains.txt

# The kit has Verilog models of its RVT cells only. The L and SL cells have
# the same functions, so each flavour gets a renamed copy. Flop outputs get
# 10 ps, because a gated clock arrives a zero-delay gate after the clock and
# must not see the new data.
$(SCAN_DIR)/cells.v: $(KIT_MODELS)
	@mkdir -p $(SCAN_DIR)
	@test -n "$(KIT_MODELS)" || (echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1)
	for vt in L R SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #(0.01) (\2,/' $(KIT_MODELS); \
	done > $@

check-scan: $(SCAN_DIR)/scd_scan.v $(SCAN_DIR)/cells.v $(SRAM_MODELS) tests/scan_tb.sv
	$(IVERILOG) -g2012 -s scan_tb -I $(SCAN_DIR) -o $(SCAN_DIR)/scan.vvp \
	    $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(SCAN_DIR)/scd_scan.v tests/scan_tb.sv > $(SCAN_DIR)/compile.log 2>&1 \
	    || (grep -v "sorry: ifnone" $(SCAN_DIR)/compile.log | tail -20; exit 1)
	$(VVP) -n $(SCAN_DIR)/scan.vvp > $(SCAN_DIR)/scan.log 2>&1; \
	status=$$?; \
	tail -n 20 $(SCAN_DIR)/scan.log; \
	test $$status -eq 0 && grep -qx "SCAN PASS" $(SCAN_DIR)/scan.log

# ----------------------------------------------------------------------------
# Vt mix and utilization
# ----------------------------------------------------------------------------
CELL_DB  ?= $(SCD_BUILD)/6_final.odb
CELL_OUT ?= $(SCD_BUILD)/reports/cells.txt

cell-report: $(CELL_DB)
	@mkdir -p $(dir $(CELL_OUT))
	$(OPENROAD) -python -no_init -exit scripts/cell_report.py $(CELL_DB) > $(CELL_OUT) 2>&1; \
	status=$$?; \
	sed -n '/^database/,$$p' $(CELL_OUT); \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Hold margin at FF
# ----------------------------------------------------------------------------
# The specification keeps 10 ps of hold at FF in both modes for the kit
# update, on the final layout's extracted FF parasitics.
HOLD_DB   ?= $(SCD_BUILD)/6_final.odb
HOLD_SPEF ?= $(VIEWS_DIR)/scd_FF.spef
HOLD_DIR  ?= $(SCD_BUILD)/reports/hold_margin

hold-margin: $(HOLD_DB) $(HOLD_SPEF)
	@mkdir -p $(HOLD_DIR)
	@status=0; for mode in func shift; do \
	    HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_MODE=$$mode HOLD_PATHS=$(HOLD_DIR)/paths_$$mode.txt THREADS=$(THREADS) \
	        $(OPENROAD) -no_init -exit scripts/hold_margin.tcl > $(HOLD_DIR)/$$mode.log 2>&1 || status=1; \
	    sed -n '/^Hold margin/,$$p' $(HOLD_DIR)/$$mode.log; \
	done; exit $$status

# ----------------------------------------------------------------------------
# ECO margin trial
# ----------------------------------------------------------------------------
# The routed database timed at SS with the kit update's wire capacitance and
# xp33 twins, against the frozen setup target.
TRIAL_DIR := $(SCD_BUILD)/reports/eco_trial

eco-trial: $(SCD_BUILD)/6_final.odb $(SCD_BUILD)/dont_use.txt
	@mkdir -p $(TRIAL_DIR)
	TRIAL_DB=$(SCD_BUILD)/6_final.odb TRIAL_OUT=$(TRIAL_DIR) TRIAL_TWINS=$(SCD_BUILD)/reports/xp33_cells.txt THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -exit scripts/eco_margin_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1; \
	status=$$?; \
	sed -n '/^ECO margin trial/,$$p' $(TRIAL_DIR)/trial.log; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# signoff/scd_common.toml holds the feed points under the bumps. They follow
# the die and the M9 straps, and are written again by scripts/bump_sources.py
# when either changes.
bump-check: $(SCD_BUILD)/6_final.odb
	$(OPENROAD) -python -no_init -exit scripts/bump_sources.py $(SCD_BUILD)/6_final.odb signoff/scd_common.toml 2>&1 | tail -n 1; \
	test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Power by mode and corner
# ----------------------------------------------------------------------------
# func takes the activity that the sign-off power check wrote from the
# workload, so make signoff must have run. shift has no workload, and its
# activity is an estimate. One session for each mode and corner.
POWER_DB       ?= $(SCD_BUILD)/6_final.odb
POWER_VIEWS    ?= $(VIEWS_DIR)
POWER_ACTIVITY ?= build/signoff/scd/activity/activity.tcl
POWER_OUT      ?= $(SCD_BUILD)/reports/power

power-report: $(POWER_DB)
	@mkdir -p $(POWER_OUT)
	@status=0; for mode in func shift; do for corner in TT SS; do \
	    POWER_DB=$(POWER_DB) POWER_CORNER=$$corner POWER_MODE=$$mode POWER_SPEF=$(POWER_VIEWS)/scd_$$corner.spef \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) THREADS=$(THREADS) \
	        $(OPENROAD) -no_init -exit scripts/power_report.tcl > $(POWER_OUT)/$${mode}_$$corner.txt 2>&1 || status=1; \
	    sed -n '/^Power report/,$$p' $(POWER_OUT)/$${mode}_$$corner.txt; \
	    grep -h '^power_report:' $(POWER_OUT)/$${mode}_$$corner.txt; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Hold buffers by class, power by unit and clock-gate coverage
# ----------------------------------------------------------------------------
# One database with its views and the workload's activity. The tables of
# runs/r13_causes.rst came from these reports. Release 1.1 limits the hold
# buffers of the frozen design (all, and those on the scan chains) and the
# standard-cell power in func at TT. All three reports run, and the target
# fails at the end where one failed.
BREAKDOWN_DB          ?= $(SCD_BUILD)/6_final.odb
BREAKDOWN_VIEWS       ?= $(VIEWS_DIR)
BREAKDOWN_ACTIVITY    ?= build/signoff/scd/activity/activity.tcl
BREAKDOWN_OUT         ?= $(SCD_BUILD)/reports/breakdown
BREAKDOWN_HOLD_LIMIT  ?= 4000
BREAKDOWN_SCAN_LIMIT  ?= 2000
BREAKDOWN_POWER_LIMIT ?= 19.5

breakdown: $(BREAKDOWN_DB)
	@mkdir -p $(BREAKDOWN_OUT)
	@status=0; \
	HOLD_DB=$(BREAKDOWN_DB) HOLD_SPEF=$(BREAKDOWN_VIEWS)/scd_FF.spef HOLD_CORNER=FF HOLD_OUT=$(BREAKDOWN_OUT)/hold_classes.txt \
	    HOLD_LIMIT=$(BREAKDOWN_HOLD_LIMIT) HOLD_SCAN_LIMIT=$(BREAKDOWN_SCAN_LIMIT) \
	    $(OPENROAD) -no_init -exit scripts/hold_classes.tcl > $(BREAKDOWN_OUT)/hold_classes.log 2>&1 || status=1; \
	sed -n '/^Hold buffers by class/,/^Classes/p' $(BREAKDOWN_OUT)/hold_classes.txt; \
	grep -h '^hold_classes:' $(BREAKDOWN_OUT)/hold_classes.log; \
	POWER_DB=$(BREAKDOWN_DB) POWER_CORNER=TT POWER_SPEF=$(BREAKDOWN_VIEWS)/scd_TT.spef \
	    POWER_ACTIVITY=$(BREAKDOWN_ACTIVITY) POWER_FLOPS=$(BREAKDOWN_OUT)/flops_TT.txt POWER_CELL_LIMIT_MW=$(BREAKDOWN_POWER_LIMIT) \
	    $(OPENROAD) -no_init -exit scripts/power_units.tcl > $(BREAKDOWN_OUT)/power_units.txt 2>&1 || status=1; \
	sed -n '/^Groups, summed/,/^$$/p' $(BREAKDOWN_OUT)/power_units.txt; \
	grep -h '^power_units:' $(BREAKDOWN_OUT)/power_units.txt; \
	GATING_DB=$(BREAKDOWN_DB) GATING_ACTIVITY=$(BREAKDOWN_ACTIVITY) GATING_FLOPS=$(BREAKDOWN_OUT)/flops_TT.txt \
	    $(OPENROAD) -no_init -exit scripts/gating_coverage.tcl > $(BREAKDOWN_OUT)/gating.txt 2>&1 || status=1; \
	grep -h '^gating_coverage:\|gated flops\|ungated flops' $(BREAKDOWN_OUT)/gating.txt; \
	exit $$status
