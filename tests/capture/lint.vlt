`verilator_config

// Only the sign of the distance to the target is used
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpd_obs_capture.v" -match "*distance_final*"

// Kit models and test stand-ins are not ours to lint
lint_off -file "*/build/capture/models/*"
