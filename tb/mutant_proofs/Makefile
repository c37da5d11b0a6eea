MUTANT_PROVED   := carrier_stagger_bit clk_rst_carrier_test_enable
MUTANT_CONTROLS := caught_apb_pready
MUTANT_SHIFT    := clk_rst_carrier_test_enable
MUTANT_OPEN     := lane_seq_derot_enable soft_fifo_rd_sync_stage lane_seq_credit_request intake_read_select_reset \
                   fft_inv_sync_valid
MP_THREADS      ?= 4

# proved or refuted only from the end of a reset held for this many ticks of every clock
MP_RESET_intake_read_select_reset  := 4
MP_RESET_lane_seq_derot_enable     := 4
MP_RESET_soft_fifo_rd_sync_stage   := 4
MP_RESET_lane_seq_credit_request   := 4
MP_RESET_fft_inv_sync_valid        := 4

# registers that no reset sets may take, after the reset, whatever values serve
MP_UNSET_soft_fifo_rd_sync_stage   := chosen_after_reset
MP_UNSET_lane_seq_credit_request   := chosen_after_reset
MP_UNSET_fft_inv_sync_valid        := chosen_after_reset
MP_UNSET_lane_seq_derot_enable     := chosen_after_reset

.DEFAULT_GOAL := mutant-proofs

include tools/flow.mk
include tools/mutant_proofs.mk

$(foreach m,$(MUTANT_SHIFT),$(eval $(m): $(MP)/$(m)/shift.status))

# an open mutant is tried like a proved one, and its outcome is printed without failing the target
.PHONY: open
open: $(foreach m,$(MUTANT_OPEN),$(MP)/$(m)/netlist.status $(MP)/$(m)/verdict.status)
	@for m in $(MUTANT_OPEN); do echo "$$m: netlist against its own RTL exit $$(cat $(MP)/$$m/netlist.status), against the RTL exit $$(cat $(MP)/$$m/verdict.status)"; done
