# Equivalence proofs of the surviving mutants: make proofs (all three designs), proofs-a, proofs-b, proofs-b146

PROOF_BUILD = build/proofs
PROOF_RUN = proofs/run.sh

# NAME:MUTANT:MODULE:PROOF, with - for a register restated in the proof itself
PROOF_CASES = \
	tail_valid:tail_valid:delay_buffer:tail_valid \
	transport_reset:transport_reset:spectrum_transport:transport_reset \
	reader_active:reader_active:frame_reader:reader_active \
	slot_next:-:-:slot_next \
	commit_next_delay:commit_next_delay:frame_scheduler:scheduler \
	decided_after_decision:decided_after_decision:frame_scheduler:scheduler \
	decided_read:decided_read:frame_scheduler:scheduler \
	request_address:request_address:apb_slave:request_address

# $(call prove_all,REVISION,RTL_DIR)
define prove_all
	@status=0; for entry in $(PROOF_CASES); do \
		set -- $$(echo $$entry | tr : ' '); \
		$(PROOF_RUN) $$1 $$2 $$3 $$4 $(2) $(PROOF_BUILD)/$(1)/$$1 $(1) || status=1; \
	done; exit $$status
endef

.PHONY: proofs proofs-a proofs-b proofs-b146
proofs:
	@status=0; \
	$(MAKE) --no-print-directory proofs-a || status=1; \
	$(MAKE) --no-print-directory proofs-b || status=1; \
	$(MAKE) --no-print-directory proofs-b146 || status=1; \
	exit $$status

proofs-a:
	$(call prove_all,a,rtl)

proofs-b: rev-b-source
	$(call prove_all,b,$(REVB_SRC)/rtl)

proofs-b146: rev-b146-source
	$(call prove_all,b146,$(GRADE_SRC)/rtl)
