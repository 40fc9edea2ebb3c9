FLOW_HOME ?= /opt/orfs/flow
RESULTS = $(CURDIR)/build/flow/results/asap7/dce/base
# the final database is the timing ECO of the routed one
FINAL = $(CURDIR)/build/flow/results/asap7/dce/eco

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin. SDFH stays free, so that repair can size the scan flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
# The platform also appends decap cells of every flavour to the fill list. Fill is
# placed after detailed routing, where a decap's metal can break spacing to the wires,
# so the list holds the fillers alone, in each flavour to match its neighbours' implant.
FILL = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(FILL)'
CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl \
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan place cts route final ci-place check-place place-image route-image clean

# Each stage runs only when the content of its inputs changed (scripts/stages.py), so a
# new checkout with a recovered build folder reuses the databases it holds.
export DCE_STAGE_SETTINGS = $(DONT_USE) | $(FILL)
STAGE = scripts/stages.py run

synth:
	$(STAGE) synth -- $(ORFS) synth

floorplan: synth
	$(STAGE) floorplan -- $(ORFS) floorplan

place: floorplan
	$(STAGE) place -- $(ORFS) place

# each stage starts from the last database that the stage before it saved
cts: place
	$(STAGE) cts -- $(ORFS) cts

route: cts
	$(STAGE) route -- $(ORFS) route

final: route
	$(STAGE) final -- $(ORFS) finish

ci-place: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place

# The flow SDC is held to timing and layout, and the functional SDC to timing. The
# shift SDC is held to its object names only, because OpenSTA passes no clock through
# a gate whose SE is held at 1 and would report those registers as unclocked.
check-place:
	$(CHECK) RUN_LOG_NAME_STEM=3_3_check_flow CHECK_SDC=$(CURDIR)/constraints/dce_flow.sdc CHECK_TIMING=1 CHECK_LAYOUT=1
	$(CHECK) RUN_LOG_NAME_STEM=3_3_check_func CHECK_SDC=$(CURDIR)/constraints/dce_func.sdc CHECK_TIMING=1 CHECK_LAYOUT=0
	$(CHECK) RUN_LOG_NAME_STEM=3_3_check_shift CHECK_SDC=$(CURDIR)/constraints/dce_shift.sdc CHECK_TIMING=0 CHECK_LAYOUT=0

place-image:
	openroad -python -exit scripts/layout_image.py $(RESULTS)/3_place.odb build/flow/dce_place.png

route-image:
	openroad -python -exit scripts/layout_image.py $(FINAL)/6_final.odb build/flow/dce_route.png

clean:
	rm -rf build/flow build/stamps build/abort build/start build/size

# checks of our own on the placed design
check-floorplan:
	DATABASE=$(CHECK_DB) MAX_ROUTING_LAYER=M7 openroad -exit -no_init scripts/checks/floorplan.tcl

idle-power:
	THREADS=8 scripts/power/idle_power.sh $(RESULTS)/3_place.odb build/power/placed

# continuous integration: function, with the release 1.3 bench on its patched copy,
# lint, the flow through global placement and the early sign-off of its database
SIGNOFF_JOBS ?= 8

ci:
	signoff run signoff/dce.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function
	$(MAKE) --no-print-directory size-source
	signoff run signoff/dce_size.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-size
	scripts/lint_columns.sh
	scripts/checks/four_state.sh
	$(MAKE) --no-print-directory ci-place
	signoff run signoff/dce.toml --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/3_3_place_gp.odb
	scripts/checks/scan_shift.sh $(RESULTS)/3_3_place_gp.odb

.PHONY: check-floorplan idle-power ci

# The sign-off command, the checks of our own on a final database and its hand-off
# views read back. Every step runs, and the target fails if any of them failed.
# Arguments: configuration, final database folder, patched sources (none for release
# 1.0) and the suffix of the views folders.
define release_checks
	status=0; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) || status=1; \
	$(if $(3),DESIGN_JSON=$(3)/design.json) scripts/checks/four_state.sh $(2)/6_final.v || status=1; \
	scripts/checks/scan_shift.sh $(2)/6_final.odb || status=1; \
	DATABASE=$(2)/6_final.odb openroad -exit -no_init scripts/checks/vt_share.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(2)/6_final.odb || status=1; \
	$(if $(3),BENCH=$(3)/tb/dce_tb.sv) PARASITICS=extracted THREADS=8 \
		scripts/power/idle_power.sh $(2)/6_final.odb build/power/$(1) || status=1; \
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(2) VIEWS_DIR=build/views$(4) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_DIR=build/views$(4) VIEWS_CHECK_DIR=build/views-check$(4) || status=1; \
	exit $$status
endef

# Release 1.0: flow to GDS with the timing ECO. Release 1.1: the abort ECO on it.
# Release 1.2: the start ECO on release 1.1. Release 1.3, the default: the size ECO on
# release 1.2. Each rebuilds the releases below it from a clean checkout.
signoff-1.0: eco
	$(call release_checks,dce,$(FINAL),,-1.0)

signoff-1.1: abort
	$(call release_checks,dce_abort,$(ABORT),$(ABORT_SOURCE),-1.1)

signoff-1.2: start
	$(call release_checks,dce_start,$(START),$(START_SOURCE),-1.2)

signoff: size
	$(call release_checks,dce_size,$(SIZE),$(SIZE_SOURCE))

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff

# hand-off views of the release 1.3 database: the timing model at each corner in a
# session of its own, the layout abstract, standalone constraints by mode, and the
# GDS, netlist and parasitics as the flow wrote them
VIEWS_FINAL ?= $(SIZE)
VIEWS_DIR ?= build/views
VIEWS = VIEWS_DB=$(VIEWS_FINAL)/6_final.odb VIEWS_SPEF=$(VIEWS_FINAL)/6_final.spef VIEWS_DIR=$(abspath $(VIEWS_DIR))

views:
	test -f $(VIEWS_FINAL)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/constraints.tcl RUN_LOG_NAME_STEM=views_func CORNERS='slow fast' VIEWS_MODE=func $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/constraints.tcl RUN_LOG_NAME_STEM=views_shift CORNERS='slow fast' VIEWS_MODE=shift $(VIEWS)
	cp $(VIEWS_FINAL)/6_final.gds $(VIEWS_DIR)/dce.gds
	cp $(VIEWS_FINAL)/6_final.v $(VIEWS_DIR)/dce.v
	cp $(VIEWS_FINAL)/6_final.spef $(VIEWS_DIR)/dce.spef
	ls -l $(VIEWS_DIR)

.PHONY: views

# read-back of the views as the integration team reads them, stopping at the first
# disagreement
VIEWS_CHECK_DIR ?= build/views-check
VIEWS_DIE ?= 196.29 153.36

views-check:
	FLOW_HOME=$(FLOW_HOME) scripts/views/check.sh $(VIEWS_DIR) $(VIEWS_CHECK_DIR) '$(VIEWS_DIE)'

.PHONY: views-check

# timing ECO on the routed database, as a flow variant of its own: repair on the
# extracted parasitics, incremental routing, then the flow's final report and GDS
eco: final
	$(STAGE) eco -- $(MAKE) --no-print-directory eco-run

eco-run:
	mkdir -p $(FINAL)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(RESULTS)
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: eco eco-run

# Functional ECOs, each a flow variant of its own on the final database of the release
# before it. Release 1.1 adds the abort interrupt (abort) on release 1.0, release 1.2
# the reset token of the start handshake (start) on release 1.1, and release 1.3 the
# core's copy of SIZE that an APB reset leaves alone (size) on release 1.2. The patches are
# applied to a copy of the frozen sources, the copy is synthesized as the flow does,
# the changed registers' cones go into the database, and fill, the flow's final
# report and GDS follow as a stage of their own.
ABORT = $(CURDIR)/build/flow/results/asap7/dce/abort
ABORT_SOURCE = build/abort/src
START = $(CURDIR)/build/flow/results/asap7/dce/start
START_SOURCE = build/start/src
SIZE = $(CURDIR)/build/flow/results/asap7/dce/size
SIZE_SOURCE = build/size/src

abort_PATCHES = eco/abort/abort.patch
abort_BEFORE = $(RESULTS)/1_2_yosys.v rtl
abort_DATABASE = $(FINAL)
start_PATCHES = eco/abort/abort.patch eco/start/start.patch
start_BEFORE = $(CURDIR)/build/abort/netlist/eco.v $(ABORT_SOURCE)/rtl
start_DATABASE = $(ABORT)
start_RENAME = ECO_RENAME=1
size_PATCHES = $(start_PATCHES) eco/size/size.patch
size_BEFORE = $(CURDIR)/build/start/netlist/eco.v $(START_SOURCE)/rtl
size_DATABASE = $(START)

ECO_VARIANTS = abort start size
ECO_RESULTS = $(CURDIR)/build/flow/results/asap7/dce/$*

$(addsuffix -source,$(ECO_VARIANTS)): %-source:
	python3 scripts/eco/source.py $($*_PATCHES) build/$*/src

$(addsuffix -synth,$(ECO_VARIANTS)): %-synth: %-source
	$(STAGE) $*_synth -- $(ORFS) FLOW_VARIANT=$* synth \
		VERILOG_FILES='$(addprefix $(CURDIR)/,$(shell jq -r '.files[]' design.json | sed 's|^|build/$*/src/|'))'

abort-eco: abort-synth eco
start-eco: start-synth abort
size-eco: size-synth start

$(addsuffix -eco,$(ECO_VARIANTS)): %-eco:
	$(STAGE) $*_eco -- $(MAKE) --no-print-directory $*-eco-run

$(addsuffix -eco-run,$(ECO_VARIANTS)): %-eco-run:
	python3 scripts/eco/cones.py $(firstword $($*_BEFORE)) $(ECO_RESULTS)/1_2_yosys.v $(lastword $($*_BEFORE)) \
		build/$*/src/rtl build/$*/netlist $*_eco
	$($*_RENAME) $(ORFS) FLOW_VARIANT=$* run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco_$* \
		ECO_SOURCE=$($*_DATABASE) ECO_CONES=$(CURDIR)/build/$*/netlist/cones.tcl

$(ECO_VARIANTS): %: %-eco
	$(STAGE) $*_final -- $(MAKE) --no-print-directory $*-final-run

$(addsuffix -final-run,$(ECO_VARIANTS)): %-final-run:
	$(ORFS) FLOW_VARIANT=$* run RUN_SCRIPT=$(CURDIR)/flow/eco_function_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_$*_fill
	cp $($*_DATABASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$* do-6_report do-gds

.PHONY: $(foreach step,-source -synth -eco -eco-run -final-run,$(addsuffix $(step),$(ECO_VARIANTS))) $(ECO_VARIANTS)
