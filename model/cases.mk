# CASE FILES
# Every case is generated again into a scratch folder, and each file must equal
# the committed one byte for byte, released cases included. A committed file
# that the generator no longer writes fails as well.
CASES_CHECK_DIR := $(BUILD)/cases
CASES_FAULT_DIR := $(BUILD)/cases_fault

.PHONY: check-cases check-cases-fault

$(CASES_CHECK_DIR)/generated/gen.log: FORCE
	rm -rf $(CASES_CHECK_DIR)
	mkdir -p $(CASES_CHECK_DIR)/generated
	python3 model/gen_cases.py --out $(CASES_CHECK_DIR)/generated > $@.new
	mv $@.new $@

check-cases: $(CASES_CHECK_DIR)/generated/gen.log
	python3 model/gen_cases.py --compare $(CASES_CHECK_DIR)/generated tests/cases

# The fault copy has one pixel of a released output beat changed, which the
# comparison must name.
check-cases-fault: $(CASES_CHECK_DIR)/generated/gen.log
	rm -rf $(CASES_FAULT_DIR)
	mkdir -p $(CASES_FAULT_DIR)
	cp tests/cases/*.hex $(CASES_FAULT_DIR)/
	sed -i '10s/^\(.......\)./\1f/' $(CASES_FAULT_DIR)/small.out.hex
	! cmp -s tests/cases/small.out.hex $(CASES_FAULT_DIR)/small.out.hex
	! python3 model/gen_cases.py --compare $(CASES_CHECK_DIR)/generated $(CASES_FAULT_DIR) \
	    > $(CASES_FAULT_DIR)/check.txt
	cat $(CASES_FAULT_DIR)/check.txt
	grep -q '^case check: FAIL, small.out.hex differs at line 10$$' $(CASES_FAULT_DIR)/check.txt
