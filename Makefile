FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS := 4

export FLOW_HOME
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := $(THREADS)

LEVELS := kfec_slice kfec_fmgr kfec
RTL := $(wildcard rtl/*.sv)
COMMON := flow/common.tcl

# constraints and the database that the timing reports read
SDC_DIR ?= flow/constraints
REPORT_STAGE ?= 3_place
MODES := func shift
CORNERS := ss ff

OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth scan report
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix scan-,$(LEVELS)) $(addprefix report-,$(LEVELS))

all: synth

synth: $(addprefix synth-,$(LEVELS))
scan: $(addprefix scan-,$(LEVELS))
report: $(addprefix report-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval scan-$(level): build/$(level)/2_1_scan.odb))

# synthesis
build/%/1_synth.v: flow/synth.tcl flow/cell_summary.py $(COMMON) $(RTL)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_summary.py build/$*/reports/synth_stat.json --level $* --output build/$*/reports/synth_summary.txt

# scan flops, on the floorplan and ahead of placement
build/%/2_1_scan.odb: build/%/2_floorplan.odb flow/scan_replace.tcl $(COMMON)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* $(OPENROAD_RUN) -log build/$*/logs/2_1_scan.log flow/scan_replace.tcl

# timing, one session per mode and corner
$(addprefix report-,$(LEVELS)): report-%: build/%/$(REPORT_STAGE).odb flow/report_timing.tcl $(COMMON)
	mkdir -p build/$*/logs build/$*/reports
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  LEVEL=$* STAGE=$(REPORT_STAGE) MODE=$$mode CORNER=$$corner SDC_DIR=$(SDC_DIR) \
	    $(OPENROAD_RUN) -log build/$*/logs/report_$(REPORT_STAGE)_$${mode}_$$corner.log flow/report_timing.tcl || exit 1; \
	done; done

report-kfec: $(foreach block,kfec_slice kfec_fmgr,$(foreach corner,$(CORNERS),build/$(block)/abstract/$(block)_$(corner).lib))

-include flow/pnr.mk
-include flow/checks.mk
-include flow/own_checks.mk
-include flow/scan.mk
-include flow/backend.mk
-include flow/signoff.mk
-include eco/eco.mk
-include flow/handoff.mk
