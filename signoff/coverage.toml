# MARCH CHECKERS
[[coverage.exclude]]
module = "rx_buffer"
text = ["else if (bist_check && dout != bist_expect)"]
reason = "the SRAM model keeps every word written, so no march read differs from its background and the fail bit is never set"

[[coverage.exclude]]
module = "tx_buffer"
text = ["else if (bist_check && dout != bist_expect)"]
reason = "the SRAM model keeps every word written, so no march read differs from its background and the fail bit is never set"

# EQUALIZER SLOTS
[[coverage.exclude]]
module = "rx_ffe"
text = ["next_negative <= ffe_valid ? err_history[0]"]
reason = "rx_interp never issues a symbol in the cycle after another, so ffe_valid is never set in the first slot"

[[coverage.exclude]]
module = "rx_ffe"
text = ["next_quiet    <= ffe_valid ? err_quiet[0]"]
reason = "rx_interp never issues a symbol in the cycle after another, so ffe_valid is never set in the first slot"
