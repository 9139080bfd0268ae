# Tool commands for the flow in flow/flow.mk: synthesis (gatesyn), place and
# route (laypnr running the ORFS scripts) and equivalence (eqcheck).

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

# Place and route
PNR_EXE := $(LAYPNR)
# Hold repair that pads only the ends under its margin: without it the
# router's repair keeps some slack in hand at ends that already meet it
PNR_HOLD_MISSED_ONLY := -hold_missed_only

# Synthesis libraries
# SS Liberty of the three flavours, then the sensor and the SRAMs, whose ns
# units must not come first.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_FLAVOURS := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_FLAVOURS),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  views/thermal_sensor_SS.lib \
  $(ASAP7_LIB)/fakeram_256x128.lib \
  $(ASAP7_LIB)/fakeregfile_32x46.lib

# Cells kept out of synthesis: the kit's barred sizes, flops without a scan
# twin (DFFHQx4, falling edge, asynchronous set and reset), latches, scan
# flops (the scan swap adds them) and clock gates beyond the instantiated ICG.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# $(call synthesize,SOURCES,SDC,OUT_DIR)
synthesize = mkdir -p $(3) && \
  DESIGN_NAME=$(DESIGN_NAME) SYNTH_SOURCES="$(1)" SYNTH_SDC=$(2) SYNTH_OUT=$(3) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT="$(4)" \
  $(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1 || (tail -30 $(3)/synth.log; exit 1)

# $(call synthesize_for_speed,SOURCES,SDC,OUT_DIR): the speed grade's build,
# which also tries the slower search and keeps the better netlist
synthesize_for_speed = $(call synthesize,$(1),$(2),$(3),high)

# $(call write_reference,SOURCES,OUT_DIR): the RTL as eqcheck's golden design
reference_ports := --remove-port scan_out
write_reference = mkdir -p $(2) && \
  $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(reference_ports) -o $(2)/reference.v --findings $(2)/reference.findings $(1) \
  > $(2)/reference.log 2>&1 || (tail -30 $(2)/reference.log; exit 1)

# $(call prove_equal,NETLIST,REFERENCE_DIR,STAGES_DIR,WORK_DIR): a netlist against the RTL
prove_equal = EQCHECK=$(EQCHECK) tools/eqcheck.sh $(1) $(2) $(3) $(4) $(SYNTH_LIBS)

# $(call placed_netlist,DATABASE,NETLIST): the placed netlist without scan outputs
placed_netlist = DATABASE=$(1) NETLIST=$(2) $(LAYPNR) -exit -no_init tools/eqcheck_netlist.tcl \
  > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
