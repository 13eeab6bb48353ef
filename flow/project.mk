# PROJECT TARGETS
# Model checking, the project's own checks, continuous integration and sign-off.

.PHONY: model ci signoff check-floorplan check-settings
SIGNOFF := signoff run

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
# Every level from a clean checkout: the partitions to their views, the top to its GDS, then the
# sign-off command on each level, partitions first, and the project's own checks.
signoff:
	$(MAKE) hca_tag_bank-views hca_bus_if-views
	$(MAKE) hca_bus_if-views REVISION=B
	$(MAKE) top-final top-revb-final
	$(SIGNOFF) signoff/hca_tag_bank.toml
	$(SIGNOFF) signoff/hca_bus_if.toml
	$(SIGNOFF) signoff/hca_bus_if_revb.toml
	$(SIGNOFF) signoff/hca_top.toml
	$(SIGNOFF) signoff/hca_top_revb.toml
	$(MAKE) checks gate-sim
-include flow/checks.mk
-include flow/gatesim.mk
