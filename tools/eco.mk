# ----------------------------------------------------------------------------
# eco.mk
# Commands of the functional ECO on the released layout
# ----------------------------------------------------------------------------

ECO_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
              views/vt_sensor/vt_sensor.lef

# Changed endpoints and the netlist patch: $(1) netlist of the released
# layout, $(2) patched netlist, $(3) output folder. Each round is a
# register-by-register equivalence run.
define eco_compare
	ECO_LIBERTY='$(abspath $(SS_LIBS))' ECO_LEF='$(abspath $(ECO_LEFS))' \
	EQUIV='$(EQUIV)' ECO_THREADS=$(THREADS) ECO_WALL=$(EQUIV_WALL) \
	tools/eco_compare.sh $(1) $(2) $(3) > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
	grep '^eco compare:' $(3).log
	head -5 $(3)/patch.txt
endef

# ECO layout stage $(1), on the released layout folder $(2), the patch $(3),
# writing into $(4)
define run_eco_stage
	rm -f $(4)/$(1).odb $(4)/$(1).def
	mkdir -p $(4)/logs
	IXE_BUILD=$(4) IXE_BASE=$(2) IXE_PATCH=$(3) IXE_SDC=$(SDC) IXE_MODE=flow IXE_THREADS=$(THREADS) \
	$(PNR) -exit flow/eco/$(1).tcl > $(4)/logs/$(1).log 2>&1 \
	    || { tail -20 $(4)/logs/$(1).log; exit 1; }
endef
