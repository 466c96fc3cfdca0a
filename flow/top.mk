# TOP LEVEL LAYOUT
TOP_BUILD     ?= build/llc_top
TOP_NETLIST   ?= $(TOP_BUILD)/synth/llc_top.v
TOP_SDC       ?= constraints/llc_top_func.sdc
TOP_THREADS   ?= 4
BANK_LEF      ?= build/llc_bank/views/llc_bank.lef
BANK_LIB_SLOW ?= build/llc_bank/views/llc_bank_ss.lib
BANK_LIB_FAST ?= build/llc_bank/views/llc_bank_ff.lib
BANK_GDS      ?= build/llc_bank/final/llc_bank.gds
TOP_FINAL     ?= $(TOP_BUILD)/final
TOP_ROUTE_THREADS ?= 8
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3

# The layout is made from the top's base netlist on the bank's base views (the Makefile's BASE NETLISTS) up to
# 9_finish, and mended after it; the mend and everything after it read the bank's own views.
TOP_SCRIPTS := flow/top
TOP_COMMON  := $(TOP_SCRIPTS)/setup.tcl tools/layout_hooks.tcl $(TOP_SDC) constraints/grade.tcl $(BANK_BASE_LIB_SLOW) \
  $(BANK_BASE_LIB_FAST)
TOP_FINAL_COMMON := $(TOP_SCRIPTS)/setup.tcl tools/layout_hooks.tcl $(TOP_SDC) constraints/grade.tcl $(BANK_LIB_SLOW) \
  $(BANK_LIB_FAST)
TOP_BASE_FINAL := $(TOP_BUILD)/base/final

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
top_env = TOP_RESULTS=$(TOP_BUILD) TOP_REPORTS=$(TOP_BUILD)/reports THREADS=$(TOP_THREADS) \
  TOP_NETLIST=$(TOP_BASE_NETLIST) TOP_SDC=$(TOP_SDC) \
  BANK_LEF=$(BANK_BASE_LEF) BANK_LIB_SLOW=$(BANK_BASE_LIB_SLOW) BANK_LIB_FAST=$(BANK_BASE_LIB_FAST)
top_final_env = BANK_LEF=$(BANK_LEF) BANK_LIB_SLOW=$(BANK_LIB_SLOW) BANK_LIB_FAST=$(BANK_LIB_FAST)

# CONTENT STAMPS
# A stage depends on the stamp of its scripts and inputs (the Makefile's %.sum rule), so a stage is redone when
# their content changes, not their dates. The thread count is left out.
define top_stamp
$$(TOP_BUILD)/$(1).sum: $(2)
$$(TOP_BUILD)/$(1).sum: private STAMP_FILES = $(2)
$$(TOP_BUILD)/$(1).sum: private export STAMP_SETTINGS = $(1) $$(TOP_BASE_NETLIST) $$(TOP_SDC) $$(BANK_BASE_LEF)
endef

# Each stage reads the checkpoint of the one before and writes its own, with a log beside it.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	$(top_env) $(2) $(PNR) $(TOP_SCRIPTS)/$(1).tcl > $(TOP_BUILD)/logs/$(1)$(3).log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/$(1)$(3).log; exit 1; }
endef

.PHONY: top-floorplan top-grid top-place top-spine-report top-htree top-tree top-repair top-route top-detail-route top-eco top-padding \
  top-final top-gds top-clock-reports top-pictures top-views
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-grid: $(TOP_BUILD)/2_grid.odb
top-place: $(TOP_BUILD)/3_place.odb
top-spine-report: $(TOP_BUILD)/reports/place_spine_hops.rpt
top-htree: $(TOP_BUILD)/4_htree.odb
top-tree: $(TOP_BUILD)/5_tree.odb
top-repair: $(TOP_BUILD)/6_repair.odb
top-route: $(TOP_BUILD)/7_global_route.odb
top-detail-route: $(TOP_BUILD)/8_detail_route.odb
top-eco: $(TOP_BUILD)/8_eco.odb
top-padding: $(TOP_BUILD)/8_padding.odb
top-final: $(TOP_FINAL)/llc_top.def
top-gds: $(TOP_FINAL)/llc_top.gds
top-clock-reports: $(foreach corner,ss ff,$(foreach stage,planned tree route final,$(TOP_BUILD)/reports/clock_$(corner)_$(stage).rpt))
top-pictures: doc/images/top_placed.png doc/images/top_routed.png

$(eval $(call top_stamp,1_floorplan,$(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/pin_order.tcl flow/scan/swap_flops.tcl $(TOP_COMMON) $(TOP_BASE_NETLIST) $(BANK_BASE_LEF)))
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.sum
	$(call top_stage,floorplan)

$(eval $(call top_stamp,2_grid,$(TOP_SCRIPTS)/grid.tcl $(TOP_SCRIPTS)/bumps.tcl $(TOP_COMMON) $(TOP_BUILD)/1_floorplan.odb))
$(TOP_BUILD)/2_grid.odb: $(TOP_BUILD)/2_grid.sum
	$(call top_stage,grid)

$(eval $(call top_stamp,3_place,$(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/repeaters.tcl $(TOP_SCRIPTS)/scan.tcl flow/scan/stitch_chains.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/2_grid.odb))
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.sum
	$(call top_stage,place)

$(eval $(call top_stamp,place_spine_hops,$(TOP_SCRIPTS)/spine_report.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/3_place.odb))
$(TOP_BUILD)/reports/place_spine_hops.rpt: $(TOP_BUILD)/place_spine_hops.sum
	$(call top_stage,spine_report)

$(eval $(call top_stamp,4_htree,$(TOP_SCRIPTS)/htree.tcl $(TOP_COMMON) $(TOP_BUILD)/3_place.odb))
$(TOP_BUILD)/4_htree.odb: $(TOP_BUILD)/4_htree.sum
	$(call top_stage,htree)

$(eval $(call top_stamp,5_tree,$(TOP_SCRIPTS)/tree.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/4_htree.odb))
$(TOP_BUILD)/5_tree.odb: $(TOP_BUILD)/5_tree.sum
	$(call top_stage,tree)

# The constraints are read again behind the tree, so that the port budgets count from its mean arrival.
$(eval $(call top_stamp,6_repair,$(TOP_SCRIPTS)/repair.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/5_tree.odb))
$(TOP_BUILD)/6_repair.odb: $(TOP_BUILD)/6_repair.sum
	$(call top_stage,repair)

$(eval $(call top_stamp,7_global_route,$(TOP_SCRIPTS)/global_route.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/6_repair.odb))
$(TOP_BUILD)/7_global_route.odb: $(TOP_BUILD)/7_global_route.sum
	$(call top_stage,global_route)

$(eval $(call top_stamp,8_detail_route,$(TOP_SCRIPTS)/detail_route.tcl $(TOP_COMMON) $(TOP_BUILD)/7_global_route.odb))
$(TOP_BUILD)/8_detail_route.odb: $(TOP_BUILD)/8_detail_route.sum
	$(call top_stage,detail_route,THREADS=$(TOP_ROUTE_THREADS))

# EXTRACTION FOR THE ECO
# The routed top goes out as DEF and is extracted in OpenROAD with the kit's via resistances
# (flow/top/extract.tcl), since the router's own extraction counts no via resistance.
$(eval $(call top_stamp,8_extract,$(TOP_SCRIPTS)/routed_def.tcl $(TOP_SCRIPTS)/extract.tcl $(TOP_BUILD)/8_detail_route.odb $(BANK_BASE_LEF)))
$(TOP_BUILD)/8_detail_route.spef: $(TOP_BUILD)/8_extract.sum
	$(call top_stage,routed_def)
	$(top_env) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_SCRIPTS)/extract.tcl \
	  > $(TOP_BUILD)/logs/extract.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/extract.log; exit 1; }

# POST-ROUTE ECO
# Spine hops whose slew is over TOP_ECO_SLEW_LIMIT (ps) get a repeater at their middle. They are judged on
# TOP_ECO_SPEF, by default the extraction above, which sets the kit's via resistances; the router's own
# extraction reads the slowest hops at about half of sign-off's slew.
TOP_ECO_SLEW_LIMIT ?= 88
TOP_ECO_SPEF ?= $(TOP_BUILD)/8_detail_route.spef
# Every clock net with an input over TOP_ECO_CLOCK_SLEW_LIMIT (ps at SS, on an extraction with the technology LEF's
# cut resistances, as the project's clock slew check reads them) is mended: a bigger driver where one serves, a
# clock leaf's loads beyond its largest step in distance, if at least TOP_ECO_CLOCK_GAP (um), get a buffer of
# their own, and other nets are cut (flow/top/eco.tcl). The constraints' limit is 60 ps on every clock pin at
# every corner.
TOP_ECO_CLOCK_SLEW_LIMIT ?= 57
TOP_ECO_CLOCK_GAP ?= 20
# Clock drivers tried bigger before a cut, each master with its candidates (flow/top/eco.tcl, DRIVERS MADE BIGGER),
# and the rounds of clock mends, each on the nets over the limit with none over it above them.
TOP_ECO_CLOCK_UPSIZE ?= BUFx12f_ASAP7_75t_SL:BUFx16f_ASAP7_75t_SL,BUFx16f_ASAP7_75t_L,BUFx24_ASAP7_75t_L,BUFx16f_ASAP7_75t_R,BUFx24_ASAP7_75t_R
TOP_ECO_CLOCK_ROUNDS ?= 4
$(eval $(call top_stamp,8_eco,$(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/eco_route.tcl $(TOP_SCRIPTS)/extract.tcl tools/session_hook.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_ECO_SPEF) $(TOP_BUILD)/8_detail_route.odb))
$(TOP_BUILD)/8_eco.sum: private export STAMP_SETTINGS = 8_eco $(TOP_BASE_NETLIST) $(TOP_SDC) $(BANK_BASE_LEF) TOP_ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) TOP_ECO_SPEF=$(TOP_ECO_SPEF) \
  TOP_ECO_CLOCK_SLEW_LIMIT=$(TOP_ECO_CLOCK_SLEW_LIMIT) TOP_ECO_CLOCK_GAP=$(TOP_ECO_CLOCK_GAP) \
  TOP_ECO_CLOCK_UPSIZE=$(TOP_ECO_CLOCK_UPSIZE) TOP_ECO_CLOCK_ROUNDS=$(TOP_ECO_CLOCK_ROUNDS)
$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/8_eco.sum
	$(call top_stage,eco,THREADS=$(TOP_ROUTE_THREADS) TOP_ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) TOP_ECO_SPEF=$(TOP_ECO_SPEF) \
	  TOP_ECO_CLOCK_SLEW_LIMIT=$(TOP_ECO_CLOCK_SLEW_LIMIT) TOP_ECO_CLOCK_GAP=$(TOP_ECO_CLOCK_GAP) \
	  TOP_ECO_CLOCK_UPSIZE=$(TOP_ECO_CLOCK_UPSIZE) TOP_ECO_CLOCK_ROUNDS=$(TOP_ECO_CLOCK_ROUNDS))

# PADDING
# A session of its own on the ECO's database gives back hold padding on paths under TOP_ECO_SETUP_MARGIN and
# takes it on paths under TOP_ECO_HOLD_MARGIN (ps, the router's extraction), and puts a TOP_ECO_HOLD_BUFFER before
# endpoints still under the hold margin after its swaps, in up to three rounds (flow/top/eco_padding.tcl). The
# setup margin is in this session's timing; the hold buffers are judged on an extraction with the technology
# LEF's cut resistances, which reads the clock's mended branches nearer sign-off than the router's own.
TOP_ECO_SETUP_MARGIN ?= 7
TOP_ECO_HOLD_MARGIN ?= 8
TOP_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
# Flavour swaps of single cells (instance:master:new master) for the last paths that sign-off reads as
# failing (flow/top/eco_padding.tcl, LAST PATHS). The list belongs to one layout; this one needs none.
TOP_ECO_SWAPS ?=
$(eval $(call top_stamp,8_padding,$(TOP_SCRIPTS)/eco_padding.tcl $(TOP_SCRIPTS)/eco_route.tcl $(TOP_SCRIPTS)/extract.tcl tools/session_hook.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/8_eco.odb))
$(TOP_BUILD)/8_padding.sum: private export STAMP_SETTINGS = 8_padding $(TOP_BASE_NETLIST) $(TOP_SDC) $(BANK_BASE_LEF) \
  TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) \
  TOP_ECO_SWAPS='$(TOP_ECO_SWAPS)'
$(TOP_BUILD)/8_padding.odb: $(TOP_BUILD)/8_padding.sum
	$(call top_stage,eco_padding,THREADS=$(TOP_ROUTE_THREADS) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) TOP_ECO_SWAPS='$(TOP_ECO_SWAPS)')

$(eval $(call top_stamp,9_finish,$(TOP_SCRIPTS)/finish.tcl $(TOP_SCRIPTS)/reports.tcl $(TOP_COMMON) $(TOP_BUILD)/8_padding.odb))
$(TOP_BUILD)/9_finish.odb $(TOP_BASE_FINAL)/llc_top.def $(TOP_BASE_FINAL)/llc_top.v &: $(TOP_BUILD)/9_finish.sum
	$(call top_stage,finish)

# MEND
# The RTL's changes since the base netlist, copied from the synthesized netlist into the routed database
# (flow/mend/mend.py): the registers that match TOP_MEND_ENABLES load through multiplexers whose select lost
# its reset term.
TOP_MEND_ENABLES = u_config_sync.table_copy[* u_config_sync.table_q[*
# A new load further than 10 um from its net's driver takes a buffer beside the driver, and repeaters every half
# of this length in um.
TOP_MEND_MAX_WIRE ?= 60
TOP_MEND_SCRIPTS = $(TOP_SCRIPTS)/mend.tcl flow/mend/mend.py flow/mend/dump.tcl flow/mend/apply.tcl flow/mend/route.tcl
$(eval $(call top_stamp,10_mend,$(TOP_MEND_SCRIPTS) $(TOP_SCRIPTS)/reports.tcl $(TOP_FINAL_COMMON) $(TOP_BUILD)/9_finish.odb \
  $(TOP_NETLIST)))
$(TOP_BUILD)/10_mend.sum: private export STAMP_SETTINGS = 10_mend $(TOP_BASE_NETLIST) $(TOP_SDC) $(BANK_LEF) \
  TOP_MEND_ENABLES='$(TOP_MEND_ENABLES)' TOP_MEND_MAX_WIRE=$(TOP_MEND_MAX_WIRE)
$(TOP_BUILD)/10_mend.odb $(TOP_FINAL)/llc_top.def $(TOP_FINAL)/llc_top.v &: $(TOP_BUILD)/10_mend.sum
	$(call top_stage,mend,THREADS=$(TOP_ROUTE_THREADS) $(top_final_env) TOP_MEND_NETLIST=$(TOP_NETLIST) \
	  TOP_MEND_ENABLES='$(TOP_MEND_ENABLES)' TOP_MEND_MAX_WIRE=$(TOP_MEND_MAX_WIRE) PYTHON_EXE=$(PYTHON_EXE))

# The base netlist with the same mend: the netlist that the layout implements, which sign-off takes as the
# synthesized one.
TOP_MENDED_NETLIST = $(TOP_BUILD)/synth_mended/llc_top.v
TOP_MEND_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(BANK_BASE_LEF)
$(eval $(call top_stamp,synth_mended,flow/mend/netlist.tcl flow/mend/mend.py flow/mend/dump.tcl flow/mend/apply.tcl \
  $(TOP_BASE_NETLIST) $(TOP_NETLIST) $(TOP_MEND_LEFS)))
$(TOP_BUILD)/synth_mended.sum: private export STAMP_SETTINGS = synth_mended TOP_MEND_ENABLES='$(TOP_MEND_ENABLES)'
$(TOP_MENDED_NETLIST): $(TOP_BUILD)/synth_mended.sum
	mkdir -p $(@D)
	MEND_TOP=llc_top MEND_TAG=top MEND_BASE=$(TOP_BASE_NETLIST) MEND_REFERENCE=$(TOP_NETLIST) MEND_OUT=$@ \
	  MEND_ENABLES='$(TOP_MEND_ENABLES)' MEND_LEFS='$(TOP_MEND_LEFS)' PYTHON_EXE=$(PYTHON_EXE) \
	  $(PNR) flow/mend/netlist.tcl > $(@D)/mend.log 2>&1 || { tail -20 $(@D)/mend.log; exit 1; }

# GDS
# The banks' own layout comes in with the kit's cells; the fakeram macros inside them have none. The reader
# takes LEF paths from the DEF's folder, so they are given in full.
TOP_LEFS = $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(BANK_LEF))
TOP_CELL_GDS = $(abspath $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(BANK_GDS))

$(eval $(call top_stamp,stream,flow/bank/stream.py $(TOP_FINAL)/llc_top.def $(BANK_GDS)))
$(TOP_FINAL)/llc_top.gds: $(TOP_BUILD)/stream.sum
	$(PYTHON_EXE) flow/bank/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP_FINAL)/llc_top.def --top llc_top \
	  --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) --black-boxes 'fakeram.*' --out $@ > $(TOP_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/stream.log; exit 1; }

# VIEWS FOR INTEGRATION
# Each corner's timing model and parasitics come from a session that holds that corner alone, read from
# constraints without the driving cells, with the bank's view of that corner.
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_VIEW_CORNERS = ss tt ff
TOP_VIEW_SDC = $(TOP_BUILD)/constraints/llc_top_views.sdc
BANK_LIB_TYPICAL ?= build/llc_bank/views/llc_bank_tt.lib
top_bank_lib = $(if $(filter ss,$(1)),$(BANK_LIB_SLOW),$(if $(filter ff,$(1)),$(BANK_LIB_FAST),$(BANK_LIB_TYPICAL)))

$(TOP_VIEW_SDC): $(TOP_SDC) constraints/grade.tcl
	mkdir -p $(@D)
	cp constraints/grade.tcl $(@D)/grade.tcl
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_VIEWS)/llc_top.v: $(TOP_FINAL)/llc_top.v
	mkdir -p $(@D)
	cp $< $@

$(eval $(call top_stamp,views_abstract,$(TOP_SCRIPTS)/abstract.tcl $(TOP_BUILD)/10_mend.odb))
$(TOP_VIEWS)/llc_top.lef: $(TOP_BUILD)/views_abstract.sum
	@mkdir -p $(TOP_VIEWS)
	$(call top_stage,abstract,$(top_final_env) TOP_VIEWS=$(TOP_VIEWS))

$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_stamp,views_$(corner),$(TOP_SCRIPTS)/views.tcl \
  $(TOP_BUILD)/10_mend.odb $(TOP_VIEW_SDC) constraints/grade.tcl /opt/signoff/sdc.tcl $(call top_bank_lib,$(corner)))))
$(TOP_VIEWS)/llc_top_%.lib $(TOP_VIEWS)/llc_top_%.spef: $(TOP_BUILD)/views_%.sum
	@mkdir -p $(TOP_VIEWS)
	$(call top_stage,views,$(top_final_env) TOP_CORNER=$* TOP_VIEWS=$(TOP_VIEWS) TOP_VIEW_SDC=$(TOP_VIEW_SDC) BANK_LIB=$(call top_bank_lib,$*),_$*)

# DELIVERED CONSTRAINTS
# The functional constraints with their boundary delays as numbers from each corner's final layout
# (flow/common/deliver_sdc.tcl), and the grade set-up beside them. llc_top.sdc is the slow corner's.
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_stamp,views_sdc_$(corner),$(TOP_SCRIPTS)/views_sdc.tcl \
  flow/common/deliver_sdc.tcl $(TOP_BUILD)/10_mend.odb $(TOP_VIEWS)/llc_top_$(corner).spef $(TOP_SDC) constraints/grade.tcl \
  /opt/signoff/sdc.tcl $(call top_bank_lib,$(corner)))))
$(TOP_VIEWS)/llc_top_%.sdc: $(TOP_BUILD)/views_sdc_%.sum
	$(call top_stage,views_sdc,$(top_final_env) TOP_CORNER=$* TOP_VIEWS=$(TOP_VIEWS) BANK_LIB=$(call top_bank_lib,$*),_$*)

$(TOP_VIEWS)/llc_top.sdc: $(TOP_VIEWS)/llc_top_ss.sdc
	cp $< $@

TOP_VIEW_FILES = $(TOP_VIEWS)/llc_top.lef $(TOP_VIEWS)/llc_top.v $(TOP_VIEWS)/llc_top.sdc \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(foreach kind,lib spef sdc,$(TOP_VIEWS)/llc_top_$(corner).$(kind)))
top-views: top-gds $(TOP_VIEW_FILES) $(TOP_MENDED_NETLIST)

# CLOCK REPORTS
# Insertion and skew are read with one corner loaded at a time: after the tree on the wire that the trunk was
# planned for and on placement estimates, on global routes, and extracted from the routed design.
# The final reports read the mended database with the bank's own views.
define top_clock_report
$$(eval $$(call top_stamp,clock_$(1)_$(2),$(TOP_SCRIPTS)/clock_report.tcl $(6) $(TOP_BUILD)/$(3)))
$(TOP_BUILD)/reports/clock_$(1)_$(2).rpt: $(TOP_BUILD)/clock_$(1)_$(2).sum
	$$(call top_stage,clock_report,TOP_CORNER=$(1) TOP_REPORT_STAGE=$(4) $(5),_$(1)_$(2))
endef
$(foreach corner,ss ff,\
  $(eval $(call top_clock_report,$(corner),planned,5_tree.odb,tree,TRUNK_AS_PLANNED=1,$(TOP_COMMON))) \
  $(eval $(call top_clock_report,$(corner),tree,5_tree.odb,tree,,$(TOP_COMMON))) \
  $(eval $(call top_clock_report,$(corner),route,7_global_route.odb,route,,$(TOP_COMMON))) \
  $(eval $(call top_clock_report,$(corner),final,10_mend.odb,final,$(top_final_env),$(TOP_FINAL_COMMON))))

# PICTURES
doc/images/top_placed.png: $(TOP_SCRIPTS)/picture.tcl $(TOP_BUILD)/3_place.odb
	@mkdir -p doc/images
	PICTURE_DEF=$(TOP_BUILD)/3_place.def PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB" >&2; exit 1; }

doc/images/top_routed.png: $(TOP_SCRIPTS)/picture.tcl $(TOP_FINAL)/llc_top.def
	@mkdir -p doc/images
	PICTURE_DEF=$(TOP_FINAL)/llc_top.def PICTURE_ROUTES=1 PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_LEF) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB" >&2; exit 1; }

# LEVEL INTERFACE
# Sign-off takes the top to its GDS and views with the clock reports of the routed design.
SIGNOFF_LAYOUT += top-views $(foreach corner,ss ff,$(TOP_BUILD)/reports/clock_$(corner)_final.rpt)

# Equivalence with the RTL: the mended netlist (equiv-top). The final netlist's is sign-off's (equiv and rtl).
TOP_EQUIV_NETLIST := $(TOP_MENDED_NETLIST)
