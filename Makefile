# ----------------------------------------------------------------------------
# Makefile
# Build of guadiana_ixe from RTL to GDS
# ----------------------------------------------------------------------------

DESIGN            := guadiana_ixe
COMPLETION_DEPTH  ?= 7

# Speed grade that synthesis and the layout stages time (MHz). One layout is
# signed off at 850 and 950, so it is built for the faster grade.
GRADE             ?= 950
export IXE_GRADE  := $(GRADE)

BUILD             := build/$(DESIGN)
SYNTH_DIR         := $(BUILD)/synth
LAYOUT_DIR        := $(BUILD)/layout
STAMPS            := $(BUILD)/stamps

PACKAGES          := rtl/ixe_pkg.sv $(filter-out rtl/ixe_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL               := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
NETLIST           := $(SYNTH_DIR)/$(DESIGN).v
SDC               := constraints/guadiana_ixe.sdc
SENSOR_VIEWS      := views/vt_sensor/vt_sensor.lef views/vt_sensor/vt_sensor_ss.lib views/vt_sensor/vt_sensor_ff.lib

# Sign-off configuration of each grade, and the grade of the project's own
# checks (CHECK_GRADE), which changes no layout stage
SIGNOFF_CONFIG    := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_950 := signoff/$(DESIGN)_950.toml
CHECK_GRADE       ?= $(GRADE)
GRADE_CONFIG      := $(if $(filter 850,$(CHECK_GRADE)),$(SIGNOFF_CONFIG),signoff/$(DESIGN)_$(CHECK_GRADE).toml)

# Last layout stage of a CI run, and the stage whose netlist equivalence checks
CI_STAGE          ?= 6_place_repair
EQUIV_STAGE       ?= $(CI_STAGE)

include tools/tools.mk
include tools/checks.mk
-include model/model.mk

.PHONY: all synth floorplan scan_swap power spare_cells global_place scan_stitch place cts global_route route eco finish \
        equiv bench early check_floorplan xcheck scan_shift check_targets ci signoff views views-update views-check \
        pictures pin_map clean FORCE paths ci-layout signoff-layout signoff-850 signoff-950 ci-bench \
        mutant104 depth-bench

all: finish

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes, not their
# dates. Its stamp holds a hash of the inputs (and of settings given as text)
# and is rewritten only when that hash differs, so a touched file rebuilds
# nothing. The scratch file carries the shell's process number, so that the
# two grades' runs of make signoff can check the same stamps side by side. A stamp lists the previous stage's stamp among its inputs, so a
# change anywhere upstream reaches every later stage.
define stamp
	@mkdir -p $(@D)
	@sums=$$(sha256sum $(filter-out FORCE,$^)) || { echo "$@: cannot hash its inputs"; exit 1; }; \
	{ echo "$$sums"; echo '$(1)'; } | sha256sum > $@.next.$$$$; \
	if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; echo "inputs of $(@F) changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth: $(RTL) $(SDC) $(SENSOR_VIEWS) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,depth=$(COMPLETION_DEPTH) libs=$(SS_LIBS) leak=$(LEAK_PRICE) grade=$(GRADE))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	$(synthesize)

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Stage $(1) after stage $(2); each stage reads the database of the one before
layout_output = $(if $(filter synth,$(1)),$(NETLIST),$(LAYOUT_DIR)/$(1).odb)

define layout_stage
$(STAMPS)/$(1): $(STAMPS)/$(2) flow/$(1).tcl flow/settings.tcl $(PNR_HOOKS) $(SDC) $(SENSOR_VIEWS) FORCE
	$$(call stamp,grade=$(GRADE))

$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/$(1) | $(call layout_output,$(2))
	$$(call run_stage,$(1))
endef

$(eval $(call layout_stage,1_floorplan,synth))
$(eval $(call layout_stage,2_scan_swap,1_floorplan))
$(eval $(call layout_stage,3_power_grid,2_scan_swap))
$(eval $(call layout_stage,3_spare_cells,3_power_grid))
$(eval $(call layout_stage,4_global_place,3_spare_cells))
$(eval $(call layout_stage,5_scan_stitch,4_global_place))
$(eval $(call layout_stage,6_place_repair,5_scan_stitch))
$(eval $(call layout_stage,7_cts,6_place_repair))
$(eval $(call layout_stage,8_global_route,7_cts))
$(eval $(call layout_stage,9_detail_route,8_global_route))
$(eval $(call layout_stage,10_eco,9_detail_route))
$(eval $(call layout_stage,11_finish,10_eco))

# The GDS merge is an input of the last stage too
$(STAMPS)/11_finish: flow/merge_gds.py

floorplan:      $(LAYOUT_DIR)/1_floorplan.odb
scan_swap:      $(LAYOUT_DIR)/2_scan_swap.odb
power:          $(LAYOUT_DIR)/3_power_grid.odb
spare_cells:    $(LAYOUT_DIR)/3_spare_cells.odb
global_place:   $(LAYOUT_DIR)/4_global_place.odb
scan_stitch:    $(LAYOUT_DIR)/5_scan_stitch.odb
place:          $(LAYOUT_DIR)/6_place_repair.odb
cts:            $(LAYOUT_DIR)/7_cts.odb
global_route:   $(LAYOUT_DIR)/8_global_route.odb
route:          $(LAYOUT_DIR)/9_detail_route.odb
eco:            $(LAYOUT_DIR)/10_eco.odb
finish:         $(LAYOUT_DIR)/11_finish.odb

# ----------------------------------------------------------------------------
# Layout of the release
# ----------------------------------------------------------------------------

FINAL_BUILD       := $(BUILD)
FINAL_STAMP       := $(STAMPS)/11_finish
FINAL_DB          := $(LAYOUT_DIR)/11_finish.odb
FINAL_LAYOUT      := $(LAYOUT_DIR)
FINAL_CONFIG      := $(GRADE_CONFIG)
FINAL_CHAINS      := $(LAYOUT_DIR)/scan_chains.txt
FINAL_VIEWS       := views/$(DESIGN)
FINAL_CHECKS      := $(FINAL_BUILD)/checks_$(CHECK_GRADE)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner, so that each timing model holds that corner alone,
# then one for the constraints of each mode and grade. The timing models are
# written at the layout's grade; their arcs do not depend on the period.
VIEWS_DIR         := $(FINAL_BUILD)/views
COMMITTED_VIEWS   := $(FINAL_VIEWS)
HANDOFF_VIEWS     := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_tt.lib $(DESIGN)_ff.lib

$(FINAL_BUILD)/stamps/views: $(FINAL_STAMP) flow/views.tcl flow/settings.tcl $(SDC) $(SENSOR_VIEWS) views/vt_sensor/vt_sensor_tt.lib FORCE
	$(call stamp)

$(VIEWS_DIR)/views.done: $(FINAL_BUILD)/stamps/views | $(FINAL_DB)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	for corner in ss tt ff; do \
	    IXE_BUILD=$(FINAL_LAYOUT) IXE_VIEWS=$(VIEWS_DIR) IXE_CORNER=$$corner IXE_SDC=$(SDC) IXE_THREADS=$(THREADS) \
	    $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	for sdc in func_850 shift_850 func_950 shift_950; do \
	    IXE_BUILD=$(FINAL_LAYOUT) IXE_VIEWS=$(VIEWS_DIR) IXE_CORNER=tt IXE_SDC_MODE=$${sdc%_*} IXE_GRADE=$${sdc#*_} \
	    IXE_SDC=$(SDC) IXE_THREADS=$(THREADS) \
	    $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/logs/sdc_$$sdc.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/logs/sdc_$$sdc.log; exit 1; }; \
	done
	cp $(FINAL_LAYOUT)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	touch $@

views: $(VIEWS_DIR)/views.done

# The abstract and the timing models are committed. After a change of the
# layout they are copied back here, and sign-off compares them with the build.
views-update: $(VIEWS_DIR)/views.done
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(COMMITTED_VIEWS)/

# ----------------------------------------------------------------------------
# Views in use
# ----------------------------------------------------------------------------

# A chip that holds the block from its abstract and timing models, placed,
# supplied and routed, then timed at SS and FF in both modes. The flat block
# is timed under the same port constraints, and the comparison fails on a
# lost arc or a difference over 5 ps that flow/chip/differences.txt does not
# explain. Any warning that the log check does not accept fails as well.
CHECK_DIR := $(FINAL_BUILD)/views_check_$(CHECK_GRADE)
CHIP_ENV   = IXE_BUILD=$(FINAL_LAYOUT) IXE_VIEWS=$(VIEWS_DIR) IXE_CHECK=$(CHECK_DIR) IXE_THREADS=$(THREADS) \
             IXE_GRADE=$(CHECK_GRADE)

views-check: $(VIEWS_DIR)/views.done
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)/logs
	for step in chip_netlist chip_layout; do \
	    $(CHIP_ENV) $(PNR) -exit flow/chip/$$step.tcl > $(CHECK_DIR)/logs/$$step.log 2>&1 \
	        || { tail -20 $(CHECK_DIR)/logs/$$step.log; exit 1; }; \
	done
	for run in func_ss func_ff shift_ss shift_ff; do \
	    for view in flat model routed; do \
	        $(CHIP_ENV) IXE_CHIP_VIEW=$$view IXE_CHIP_MODE=$${run%_*} IXE_CORNER=$${run#*_} \
	        $(PNR) -exit flow/chip/chip_timing.tcl > $(CHECK_DIR)/logs/$${view}_$$run.log 2>&1 \
	            || { tail -20 $(CHECK_DIR)/logs/$${view}_$$run.log; exit 1; }; \
	    done; \
	done
	$(call check_logs,$(VIEWS_DIR)/logs/*.log $(CHECK_DIR)/logs/*.log,$(CHECK_DIR)/accepted.txt)
	tclsh scripts/views_compare.tcl $(CHECK_DIR)

# Pictures of the placed and the finished layout, with the congestion map,
# and the map of the spare cell clusters
MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeregfile_128x64.lef \
              fakeram7_64x256.lef) views/vt_sensor/vt_sensor.lef

pictures: $(FINAL_DB)
	for stage in 6_place_repair 11_finish; do \
	    IXE_BUILD=$(FINAL_LAYOUT) IXE_STAGE=$$stage QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -exit flow/layout_picture.tcl > $(FINAL_LAYOUT)/logs/picture_$$stage.log 2>&1 \
	        || { tail -20 $(FINAL_LAYOUT)/logs/picture_$$stage.log; exit 1; }; \
	done
	python3 scripts/spare_picture.py --def $(FINAL_LAYOUT)/final.def $(addprefix --lef ,$(MACRO_LEFS)) \
	    --out $(FINAL_LAYOUT)/spare_cells.svg
	convert $(FINAL_LAYOUT)/spare_cells.svg $(FINAL_LAYOUT)/spare_cells.png

# Worst setup paths at SS in func mode by register group, of one layout
# stage (PATHS_STAGE)
PATHS_STAGE ?= 6_place_repair

paths: $(LAYOUT_DIR)/$(PATHS_STAGE).odb
	IXE_BUILD=$(LAYOUT_DIR) IXE_STAGE=$(PATHS_STAGE) IXE_PATHS_OUT=$(LAYOUT_DIR)/$(PATHS_STAGE)_paths.txt \
	IXE_SDC=$(SDC) IXE_MODE=func IXE_THREADS=$(THREADS) \
	$(PNR) -exit scripts/path_groups.tcl > $(LAYOUT_DIR)/logs/paths_$(PATHS_STAGE).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/paths_$(PATHS_STAGE).log; exit 1; }
	head -25 $(LAYOUT_DIR)/$(PATHS_STAGE)_paths.txt

# Pin map of the integration notes, written from the final DEF
pin_map: $(FINAL_DB)
	python3 scripts/pin_map.py $(FINAL_LAYOUT)/final.def doc/pin_map.rst

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

EQUIV_NETLIST := $(if $(filter synth,$(EQUIV_STAGE)),$(NETLIST),$(LAYOUT_DIR)/$(EQUIV_STAGE).v)

$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb
	$(call layout_netlist,$<,$@)

equiv: $(EQUIV_NETLIST)
	$(call check_equivalence,$(EQUIV_NETLIST))

# Each partial run writes into a folder of its own, since a run empties its
# folder first
BENCH_OUT := build/signoff/bench
CI_OUT    := build/signoff/ci
EARLY_OUT := build/signoff/early

bench:
	signoff run $(SIGNOFF_CONFIG) --out $(BENCH_OUT) --only lock,design,bench,coverage,mutants

# Cores of the sign-off's own jobs; CI runs them beside the layout's. Extra
# options of the release's sign-off runs, such as --record, go in
# SIGNOFF_ARGS.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(CI_OUT) --only lock,design,bench,coverage,mutants

# The early sign-off of the placed layout at the faster grade
early: $(LAYOUT_DIR)/$(CI_STAGE).odb
	signoff run $(SIGNOFF_CONFIG_950) --out $(EARLY_OUT) --early $(LAYOUT_DIR)/$(CI_STAGE).def

check_floorplan: $(LAYOUT_DIR)/$(CI_STAGE).odb
	IXE_BUILD=$(LAYOUT_DIR) IXE_DEF=$(LAYOUT_DIR)/$(CI_STAGE).def openroad -exit scripts/check_floorplan.tcl

# Four-state check of the RTL and of the synthesized netlist
xcheck: $(FINAL_DB)
	IXE_RTL_DIR=rtl IXE_CHECKS=$(FINAL_CHECKS) tclsh scripts/xcheck.tcl rtl $(NETLIST)

# Shift through the chains of the finished layout
scan_shift: $(FINAL_DB)
	IXE_CHECKS=$(FINAL_CHECKS) tclsh scripts/scan_shift.tcl $(FINAL_LAYOUT)/final.v $(FINAL_CHAINS)

check_targets: $(FINAL_DB)
	IXE_BUILD=$(FINAL_LAYOUT) IXE_DEF=$(FINAL_LAYOUT)/final.def IXE_CHECKS=$(FINAL_CHECKS) \
	IXE_IR_DIR=build/signoff/$(basename $(notdir $(FINAL_CONFIG)))/ir IXE_GRADE=$(CHECK_GRADE) \
	$(PIN) openroad -threads $(THREADS) -exit scripts/check_targets.tcl

# The receive bench's resync_hold run at completion depths 4 and 5, the
# smallest that the specification allows, which sign-off's benches cannot
# set. Sign-off runs it at the layout's depth.
DEPTH_BENCH       := $(BUILD)/depth_bench
DEPTH_BENCH_FILES := views/cells/ICGx1_ASAP7_75t_L.v views/cells/BUFx4_ASAP7_75t_L.v \
                     $(wildcard views/sram/*.v) views/vt_sensor/vt_sensor_stimulus.sv views/vt_sensor/vt_sensor.v \
                     $(RTL) $(addprefix tb/,ixe_tb_pkg.sv ixe_receive_pkg.sv ixe_receive_tb.sv)

depth-bench: depth-bench-4 depth-bench-5

depth-bench-%:
	rm -rf $(DEPTH_BENCH)/$*
	mkdir -p $(DEPTH_BENCH)/$*
	printf '%s\n' --top-module ixe_receive_tb +define+RECEIVE_DEPTH=$* $(abspath $(DEPTH_BENCH_FILES)) > $(DEPTH_BENCH)/$*/files.f
	cd $(DEPTH_BENCH)/$* && $$DEPTH_SIM files.f > build.log 2>&1 || { tail -20 build.log; exit 1; }
	$(DEPTH_BENCH)/$*/obj/Vixe_receive_tb +test=resync_hold +period_ns=1.176 > $(DEPTH_BENCH)/$*/run.log 2>&1; status=$$?; \
	grep -E 'BENCH|MISS|^run ' $(DEPTH_BENCH)/$*/run.log | tail -5; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(DEPTH_BENCH)/$*/run.log && ! grep -q 'BENCH FAIL' $(DEPTH_BENCH)/$*/run.log

# Formal runs on the marker aligner for the control draw's mutant 104 (102
# before release 2.2): prove and cover pass, the power-up and sanity runs
# must fail
mutant104:
	sh model/mutant104/run.sh build/mutant104

# The bench checks, mutants the longest of them, run beside the flow through
# placement and its checks and beside the depth bench, so that CI stays near
# 20 minutes
ci:
	$(MAKE) -j4 ci-bench ci-layout depth-bench-4 depth-bench-5

ci-layout: early check_floorplan equiv

# The release: the layout and its views, then for each grade in turn the
# sign-off and the project's own checks. One sign-off at 8 threads takes
# about 20 GB of the machine's 48 GB; two side by side were stopped by the
# kernel for lack of memory, three times, so the grades run one after the
# other and nothing else may run beside them. Every check runs even after a
# failure, and the target fails at the end.
signoff:
	$(MAKE) views
	status=0; \
	$(MAKE) -k signoff-850 || status=1; \
	$(MAKE) -k signoff-950 || status=1; \
	exit $$status

signoff-850 signoff-950: $(FINAL_DB) views
	$(MAKE) signoff-layout CHECK_GRADE=$(subst signoff-,,$@)

signoff-layout: $(FINAL_DB) views
	status=0; \
	signoff run $(FINAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k xcheck scan_shift check_targets views-check || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
