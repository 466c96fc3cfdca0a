# COMMAND LINES
THREADS := 4
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS)
EQUIV := eqcheck
EQUIV_JOBS := tools/eqcheck
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# KIT VIEWS FOR SYNTHESIS
# Slow corner only, RVT first so that it sets the units, then LVT and SLVT, and the macros last.
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
SYNTH_VT := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_64x28
SYNTH_MACRO_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_LIB)/$(macro).lib)
SYNTH_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/lef/$(macro).lef)

# SYNTHESIS SETTINGS
# DFFHQx4 has no scan twin, so every register must map to a DFFHQN that the scan step can swap for an SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
SYNTH_EFFORT := medium
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS := 64
SYNTH_SETTINGS = $(SYNTH) $(SYNTH_VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS) \
  $(THREADS) $(TOOL_VERSIONS) $(LEVEL_TOP) $(LEVEL_SDC) $(LEVEL_GATE_EXCEPT) $(LEVEL_BLACKBOXES) $(LEVEL_MACRO_LIBS) $(value synthesize_level)

# SYNTHESIS RULE
# One level a run, read from the environment by the script. The macros and the black boxes are the level's own.
define synthesize_level
	@echo "synthesis: $(LEVEL_TOP) in $(@D)"
	@rm -rf $(@D)/stages $(@D)/hints
	@mkdir -p $(@D)
	@SYNTH_TOP='$(LEVEL_TOP)' SYNTH_RTL='$(LEVEL_RTL)' SYNTH_SDC='$(LEVEL_SDC)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_BLACKBOXES='$(LEVEL_BLACKBOXES)' SYNTH_MACRO_LIBS='$(LEVEL_MACRO_LIBS)' SYNTH_OUT='$(@D)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
	SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' SYNTH_CLOCK_GATE_EXCEPT='$(LEVEL_GATE_EXCEPT)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SDC-00|ERROR' $(@D)/synth.log || true
	@cat $(@D)/threshold.txt
	@awk '$$1 == "SL" && $$3 + 0 > 35 { print "warning: SLVT share " $$3 " is over the 35% limit" }' $(@D)/threshold.txt
endef

# EQUIVALENCE RULE
# eqcheck refuses paths through links and inputs in its own folder, so the job runs in the real folder with the
# reference, the netlist and the hints one level below. Scan outputs are compared in no netlist. The keys that
# the hints ask for (clock_gates: as_enables behind clock gating) are added to the job.
EQUIV_WALL := 3600
EQUIV_GOLDEN_X := free
EQUIV_LIBS = $(SYNTH_LIBS) $(LEVEL_MACRO_LIBS)
EQUIV_SETTINGS = $(EQUIV) $(EQUIV_WALL) $(EQUIV_GOLDEN_X) $(THREADS) $(TOOL_VERSIONS) $(LEVEL_TOP) $(LEVEL_NETLIST) \
  $(LEVEL_CLOCKS) $(LEVEL_JOB) $(LEVEL_BLACKBOXES) $(LEVEL_MACRO_LIBS) $(value check_equivalence)

define check_equivalence
	@echo "equivalence: $(LEVEL_NETLIST) against the RTL in $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)/reference $(@D)/netlist
	@$(SYNTH) ref --top $(LEVEL_TOP) $(foreach library,$(EQUIV_LIBS),--lib $(library)) \
	  $(foreach box,$(LEVEL_BLACKBOXES),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
	  --findings $(@D)/reference/findings.txt -o $(@D)/reference/$(LEVEL_TOP).v $(LEVEL_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	@tclsh $(EQUIV_JOBS)/drop_ports.tcl $(LEVEL_TOP) scan_out < $(LEVEL_NETLIST) > $(@D)/netlist/$(LEVEL_TOP).v
	@cp -r $(LEVEL_STAGES) $(@D)/hints
	@sed -e 's|@TOP@|$(LEVEL_TOP)|g' -e 's|@CLOCKS@|$(LEVEL_CLOCKS)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@WALL@|$(EQUIV_WALL)|g' -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|g' \
	  -e 's|@LIBERTY@|$(foreach library,$(EQUIV_LIBS),'\''$(library)'\'',)|' -e 's|,\]|]|' \
	  $(EQUIV_JOBS)/$(LEVEL_JOB) > $(@D)/job.yaml
	@sed -n 's/^# the job needs //p' $(@D)/hints/hints.lec >> $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -30 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(@D)/eqcheck.out
endef
