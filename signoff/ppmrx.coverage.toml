# Coverage exclusions of the PPM receiver: code that no input reaches

# parameter settings
[[coverage.exclude]]
module = "inner_decoder"
text = ["if (issue_step) begin"]
reason = "with BRANCH_UNITS at 16 the inner decoder issues a symbol in every cycle of a pass, so issue_step never falls while issuing"

[[coverage.exclude]]
module = "inner_gamma"
text = ["if (!max_half) begin"]
reason = "with BRANCH_UNITS at 16 each half has its own branch unit and half 0 is never held, so max_half is always 0"

[[coverage.exclude]]
module = "inner_extrinsic"
text = ["end else if (!half_tag[MARGINAL_STAGES-1]) begin"]
reason = "with BRANCH_UNITS at 16 the symbol phase stays 0, so half 0 is taken in every cycle"

# states and values that the design never produces
[[coverage.exclude]]
module = "decode_control"
text = ["default: begin"]
reason = "the state register is only ever loaded with its six named states, so the default arm that recovers from the two unused codes never runs"

[[coverage.exclude]]
module = "channel_buffer"
text = ["state[start_half] <= word_last ? FULL : FILLING;"]
reason = "the acquisition flags word 0 with word_first and word 1,889 with word_last, never one word with both, so a half is never full at its first word"

[[coverage.exclude]]
module = "outer_decoder"
text = ["arriving[k] <= (llr_rdata[4 + k] == {1'b1, {(LLR_BITS - 1){1'b0}}})"]
reason = "the inner pass writes all of memory B before an outer pass reads it and saturates every LLR at +-31, so -32 is never read back"

[[coverage.exclude]]
module = "ahb_regs"
text = ["end else if (bist_count != '1) begin"]
reason = "a BIST run ends after 10,249 cycles, so the 16-bit run cycle counter never reaches its saturation value"
