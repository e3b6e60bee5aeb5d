# ----------------------------------------------------------------------------
# tools.mk
# Commands and options of the four flow tools
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools and threads
# ----------------------------------------------------------------------------

THREADS     ?= 4
CPUS        ?= 0-3
PIN         := taskset -c $(CPUS)

SYNTH       := $(PIN) gatesyn
PNR         := $(PIN) laypnr -no_splash -threads $(THREADS)
SIM         := $(PIN) poppy
EQUIV       := $(PIN) eqcheck

# Procs of the layout stages that use options of the place-and-route tool
PNR_HOOKS   := tools/pnr_hooks.tcl

# Four-state simulation of the RTL or a netlist from a file list, as the
# project's reset check calls it
export FOUR_STATE_SIM := $(SIM) sim --top xcheck_tb --seed 1 -nospecify -f

# Compiled simulation of the scan shift from a file list. It builds
# obj/scan_shift_tb in the folder it runs in, and the program starts every
# undefined bit at a random value. The kit's cell models and the netlist give
# many harmless lint warnings.
export SHIFT_SIM      := $(SIM) verilate --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
                         -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
                         --top-module scan_shift_tb -Mdir obj -o scan_shift_tb -f
export SHIFT_SIM_RUN  := +verilator+rand+reset+2

# Compiled simulation of a bench built at another completion depth, from a
# file list. It builds obj/ in the folder it runs in.
export DEPTH_SIM      := $(SIM) verilate --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
                         -Wno-fatal -Wno-lint -Wno-style -Mdir obj -f

# Slow corner libraries: standard cells first, since the first sets the units
export FLOW_HOME ?= /opt/orfs/flow
NLDM        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS     := $(foreach vt,LVT SLVT, \
                   $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(NLDM)/fakeram_256x128.lib \
               $(NLDM)/fakeregfile_128x64.lib \
               $(NLDM)/fakeram7_64x256.lib \
               views/vt_sensor/vt_sensor_ss.lib

# Relative price of an SLVT cell against its LVT twin, raised if the SLVT
# share of the netlist goes above 35%
LEAK_PRICE  ?= 0.04

EQUIV_WALL  ?= 1200

comma       := ,
empty       :=
space       := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synthesize
	rm -rf $(NETLIST) $(SYNTH_DIR)/stages
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.txt
	IXE_LIBERTY='$(SS_LIBS)' IXE_FILE_LIST=$(SYNTH_DIR)/files.txt \
	IXE_SDC=$(SDC) IXE_MODE=func IXE_SYNTH_DIR=$(SYNTH_DIR) \
	IXE_COMPLETION_DEPTH=$(COMPLETION_DEPTH) IXE_THREADS=$(THREADS) IXE_LEAK_PRICE=$(LEAK_PRICE) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/vt_share.txt
endef

# ----------------------------------------------------------------------------
# Layout stage: $(1) is the stage name
# ----------------------------------------------------------------------------

define run_stage
	rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def
	mkdir -p $(LAYOUT_DIR)/logs
	IXE_BUILD=$(LAYOUT_DIR) IXE_NETLIST=$(NETLIST) IXE_SDC=$(SDC) IXE_MODE=flow IXE_THREADS=$(THREADS) \
	IXE_PNR_HOOKS=$(PNR_HOOKS) \
	$(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL: $(1) is the netlist
# ----------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. The scan
# outputs are taken off the reference and off a copy of the netlist, and
# scan_en is held at 0.
EQUIV_REAL   = $(realpath $(BUILD))/equiv

define check_equivalence
	test -n "$(realpath $(BUILD))"
	rm -rf $(EQUIV_REAL) && mkdir -p $(EQUIV_REAL)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
	tclsh tools/drop_ports.tcl $(1) $(EQUIV_REAL)/in/netlist.v scan_out
	$(SYNTH) ref --top $(DESIGN) -G COMPLETION_DEPTH=$(COMPLETION_DEPTH) \
	    $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_REAL)/in/ref.found -o $(EQUIV_REAL)/in/ref.v $(RTL) \
	    > $(EQUIV_REAL)/ref.log 2>&1 || { tail -20 $(EQUIV_REAL)/ref.log; exit 1; }
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(abspath $(SS_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	    tools/eqcheck.yaml > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 $(EQUIV_REAL)/eqcheck.log; exit $$status
endef

# Netlist of a layout stage, for equivalence: $(1) the database, $(2) the netlist
define layout_netlist
	IXE_DB=$(1) IXE_NETLIST_OUT=$(2) $(PNR) -exit tools/write_netlist.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef
