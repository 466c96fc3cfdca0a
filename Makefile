SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

BUILD := build
BANK := llc_bank
TOP := llc_top

# SOURCES
# A level's RTL is the file list of its design description once that exists, else every RTL file.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
BANK_RTL := $(if $(wildcard designs/$(BANK).json),$(call design_files,designs/$(BANK).json),$(RTL_FILES))
TOP_RTL := $(if $(wildcard designs/$(TOP).json),$(call design_files,designs/$(TOP).json),$(RTL_FILES))

# CONSTRAINTS
GRADE := constraints/grade.tcl /opt/signoff/sdc.tcl
BANK_CONSTRAINTS := constraints/$(BANK)_func.sdc constraints/$(BANK)_shift.sdc
TOP_CONSTRAINTS := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc

# NETLISTS
# The layouts start from the base netlists (BASE NETLISTS below).
BANK_NETLIST := $(BUILD)/$(BANK)/synth/$(BANK).v
TOP_NETLIST := $(BUILD)/$(TOP)/synth/$(TOP).v
BASE_RTL_DIR := $(BUILD)/base_rtl
BASE_PATCH := flow/mend/base_rtl.patch
BANK_BASE_NETLIST := $(BUILD)/$(BANK)/base/synth/$(BANK).v
TOP_BASE_NETLIST := $(BUILD)/$(TOP)/base/synth/$(TOP).v

include tools/tools.mk
-include scripts/signoff/checks.mk
-include flow/bank.mk
-include flow/top.mk
-include model/murphi/model.mk
-include tools/bench.mk

# CONTENT STAMPS
# A stage depends on its .sum, which holds the sha256 of the stage's input files and the text of its settings.
# The .sum is rewritten only when that content changes, so a touched file redoes nothing and a changed one
# redoes exactly the stages that read it. Folders in STAMP_TREES are hashed file by file when the stamp is made.
# A stamp is made only as the prerequisite of its stage, whose LEVEL_* settings it reads.
%.sum: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$$STAMP_SETTINGS"; sha256sum $(STAMP_FILES) /dev/null; \
	   $(if $(STAMP_TREES),find $(STAMP_TREES) -type f | sort | xargs -r sha256sum;) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi

FORCE:
.PHONY: FORCE

# SYNTHESIS
BANK_LIB ?= $(wildcard $(BANK_LIB_SLOW))

$(BUILD)/$(BANK)/synth.sum: private STAMP_FILES = $(BANK_RTL) $(BANK_CONSTRAINTS) $(GRADE) tools/synth.tcl $(SYNTH_LIBS) \
  $(SYNTH_MACRO_LIBS) $(SYNTH_LEFS)
$(BUILD)/$(BANK)/synth.sum: private export STAMP_SETTINGS = $(SYNTH_SETTINGS)

$(BANK_NETLIST): LEVEL_TOP = $(BANK)
$(BANK_NETLIST): LEVEL_RTL = $(BANK_RTL)
$(BANK_NETLIST): LEVEL_SDC = constraints/$(BANK)_func.sdc
$(BANK_NETLIST): LEVEL_MACRO_LIBS = $(SYNTH_MACRO_LIBS)
$(BANK_NETLIST): LEVEL_BLACKBOXES =
$(BANK_NETLIST): LEVEL_GATE_EXCEPT = u_axi_master.axi_*
$(BANK_NETLIST): $(BUILD)/$(BANK)/synth.sum
	$(synthesize_level)

# The top reads the bank as a black box, with the bank's Liberty once its layout has written one.
$(BUILD)/$(TOP)/synth.sum: private STAMP_FILES = $(TOP_RTL) $(TOP_CONSTRAINTS) $(GRADE) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) \
  $(BANK_LIB)
$(BUILD)/$(TOP)/synth.sum: private export STAMP_SETTINGS = $(SYNTH_SETTINGS)

$(TOP_NETLIST): LEVEL_TOP = $(TOP)
$(TOP_NETLIST): LEVEL_RTL = $(TOP_RTL)
$(TOP_NETLIST): LEVEL_SDC = constraints/$(TOP)_func.sdc
$(TOP_NETLIST): LEVEL_MACRO_LIBS = $(BANK_LIB)
$(TOP_NETLIST): LEVEL_BLACKBOXES = $(BANK)
# The table copy and the core's table load through multiplexers, as in the base netlist that the layout is
# made from, so that the mend changes only their enables.
$(TOP_NETLIST): LEVEL_GATE_EXCEPT = u_config_sync.table_copy* u_config_sync.table_q*
$(TOP_NETLIST): $(BUILD)/$(TOP)/synth.sum
	$(synthesize_level)

synth-bank: $(BANK_NETLIST)
synth-top: $(TOP_NETLIST)
synth: synth-bank synth-top
.PHONY: synth synth-bank synth-top

# BASE NETLISTS
# Both layouts are made from the RTL before its last two changes (flow/mend/base_rtl.patch, applied to a copy
# in the build folder) and take those changes as a mend of the routed database, with the netlists above as
# the reference (flow/mend/mend.py). The top's base netlist reads the bank's base Liberty.
BASE_RTL_FILES := $(addprefix $(BASE_RTL_DIR)/,$(sort $(BANK_RTL) $(TOP_RTL)))
BANK_BASE_LIB = $(BANK_BASE_LIB_SLOW)

$(BUILD)/base_rtl.sum: private STAMP_FILES = $(sort $(BANK_RTL) $(TOP_RTL)) $(BASE_PATCH)
$(BASE_RTL_FILES) &: $(BUILD)/base_rtl.sum
	rm -rf $(BASE_RTL_DIR) && mkdir -p $(BASE_RTL_DIR)
	cp --parents $(sort $(BANK_RTL) $(TOP_RTL)) $(BASE_RTL_DIR)/
	patch -s -p1 -d $(BASE_RTL_DIR) < $(BASE_PATCH)

$(BUILD)/$(BANK)/base/synth.sum: $(addprefix $(BASE_RTL_DIR)/,$(BANK_RTL))
$(BUILD)/$(BANK)/base/synth.sum: private STAMP_FILES = $(addprefix $(BASE_RTL_DIR)/,$(BANK_RTL)) $(BANK_CONSTRAINTS) \
  $(GRADE) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_LEFS)
$(BUILD)/$(BANK)/base/synth.sum: private export STAMP_SETTINGS = $(SYNTH_SETTINGS)

$(BANK_BASE_NETLIST): LEVEL_TOP = $(BANK)
$(BANK_BASE_NETLIST): LEVEL_RTL = $(addprefix $(BASE_RTL_DIR)/,$(BANK_RTL))
$(BANK_BASE_NETLIST): LEVEL_SDC = constraints/$(BANK)_func.sdc
$(BANK_BASE_NETLIST): LEVEL_MACRO_LIBS = $(SYNTH_MACRO_LIBS)
$(BANK_BASE_NETLIST): LEVEL_BLACKBOXES =
$(BANK_BASE_NETLIST): LEVEL_GATE_EXCEPT = u_axi_master.axi_*
$(BANK_BASE_NETLIST): $(BUILD)/$(BANK)/base/synth.sum
	$(synthesize_level)

$(BUILD)/$(TOP)/base/synth.sum: $(addprefix $(BASE_RTL_DIR)/,$(TOP_RTL)) $(BANK_BASE_LIB)
$(BUILD)/$(TOP)/base/synth.sum: private STAMP_FILES = $(addprefix $(BASE_RTL_DIR)/,$(TOP_RTL)) $(TOP_CONSTRAINTS) $(GRADE) \
  tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) $(BANK_BASE_LIB)
$(BUILD)/$(TOP)/base/synth.sum: private export STAMP_SETTINGS = $(SYNTH_SETTINGS)

$(TOP_BASE_NETLIST): LEVEL_TOP = $(TOP)
$(TOP_BASE_NETLIST): LEVEL_RTL = $(addprefix $(BASE_RTL_DIR)/,$(TOP_RTL))
$(TOP_BASE_NETLIST): LEVEL_SDC = constraints/$(TOP)_func.sdc
$(TOP_BASE_NETLIST): LEVEL_MACRO_LIBS = $(BANK_BASE_LIB)
$(TOP_BASE_NETLIST): LEVEL_BLACKBOXES = $(BANK)
$(TOP_BASE_NETLIST): $(BUILD)/$(TOP)/base/synth.sum
	$(synthesize_level)

synth-base: $(BANK_BASE_NETLIST) $(TOP_BASE_NETLIST)
.PHONY: synth-base

# EQUIVALENCE
# The layout's flow can point BANK_EQUIV_NETLIST at its last netlist; the hints stay those of synthesis.
BANK_EQUIV_NETLIST ?= $(BANK_NETLIST)
BANK_EQUIV := $(BUILD)/$(BANK)/equiv/pass

$(BUILD)/$(BANK)/equiv.sum: $(BANK_EQUIV_NETLIST) $(BANK_NETLIST)
$(BUILD)/$(BANK)/equiv.sum: private STAMP_FILES = $(BANK_EQUIV_NETLIST) $(BANK_RTL) $(EQUIV_JOBS)/$(BANK).yaml \
  $(EQUIV_JOBS)/drop_ports.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
$(BUILD)/$(BANK)/equiv.sum: private STAMP_TREES = $(BUILD)/$(BANK)/synth/hints
$(BUILD)/$(BANK)/equiv.sum: private export STAMP_SETTINGS = $(EQUIV_SETTINGS)

$(BANK_EQUIV): LEVEL_TOP = $(BANK)
$(BANK_EQUIV): LEVEL_RTL = $(BANK_RTL)
$(BANK_EQUIV): LEVEL_NETLIST = $(BANK_EQUIV_NETLIST)
$(BANK_EQUIV): LEVEL_STAGES = $(BUILD)/$(BANK)/synth/hints
$(BANK_EQUIV): LEVEL_MACRO_LIBS = $(SYNTH_MACRO_LIBS)
$(BANK_EQUIV): LEVEL_BLACKBOXES =
$(BANK_EQUIV): LEVEL_CLOCKS = 'clk'
$(BANK_EQUIV): LEVEL_JOB = $(BANK).yaml
$(BANK_EQUIV): $(BUILD)/$(BANK)/equiv.sum
	$(check_equivalence)
	@touch $@

# The top holds the banks as black boxes in both designs.
TOP_EQUIV_NETLIST ?= $(TOP_NETLIST)
TOP_EQUIV := $(BUILD)/$(TOP)/equiv/pass

$(BUILD)/$(TOP)/equiv.sum: $(TOP_EQUIV_NETLIST) $(TOP_NETLIST)
$(BUILD)/$(TOP)/equiv.sum: private STAMP_FILES = $(TOP_EQUIV_NETLIST) $(TOP_RTL) $(EQUIV_JOBS)/$(TOP).yaml \
  $(EQUIV_JOBS)/drop_ports.tcl $(SYNTH_LIBS)
$(BUILD)/$(TOP)/equiv.sum: private STAMP_TREES = $(BUILD)/$(TOP)/synth/hints
$(BUILD)/$(TOP)/equiv.sum: private export STAMP_SETTINGS = $(EQUIV_SETTINGS)

$(TOP_EQUIV): LEVEL_TOP = $(TOP)
$(TOP_EQUIV): LEVEL_RTL = $(TOP_RTL)
$(TOP_EQUIV): LEVEL_NETLIST = $(TOP_EQUIV_NETLIST)
$(TOP_EQUIV): LEVEL_STAGES = $(BUILD)/$(TOP)/synth/hints
$(TOP_EQUIV): LEVEL_MACRO_LIBS =
$(TOP_EQUIV): LEVEL_BLACKBOXES = $(BANK)
$(TOP_EQUIV): LEVEL_CLOCKS = 'clk', 'apb_clk'
$(TOP_EQUIV): LEVEL_JOB = $(TOP).yaml
$(TOP_EQUIV): $(BUILD)/$(TOP)/equiv.sum
	$(check_equivalence)
	@touch $@

# The bank's layout before its mend holds the base netlist, checked against the base RTL.
BANK_BASE_EQUIV_NETLIST ?= $(BANK_BASE_NETLIST)
BANK_BASE_EQUIV := $(BUILD)/$(BANK)/base/equiv/pass

$(BUILD)/$(BANK)/base/equiv.sum: $(BANK_BASE_EQUIV_NETLIST) $(BANK_BASE_NETLIST)
$(BUILD)/$(BANK)/base/equiv.sum: private STAMP_FILES = $(BANK_BASE_EQUIV_NETLIST) $(addprefix $(BASE_RTL_DIR)/,$(BANK_RTL)) \
  $(EQUIV_JOBS)/$(BANK).yaml $(EQUIV_JOBS)/drop_ports.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
$(BUILD)/$(BANK)/base/equiv.sum: private STAMP_TREES = $(BUILD)/$(BANK)/base/synth/hints
$(BUILD)/$(BANK)/base/equiv.sum: private export STAMP_SETTINGS = $(EQUIV_SETTINGS)

$(BANK_BASE_EQUIV): LEVEL_TOP = $(BANK)
$(BANK_BASE_EQUIV): LEVEL_RTL = $(addprefix $(BASE_RTL_DIR)/,$(BANK_RTL))
$(BANK_BASE_EQUIV): LEVEL_NETLIST = $(BANK_BASE_EQUIV_NETLIST)
$(BANK_BASE_EQUIV): LEVEL_STAGES = $(BUILD)/$(BANK)/base/synth/hints
$(BANK_BASE_EQUIV): LEVEL_MACRO_LIBS = $(SYNTH_MACRO_LIBS)
$(BANK_BASE_EQUIV): LEVEL_BLACKBOXES =
$(BANK_BASE_EQUIV): LEVEL_CLOCKS = 'clk'
$(BANK_BASE_EQUIV): LEVEL_JOB = $(BANK).yaml
$(BANK_BASE_EQUIV): $(BUILD)/$(BANK)/base/equiv.sum
	$(check_equivalence)
	@touch $@

equiv-bank: $(BANK_EQUIV)
equiv-bank-base: $(BANK_BASE_EQUIV)
equiv-top: $(TOP_EQUIV)
.PHONY: equiv-bank equiv-bank-base equiv-top

# EARLY SIGN-OFF
# Each level's constraints against its limits, on the placed design where the layout's flow names one.
BANK_EARLY ?= $(BANK_NETLIST)
TOP_EARLY ?= $(TOP_NETLIST)

early-bank: $(BANK_EARLY)
	signoff run signoff/$(BANK).toml --early $(BANK_EARLY)

early-top: $(TOP_EARLY)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY)

early: early-bank early-top
.PHONY: early early-bank early-top

# CONTINUOUS INTEGRATION
# Function checks at the top, the bank through global placement with its equivalence, and both levels early.
# CI_LAYOUT names the layout's targets for that, from the flow's make files. The function checks and the layout
# run side by side, each on half the threads.
CI_CHECKS := lock,design,bench,coverage,mutants
CI_LAYOUT ?=
CI_THREADS = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

ci-function:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) -j $(CI_THREADS)

ci-layout:
	@test -n "$(CI_LAYOUT)" || { echo "ci: the layout flow names no CI_LAYOUT targets" >&2; exit 1; }
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) $(CI_LAYOUT) equiv-bank-base equiv-bank early

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
.PHONY: ci ci-function ci-layout

# SIGN-OFF
# Every level from its layout to GDS, then the command on each. SIGNOFF_LAYOUT comes from the flow's make files.
SIGNOFF_LAYOUT ?=

signoff:
	@test -n "$(SIGNOFF_LAYOUT)" || { echo "signoff: the layout flow names no SIGNOFF_LAYOUT targets" >&2; exit 1; }
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUT)
	status=0; \
	signoff run signoff/$(BANK).toml || status=1; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
.PHONY: signoff

# MODELS AND BENCH
# Their rules come from the model's and the bench's make files; without those the targets fail.
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model: model/murphi/model.mk is missing" >&2; exit 1
endif
ifeq ($(wildcard tools/bench.mk),)
bench:
	@echo "bench: no make file for the testbench" >&2; exit 1
endif
.PHONY: model bench

# CLEAN
CLEAN_DIRS += $(BUILD)/$(BANK) $(BUILD)/$(TOP) $(BUILD)/signoff $(BENCH_DIR)

clean:
	rm -rf $(CLEAN_DIRS)
.PHONY: clean
