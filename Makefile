FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/teq_chip
NUM_CORES ?= 8
RTL_FILES ?= rtl/teq_pkg.sv $(filter-out rtl/teq_pkg.sv,$(wildcard rtl/*.sv))
SIGNOFF_CONFIG ?= signoff/teq_chip.toml
RESULTS = $(BUILD)/results

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan globalplace place cts route final signoff handoff ci clean

all: place

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# global placement, then the flow's own gate on constraints, macros and supplies
globalplace: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_place_gate

place: globalplace
	$(ORFS) place

# later stages: the flow's steps with the project's scan, clock tree and fill hooks
# Setup in the capture mode at the slow corner, then hold at the fast corner alone in each mode whose
# clocks differ, once the tree stands. The flow's repair times the output stage behind the divider
# alone, loads both corners, and misjudges the paths between clk and clk_div4.
HOLD_MODES = func capture shift

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(BUILD)/logs/4_2_hold.done

$(BUILD)/logs/4_2_hold.done: $(RESULTS)/4_1_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_capture.tcl RUN_LOG_NAME_STEM=4_2_setup_capture CORNERS=slow
	for mode in $(HOLD_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_fast.tcl RUN_LOG_NAME_STEM=4_2_hold_$$mode CORNERS=fast HOLD_MODE=$$mode || exit 1; \
	done
	touch $@

route: cts
	$(ORFS) route
	$(MAKE) --no-print-directory $(BUILD)/logs/5_4_eco.done

# The core clock tree is balanced on the extracted wires in two passes, the second correcting the
# first's estimates. Routed repair of slew, capacitance, setup and hold then follows on the extracted
# wires: extraction in a session of its own, then the repair and an incremental route in place. The
# second pass mends what the first pass's rerouting moves. On run b11 one pass ended at -0.01 ns of
# hold in its own view and a second at +0.10 ns.
$(BUILD)/logs/5_4_eco.done: $(RESULTS)/5_route.odb
	for pass in 1 2; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_clock_extract_$$pass EXTRACT_STEM=5_4_clock || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_balance.tcl RUN_LOG_NAME_STEM=5_4_clock_$$pass CORNERS=slow || exit 1; \
	done
	for pass in 1 2; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$pass || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_$$pass || exit 1; \
	done
	touch $@

# The kit's seal ring, sized to the die, is merged into the final GDS. Its PCell takes w along y and
# l along x.
SEAL = $(BUILD)/objects/sealring.gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(SEAL): $(RESULTS)/2_floorplan.odb
	openroad -python -exit -no_splash flow/die_size.py $< | tail -1 > $@.size
	KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(cut -d' ' -f2 $@.size) -rd height=$$(cut -d' ' -f1 $@.size) -rd output=$(abspath $@)

FILLED = $(RESULTS)/6_final_filled.gds

final: route $(SEAL)
	$(MAKE) --no-print-directory $(FILLED)

# The flow's finish step merges the GDS again on every call, so it runs only when the routed database
# or the seal ring has changed. A finished build can then be signed off and handed off at once, and
# both read the same GDS.
$(BUILD)/logs/6_final.done: $(BUILD)/logs/5_4_eco.done $(SEAL)
	$(ORFS) finish SEAL_GDS=$(abspath $(SEAL))
	touch $@

# The flow's own fill leaves Activ, GatPoly and Metal1 to Metal5 under the kit's density minimums, so
# density fill goes into a copy of the final GDS, which sign-off and the hand-off read.
$(FILLED): $(BUILD)/logs/6_final.done flow/fill_density.py
	klayout -b -r flow/fill_density.py -rd input=$(RESULTS)/6_final.gds -rd topcell=teq_chip -rd output=$@ -rd threads=4

# The installed sign-off command, then the project's own checks of what it does not measure, on
# release 1.0 and then on release 1.1 (the ECO below). Every check runs, and the target fails if any of
# them failed. Two sign-off runs do not fit in memory together, so they run one after the other.
# extra arguments of the sign-off command, for example SIGNOFF_ARGS=--release
SIGNOFF_OUT ?= build/signoff
SIGNOFF_ECO_OUT ?= build/signoff_eco1
SIGNOFF_ARGS ?=

# the project's checks: project folder, build folder, sign-off output, filled GDS
own_checks = \
	(cd $(1) && openroad -python -exit -no_splash scripts/check_final.py $(abspath $(2)) --parasitics $(abspath $(3))/parasitics) || status=1; \
	(cd $(1) && $${PYTHON_EXE:-python3} scripts/check_tm2.py $(abspath $(4))) || status=1; \
	(cd $(1) && python3 scripts/scan_sim.py $(abspath $(2))) || status=1; \
	(cd $(1) && python3 scripts/mbist_sim.py $(abspath $(2))) || status=1; \
	(cd $(1) && python3 scripts/reset_xsim.py $(abspath $(2))) || status=1

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-base: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(call own_checks,.,$(BUILD),$(SIGNOFF_OUT),$(FILLED)); \
	exit $$status

# Release 1.1 is a functional ECO on release 1.0's routed database, which make builds first. The RTL,
# bench and check changes are patches in eco/, applied to a copy of the project in the ECO's build
# folder; the flow's scripts run from that copy.
ECO_BUILD ?= build/teq_chip_eco1
ECO_PROJECT = $(ECO_BUILD)/project
ECO_RESULTS = $(ECO_BUILD)/results
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_FILLED = $(ECO_RESULTS)/6_final_filled.gds

ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_PROJECT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(ECO_PROJECT))/flow/config.mk \
	WORK_HOME=$(abspath $(ECO_BUILD)) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	LOG_DIR=$(abspath $(ECO_BUILD))/logs \
	REPORTS_DIR=$(abspath $(ECO_BUILD))/reports \
	OBJECTS_DIR=$(abspath $(ECO_BUILD))/objects \
	NUM_CORES=$(NUM_CORES)

.PHONY: eco-project eco-synth eco final-eco signoff-base signoff-eco handoff-base

# the patched copy, and its design description with paths from the project's root
eco-project: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ECO_PATCHES) eco/design_json.py eco/eco_output_stage.tcl
	rm -rf $(ECO_PROJECT)
	mkdir -p $(ECO_PROJECT)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_PROJECT)
	for patch in $(ECO_PATCHES); do patch -p1 --forward --batch -d $(ECO_PROJECT) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_PROJECT) > $@

# the patched RTL synthesized alone, for the equivalence check
ECO_SYNTH = $(ECO_BUILD)/synth/results/1_2_yosys.v

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_BUILD)/design.json
	$(ECO_ORFS) synth WORK_HOME=$(abspath $(ECO_BUILD))/synth RESULTS_DIR=$(abspath $(ECO_BUILD))/synth/results \
	  LOG_DIR=$(abspath $(ECO_BUILD))/synth/logs REPORTS_DIR=$(abspath $(ECO_BUILD))/synth/reports \
	  OBJECTS_DIR=$(abspath $(ECO_BUILD))/synth/objects RTL_FILES="$(abspath $(addprefix $(ECO_PROJECT)/,$(RTL_FILES)))"

# The change itself, on a copy of release 1.0's final database, with the base's extraction for its clock
# estimates. The routed repair then runs twice, as in the release flow.
eco: $(ECO_BUILD)/logs/6_eco.done

$(ECO_BUILD)/logs/6_eco.done: $(BUILD)/logs/6_final.done $(ECO_BUILD)/design.json
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_PROJECT))/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract EXTRACT_STEM=6_eco_base
	ECO_BASE_RESULTS=$(abspath $(RESULTS)) $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_PROJECT))/eco/eco_output_stage.tcl \
	  RUN_LOG_NAME_STEM=6_eco_edit CORNERS=slow
	for pass in 1 2; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_PROJECT))/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract_$$pass || exit 1; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_PROJECT))/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_repair_$$pass || exit 1; \
	done
	touch $@

# the flow's final report, netlist and GDS with the seal ring, then density fill
final-eco: $(ECO_FILLED)

$(ECO_BUILD)/logs/6_final.done: $(ECO_BUILD)/logs/6_eco.done $(SEAL)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds SEAL_GDS=$(abspath $(SEAL))
	touch $@

$(ECO_FILLED): $(ECO_BUILD)/logs/6_final.done flow/fill_density.py
	klayout -b -r flow/fill_density.py -rd input=$(ECO_RESULTS)/6_final.gds -rd topcell=teq_chip -rd output=$@ -rd threads=4

signoff-eco: final $(ECO_FILLED) $(ECO_SYNTH)
	status=0; \
	signoff run signoff/teq_chip_eco1.toml -D build=$(ECO_BUILD) -D base=$(BUILD) --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(call own_checks,$(ECO_PROJECT),$(ECO_BUILD),$(SIGNOFF_ECO_OUT),$(ECO_FILLED)); \
	exit $$status

# hand-off views of release 1.1: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, scan chains
# and test pins. The SPEF files are the sign-off's extraction of the same build, so make signoff runs
# first. handoff-base writes release 1.0's.
HANDOFF_OUT ?= $(ECO_BUILD)/handoff
HANDOFF_BASE_OUT ?= $(BUILD)/handoff

handoff: $(ECO_FILLED)
	cd $(ECO_PROJECT) && scripts/handoff.sh --build $(abspath $(ECO_BUILD)) --gds $(abspath $(ECO_FILLED)) \
	  --parasitics $(abspath $(SIGNOFF_ECO_OUT))/parasitics --out $(abspath $(HANDOFF_OUT))

handoff-base: final
	scripts/handoff.sh --build $(BUILD) --gds $(FILLED) --parasitics $(SIGNOFF_OUT)/parasitics --out $(HANDOFF_BASE_OUT)

# every landing: bench, coverage and mutants, the ECO's patched bench, the flow through global placement with
# its gate, early sign-off, floorplan targets
ci:
	rm -rf build/ci build/ci_eco1
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) --no-print-directory eco-project ECO_BUILD=build/ci_eco1
	signoff run signoff/teq_chip_eco1.toml -D build=build/ci_eco1 --only lock,design,bench --out build/signoff_ci_eco1
	$(MAKE) globalplace BUILD=build/ci
	signoff run $(SIGNOFF_CONFIG) --early build/ci/results/3_3_place_gp.odb --out build/signoff_early
	openroad -python -exit -no_splash scripts/check_floorplan.py build/ci/results/3_3_place_gp.odb

clean:
	rm -rf $(BUILD)
