# Sign-off of every level from a clean checkout: `make -k signoff` builds
# each level to GDS and its views, runs `signoff run` on it in every mode
# and corner, and then the project's own checks across the hierarchy (flat
# timing, clock report, IR sum, four-state netlist runs, scan shift on the
# final netlists); then the same for the ECO revision at 943 ps, with its
# frozen checks. Only SIGNOFF PASS from `signoff run` is signed off; a
# level whose run is OPEN has its misses in signoff/pending.

SIGNOFF_RUN_JOBS ?= 4

SIGNOFF_INPUTS_kfec_slice := build/kfec_slice/6_final.gds build/kfec_slice/1_synth.v views-kfec_slice
SIGNOFF_INPUTS_kfec_fmgr := build/kfec_fmgr/6_final.gds build/kfec_fmgr/1_synth.v views-kfec_fmgr
SIGNOFF_INPUTS_kfec := build/kfec/6_final.gds build/kfec/1_synth.v abstract views-kfec_slice views-kfec_fmgr

.PHONY: signoff $(addprefix signoff-,$(LEVELS)) signoff-step1 signoff-step2 signoff-step3 signoff-step4

# `make signoff` runs four steps, each a make of its own, so that every
# step sees what the one before built: the own checks choose their netlists
# when make reads its files, and a top's run reads its partitions' reports.
# A failed run does not keep the next step from running; `make signoff`
# fails at the end if any step failed. Within a step, make -j runs its
# targets side by side.
#   1. the partitions' base runs, beside the top's build and the
#      partitions' ECO rounds
#   2. the top's base run, beside the top's ECO round, the partitions' ECO
#      runs, their frozen checks and the scan shift of the final netlists
#   3. the own checks of the base, beside the top's ECO run
#   4. the own checks of the ECO revision
signoff:
	@status=0; \
	for step in 1 2 3 4; do \
	  $(MAKE) -k signoff-step$$step || { status=1; echo "make signoff: step $$step failed"; }; \
	done; \
	exit $$status

signoff-step1: signoff-kfec_slice signoff-kfec_fmgr $(SIGNOFF_INPUTS_kfec) eco-views-kfec_slice eco-views-kfec_fmgr
signoff-step2: signoff-kfec signoff-eco-kfec_slice signoff-eco-kfec_fmgr eco-views-kfec \
  check-frozen-kfec_slice check-frozen-kfec_fmgr scan-shift-final
signoff-step3: own-signoff signoff-eco-kfec check-frozen-kfec
signoff-step4: own-signoff-eco

signoff-kfec_slice: $(SIGNOFF_INPUTS_kfec_slice)
signoff-kfec_fmgr: $(SIGNOFF_INPUTS_kfec_fmgr)
# The top's levels check reads the partitions' runs: run them first
# (make signoff does).
signoff-kfec: $(SIGNOFF_INPUTS_kfec)

$(addprefix signoff-,$(LEVELS)): signoff-%:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_RUN_JOBS) > build/signoff/$*.log 2>&1; \
	  status=$$?; tail -1 build/signoff/$*.log; exit $$status

# The project's own checks read the final netlists of every level.
own-signoff: $(foreach level,$(LEVELS),build/$(level)/6_final.v build/$(level)/6_final.odb)
