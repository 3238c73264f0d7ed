# ============================================================================
# eco.mk: late kit update by ECO on the frozen database
# ============================================================================
# Included by the Makefile after flow/flow.mk and flow/checks.mk. The ECO
# starts from the signed-off frozen database, whose netlist and placement
# digest flow/frozen_start.txt records.

.PHONY: kit-update kit-update-test eco-start eco-start-record eco-build eco-views eco-check eco views-commit eco-views-commit release-views

KIT_DIR     := build/kit_update
KIT_FILES   := $(KIT_DIR)/dont_use.txt $(KIT_DIR)/banned.txt $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
ECO_TCL     := flow/eco_load.tcl $(STAGE_TCL)
ECO_VIEWS   := $(SCD_BUILD)/eco_views
ECO_CONFIG  := signoff/scd_eco.toml
FROZEN_DB   := $(SCD_BUILD)/6_final.odb
ECO_DB      := $(SCD_BUILD)/eco_final.odb

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------
# The updated copies are written again on every run and replaced only where
# their content changed, so the stages below follow content, not dates.
$(KIT_FILES) &: flow/kit_update.py FORCE
	@mkdir -p $(KIT_DIR)
	@$(PYTHON) flow/kit_update.py $(KIT_DIR).new --diff-excerpt $(KIT_DIR).new/diff_excerpt.txt
	@for file in $(notdir $(KIT_FILES)) kit_digest.txt diff_excerpt.txt; do \
	    cmp -s $(KIT_DIR).new/$$file $(KIT_DIR)/$$file || cp $(KIT_DIR).new/$$file $(KIT_DIR)/$$file; \
	done; rm -rf $(KIT_DIR).new

kit-update: $(KIT_FILES)

# The script on the installed kit and on broken copies of it.
kit-update-test:
	PYTHON=$(PYTHON) bash flow/kit_update_test.sh build/kit_update_test

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The rebuilt frozen database must be the one that signed off.
$(SCD_BUILD)/eco_start.ok: $(FROZEN_DB) flow/frozen_start.txt scripts/db_digest.py
	$(OPENROAD) -python -no_init -exit scripts/db_digest.py $(FROZEN_DB) --expect flow/frozen_start.txt 2>&1 | tail -n 3; \
	test $${PIPESTATUS[0]} -eq 0
	@touch $@

eco-start: $(SCD_BUILD)/eco_start.ok

# Writes the record after a frozen design has signed off.
eco-start-record: $(FROZEN_DB)
	$(OPENROAD) -python -no_init -exit scripts/db_digest.py $(FROZEN_DB) --write flow/frozen_start.txt 2>&1 | tail -n 2

# ----------------------------------------------------------------------------
# Swap, repair and route
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,eco_swap,$(FROZEN_DB) flow/eco_swap.tcl $(ECO_TCL) $(KIT_FILES) $(SCD_BUILD)/dont_use.txt))

# The start check runs first, but its date does not make the swap run again:
# the swap follows the frozen database's content through its stamp.
$(SCD_BUILD)/eco_1_swap.odb: $(SCD_BUILD)/eco_swap.sha1 | $(SCD_BUILD)/eco_start.ok
	$(call run_stage,flow/eco_swap.tcl,eco_1_swap)

$(eval $(call content_stamp,eco_repair,$(SCD_BUILD)/eco_1_swap.odb flow/eco_repair.tcl flow/hold_repair.tcl $(ECO_TCL) $(KIT_FILES) $(SDC_FILES) $(SCD_BUILD)/dont_use.txt))

$(SCD_BUILD)/eco_2_repair.odb $(SCD_BUILD)/eco_3_route.odb &: $(SCD_BUILD)/eco_repair.sha1
	$(call run_stage,flow/eco_repair.tcl,eco_3_route)

$(eval $(call content_stamp,eco_fix,$(SCD_BUILD)/eco_3_route.odb flow/route_fix.tcl $(STAGE_TCL) $(SDC_FILES) $(KIT_FILES)))

$(SCD_BUILD)/eco_4_fix.odb: export FIX_IN  = eco_3_route.odb
$(SCD_BUILD)/eco_4_fix.odb: export FIX_OUT = eco_4_fix.odb
$(SCD_BUILD)/eco_4_fix.odb: export FIX_DRC = eco_route_drc.rpt
$(SCD_BUILD)/eco_4_fix.odb: export FIX_RCX = $(KIT_DIR)/rcx_patterns.rules
$(SCD_BUILD)/eco_4_fix.odb: $(SCD_BUILD)/eco_fix.sha1
	$(call run_stage,flow/route_fix.tcl,eco_4_fix)

$(eval $(call content_stamp,eco_final,$(SCD_BUILD)/eco_4_fix.odb flow/finish.tcl $(STAGE_TCL)))

$(ECO_DB): export FINAL_IN  = eco_4_fix.odb
$(ECO_DB): export FINAL_OUT = eco_final
$(ECO_DB): $(SCD_BUILD)/eco_final.sha1
	$(call run_stage,flow/finish.tcl,eco_final)

$(eval $(call stream_gds,eco_final))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
$(eval $(call hand_off_views,$(ECO_DB),$(ECO_VIEWS),$(KIT_DIR)/rcx_patterns.rules,$(KIT_FILES)))

eco-views: $(call VIEW_FILES,$(ECO_VIEWS))

eco-build: $(SCD_BUILD)/eco_final.gds eco-views

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Banned cells and changed instances against the frozen start.
ECO_CHECK_DB ?= $(ECO_DB)

eco-check: $(FROZEN_DB) $(ECO_CHECK_DB)
	@mkdir -p $(SCD_BUILD)/reports
	$(OPENROAD) -python -no_init -exit scripts/eco_check.py $(FROZEN_DB) $(ECO_CHECK_DB) > $(SCD_BUILD)/reports/eco_check.txt 2>&1; \
	status=$$?; \
	sed -n '/^ECO check/,$$p' $(SCD_BUILD)/reports/eco_check.txt; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# ECO and its sign-off
# ----------------------------------------------------------------------------
# The ECO's sign-off and own checks all run, and the target fails at the end
# where one failed.
eco: eco-build
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/scd_eco || status=1; \
	$(MAKE) eco-check || status=1; \
	$(MAKE) cell-report CELL_DB=$(ECO_DB) CELL_OUT=$(SCD_BUILD)/reports/eco_cells.txt || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(ECO_DB) CLOCK_VIEWS=$(ECO_VIEWS) CLOCK_OUT=$(SCD_BUILD)/reports/eco_clock \
	    CLOCK_SKEW_LIMIT=$(RELEASE_SKEW_LIMIT) || status=1; \
	$(MAKE) check-scan SCAN_DB=$(ECO_DB) SCAN_DIR=build/check_scan_eco SCAN_REPORT=$(SCD_BUILD)/reports/scan_chains_cts.txt || status=1; \
	$(MAKE) power-report POWER_DB=$(ECO_DB) POWER_VIEWS=$(ECO_VIEWS) POWER_ACTIVITY=build/signoff/scd_eco/activity/activity.tcl \
	    POWER_OUT=$(SCD_BUILD)/reports/eco_power || status=1; \
	$(MAKE) breakdown BREAKDOWN_DB=$(ECO_DB) BREAKDOWN_VIEWS=$(ECO_VIEWS) BREAKDOWN_ACTIVITY=build/signoff/scd_eco/activity/activity.tcl \
	    BREAKDOWN_OUT=$(SCD_BUILD)/reports/eco_breakdown BREAKDOWN_HOLD_LIMIT= BREAKDOWN_SCAN_LIMIT= BREAKDOWN_POWER_LIMIT=19.8 || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco: some checks failed, see above"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
COMMITTED_VIEWS := scd.lef scd_SS.lib scd_TT.lib scd_FF.lib scd_func.sdc scd_shift.sdc

views-commit: $(call VIEW_FILES,$(VIEWS_DIR))
	@mkdir -p views/frozen
	@for file in $(COMMITTED_VIEWS); do cp $(VIEWS_DIR)/$$file views/frozen/$$file; done

eco-views-commit: $(call VIEW_FILES,$(ECO_VIEWS))
	@mkdir -p views/eco
	@for file in $(COMMITTED_VIEWS); do cp $(ECO_VIEWS)/$$file views/eco/$$file; done

# Size and digest of the rebuilt views that are not committed (netlist, SPEF
# and GDS) of both designs, for the release note. Each table names the
# command that wrote it, which can also run on its own in another checkout.
release-views: $(call VIEW_FILES,$(VIEWS_DIR)) $(SCD_BUILD)/6_final.gds $(call VIEW_FILES,$(ECO_VIEWS)) $(SCD_BUILD)/eco_final.gds
	@{ printf '%s\n' "==========================================================" \
	      "Release 1.2: rebuilt views, sizes and digests" \
	      "==========================================================" "" \
	      "Generated by make release-views: each table by the command in the" \
	      "comment above it, in the checkout of the sign-off runs, after them." "" \
	      "ECO design (handed off)" "=======================" "" && \
	   $(PYTHON) scripts/release_views.py eco $(ECO_VIEWS) $(SCD_BUILD)/eco_final.gds && \
	   printf '%s\n' "" "Frozen design" "=============" "" && \
	   $(PYTHON) scripts/release_views.py frozen $(VIEWS_DIR) $(SCD_BUILD)/6_final.gds; } > doc/release_views.rst.new
	@mv doc/release_views.rst.new doc/release_views.rst
