# instance records of the routed databases, the base of a metal-only change (the plan, Levels of a
# metal-only change). Each release commits its own record, as a generated file, from its clean build.
.PHONY: base-check base-check-revb base-check-selftest base-record base-record-revb
BASE_RECORD_SCRIPT = flow/base_record.tcl
BASE_RECORD = flow/base/carina_lrt_final.txt
BASE_RECORD_REVB = flow/base/carina_lrt_revb_final.txt
BASE_CHECK_DIR ?= $(BUILD_DIR)
BASE_CHECK_DIR_REVB ?= $(REVB_DIR)
BASE_SELFTEST_DIR ?= $(BASE_CHECK_DIR)/base_selftest
BASE_SELFTEST_INST = spare_grid05_2
$(if $(REVB_DIR),,$(error flow/base_record.mk is included before REVB_DIR is set))

# $(1) is the database, $(2) the output folder, $(3) the revision and $(4) extra settings.
# The old record is removed first, so that a failed run cannot leave one behind to be compared.
define base_record_run
	@test -s $(1) || { echo "base record: $(1) is missing or empty"; exit 1; }
	@mkdir -p $(2)
	rm -f $(2)/base_record.txt $(2)/base_record_listing.txt
	RECORD_ODB=$(1) RECORD_OUT=$(2)/base_record.txt RECORD_REVISION=$(3) $(4) \
	  $(TIMED) $(OPENROAD) $(BASE_RECORD_SCRIPT) 2>&1 | tee $(2)/base_record.log
	@test -s $(2)/base_record.txt && test -s $(2)/base_record_listing.txt
endef

# $(1) is the database, $(2) the output folder, $(3) the revision and $(4) the committed record.
define base_check
	@test -s $(4) || { echo "base check: the committed record $(4) is missing or empty"; exit 1; }
	rm -f $(2)/base_record.ok
	$(call base_record_run,$(1),$(2),$(3))
	@diff -u $(4) $(2)/base_record.txt || { echo "base check FAIL: $(2)/base_record.txt differs from $(4)"; exit 1; }
	cp $(2)/base_record.txt $(2)/base_record.ok
	@echo "base check PASS: $(1) matches $(4)"
endef

# checks and the stamps that the ECO stages depend on
# A stamp that does not hold the committed record, such as one made by touch, is checked again.
base_stamp_stale = $(shell cmp -s $(1) $(2) || echo FORCE)

base-check: $(BUILD_DIR)/final.odb
	$(call base_check,$<,$(BASE_CHECK_DIR),A,$(BASE_RECORD))

base-check-revb: $(REVB_DIR)/final.odb
	$(call base_check,$<,$(BASE_CHECK_DIR_REVB),B,$(BASE_RECORD_REVB))

$(BASE_CHECK_DIR)/base_record.ok: $(BUILD_DIR)/final.odb $(BASE_RECORD_SCRIPT) $(BASE_RECORD) \
  $(call base_stamp_stale,$(BASE_CHECK_DIR)/base_record.ok,$(BASE_RECORD))
	$(call base_check,$<,$(@D),A,$(BASE_RECORD))

$(BASE_CHECK_DIR_REVB)/base_record.ok: $(REVB_DIR)/final.odb $(BASE_RECORD_SCRIPT) $(BASE_RECORD_REVB) \
  $(call base_stamp_stale,$(BASE_CHECK_DIR_REVB)/base_record.ok,$(BASE_RECORD_REVB))
	$(call base_check,$<,$(@D),B,$(BASE_RECORD_REVB))

# One spare is moved by a site, and the compare must then fail on exactly that master's line and
# the total, with both counts unchanged.
base-check-selftest: $(BUILD_DIR)/final.odb
	@test -s $(BASE_RECORD) || { echo "base check selftest: $(BASE_RECORD) is missing or empty"; exit 1; }
	$(call base_record_run,$<,$(BASE_SELFTEST_DIR),A,RECORD_MOVE=$(BASE_SELFTEST_INST))
	@if diff -u $(BASE_RECORD) $(BASE_SELFTEST_DIR)/base_record.txt > $(BASE_SELFTEST_DIR)/compare.log; then \
	  echo "base check selftest FAIL: the moved $(BASE_SELFTEST_INST) was not seen"; exit 1; fi; \
	cat $(BASE_SELFTEST_DIR)/compare.log
	@master=$$(awk '$$1 == "$(BASE_SELFTEST_INST)" {print $$2}' $(BASE_SELFTEST_DIR)/base_record_listing.txt); \
	test -n "$$master" || { echo "base check selftest FAIL: $(BASE_SELFTEST_INST) is not listed"; exit 1; }; \
	grep -E "^(master $$master|total) " $(BASE_RECORD) | sed -E 's/ [0-9a-f]{64}$$//' \
	  | awk '{print "-" $$0; print "+" $$0}' | sort > $(BASE_SELFTEST_DIR)/expected.txt; \
	grep '^[-+][^-+]' $(BASE_SELFTEST_DIR)/compare.log | sed -E 's/ [0-9a-f]{64}$$//' | sort > $(BASE_SELFTEST_DIR)/changed.txt; \
	diff $(BASE_SELFTEST_DIR)/expected.txt $(BASE_SELFTEST_DIR)/changed.txt \
	  || { echo "base check selftest FAIL: the compare did not differ in $$master and the total alone"; exit 1; }; \
	echo "base check selftest PASS: the move of $(BASE_SELFTEST_INST) ($$master) failed the compare"

# rewrites of the committed records, only for a base that was rebuilt on purpose
base-record: $(BUILD_DIR)/final.odb
	$(call base_record_run,$<,$(BASE_CHECK_DIR),A)
	@mkdir -p $(dir $(BASE_RECORD))
	cp $(BASE_CHECK_DIR)/base_record.txt $(BASE_RECORD)

base-record-revb: $(REVB_DIR)/final.odb
	$(call base_record_run,$<,$(BASE_CHECK_DIR_REVB),B)
	@mkdir -p $(dir $(BASE_RECORD_REVB))
	cp $(BASE_CHECK_DIR_REVB)/base_record.txt $(BASE_RECORD_REVB)
