# PROJECT TARGETS
# Model checking, the project's own checks, continuous integration and sign-off.

.PHONY: model ci signoff check-floorplan check-settings
SIGNOFF := signoff run
# make signoff's runs apply the release bars: nothing may be open and the main figures lie within 2% of
# runs/signoff.csv (the sign-off command writes that record only in a run of its own, with --record).
SIGNOFF_RELEASE := --release

model:
	$(MAKE) -C model

# FLOORPLAN AND CONSTRAINT CHECKS
# Each level is held to the specification's floorplan and scan targets on its placed database.
check_env = PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) THREADS=4 SIGNOFF_MODE=func CORNERS=slow \
  DONT_USE="$(shell sed -n 's/^DONT_USE = //p' flow/common.cfg)"
scan_chains_of = $(shell sed -n 's/^SCAN_CHAINS = //p' flow/$(1).cfg)

.PHONY: check-floorplan-hca_tag_bank check-floorplan-hca_bus_if check-floorplan-hca_bus_if_revb \
  check-floorplan-hca_top check-floorplan-hca_top_revb
check-floorplan-hca_tag_bank check-floorplan-hca_bus_if: check-floorplan-%:
	LEVEL=$* ODB=build/$*/3_place.odb TOP_LAYER=M6 CHAINS=build/$*/scan_chains.txt \
	  SCAN_CHAINS=$(call scan_chains_of,$*) $(OPENROAD) flow/check/check_floorplan.tcl

check-floorplan-hca_bus_if_revb:
	LEVEL=hca_bus_if REVISION=B ODB=build/hca_bus_if_revb/3_place.odb REFERENCE_ODB=build/hca_bus_if/2_1_floorplan.odb \
	  TOP_LAYER=M6 CHAINS=build/hca_bus_if_revb/scan_chains.txt SCAN_CHAINS=$(call scan_chains_of,hca_bus_if) \
	  $(OPENROAD) flow/check/check_floorplan.tcl

check-floorplan-hca_top:
	LEVEL=hca_top REVISION=A ODB=build/hca_top/3_place.odb TOP_LAYER=M7 CHAINS=build/hca_top/scan_chains.txt \
	  SCAN_CHAINS=14 $(OPENROAD) flow/check/check_floorplan.tcl

check-floorplan-hca_top_revb:
	LEVEL=hca_top REVISION=B ODB=build/hca_top_revb/3_place.odb REFERENCE_ODB=build/hca_top/3_place.odb \
	  TOP_LAYER=M7 CHAINS=build/hca_top_revb/scan_chains.txt SCAN_CHAINS=14 \
	  $(OPENROAD) flow/check/check_floorplan.tcl

check-floorplan: check-floorplan-hca_tag_bank check-floorplan-hca_bus_if check-floorplan-hca_bus_if_revb \
  check-floorplan-hca_top check-floorplan-hca_top_revb

.PHONY: check-constraints-hca_tag_bank check-constraints-hca_bus_if
check-constraints-hca_tag_bank check-constraints-hca_bus_if: check-constraints-%:
	$(check_env) LEVEL=$* BUILD_DIR=build/$* SDC_FILE=flow/sdc/$*.sdc STAGE=3_place.odb \
	  MACROS="$(shell sed -n 's/^SYNTH_MACROS = //p' flow/$*.cfg)" \
	  $(OPENROAD) flow/check/check_constraints.tcl

# CONTINUOUS INTEGRATION
# The function checks at every level, the flow through placement of the tag bank with its checks,
# and the early sign-off of every level on what CI built. The four parts run side by side.
CI := build/ci
.PHONY: ci-top ci-bank ci-bus-if ci-flow
ci:
	@mkdir -p $(CI)
	$(MAKE) -j4 --no-print-directory ci-top ci-bank ci-bus-if ci-flow

ci-top:
	$(SIGNOFF) signoff/hca_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/hca_top

ci-bank:
	$(SIGNOFF) signoff/hca_tag_bank.toml --only lock,design,coverage,mutants --out $(CI)/hca_tag_bank

ci-bus-if:
	$(SIGNOFF) signoff/hca_bus_if.toml --only lock,design,coverage,mutants --out $(CI)/hca_bus_if

ci-flow:
	$(MAKE) check-settings
	$(MAKE) hca_tag_bank-place
	$(MAKE) check-constraints-hca_tag_bank
	$(MAKE) check-floorplan-hca_tag_bank
	$(SIGNOFF) signoff/hca_tag_bank.toml --early build/hca_tag_bank/3_place.odb --out $(CI)/hca_tag_bank.early
	$(MAKE) hca_bus_if-synth top-synth
	$(SIGNOFF) signoff/hca_bus_if.toml --early build/hca_bus_if/1_synth.v --out $(CI)/hca_bus_if.early
	$(SIGNOFF) signoff/hca_top.toml --early build/hca_top/1_synth.v --out $(CI)/hca_top.early

check-settings:
	tclsh flow/check/check_settings.tcl

# SIGN-OFF
# Every level from a clean checkout, the sign-off command on each, the project's own checks and the
# hand-off views. Revision B's levels form the longest chain: its bus interface starts once revision A's
# netlist and floorplan are built, its top once that bus interface is built, and its sign-off run once its
# top is built. Revision A's levels, the partitions' sign-off runs, the hand-offs and the checks that do
# not read a top's sign-off run go beside that chain. A top's sign-off run also waits for its partitions'
# runs, whose reports its levels check reads.
#
# Each step runs on cores of its own, and steps that can run at the same time never share one:
#
#   step                      cores   after
#   check-settings            14
#   build-hca_tag_bank        0-2
#   floorplan-hca_bus_if      3-6
#   build-hca_bus_if          3-6     floorplan-hca_bus_if
#   build-hca_bus_if_revb     7-14    floorplan-hca_bus_if, check-settings
#   signoff-hca_tag_bank      0-2     build-hca_tag_bank
#   synth-hca_top             3-6     build-hca_tag_bank, build-hca_bus_if
#   build-hca_top             3-6     synth-hca_top
#   signoff-hca_bus_if        0-2     build-hca_bus_if, signoff-hca_tag_bank
#   signoff-hca_bus_if_revb   0-2     build-hca_bus_if_revb, signoff-hca_bus_if
#   build-hca_top_revb        7-14    synth-hca_top, build-hca_bus_if_revb
#   checks-netlists           3-6     build-hca_top
#   signoff-hca_top           3-6     checks-netlists, signoff-hca_bus_if
#   handoff-hca_top           0-1     build-hca_top, signoff-hca_bus_if_revb
#   check-floorplan           7-10    build-hca_top, build-hca_top_revb
#   top-pins-check            11-14   build-hca_top, build-hca_top_revb
#   signoff-hca_top_revb      7-14    check-floorplan, top-pins-check, signoff-hca_bus_if_revb
#   handoff-hca_top_revb      0-1     build-hca_top_revb, handoff-hca_top
#   checks-databases          2       build-hca_top, build-hca_top_revb, signoff-hca_bus_if_revb
#   check-handoff             0-1     handoff-hca_top_revb
#   checks                    7-14    signoff-hca_top, signoff-hca_top_revb
#
# With run P52's step times that chain takes about 4.3 hours: floorplan-hca_bus_if 1 minute,
# build-hca_bus_if_revb 131, build-hca_top_revb 88, signoff-hca_top_revb 35 and checks 4. Revision A's
# chain is about as long: build-hca_bus_if 72, build-hca_top 105, checks-netlists 11 and
# signoff-hca_top 68. In P52 the partitions' runs went the other way round, and revision A's top
# waited 75 minutes for its bus interface's run.
#
# The flow's thread counts stay as they are (four, and eight in the routing steps of revision B's bus
# interface and of the tops), because a run repeats exactly only at the same count. Where a step runs more
# threads than it has cores, they share them, so revision A's top routes with eight threads on cores 3-6
# (TOP_CPUS_ROUTE, which no stamp holds). A sign-off run takes as many cores (-j) as its step has.
#
# Two makes must never run the same stamp rule at once, since both would write its file. A make that reads
# what another step has built therefore takes it as built (-o): revision B's bus interface takes revision
# A's netlist, revision B's top takes the top netlist, each hand-off takes its top's final database, and
# the hand-off check takes both hand-offs.
SIGNOFF_LOGS := build/logs
SIGNOFF_TIMES := build/signoff_times.txt
SIGNOFF_STEPS := check-settings build-hca_tag_bank floorplan-hca_bus_if build-hca_bus_if build-hca_bus_if_revb \
  signoff-hca_tag_bank synth-hca_top build-hca_top signoff-hca_bus_if_revb signoff-hca_bus_if build-hca_top_revb \
  checks-netlists signoff-hca_top handoff-hca_top check-floorplan top-pins-check signoff-hca_top_revb \
  handoff-hca_top_revb checks-databases check-handoff checks
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
.PHONY: signoff-start signoff-verdict $(SIGNOFF_STEPS:%=step-%)

signoff:
	$(MAKE) -k -j8 $(if $(SIGNOFF_DRY_RUN),--output-sync=recurse) --no-print-directory signoff-verdict

# STEP LOGS
# A step (name, cores, steps that must have passed, command) writes its output, each line with its time,
# to build/logs/NAME.log, and a line with its start, end and exit status to build/signoff_times.txt.
# It always lets make go on, so that the steps that do not need it still run, and signoff-verdict fails
# on any step that failed or did not run. In a dry run (make -n) a step is its command alone.
ifeq ($(SIGNOFF_DRY_RUN),)
define signoff_step
	@start=$$(date '+%F %T'); begin=$$(date +%s); failed=; echo "== $(1) on cores $(2), $$start"; \
	for step in $(3); do test "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = "exit 0" || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then \
	  echo "not run:$$failed failed" | tee $(SIGNOFF_LOGS)/$(1).status >$(SIGNOFF_LOGS)/$(1).log; \
	else \
	  { echo "cores $(2): $(4)"; taskset -c $(2) $(4); echo "exit $$?" >$(SIGNOFF_LOGS)/$(1).status; } 2>&1 \
	    | while IFS= read -r line; do printf '%s %s\n' "$$(date +%T)" "$$line"; done >$(SIGNOFF_LOGS)/$(1).log; \
	fi; \
	printf '%-24s %-6s %s  %s  %6d  %s\n' $(1) $(2) "$$start" "$$(date '+%F %T')" $$(($$(date +%s) - begin)) \
	  "$$(cat $(SIGNOFF_LOGS)/$(1).status)" | tee -a $(SIGNOFF_TIMES)
endef
else
signoff_step = taskset -c $(2) $(4)
endif

signoff-start:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status
	@date +%s >$(SIGNOFF_LOGS)/signoff.begin
	@printf 'make signoff of %s, started %s\n%-24s %-6s %-19s  %-19s  %6s  %s\n' "$$(git describe --always --dirty)" \
	  "$$(date '+%F %T')" step cores start end seconds status >$(SIGNOFF_TIMES)

# PARTITIONS
step-check-settings: signoff-start
	$(call signoff_step,check-settings,14,,$(MAKE) check-settings)

step-build-hca_tag_bank: signoff-start
	$(call signoff_step,build-hca_tag_bank,0-2,,$(MAKE) hca_tag_bank-views)

step-floorplan-hca_bus_if: signoff-start
	$(call signoff_step,floorplan-hca_bus_if,3-6,,$(MAKE) hca_bus_if-floorplan)

step-build-hca_bus_if: step-floorplan-hca_bus_if
	$(call signoff_step,build-hca_bus_if,3-6,floorplan-hca_bus_if,$(MAKE) hca_bus_if-views)

step-build-hca_bus_if_revb: step-floorplan-hca_bus_if step-check-settings
	$(call signoff_step,build-hca_bus_if_revb,7-14,floorplan-hca_bus_if,$(MAKE) PARTITION=hca_bus_if REVISION=B \
	  -o build/hca_bus_if/1_synth.v views-stage)

step-signoff-hca_tag_bank: step-build-hca_tag_bank
	$(call signoff_step,signoff-hca_tag_bank,0-2,build-hca_tag_bank,$(SIGNOFF) signoff/hca_tag_bank.toml $(SIGNOFF_RELEASE) -j 3)

# REVISION A'S TOP BESIDE REVISION B'S BUS INTERFACE, THEN REVISION B'S TOP
# The top's netlist is a step of its own, since both tops start from it.
step-synth-hca_top: step-build-hca_tag_bank step-build-hca_bus_if
	$(call signoff_step,synth-hca_top,3-6,build-hca_tag_bank build-hca_bus_if,$(MAKE) top-synth TOP_CPUS=3-6)

step-build-hca_top: step-synth-hca_top
	$(call signoff_step,build-hca_top,3-6,synth-hca_top,$(MAKE) top-final TOP_CPUS=3-6 TOP_CPUS_ROUTE=3-6)

step-build-hca_top_revb: step-synth-hca_top step-build-hca_bus_if_revb
	$(call signoff_step,build-hca_top_revb,7-14,build-hca_tag_bank build-hca_bus_if_revb synth-hca_top,$(MAKE) top-revb-final \
	  -o $(TOP_A)/1_synth.v TOP_CPUS=7-10 TOP_CPUS_ROUTE=7-14)

# Revision A's bus interface has its run first: it is built about an hour before revision B's, and
# revision A's top, which waits for that run, is built before revision B's top. Revision B's run follows
# on the same cores and still ends before its top is built. Its frozen check starts from revision A's
# final database.
step-signoff-hca_bus_if: step-build-hca_bus_if step-signoff-hca_tag_bank
	$(call signoff_step,signoff-hca_bus_if,0-2,build-hca_bus_if,$(SIGNOFF) signoff/hca_bus_if.toml $(SIGNOFF_RELEASE) -j 3)

step-signoff-hca_bus_if_revb: step-build-hca_bus_if step-build-hca_bus_if_revb step-signoff-hca_bus_if
	$(call signoff_step,signoff-hca_bus_if_revb,0-2,build-hca_bus_if_revb,$(SIGNOFF) signoff/hca_bus_if_revb.toml $(SIGNOFF_RELEASE) -j 3)

# REVISION A'S CHECKS, SIGN-OFF AND HAND-OFF
# The reset X runs read the synthesized netlists, which revision B shares, and the gate-level runs
# revision A's final netlists.
step-checks-netlists: step-build-hca_top
	$(call signoff_step,checks-netlists,3-6,,$(MAKE) check-reset-x gate-sim)

step-signoff-hca_top: step-build-hca_top step-checks-netlists step-signoff-hca_tag_bank step-signoff-hca_bus_if
	$(call signoff_step,signoff-hca_top,3-6,build-hca_top,$(SIGNOFF) signoff/hca_top.toml $(SIGNOFF_RELEASE) -j 4)

# The hand-offs and checks-databases take cores 0-2 once the partitions' sign-off runs are over.
step-handoff-hca_top: step-build-hca_top step-signoff-hca_bus_if_revb
	$(call signoff_step,handoff-hca_top,0-1,build-hca_top,$(MAKE) $(HANDOFF)/hca_top.done \
	  -o $(TOP_A)/6_final.odb -o $(TOP_A)/6_final.gds)

# REVISION B'S SIGN-OFF AND HAND-OFF, THEN THE CHECKS OF BOTH
# The floorplan check reads the placed databases of this build, since the specification takes
# utilization at placement. The pin check's rule would build a missing floorplan, so it needs both tops.
step-check-floorplan: step-build-hca_top step-build-hca_top_revb
	$(call signoff_step,check-floorplan,7-10,,$(MAKE) check-floorplan)

step-top-pins-check: step-build-hca_top step-build-hca_top_revb
	$(call signoff_step,top-pins-check,11-14,build-hca_top build-hca_top_revb,$(MAKE) top-pins-check TOP_CPUS=11-14)

step-signoff-hca_top_revb: step-build-hca_top step-build-hca_top_revb step-signoff-hca_tag_bank step-signoff-hca_bus_if_revb \
  step-check-floorplan step-top-pins-check
	$(call signoff_step,signoff-hca_top_revb,7-14,build-hca_top_revb,$(SIGNOFF) signoff/hca_top_revb.toml $(SIGNOFF_RELEASE) -j 8)

step-handoff-hca_top_revb: step-build-hca_top_revb step-handoff-hca_top
	$(call signoff_step,handoff-hca_top_revb,0-1,build-hca_top_revb,$(MAKE) $(HANDOFF)/hca_top_revb.done \
	  -o $(TOP_B)/6_final.odb -o $(TOP_B)/6_final.gds)

step-checks-databases: step-build-hca_top step-build-hca_top_revb step-signoff-hca_bus_if_revb
	$(call signoff_step,checks-databases,2,,$(MAKE) check-scan-shift check-slvt)

step-check-handoff: step-handoff-hca_top step-handoff-hca_top_revb
	$(call signoff_step,check-handoff,0-1,handoff-hca_top handoff-hca_top_revb,$(MAKE) check-handoff \
	  -o $(HANDOFF)/hca_top.done -o $(HANDOFF)/hca_top_revb.done)

# The rest of make checks reads the sign-off runs. The parts that ran above are left out (-o), so that
# a check added to make checks runs here.
step-checks: step-signoff-hca_top step-signoff-hca_top_revb
	$(call signoff_step,checks,7-14,,$(MAKE) checks -o check-reset-x -o check-scan-shift -o check-slvt)

signoff-verdict: $(SIGNOFF_STEPS:%=step-%)
	@failed=; for step in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = "exit 0" || failed="$$failed $$step"; \
	done; \
	printf 'make signoff ended %s after %d s, failed:%s\n' "$$(date '+%F %T')" \
	  $$(($$(date +%s) - $$(cat $(SIGNOFF_LOGS)/signoff.begin))) "$${failed:- none}" | tee -a $(SIGNOFF_TIMES); \
	test -z "$$failed"

-include flow/checks.mk
-include flow/gatesim.mk
