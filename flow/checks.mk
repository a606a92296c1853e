SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: model-test function early checks check-faults ci
.PHONY: $(addprefix check-stage-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# reference model and macro model
model-test:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) tests/test_fakeram_model.py

# lock, design, testbench, mutants and coverage of the top
function:
	$(SIGNOFF) run signoff/kfec.toml --only lock,design,bench,mutants,coverage --out build/signoff/kfec.function -j $(SIGNOFF_JOBS)

# constraints, unconstrained endpoints, macros and supplies of a placed level
$(addprefix check-stage-,$(LEVELS)): check-stage-%: build/%/3_place.odb flow/check_stage.tcl
	LEVEL=$* STAGE=3_place $(OPENROAD_RUN) -log build/$*/logs/check_stage.log flow/check_stage.tcl

# floorplan and scan targets of a placed level
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: build/%/3_place.odb flow/check_floorplan.tcl
	LEVEL=$* $(OPENROAD_RUN) -log build/$*/logs/check_floorplan.log flow/check_floorplan.tcl

# each check must fail on a damaged copy of the slice
check-faults: build/kfec_slice/3_place.odb
	mkdir -p build/check
	LEVEL=kfec_slice STAGE=3_place $(OPENROAD_RUN) -log build/check/stage_fault.log flow/check_stage_fault.tcl
	! LEVEL=kfec_slice STAGE=3_place DATABASE=build/check/kfec_slice_faulty.odb SDC=build/check/kfec_slice_faulty.sdc \
	  $(OPENROAD_RUN) -log build/check/stage_faulty.log flow/check_stage.tcl
	grep -q "constraints match nothing" build/check/stage_faulty.log
	grep -q "unconstrained endpoints" build/check/stage_faulty.log
	grep -q "is not fixed" build/check/stage_faulty.log
	grep -q "supply pins unconnected" build/check/stage_faulty.log
	LEVEL=kfec_slice $(OPENROAD_RUN) -log build/check/floorplan_fault.log flow/check_floorplan_fault.tcl
	! LEVEL=kfec_slice PLACED_DB=build/check/kfec_slice_faulty.odb \
	  $(OPENROAD_RUN) -log build/check/floorplan_faulty.log flow/check_floorplan.tcl
	grep -q "pins off their edge" build/check/floorplan_faulty.log
	grep -q "the plan wants" build/check/floorplan_faulty.log
	grep -q "inside the 1.0 um keep-out" build/check/floorplan_faulty.log

# sign-off's constraint and tap checks on each placed level
# The top's run reads every corner's view of the partitions.
early-kfec: abstract

$(addprefix early-,$(LEVELS)): early-%: build/%/3_place.odb
	$(SIGNOFF) run signoff/$*.toml --early build/$*/3_place.odb --out build/signoff/$*.early -j $(THREADS) $(if $(filter kfec,$*),-D views=abstract)

checks: $(addprefix check-stage-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS)) check-faults check-frozen-fault

early: $(addprefix early-,$(LEVELS))

ci: model-test function checks early four-state-rtl four-state-fault
