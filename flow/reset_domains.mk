# reset domains of the elaborated RTL
.PHONY: reset-domains reset-domains-selftest
PYTHON_EXE ?= python3
RESET_DOMAINS_WORK ?= $(BUILD_DIR)/reset_domains
RESET_DOMAINS_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(ADDITIONAL_TYP_LIBS)
RESET_DOMAINS = $(PYTHON_EXE) flow/reset_domains.py

reset-domains:
	$(RESET_DOMAINS) --top $(DESIGN_NAME) --work $(RESET_DOMAINS_WORK)/design \
	  $(foreach lib,$(RESET_DOMAINS_LIBS),--liberty $(lib)) $(VERILOG_FILES)

# each bad case must fail for its own reason, so exit code and message are both checked
reset-domains-selftest:
	@mkdir -p $(RESET_DOMAINS_WORK)
	$(RESET_DOMAINS) --top reset_domains_bad --work $(RESET_DOMAINS_WORK)/bad tests/cases/reset_domains_bad.sv \
	  > $(RESET_DOMAINS_WORK)/bad.log; status=$$?; cat $(RESET_DOMAINS_WORK)/bad.log; \
	  test $$status -eq 1 && grep -q '^violation: ' $(RESET_DOMAINS_WORK)/bad.log
	$(RESET_DOMAINS) --top reset_domains_bad_names --work $(RESET_DOMAINS_WORK)/bad_names \
	  tests/cases/reset_domains_bad_names.sv > $(RESET_DOMAINS_WORK)/bad_names.log; status=$$?; \
	  cat $(RESET_DOMAINS_WORK)/bad_names.log; \
	  test $$status -eq 2 && grep -q 'matches no flop' $(RESET_DOMAINS_WORK)/bad_names.log
	@echo "reset domains selftest PASS: both bad cases caught"
