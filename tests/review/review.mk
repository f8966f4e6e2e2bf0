# Bench runs of another tree's RTL on cases made by model/review_cases.py. Run as
#   make -f Makefile -f tests/review/review.mk review-bench REVIEW_ROOT=<tree> REVIEW_ARGS='+test=corner ...'
REVIEW_ROOT ?= .
REVIEW_NAME ?= run
REVIEW_ARGS ?= +test=corner
REVIEW_OUT := $(abspath $(BUILD))/review/$(REVIEW_NAME)

.PHONY: review-bench
review-bench: | $(BUILD)
	mkdir -p $(REVIEW_OUT)
	cd $(REVIEW_ROOT) && python3 -c 'import json, os; d = json.load(open("design.json")); print("\n".join([os.path.abspath(f) for f in d["files"]] + ["+incdir+" + os.path.abspath(i) for i in d["bench"]["inc"]] + [os.path.abspath(f) for f in d["bench"]["files"]]))' > $(REVIEW_OUT)/files.f
	for file in $(if $(REVIEW_CHECKS),$(REVIEW_ROOT)/tb/rtl_checks.sv) $(KIT_MODELS); do echo $$file; done >> $(REVIEW_OUT)/files.f
	$(call simulate,$(REVIEW_OUT)/files.f,gudgeon_tb,$(REVIEW_ARGS)) > $(REVIEW_OUT)/bench.log 2>&1 < /dev/null; \
		grep -E "^BENCH (PASS|FAIL)|mismatch|MISMATCH|RTL check|fatal|Error" $(REVIEW_OUT)/bench.log | head -40; tail -3 $(REVIEW_OUT)/bench.log
