# ----------------------------------------------------------------------------
# eco.mk
# Commands of the functional ECO on the released layout
# ----------------------------------------------------------------------------

# Changed endpoints and the netlist patch: $(1) netlist of the released
# layout, $(2) patched netlist, $(3) output folder. Each round is a
# register-by-register equivalence run.
define eco_compare
	ECO_LIBERTY='$(abspath $(SS_LIBS))' ECO_PATCH_NETLIST=$(abspath $(ECO_PATCH_NETLIST)) \
	ECO_PATCH_PINS=$(abspath $(ECO_PATCH_PINS)) ECO_SPARE_CELLS='$(SPARE_LOGIC_CELLS)' ECO_CELLS=$(ECO_CELLS) \
	EQUIV='$(EQUIV)' ECO_THREADS=$(THREADS) ECO_WALL=$(EQUIV_WALL) \
	tools/eco_compare.sh $(1) $(2) $(3) > $(3).log 2>&1 \
	    || { rm -f $(3)/patch.json; tail -20 $(3).log; exit 1; }
	grep '^eco compare:' $(3).log
	head -5 $(3)/patch.txt
endef

# The patch module $(1) mapped onto the spare cells' types, or any cells for
# new ones, written to $(2)
define eco_patch_synth
	mkdir -p $(dir $(2))
	IXE_LIBERTY='$(SS_LIBS)' IXE_SPARE_CELLS='$(if $(filter new,$(ECO_CELLS)),,$(SPARE_LOGIC_CELLS))' \
	IXE_PATCH_RTL=$(1) IXE_PATCH_NETLIST=$(2) \
	$(SYNTH) tools/eco_patch.tcl > $(dir $(2))patch_synth.log 2>&1 \
	    || { tail -20 $(dir $(2))patch_synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(dir $(2))patch_synth.log
endef

# ECO layout stage $(1), on the released layout folder $(2), the patch $(3),
# writing into $(4)
define run_eco_stage
	rm -f $(4)/$(1).odb $(4)/$(1).def
	mkdir -p $(4)/logs
	IXE_BUILD=$(4) IXE_BASE=$(2) IXE_PATCH=$(3) IXE_SDC=$(SDC) IXE_MODE=flow IXE_THREADS=$(THREADS) IXE_ECO_CELLS=$(ECO_CELLS) \
	IXE_PNR_HOOKS=$(PNR_HOOKS) \
	$(PNR) -exit flow/eco/$(1).tcl > $(4)/logs/$(1).log 2>&1 \
	    || { tail -20 $(4)/logs/$(1).log; exit 1; }
endef

# Timing of ECO stage $(1) in both sign-off modes, in the layout folder $(2)
define run_eco_timing
	for mode in func shift; do \
	    IXE_BUILD=$(2) IXE_BASE=$(ECO_START) IXE_ECO_STAGE=$(1) IXE_SDC=$(SDC) IXE_MODE=$$mode IXE_THREADS=$(THREADS) \
	    $(PNR) -exit flow/eco/timing.tcl > $(2)/logs/$(1)_$${mode}_timing.log 2>&1 \
	        || { tail -20 $(2)/logs/$(1)_$${mode}_timing.log; exit 1; }; \
	done
endef

# Equivalence of the ECO layout's netlist $(1) with the patched netlist $(2),
# register by register, in the real folder $(3). Both lose the scan outputs
# and the suffix that synthesis gives a register's name, and scan_en is held
# at 0. Only exit 0 passes.
define eco_equivalence
	test -n "$(realpath $(dir $(3)))"
	rm -rf $(3) && mkdir -p $(3)/in
	for side in layout:$(1) patched:$(2); do \
	    tclsh tools/drop_ports.tcl $${side#*:} $(3)/in/$${side%%:*}.ports.v scan_out || exit 1; \
	    sed -E 's/^(\s+\S+\s+\\\S+)\$$_[A-Z0-9_]+_ /\1 /' $(3)/in/$${side%%:*}.ports.v > $(3)/in/$${side%%:*}.v; \
	    rm $(3)/in/$${side%%:*}.ports.v; \
	done
	python3 scripts/eco_gate_names.py --released $(3)/in/layout.v --patched $(3)/in/patched.v
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(abspath $(SS_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	    tools/eco_equiv.yaml > $(3)/job.yaml
	cd $(3) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -1 $(3)/eqcheck.log; exit $$status
endef
