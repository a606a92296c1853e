PARTITIONS := kfec_slice kfec_fmgr
PNR_TIMEOUT ?= 3h

# sign-off times the top with a typical view of each partition as well
ABSTRACT_CORNERS := ss tt ff

.PHONY: floorplan place abstract
.PHONY: $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix abstract-,$(PARTITIONS))

floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
abstract: $(addprefix abstract-,$(PARTITIONS))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/3_place.odb))
$(foreach level,$(PARTITIONS),$(eval abstract-$(level): $(foreach corner,$(ABSTRACT_CORNERS),build/$(level)/abstract/$(level)_$(corner).lib)))

# floorplan, power grid and pins
build/%/2_floorplan.odb: build/%/1_synth.v flow/floorplan_%.tcl flow/pdn_%.tcl $(COMMON)
	mkdir -p build/$*/logs build/$*/reports
	timeout $(PNR_TIMEOUT) $(OPENROAD_RUN) -log build/$*/logs/2_floorplan.log flow/floorplan_$*.tcl

# The top places the partitions from their abstracts.
build/kfec/2_floorplan.odb: $(foreach level,$(PARTITIONS),build/$(level)/abstract/$(level).lef build/$(level)/abstract/$(level)_ss.lib)

# placement
build/%/3_place.odb: build/%/2_1_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/picture.py flow/constraints/%_func.sdc $(COMMON)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* timeout $(PNR_TIMEOUT) $(OPENROAD_RUN) -log build/$*/logs/3_place.log flow/place.tcl
	$(PYTHON) flow/picture.py $@ build/$*/reports/place.png

build/kfec/3_place.odb: $(foreach level,$(PARTITIONS),build/$(level)/abstract/$(level)_ss.lib)

# Abstracts for the top. Each corner's view is written in a session of its
# own, because with several corners loaded every view takes the slow
# corner's clock-to-output. The LEF comes with the ss view.
define abstract_rules
build/$(1)/abstract/$(1)_$(2).lib: build/$(1)/3_place.odb flow/abstract.tcl flow/constraints/$(1)_func.sdc $(COMMON)
	mkdir -p build/$(1)/logs
	LEVEL=$(1) CORNER=$(2) timeout $(PNR_TIMEOUT) $(OPENROAD_RUN) -log build/$(1)/logs/abstract_$(2).log flow/abstract.tcl
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call abstract_rules,$(level),$(corner)))))
$(foreach level,$(PARTITIONS),$(eval build/$(level)/abstract/$(level).lef: build/$(level)/abstract/$(level)_ss.lib))
