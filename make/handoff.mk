# ==============================================================================
# handoff.mk : hand-off views of rigel_acq for chip integration
# ==============================================================================

ifndef ORFS
$(error make/handoff.mk must be included after flow/Makefile.inc)
endif

# The views are made from the databases as they stand, so that an RTL change
# made since does not start the flow again under them. A missing input fails
# its view, and no view is left behind from a failed session.
HANDOFF_SOURCE     ?= $(FLOW_RESULTS)
HANDOFF_STAGE      ?= 6_final
HANDOFF_BUILD      ?= $(RIGEL_ROOT)/build/handoff
HANDOFF_VIEWS      ?= $(HANDOFF_BUILD)/views
HANDOFF_LOGS        = $(HANDOFF_BUILD)/logs
HANDOFF_DOC        ?= $(RIGEL_ROOT)/doc/handoff
HANDOFF_CONFIG     ?= $(RIGEL_ROOT)/signoff/rigel_acq.toml

# Name of the run that made the database, written into the manifest and the
# committed copies (for example HANDOFF_RUN_NAME=R10)
HANDOFF_RUN_NAME   ?= make signoff at $(shell git -C $(RIGEL_ROOT) rev-parse --short HEAD)

handoff_stem        = $(abspath $(HANDOFF_SOURCE))/$(HANDOFF_STAGE)
HANDOFF_ODB         = $(handoff_stem).odb
HANDOFF_GDS         = $(handoff_stem).gds
HANDOFF_SPEF        = $(handoff_stem).spef

# The database as the views' headers name it
HANDOFF_SOURCE_NAME ?= $(patsubst $(RIGEL_ROOT)/%,%,$(HANDOFF_ODB))

# Corner parasitics come from sign-off's extraction of the same layout, so the
# views need a sign-off run first
HANDOFF_SIGNOFF_SPEF ?= $(RIGEL_ROOT)/build/signoff/rigel_acq/parasitics
HANDOFF_SPEF_slow    ?= $(HANDOFF_SIGNOFF_SPEF)/slow_1p08V_125C.spef
HANDOFF_SPEF_fast    ?= $(HANDOFF_SIGNOFF_SPEF)/fast_1p32V_m40C.spef

# 'placement' estimates the parasitics of a placed database without a clock
# tree, for trial views only
HANDOFF_PARASITICS ?= $(HANDOFF_SPEF)
handoff_parasitics  = $(if $(filter placement,$(HANDOFF_PARASITICS)),placement,$(abspath $(1)))

# Modes as the sign-off configuration names them
HANDOFF_MODES      := $(shell $(PYTHON) -c 'import sys, tomllib; \
	print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])))' \
	$(HANDOFF_CONFIG) 2>/dev/null)
HANDOFF_CORNERS     = slow fast

handoff_sdc     = $(addprefix handoff-sdc-,$(HANDOFF_MODES))
handoff_liberty = $(addprefix handoff-liberty-,$(HANDOFF_CORNERS))
handoff_spef    = $(addprefix handoff-spef-,$(HANDOFF_CORNERS))

# Views, each with the script or file that makes it
handoff_views = \
	rigel_acq.gds=$(HANDOFF_STAGE).gds \
	rigel_acq.lef=scripts/handoff_lef.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),rigel_acq_$(corner).lib=scripts/handoff_liberty.tcl) \
	rigel_acq.v=scripts/handoff_netlist.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),rigel_acq_$(corner).spef=$(notdir $(HANDOFF_SPEF_$(corner)))) \
	$(foreach mode,$(HANDOFF_MODES),rigel_acq_$(mode).sdc=scripts/handoff_sdc.tcl) \
	rigel_acq_lane_pins.csv=scripts/handoff_lane_pins.py \
	rigel_acq_pins.csv=scripts/handoff_ports.py \
	rigel_acq_pin_groups.rst=scripts/handoff_ports.py \
	rigel_acq_port_budgets.rst=scripts/handoff_ports.py \
	rigel_acq_scan_chains.csv=scripts/scan_chains.py \
	rigel_acq_scan_order.csv=scripts/scan_chains.py

# Small text views that a chip integrator reads, committed under doc/handoff
handoff_committed = rigel_acq_lane_pins.csv rigel_acq_pins.csv rigel_acq_pin_groups.rst \
	rigel_acq_port_budgets.rst rigel_acq_scan_chains.csv $(foreach mode,$(HANDOFF_MODES),rigel_acq_$(mode).sdc) \
	rigel_acq_manifest.txt

.PHONY: handoff handoff-views handoff-manifest handoff-commit-views handoff-modes
.PHONY: handoff-gds handoff-lef handoff-netlist handoff-pins handoff-ports handoff-scan-chains
.PHONY: handoff-sdc handoff-liberty handoff-spef $(handoff_sdc) $(handoff_liberty) $(handoff_spef)

handoff-views: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc \
	handoff-pins handoff-ports handoff-scan-chains

# The manifest is written only once every view is there
handoff: handoff-views
	$(handoff_manifest)

handoff-manifest:
	$(handoff_manifest)

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

define handoff_need
	@test -s $(1) || { echo "handoff: $(2) $(1) is missing or empty" >&2; exit 1; }
endef

define handoff_keep
	@test -s $(1).new || { echo "handoff: $(1) was not written" >&2; rm -f $(1).new; exit 1; }
	mv $(1).new $(1)
endef

# Every session runs with the flow's settings, so that it reads the flow's own
# Liberty files for each corner
handoff_run = mkdir -p $(HANDOFF_VIEWS) && \
              $(ORFS) run LOG_DIR=$(HANDOFF_LOGS) \
              HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PARASITICS=$(call handoff_parasitics,$(1))

handoff_manifest = $(PYTHON) $(RIGEL_ROOT)/scripts/handoff_manifest.py write \
	--views $(HANDOFF_VIEWS) --out $(HANDOFF_VIEWS)/rigel_acq_manifest.txt \
	--run "$(HANDOFF_RUN_NAME)" --root $(RIGEL_ROOT) \
	--source $(HANDOFF_SOURCE_NAME) \
	$(addprefix --view ,$(handoff_views)) \
	--liberty slow:rigel_acq_slow.lib:1.08:125 --liberty fast:rigel_acq_fast.lib:1.32:-40

handoff-modes:
	@test -n "$(HANDOFF_MODES)" || { echo "handoff: no [[mode]] name read from $(HANDOFF_CONFIG)" >&2; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

handoff-gds:
	$(call handoff_need,$(HANDOFF_GDS),layout)
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_GDS) $(HANDOFF_VIEWS)/rigel_acq.gds.new
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq.gds)

handoff-lef:
	$(call handoff_need,$(HANDOFF_ODB),database)
	$(call handoff_run,$(HANDOFF_PARASITICS)) RUN_SCRIPT=$(RIGEL_ROOT)/scripts/handoff_lef.tcl \
		RUN_LOG_NAME_STEM=handoff_lef HANDOFF_OUT=$(HANDOFF_VIEWS)/rigel_acq.lef.new
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq.lef)

handoff-pins:
	$(call handoff_need,$(HANDOFF_ODB),database)
	$(call handoff_run,$(HANDOFF_PARASITICS)) RUN_SCRIPT=$(RIGEL_ROOT)/scripts/handoff_lane_pins.py \
		RUN_LOG_NAME_STEM=handoff_pins HANDOFF_OUT=$(HANDOFF_VIEWS)/rigel_acq_lane_pins.csv.new
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_lane_pins.csv)

# Pin positions of every interface, and each port's budget by mode from the
# resolved constraints
handoff-ports: handoff-sdc
	$(call handoff_need,$(HANDOFF_ODB),database)
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_VIEWS)/rigel_acq_pins.csv.new $(HANDOFF_VIEWS)/rigel_acq_pin_groups.rst.new \
		$(HANDOFF_VIEWS)/rigel_acq_port_budgets.rst.new
	set -o pipefail; openroad -python -exit $(RIGEL_ROOT)/scripts/handoff_ports.py --odb $(HANDOFF_ODB) \
		--name $(HANDOFF_SOURCE_NAME) --run "$(or $(HANDOFF_RUN_NAME),unnamed)" \
		$(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_VIEWS)/rigel_acq_$(mode).sdc) \
		--pins $(HANDOFF_VIEWS)/rigel_acq_pins.csv.new \
		--groups $(HANDOFF_VIEWS)/rigel_acq_pin_groups.rst.new \
		--budgets $(HANDOFF_VIEWS)/rigel_acq_port_budgets.rst.new 2>&1 | tee $(HANDOFF_LOGS)/handoff_ports.log
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_pins.csv)
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_pin_groups.rst)
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_port_budgets.rst)

# ------------------------------------------------------------------------------
# Netlist, scan chains and parasitics
# ------------------------------------------------------------------------------

handoff-netlist:
	$(call handoff_need,$(HANDOFF_ODB),database)
	$(call handoff_run,$(HANDOFF_PARASITICS)) RUN_SCRIPT=$(RIGEL_ROOT)/scripts/handoff_netlist.tcl \
		RUN_LOG_NAME_STEM=handoff_netlist HANDOFF_OUT=$(HANDOFF_VIEWS)/rigel_acq.v.new
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq.v)

# Chain table and flop order for ATPG, traced in the database
handoff-scan-chains:
	$(call handoff_need,$(HANDOFF_ODB),database)
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_VIEWS)/rigel_acq_scan_chains.csv.new $(HANDOFF_VIEWS)/rigel_acq_scan_order.csv.new
	set -o pipefail; openroad -python -exit $(RIGEL_ROOT)/scripts/scan_chains.py write --odb $(HANDOFF_ODB) \
		--name $(HANDOFF_SOURCE_NAME) --run "$(or $(HANDOFF_RUN_NAME),unnamed)" \
		--chains $(HANDOFF_VIEWS)/rigel_acq_scan_chains.csv.new \
		--order $(HANDOFF_VIEWS)/rigel_acq_scan_order.csv.new 2>&1 | tee $(HANDOFF_LOGS)/handoff_scan_chains.log
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_scan_chains.csv)
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_scan_order.csv)

handoff-spef: $(handoff_spef)

$(handoff_spef): handoff-spef-%:
	$(call handoff_need,$(HANDOFF_SPEF_$*),$* parasitics)
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_SPEF_$*) $(HANDOFF_VIEWS)/rigel_acq_$*.spef.new
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_$*.spef)

# ------------------------------------------------------------------------------
# Constraints and timing models
# ------------------------------------------------------------------------------

handoff-sdc: handoff-modes $(handoff_sdc)
handoff-liberty: $(handoff_liberty)

# The project's SDC takes its mode from SIGNOFF_MODE_NAME. Each mode is read
# on the database and written out resolved.
$(handoff_sdc): handoff-sdc-%: $(FLOW_SRAM_LIBS)
	$(call handoff_need,$(HANDOFF_ODB),database)
	$(call handoff_run,$(HANDOFF_PARASITICS)) RUN_SCRIPT=$(RIGEL_ROOT)/scripts/handoff_sdc.tcl \
		RUN_LOG_NAME_STEM=handoff_sdc_$* SIGNOFF_MODE_NAME=$* HANDOFF_OUT=$(HANDOFF_VIEWS)/rigel_acq_$*.sdc.new
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_$*.sdc)

# One corner in each session, with that corner's parasitics: with several
# corners loaded, the fast model takes the slow corner's clock-to-output and
# hides hold misses at the top. The manifest holds each model to its corner.
$(handoff_liberty): handoff-liberty-%: handoff-sdc-func
	$(call handoff_need,$(if $(filter placement,$(HANDOFF_PARASITICS)),$(HANDOFF_ODB),$(HANDOFF_SPEF_$*)),$* parasitics)
	$(call handoff_run,$(HANDOFF_SPEF_$*)) RUN_SCRIPT=$(RIGEL_ROOT)/scripts/handoff_liberty.tcl \
		RUN_LOG_NAME_STEM=handoff_liberty_$* HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_VIEWS)/rigel_acq_func.sdc \
		HANDOFF_OUT=$(HANDOFF_VIEWS)/rigel_acq_$*.lib.new
	$(call handoff_keep,$(HANDOFF_VIEWS)/rigel_acq_$*.lib)

# ------------------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------------------

# The small text views go into doc/handoff with a generated header, each
# checked against the manifest so that all come from one run
handoff-commit-views:
	$(foreach view,$(handoff_committed), \
		$(PYTHON) $(RIGEL_ROOT)/scripts/handoff_manifest.py copy \
			--manifest $(HANDOFF_VIEWS)/rigel_acq_manifest.txt --view $(HANDOFF_VIEWS)/$(view) \
			--to $(HANDOFF_DOC)/$(view) \
			--origin "$(or $(patsubst $(view)=%,%,$(filter $(view)=%,$(handoff_views))),scripts/handoff_manifest.py)" \
			&&) true

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------

.PHONY: scan-chains-check antenna-check antenna-strict-check sram-pin-antenna-check

# The chain description against the scan shift run of the same database
scan-chains-check:
	$(PYTHON) $(RIGEL_ROOT)/scripts/scan_chains.py check \
		--chains $(HANDOFF_VIEWS)/rigel_acq_scan_chains.csv --order $(HANDOFF_VIEWS)/rigel_acq_scan_order.csv \
		--scan-work $(SCAN_WORK) --odb $(HANDOFF_ODB)

# The kit's own antenna deck, unmodified, on the final GDS, beside sign-off's
# antenna check, which judges the routed database by the technology LEF's
# rules and the areas that the cell and SRAM abstracts state.
ANTENNA_GDS  ?= $(HANDOFF_GDS)
ANTENNA_TOP  ?= rigel_acq
ANTENNA_WORK ?= $(RIGEL_ROOT)/build/antenna

antenna-check:
	$(PYTHON) $(RIGEL_ROOT)/scripts/antenna_check.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
		--out $(ANTENNA_WORK) --threads 4

# The antenna areas of every macro pin in the final database, which the
# flow's and sign-off's antenna checks read for the nets across the SRAM edge
SRAM_ANTENNA_ODB ?= $(HANDOFF_ODB)

sram-pin-antenna-check:
	$(call handoff_need,$(SRAM_ANTENNA_ODB),database)
	openroad -python -exit $(RIGEL_ROOT)/scripts/sram_pin_antenna.py --odb $(abspath $(SRAM_ANTENNA_ODB))

# The stricter copy of the kit's deck, written at run time by the same script:
# the kit's deck passes a gate whose net reaches a diode only through a higher
# metal, which is how an SRAM pin net's gate can escape it. A marker up to a
# tenth over its limit may stand.
ANTENNA_STRICT_WORK ?= $(RIGEL_ROOT)/build/antenna_strict

antenna-strict-check:
	$(PYTHON) $(RIGEL_ROOT)/scripts/antenna_check.py --strict --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
		--out $(ANTENNA_STRICT_WORK)

# ------------------------------------------------------------------------------
# Feed points for the IR-drop analysis
# ------------------------------------------------------------------------------

# make signoff writes the feed points from the final layout before sign-off
# reads them, so that they follow any change of the outline or the grid.
POWER_SOURCES_ODB ?= $(FLOW_RESULTS)/6_final.odb
power_sources_odb  = $(abspath $(POWER_SOURCES_ODB))

.PHONY: power-sources

power-sources:
	$(call handoff_need,$(power_sources_odb),database)
	mkdir -p $(HANDOFF_BUILD)
	openroad -python -exit $(RIGEL_ROOT)/scripts/power_sources.py --odb $(power_sources_odb) \
		--name $(patsubst $(RIGEL_ROOT)/%,%,$(power_sources_odb)) \
		--out $(HANDOFF_BUILD)/power_sources.toml.new
	$(call handoff_keep,$(HANDOFF_BUILD)/power_sources.toml)
	cp $(HANDOFF_BUILD)/power_sources.toml $(RIGEL_ROOT)/signoff/power_sources.toml
	$(SIGNOFF) validate $(CONFIG)
