# TOP LEVEL LAYOUT
TOP_BUILD     ?= build/llc_top
TOP_NETLIST   ?= $(TOP_BUILD)/synth/llc_top.v
TOP_SDC       ?= constraints/llc_top_func.sdc
TOP_THREADS   ?= 4
BANK_LEF      ?= build/llc_bank/views/llc_bank.lef
BANK_LIB_SLOW ?= build/llc_bank/views/llc_bank_ss.lib
BANK_LIB_FAST ?= build/llc_bank/views/llc_bank_ff.lib
OPENROAD      ?= openroad

TOP_SCRIPTS := flow/top
TOP_COMMON  := $(TOP_SCRIPTS)/setup.tcl $(TOP_SDC) constraints/grade.tcl $(BANK_LIB_SLOW) $(BANK_LIB_FAST)

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
top_env = TOP_RESULTS=$(TOP_BUILD) TOP_REPORTS=$(TOP_BUILD)/reports THREADS=$(TOP_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  BANK_LEF=$(BANK_LEF) BANK_LIB_SLOW=$(BANK_LIB_SLOW) BANK_LIB_FAST=$(BANK_LIB_FAST)

# Each stage reads the checkpoint of the one before and writes its own, with a log beside it.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	$(top_env) $(2) $(PNR) $(TOP_SCRIPTS)/$(1).tcl > $(TOP_BUILD)/logs/$(1)$(3).log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/$(1)$(3).log; exit 1; }
endef

.PHONY: top-floorplan top-grid top-place top-spine-report top-htree top-tree top-clock-reports top-picture
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-grid: $(TOP_BUILD)/2_grid.odb
top-place: $(TOP_BUILD)/3_place.odb
top-spine-report: $(TOP_BUILD)/reports/place_spine_hops.rpt
top-htree: $(TOP_BUILD)/4_htree.odb
top-tree: $(TOP_BUILD)/5_tree.odb
top-clock-reports: $(foreach corner,ss ff,$(foreach trunk,routed planned,$(TOP_BUILD)/reports/clock_$(corner)_$(trunk).rpt))
top-picture: doc/images/top_placed.png

$(TOP_BUILD)/1_floorplan.odb: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/pin_order.tcl $(TOP_COMMON) \
  $(TOP_NETLIST) $(BANK_LEF)
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_grid.odb: $(TOP_SCRIPTS)/grid.tcl $(TOP_SCRIPTS)/bumps.tcl $(TOP_COMMON) $(TOP_BUILD)/1_floorplan.odb
	$(call top_stage,grid)

$(TOP_BUILD)/3_place.odb: $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/repeaters.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) \
  $(TOP_BUILD)/2_grid.odb
	$(call top_stage,place)

$(TOP_BUILD)/reports/place_spine_hops.rpt: $(TOP_SCRIPTS)/spine_report.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) \
  $(TOP_BUILD)/3_place.odb
	$(call top_stage,spine_report)

$(TOP_BUILD)/4_htree.odb: $(TOP_SCRIPTS)/htree.tcl $(TOP_COMMON) $(TOP_BUILD)/3_place.odb
	$(call top_stage,htree)

$(TOP_BUILD)/5_tree.odb: $(TOP_SCRIPTS)/tree.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/4_htree.odb
	$(call top_stage,tree)

# Insertion and skew are read with one corner loaded at a time, on the trunk's global routes and on the
# wire that the trunk was planned for.
$(TOP_BUILD)/reports/clock_%_routed.rpt: $(TOP_SCRIPTS)/clock_report.tcl $(TOP_COMMON) $(TOP_BUILD)/5_tree.odb
	$(call top_stage,clock_report,TOP_CORNER=$*,_$*_routed)

$(TOP_BUILD)/reports/clock_%_planned.rpt: $(TOP_SCRIPTS)/clock_report.tcl $(TOP_COMMON) $(TOP_BUILD)/5_tree.odb
	$(call top_stage,clock_report,TOP_CORNER=$* TRUNK_AS_PLANNED=1,_$*_planned)

doc/images/top_placed.png: $(TOP_SCRIPTS)/picture.tcl $(TOP_BUILD)/3_place.odb
	@mkdir -p doc/images
	PICTURE_DEF=$(TOP_BUILD)/3_place.def PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB" >&2; exit 1; }
