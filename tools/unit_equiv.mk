# Units proved equal to their release 1.1 RTL (gatesyn, eqcheck)

UNIT_EQUIV_DIR ?= $(BUILD)/unit_equiv
UNIT_EQUIV_LIST := tests/cases/unit_equiv/units.txt

.PHONY: unit-equivalence unit-equivalence-faults

# UNIT_EQUIV_UNITS limits the run to some units, and UNIT_EQUIV_REPLACE
# takes FILE=COPY words that put a copy in place of an RTL file.
unit-equivalence:
	tools/unit_equiv.sh $(addprefix --replace ,$(UNIT_EQUIV_REPLACE)) \
	  $(UNIT_EQUIV_DIR) $(UNIT_EQUIV_LIST) $(UNIT_EQUIV_UNITS)

# The guardian whose window gate opens on the count alone must be found not
# equivalent, and the same gate with the full enable must be proved, so the
# verdict turns on the enable alone.
unit-equivalence-faults:
	@mkdir -p $(UNIT_EQUIV_DIR)
	@tools/unit_equiv.sh --replace guardian.sv=tests/cases/unit_equiv/guardian_gated.sv \
	  $(UNIT_EQUIV_DIR)/faults/gated $(UNIT_EQUIV_LIST) guardian \
	  | tee $(UNIT_EQUIV_DIR)/faults_gated.txt; \
	  grep -q "^unit-equivalence: guardian: proved (1 clock gate" $(UNIT_EQUIV_DIR)/faults_gated.txt \
	  || { echo "unit-equivalence-faults: the correctly gated guardian was not proved"; exit 1; }
	@tools/unit_equiv.sh --replace guardian.sv=tests/cases/unit_equiv/guardian_count_gate.sv \
	  $(UNIT_EQUIV_DIR)/faults/count_gate $(UNIT_EQUIV_LIST) guardian \
	  | tee $(UNIT_EQUIV_DIR)/faults_count_gate.txt; \
	  grep -q "^unit-equivalence: guardian: not equivalent (1 clock gate" $(UNIT_EQUIV_DIR)/faults_count_gate.txt \
	  || { echo "unit-equivalence-faults: the count-only gate was not rejected"; exit 1; }
	@echo "unit-equivalence-faults: count-only gate rejected, full enable proved"
