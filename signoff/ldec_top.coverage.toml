# ============================================================================
# ldec_top.coverage.toml : coverage exclusions of the top level
# ============================================================================

[[coverage.exclude]]
module = "ldec_sequencer"
text   = ["default: begin"]
reason = "state_q is reset to IDLE and state_d is always one of the six named states, so the two unused codes of the 3-bit state never occur"

[[coverage.exclude]]
module = "ldec_hyp_loader"
text   = ["default: begin"]
reason = "state_q is reset to LOADING and state_d is always one of the three named states, so the unused code of the 2-bit state never occurs"
