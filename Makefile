FLOW_RUN ?= build/flow
FLOW = $(MAKE) --no-print-directory -f flow/Makefile FLOW_RUN=$(FLOW_RUN)
FLOW_OPENROAD = FLOW_RUN=$(FLOW_RUN) openroad -threads 4 -no_init -exit

.PHONY: test signoff cases bench function synth place check route gds insertion early xsim scansim views
.PHONY: sram-slack eco-rtl eco-rounding eco-overflow eco-lint eco-synth eco eco-tb eco-scansim eco-slack eco-xsim

# LANDING CHECKS
test:
	scripts/run_tests.sh

# FULL SIGN-OFF
# From a clean checkout: synthesis to GDS, the sign-off command in full, and
# the project's own checks on the final database.
signoff:
	scripts/signoff_all.sh

# MODEL AND CASES
cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --revision eco

# FUNCTION
bench:
	signoff run signoff/bre.toml --only lock,design,bench --out build/signoff_bench

function:
	signoff run signoff/bre.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# FLOW
synth:
	$(FLOW) synth

place:
	$(FLOW) place

check:
	$(FLOW) check

route:
	$(FLOW) route

gds:
	$(FLOW) gds

insertion:
	$(FLOW) insertion

views:
	$(FLOW) views

early: place
	signoff run signoff/bre.toml --early $(FLOW_RUN)/placed.odb --out build/signoff_early

# OWN CHECKS
xsim:
	scripts/xsim.sh

scansim: place
	scripts/scansim.sh $(FLOW_RUN)/placed.odb

# ECO REVISION
# rtl/ stays frozen. Each target copies it into build/ and applies its patches
# in order. Patches must apply without fuzz, so a patch that no longer fits
# fails here instead of landing on the wrong lines.
define eco_copy
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	for patch_file in $(2); do patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; done
endef

eco-rtl:
	$(call eco_copy,build/eco,eco/rounding.patch eco/overflow.patch)

eco-rounding:
	$(call eco_copy,build/eco_rounding,eco/rounding.patch)

eco-overflow:
	$(call eco_copy,build/eco_overflow,eco/overflow.patch)

ECO_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
ECO_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

eco-lint: eco-rtl
	verilator --lint-only --timescale 1ns/1ps --top-module bre build/eco/rtl/*.sv tb/models/*.v \
		$(ECO_CELLS)/verilog/sky130_fd_sc_hd__blackbox.v
	yosys -q -p "read_liberty -lib $(ECO_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		$(ECO_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
		$(ECO_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib; \
		read_slang --top bre build/eco/rtl/*.sv; hierarchy -check -top bre"

eco-synth: eco-rtl
	$(MAKE) --no-print-directory -f flow/Makefile synth FLOW_RUN=build/eco/flow VERILOG_FILES="$$(ls build/eco/rtl/*.sv | tr '\n' ' ')"


# SRAM PATHS
# Worst setup and hold slack of the paths at the SRAM macros, at ss_100C_1v60
# in each mode, on STAGE (final, or eco/final for the ECO revision). Estimates:
# the kit's SRAM Liberty is typical only.
STAGE ?= final
sram-slack:
	@mkdir -p $(FLOW_RUN)/logs
	@for mode in func shift; do \
	  log=$(FLOW_RUN)/logs/sram_slack_$(subst /,_,$(STAGE))_$$mode.log; \
	  STAGE=$(STAGE) MODE=$$mode $(FLOW_OPENROAD) scripts/sram_slack.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep "^sram" $$log; \
	done

# ECO STAGES
# The rounding and overflow stages run on the base revision's routed database
# in the same FLOW_RUN and write FLOW_RUN/eco/ (see flow/Makefile).
eco: eco-rounding eco-rtl
	$(FLOW) eco

# The ECO revision's testbench is the base bench with eco/tb.patch applied.
eco-tb:
	@test -f eco/tb.patch || (echo "eco/tb.patch is missing: the ECO revision has no testbench yet"; false)
	rm -rf build/eco/tb
	mkdir -p build/eco
	cp -r tb build/eco/tb
	patch -d build/eco -p1 --fuzz=0 --no-backup-if-mismatch < eco/tb.patch

eco-scansim:
	SCANSIM_RECORD=$(FLOW_RUN)/eco/logs/chains.log scripts/scansim.sh $(FLOW_RUN)/eco/final.odb

# Four-state simulation of the patched RTL, on a copy of its own so that it
# can run beside the sign-off runs that read build/eco/rtl
eco-xsim:
	$(call eco_copy,build/eco_xsim,eco/rounding.patch eco/overflow.patch)
	XSIM_RTL=build/eco_xsim/rtl XSIM_OUT=build/eco_xsim/xsim scripts/xsim.sh

# Setup slack of the delay split at ss_100C_1v60, before and after rounding
eco-slack:
	STAGE=final $(FLOW_OPENROAD) scripts/split_slack.tcl > $(FLOW_RUN)/eco/logs/split_slack_before.log 2>&1
	STAGE=eco/1_rounding $(FLOW_OPENROAD) scripts/split_slack.tcl > $(FLOW_RUN)/eco/logs/split_slack_after.log 2>&1
	grep -h "^split" $(FLOW_RUN)/eco/logs/split_slack_before.log $(FLOW_RUN)/eco/logs/split_slack_after.log
