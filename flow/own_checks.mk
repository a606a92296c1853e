STA ?= sta
OWN_DIR := build/own_checks
FLAT_DIR := $(OWN_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss tt ff
OWN_TIMEOUT ?= 2h

.PHONY: own-signoff four-state four-state-rtl four-state-fault flat-timing clock-report ir-sum

own-signoff: four-state flat-timing flat-timing-fault clock-report ir-sum

# four-state reset simulation, on the RTL, with one reset removed, and on
# every netlist stage that all three levels have
FOUR_STATE_STAGES := $(foreach stage,1_synth 6_final,$(if $(filter $(words $(LEVELS)),$(words $(wildcard $(foreach level,$(LEVELS),build/$(level)/$(stage).v)))),$(stage)))

four-state: four-state-rtl four-state-fault $(addprefix four-state-,$(FOUR_STATE_STAGES))
	@echo "four-state netlist runs: $(if $(FOUR_STATE_STAGES),$(FOUR_STATE_STAGES),none (no stage has all three netlists))"

four-state-rtl:
	$(PYTHON) tests/four_state/run_four_state.py

four-state-fault:
	$(PYTHON) tests/four_state/run_four_state.py --fault

$(addprefix four-state-,1_synth 6_final): four-state-%:
	$(PYTHON) tests/four_state/run_four_state.py --netlist $*

# netlist and estimated parasitics of each level's latest database
# Each of these sessions and of the sta sessions below runs on one thread, so
# make -j4 stays within four.
flat_stage = $(if $(wildcard build/$(1)/6_final.v),6_final,3_place)
FLAT_ESTIMATES := $(foreach level,$(LEVELS),$(FLAT_DIR)/$(level)_$(call flat_stage,$(level)).spef)

$(FLAT_DIR)/%.spef: flow/signoff_own/write_estimate.tcl $(COMMON)
	mkdir -p $(FLAT_DIR)
	LEVEL=$(patsubst %_3_place,%,$(patsubst %_6_final,%,$*)) STAGE=$(if $(filter %_6_final,$*),6_final,3_place) \
	  timeout $(OWN_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(FLAT_DIR)/estimate_$*.log flow/signoff_own/write_estimate.tcl

$(foreach level,$(LEVELS),$(eval $(FLAT_DIR)/$(level)_3_place.spef: build/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(FLAT_DIR)/$(level)_6_final.spef: build/$(level)/6_final.odb))

# flat timing, one session per mode and corner
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(mode)_$(corner).txt))
.PHONY: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-%: $(FLAT_ESTIMATES)
	rm -f $(FLAT_DIR)/flat_$(subst -,_,$*).txt
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  timeout $(OWN_TIMEOUT) $(STA) -no_init -no_splash -exit flow/signoff_own/flat_timing.tcl > $(FLAT_DIR)/session_$*.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/session_$*.log; echo "FLAT TIMING FAIL: session $* stopped"; exit 1; }

flat-timing: $(FLAT_SESSIONS)
	@grep -h "^note:" $(FLAT_REPORTS) | sort -u
	@grep -h "^flat timing\|^setup\|^hold\|^FLAT TIMING" $(FLAT_REPORTS)
	@! grep -q "^FLAT TIMING FAIL" $(FLAT_REPORTS)

# clock figures of the func sessions, then SLVT share, utilization and channels
CLOCK_SESSIONS := $(addprefix flat-func-,$(FLAT_CORNERS))
CLOCK_REPORTS := $(addprefix $(FLAT_DIR)/flat_func_,$(addsuffix .txt,$(FLAT_CORNERS)))

clock-report: $(CLOCK_SESSIONS)
	@grep -h "^flat timing\|^clk \|^CLOCK" $(CLOCK_REPORTS)
	@rm -f $(OWN_DIR)/layout/layout_figures.txt
	@$(OPENROAD_RUN) -log $(OWN_DIR)/layout_figures.log flow/signoff_own/layout_figures.tcl > /dev/null; \
	  status=$$?; cat $(OWN_DIR)/layout/layout_figures.txt || exit 1; \
	  ! grep -q "^CLOCK FAIL" $(CLOCK_REPORTS) && exit $$status

# IR drop of the top and the worst partition added per rail
ir-sum:
	$(PYTHON) flow/signoff_own/ir_sum.py

# the same checks on the ECO revision's final netlists (build/eco), its
# sign-off extractions (build/signoff/eco) and its constraints (eco/constraints)
ECO_OWN_DIR := $(OWN_DIR)/eco
ECO_FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-eco-$(mode)-$(corner)))
ECO_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(ECO_OWN_DIR)/flat/flat_$(mode)_$(corner).txt))
ECO_CLOCK_REPORTS := $(addprefix $(ECO_OWN_DIR)/flat/flat_func_,$(addsuffix .txt,$(FLAT_CORNERS)))
.PHONY: own-signoff-eco flat-timing-eco clock-report-eco ir-sum-eco four-state-eco scan-shift-eco $(ECO_FLAT_SESSIONS)

own-signoff-eco: four-state-eco flat-timing-eco clock-report-eco ir-sum-eco scan-shift-eco

$(ECO_FLAT_SESSIONS): flat-eco-%:
	mkdir -p $(ECO_OWN_DIR)/flat
	rm -f $(ECO_OWN_DIR)/flat/flat_$(subst -,_,$*).txt
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLAT_BUILD=build/eco FLAT_SIGNOFF=build/signoff/eco \
	  FLAT_SDC_DIR=eco/constraints FLAT_OUT=$(ECO_OWN_DIR)/flat \
	  timeout $(OWN_TIMEOUT) $(STA) -no_init -no_splash -exit flow/signoff_own/flat_timing.tcl > $(ECO_OWN_DIR)/flat/session_$*.log 2>&1 \
	  || { tail -5 $(ECO_OWN_DIR)/flat/session_$*.log; echo "FLAT TIMING FAIL: ECO session $* stopped"; exit 1; }

flat-timing-eco: $(ECO_FLAT_SESSIONS)
	@grep -h "^note:" $(ECO_FLAT_REPORTS) | sort -u
	@grep -h "^flat timing\|^setup\|^hold\|^FLAT TIMING" $(ECO_FLAT_REPORTS)
	@! grep -q "^FLAT TIMING FAIL" $(ECO_FLAT_REPORTS)

clock-report-eco: $(addprefix flat-eco-func-,$(FLAT_CORNERS))
	@grep -h "^flat timing\|^clk \|^CLOCK" $(ECO_CLOCK_REPORTS)
	@! grep -q "^CLOCK FAIL" $(ECO_CLOCK_REPORTS)

ir-sum-eco:
	$(PYTHON) flow/signoff_own/ir_sum.py --reports build/signoff/eco

four-state-eco:
	$(PYTHON) tests/four_state/run_four_state.py --netlist 6_final --build build/eco --out $(ECO_OWN_DIR)/four_state

scan-shift-eco: $(addprefix scan-shift-eco-,$(LEVELS))
$(addprefix scan-shift-eco-,$(LEVELS)): scan-shift-eco-%:
	timeout $(SCAN_SHIFT_TIMEOUT) $(PYTHON) tests/scan_shift/scan_shift.py $* --stage 6_final --build build/eco

# The parasitic check of flat timing, seen to fail: the slice's extraction
# without the net that its input93 drives (into ing_data_q[14]).
FLAT_FAULT_DIR := $(OWN_DIR)/flat_fault
.PHONY: flat-timing-fault
flat-timing-fault:
	rm -rf $(FLAT_FAULT_DIR)
	for level in $(LEVELS); do mkdir -p $(FLAT_FAULT_DIR)/signoff/$$level/parasitics; done
	ln -s $(abspath build/signoff/kfec/parasitics/FF.spef) $(FLAT_FAULT_DIR)/signoff/kfec/parasitics/FF.spef
	ln -s $(abspath build/signoff/kfec_fmgr/parasitics/FF.spef) $(FLAT_FAULT_DIR)/signoff/kfec_fmgr/parasitics/FF.spef
	$(PYTHON) flow/signoff_own/drop_net.py build/signoff/kfec_slice/parasitics/FF.spef \
	  $(FLAT_FAULT_DIR)/signoff/kfec_slice/parasitics/FF.spef input93:Y
	MODE=func CORNER=ff FLAT_SIGNOFF=$(FLAT_FAULT_DIR)/signoff FLAT_OUT=$(FLAT_FAULT_DIR) \
	  timeout $(OWN_TIMEOUT) $(STA) -no_init -no_splash -exit flow/signoff_own/flat_timing.tcl > $(FLAT_FAULT_DIR)/session.log 2>&1
	grep "^FLAT TIMING FAIL" $(FLAT_FAULT_DIR)/flat_func_ff.txt
	grep -q "drivers without their whole wire" $(FLAT_FAULT_DIR)/flat_func_ff.txt
