# Formal proofs on the mended tile RTL

SBY ?= sby
FORMAL_BUILD := build/formal
DRAIN_WORD0_BUILD := $(FORMAL_BUILD)/drain_word0
DRAIN_WORD0_RTL := build/drain/rtl

# Paths in the job file are taken from its own folder
DRAIN_WORD0_SBY := cd formal/drain_word0 && $(SBY) -f drain_word0.sby

.PHONY: drain-word0-proof drain-word0-negative

# Proof, then the cover run that shows its states are reached
drain-word0-proof:
	test -f $(DRAIN_WORD0_RTL)/tile_drain_buffer.sv
	mkdir -p $(DRAIN_WORD0_BUILD)
	rm -rf $(DRAIN_WORD0_BUILD)/proof $(DRAIN_WORD0_BUILD)/reach
	$(DRAIN_WORD0_SBY) -d $(abspath $(DRAIN_WORD0_BUILD))/proof proof
	grep -q '^PASS ' $(DRAIN_WORD0_BUILD)/proof/status
	$(DRAIN_WORD0_SBY) -d $(abspath $(DRAIN_WORD0_BUILD))/reach reach
	grep -q '^PASS ' $(DRAIN_WORD0_BUILD)/reach/status
	@echo "drain-word0-proof: passed"

# Bad input: word 0 leaves without waiting for row 3, as before the release
# 1.6 mend. Only a failed proof with a counterexample on word0_hold passes.
drain-word0-negative:
	test -f $(DRAIN_WORD0_RTL)/tile_drain_buffer.sv
	mkdir -p $(DRAIN_WORD0_BUILD)/negative_rtl
	rm -rf $(DRAIN_WORD0_BUILD)/negative
	sed 's/^  assign row_allowed = .*/  assign row_allowed = row_written[read_row];/' \
	  $(DRAIN_WORD0_RTL)/tile_drain_buffer.sv > $(DRAIN_WORD0_BUILD)/negative_rtl/tile_drain_buffer.sv
	test "$$(diff $(DRAIN_WORD0_RTL)/tile_drain_buffer.sv $(DRAIN_WORD0_BUILD)/negative_rtl/tile_drain_buffer.sv | grep -c '^>')" -eq 1
	status=0; \
	($(DRAIN_WORD0_SBY) -d $(abspath $(DRAIN_WORD0_BUILD))/negative negative) || status=$$?; \
	log=$(DRAIN_WORD0_BUILD)/negative/logfile.txt; \
	if [ $$status -eq 2 ] && grep -q '^FAIL ' $(DRAIN_WORD0_BUILD)/negative/status \
	  && grep -q 'failed assertion .*word0_hold' $$log \
	  && test -s $(DRAIN_WORD0_BUILD)/negative/engine_0/trace.vcd; then \
	  echo "drain-word0-negative: failed as expected"; \
	  grep 'failed assertion' $$log; \
	else \
	  echo "drain-word0-negative: the bad input was not caught (sby status $$status)"; \
	  exit 1; \
	fi
