BASE_PERIOD := 980
ECO_PERIOD := 943
ECO_THREADS := 4
ECO_RUN = env KFEC_THREADS=$(ECO_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS)
ECO_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),eco/constraints/$(level)_$(mode).sdc))

.PHONY: eco eco-sdc $(addprefix eco-,$(LEVELS))

eco: $(addprefix eco-,$(LEVELS))
eco-sdc: $(ECO_SDC)

# constraints at the ECO's period (committed)
eco/constraints/%.sdc: flow/constraints/%.sdc eco/scale_period.py
	$(PYTHON) eco/scale_period.py --base $(BASE_PERIOD) --period $(ECO_PERIOD) $< $@

# one round on each level's final database
$(foreach level,$(LEVELS),$(eval eco-$(level): build/eco/$(level)/6_final.odb))

build/eco/%/6_final.odb: build/%/6_final.odb eco/round.tcl eco/constraints/%_func.sdc flow/port_buffers.tcl $(STAGE_SCRIPTS)
	mkdir -p build/eco/$*/logs build/eco/$*/reports
	LEVEL=$* timeout $(PNR_TIMEOUT) $(ECO_RUN) -log build/eco/$*/logs/eco_round.log eco/round.tcl

# The top times the partitions by their ECO'd views where these are built,
# and by their routed views otherwise.
build/eco/kfec/6_final.odb: \
  $(foreach block,$(PARTITIONS),$(foreach corner,ss ff,build/$(block)/views/$(block)_$(corner).lib)) \
  $(wildcard $(foreach block,$(PARTITIONS),build/eco/$(block)/views/$(block)_*.lib))

build/eco/%/6_final.def build/eco/%/6_final.v: build/eco/%/6_final.odb
	test -f $@
