# =============================================================================
# Makefile  Build of the decoder macro
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD          ?= build/bfd
NUM_THREADS    ?= 8
LANES          ?= 64
SIGNOFF_CONFIG ?= signoff/bfd.toml
SIGNOFF_DEFINES ?= -D build=$(BUILD)
DESIGN_JSON    ?= design.json
PLACED_DB      ?= $(BUILD)/3_1_gpl.odb

export BUILD_DIR   := $(BUILD)
export NUM_THREADS
export LANES
export TMPDIR      := /tmp

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
YOSYS    := yosys
STAMPS   := $(BUILD)/stamps

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

RTL             := $(sort $(wildcard rtl/*.v rtl/*.vh))
CONSTRAINTS     := constraints/bfd_func.sdc constraints/bfd_shift.sdc
SYNTH_INPUTS     := $(RTL) flow/synth.tcl flow/synth_scopes.py
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(CONSTRAINTS) flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
GPL_INPUTS       := $(BUILD)/2_floorplan.odb $(CONSTRAINTS) flow/global_place.tcl flow/scan_stitch.tcl flow/port_registers.tcl
PLACE_INPUTS     := $(BUILD)/3_1_gpl.odb $(CONSTRAINTS) flow/place.tcl flow/port_registers.tcl flow/scan_enable_tree.tcl
REPORT_INPUTS    := $(BUILD)/3_2_place.odb $(CONSTRAINTS) flow/report_place.tcl flow/layout_image.py
CTS_INPUTS       := $(BUILD)/3_2_place.odb $(CONSTRAINTS) flow/cts.tcl flow/cts_repair.tcl flow/scan_enable_tree.tcl
GRT_INPUTS       := $(BUILD)/4_cts.odb $(CONSTRAINTS) flow/global_route.tcl
ROUTE_INPUTS     := $(BUILD)/5_1_grt.odb $(CONSTRAINTS) flow/route.tcl
ECO_INPUTS       := $(BUILD)/5_2_route.odb $(CONSTRAINTS) flow/eco.tcl flow/extract.tcl
FINAL_INPUTS     := $(BUILD)/5_3_eco.odb $(CONSTRAINTS) flow/final.tcl
GDS_INPUTS       := $(BUILD)/6_final.odb flow/gds.tcl flow/gds_image.py
VIEWS_INPUTS     := $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(CONSTRAINTS) flow/views.tcl

# A stage runs again only when the content of its inputs changes, because
# the build folder outlives the checkout and file dates say nothing. Of
# flow/settings.tcl and flow/common.tcl, a stage's stamp holds only the
# settings that its last run read and the shared procs that it called, as
# recorded by flow/record.tcl next to the stamp.
STAMP := tclsh flow/stamp.tcl

define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "tools $(1)"; $(STAMP) current $(basename $@).record; } > $@.new
	@$(STAMP) replace $@
endef

# The same for a stage that runs no flow script, and so reads no settings
define plain_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "tools $(1)"; } > $@.new
	@$(STAMP) replace $@
endef

# Runs one tool, keeps its log and records the stage's run time. Once the
# run has passed, its record replaces the recorded part of the stamp.
define run_stage
	@mkdir -p $(BUILD)/logs
	@rm -f $@ $(STAMPS)/$(1).record.new
	@start=$$(date +%s); \
	FLOW_RECORD=$(abspath $(STAMPS)/$(1).record.new) $(2) 2>&1 | tee $(BUILD)/logs/$(1).log; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(BUILD)/logs/times.txt; \
	exit $$status
	@$(STAMP) seal $(STAMPS)/$(1)
	@touch $@
endef

.PHONY: eco-source eco-synth eco-function eco-final signoff-eco all synth floorplan gpl place place-report check-floorplan ci ci-function ci-layout ci-eco signoff own-checks $(OWN_CHECKS) cts grt route eco final gds views integration clean FORCE

all: place

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/3_1_gpl.odb
place: $(BUILD)/3_2_place.odb
place-report: $(BUILD)/reports/place.png
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/bfd_top.lef $(BUILD)/views/bfd_top_ss.lib $(BUILD)/views/bfd_top_ff.lib

$(STAMPS)/synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(shell $(YOSYS) -V))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	$(call run_stage,synth,$(YOSYS) -q -l $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl)

$(STAMPS)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/gpl.sha256: $(GPL_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/3_1_gpl.odb: $(STAMPS)/gpl.sha256
	$(call run_stage,gpl,$(OPENROAD) flow/global_place.tcl)

$(STAMPS)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/3_2_place.odb: $(STAMPS)/place.sha256
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(STAMPS)/place-report.sha256: $(REPORT_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version) $(shell klayout -v))

$(BUILD)/reports/place.png: $(STAMPS)/place-report.sha256
	$(call run_stage,place-report,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/report_place.tcl)

$(STAMPS)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(STAMPS)/grt.sha256: $(GRT_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha256
	$(call run_stage,grt,$(OPENROAD) flow/global_route.tcl)

$(STAMPS)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha256
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

$(STAMPS)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha256
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

$(STAMPS)/final.sha256: $(FINAL_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/6_final.odb: $(STAMPS)/final.sha256
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

# The final stage also writes the netlist and SPEF that the ECO starts from
$(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# The DEF, netlist, SPEF and SDC of the final stage go with its database
$(STAMPS)/gds.sha256: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(shell klayout -v))

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha256
	$(call run_stage,gds,tclsh flow/gds.tcl)

# The LEF session writes the other views too. Each Liberty view has a
# session of its own, with one corner loaded.
$(STAMPS)/views.sha256 $(STAMPS)/views_ss.sha256 $(STAMPS)/views_ff.sha256: $(VIEWS_INPUTS) FORCE
	$(call content_stamp,$(shell openroad -version))

$(BUILD)/views/bfd_top.lef: $(STAMPS)/views.sha256
	$(call run_stage,views,$(OPENROAD) flow/views.tcl)

$(BUILD)/views/bfd_top_%.lib: $(STAMPS)/views_%.sha256
	$(call run_stage,views_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# Hand-off views read back in a four-instance chip top, one corner a
# session, with the chip's registers balanced at the views' mean arrival
# (the integration notes' figure) and at the Liberty midpoint. All four
# read-backs run; the target fails if any of them fails.
integration: views
	@mkdir -p $(BUILD)/integration
	status=0; for corner in ss ff; do for balance in mean midpoint; do \
	    VIEWS=$(BUILD)/views CORNER=$$corner BALANCE=$$balance OUT=$(BUILD)/integration \
	        $(OPENROAD) scripts/read_views.tcl 2>&1 | tee $(BUILD)/integration/read_views_$${corner}_$$balance.log || status=1; \
	done; done; exit $$status

# -----------------------------------------------------------------------------
# Iteration-limit ECO on Release 1.2
# -----------------------------------------------------------------------------

# Release 1.2's RTL, bench and model stay as they are, so that the stages
# above still build its database. The ECO patches copies of them, in the
# order below, and builds from that database in a folder of its own. The
# patched design's description names the copies under build/bfd_eco.
# The ECO's final stage, views and checks are the stages above, run by a
# make of the ECO's folder, which leaves out this part.
ECO_BUILD   ?= build/bfd_eco
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_STAMPS  := $(ECO_BUILD)/stamps
# The ECO's stages run at their own pinned thread count, the one that its
# candidate run r22 used, whatever count Release 1.2's stages take
ECO_THREADS ?= 8
ECO_OPENROAD := NUM_THREADS=$(ECO_THREADS) openroad -no_init -exit -threads $(ECO_THREADS)

ifneq ($(BUILD),$(ECO_BUILD))

START_BUILD := $(BUILD)
ECO_MAKE    := $(MAKE) BUILD=$(ECO_BUILD) NUM_THREADS=$(ECO_THREADS) RTL_DIR=$(ECO_SOURCE)/rtl ROOT_BUILD=$(START_BUILD) \
                   IDLE_CONFIGS="signoff/bfd_eco_idle.toml signoff/bfd_eco.toml" SIGNOFF_CONFIG=signoff/bfd_eco.toml \
                   SIGNOFF_DEFINES="-D build=$(START_BUILD) -D eco=$(ECO_BUILD)"

# Stamps and logs of an ECO target are the ECO's. They are private, so
# that Release 1.2's stages keep their own when an ECO target needs them.
$(ECO_BUILD)/%: private STAMPS := $(ECO_STAMPS)
$(ECO_BUILD)/%: private BUILD := $(ECO_BUILD)

eco-source: $(ECO_SOURCE)/design.json

$(ECO_STAMPS)/source.sha256: $(RTL) $(wildcard model/*.py) tb/bfd_tb.sv eco/design.json $(ECO_PATCHES) FORCE
	$(call plain_stamp,$(shell patch --version | head -1))

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tb
	cp -r rtl model $(ECO_SOURCE)/
	cp tb/bfd_tb.sv $(ECO_SOURCE)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's#build/bfd_eco/#$(ECO_BUILD)/#g' eco/design.json > $@

# The patched RTL is synthesized as Release 1.2's was
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_STAMPS)/synth.sha256: $(ECO_SOURCE)/design.json flow/synth.tcl flow/synth_scopes.py FORCE
	$(call content_stamp,$(shell $(YOSYS) -V) $(shell cat $(ECO_SOURCE)/rtl/*.v $(ECO_SOURCE)/rtl/*.vh | sha256sum))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha256
	$(call run_stage,synth,BUILD_DIR=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl $(YOSYS) -q -l $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl)

# Registers whose cones changed, by comparing both synthesized netlists
ECO_LIBERTY = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/settings.tcl; puts [concat [cell_libs L SS] [cell_libs SL SS]]')

$(ECO_STAMPS)/cones.sha256: $(START_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(START_BUILD)/6_final.v flow/eco_flatten.tcl flow/eco_cones.py FORCE
	$(call plain_stamp,$(shell $(YOSYS) -V) $(shell python3 --version))

$(ECO_BUILD)/eco_edits.tcl: $(ECO_STAMPS)/cones.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	ECO_NETLIST=$(START_BUILD)/1_synth.v ECO_JSON=$(BUILD)/start_synth.json $(YOSYS) -q -c flow/eco_flatten.tcl
	ECO_NETLIST=$(ECO_BUILD)/1_synth.v ECO_JSON=$(BUILD)/eco_synth.json $(YOSYS) -q -c flow/eco_flatten.tcl
	python3 flow/eco_cones.py $(BUILD)/start_synth.json $(BUILD)/eco_synth.json --start $(START_BUILD)/6_final.v \
	    --liberty $(ECO_LIBERTY) --edits $@.new --report $(BUILD)/reports/eco_cones.txt | tee $(BUILD)/logs/eco_cones.log
	mv $@.new $@

# Clock slew at TT of the start database's leaves, which new flops may take
$(ECO_STAMPS)/leaves.sha256: $(START_BUILD)/6_final.odb $(START_BUILD)/6_final.spef $(CONSTRAINTS) flow/eco_clock_leaves.tcl FORCE
	$(call content_stamp,$(shell openroad -version))

$(ECO_BUILD)/clock_leaves_tt.txt: $(ECO_STAMPS)/leaves.sha256
	$(call run_stage,leaves,BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(START_BUILD)/6_final.odb ECO_START_SPEF=$(START_BUILD)/6_final.spef ECO_LEAVES=$@ $(ECO_OPENROAD) flow/eco_clock_leaves.tcl)

# The new cells placed, scanned and routed on the start database, then
# their timing repaired on extracted parasitics
eco-function: $(ECO_BUILD)/5_3_eco.odb

$(ECO_STAMPS)/eco_function.sha256: $(START_BUILD)/6_final.odb $(ECO_BUILD)/eco_edits.tcl $(ECO_BUILD)/clock_leaves_tt.txt $(CONSTRAINTS) flow/eco_function.tcl FORCE
	$(call content_stamp,$(shell openroad -version))

$(ECO_BUILD)/5_3_eco_function.odb: $(ECO_STAMPS)/eco_function.sha256
	$(call run_stage,eco_function,BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(START_BUILD)/6_final.odb ECO_LEAVES=$(ECO_BUILD)/clock_leaves_tt.txt $(ECO_OPENROAD) flow/eco_function.tcl)

$(ECO_STAMPS)/eco_repair.sha256: $(ECO_BUILD)/5_3_eco_function.odb $(ECO_BUILD)/eco_edits.tcl $(CONSTRAINTS) flow/eco_repair.tcl flow/extract.tcl FORCE
	$(call content_stamp,$(shell openroad -version))

$(ECO_BUILD)/5_3_eco.odb: $(ECO_STAMPS)/eco_repair.sha256
	$(call run_stage,eco_repair,BUILD_DIR=$(ECO_BUILD) $(ECO_OPENROAD) flow/eco_repair.tcl)

# Fill, extraction, GDS and views of the patched database
eco-final: $(ECO_BUILD)/5_3_eco.odb
	$(ECO_MAKE) -o $(ECO_BUILD)/5_3_eco.odb gds views

# Sign-off of the ECO, with its own checks and the read-back of its views.
# SIGNOFF_OPTIONS=--record renews the ECO's rows of the run record.
signoff-eco: eco-final
	$(ECO_MAKE) -o $(ECO_BUILD)/5_3_eco.odb -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds signoff

endif

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The project's own checks on the final netlist and database, the hand-off
# views with their read-back in the chip top, and the sign-off command,
# whose configuration names the files under build/bfd. All three run side
# by side to the end whatever the others find (r12's sign-off run did not
# start after the idle ratio failed), the checks and the views writing to
# their logs, and the target fails if any of them did.
# The two sub-makes take the layout as built, so that they never check
# the stage stamps at the same time.
BUILT      := -o $(BUILD)/6_final.odb -o $(BUILD)/6_final.gds
RTL_DIR      ?= rtl
ROOT_BUILD   ?= $(BUILD)
IDLE_CONFIGS ?= signoff/bfd_idle.toml signoff/bfd.toml
OWN_CHECKS := check-ready-paths check-unit-cells check-scan-shift check-four-state check-cell-share check-idle-ratio check-port-slack check-clock-root

signoff: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/logs
	@$(MAKE) -k own-checks $(BUILT) > $(BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) integration $(BUILT) > $(BUILD)/logs/integration.log 2>&1 & views=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) $(SIGNOFF_OPTIONS); status=$$?; \
	if wait $$own; then echo "own checks: PASS ($(BUILD)/logs/own_checks.log)"; \
	else echo "own checks: FAIL ($(BUILD)/logs/own_checks.log)"; status=1; fi; \
	if wait $$views; then echo "views and read-back: PASS ($(BUILD)/logs/integration.log)"; \
	else echo "views and read-back: FAIL ($(BUILD)/logs/integration.log)"; status=1; fi; \
	exit $$status

own-checks: $(OWN_CHECKS)

check-ready-paths: $(BUILD)/6_final.gds
	python3 scripts/ready_paths.py $(BUILD)/1_synth.v --work $(BUILD)/ready_paths

check-unit-cells: $(BUILD)/6_final.gds
	DESIGN_FILE=$(BUILD)/1_synth.v $(OPENROAD) scripts/unit_cells.tcl | tee $(BUILD)/reports/unit_cells_synth.txt
	DESIGN_FILE=$(BUILD)/6_final.odb $(OPENROAD) scripts/unit_cells.tcl | tee $(BUILD)/reports/unit_cells_final.txt

check-scan-shift: $(BUILD)/6_final.gds
	python3 scripts/scan_shift.py $(BUILD)/6_final.v --work $(BUILD)/scan_shift

check-four-state: $(BUILD)/6_final.gds
	scripts/four_state.sh $(RTL_DIR) $(BUILD)/four_state/rtl
	scripts/four_state.sh $(BUILD)/6_final.v $(BUILD)/four_state/final

check-cell-share: $(BUILD)/6_final.gds
	DESIGN_FILE=$(BUILD)/6_final.odb $(OPENROAD) scripts/cell_share.tcl

check-idle-ratio: $(BUILD)/6_final.gds
	python3 scripts/idle_ratio.py --work $(BUILD)/idle_ratio --configs $(IDLE_CONFIGS) $(SIGNOFF_DEFINES)

# Port budgets from the mean clock arrival at SS, on the flow's own SPEF.
# Sign-off counts the output budgets from one register's late arrival instead.
check-port-slack: $(BUILD)/6_final.gds
	$(OPENROAD) scripts/port_slack.tcl

check-floorplan: $(PLACED_DB) $(BUILD)/2_floorplan.odb
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan checks again, with the root cells taken from the tree stage
check-clock-root: $(BUILD)/6_final.gds $(ROOT_BUILD)/4_cts.odb
	PLACED_DB=$(ROOT_BUILD)/3_1_gpl.odb FLOORPLAN_DB=$(ROOT_BUILD)/2_floorplan.odb TREE_DB=$(ROOT_BUILD)/4_cts.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The function and layout checks share no files, so they run side by side.
# The ECO's are its patched model's tests and bench; its coverage and
# mutants run in its sign-off.
ci:
	$(MAKE) --output-sync=target -j3 ci-function ci-layout ci-eco

ci-eco:
	$(MAKE) eco-source
	PYTHONPATH=$(ECO_SOURCE) python3 -P -m pytest -q eco/tests
	signoff run signoff/bfd_eco.toml --only lock,design,bench -D eco=$(ECO_BUILD) --out $(ECO_BUILD)/signoff_function

ci-function:
	python3 -m pytest -q tests
	python3 scripts/spec_shift_table.py --check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -D build=$(BUILD) --out $(BUILD)/signoff_function

ci-layout:
	$(MAKE) gpl
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_1_gpl.odb -D build=$(BUILD) --out $(BUILD)/signoff_early
	$(MAKE) check-floorplan PLACED_DB=$(BUILD)/3_1_gpl.odb

clean:
	rm -rf $(BUILD)

FORCE:
