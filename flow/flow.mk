# ============================================================================
# flow.mk: synthesis, physical stages and hand-off views
# ============================================================================
# Each stage is a file target on its database. A stage is rebuilt when the
# content of its inputs changes: its stamp holds their sha1sums and is
# rewritten only when they differ, so dates alone never trigger a run.

FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 4
OPENROAD     ?= openroad
PYTHON       ?= python3

SCD_BUILD    := build/scd

# $(file) writes while make expands a recipe, before any mkdir in it runs.
$(shell mkdir -p $(SCD_BUILD))
ORFS_RESULTS := $(SCD_BUILD)/orfs/results/asap7/scd/base
ORFS_REPORTS := $(SCD_BUILD)/orfs/reports/asap7/scd/base

RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES    := constraints/scd_func.sdc constraints/scd_shift.sdc constraints/scd_common.sdc
STAGE_TCL    := flow/load.tcl flow/settings.tcl
CELL_LEFS    := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: synth floorplan pdn scan place cts route route-repair route-fix final gds views clock-report floorplan-check FORCE

synth:     $(SCD_BUILD)/1_synth.v
floorplan: $(SCD_BUILD)/2_floorplan.odb
pdn:       $(SCD_BUILD)/3_pdn.odb
scan:      $(SCD_BUILD)/4_scan.odb
place:     $(SCD_BUILD)/5_place.odb
cts:       $(SCD_BUILD)/6_cts.odb
route:     $(SCD_BUILD)/7_route.odb
route-repair: $(SCD_BUILD)/7_repair.odb
route-fix: $(SCD_BUILD)/7_fix.odb
final:     $(SCD_BUILD)/6_final.odb
gds:       $(SCD_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,NAME,INPUTS) defines $(SCD_BUILD)/NAME.sha1
define content_stamp
$(SCD_BUILD)/$(1).sha1: $(2) FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call run_stage,SCRIPT,LOG) runs one OpenROAD stage from the project's root
define run_stage
	@mkdir -p $(SCD_BUILD)/logs $(SCD_BUILD)/reports
	THREADS=$(THREADS) $(OPENROAD) -no_init -exit $(1) > $(SCD_BUILD)/logs/$(2).log 2>&1 \
	    || (tail -30 $(SCD_BUILD)/logs/$(2).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin. Scan flops and clock gates come from the scan
# swap and the RTL, never from mapping. The xp33 masters without a
# same-footprint twin are read from the kit's LEFs.
BARRED_CELLS := DFFHQx4_ASAP7_75t_* SDF* ICG*

$(SCD_BUILD)/dont_use.txt: flow/xp33_cells.py $(CELL_LEFS) FORCE
	@mkdir -p $(SCD_BUILD)/reports
	@$(PYTHON) flow/xp33_cells.py $(CELL_LEFS) -o $(SCD_BUILD)/xp33_barred.txt > $(SCD_BUILD)/reports/xp33_cells.txt
	@(printf '%s\n' $(BARRED_CELLS); cat $(SCD_BUILD)/xp33_barred.txt) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ORFS names each register after its wire and then runs opt once more, which
# slices some flops again under names of its own (17 bits of u_det.cap_step
# in the register check against the RTL). The runtime copy of its script
# names them again ahead of flop mapping. With SYNTH_HIERARCHICAL its first
# coarse pass gets no SYNTH_ARGS, so -nofsm is passed there too: that pass
# recoded u_det.select from two bits to three, which left it and the
# registers that it feeds without a partner in the register check.
$(SCD_BUILD)/synth.tcl: $(FLOW_HOME)/scripts/synth.tcl flow/flow.mk
	@mkdir -p $(@D)
	sed -e '/^# Technology mapping of flip-flops/i renames -wire' \
	    -e 's/^  synth -run :fine$$/  synth -run :fine {*}[env_var_or_empty SYNTH_ARGS]/' $< > $@.new
	@test $$(grep -c '^renames -wire' $@.new) -eq 2 || (echo "$<: no flop mapping section found"; rm $@.new; exit 1)
	@test $$(grep -c '^  synth -run :fine {\*}\[env_var_or_empty SYNTH_ARGS\]$$' $@.new) -eq 1 || (echo "$<: no first coarse pass found"; rm $@.new; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ORFS through synthesis only. Its platform file overwrites DONT_USE_CELLS,
# so the list goes on make's command line.
ORFS_SYNTH = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                 SYNTH_SCRIPT=$(abspath $(SCD_BUILD)/synth.tcl) \
                 DONT_USE_CELLS="$$(tr '\n' ' ' < $(SCD_BUILD)/dont_use.txt)"

# The command itself is an input too. The thread count is left out of it,
# because synthesis gives the same netlist at any count, and so is the
# checkout's own path, so that a checkout elsewhere does not synthesise again.
$(SCD_BUILD)/synth.cmd: FORCE
	@mkdir -p $(@D)
	$(file >$@.new,$(subst $(abspath .)/,,$(ORFS_SYNTH)))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,synth,$(RTL_FILES) design.json flow/config.mk $(SDC_FILES) $(SCD_BUILD)/dont_use.txt $(SCD_BUILD)/synth.cmd $(SCD_BUILD)/synth.tcl))

$(SCD_BUILD)/1_synth.v: $(SCD_BUILD)/synth.sha1
	@mkdir -p $(SCD_BUILD)/logs $(SCD_BUILD)/reports
	$(ORFS_SYNTH) NUM_CORES=$(THREADS) clean_synth > $(SCD_BUILD)/logs/1_synth.log 2>&1
	$(ORFS_SYNTH) NUM_CORES=$(THREADS) synth >> $(SCD_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(SCD_BUILD)/logs/1_synth.log; exit 1)
	cp $(ORFS_REPORTS)/synth_stat.txt $(SCD_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,floorplan,$(SCD_BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_TCL)))

$(SCD_BUILD)/2_floorplan.odb: $(SCD_BUILD)/floorplan.sha1
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(eval $(call content_stamp,pdn,$(SCD_BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_TCL)))

$(SCD_BUILD)/3_pdn.odb: $(SCD_BUILD)/pdn.sha1
	$(call run_stage,flow/pdn.tcl,3_pdn)

$(eval $(call content_stamp,scan,$(SCD_BUILD)/3_pdn.odb flow/scan_swap.tcl $(STAGE_TCL)))

$(SCD_BUILD)/4_scan.odb: $(SCD_BUILD)/scan.sha1
	$(call run_stage,flow/scan_swap.tcl,4_scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,global_place,$(SCD_BUILD)/4_scan.odb flow/global_place.tcl $(STAGE_TCL) $(SDC_FILES) $(SCD_BUILD)/dont_use.txt))

$(SCD_BUILD)/5_1_global.odb: $(SCD_BUILD)/global_place.sha1
	$(call run_stage,flow/global_place.tcl,5_1_global)

$(eval $(call content_stamp,scan_stitch,$(SCD_BUILD)/5_1_global.odb flow/scan_stitch.tcl flow/scan_chains.tcl $(STAGE_TCL)))

$(SCD_BUILD)/5_2_stitch.odb: $(SCD_BUILD)/scan_stitch.sha1
	$(call run_stage,flow/scan_stitch.tcl,5_2_stitch)

$(eval $(call content_stamp,place,$(SCD_BUILD)/5_2_stitch.odb flow/place.tcl flow/report_place.tcl $(STAGE_TCL) $(SDC_FILES) $(SCD_BUILD)/dont_use.txt))

$(SCD_BUILD)/5_place.odb: $(SCD_BUILD)/place.sha1
	$(call run_stage,flow/place.tcl,5_place)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,cts,$(SCD_BUILD)/5_place.odb flow/cts.tcl flow/scan_restitch.tcl flow/scan_chains.tcl flow/hold_repair.tcl $(STAGE_TCL) $(SDC_FILES) $(SCD_BUILD)/dont_use.txt))

$(SCD_BUILD)/6_cts.odb: $(SCD_BUILD)/cts.sha1
	$(call run_stage,flow/cts.tcl,6_cts)

$(eval $(call content_stamp,global_route,$(SCD_BUILD)/6_cts.odb flow/global_route.tcl flow/hold_repair.tcl $(STAGE_TCL) $(SDC_FILES) $(SCD_BUILD)/dont_use.txt))

$(SCD_BUILD)/7_1_global.odb: $(SCD_BUILD)/global_route.sha1
	$(call run_stage,flow/global_route.tcl,7_1_global)

$(eval $(call content_stamp,route,$(SCD_BUILD)/7_1_global.odb flow/route.tcl $(STAGE_TCL) $(SDC_FILES)))

$(SCD_BUILD)/7_route.odb: $(SCD_BUILD)/route.sha1
	$(call run_stage,flow/route.tcl,7_route)

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Setup and hold are repaired on extracted parasitics, and new and resized
# cells are legalized and routed again. The routing runs in sessions of its
# own: one that stops at DRT-1231 lists the pin's cell and exits with status
# 3, and the next routes that cell's nets again too (flow/route_changed.tcl).
$(eval $(call content_stamp,route_repair,$(SCD_BUILD)/7_route.odb flow/route_repair.tcl flow/route_changed.tcl flow/hold_repair.tcl $(STAGE_TCL) $(SDC_FILES) $(SCD_BUILD)/dont_use.txt))

$(SCD_BUILD)/7_repair.odb: $(SCD_BUILD)/route_repair.sha1
	$(call run_stage,flow/route_repair.tcl,7_repair)
	@rm -f $(SCD_BUILD)/7_repair_retry.txt
	@for attempt in 1 2 3 4 5; do \
	    THREADS=$(THREADS) $(OPENROAD) -no_init -exit flow/route_changed.tcl \
	        > $(SCD_BUILD)/logs/7_repair_route_$$attempt.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then exit 0; fi; \
	    if [ $$status -ne 3 ]; then tail -30 $(SCD_BUILD)/logs/7_repair_route_$$attempt.log; exit 1; fi; \
	    echo "route repair, attempt $$attempt: DRT-1231 at $$(tail -n 1 $(SCD_BUILD)/7_repair_retry.txt)"; \
	done; \
	echo "route repair: the router stopped at DRT-1231 in five attempts"; exit 1

# ----------------------------------------------------------------------------
# Last router markers
# ----------------------------------------------------------------------------
# Cells at the markers that detailed routing left are moved apart and their
# nets routed again. Without markers the database passes through.
$(eval $(call content_stamp,route_fix,$(SCD_BUILD)/7_repair.odb flow/route_fix.tcl $(STAGE_TCL) $(SDC_FILES)))

$(SCD_BUILD)/7_fix.odb: $(SCD_BUILD)/route_fix.sha1
	$(call run_stage,flow/route_fix.tcl,7_fix)

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,final,$(SCD_BUILD)/7_fix.odb flow/finish.tcl $(STAGE_TCL)))

$(SCD_BUILD)/6_final.odb: $(SCD_BUILD)/final.sha1
	$(call run_stage,flow/finish.tcl,6_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the platform's .lyt and its layer map. The .lyt
# names its LEFs relative to the DEF's folder, and a DEF streamed from
# elsewhere loses its vias with a warning only, so the runtime copy names
# them by absolute path. The fakeram macros have no GDS and stay empty.
KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS   := $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Written again on every run and replaced only where its content changed, so
# that a fresh checkout does not stream the GDS again.
$(SCD_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	@mkdir -p $(@D)
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call stream_gds,NAME) streams $(SCD_BUILD)/NAME.def to NAME.gds
define stream_gds
$(SCD_BUILD)/$(1).gds: $(SCD_BUILD)/$(1).odb $(SCD_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $$(KLAYOUT) -zz \
	    -rd design_name=scd \
	    -rd in_def=$(SCD_BUILD)/$(1).def \
	    -rd in_files="$$(CELL_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$(SCD_BUILD)/$(1).tmp.gds \
	    -rd tech_file=$(SCD_BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $$(FLOW_HOME)/util/def2stream.py > $(SCD_BUILD)/logs/$(1)_gds.log 2>&1 \
	    || (tail -20 $(SCD_BUILD)/logs/$(1)_gds.log; exit 1)
	@if grep -q '^\[ERROR\]' $(SCD_BUILD)/logs/$(1)_gds.log; then grep '^\[ERROR\]' $(SCD_BUILD)/logs/$(1)_gds.log; exit 1; fi
	mv $(SCD_BUILD)/$(1).tmp.gds $$@
endef

$(eval $(call stream_gds,6_final))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Liberty and SPEF are written one corner a session, then the netlist, the
# abstract and the constraints.
VIEWS_DIR    := $(SCD_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES    = $(foreach file,scd.v scd.lef scd_func.sdc scd_shift.sdc $(foreach corner,$(VIEW_CORNERS),scd_$(corner).lib scd_$(corner).spef),$(1)/$(file))

# $(call hand_off_views,DATABASE,FOLDER,RULES,EXTRA_INPUTS)
# The views follow the content of their inputs through a stamp, not the dates
# of the committed files.
define hand_off_views
$(SCD_BUILD)/$(notdir $(2)).sha1: $(1) flow/views.tcl $(STAGE_TCL) $(SDC_FILES) $(4) FORCE
	@mkdir -p $$(@D)
	@sha1sum $(1) flow/views.tcl $(STAGE_TCL) $(SDC_FILES) $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/scd_%.lib $(2)/scd_%.spef: $(SCD_BUILD)/$(notdir $(2)).sha1
	@mkdir -p $(SCD_BUILD)/logs $(2)
	VIEW_CORNER=$$* VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_RCX=$(3) THREADS=$$(THREADS) \
	    $$(OPENROAD) -no_init -exit flow/views.tcl > $(2)/views_$$*.log 2>&1 \
	    || (tail -30 $(2)/views_$$*.log; exit 1)

$(2)/scd.v $(2)/scd.lef $(2)/scd_func.sdc &: $(SCD_BUILD)/$(notdir $(2)).sha1 $(2)/scd_SS.spef $(2)/scd_FF.spef
	VIEW_CORNER=netlist VIEW_DB=$(1) VIEW_DIR=$(2) THREADS=$$(THREADS) \
	    $$(OPENROAD) -no_init -exit flow/views.tcl > $(2)/views_netlist.log 2>&1 \
	    || (tail -30 $(2)/views_netlist.log; exit 1)

$(2)/scd_shift.sdc: $(SCD_BUILD)/$(notdir $(2)).sha1 $(2)/scd_SS.spef $(2)/scd_FF.spef
	VIEW_CORNER=shift VIEW_DB=$(1) VIEW_DIR=$(2) THREADS=$$(THREADS) \
	    $$(OPENROAD) -no_init -exit flow/views.tcl > $(2)/views_shift.log 2>&1 \
	    || (tail -30 $(2)/views_shift.log; exit 1)
endef

$(eval $(call hand_off_views,$(SCD_BUILD)/6_final.odb,$(VIEWS_DIR),$(PLATFORM_DIR)/rcx_patterns.rules,))

views: $(call VIEW_FILES,$(VIEWS_DIR))

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Arrival, skew and clock slew of the final layout at each corner, on the
# extracted parasitics. The target fails where a figure is over its limit.
CLOCK_DB    ?= $(SCD_BUILD)/6_final.odb
CLOCK_VIEWS ?= $(VIEWS_DIR)
CLOCK_OUT   ?= $(SCD_BUILD)/reports

clock-report: $(CLOCK_DB) $(foreach corner,$(VIEW_CORNERS),$(CLOCK_VIEWS)/scd_$(corner).spef)
	@mkdir -p $(CLOCK_OUT)
	@status=0; for corner in $(VIEW_CORNERS); do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_VIEWS)/scd_$$corner.spef \
	        $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(CLOCK_OUT)/clock_$$corner.txt 2>&1 || status=1; \
	    sed -n '/^Clock report/,$$p' $(CLOCK_OUT)/clock_$$corner.txt; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_DB ?= $(SCD_BUILD)/5_place.odb

floorplan-check: $(SCD_BUILD)/2_floorplan.odb $(CHECK_DB)
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py \
	    --floorplan $(SCD_BUILD)/2_floorplan.odb --placed $(CHECK_DB) --settings flow/settings.tcl
