# Sign-off of every level from a clean checkout: `make -k signoff` builds
# each level to GDS and its views, runs `signoff run` on it in every mode
# and corner, and then the project's own checks across the hierarchy (flat
# timing, clock report, IR sum, four-state netlist runs, scan shift on the
# final netlists); then the same for the ECO revision at 943 ps, with its
# frozen checks. Only SIGNOFF PASS from `signoff run` is signed off; a
# level whose run is OPEN has its misses in signoff/pending.

SIGNOFF_RUN_JOBS ?= 4

.PHONY: signoff $(addprefix signoff-,$(LEVELS))

signoff: $(addprefix signoff-,$(LEVELS)) own-signoff scan-shift-final signoff-eco own-signoff-eco

# The ECO revision (eco/eco.mk) is built and signed off after the base, and
# the own checks run on its netlists too.
$(foreach level,$(LEVELS),$(eval signoff-eco-$(level): | signoff-$(level)))
own-signoff-eco: | own-signoff signoff-eco

signoff-kfec_slice: build/kfec_slice/6_final.gds build/kfec_slice/1_synth.v views-kfec_slice
signoff-kfec_fmgr: build/kfec_fmgr/6_final.gds build/kfec_fmgr/1_synth.v views-kfec_fmgr
signoff-kfec: build/kfec/6_final.gds build/kfec/1_synth.v abstract views-kfec_slice views-kfec_fmgr

# The top's levels check reads the partitions' runs, so they go first.
signoff-kfec: | signoff-kfec_slice signoff-kfec_fmgr

$(addprefix signoff-,$(LEVELS)): signoff-%:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_RUN_JOBS) > build/signoff/$*.log 2>&1; \
	  status=$$?; tail -1 build/signoff/$*.log; exit $$status

# The project's own checks read the final netlists of every level.
own-signoff: $(foreach level,$(LEVELS),build/$(level)/6_final.v build/$(level)/6_final.odb)
