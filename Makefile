# glacier_demod implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN ?= glacier_demod
THREADS ?= 8
CHANNELS ?= 4
BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export DESIGN BUILD_DIR THREADS CHANNELS RTL_FILES
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_SDC := constraints/glacier_demod_flow.sdc
# Both configurations have the same ports and clocks, so they share the constraints
MODE_SDCS := $(foreach mode,func shift capture,constraints/glacier_demod_$(mode).sdc)

# Content stamps
# Each stage records a digest of its inputs beside its database and reruns when the digest
# changes. The stamp is rewritten only when its content differs, so fresh checkouts with new
# file dates rebuild nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "CHANNELS=$(CHANNELS) THREADS=$(THREADS) KIT=$(PDK_ROOT) $(FLOW_HOME)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# In a folder that holds an ECO, only the final stage runs, on the database of flow/functional_eco.tcl
define run_stage
	@echo "== $(1)"
	@if [ "$(1)" != final ] && [ -e $(BUILD_DIR)/tree/applied ]; then \
	  echo "== $(1): $(BUILD_DIR) holds an ECO, whose database comes from flow/functional_eco.tcl"; exit 1; \
	fi
	@mkdir -p $(BUILD_DIR)/$(1)
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD_DIR)/$(1)/$(1).log 2>&1; then \
	  tail -n 40 $(BUILD_DIR)/$(1)/$(1).log; echo "== $(1) failed, log in $(BUILD_DIR)/$(1)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/$(1)/runtime.txt
endef

# Databases stay when make is interrupted
.PRECIOUS: $(BUILD_DIR)/%/$(DESIGN).odb $(BUILD_DIR)/synth/$(DESIGN).v

.PHONY: FORCE synth floorplan pdn scan place_global place cts route_global route eco final gds views signoff \
  check_floorplan check_floorplan_test flow_checks_test flow_ci clean_flow

# Five-channel derivative: NAME_5ch makes NAME for glacier_demod_5ch in its own build folder. Its release runs are
# built at 6 threads, so that it fits the machine beside a four-channel run, and a placement repeats only at its own
# thread count, so the derivative takes 6 unless THREADS is given.
BUILD_DIR_5CH ?= $(BUILD_DIR)/glacier_demod_5ch
THREADS_5CH := $(if $(filter command line environment,$(origin THREADS)),$(THREADS),6)
%_5ch: FORCE
	@$(MAKE) --no-print-directory DESIGN=glacier_demod_5ch CHANNELS=5 BUILD_DIR=$(BUILD_DIR_5CH) THREADS=$(THREADS_5CH) $*

# Synthesis
$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/settings.tcl)

$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth/inputs.sha256
	$(call run_stage,synth,yosys -c flow/synth.tcl)

synth: $(BUILD_DIR)/synth/$(DESIGN).v

# Physical stages, each on the database of the one before
$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/$(DESIGN).v FORCE
	$(call stamp,$< flow/floorplan.tcl signoff/glacier_demod_1_1_interface.def $(FLOW_COMMON) $(FLOW_SDC))

$(BUILD_DIR)/pdn/inputs.sha256: $(BUILD_DIR)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(BUILD_DIR)/place_global/inputs.sha256: $(BUILD_DIR)/scan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/place_global.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/place_global/$(DESIGN).odb FORCE
	$(call stamp,$< flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/$(DESIGN).odb FORCE
	$(call stamp,$< flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) $(MODE_SDCS))

$(BUILD_DIR)/route_global/inputs.sha256: $(BUILD_DIR)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< flow/route_global.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/route_global/$(DESIGN).odb FORCE
	$(call stamp,$< flow/route.tcl $(FLOW_COMMON) $(FLOW_SDC))

# ECO on the routed database for the misses that routing leaves
$(BUILD_DIR)/eco/inputs.sha256: $(BUILD_DIR)/route/$(DESIGN).odb FORCE
	$(call stamp,$< flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC) $(MODE_SDCS))

$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(BUILD_DIR)/%/$(DESIGN).odb: $(BUILD_DIR)/%/inputs.sha256
	$(call run_stage,$*,$(OPENROAD) flow/$*.tcl)

floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb
pdn: $(BUILD_DIR)/pdn/$(DESIGN).odb
scan: $(BUILD_DIR)/scan/$(DESIGN).odb
place_global: $(BUILD_DIR)/place_global/$(DESIGN).odb
place: $(BUILD_DIR)/place/$(DESIGN).odb
cts: $(BUILD_DIR)/cts/$(DESIGN).odb
route_global: $(BUILD_DIR)/route_global/$(DESIGN).odb
route: $(BUILD_DIR)/route/$(DESIGN).odb
eco: $(BUILD_DIR)/eco/$(DESIGN).odb
final: $(BUILD_DIR)/final/$(DESIGN).gds

# GDS: KLayout streams the DEF with the kit's cell and SRAM layouts, read in place. The
# technology file names its LEFs relative to the DEF's folder, so it is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
# The SRAM layouts hold a few empty edge and corner cells of their own
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/final/$(DESIGN).odb
	@echo "== gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD_DIR)/final/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR)/final \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(BUILD_DIR)/final/gds.log 2>&1; \
	if ! GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final/$(DESIGN).def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(BUILD_DIR)/final/klayout.lyt -rd out_file=$(BUILD_DIR)/final/$(DESIGN).new.gds \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/final/gds.log 2>&1; then \
	  tail -n 20 $(BUILD_DIR)/final/gds.log; echo "== gds failed, log in $(BUILD_DIR)/final/gds.log"; exit 1; \
	fi; \
	if grep -qi "warn.*via" $(BUILD_DIR)/final/gds.log; then \
	  grep -i "warn.*via" $(BUILD_DIR)/final/gds.log | head; echo "== gds: vias lost, log in $(BUILD_DIR)/final/gds.log"; exit 1; \
	fi; \
	mv $(BUILD_DIR)/final/$(DESIGN).new.gds $@; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/final/gds_runtime.txt

gds: $(BUILD_DIR)/final/$(DESIGN).gds

# Hand-off views
# One session writes the parasitics of each corner, the abstract, the netlist and the scan files,
# one for each corner the slews of the SDC's port drivers, one for each mode its constraints, and one
# for each mode and corner its timing model. Run with -j to take several at once.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_SLEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/port_slews_$(corner).tcl)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_INPUTS := flow/views.tcl $(FLOW_COMMON) $(foreach mode,$(VIEW_MODES),constraints/glacier_demod_$(mode).sdc)

define view_session
	@echo "== views $(2)"
	@start=$$(date +%s); \
	if ! $(1) $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/views_$(2).log 2>&1; then \
	  tail -n 20 $(VIEW_DIR)/views_$(2).log; echo "== views $(2) failed, log in $(VIEW_DIR)/views_$(2).log"; exit 1; \
	fi; \
	echo "views $(2) $$(( $$(date +%s) - start )) s" >> $(VIEW_DIR)/runtime.txt
endef

$(VIEW_DIR)/layout.done: $(BUILD_DIR)/final/$(DESIGN).gds $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	@rm -f $(VIEW_DIR)/runtime.txt
	$(call view_session,VIEW_PART=layout,layout)
	@touch $@

$(VIEW_DIR)/port_slews_%.tcl: $(VIEW_DIR)/layout.done
	$(call view_session,VIEW_PART=slews VIEW_CORNER=$*,slews_$*)

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/layout.done
	$(call view_session,VIEW_MODE=$*,$*)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_SLEWS)
	$(call view_session,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)),$*)

$(VIEW_DIR)/done: $(VIEW_SDCS) $(VIEW_MODELS)
	@cp $(BUILD_DIR)/final/$(DESIGN).gds $(VIEW_DIR)/
	@touch $@

views: $(VIEW_DIR)/done

# Every view read back by the tool that will use it
.PHONY: check_views check_views_test
check_views: $(VIEW_DIR)/done
	$(OPENROAD) scripts/check_views.tcl

# The check must fail on each bad view, with the lines that its case file expects. Each case
# runs only the part that it breaks, the timing part for func at the slow corner.
# The derivative has no spare cells, so its spare list case removes the line that says so
VIEW_SPARES_CASE := $(if $(filter glacier_demod,$(DESIGN)),views_spares_moved_cell,views_spares_none_removed)
VIEW_CHECK_CASES := views_lef_missing_pin views_liberty_skewed_arc views_netlist_missing_cell \
  views_sdc_missing_port views_scan_swapped_flops $(VIEW_SPARES_CASE)

check_views_test: $(VIEW_DIR)/done
	@failed=0; \
	for name in $(VIEW_CHECK_CASES); do \
	  case=tests/cases/$$name.tcl; dir=$(BUILD_DIR)/check_views_test/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/views; \
	  for file in $(VIEW_DIR)/*; do ln -s $$(realpath $$file) $$dir/views/; done; \
	  if ! tclsh $$case $(VIEW_DIR) $$dir/views > $$dir/case.log 2>&1; then \
	    echo "$$name: the bad input was not made, see $$dir/case.log"; failed=1; continue; \
	  fi; \
	  parts=$$(sed -n 's/^# Parts: //p' $$case); \
	  VIEW_DIR=$$dir/views CHECK_OUT=$$dir CHECK_PARTS="$$parts" CHECK_MODES=func CHECK_CORNERS=slow \
	    $(OPENROAD) scripts/check_views.tcl > $$dir/check.log 2>&1 && status=0 || status=$$?; \
	  seen=1; \
	  while read -r expected; do \
	    if ! grep -q -e "^$$expected" $$dir/check.log; then echo "$$name: no line '$$expected'"; seen=0; fi; \
	  done < <(sed -n 's/^# Expected: //p' $$case); \
	  if [ $$status -ne 0 ] && [ $$seen = 1 ] && grep -q "^CHECK VIEWS FAIL" $$dir/check.log; then \
	    echo "$$name: $$(grep -m1 -e "$$(sed -n 's/^# Expected: //p' $$case | head -n 1)" $$dir/check.log)"; \
	  else \
	    echo "$$name: check_views did not fail as it must, see $$dir/check.log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then echo "check_views failed on every bad view, as it must"; fi; \
	exit $$failed

# Floorplan and scan targets on the placed design
check_floorplan: $(BUILD_DIR)/place/$(DESIGN).odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a macro turned against its row and on a stream pin west of the south row's last
# macro, and name each. At five channels the settings fence ring 4's read register and the drop counter, and
# the check must also fail on one register moved out of each fence. At four channels it must fail on a spare
# island removed from the middle of the band. The cases run at once.
check_floorplan_test: $(BUILD_DIR)/place/$(DESIGN).odb
	@CHECK_OVERRIDE=tests/cases/floorplan_rotated_macro.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/check_floorplan_test.log 2>&1 & rotated=$$!; \
	CHECK_OVERRIDE=tests/cases/floorplan_stream_pin_west.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/check_floorplan_pin_test.log 2>&1 & pin=$$!; \
	if [ "$(CHANNELS)" = 5 ]; then \
	  CHECK_OVERRIDE=tests/cases/floorplan_ring_fence_missing.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/check_floorplan_fence_test.log 2>&1 & fence=$$!; \
	  CHECK_OVERRIDE=tests/cases/floorplan_drop_fence_missing.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/check_floorplan_drop_test.log 2>&1 & drop=$$!; \
	fi; \
	if [ "$(CHANNELS)" = 4 ]; then \
	  CHECK_OVERRIDE=tests/cases/floorplan_spare_island_missing.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/check_floorplan_spare_test.log 2>&1 & spare=$$!; \
	fi; \
	wait $$rotated && status=0 || status=$$?; \
	wait $$pin && pin_status=0 || pin_status=$$?; \
	failed=0; \
	grep "MISS\|CHECK FLOORPLAN" $(BUILD_DIR)/check_floorplan_test.log || true; \
	if [ $$status -ne 0 ] && grep -q "MISS: macro g_ring\[0\].u_ring.u_macro is R180" $(BUILD_DIR)/check_floorplan_test.log \
	  && grep -q "MISS: settings: north row orientation R180" $(BUILD_DIR)/check_floorplan_test.log; then \
	  echo "check_floorplan failed on the rotated macro, as it must"; \
	else \
	  echo "check_floorplan did not report the rotated macro"; failed=1; \
	fi; \
	grep "MISS\|CHECK FLOORPLAN" $(BUILD_DIR)/check_floorplan_pin_test.log || true; \
	if [ $$pin_status -ne 0 ] && grep -q "^MISS: pin cfg_valid on the south edge at x [0-9.]*, target south east of" \
	    $(BUILD_DIR)/check_floorplan_pin_test.log && grep -q "^CHECK FLOORPLAN FAIL: 1 misses" $(BUILD_DIR)/check_floorplan_pin_test.log; then \
	  echo "check_floorplan failed on the stream pin west of the south row, as it must"; \
	else \
	  echo "check_floorplan did not report the stream pin west of the south row"; failed=1; \
	fi; \
	if [ "$(CHANNELS)" = 5 ]; then \
	  wait $$fence && fence_status=0 || fence_status=$$?; \
	  grep "MISS\|CHECK FLOORPLAN" $(BUILD_DIR)/check_floorplan_fence_test.log || true; \
	  if [ $$fence_status -ne 0 ] && grep -q "^MISS: register g_ring\[4\].u_ring.read_data\[[0-9]*\].* of ring_4_read at [0-9.]* [0-9.]* lies outside its box" \
	      $(BUILD_DIR)/check_floorplan_fence_test.log && grep -q "^CHECK FLOORPLAN FAIL: 1 misses" $(BUILD_DIR)/check_floorplan_fence_test.log; then \
	    echo "check_floorplan failed on the read register moved out of ring 4's fence, as it must"; \
	  else \
	    echo "check_floorplan did not report the read register moved out of ring 4's fence"; failed=1; \
	  fi; \
	  wait $$drop && drop_status=0 || drop_status=$$?; \
	  grep "MISS\|CHECK FLOORPLAN" $(BUILD_DIR)/check_floorplan_drop_test.log || true; \
	  if [ $$drop_status -ne 0 ] && grep -q "^MISS: register .* of drop_counter at [0-9.]* [0-9.]* lies outside its box" \
	      $(BUILD_DIR)/check_floorplan_drop_test.log && grep -q "^CHECK FLOORPLAN FAIL: 1 misses" $(BUILD_DIR)/check_floorplan_drop_test.log; then \
	    echo "check_floorplan failed on the drop counter register moved out of its fence, as it must"; \
	  else \
	    echo "check_floorplan did not report the drop counter register moved out of its fence"; failed=1; \
	  fi; \
	fi; \
	if [ "$(CHANNELS)" = 4 ]; then \
	  wait $$spare && spare_status=0 || spare_status=$$?; \
	  grep "MISS\|CHECK FLOORPLAN" $(BUILD_DIR)/check_floorplan_spare_test.log || true; \
	  if [ $$spare_status -ne 0 ] && grep -q "^MISS: 58 spare islands, the specification's 59" $(BUILD_DIR)/check_floorplan_spare_test.log \
	      && grep -q "^MISS: largest distance from the rows to a spare island [0-9.]* um at [0-9.]* [0-9.]* ([0-9.]* um with the grid's bound), over the reach of [0-9.]* um" \
	      $(BUILD_DIR)/check_floorplan_spare_test.log && grep -q "^CHECK FLOORPLAN FAIL: 2 misses" $(BUILD_DIR)/check_floorplan_spare_test.log; then \
	    echo "check_floorplan failed on the spare island removed from the middle of the band, as it must"; \
	  else \
	    echo "check_floorplan did not report the spare island removed from the middle of the band"; failed=1; \
	  fi; \
	fi; \
	exit $$failed

# Every fast-domain clock pin behind its controller, on the synthesized netlist unless CHECK_NETLIST names another
.PHONY: check_clocking controller_checks
check_clocking: $(BUILD_DIR)/synth/$(DESIGN).v
	sta -no_init -exit scripts/check_clocking.tcl

# The clocking check must fail on a register clocked from a tie-low net, a spare's where the netlist has spares,
# and on a spare flop whose scan enable is in use, and name both. CHECK_NETLIST names a layout netlist as above.
.PHONY: check_clocking_test
check_clocking_test: $(BUILD_DIR)/synth/$(DESIGN).v
	@CHECK_OVERRIDE=tests/cases/clocking_spare_tied_register.tcl sta -no_init -exit scripts/check_clocking.tcl \
	  > $(BUILD_DIR)/check_clocking_test.log 2>&1 && status=0 || status=$$?; \
	grep "^Case\|^OFFENDING\|^CLOCKING" $(BUILD_DIR)/check_clocking_test.log; \
	if grep -q "^Case: spare_[0-9]*_[0-9]*/SCE moved onto scan_en" $(BUILD_DIR)/check_clocking_test.log; then offending=2; else offending=1; fi; \
	if [ $$status -ne 0 ] && grep -q "^OFFENDING .*/CLK (.*): clock from constant .*/L_LO (sg13g2_tielo), not through a controller" \
	    $(BUILD_DIR)/check_clocking_test.log \
	  && { [ $$offending = 1 ] || grep -q "^OFFENDING spare_[0-9]*_[0-9]*/CLK (sg13g2_sdfrbpq_1): spare flop with its clock tied" \
	    $(BUILD_DIR)/check_clocking_test.log; } \
	  && grep -q "^CLOCKING FAIL: $$offending offending" $(BUILD_DIR)/check_clocking_test.log; then \
	  echo "check_clocking failed on the tied register clock, as it must"; \
	else \
	  echo "check_clocking did not report the tied register clock"; exit 1; \
	fi

# Controller simulation, and the clocking check on a small design with its failing inputs. Neither reads the
# top level, so both configurations run the same simulation.
controller_checks:
	tests/controller/run.sh

# Skew and insertion delay of both fast domains, every mode at the slow and fast corners
.PHONY: check_clock_tree check_clock_tree_test
check_clock_tree: $(VIEW_DIR)/done
	$(OPENROAD) scripts/check_clock_tree.tcl

# The check must fail on a chain of delay cells ahead of the burst-state macro's clock pin, and name the pin
check_clock_tree_test: $(VIEW_DIR)/done
	@CHECK_OVERRIDE=tests/cases/clock_tree_delay_chain.tcl CHECK_MODES=func CHECK_CORNERS=slow \
	  CHECK_OUT=$(BUILD_DIR)/check_clock_tree_test $(OPENROAD) scripts/check_clock_tree.tcl \
	  > $(BUILD_DIR)/check_clock_tree_test.log 2>&1 && status=0 || status=$$?; \
	grep "MISS\|CHECK CLOCK TREE" $(BUILD_DIR)/check_clock_tree_test.log; \
	if [ $$status -ne 0 ] && grep -q "MISS: clk_core func slow: skew .* latest u_burst_state.u_macro/A_CLK" $(BUILD_DIR)/check_clock_tree_test.log \
	  && grep -q "MISS: clk_core func slow: insertion .* at u_burst_state.u_macro/A_CLK" $(BUILD_DIR)/check_clock_tree_test.log; then \
	  echo "check_clock_tree failed on the delayed macro clock, as it must"; \
	else \
	  echo "check_clock_tree did not report the delayed macro clock"; exit 1; \
	fi

# The FFT stream path (engine and peak detector) proven equal to release 1.2's, whose peak detector had no
# stream enables. The proof must fail on a copy whose low power registers skip the drain.
EQUIV_OLD ?= 7d1ab54
.PHONY: equiv_stream equiv_stream_test
equiv_stream:
	tests/equiv/run.sh $(EQUIV_OLD)

equiv_stream_test:
	@dir=$(BUILD_DIR)/equiv_stream_test; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	sed -i 's/^  assign power_low_load = square_valid\[1\] || (|finish\[4:1\]);$$/  assign power_low_load = square_valid[1];/' \
	  $$dir/rtl/peak_detector.sv; \
	if cmp -s rtl/peak_detector.sv $$dir/rtl/peak_detector.sv; then echo "the drain was not taken out of the enable"; exit 1; fi; \
	EQUIV_OUT=$$dir/equiv tests/equiv/run.sh $(EQUIV_OLD) $$dir/rtl > $$dir/run.log 2>&1 && status=0 || status=$$?; \
	tail -n 5 $$dir/run.log; \
	if [ $$status -ne 0 ] && grep -q "^EQUIVALENCE FAIL" $$dir/run.log \
	  && grep -q "u_peak_detector.power_low" $$dir/run.log; then \
	  echo "the proof failed on the enable without the drain, as it must"; \
	else \
	  echo "the proof did not fail on the enable without the drain"; exit 1; \
	fi

# The four-channel synthesized netlist proven equal to the one that release 1.3's commit synthesizes, for release
# 1.5 (ee8ab86), outside make signoff. The proof must fail on a copy of the netlist with one NAND2 turned into a NOR2.
EQUIV_RELEASE ?= b0ec83d
.PHONY: equiv_release equiv_release_test
equiv_release: $(BUILD_DIR)/synth/$(DESIGN).v
	tests/equiv/netlist.sh $(EQUIV_RELEASE) $<

equiv_release_test: $(BUILD_DIR)/synth/$(DESIGN).v
	@dir=$(BUILD_DIR)/equiv_release_test; rm -rf $$dir; mkdir -p $$dir; \
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $< > $$dir/bad.v; \
	if cmp -s $< $$dir/bad.v; then echo "no NAND2 was turned into a NOR2"; exit 1; fi; \
	EQUIV_OUT=$$dir/equiv tests/equiv/netlist.sh $(EQUIV_RELEASE) $$dir/bad.v > $$dir/run.log 2>&1 && status=0 || status=$$?; \
	tail -n 3 $$dir/run.log; \
	if [ $$status -ne 0 ] && grep -q "^NETLIST EQUIVALENCE FAIL" $$dir/run.log; then \
	  echo "the proof failed on the netlist with a NOR2 for a NAND2, as it must"; \
	else \
	  echo "the proof did not fail on the changed netlist"; exit 1; \
	fi

# Setup margin in func and capture at the slow corner, from sign-off's timing tables
.PHONY: check_setup_margin check_setup_margin_test
check_setup_margin:
	tclsh scripts/check_setup_margin.tcl

# The check must fail on a copy of the tables whose func worst setup slack is edited to 0.05 ns
SETUP_TABLE := slow_1p08V_125C/sta.tsv
check_setup_margin_test:
	@dir=$(BUILD_DIR)/check_setup_margin_test; rm -rf $$dir; \
	for mode in func capture; do \
	  mkdir -p $$dir/timing/$$mode/slow_1p08V_125C; \
	  cp $(BUILD_DIR)/signoff/full/timing/$$mode/$(SETUP_TABLE) $$dir/timing/$$mode/$(SETUP_TABLE) || exit 1; \
	done; \
	sed -i 's/^worst\tmax\t.*$$/worst\tmax\t0.050000/' $$dir/timing/func/$(SETUP_TABLE); \
	if cmp -s $(BUILD_DIR)/signoff/full/timing/func/$(SETUP_TABLE) $$dir/timing/func/$(SETUP_TABLE); then \
	  echo "the worst setup slack was not edited"; exit 1; \
	fi; \
	SETUP_TIMING_DIR=$$dir/timing tclsh scripts/check_setup_margin.tcl > $$dir/check.log 2>&1 && status=0 || status=$$?; \
	cat $$dir/check.log; \
	if [ $$status -ne 0 ] && grep -q "^MISS: func .* setup +0.050 ns.*under 0.10 ns" $$dir/check.log \
	  && grep -q "^CHECK SETUP MARGIN FAIL" $$dir/check.log; then \
	  echo "check_setup_margin failed on the edited slack, as it must"; \
	else \
	  echo "check_setup_margin did not report the edited slack"; exit 1; \
	fi

# Worst func-mode setup endpoints at the slow corner by class, on the global-route database (parasitics
# from a global route of its placement) or on the ECO database with the ECO stage's slow-corner SPEF
.PHONY: setup_classes setup_classes_test
SETUP_CLASSES_ODB := $(if $(filter route_global eco,$(STAGE)),$(BUILD_DIR)/$(STAGE)/$(DESIGN).odb)
SETUP_CLASSES_SPEF := $(if $(filter eco,$(STAGE)),$(BUILD_DIR)/eco/nominal_slow.spef)

setup_classes: $(SETUP_CLASSES_ODB)
	@if [ -z "$(SETUP_CLASSES_ODB)" ]; then echo "setup_classes: STAGE must be route_global or eco"; exit 1; fi; \
	mkdir -p $(BUILD_DIR)/$(STAGE)/reports; \
	CLASSES_ODB=$(SETUP_CLASSES_ODB) CLASSES_SPEF=$(SETUP_CLASSES_SPEF) \
	  CLASSES_OUT=$(BUILD_DIR)/$(STAGE)/reports/setup_classes.rpt \
	  $(OPENROAD) scripts/setup_endpoint_classes.tcl > $(BUILD_DIR)/$(STAGE)/setup_classes.log 2>&1 && status=0 || status=$$?; \
	grep "^SETUP CLASSES" $(BUILD_DIR)/$(STAGE)/setup_classes.log || tail -n 20 $(BUILD_DIR)/$(STAGE)/setup_classes.log; \
	exit $$status

# The script must stop on a database that does not exist and on constraints without a clock
setup_classes_test: $(BUILD_DIR)/eco/$(DESIGN).odb
	@dir=$(BUILD_DIR)/setup_classes_test; rm -rf $$dir; mkdir -p $$dir; \
	CLASSES_ODB=$$dir/missing.odb CLASSES_OUT=$$dir/missing.rpt \
	  $(OPENROAD) scripts/setup_endpoint_classes.tcl > $$dir/missing.log 2>&1 && missing=0 || missing=$$?; \
	CLASSES_ODB=$< CLASSES_SPEF=$(BUILD_DIR)/eco/nominal_slow.spef CLASSES_SDC=tests/cases/setup_classes_no_clock.sdc \
	  CLASSES_OUT=$$dir/no_clock.rpt $(OPENROAD) scripts/setup_endpoint_classes.tcl > $$dir/no_clock.log 2>&1 \
	  && no_clock=0 || no_clock=$$?; \
	grep -h "^SETUP CLASSES" $$dir/missing.log $$dir/no_clock.log; \
	if [ $$missing -ne 0 ] && grep -q "^SETUP CLASSES FAIL: .*missing.odb is not readable" $$dir/missing.log \
	  && [ $$no_clock -ne 0 ] && grep -q "^SETUP CLASSES FAIL: .*setup_classes_no_clock.sdc defines no clock" $$dir/no_clock.log \
	  && [ ! -e $$dir/missing.rpt ] && [ ! -e $$dir/no_clock.rpt ]; then \
	  echo "setup_endpoint_classes failed on both bad inputs, as it must"; \
	else \
	  echo "setup_endpoint_classes did not stop on a bad input"; exit 1; \
	fi
# The clock tree stage must stop on a hold miss in one of sign-off's modes that it may not mend, and its
# mode report must list the missed endpoints. It runs in a folder of its own whose place/ is this build's.
.PHONY: modes_test
modes_test: $(BUILD_DIR)/place/$(DESIGN).odb
	@dir=$(BUILD_DIR)/modes_test; rm -rf $$dir; mkdir -p $$dir; ln -sfn ../place $$dir/place; \
	if BUILD_DIR=$$dir FLOW_OVERRIDE=tests/cases/cts_mode_hold.tcl $(OPENROAD) flow/cts.tcl > $$dir/cts.log 2>&1; then \
	  echo "cts_mode_hold: the stage passed, it must fail"; exit 1; \
	fi; \
	if grep -Eq "^FLOW FAIL: [1-9][0-9]* mode misses left, see " $$dir/cts.log \
	  && grep -Eq "^shift +fast +hold +-[0-9.]+  \S" $$dir/cts/reports/modes.rpt; then \
	  echo "the clock tree stage failed on cts_mode_hold, as it must: $$(grep '^FLOW FAIL' $$dir/cts.log)"; \
	else \
	  echo "cts_mode_hold: failed without the mode misses, see $$dir/cts.log"; exit 1; \
	fi

# The ECO stage must stop on router violations, on the antenna rule and on limits or slack missed after routing,
# each with its own message, and the report that the message names must list a net or pin that the
# case broke. Every case runs in a folder of
# its own whose route/ is this build's routed stage.
ECO_CASES ?= \
  eco_blocked_pins:router-violations-left \
  eco_removed_diodes:nets-break-the-antenna-rule \
  eco_routed_load:misses-left-after-routing

.PHONY: eco_test
eco_test: $(BUILD_DIR)/route/$(DESIGN).odb
	@failed=0; \
	for entry in $(ECO_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; message=$${message//-/ }; \
	  dir=$(BUILD_DIR)/eco_test/$$name; rm -rf $$dir; mkdir -p $$dir; ln -sfn ../../route $$dir/route; \
	  start=$$(date +%s); \
	  if BUILD_DIR=$$dir FLOW_OVERRIDE=tests/cases/$$name.tcl $(OPENROAD) flow/eco.tcl > $$dir/eco.log 2>&1; then \
	    echo "$$name: the ECO passed, it must fail"; failed=1; continue; \
	  fi; \
	  if ! grep -Eq "^FLOW FAIL: [1-9][0-9]* $$message, see " $$dir/eco.log; then \
	    echo "$$name: failed without the expected '$$message', see $$dir/eco.log"; failed=1; continue; \
	  fi; \
	  grep "^Case\|^FLOW FAIL" $$dir/eco.log; \
	  report=$$(sed -n "s/^FLOW FAIL: .*, see //p" $$dir/eco.log); listed=""; \
	  while read -r net; do \
	    if grep -qwF -e "$$net" -e "$${net//\\/}" $$report; then listed="$$listed $$net"; fi; \
	  done < <(sed -n "s/^Case \(net\|pin\): //p" $$dir/eco.log); \
	  if [ -n "$$listed" ]; then \
	    echo "the ECO failed on $$name after $$(( $$(date +%s) - start )) s, as it must, and its report lists$$listed"; \
	  else \
	    echo "$$name: $$report lists no net that the case broke"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The stage checks must stop the flow on each of these inputs, with their own message
FLOW_CHECK_CASES := \
  flow_unconstrained:timing-setup-is-incomplete \
  flow_unmatched:constraint-warnings \
  flow_overlapping_macros:macro-placement-errors \
  flow_open_supply:supply-pins-are-not-connected

flow_checks_test: $(BUILD_DIR)/synth/$(DESIGN).v
	@for entry in $(FLOW_CHECK_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; message=$${message//-/ }; \
	  dir=$(BUILD_DIR)/flow_checks/$$name; mkdir -p $$dir; ln -sfn ../../synth $$dir/synth; rm -f $$dir/result; \
	  ( if BUILD_DIR=$$dir FLOW_OVERRIDE=tests/cases/$$name.tcl $(OPENROAD) flow/floorplan.tcl > $$dir/floorplan.log 2>&1; then \
	      echo "fail $$name: the floorplan passed, it must fail"; \
	    elif grep -q "FLOW FAIL: .*$$message" $$dir/floorplan.log; then \
	      echo "pass $$name: $$(grep 'FLOW FAIL' $$dir/floorplan.log)"; \
	    else \
	      echo "fail $$name: failed without the expected '$$message', see $$dir/floorplan.log"; \
	    fi > $$dir/result ) & \
	done; \
	wait; \
	failed=0; \
	for entry in $(FLOW_CHECK_CASES); do \
	  result=$$(cat $(BUILD_DIR)/flow_checks/$${entry%%:*}/result 2>/dev/null); \
	  echo "$${result#* }"; \
	  [ "$${result%% *}" = pass ] || failed=1; \
	done; \
	exit $$failed

# Four-state reset simulation in Icarus
.PHONY: reset_four_state reset_four_state_test
reset_four_state:
	tests/reset/run.sh

# The simulation must fail, and name cfg_ready, on a copy of the RTL whose cfg_ready flop has lost its reset
reset_four_state_test:
	@dir=$(BUILD_DIR)/reset_four_state_test; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	sed -i "/^      cfg_ready <= 1'b0;$$/d" $$dir/rtl/config_output.sv; \
	if cmp -s rtl/config_output.sv $$dir/rtl/config_output.sv; then echo "the reset of cfg_ready was not removed"; exit 1; fi; \
	RESET_RTL_DIR=$$dir/rtl RESET_OUT=$$dir tests/reset/run.sh > $$dir/run.log 2>&1 && status=0 || status=$$?; \
	grep "MISS\|RESET FOUR-STATE" $$dir/run.log || true; \
	if [ $$status -ne 0 ] && grep -q "^MISS: cfg_ready is x" $$dir/run.log \
	  && grep -q "^RESET FOUR-STATE FAIL" $$dir/run.log; then \
	  echo "the reset simulation failed on the lost cfg_ready reset, as it must"; \
	else \
	  echo "the reset simulation did not report the lost cfg_ready reset"; exit 1; \
	fi

# Scan shift through every chain of the routed netlist. The test must also fail on a listing
# with chain 6 one flop short and on a netlist with links of chains 2 and 3 swapped.
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift
.PHONY: scan_shift scan_shift_test

scan_shift:
	tests/scan/run.sh $(BUILD_DIR)/final/$(DESIGN).v $(BUILD_DIR)/scan/$(DESIGN).chains $(SCAN_SHIFT_DIR)

scan_shift_test:
	tests/scan/bad_inputs.sh $(BUILD_DIR)/final/$(DESIGN).v $(BUILD_DIR)/scan/$(DESIGN).chains $(SCAN_SHIFT_DIR)/bad_inputs

# The flow's part of continuous integration
flow_ci: check_floorplan check_floorplan_test flow_checks_test

# Continuous integration
# Both configurations run at once, each with its function checks beside its flow and the checks on its
# placed design. The model, the case files and the controllers are the same for both, so they run once.
# Every part writes its own log under $(BUILD_DIR)/ci, printed when all have ended.
CI_JOBS ?= 5
CI_PARTS := ci_shared ci_configuration ci_configuration_5ch
.PHONY: ci ci_shared ci_configuration
ci:
	@if [ "$(DESIGN)" != glacier_demod ]; then \
	  echo "make ci runs both configurations itself; make ci_configuration_5ch runs the derivative alone"; exit 1; \
	fi
	@mkdir -p $(BUILD_DIR)/ci
	@rm -f $(addprefix $(BUILD_DIR)/ci/,$(addsuffix .status,$(CI_PARTS)))
	@echo "== $(CI_PARTS) at once, logs in $(BUILD_DIR)/ci"
	@start=$$(date +%s); \
	for part in $(CI_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > $(BUILD_DIR)/ci/$$part.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(BUILD_DIR)/ci/$$part.status ) & \
	done; \
	wait; \
	status=0; \
	for part in $(CI_PARTS); do \
	  echo "== $$part"; \
	  cat $(BUILD_DIR)/ci/$$part.log; \
	done; \
	for part in $(CI_PARTS); do \
	  read -r part_status seconds < $(BUILD_DIR)/ci/$$part.status || part_status=missing; \
	  if [ "$$part_status" = 0 ]; then echo "$$part: pass after $$seconds s"; else echo "$$part: FAIL after $$seconds s"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "CI PASS"; else echo "CI FAIL"; fi; \
	exit $$status

ci_shared:
	@status=0; \
	python3 tests/model/run.py || status=1; \
	python3 model/gen_cases.py --check || status=1; \
	tests/controller/run.sh || status=1; \
	exit $$status

# One configuration: its function checks in the background, beside the reset simulation and the flow through
# detailed placement. On the placed database sign-off's early checks run beside the stage checks, the
# floorplan and scan target check and the clocking check on the synthesized netlist.
ci_configuration:
	@mkdir -p $(BUILD_DIR)/ci
	@status=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(BUILD_DIR)/ci/function > $(BUILD_DIR)/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory reset_four_state reset_four_state_test || status=1; \
	$(MAKE) --no-print-directory place || status=1; \
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place/$(DESIGN).odb --out $(BUILD_DIR)/ci/early \
	  > $(BUILD_DIR)/ci/early.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory -j3 --output-sync=target check_floorplan flow_checks_test check_floorplan_test || status=1; \
	sta -no_init -exit scripts/check_clocking.tcl || status=1; \
	$(MAKE) --no-print-directory check_clocking_test || status=1; \
	wait $$early || status=1; \
	cat $(BUILD_DIR)/ci/early.log; \
	wait $$function || status=1; \
	cat $(BUILD_DIR)/ci/function.log; \
	exit $$status

# The model's full opening sweep (1,440 bursts, release 1.2's opening against the refinement), outside CI.
# make sweep_5ch sweeps the five-channel derivative, 1,800 bursts channel by channel.
SWEEP_PROCESSES ?= 4
.PHONY: sweep
sweep:
	@mkdir -p $(BUILD_DIR)/sweep
	python3 tests/model/sweep.py --processes $(SWEEP_PROCESSES) --channels $(CHANNELS) | tee $(BUILD_DIR)/sweep/summary.txt

# The same 1,440 bursts opened without the refinement, with release 1.0's pairing and with the down-neighbour rule,
# outside CI (the full form of test_half_bin_sweep)
.PHONY: sweep_half_bin
sweep_half_bin:
	@mkdir -p $(BUILD_DIR)/sweep_half_bin
	python3 tests/model/sweep.py --half-bin --processes $(SWEEP_PROCESSES) | tee $(BUILD_DIR)/sweep_half_bin/summary.txt

# The same 1,440 bursts at the nominal input rate, each alone on the last channel while every other channel tracks
# four bursts, with the windows that refinement step 1 loses, outside CI. make sweep_busy_5ch runs the derivative.
.PHONY: sweep_busy
sweep_busy:
	@mkdir -p $(BUILD_DIR)/sweep_busy
	python3 tests/model/sweep.py --busy --processes $(SWEEP_PROCESSES) --channels $(CHANNELS) \
	  | tee $(BUILD_DIR)/sweep_busy/summary.txt

# Long bursts through the tracking loop with the present opening and loop and releases 1.7's and 1.8's (180
# bursts), outside CI
.PHONY: sweep_long
sweep_long:
	@mkdir -p $(BUILD_DIR)/sweep_long
	python3 tests/model/long_sweep.py --processes $(SWEEP_PROCESSES) | tee $(BUILD_DIR)/sweep_long/summary.txt

# Rates of long bursts decoded in full, clean SF 9 (two draws of 64), drifting SF 9 (three draws of 32), across
# SF, RATE_STEP, drift and data (two draws of 180) and at RATE_STEP up to twice the loop's reach (one draw of 72),
# with the present opening and loop and releases 1.7's and 1.8's: a measurement without a verdict, outside CI
.PHONY: population_long
population_long:
	@mkdir -p $(BUILD_DIR)/population_long
	python3 tests/model/long_population.py clean --seeds 40 41 --processes $(SWEEP_PROCESSES) \
	  | tee $(BUILD_DIR)/population_long/clean.txt
	python3 tests/model/long_population.py drift --seeds 40 41 42 --processes $(SWEEP_PROCESSES) \
	  | tee $(BUILD_DIR)/population_long/drift.txt
	python3 tests/model/long_population.py span --seeds 50 51 --processes $(SWEEP_PROCESSES) \
	  | tee $(BUILD_DIR)/population_long/span.txt
	python3 tests/model/long_population.py limit --seeds 70 --processes $(SWEEP_PROCESSES) \
	  | tee $(BUILD_DIR)/population_long/limit.txt

# Functional ECO on the routed database of build/final
# The patch eco/$(ECO_NAME).patch is applied to a copy of the sources, whose RTL is synthesized with
# the frozen settings. flow/eco_cones.py finds the endpoints whose logic changed, flow/functional_eco.tcl
# copies their cones into the database of build/final, and the result gets a final stage, GDS and
# views of its own under ECO_DIR, made by this Makefile with BUILD_DIR set to ECO_DIR. Its sign-off
# configuration is signoff/$(DESIGN)_eco.toml, written for each ECO. Release 1.1 was such an ECO
# (eco/half_bin_rounding.patch, built from commit 289876d); its change is in the tree since release 1.2.
ECO_NAME ?=
ifneq ($(filter eco_tree eco_synth functional_eco eco_views signoff_eco signoff_eco_checks,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error a functional ECO needs ECO_NAME, the name of its patch in eco/)
endif
endif
ECO_DIR := $(BUILD_DIR)/eco_$(ECO_NAME)
ECO_TREE := $(ECO_DIR)/tree
ECO_COPY := Makefile design.json rtl tb model tests flow constraints scripts doc signoff
ECO_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
# The ECO's own stages read the start database and never rebuild it
ECO_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/eco/$(DESIGN).odb

define eco_stage
	@echo "== $(1)"
	@mkdir -p $(ECO_DIR)/$(1)
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_DIR)/$(1)/$(1).log 2>&1; then \
	  tail -n 40 $(ECO_DIR)/$(1)/$(1).log; echo "== $(1) failed, log in $(ECO_DIR)/$(1)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/$(1)/runtime.txt
endef

.PHONY: eco_tree eco_synth functional_eco eco_views signoff_release signoff_eco

$(ECO_DIR)/tree.sha256: FORCE
	$(call stamp,eco/$(ECO_NAME).patch $$(find $(ECO_COPY) -type f | sort))

$(ECO_TREE)/applied: $(ECO_DIR)/tree.sha256
	@rm -rf $(ECO_TREE) $(ECO_TREE).new
	@mkdir -p $(ECO_TREE).new
	@cp -r $(ECO_COPY) $(ECO_TREE).new/
	@patch -s -p1 --no-backup-if-mismatch --forward -d $(ECO_TREE).new < eco/$(ECO_NAME).patch
	@mv $(ECO_TREE).new $(ECO_TREE)
	@touch $@

# Sign-off reads a design description's files from the project's root, so the ECO's description
# names the copy's files with their path from the root
$(ECO_DIR)/design.json: $(ECO_TREE)/applied
	@python3 -c 'import json, sys; tree = sys.argv[1]; d = json.load(open(tree + "/design.json")); \
	  prefix = lambda path: path if path is None else tree + "/" + path; \
	  d["files"] = [prefix(p) for p in d["files"]]; d["inc"] = [prefix(p) for p in d["inc"]]; \
	  d["bench"] = dict(d["bench"], files=[prefix(p) for p in d["bench"]["files"]], inc=[prefix(p) for p in d["bench"]["inc"]], \
	    data=[prefix(p) for p in d["bench"]["data"]]); \
	  d["spec"] = prefix(d["spec"]); d["model"] = prefix(d["model"]); \
	  d["flow"] = dict(d["flow"], config=prefix(d["flow"]["config"]), sdc=[prefix(p) for p in d["flow"]["sdc"]]); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_TREE) $@

eco_tree: $(ECO_DIR)/design.json

$(ECO_DIR)/synth/inputs.sha256: $(ECO_TREE)/applied FORCE
	$(call stamp,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)) flow/synth.tcl flow/settings.tcl)

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/synth/inputs.sha256
	$(call eco_stage,synth,BUILD_DIR=$(ECO_DIR) RTL_FILES="$(sort $(wildcard $(ECO_TREE)/rtl/*.sv))" yosys -c flow/synth.tcl)

eco_synth: $(ECO_DIR)/synth/$(DESIGN).v

$(ECO_DIR)/cones/inputs.sha256: $(BUILD_DIR)/synth/$(DESIGN).v $(ECO_DIR)/synth/$(DESIGN).v $(BUILD_DIR)/final/$(DESIGN).gds FORCE
	$(call stamp,$(BUILD_DIR)/synth/$(DESIGN).v $(ECO_DIR)/synth/$(DESIGN).v $(BUILD_DIR)/final/$(DESIGN).def flow/eco_cones.py)

$(ECO_DIR)/cones/cones.tcl: $(ECO_DIR)/cones/inputs.sha256
	$(call eco_stage,cones,python3 flow/eco_cones.py --old $(BUILD_DIR)/synth/$(DESIGN).v \
	  --new $(ECO_DIR)/synth/$(DESIGN).v $(addprefix --liberty ,$(ECO_LIBS)) --placed-def $(BUILD_DIR)/final/$(DESIGN).def \
	  --out $@.new --report $(ECO_DIR)/cones/cones.rpt)
	@mv $@.new $@

$(ECO_DIR)/eco/inputs.sha256: $(BUILD_DIR)/final/$(DESIGN).odb $(ECO_DIR)/cones/cones.tcl FORCE
	$(call stamp,$(BUILD_DIR)/final/$(DESIGN).odb $(ECO_DIR)/cones/cones.tcl $(BUILD_DIR)/scan/$(DESIGN).chains \
	  flow/functional_eco.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(ECO_DIR)/eco/$(DESIGN).odb: $(ECO_DIR)/eco/inputs.sha256
	$(call eco_stage,eco,BUILD_DIR=$(ECO_DIR) ECO_START=$(BUILD_DIR)/final/$(DESIGN).odb ECO_CONES=$(ECO_DIR)/cones/cones.tcl \
	  ECO_CHAINS=$(BUILD_DIR)/scan/$(DESIGN).chains $(OPENROAD) flow/functional_eco.tcl)

functional_eco: $(ECO_DIR)/eco/$(DESIGN).odb

eco_views: $(ECO_DIR)/eco/$(DESIGN).odb
	@$(ECO_MAKE) views

# Sign-off of the routed block, then the project's own checks on it. Every check runs, and
# the target fails if any of them failed. A run after a change that moves the main figures gives
# SIGNOFF_FLAGS=--record, so that sign-off writes them to runs/signoff.csv instead of comparing them
# with the old ones; a functional ECO gives ECO_SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
signoff_release: $(BUILD_DIR)/views/done
	@mkdir -p $(BUILD_DIR)/signoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full 2>&1 | tee $(BUILD_DIR)/signoff/full.log || status=1; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check_floorplan_test || status=1; \
	CHECK_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v sta -no_init -exit scripts/check_clocking.tcl || status=1; \
	CHECK_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v $(MAKE) --no-print-directory check_clocking_test || status=1; \
	tests/controller/run.sh || status=1; \
	for check in reset_four_state reset_four_state_test check_clock_tree check_clock_tree_test scan_shift scan_shift_test \
	    check_views check_views_test check_setup_margin check_setup_margin_test; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for stage in route_global eco; do $(MAKE) --no-print-directory setup_classes STAGE=$$stage || status=1; done; \
	$(MAKE) --no-print-directory setup_classes_test || status=1; \
	if [ $$status = 0 ]; then echo "make signoff_release: every check passed"; else echo "make signoff_release: some checks failed, see above"; fi; \
	exit $$status

# The ECO's checks run with BUILD_DIR set to ECO_DIR. The floorplan check reads the ECO's routed
# database against the release floorplan, and the controller and reset simulations read the patched
# copy's RTL. Each
# check's own make is told again that the ECO's database is not to be made, since -o does not
# reach a make started from a recipe; without it, the release run at 25f2e8a began to build the
# release flow inside ECO_DIR.
signoff_eco: eco_views $(ECO_DIR)/design.json
	@status=0; \
	$(ECO_MAKE) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)" signoff_eco_checks || status=1; \
	if [ $$status = 0 ]; then echo "make signoff_eco: every check passed"; else echo "make signoff_eco: some checks failed, see above"; fi; \
	exit $$status

.PHONY: signoff_eco_checks
signoff_eco_checks: $(BUILD_DIR)/views/done
	@mkdir -p $(BUILD_DIR)/signoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full 2>&1 | tee $(BUILD_DIR)/signoff/full.log || status=1; \
	PLACED_DB=$(BUILD_DIR)/final/$(DESIGN).odb FLOORPLAN_DB=$(dir $(BUILD_DIR))floorplan/$(DESIGN).odb \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v sta -no_init -exit scripts/check_clocking.tcl || status=1; \
	CONTROLLER_OUT=$(abspath $(BUILD_DIR))/ctrl $(BUILD_DIR)/tree/tests/controller/run.sh || status=1; \
	RESET_RTL_DIR=$(BUILD_DIR)/tree/rtl $(MAKE) --no-print-directory -o $(BUILD_DIR)/eco/$(DESIGN).odb reset_four_state || status=1; \
	for check in check_clock_tree check_clock_tree_test scan_shift scan_shift_test check_views check_views_test \
	    check_setup_margin check_setup_margin_test; do \
	  $(MAKE) --no-print-directory -o $(BUILD_DIR)/eco/$(DESIGN).odb $$check || status=1; \
	done; \
	exit $$status

# equiv_release belongs to release 1.5, whose netlist had release 1.3's function; it runs at ee8ab86
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff_release || status=1; \
	if [ $$status = 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: some checks failed, see above"; fi; \
	exit $$status

clean_flow:
	rm -rf $(addprefix $(BUILD_DIR)/,synth floorplan pdn scan place_global place cts route_global route eco final views) $(ECO_DIR)
