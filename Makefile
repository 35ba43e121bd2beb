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

.PHONY: all synth floorplan globalplace place cts route final signoff handoff prove extra-bench ci clean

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
	$(MAKE) --no-print-directory $(BUILD)/logs/5_6_gate_feed.done

# The core clock tree is balanced on the extracted wires in three passes, each correcting what the
# passes before it estimated. Routed repair of slew, capacitance, setup and hold then follows on the
# extracted wires: extraction in a session of its own, then the repair and an incremental route in
# place. The second repair pass mends what the first pass's rerouting moves. On run b11 one pass ended at -0.01 ns of
# hold in its own view and a second at +0.10 ns. These stages and the next edit the flow's copy of the
# routed database in place, so they follow the router's own result.
$(BUILD)/logs/5_4_eco.done: $(RESULTS)/5_3_fillcell.odb
	for pass in 1 2 3; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_clock_extract_$$pass EXTRACT_STEM=5_4_clock || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_balance.tcl RUN_LOG_NAME_STEM=5_4_clock_$$pass CORNERS=slow || exit 1; \
	done
	for pass in 1 2; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$pass || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_$$pass || exit 1; \
	done
	touch $@

# Clock pins left with a slow edge after the repair get a buffer beside them, judged at the typical
# corner of the clock-pin slew limit (flow/clock_slew.tcl).
$(BUILD)/logs/5_5_clock_slew.done: $(BUILD)/logs/5_4_eco.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_clock_slew_extract EXTRACT_STEM=5_5_clock_slew CORNERS=typ
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=5_5_clock_slew CORNERS=typ
	touch $@

# A clock gate whose registers end after the skew window as a whole gets its feed moved to an earlier
# net of the ungated tree (flow/gate_feed.tcl), judged at the slow corner on the extracted wires. The new
# feed wire slows data paths beside it (0.07 ns on a BCJR path in trial e2 of run r25), so one more
# routed repair pass of setup and hold follows on the extracted wires.
$(BUILD)/logs/5_6_gate_feed.done: $(BUILD)/logs/5_5_clock_slew.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_gate_feed_extract EXTRACT_STEM=5_6_gate_feed CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/gate_feed.tcl RUN_LOG_NAME_STEM=5_6_gate_feed CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco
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
$(BUILD)/logs/6_final.done: $(BUILD)/logs/5_6_gate_feed.done $(SEAL)
	$(ORFS) finish SEAL_GDS=$(abspath $(SEAL))
	touch $@

# The flow's own fill leaves Activ, GatPoly and Metal1 to Metal5 under the kit's density minimums, so
# density fill goes into a copy of the final GDS, which sign-off and the hand-off read.
$(FILLED): $(BUILD)/logs/6_final.done flow/fill_density.py
	klayout -b -r flow/fill_density.py -rd input=$(RESULTS)/6_final.gds -rd topcell=teq_chip -rd output=$@ -rd threads=4

# The installed sign-off command and the project's own checks of what it does not measure. The checks
# that read only the final build run beside the sign-off command, with their logs and simulations in a
# checks folder outside the build folder that the sign-off command copies; check_final reads the
# sign-off's extraction and runs after it. Every check runs, and the target fails if any of them failed.
# extra arguments of the sign-off command, for example SIGNOFF_ARGS=--release
SIGNOFF_OUT ?= build/signoff
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= $(NUM_CORES)
CHECKS ?= build/checks

# one release: $(1) project folder, $(2) configuration, $(3) build folder, $(4) sign-off output, $(5) checks
# folder, $(6) filled GDS, $(7) synthesized netlist, $(8) more definitions for the configuration
define release_signoff
rm -rf $(5) && mkdir -p $(5); \
status=0; \
(cd $(1) && $${PYTHON_EXE:-python3} scripts/check_tm2.py $(abspath $(6))) > $(5)/tm2.log 2>&1 & tm2=$$!; \
(cd $(1) && python3 scripts/scan_sim.py $(abspath $(3)) --work $(abspath $(5))/scan) > $(5)/scan.log 2>&1 & scan=$$!; \
(cd $(1) && python3 scripts/mbist_sim.py $(abspath $(3)) --work $(abspath $(5))/mbist) > $(5)/mbist.log 2>&1 & mbist=$$!; \
(cd $(1) && python3 scripts/reset_xsim.py $(abspath $(3)) --work $(abspath $(5))/reset) > $(5)/reset.log 2>&1 & reset=$$!; \
(cd $(1) && python3 tb/run_extra.py --work $(abspath $(5))/extra_bench --jobs 2) > $(5)/extra_bench.log 2>&1 & extra=$$!; \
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
wait $$extra || status=1; cat $(5)/extra_bench.log; \
wait $$power_synth || status=1; cat $(5)/power_synth.log; \
wait $$power_final || status=1; cat $(5)/power_final.log; \
exit $$status
endef

signoff: final
	mkdir -p build
	$(call release_signoff,.,$(SIGNOFF_CONFIG),$(BUILD),$(SIGNOFF_OUT),$(CHECKS),$(FILLED),$(RESULTS)/1_2_yosys.v)

# hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, scan chains and test pins.
# The SPEF files are the sign-off's extraction of the same build, so make signoff runs first.
HANDOFF_OUT ?= $(BUILD)/handoff

handoff: final
	scripts/handoff.sh --build $(BUILD) --gds $(FILLED) --parasitics $(SIGNOFF_OUT)/parasitics --out $(HANDOFF_OUT)

# sample unit against release 1.1: the proof, then a broken copy on which it must fail with a trace
FORMAL = build/formal

prove:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)
	formal/generate.sh broken $(FORMAL)/samp_top_broken.sv
	sby -f -d $(FORMAL)/release formal/samp_equivalence.sby release
	sby -f -d $(FORMAL)/broken formal/samp_equivalence.sby broken
	grep -q '^FAIL' $(FORMAL)/broken/status
	test -s $(FORMAL)/broken/engine_0/trace.vcd

# The extra bench (tb/extra_bench.toml) holds the runs that the locked bench cannot carry. The sign-off
# command runs it for coverage and mutants only, so it also runs here on the RTL.
extra-bench:
	python3 tb/run_extra.py --work build/extra_bench --jobs 4

# every landing: bench, coverage and mutants, the extra bench, the power-change checks on the RTL and the
# sample unit's proof, beside the flow through global placement with its gate, then early sign-off and
# floorplan targets
ci:
	rm -rf build/ci build/ci_bench.log
	status=0; \
	( signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci && \
	  $(MAKE) --no-print-directory extra-bench && \
	  python3 scripts/power_checks.py --rtl --work build/power/rtl && \
	  $(MAKE) --no-print-directory prove ) > build/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) globalplace BUILD=build/ci && \
	signoff run $(SIGNOFF_CONFIG) --early build/ci/results/3_3_place_gp.odb --out build/signoff_early && \
	openroad -python -exit -no_splash scripts/check_floorplan.py build/ci/results/3_3_place_gp.odb || status=1; \
	wait $$bench || status=1; cat build/ci_bench.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
