# Wrong designs that the runs of the patched revisions must fail

# Each wrong design is a copy of a revision's patched sources with one edit of tests/cases/ in one RTL file. The run
# must fail on it with the line that names the fault, and pass on the revision itself. The ring nodes run on an ECO
# revision (base-eco1 unless REV names one), the overflow flags on an ECO 3 revision (base-eco3 unless REV names one),
# and the clock gates of the SRAM ports on a power revision (base-lp unless REV names ph-lp).
BAD_REV = $(if $(filter $(REV),$(ECO_REVS)),$(REV),base-eco1)
OVERFLOW_REVS = base-eco3 ph-eco3
OVERFLOW_REV = $(if $(filter $(REV),$(OVERFLOW_REVS)),$(REV),base-eco3)
GATING_REV = $(if $(filter $(REV),$(POWER_REVS)),$(REV),base-lp)
bad_dir = $(BUILD)/bad-$(2)-$(1)

.PHONY: check-byte4-bad check-wait-reset-bad check-overflow-bad check-gating-bad bench-dropped-real bench-overflow-real \
	bench-passthrough-real

# Run one run on the revision itself
# $(1) run, $(2) revision
define bench_real
	@echo "$@: $(1) run on $(2)"
	@$(MAKE) --no-print-directory -f scripts/bench.mk bench-$(1) BENCH_TESTS=$(1) \
		BENCH_DIR=$(BUILD)/bench-$(2) RTL_FILES="$(call rev_rtl_files,$(2))" \
		BENCH_SOURCES="$(call rev_bench_files,$(2))"
endef

bench-dropped-real: $(call rev_dir,$(BAD_REV))/design.json
	$(call bench_real,dropped,$(BAD_REV))

bench-overflow-real: $(call rev_dir,$(OVERFLOW_REV))/design.json
	$(call bench_real,overflow,$(OVERFLOW_REV))

bench-passthrough-real: $(call rev_dir,$(GATING_REV))/design.json
	$(call bench_real,passthrough,$(GATING_REV))

# Build one wrong design and show a run failing on it
# $(1) name of the sed script, $(2) pattern of the failing line, $(3) edited file, $(4) run, $(5) revision
# The run goes on after its first error, so that the check that names the fault is reached even where an earlier
# check fails first.
BAD_ARGS = +verilator+error+limit+1000
define run_bad
	rm -rf $(call bad_dir,$(1),$(5))
	cp -r $(call rev_dir,$(5)) $(call bad_dir,$(1),$(5))
	sed -f tests/cases/$(1).sed $(call rev_dir,$(5))/$(3) > $(call bad_dir,$(1),$(5))/$(3)
	@! cmp -s $(call rev_dir,$(5))/$(3) $(call bad_dir,$(1),$(5))/$(3) \
		|| { echo "$@: $(1).sed matched nothing"; exit 1; }
	@echo "$@: $(4) run on $(1)"
	@if $(MAKE) --no-print-directory -f scripts/bench.mk bench-$(4) BENCH_TESTS=$(4) \
		BENCH_DIR=$(call bad_dir,$(1),$(5))/bench RTL_FILES="$(addprefix $(call bad_dir,$(1),$(5))/,$(FROZEN_RTL_FILES))" \
		BENCH_SOURCES="$(addprefix $(call bad_dir,$(1),$(5))/,$(FROZEN_BENCH_FILES))" BENCH_ARGS=$(BAD_ARGS) \
		> $(call bad_dir,$(1),$(5))/bench.log 2>&1; \
		then echo "$@: the $(4) run passed $(1)"; exit 1; fi
	grep -E "$(2)" $(call bad_dir,$(1),$(5))/bench/$(4).log
endef

# The wrong ring nodes and the line that each must fail with
BAD_DESIGNS = ring_giveup_byte3 ring_giveup_byte5 ring_wait_reset_kept
bad_line.ring_giveup_byte3 = dropped: byte 4: .*never accepted
bad_line.ring_giveup_byte5 = dropped: byte 4: .*never refused
bad_line.ring_wait_reset_kept = dropped: read behind a cut read across a core reset returned

.PHONY: $(addprefix bad-,$(BAD_DESIGNS))
$(addprefix bad-,$(BAD_DESIGNS)): bad-%: bench-dropped-real
	$(call run_bad,$*,$(bad_line.$*),rtl/bicm_ring.sv,dropped,$(BAD_REV))

# The wrong overflow flags and the line that each must fail with
OVERFLOW_BAD_DESIGNS = overflow_set_early overflow_read_kept
bad_line.overflow_set_early = overflow: 65535 frames and one in the fetch cycle read 65535 with OVERFLOW, expected 65535$$
bad_line.overflow_read_kept = dropped: after a read at the limit: DROPPED reads 3 with OVERFLOW, expected 3$$

.PHONY: $(addprefix bad-,$(OVERFLOW_BAD_DESIGNS))
$(addprefix bad-,$(OVERFLOW_BAD_DESIGNS)): bad-%: bench-overflow-real
	$(call run_bad,$*,$(bad_line.$*),rtl/bicm_cfg.sv,overflow,$(OVERFLOW_REV))

# The wrong clock gates of the SRAM ports, the file that each edits and the line that each must fail with
# Both fail the shortest run, whose blocks pass through both stores. The scoreboard sees only the cells, so each fault
# shows as a first pair of wrong data at the right address and channel.
GATING_BAD_DESIGNS = gating_write_late gating_parity_read_write
GATING_BAD_LINE = scoreboard: block 0 \(cycle [0-9]+\) mismatch at pair 0: expected data [0-9a-f]+ address 0000000 \
	channel 0, got data [0-9a-f]+ address 0000000 channel 0$$
bad_file.gating_write_late = rtl/bicm_rf128x64.sv
bad_file.gating_parity_read_write = rtl/bicm_rf64x64.sv
bad_line.gating_write_late = $(GATING_BAD_LINE)
bad_line.gating_parity_read_write = $(GATING_BAD_LINE)

.PHONY: $(addprefix bad-,$(GATING_BAD_DESIGNS))
$(addprefix bad-,$(GATING_BAD_DESIGNS)): bad-%: bench-passthrough-real
	$(call run_bad,$*,$(bad_line.$*),$(bad_file.$*),passthrough,$(GATING_REV))

# A waiting read given up one ring cycle before and one after its byte 4
check-byte4-bad: bad-ring_giveup_byte3 bad-ring_giveup_byte5
	@echo "$@: the dropped run fails on a give-up at byte 3 and at byte 5, as it must"

# A waiting read kept through a core reset
check-wait-reset-bad: bad-ring_wait_reset_kept
	@echo "$@: the dropped run fails on a waiting read kept through a core reset, as it must"

# An overflow flag set at the 65,535th rejection, and one that a read leaves set
check-overflow-bad: bad-overflow_set_early bad-overflow_read_kept
	@echo "$@: the overflow run fails on a flag set one frame early and on a flag that a read leaves set, as it must"

# A frame store write gate opened a cycle after the write, and a parity store read gate on the write enable
check-gating-bad: bad-gating_write_late bad-gating_parity_read_write
	@echo "$@: the passthrough run fails on a late write gate of the frame store and on a parity read gate that the write enable opens, as it must"

# The repairs, each taken out on its own: the file that each edits, the run that must fail and the line that it fails with
# Each runs on the copy of a repair revision (base-fix unless REV names ph-fix), whose runs must first pass.
FIX_REV = $(if $(filter $(REV),$(FIX_REVS)),$(REV),base-fix)
FIX_BAD_DESIGNS = fix_ready_hold_lost fix_credit_kept fix_phase_unreduced fix_ack_reset fix_read_unheld
bad_file.fix_ready_hold_lost = rtl/bicm_intake.sv
bad_file.fix_credit_kept = rtl/bicm_link.sv
bad_file.fix_phase_unreduced = rtl/bicm_ti_addr.sv
bad_file.fix_ack_reset = rtl/bicm_cfg.sv
bad_file.fix_read_unheld = rtl/bicm_cfg.sv
bad_run.fix_ready_hold_lost = resets
bad_run.fix_credit_kept = credits
bad_run.fix_phase_unreduced = ring
bad_run.fix_ack_reset = switchover
bad_run.fix_read_unheld = dropped
bad_line.fix_ready_hold_lost = resets: first frame after a core reset was rejected .* enables channel 49$$
bad_line.fix_credit_kept = credits: pair [0-9]+ since cl_up rose .* so the credit count kept a credit through the core reset$$
bad_line.fix_phase_unreduced = ring: pair 0 of channel 118 .* lies outside the channel's area
bad_line.fix_ack_reset = switchover: COMMIT reads 1 after a short core reset that followed its move$$
bad_line.fix_read_unheld = dropped: read of DROPPED across a short core reset [0-9]+ cycles after byte 3 ended ACCEPTED with 0, expected 5

.PHONY: check-fix-bad $(addprefix bad-,$(FIX_BAD_DESIGNS)) $(addprefix bench-fix-real-,$(sort $(foreach design,$(FIX_BAD_DESIGNS),$(bad_run.$(design)))))
$(addprefix bench-fix-real-,$(sort $(foreach design,$(FIX_BAD_DESIGNS),$(bad_run.$(design))))): bench-fix-real-%: \
		$(call rev_dir,$(FIX_REV))/design.json
	$(call bench_real,$*,$(FIX_REV))
$(foreach design,$(FIX_BAD_DESIGNS),$(eval bad-$(design): bench-fix-real-$(bad_run.$(design))))
$(addprefix bad-,$(FIX_BAD_DESIGNS)): bad-%:
	$(call run_bad,$*,$(bad_line.$*),$(bad_file.$*),$(bad_run.$*),$(FIX_REV))

# bb_tready raised in the first cycle after a core reset, a credit kept through a one-cycle reset, the first phase of a
# block left above a lowered branch count, an acknowledge cleared by the core reset, and a read fetched after a core reset
# that the ring node has not yet seen
check-fix-bad: $(addprefix bad-,$(FIX_BAD_DESIGNS))
	@echo "$@: the runs fail on each repair taken out, as they must"
