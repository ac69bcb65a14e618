# =============================================================================
# spec.mk
# Directed interface checks of Lira-OCT
# =============================================================================

SPEC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES  ?= 10
BUILD_DIR  ?= $(SPEC_ROOT)/build/lira_oct
SPEC_BUILD := $(BUILD_DIR)/spec_tests

SPEC_TESTS := op_in_depth credit_r2 regs_in_reset disable_wait release_channel \
              busy_window stream_rates interrupted_cmd

# The design and the macro models, without the top-level bench
SPEC_FILES = $(shell cd $(SPEC_ROOT) && python3 -c 'import json; d = json.load(open("design.json")); \
               print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f.startswith("sim/")]))')

# Bench build from a source folder into an object folder
define spec_build
	cd $(1) && verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module lira_oct_spec_tb --Mdir $(2)/obj -o spec \
	  $(SPEC_FILES) tests/probes/icg_model.sv tests/spec/lira_oct_spec_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
endef

.PHONY: spec-tests spec-tests-mutant
# Each run is also cut off by wall time, so a hung simulator fails its test.
# A test passes only with its PASS line and a zero exit status.
spec-tests:
	mkdir -p $(SPEC_BUILD)
	$(call spec_build,$(SPEC_ROOT),$(SPEC_BUILD))
	@status=0; \
	for test in $(SPEC_TESTS); do \
	  code=0; \
	  timeout 120 $(SPEC_BUILD)/obj/spec +test=$$test > $(SPEC_BUILD)/$$test.log 2>&1 || code=$$?; \
	  line=$$(grep -m 1 -E '^SPEC (PASS|FAIL) ' $(SPEC_BUILD)/$$test.log || true); \
	  case "$$code:$$line" in \
	    "0:SPEC PASS "*) echo "$$line" ;; \
	    *:"SPEC FAIL "*) echo "$$line"; status=1 ;; \
	    *) echo "SPEC FAIL $$test: no verdict, exit status $$code, see $(SPEC_BUILD)/$$test.log"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

# Mutant 108 of sign-off's seed 7 draw, applied to a copy of the sources.
# op_in_depth must fail on it with its own verdict; a crash or a pass fails
# the target.
SPEC_MUTANT := $(SPEC_BUILD)/mutant_108

spec-tests-mutant:
	rm -rf $(SPEC_MUTANT) && mkdir -p $(SPEC_MUTANT)/src
	cd $(SPEC_ROOT) && cp -r --parents $(SPEC_FILES) tests/probes/icg_model.sv tests/spec $(SPEC_MUTANT)/src
	patch -d $(SPEC_MUTANT)/src -p1 --forward --quiet < $(SPEC_ROOT)/tests/cases/mutants/op_merge_108.patch
	$(call spec_build,$(SPEC_MUTANT)/src,$(SPEC_MUTANT))
	code=0; timeout 120 $(SPEC_MUTANT)/obj/spec +test=op_in_depth > $(SPEC_MUTANT)/op_in_depth.log 2>&1 || code=$$?; \
	line=$$(grep -m 1 -E '^SPEC (PASS|FAIL) ' $(SPEC_MUTANT)/op_in_depth.log || true); \
	case "$$code:$$line" in \
	  1:"SPEC FAIL op_in_depth"*) echo "caught mutant 108: $$line" ;; \
	  *) echo "mutant 108 not caught: exit status $$code, verdict '$$line', see $(SPEC_MUTANT)/op_in_depth.log"; exit 1 ;; \
	esac

# Issue-stage trace of op_in_depth, printed on every change during an offer
SPEC_TRACE := $(SPEC_BUILD)/depth_trace

.PHONY: depth-trace
depth-trace:
	mkdir -p $(SPEC_TRACE)
	cd $(SPEC_ROOT) && verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module depth_trace --Mdir $(SPEC_TRACE)/obj -o trace \
	  $(SPEC_FILES) tests/probes/icg_model.sv tests/spec/lira_oct_spec_tb.sv tests/probes/depth_trace.sv \
	  > $(SPEC_TRACE)/build.log 2>&1 || { tail -20 $(SPEC_TRACE)/build.log; exit 1; }
	timeout 120 $(SPEC_TRACE)/obj/trace +test=op_in_depth > $(SPEC_TRACE)/trace.log 2>&1 || true
	grep -E '^(TRACE|SPEC)' $(SPEC_TRACE)/trace.log
	grep -q '^SPEC PASS' $(SPEC_TRACE)/trace.log
