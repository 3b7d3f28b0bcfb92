# Wrong ring nodes that the dropped run of ECO 1 must fail

# Each wrong design is a copy of an ECO revision's patched sources with one edit of tests/cases/ in bicm_ring.sv. The
# dropped run must fail on it with the line that names the fault, and pass on the revision itself.
BAD_REV = $(if $(filter $(REV),$(ECO_REVS)),$(REV),base-eco1)
bad_dir = $(BUILD)/bad-$(BAD_REV)-$(1)

.PHONY: check-byte4-bad check-wait-reset-bad bench-dropped-real

# Run the dropped run on the revision itself
bench-dropped-real: $(call rev_dir,$(BAD_REV))/design.json
	@echo "$@: dropped run on $(BAD_REV)"
	@$(MAKE) --no-print-directory -f scripts/bench.mk bench-dropped BENCH_TESTS=dropped \
		BENCH_DIR=$(BUILD)/bench-$(BAD_REV) RTL_FILES="$(call rev_rtl_files,$(BAD_REV))" \
		BENCH_SOURCES="$(call rev_bench_files,$(BAD_REV))"

# Build one wrong design and show the dropped run failing on it
# $(1) name of the sed script, $(2) pattern of the failing line
# The run goes on after its first error, so that the check that names the fault is reached even where an earlier
# check fails first.
BAD_ARGS = +verilator+error+limit+1000
define dropped_bad
	rm -rf $(call bad_dir,$(1))
	cp -r $(call rev_dir,$(BAD_REV)) $(call bad_dir,$(1))
	sed -f tests/cases/$(1).sed $(call rev_dir,$(BAD_REV))/rtl/bicm_ring.sv > $(call bad_dir,$(1))/rtl/bicm_ring.sv
	@! cmp -s $(call rev_dir,$(BAD_REV))/rtl/bicm_ring.sv $(call bad_dir,$(1))/rtl/bicm_ring.sv \
		|| { echo "$@: $(1).sed matched nothing"; exit 1; }
	@echo "$@: dropped run on $(1)"
	@if $(MAKE) --no-print-directory -f scripts/bench.mk bench-dropped BENCH_TESTS=dropped \
		BENCH_DIR=$(call bad_dir,$(1))/bench RTL_FILES="$(addprefix $(call bad_dir,$(1))/,$(FROZEN_RTL_FILES))" \
		BENCH_SOURCES="$(addprefix $(call bad_dir,$(1))/,$(FROZEN_BENCH_FILES))" BENCH_ARGS=$(BAD_ARGS) \
		> $(call bad_dir,$(1))/bench.log 2>&1; \
		then echo "$@: the dropped run passed $(1)"; exit 1; fi
	grep -E "$(2)" $(call bad_dir,$(1))/bench/dropped.log
endef

# The wrong designs and the line that each must fail with
BAD_DESIGNS = ring_giveup_byte3 ring_giveup_byte5 ring_wait_reset_kept
bad_line.ring_giveup_byte3 = dropped: byte 4: .*never accepted
bad_line.ring_giveup_byte5 = dropped: byte 4: .*never refused
bad_line.ring_wait_reset_kept = dropped: read behind a cut read across a core reset returned

.PHONY: $(addprefix bad-,$(BAD_DESIGNS))
$(addprefix bad-,$(BAD_DESIGNS)): bad-%: bench-dropped-real
	$(call dropped_bad,$*,$(bad_line.$*))

# A waiting read given up one ring cycle before and one after its byte 4
check-byte4-bad: bad-ring_giveup_byte3 bad-ring_giveup_byte5
	@echo "$@: the dropped run fails on a give-up at byte 3 and at byte 5, as it must"

# A waiting read kept through a core reset
check-wait-reset-bad: bad-ring_wait_reset_kept
	@echo "$@: the dropped run fails on a waiting read kept through a core reset, as it must"
