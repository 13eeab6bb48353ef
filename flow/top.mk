# TOP LEVEL
# Revision A is built in build/hca_top and revision B in build/hca_top_revb,
# both from the one netlist of revision A.
include flow/common.cfg

TOP := hca_top
TOP_A := build/hca_top
TOP_B := build/hca_top_revb
TOP_SDC := flow/sdc/hca_top.sdc
TOP_PINS := flow/top_pins.tcl
TOP_COMMON := flow/common.tcl flow/scripts/partitions_top.tcl
TOP_ECO_SCRIPTS := flow/scripts/eco_top.tcl flow/scripts/eco_clock_top.tcl flow/scripts/eco_top_apply.tcl flow/scripts/eco_procs.tcl
# The ECO rounds route with retries after DRT-1231 (drt_retry.tcl): revision B's clock round on run
# P47's views stopped there, and revision A's first hold round on the 66 um banks (run P53).
TOP_ECO_APPLY_A := flow/scripts/eco_top_apply_retry.tcl
TOP_ECO_APPLY_B := flow/scripts/eco_top_apply_retry.tcl
TOP_ECO_RETRY_SCRIPTS_A := flow/scripts/eco_top_apply_retry.tcl flow/scripts/drt_retry.tcl
TOP_ECO_RETRY_SCRIPTS_B := flow/scripts/eco_top_apply_retry.tcl flow/scripts/drt_retry.tcl
# Every run of the top takes four cores of its own.
TOP_CPUS ?= 11-14
TOP_OPENROAD := taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit -threads 4
# The routing stage, the ECO rounds' routes and the final stage take eight cores of their own. A run
# repeats exactly only at the same thread count.
TOP_CPUS_ROUTE ?= 0-7
TOP_THREADS_ROUTE := 8
# The global route's stamp holds every TOP_ROUTE_ setting, so the core list goes in front of this command
# where it runs, and a top may route on any cores without running that stage again.
TOP_ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS_ROUTE)

# SETTINGS BY STAGE
# The flow leaves scan_en free so that shift paths get hold repair (see the SDC).
TOP_SCAN_ENABLE := free
TOP_SCAN_MAX_LENGTH := 400
TOP_SCAN_DENSITY := 0.55
TOP_PLACE_DENSITY := 0.55
TOP_PLACE_EAST_SHARE := 0.3
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_TRUNK_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CTS_TAP_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CTS_TRUNK_PITCH := 75
# Registers are balanced into a window of TOP_CTS_SKEW ps, which leaves room
# under the specification's skew for the change from estimates to extraction.
TOP_CTS_SKEW := 75
# Revision B reads the partitions' views for the rising clock only, gives a partition no probe buffer
# in the first balancing round, and spaces the trunk and feed nets at twice the layer spacing (see
# cts_top.tcl, run P49). Revision A keeps the tree that it was signed off with (run P45).
TOP_CTS_VIEW_EDGES_A := rise fall
TOP_CTS_VIEW_EDGES_B := rise
TOP_CTS_PARTITION_PROBE_A := 1
TOP_CTS_PARTITION_PROBE_B := 0
TOP_CTS_TRUNK_SPACING_A :=
TOP_CTS_TRUNK_SPACING_B := 2
TOP_CTS_PARTITION_DELAY_A :=
TOP_CTS_PARTITION_DELAY_B := BUFx12f_ASAP7_75t_L 25
TOP_CTS_TRIM_BUFFERS := BUFx10_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
TOP_CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
TOP_CTS_HOLD_MARGIN := 10
TOP_ROUTE_ADJUSTMENT := 0.25
TOP_ROUTE_CONGESTION_ITERATIONS := 10
TOP_ROUTE_HOLD_MARGIN := 5
# M7 is blocked along each side edge of a partition's obstruction (see grt_top.tcl), in um.
TOP_ROUTE_EDGE_INSIDE := 0.6
TOP_ROUTE_EDGE_OUTSIDE := 0.1
# The scan_in port buffers' nets to the partitions read up to 513 ps of slew and 112 fF once
# extracted (limits 320 ps, 92 fF), against estimates that passed, so the repair keeps margins.
TOP_ROUTE_SLEW_MARGIN := 40
TOP_ROUTE_CAP_MARGIN := 25
# Routed endpoints under TOP_ECO_HOLD_MARGIN ps of extracted hold get hold buffers of about
# TOP_ECO_HOLD_STEP ps each (fast), while each costs up to TOP_ECO_SETUP_STEP ps of setup (slow).
TOP_ECO_HOLD_MARGIN := 10
TOP_ECO_HOLD_BUFFER := HB4xp67_ASAP7_75t_R
TOP_ECO_HOLD_STEP := 35
TOP_ECO_SETUP_STEP := 90
TOP_ECO_SETUP_KEEP := 30
TOP_ECO_NEIGHBOUR_REACH := 2
# Cells beside a new one keep their clock nets and nets whose pins span more than this, in um.
TOP_ECO_REWORK_MAX_SPAN := 40
# Nets over TOP_ECO_SLEW_LIMIT ps at SS once extracted get a repeater (sign-off's limit is 320 ps).
TOP_ECO_SLEW_LIMIT := 290
TOP_ECO_REPEATER := BUFx12f_ASAP7_75t_L
# A round with repeaters may route every signal net again (TOP_ECO_REROUTE_ALL), or hold the cells in
# place while the new ones are legalised and route only the nets at new cells (TOP_ECO_LOCK_PLACED).
TOP_ECO_REROUTE_ALL := 0
TOP_ECO_LOCK_PLACED := 1
# The clock round puts delay buffers of about TOP_ECO_CLOCK_STEP ps (SS) in front of each tap or the
# clk_axi gate whose registers lie more than TOP_ECO_CLOCK_SKEW ps below the die's latest register.
# The round reads each register's clock midway between its early and late arrival, and the flat check
# takes the early one for the earliest and the late one for the latest, about 18 ps apart at SS
# (run P49), so revision B, whose bus interface alone spreads over 84 ps, keeps the taps in 75 ps.
TOP_ECO_CLOCK_SKEW_A := 85
TOP_ECO_CLOCK_SKEW_B := 75
TOP_ECO_CLOCK_STEP := 28
TOP_ECO_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
# Revision B's clock round is followed by a second one (5_2_2_eco), which measures the first one's
# routed and extracted result and delays the sides still below the window. A delay buffer in front
# of a tap whose feed was routed long and slow also sharpens the tap's input slew, and the feed is
# routed again shorter, so the first step can add almost nothing (run P53: clock_tap_north_06 gained
# 5 ps for a planned 28, and the flat check read 107.8 ps of skew). Revision A keeps one round.
TOP_CLOCK_LAST_A := 5_2_eco
TOP_CLOCK_LAST_B := 5_2_2_eco

TOP_SYNTH_FILES := $(HCA_PKG) $(sort $(wildcard rtl/hca_top_*.sv)) rtl/hca_top.sv rtl/hca_clock_gate.sv rtl/hca_check_enable.sv
TOP_PARTITION_FILES := $(HCA_PKG) $(sort $(filter-out $(HCA_PKG),$(hca_tag_bank_FILES) $(hca_bus_if_FILES)))
TOP_PARTITION_MACROS := fakeram_256x128 fakeram7_64x256

# PARTITION VIEWS
# The hardened partitions' abstracts and timing views are used where they
# exist. Until then the top works from placeholders of the planned outlines.
TOP_BANK_VIEWS ?= build/hca_tag_bank/views
TOP_BUS_IF_VIEWS_A ?= build/hca_bus_if/views
TOP_BUS_IF_VIEWS_B ?= build/hca_bus_if_revb/views
TOP_BANK_OUTLINE := 66:176
TOP_BUS_IF_OUTLINE_A := 110:186
TOP_BUS_IF_OUTLINE_B := 96.8:186

top_view = $(or $(wildcard $(1)/$(2)$(3)),$(4)/stub/$(2)$(5))
top_lefs = $(call top_view,$(TOP_BANK_VIEWS),hca_tag_bank,.lef,$(TOP_A),.lef) \
  $(call top_view,$(2),hca_bus_if,.lef,$(1),.lef)
top_libs = $(call top_view,$(TOP_BANK_VIEWS),hca_tag_bank,_$(3).lib,$(TOP_A),_$(3).lib) \
  $(call top_view,$(2),hca_bus_if,_$(3).lib,$(1),_$(3).lib)
top_views = $(call top_lefs,$(1),$(2)) $(foreach corner,$(CORNERS),$(call top_libs,$(1),$(2),$(corner)))

# Settings shared with the partitions' scripts through flow/common.tcl
top_env = LEVEL=$(TOP) BUILD_DIR=$(1) REVISION=$(3) NETLIST=$(TOP_A)/1_synth.v SDC_FILE=$(TOP_SDC) PINS_TCL=$(TOP_PINS) \
  SIGNOFF_MODE=func MACROS= THREADS=4 CORNERS="$(CORNERS)" DONT_USE="$(DONT_USE)" \
  $(foreach v,$(call top_settings_of,SCAN_ PLACE_ CTS_ ROUTE_ ECO_),$(v)="$($(v))") \
  PARTITION_LEFS="$(call top_lefs,$(1),$(2))" \
  PARTITION_LIBS_slow="$(call top_libs,$(1),$(2),slow)" \
  PARTITION_LIBS_fast="$(call top_libs,$(1),$(2),fast)"
top_settings_of = $(sort $(filter $(foreach stage,$(1),TOP_$(stage)%),$(.VARIABLES)))

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage reruns on a change of content
# and never on a date alone.
define top_stamp
	$(shell mkdir -p $(@D))$(file >$@.new,$(2) CORNERS=$(CORNERS) DONT_USE=$(DONT_USE))
	@sha256sum $(1) >>$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef
top_stage_settings = $(foreach v,$(call top_settings_of,$(1)),$(v)=$($(v)))

define top_openroad
	@echo "== $(TOP) $(REVISION_OF_$(1)) $(2)"
	@$(call top_env,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1))),$(REVISION_OF_$(1))) \
	  $(if $(3),THREADS=$(TOP_THREADS_ROUTE) taskset -c $(TOP_CPUS_ROUTE) $(TOP_ROUTE_OPENROAD),$(TOP_OPENROAD)) flow/scripts/$(2).tcl >$(1)/$(2).log 2>&1 || { tail -n 30 $(1)/$(2).log; exit 1; }
endef
REVISION_OF_$(TOP_A) := A
REVISION_OF_$(TOP_B) := B

.PHONY: top top-revb top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-route top-eco top-final top-revb-final \
  top-image top-pins-check clean-top
top: $(TOP_A)/4_cts.odb $(TOP_A)/floorplan.png
top-revb: $(TOP_B)/4_cts.odb $(TOP_B)/floorplan.png top-pins-check
top-synth: $(TOP_A)/1_synth.v
top-floorplan: $(TOP_A)/2_1_floorplan.odb $(TOP_B)/2_1_floorplan.odb
top-scan: $(TOP_A)/2_2_scan.odb $(TOP_B)/2_2_scan.odb
top-pdn: $(TOP_A)/2_3_pdn.odb $(TOP_B)/2_3_pdn.odb
top-place: $(TOP_A)/3_place.odb $(TOP_B)/3_place.odb
top-cts: $(TOP_A)/4_cts.odb $(TOP_B)/4_cts.odb
top-grt: $(TOP_A)/5_1_grt.odb $(TOP_B)/5_1_grt.odb
top-route: $(TOP_A)/5_route.odb
top-eco: $(TOP_A)/5_4_eco.odb
top-final: $(TOP_A)/6_final.gds
top-revb-final: $(TOP_B)/6_final.gds
top-image: $(TOP_A)/floorplan.png $(TOP_B)/floorplan.png

# SYNTHESIS
TOP_SYNTH_VIEWS = $(wildcard $(TOP_BANK_VIEWS)/hca_tag_bank_slow.lib $(TOP_BUS_IF_VIEWS_A)/hca_bus_if_slow.lib)
TOP_SYNTH_SETTINGS = SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_VT="$(SYNTH_VT)" SYNTH_DRIVER=$(SYNTH_DRIVER) \
  SYNTH_LOAD=$(SYNTH_LOAD) SYNTH_TIEHI="$(SYNTH_TIEHI)" SYNTH_TIELO="$(SYNTH_TIELO)" SYNTH_BUFFER="$(SYNTH_BUFFER)"

$(TOP_A)/1_synth.sha: FORCE
	$(call top_stamp,$(TOP_SYNTH_FILES) $(TOP_PARTITION_FILES) $(TOP_SYNTH_VIEWS) flow/scripts/synth_top.tcl,$(TOP_SYNTH_SETTINGS))

$(TOP_A)/1_synth.v: $(TOP_A)/1_synth.sha
	@echo "== $(TOP) synth"
	@LEVEL=$(TOP) BUILD_DIR=$(@D) $(TOP_SYNTH_SETTINGS) DONT_USE="$(DONT_USE)" \
	  SYNTH_FILES="$(TOP_SYNTH_FILES)" SYNTH_PARTITIONS="$(PARTITIONS)" \
	  SYNTH_PARTITION_FILES="$(TOP_PARTITION_FILES)" SYNTH_PARTITION_MACROS="$(TOP_PARTITION_MACROS)" \
	  SYNTH_PARTITION_LIBS="$(TOP_SYNTH_VIEWS)" \
	  TMPDIR=/tmp taskset -c $(TOP_CPUS) $(YOSYS) -l $(@D)/synth.log -c flow/scripts/synth_top.tcl >/dev/null \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -A3 "Number of cells" $(@D)/1_synth_stat.txt | head -n 4 || true

# PLACEHOLDER VIEWS
# Once the bus interface has a floorplan, its placeholder takes the real pins
# from that database, so that the top is routed against the real pin order.
# A pin list given as TOP_BUS_IF_PIN_LIST_A (or _B) replaces them, to try a
# change of the bus interface's pins before its floorplan is run again.
TOP_BUS_IF_FLOORPLAN_A ?= build/hca_bus_if/2_1_floorplan.odb
TOP_BUS_IF_FLOORPLAN_B ?= build/hca_bus_if_revb/2_1_floorplan.odb
top_pin_list = $(or $(TOP_BUS_IF_PIN_LIST_$(1)),$(if $(wildcard $(TOP_BUS_IF_FLOORPLAN_$(1))),$(2)/stub/hca_bus_if.pins))

$(TOP_A)/stub/hca_bus_if.pins: $(TOP_BUS_IF_FLOORPLAN_A) flow/scripts/stub_pins_top.tcl
$(TOP_B)/stub/hca_bus_if.pins: $(TOP_BUS_IF_FLOORPLAN_B) flow/scripts/stub_pins_top.tcl
$(TOP_A)/stub/hca_bus_if.pins $(TOP_B)/stub/hca_bus_if.pins:
	@mkdir -p $(@D)
	@PIN_DB=$< PINS_OUT=$@ taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit \
	  flow/scripts/stub_pins_top.tcl >$(@D)/stub_pins_top.log 2>&1 || { rm -f $@; tail -n 30 $(@D)/stub_pins_top.log; exit 1; }
	@grep "^stub_pins_top:" $(@D)/stub_pins_top.log

$(TOP_A)/stub/views.sha: $(TOP_A)/1_synth.v $(call top_pin_list,A,$(TOP_A)) FORCE
	$(call top_stamp,$(TOP_A)/1_partition_ports.v flow/scripts/stub_views_top.tcl $(call top_pin_list,A,$(TOP_A)),$(TOP_BANK_OUTLINE) $(TOP_BUS_IF_OUTLINE_A))

$(TOP_B)/stub/views.sha: $(TOP_A)/1_synth.v $(call top_pin_list,B,$(TOP_B)) FORCE
	$(call top_stamp,$(TOP_A)/1_partition_ports.v flow/scripts/stub_views_top.tcl $(call top_pin_list,B,$(TOP_B)),$(TOP_BUS_IF_OUTLINE_B))

$(TOP_A)/stub/hca_bus_if.lef: $(TOP_A)/stub/views.sha
	tclsh flow/scripts/stub_views_top.tcl $(TOP_A)/1_partition_ports.v $(@D) \
	  hca_tag_bank:$(TOP_BANK_OUTLINE) hca_bus_if:$(TOP_BUS_IF_OUTLINE_A)$(addprefix :,$(call top_pin_list,A,$(TOP_A)))

$(TOP_B)/stub/hca_bus_if.lef: $(TOP_B)/stub/views.sha
	tclsh flow/scripts/stub_views_top.tcl $(TOP_A)/1_partition_ports.v $(@D) \
	  hca_bus_if:$(TOP_BUS_IF_OUTLINE_B)$(addprefix :,$(call top_pin_list,B,$(TOP_B)))

$(TOP_A)/stub/hca_tag_bank.lef $(foreach corner,slow fast,$(TOP_A)/stub/hca_tag_bank_$(corner).lib $(TOP_A)/stub/hca_bus_if_$(corner).lib): $(TOP_A)/stub/hca_bus_if.lef ;
$(TOP_B)/stub/hca_bus_if_slow.lib $(TOP_B)/stub/hca_bus_if_fast.lib: $(TOP_B)/stub/hca_bus_if.lef ;

# CLOCK REPORTS
# Each corner is measured in a session of its own (flow/scripts/clock_report_top.tcl).
define top_clock_report
	@for corner in $(CORNERS); do \
	  $(call top_env,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1))),$(REVISION_OF_$(1))) CLOCK_STAGE=$(2) CLOCK_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/scripts/clock_report_top.tcl >$(1)/clock_report_$(2)_$$corner.log 2>&1 \
	    || { tail -n 30 $(1)/clock_report_$(2)_$$corner.log; exit 1; }; \
	  grep -h "^clock_report_top:" $(1)/clock_report_$(2)_$$corner.log; \
	done
endef

# ECO ROUNDS
# Each round extracts the routed top (fast), then lists hold misses (fast) and setup and long nets
# (slow) in a session a corner, or, in the clock round, the taps to delay (slow), and applies the
# fixes on the routed database. The clock round comes first, since it moves hold; the first hold
# round's reroute moves the wires beside its buffers, so a second round takes what that moved.
define top_eco
	@echo "== $(TOP) $(REVISION_OF_$(1)) eco_top $(3) ($(4))"
	@for corner in fast slow; do \
	  $(call top_env,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1))),$(REVISION_OF_$(1))) ECO_CORNER=$$corner \
	    ECO_KIND=$(4) ECO_FROM=$(2) ECO_TO=$(3) $(TOP_OPENROAD) flow/scripts/eco_top.tcl >$(1)/eco_top_$(3)_$$corner.log 2>&1 \
	    || { tail -n 30 $(1)/eco_top_$(3)_$$corner.log; exit 1; }; \
	  grep -h "^eco_top:\|^eco_clock_top:" $(1)/eco_top_$(3)_$$corner.log; \
	done
	@rm -f $(1)/$(3)_drt_retry.txt $(1)/eco_top_apply_$(3)_try*.log; for try in 1 2 3 4 5; do \
	  $(call top_env,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1))),$(REVISION_OF_$(1))) ECO_KIND=$(4) ECO_FROM=$(2) ECO_TO=$(3) \
	    DRT_RETRY_FILE=$(1)/$(3)_drt_retry.txt THREADS=$(TOP_THREADS_ROUTE) taskset -c $(TOP_CPUS_ROUTE) $(TOP_ROUTE_OPENROAD) \
	    $(TOP_ECO_APPLY_$(REVISION_OF_$(1))) >$(1)/eco_top_apply_$(3).log 2>&1 && break; \
	  if [ $$try -lt 5 ] && grep -q "^drt_retry: DRT-1231" $(1)/eco_top_apply_$(3).log; then \
	    mv $(1)/eco_top_apply_$(3).log $(1)/eco_top_apply_$(3)_try$$try.log; \
	  else tail -n 30 $(1)/eco_top_apply_$(3).log; exit 1; fi; \
	done
	@cat $(1)/$(3).rpt
endef

# PARTITION LAYOUTS
# The top's GDS takes each partition's own. A partition listed in TOP_GDS_EMPTY
# may stay an empty cell, which is for trial runs on placeholder views only.
TOP_BANK_GDS ?= build/hca_tag_bank/6_final.gds
TOP_BUS_IF_GDS_A ?= build/hca_bus_if/6_final.gds
TOP_BUS_IF_GDS_B ?= build/hca_bus_if_revb/6_final.gds
TOP_GDS_EMPTY ?=
top_gds = hca_tag_bank=$(TOP_BANK_GDS) hca_bus_if=$(TOP_BUS_IF_GDS_$(1))

# STAGES BY REVISION
# Each stage's stamp covers its input database, the partition views, its
# scripts and the settings of its prefix.
define top_stages
$(1)/2_1_floorplan.sha: $(TOP_A)/1_synth.v $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) FORCE
	$$(call top_stamp,$(TOP_A)/1_synth.v $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) $(TOP_PINS) flow/scripts/floorplan_top.tcl $(TOP_COMMON),REVISION=$(REVISION_OF_$(1)))

$(1)/2_1_floorplan.odb: $(1)/2_1_floorplan.sha
	$$(call top_openroad,$(1),floorplan_top)
	@grep "^top_pins:" $(1)/floorplan_top.log

$(1)/2_2_scan.sha: $(1)/2_1_floorplan.odb FORCE
	$$(call top_stamp,$(1)/2_1_floorplan.odb flow/scripts/scan_top.tcl $(TOP_COMMON),$$(call top_stage_settings,SCAN_))

$(1)/2_2_scan.odb: $(1)/2_2_scan.sha
	$$(call top_openroad,$(1),scan_top)
	@grep "^scan_top:" $(1)/scan_top.log

$(1)/2_3_pdn.sha: $(1)/2_2_scan.odb FORCE
	$$(call top_stamp,$(1)/2_2_scan.odb flow/scripts/pdn_top.tcl $(TOP_COMMON),)

$(1)/2_3_pdn.odb: $(1)/2_3_pdn.sha
	$$(call top_openroad,$(1),pdn_top)

$(1)/3_place.sha: $(1)/2_3_pdn.odb FORCE
	$$(call top_stamp,$(1)/2_3_pdn.odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) flow/scripts/place_top.tcl $(TOP_COMMON),$$(call top_stage_settings,PLACE_))

$(1)/3_place.odb: $(1)/3_place.sha
	$$(call top_openroad,$(1),place_top)
	@cat $(1)/3_place.rpt

$(1)/4_cts.sha: $(1)/3_place.odb FORCE
	$$(call top_stamp,$(1)/3_place.odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) flow/scripts/cts_top.tcl $(TOP_COMMON),$$(call top_stage_settings,CTS_))

$(1)/4_cts.odb: $(1)/4_cts.sha
	$$(call top_openroad,$(1),cts_top)
	@cat $(1)/4_cts.rpt
	$$(call top_clock_report,$(1),4_cts)

$(1)/5_1_grt.sha: $(1)/4_cts.odb FORCE
	$$(call top_stamp,$(1)/4_cts.odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) flow/scripts/grt_top.tcl flow/scripts/eco_procs.tcl $(TOP_COMMON),$$(call top_stage_settings,ROUTE_))

$(1)/5_1_grt.odb: $(1)/5_1_grt.sha
	$$(call top_openroad,$(1),grt_top,route)
	@grep -h "Total\|overflow" $(1)/grt_top.log | tail -n 4
	@cat $(1)/5_1_grt.rpt
	$$(call top_clock_report,$(1),5_1_grt)

$(1)/5_route.sha: $(1)/5_1_grt.odb FORCE
	$$(call top_stamp,$(1)/5_1_grt.odb flow/scripts/route_top.tcl $(TOP_COMMON),)

$(1)/5_route.odb: $(1)/5_route.sha
	$$(call top_openroad,$(1),route_top,route)
	@cat $(1)/5_route.rpt

$(1)/5_2_eco.sha: $(1)/5_route.odb FORCE
	$$(call top_stamp,$(1)/5_route.odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_ECO_RETRY_SCRIPTS_$(REVISION_OF_$(1))) $(TOP_COMMON),$$(call top_stage_settings,ECO_))

$(1)/5_2_eco.odb: $(1)/5_2_eco.sha
	$$(call top_eco,$(1),5_route,5_2_eco,clock)

$(1)/5_2_2_eco.sha: $(1)/5_2_eco.odb FORCE
	$$(call top_stamp,$(1)/5_2_eco.odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_ECO_RETRY_SCRIPTS_$(REVISION_OF_$(1))) $(TOP_COMMON),$$(call top_stage_settings,ECO_))

$(1)/5_2_2_eco.odb: $(1)/5_2_2_eco.sha
	$$(call top_eco,$(1),5_2_eco,5_2_2_eco,clock)

$(1)/5_3_eco.sha: $(1)/$(TOP_CLOCK_LAST_$(REVISION_OF_$(1))).odb FORCE
	$$(call top_stamp,$(1)/$(TOP_CLOCK_LAST_$(REVISION_OF_$(1))).odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_ECO_RETRY_SCRIPTS_$(REVISION_OF_$(1))) $(TOP_COMMON),$$(call top_stage_settings,ECO_))

$(1)/5_3_eco.odb: $(1)/5_3_eco.sha
	$$(call top_eco,$(1),$(TOP_CLOCK_LAST_$(REVISION_OF_$(1))),5_3_eco,hold)

$(1)/5_4_eco.sha: $(1)/5_3_eco.odb FORCE
	$$(call top_stamp,$(1)/5_3_eco.odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) $(TOP_ECO_SCRIPTS) $(TOP_ECO_RETRY_SCRIPTS_$(REVISION_OF_$(1))) $(TOP_COMMON),$$(call top_stage_settings,ECO_))

$(1)/5_4_eco.odb: $(1)/5_4_eco.sha
	$$(call top_eco,$(1),5_3_eco,5_4_eco,hold)

$(1)/6_final.sha: $(1)/5_4_eco.odb FORCE
	$$(call top_stamp,$(1)/5_4_eco.odb $(call top_views,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $(TOP_SDC) flow/scripts/final_top.tcl flow/scripts/clock_report_top.tcl $(TOP_COMMON),)

$(1)/6_final.odb: $(1)/6_final.sha
	$$(call top_openroad,$(1),final_top,route)
	@cat $(1)/6_final.rpt
	$$(call top_clock_report,$(1),6_final)

$(1)/6_final_gds.sha: $(1)/6_final.odb FORCE
	$$(call top_stamp,$(1)/6_final.def $(call top_lefs,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1)))) \
	  $$(wildcard $(TOP_BANK_GDS) $(TOP_BUS_IF_GDS_$(REVISION_OF_$(1)))) flow/scripts/gds_top.py,TOP_GDS_EMPTY=$$(TOP_GDS_EMPTY))

$(1)/6_final.gds: $(1)/6_final_gds.sha
	@echo "== $(TOP) $(REVISION_OF_$(1)) gds"
	@LEVEL=$(TOP) PARTITION_LEFS="$(call top_lefs,$(1),$(TOP_BUS_IF_VIEWS_$(REVISION_OF_$(1))))" \
	  PARTITION_GDS="$(call top_gds,$(REVISION_OF_$(1)))" GDS_EMPTY="$$(TOP_GDS_EMPTY)" \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/scripts/gds_top.py $(1)/6_final.def $$@ >$(1)/gds_top.log 2>&1 \
	  || { tail -n 30 $(1)/gds_top.log; exit 1; }
	@grep -h "^gds_top:" $(1)/gds_top.log || true

$(1)/floorplan.sha: $(1)/3_place.odb FORCE
	$$(call top_stamp,$(1)/3_place.odb flow/scripts/image_top.tcl,)

$(1)/floorplan.png: $(1)/floorplan.sha
	@echo "== $(TOP) $(REVISION_OF_$(1)) image"
	@BUILD_DIR=$(1) QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) openroad -no_init -no_splash -gui -exit \
	  flow/scripts/image_top.tcl >$(1)/image_top.log 2>&1 || { tail -n 30 $(1)/image_top.log; exit 1; }
endef
$(eval $(call top_stages,$(TOP_A)))
$(eval $(call top_stages,$(TOP_B)))

# REVISION CHECK
# North, south and west pins keep their coordinates in revision B, and east
# pins keep their order and heights.
top-pins-check: $(TOP_A)/2_1_floorplan.odb $(TOP_B)/2_1_floorplan.odb
	tclsh flow/scripts/pins_check_top.tcl $(TOP_A)/pins.txt $(TOP_B)/pins.txt

clean-top:
	rm -rf $(TOP_A) $(TOP_B)
