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

.PHONY: all synth floorplan globalplace place cts route final signoff handoff prove ci clean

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

# The core clock tree is balanced on the extracted wires in three passes, each correcting what the
# passes before it estimated. Routed repair of slew, capacitance, setup and hold then follows on the
# extracted wires: extraction in a session of its own, then the repair and an incremental route in
# place. The second repair pass mends what the first pass's rerouting moves. On run b11 one pass ended at -0.01 ns of
# hold in its own view and a second at +0.10 ns.
$(BUILD)/logs/5_4_eco.done: $(RESULTS)/5_route.odb
	for pass in 1 2 3; do \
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

# The installed sign-off command and the project's own checks of what it does not measure, for release
# 2.0 and then for release 2.1 (the revision below). The checks that read only the final build run beside
# the sign-off command, with their logs and simulations in a checks folder outside the build folder that
# the sign-off command copies; check_final reads the sign-off's extraction and runs after it. Release
# 2.0's sign-off runs in the background while the revision is built, and the two sign-offs then run side
# by side on SIGNOFF_CORES threads each. Every check runs, and the target fails if any of them failed.
# extra arguments of the sign-off command, for example SIGNOFF_ARGS=--release
SIGNOFF_OUT ?= build/signoff
SIGNOFF_REV_OUT ?= build/signoff_rev1
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 6
CHECKS ?= build/checks
REV_CHECKS ?= build/checks_rev1

# one release: $(1) project folder, $(2) configuration, $(3) build folder, $(4) sign-off output, $(5) checks
# folder, $(6) filled GDS, $(7) synthesized netlist, $(8) more definitions for the configuration
define release_signoff
rm -rf $(5) && mkdir -p $(5); \
status=0; \
(cd $(1) && $${PYTHON_EXE:-python3} scripts/check_tm2.py $(abspath $(6))) > $(5)/tm2.log 2>&1 & tm2=$$!; \
(cd $(1) && python3 scripts/scan_sim.py $(abspath $(3)) --work $(abspath $(5))/scan) > $(5)/scan.log 2>&1 & scan=$$!; \
(cd $(1) && python3 scripts/mbist_sim.py $(abspath $(3)) --work $(abspath $(5))/mbist) > $(5)/mbist.log 2>&1 & mbist=$$!; \
(cd $(1) && python3 scripts/reset_xsim.py $(abspath $(3)) --work $(abspath $(5))/reset) > $(5)/reset.log 2>&1 & reset=$$!; \
(cd $(1) && python3 scripts/power_checks.py --netlist $(abspath $(7)) --work $(abspath $(5))/power_synth --jobs 2) \
  > $(5)/power_synth.log 2>&1 & power_synth=$$!; \
(cd $(1) && python3 scripts/power_checks.py --netlist $(abspath $(3))/results/6_final.v --work $(abspath $(5))/power_final --jobs 2) \
  > $(5)/power_final.log 2>&1 & power_final=$$!; \
signoff run $(2) -D build=$(3) $(8) -j $(SIGNOFF_CORES) --out $(4) $(SIGNOFF_ARGS) || status=1; \
(cd $(1) && openroad -python -exit -no_splash scripts/check_final.py $(abspath $(3)) --parasitics $(abspath $(4))/parasitics) || status=1; \
wait $$tm2 || status=1; cat $(5)/tm2.log; \
wait $$scan || status=1; cat $(5)/scan.log; \
wait $$mbist || status=1; cat $(5)/mbist.log; \
wait $$reset || status=1; cat $(5)/reset.log; \
wait $$power_synth || status=1; cat $(5)/power_synth.log; \
wait $$power_final || status=1; cat $(5)/power_final.log; \
exit $$status
endef

signoff: final
	mkdir -p build
	status=0; \
	( $(call release_signoff,.,$(SIGNOFF_CONFIG),$(BUILD),$(SIGNOFF_OUT),$(CHECKS),$(FILLED),$(RESULTS)/1_2_yosys.v) ) \
	  > build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-rev > build/signoff_rev1.log 2>&1 || status=1; \
	wait $$base || status=1; \
	echo "== release 2.0 (teq_chip)"; cat build/signoff_base.log; \
	echo "== release 2.1 (teq_chip_rev1)"; cat build/signoff_rev1.log 2>/dev/null; \
	exit $$status

# release 2.1 alone, on a built release 2.0
signoff-rev: rev-final rev-synth
	$(call release_signoff,$(REV_PROJECT),signoff/teq_chip_rev1.toml,$(REV_BUILD),$(SIGNOFF_REV_OUT),$(REV_CHECKS),$(REV_FILLED),$(REV_SYNTH),-D base=$(BUILD))

# Release 2.1 is a metal-only revision of release 2.0, whose final database make builds first from the
# project's own RTL and scripts. The RTL and bench changes are patches in eco/, applied to a copy of the
# project in the revision's build folder, from which the revision's checks run.
REV_BUILD ?= build/teq_chip_rev1
REV_PROJECT = $(REV_BUILD)/project
REV_RESULTS = $(REV_BUILD)/results
REV_PATCHES = eco/rtl.patch eco/bench.patch
REV_FILLED = $(REV_RESULTS)/6_final_filled.gds
REV_SYNTH = $(REV_BUILD)/synth/results/1_2_yosys.v

REV_ORFS = $(MAKE) --no-print-directory -C $(REV_PROJECT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(REV_PROJECT))/flow/config.mk \
	WORK_HOME=$(abspath $(REV_BUILD)) \
	RESULTS_DIR=$(abspath $(REV_RESULTS)) \
	LOG_DIR=$(abspath $(REV_BUILD))/logs \
	REPORTS_DIR=$(abspath $(REV_BUILD))/reports \
	OBJECTS_DIR=$(abspath $(REV_BUILD))/objects \
	NUM_CORES=$(NUM_CORES)

.PHONY: signoff-rev rev-project rev-synth rev-base rev-route rev-final

# the patched copy, and its design description with paths from the project's root
rev-project: $(REV_BUILD)/design.json

$(REV_BUILD)/design.json: $(REV_PATCHES) eco/design_json.py
	rm -rf $(REV_PROJECT)
	mkdir -p $(REV_PROJECT)
	git ls-files -z | xargs -0 cp --parents -t $(REV_PROJECT)
	for patch in $(REV_PATCHES); do patch -p1 --forward --batch -d $(REV_PROJECT) < $$patch || exit 1; done
	python3 eco/design_json.py $(REV_PROJECT) > $@

# the patched RTL synthesized alone, for the equivalence check
rev-synth: $(REV_SYNTH)

$(REV_SYNTH): $(REV_BUILD)/design.json
	$(REV_ORFS) synth WORK_HOME=$(abspath $(REV_BUILD))/synth RESULTS_DIR=$(abspath $(REV_BUILD))/synth/results \
	  LOG_DIR=$(abspath $(REV_BUILD))/synth/logs REPORTS_DIR=$(abspath $(REV_BUILD))/synth/reports \
	  OBJECTS_DIR=$(abspath $(REV_BUILD))/synth/objects RTL_FILES="$(abspath $(addprefix $(REV_PROJECT)/,$(RTL_FILES)))"

# The masks of release 2.1 fit only the base that release 2.0 taped out, so the rebuilt final netlist and
# DEF must equal those of run r21 before anything is changed.
rev-base: $(REV_BUILD)/logs/base.checked

$(REV_BUILD)/logs/base.checked: $(BUILD)/logs/6_final.done eco/base.sha256
	mkdir -p $(REV_BUILD)/logs
	cd $(RESULTS) && sha256sum --check --strict $(abspath eco/base.sha256) || \
	  { echo "revision: the rebuilt base differs from release 2.0 (run r21), so no revision is built on it"; exit 1; }
	touch $@

# The change on a copy of release 2.0's final database: the spare cells and the version tie are
# connected, then only the changed nets are routed, in a session of their own with every other wire held,
# and spliced back.
rev-route: $(REV_BUILD)/logs/6_revision.done

$(REV_BUILD)/logs/6_revision.done: $(REV_BUILD)/logs/base.checked eco/revision.tcl eco/route_nets.py
	rm -rf $(REV_RESULTS) && mkdir -p $(REV_RESULTS) $(REV_BUILD)/reports $(REV_BUILD)/objects
	cp -r $(RESULTS)/scan $(REV_RESULTS)/scan
	cp $(RESULTS)/6_final.sdc $(REV_RESULTS)/5_route.sdc
	REVISION_INPUT=$(RESULTS)/6_final.odb REVISION_NETS=$(REV_RESULTS)/revision_nets.txt \
	  REVISION_REMOVED=$(REV_RESULTS)/revision_removed.txt \
	  REVISION_OUTPUT=$(REV_RESULTS)/5_3_connected.odb \
	  openroad -exit -no_splash -threads $(NUM_CORES) eco/revision.tcl > $(REV_BUILD)/logs/6_revision_connect.log 2>&1 || \
	  { tail -20 $(REV_BUILD)/logs/6_revision_connect.log; exit 1; }
	grep '^revision:' $(REV_BUILD)/logs/6_revision_connect.log
	lefs=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'); \
	openroad -python -exit -no_splash -threads $(NUM_CORES) eco/route_nets.py --db $(REV_RESULTS)/5_3_connected.odb \
	  --nets $(REV_RESULTS)/revision_nets.txt --output $(REV_RESULTS)/5_route.odb --work $(REV_BUILD)/objects/route_nets \
	  --lef $$lefs --layers flow/layers.tcl --base $(RESULTS)/6_final.odb \
	  --removed $(REV_RESULTS)/revision_removed.txt --routed $(REV_RESULTS)/revision_routed.txt --log $(REV_BUILD)/logs/6_revision_route.log || \
	  { tail -40 $(REV_BUILD)/logs/6_revision_route.log; exit 1; }
	grep '^route_nets:' $(REV_BUILD)/logs/6_revision_route.log
	touch $@

# the flow's final report, netlist and GDS with the seal ring; then the fill of release 2.0's base layers
# with metal fill drawn again, and the comparison with release 2.0's GDS, which may differ on metal and
# via layers alone
MASK_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
rev-final: $(REV_FILLED)

# The flow's steps run from the patched copy, whose bench and documents do not change the layout.
$(REV_BUILD)/logs/6_final.done: $(REV_BUILD)/logs/6_revision.done $(SEAL) | $(REV_BUILD)/design.json
	$(REV_ORFS) do-finish
	$(REV_ORFS) do-gds SEAL_GDS=$(abspath $(SEAL))
	touch $@

$(REV_FILLED): $(REV_BUILD)/logs/6_final.done $(FILLED) flow/fill_density.py eco/fill_revision.py scripts/gds_layers.py
	klayout -b -r flow/fill_density.py -rd input=$(REV_RESULTS)/6_final.gds -rd topcell=teq_chip \
	  -rd output=$(REV_RESULTS)/6_final_drawn.gds -rd threads=4
	klayout -b -r eco/fill_revision.py -rd input=$(REV_RESULTS)/6_final_drawn.gds -rd base=$(FILLED) -rd topcell=teq_chip \
	  -rd output=$(REV_RESULTS)/6_final_refilled.gds
	$(GDS_LAYERS) $(FILLED) $(REV_RESULTS)/6_final_refilled.gds --expect-only $(MASK_LAYERS) --out $(REV_RESULTS)/mask_layers.txt
	mv $(REV_RESULTS)/6_final_refilled.gds $@

# hand-off views of both releases: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, scan chains
# and test pins, with release 2.1's mask layers that differ from release 2.0's. The SPEF files are the
# sign-off's extraction of the same builds, so make signoff runs first.
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_REV_OUT ?= $(REV_BUILD)/handoff
GDS_LAYERS = $${PYTHON_EXE:-python3} scripts/gds_layers.py

handoff: final rev-final
	scripts/handoff.sh --build $(BUILD) --gds $(FILLED) --parasitics $(SIGNOFF_OUT)/parasitics --out $(HANDOFF_OUT)
	scripts/handoff.sh --build $(REV_BUILD) --gds $(REV_FILLED) --parasitics $(SIGNOFF_REV_OUT)/parasitics --out $(HANDOFF_REV_OUT)
	cp $(REV_RESULTS)/mask_layers.txt $(HANDOFF_REV_OUT)/mask_layers.txt
	cat $(HANDOFF_REV_OUT)/mask_layers.txt

# sample unit against release 1.1: the proof, then a broken copy on which it must fail with a trace
FORMAL = build/formal

prove:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)
	formal/generate.sh broken $(FORMAL)/samp_top_broken.sv
	sby -f -d $(FORMAL)/release formal/samp_equivalence.sby release
	sby -f -d $(FORMAL)/broken formal/samp_equivalence.sby broken
	grep -q '^FAIL' $(FORMAL)/broken/status
	test -s $(FORMAL)/broken/engine_0/trace.vcd

# every landing: bench, coverage and mutants, the power-change checks on the RTL, the sample unit's
# proof, and the revision's patched copy with its bench, beside the flow through global placement with its gate, then early sign-off and floorplan targets
ci:
	rm -rf build/ci build/ci_rev1 build/ci_bench.log build/ci_rev1.log
	status=0; \
	( signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci && \
	  python3 scripts/power_checks.py --rtl --work build/power/rtl && \
	  $(MAKE) --no-print-directory prove ) > build/ci_bench.log 2>&1 & bench=$$!; \
	( $(MAKE) --no-print-directory rev-project REV_BUILD=build/ci_rev1 && \
	  signoff run signoff/teq_chip_rev1.toml -D build=build/ci_rev1 --only lock,design,bench --out build/signoff_ci_rev1 ) \
	  > build/ci_rev1.log 2>&1 & revision=$$!; \
	$(MAKE) globalplace BUILD=build/ci && \
	signoff run $(SIGNOFF_CONFIG) --early build/ci/results/3_3_place_gp.odb --out build/signoff_early && \
	openroad -python -exit -no_splash scripts/check_floorplan.py build/ci/results/3_3_place_gp.odb || status=1; \
	wait $$bench || status=1; cat build/ci_bench.log; \
	wait $$revision || status=1; cat build/ci_rev1.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
