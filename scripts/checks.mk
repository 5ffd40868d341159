CHECKS_BUILD ?= build/checks
FINAL_DATABASE ?= build/fpn/6_final.odb

# The sign-off run whose [power] is the peak, and the other power run as its variant. Swap
# POWER_VARIANT with the defaults of signoff/fpn.toml [vars] when the peak changes sides. The
# variant stays outside build/signoff, which every whole run empties.
SIGNOFF_OUT ?= build/signoff
POWER_VARIANT_OUT ?= build/signoff-power-variant
POWER_VARIANT ?= -D power_run=test=workload,case=workload -D power_from=pw_from_ns -D power_to=pw_to_ns

.PHONY: checks check-reset-x check-scan-shift check-bist-cycles
.PHONY: check-reset-x-bad check-scan-shift-bad check-bist-cycles-bad
.PHONY: power-variant check-em-derated check-clock-trunk-width check-peak-power
.PHONY: check-em-derated-bad check-clock-trunk-width-bad check-peak-power-bad
.PHONY: power-report clock-report clock-report-bad
.PHONY: check-antenna-strict check-antenna-strict-bad

# the power variant runs before the checks that read it
checks: check-reset-x check-scan-shift check-bist-cycles check-clock-trunk-width
checks: power-variant check-em-derated check-peak-power
checks: check-antenna-strict

check-reset-x:
	scripts/reset_x/run.sh rtl $(CHECKS_BUILD)/reset_x/rtl

check-scan-shift: NETLIST ?= $(FINAL_DATABASE)
check-scan-shift:
	scripts/scan_shift/run.sh $(NETLIST) $(CHECKS_BUILD)/scan_shift/run

check-bist-cycles: NETLIST ?= $(FINAL_DATABASE)
check-bist-cycles:
	scripts/bist_cycles/run.sh $(NETLIST) $(CHECKS_BUILD)/bist_cycles/run

power-variant:
	$(SIGNOFF) run signoff/fpn.toml --only power,ir $(POWER_VARIANT) -j $(JOBS) --out $(POWER_VARIANT_OUT)

# both power runs are judged even when the first fails
check-em-derated:
	status=0; \
	scripts/em_derated/run.sh $(SIGNOFF_OUT) $(CHECKS_BUILD)/em_derated/peak || status=1; \
	scripts/em_derated/run.sh $(POWER_VARIANT_OUT) $(CHECKS_BUILD)/em_derated/variant || status=1; \
	exit $$status

check-clock-trunk-width: TRUNK_DATABASE ?= $(FINAL_DATABASE)
check-clock-trunk-width:
	TRUNK_DATABASE=$(TRUNK_DATABASE) openroad -exit -no_init -threads 1 scripts/clock_trunk_width/check.tcl

check-peak-power:
	scripts/peak_power/run.sh $(SIGNOFF_OUT) $(POWER_VARIANT_OUT)

check-antenna-strict: GDS ?= $(FPN_BUILD)/6_final.gds
check-antenna-strict:
	scripts/antenna_strict/run.sh $(GDS) $(CHECKS_BUILD)/antenna_strict/run

# clock insertion and port register spread of a stage database, with its extraction if given
clock-report: SKEW_DATABASE ?= $(FINAL_DATABASE)
clock-report: SKEW_SPEF ?= $(FPN_BUILD)/6_final_slow.spef
clock-report:
	mkdir -p $(CHECKS_BUILD)/clock_report
	SKEW_DATABASE=$(SKEW_DATABASE) SKEW_SPEF=$(SKEW_SPEF) SKEW_REPORT=$(CHECKS_BUILD)/clock_report/$(notdir $(basename $(SKEW_DATABASE))).txt \
	  openroad -exit -no_init -threads 1 scripts/clock_report/report.tcl

# drop and current tables of both power runs for chip integration
power-report:
	scripts/power_report/power_report.py $(CHECKS_BUILD)/power_report $(SIGNOFF_OUT) $(POWER_VARIANT_OUT)

# each check once on an input that must fail it, for the reason given
check-reset-x-bad:
	scripts/reset_x/drop_reset.py rtl/tile_scheduler.sv dma_valid $(CHECKS_BUILD)/reset_x/bad
	scripts/reset_x/run.sh $(CHECKS_BUILD)/reset_x/bad/rtl $(CHECKS_BUILD)/reset_x/bad \
	  | tee $(CHECKS_BUILD)/reset_x/bad/result.txt
	grep -q "^FAIL after reset: dma_valid unknown" $(CHECKS_BUILD)/reset_x/bad/result.txt
	grep -q "^CHECK reset_x FAIL" $(CHECKS_BUILD)/reset_x/bad/result.txt

check-scan-shift-bad: NETLIST ?= $(FINAL_DATABASE)
check-scan-shift-bad:
	mkdir -p $(CHECKS_BUILD)/scan_shift/bad
	if [ "$(suffix $(NETLIST))" = .odb ]; then \
	  scripts/scan_shift/write_netlist.sh $(NETLIST) $(CHECKS_BUILD)/scan_shift/bad/whole.v; \
	else \
	  cp $(NETLIST) $(CHECKS_BUILD)/scan_shift/bad/whole.v; \
	fi
	scripts/scan_shift/cut_chain.py $(CHECKS_BUILD)/scan_shift/bad/whole.v 3 $(CHECKS_BUILD)/scan_shift/bad/cut.v
	scripts/scan_shift/run.sh $(CHECKS_BUILD)/scan_shift/bad/cut.v $(CHECKS_BUILD)/scan_shift/bad \
	  | tee $(CHECKS_BUILD)/scan_shift/bad/result.txt
	grep -q "^FAIL chain 3" $(CHECKS_BUILD)/scan_shift/bad/result.txt
	grep -q "^CHECK scan_shift FAIL" $(CHECKS_BUILD)/scan_shift/bad/result.txt

check-bist-cycles-bad: NETLIST ?= $(FINAL_DATABASE)
check-bist-cycles-bad:
	mkdir -p $(CHECKS_BUILD)/bist_cycles
	scripts/bist_cycles/run.sh $(NETLIST) $(CHECKS_BUILD)/bist_cycles/run \
	  +fault_macro=u_ts4.conv +fault_addr=37 +fault_bit=5 +fault_value=1 \
	  | tee $(CHECKS_BUILD)/bist_cycles/fault.txt
	grep -q "^FAIL macro 3 u_ts4.conv: fail flag 1, first failing address 37" $(CHECKS_BUILD)/bist_cycles/fault.txt
	grep -q "^CHECK bist_cycles FAIL" $(CHECKS_BUILD)/bist_cycles/fault.txt
	scripts/bist_cycles/run.sh $(NETLIST) $(CHECKS_BUILD)/bist_cycles/run +cycle_limit=20000 \
	  | tee $(CHECKS_BUILD)/bist_cycles/limit.txt
	grep -q "^CHECK bist_cycles FAIL: done [0-9]* clk cycles after Update-DR, limit 20000" \
	  $(CHECKS_BUILD)/bist_cycles/limit.txt

check-em-derated-bad:
	for fault in topvia garbled missing; do \
	  scripts/em_derated/overload.py $(SIGNOFF_OUT) $(CHECKS_BUILD)/em_derated/bad/$$fault $$fault || exit 1; \
	  scripts/em_derated/run.sh $(CHECKS_BUILD)/em_derated/bad/$$fault $(CHECKS_BUILD)/em_derated/bad/$$fault/work \
	    > $(CHECKS_BUILD)/em_derated/bad/$$fault.txt || true; \
	done
	grep -q "^FAIL TopVia1: .* over$$" $(CHECKS_BUILD)/em_derated/bad/topvia.txt
	grep -q "^CHECK em_derated FAIL" $(CHECKS_BUILD)/em_derated/bad/topvia.txt
	grep -q "^CHECK em_derated FAIL: unreadable input: .*current.csv" $(CHECKS_BUILD)/em_derated/bad/garbled.txt
	grep -q "^CHECK em_derated FAIL: no current file" $(CHECKS_BUILD)/em_derated/bad/missing.txt

check-clock-trunk-width-bad: TRUNK_DATABASE ?= $(FINAL_DATABASE)
check-clock-trunk-width-bad:
	mkdir -p $(CHECKS_BUILD)/clock_trunk_width/bad
	for fault in drop narrow; do \
	  TRUNK_DATABASE=$(TRUNK_DATABASE) TRUNK_COPY=$(CHECKS_BUILD)/clock_trunk_width/bad/$$fault.odb TRUNK_FAULT=$$fault \
	    openroad -exit -no_init -threads 1 scripts/clock_trunk_width/weaken.tcl \
	    > $(CHECKS_BUILD)/clock_trunk_width/bad/$$fault.log 2>&1 || exit 1; \
	  TRUNK_DATABASE=$(CHECKS_BUILD)/clock_trunk_width/bad/$$fault.odb \
	    openroad -exit -no_init -threads 1 scripts/clock_trunk_width/check.tcl \
	    > $(CHECKS_BUILD)/clock_trunk_width/bad/$$fault.txt 2>&1 || true; \
	done
	grep -q "^FAIL clk: trunk .* has no non-default rule" $(CHECKS_BUILD)/clock_trunk_width/bad/drop.txt
	grep -q "^CHECK clock_trunk_width FAIL" $(CHECKS_BUILD)/clock_trunk_width/bad/drop.txt
	grep -q "^FAIL clk: rule clock_trunk_narrow on .* less than twice the minimum" $(CHECKS_BUILD)/clock_trunk_width/bad/narrow.txt
	grep -q "^CHECK clock_trunk_width FAIL" $(CHECKS_BUILD)/clock_trunk_width/bad/narrow.txt

check-peak-power-bad:
	mkdir -p $(CHECKS_BUILD)/peak_power/bad
	scripts/peak_power/raise_power.py $(POWER_VARIANT_OUT) $(CHECKS_BUILD)/peak_power/bad/raised 10
	scripts/peak_power/run.sh $(SIGNOFF_OUT) $(CHECKS_BUILD)/peak_power/bad/raised \
	  | tee $(CHECKS_BUILD)/peak_power/bad/raised.txt
	grep -q "^FAIL signoff/fpn.toml: \[power\] takes .*, but the peak is" $(CHECKS_BUILD)/peak_power/bad/raised.txt
	grep -q "^CHECK peak_power FAIL" $(CHECKS_BUILD)/peak_power/bad/raised.txt
	sed 's/^workload = .*/workload = "test=workload,case=workload"/' signoff/fpn.toml > $(CHECKS_BUILD)/peak_power/bad/fixed.toml
	scripts/peak_power/run.sh $(SIGNOFF_OUT) $(POWER_VARIANT_OUT) $(CHECKS_BUILD)/peak_power/bad/fixed.toml \
	  | tee $(CHECKS_BUILD)/peak_power/bad/fixed.txt
	grep -q "^FAIL .*fixed.toml: \[power\] workload is not set from \[vars\]" $(CHECKS_BUILD)/peak_power/bad/fixed.txt

# the report must fail where it cannot measure
clock-report-bad:
	mkdir -p $(CHECKS_BUILD)/clock_report/bad
	SKEW_DATABASE=$(CHECKS_BUILD)/clock_report/bad/missing.odb SKEW_SPEF= SKEW_REPORT=$(CHECKS_BUILD)/clock_report/bad/missing.txt \
	  openroad -exit -no_init -threads 1 scripts/clock_report/report.tcl > $(CHECKS_BUILD)/clock_report/bad/result.txt 2>&1 || true
	grep -q "^clock report FAIL: missing" $(CHECKS_BUILD)/clock_report/bad/result.txt

# the long wire and the diode joined only on Metal3 must fail, the diode on Metal1 and a ratio of 210 must pass
check-antenna-strict-bad:
	$(PYTHON_EXE) scripts/antenna_strict/bad_gds.py $(CHECKS_BUILD)/antenna_strict/bad
	for case in long_wire high_diode metal1_diode margin; do \
	  scripts/antenna_strict/run.sh $(CHECKS_BUILD)/antenna_strict/bad/$$case.gds $(CHECKS_BUILD)/antenna_strict/bad/$$case $$case \
	    > $(CHECKS_BUILD)/antenna_strict/bad/$$case.txt || true; \
	done
	for case in long_wire high_diode; do \
	  grep -q "^FAIL Ant.b_Metal2 ratio [0-9.]* at " $(CHECKS_BUILD)/antenna_strict/bad/$$case.txt || exit 1; \
	  tail -1 $(CHECKS_BUILD)/antenna_strict/bad/$$case.txt | grep -q "^CHECK antenna_strict FAIL" || exit 1; \
	done
	tail -1 $(CHECKS_BUILD)/antenna_strict/bad/metal1_diode.txt | grep -q "^CHECK antenna_strict PASS: 0 markers"
	grep -q "^NOTE Ant.b_Metal2 ratio 2[01][0-9.]* at .*, within 220$$" $(CHECKS_BUILD)/antenna_strict/bad/margin.txt
	! grep -q "^FAIL" $(CHECKS_BUILD)/antenna_strict/bad/margin.txt
	tail -1 $(CHECKS_BUILD)/antenna_strict/bad/margin.txt | grep -q "^CHECK antenna_strict PASS: 12 markers, none over 220"
