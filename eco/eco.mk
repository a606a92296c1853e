BASE_PERIOD := 980
ECO_PERIOD := 943
ECO_THREADS := 4
ECO_RUN = env KFEC_THREADS=$(ECO_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS)
ECO_CHECK_RUN = $(OPENROAD) -exit -no_init -no_splash -threads 1
ECO_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),eco/constraints/$(level)_$(mode).sdc))

.PHONY: eco eco-sdc eco-views signoff-eco check-frozen-fault
.PHONY: $(addprefix eco-,$(LEVELS)) $(addprefix eco-views-,$(LEVELS)) $(addprefix signoff-eco-,$(LEVELS)) $(addprefix check-frozen-,$(LEVELS))
.PRECIOUS: build/eco/%/eco_input.spef build/eco/%/6_final.odb build/eco/%/6_final.def build/eco/%/6_final.v build/eco/%/6_final.gds

eco: $(addprefix eco-,$(LEVELS))
eco-sdc: $(ECO_SDC)
eco-views: $(addprefix eco-views-,$(LEVELS))

# constraints at the ECO's period (committed)
eco/constraints/%.sdc: flow/constraints/%.sdc eco/scale_period.py
	$(PYTHON) eco/scale_period.py --base $(BASE_PERIOD) --period $(ECO_PERIOD) $< $@

# one round on each level's final database
$(foreach level,$(LEVELS),$(eval eco-$(level): build/eco/$(level)/6_final.odb))

# the input's parasitics, extracted in a session of their own
build/eco/%/eco_input.spef: build/%/6_final.odb eco/extract.tcl $(COMMON)
	mkdir -p build/eco/$*/logs
	ECO_INPUT=build/$*/6_final.odb ECO_SPEF_OUT=$@ timeout $(PNR_TIMEOUT) $(ECO_RUN) -log build/eco/$*/logs/eco_extract.log eco/extract.tcl

build/eco/%/6_final.odb: build/%/6_final.odb build/eco/%/eco_input.spef eco/round.tcl eco/constraints/%_func.sdc flow/port_buffers.tcl $(STAGE_SCRIPTS)
	mkdir -p build/eco/$*/logs build/eco/$*/reports
	LEVEL=$* timeout $(PNR_TIMEOUT) $(ECO_RUN) -log build/eco/$*/logs/eco_round.log eco/round.tcl

# The top's round times the partitions by their ECO views, as the top's
# sign-off does.
build/eco/kfec/6_final.odb: $(foreach block,$(PARTITIONS),$(foreach corner,ss ff,build/eco/$(block)/views/$(block)_$(corner).lib))

# The round writes the final DEF, the netlist and its record with the
# database. It places fill and connects supplies as the base's final stage
# does, so only the stream is left.
build/eco/%/6_final.def build/eco/%/6_final.v build/eco/%/reports/eco_round.rpt: build/eco/%/6_final.odb
	test -f $@

# GDS, as the base's stream
# The top keeps the partitions' base abstracts, which its database was
# built from, and merges their ECO layouts.
ECO_STREAM_GDS_kfec := $(foreach level,$(PARTITIONS),build/eco/$(level)/6_final.gds)
build/eco/kfec/6_final.gds: $(STREAM_LEFS_kfec) $(ECO_STREAM_GDS_kfec)

build/eco/%/6_final.gds: build/eco/%/6_final.def
	mkdir -p build/eco/$*/logs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/eco/$*/klayout.lyt \
	  --lef-files $(STREAM_LEFS) $(abspath $(STREAM_LEFS_$*)) \
	  --reference-dir build/eco/$*
	GDS_ALLOW_EMPTY='fakeram_256x128' timeout $(PNR_TIMEOUT) $(KLAYOUT) -zz \
	  -rd design_name=$* \
	  -rd in_def=build/eco/$*/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(ECO_STREAM_GDS_$*)" \
	  -rd seal_file= \
	  -rd out_file=build/eco/$*/6_final.partial.gds \
	  -rd tech_file=build/eco/$*/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/eco/$*/logs/6_gds.log 2>&1 \
	  || (tail -20 build/eco/$*/logs/6_gds.log; exit 1)
	mv build/eco/$*/6_final.partial.gds $@

# hand-off views, one session a corner, at the ECO's constraints
define eco_view_rules
build/eco/$(1)/views/$(1)_$(2).lib: build/eco/$(1)/6_final.odb flow/views.tcl eco/constraints/$(1)_func.sdc $(COMMON)
	mkdir -p build/eco/$(1)/logs build/eco/$(1)/views
	LEVEL=$(1) CORNER=$(2) OUT_DIR=build/eco/$(1) SDC=eco/constraints/$(1)_func.sdc BLOCK_DIR=build/eco \
	  timeout $(PNR_TIMEOUT) $(ECO_RUN) -log build/eco/$(1)/logs/views_$(2).log flow/views.tcl
build/eco/$(1)/views/$(1)_$(2).spef: build/eco/$(1)/views/$(1)_$(2).lib
	test -f $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval build/eco/$(level)/views/$(level).lef: build/eco/$(level)/views/$(level)_ss.lib))
$(foreach corner,$(VIEW_CORNERS),$(eval build/eco/kfec/views/kfec_$(corner).lib: $(foreach block,$(PARTITIONS),build/eco/$(block)/views/$(block)_$(corner).lib)))

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
  $(eval build/eco/$(level)/views/$(level)_$(mode).sdc: eco/constraints/$(level)_$(mode).sdc ; mkdir -p $$(@D) && cp $$< $$@)))

$(foreach level,$(LEVELS),$(eval eco-views-$(level): \
  $(foreach corner,$(VIEW_CORNERS),build/eco/$(level)/views/$(level)_$(corner).lib build/eco/$(level)/views/$(level)_$(corner).spef) \
  $(foreach mode,$(MODES),build/eco/$(level)/views/$(level)_$(mode).sdc) \
  build/eco/$(level)/views/$(level).lef build/eco/$(level)/6_final.v build/eco/$(level)/6_final.gds))

# macros, power grid and scan order against the base
$(addprefix check-frozen-,$(LEVELS)): check-frozen-%: build/%/6_final.odb build/eco/%/6_final.odb eco/check_frozen.tcl
	mkdir -p build/eco/$*/logs
	BASE_DB=build/$*/6_final.odb ECO_DB=build/eco/$*/6_final.odb \
	  $(ECO_CHECK_RUN) -log build/eco/$*/logs/check_frozen.log eco/check_frozen.tcl

# The frozen check must pass on a database against itself, and fail on a
# copy with one macro moved and on an input that is missing.
check-frozen-fault: build/kfec_slice/3_place.odb eco/check_frozen.tcl eco/frozen_fault.tcl
	mkdir -p build/check
	SOURCE_DB=build/kfec_slice/3_place.odb FAULTY_DB=build/check/kfec_slice_macro_moved.odb \
	  $(ECO_CHECK_RUN) -log build/check/frozen_fault.log eco/frozen_fault.tcl
	BASE_DB=build/kfec_slice/3_place.odb ECO_DB=build/kfec_slice/3_place.odb \
	  $(ECO_CHECK_RUN) -log build/check/frozen_same.log eco/check_frozen.tcl
	! BASE_DB=build/kfec_slice/3_place.odb ECO_DB=build/check/kfec_slice_macro_moved.odb \
	  $(ECO_CHECK_RUN) -log build/check/frozen_faulty.log eco/check_frozen.tcl
	grep -q "^FROZEN CHECK FAIL" build/check/frozen_faulty.log
	grep -q "macro .* moved from" build/check/frozen_faulty.log
	! BASE_DB=build/check/no_such.odb ECO_DB=build/kfec_slice/3_place.odb \
	  $(ECO_CHECK_RUN) -log build/check/frozen_missing.log eco/check_frozen.tcl
	grep -q "cannot be read" build/check/frozen_missing.log

# sign-off of the ECO revision, after the base's
# Each partition's run goes under build/signoff/eco, where the top's
# [[macro]] report entries find it for the check levels.
signoff-eco: $(addprefix signoff-eco-,$(LEVELS)) $(addprefix check-frozen-,$(LEVELS))

signoff-eco-kfec_slice: build/kfec_slice/1_synth.v build/kfec_slice/6_final.odb eco-views-kfec_slice
signoff-eco-kfec_fmgr: build/kfec_fmgr/1_synth.v build/kfec_fmgr/6_final.odb eco-views-kfec_fmgr
signoff-eco-kfec: build/kfec/1_synth.v build/kfec/6_final.odb abstract eco-views-kfec eco-views-kfec_slice eco-views-kfec_fmgr
# The top's run reads its partitions' ECO runs: run them first (make
# signoff does).

$(addprefix signoff-eco-,$(LEVELS)): signoff-eco-%:
	mkdir -p build/signoff/eco
	$(SIGNOFF) run signoff/$*_eco.toml --out build/signoff/eco/$* -j $(SIGNOFF_RUN_JOBS) > build/signoff/eco/$*.log 2>&1; \
	  status=$$?; tail -1 build/signoff/eco/$*.log; exit $$status
