# Spare cell groups of the routed layout

# An ECO layout is checked with SPARE_DEF=its DEF and SPARE_RECORD=its record of used spares
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_RECORD ?=
SPARE_REMOVED_GROUP ?= 05
SPARE_MAP ?= $(BUILD)/spare_map$(LAYOUT_SUFFIX).csv
SPARE_BAD := $(BUILD)/check_spares_bad$(LAYOUT_SUFFIX)
SPARE_RECORD_BAD := $(BUILD)/check_spares_record_bad$(LAYOUT_SUFFIX)
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --lef $(STD_LEFS)

.PHONY: check-spares check-spares-bad check-spares-record-bad spare-map

check-spares: $(SPARE_DEF)
	$(CHECK_SPARES) --def $(SPARE_DEF) $(if $(SPARE_RECORD),--record $(SPARE_RECORD))

# The check must fail on the layout with one group taken out, for the group
# count and not for an input it could not read
check-spares-bad: $(SPARE_DEF)
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	$(PYTHON) tests/cases/spare_remove_group.py --def $(SPARE_DEF) --group $(SPARE_REMOVED_GROUP) \
	  --out $(SPARE_BAD)/6_final.def
	$(CHECK_SPARES) --def $(SPARE_BAD)/6_final.def $(if $(SPARE_RECORD),--record $(SPARE_RECORD)) \
	  > $(SPARE_BAD)/check.txt; status=$$?; cat $(SPARE_BAD)/check.txt; test $$status -eq 1
	@! grep -q "^FAIL input:" $(SPARE_BAD)/check.txt || \
	  { echo "check-spares-bad: the check did not read its input"; exit 1; }
	@grep -q "^FAIL groups:" $(SPARE_BAD)/check.txt && \
	  grep -q "^  group $(SPARE_REMOVED_GROUP): missing" $(SPARE_BAD)/check.txt || \
	  { echo "missed: group $(SPARE_REMOVED_GROUP) removed"; exit 1; }
	@echo "check-spares-bad: the check failed on the $(LAYOUT) layout without group $(SPARE_REMOVED_GROUP), as it must"

# An ECO's record with its first used spare left out must fail the check, as
# that spare is then off its tie net without a record of it
check-spares-record-bad: $(SPARE_DEF)
	@test -n "$(SPARE_RECORD)" || { echo "check-spares-record-bad: SPARE_RECORD names the ECO's record"; exit 1; }
	@rm -rf $(SPARE_RECORD_BAD) && mkdir -p $(SPARE_RECORD_BAD)
	$(PYTHON) tests/cases/spare_drop_record.py --record $(SPARE_RECORD) --out $(SPARE_RECORD_BAD)/record.json \
	  --dropped $(SPARE_RECORD_BAD)/dropped.txt
	$(CHECK_SPARES) --def $(SPARE_DEF) --record $(SPARE_RECORD_BAD)/record.json \
	  > $(SPARE_RECORD_BAD)/check.txt; status=$$?; cat $(SPARE_RECORD_BAD)/check.txt; test $$status -eq 1
	@! grep -q "^FAIL input:" $(SPARE_RECORD_BAD)/check.txt || \
	  { echo "check-spares-record-bad: the check did not read its input"; exit 1; }
	@grep -q "^FAIL ties:" $(SPARE_RECORD_BAD)/check.txt && \
	  grep -q "^  $$(cat $(SPARE_RECORD_BAD)/dropped.txt) .*(not in the record)" $(SPARE_RECORD_BAD)/check.txt || \
	  { echo "missed: $$(cat $(SPARE_RECORD_BAD)/dropped.txt), used and left out of the record"; exit 1; }
	@echo "check-spares-record-bad: the check failed with a used spare left out of the record, as it must"

spare-map: $(SPARE_DEF)
	$(PYTHON) scripts/spare_map.py --def $(SPARE_DEF) --lef $(STD_LEFS) $(if $(SPARE_RECORD),--record $(SPARE_RECORD)) \
	  --csv $(SPARE_MAP)
