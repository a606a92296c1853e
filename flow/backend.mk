KLAYOUT ?= klayout

# The clock tree, routing and views run with a thread count of their own,
# fixed so that they repeat exactly; two partitions side by side fill the
# machine's 15 cores.
BACKEND_THREADS := 7
BACKEND_RUN = env KFEC_THREADS=$(BACKEND_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(BACKEND_THREADS)
VIEW_CORNERS := ss tt ff
STAGE_SCRIPTS := flow/stage_summary.tcl $(COMMON)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route final views
.PRECIOUS: build/%/4_cts.odb build/kfec/4_1_taps.odb build/%/5_route.odb build/%/5_1_eco.odb build/%/5_2_eco.odb build/kfec/5_3_eco.odb build/%/6_final.odb build/%/6_final.def build/%/6_final.v
.PHONY: $(foreach stage,cts route final,$(addprefix $(stage)-,$(LEVELS))) $(addprefix views-,$(LEVELS))

cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))
final: $(addprefix final-,$(PARTITIONS))
views: $(addprefix views-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval cts-$(level): build/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): build/$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): build/$(level)/6_final.gds))

# clock tree and repair at both corners
build/%/4_cts.odb: build/%/3_place.odb flow/cts.tcl flow/cts_leaves.tcl flow/cts_early.tcl flow/cts_spread.tcl flow/cts_trunk.tcl flow/constraints/%_func.sdc $(STAGE_SCRIPTS)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* BLOCK_VIEWS=routed timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/$*/logs/4_cts.log flow/cts.tcl

# The top's tree, routing and repair read the partitions' routed views.
# With the views of the partitions' clock tree stage, whose insertion at SS
# was 75 ps (frame manager) and 96 ps (slice) over the routed views', the
# trunk's taps were balanced that much too early, and the top's first
# global route met 788 hold misses down to -82.8 ps at FF on the paths from
# the partitions into the spine (1,341 hold cells, which overflowed it).
build/kfec/4_cts.odb: $(foreach block,$(PARTITIONS),$(foreach corner,$(ABSTRACT_CORNERS),build/$(block)/views/$(block)_$(corner).lib))
# The trunk and the tap stage balance each partition by the mean clock
# arrival of its registers, which its views stage writes beside each view.
PARTITION_CLOCKS := $(foreach block,$(PARTITIONS),$(foreach corner,$(ABSTRACT_CORNERS),build/$(block)/views/$(block)_$(corner)_clock.txt))
build/kfec/4_cts.odb: $(PARTITION_CLOCKS) flow/partition_clock.tcl

# the top's clock taps measured again and padded on global routes
build/kfec/4_1_taps.odb: build/kfec/4_cts.odb flow/taps.tcl flow/tap_balance.tcl flow/partition_clock.tcl $(PARTITION_CLOCKS) $(COMMON)
	mkdir -p build/kfec/logs build/kfec/reports
	LEVEL=kfec BLOCK_VIEWS=routed timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/kfec/logs/4_1_taps.log flow/taps.tcl

# global and detailed route
# The top's detailed route stops after five passes (flow/route.tcl).
build/kfec/5_route.odb: build/kfec/4_1_taps.odb
build/kfec/5_route.odb: export KFEC_DROUTE_ITERS = 5
build/%/5_route.odb: build/%/4_cts.odb flow/route.tcl flow/port_buffers.tcl $(STAGE_SCRIPTS)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* BLOCK_VIEWS=routed timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/$*/logs/5_route.log flow/route.tcl

# The top's hold repairs allow for the partitions' clock derate
# (flow/partition_hold.tcl).
build/kfec/5_route.odb build/kfec/5_1_eco.odb build/kfec/5_2_eco.odb build/kfec/5_3_eco.odb: flow/partition_hold.tcl flow/partition_clock.tcl

# timing repair on the extracted routed database, with the changed nets
# routed again
build/%/5_1_eco.odb: build/%/5_route.odb flow/eco.tcl flow/tap_trim.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/reroute_markers.tcl flow/port_buffers.tcl $(STAGE_SCRIPTS)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* BLOCK_VIEWS=routed timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/$*/logs/5_1_eco.log flow/eco.tcl

# the repair stage again, on its own extracted result (flow/eco.tcl)
build/%/5_2_eco.odb: build/%/5_1_eco.odb flow/eco.tcl flow/tap_trim.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/reroute_markers.tcl flow/port_buffers.tcl $(STAGE_SCRIPTS)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* ECO_IN=5_1_eco ECO_OUT=5_2_eco BLOCK_VIEWS=routed timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/$*/logs/5_2_eco.log flow/eco.tcl

# The top runs the repair stage a third time: in the seventh pass its
# second run left one hold endpoint at -9.3 ps at FF (m_axis_tready into
# the frame manager's pin) and one pin at 321 ps of slew after its route.
build/kfec/5_3_eco.odb: build/kfec/5_2_eco.odb flow/eco.tcl flow/tap_trim.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/reroute_markers.tcl flow/port_buffers.tcl $(STAGE_SCRIPTS)
	mkdir -p build/kfec/logs build/kfec/reports
	LEVEL=kfec ECO_IN=5_2_eco ECO_OUT=5_3_eco BLOCK_VIEWS=routed timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/kfec/logs/5_3_eco.log flow/eco.tcl
build/kfec/6_final.odb: build/kfec/5_3_eco.odb
FINAL_INPUT_kfec := 5_3_eco

# filler, final database, DEF and netlist
build/%/6_final.odb: build/%/5_2_eco.odb flow/final.tcl $(STAGE_SCRIPTS)
	mkdir -p build/$*/logs build/$*/reports
	LEVEL=$* FINAL_INPUT=$(or $(FINAL_INPUT_$*),5_2_eco) timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/$*/logs/6_final.log flow/final.tcl
build/%/6_final.def build/%/6_final.v: build/%/6_final.odb
	test -f $@

# GDS
# KLayout finds the LEF files of its technology file relative to the DEF,
# so the file is written next to the DEF. fakeram_256x128 has no layout in
# the kit and stays an empty cell.
# The top's stream adds the partitions' abstracts and merges their GDS.
STREAM_LEFS_kfec := $(foreach level,$(PARTITIONS),build/$(level)/abstract/$(level).lef)
STREAM_GDS_kfec := $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds)
build/kfec/6_final.gds: $(STREAM_LEFS_kfec) $(STREAM_GDS_kfec)

build/%/6_final.gds: build/%/6_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt \
	  --lef-files $(STREAM_LEFS) $(abspath $(STREAM_LEFS_$*)) \
	  --reference-dir build/$*
	GDS_ALLOW_EMPTY='fakeram_256x128' timeout $(PNR_TIMEOUT) $(KLAYOUT) -zz \
	  -rd design_name=$* \
	  -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(STREAM_GDS_$*)" \
	  -rd seal_file= \
	  -rd out_file=build/$*/6_final.partial.gds \
	  -rd tech_file=build/$*/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$*/logs/6_gds.log 2>&1 \
	  || (tail -20 build/$*/logs/6_gds.log; exit 1)
	mv build/$*/6_final.partial.gds $@

# The partitions' views with their clock trees, for the top's tree and
# routing, one session a corner as for the placed ones.
define timing_rules
build/$(1)/timing/$(1)_$(2).lib: build/$(1)/4_cts.odb flow/abstract.tcl flow/constraints/$(1)_func.sdc $(COMMON)
	mkdir -p build/$(1)/logs
	LEVEL=$(1) CORNER=$(2) ABSTRACT_SOURCE=4_cts timeout $(PNR_TIMEOUT) $(OPENROAD_RUN) -log build/$(1)/logs/timing_$(2).log flow/abstract.tcl
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call timing_rules,$(level),$(corner)))))

# hand-off views, one session a corner
define view_rules
build/$(1)/views/$(1)_$(2).lib: build/$(1)/6_final.odb flow/views.tcl flow/constraints/$(1)_func.sdc $(COMMON)
	mkdir -p build/$(1)/logs build/$(1)/views
	LEVEL=$(1) CORNER=$(2) BLOCK_VIEWS=routed timeout $(PNR_TIMEOUT) $(BACKEND_RUN) -log build/$(1)/logs/views_$(2).log flow/views.tcl
build/$(1)/views/$(1)_$(2).spef: build/$(1)/views/$(1)_$(2).lib
	test -f $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval build/$(level)/views/$(level)_$(corner)_clock.txt: build/$(level)/views/$(level)_$(corner).lib ; test -f $$@)))
$(foreach level,$(LEVELS),$(eval build/$(level)/views/$(level).lef: build/$(level)/views/$(level)_ss.lib))
$(foreach corner,$(VIEW_CORNERS),$(eval build/kfec/views/kfec_$(corner).lib: $(foreach block,$(PARTITIONS),build/$(block)/views/$(block)_$(corner).lib)))

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
  $(eval build/$(level)/views/$(level)_$(mode).sdc: flow/constraints/$(level)_$(mode).sdc ; mkdir -p $$(@D) && cp $$< $$@)))

$(foreach level,$(LEVELS),$(eval views-$(level): \
  $(foreach corner,$(VIEW_CORNERS),build/$(level)/views/$(level)_$(corner).lib build/$(level)/views/$(level)_$(corner).spef) \
  $(foreach mode,$(MODES),build/$(level)/views/$(level)_$(mode).sdc) \
  build/$(level)/views/$(level).lef build/$(level)/6_final.v build/$(level)/6_final.gds))

# the top's bump feed points for sign-off's IR check (committed)
.PHONY: bumps
bumps: build/kfec/2_floorplan.odb
	$(OPENROAD_RUN) -log build/kfec/logs/bumps.log flow/bumps.tcl
