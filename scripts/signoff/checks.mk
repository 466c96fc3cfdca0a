CHECKS_DIR     ?= build/own-checks
CHECKS_SCRIPTS := scripts/signoff
CHECKS_TIMEOUT ?= 900
CHECKS_KIT     ?= $(KIT)

# LAYOUTS AND VIEWS
CHECKS_BANK_DEF     ?= build/llc_bank/final/llc_bank.def
CHECKS_BANK_NETLIST ?= build/llc_bank/final/llc_bank.v
CHECKS_BANK_SYNTH   ?= build/llc_bank/synth_mended/llc_bank.v
CHECKS_BANK_LEF     ?= build/llc_bank/views/llc_bank.lef
CHECKS_BANK_LIB_ss  ?= build/llc_bank/views/llc_bank_ss.lib
CHECKS_BANK_LIB_tt  ?= build/llc_bank/views/llc_bank_tt.lib
CHECKS_BANK_LIB_ff  ?= build/llc_bank/views/llc_bank_ff.lib
CHECKS_TOP_DEF      ?= build/llc_top/final/llc_top.def
CHECKS_TOP_NETLIST  ?= build/llc_top/final/llc_top.v
CHECKS_TOP_SYNTH    ?= build/llc_top/synth_mended/llc_top.v
CHECKS_BANK_REPORT  ?= build/signoff/llc_bank/report.json
CHECKS_TOP_REPORT   ?= build/signoff/llc_top/report.json
CHECKS_SRAM_MODELS  ?= model/sram/fakeram_256x128.v model/sram/fakeram7_64x256.v model/sram/fakeram7_64x28.v

CHECKS_LEVELS  := llc_bank llc_top
CHECKS_MODES   := func shift
CHECKS_CORNERS := ss ff
# The clock slew limit holds at every corner that sign-off reads, TT among them.
CHECKS_SLEW_CORNERS := ss tt ff
CHECKS_BANK_SPEF := $(CHECKS_DIR)/llc_bank/llc_bank.spef
CHECKS_TOP_SPEF  := $(CHECKS_DIR)/llc_top/llc_top.spef

# A timing session of the router runs one script with its settings in the environment. Its log is kept and its
# item lines are shown; a crash, an error or a time-out (exit 124) fails the session. The parasitics are made first, each
# level on its own, so that one level's missing layout leaves the other's sessions to run.
checks_env = PLATFORM_DIR=$(CHECKS_KIT) OWN_BANK_LEF=$(CHECKS_BANK_LEF) OWN_WORK=$(CHECKS_DIR)/$(1)
define checks_session
	mkdir -p $(CHECKS_DIR)/$(1); \
	log=$(CHECKS_DIR)/$(1)/$(2).log; code=0; \
	$(call checks_env,$(1)) $(3) timeout $(CHECKS_TIMEOUT) $(PNR) $(CHECKS_SCRIPTS)/$(1).tcl \
	  > $$log 2>&1 || code=$$?; \
	grep -E '^(pass|FAIL) ' $$log || true; \
	if [ $$code -ne 0 ] && ! grep -q '^FAIL ' $$log; then echo "FAIL $(1) $(2): ended with $$code, see $$log"; fi; \
	[ $$code -eq 0 ] || status=1
endef

.PHONY: own-checks own-clock-slew own-insertion-skew own-flat-timing own-clock-layers own-slvt-share \
  own-floorplan-ir own-cell-kinds own-parasitics

# PARASITICS
# Each level's final layout is extracted once for the three timing checks, and again when the layout's content
# changes. The layouts are read as they stand: these checks never rebuild them.
checks_extract = sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1).sum 2>/dev/null)" = "$$sum" ]; then exit 0; fi; \
	rm -f $(1).sum; status=0; \
	$(call checks_session,parasitics,$(3),OWN_LEVEL=$(3) OWN_DEF=$(firstword $(2)) OWN_SPEF=$(1)); \
	[ $$status -ne 0 ] || echo $$sum > $(1).sum; exit $$status

$(CHECKS_BANK_SPEF): FORCE
	@$(call checks_extract,$@,$(CHECKS_BANK_DEF),llc_bank)

$(CHECKS_TOP_SPEF): FORCE
	@$(call checks_extract,$@,$(CHECKS_TOP_DEF) $(CHECKS_BANK_LEF),llc_top)

own-parasitics: $(CHECKS_BANK_SPEF) $(CHECKS_TOP_SPEF)

checks_parasitics = for spef in $(CHECKS_BANK_SPEF) $(CHECKS_TOP_SPEF); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$spef || status=1; done

# CLOCK SLEW
own-clock-slew:
	@status=0; $(checks_parasitics); \
	for level in $(CHECKS_LEVELS); do for mode in $(CHECKS_MODES); do for corner in $(CHECKS_SLEW_CORNERS); do \
	  if [ $$level = llc_bank ]; then def=$(CHECKS_BANK_DEF); spef=$(CHECKS_BANK_SPEF); \
	  else def=$(CHECKS_TOP_DEF); spef=$(CHECKS_TOP_SPEF); fi; \
	  lib=$$(case $$corner in ss) echo $(CHECKS_BANK_LIB_ss);; tt) echo $(CHECKS_BANK_LIB_tt);; \
	    *) echo $(CHECKS_BANK_LIB_ff);; esac); \
	  $(call checks_session,clock_slew,$${level}_$${mode}_$${corner},OWN_LEVEL=$$level OWN_MODE=$$mode \
	    OWN_CORNER=$$corner OWN_DEF=$$def OWN_SPEF=$$spef OWN_BANK_LIB=$$lib); \
	done; done; done; exit $$status

# INSERTION DELAY AND SKEW
own-insertion-skew:
	@status=0; $(checks_parasitics); \
	for level in $(CHECKS_LEVELS) flat; do for corner in $(CHECKS_CORNERS); do \
	  if [ $$level = llc_bank ]; then def=$(CHECKS_BANK_DEF); spef=$(CHECKS_BANK_SPEF); \
	  else def=$(CHECKS_TOP_DEF); spef=$(CHECKS_TOP_SPEF); fi; \
	  lib=$$([ $$corner = ss ] && echo $(CHECKS_BANK_LIB_ss) || echo $(CHECKS_BANK_LIB_ff)); \
	  $(call checks_session,insertion_skew,$${level}_$${corner},OWN_LEVEL=$$level OWN_CORNER=$$corner OWN_DEF=$$def \
	    OWN_SPEF=$$spef OWN_BANK_LIB=$$lib OWN_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	    OWN_BANK_NETLIST=$(CHECKS_BANK_NETLIST) OWN_TOP_SPEF=$(CHECKS_TOP_SPEF) OWN_BANK_SPEF=$(CHECKS_BANK_SPEF)); \
	done; done; exit $$status

# FLAT TIMING
own-flat-timing:
	@status=0; $(checks_parasitics); \
	for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  $(call checks_session,flat_timing,$${mode}_$${corner},OWN_MODE=$$mode OWN_CORNER=$$corner \
	    OWN_TOP_NETLIST=$(CHECKS_TOP_NETLIST) OWN_BANK_NETLIST=$(CHECKS_BANK_NETLIST) \
	    OWN_TOP_SPEF=$(CHECKS_TOP_SPEF) OWN_BANK_SPEF=$(CHECKS_BANK_SPEF)); \
	done; done; exit $$status

# LAYOUT FIGURES
checks_python = PLATFORM_DIR=$(CHECKS_KIT) timeout $(CHECKS_TIMEOUT) python3 $(CHECKS_SCRIPTS)/$(1).py

own-clock-layers:
	@$(call checks_python,clock_layers) --level llc_bank $(CHECKS_BANK_DEF) --level llc_top $(CHECKS_TOP_DEF) \
	  --lef $(CHECKS_BANK_LEF)

own-slvt-share:
	@$(call checks_python,slvt_share) --level llc_bank $(CHECKS_BANK_DEF) --level llc_top $(CHECKS_TOP_DEF) \
	  --lef $(CHECKS_BANK_LEF)

own-cell-kinds:
	@$(call checks_python,cell_kinds) --level llc_bank $(CHECKS_BANK_DEF) $(CHECKS_BANK_SYNTH) \
	  --level llc_top $(CHECKS_TOP_DEF) $(CHECKS_TOP_SYNTH) --lef $(CHECKS_BANK_LEF)

own-floorplan-ir:
	@$(call checks_python,floorplan_ir) --bank $(CHECKS_BANK_DEF) $(CHECKS_BANK_SYNTH) $(CHECKS_BANK_REPORT) \
	  --top $(CHECKS_TOP_DEF) $(CHECKS_TOP_REPORT) --lef $(CHECKS_BANK_LEF)

# ALL CHECKS
# Every check runs, whatever the others gave, and the target fails if any of them failed. The two simulations
# come from the tools' own make file. Each check runs as a make of its own from the first make file read, which
# must be the one that includes this fragment.
-include tools/own_checks.mk

CHECKS_ALL := own-clock-slew own-insertion-skew own-flat-timing own-clock-layers own-slvt-share own-floorplan-ir \
  own-cell-kinds own-scan-shift own-xcheck

own-checks:
	@status=0; \
	for check in $(CHECKS_ALL); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; exit $$status
