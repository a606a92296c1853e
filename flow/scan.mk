SCAN_SHIFT_TIMEOUT ?= 30m

.PHONY: scan-shift scan-shift-fault $(addprefix scan-shift-,$(LEVELS))
.PHONY: scan-shift-final scan-shift-final-fault $(addprefix scan-shift-final-,$(LEVELS))

scan-shift: $(addprefix scan-shift-,$(LEVELS)) scan-shift-fault

# placement stitches the chains
$(addprefix build/,$(addsuffix /3_place.odb,$(LEVELS))): flow/scan_stitch.tcl

# placed netlists
build/%/3_place.v: build/%/3_place.odb tests/scan_shift/write_netlist.tcl
	LEVEL=$* $(OPENROAD_RUN) -log build/$*/logs/3_place_netlist.log tests/scan_shift/write_netlist.tcl

# shift through every chain, at the top across the partitions' netlists
scan-shift-kfec_slice: build/kfec_slice/3_place.v
scan-shift-kfec_fmgr: build/kfec_fmgr/3_place.v
scan-shift-kfec: build/kfec/3_place.v build/kfec_slice/3_place.v build/kfec_fmgr/3_place.v
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv
	timeout $(SCAN_SHIFT_TIMEOUT) $(PYTHON) tests/scan_shift/scan_shift.py $*

# one flop cut out of a slice chain must fail that chain alone
scan-shift-fault: build/kfec_slice/3_place.v tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv
	rm -f build/scan/shift/kfec_slice_fault/simulation.log
	! timeout $(SCAN_SHIFT_TIMEOUT) $(PYTHON) tests/scan_shift/scan_shift.py kfec_slice --skip-flop
	grep -q "SCAN SHIFT FAIL: 1 of 8 chains" build/scan/shift/kfec_slice_fault/simulation.log

# the same on the final netlists after routing
scan-shift-final: $(addprefix scan-shift-final-,$(LEVELS)) scan-shift-final-fault

scan-shift-final-kfec_slice: build/kfec_slice/6_final.v
scan-shift-final-kfec_fmgr: build/kfec_fmgr/6_final.v
scan-shift-final-kfec: build/kfec/6_final.v build/kfec_slice/6_final.v build/kfec_fmgr/6_final.v
$(addprefix scan-shift-final-,$(LEVELS)): scan-shift-final-%: tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv
	timeout $(SCAN_SHIFT_TIMEOUT) $(PYTHON) tests/scan_shift/scan_shift.py $* --stage 6_final

scan-shift-final-fault: build/kfec_slice/6_final.v tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv
	rm -f build/scan/shift/kfec_slice_6_final_fault/simulation.log
	! timeout $(SCAN_SHIFT_TIMEOUT) $(PYTHON) tests/scan_shift/scan_shift.py kfec_slice --stage 6_final --skip-flop
	grep -q "SCAN SHIFT FAIL: 1 of 8 chains" build/scan/shift/kfec_slice_6_final_fault/simulation.log
